#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failed_names=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -25 "$out/$name.log"
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
}

# A sign-off run with --only or --early ends on PARTIAL when all it ran passed.
signoff_partial() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

# MODEL AND BENCH
step model python3 -m pytest -q model
step lock signoff lock
step bench_top signoff_partial "$out/bench_top.txt" run signoff/warbler_rru.toml \
  --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_warbler_rru
step bench_partition signoff_partial "$out/bench_partition.txt" run signoff/head_channel.toml \
  --only lock,design,bench -j 4 --out build/signoff/ci_head_channel

# PARTITION THROUGH PLACEMENT
step place_partition make place-head_channel
step early_partition signoff_partial "$out/early_partition.txt" run signoff/head_channel.toml \
  --early build/head_channel/results/ihp-sg13g2/head_channel/base/3_place.odb \
  --out build/signoff/ci_early_head_channel
step floorplan_partition make check-floorplan-head_channel

# TOP FROM ITS SYNTHESIZED NETLIST, ON VIEWS OF THE PLACED PARTITION
step synth_top make synth-warbler_rru PARTITION_STAGE=3_place
step early_top signoff_partial "$out/early_top.txt" run signoff/warbler_rru.toml \
  --early build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/1_2_yosys.v \
  --out build/signoff/ci_early_warbler_rru

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
