#!/usr/bin/env python3
# Masks changed between two layouts
"""List the metal and via masks whose merged shapes differ between two GDS files of one design.

  python3 scripts/mask_diff.py FROZEN.gds CHANGED.gds --layers asap7.lyp --held M5,V5

Each metal layer (M1 and up) and via layer (V1 and up) of either file is merged over the whole
hierarchy and the two are compared by XOR, so a shape that only overlaps another of its layer,
such as a via's landing inside a cell pin, changes nothing. Layer names come from the layer
properties file. It exits with status 1 where a layer named by --held differs; on releases 2.0
and 2.1 with --held M2,M5 it gives "FAIL: M2 differs" and exit status 1.

The polygon counts are taken from each file's merged layer before the XOR. The hierarchical XOR
cuts the first file's merged polygons where it builds cell variants, so a count taken after it
can differ for equal geometry (M1 of release 2.0 read 524,574 pieces after the XOR, 370,048
before). Layers named by --flat are also merged flat, and the shapes of the first file that the
second lacks are counted. It exits with status 1 where one is missing; with release 2.1's GDS
less one NAND2x1 instance as the second file, --flat M1 gives "FAIL: M1 of the first file has
shapes that the second lacks" (5 shapes) and exit status 1.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Return (layer, datatype): name from a KLayout layer properties file."""
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+) drawing</name>\s*<source>(\d+)/(\d+)@1</source>", text):
        names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file")
    parser.add_argument("--held", default="", help="layers that must not change, with commas between them")
    parser.add_argument("--flat", default="", help="layers also compared flat, with commas between them")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    if not names:
        print(f"FAIL: no drawing layers read from {arguments.layers}")
        return 1
    layouts = []
    for path in (arguments.frozen, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    store = db.DeepShapeStore()

    # Compare each drawing layer
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = []
    flat_layers = [name for name in arguments.flat.split(",") if name]
    missing = []
    print(f"{'layer':8s} {'frozen':>10s} {'changed':>10s} {'xor':>8s} {'area um2':>10s}")
    for key in sorted(keys):
        if key not in names or not re.fullmatch(r"[MV][1-9]", names[key]):
            continue
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store).merged())
        counts = [region.count() for region in regions]
        difference = (regions[0] ^ regions[1]).merged()
        count = difference.count()
        area = difference.area() * layouts[0].dbu ** 2
        print(f"{names[key]:8s} {counts[0]:10d} {counts[1]:10d} {count:8d} {area:10.4f}")
        if count:
            changed.append(names[key])

        # Merge the layer flat and count the first file's shapes that the second lacks
        if names[key] in flat_layers:
            flat = []
            for layout in layouts:
                index = layout.find_layer(key[0], key[1])
                region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
                region.merge()
                flat.append(region)
            lost = (flat[0] - flat[1]).merged()
            print(f"{names[key]:8s} flat: {flat[0].count()} and {flat[1].count()} merged polygons, "
                  f"{flat[0].area() * layouts[0].dbu ** 2:.4f} and {flat[1].area() * layouts[1].dbu ** 2:.4f} um2, "
                  f"xor {(flat[0] ^ flat[1]).merged().count()}, {lost.count()} shapes of the first missing from the second")
            flat_layers.remove(names[key])
            if lost.count():
                missing.append(names[key])
    print(f"mask_diff: changed layers: {', '.join(changed) if changed else 'none'}")

    failures = [name for name in arguments.held.split(",") if name and name in changed]
    for name in failures:
        print(f"FAIL: {name} differs")
    for name in flat_layers:
        print(f"FAIL: {name} is in neither file, so it was not compared flat")
    for name in missing:
        print(f"FAIL: {name} of the first file has shapes that the second lacks")
    return 1 if failures or flat_layers or missing else 0


if __name__ == "__main__":
    sys.exit(main())
