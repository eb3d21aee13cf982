#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : global-route congestion map of a level, with its macros
# =============================================================================
#
# Reads the router's congestion report (every gcell edge whose demand exceeds
# its capacity, with the box, the direction and capacity:usage) and draws the
# ratio of usage to capacity over the die, the larger of the two directions,
# with the macros' outlines. A second panel enlarges a window (--zoom). It
# prints the number of crowded gcells, their share of the die and the
# tightest gcell.

import argparse
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4                  # pixels per um of the whole panel
ZOOM_SCALE = 12            # pixels per um of the enlarged window
LEVELS = ((1.30, (200, 0, 0)), (1.15, (240, 120, 0)), (1.00, (240, 220, 0)))
BACKGROUND = (250, 250, 250)
MACRO = (170, 200, 230)
OUTLINE = (0, 0, 0)


def read_report(path):
    """Crowded gcell edges: (x1, y1, x2, y2, direction, capacity, usage)."""
    edges = []
    kind = capacity = usage = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V" if "Vertical" in line else None
                if kind is None:
                    raise ValueError("%s:%d: unknown violation type: %s" % (path, number, line))
            elif line.startswith("srcs:"):
                continue
            elif line.startswith("comment:"):
                found = re.search(r"capacity:(\d+) usage:(\d+)", line)
                if not found:
                    raise ValueError("%s:%d: unparsed comment: %s" % (path, number, line))
                capacity, usage = int(found.group(1)), int(found.group(2))
            elif line.startswith("bbox"):
                found = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if not found or kind is None or capacity is None:
                    raise ValueError("%s:%d: unparsed box: %s" % (path, number, line))
                edges.append(tuple(float(v) for v in found.groups()) + (kind, capacity, usage))
                kind = capacity = usage = None
            else:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, line))
    return edges


def read_def(path):
    """Die box and macro placements (name, master, x, y, orientation) in um."""
    units = 1000.0
    die = None
    components = []
    section = None
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if found:
        units = float(found.group(1))
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not found:
        raise ValueError("%s has no DIEAREA" % path)
    die = [int(v) / units for v in found.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1),
            re.M):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def ratio_map(edges, die, step):
    """Largest usage over capacity in each cell of a grid of the given step (um)."""
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    grid = np.zeros((rows, columns))
    for x1, y1, x2, y2, _kind, capacity, usage in edges:
        ratio = usage / capacity if capacity else 9.99
        c1 = int((x1 - die[0]) / step)
        c2 = max(c1 + 1, int(np.ceil((x2 - die[0]) / step)))
        r1 = int((y1 - die[1]) / step)
        r2 = max(r1 + 1, int(np.ceil((y2 - die[1]) / step)))
        cell = grid[r1:r2, c1:c2]
        np.maximum(cell, ratio, out=cell)
    return grid


def draw(edges, die, macros, window, scale):
    x0, y0, x1, y1 = window
    columns = int(round((x1 - x0) * scale))
    rows = int(round((y1 - y0) * scale))
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixels(bx1, by1, bx2, by2):
        c1 = max(0, int((bx1 - x0) * scale))
        c2 = min(columns, int(np.ceil((bx2 - x0) * scale)))
        r1 = max(0, int((y1 - by2) * scale))
        r2 = min(rows, int(np.ceil((y1 - by1) * scale)))
        return r1, r2, c1, c2

    for bx1, by1, bx2, by2 in macros:
        r1, r2, c1, c2 = pixels(bx1, by1, bx2, by2)
        if r1 < r2 and c1 < c2:
            image[r1:r2, c1:c2] = MACRO
    for bx1, by1, bx2, by2, _kind, capacity, usage in sorted(edges, key=lambda e: e[6] / max(e[5], 1)):
        ratio = usage / capacity if capacity else 9.99
        for limit, colour in LEVELS:
            if ratio > limit:
                r1, r2, c1, c2 = pixels(bx1, by1, bx2, by2)
                if r1 < r2 and c1 < c2:
                    image[r1:r2, c1:c2] = colour
                break
    for bx1, by1, bx2, by2 in macros + [tuple(die)]:
        r1, r2, c1, c2 = pixels(bx1, by1, bx2, by2)
        for r in (r1, r2 - 1):
            if 0 <= r < rows:
                image[r, c1:c2] = OUTLINE
        for c in (c1, c2 - 1):
            if 0 <= c < columns:
                image[r1:r2, c] = OUTLINE
    return image


def frame(image, zoom_window, window, scale):
    """Marks the enlarged window on the whole panel."""
    x0, y0, x1, y1 = window
    zx1, zy1, zx2, zy2 = zoom_window
    c1, c2 = int((zx1 - x0) * scale), int((zx2 - x0) * scale)
    r1, r2 = int((y1 - zy2) * scale), int((y1 - zy1) * scale)
    for r in (r1, r1 + 1, r2 - 2, r2 - 1):
        image[r, c1:c2] = (0, 0, 200)
    for c in (c1, c1 + 1, c2 - 2, c2 - 1):
        image[r1:r2, c] = (0, 0, 200)


def write_png(path, image, comment):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion map of a level.")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level, for die and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--zoom", help="x1,y1,x2,y2 in um: window of the second panel")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--title", default="", help="text kept in the picture's comment")
    args = parser.parse_args()

    edges = read_report(args.report)
    die, components = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    macros = []
    for _name, master, x, y, orient in components:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((x, y, x + w, y + h))

    step = 0.57
    grid = ratio_map(edges, die, step)
    crowded = int((grid > 1.0).sum())
    total = grid.size
    worst = float(grid.max()) if grid.size else 0.0
    print("crowded gcell edges: %d (H %d, V %d)" % (len(edges), sum(1 for e in edges if e[4] == "H"),
                                                    sum(1 for e in edges if e[4] == "V")))
    print("die cells of %.2f um above 100%%: %d of %d (%.2f%%)" % (step, crowded, total, 100.0 * crowded / total))
    if edges:
        top = max(edges, key=lambda e: e[6] / max(e[5], 1))
        print("tightest edge: %s %.1f,%.1f %.1f,%.1f usage %d of %d (%.0f%%)" % (
            top[4], top[0], top[1], top[2], top[3], top[6], top[5], 100.0 * top[6] / max(top[5], 1)))
    for limit, _colour in reversed(LEVELS):
        print("cells above %d%%: %d" % (round(100 * limit), int((grid > limit).sum())))

    if args.png:
        whole = draw(edges, die, macros, die, SCALE)
        panels = [whole]
        if args.zoom:
            window = [float(v) for v in args.zoom.split(",")]
            if len(window) != 4:
                sys.exit("--zoom wants x1,y1,x2,y2")
            frame(whole, window, die, SCALE)
            panels.append(draw(edges, die, macros, window, ZOOM_SCALE))
        height = max(p.shape[0] for p in panels)
        gap = np.zeros((height, 12, 3), dtype=np.uint8)
        gap[:, :] = (255, 255, 255)
        padded = []
        for panel in panels:
            pad = np.zeros((height - panel.shape[0], panel.shape[1], 3), dtype=np.uint8)
            pad[:, :] = (255, 255, 255)
            padded.append(np.vstack([panel, pad]))
            padded.append(gap)
        image = np.hstack(padded[:-1])
        write_png(args.png, image, "Generated by scripts/congestion_map.py from %s and %s. %s" % (
            args.report, args.def_file, args.title))
        print("picture: %s" % args.png)


if __name__ == "__main__":
    main()
