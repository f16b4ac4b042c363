#!/usr/bin/env python3
# Pin map of the block

import argparse
import difflib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

DEF_PATH = "build/flow/6_final.def"
SDC_PATH = "constraints/func.sdc"
OUT_PATH = "doc/pin_map.rst"
EDGE_ORDER = ["west", "east", "north", "south"]
GRID_COLUMNS = 8

# Stand-ins for the SDC commands, so that tclsh can evaluate the constraints with their variables
# and loops. Commands that are not listed stop the run, so a new kind of constraint is never
# passed over in silence.
SDC_STUBS = r"""
rename unknown tcl_unknown
proc unknown {args} {
    # Give back a bus index in bare brackets, as SDC readers do, and stop at any other command.
    if {[llength $args] == 1 && [regexp {^(\d+|\*|\d+:\d+)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    error "unknown SDC command: $args"
}
rename source tcl_source
proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} { error "unexpected source of $path" }
}
proc get_ports {patterns} { lmap pattern $patterns { string cat port: $pattern } }
proc get_clocks {patterns} { lmap pattern $patterns { string cat clock: $pattern } }
proc get_lib_cells {patterns} { return {} }
proc all_inputs {} { return {} }
proc all_outputs {} { return {} }
proc at_mean_arrival {clock} { list -clock $clock }
proc port_records {kind args} {
    set clock ""
    set objects [lindex $args end]
    for {set index 0} {$index < [llength $args] - 1} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-clock"} {
            incr index
            set clock [lindex $args $index]
        } elseif {$word eq "-reference_pin"} {
            incr index
        }
    }
    foreach object $objects {
        if {[string match port:* $object]} {
            puts "$kind\t$clock\t[string range $object 5 end]"
        }
    }
}
proc create_clock {args} {
    set name ""
    for {set index 0} {$index < [llength $args] - 1} {incr index} {
        if {[lindex $args $index] eq "-name"} { set name [lindex $args [incr index]] }
    }
    port_records clock -clock $name [lindex $args end]
}
proc set_input_delay {args} { port_records input {*}$args }
proc set_output_delay {args} { port_records output {*}$args }
proc set_case_analysis {value objects} { port_records case -clock $value $objects }
foreach command {set_clock_uncertainty set_driving_cell set_load set_timing_derate set_max_delay
                 set_false_path} {
    proc $command {args} {}
}
tcl_source [lindex $argv 0]
"""


def log(message):
    print(message, flush=True)


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def microns(value, units):
    return value / units


def format_um(value):
    return f"{value:.3f}"


# Read the DEF
def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    text = Path(path).read_text()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    pins_match = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units_match or not die_match or not pins_match:
        fail(f"{path} has no UNITS, DIEAREA or PINS section that this script reads")
    units = int(units_match.group(1))
    design_match = re.search(r"^DESIGN (\S+)\s*;", text, re.M)
    die = [int(value) for value in die_match.groups()]

    pins = []
    for statement in pins_match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed statement in PINS: {' '.join(words[:8])}")
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                rect = [int(value) for value in (words[index + 3], words[index + 4], words[index + 7],
                                                 words[index + 8])]
                pin["shapes"].append((layer, rect))
                index += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            else:
                index += 1
        if pin["place"] is None or not pin["shapes"] or pin["direction"] is None:
            fail(f"pin {pin['name']} has no placement, shape or direction in {path}")
        px, py, orientation = pin["place"]
        placed = []
        for layer, (xl, yl, xh, yh) in pin["shapes"]:
            corners = [transform(x, y, orientation) for x, y in ((xl, yl), (xh, yh))]
            xs = sorted(px + x for x, _ in corners)
            ys = sorted(py + y for _, y in corners)
            placed.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        pin["shapes"] = placed
        pins.append(pin)
    if len(pins) != int(pins_match.group(1)):
        fail(f"{path} declares {pins_match.group(1)} pins and lists {len(pins)}")
    return {"design": design_match.group(1) if design_match else "?", "units": units, "die": die,
            "pins": pins}


# Read the clock of each port from the SDC
def read_sdc(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SDC_STUBS, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"tclsh could not evaluate {path}: {result.stderr.strip()}")
    records = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("clock", "input", "output", "case") or not fields[2]:
            fail(f"unparsed record from {path}: {line}")
        records.append(tuple(fields))
    return records


def port_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + r"\Z")


def port_timing(name, records):
    clocks = []
    case = None
    source = None
    for kind, clock, pattern in records:
        if not port_regex(pattern).match(name):
            continue
        if kind == "clock":
            source = clock
        elif kind == "case":
            case = clock
        elif clock and clock not in clocks:
            clocks.append(clock)
    if source:
        return f"source of {source}"
    if clocks:
        return ", ".join(clocks)
    if case is not None:
        return f"static, held at {case}"
    return None


