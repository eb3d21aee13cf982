#!/usr/bin/env python3
# =============================================================================
# clock_gate_summary.py : verdict of the clock gate check over bench runs
# =============================================================================

import argparse
import pathlib
import re
import sys

GROUP = re.compile(r"^CLOCK GATE GROUP (.+) edges (\d+)$")
IDLE = re.compile(r"^CLOCK GATE IDLE window (\d+) cycles: (\d+) windows of (\d+) cycles, "
                  r"(\d+) after traffic of (\d+) cycles, latest edge (\d+) idle cycles in$")
GATES = re.compile(r"^CLOCK GATES PASS: (\d+) gates, (\d+) edges, (\d+) cycles checked$")
REFUSED = re.compile(r"^CLOCK GATE REFUSED ")
REFUSALS_SHOWN = 12


def read_run(log):
    """Exit status, verdict lines, group edges and idle figures of one run."""
    run = {"name": log.stem, "problems": [], "groups": {}, "idle": None, "gates": None,
           "bench": False, "refused": []}
    exit_file = log.with_suffix(".exit")
    status = exit_file.read_text().strip() if exit_file.exists() else ""
    run["exit"] = status
    if status != "0":
        run["problems"].append(f"exit {status or 'missing'}")
    for line in log.read_text(errors="replace").splitlines():
        if line == "BENCH PASS":
            run["bench"] = True
        elif (match := GROUP.match(line)):
            run["groups"][match.group(1)] = int(match.group(2))
        elif (match := IDLE.match(line)):
            run["idle"] = [int(value) for value in match.groups()]
        elif (match := GATES.match(line)):
            run["gates"] = [int(value) for value in match.groups()]
        elif REFUSED.match(line):
            run["refused"].append(line)
    if not run["bench"]:
        run["problems"].append("no BENCH PASS")
    if run["gates"] is None:
        run["problems"].append("no CLOCK GATES PASS")
    if run["idle"] is None:
        run["problems"].append("no idle window line")
    if not run["groups"]:
        run["problems"].append("no group lines")
    elif run["gates"] is not None and len(run["groups"]) != run["gates"][0]:
        run["problems"].append(f"{len(run['groups'])} groups for {run['gates'][0]} gates")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="folder of the runs' .log and .exit files")
    args = parser.parse_args()

    logs = sorted(args.folder.glob("*.log"))
    if not logs:
        print(f"CLOCK GATE CHECK FAIL: no run logs in {args.folder}")
        return 1
    runs = [read_run(log) for log in logs]
    failed = False

    print(f"{'run':<16} {'exit':>4}  {'edges':>8}  {'checked':>8}  {'windows':>7}  {'latest':>6}  verdict")
    for run in runs:
        edges = run["gates"][1] if run["gates"] else 0
        checked = run["gates"][2] if run["gates"] else 0
        windows = run["idle"][3] if run["idle"] else 0
        latest = run["idle"][5] if run["idle"] else 0
        verdict = "pass" if not run["problems"] else "FAIL " + ", ".join(run["problems"])
        print(f"{run['name']:<16} {run['exit'] or '-':>4}  {edges:>8}  {checked:>8}  {windows:>7}  {latest:>6}  {verdict}")
        for line in run["refused"][:REFUSALS_SHOWN]:
            print(f"  {line}")
        if len(run["refused"]) > REFUSALS_SHOWN:
            print(f"  ... {len(run['refused']) - REFUSALS_SHOWN} more kinds of refusal")
        failed |= bool(run["problems"])

    # Edges of each group over all runs
    totals = {}
    for run in runs:
        for group, edges in run["groups"].items():
            totals[group] = totals.get(group, 0) + edges
    print()
    print(f"{'group':<34} {'edges':>9}")
    for group, edges in totals.items():
        mark = "" if edges > 0 else "  FAIL no edge in any run"
        print(f"{group:<34} {edges:>9}{mark}")
        failed |= edges == 0

    # Idle windows over all runs
    idle = [run["idle"] for run in runs if run["idle"]]
    limits = sorted({figures[0] for figures in idle})
    windows = sum(figures[1] for figures in idle)
    window_cycles = sum(figures[2] for figures in idle)
    traffic_windows = sum(figures[3] for figures in idle)
    traffic_cycles = sum(figures[4] for figures in idle)
    latest = max((figures[5] for figures in idle), default=0)
    print()
    print(f"idle window {'/'.join(str(limit) for limit in limits)} cycles: {windows} windows of "
          f"{window_cycles} cycles, {traffic_windows} after traffic of {traffic_cycles} cycles, "
          f"latest edge {latest} idle cycles in")
    if traffic_windows == 0:
        print("  FAIL no idle window after traffic")
        failed = True

    edges = sum(totals.values())
    if failed:
        print(f"CLOCK GATE CHECK FAIL: {len(runs)} runs, {len(totals)} groups, {edges} edges")
        return 1
    print(f"CLOCK GATE CHECK PASS: {len(runs)} runs, {len(totals)} groups, {edges} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
