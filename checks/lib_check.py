#!/usr/bin/env python3
# Timing model against the routed block

import argparse
import collections
import os
import re
import sys
import tomllib


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\')


def parse_liberty(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                group.attributes[name] = value(take())
                if tokens[position] == ";":
                    take()
            elif mark == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(value(token))
                following = take()
                if following == "{":
                    child = Group(name, arguments)
                    group.groups.append(child)
                    group_body(child)
                elif following == ";":
                    group.attributes[name] = arguments
                else:
                    raise ValueError(f"{path}: unexpected '{following}' after {name}")
            else:
                raise ValueError(f"{path}: unexpected '{mark}' after {name}")

    kind = take()
    if take() != "(":
        raise ValueError(f"{path}: no library group")
    arguments = []
    while (token := take()) != ")":
        arguments.append(value(token))
    if take() != "{":
        raise ValueError(f"{path}: no library group")
    library = Group(kind, arguments)
    group_body(library)
    return library


def numbers(text):
    if isinstance(text, list):
        text = ",".join(text)
    return [float(item) for item in text.replace(" ", "").split(",") if item]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0], {}) if group.arguments else {}
        self.variables = [template.get(f"variable_{n}") for n in (1, 2) if template.get(f"variable_{n}")]
        self.indices = [numbers(group.attributes.get(f"index_{n}", template.get(f"index_{n}", "")))
                        for n in (1, 2)][:len(self.variables)]
        rows = group.attributes["values"]
        self.values = [numbers(row) for row in (rows if isinstance(rows, list) else [rows])]
        if len(self.variables) == 1:
            self.values = [[value] for value in self.values[0]]

    def at(self, point):
        """The value where each variable equals the point's value, without interpolation."""
        places = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise KeyError(f"table variable {variable}")
            matches = [n for n, item in enumerate(index) if abs(item - point[variable]) < 1e-6]
            if not matches:
                raise KeyError(f"no index point {variable} = {point[variable]}")
            places.append(matches[0])
        if not places:
            return self.values[0][0]
        row = self.values[places[0]]
        return row[places[1]] if len(places) > 1 else row[0]

    def points(self, variable):
        return self.indices[self.variables.index(variable)] if variable in self.variables else []


def read_model(path):
    library = parse_liberty(path)
    templates = {group.arguments[0]: group.attributes for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = {}
    members = [(pin, {}) for pin in cells[0].find("pin")]
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            if ":" in pin.arguments[0]:
                raise ValueError(f"{path}: bus {bus.arguments[0]} has a pin range {pin.arguments[0]}")
            if "[" not in pin.arguments[0]:
                pin.arguments[0] = f"{bus.arguments[0]}[{pin.arguments[0]}]"
            members.append((pin, bus.attributes))
    for pin, bus in members:
        arcs = []
        for timing in pin.find("timing"):
            tables = {group.kind: Table(group, templates) for group in timing.groups
                      if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            arcs.append({
                "related": timing.attributes.get("related_pin", "-"),
                "type": timing.attributes.get("timing_type", "combinational"),
                # The model writer keeps the early times in groups with an sdf_cond
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        pins[pin.arguments[0]] = {"direction": pin.attributes.get("direction", bus.get("direction")),
                                  "capacitance": float(pin.attributes.get("capacitance", 0)),
                                  "clock": pin.attributes.get("clock") == "true", "arcs": arcs}
    return cells[0].arguments[0], pins


def output_tables(pin):
    return [table for arc in pin["arcs"] if arc["type"] in OUTPUT_TYPES | {"combinational"}
            for kind, table in arc["tables"].items() if kind.startswith("cell_")]


def table_load(pin, load):
    """The load nearest the constraints' that every output table of the pin has as an index point."""
    common = None
    for table in output_tables(pin):
        points = {round(point, 6) for point in table.points("total_output_net_capacitance")}
        common = points if common is None else common & points
    if not common:
        return None
    return min(common, key=lambda point: (abs(point - load), point))


def read_def_ports(path):
    ports = {}
    in_pins = False
    with open(path) as text:
        for line in text:
            if not in_pins:
                in_pins = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                return ports
            match = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)", line)
            if match:
                special = "+ SPECIAL" in line
                ports[match.group(1)] = {"direction": match.group(2).lower(), "special": special}
    raise ValueError(f"{path}: no complete PINS section")


def read_constraints(path):
    """Each port's clock for its input or output delay, the constant ports and the exceptions."""
    with open(path) as text:
        statements = re.sub(r"\\\n", " ", text.read()).splitlines()
    found = {"input": collections.defaultdict(set), "output": collections.defaultdict(set), "constant": set(),
             "clock": {}, "no_hold_from": set(), "no_setup_from": set(), "false_to": set()}
    for statement in statements:
        words = statement.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]*)\}", statement)
        ports = [name for group in ports for name in group.split()]
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", statement)
        if words[0] == "create_clock":
            found["clock"][re.search(r"-name (\S+)", statement).group(1)] = ports
        elif words[0] in ("set_input_delay", "set_output_delay") and clock:
            for port in ports:
                found[words[0][4:-6]][port].add(clock.group(1))
        elif words[0] == "set_case_analysis":
            found["constant"].update(ports)
        elif words[0] == "set_false_path":
            # Only exceptions on whole ports change the arcs a port needs
            if "-through" in words or ("-from" in words) == ("-to" in words):
                continue
            if "-to" in words:
                found["false_to"].update(ports)
                continue
            if "-hold" not in words:
                found["no_setup_from"].update(ports)
            if "-setup" not in words:
                found["no_hold_from"].update(ports)
    return found


