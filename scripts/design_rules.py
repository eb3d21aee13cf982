#!/usr/bin/env python3
# =============================================================================
# design_rules.py : figures behind the constraints' design-rule limits
# =============================================================================
#
# Reads the kit's NLDM Liberty and prints the figures from which the
# Tilapia-LDU Specification (section 11.6) derives the maximum transition on
# data and clock paths, the maximum fanout and the capacitance limit:
#
#   1. the error of linear interpolation in each input-transition step of the
#      delay and transition tables, at the step's middle, against the
#      quadratic through that step's ends and the point before it;
#   2. the ratio of the clock buffers' output transition at SS and FF to that
#      at TT, over the loads at which they give 30 to 90 ps at TT, against the
#      wire's share, which is the same at every corner;
#   3. the minimum pulse widths of the flip-flops, clock gates and SRAMs at
#      the clock-path limits;
#   4. the load at which the port driver reaches the data limit at SS, and
#      the sinks that it holds;
#   5. the cells whose output transition stays under the data limit up to
#      their Liberty capacitance limit.
#
# Usage: design_rules.py [--lib-dir DIR] [--wire-ff-per-sink F]
# The exit status is 1 when a table or a cell that the figures need is
# missing, so that no figure is printed from a partial read.

import argparse
import glob
import gzip
import os
import re
import statistics
import sys

SLEWS = [5.0, 10.0, 20.0, 40.0, 80.0, 160.0, 320.0]
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
VTS = ["LVT", "RVT", "SLVT"]
CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL",
                 "BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL"]
PORT_DRIVER = "BUFx4_ASAP7_75t_R"
TT_CLOCK_SLEW = 60.0           # sign-off's clock-pin bar at TT on this kit
PERIOD = 1066.67
HOLD_UNCERTAINTY = 8.0
SRAMS = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64"]


def open_lib(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def lib_files(lib_dir, corner):
    files = []
    for group in GROUPS:
        for vt in VTS:
            found = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_%s_nldm_%s.lib*" % (
                group, vt, corner, GROUPS[group])))
            if len(found) != 1:
                raise SystemExit("design_rules.py: %d files for %s %s %s" % (len(found), group, vt, corner))
            files.append(found[0])
    return files


def numbers(text):
    return [float(x) for x in re.split(r"[,\s\\\"]+", text) if x.strip()]


