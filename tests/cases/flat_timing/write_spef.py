#!/usr/bin/env python3
# =============================================================================
# write_spef.py : small parasitics for every net of a short netlist
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_flush import Graph, lef_directions, read_verilog  # noqa: E402

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "%s"
*DATE "0"
*VENDOR "none"
*PROGRAM "write_spef.py"
*VERSION "0"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH
"""


def escaped(name):
    return re.sub(r"([.\[\]$/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Give every net of a short netlist 1 fF and 50 ohm a load.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    library = lef_directions(options.lef)
    modules = {}
    for path in options.netlist:
        modules.update(read_verilog(path))
    module = modules[options.module]
    graph = Graph(module, modules, library)
    directions, _ = library

    # Pins of each net: (connection, SPEF direction, drives the net)
    nets = {}
    for port, direction in module.ports.items():
        for bit in module.port_bits(port):
            letter = "I" if direction == "input" else "O"
            nets.setdefault(bit, []).append(("*P %s" % bit, letter, direction == "input"))
    for (instance, pin), net in graph.pin_net.items():
        cell = graph.cells[instance]
        child = modules.get(cell)
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = (child.ports.get(base) if child else directions.get(cell, {}).get(pin)) or ""
        name = "%s:%s" % (escaped(instance), pin)
        letter = "O" if direction == "output" else "I"
        nets.setdefault(net, []).append(("*I %s" % name, letter, direction == "output"))

    lines = [HEADER % options.module]
    for net, pins in sorted(nets.items()):
        drivers = [p for p in pins if p[2]]
        loads = [p for p in pins if not p[2]]
        if len(drivers) != 1 or not loads:
            continue
        node = lambda text: text.split(" ", 1)[1]
        lines.append("*D_NET %s %.1f" % (net, 1.0 * (1 + len(loads))))
        lines.append("*CONN")
        lines += ["%s %s" % (text, letter) for text, letter, _ in drivers + loads]
        lines.append("*CAP")
        for index, (text, _, _) in enumerate(drivers + loads, 1):
            lines.append("%d %s 1.0" % (index, node(text)))
        lines.append("*RES")
        for index, (text, _, _) in enumerate(loads, 1):
            lines.append("%d %s %s 0.05" % (index, node(drivers[0][0]), node(text)))
        lines.append("*END\n")
    with open(options.out, "w") as spef:
        spef.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