def star_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def unread_inputs(config):
    with open(config, "rb") as file:
        settings = tomllib.load(file)
    patterns = [star_pattern(name) for entry in settings.get("allow", []) if entry.get("what") == "unread_input"
                for name in entry.get("names", [])]
    return lambda port: any(pattern.match(port) for pattern in patterns)


SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
OUTPUT_TYPES = {"rising_edge"}
# Arcs of the clock ports that the check leaves alone: pulse widths and insertion delays
UNCOMPARED_TYPES = {"min_pulse_width", "min_clock_tree_path", "max_clock_tree_path"}


def prepare(arguments):
    name, pins = read_model(arguments.model)
    pairs = []
    with open(arguments.out, "w") as out:
        for port, pin in sorted(pins.items()):
            if pin["direction"] != "output":
                continue
            load = table_load(pin, arguments.load)
            if load is None:
                print(f"FAIL: {port} has no load point common to all its tables")
                return 1
            # The tables count the pin's own capacitance, which stands for the wire inside, into the load
            outside = load - pin["capacitance"]
            if outside < 0:
                print(f"FAIL: {port}: the load point {load:g} fF is below the pin's capacitance")
                return 1
            out.write(f"set_load {outside:.6f} [get_ports {{{port}}}]\n")
            pairs += [(arc["related"], port) for arc in pin["arcs"] if arc["type"] == "combinational"]
        out.write("set combinational_pairs {" + " ".join(f"{{{a} {b}}}" for a, b in sorted(set(pairs))) + "}\n")
    print(f"Wrote the output loads and {len(set(pairs))} port pairs of {name} to {arguments.out}")
    return 0


