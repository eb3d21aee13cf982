#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7_75t_\w+$")
SCAN_MASTERS = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PLAIN_FLOPS = re.compile(r"^(DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_\w+$")
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

WEST_PREFIXES = ("ld", "st_", "sb_", "rf", "rst_n", "clk")
TOP_LAYER = {"ldu_bank": "M6", "tilapia_ldu": "M7"}
BANK_CHAINS = [0, 1, 2, 3]
TOP_CHAINS = [16, 17, 18, 19]
TAP_REACH_UM = 30.0
CHANNEL_ROWS_UM = 14.0
TOP_CHANNEL_UM = 12.0
UTILIZATION_TOLERANCE = 1.0
M6_SHARE = 1.0 / 3.0


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)

    def read(self, path):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Design:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.library = library
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.dbu for v in box.groups())
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(n), float(step) / self.dbu)
                     for x, y, n, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.cells = {}
        self.masters = {}
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", self.section(text, "COMPONENTS"), re.M):
            self.masters[name] = master
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if placed:
                x, y, orient = placed.groups()
                self.cells[name] = (master, int(x) / self.dbu, int(y) / self.dbu, ORIENT.get(orient, orient))
        self.unplaced = len(self.masters) - len(self.cells)
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            layer = re.search(r"\+ LAYER (\S+)", block)
            if "+ SPECIAL" in block or not placed:
                continue
            self.pins[name] = (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu,
                               layer.group(1) if layer else "")
        self.blockages = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                self.section(text, "BLOCKAGES")):
            self.blockages.append((layer, int(x1) / self.dbu, int(y1) / self.dbu,
                                   int(x2) / self.dbu, int(y2) / self.dbu))
        self.nets = {}
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", self.section(text, "NETS"), re.M | re.S):
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", self.section(text, "NETS")))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def box(self, name):
        master, x, y, orient = self.cells[name]
        width, height = self.library.size[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return [n for n, c in self.cells.items() if self.library.kind.get(c[0], "").startswith("BLOCK")]

    def is_tap(self, name):
        return self.library.kind.get(self.cells[name][0], "") == "CORE WELLTAP"

    def is_standard(self, name):
        kind = self.library.kind.get(self.cells[name][0], "")
        return kind.startswith("CORE") and kind != "CORE WELLTAP"


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%-6s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_layers(report, level, settings, design):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.item("routing layers", low == "M1" and high == TOP_LAYER[level],
                "signal routing %s to %s, the specification's M1 to %s" % (low, high, TOP_LAYER[level]))
    above = sorted(l for l in design.signal_layers if int(l[1:]) > int(TOP_LAYER[level][1:]))
    report.item("signal wires", not above, "no signal wire above %s%s" % (
        TOP_LAYER[level], "" if not above else ", found on " + " ".join(above)))
    if level == "tilapia_ldu":
        report.item("supply mesh", {"M8", "M9"} <= design.supply_layers,
                    "supply straps on M8 and M9: %s" % " ".join(sorted(design.supply_layers)))
    else:
        above = sorted(l for l in design.supply_layers if int(l[1:]) > 6)
        width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
        kept = sum((b[4] - b[2]) * (b[3] - b[1]) for b in design.blockages if b[0] == "M6")
        share = kept / (width * height)
        report.item("M6 for the top", share >= M6_SHARE - 0.005 and not above,
                    "%.1f%% of M6 kept free for the top, supply up to M6" % (100 * share))


def check_utilization(report, level, settings, floorplan):
    width = floorplan.die[2] - floorplan.die[0]
    height = floorplan.die[3] - floorplan.die[1]
    used = 0.0
    for name, master in floorplan.masters.items():
        if floorplan.library.kind.get(master, "") == "CORE WELLTAP":
            continue
        cell_width, cell_height = floorplan.library.size[master]
        used += cell_width * cell_height
    share = 100.0 * used / (width * height)
    if level == "ldu_bank":
        target = float(settings.get("BANK_UTILIZATION", "0"))
        report.item("utilization", target == 54 and abs(share - target) <= UTILIZATION_TOLERANCE,
                    "%.1f%% of the core at the floorplan (cells and macros), target %g%%" % (share, target))
    else:
        report.item("utilization", True, "%.1f%% of the core at the floorplan (no target)" % share)


def check_halos(report, settings, design):
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    boxes = [design.box(m) for m in design.macros()]
    inside = 0
    for name in design.cells:
        if not design.is_standard(name):
            continue
        x1, y1, x2, y2 = design.box(name)
        for mx1, my1, mx2, my2 in boxes:
            if x1 < mx2 + halo - 1e-6 and x2 > mx1 - halo + 1e-6 and \
               y1 < my2 + halo - 1e-6 and y2 > my1 - halo + 1e-6:
                inside += 1
                break
    report.item("macro halos", halo >= 2.0 and inside == 0,
                "%d cells within the %.1f um halo of a macro" % (inside, halo))
    report.item("placement", design.unplaced == 0, "%d unplaced instances" % design.unplaced)


def row_pieces(design):
    return [(x, y, x + n * step) for x, y, n, step in design.rows]


def check_taps(report, design):
    by_row = defaultdict(list)
    for x, y, x_end in row_pieces(design):
        by_row[round(y, 3)].append([x, x_end, [], 0])
    for name, cell in design.cells.items():
        kind = design.library.kind.get(cell[0], "")
        if not kind.startswith("CORE"):
            continue
        x1, y1, x2, _ = design.box(name)
        for piece in by_row.get(round(y1, 3), []):
            if piece[0] - 1e-6 <= x1 < piece[1]:
                if kind == "CORE WELLTAP":
                    piece[2].append((x1 + x2) / 2)
                else:
                    piece[3] += 1
                break
    bare = far = 0
    for y, pieces in by_row.items():
        for x_low, x_high, taps, cells in pieces:
            if cells and not taps:
                bare += 1
                if bare <= 5:
                    print("       row piece at y %.3f, x %.3f to %.3f: %d cells, no tap" % (y, x_low, x_high, cells))
    for name, cell in design.cells.items():
        if not design.is_standard(name):
            continue
        x1, y1, x2, _ = design.box(name)
        for x_low, x_high, taps, _ in by_row.get(round(y1, 3), []):
            if x_low - 1e-6 <= x1 < x_high and taps:
                if min(abs((x1 + x2) / 2 - t) for t in taps) > TAP_REACH_UM:
                    far += 1
                break
    report.item("row taps", bare == 0, "%d row pieces hold cells but no tap" % bare)
    report.item("tap reach", far == 0, "%d cells over %g um from a tap in their row" % (far, TAP_REACH_UM))


def edge_of(design, pin):
    x, y, _ = design.pins[pin]
    x1, y1, x2, y2 = design.die
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get), x, y


