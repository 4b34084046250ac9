#!/bin/bash
# Four-state simulation in Icarus of the RTL as Yosys reads it: no control
# output is unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/fourstate
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/itm_top.json'))['files']))")
yosys -q -l "$out/yosys.log" -p "read_slang $files tests/sim/fakeram7_256x256_plain.sv tests/sim/fakeram7_256x32_plain.sv --top itm_top --ignore-assertions; hierarchy -top itm_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/itm_top_rtl.v"

status=0
for bench in reset_x; do
  iverilog -g2012 -o "$out/$bench.vvp" -s "${bench}_tb" "tests/sim/${bench}_tb.v" "$out/itm_top_rtl.v"
  timeout 600 vvp -n "$out/$bench.vvp" | tee "$out/$bench.log"
  if ! grep -q '^RESET_X PASS' "$out/$bench.log" || grep -q -E 'FAIL|ERROR' "$out/$bench.log"; then
    echo "$bench: failed or no pass line"
    status=1
  fi
done
exit $status
