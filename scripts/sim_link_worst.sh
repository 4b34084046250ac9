#!/bin/bash
# Link-write queue worst case in Verilator (tests/sim/link_worst_tb.sv)
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/link_worst
mkdir -p "$out"

sources="rtl/top_link_queue.sv rtl/top_link_ctrl.sv rtl/link_bank.sv tests/sim/fakeram7_256x32_plain.sv tests/sim/link_worst_tb.sv"

# The queues as built carry the overflow check. A second build with 32 entries
# has room for the whole peak, so it measures what the pipeline asks of a queue.
status=0
for index_bits in 3 5; do
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module link_worst_tb \
    -GINDEX_BITS=$index_bits -Mdir "$out/obj$index_bits" $sources > "$out/build$index_bits.log" 2>&1 \
    || { tail -n 30 "$out/build$index_bits.log"; exit 1; }
  log="$out/entries$((1 << index_bits)).log"
  echo "== queues of $((1 << index_bits)) entries"
  timeout 60 "$out/obj$index_bits/Vlink_worst_tb" +verilator+error+limit+1000 > "$log" 2>&1 || true
  grep -E '^(NOTE|FIGURE|LINK WORST)' "$log"
  if grep -q 'Assertion failed' "$log"; then
    echo "$(grep -c 'Assertion failed' "$log") failed assertions with $((1 << index_bits)) entries, first:"
    grep -m 1 'Assertion failed' "$log"
    status=1
  fi
  grep -q '^LINK WORST PASS' "$log" || status=1
done
exit $status