def check_bank(report, settings, design):
    macros = {re.sub(r"\\", "", n): n for n in design.macros()}
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    width = design.die[2] - design.die[0]

    # Way pairs
    # Check-bit macros stand under the low data macro facing the channel, or,
    # for the ways of BANK_CHECK_IN_CHANNEL, in the channel below the data
    # row, clear of the low data macro and turned as BANK_CHECK_CHANNEL_ORIENT.
    in_channel = settings.get("BANK_CHECK_IN_CHANNEL", "").split()
    channel_orient = settings.get("BANK_CHECK_CHANNEL_ORIENT", "R0")
    wrong = []
    channels = []
    for way in range(4):
        low = macros.get("u_data_w%d_lo.u_macro" % way)
        high = macros.get("u_data_w%d_hi.u_macro" % way)
        check = macros.get("u_check_w%d.u_macro" % way)
        if not (low and high):
            wrong.append("way %d data macros missing" % way)
            continue
        lx1, ly1, lx2, ly2 = design.box(low)
        hx1, hy1, hx2, hy2 = design.box(high)
        if design.cells[low][3] != "MY" or design.cells[high][3] != "R0" or lx2 > hx1 or ly1 != hy1:
            wrong.append("way %d pair is %s/%s and does not face its channel" % (
                way, design.cells[low][3], design.cells[high][3]))
        if not check:
            wrong.append("way %d check-bit macro missing" % way)
        elif str(way) in in_channel:
            cx1, _, cx2, cy2 = design.box(check)
            if design.cells[check][3] != channel_orient or cy2 > ly1 + 1e-6 \
                    or cx1 < lx2 + 1e-6 or cx2 > hx1 + 1e-6:
                wrong.append("way %d check-bit macro not %s in its channel, clear of the low data macro" % (
                    way, channel_orient))
        elif design.cells[check][3] != "MY" or design.box(check)[3] > ly1 + 1e-6:
            wrong.append("way %d check-bit macro not under the pair facing east" % way)
        channels.append(hx1 - lx2 - 2 * halo)
    for half in (0, 1):
        tag = macros.get("u_tag_%d.u_macro" % half)
        if not tag or design.cells[tag][3] != "R0":
            wrong.append("tag %d missing or not R0" % half)
    report.item("macro orientation", not wrong, "; ".join(wrong) or
                "way pairs MY/R0 facing their channels, check bits MY under the pair%s, tags R0" % (
                    " or %s in the channels of ways %s" % (channel_orient, ", ".join(in_channel))
                    if in_channel else ""))
    narrow = [c for c in channels if c < CHANNEL_ROWS_UM - 1e-6]
    report.item("way channels", len(channels) == 4 and min(channels) > 0,
                "rows between halos %s um%s" % (", ".join("%.2f" % c for c in channels),
                                                 "; under 14 um, taps by script" if narrow else ""))

    # Ports on the spine edge
    misplaced = []
    for pin in design.pins:
        edge, x, _ = edge_of(design, pin)
        if edge != "south":
            misplaced.append("%s on the %s edge" % (pin, edge))
        elif pin.startswith(("req_", "rsp_")) and x > width / 2:
            misplaced.append("%s in the east half" % pin)
    report.item("pin sides", not misplaced and design.pins,
                ", ".join(misplaced[:5]) if misplaced else
                "%d ports, all on the south edge, req_ and rsp_ in the west half" % len(design.pins))


