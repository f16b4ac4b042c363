#!/usr/bin/env python3
"""Changed logic cones between two synthesized netlists, as a list of edits for the routed layout"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# Cells that bound a cone: flops, clock gates, latches and macros
BOUNDARY_PATTERN = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
FLOP_PATTERN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and master:
                    outputs[master].add(pin)
    return outputs


def read_functions(libs):
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    master = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and master and pin:
                    text = found.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions[(master, pin)] = compile(text.strip(), master, "eval")
    return functions


class Netlist:
    def __init__(self, path, outputs):
        print(f"Reading {path}", flush=True)
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.ports = {"input": [], "output": []}
        for direction, msb, lsb, name in DECLARATION.findall(text):
            if direction == "inout":
                raise SystemExit(f"FAIL: inout port {name} is not handled")
            if msb:
                bits = range(int(lsb), int(msb) + 1)
                self.ports[direction] += [f"{name}[{bit}]" for bit in bits]
            else:
                self.ports[direction].append(name)
        for net in self.ports["input"]:
            self.driver[net] = ("port", net)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, value in CONNECTION.findall(body):
                if value.startswith("{"):
                    nets = [plain(net) for net in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = plain(value)
            if not pins:
                continue
            if master not in outputs:
                raise SystemExit(f"FAIL: no LEF gives the pins of {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"FAIL: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.outputs = outputs
        print(f"  {len(self.cells)} cells, {len(self.ports['input'])} input and "
              f"{len(self.ports['output'])} output port bits", flush=True)
        self.keys = {}
        self.intern = {}

    def is_boundary(self, name):
        return bool(BOUNDARY_PATTERN.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if pin not in self.outputs[master])

    # Give each net a number that only structurally equal logic shares, here and in another netlist
    # that uses the same table of numbers.
    def key(self, net, table):
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                raise SystemExit(f"FAIL: net {top} has no driver")
            if source[0] == "port":
                signature = ("port", top)
            elif self.is_boundary(source[0]):
                signature = ("cell", source[0], source[1])
            else:
                pending = [net_in for _, net_in in self.inputs(source[0]) if net_in not in self.keys]
                if pending:
                    stack.extend(pending)
                    continue
                master = function_class(self.cells[source[0]][0])
                signature = (master, source[1],
                             tuple((pin, self.keys[net_in]) for pin, net_in in self.inputs(source[0])))
            self.keys[top] = table.setdefault(signature, len(table))
            stack.pop()
        return self.keys[net]


def function_class(master):
    return re.sub(r"x(\d+|p\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="synthesized netlist of the frozen design")
    parser.add_argument("new", help="synthesized netlist of the changed design")
    parser.add_argument("routed", help="netlist of the frozen routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for the cells' functions")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns for each comparison")
    parser.add_argument("--units", nargs="+", required=True,
                        help="instances of the modules whose source changed")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    # Cells of the routed layout, by name
    layout = Netlist(args.routed, outputs)
    routed = {name: master for name, (master, pins) in layout.cells.items()}

    # Number every net that a register, macro or output port reads, in both netlists
    table = {}
    old_by_key = defaultdict(list)
    for netlist in (old, new):
        for name, (master, pins) in netlist.cells.items():
            if netlist.is_boundary(name):
                for pin, net in netlist.inputs(name):
                    netlist.key(net, table)
        for net in netlist.ports["output"]:
            netlist.key(net, table)
    for net, number in old.keys.items():
        old_by_key[number].append(net)

    # Registers in the changed units, and those that the changed logic reaches
    # Synthesis of the changed source also builds the other units a little differently, with the
    # same function. Their registers keep the logic of the routed layout. Only registers of the
    # changed units are compared, and registers elsewhere that read logic of these units that the
    # frozen netlist lacks, or a new register.
    def in_units(name):
        return any(name == unit or name.startswith(unit + ".") for unit in args.units)

    old_keys = set(old.keys.values())
    loads = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads[net].append(name)
    frontier = []
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if pin not in outputs[master] or net not in new.keys:
                continue
            if name not in old.cells and new.is_boundary(name):
                frontier.append(net)
            elif in_units(name) and not new.is_boundary(name) and new.keys[net] not in old_keys:
                frontier.append(net)
    reached = set()
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name in loads[net]:
            if new.is_boundary(name):
                reached.add(name)
                continue
            master, pins = new.cells[name]
            for pin, out_net in pins.items():
                if pin in outputs[master] and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    scope = {name for name in new.cells if new.is_boundary(name) and (in_units(name) or name in reached)}
    print(f"Registers and macros in the changed units or reached by the change: {len(scope)}")

    # Find the register pins and output ports whose signal changed
    changed_pins = []
    added_registers = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not new.is_boundary(name):
            continue
        if name not in old.cells:
            added_registers.append(name)
            continue
        if name not in scope:
            continue
        if old.cells[name][0] != master and function_class(old.cells[name][0]) != function_class(master):
            raise SystemExit(f"FAIL: register {name} is {old.cells[name][0]} before and {master} after")
        for pin, net in new.inputs(name):
            before = old.cells[name][1].get(pin)
            if before is None or old.keys[before] != new.keys[net]:
                changed_pins.append((name, pin, net))
    # Keep the pins whose logic is built anew but computes what it did
    # Both cones are simulated on the same random patterns at their register, macro and port
    # inputs, each bit set with a probability of a quarter, a half or three quarters, so that
    # carries and wide terms are reached. The sign-off's equivalence check proves the result.
    functions = read_functions(args.lib)
    width = args.patterns
    mask = (1 << width) - 1
    generator = random.Random(1)
    inputs = {}

    def pattern(number):
        if number not in inputs:
            part = width // 3
            values = 0
            for index, probability in enumerate((0.25, 0.5, 0.75)):
                bits = sum(1 << bit for bit in range(part) if generator.random() < probability)
                values |= bits << (index * part)
            inputs[number] = values
        return inputs[number]

    def simulate(netlist, net, values):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = netlist.driver[top]
            if source[0] == "port" or netlist.is_boundary(source[0]):
                values[top] = pattern(netlist.keys[top])
                stack.pop()
                continue
            pending = [net_in for _, net_in in netlist.inputs(source[0]) if net_in not in values]
            if pending:
                stack.extend(pending)
                continue
            master = netlist.cells[source[0]][0]
            function = functions.get((master, source[1]))
            if function is None:
                raise SystemExit(f"FAIL: no function of {master} pin {source[1]}")
            scope_values = {pin: values[net_in] for pin, net_in in netlist.inputs(source[0])}
            values[top] = eval(function, {}, scope_values) & mask
            stack.pop()
        return values[net]

    # A cone that reads a register, macro or port that the old one did not read has changed,
    # whatever the patterns show.
    def support(netlist, net, memo):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = netlist.driver[top]
            if source[0] == "port" or netlist.is_boundary(source[0]):
                memo[top] = frozenset([netlist.keys[top]])
                stack.pop()
                continue
            pending = [net_in for _, net_in in netlist.inputs(source[0]) if net_in not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = frozenset().union(*[memo[net_in] for _, net_in in netlist.inputs(source[0])])
            stack.pop()
        return memo[net]

    old_values = {}
    new_values = {}
    old_support = {}
    new_support = {}
    same = [(name, pin, net) for name, pin, net in changed_pins
            if pin in old.cells[name][1]
            and support(new, net, new_support) <= support(old, old.cells[name][1][pin], old_support)
            and simulate(old, old.cells[name][1][pin], old_values) == simulate(new, net, new_values)]
    changed_pins = [item for item in changed_pins if item not in same]
    print(f"Pins whose logic was built anew with the same function, kept: {len(same)}")
    removed_registers = sorted(name for name in old.cells if old.is_boundary(name) and name not in new.cells)
    changed_ports = [net for net in new.ports["output"]
                     if old.keys.get(net) != new.keys[net] and in_units(new.driver[net][0])]
    print(f"Registers added: {len(added_registers)}, removed: {len(removed_registers)}")
    print(f"Register and macro pins with another signal: {len(changed_pins)}")
    print(f"Output ports with another signal: {len(changed_ports)}")
    if removed_registers or changed_ports:
        raise SystemExit("FAIL: removed registers or changed output ports are not handled: "
                         + " ".join(removed_registers + changed_ports))

    layout_values = {}
    layout_support = {}

    def same_as_layout(routed_net, net):
        layout.key(routed_net, table)
        new.key(net, table)
        return (support(layout, routed_net, layout_support) <= support(new, net, new_support)
                and simulate(layout, routed_net, layout_values) == simulate(new, net, new_values))

    # Map a signal of the new netlist onto the routed layout, adding the cells that it lacks
    added_cells = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in references:
                stack.pop()
                continue
            source = new.driver[top]
            found = None
            if source[0] == "port":
                found = ("port", top)
            elif source[0] in added_registers:
                found = ("new", top)
            else:
                for candidate in sorted(old_by_key.get(new.keys[top], []),
                                        key=lambda net_old: old.driver[net_old][0] != source[0]):
                    driver = old.driver[candidate]
                    if driver[0] == "port":
                        found = ("port", candidate)
                        break
                    if old.is_boundary(driver[0]):
                        if driver[0] in routed:
                            found = ("pin", driver[0], driver[1])
                        break
                    # Layout repair rebuilt some logic under old names, so a net of the layout is
                    # taken only where it computes what the new netlist's net computes.
                    routed_net = layout.cells.get(driver[0], (None, {}))[1].get(driver[1])
                    if routed_net is not None and same_as_layout(routed_net, top):
                        found = ("pin", driver[0], driver[1])
                        break
            if found is None and new.is_boundary(source[0]):
                raise SystemExit(f"FAIL: register output {top} has no place in the routed layout")
            if found is None:
                pending = [net_in for _, net_in in new.inputs(source[0]) if net_in not in references]
                if pending:
                    stack.extend(pending)
                    continue
                added_cells[source[0]] = new.cells[source[0]]
                found = ("new", top)
            references[top] = found
            stack.pop()
        return references[net]

    for name, pin, net in changed_pins:
        reference(net)
    for name in added_registers:
        for pin, net in new.inputs(name):
            reference(net)
    print(f"Logic cells added: {len(added_cells)}")

    # Registers of the routed layout on the same clock as a new one, in its unit if it has any
    def clock_peers(name, net):
        peers = [other for other, (master, pins) in old.cells.items()
                 if old.is_boundary(other) and pins.get("CLK") is not None and other in routed
                 and old.keys.get(pins["CLK"], -1) == new.key(net, table)]
        unit = name.rsplit(".", 1)[0] + "." if "." in name else ""
        local = [other for other in peers if unit and other.startswith(unit)]
        if not peers:
            raise SystemExit(f"FAIL: no register of the routed layout shares the clock of {name}")
        return sorted(local or peers)

    # Write the edits
    def tcl_reference(found):
        if found[0] == "new":
            return "{new {" + found[1] + "}}"
        if found[0] == "port":
            return "{port {" + found[1] + "}}"
        return "{pin {" + found[1] + "} " + found[2] + "}"

    new_nets = sorted({found[1] for found in references.values() if found[0] == "new"}
                      | {net for name in added_registers
                         for pin, net in new.cells[name][1].items() if pin in outputs[new.cells[name][0]]})
    with open(args.out, "w") as out:
        out.write(f"# Edits from {args.old} to {args.new}, written by flow/eco_cones.py\n")
        out.write("set eco_nets {\n")
        for net in new_nets:
            out.write(f"    {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, (master, pins) in sorted(added_cells.items()):
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    connections.append(f"{pin} {{new {{{net}}}}}")
                else:
                    connections.append(f"{pin} {tcl_reference(references[net])}")
            out.write(f"    {{{{{name}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in added_registers:
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    connections.append(f"{pin} {{new {{{net}}}}}")
                elif pin == "CLK":
                    peers = clock_peers(name, net)
                    connections.append(f"{pin} {{clock {{{' '.join(peers)}}}}}")
                else:
                    connections.append(f"{pin} {tcl_reference(references[net])}")
            out.write(f"    {{{{{name}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_pins {\n")
        for name, pin, net in changed_pins:
            out.write(f"    {{{{{name}}} {pin} {tcl_reference(references[net])}}}\n")
        out.write("}\n")
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
