#!/usr/bin/env python3
# Spare cells of a layout
"""Compare the spare cells of a later layout with those of the stitched one.

  python3 checks/spare_cells.py 3_2_scan_stitch.def 6_final.def

Spare cells and their tie nets are named spare_. Every spare of the stitched layout must be in the
later one with the same master, no other spare may appear, and each tie net must reach the same
pins. Moves by detailed placement are reported, not judged. It was seen to fail on a copy of a
placed layout with spare_nand2_3 turned into NAND2x2 and spare_inv_0's input taken off its tie,
  sed -e 's/spare_nand2_3 NAND2x1/spare_nand2_3 NAND2x2/' -e 's/( spare_inv_0 A )//' 3_3_detail_place.def
which gives "FAIL: spare_nand2_3 is NAND2x2_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R" and
"FAIL: net spare_high_0 lost spare_inv_0/A", with exit status 1.

With --used, the named spares are those that a metal-only change has taken: each must have left
its tie net and have every pin on a net that reaches another cell, and the tie nets must have lost
exactly their pins. It was seen to fail on release 2.0's final layout with
  --used spare_nand2_38,spare_inv_38
which gives "FAIL: spare_nand2_38/A is still on the tie net spare_high_19" and "FAIL: spare_nand2_38/Y
is on no net", with exit status 1.
"""

import argparse
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
KIND = re.compile(r"^spare_(?:tie_)?([a-z0-9]+)_\d+$")
# Signal pins of the gates that a change may take
PIN_NAMES = {
    "NAND2x1_ASAP7_75t_R": ["A", "B", "Y"],
    "NOR2x1_ASAP7_75t_R": ["A", "B", "Y"],
    "INVx1_ASAP7_75t_R": ["A", "Y"],
    "BUFx2_ASAP7_75t_R": ["A", "Y"],
    "AOI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2", "Y"],
    "OAI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2", "Y"],
    "XOR2x1_ASAP7_75t_R": ["A", "B", "Y"],
}


def read_spares(path, used=()):
    """Return the spare cells as name: (master, x, y), the tie nets' pins, the database unit, and
    the nets on the pins of the used spares with each net's pin count."""
    cells = {}
    nets = {}
    used_pins = {}
    units = 1000
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    statement = line
                elif statement:
                    statement += line
                if statement and line.rstrip().endswith(";"):
                    name = statement.split()[1]
                    head = statement.split("+")[0]
                    pins = PIN.findall(head)
                    if name.startswith("spare_"):
                        nets[name] = {f"{inst}/{pin}" for inst, pin in pins}
                    for inst, pin in pins:
                        if inst in used:
                            used_pins[f"{inst}/{pin}"] = (name, len(pins))
                    statement = ""
    return cells, nets, units, used_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--used", default="", help="spares that a change has taken, with commas between them")
    arguments = parser.parse_args()
    failures = 0
    used = [name for name in arguments.used.split(",") if name]

    reference, reference_nets, units, _ = read_spares(arguments.reference)
    layout, layout_nets, _, used_pins = read_spares(arguments.layout, set(used))
    print(f"spare_cells: {len(reference)} spare cells in {arguments.reference}, {len(layout)} in {arguments.layout}")
    if not reference:
        print(f"FAIL: {arguments.reference} has no spare cells")
        return 1

    # Compare names and masters
    for name, (master, x, y) in sorted(reference.items()):
        if name not in layout:
            print(f"FAIL: {name} is missing")
            failures += 1
        elif layout[name][0] != master:
            print(f"FAIL: {name} is {layout[name][0]}, not {master}")
            failures += 1
    for name in sorted(set(layout) - set(reference)):
        print(f"FAIL: {name} is new")
        failures += 1

    # Check the used spares
    for name in used:
        if name not in reference:
            print(f"FAIL: {name} is not a spare cell")
            failures += 1
            continue
        for net, pins in sorted(reference_nets.items()):
            for pin in sorted(pins):
                if pin.startswith(name + "/"):
                    reference_nets[net] = reference_nets[net] - {pin}
                    if pin in layout_nets.get(net, set()):
                        print(f"FAIL: {pin} is still on the tie net {net}")
                        failures += 1
        for pin in sorted(PIN_NAMES.get(layout[name][0], [])) if name in layout else []:
            full = f"{name}/{pin}"
            if full not in used_pins:
                print(f"FAIL: {full} is on no net")
                failures += 1
            elif used_pins[full][1] < 2:
                print(f"FAIL: {full} is on {used_pins[full][0]}, which reaches no other pin")
                failures += 1
            else:
                print(f"  used   {full:20s} on {used_pins[full][0]}")

    # Compare the tie nets
    for name, pins in sorted(reference_nets.items()):
        later = layout_nets.get(name)
        if later is None:
            print(f"FAIL: net {name} is missing")
            failures += 1
            continue
        for pin in sorted(pins - later):
            print(f"FAIL: net {name} lost {pin}")
            failures += 1
        for pin in sorted(later - pins):
            print(f"FAIL: net {name} gained {pin}")
            failures += 1

    # Count by kind and measure the moves
    kinds = {}
    moves = []
    for name, (master, x, y) in layout.items():
        match = KIND.match(name)
        kind = match.group(1) if match else "other"
        kinds.setdefault((kind, master), 0)
        kinds[(kind, master)] += 1
        if name in reference:
            moves.append(math.hypot(x - reference[name][1], y - reference[name][2]) / units)
    print(f"  {'kind':6s} {'master':22s} {'count':>6s}")
    for (kind, master), count in sorted(kinds.items()):
        print(f"  {kind:6s} {master:22s} {count:6d}")
    moved = [move for move in moves if move > 0]
    if moves:
        print(f"spare_cells: {len(moved)} of {len(moves)} moved since {arguments.reference}, "
              f"{max(moves):.3f} um the most, {sum(moves) / len(moves):.3f} um on average")

    if failures:
        print(f"spare_cells: {failures} failures")
        return 1
    if used:
        print(f"spare_cells: pass, {len(used)} spare cells used ({', '.join(used)}), "
              f"{len(reference) - len(used)} unused and {len(reference_nets)} tie nets as expected")
    else:
        print(f"spare_cells: pass, {len(reference)} spare cells and {len(reference_nets)} tie nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
