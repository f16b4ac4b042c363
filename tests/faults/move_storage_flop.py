#!/usr/bin/env python3
# Test fault: a register file flop out of its region
"""Deliberate test fault: move one storage flop of the syndrome register file out of
the register_file region in a stitched layout's DEF, which is rewritten in place.

  python3 tests/faults/move_storage_flop.py build/flow/3_2_scan_stitch.def

The flop keeps its group and is placed two rows below the region, in the lane region.
The floorplan check must then fail on the register file region.
"""

import argparse
import os
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")
REGION = re.compile(r"^\s*-\s+register_file\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    # Refuse an absolute path or one through a link, which reaches the working build
    path = arguments.def_file
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        fail(f"{path} is absolute or passes a link; the fault is planted only in a copy of the build")

    # Read the storage flop pattern of the flow's settings
    settings = open(arguments.settings).read()
    match = re.search(r"^set register_file_storage \{(.*)\}", settings, re.M)
    if not match:
        fail(f"no register_file_storage in {arguments.settings}")
    storage = re.compile(match.group(1))

    lines = open(arguments.def_file).read().split("\n")

    # Find the region, the row pitch and the units
    region = None
    row_ys = set()
    units = None
    for line in lines:
        if region is None and (found := REGION.match(line)):
            region = [int(value) for value in found.groups()]
        elif found := ROW.match(line):
            row_ys.add(int(found.group(1)))
        elif found := UNITS.match(line):
            units = int(found.group(1))
        elif line.startswith("COMPONENTS"):
            break
    if region is None or len(row_ys) < 2 or units is None:
        fail(f"no register_file region, rows or units in {arguments.def_file}")
    ordered = sorted(row_ys)
    row_pitch = min(high - low for low, high in zip(ordered, ordered[1:]))

    # Move the first storage flop two rows below the region
    in_components = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        found = COMPONENT.match(line) if in_components else None
        if not found or not storage.search(found.group(2).replace("\\", "")):
            continue
        name = found.group(2).replace("\\", "")
        x, y = int(found.group(3)), int(found.group(5))
        new_y = region[1] - 2 * row_pitch
        lines[index] = f"{found.group(1)}{x}{found.group(4)}{new_y}{found.group(6)}"
        break
    else:
        fail(f"no storage flop matching {storage.pattern} in {arguments.def_file}")

    # Rewrite the layout
    temporary = arguments.def_file + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(lines))
    os.replace(temporary, arguments.def_file)
    print(f"Moved {name} from ({x / units:.3f} {y / units:.3f}) to ({x / units:.3f} {new_y / units:.3f}), "
          f"below the register file region ({region[0] / units:.2f} {region[1] / units:.2f}) "
          f"({region[2] / units:.2f} {region[3] / units:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
