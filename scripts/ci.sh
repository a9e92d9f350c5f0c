#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# The model and the benches run beside the partition's flow, which the top's synthesis follows. Their threads fit
# 15 cores: 8 for the top's bench and mutants, 2 for the partition's bench, 1 for the model and 4 for the flow, and
# later 4 for each early run and 3 for the partition's views. The flow keeps
# the Makefile's thread count, so that CI places exactly as a developer's run does.
steps=(model lock bench_top bench_partition place_partition early_partition floorplan_partition
  views_partition synth_top early_top place_top floorplan_top)

# A step that runs past 45 minutes is stopped with all its processes and fails.
step() {
  local name=$1
  shift
  local partial=0
  if [ "$1" = --partial ]; then
    partial=1
    shift
  fi
  local began=$SECONDS
  echo "start $name"
  timeout --kill-after=60 2700 "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "stopped after 45 minutes" >> "$out/$name.log"
  elif [ $status -ne 0 ]; then
    echo "exit status $status" >> "$out/$name.log"
  fi

  # A sign-off run with --only or --early ends on PARTIAL when all it ran passed.
  if [ $status -eq 0 ] && [ $partial -eq 1 ] && ! grep -q "^SIGNOFF PARTIAL" "$out/$name.log"; then
    echo "no SIGNOFF PARTIAL verdict" >> "$out/$name.log"
    status=1
  fi

  local verdict=PASS
  if [ $status -ne 0 ]; then
    verdict=FAIL
  fi
  echo "$verdict $((SECONDS - began))" > "$out/$name.status"
  echo "$verdict $name ($((SECONDS - began)) s)"
  [ $status -eq 0 ]
}

# PARTITION THROUGH PLACEMENT, TOP FROM ITS SYNTHESIZED NETLIST
partition_track() {
  step place_partition make place-head_channel || return

  step early_partition --partial signoff run signoff/head_channel.toml \
    --early build/head_channel/results/ihp-sg13g2/head_channel/base/3_place.odb \
    -j 4 --out build/signoff/ci_early_head_channel &
  step floorplan_partition make check-floorplan-head_channel &

  # The top reads views of the placed partition, one openroad session for each corner.
  step views_partition make -j 3 partition-views PARTITION_STAGE=3_place \
    && step synth_top make synth-warbler_rru PARTITION_STAGE=3_place \
    && { step early_top --partial signoff run signoff/warbler_rru.toml \
      --early build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/1_2_yosys.v \
      -j 4 --out build/signoff/ci_early_warbler_rru &
    # The top's floorplan and placement, for its floorplan check: partitions, channels, pins, chains and spares.
    step place_top make place-warbler_rru PARTITION_STAGE=3_place \
      && step floorplan_top make check-floorplan-warbler_rru; }
  wait
}

partition_track &

# MODEL AND BENCH
step model python3 -m pytest -q model &
step lock signoff lock &
step bench_top --partial signoff run signoff/warbler_rru.toml \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_warbler_rru &
step bench_partition --partial signoff run signoff/head_channel.toml \
  --only lock,design,bench -j 2 --out build/signoff/ci_head_channel &
wait

# SUMMARY
# A step left without a status did not run, because a step before it failed.
echo
passed=0
failed=0
failed_names=()
for name in "${steps[@]}"; do
  if [ -f "$out/$name.status" ]; then
    read -r verdict seconds < "$out/$name.status"
  else
    verdict=FAIL
    seconds=0
    echo "not run, because a step before it failed" > "$out/$name.log"
  fi
  printf '%s %-20s %5s s\n' "$verdict" "$name" "$seconds"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
done

for name in "${failed_names[@]}"; do
  echo
  echo "=== $name (log: $out/$name.log)"
  tail -25 "$out/$name.log"
done

echo
echo "wall time $SECONDS s"
if [ $failed -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
