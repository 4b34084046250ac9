#!/usr/bin/env python3
"""Size a level's outline from its synthesized cells and write DIE_AREA and CORE_AREA.

The core holds the cells after the scan swap, with taps, at the level's
utilization. At the top the partitions' footprints come on top of that, since
the top's utilization counts only its own cells and macros.
"""
import argparse
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TAP_AREA = 0.108 * 0.270
TAP_DISTANCE = 25.0


def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\((\w+)\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and name:
                areas[name] = float(match.group(1))
                name = None
    return areas


def synthesis_figures(path):
    """Cell area and flop counts from Yosys's stat report."""
    area = None
    flops = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"Chip area for (?:top )?module .*: ([0-9.]+)", line)
            if match:
                area = float(match.group(1))
            match = re.match(r"\s*(\d+)\s+(?:[0-9.E+-]+\s+)?(DFFHQNx\d_ASAP7_75t_\w+)\s*$", line)
            if match:
                flops[match.group(2)] = flops.get(match.group(2), 0) + int(match.group(1))
    if area is None:
        raise SystemExit(f"outline: no chip area in {path}")
    return area, flops


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        raise SystemExit(f"outline: no size for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--seq-lib", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--partition-lef")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.seq_lib)
    cell_area, flops = synthesis_figures(arguments.stat)

    # DFFHQNxN becomes SDFHxN in the scan swap
    scan_growth = 0.0
    for name, count in flops.items():
        scan_name = re.sub(r"^DFFHQNx(\d)_ASAP7_75t_\w+$", r"SDFHx\1_ASAP7_75t_L", name)
        lvt_name = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", name)
        scan_growth += count * (areas[scan_name] - areas[lvt_name])

    own_area = cell_area + scan_growth
    partition_area = 0.0
    if arguments.partitions:
        width, height = lef_size(arguments.partition_lef, "itm_port")
        partition_area = arguments.partitions * width * height

    # taps: two end caps a row and one every 25 um
    core_area = own_area / arguments.utilization + partition_area
    width = math.sqrt(core_area / arguments.aspect)
    rows = (width * arguments.aspect) / ROW_HEIGHT
    tap_area = rows * (2 + width / TAP_DISTANCE) * TAP_AREA
    core_area = (own_area + tap_area) / arguments.utilization + partition_area

    width = snap(math.sqrt(core_area / arguments.aspect), SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT)
    margin = arguments.margin
    die = (0, 0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)

    with open(arguments.out, "w") as handle:
        handle.write(f"# cells {cell_area:.1f} um2, scan {scan_growth:.1f}, taps {tap_area:.1f}, partitions {partition_area:.1f}\n")
        handle.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die) + "\n")
        handle.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
    print(f"outline: core {width:.3f} x {height:.3f} um for {own_area + tap_area:.0f} um2 of own cells")


if __name__ == "__main__":
    main()