def check_top(report, settings, design):
    x1, y1, x2, y2 = design.die
    banks = {}
    for name in design.macros():
        match = re.search(r"u_bank(\d)$", name)
        if match:
            banks[int(match.group(1))] = name
    wrong = []
    if sorted(banks) != [0, 1, 2, 3]:
        wrong.append("banks 0 to 3 not all present")
    else:
        boxes = {b: design.box(n) for b, n in banks.items()}
        for bank, (west, north) in {0: (1, 1), 1: (0, 1), 2: (1, 0), 3: (0, 0)}.items():
            bx1, by1, bx2, by2 = boxes[bank]
            orient = design.cells[banks[bank]][3]
            if (abs(bx1 - x1) < 1e-3) != bool(west) or (abs(by2 - y2) < 1e-3) != bool(north) or \
               (abs(bx2 - x2) > 0.1 and not west) or (abs(by1 - y1) > 1e-3 and not north):
                wrong.append("bank %d not in its corner" % bank)
            if orient != ("R0" if north else "MX"):
                wrong.append("bank %d is %s" % (bank, orient))
    spine_low = boxes[2][3] if not wrong else y1
    spine_high = boxes[0][1] if not wrong else y2
    for name in design.macros():
        if design.cells[name][0].startswith("fakeregfile"):
            fx1, fy1, fx2, fy2 = design.box(name)
            if fx1 < x1 + 0.75 * (x2 - x1) or fy1 < spine_low or fy2 > spine_high:
                wrong.append("%s not at the east end of the spine" % name)
    report.item("macro orientation", not wrong, "; ".join(wrong) or
                "banks 0 NW, 1 NE R0, 2 SW, 3 SE MX; fill macros at the spine's east end")
    if wrong:
        return

    # Channel between the west and east banks
    channel_low, channel_high = boxes[0][2], boxes[1][0]
    width = channel_high - channel_low
    foreign = []
    for name, cell in design.cells.items():
        if not design.is_standard(name):
            continue
        cx1, cy1, cx2, cy2 = design.box(name)
        in_channel = cx2 > channel_low + 1e-6 and cx1 < channel_high - 1e-6 and \
            (cy1 < spine_low - 1e-6 or cy2 > spine_high + 1e-6)
        if in_channel and not BUFFER_MASTERS.match(cell[0]):
            foreign.append("%s (%s)" % (name, cell[0]))
    report.item("channel width", width <= TOP_CHANNEL_UM + 1e-6,
                "%.3f um between the west and east banks, at most %g" % (width, TOP_CHANNEL_UM))
    report.item("channel cells", not foreign, "%d cells other than buffers in the channel%s" % (
        len(foreign), "" if not foreign else ": " + ", ".join(foreign[:3])))

    # Ports
    misplaced = []
    for pin in design.pins:
        edge, x, y = edge_of(design, pin)
        if pin.startswith("l2_"):
            good = edge == "east" and spine_low <= y <= spine_high
        elif pin.startswith(("reg_", "scan_")):
            good = edge == "south" and channel_low <= x <= channel_high
        elif pin.startswith(WEST_PREFIXES):
            good = edge == "west" and spine_low <= y <= spine_high
        else:
            good = False
        if not good:
            misplaced.append("%s on the %s edge" % (pin, edge))
    report.item("pin sides", not misplaced and design.pins,
                ", ".join(misplaced[:5]) if misplaced else
                "%d ports: west ports on the spine's west edge, l2_ east, reg_ and scan_ through the channel"
                % len(design.pins))


