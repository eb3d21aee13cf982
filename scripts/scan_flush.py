#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : scan chains traced and a flush testbench written
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
STITCH_LINE = re.compile(r"^Scan chain (\d+): (\d+) flops$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]")
DECLARATIONS = ("input", "output", "inout", "wire")
BANK_CHAINS = 4
TOP_OWN_CHAINS = [16, 17, 18, 19]


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def lef_directions(paths):
    """Pin directions of each cell, and the bit numbers of its bus pins."""
    pins = defaultdict(dict)
    buses = defaultdict(lambda: defaultdict(list))
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                    bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                    if bus:
                        pins[macro].setdefault(bus.group(1), words[1].lower())
                        buses[macro][bus.group(1)].append(int(bus.group(2)))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, buses


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]


def expression_bits(tokens, module):
    """Net names of one connection, most significant first."""
    bits = []
    position = 0

    def single(at):
        name = plain(tokens[at])
        if at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
            return "%s[%s]" % (name, tokens[at + 2]), at + 4
        if at + 1 < len(tokens) and tokens[at + 1] == "[":
            raise NetlistError("part select in %s" % " ".join(tokens))
        return name, at + 1

    if tokens and tokens[0] == "{":
        position = 1
        while position < len(tokens) and tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            if "'" in tokens[position]:
                raise NetlistError("constant in a connection: %s" % " ".join(tokens))
            name, position = single(position)
            bits.extend(module.port_bits(name) if name in module.ranges else [name])
        return bits
    if not tokens:
        return []
    if "'" in tokens[0]:
        raise NetlistError("constant in a connection: %s" % " ".join(tokens))
    name, _ = single(0)
    if name in module.ranges:
        return module.port_bits(name)
    return [name]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    statement = []
    for token in TOKEN.findall(text) + [";"]:
        if token in (";", "endmodule"):
            if statement:
                parse_statement(statement, module, modules, path)
            statement = []
            if token == "endmodule":
                if module is None:
                    raise NetlistError("%s: endmodule outside a module" % path)
                module = None
            continue
        if not statement and token == "module":
            module = "opening"
        statement.append(token)
        if module == "opening" and len(statement) == 2:
            module = Module(plain(statement[1]))
            modules[module.name] = module
    leftover = TOKEN.sub("", text)
    if leftover.strip():
        raise NetlistError("%s: unreadable text %r" % (path, leftover.strip()[:40]))
    return modules


