#!/bin/bash
# Whole sign-off of every level of revisions A0 and B0, one level at a time,
# then the project's own
# checks. Every step runs even when one before it fails; the summary lists
# each step with its result and log, and the exit status is 1 if any failed.

set -u
build=${BUILD:-build}
cores=${SIGNOFF_CORES:-8}
levels=${LEVELS:-"hos_bank hos_xbar hos_top hos_bank_b0 hos_top_b0"}
checks=${CHECKS:-"scan-sim-all xsim latency-pins flat-timing check-floorplan check-targets"}
summary=$build/signoff/summary.txt
mkdir -p $build/signoff/logs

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

for level in $levels; do
  log=$build/signoff/logs/$level.log
  echo "sign-off: $level, log in $log"
  signoff run signoff/$level.toml -j $cores --record --out $build/signoff/$level > $log 2>&1
  status=$?
  tail -n 1 $log
  # SIGNOFF OPEN exits 0 with every failure on the pending list; only PASS is signed off
  if ! tail -n 1 $log | grep -q '^SIGNOFF PASS'; then
    status=1
  fi
  record "signoff $level" $status $log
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
