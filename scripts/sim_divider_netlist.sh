#!/bin/bash
# Divider start simulation on the routed netlists of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/sim_divider_netlist.sh [--top FILE] [--port FILE] [--tb FILE] [--out DIR]"
results=build/flow
top_netlist=$results/itm_top/results/asap7/itm_top/base/6_final.v
port_netlist=$results/itm_port/results/asap7/itm_port/base/6_final.v
testbench=tests/sim/divider_tb.sv
out=build/divider_netlist
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top_netlist=$2; shift 2 ;;
    --port) port_netlist=$2; shift 2 ;;
    --tb) testbench=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
for tool in yosys verilator timeout; do
  command -v $tool > /dev/null || { echo "DIVIDER FAIL: $tool not found"; exit 1; }
done
for file in "$top_netlist" "$port_netlist" "$testbench"; do
  [ -f "$file" ] || { echo "DIVIDER FAIL: no $file"; exit 1; }
done
echo "top netlist $top_netlist"
echo "partition netlist $port_netlist"
mkdir -p "$out"
rm -rf "$out"/{obj,cells.v,cells.ys,cells.log,build.log,seed*.log}

# Cell models from the kit's Liberty, typical corner of every flavour in the flow
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls "$nldm"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib.gz | head -n 1)")
  done
  libraries+=("$nldm/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "DIVIDER FAIL: no Liberty $library"; exit 1; }
  echo "read_liberty -ignore_miss_func $library"
done > "$out/cells.ys"
echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null || { tail -n 20 "$out/cells.log"; echo "DIVIDER FAIL: cell models"; exit 1; }

# The dividers read no memory, so the empty SRAM models of the scan
# simulation stand in for the macros.
sources=("$out/cells.v" tests/sim/scan_icg.v tests/sim/scan_sram.v "$port_netlist" "$top_netlist" "$testbench")
start=$(date +%s)
verilator --binary --timing --no-assert -j 4 -fno-dfg -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +define+DIVIDER_NETLIST --top-module divider_tb -Mdir "$out/obj" \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; echo "DIVIDER FAIL: Verilator build"; exit 1; }
echo "build $(($(date +%s) - start)) s"

status=0
for seed in 1 2 3 4; do
  result=0
  timeout 600 "$out/obj/Vdivider_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$out/seed$seed.log" 2>&1 || result=$?
  sed "s/^/seed $seed: /" "$out/seed$seed.log"
  if [ $result -ne 0 ] || ! grep -q '^DIVIDER PASS' "$out/seed$seed.log"; then
    echo "seed $seed: no pass line (simulator status $result)"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "DIVIDER FAIL: routed netlists"
  exit 1
fi
echo "DIVIDER PASS: routed netlists, seeds 1 to 4"
