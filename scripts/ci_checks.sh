#!/bin/bash
# Checks run on every landing
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# A step's log and result stay in build/ci. A step that starts and leaves no
# result counts as failed.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$name" >> build/ci/steps
  echo unfinished > "build/ci/$name.result"
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo passed > "build/ci/$name.result"
    echo "--- $name passed, $((SECONDS - start)) s"
  else
    echo failed > "build/ci/$name.result"
    echo "--- $name FAILED, $((SECONDS - start)) s"
  fi
}

# signoff verdicts end in SIGNOFF PASS, OPEN or PARTIAL when nothing unlisted fails
verdict() {
  local log=$1
  shift
  "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -E '^SIGNOFF ' "$log" | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Coverage at both levels. --only leaves the verdict at SIGNOFF PARTIAL at best, so the coverage check's own
# line must read PASS and the last verdict line PASS or PARTIAL.
coverage_verdict() {
  local level
  local log
  for level in itm_top itm_port; do
    log=build/ci/coverage_$level.verdict
    signoff run signoff/$level.toml --only lock,design,coverage --out build/ci/signoff_coverage_$level | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
    grep -Eq '^PASS +coverage ' "$log" || return 1
    grep -E '^SIGNOFF ' "$log" | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' || return 1
  done
}

# flow through placement, and the checks on its results
flow_lane() {
  step port_place make port-place
  step early_port verdict build/ci/early_port.verdict make early-port
  step top_synth make top-synth
  step port_views make port-views PORT_VIEW_SOURCE=place
  step early_top verdict build/ci/early_top.verdict make early-top
  step floorplan_port make check-floorplan-port
  step floorplan_refuses make check-floorplan-refuses
  step scan_port make sim-scan-placed
  step scan_refuses make sim-scan-refuses
}

# sign-off on the sources, simulations and proofs
source_lane() {
  step lock signoff lock
  step view_constraints make test-view-constraints
  step docs python3 scripts/check_rst.py doc
  step bench_top verdict build/ci/bench_top.verdict signoff run signoff/itm_top.toml --only lock,design,bench,mutants --out build/ci/signoff_bench_top
  step bench_port verdict build/ci/bench_port.verdict signoff run signoff/itm_port.toml --only lock,design,bench,mutants --out build/ci/signoff_bench_port
  step coverage coverage_verdict
  step fourstate make sim-fourstate
  step divider make sim-divider
  step formal make formal
  step free_list make sim-free-list
  step sched make sim-sched
}

# The two lanes share no files, so they run side by side. We assume at least
# 8 cores: the flow runs up to 7 threads, and signoff's mutant checks use
# every core they see.
start=$SECONDS
touch build/ci/steps
flow_lane &
flow_pid=$!
source_lane &
source_pid=$!
wait "$flow_pid"
flow_status=$?
wait "$source_pid"
source_status=$?

passed=0
failed=0
failures=()
while read -r name; do
  if [ "$(cat "build/ci/$name.result")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
done < build/ci/steps
[ "$passed" -gt 0 ] || failures+=("no step passed")

# a lane that stopped early leaves its later steps unstarted
[ "$flow_status" -eq 0 ] || failures+=("flow lane exit $flow_status")
[ "$source_status" -eq 0 ] || failures+=("source lane exit $source_status")

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed, $((SECONDS - start)) s"
[ "${#failures[@]}" -eq 0 ]
