#!/usr/bin/env python3
# =============================================================================
# check_clock_slew.py : clock-network slew of every level and corner
# =============================================================================

import argparse
import sys

REQUIRED = ["level", "corner", "parasitics", "limit_ps", "network_pins", "clock_pins", "worst_ps", "over_limit"]


def read_summary(path):
    figures = {"over": []}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            if not line.strip():
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise ValueError("%s:%d: unreadable line %r" % (path, number, line.strip()))
            if parts[0] == "over":
                figures["over"].append(parts[1].strip())
            else:
                figures[parts[0]] = parts[1].strip()
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        raise ValueError("%s: no %s" % (path, missing[0]))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Judge the clock-network slew of each level and corner.")
    parser.add_argument("summary", nargs="+", help="one summary of scripts/clock_slew.tcl per level and corner")
    parser.add_argument("--allow-estimates", action="store_true",
                        help="accept summaries timed without parasitics (short cases only)")
    options = parser.parse_args()

    failures = []
    rows = []
    for path in options.summary:
        try:
            figures = read_summary(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        rows.append(figures)
        if figures["parasitics"] != "extracted" and not options.allow_estimates:
            failures.append("%s %s: timed without extracted parasitics" % (figures["level"], figures["corner"]))
        if int(figures["clock_pins"]) == 0:
            failures.append("%s %s: no clock pin measured" % (figures["level"], figures["corner"]))
        if int(figures["over_limit"]) > 0:
            failures.append("%s %s: %s clock-network pins over %s ps, worst %s" % (
                figures["level"], figures["corner"], figures["over_limit"], figures["limit_ps"], figures["worst_ps"]))

    print("Clock-network slew against the constraints' clock-path limit (ps)\n")
    print("%-12s %-6s %-10s %7s %8s %7s %6s  %s" % (
        "Level", "Corner", "Parasitics", "Limit", "Pins", "Sinks", "Over", "Worst"))
    for figures in rows:
        print("%-12s %-6s %-10s %7s %8s %7s %6s  %s" % (
            figures["level"], figures["corner"], figures["parasitics"], figures["limit_ps"],
            figures["network_pins"], figures["clock_pins"], figures["over_limit"], figures["worst_ps"]))
        for entry in figures["over"]:
            print("  over: %s" % entry)
    print()
    for failure in failures:
        print("FAIL   %s" % failure)
    if failures or not rows:
        print("CLOCK SLEW FAIL")
        return 1
    print("CLOCK SLEW PASS: %d sessions, every clock-network pin within its corner's limit" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
