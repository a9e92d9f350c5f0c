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
export TMPDIR=/tmp

# FLAT NETLIST
yosys -q -l "$output/yosys.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog ${netlists[*]}
  hierarchy -auto-top
  flatten
  write_json $output/flat.json
"

# CHAIN LENGTHS
# Each chain is followed back from scan_out through scan flops (by SCD) and
# buffers until it meets its own scan_in. Every flop must lie on a chain.
if ! python3 - "$output" "$chains" >"$output/chains.txt" <<'END'
import json
import re
import sys

output = sys.argv[1]
chain_count = int(sys.argv[2])
design = json.load(open(f"{output}/flat.json"))
top_name, top = next(item for item in design["modules"].items() if item[1]["attributes"].get("top"))
cells = top["cells"]
errors = []

drivers = {}
for name, cell in cells.items():
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                drivers[bit] = name

sources = {}
for port, info in top["ports"].items():
    if info["direction"] == "input":
        for index, bit in enumerate(info["bits"]):
            sources[bit] = f"input {port}[{index}]"

flops = {name for name, cell in cells.items() if re.match(r"sg13g2_s?df", cell["type"])}
chained = set()
lengths = []
for chain in range(chain_count):
    bit = top["ports"]["scan_out"]["bits"][chain]
    start = top["ports"]["scan_in"]["bits"][chain]
    order = []
    while bit != start:
        name = drivers.get(bit)
        if name is None:
            source = f"constant {bit}" if isinstance(bit, str) else sources.get(bit, "an undriven net")
            errors.append(f"chain {chain} meets {source} after {len(order)} flops")
            break
        cell = cells[name]
        if "SCD" in cell["connections"]:
            if name in order:
                errors.append(f"chain {chain} loops at {name}")
                break
            order.append(name)
            bit = cell["connections"]["SCD"][0]
        elif re.match(r"sg13g2_(buf|dlygate)", cell["type"]):
            bit = cell["connections"]["A"][0]
        else:
            errors.append(f"chain {chain} passes through {cell['type']} {name}")
            break
    if not order:
        errors.append(f"chain {chain} holds no flop")
    chained.update(order)
    lengths.append(len(order))
    ends = f", {order[-1]} to {order[0]}" if order else ""
    print(f"chain {chain}: {len(order)} flops{ends}")

for name in sorted(flops - chained):
    errors.append(f"{cells[name]['type']} {name} is on no chain")
print(f"{top_name}: {len(flops)} flops, {len(chained)} on chains")
for error in errors[:20]:
    print(f"error: {error}")

open(f"{output}/lengths.hex", "w").write("".join(f"{length:x}\n" for length in lengths))
open(f"{output}/top.txt", "w").write(top_name + "\n")
sys.exit(1 if errors else 0)
END
then
  cat "$output/chains.txt"
  echo "SCAN-SHIFT FAIL"
  exit 1
fi
cat "$output/chains.txt"

# COMPILE
# The cell library's specify blocks are ignored, and their warnings with them.
if ! iverilog -g2012 -DFUNCTIONAL -DSCAN_TOP="$(cat "$output/top.txt")" -Pscan_shift_tb.CHAINS="$chains" \
    -s scan_shift_tb -o "$output/scan_shift.vvp" "$project/tests/scan_shift_tb.sv" "${netlists[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >"$output/iverilog.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$output/iverilog.log" | head -40
  echo "SCAN-SHIFT FAIL"
  exit 1
fi

# SHIFT
# The kit's flop models switch Q with no delay, so a clock that arrives
# through a deep buffer tree can let a bit pass two flops on one edge. Run
# this on netlists from before clock tree synthesis.
timeout 1800 vvp -n "$output/scan_shift.vvp" +lengths="$output/lengths.hex" | tee "$output/scan_shift.log"
grep -qx "SCAN-SHIFT PASS" "$output/scan_shift.log"
