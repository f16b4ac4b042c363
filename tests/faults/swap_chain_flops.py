#!/usr/bin/env python3
# Test fault: two scan flops swapped in their chain
"""Deliberate test fault: write a copy of a routed netlist in which two adjacent flops of one
scan chain have traded places in the chain.

  python3 tests/faults/swap_chain_flops.py build/capture/netlist/6_final.v build/capture_fault/netlist/6_final.v

Flops P and P+1 of chain C are taken from the scan description. Flop P+1 is given the SI net
of flop P, flop P gets the one of flop P+2, and flop P+2 the one of flop P+1, so the chain
keeps its length and its parity. The capture test must then fail on the copy.
"""

import argparse
import os
import re
import sys


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_chain(path, chain):
    """Return the flop names of one chain of a scan description, in chain order."""
    flops = []
    length = None
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if fields[:2] == ["chain", str(chain)]:
            length = int(fields[6])
        elif fields[:2] == ["flop", str(chain)]:
            if int(fields[2]) != len(flops):
                fail(f"{path}: flop {fields[3]} out of order in chain {chain}")
            flops.append(fields[3])
    if length is None or len(flops) != length:
        fail(f"{path}: chain {chain} lists {len(flops)} flops, not {length}")
    return flops


def reference(name):
    """A netlist name as written, escaped where it holds more than word characters."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def scan_input(text, name):
    """Return the span of the net on the SI pin of an instance."""
    found = re.search(r"^\s*\S+\s+" + re.escape(reference(name)) + r"\s*\(", text, re.M)
    if not found:
        fail(f"no instance {name} in the netlist")
    end = text.find(");", found.end())
    pin = re.compile(r"\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)").search(text, found.end(), end)
    if not pin:
        fail(f"instance {name} has no connected SI pin")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--scan", default="build/flow/views/hotelier_bfd.scan")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10)
    arguments = parser.parse_args()
    if os.path.realpath(arguments.out) == os.path.realpath(arguments.netlist):
        fail("the faulty copy would replace the routed netlist")

    # Pick the flops
    flops = read_chain(arguments.scan, arguments.chain)
    position = arguments.position
    if not 0 <= position < len(flops) - 2:
        fail(f"chain {arguments.chain} has {len(flops)} flops, so flops {position} and {position + 1} "
             f"cannot be swapped ahead of a third")
    first, second, third = flops[position:position + 3]
    print(f"Swapping flops {position} and {position + 1} of chain {arguments.chain}: {first}, {second}")

    # Rewire the SI pins of the three flops
    text = open(arguments.netlist).read()
    spans = [scan_input(text, name) for name in (first, second, third)]
    nets = [text[start:end] for start, end in spans]
    rewired = {spans[0]: nets[2], spans[1]: nets[0], spans[2]: nets[1]}
    for (start, end), net in sorted(rewired.items(), reverse=True):
        text = text[:start] + net + text[end:]
    for name, before, after in zip((first, second, third), nets, (nets[2], nets[0], nets[1])):
        print(f"  {name}: SI from {before.strip()} to {after.strip()}")

    # Write the faulty copy
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write(f"// Deliberate test fault: flops {position} and {position + 1} of scan chain {arguments.chain} "
                   f"swapped by tests/faults/swap_chain_flops.py\n")
        file.write(text)
    print(f"Wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
