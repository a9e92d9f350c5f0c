#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Every step runs, so that one report shows all that is open. The run fails if any step failed.
out=build/signoff_run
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

# signoff exits 0 on SIGNOFF OPEN, when every miss stands in a pending list. Its log gives the verdict.
# PARTITION
# Each ECO round reads the parasitics that sign-off extracts from the database before it. Those timing runs miss
# before the ECO, so only their parasitics are checked here.
parasitics() {
  signoff run signoff/head_channel.toml --only timing -D routed=$1 -j 4 --out build/signoff/head_channel_$1
  test -s build/signoff/head_channel_$1/parasitics/slow_1p08V_125C.spef
}
step flow_partition make finish-head_channel
step parasitics_partition parasitics base
step eco1_partition make eco-head_channel ECO_FROM=base ECO_TO=eco1
step parasitics_eco1_partition parasitics eco1
step eco2_partition make eco-head_channel ECO_FROM=eco1 ECO_TO=eco2
step signoff_partition signoff run signoff/head_channel.toml -j 4
step views_partition make partition-views

# TOP
# The clock ECO reads the parasitics of a sign-off timing run on the routed top (base) and writes ceco, which the
# top's full run reads.
step flow_top make finish-warbler_rru
step parasitics_top bash -c 'signoff run signoff/warbler_rru.toml --only timing -D routed=base -j 4 \
  --out build/signoff/warbler_rru_routed; test -s build/signoff/warbler_rru_routed/parasitics/slow_1p08V_125C.spef'
step clock_eco_top make clock-eco-warbler_rru
step signoff_top signoff run signoff/warbler_rru.toml -j 4

# ACROSS THE HIERARCHY
step flat_timing make flat-timing
step clock_report make clock-report
step macro_skew make macro-skew
step utilization make utilization
step scan_shift make scan-shift
step four_state make four-state

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
