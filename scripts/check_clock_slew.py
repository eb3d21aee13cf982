#!/usr/bin/env python3
# =============================================================================
# check_clock_slew.py : clock-path slew limits in the constraints
# =============================================================================

import argparse
import re
import sys


def commands(path):
    """The constraint file's commands, continuation lines joined and comments left out."""
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Find clock-path slew limits that would need a measurement.")
    parser.add_argument("sdc", nargs="+")
    options = parser.parse_args()

    limits = []
    for path in options.sdc:
        try:
            for command in commands(path):
                words = command.split()
                if words[0] == "set_max_transition" and "-clock_path" in words:
                    limits.append("%s: %s" % (path, " ".join(words)))
        except OSError as error:
            print("FAIL   %s" % error)
            return 1

    # No script measures the slew at the clock tree's pins, so a limit there
    # must fail until one is written.
    if limits:
        for limit in limits:
            print("FAIL   %s" % limit)
        print("FAIL   the constraints limit clock-path slew, and no measurement of it is written")
        return 1
    print("SKIP   clock slew at the clock tree's pins: no constraint sets set_max_transition -clock_path "
          "(%d files read)" % len(options.sdc))
    return 0


if __name__ == "__main__":
    sys.exit(main())