def check_scan(report, level, design):
    direction = design.library.pins
    port_net = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                continue
            pin_net[(inst, pin)] = net
            master = design.cells.get(inst, ("",))[0]
            if direction.get(master, {}).get(pin) == "INPUT":
                loads[net].append((inst, pin))

    flops = [n for n, c in design.cells.items() if SCAN_MASTERS.match(c[0])]
    plain = [n for n, c in design.cells.items() if PLAIN_FLOPS.match(c[0])]
    report.item("scan flops", flops and not plain, "%d scan flops, %d flops without scan%s" % (
        len(flops), len(plain), "" if not plain else ": " + ", ".join(plain[:3])))

    def reached(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            master = design.cells[inst][0]
            if SCAN_MASTERS.match(master) and pin == "SI":
                found.append(("flop", inst))
            elif BUFFER_MASTERS.match(master) and depth < 40:
                output = [p for p, d in direction[master].items() if d == "OUTPUT"]
                if output and (inst, output[0]) in pin_net:
                    found += reached(pin_net[(inst, output[0])], depth + 1)
            elif master == "ldu_bank":
                found.append(("bank", "%s/%s" % (inst, pin)))
        for port, net_of in port_net.items():
            if net_of == net and port.startswith("scan_out"):
                found.append(("port", port))
        return found

    # Chains from scan_in to scan_out
    bits = BANK_CHAINS if level == "ldu_bank" else TOP_CHAINS
    seen = set()
    chains = 0
    broken = []
    for bit in bits:
        start = port_net.get("scan_in[%d]" % bit) or port_net.get("scan_in\\[%d\\]" % bit)
        if start is None:
            broken.append("scan_in[%d] unconnected" % bit)
            continue
        net, length = start, 0
        while True:
            step = [s for s in reached(net) if s[0] != "bank"]
            if len(step) != 1:
                broken.append("chain %d forks or stops after %d flops" % (bit, length))
                break
            kind, target = step[0]
            if kind == "port":
                if target.replace("\\", "") == "scan_out[%d]" % bit:
                    chains += 1
                else:
                    broken.append("chain %d ends at %s" % (bit, target))
                break
            if target in seen:
                broken.append("chain %d loops" % bit)
                break
            seen.add(target)
            length += 1
            net = pin_net.get((target, "QN"))
            if net is None:
                broken.append("chain %d: %s has no output net" % (bit, target))
                break
        print("       chain %d: %d flops" % (bit, length))
    missing = len(flops) - len(seen)
    report.item("scan chains", chains == len(bits) and missing == 0 and not broken,
                "%d of %d chains stitched, %d flops on no chain%s" % (
                    chains, len(bits), missing, "" if not broken else "; " + "; ".join(broken[:3])))

    # Bank chains at the top
    if level == "tilapia_ldu":
        wrong = []
        for bank in range(4):
            for bit in range(4):
                start = port_net.get("scan_in[%d]" % (4 * bank + bit))
                targets = [t for k, t in reached(start) if k == "bank"] if start else []
                if targets != ["u_bank%d/scan_in[%d]" % (bank, bit)]:
                    wrong.append("scan_in[%d]" % (4 * bank + bit))
        report.item("bank chains", not wrong, "scan_in[4b+3:4b] reach bank b's chains%s" % (
            "" if not wrong else "; not: " + " ".join(wrong[:4])))

    # Scan enable tree
    enable = port_net.get("scan_en")
    tree, fanouts, frontier = set(), [], [enable] if enable else []
    while frontier:
        net = frontier.pop()
        fanouts.append(len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            master = design.cells[inst][0]
            if BUFFER_MASTERS.match(master):
                output = [p for p, d in direction[master].items() if d == "OUTPUT"]
                if output and (inst, output[0]) in pin_net:
                    frontier.append(pin_net[(inst, output[0])])
            elif pin == "SE":
                tree.add(inst)
    off_tree = [f for f in flops if f not in tree]
    report.item("scan enable", enable and not off_tree and len(fanouts) > 1,
                "%d of %d scan enables on a tree of %d nets, largest fanout %d" % (
                    len(flops) - len(off_tree), len(flops), len(fanouts), max(fanouts or [0])))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    library = Library()
    for path in options.lef:
        library.read(path)
    settings = read_settings(options.config)
    floorplan = Design(options.floorplan, library)
    placed = Design(options.placed, library)
    unknown = sorted({m for d in (floorplan, placed) for m in d.masters.values() if m not in library.size})
    if unknown:
        print("FAIL   masters                no LEF for %s" % " ".join(unknown[:5]))
        return 1

    report = Report()
    check_layers(report, options.level, settings, placed)
    check_utilization(report, options.level, settings, floorplan)
    check_halos(report, settings, placed)
    check_taps(report, placed)
    if options.level == "ldu_bank":
        check_bank(report, settings, placed)
    else:
        check_top(report, settings, placed)
    check_scan(report, options.level, placed)
    print("%s: %d checks failed" % (options.level, report.failed) if report.failed
          else "%s: floorplan and scan targets met" % options.level)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
