"""Targets of the final layouts that signoff does not measure.

Run in OpenROAD's Python:
    openroad -python -exit scripts/check_targets.py --port-odb PORT.odb --top-odb TOP.odb
Prints one line per check and ends with TARGETS PASS or TARGETS FAIL.
"""
import argparse
import collections
import contextlib
import io
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SLVT_MAX_PCT = 28.0
# the column table's 5 um strip west of the partitions, with room for the grid
WEST_STRIP_MAX_UM = 10.0
LOOP_BOUND = 6
LOOP_TABLE = {"grant": 0, "deq_ outputs": 2,
              "link bank address": 3, "link bank read": 4, "head slot": 5, "egress register": 6}

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC_DFF")
# Clock and scan inputs start no functional stage.
IGNORED_INPUTS = {"CLK", "clk", "SE", "SI"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}

report = floorplan.report


def read_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_targets: cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_targets: no block in {path}")
    return database, chip.getBlock()


def standard_cells(block):
    cells = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells[master.getName()] += 1
    return cells


def slvt_count(cells):
    total = sum(cells.values())
    slvt = sum(count for name, count in cells.items() if name.endswith("_ASAP7_75t_SL"))
    return slvt, total


def check_utilization(block, level):
    """The floorplan check's utilization, with the level in the check's name."""
    before = len(floorplan.failures)
    with contextlib.redirect_stdout(io.StringIO()) as text:
        floorplan.check_utilization(block, level, block.getDbUnitsPerMicron())
    print(text.getvalue().replace(" utilization:", f" utilization/{level}:"), end="")
    floorplan.failures[before:] = [f"utilization/{level}" for _ in floorplan.failures[before:]]


def check_slvt(blocks, copies):
    counts = {}
    for level, block in blocks.items():
        slvt, total = slvt_count(standard_cells(block))
        if total == 0:
            report(f"slvt/{level}", False, "no standard cell found")
            continue
        counts[level] = (slvt, total)
        share = 100.0 * slvt / total
        report(f"slvt/{level}", share <= SLVT_MAX_PCT,
               f"{slvt} of {total} cells SLVT, {share:.1f}% (at most {SLVT_MAX_PCT}%)")
    if "port" in counts and "top" in counts:
        slvt = counts["top"][0] + copies * counts["port"][0]
        total = counts["top"][1] + copies * counts["port"][1]
        share = 100.0 * slvt / total
        report("slvt/hierarchy", share <= SLVT_MAX_PCT,
               f"{slvt} of {total} cells SLVT with {copies} partitions, {share:.1f}% (at most {SLVT_MAX_PCT}%)")


