#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : SLVT share of the standard cells
# ==============================================================================
"""Count the SLVT cells of a gate netlist or DEF against a share limit."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|FILLERCELL)")
IDENTIFIER = r"(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*\)\s*)?(" + IDENTIFIER + r")\s*(\[[^\]]*\]\s*)?\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|logic|tri|supply0|supply1|assign|parameter|localparam)\b")


class ParseError(Exception):
    pass


def verilog_statements(text):
    """Statements of a structural netlist, without comments and attributes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[a-z_]+[^\n]*", " ", text)
    statements = []
    current = []
    for token in re.split(r"(;|\bendmodule\b)", text):
        if token == ";":
            statements.append(" ".join(current).strip())
            current = []
        elif token == "endmodule":
            if " ".join(current).strip():
                raise ParseError("text before endmodule without a semicolon")
            statements.append("endmodule")
            current = []
        else:
            current.append(token)
    if " ".join(current).strip():
        raise ParseError("text after the last statement")
    return [statement for statement in statements if statement]


def read_verilog(text):
    """Cell counts of each module: {module: Counter(cell type)}."""
    modules = {}
    current = None
    for statement in verilog_statements(text):
        statement = " ".join(statement.split())
        if statement.startswith("module "):
            if current is not None:
                raise ParseError("module %s has no endmodule" % current)
            match = re.match(r"module\s+(" + IDENTIFIER + ")", statement)
            if not match:
                raise ParseError("unreadable module header: %.60s" % statement)
            current = match.group(1)
            modules[current] = Counter()
        elif statement == "endmodule":
            if current is None:
                raise ParseError("endmodule outside a module")
            current = None
        elif current is None:
            raise ParseError("statement outside a module: %.60s" % statement)
        elif DECLARATION.match(statement):
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise ParseError("unreadable statement in %s: %.60s" % (current, statement))
            modules[current][match.group(1)] += 1
    if current is not None:
        raise ParseError("module %s has no endmodule" % current)
    if not modules:
        raise ParseError("no module")
    return modules


def flatten(modules, top):
    """Leaf cell counts below top, through every level of the hierarchy."""
    totals = Counter()
    stack = [(top, 1, (top,))]
    while stack:
        name, copies, path = stack.pop()
        for cell, count in modules[name].items():
            if cell in modules:
                if cell in path:
                    raise ParseError("module %s instantiates itself" % cell)
                stack.append((cell, copies * count, path + (cell,)))
            else:
                totals[cell] += copies * count
    return totals


def verilog_counts(text, top):
    modules = read_verilog(text)
    if top is None:
        used = {cell for counts in modules.values() for cell in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError("no single top module (%s); name one with --top" % ", ".join(tops))
        top = tops[0]
    if top not in modules:
        raise ParseError("no module %s" % top)
    return flatten(modules, top)


def def_counts(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise ParseError("no COMPONENTS section")
    expected = int(match.group(1))
    totals = Counter()
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ParseError("unreadable component: %.60s" % entry)
        totals[fields[2]] += 1
    if len(entries) != expected:
        raise ParseError("COMPONENTS says %d, the section holds %d" % (expected, len(entries)))
    return totals


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Tap, fill and decap cells, macros and black boxes are not counted. "
               "Exit status: 0 within the limit, 1 over it, 2 for a file that cannot be read or parsed.")
    parser.add_argument("file", help="gate netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent (25)")
    parser.add_argument("--top", help="top module of a netlist with several")
    args = parser.parse_args()

    try:
        with open(args.file, encoding="utf-8") as handle:
            text = handle.read()
        if args.file.endswith(".def") or re.match(r"\s*(VERSION|#)", text) and "COMPONENTS" in text:
            totals = def_counts(text)
        else:
            totals = verilog_counts(text, args.top)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print("slvt_share: FAIL %s: %s" % (args.file, error))
        return 2

    cells = Counter()
    physical = 0
    other = 0
    for cell, count in totals.items():
        match = CELL.match(cell)
        if not match:
            other += count
        elif PHYSICAL.match(cell):
            physical += count
        else:
            cells[match.group(1)] += count
    counted = sum(cells.values())
    if counted == 0:
        print("slvt_share: FAIL %s: no standard cell found" % args.file)
        return 2

    share = 100.0 * cells["SL"] / counted
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("%-22s %s" % ("file", args.file))
    print("%-22s %d" % ("standard cells", counted))
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM Vt")):
        print("%-22s %d" % ("  " + name, cells[flavour]))
    print("%-22s %d" % ("physical cells", physical))
    print("%-22s %d" % ("macros and blocks", other))
    print("slvt_share: %s %.1f%% SLVT (limit %.1f%%)" % (verdict, share, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
