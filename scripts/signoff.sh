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
# A step in the background writes its status to a file, which wait_step reads.
step_background() {
  local name=$1
  shift
  echo "=== $name, in the background ($(date -u +%H:%M))"
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

wait_step() {
  local name=$1
  wait
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -15 "$out/$name.log"
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
}

# PARTITION
# The ECO round reads the parasitics that sign-off extracts from the flow's routed database. That timing run may
# miss before the ECO, so only its parasitics are checked here.
step flow_partition make finish-head_channel
step parasitics_partition bash -c 'signoff run signoff/head_channel.toml --only timing -D routed=base -j 4 \
  --out build/signoff/head_channel_base; test -s build/signoff/head_channel_base/parasitics/slow_1p08V_125C.spef'
step eco_partition make eco-head_channel ECO_FROM=base ECO_TO=eco1
step views_partition make partition-views

# The partition's sign-off runs beside the top's flow.
step_background signoff_partition signoff run signoff/head_channel.toml -j 4

# TOP
# The last ECO round reads sign-off's parasitics of the flow's routed top, so the timing run before it may miss, and
# only its parasitics are checked here. The round runs on every build and writes the variant heco, which sign-off
# reads: it balances the clock, puts a delay cell ahead of each pin within 10 ps of a hold miss, and repairs slew,
# capacitance, setup and hold; where nothing misses, it adds no cell.
step flow_top make finish-warbler_rru
step parasitics_top bash -c 'signoff run signoff/warbler_rru.toml --only timing -D routed=base -j 8 \
  --out build/signoff/warbler_rru_base; test -s build/signoff/warbler_rru_base/parasitics/fast_1p32V_m40C.spef'
step hold_eco_top make hold-eco-warbler_rru TOP_SPEF=build/signoff/warbler_rru_base/parasitics
wait_step signoff_partition
step signoff_top signoff run signoff/warbler_rru.toml -j 8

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
