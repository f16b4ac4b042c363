#!/usr/bin/env python3
# Pin order along the outline

import argparse
import gzip
import os
import re
import sys

EDGES = ("west", "north", "east", "south")
TOLERANCE = 0.0005
SHOWN = 40

# The DEF's orientation codes as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = "SIGNAL"
        self.net = name
        self.shapes = []
        self.span = None


class Layout:
    def __init__(self, path, kind):
        self.path = path
        self.kind = kind
        self.outline = None
        self.pins = {}
        self.lines = []


def open_text(path, mode="r"):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def file_kind(path):
    stem = path[:-3] if path.endswith(".gz") else path
    extension = os.path.splitext(stem)[1].lower()
    if extension not in (".lef", ".def"):
        raise ReadError(f"{path}: neither a .lef nor a .def file")
    return extension[1:].upper()


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


# LEF abstract

class Tokens:
    def __init__(self, path, lines):
        self.path = path
        self.words = []
        for number, line in enumerate(lines, 1):
            for word in line.split("#", 1)[0].split():
                self.words.append((word, number))
        self.index = 0

    def peek(self):
        if self.index >= len(self.words):
            return None
        return self.words[self.index][0]

    def line(self):
        if self.index < len(self.words):
            return self.words[self.index][1]
        return self.words[-1][1] if self.words else 0

    def take(self):
        if self.index >= len(self.words):
            raise ReadError(f"{self.path}: the file ends inside a statement")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        line = self.words[self.index - 1][1] if self.index else 0
        raise ReadError(f"{self.path}:{line}: {text}")

    def last_on_line(self, index):
        return index + 1 >= len(self.words) or self.words[index + 1][1] != self.words[index][1]

    def first_on_line(self, index):
        return index == 0 or self.words[index - 1][1] != self.words[index][1]

    def skip_block(self, name):
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return


def numbers(words, tokens, count=None):
    try:
        values = [float(word) for word in words]
    except ValueError:
        tokens.fail(f"expected numbers, found {' '.join(words)}")
    if count is not None and len(values) != count:
        tokens.fail(f"expected {count} numbers, found {' '.join(words)}")
    return values


def read_lef(layout):
    tokens = Tokens(layout.path, layout.lines)
    macros = 0
    while tokens.peek() is not None:
        keyword = tokens.take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                       "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN"):
            tokens.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(keyword)
        elif keyword == "MACRO":
            macros += 1
            if macros > 1:
                tokens.fail("a second MACRO, so the outline is ambiguous")
            read_macro(tokens, layout, tokens.take())
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            break
        else:
            tokens.fail(f"unparsed statement {keyword}")
    if macros == 0:
        raise ReadError(f"{layout.path}: no MACRO")


def read_macro(tokens, layout, name):
    origin = (0.0, 0.0)
    size = None
    while True:
        keyword = tokens.take()
        if keyword == "END":
            if tokens.take() != name:
                tokens.fail(f"END of MACRO {name} expected")
            break
        if keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"unparsed SIZE {' '.join(words)}")
            size = numbers([words[0], words[2]], tokens)
        elif keyword == "ORIGIN":
            origin = tuple(numbers(tokens.statement(), tokens, 2))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"):
            tokens.statement()
        elif keyword == "PIN":
            read_lef_pin(tokens, layout)
        elif keyword == "OBS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
        else:
            tokens.fail(f"unparsed statement {keyword} in MACRO {name}")
    if size is None:
        raise ReadError(f"{layout.path}: MACRO {name} has no SIZE")

    # Shift the shapes by the origin so that the outline starts at zero
    layout.outline = (0.0, 0.0, size[0], size[1])
    for pin in layout.pins.values():
        pin.shapes = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                      for layer, x1, y1, x2, y2 in pin.shapes]


