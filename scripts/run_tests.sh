#!/usr/bin/env bash
# Project test command: every check that CI runs, with a pass or fail line each
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# run one named check and record its verdict
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "RUN  $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}


# check that the tools exist
check tools bash -c 'for t in signoff yosys openroad verilator iverilog python3 make; do command -v $t || { echo "missing tool: $t"; exit 1; }; done'

# reference model self-test
check model python3 -m model.selftest

# The partition flow through global placement (eight threads, about 21 min),
# then the floorplan and scan targets, run beside the function checks below,
# so that CI ends within about half an hour. The makes of the two groups
# build different targets with stamps of their own. The group's lines and
# verdicts are written out and counted after it ends.
rm -f build/ci/flow_group.out build/ci/flow_group.result
(
  passed=0
  failed=0
  failures=()
  check tributary_flow make ci-flow
  check tributary_scan make ci-scan-flush
  check tributary_early signoff run signoff/cpr_tributary.toml --early build/tributary/4_1_global_place.odb --out build/ci/sig_tributary_early
  echo "$passed $failed ${failures[*]}" > build/ci/flow_group.result
) > build/ci/flow_group.out 2>&1 &
flow_pid=$!

# function and coverage at both levels
check tributary_function signoff run signoff/cpr_tributary.toml --only lock,design,bench,mutants,coverage --out build/ci/sig_tributary_function
check top_function signoff run signoff/cpr_top.toml --only lock,design,bench,mutants,coverage --out build/ci/sig_top_function

# ECO 1: the patches on a copy, and function and coverage of the patched top
check eco1_function bash -c 'make eco1-source && signoff run signoff/cpr_top_eco1.toml --only lock,design,bench,mutants,coverage --out build/ci/sig_eco1_function'

# lane counts six and seven, the four-state run and the counter at all ones
check lanes python3 scripts/bench_lanes.py
check four_state python3 scripts/four_state.py
check counter_saturation python3 scripts/lowconf_bench.py
check equal_latency python3 scripts/check_latency.py

# the partition flow's checks, started above, end here
wait "$flow_pid"
cat build/ci/flow_group.out
if [ -r build/ci/flow_group.result ]; then
  read -r group_passed group_failed group_failures < build/ci/flow_group.result
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
  if [ -n "${group_failures:-}" ]; then
    failures+=($group_failures)
  fi
else
  failed=$((failed + 1))
  failures+=("flow_group")
  echo "FAIL flow_group: the partition flow's checks wrote no verdict"
fi

check top_early bash -c 'make top-synth && signoff run signoff/cpr_top.toml --early build/top/1_synth.v --out build/ci/sig_top_early'

echo
if [ $failed -ne 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