def compare(arguments):
    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 40:
            print(f"FAIL: {text}")

    name, pins = read_model(arguments.model)
    ports = read_def_ports(arguments.def_file)
    constraints = read_constraints(arguments.constraints)
    unread = unread_inputs(arguments.config)
    print(f"Model {name}: {len(pins)} pins; the layout has {len(ports)} ports")

    # Match the model's pins with the layout's signal ports
    signals = {port: info for port, info in ports.items() if not info["special"]}
    for port in sorted(set(signals) - set(pins)):
        fail(f"port {port} has no pin in the model")
    for port in sorted(set(pins) - set(signals)):
        fail(f"pin {port} of the model is no signal port of the layout")
    for port in sorted(set(pins) & set(signals)):
        if pins[port]["direction"] != signals[port]["direction"]:
            fail(f"pin {port} is an {pins[port]['direction']} in the model and an {signals[port]['direction']} "
                 f"in the layout")

    # Find the arcs each port needs from its constraints
    clock_of_port = {port: clock for clock, sources in constraints["clock"].items() for port in sources}
    kinds = collections.Counter()
    for port in sorted(set(pins) & set(signals)):
        pin = pins[port]
        arcs = pin["arcs"]
        for arc in arcs:
            if arc["related"] in clock_of_port:
                expected = constraints["input" if pin["direction"] == "input" else "output"].get(port, set())
                if clock_of_port[arc["related"]] not in expected and arc["type"] not in (
                        "min_pulse_width", "minimum_period"):
                    fail(f"{port}: {arc['type']} arc related to {arc['related']}, but the constraints time the "
                         f"port on {', '.join(sorted(expected)) or 'no clock'}")
            elif arc["related"] != "-" and arc["type"] == "combinational":
                if pins.get(arc["related"], {}).get("direction") != "input":
                    fail(f"{port}: combinational arc from {arc['related']}, which is no input")
        if port in clock_of_port:
            if not pin["clock"]:
                fail(f"clock port {port} is not a clock pin in the model")
            kinds["clock"] += 1
            continue
        if pin["direction"] == "input":
            clocks = constraints["input"].get(port, set())
            if port in constraints["constant"]:
                kinds["constant"] += 1
                continue
            if unread(port) and not arcs:
                kinds["unread"] += 1
                continue
            if not clocks:
                fail(f"input {port} has no input delay in the constraints")
                continue
            for clock in sorted(clocks):
                source = constraints["clock"][clock][0]
                needs = []
                if port not in constraints["no_setup_from"]:
                    needs.append(("setup", SETUP_TYPES))
                if port not in constraints["no_hold_from"]:
                    needs.append(("hold", HOLD_TYPES))
                for label, types in needs:
                    if not any(arc["type"] in types and arc["related"] == source for arc in arcs):
                        fail(f"input {port} has no {label} arc related to {source}")
            kinds["input, setup and hold" if port not in constraints["no_hold_from"] else "input, setup only"] += 1
        else:
            clocks = constraints["output"].get(port, set())
            if not clocks:
                fail(f"output {port} has no output delay in the constraints")
                continue
            for clock in sorted(clocks):
                source = constraints["clock"][clock][0]
                for early in (False, True):
                    if not any(arc["type"] in OUTPUT_TYPES and arc["related"] == source and arc["early"] == early
                               for arc in arcs):
                        if port in constraints["false_to"]:
                            continue
                        fail(f"output {port} has no {'early' if early else 'late'} clock-to-output arc related "
                             f"to {source}")
            kinds["output"] += 1
    print("Ports by the arcs they need: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if not failures:
        print(f"pass: every port of {name} has the arcs its constraints call for, on its own clock")

    # Read the block's own timing of each port
    measured = collections.defaultdict(list)
    crossings = 0
    with open(arguments.figures) as text:
        for line in text:
            words = line.split()
            if words[0] == "period":
                measured[("period", words[1])].append(float(words[2]))
            elif words[0] == "crossing":
                crossings += 1
            elif words[0] in ("setup", "hold"):
                measured[(words[0], words[1], words[2], words[3])].append(float(words[4]))
            elif words[0] == "output":
                measured[(words[3], words[1], words[2], words[4])].append(float(words[5]))
            elif words[0] == "combinational":
                measured[("combinational " + words[4], words[2], words[3], words[1])].append(float(words[5]))
            else:
                fail(f"{arguments.figures}: unparsed line: {line.strip()}")
    if crossings:
        fail(f"{crossings} port paths cross between clocks, which the check does not compare")

    # Compare each arc of the model at zero slew and the tables' load with the block's timing
    source_clock = {sources[0]: clock for clock, sources in constraints["clock"].items()}
    compared = []
    uncompared = collections.Counter()
    for port, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            if arc["type"] in UNCOMPARED_TYPES:
                uncompared[arc["type"]] += 1
            elif arc["type"] not in SETUP_TYPES | HOLD_TYPES | OUTPUT_TYPES | {"minimum_period", "combinational"}:
                fail(f"{port}: {arc['type']} arc on {arc['related']}, of a kind the check does not know")
            elif arc["type"] == "minimum_period":
                values = measured.get(("period", source_clock.get(arc["related"])))
                for table_name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_name in arc["tables"]:
                        compared.append(("minimum period", source_clock.get(arc["related"]), port, edge,
                                         arc["tables"][table_name].at({}), values and values[0]))
            elif arc["type"] in SETUP_TYPES | HOLD_TYPES:
                kind = "setup" if arc["type"] in SETUP_TYPES else "hold"
                related = source_clock.get(arc["related"])
                if not arc["tables"]:
                    fail(f"{port}: {arc['type']} arc on {arc['related']} without a table")
                for table_name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_name not in arc["tables"]:
                        continue
                    values = measured.get((kind, port, edge, related))
                    model_value = arc["tables"][table_name].at(
                        {"related_pin_transition": 0, "constrained_pin_transition": 0})
                    # Setup and recovery share one arc, as do hold and removal: the worst counts
                    compared.append((f"input {kind}", related, port, edge, model_value, values and max(values)))
            elif arc["type"] in OUTPUT_TYPES or arc["type"] == "combinational":
                min_max = "min" if arc["early"] else "max"
                load = table_load(pin, arguments.load)
                if arc["type"] == "combinational":
                    key_kind, related, label = "combinational " + min_max, arc["related"], "through " + min_max
                else:
                    key_kind, related, label = min_max, source_clock.get(arc["related"]), f"output {min_max}"
                if not arc["tables"]:
                    fail(f"{port}: {arc['type']} arc on {arc['related']} without a table")
                for table_name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_name not in arc["tables"]:
                        continue
                    values = measured.get((key_kind, port, edge, related))
                    model_value = arc["tables"][table_name].at(
                        {"input_net_transition": 0, "total_output_net_capacitance": load})
                    chosen = values and (max(values) if min_max == "max" else min(values))
                    compared.append((label, related, port, edge, model_value, chosen))

    allowances = {}
    for allowance in arguments.allow:
        port, edge, kind, bound = allowance.split(":")
        allowances[(port, edge, kind)] = float(bound)
    used = set()
    worst = collections.defaultdict(list)
    for kind, related, port, edge, model_value, block_value in compared:
        if block_value is None:
            fail(f"{port} {edge}: the model has an {kind} arc on {related}, but the block times no such path")
            continue
        difference = model_value - block_value
        if abs(difference) > arguments.tolerance:
            # A model is stricter where it asks more of the level above
            stricter = -difference if kind.endswith("min") else difference
            bound = allowances.get((port, edge, kind.split()[-1]))
            if bound is not None and 0 < stricter <= bound:
                used.add((port, edge, kind.split()[-1]))
                print(f"allowed: {port} {edge}: {kind} {model_value:.2f} ps in the model, {block_value:.2f} ps "
                      f"in the block, {stricter:.2f} ps stricter, up to {bound:g} allowed")
            else:
                fail(f"{port} {edge}: {kind} {model_value:.2f} ps in the model, {block_value:.2f} ps in the block")
        worst[(kind, related)].append((model_value, block_value, port, edge, difference))
    for port, edge, kind in sorted(set(allowances) - used):
        fail(f"the allowance for the {edge} {kind} of {port} is not needed at this corner")
    for (kind, related), rows in sorted(worst.items()):
        rows.sort(key=lambda row: -row[0] if not kind.endswith("min") else row[0])
        largest = max(abs(row[4]) for row in rows)
        print(f"{kind} on {related}: {len(rows)} figures, largest difference {largest:.3f} ps; worst ports:")
        for model_value, block_value, port, edge, difference in rows[:arguments.show]:
            print(f"    {port:16} {edge:4}  model {model_value:9.2f}  block {block_value:9.2f}  ps")
    print("Not compared: " + ", ".join(f"{count} {kind} arcs" for kind, count in sorted(uncompared.items())))
    if failures:
        print(f"Timing model check FAILED: {len(failures)} problems")
        return 1
    print(f"pass: {len(compared)} figures of the model agree with the block's timing within "
          f"{arguments.tolerance:g} ps, or within the allowances")
    print("Timing model check passed")
    return 0


# Commands of plain SDC that the hand-off constraints may hold, and the object queries within them
SDC_COMMANDS = {"create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty",
                "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_case_analysis",
                "set_driving_cell", "set_input_transition", "set_load", "set_timing_derate", "set_input_delay",
                "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "current_design"}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}
FILE_SUFFIXES = (".tcl", ".sdc", ".lib", ".gz", ".v", ".sv", ".spef", ".lef", ".def", ".odb")
# A bus index outside braces reads as a command, which the timer gives back as the index.
BUS_INDEX = re.compile(r"^(\*|\d+(:\d+)?)$")


def tcl_commands(text, line=1):
    """Each command of a Tcl script as its line, its words and whether it reads a variable, with the
    commands in its brackets after it."""
    found = []
    position = 0

    def bracket(start, line):
        """The end of a bracketed command that begins after start, its text in the word and its commands."""
        depth, index = 1, start
        while depth:
            if index >= len(text):
                raise ValueError(f"line {line}: unclosed bracket")
            character = text[index]
            if character == "\\":
                index += 1
            elif character == "[":
                depth += 1
            elif character == "]":
                depth -= 1
            index += 1
        commands = tcl_commands(text[start:index - 1], line)
        if len(commands) == 1 and len(commands[0][1]) == 1 and BUS_INDEX.match(commands[0][1][0]):
            return index, f"[{commands[0][1][0]}]", []
        return index, "[...]", commands

    while position < len(text):
        words, inner, word, variables = [], [], None, False

        # Skip blank space and comments between commands
        while position < len(text) and text[position] in " \t\n;":
            line += text[position] == "\n"
            position += 1
        if position < len(text) and text[position] == "#":
            while position < len(text) and text[position] != "\n":
                position += 2 if text[position] == "\\" else 1
            continue
        start_line = line
        while position < len(text):
            character = text[position]
            if character == "\\" and text[position + 1:position + 2] == "\n":
                position += 2
                line += 1
                character = " "
            elif character in " \t":
                position += 1
            elif character in "\n;":
                break
            if character in " \t":
                if word is not None:
                    words.append(word)
                    word = None
                continue
            if character == "{" and word is None:
                depth, index = 1, position + 1
                while depth:
                    if index >= len(text):
                        raise ValueError(f"line {start_line}: unclosed brace")
                    depth += {"{": 1, "}": -1}.get(text[index], 0)
                    line += text[index] == "\n"
                    index += 2 if text[index] == "\\" else 1
                word = text[position + 1:index - 1]
                position = index
                continue
            if character == "[":
                position, substituted, commands = bracket(position + 1, line)
                inner += commands
                word = (word or "") + substituted
                continue
            if character == '"' and word is None:
                word = ""
                position += 1
                while position < len(text) and text[position] != '"':
                    if text[position] == "[":
                        position, substituted, commands = bracket(position + 1, line)
                        inner += commands
                        word += substituted
                        continue
                    variables |= text[position] == "$"
                    word += text[position]
                    position += 1
                position += 1
                continue
            variables |= character == "$"
            word = (word or "") + character
            position += 1
        if word is not None:
            words.append(word)
        if words:
            found.append((start_line, words, variables))
            found += inner
    return found


def constraints(arguments):
    failures = 0
    for path in arguments.sdc:
        folder = os.path.dirname(os.path.abspath(path))
        with open(path) as file:
            text = file.read()
        try:
            commands = tcl_commands(text)
        except ValueError as error:
            print(f"FAIL: {path}: {error}")
            failures += 1
            continue
        problems = []
        for line, words, variables in commands:
            for word in words:
                if word.startswith(("/", "~", "./", "../")) or word.endswith(FILE_SUFFIXES):
                    target = os.path.normpath(os.path.join(folder, os.path.expanduser(word)))
                    if os.path.dirname(target) != folder:
                        problems.append(f"line {line}: {' '.join(words)} names a file outside the views folder")
                    else:
                        problems.append(f"line {line}: {' '.join(words)} names a file")
            if words[0] not in SDC_COMMANDS | SDC_QUERIES:
                problems.append(f"line {line}: {words[0]} is no command of plain SDC")
            if variables:
                problems.append(f"line {line}: {' '.join(words)} reads a variable")
        if not any(words[0] == "create_clock" for line, words, variables in commands):
            problems.append("no create_clock")
        for problem in problems:
            print(f"FAIL: {path} {problem}")
        if problems:
            failures += 1
        else:
            print(f"pass: {path} is plain SDC in {len(commands)} commands, and names no file")
    if failures:
        print(f"Constraint check FAILED: {failures} of {len(arguments.sdc)} files")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check a block's Liberty timing model against its own timing.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="write the output loads and port pairs for the timing run")
    first.add_argument("model")
    first.add_argument("--load", type=float, required=True, help="the constraints' output load in fF")
    first.add_argument("--out", required=True)
    second = commands.add_parser("compare", help="compare the model with the timing run's figures")
    second.add_argument("model")
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--constraints", required=True, help="the constraints as the timing run read them")
    second.add_argument("--figures", required=True)
    second.add_argument("--config", required=True, help="sign-off configuration with the unread inputs")
    second.add_argument("--load", type=float, required=True)
    second.add_argument("--tolerance", type=float, default=0.5, help="in ps")
    second.add_argument("--allow", action="append", default=[], metavar="PORT:EDGE:CHECK:PS",
                        help="how much stricter than the block the model may be on one figure")
    second.add_argument("--show", type=int, default=3, help="worst ports printed for each kind of arc")
    third = commands.add_parser("constraints", help="check that hand-off constraints are plain SDC naming no file")
    third.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "constraints":
        return constraints(arguments)
    print(f"Reading {arguments.model}")
    return prepare(arguments) if arguments.command == "prepare" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
