#!/usr/bin/env python3
# Layout picture labels
"""Label the layout picture with its memories, datapath regions and data flow.

  python3 scripts/label_picture.py build/flow/final.png build/flow/6_final.def runs/layout_labeled.png

Macro places, region boxes and pin places come from the routed DEF, macro sizes from the
macros' LEFs. The picture is taken to be centred on the die at the resolution that
flow/picture.tcl gives save_image. The labels are drawn with ImageMagick's convert.
"""

import argparse
import os
import re
import subprocess
import sys

MEMORY = re.compile(r"^u_(chan|ckpt|dec|osc)_mem(\d+)[./]u_macro$")
MEMORY_NAMES = {"chan": "channel", "ckpt": "checkpoint", "dec": "decision", "osc": "oscillation counter"}
REGION_NAMES = {"lanes": ("flip lanes", "#40d8ff"), "register_file": ("syndrome register file", "#ffb040"),
                "suspect_scan": ("suspect scan", "#ff60c0")}
OPTIONAL_REGIONS = {"suspect_scan"}
TURNED = ("W", "E", "FW", "FE")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_def(path):
    """Return the units, die box, regions, memories and pin places of a DEF."""
    units = die = None
    regions, memories, pins = {}, [], {}
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if words[0] in ("REGIONS", "COMPONENTS", "PINS"):
            section = words[0]
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif section == "REGIONS" and words[0] == "-":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            regions[words[1]] = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]
        elif section == "COMPONENTS" and words[0] == "-" and MEMORY.match(words[1].replace("\\", "")):
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not place:
                fail(f"memory {words[1]} is not placed on its line of {path}")
            memories.append((words[1].replace("\\", ""), words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
            elif "PLACED" in words and pin:
                place = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line)
                pins[pin] = (int(place.group(1)), int(place.group(2)))
    if units is None or die is None:
        fail(f"no units or die area in {path}")
    return units, die, regions, memories, pins


def macro_size(lef_dir, master):
    """Width and height of a macro from its LEF, in microns."""
    path = os.path.join(lef_dir, f"{master}.lef")
    if not os.path.isfile(path):
        fail(f"no LEF of {master} at {path}; give --lef-dir or FLOW_HOME")
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M)
    if not found:
        fail(f"no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def picture_resolution(path):
    found = re.search(r"save_image\s+-resolution\s+([\d.]+)", open(path).read())
    if not found:
        fail(f"no save_image resolution in {path}")
    return float(found.group(1))


def image_size(path):
    done = subprocess.run(["identify", "-format", "%w %h", path], capture_output=True, text=True)
    if done.returncode:
        fail(f"identify could not read {path}: {done.stderr.strip()}")
    return [int(value) for value in done.stdout.split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--script", default="flow/picture.tcl")
    parser.add_argument("--width", type=int, default=720)
    arguments = parser.parse_args()

    # Read the layout
    units, die, regions, memories, pins = read_def(arguments.def_file)
    resolution = picture_resolution(arguments.script)
    width, height = image_size(arguments.picture)
    scale = 1 / (resolution * units)
    left = (width - (die[2] - die[0]) * scale) / 2
    top = (height - (die[3] - die[1]) * scale) / 2
    if left < 0 or top < 0:
        fail(f"the die at {resolution} um a pixel does not fit the {width} x {height} picture")
    print(f"Picture {width} x {height}, die at ({left:.0f}, {top:.0f}), {scale * units:.2f} pixels a micron")

    # Map the layout to the picture, whose y axis points down
    def point(x, y):
        return left + (x - die[0]) * scale, top + (die[3] - y) * scale

    def centre(x, y):
        px, py = point(x, y)
        return f"{px - width / 2:+.0f}{py - height / 2:+.0f}"

    shapes, texts = [], []

    # Outline and name the regions
    # A region of several boxes is named in its largest one. The suspect scan region is drawn only
    # where a layout has one.
    for name, (label, colour) in REGION_NAMES.items():
        if name not in regions:
            if name in OPTIONAL_REGIONS:
                continue
            fail(f"no region {name} in {arguments.def_file}")
        for x0, y0, x1, y1 in regions[name]:
            (px0, py1), (px1, py0) = point(x0, y0), point(x1, y1)
            shapes += ["-fill", "none", "-stroke", colour, "-strokewidth", "5",
                       "-draw", f"rectangle {px0:.0f},{py0:.0f} {px1:.0f},{py1:.0f}"]
            print(f"Region {name}: ({x0 / units:.2f} {y0 / units:.2f}) ({x1 / units:.2f} {y1 / units:.2f})")
        x0, y0, x1, y1 = max(regions[name], key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        texts += ["-fill", colour, "-undercolor", "#000000c0", "-pointsize", "44",
                  "-annotate", "0x0" + centre((x0 + x1) / 2, (y0 + y1) / 2), f" {label} "]

    # Mark the codeword input on the west edge and the decoded output on the east edge
    for prefix, label, west in (("cw_", "codeword in", True), ("dec_", "decoded out", False)):
        places = [place for name, place in pins.items() if name.startswith(prefix)]
        if not places:
            fail(f"no {prefix}* pins in {arguments.def_file}")
        pin_y = sum(place[1] for place in places) / len(places)
        edge, arrow_y = point(die[0] if west else die[2], pin_y)
        start, tip = (edge - 60, edge + 150) if west else (edge - 150, edge + 60)
        head = f"{tip:.0f},{arrow_y:.0f} {tip - 40:.0f},{arrow_y - 24:.0f} {tip - 40:.0f},{arrow_y + 24:.0f}"
        shapes += ["-stroke", "#ffffff", "-strokewidth", "10",
                   "-draw", f"line {start:.0f},{arrow_y:.0f} {tip - 30:.0f},{arrow_y:.0f}",
                   "-stroke", "none", "-fill", "#ffffff", "-draw", f"polygon {head}"]
        side, offset = ("West", tip + 10) if west else ("East", width - start + 10)
        texts += ["-gravity", side, "-fill", "#ffffff", "-undercolor", "#000000c0", "-pointsize", "40",
                  "-annotate", f"0x0+{offset:.0f}{arrow_y - height / 2:+.0f}", f" {label} ", "-gravity", "Center"]
        print(f"Pins {prefix}*: {len(places)} on the {'west' if west else 'east'} edge, mean y {pin_y / units:.2f}")

    # Name each memory, along its longer side
    texts += ["-undercolor", "none", "-fill", "#102010"]
    if len(memories) != 10:
        fail(f"found {len(memories)} memories in {arguments.def_file}, not 10")
    for instance, master, x, y, orientation in memories:
        kind, index = MEMORY.match(instance).groups()
        size_x, size_y = macro_size(arguments.lef_dir, master)
        if orientation in TURNED:
            size_x, size_y = size_y, size_x
        label = f"{MEMORY_NAMES[kind]}\nmemory {index}"
        upright = size_y > 1.5 * size_x
        texts += ["-pointsize", "34" if upright else "36",
                  "-annotate", ("270x270" if upright else "0x0") + centre(x + size_x * units / 2, y + size_y * units / 2), label]
        print(f"Memory {instance} ({master} {orientation}) at ({x / units:.2f} {y / units:.2f}): {MEMORY_NAMES[kind]} {index}")

    # Draw, scale down and write
    # The shapes are drawn ahead of the labels, because a turned label leaves its turn on later shapes.
    commands = ["convert", arguments.picture, *shapes, "-font", "DejaVu-Sans", "-gravity", "Center", "-stroke", "none", *texts,
                "-resize", f"{arguments.width}x", "-colors", "64",
                "-define", "png:exclude-chunks=date,time",
                "-set", "comment", f"Generated by scripts/label_picture.py from {arguments.picture} and {arguments.def_file}",
                f"PNG8:{arguments.out}"]
    done = subprocess.run(commands, capture_output=True, text=True)
    if done.returncode:
        fail(f"convert failed: {done.stderr.strip()}")
    if done.stderr.strip():
        print(done.stderr.strip())
    print(f"Wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
