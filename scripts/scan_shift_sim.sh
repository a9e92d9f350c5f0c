#!/usr/bin/env bash
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
output=$project/build/scan_shift
while getopts o: option; do
  case $option in
    o) output=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -lt 2 ]; then
  echo "usage: $0 [-o OUTPUT_DIR] CHAINS NETLIST [PARTITION_NETLIST...]" >&2
  exit 2
fi
chains=$1
shift
netlists=()
for netlist in "$@"; do
  netlists+=("$(realpath -e "$netlist")")
done
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$output"
rm -f "$output"/{flat.json,chains.txt,lengths.hex,top.txt,shift_netlist.v,scan_shift.vvp,scan_shift.log}
export TMPDIR=/tmp

# FLAT NETLIST
# Without -check, hierarchy would accept an instance pin that the partition's
# netlist does not have, and leave it open.
yosys -q -l "$output/yosys.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog ${netlists[*]}
  hierarchy -check -auto-top
  flatten -noscopeinfo
  write_json $output/flat.json
"
if grep "Resizing cell port" "$output/yosys.log"; then
  echo "SCAN-SHIFT FAIL"
  exit 1
fi

# CHAINS
if ! python3 "$project/scripts/scan_chains.py" "$output/flat.json" "$chains" "$output" | tee "$output/chains.txt"; then
  echo "SCAN-SHIFT FAIL"
  exit 1
fi

# COMPILE
# The cell library's specify blocks are ignored, and their warnings with them.
if ! iverilog -g2012 -DFUNCTIONAL -DSCAN_TOP="$(cat "$output/top.txt")" -Pscan_shift_tb.CHAINS="$chains" \
    -s scan_shift_tb -o "$output/scan_shift.vvp" "$project/tests/scan_shift_tb.sv" "$output/shift_netlist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >"$output/iverilog.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$output/iverilog.log" | head -40
  echo "SCAN-SHIFT FAIL"
  exit 1
fi

# SHIFT
# Every chain must report its own line with nothing wrong, as well as the
# verdict, so that a log cut short never passes.
limit=${SCAN_SHIFT_TIMEOUT:-1800}
status=0
timeout "$limit" vvp -n "$output/scan_shift.vvp" +lengths="$output/lengths.hex" \
  | tee "$output/scan_shift.log" || status=$?
passed=$(grep -cE "^chain [0-9]+: [0-9]+ flops, [0-9]+ bits checked, 0 wrong$" "$output/scan_shift.log" || true)
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chains" ] || ! grep -qx "SCAN-SHIFT PASS" "$output/scan_shift.log"; then
  echo "scan shift: simulation status $status, $passed of $chains chains passed"
  echo "SCAN-SHIFT FAIL"
  exit 1
fi