def read_lef_pin(tokens, layout):
    line = tokens.line()
    raw = tokens.take()
    pin = Pin(unescape(raw), line)
    if pin.name in layout.pins:
        tokens.fail(f"pin {pin.name} is given twice")
    layout.pins[pin.name] = pin
    first = last = None
    trailing = False
    while True:
        keyword = tokens.take()
        if keyword == "END":
            if tokens.take() != raw:
                tokens.fail(f"END of PIN {raw} expected")
            break
        if keyword != "PORT" and first is not None:
            trailing = True
        if keyword == "USE":
            pin.use = tokens.statement()[0]
        elif keyword == "PORT":
            if not tokens.first_on_line(tokens.index - 1):
                first = False
            elif first is None:
                first = tokens.words[tokens.index - 1][1]
            read_lef_port(tokens, pin)
            last = tokens.words[tokens.index - 1][1] if tokens.last_on_line(tokens.index - 1) else False
        elif keyword in ("DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY", "PROPERTY") or keyword.startswith("ANTENNA"):
            tokens.statement()
        else:
            tokens.fail(f"pin {pin.name}: unparsed statement {keyword}")
    if not pin.shapes:
        raise ReadError(f"{layout.path}:{line}: pin {pin.name} has no shape")
    if first and last and not trailing:
        pin.span = (first, last)


def read_lef_port(tokens, pin):
    layer = None
    while True:
        keyword = tokens.take()
        if keyword == "END":
            return
        words = tokens.statement()
        if words[:1] == ["MASK"]:
            words = words[2:]
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in ("CLASS", "WIDTH"):
            pass
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            if layer is None and keyword != "VIA":
                tokens.fail(f"pin {pin.name}: {keyword} before any LAYER")
            if "ITERATE" in words:
                tokens.fail(f"pin {pin.name}: {keyword} ITERATE is not read")
            if keyword == "VIA":
                x, y = numbers(words[:2], tokens)
                pin.shapes.append((words[2] if len(words) > 2 else "VIA", x, y, x, y))
                continue
            values = numbers(words, tokens, 4 if keyword == "RECT" else None)
            if len(values) < 4 or len(values) % 2:
                tokens.fail(f"pin {pin.name}: unparsed {keyword} {' '.join(words)}")
            xs, ys = values[0::2], values[1::2]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            tokens.fail(f"pin {pin.name}: unparsed statement {keyword} in PORT")


# DEF layout

def read_def(layout):
    units = None
    statement = None
    pins_line = None
    count = None
    words = []
    first_line = None
    for number, line in enumerate(layout.lines, 1):
        parts = line.split()
        if not parts:
            continue
        if pins_line is None:
            if statement is not None or parts[0] in ("UNITS", "DIEAREA"):
                statement = (statement or []) + parts
                if statement[-1] == ";":
                    if statement[0] == "UNITS":
                        if statement[1:3] != ["DISTANCE", "MICRONS"]:
                            raise ReadError(f"{layout.path}:{number}: unparsed UNITS")
                        units = int(statement[3])
                    else:
                        layout.outline = read_die(statement[1:-1], layout.path, number)
                    statement = None
            elif parts[0] == "PINS":
                pins_line = number
                count = int(parts[1])
            continue
        if parts[:2] == ["END", "PINS"] and not words:
            break
        for place, word in enumerate(parts):
            if not words:
                first_line = number
            words.append((word, number))
            if word == ";":
                read_def_pin(words, layout, first_line, place == len(parts) - 1)
                words = []
    else:
        raise ReadError(f"{layout.path}: no complete PINS section")
    if units is None or layout.outline is None:
        raise ReadError(f"{layout.path}: UNITS or DIEAREA missing before PINS")
    if count != len(layout.pins):
        raise ReadError(f"{layout.path}:{pins_line}: PINS {count} declared, {len(layout.pins)} read")

    # Convert database units to microns
    layout.outline = tuple(value / units for value in layout.outline)
    for pin in layout.pins.values():
        pin.shapes = [(layer, x1 / units, y1 / units, x2 / units, y2 / units)
                      for layer, x1, y1, x2, y2 in pin.shapes]


def read_points(words, path, where):
    points = []
    index = 0
    x = y = None
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ReadError(f"{path}:{where}: unparsed point in {' '.join(words)}")
        try:
            x = x if words[index + 1] == "*" else int(words[index + 1])
            y = y if words[index + 2] == "*" else int(words[index + 2])
        except ValueError:
            raise ReadError(f"{path}:{where}: unparsed point in {' '.join(words)}")
        if x is None or y is None:
            raise ReadError(f"{path}:{where}: a first point with *")
        points.append((x, y))
        index += 4
    return points


