#!/usr/bin/env bash
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$project}" && pwd)
output=${2:-$project/build/four_state}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$output"
export TMPDIR=/tmp

# RTL TO VERILOG-2005
# Icarus 13 cannot elaborate the RTL's multi-dimensional packed arrays, so
# slang elaborates it and Yosys writes it out without synthesis. Registers
# keep their resets and start unknown, and the kit's cells stay instances.
# Branches become multiplexers, so an unknown condition gives an unknown
# result where an RTL simulator would take the else branch.
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  "$source_root/designs/warbler_rru.json" "$source_root")
yosys -q -l "$output/yosys.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --ignore-assertions --top warbler_rru $files
  bwmuxmap
  write_verilog -noattr $output/warbler_rru.v
"

# COMPILE
# The cell library's specify blocks are ignored, and their warnings with them.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$output/four_state.vvp" \
    "$project/tests/four_state_tb.sv" "$output/warbler_rru.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >"$output/iverilog.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$output/iverilog.log" | head -40
  echo "four-state: compile failed"
  exit 1
fi

# SIMULATE
timeout 600 vvp -n "$output/four_state.vvp" | tee "$output/four_state.log"
grep -qx "FOUR-STATE PASS" "$output/four_state.log"
