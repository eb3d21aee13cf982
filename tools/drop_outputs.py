#!/usr/bin/env python3
# ==============================================================================
# drop_outputs.py : copy of a netlist without some output ports
# ==============================================================================
"""Copy a gate netlist, turning the named output ports into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: drop_outputs.py NETLIST COPY [PORT ...]")
        return 2
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    for port in ports:
        declaration = re.compile(r"(^|;)(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"(\s*;)", re.M)
        text, found = declaration.subn(r"\1\2wire\3" + port + r"\4", text)
        if found != 1:
            print("drop_outputs: %s is declared as an output %d times, not once" % (port, found))
            return 1
        header = re.compile(r"(\bmodule\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            print("drop_outputs: %s is not in the port list of the first module" % port)
            return 1
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]

    with open(copy, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
