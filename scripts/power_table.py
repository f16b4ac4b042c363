#!/usr/bin/env python3
"""Power by unit and kind from the sign-off's per-instance power tables"""

import argparse
import collections
import csv
import re
import sys

KINDS = ("macro", "clock", "flops", "logic")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK = re.compile(r"^ICG")
CLOCK_NAMES = re.compile(r"^clkbuf_|_clock_buffer$")
MACRO = re.compile(r"^fake")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit_of(name):
    match = re.match(r"^(u_[a-z_]+?)(\d*)[./]", name)
    if not match:
        return "top level and repair"
    return match.group(1)


def kind_of(name, cell):
    if MACRO.match(cell):
        return "macro"
    if CLOCK.match(cell) or CLOCK_NAMES.search(name):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "flops"
    return "logic"


def read_table(path):
    units = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    macros = {}
    total = 0.0
    rows = 0
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"FAIL: {path} has no column {field}")
        for row in reader:
            rows += 1
            name, cell = row["instance"], row["cell"]
            try:
                power = float(row["total_w"]) * 1e3
            except ValueError:
                sys.exit(f"FAIL: {path} line {rows + 1}: unread power {row['total_w']!r}")
            if PHYSICAL.match(cell):
                if power:
                    sys.exit(f"FAIL: {path}: physical cell {name} draws {power} mW")
                continue
            kind = kind_of(name, cell)
            total += power
            if kind == "macro":
                macros[re.sub(r"[./]u_macro$", "", name)] = (cell, power)
                continue
            units["clock tree" if kind == "clock" and unit_of(name).startswith("top") else unit_of(name)][kind] += power
    if not rows or not macros:
        sys.exit(f"FAIL: {path} holds no instances or no macros")
    return units, macros, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "TSV"), required=True,
                        help="a column: its label and the sign-off's power/instances.tsv")
    parser.add_argument("--macro-mw", type=float, default=2.0, help="stated power added to each macro")
    arguments = parser.parse_args()

    runs = [(label, *read_table(path)) for label, path in arguments.run]
    labels = [label for label, *_ in runs]
    width = max(12, *(len(label) for label in labels))

    def line(cells):
        return "  ".join(f"{cell:<30}" if index == 0 else f"{cell:>{width}}" for index, cell in enumerate(cells))

    def rule():
        return "  ".join("=" * 30 if index == 0 else "=" * width for index in range(len(labels) + 1))

    # Macros, each with its stated power added
    print("SRAM macros, mW, Liberty internal and switching power plus the stated "
          f"{arguments.macro_mw:.1f} mW each\n")
    print(rule())
    print(line(["macro"] + labels))
    print(rule())
    names = sorted(runs[0][2])
    for name in names:
        cell = runs[0][2][name][0]
        print(line([f"{name} ({cell.split('_')[0]})"] +
                   [f"{macros[name][1] + arguments.macro_mw:.2f}" if name in macros else "missing"
                    for _, _, macros, _ in runs]))
    print(line(["all ten"] + [f"{sum(power for _, power in macros.values()) + arguments.macro_mw * len(macros):.2f}"
                              for _, _, macros, _ in runs]))
    print(rule())

    # Units by kind
    print("\nStandard cells by unit and kind, mW\n")
    unit_names = sorted({unit for _, units, _, _ in runs for unit in units})
    header = ["unit"] + [f"{label} {kind}" for label in labels for kind in KINDS[1:]]
    widths = [30] + [max(10, len(cell)) for cell in header[1:]]
    print("  ".join("=" * size for size in widths))
    print("  ".join(f"{cell:<{size}}" if index == 0 else f"{cell:>{size}}"
                    for index, (cell, size) in enumerate(zip(header, widths))))
    print("  ".join("=" * size for size in widths))
    sums = collections.Counter()
    for unit in unit_names:
        cells = [unit]
        for label, units, _, _ in runs:
            for kind in KINDS[1:]:
                value = units[unit][kind] if unit in units else 0.0
                sums[(label, kind)] += value
                cells.append(f"{value:.2f}")
        print("  ".join(f"{cell:<{size}}" if index == 0 else f"{cell:>{size}}"
                        for index, (cell, size) in enumerate(zip(cells, widths))))
    cells = ["all units"] + [f"{sums[(label, kind)]:.2f}" for label in labels for kind in KINDS[1:]]
    print("  ".join(f"{cell:<{size}}" if index == 0 else f"{cell:>{size}}"
                    for index, (cell, size) in enumerate(zip(cells, widths))))
    print("  ".join("=" * size for size in widths))

    # Totals
    print()
    for label, _, macros, total in runs:
        print(f"{label}: {total + arguments.macro_mw * len(macros):.2f} mW in all")


if __name__ == "__main__":
    main()