def read_die(words, path, number):
    points = read_points(words, path, number)
    xs = sorted({x for x, y in points})
    ys = sorted({y for x, y in points})
    if len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4):
        raise ReadError(f"{path}:{number}: DIEAREA is not a rectangle, so its edges are not read")
    return (xs[0], ys[0], xs[1], ys[1])


def read_def_pin(words, layout, first_line, ends_line):
    path = layout.path
    text = [word for word, number in words]
    if text[0] != "-" or len(text) < 3:
        raise ReadError(f"{path}:{first_line}: unparsed pin statement {' '.join(text[:6])}")
    pin = Pin(unescape(text[1]), first_line)
    if pin.name in layout.pins:
        raise ReadError(f"{path}:{first_line}: pin {pin.name} is given twice")
    layout.pins[pin.name] = pin

    # Split the statement at each + into its options
    groups = []
    for index in range(2, len(words) - 1):
        if text[index] == "+":
            groups.append((index, []))
        elif not groups:
            raise ReadError(f"{path}:{first_line}: pin {pin.name}: unparsed word {text[index]}")
        else:
            groups[-1][1].append(text[index])

    ports = []
    geometry = None
    trailing = False
    for index, group in groups:
        keyword, arguments = group[0] if group else "", group[1:]
        if geometry is not None and keyword not in ("PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            trailing = True
        if keyword == "NET":
            pin.net = unescape(arguments[0])
        elif keyword == "USE":
            pin.use = arguments[0]
        elif keyword in ("SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            pass
        elif keyword in ("PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if geometry is None:
                geometry = index
            if keyword == "PORT" or not ports:
                ports.append({"shapes": [], "place": None})
            if keyword == "PORT":
                continue
            if keyword in ("PLACED", "FIXED", "COVER"):
                place = read_points(arguments[:4], path, words[index][1])
                orientation = arguments[4] if len(arguments) == 5 else None
                if orientation not in ORIENTATIONS:
                    raise ReadError(f"{path}:{words[index][1]}: pin {pin.name}: unparsed placement "
                                    f"{' '.join(group)}")
                ports[-1]["place"] = (place[0], orientation)
                continue
            layer, rest = arguments[0], arguments[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            points = read_points(rest, path, words[index][1])
            if keyword == "VIA" and len(points) != 1 or keyword == "LAYER" and len(points) != 2 \
                    or keyword == "POLYGON" and len(points) < 3:
                raise ReadError(f"{path}:{words[index][1]}: pin {pin.name}: unparsed {' '.join(group)}")
            ports[-1]["shapes"].append((layer, points))
        else:
            raise ReadError(f"{path}:{first_line}: pin {pin.name}: unparsed option + {' '.join(group)}")

    # Place each port's shapes
    for port in ports:
        if port["place"] is None:
            raise ReadError(f"{path}:{first_line}: pin {pin.name} has a port that is not placed")
        (x, y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, points in port["shapes"]:
            moved = [turn(px, py) for px, py in points]
            xs = [x + px for px, py in moved]
            ys = [y + py for px, py in moved]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin.shapes:
        raise ReadError(f"{path}:{first_line}: pin {pin.name} has no shape")

    # Keep the line span of the geometry when it stands on lines of its own
    if words[geometry - 1][1] != words[geometry][1] and ends_line and not trailing:
        pin.span = (words[geometry][1], words[-1][1])


# Edges and order

def read_layout(path):
    kind = file_kind(path)
    layout = Layout(path, kind)
    try:
        with open_text(path) as text:
            layout.lines = text.read().splitlines(keepends=True)
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    try:
        (read_lef if kind == "LEF" else read_def)(layout)
    except (ValueError, IndexError) as error:
        raise ReadError(f"{path}: unparsed input ({type(error).__name__}: {error})")
    return layout


def touches(shape, outline):
    layer, x1, y1, x2, y2 = shape
    left, bottom, right, top = outline
    within_x = x2 >= left - TOLERANCE and x1 <= right + TOLERANCE
    within_y = y2 >= bottom - TOLERANCE and y1 <= top + TOLERANCE
    found = set()
    if within_y and x1 <= left + TOLERANCE:
        found.add("west")
    if within_y and x2 >= right - TOLERANCE:
        found.add("east")
    if within_x and y1 <= bottom + TOLERANCE:
        found.add("south")
    if within_x and y2 >= top - TOLERANCE:
        found.add("north")
    return found


def order_edges(layout, supply):
    edges = {edge: [] for edge in EDGES}
    problems = []
    skipped = 0
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.name in supply or pin.net in supply:
            skipped += 1
            continue
        found = {}
        for shape in pin.shapes:
            for edge in touches(shape, layout.outline):
                found.setdefault(edge, []).append(shape)
        if len(found) != 1:
            where = " and ".join(sorted(found)) if found else "no edge"
            problems.append(f"{layout.path}:{pin.line}: pin {pin.name} lies on {where} of the outline")
            continue
        edge, shapes = found.popitem()
        if edge in ("west", "east"):
            position = (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2
        else:
            position = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
        edges[edge].append((position, pin.name))
    if problems:
        raise ReadError("\n".join(problems))
    for edge in EDGES:
        edges[edge].sort()
    return edges, skipped


def report_layout(layout, edges, skipped):
    left, bottom, right, top = layout.outline
    total = sum(len(pins) for pins in edges.values())
    print(f"read {layout.path} ({layout.kind}): outline {right - left:g} x {top - bottom:g} um, "
          f"{total} signal pins, {skipped} supply pins ignored")
    print("  " + ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES))
    for edge in EDGES:
        ties = sum(1 for first, second in zip(edges[edge], edges[edge][1:])
                   if abs(first[0] - second[0]) <= TOLERANCE)
        if ties:
            print(f"  note: {ties} pairs of pins share a position on the {edge} edge and are ordered by name")


def compare(reference_path, layout_path, supply):
    sides = []
    for path in (reference_path, layout_path):
        layout = read_layout(path)
        edges, skipped = order_edges(layout, supply)
        report_layout(layout, edges, skipped)
        sides.append(edges)

    # Locate each pin on both sides
    where = [{}, {}]
    for side, edges in enumerate(sides):
        for edge in EDGES:
            for index, (position, name) in enumerate(edges[edge], 1):
                where[side][name] = (edge, index, len(edges[edge]))

    failures = []
    moved = 0
    for name in sorted(set(where[0]) | set(where[1])):
        before, after = where[0].get(name), where[1].get(name)
        if before is None:
            failures.append(f"pin {name}: not in the reference, position {after[1]} on {after[0]} in the layout")
        elif after is None:
            failures.append(f"pin {name}: position {before[1]} on {before[0]} in the reference, not in the layout")
        elif before[0] != after[0]:
            failures.append(f"pin {name}: position {before[1]} on {before[0]} in the reference, "
                            f"{after[1]} on {after[0]} in the layout")
        else:
            continue
        moved += 1

    # Compare the order of the pins that both sides put on an edge
    for edge in EDGES:
        shared = {name for position, name in sides[0][edge]} & {name for position, name in sides[1][edge]}
        ours = [name for position, name in sides[0][edge] if name in shared]
        theirs = [name for position, name in sides[1][edge] if name in shared]
        for name, other in zip(ours, theirs):
            if name != other:
                failures.append(f"pin {name} on {edge}: position {where[0][name][1]} of {where[0][name][2]} "
                                f"in the reference, {where[1][name][1]} of {where[1][name][2]} in the layout")

    for text in failures[:SHOWN]:
        print(f"FAIL: {text}")
    if len(failures) > SHOWN:
        print(f"FAIL: {len(failures) - SHOWN} further mismatches are counted but not printed")
    if failures:
        extra = f", {moved} on another edge or missing" if moved else ""
        print(f"Pin order: {len(failures)} {'pin' if len(failures) == 1 else 'pins'} out of order{extra}")
        return 1
    edges = sum(1 for edge in EDGES if sides[0][edge])
    print(f"Pin order: {len(where[0])} pins on {edges} edges in the same order")
    return 0


# Swapped copy for the fault case

def swap(layout_path, output_path, names_path, supply):
    layout = read_layout(layout_path)
    edges, skipped = order_edges(layout, supply)
    report_layout(layout, edges, skipped)
    edge = max(EDGES, key=lambda edge: len(edges[edge]))
    if len(edges[edge]) < 2:
        raise ReadError(f"{layout_path}: no edge holds two pins")
    index = len(edges[edge]) // 2 - 1
    first, second = (layout.pins[name] for position, name in edges[edge][index:index + 2])
    if first.span is None or second.span is None:
        raise ReadError(f"{layout_path}: the shapes of {first.name} or {second.name} share lines with other "
                        "statements and are not swapped")

    # Exchange the two line spans, the earlier one first
    spans = sorted([(first.span, second.span), (second.span, first.span)])
    lines = layout.lines
    result = []
    cursor = 0
    for (start, end), (other_start, other_end) in spans:
        result.extend(lines[cursor:start - 1])
        result.extend(lines[other_start - 1:other_end])
        cursor = end
    result.extend(lines[cursor:])

    os.makedirs(os.path.dirname(output_path) or ".", exist_ok=True)
    with open_text(output_path, "w") as text:
        text.writelines(result)
    with open(names_path, "w") as text:
        text.write(f"{first.name}\n{second.name}\n")
    print(f"wrote {output_path} with {first.name} and {second.name} swapped, "
          f"positions {index + 1} and {index + 2} of {len(edges[edge])} on the {edge} edge")
    return 0


# Copy with one pin moved a track along its edge, for the fault case of a frozen pin check

def move(layout_path, output_path, supply):
    layout = read_layout(layout_path)
    edges, skipped = order_edges(layout, supply)
    edge = max(EDGES, key=lambda edge: len(edges[edge]))
    pin = layout.pins[edges[edge][len(edges[edge]) // 2][1]]
    if pin.span is None:
        raise ReadError(f"{layout_path}: the shapes of {pin.name} share lines with other statements")
    layer = pin.shapes[0][0]
    along = "Y" if edge in ("west", "east") else "X"
    steps = [int(line.split()[6]) for line in layout.lines
             if line.startswith(f"TRACKS {along} ") and line.split()[8] == layer]
    if not steps:
        raise ReadError(f"{layout_path}: no {along} tracks on {layer}")
    lines = list(layout.lines)
    for number in range(pin.span[0] - 1, pin.span[1]):
        found = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", lines[number])
        if found:
            x, y = int(found.group(1)), int(found.group(2))
            x, y = (x, y + steps[0]) if along == "Y" else (x + steps[0], y)
            lines[number] = lines[number][:found.start()] + f"PLACED ( {x} {y} )" + lines[number][found.end():]
            break
    else:
        raise ReadError(f"{layout_path}: {pin.name} has no PLACED point")
    with open_text(output_path, "w") as text:
        text.writelines(lines)
    print(f"wrote {output_path} with {pin.name} moved one {layer} track ({steps[0]} units) along the {edge} edge")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the order of the signal pins along each edge of two layouts.")
    parser.add_argument("--supply", default="", help="supply nets to ignore, separated by spaces or commas")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="compare a layout with a reference")
    check.add_argument("reference", help="LEF abstract or DEF of the reference")
    check.add_argument("layout", help="LEF abstract or DEF to check")
    fault = commands.add_parser("swap", help="write a copy with two neighbouring pins of one edge swapped")
    fault.add_argument("layout", help="LEF abstract or DEF to copy")
    fault.add_argument("output", help="copy to write")
    fault.add_argument("--names", required=True, help="file that receives the two swapped pin names")
    shift = commands.add_parser("move", help="write a copy with one pin moved a track along its edge")
    shift.add_argument("layout", help="DEF to copy")
    shift.add_argument("output", help="copy to write")
    options = parser.parse_args()
    supply = set(options.supply.replace(",", " ").split())

    try:
        if options.command == "compare":
            return compare(options.reference, options.layout, supply)
        if options.command == "move":
            return move(options.layout, options.output, supply)
        return swap(options.layout, options.output, options.names, supply)
    except ReadError as error:
        for line in str(error).splitlines():
            print(f"FAIL: {line}")
    # Report a crash as an unread input too, since exit status 1 means a mismatch
    except Exception as error:
        print(f"FAIL: the check stopped ({type(error).__name__}: {error})")
    print("Pin order: not checked")
    return 2


if __name__ == "__main__":
    sys.exit(main())