# Describe each pin
def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def describe(pin, layout):
    units = layout["units"]
    die_xl, die_yl, die_xh, die_yh = layout["die"]
    if len(pin["shapes"]) != 1:
        fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, and the map gives one position a pin")
    layer, (xl, yl, xh, yh) = pin["shapes"][0]
    edges = [edge for edge, touches in (("west", xl == die_xl), ("east", xh == die_xh),
                                        ("south", yl == die_yl), ("north", yh == die_yh)) if touches]
    if len(edges) != 1:
        fail(f"pin {pin['name']} touches {len(edges)} edges of the die")
    return {"edge": edges[0], "layer": layer, "x": microns((xl + xh) / 2, units),
            "y": microns((yl + yh) / 2, units)}


def along(place):
    return place["y"] if place["edge"] in ("west", "east") else place["x"]


def across_name(edge):
    return "x" if edge in ("west", "east") else "y"


def along_name(edge):
    return "y" if edge in ("west", "east") else "x"


def supply_row(pin, units):
    layers = sorted({layer for layer, _ in pin["shapes"]})
    centres = sorted((rect[0] + rect[2]) / 2 for _, rect in pin["shapes"])
    widths = sorted({rect[2] - rect[0] for _, rect in pin["shapes"]})
    bottoms = sorted({rect[1] for _, rect in pin["shapes"]})
    tops = sorted({rect[3] for _, rect in pin["shapes"]})
    steps = sorted({b - a for a, b in zip(centres, centres[1:])})
    if len(widths) != 1 or len(bottoms) != 1 or len(tops) != 1 or len(steps) > 1:
        fail(f"supply pin {pin['name']} is not a row of equal straps")
    pitch = f" every {format_um(microns(steps[0], units))}" if steps else ""
    position = (f"{format_um(microns(centres[0], units))} to {format_um(microns(centres[-1], units))}{pitch}, "
                f"{format_um(microns(bottoms[0], units))} to {format_um(microns(tops[0], units))} "
                f"({len(centres)} straps {format_um(microns(widths[0], units))} wide)")
    return [pin["name"], pin["direction"].lower(), "over the block", ", ".join(layers), position, "supply"]


def build_map(layout, records, def_path, sdc_path, command):
    units = layout["units"]
    groups = {}
    supply_rows = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supply_rows.append(supply_row(pin, units))
            continue
        timing = port_timing(pin["name"], records)
        if timing is None:
            fail(f"port {pin['name']} has no clock, delay or constant in {sdc_path}")
        base, bit = split_bus(pin["name"])
        groups.setdefault(base, []).append((bit, pin, describe(pin, layout), timing))

    rows = []
    grids = []
    for base, members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        first_bit, first_pin, first_place, first_timing = members[0]
        if first_bit is None:
            if len(members) != 1:
                fail(f"port {base} is listed {len(members)} times")
            rows.append((first_place["edge"], along(first_place),
                         [base, first_pin["direction"].lower(), first_place["edge"], first_place["layer"],
                          f"{format_um(first_place['x'])}, {format_um(first_place['y'])}", first_timing]))
            continue
        bits = [member[0] for member in members]
        if bits != list(range(len(bits))):
            fail(f"bus {base} has bits {bits[0]} to {bits[-1]} with gaps")
        for key in ("edge", "layer"):
            values = {member[2][key] for member in members}
            if len(values) != 1:
                fail(f"bus {base} lies on more than one {key}: {', '.join(sorted(values))}")
        if len({member[1]["direction"] for member in members}) != 1:
            fail(f"bus {base} mixes directions")
        timings = sorted({member[3] for member in members})
        edge = first_place["edge"]
        across = {format_um(member[2][across_name(edge)]) for member in members}
        if len(across) != 1:
            fail(f"bus {base} is not in line along the {edge} edge")
        positions = [along(member[2]) for member in members]
        steps = {round(b - a, 6) for a, b in zip(positions, positions[1:])}
        name = f"{base}[{len(bits) - 1}:0]"
        fixed = across.pop()
        if len(steps) == 1:
            span = f"{format_um(positions[0])} to {format_um(positions[-1])}"
            note = f" (bit 0 first, step {format_um(abs(steps.pop()))})"
        else:
            span = f"{format_um(min(positions))} to {format_um(max(positions))}"
            note = " (by bit below)"
            grids.append((base, edge, first_place["layer"], fixed, positions))
        position = (f"{fixed}, {span}" if edge in ("west", "east") else f"{span}, {fixed}") + note
        rows.append((edge, min(positions),
                     [name, first_pin["direction"].lower(), edge, first_place["layer"], position,
                      "; ".join(f"{timing} ({describe_bits(members, timing)})" for timing in timings)
                      if len(timings) > 1 else timings[0]]))

    rows.sort(key=lambda row: (EDGE_ORDER.index(row[0]), row[1]))
    return render([row[2] for row in rows] + sorted(supply_rows), grids, layout, def_path, sdc_path, command)


