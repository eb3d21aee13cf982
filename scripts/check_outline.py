#!/usr/bin/env python3
# =============================================================================
# check_outline.py : outlines and bank channels of the handed-off layout
# =============================================================================

import argparse
import re
import sys

TOP_CHANNEL_UM = 12.0
ROTATED = ("W", "E", "FW", "FE")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not area:
        raise ValueError("%s has no UNITS or DIEAREA line" % path)
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
            section.group(1) if section else "", re.M):
        components[name] = (master, int(x) / scale, int(y) / scale, orient)
    return points, components


def rectangle(points):
    """The outline's box if it is an upright rectangle, else None."""
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)) if x1 != x2 and y1 != y2 else None
    if len(points) == 4:
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        corners = {(x, y) for x in xs for y in ys}
        if len(xs) == 2 and len(ys) == 2 and set(points) == corners:
            return (xs[0], ys[0], xs[1], ys[1])
    return None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%-6s %-18s %s" % ("PASS" if passed else "FAIL", name, detail))
        self.failed += 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Hold the layout's outlines and bank channels to the specification.")
    parser.add_argument("--level", required=True, choices=["ldu_bank", "tilapia_ldu"])
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--layout", required=True, help="DEF of the layout that is handed off")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the bank's abstract, for the top")
    options = parser.parse_args()

    report = Report()
    try:
        start, _ = read_def(options.floorplan)
        points, components = read_def(options.layout)
    except (OSError, ValueError) as error:
        print("FAIL   %-18s %s" % ("layout", error))
        return 1

    # Outline
    box = rectangle(points)
    report.item("outline", box is not None, "%d corners, %s" % (
        len(points), "%.3f x %.3f um" % (box[2] - box[0], box[3] - box[1]) if box else "not a rectangle"))
    report.item("outline kept", points == start,
                "the layout's outline %s the floorplan's, on which the starting utilization was set" % (
                    "equals" if points == start else "differs from"))

    # Channels between the west and east banks
    if options.level == "tilapia_ldu":
        sizes = lef_sizes(options.lef)
        banks = {}
        for bank in range(4):
            entry = components.get("u_bank%d" % bank)
            if entry is None or entry[0] not in sizes:
                report.item("bank channels", False, "u_bank%d or its abstract is missing" % bank)
                return 1
            master, x, y, orient = entry
            width, height = sizes[master]
            if orient in ROTATED:
                width, height = height, width
            banks[bank] = (x, y, x + width, y + height)
        for west, east, side in ((0, 1, "north"), (2, 3, "south")):
            gap = banks[east][0] - banks[west][2]
            overlap = min(banks[west][3], banks[east][3]) - max(banks[west][1], banks[east][1])
            report.item("%s channel" % side, 0 <= gap <= TOP_CHANNEL_UM + 1e-6 and overlap > 0,
                        "%.3f um between u_bank%d and u_bank%d, at most %g, facing over %.3f um" % (
                            gap, west, east, TOP_CHANNEL_UM, overlap))

    print("%s: %s" % (options.level, "%d outline checks failed" % report.failed if report.failed
                      else "outline checks met"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
