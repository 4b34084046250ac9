#!/bin/bash
# Checks run on every landing
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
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

step lock signoff lock
step view_constraints make test-view-constraints
step docs python3 scripts/check_rst.py doc
step bench_top verdict build/ci/bench_top.verdict signoff run signoff/itm_top.toml --only lock,design,bench,mutants --out build/ci/signoff_bench_top
step coverage coverage_verdict
step bench_port verdict build/ci/bench_port.verdict signoff run signoff/itm_port.toml --only lock,design,bench --out build/ci/signoff_bench_port
step port_place make port-place
step early_port verdict build/ci/early_port.verdict make early-port
step top_synth make top-synth
step port_views make port-views PORT_VIEW_SOURCE=place
step early_top verdict build/ci/early_top.verdict make early-top
step fourstate make sim-fourstate
step floorplan_port make check-floorplan-port
step floorplan_refuses make check-floorplan-refuses
step divider make sim-divider
step scan_port make sim-scan-placed
step scan_refuses make sim-scan-refuses
step formal make formal
step free_list make sim-free-list

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
