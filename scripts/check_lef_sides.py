"""Pin sides of the top's abstract LEF against the floorplan's targets (OpenROAD Python)."""
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import TARGETS  # noqa: E402

# pins.tcl places clk_core within 5 um of the middle of the south edge
CLOCK_OFFSET_UM = 5.0

failures = []


def report(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    uses = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
                uses[pin] = "SIGNAL"
            elif pin and words[0] == "USE":
                uses[pin] = words[1]
            elif pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word.replace(".", "", 1).lstrip("-").isdigit()]
                pins[pin].append(numbers[-4:])
            elif pin and words == ["END", pin]:
                pin = None
    signals = {name: rects for name, rects in pins.items() if uses[name] == "SIGNAL"}
    return macro, size, signals


def edge_of(rect, size):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    macro, size, pins = read_abstract(args.lef)
    report("macro", macro == "itm_top" and size is not None, f"MACRO {macro}, SIZE {size}, {len(pins)} signal pins")
    if size is None:
        return 1

    edges = {}
    for name, rects in pins.items():
        sides = {edge_of(rect, size) for rect in rects}
        edges[name] = sides.pop() if len(sides) == 1 else f"{len(sides)} edges"

    placed = set()
    for edge, patterns in TARGETS["top"]["pins"]:
        names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in names if edges[name] != edge]
        placed.update(names)
        report(f"pins/{edge}", bool(names) and not wrong,
               f"{len(names) - len(wrong)} of {len(names)} pins on the {edge} edge"
               + (f", first wrong: {wrong[:3]}" if wrong else ""))
    unplaced = sorted(set(pins) - placed)
    report("pins/any", not unplaced, f"{len(unplaced)} pins without a target edge" + (f": {unplaced[:3]}" if unplaced else ""))

    clock = pins.get("clk_core", [])
    if clock:
        offset = abs((clock[0][0] + clock[0][2]) / 2 - size[0] / 2)
        report("pins/clk_core", offset <= CLOCK_OFFSET_UM, f"{offset:.1f} um from the middle of the south edge")
    else:
        report("pins/clk_core", False, "no clk_core pin")

    print("LEF SIDES FAIL: " + " ".join(failures) if failures else "LEF SIDES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
