#!/usr/bin/env python3
# =============================================================================
# ir_drop_sum.py : static drop of the bank and the top added per rail
# =============================================================================

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAIL_ITEM = re.compile(r"^drop/(\S+)$")
RAIL_TEXT = re.compile(r"^(-?[0-9.]+(?:[eE][-+]?\d+)?) %")


def level_drops(path):
    """The level's worst drop and its drop on each rail, in percent of the supply."""
    with open(path) as handle:
        report = json.load(handle)
    worst = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(worst, dict):
        worst = worst.get("value")
    if not isinstance(worst, (int, float)):
        raise ValueError("no figure ir_drop_pct")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = RAIL_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = RAIL_TEXT.match(item.get("text", ""))
        if not value:
            raise ValueError("unreadable drop of %s: %r" % (name.group(1), item.get("text")))
        rails[name.group(1)] = float(value.group(1))
    return float(worst), rails


def main():
    parser = argparse.ArgumentParser(description="Add the static drop of both levels on each rail.")
    parser.add_argument("--bank", required=True, help="report.json of the bank's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    options = parser.parse_args()

    levels = {}
    for level, path in (("ldu_bank", options.bank), ("tilapia_ldu", options.top)):
        try:
            levels[level] = level_drops(path)
        except (OSError, ValueError) as error:
            print("FAIL   %s: %s" % (level, error))
            return 1
        print("       %-12s worst %.3f %%, %s" % (level, levels[level][0], ", ".join(
            "%s %.3f %%" % (rail, drop) for rail, drop in sorted(levels[level][1].items())) or "no rail items"))

    # A level without rail items counts its worst drop on every rail, which
    # can only overstate the sum.
    rails = sorted(set(levels["ldu_bank"][1]) | set(levels["tilapia_ldu"][1]))
    if not rails:
        print("FAIL   neither report gives the drop of a rail")
        return 1
    failed = 0
    for rail in rails:
        parts = [levels[level][1].get(rail, levels[level][0]) for level in ("ldu_bank", "tilapia_ldu")]
        total = sum(parts)
        passed = total <= LIMIT_PCT
        failed += 0 if passed else 1
        print("%-6s %-4s %.3f %% in the bank and %.3f %% at the top, %.3f %% together, at most %g %%" % (
            "PASS" if passed else "FAIL", rail, parts[0], parts[1], total, LIMIT_PCT))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