def describe_bits(members, timing):
    bits = [member[0] for member in members if member[3] == timing]
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    words = ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in runs)
    return f"bit {words}" if len(bits) == 1 else f"bits {words}"


# Write the RST
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if cell != "" else
                         f"   {'*' if index == 0 else ' '} -")
    return lines


def render(rows, grids, layout, def_path, sdc_path, command):
    die_xl, die_yl, die_xh, die_yh = layout["die"]
    units = layout["units"]
    lines = [
        f".. Generated by scripts/pin_map.py from {def_path} and {sdc_path}, do not edit by hand.",
        f".. Command: {command}",
        "",
        textwrap.fill(f"Positions are the centres of the pin shapes of {layout['design']} in um, with the origin at "
                      f"the south-west corner of the die ({format_um(microns(die_xh - die_xl, units))} x "
                      f"{format_um(microns(die_yh - die_yl, units))} um) in orientation N. The clock column gives "
                      f"the clock on which the constraints time each port.", 78),
        "",
    ]
    lines += list_table(["Port", "Direction", "Edge", "Layer", "Position x, y (um)", "Clock"], rows,
                        widths=[14, 8, 7, 6, 45, 20])
    for base, edge, layer, fixed, positions in grids:
        lines += ["", f".. rubric:: {base}", "",
                  textwrap.fill(f"{base} is on the {edge} edge on {layer} at {across_name(edge)} = {fixed} um. "
                                f"The table gives the {along_name(edge)} of each bit in um.", 78), ""]
        header = ["Bits"] + [f"+{column}" for column in range(GRID_COLUMNS)]
        grid_rows = []
        for start in range(0, len(positions), GRID_COLUMNS):
            chunk = positions[start:start + GRID_COLUMNS]
            label = f"{start} to {start + len(chunk) - 1}" if len(chunk) > 1 else f"{start}"
            grid_rows.append([label] + [format_um(value) for value in chunk] + [""] * (GRID_COLUMNS - len(chunk)))
        lines += list_table(header, grid_rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin map of the routed block.")
    parser.add_argument("--def", dest="def_path", default=DEF_PATH, help=f"routed DEF (default {DEF_PATH})")
    parser.add_argument("--sdc", default=SDC_PATH, help=f"constraints that give each port's clock (default {SDC_PATH})")
    parser.add_argument("--out", default=OUT_PATH, help=f"pin map to write or check (default {OUT_PATH})")
    parser.add_argument("--check", action="store_true", help="compare the pin map with the DEF instead of writing it")
    arguments = parser.parse_args()

    command = "python3 scripts/pin_map.py"
    if arguments.def_path != DEF_PATH:
        command += f" --def {arguments.def_path}"
    if arguments.sdc != SDC_PATH:
        command += f" --sdc {arguments.sdc}"
    if arguments.out != OUT_PATH:
        command += f" --out {arguments.out}"

    layout = read_def(arguments.def_path)
    log(f"Read {len(layout['pins'])} pins of {layout['design']} from {arguments.def_path}")
    records = read_sdc(arguments.sdc)
    log(f"Read {len(records)} port constraints from {arguments.sdc}")
    text = build_map(layout, records, arguments.def_path, arguments.sdc, command)

    # Compare the committed map with a fresh one
    # The check was seen to fail on a copy of build/flow/6_final.def with cw_data[5] moved up by
    # 0.144 um ("FAIL: doc/pin_map.rst differs from the pin map that /tmp/pin_map_bad/6_final.def and
    # constraints/func.sdc give", with bit 5's row of the cw_data table in the diff), and on a copy of
    # constraints/func.sdc that times reg_ack on core_clk (the same failure, at the reg_ack row).
    out = Path(arguments.out)
    if arguments.check:
        if not out.exists():
            fail(f"{out} does not exist")
        # Compare below the two header lines, which name the inputs and the command.
        committed = out.read_text().splitlines()
        fresh = text.splitlines()
        if committed[2:] != fresh[2:]:
            diff = list(difflib.unified_diff(committed[2:], fresh[2:], str(out), "fresh pin map", lineterm="", n=1))
            print("\n".join(diff[:40]), file=sys.stderr)
            fail(f"{out} differs from the pin map that {arguments.def_path} and {arguments.sdc} give")
        log(f"Pin map check passed: {out} matches {arguments.def_path} and {arguments.sdc}")
        return 0

    out.write_text(text)
    log(f"Wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
