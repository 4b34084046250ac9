#!/bin/bash
# Link-write worst case in Verilator (tests/sim/link_worst_tb.sv)
set -euo pipefail
cd "$(dirname "$0")/.."
out=${LINK_WORST_OUT:-build/link_worst}
link_ctrl=${LINK_CTRL_RTL:-rtl/top_link_ctrl.sv}
mkdir -p "$out"

sources="rtl/top_link_queue.sv $link_ctrl rtl/link_bank.sv tests/sim/fakeram7_256x32_plain.sv tests/sim/link_worst_tb.sv"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module link_worst_tb \
  -Mdir "$out/obj" $sources > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

log="$out/run.log"
timeout 60 "$out/obj/Vlink_worst_tb" +verilator+error+limit+1000 > "$log" 2>&1 || true
grep -E '^(NOTE|FIGURE|LINK WORST)' "$log"
status=0
if grep -q 'Assertion failed' "$log"; then
  echo "$(grep -c 'Assertion failed' "$log") failed assertions, first:"
  grep -m 1 'Assertion failed' "$log"
  status=1
fi
grep -q '^LINK WORST PASS' "$log" || status=1
exit $status
