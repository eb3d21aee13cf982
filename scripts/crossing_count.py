#!/usr/bin/env python3
# =============================================================================
# crossing_count.py : signal crossings against horizontal tracks at cuts
# =============================================================================

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")
GROUPS = ("way0", "way1", "way2", "way3", "write", "tags", "response", "control", "scan", "clock", "other")
PRIORITY = ("clock", "scan", "way0", "way1", "way2", "way3", "write", "tags", "response", "control")
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7_75t_\w+$")
EDGE_TOLERANCE_UM = 0.5
PLACED = ("PLACED", "FIXED", "COVER")

RULES = """\
Net groups, the first that matches:
  clock     a cell CLK pin, a macro clk pin or the clk port
  scan      a scan_* port, or SI and SE pins as the only loads
  way0-3    rd_out of u_data_w<w>_lo/hi and u_check_w<w>, and the registers
            u_ways.way_data[b] (way b/256) and u_ways.way_check[b] (way b/32)
  write     ports req_wdata and req_be, wd_in of the data and check-bit macros,
            registers u_input.write_data/byte_enable, u_buffer.data/byte_enable/check
  tags      rd_out and wd_in of u_tag_0/1, registers u_buffer.tags
  response  ports rsp_*, registers u_syndrome.data/syndrome and u_output.rsp_*
  control   other ports, addr_in, ce_in and we_in of the macros, and the other
            registers and clock gates under u_<stage>.
  other     none of the above
Register pins CLK, SI and SE give no group. A net touching none of these pins
takes the group of the nearest classified net that its buffers and inverters
reach either way, or that its other logic drives.

A horizontal track (TRACKS Y) of M2, M4 or M6 is blocked at a cut x = X where
a macro obstruction, routing blockage, supply wire or supply via on its layer
spans X and comes within the layer's half width plus spacing of the track.
The band runs from y = 0 up to the lowest macro. Its demand is the crossing
nets whose pins on one side of the cut all lie in it. Band rows are printed
and not judged; the verdict takes the full rows and the edge windows. Along the spine edge
(y = 0) a vertical track is blocked by the same shapes within --edge-depth."""

# Master frame to placed frame, for a master w wide and h high
ORIENT = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))


