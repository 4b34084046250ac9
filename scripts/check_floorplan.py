"""Floorplan and scan targets of a placed level.

Run in OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py -- --level port --odb PLACED.odb --config flow/itm_port/config.mk
Prints one line per check and ends with FLOORPLAN PASS, OPEN (every failure
listed in the --pending file) or FAIL.
"""
import argparse
import fnmatch
import re
import sys

import odb

TARGETS = {
    "port": {
        "top_layer": "M6",
        "utilization": 58.0,
        "chains": 2,
        "pins": [
            ("west", ["mac_*"]),
            ("south", ["ring_in_*", "clk_ring", "rst_ring_n"]),
            ("north", ["ring_out_*"]),
            ("east", ["wr_*", "lw_*", "cand_*", "grant_*", "deq_*", "lr_*", "free_cells*",
                      "div_start", "rst_core_n", "clk_core"]),
        ],
    },
    "top": {
        "top_layer": "M7",
        "utilization": 52.0,
        "chains": 8,
        "pins": [
            ("west", ["mac*", "div_start_out"]),
            ("east", ["egr_*"]),
            ("south", ["ring_*", "clk_core", "clk_ring", "scan_clk", "rst_core_n", "rst_ring_n",
                       "test_mode", "scan_en", "scan_in*", "scan_out*"]),
        ],
    },
}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0
ASPECT_RANGE = (1.5, 1.7)

failures = []


