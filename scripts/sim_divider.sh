#!/bin/bash
# Divider start simulation in Verilator, from random start states
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/divider
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/itm_top.json'))['files']))")
verilator --binary --timing --no-assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module divider_tb -Mdir "$out/obj" tb/itm_tb_pkg.sv $files tb/sram/fakeram7_256x256.sv tb/sram/fakeram7_256x32.sv \
  tests/sim/divider_tb.sv > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

status=0
for seed in 1 2 3 4; do
  timeout 300 "$out/obj/Vdivider_tb" +verilator+seed+$seed +verilator+rand+reset+2 | tee "$out/seed$seed.log"
  grep -q '^DIVIDER PASS' "$out/seed$seed.log" || { echo "seed $seed: no pass line"; status=1; }
done
exit $status
