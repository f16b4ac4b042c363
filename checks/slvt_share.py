#!/usr/bin/env python3
# SLVT share of a placed design
"""Count the standard cells of a DEF by threshold flavour and hold the SLVT share to a limit.

  python3 checks/slvt_share.py LAYOUT.def --max-share 0.28 [--settings flow/settings.tcl]

Macros and tap cells are not counted, since they have no threshold flavour and no function.
Spare cells (named spare_) are counted apart: all of them are RVT, and in the total they would
lower the share with cells that do nothing.
With --settings, the flow's own bound (slvt_share_max) must not exceed the limit either.
It was seen to fail on the stitched layout with --max-share 0.02, which gives
"FAIL: SLVT share 2.1% of 36550 cells, over 2.0%" and exit status 1.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--max-share", type=float, required=True)
    parser.add_argument("--settings")
    arguments = parser.parse_args()
    failures = 0

    # Count the cells by flavour
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    spares = 0
    in_components = False
    with open(arguments.layout) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if not match or PHYSICAL.match(match.group(2)):
                    continue
                if SPARE.match(match.group(1)):
                    spares += 1
                    continue
                flavour = FLAVOUR.search(match.group(2))
                if flavour:
                    counts[flavour.group(1)] += 1
                else:
                    other += 1
    total = sum(counts.values())
    print(f"slvt_share: {arguments.layout}: {total} standard cells, {other} others, {spares} spare cells apart")
    if total == 0:
        print("FAIL: no standard cells found")
        return 1
    for flavour, count in counts.items():
        print(f"  {flavour:3s} {count:6d} cells, {100.0 * count / total:5.1f}%")

    # Compare the share with the limit
    share = counts["SL"] / total
    if share <= arguments.max_share:
        print(f"pass: SLVT share {100 * share:.1f}% of {total} cells, limit {100 * arguments.max_share:.1f}%")
    else:
        print(f"FAIL: SLVT share {100 * share:.1f}% of {total} cells, over {100 * arguments.max_share:.1f}%")
        failures += 1

    # Compare the flow's bound with the limit
    if arguments.settings:
        text = open(arguments.settings).read()
        match = re.search(r"^\s*set\s+slvt_share_max\s+([0-9.]+)", text, re.M)
        if not match:
            print(f"FAIL: {arguments.settings} sets no slvt_share_max")
            failures += 1
        elif float(match.group(1)) > arguments.max_share:
            print(f"FAIL: {arguments.settings} allows {match.group(1)}, over {arguments.max_share}")
            failures += 1
        else:
            print(f"pass: the flow's bound {match.group(1)} is within the limit")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