def report(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def config_value(path, key):
    pattern = re.compile(rf"^\s*export\s+{key}\s*[:?]?=\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return match.group(1)
    return None


def edge_of(block, bterm):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get)


def is_macro(inst):
    return inst.getMaster().isBlock()


def check_pins(block, level):
    for edge, patterns in TARGETS[level]["pins"]:
        names = [b.getName() for b in block.getBTerms()
                 if any(fnmatch.fnmatchcase(b.getName(), p) for p in patterns)]
        if not names:
            report(f"pins/{edge}", False, f"no port matches {patterns}")
            continue
        wrong = [n for n in names if edge_of(block, block.findBTerm(n)) != edge]
        report(f"pins/{edge}", not wrong,
               f"{len(names) - len(wrong)} of {len(names)} ports on the {edge} edge"
               + (f", first wrong: {wrong[:3]}" if wrong else ""))


def check_utilization(block, level, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = 0.0
    partitions = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getName() == "itm_port":
            partitions += area
        elif master.getType() not in ("CORE_SPACER",):
            cells += area
    utilization = 100.0 * cells / (core_area - partitions)
    target = TARGETS[level]["utilization"]
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of {core_area - partitions:.0f} um2 (target {target}%, "
           f"partition footprints of {partitions:.0f} um2 left out)")


def check_top_macros(block, dbu):
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    report("outline", ASPECT_RANGE[0] <= height / width <= ASPECT_RANGE[1],
           f"core {width:.1f} x {height:.1f} um, height over width {height / width:.2f}")

    partitions = sorted((i for i in block.getInsts() if i.getMaster().getName() == "itm_port"),
                        key=lambda i: i.getBBox().yMin())
    report("partitions/count", len(partitions) == 4, f"{len(partitions)} partitions")
    if partitions:
        west = {p.getBBox().xMin() for p in partitions}
        middle = (core.xMin() + core.xMax()) / 2
        report("partitions/west", len(west) == 1 and max(west) < middle,
               f"stacked at x = {sorted(w / dbu for w in west)} um")
        channels = [(b.getBBox().yMin() - a.getBBox().yMax()) / dbu
                    for a, b in zip(partitions, partitions[1:])]
        report("partitions/channels", all(0 < c <= CHANNEL_MAX_UM for c in channels),
               f"channels {[round(c, 2) for c in channels]} um (at most {CHANNEL_MAX_UM})")
        orients = {p.getOrient() for p in partitions}
        report("partitions/orientation", orients == {"R0"}, f"{sorted(orients)}")

    links = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x32"]
    report("links/orientation", len(links) == 8 and all(i.getOrient() == "R0" for i in links),
           f"{len(links)} link banks, pins facing west")
    link_x = {i.getBBox().xMin() for i in links}
    report("links/column", len(link_x) == 1, f"x = {sorted(x / dbu for x in link_x)} um")

    banks = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x256"]
    west_column = {i.getBBox().xMin() for i in banks if i.getOrient() == "MY"}
    east_column = {i.getBBox().xMin() for i in banks if i.getOrient() == "R0"}
    ok = (len(banks) == 8 and len(west_column) == 1 and len(east_column) == 1
          and max(west_column) < min(east_column)
          and sum(1 for i in banks if i.getOrient() == "MY") == 4)
    report("banks/columns", ok, f"west column MY at {sorted(x / dbu for x in west_column)}, "
                                f"east column R0 at {sorted(x / dbu for x in east_column)} um")

    clock = block.findBTerm("clk_core")
    if clock is not None and clock.getBPins():
        box = clock.getBPins()[0].getBoxes()[0]
        x = (box.xMin() + box.xMax()) / 2
        die = block.getDieArea()
        offset = abs(x - (die.xMin() + die.xMax()) / 2) / dbu
        report("pins/clk_core", offset <= 10.0, f"{offset:.1f} um from the middle of the south edge")
    else:
        report("pins/clk_core", False, "no clk_core pin")


def next_stage(net, seen):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if inst in seen:
            continue
        master = inst.getMaster().getName()
        if name == "SI" and master.startswith("SDF"):
            return inst, "QN"
        if name == "D" and master.startswith("DLL"):
            return inst, "Q"
        if name.startswith("scan_in") and master == "itm_port":
            index = name[name.index("[") + 1:name.index("]")]
            return inst, f"scan_out[{index}]"
    return None, None


def check_chains(block, level):
    expected = TARGETS[level]["chains"]
    scan_flops = sum(1 for i in block.getInsts() if i.getMaster().getName().startswith("SDF"))
    on_chain = 0
    complete = 0
    for index in range(expected):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None:
            report(f"chains/{index}", False, "scan port missing or unconnected")
            continue
        net = start.getNet()
        seen = set()
        registers = 0
        last = None
        while True:
            if end.getNet() is not None and net.getName() == end.getNet().getName():
                break
            inst, output = next_stage(net, seen)
            if inst is None:
                break
            seen.add(inst)
            if inst.getMaster().getName().startswith("SDF"):
                registers += 1
                last = inst
            term = inst.findITerm(output)
            net = term.getNet() if term is not None else None
            if net is None:
                break
        reached = net is not None and end.getNet() is not None and net.getName() == end.getNet().getName()
        # a synchronizer's first stage is the register named meta in sync_2ff
        bad_end = last is not None and re.search(r"(^|\.)meta(\\\[|\$|$)", last.getName()) is not None
        ok = reached and registers > 0 and not bad_end
        complete += ok
        on_chain += registers
        report(f"chains/{index}", ok,
               f"{registers} scan registers, reaches scan_out: {reached}, last register "
               f"{last.getName() if last else None}")
    report("chains/coverage", on_chain == scan_flops,
           f"{on_chain} of {scan_flops} scan flops on the chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", help="signoff/pending: a failure whose LEVEL_NAME row is there is open")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    layer = config_value(args.config, "MAX_ROUTING_LAYER")
    report("routing/top_layer", layer == TARGETS[args.level]["top_layer"],
           f"MAX_ROUTING_LAYER {layer}, target {TARGETS[args.level]['top_layer']}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    report("placement", not unplaced, f"{len(unplaced)} unplaced instances")
    check_utilization(block, args.level, dbu)
    check_pins(block, args.level)
    if args.level == "top":
        check_top_macros(block, dbu)
    check_chains(block, args.level)

    # listed misses stay printed but do not fail the run
    open_items = []
    if args.pending:
        with open(args.pending) as handle:
            rows = {line.split()[0]: line.split(None, 1)[1].strip() for line in handle if line.strip()}
        for name in list(failures):
            key = f"{args.level}_{name}"
            if key in rows:
                print(f"OPEN {name}: {rows[key]}")
                failures.remove(name)
                open_items.append(name)

    if failures:
        print("FLOORPLAN FAIL: " + " ".join(failures))
    elif open_items:
        print("FLOORPLAN OPEN: " + " ".join(open_items))
    else:
        print("FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
