#!/usr/bin/env python3
"""Cell count, area, flops and SLVT share of a synthesized netlist from Yosys's stat report."""
import re
import sys

cells = {}
area = None
with open(sys.argv[1]) as handle:
    for line in handle:
        match = re.search(r"Chip area for (?:top )?module .*: ([0-9.]+)", line)
        if match:
            area = float(match.group(1))
        match = re.match(r"\s*(\d+)\s+(?:[0-9.E+-]+\s+)?(\w+_ASAP7_75t_\w+|fakeram\w+|itm_port)\s*$", line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))

if not cells or area is None:
    raise SystemExit(f"synth_summary: no cells or area in {sys.argv[1]}")

standard = {name: count for name, count in cells.items() if "_ASAP7_75t_" in name}
total = sum(standard.values())
slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
flops = sum(count for name, count in standard.items() if name.startswith(("DFF", "SDF")))
buffers = sum(count for name, count in standard.items() if name.startswith(("BUF", "TIE")))
print(f"cells {total}")
print(f"logic_cells {total - buffers}")
print(f"flops {flops}")
print(f"area_um2 {area:.1f}")
print(f"slvt_cells {slvt}")
print(f"slvt_share_pct {100.0 * slvt / total:.1f}")
for name, count in sorted(cells.items()):
    if "_ASAP7_75t_" not in name:
        print(f"macro {name} {count}")
