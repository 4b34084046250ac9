#!/bin/bash
# Both levels from RTL to GDS, then signoff and the project's own checks.
# Each stage's wall time goes to build/signoff/stage_times.txt.
cd "$(dirname "$0")/.."
mkdir -p build/signoff
times=build/signoff/stage_times.txt
: > "$times"
status=0

stage() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  "$@" > "build/signoff/$name.log" 2>&1
  local result=$?
  local seconds=$(( $(date +%s) - start ))
  printf '%-20s %6d s  exit %d\n' "$name" "$seconds" "$result" | tee -a "$times"
  return $result
}

# a check's failure is recorded and the run goes on; a flow stage's stops it
check() {
  stage "$@" || status=1
}

stage port_synth make port-synth || exit 1
stage port_place make port-place || exit 1
stage port_cts make port-cts || exit 1
stage port_route make port-route || exit 1
stage port_views make port-views || exit 1

# The partition's sign-off reads only the partition's files, so it runs
# beside the top's flow (about half an hour saved).
stage signoff_port signoff run signoff/itm_port.toml --out build/signoff/itm_port &
port_signoff=$!

stage top_synth make top-synth || { wait; exit 1; }
stage top_place make top-place || { wait; exit 1; }
stage top_cts make top-cts || { wait; exit 1; }
stage top_route make top-route || { wait; exit 1; }
# timing ECO on the routed top: clock edits, then slew, setup and hold repair
stage top_eco make top-eco || { wait; exit 1; }

# The top's sign-off and the own checks read the finished layouts only. The
# top's levels check needs the partition's own sign-off to have judged its
# GDS, so the top's starts after it (in run t16, with the ECO up to date,
# both started together and levels failed).
wait $port_signoff || status=1
stage signoff_top signoff run signoff/itm_top.toml --out build/signoff/itm_top &
top_signoff=$!
check flat_timing make flat-timing
check clock_insertion make clock-insertion
check targets make check-targets
check scan_port make sim-scan-port
check scan_top make sim-scan-top
check divider make sim-divider
check divider_netlist make sim-divider-netlist
check fourstate make sim-fourstate
# hand-off views of both levels (mk/handoff.mk); RUN_NAME names the run in
# the manifest
check handoff make handoff RUN_NAME="${RUN_NAME:-unknown}"

# a background check's failure is its exit status
wait $top_signoff || status=1

for level in itm_port itm_top; do
  grep -E '^SIGNOFF ' "build/signoff/signoff_${level#itm_}.log" | tail -n 1
done
exit $status
