#!/bin/bash
# Whole sign-off of every level of revisions A0 and B0, then the project's own
# checks on each revision. A top's levels check needs its partitions' own runs
# to have passed on the same GDS, so the partitions go first and the tops after
# them. Each phase runs in lanes: the lanes side by side, the levels of a lane
# one after another (lanes separated by ';'). The two tops share one lane, since
# one top run takes up to about 21 GB. Every step runs even when one before it
# fails; the summary lists each step with its result and log, and the exit
# status is 1 if any failed.

set -u
build=${BUILD:-build}
cores=${SIGNOFF_CORES:-7}
top_cores=${SIGNOFF_TOP_CORES:-14}
partition_lanes=${PARTITION_LANES-"hos_bank hos_bank_b0;hos_xbar"}
top_lanes=${TOP_LANES-"hos_top hos_top_b0"}
checks=${CHECKS-"scan-sim-all xsim latency-pins flat-timing check-floorplan check-targets \
  scan-sim-all-b0 xsim-b0 latency-pins-b0 flat-timing-b0 check-floorplan-b0 check-targets-b0"}
summary=$build/signoff/summary.txt
mkdir -p $build/signoff/logs

# One level's whole run; its verdict goes to a file of its own
run_level() {
  local level=$1 jobs=$2
  local log=$build/signoff/logs/$level.log
  echo "sign-off: $level, log in $log"
  signoff run signoff/$level.toml -j $jobs --record --out $build/signoff/$level > $log 2>&1
  local status=$?
  # SIGNOFF OPEN exits 0 with every failure on the pending list; only PASS is signed off
  if ! tail -n 1 $log | grep -q '^SIGNOFF PASS'; then
    status=1
  fi
  echo "$level: $(tail -n 1 $log)"
  echo "$status $log" > $build/signoff/logs/$level.status
}

levels=()
# One phase: its lanes side by side, each lane's levels in turn
run_phase() {
  local lanes=$1 jobs=$2 lane level pid
  local pids=()
  local lane_list=()
  IFS=';' read -ra lane_list <<< "$lanes"
  for lane in "${lane_list[@]}"; do
    for level in $lane; do
      levels+=($level)
      rm -f $build/signoff/logs/$level.status
    done
  done
  for lane in "${lane_list[@]}"; do
    ( for level in $lane; do run_level $level $jobs; done ) &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait $pid
  done
}
run_phase "$partition_lanes" $cores
run_phase "$top_lanes" $top_cores

results=()
failed=0
record() {
  local step=$1 status=$2 log=$3
  local verdict=PASS
  if [ "$status" -ne 0 ]; then
    verdict=FAIL
    failed=1
  fi
  results+=("$(printf '%-28s %-5s %s' "$step" "$verdict" "$log")")
}

for level in "${levels[@]}"; do
  # A lane that died leaves no verdict: that is a failure
  if [ -f $build/signoff/logs/$level.status ]; then
    read status log < $build/signoff/logs/$level.status
  else
    status=1
    log="no verdict written"
  fi
  record "signoff $level" $status "$log"
done

for check in $checks; do
  log=$build/signoff/logs/$check.log
  echo "check: $check, log in $log"
  make --no-print-directory $check > $log 2>&1
  status=$?
  tail -n 3 $log
  record "$check" $status $log
done

{
  echo "Sign-off of every level and the project's own checks"
  echo
  printf '%s\n' "${results[@]}"
} > $summary
cat $summary
exit $failed
