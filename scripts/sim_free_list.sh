#!/bin/bash
# Free-list collision case in Verilator, with the design's assertions on
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/free_list
rtl=${FREE_LIST_RTL:-rtl/top_free_list.sv}
mkdir -p "$out"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module free_list_collision_tb \
  -Mdir "$out/obj" "$rtl" tests/sim/free_list_collision_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

timeout 60 "$out/obj/Vfree_list_collision_tb" | tee "$out/run.log"
grep -q '^free_list_collision: 1 passed, 0 failed$' "$out/run.log" || { echo "free list: no pass line"; exit 1; }