def check_outline(block, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    low, high = floorplan.ASPECT_RANGE
    report("outline/die", height > width and low <= height / width <= high,
           f"die {width:.1f} x {height:.1f} um, north-south over east-west {height / width:.2f} "
           f"(about 1.6, long side north-south)")

    core = block.getCoreArea()
    partitions = [i for i in block.getInsts() if i.getMaster().getName() == "itm_port"]
    if not partitions:
        report("partitions/west_edge", False, "no partition placed")
        return
    offsets = [(p.getBBox().xMin() - core.xMin()) / dbu for p in partitions]
    report("partitions/west_edge", max(offsets) <= WEST_STRIP_MAX_UM,
           f"partition column {min(offsets):.2f} to {max(offsets):.2f} um from the core's west edge "
           f"(at most {WEST_STRIP_MAX_UM})")


# Dequeue loop

def is_sequential(master):
    return master.getName().startswith(SEQUENTIAL_PREFIXES) or master.getName().startswith("fakeram")


def outputs(inst):
    return [t for t in inst.getITerms() if t.getIoType() == "OUTPUT" and t.getNet() is not None]


def stage_search(start_nets, target, limit=8):
    """Fewest register stages from the start nets to each target.

    target(iterm) gives a label for an input pin that ends the search there, or
    None. A register or SRAM reached through a data input adds one stage.
    Partitions seen from the top are not entered. Output ports are labelled by
    their names.
    """
    best = {}
    distance = {net.getId(): 0 for net in start_nets}
    queue = collections.deque((net, 0) for net in start_nets)
    while queue:
        net, stages = queue.popleft()
        if stages > distance.get(net.getId(), limit + 1) or stages > limit:
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                best[bterm.getName()] = min(best.get(bterm.getName(), limit + 1), stages)
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            label = target(iterm)
            if label is not None:
                best[label] = min(best.get(label, limit + 1), stages)
            pin = iterm.getMTerm().getName()
            inst = iterm.getInst()
            master = inst.getMaster()
            if pin in IGNORED_INPUTS or (master.isBlock() and not master.getName().startswith("fakeram")):
                continue
            step = 1 if is_sequential(master) else 0
            for term in outputs(inst):
                following = term.getNet()
                if stages + step < distance.get(following.getId(), limit + 1):
                    distance[following.getId()] = stages + step
                    if step:
                        queue.append((following, stages + step))
                    else:
                        queue.appendleft((following, stages))
    return best


def drivers_of(nets):
    """Sequential cells and ports that drive the nets through logic alone."""
    found = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(("port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.getIoType() != "OUTPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_sequential(master) or master.isBlock():
                found.add((master.getName(), inst.getName()))
                continue
            for term in inst.getITerms():
                if term.getIoType() == "INPUT" and term.getNet() is not None and not term.getNet().getSigType() in ("POWER", "GROUND"):
                    pending.append(term.getNet())
    return found


def port_nets(block, patterns):
    nets = [b.getNet() for b in block.getBTerms()
            if b.getNet() is not None and any(re.fullmatch(p, b.getName()) for p in patterns)]
    if not nets:
        raise SystemExit(f"check_targets: no port matches {patterns}")
    return nets


def pin_nets(insts, patterns):
    nets = [t.getNet() for inst in insts for t in inst.getITerms()
            if t.getNet() is not None and any(re.fullmatch(p, t.getMTerm().getName()) for p in patterns)]
    if not nets:
        raise SystemExit(f"check_targets: no partition pin matches {patterns}")
    return nets


def leg(name, stages, start_edge, expected_edge, capture):
    """Edge of a leg's end, counted on clk_core from the grant.

    A value launched at start_edge passes the given number of register stages.
    At a pin it is the value launched at start_edge + stages, and a register or
    SRAM that captures it is written one edge later.
    """
    if stages is None:
        report(f"loop/{name}", False, "end not reached within 8 register stages")
        return None
    edge = start_edge + stages + (1 if capture else 0)
    report(f"loop/{name}", edge == expected_edge,
           f"{stages} register stages from edge {start_edge}, {'written' if capture else 'launched'} "
           f"at edge {edge} (loop table: edge {expected_edge})")
    return edge


def check_loop(port, top):
    # grant pins: driven from registers of the top alone (edge 0)
    partitions = sorted((i for i in top.getInsts() if i.getMaster().getName() == "itm_port"),
                        key=lambda i: i.getName())
    if len(partitions) != 4:
        report("loop/partitions", False, f"{len(partitions)} partitions in the top")
        return
    grant_drivers = drivers_of(pin_nets(partitions, [r"grant_valid", r"grant_queue(\[\d+\])?"]))
    flops = sorted(name for master, name in grant_drivers if master.startswith(SEQUENTIAL_PREFIXES))
    report("loop/grant_register", bool(flops) and len(flops) == len(grant_drivers),
           f"the partitions' grant pins are driven through logic by {len(flops)} registers "
           f"({flops[0] if flops else None} and others) and {len(grant_drivers) - len(flops)} other sources")
    edge = LOOP_TABLE["grant"]

    # partition: grant pins to the deq_ outputs
    found = stage_search(port_nets(port, [r"grant_valid", r"grant_queue(\[\d+\])?"]), lambda term: None)
    stages = min((value for name, value in found.items() if re.match(r"deq_(valid|ptr)", name)), default=None)
    deq_edge = leg("partition_grant_to_deq", stages, edge, LOOP_TABLE["deq_ outputs"], False)
    if deq_edge is None:
        return

    # top: deq_ pins to the link bank address, which the SRAM registers
    def link_address(term):
        master = term.getInst().getMaster().getName()
        return "link_address" if master == "fakeram7_256x32" and term.getMTerm().getName().startswith("addr_in") else None

    found = stage_search(pin_nets(partitions, [r"deq_ptr(\[\d+\])?", r"deq_valid", r"deq_refill"]), link_address)
    address_edge = leg("top_deq_to_link_address", found.get("link_address"), deq_edge,
                       LOOP_TABLE["link bank address"], True)
    if address_edge is None:
        return

    # top: link word to the partitions' lr_ pins
    def refill_pin(term):
        inst = term.getInst()
        if inst.getMaster().getName() == "itm_port" and re.match(r"lr_(word|valid)", term.getMTerm().getName()):
            return "lr"
        return None

    links = [i for i in top.getInsts() if i.getMaster().getName() == "fakeram7_256x32"]
    word_nets = [t.getNet() for i in links for t in i.getITerms()
                 if t.getMTerm().getName().startswith("rd_out") and t.getNet() is not None]
    if len(links) != 8 or not word_nets:
        report("loop/top_link_word_to_lr", False, f"{len(links)} link banks, {len(word_nets)} word nets")
        return
    found = stage_search(word_nets, refill_pin)
    lr_edge = leg("top_link_word_to_lr", found.get("lr"), address_edge, LOOP_TABLE["link bank read"], False)
    if lr_edge is None:
        return

    # partition: lr_ pins to the head slots
    def head_slot(term):
        return "head_slot" if "slot_ptr" in term.getInst().getName() and term.getMTerm().getName() == "D" else None

    found = stage_search(port_nets(port, [r"lr_word(\[\d+\])?", r"lr_valid"]), head_slot)
    head_edge = leg("partition_lr_to_head_slot", found.get("head_slot"), lr_edge, LOOP_TABLE["head slot"], True)
    if head_edge is not None:
        report("loop/bound", head_edge <= LOOP_BOUND,
               f"next head pointer written to its head slot at edge {head_edge} after the grant (at most {LOOP_BOUND})")

    # top: deq_ pins to the egress register
    found = stage_search(pin_nets(partitions, [r"deq_ptr(\[\d+\])?", r"deq_valid"]), lambda term: None)
    stages = min((value for name, value in found.items() if re.match(r"egr_(data|valid)", name)), default=None)
    leg("top_deq_to_egress", stages, deq_edge, LOOP_TABLE["egress register"], False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    # The utilization target sizes the outline, so it is judged at global
    # placement, before the tree and repair buffers.
    parser.add_argument("--port-placed", required=True)
    parser.add_argument("--top-placed", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    databases = {}
    blocks = {}
    for level, path in (("port", args.port_odb), ("top", args.top_odb)):
        databases[level], blocks[level] = read_block(path)
    top = blocks["top"]
    dbu = top.getDbUnitsPerMicron()

    unplaced = {level: sum(1 for i in block.getInsts() if not i.isPlaced()) for level, block in blocks.items()}
    report("placement", not any(unplaced.values()), f"unplaced instances {unplaced}")

    copies = sum(1 for i in top.getInsts() if i.getMaster().getName() == "itm_port")
    check_slvt(blocks, copies)
    placed = {}
    for level, path in (("port", args.port_placed), ("top", args.top_placed)):
        databases[f"{level}_placed"], placed[level] = read_block(path)
    for level, block in placed.items():
        if block.getCoreArea().area() == 0:
            report(f"floorplan/{level}", False, "no core area, the database has no floorplan")
        else:
            check_utilization(block, level)
    if top.getCoreArea().area() > 0:
        floorplan.check_top_macros(top, dbu)
        check_outline(top, dbu)
    check_loop(blocks["port"], top)

    failures = floorplan.failures
    print("TARGETS FAIL: " + " ".join(failures) if failures else "TARGETS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