def read_cells(paths):
    """cell -> {'pins': {pin: {'cap':, 'max_cap':}}, 'tables': [(kind, index1, index2, rows)], 'mpw': [...]}"""
    cells = {}
    for path in paths:
        with open_lib(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n  cell \((\S+)\) \{(.*?)\n  \}", text, re.S):
            name, body = match.group(1), match.group(2)
            cell = cells.setdefault(name, {"pins": {}, "tables": [], "mpw": []})
            for pin in re.finditer(r"\n    pin \((\S+)\) \{(.*?)\n    \}", body, re.S):
                pin_body = pin.group(2)
                entry = cell["pins"].setdefault(pin.group(1), {})
                cap = re.search(r"\n      capacitance : ([0-9.]+);", pin_body)
                if cap:
                    entry["cap"] = float(cap.group(1))
                max_cap = re.search(r"max_capacitance : ([0-9.]+);", pin_body)
                if max_cap:
                    entry["max_cap"] = float(max_cap.group(1))
                for table in re.finditer(
                        r"(cell_rise|cell_fall|rise_transition|fall_transition) \(\S+\) \{\s*"
                        r"index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", pin_body, re.S):
                    index1 = numbers(table.group(2))
                    index2 = numbers(table.group(3))
                    values = numbers(table.group(4))
                    if len(values) != len(index1) * len(index2):
                        raise SystemExit("design_rules.py: unreadable table in %s/%s" % (name, pin.group(1)))
                    rows = [values[i * len(index2):(i + 1) * len(index2)] for i in range(len(index1))]
                    cell["tables"].append((table.group(1), pin.group(1), index1, index2, rows))
                for mpw in re.finditer(r"timing_type : min_pulse_width;.*?(rise|fall)_constraint \(\S+\) \{\s*"
                                       r"index_1 \(\"([^\"]+)\"\);\s*values \((.*?)\);", pin_body, re.S):
                    cell["mpw"].append((mpw.group(1), numbers(mpw.group(2)), numbers(mpw.group(3))))
    return cells


def interp(xs, ys, x):
    for i in range(len(xs) - 1):
        if xs[i] <= x <= xs[i + 1]:
            t = (x - xs[i]) / (xs[i + 1] - xs[i])
            return ys[i] + t * (ys[i + 1] - ys[i])
    if x < xs[0]:
        return ys[0] + (x - xs[0]) * (ys[1] - ys[0]) / (xs[1] - xs[0])
    return ys[-2] + (x - xs[-2]) * (ys[-1] - ys[-2]) / (xs[-1] - xs[-2])


def quadratic(points, x):
    total = 0.0
    for i, (xi, yi) in enumerate(points):
        term = yi
        for j, (xj, _) in enumerate(points):
            if j != i:
                term *= (x - xj) / (xi - xj)
        total += term
    return total


def step_errors(cells):
    """Largest and 99th-percentile interpolation error (ps) in each input-transition step."""
    errors = {}
    for cell in cells.values():
        for kind, _, index1, _, rows in cell["tables"]:
            if kind not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition") or index1 != SLEWS:
                continue
            for column in range(len(rows[0])):
                ys = [rows[i][column] for i in range(len(index1))]
                for step in range(1, len(index1) - 1):
                    lo, hi = index1[step], index1[step + 1]
                    middle = 0.5 * (lo + hi)
                    linear = 0.5 * (ys[step] + ys[step + 1])
                    curved = quadratic([(index1[step - 1], ys[step - 1]), (lo, ys[step]), (hi, ys[step + 1])], middle)
                    errors.setdefault((lo, hi), []).append(abs(linear - curved))
    return errors


def output_slew(cell, load, in_slew):
    """Worse of the rising and falling output transition of a single-output cell."""
    worst = None
    for kind, _, index1, index2, rows in cell["tables"]:
        if kind not in ("rise_transition", "fall_transition"):
            continue
        column = [interp(index2, row, load) for row in rows]
        value = interp(index1, column, in_slew)
        worst = value if worst is None else max(worst, value)
    return worst


def load_for_slew(cell, limit, in_slew):
    low, high = 0.0, 2000.0
    for _ in range(60):
        mid = 0.5 * (low + high)
        if output_slew(cell, mid, in_slew) > limit:
            high = mid
        else:
            low = mid
    return low


def wire_per_sink(path, least=16):
    """Mean wire capacitance a sink adds, fF, over nets with at least `least` sinks."""
    scale = {"PF": 1000.0, "FF": 1.0}
    unit = None
    wire = 0.0
    sinks = 0
    net_cap = 0.0
    net_sinks = 0
    in_conn = False
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = scale[words[2].upper()] * float(words[1])
            elif words[0] == "*D_NET":
                net_cap, net_sinks, in_conn = float(words[2]), 0, False
            elif words[0] == "*CONN":
                in_conn = True
            elif words[0] in ("*CAP", "*RES"):
                in_conn = False
            elif in_conn and words[0] in ("*I", "*P") and len(words) >= 3:
                if (words[0] == "*I" and words[2] == "I") or (words[0] == "*P" and words[2] == "O"):
                    net_sinks += 1
            elif words[0] == "*END" and net_sinks >= least:
                wire += net_cap
                sinks += net_sinks
    if unit is None or sinks == 0:
        raise SystemExit("design_rules.py: %s has no unit or no net with %d sinks" % (path, least))
    return wire * unit / sinks


def main():
    parser = argparse.ArgumentParser(description="Figures behind the design-rule limits.")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--data-limit", type=float, default=160.0, help="data-path limit to judge, ps")
    parser.add_argument("--spef", help="routed parasitics from which the wire per sink of wide nets is taken")
    parser.add_argument("--wire-ff-per-sink", type=float, default=0.37,
                        help="mean wire capacitance a sink adds to a net, fF, where no --spef is given")
    options = parser.parse_args()
    if options.spef:
        options.wire_ff_per_sink = wire_per_sink(options.spef)

    corners = {corner: read_cells(lib_files(options.lib_dir, corner)) for corner in ("SS", "TT", "FF")}
    for corner, cells in corners.items():
        for name in CLOCK_BUFFERS + [PORT_DRIVER]:
            if name not in cells:
                raise SystemExit("design_rules.py: %s missing at %s" % (name, corner))

    # 1. Interpolation error per input-transition step, SS tables
    print("1. Interpolation error at the middle of each input-transition step, SS delay and transition tables (ps)")
    print("   %-12s %8s %8s %8s %10s" % ("step", "arcs", "max", "p99", "median"))
    errors = step_errors(corners["SS"])
    if not errors:
        raise SystemExit("design_rules.py: no delay tables read")
    for (lo, hi), values in sorted(errors.items()):
        values.sort()
        print("   %4.0f-%-7.0f %8d %8.2f %8.2f %10.2f" % (
            lo, hi, len(values), values[-1], values[int(0.99 * (len(values) - 1))], statistics.median(values)))
    print("   budget: the hold uncertainty, %.0f ps" % HOLD_UNCERTAINTY)

    # 2. Clock buffers: output transition at SS and FF against TT
    print("\n2. Clock buffers' output transition, SS and FF against TT, at loads giving 30 to 90 ps at TT (input 40 ps)")
    print("   %-22s %8s %8s %8s %8s" % ("cell", "SS min", "SS max", "FF min", "FF max"))
    ss_all, ff_all = [], []
    for name in CLOCK_BUFFERS:
        tt_cell = corners["TT"][name]
        ss_ratios, ff_ratios = [], []
        load = 0.5
        while load < 1500.0:
            tt = output_slew(tt_cell, load, 40.0)
            if 30.0 <= tt <= 90.0:
                ss_ratios.append(output_slew(corners["SS"][name], load, 40.0 * 1.0) / tt)
                ff_ratios.append(output_slew(corners["FF"][name], load, 40.0) / tt)
            load *= 1.05
        if not ss_ratios:
            raise SystemExit("design_rules.py: no load of %s gives 30 to 90 ps at TT" % name)
        ss_all += ss_ratios
        ff_all += ff_ratios
        print("   %-22s %8.3f %8.3f %8.3f %8.3f" % (name, min(ss_ratios), max(ss_ratios), min(ff_ratios), max(ff_ratios)))
    # A clock net's transition is its driver's share, which scales as above,
    # plus its wire's share, which is the same at every corner. The largest
    # that a net held to the TT bar can show at another corner is the bar
    # times the larger of the two factors.
    ss_clock = TT_CLOCK_SLEW * max(max(ss_all), 1.0)
    ff_clock = TT_CLOCK_SLEW * max(max(ff_all), 1.0)
    print("   wire share: 1.000 at every corner")
    print("   clock-path limits, %.0f ps at TT times the largest factor: SS %.1f ps, FF %.1f ps" % (
        TT_CLOCK_SLEW, ss_clock, ff_clock))

    # 3. Minimum pulse widths at the clock-path limits
    print("\n3. Minimum pulse width at the clock-path limit against half the period (%.1f ps)" % (PERIOD / 2))
    for corner, limit in (("SS", ss_clock), ("TT", TT_CLOCK_SLEW), ("FF", ff_clock)):
        worst, worst_cell = 0.0, None
        for name, cell in corners[corner].items():
            if not re.match(r"(DFFHQN|SDFH|ICG)", name):
                continue
            for _, index1, values in cell["mpw"]:
                value = interp(index1, values, limit)
                if value > worst:
                    worst, worst_cell = value, name
        if worst_cell is None:
            raise SystemExit("design_rules.py: no pulse widths read at %s" % corner)
        print("   %s at %.1f ps: %.1f ps (%s)" % (corner, limit, worst, worst_cell))
    for sram in SRAMS:
        path = os.path.join(options.lib_dir, sram + ".lib")
        with open(path) as handle:
            text = handle.read()
        widths = [float(x) * 1000.0 for x in re.findall(r"min_pulse_width_(?:high|low)\s*:\s*([0-9.]+)", text)]
        periods = [float(x) * 1000.0 for x in re.findall(r"min_period\s*:\s*([0-9.]+)", text)]
        slew = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
        if not periods or not slew:
            raise SystemExit("design_rules.py: %s has no min_period or transition limit" % sram)
        print("   %s: min_period %.0f ps, pulse widths %s, own transition limit %.0f ps" % (
            sram, max(periods), ("%.0f ps" % max(widths)) if widths else "none given", float(slew.group(1)) * 1000.0))

    # 4. Fanout: sinks that the port driver takes to the data limit at SS
    print("\n4. Sinks that %s drives to the data limit (%.0f ps) at SS, input at half the limit" % (
        PORT_DRIVER, options.data_limit))
    caps = [pin["cap"] for name, cell in corners["SS"].items() for pin_name, pin in cell["pins"].items()
            if "cap" in pin and "max_cap" not in pin and re.search(r"_ASAP7_75t_", name)]
    if not caps:
        raise SystemExit("design_rules.py: no input capacitances read")
    pin_cap = statistics.median(caps)
    load = load_for_slew(corners["SS"][PORT_DRIVER], options.data_limit, options.data_limit / 2)
    per_sink = pin_cap + options.wire_ff_per_sink
    print("   load at the limit: %.1f fF; median input pin %.3f fF, wire %.3f fF a sink%s: %.1f sinks" % (
        load, pin_cap, options.wire_ff_per_sink, " (nets of 16 sinks or more)" if options.spef else "",
        load / per_sink))

    # 5. Capacitance: cells whose transition stays under the data limit up to their own limit
    print("\n5. Output pins whose transition at their Liberty capacitance limit, input 5 ps, stays under %.0f ps at SS"
          % options.data_limit)
    under, pins = [], 0
    for name, cell in sorted(corners["SS"].items()):
        outputs = [p for p, pin in cell["pins"].items() if "max_cap" in pin]
        if len(outputs) != 1:
            continue
        pins += 1
        max_cap = cell["pins"][outputs[0]]["max_cap"]
        slew = output_slew(cell, max_cap, 5.0)
        if slew is not None and slew < options.data_limit:
            under.append("%s (%.0f ps at %.1f fF)" % (name, slew, max_cap))
    print("   %d of %d single-output cells%s" % (len(under), pins, (": " + ", ".join(under[:8])) if under else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
