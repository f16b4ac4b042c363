#!/usr/bin/env python3
# Abstract against the routed layout

import argparse
import re
import sys

import numpy


class Problems:
    def __init__(self):
        self.count = 0

    def fail(self, text):
        self.count += 1
        if self.count <= 40:
            print(f"FAIL: {text}")
        elif self.count == 41:
            print("FAIL: further problems are counted but not printed")


def read_lef(path, problems):
    lef = {"pins": {}, "obstructions": {}, "size": None, "origin": (0.0, 0.0), "units": None, "name": None}
    context = []
    pin = port_layer = obstruction_layer = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            where = context[-1] if context else "file"
            if keyword == "END":
                if not context:
                    if words[1:] == ["LIBRARY"]:
                        continue
                    problems.fail(f"{path}:{number}: END outside any section")
                    continue
                context.pop()
                if where == "PIN":
                    pin = None
                continue
            if where == "file":
                if keyword == "MACRO":
                    if lef["name"] is not None:
                        problems.fail(f"{path}:{number}: a second MACRO {words[1]}")
                    lef["name"] = words[1]
                    context.append("MACRO")
                elif keyword == "UNITS":
                    context.append("UNITS")
                elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    pass
                else:
                    problems.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            elif where == "UNITS":
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = int(words[2])
                else:
                    problems.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            elif where == "MACRO":
                if keyword == "SIZE":
                    lef["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    lef["origin"] = (float(words[1]), float(words[2]))
                elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                    lef.setdefault(keyword.lower(), words[1:-1])
                elif keyword == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    lef["pins"][words[1]] = pin
                    context.append("PIN")
                elif keyword == "OBS":
                    obstruction_layer = None
                    context.append("OBS")
                else:
                    problems.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            elif where == "PIN":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    port_layer = None
                    context.append("PORT")
                elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                    pass
                else:
                    problems.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            elif where in ("PORT", "OBS"):
                if keyword == "LAYER":
                    if where == "PORT":
                        port_layer = words[1]
                    else:
                        obstruction_layer = words[1]
                elif keyword == "RECT" and len(words) == 6 and words[5] == ";":
                    rect = tuple(float(value) for value in words[1:5])
                    if where == "PORT":
                        pin["shapes"].append((port_layer, rect))
                    else:
                        lef["obstructions"].setdefault(obstruction_layer, []).append(rect)
                else:
                    problems.fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if context:
        problems.fail(f"{path}: the file ends inside {' '.join(context)}")
    for key in ("name", "size", "units"):
        if lef[key] is None:
            problems.fail(f"{path}: no {key} of the macro")
    return lef


# The DEF's orientation codes as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, problems):
    design = {"pins": {}, "die": None, "units": None, "name": None}
    statement = []
    in_pins = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        problems.fail(f"{path}:{number}: the die is not a rectangle")
                    else:
                        (x1, y1), (x2, y2) = points
                        design["die"] = (int(x1), int(y1), int(x2), int(y2))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:] == ["PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                read_def_pin(statement, design, problems, f"{path}:{number}")
                statement = []
        else:
            problems.fail(f"{path}: no complete PINS section")
    for key in ("name", "die", "units"):
        if design[key] is None:
            problems.fail(f"{path}: no {key} of the design")
    return design


def read_def_pin(words, design, problems, where):
    if words[0] != "-":
        problems.fail(f"{where}: unparsed pin statement: {' '.join(words[:6])}")
        return
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    design["pins"][name] = pin
    ports = []
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            problems.fail(f"{where}: pin {name}: unparsed word {words[index]}")
            return
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            ports.append({"layers": [], "place": None})
            index += 2
        elif keyword == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = words[index + 2]
            match = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)$",
                             " ".join(words[index + 3:index + 11]))
            if not match:
                problems.fail(f"{where}: pin {name}: unparsed LAYER {' '.join(words[index + 2:index + 11])}")
                return
            ports[-1]["layers"].append((layer, tuple(int(value) for value in match.groups())))
            index += 11
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"layers": [], "place": None})
            x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            if orientation not in ORIENTATIONS:
                problems.fail(f"{where}: pin {name}: unknown orientation {orientation}")
                return
            ports[-1]["place"] = (x, y, orientation)
            index += 7
        else:
            problems.fail(f"{where}: pin {name}: unparsed keyword {keyword}")
            return
    for port in ports:
        if port["place"] is None:
            problems.fail(f"{where}: pin {name} has a port without a placement")
            continue
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["layers"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))


