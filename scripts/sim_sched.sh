#!/bin/bash
# Partition scheduler alone in Verilator (tests/sim/sched_tb.sv), with its assertions on
set -uo pipefail
cd "$(dirname "$0")/.."
out=${SCHED_OUT:-build/sched}
sched=${SCHED_RTL:-rtl/port_sched.sv}
rm -rf "$out/runs"
mkdir -p "$out/runs"

command -v verilator > /dev/null || { echo "SCHED FAIL: verilator not found"; exit 1; }
[ -f "$sched" ] || { echo "SCHED FAIL: no $sched"; exit 1; }

verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module sched_tb -Mdir "$out/obj" rtl/itm_pkg.sv "$sched" tests/sim/sched_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "SCHED FAIL: build, see $out/build.log"; exit 1; }

# Seeds 1 to 600 of 4,000 edges and 1001 to 1012 of 100,000. The seed picks
# the run kind (random traffic, rounds) and the grant mode (by chance, every
# chance, even edges), so that each pair gets a sixth of the runs. Seeds 2001
# to 2300 of 4,000 edges and 3001 to 3006 of 100,000 add cells of 0 and of 33
# to 63 bytes, from 1% to 50% of the cells by seed.
run() {
  local seed=$1
  local cycles=$2
  local long=0
  local log="$out/runs/$seed.log"
  [ "$seed" -gt 2000 ] && long=$((seed % 50 + 1))
  timeout 300 "$out/obj/Vsched_tb" +seed="$seed" +cycles="$cycles" +kind=$((seed % 2)) +grant_mode=$((seed / 2 % 3)) \
    +long_cells="$long" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  echo "$?" > "$out/runs/$seed.status"
}

seeds=()
for seed in $(seq 1 600); do
  run "$seed" 4000 &
  seeds+=("$seed")
  [ $((seed % 2)) -eq 0 ] && wait
done
for seed in $(seq 1001 1012) $(seq 3001 3006); do
  run "$seed" 100000 &
  seeds+=("$seed")
  [ $((seed % 2)) -eq 0 ] && wait
done
for seed in $(seq 2001 2300); do
  run "$seed" 4000 &
  seeds+=("$seed")
  [ $((seed % 2)) -eq 0 ] && wait
done
wait

# A run passes with exit status 0, no failed assertion and a summary line
# that reads PASS. Anything else fails, a run without a summary line too.
runs=0
failed=0
edges=0
grants=0
ordered=0
laps=0
resets=0
declare -A reasons=()
failed_seeds=()
for seed in "${seeds[@]}"; do
  log="$out/runs/$seed.log"
  runs=$((runs + 1))
  status=$(cat "$out/runs/$seed.status" 2> /dev/null || echo none)
  summary=$(grep -E '^SCHED (PASS|FAIL) seed [0-9]+ ' "$log" | tail -n 1)
  why=()
  if [ -z "$summary" ]; then
    why+=("no summary")
  else
    read -r run_edges run_grants run_ordered run_laps run_resets < <(echo "$summary" | awk '{
      for (i = 3; i < NF; i += 2) value[$i] = $(i + 1)
      print value["edges"], value["grants"], value["ordered"], value["laps"], value["resets"] }')
    if [[ "$run_edges $run_grants $run_ordered $run_laps $run_resets" =~ ^[0-9]+\ [0-9]+\ [0-9]+\ [0-9]+\ [0-9]+$ ]]; then
      edges=$((edges + run_edges))
      grants=$((grants + run_grants))
      ordered=$((ordered + run_ordered))
      laps=$((laps + run_laps))
      resets=$((resets + run_resets))
    else
      why+=("unreadable summary")
    fi
    fails=$(grep -m 1 '^FAILS ' "$log" | awk '{ for (i = 2; i < NF; i += 2) if ($(i + 1) > 0) printf "%s ", $i }')
    for check in $fails; do
      why+=("$check")
    done
    [[ "$summary" == "SCHED PASS "* ]] || [ -n "$fails" ] || why+=("summary FAIL")
  fi
  for assertion in $(grep -o 'Assertion failed in [A-Za-z0-9_.]*' "$log" | sed 's/.*\.//' | sort -u); do
    why+=("$assertion")
  done
  [ "$status" = 0 ] || why+=("exit $status")
  if [ "${#why[@]}" -gt 0 ]; then
    failed=$((failed + 1))
    failed_seeds+=("$seed")
    for reason in "${why[@]}"; do
      reasons[$reason]=$((${reasons[$reason]:-0} + 1))
    done
    if [ "$failed" -le 3 ]; then
      echo "seed $seed: ${why[*]} ($log)"
      grep -m 2 -E '^(FIRST FAIL|.*Assertion failed)' "$log"
    fi
  fi
done

if [ "$runs" -ne 918 ]; then
  echo "SCHED FAIL: $runs runs where 918 were due"
  exit 1
fi
if [ "$failed" -gt 0 ]; then
  list=$(for reason in "${!reasons[@]}"; do echo "$reason in ${reasons[$reason]}"; done | sort | paste -sd, - | sed 's/,/, /g')
  echo "SCHED FAIL: $failed of $runs runs failed ($list), seeds ${failed_seeds[*]:0:10}"
  exit 1
fi
# the rounds must reach turns that take a second lap
if [ "$laps" -eq 0 ]; then
  echo "SCHED FAIL: no turn in the rounds took a second lap"
  exit 1
fi
echo "SCHED PASS: $runs runs, $edges edges, $grants grants, $ordered cells checked for turn order ($laps turns of two laps), $resets resets"
