#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Release 1.2 from the databases of release 1.1, which make signoff and make release-1.1 build first. Every step
# runs, so that one report shows all that is open. The run fails if any step failed.
out=build/release_first
mkdir -p "$out"
passed=0
failed=0
failed_names=()

step() {
  local name=$1
  shift
  echo "=== $name ($(date -u +%H:%M))"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -15 "$out/$name.log"
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
}

# RELEASE 1.1 DATABASES
step release_1_1 test -s build/warbler_rru/results/ihp-sg13g2/warbler_rru/mask/6_final.odb \
  -a -s build/signoff/warbler_rru_mask/parasitics/slow_1p08V_125C.spef -a -s build/signoff/head_channel/report.json

# PATCH AND SYNTHESIS
step synthesis make first-synth
step cones make first-cones

# ECO ON THE ROUTED TOP
step eco_top make eco-first
step signoff_top signoff run signoff/warbler_rru_first.toml -j 8

# ACROSS THE HIERARCHY
# The checks read the ECO top's netlist and parasitics from its sign-off run, and the partition's from 1.0's.
checks=(CHECK_OUT=build/checks_first CHECK_TOP_DIR=build/warbler_rru/results/ihp-sg13g2/warbler_rru/first
  CHECK_TOP_V=build/signoff/warbler_rru_first/layout/final.v
  CHECK_TOP_SPEF_slow=build/signoff/warbler_rru_first/parasitics/slow_1p08V_125C.spef
  CHECK_TOP_SPEF_fast=build/signoff/warbler_rru_first/parasitics/fast_1p32V_m40C.spef)
step flat_timing make flat-timing "${checks[@]}"
step clock_report make clock-report "${checks[@]}"
step macro_skew make macro-skew "${checks[@]}"
step utilization make utilization "${checks[@]}"
step scan_shift scripts/scan_shift_sim.sh -o build/scan_shift_first 20 build/signoff/warbler_rru_first/layout/final.v \
  build/head_channel/results/ihp-sg13g2/head_channel/eco1/6_final.v
step four_state scripts/four_state_sim.sh build/eco/first/src build/four_state_first

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