def box_of(values):
    return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.size, self.kind, self.layers, self.vias = {}, {}, {}, {}
        self.pins = defaultdict(dict)
        self.obstructions = defaultdict(list)

    def read(self, path):
        macro = pin = layer = via = rules = None
        in_obstruction = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split("#")[0].replace(";", " ").split()
            key = words[0] if words else ""
            if key == "MACRO":
                macro, pin, in_obstruction = words[1], None, False
            elif key == "VIA" and macro is None:
                via = words[1]
                self.vias[via] = []
            elif key == "LAYER" and macro is None and via is None:
                rules = self.layers.setdefault(words[1], {})
            elif key in ("WIDTH", "SPACING") and rules is not None and len(words) == 2:
                rules.setdefault(key, float(words[1]))
            elif key == "END":
                if words[1:] == [macro] or words[1:] == [via]:
                    macro = via = None
                elif words[1:] == [pin] or not words[1:]:
                    pin = None if words[1:] else pin
                    in_obstruction = in_obstruction and pin is not None
                else:
                    rules = None
            elif macro is None and via is None:
                continue
            elif key == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and words[1:3] != ["0", "0"]:
                raise CheckError("%s:%d: ORIGIN other than 0 0, which this count does not read" % (path, number))
            elif key == "CLASS" and pin is None:
                self.kind[macro] = " ".join(words[1:])
            elif key == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "box": None}
            elif key == "DIRECTION" and pin:
                self.pins[macro][pin]["direction"] = words[1]
            elif key == "OBS":
                in_obstruction, pin = True, None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in (words[3:7] if words[1] == "MASK" else words[1:5])]
                if len(values) != 4:
                    raise CheckError("%s:%d: unparsed RECT" % (path, number))
                box = box_of(values)
                if via:
                    self.vias[via].append((layer, box))
                elif in_obstruction:
                    self.obstructions[macro].append((layer, box))
                elif pin:
                    known = self.pins[macro][pin]["box"] or box
                    self.pins[macro][pin]["box"] = (min(known[0], box[0]), min(known[1], box[1]),
                                                    max(known[2], box[2]), max(known[3], box[3]))
            elif key == "POLYGON" and (in_obstruction or via):
                raise CheckError("%s:%d: POLYGON, which this count does not read" % (path, number))


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def section(text, name, required=True):
    found = re.search(r"^%s (\d+) ;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not found:
        if required:
            raise CheckError("no complete %s section" % name)
        return []
    statements = [text.split() for text in found.group(2).split(";") if text.strip()]
    if len(statements) != int(found.group(1)) or any(words[0] != "-" for words in statements):
        raise CheckError("%s declares %s statements and holds %d" % (name, found.group(1), len(statements)))
    return statements


def point(words, at):
    for end in (at + 3, at + 4):
        if words[at] == "(" and end < len(words) and words[end] == ")":
            return words[at + 1], words[at + 2], end + 1
    raise CheckError("unparsed point: %s" % " ".join(words[at:at + 5]))


class Design:
    def __init__(self, path, library, vertical):
        text = read_text(path)
        self.library = library
        if re.search(r"^FILLS \d+", text, re.M):
            raise CheckError("a FILLS section, which this count does not read")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
        if not units or not die:
            raise CheckError("no UNITS or DIEAREA statement")
        self.scale = float(units.group(1))
        corners = [int(value) / self.scale for value in re.findall(r"-?\d+", die.group(1))]
        self.die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        needed = [(layer, "Y") for layer in HORIZONTAL] + [(layer, "X") for layer in vertical]
        self.tracks = self.read_tracks(text, needed)
        self.vias = dict(library.vias)
        for words in section(text, "VIAS", required=False):
            self.vias[words[1]] = self.read_via(words)

        # Components and ports
        self.cells = {}
        for words in section(text, "COMPONENTS"):
            if words[2] not in library.size:
                raise CheckError("component %s has the unknown master %s" % (words[1], words[2]))
            self.cells[words[1]] = (words[2], None, None, None)
            for k in [k for k, word in enumerate(words) if word in PLACED]:
                x, y, end = point(words, k + 1)
                self.cells[words[1]] = (words[2], int(x) / self.scale, int(y) / self.scale, words[end])
        self.macros = {name for name, cell in self.cells.items() if library.kind.get(cell[0], "").startswith("BLOCK")}
        if not self.macros:
            raise CheckError("no macro (no component of CLASS BLOCK)")
        self.ports = dict(self.read_port(words) for words in section(text, "PINS") if "SPECIAL" not in words)

        # Shapes that block tracks
        self.shapes = defaultdict(list)
        for macro in self.macros:
            for layer, box in library.obstructions[self.cells[macro][0]]:
                self.shapes[layer].append(self.place_box(macro, box))
        for words in section(text, "BLOCKAGES", required=False):
            if words[1] != "PLACEMENT" and (words[1] != "LAYER" or "POLYGON" in words or "RECT" not in words):
                raise CheckError("unparsed blockage: %s" % " ".join(words[:6]))
            for k in [k for k, word in enumerate(words) if word == "RECT" and words[1] == "LAYER"]:
                self.shapes[words[2]].append(box_of([int(words[k + i]) / self.scale for i in (2, 3, 6, 7)]))
        supply = sum(len(shapes) for shapes in self.shapes.values())
        for words in section(text, "SPECIALNETS"):
            self.read_supply(words)
        if sum(len(shapes) for shapes in self.shapes.values()) == supply:
            raise CheckError("no supply wiring in SPECIALNETS")
        self.nets = {}
        for words in section(text, "NETS"):
            self.read_net(words)
        if not self.nets or not self.ports:
            raise CheckError("no signal nets or no signal pins")

    def read_tracks(self, text, needed):
        tracks = defaultdict(set)
        for line in re.findall(r"^TRACKS .*$", text, re.M):
            found = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? "
                             r"LAYER ([\w ]+?) ;$", line)
            if not found:
                raise CheckError("unparsed statement: %s" % line)
            axis, start, count, step, layers = found.groups()
            for layer in layers.split():
                tracks[(layer, axis)].update((int(start) + i * int(step)) / self.scale for i in range(int(count)))
        missing = ["%s %s" % key for key in needed if not tracks[key]]
        if missing:
            raise CheckError("no TRACKS for %s" % ", ".join(missing))
        return {key: sorted(values) for key, values in tracks.items()}

    def read_via(self, words):
        options = defaultdict(list)
        marks = [k for k, word in enumerate(words) if word == "+"] + [len(words)]
        for start, end in zip(marks, marks[1:]):
            options[words[start + 1]].append([int(word) if re.match(r"^-?\d+$", word) else word
                                              for word in words[start + 2:end]])
        if marks[0] == 2 and set(options) == {"RECT"}:
            return [(rect[0], box_of([rect[i] / self.scale for i in (2, 3, 6, 7)])) for rect in options["RECT"]]
        if marks[0] != 2 or set(options) != {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
            raise CheckError("unparsed via %s (%s)" % (words[1], " ".join(sorted(options))))
        (cut_x, cut_y), (space_x, space_y) = options["CUTSIZE"][0], options["CUTSPACING"][0]
        (rows, columns), enclosure = options["ROWCOL"][0], options["ENCLOSURE"][0]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
        return [(options["LAYERS"][0][at], tuple(value / self.scale for value in (
            -half_x - enclosure[at], -half_y - enclosure[at + 1], half_x + enclosure[at], half_y + enclosure[at + 1])))
            for at in (0, 2)]

    def place_box(self, name, box):
        master, x, y, orient = self.cells[name]
        width, height = self.library.size[master]
        corners = [ORIENT[orient](px, py, width, height) for px, py in ((box[0], box[1]), (box[2], box[3]))]
        return box_of((x + corners[0][0], y + corners[0][1], x + corners[1][0], y + corners[1][1]))

    def read_port(self, words):
        shape = place = None
        for k, word in enumerate(words):
            if word == "LAYER" and shape is None:
                first = point(words, words.index("(", k))
                second = point(words, first[2])
                shape = [int(value) / self.scale for value in first[:2] + second[:2]]
            elif word in PLACED and place is None:
                x, y, end = point(words, k + 1)
                place = (int(x) / self.scale, int(y) / self.scale, words[end])
        if shape is None or place is None:
            raise CheckError("pin %s has no placed shape" % words[1])
        x, y = ORIENT[place[2]]((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2, 0.0, 0.0)
        return words[1], (place[0] + x, place[1] + y)

    def read_supply(self, words):
        k = words.index("+") if "+" in words else len(words)
        while k < len(words):
            if words[k] == "+" and words[k + 1] in ("RECT", "POLYGON", "VIA"):
                raise CheckError("supply %s of %s, which this count does not read" % (words[k + 1], words[1]))
            if words[k] != "NEW" and not (words[k] in PLACED + ("ROUTED", "SHIELD") and words[k - 1] == "+"):
                k += 1
                continue
            k += 2 if words[k] == "SHIELD" else 1
            layer, half, previous = words[k], int(words[k + 1]) / self.scale / 2, None
            k += 2
            while k < len(words) and words[k] != "NEW" and not (words[k] == "+" and words[k + 1] not in
                                                                ("SHAPE", "STYLE", "MASK")):
                if words[k] in ("+", "MASK"):
                    k += 3 if words[k] == "+" else 2
                elif words[k] == "(":
                    x, y, k = point(words, k)
                    here = (previous[0] if x == "*" else int(x) / self.scale,
                            previous[1] if y == "*" else int(y) / self.scale)
                    if previous and previous[0] != here[0] and previous[1] != here[1]:
                        raise CheckError("diagonal supply wire of %s on %s" % (words[1], layer))
                    if previous:
                        low_x, low_y, high_x, high_y = box_of(previous + here)
                        if low_y == high_y:
                            low_y, high_y = low_y - half, high_y + half
                        else:
                            low_x, high_x = low_x - half, high_x + half
                        self.shapes[layer].append((low_x, low_y, high_x, high_y))
                    previous = here
                elif words[k] in self.vias and previous and words[k + 1:k + 2] != ["DO"]:
                    for via_layer, box in self.vias[words[k]]:
                        self.shapes[via_layer].append((previous[0] + box[0], previous[1] + box[1],
                                                       previous[0] + box[2], previous[1] + box[3]))
                    k += 1
                else:
                    raise CheckError("unparsed supply wiring of %s: %s" % (words[1], " ".join(words[k:k + 4])))

    def read_net(self, words):
        name, connections, k = words[1], [], 2
        while k < len(words) and words[k] != "+":
            if words[k] != "(" or words[k + 3:k + 4] != [")"]:
                raise CheckError("unparsed connection of net %s: %s" % (name, " ".join(words[k:k + 4])))
            connections.append((words[k + 1], words[k + 2]))
            k += 4
        if "USE" in words[k:] and words[words.index("USE", k) + 1] in ("POWER", "GROUND"):
            return
        for instance, pin in connections:
            if instance == "PIN" and pin not in self.ports:
                raise CheckError("net %s reaches the unknown port %s" % (name, pin))
            known = instance in self.cells and pin in self.library.pins[self.cells[instance][0]]
            if instance != "PIN" and not known:
                raise CheckError("net %s reaches %s/%s, of no known master or pin" % (name, instance, pin))
            if instance != "PIN" and self.cells[instance][1] is None:
                raise CheckError("net %s reaches the unplaced %s" % (name, instance))
        self.nets[name] = connections

    def pin_place(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin]
        box = self.library.pins[self.cells[instance][0]][pin]["box"]
        if box is None:
            raise CheckError("pin %s of %s has no shape" % (pin, instance))
        placed = self.place_box(instance, box)
        return ((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2)


# -----------------------------------------------------------------------------
# Net groups
# -----------------------------------------------------------------------------
REGISTERS = (
    (re.compile(r"^u_ways\.way_data\[(\d+)\]"), 256),
    (re.compile(r"^u_ways\.way_check\[(\d+)\]"), 32),
    (re.compile(r"^u_(input\.(write_data|byte_enable)|buffer\.(data|byte_enable|check))\["), "write"),
    (re.compile(r"^u_buffer\.tags\["), "tags"),
    (re.compile(r"^u_(syndrome\.(data|syndrome)\[|output\.rsp_)"), "response"),
    (re.compile(r"^u_\w+\."), "control"),
)
PORTS = ((r"^clk$", "clock"), (r"^scan_", "scan"), (r"^req_(wdata|be)\b", "write"), (r"^rsp_", "response"))


def pin_group(design, instance, pin):
    name = instance.replace("\\", "")
    if instance == "PIN":
        port = pin.replace("\\", "")
        return next((group for pattern, group in PORTS if re.match(pattern, port)), "control")
    if pin in ("CLK", "clk"):
        return "clock"
    if instance in design.macros:
        way, tag = re.match(r"^u_(data|check)_w(\d)", name), re.match(r"^u_tag_\d", name)
        if pin.startswith(("rd_out", "wd_in")) and (way or tag):
            return "tags" if tag else "way" + way.group(2) if pin.startswith("rd_out") else "write"
        return "control" if pin.startswith(("addr_in", "ce_in", "we_in")) else None
    if pin in ("SI", "SE"):
        return None
    for pattern, group in REGISTERS:
        found = pattern.match(name)
        if found:
            return "way%d" % (int(found.group(1)) // group) if isinstance(group, int) else group
    return None


def net_groups(design):
    groups, inputs, outputs = {}, defaultdict(list), defaultdict(list)
    for net, connections in design.nets.items():
        tags = {pin_group(design, instance, pin) for instance, pin in connections}
        pins = [(instance, pin, design.library.pins[design.cells[instance][0]]) for instance, pin in connections
                if instance != "PIN"]
        loads = [pin for _, pin, master in pins if master[pin]["direction"] == "INPUT"]
        if loads and all(pin in ("SI", "SE") for pin in loads):
            tags.add("scan")
        groups[net] = next((group for group in PRIORITY if group in tags), None)
        for instance, pin, master in pins:
            if "CLK" not in master and instance not in design.macros:
                (inputs if master[pin]["direction"] == "INPUT" else outputs)[instance].append(net)

    # Groups spread from the nearest classified nets
    while True:
        found = {}
        for instance, driven in outputs.items():
            targets = inputs[instance]
            known = [groups[net] for net in driven if groups[net]]
            if BUFFERS.match(design.cells[instance][0]):
                known += [groups[net] for net in targets if groups[net]]
                targets = targets + driven
            for net in targets:
                if known and groups[net] is None:
                    found[net] = min(known + [found.get(net, known[0])], key=PRIORITY.index)
        if not found:
            return {net: group or "other" for net, group in groups.items()}
        groups.update(found)


# -----------------------------------------------------------------------------
# Demand and supply
# -----------------------------------------------------------------------------
def margin(design, layer):
    rules = design.library.layers.get(layer, {})
    if "WIDTH" not in rules or "SPACING" not in rules:
        raise CheckError("no WIDTH or SPACING of %s in the technology LEF" % layer)
    return rules["WIDTH"] / 2 + rules["SPACING"]


def blocked_tracks(shapes, clearance, axis, tracks, span):
    blocked = set()
    for box in shapes:
        across, along = ((box[0], box[2]), (box[1], box[3])) if axis == "Y" else ((box[1], box[3]), (box[0], box[2]))
        if across[0] - 1e-6 <= span[1] and across[1] + 1e-6 >= span[0]:
            blocked.update(range(bisect.bisect_right(tracks, along[0] - clearance + 1e-6),
                                 bisect.bisect_left(tracks, along[1] + clearance - 1e-6)))
    return blocked


def cut_rows(design, groups, places, cut, band_top):
    demand = {"full": defaultdict(int), "band": defaultdict(int)}
    for net, pins in places.items():
        west = [y for x, y in pins if x < cut]
        east = [y for x, y in pins if x >= cut]
        if west and east:
            demand["full"][groups[net]] += 1
            if max(west) <= band_top or max(east) <= band_top:
                demand["band"][groups[net]] += 1
    rows = []
    for row, top in (("full", design.die[3]), ("band", band_top)):
        supply = {}
        for layer in HORIZONTAL:
            tracks = [track for track in design.tracks[(layer, "Y")] if design.die[1] <= track <= top]
            blocked = len(blocked_tracks(design.shapes[layer], margin(design, layer), "Y", tracks, (cut, cut)))
            supply[layer] = (len(tracks), blocked, len(tracks) - blocked)
        rows.append({"cut": cut, "row": row, "demand": demand[row], "supply": supply,
                     "total": sum(demand[row].values()), "free": sum(counts[2] for counts in supply.values())})
    return rows


def edge_windows(design, width, depth, layers):
    edge = [x for x, y in design.ports.values() if y - design.die[1] <= EDGE_TOLERANCE_UM]
    near = {layer: [box for box in design.shapes[layer] if box[1] < design.die[1] + depth - 1e-6] for layer in layers}
    windows = []
    start = design.die[0]
    while start < design.die[2] - 1e-6:
        end = min(start + width, design.die[2])
        free = {}
        for layer in layers:
            tracks = [track for track in design.tracks[(layer, "X")] if start <= track < end]
            blocked = blocked_tracks(near[layer], margin(design, layer), "X", tracks,
                                     (design.die[1], design.die[1] + depth))
            free[layer] = (len(tracks) - len(blocked), len(tracks))
        windows.append({"start": start, "end": end, "pins": sum(1 for x in edge if start <= x < end),
                        "free": free, "tracks": sum(counts[0] for counts in free.values())})
        start = end
    return windows


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def ratio(demand, supply):
    return demand / supply if supply else float("inf") if demand else 0.0


def report(design, rows, windows, band_top, left_out, options):
    print("%s, die %.3f x %.3f um, band y %.3f to %.3f um" % (
        options.def_path, design.die[2] - design.die[0], design.die[3] - design.die[1], design.die[1], band_top))
    if left_out:
        print("cuts on the die edge, with nothing to cross, left out: %s" % ", ".join("%.3f" % x for x in left_out))
    print()
    header = ["cut x", "row"] + list(GROUPS) + ["demand"] + list(HORIZONTAL) + ["supply", "ratio"]
    print(" ".join("%8s" % name for name in header))
    for row in rows:
        print(" ".join(["%8.3f" % row["cut"], "%8s" % row["row"]] + ["%8d" % row["demand"][group] for group in GROUPS] +
                       ["%8d" % row["total"]] + ["%8d" % row["supply"][layer][2] for layer in HORIZONTAL] +
                       ["%8d" % row["free"], "%8.2f" % ratio(row["total"], row["free"])]))

    print("\nHorizontal tracks at each cut, total / blocked / free:")
    print("%8s %8s  %s" % ("cut x", "row", "".join("%-22s" % layer for layer in HORIZONTAL)))
    for row in rows:
        print("%8.3f %8s  %s" % (row["cut"], row["row"], "".join(
            "%-22s" % ("%d / %d / %d" % row["supply"][layer]) for layer in HORIZONTAL)))

    print("\nSpine edge, free vertical tracks within %g um of the edge:" % options.edge_depth)
    print("%-18s %6s %8s %s %8s %11s" % ("window x", "pins", "pins/um", " ".join(
        "%12s" % (layer + " free/all") for layer in options.edge_layers), "tracks", "pins/tracks"))
    for window in windows:
        print("%7.3f to %7.3f %6d %8.2f %s %8d %11.2f" % (
            window["start"], window["end"], window["pins"], window["pins"] / (window["end"] - window["start"]),
            " ".join("%12s" % ("%d/%d" % window["free"][layer]) for layer in options.edge_layers),
            window["tracks"], ratio(window["pins"], window["tracks"])))

    # Band rows are shown, not judged, since a band net may climb over the
    # macros to M6, whose tracks the full row counts.
    band_over = [row for row in rows if row["row"] == "band" and row["total"] > row["free"]]
    if band_over:
        print("band rows over their own tracks (not judged): %s" % "; ".join(
            "cut %.3f: %d nets on %d tracks (%.2f)" % (row["cut"], row["total"], row["free"],
                                                        ratio(row["total"], row["free"])) for row in band_over))
    over = [("cut %.3f %s: %d nets on %d tracks" % (row["cut"], row["row"], row["total"], row["free"]),
             ratio(row["total"], row["free"])) for row in rows if row["row"] == "full" and row["total"] > row["free"]]
    over += [("edge %.3f to %.3f: %d pins on %d tracks" % (window["start"], window["end"], window["pins"],
              window["tracks"]), ratio(window["pins"], window["tracks"])) for window in windows
             if window["pins"] > window["tracks"]]
    print()
    if over:
        worst = sorted(over, key=lambda item: -item[1])[:4]
        print("crossing-count: FAIL, %d over their tracks, worst: %s" % (
            len(over), "; ".join("%s (%.2f)" % item for item in worst)))
        return 1
    print("crossing-count: PASS, %d cut rows and %d edge windows within their tracks" % (len(rows), len(windows)))
    return 0


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cut_x_um", "row"] + list(GROUPS) + ["demand"] + ["%s_%s" % (layer, kind)
                        for layer in HORIZONTAL for kind in ("total", "blocked", "free")] + ["supply", "ratio"])
        for row in rows:
            writer.writerow(["%.3f" % row["cut"], row["row"]] + [row["demand"][group] for group in GROUPS] +
                            [row["total"]] + [value for layer in HORIZONTAL for value in row["supply"][layer]] +
                            [row["free"], "%.3f" % ratio(row["total"], row["free"])])


def main():
    parser = argparse.ArgumentParser(description="Count the signal nets that cross cuts of a placed level, against "
                                     "the free horizontal tracks there.", epilog=RULES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells or macros")
    parser.add_argument("--cut", action="append", type=float, help="x of a further cut in um (115.0 by default)")
    parser.add_argument("--edge-window", type=float, default=5.0, help="window along the spine edge in um")
    parser.add_argument("--edge-depth", type=float, default=1.0, help="depth of the spine edge in um")
    parser.add_argument("--edge-layers", default="M5", help="vertical pin layers of the spine edge, by commas")
    parser.add_argument("--csv", help="table of the cuts to write")
    options = parser.parse_args()
    options.edge_layers = options.edge_layers.split(",")

    try:
        library = Library()
        for path in [options.tech_lef] + options.lef:
            library.read(path)
        design = Design(options.def_path, library, options.edge_layers)
        outlines = [design.place_box(macro, (0.0, 0.0) + library.size[design.cells[macro][0]])
                    for macro in design.macros]
        band_top = min(outline[1] for outline in outlines)
        cuts = sorted({round(x, 6) for outline in outlines for x in outline[0::2]} | set(options.cut or [115.0]))
        left_out = [x for x in cuts if x <= design.die[0] + 1e-6 or x >= design.die[2] - 1e-6]
        groups = net_groups(design)
        places = {net: [design.pin_place(*pin) for pin in pins] for net, pins in design.nets.items()}
        rows = [row for cut in cuts if cut not in left_out for row in cut_rows(design, groups, places, cut, band_top)]
        windows = edge_windows(design, options.edge_window, options.edge_depth, options.edge_layers)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print("crossing-count: cannot check %s: %s" % (options.def_path, error), file=sys.stderr)
        return 2

    if options.csv:
        write_csv(options.csv, rows)
    return report(design, rows, windows, band_top, left_out, options)


if __name__ == "__main__":
    sys.exit(main())