def parse_statement(tokens, module, modules, path):
    if tokens[0] == "module":
        return
    if module is None or module == "opening":
        raise NetlistError("%s: statement outside a module: %s" % (path, " ".join(tokens[:6])))
    if tokens[0] in DECLARATIONS:
        width = None
        names = tokens[1:]
        if names and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in (plain(n) for n in names if n != ","):
            if tokens[0] != "wire":
                module.ports[name] = tokens[0]
            if width:
                module.ranges[name] = width
        return
    if tokens[0] == "assign":
        raise NetlistError("%s: assign statements are not traced: %s" % (path, " ".join(tokens[:8])))
    if len(tokens) < 4 or tokens[2] != "(":
        raise NetlistError("%s: unreadable statement: %s" % (path, " ".join(tokens[:8])))
    cell, name = plain(tokens[0]), plain(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError("%s: unreadable connection of %s" % (path, name))
        pin = plain(tokens[position + 1])
        depth, end = 1, position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[pin] = tokens[position + 3:end - 1]
        position = end
    module.instances[name] = (cell, pins)


class Graph:
    """Drivers and loads of one module's nets, bit by bit."""

    def __init__(self, module, modules, library):
        directions, buses = library
        self.module = module
        self.cells = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.port_net = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                self.port_net[bit] = bit
                if direction == "output":
                    self.loads[bit].append(("PORT", bit))
        for name, (cell, pins) in module.instances.items():
            self.cells[name] = cell
            child = modules.get(cell)
            for pin, tokens in pins.items():
                nets = expression_bits(tokens, module)
                if child:
                    pin_bits = child.port_bits(pin)
                elif pin in buses.get(cell, {}):
                    pin_bits = ["%s[%d]" % (pin, bit) for bit in sorted(buses[cell][pin], reverse=True)]
                else:
                    pin_bits = [pin]
                if len(nets) != len(pin_bits):
                    raise NetlistError("%s.%s connects %d bits to %d" % (name, pin, len(nets), len(pin_bits)))
                for pin_bit, net in zip(pin_bits, nets):
                    self.pin_net[(name, pin_bit)] = net
                    if child:
                        direction = child.ports.get(pin, "")
                    else:
                        direction = directions.get(cell, {}).get(pin, "")
                    if not direction:
                        raise NetlistError("no direction for %s pin %s" % (cell, pin))
                    if direction == "input":
                        self.loads[net].append((name, pin_bit))


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
def targets(graph, net, depth=0):
    """Scan loads of a net through buffers and inverters: (kind, name, inversions)."""
    found = []
    for instance, pin in graph.loads.get(net, []):
        if instance == "PORT":
            if pin.startswith("scan_out"):
                found.append(("port", pin, 0))
            continue
        cell = graph.cells[instance]
        if SCAN_FLOPS.match(cell) and pin == "SI":
            found.append(("flop", instance, 0))
        elif (BUFFERS.match(cell) or INVERTERS.match(cell)) and depth < 64:
            inverts = 1 if INVERTERS.match(cell) else 0
            after = graph.pin_net.get((instance, "Y"))
            for kind, name, inversions in targets(graph, after, depth + 1) if after else []:
                found.append((kind, name, inversions + inverts))
        elif cell == "ldu_bank" and pin.startswith("scan_in"):
            found.append(("bank", "%s/%s" % (instance, pin), 0))
    return found


def trace(graph, bit, bank_chains=None):
    """One chain from scan_in[bit]: (flops, inversions, problem or None, flops seen)."""
    net = graph.port_net.get("scan_in[%d]" % bit)
    flops, inversions, seen = 0, 0, []
    if net is None:
        return 0, 0, "no port scan_in[%d]" % bit, seen
    while True:
        step = targets(graph, net)
        if len(step) != 1:
            return flops, inversions, "%s after %d flops" % (
                "forks" if step else "stops", flops), seen
        kind, name, crossed = step[0]
        inversions += crossed
        if kind == "port":
            if name != "scan_out[%d]" % bit:
                return flops, inversions, "ends at %s" % name, seen
            return flops, inversions, None, seen
        if kind == "bank":
            instance, pin = name.split("/")
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            length, turns, problem = bank_chains[chain]
            if problem:
                return flops, inversions, "bank chain %d %s" % (chain, problem), seen
            flops += length
            inversions += turns
            net = graph.pin_net.get((instance, "scan_out[%d]" % chain))
            if net is None:
                return flops, inversions, "%s has no scan_out[%d]" % (instance, chain), seen
            continue
        if name in seen:
            return flops, inversions, "loops at %s" % name, seen
        seen.append(name)
        flops += 1
        inversions += 1
        net = graph.pin_net.get((name, "QN"))
        if net is None:
            return flops, inversions, "%s has no QN net" % name, seen


def gated_flops(graph):
    """Scan flops clocked through one of the level's clock gates."""
    count = 0
    for instance, cell in graph.cells.items():
        if not CLOCK_GATES.match(cell):
            continue
        frontier = [graph.pin_net.get((instance, "GCLK"))]
        while frontier:
            net = frontier.pop()
            for load, pin in graph.loads.get(net, []):
                if load == "PORT":
                    continue
                if SCAN_FLOPS.match(graph.cells[load]) and pin == "CLK":
                    count += 1
                elif BUFFERS.match(graph.cells[load]) or INVERTERS.match(graph.cells[load]):
                    frontier.append(graph.pin_net.get((load, "Y")))
    return count


def stitch_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = STITCH_LINE.match(line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def clock_gate_model(cell):
    # Liberty states no function for the kit's clock gates. The enable latch
    # is open while the clock is low and takes the test enable too.
    return [
        "module %s (GCLK, ENA, SE, CLK);" % cell,
        "  output GCLK;",
        "  input  ENA, SE, CLK;",
        "  logic  enable;",
        "  always_latch if (!CLK) enable <= ENA | SE;",
        "  assign GCLK = CLK & enable;",
        "endmodule",
        "",
    ]


def write_bench(path, module, chains, clock_gates):
    """chains: list of (bit, length, invert)."""
    width = len(module.port_bits("scan_in"))
    cycles = max(length for _, length, _ in chains) + 64
    inputs = [p for p, d in module.ports.items() if d == "input" and p not in ("clk", "scan_en", "scan_in")]
    lines = [
        "// Generated by scripts/scan_flush.py from the netlist of %s; do not edit." % module.name,
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        "  localparam int WIDTH  = %d;" % width,
        "  localparam int CYCLES = %d;" % cycles,
        "",
        "  logic             clk = 1'b0;",
        "  logic [WIDTH-1:0] scan_in = '0;",
        "  wire  [WIDTH-1:0] scan_out;",
        "  logic [WIDTH-1:0] applied [0:CYCLES];",
        "  logic [31:0]      lfsr = 32'h1D2C3B4A;",
        "  int               compared [WIDTH];",
        "  int               wrong [WIDTH];",
        "  int               failed = 0;",
        "",
        "  %s dut (" % module.name,
        "    .clk(clk),",
        "    .scan_en(1'b1),",
    ]
    for port in inputs:
        lines.append("    .%s('0)," % port)
    lines += [
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)",
        "  );",
        "",
        "  task automatic check(input int bit_index, input int length, input bit invert, input int edge_count);",
        "    logic expected;",
        "    if (edge_count < length) return;",
        "    expected = applied[edge_count - length + 1][bit_index] ^ invert;",
        "    compared[bit_index]++;",
        "    if (scan_out[bit_index] !== expected) begin",
        "      if (wrong[bit_index] < 3)",
        "        $display(\"chain %0d edge %0d: scan_out %b, expected %b\", bit_index, edge_count,",
        "                 scan_out[bit_index], expected);",
        "      wrong[bit_index]++;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin",
        "      for (int b = 0; b < WIDTH; b++) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        scan_in[b] = lfsr[0];",
        "      end",
        "      applied[edge_count] = scan_in;",
        "      #5 clk = 1'b1;",
        "      #1;",
    ]
    for bit, length, invert in chains:
        lines.append("      check(%d, %d, 1'b%d, edge_count);" % (bit, length, invert))
    lines += [
        "      #4 clk = 1'b0;",
        "    end",
    ]
    for bit, length, invert in chains:
        lines.append("    $display(\"chain %%0d: %d flops, %s: %%0d cycles compared, %%0d wrong\", %d, compared[%d], wrong[%d]);"
                     % (length, "inverted" if invert else "upright", bit, bit, bit))
        lines.append("    if (wrong[%d] != 0 || compared[%d] == 0) failed++;" % (bit, bit))
    lines += [
        "    if (failed == 0) $display(\"SCAN FLUSH PASS: %d chains\");" % len(chains),
        "    else $error(\"SCAN FLUSH FAIL: %%0d of %d chains\", failed);" % len(chains),
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    for cell in sorted(clock_gates):
        lines += clock_gate_model(cell)
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a flush testbench.")
    parser.add_argument("--level", required=True, choices=["ldu_bank", "tilapia_ldu"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bank-netlist", help="the bank's netlist, for the top")
    parser.add_argument("--stitch-log", required=True, help="log of the level's stitch step")
    parser.add_argument("--bank-stitch-log", help="log of the bank's stitch step, for the top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bench", required=True)
    options = parser.parse_args()

    library = lef_directions(options.lef)
    try:
        modules = read_verilog(options.netlist)
        if options.level == "tilapia_ldu":
            if not (options.bank_netlist and options.bank_stitch_log):
                print("FAIL   the top needs the bank's netlist and stitch log")
                return 1
            modules.update(read_verilog(options.bank_netlist))
        if options.level not in modules:
            print("FAIL   no module %s in %s" % (options.level, options.netlist))
            return 1
        graph = Graph(modules[options.level], modules, library)
        bank_graph = Graph(modules["ldu_bank"], modules, library) if options.level == "tilapia_ldu" else None
    except (NetlistError, OSError) as error:
        print("FAIL   netlist: %s" % error)
        return 1

    # Expected lengths from the stitch step
    lengths = stitch_lengths(options.stitch_log)
    bits = list(range(BANK_CHAINS)) if options.level == "ldu_bank" else list(range(16)) + TOP_OWN_CHAINS
    bank_chains = None
    if bank_graph:
        bank_lengths = stitch_lengths(options.bank_stitch_log)
        bank_chains = {}
        for chain in range(BANK_CHAINS):
            flops, inversions, problem, _ = trace(bank_graph, chain)
            if bank_lengths.get(chain) != flops and not problem:
                problem = "traced at %d flops, stitched at %s" % (flops, bank_lengths.get(chain))
            bank_chains[chain] = (flops, inversions, problem)
        for bank in range(4):
            for chain in range(BANK_CHAINS):
                if chain in bank_lengths:
                    lengths[4 * bank + chain] = bank_lengths[chain]
    missing = [b for b in bits if b not in lengths]
    if missing:
        print("FAIL   stitch log names no length for chains %s" % " ".join(map(str, missing)))
        return 1

    # Traced order and inversions
    failed = 0
    chains = []
    on_chains = set()
    for bit in bits:
        flops, inversions, problem, seen = trace(graph, bit, bank_chains)
        on_chains.update(seen)
        if problem is None and flops != lengths[bit]:
            problem = "traced at %d flops" % flops
        if problem:
            failed += 1
            inversions = lengths[bit]
        invert = inversions % 2
        chains.append((bit, lengths[bit], invert))
        print("%-6s chain %-2d %5d flops stitched, %s%s" % (
            "FAIL" if problem else "PASS", bit, lengths[bit], "inverted" if invert else "upright",
            ", " + problem if problem else ""))
    own = [n for n, c in graph.cells.items() if SCAN_FLOPS.match(c)]
    stray = len(own) - len(on_chains)
    print("%-6s %d of the level's %d scan flops on its own chains" % (
        "PASS" if stray == 0 else "FAIL", len(on_chains), len(own)))
    failed += 1 if stray else 0

    for name, level_graph in (("level", graph), ("bank", bank_graph)):
        if level_graph:
            gates = [c for c in level_graph.cells.values() if CLOCK_GATES.match(c)]
            print("       %d of the %s's scan flops are clocked through its %d clock gates" % (
                gated_flops(level_graph), name, len(gates)))

    gates = {c for g in (graph, bank_graph) if g for c in g.cells.values() if CLOCK_GATES.match(c)}
    write_bench(options.bench, modules[options.level], chains, gates)
    print("bench %s written for %d chains" % (options.bench, len(chains)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
