#!/usr/bin/env python3
# =============================================================================
# flat_timing_verdict.py : flat timing summaries judged together
# =============================================================================

import argparse
import re
import sys

BANKS = ["u_bank%d" % b for b in range(4)]
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
HIT_CYCLES = 8
COMMON = ["mode", "corner", "parasitics", "clocks", "setup_wns_ps", "setup_tns_ps", "setup_violators",
          "hold_wns_ps", "hold_tns_ps", "hold_violators"]
SCAN_EN = ["scan_en_scan_flops", "scan_en_clock_gates", "scan_en_endpoints_timed", "scan_en_setup_wns_ps",
           "scan_en_hold_wns_ps"]


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            if not line.strip():
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise ValueError("unreadable line %r" % line.strip())
            figures[parts[0]] = parts[1].strip()
    return figures


def required(mode):
    keys = list(COMMON)
    if mode == "func":
        keys.append("port_skew_limit_ps")
        for bank in BANKS:
            keys += ["hit_%s_cycle%d" % (bank, c) for c in range(1, HIT_CYCLES + 1)]
            keys += ["hit_%s_cycles" % bank, "hit_%s_broken" % bank, "port_skew_%s" % bank]
    if mode == "shift":
        keys += SCAN_EN
    return keys


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing of every mode and corner.")
    parser.add_argument("--prefix", required=True, help="summaries are PREFIX_MODE_CORNER.summary")
    options = parser.parse_args()

    failures = []
    sessions = {}
    for mode, corner in SESSIONS:
        path = "%s_%s_%s.summary" % (options.prefix, mode, corner)
        try:
            figures = read_summary(path)
        except (OSError, ValueError) as error:
            failures.append("%s %s: %s" % (mode, corner, error))
            continue
        missing = [k for k in required(mode) if k not in figures]
        if missing:
            failures.append("%s %s: the session ended before %s" % (mode, corner, missing[0]))
            continue
        if (figures["mode"], figures["corner"]) != (mode, corner):
            failures.append("%s: holds %s %s" % (path, figures["mode"], figures["corner"]))
            continue
        sessions[(mode, corner)] = figures

    # Slack in every mode and corner
    print("Worst slack of the flat design (ps)\n")
    print("%-6s %-5s %-11s %-11s %10s %10s %6s %10s %10s %6s" % (
        "Mode", "Corner", "Parasitics", "Clocks", "Setup WNS", "TNS", "Ends", "Hold WNS", "TNS", "Ends"))
    for (mode, corner), figures in sessions.items():
        print("%-6s %-5s %-11s %-11s %10s %10s %6s %10s %10s %6s" % (
            mode, corner, figures["parasitics"], figures["clocks"],
            figures["setup_wns_ps"], figures["setup_tns_ps"], figures["setup_violators"],
            figures["hold_wns_ps"], figures["hold_tns_ps"], figures["hold_violators"]))
        if figures["parasitics"] != "extracted" or figures["clocks"] != "propagated":
            failures.append("%s %s: timed without extracted parasitics and a clock tree" % (mode, corner))
        elif figures.get("unannotated_loaded_drivers") != "0":
            failures.append("%s %s: %s loaded drivers without parasitics" % (
                mode, corner, figures.get("unannotated_loaded_drivers", "unknown")))
        for check in ("setup", "hold"):
            try:
                slack = float(figures["%s_wns_ps" % check])
            except ValueError:
                failures.append("%s %s: no %s slack" % (mode, corner, check))
                continue
            if slack < 0:
                failures.append("%s %s: %s slack %.1f ps on %s endpoints" % (
                    mode, corner, check, slack, figures["%s_violators" % check]))

    # Hit path and port registers, functional mode
    for corner in ("slow", "fast"):
        figures = sessions.get(("func", corner))
        if not figures:
            continue
        print("\nLoad-hit stages at the %s corner (worst setup and hold slack, ps)\n" % corner)
        for bank in BANKS:
            cycles = [figures["hit_%s_cycle%d" % (bank, c)] for c in range(1, HIT_CYCLES + 1)]
            print("%-8s %s" % (bank, "  ".join(
                re.sub(r"^(\S+) setup (\S+) hold (\S+)$", r"\1 \2/\3", c) for c in cycles)))
            if figures["hit_%s_cycles" % bank] != str(HIT_CYCLES) or figures["hit_%s_broken" % bank] != "none":
                failures.append("func %s: %s hit path has %s of %d register stages, broken at %s" % (
                    corner, bank, figures["hit_%s_cycles" % bank], HIT_CYCLES, figures["hit_%s_broken" % bank]))
        limit = float(figures["port_skew_limit_ps"])
        print("\nPort registers at the %s corner, clock arrival (ps), limit %.1f ps from their mean\n" % (corner, limit))
        for bank in BANKS:
            text = figures["port_skew_%s" % bank]
            print("%-8s %s" % (bank, text))
            match = re.match(r"^top (-?[\d.]+) bank (-?[\d.]+) worst (-?[\d.]+) (\S+)$", text)
            if not match:
                failures.append("func %s: %s port registers %s" % (corner, bank, text))
            elif float(match.group(3)) > limit:
                failures.append("func %s: %s port register %s is %s ps from the mean" % (
                    corner, bank, match.group(4), match.group(3)))

    # Scan enable paths, shift mode
    print("\nScan enable to every SE pin in shift (least slack, ps)\n")
    print("%-6s %-6s %10s %11s %9s %10s %10s" % (
        "Mode", "Corner", "Scan flops", "Clock gates", "Timed", "Setup WNS", "Hold WNS"))
    for corner in ("slow", "fast"):
        figures = sessions.get(("shift", corner))
        if not figures:
            continue
        print("%-6s %-6s %10s %11s %9s %10s %10s" % (
            "shift", corner, figures["scan_en_scan_flops"], figures["scan_en_clock_gates"],
            figures["scan_en_endpoints_timed"], figures["scan_en_setup_wns_ps"], figures["scan_en_hold_wns_ps"]))
        try:
            flops = int(figures["scan_en_scan_flops"])
            gates = int(figures["scan_en_clock_gates"])
            timed = int(figures["scan_en_endpoints_timed"])
        except ValueError:
            failures.append("shift %s: scan enable endpoints not counted" % corner)
            continue
        if flops == 0 or timed < flops + gates:
            failures.append("shift %s: scan_en times %d of %d endpoints (scan flip-flops %d, clock gates %d)" % (
                corner, timed, flops + gates, flops, gates))
        for check in ("setup", "hold"):
            try:
                slack = float(figures["scan_en_%s_wns_ps" % check])
            except ValueError:
                failures.append("shift %s: no scan_en %s slack" % (corner, check))
                continue
            if slack < 0:
                failures.append("shift %s: scan_en %s slack %.1f ps" % (corner, check, slack))

    print()
    for failure in failures:
        print("FAIL   %s" % failure)
    print("FLAT TIMING FAIL: %d items" % len(failures) if failures else "FLAT TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
