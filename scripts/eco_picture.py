#!/usr/bin/env python3
# Picture of the ECO's area
"""Mark the cells that the ECO added and the places of those it removed, and crop to them.

  python3 scripts/eco_picture.py build/eco/flow/final.png build/flow/6_final.def \
      build/eco/flow/6_final.def runs/04_eco_area.png

The picture is taken to be centred on the die at the resolution that flow/picture.tcl gives
save_image, as scripts/label_picture.py takes it. Added cells are filled red, removed cells are
outlined in cyan. The marks are drawn with ImageMagick's convert.
"""

import argparse
import re
import subprocess
import sys

PHYSICAL = ("FILLER", "TAPCELL")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^    - (\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)", section, re.M):
        if not master.startswith(PHYSICAL):
            cells[name] = (master, int(x), int(y))
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("out")
    parser.add_argument("--script", default="flow/picture.tcl")
    parser.add_argument("--margin", type=float, default=4.0, help="microns around the changed cells")
    parser.add_argument("--width", type=int, default=480)
    arguments = parser.parse_args()

    found = re.search(r"save_image\s+-resolution\s+([\d.]+)", open(arguments.script).read())
    if not found:
        fail(f"no save_image resolution in {arguments.script}")
    resolution = float(found.group(1))
    units, die, start = read_def(arguments.start)
    _, _, final = read_def(arguments.final)
    added = [final[name] for name in final if name not in start]
    removed = [start[name] for name in start if name not in final]
    if not added:
        fail("the ECO added no cell")
    done = subprocess.run(["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True)
    if done.returncode:
        fail(f"identify could not read {arguments.picture}")
    width, height = (int(value) for value in done.stdout.split())
    scale = 1 / (resolution * units)
    left = (width - (die[2] - die[0]) * scale) / 2
    top = (height - (die[3] - die[1]) * scale) / 2

    def point(x, y):
        return left + (x - die[0]) * scale, top + (die[3] - y) * scale

    # Mark the cells, about a cell's size each
    cell = 0.27 * units * scale
    shapes = ["-fill", "#ff3030", "-stroke", "none"]
    for _, x, y in added:
        px, py = point(x, y)
        shapes += ["-draw", f"rectangle {px:.0f},{py - cell:.0f} {px + cell:.0f},{py:.0f}"]
    shapes += ["-fill", "none", "-stroke", "#30e0ff", "-strokewidth", "2"]
    for _, x, y in removed:
        px, py = point(x, y)
        shapes += ["-draw", f"rectangle {px:.0f},{py - cell:.0f} {px + cell:.0f},{py:.0f}"]

    # Crop to the changed cells, with a margin
    xs = [x for _, x, _ in added + removed]
    ys = [y for _, _, y in added + removed]
    margin = arguments.margin * units
    x0, y0 = point(max(die[0], min(xs) - margin), min(die[3], max(ys) + margin))
    x1, y1 = point(min(die[2], max(xs) + margin), max(die[1], min(ys) - margin))
    crop = f"{x1 - x0:.0f}x{y1 - y0:.0f}+{x0:.0f}+{y0:.0f}"
    print(f"Added {len(added)} cells, removed {len(removed)}; crop {crop} of {width} x {height}")
    command = ["convert", arguments.picture, *shapes, "-crop", crop, "+repage",
               "-resize", f"{arguments.width}x", "-colors", "64", f"PNG8:{arguments.out}"]
    if subprocess.run(command).returncode:
        fail("convert failed")
    print(f"Wrote {arguments.out}")


if __name__ == "__main__":
    main()
