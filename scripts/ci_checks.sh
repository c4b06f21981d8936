#!/usr/bin/env bash
# The checks that CI runs on every landing. Independent chains run side by side;
# each step passes or fails on its own, and a step after a failed one in its chain is not run.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# A chain of steps: name:command pairs, run in order until one fails
chain() {
  local name command start status
  for entry in "$@"; do
    name=${entry%%:*}
    command=${entry#*:}
    start=$SECONDS
    if bash -c "$command" >"$logs/$name.log" 2>&1; then
      status=passed
    else
      status=failed
    fi
    echo "$status $((SECONDS - start))" >"$logs/$name.status"
    [ "$status" = passed ] || break
  done
}

steps=()
add_chain() {
  for entry in "$@"; do
    steps+=("${entry%%:*}")
  done
  chain "$@" &
}

# Programs present
chain "tools:make tools-check"

# Lock, design, bench, coverage and mutants on every level
for level in hos_bank hos_xbar hos_top; do
  add_chain "function-$level:signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$level.ci"
done

# The bank's flow through global placement, equivalence of its last netlist with
# the synthesized one and of that with the RTL, its constraints before routing,
# and the floorplan and scan targets
add_chain \
  "place-hos_bank:make ci-place-hos_bank" \
  "equiv-layout-hos_bank:make equiv-layout-hos_bank EQUIV_NETLIST=build/hos_bank/ci/2_gpl.v" \
  "equiv-hos_bank:make equiv-hos_bank" \
  "early-hos_bank:signoff run signoff/hos_bank.toml --early build/hos_bank/ci/2_gpl.def" \
  "floorplan-hos_bank:make check-floorplan-ci"

# The crossbar and the top, on their synthesized netlists
add_chain \
  "synth-hos_xbar:make synth-hos_xbar" \
  "early-hos_xbar:signoff run signoff/hos_xbar.toml --early build/synth/hos_xbar/netlist.v"
add_chain \
  "synth-hos_top:make synth-hos_top" \
  "early-hos_top:signoff run signoff/hos_top.toml --early build/synth/hos_top/netlist.v"

# The floorplan check must fail on its bad case
add_chain "floorplan-bad-case:make check-floorplan-bad-case"

wait

passed=0
failed=0
for name in tools "${steps[@]}"; do
  if [ ! -f "$logs/$name.status" ]; then
    echo "ci: $name not run, because an earlier step of its chain failed"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds <"$logs/$name.status"
  echo "ci: $name $status in $seconds s"
  if [ "$status" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