def compare_pins(lef, design, tolerance, problems):
    units = design["units"]
    die_x, die_y = design["die"][:2]
    lef_names, def_names = set(lef["pins"]), set(design["pins"])
    for name in sorted(def_names - lef_names):
        problems.fail(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(lef_names - def_names):
        problems.fail(f"pin {name} of the LEF is not in the DEF")
    before = problems.count
    shapes = 0
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = lef["pins"][name], design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.fail(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            problems.fail(f"pin {name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        lef_layers = sorted({layer for layer, rect in lef_pin["shapes"]})
        def_layers = sorted({layer for layer, rect in def_pin["shapes"]})
        if lef_layers != def_layers:
            problems.fail(f"pin {name}: layers {','.join(lef_layers)} in the LEF, {','.join(def_layers)} in the DEF")
            continue
        # Pair each DEF shape with an unused LEF shape on its layer, in microns from the die's corner
        unused = [(layer, rect) for layer, rect in lef_pin["shapes"]]
        for layer, rect in def_pin["shapes"]:
            position = ((rect[0] - die_x) / units, (rect[1] - die_y) / units,
                        (rect[2] - die_x) / units, (rect[3] - die_y) / units)
            match = None
            for index, (lef_layer, lef_rect) in enumerate(unused):
                if lef_layer == layer and max(abs(a - b) for a, b in zip(lef_rect, position)) <= tolerance:
                    match = index
                    break
            if match is None:
                problems.fail(f"pin {name}: no LEF shape on {layer} at {format_rect(position)} within {tolerance} um")
            else:
                unused.pop(match)
                shapes += 1
        for layer, rect in unused:
            problems.fail(f"pin {name}: the LEF shape on {layer} at {format_rect(rect)} is not in the DEF")
    if problems.count == before and lef_names == def_names:
        print(f"pass: {len(def_names)} pins agree in name, direction, use and layer, "
              f"and {shapes} shapes in position within {tolerance} um")


def format_rect(rect):
    return "(" + " ".join(f"{value:g}" for value in rect) + ")"


def to_units(rect, units):
    return tuple(int(round(value * units)) for value in rect)


def check_obstructions(lef, design, layers, clearance, problems):
    units = design["units"]
    width = int(round(lef["size"][0] * units))
    height = int(round(lef["size"][1] * units))
    die = design["die"]
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        problems.fail(f"the LEF's size {lef['size'][0]:g} x {lef['size'][1]:g} um differs from the DEF's die area")
        return
    if lef["origin"] != (0.0, 0.0):
        problems.fail(f"the LEF's origin is {lef['origin']}, not the die's corner")
    print(f"pass: the LEF's size {lef['size'][0]:g} x {lef['size'][1]:g} um equals the DEF's die area")
    grow = int(round(clearance * units))
    for layer in layers:
        blocked = [to_units(rect, units) for rect in lef["obstructions"].get(layer, [])]
        pin_areas = [to_units(rect, units) for pin in lef["pins"].values()
                     for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        outside = [rect for rect in blocked + pin_areas
                   if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
        if outside:
            problems.fail(f"{layer}: {len(outside)} shapes reach outside the outline, the first at "
                          f"{format_rect([value / units for value in outside[0]])}")
        pin_areas = [(x1 - grow, y1 - grow, x2 + grow, y2 + grow) for x1, y1, x2, y2 in pin_areas]
        # Mark the grid cells between all edges that the obstructions and the pins' areas cover
        xs = numpy.unique([0, width] + [rect[i] for rect in blocked + pin_areas for i in (0, 2)])
        ys = numpy.unique([0, height] + [rect[i] for rect in blocked + pin_areas for i in (1, 3)])
        xs = xs[(xs >= 0) & (xs <= width)]
        ys = ys[(ys >= 0) & (ys <= height)]
        covered = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
        for x1, y1, x2, y2 in blocked + pin_areas:
            i1, i2 = numpy.searchsorted(xs, [max(x1, 0), min(x2, width)])
            j1, j2 = numpy.searchsorted(ys, [max(y1, 0), min(y2, height)])
            covered[i1:i2, j1:j2] = True
        open_cells = numpy.argwhere(~covered)
        if len(open_cells):
            areas = numpy.diff(xs)[open_cells[:, 0]] * numpy.diff(ys)[open_cells[:, 1]]
            i, j = open_cells[numpy.argmax(areas)]
            problems.fail(f"{layer}: {areas.sum() / units ** 2:.3f} um2 of the outline is neither obstructed nor "
                          f"within {clearance} um of a pin, the largest piece at "
                          f"({xs[i] / units:g} {ys[j] / units:g} {xs[i + 1] / units:g} {ys[j + 1] / units:g})")
        else:
            print(f"pass: {layer} is obstructed over the whole outline, but for {clearance} um around its pins "
                  f"({len(blocked)} obstructions, {len(pin_areas)} pin shapes)")


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its routed DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7", help="layers the abstract must obstruct")
    parser.add_argument("--tolerance", type=float, default=0.001, help="pin position tolerance in um")
    parser.add_argument("--clearance", type=float, default=0.1, help="free space allowed around a pin in um")
    arguments = parser.parse_args()
    problems = Problems()

    print(f"Reading {arguments.lef}")
    lef = read_lef(arguments.lef, problems)
    print(f"Reading the pins of {arguments.def_file}")
    design = read_def(arguments.def_file, problems)
    if problems.count:
        print(f"LEF check FAILED: {problems.count} problems in reading the files")
        return 1
    print(f"Macro {lef['name']}: {len(lef['pins'])} pins in the LEF, {len(design['pins'])} in the DEF")
    if lef["name"] != design["name"]:
        problems.fail(f"the LEF's macro {lef['name']} is not the DEF's design {design['name']}")
    if lef.get("class", [""])[0] != "BLOCK":
        problems.fail(f"the LEF's macro class is {' '.join(lef.get('class', ['missing']))}, not BLOCK")

    compare_pins(lef, design, arguments.tolerance, problems)
    check_obstructions(lef, design, arguments.layers.split(","), arguments.clearance, problems)

    if problems.count:
        print(f"LEF check FAILED: {problems.count} problems")
        return 1
    print("LEF check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
