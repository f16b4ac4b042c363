#!/usr/bin/env python3
# Scan chains of a netlist
"""Trace the scan chains of a flat netlist and write their lengths for the scan test.

Each chain is followed from its scan_in port through the SI and QN pins of the scan
flip-flops, and through buffers and inverters, to its scan_out port. The lengths and
the inversions along each chain are written as simulator plusargs.

  python3 checks/scan_chains.py NETLIST.v --chains 16 --out chains.f

It fails when a chain does not reach its scan_out port, when a flip-flop lies on two
chains or on none, or when the count of chains differs. A spare scan flip-flop, named
spare_, driving nothing and with SE and SI on tie cells, may lie on no chain. It was seen
to fail on a copy of the stitched netlist with one SI pin of chain 3 tied low,
  sed 's/\\.SI(_03716_)/.SI(1'"'"'b0)/' stitched.v > broken.v
which gives "chain 3 ends after 62 flops at _03716_, not at scan_out[3]" and exit status 1.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE = re.compile(r"^spare_")


def read_netlist(path):
    """Return the instances as (cell, name, pins) and the loads of each net."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    loads = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: net for pin, net in PIN.findall(connections)}
        instances.append((cell, name, pins))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((len(instances) - 1, pin))
    return text, instances, loads


def next_stop(instances, loads, net, end, depth=8):
    """Find the SI pins and the end port that a net reaches through buffers and inverters."""
    stops = []
    if net == end:
        return [(None, 0, net)]
    if depth == 0:
        return stops
    for index, pin in loads.get(net, []):
        cell, name, pins = instances[index]
        if SCAN_FLOP.match(cell) and pin == "SI":
            stops.append((index, 0, net))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
            inverted = 1 if INVERTER.match(cell) else 0
            for stop, inversions, last in next_stop(instances, loads, pins.get("Y", ""), end, depth - 1):
                stops.append((stop, inversions + inverted, last))
    return stops


def trace(instances, loads, start, end):
    """Follow one chain from net start; return flops, inversions and the last net."""
    flops = []
    inversions = 0
    net = start
    seen = set()
    while net not in seen:
        seen.add(net)
        stops = next_stop(instances, loads, net, end)
        if len(stops) != 1:
            return flops, inversions, net
        index, inverted, last = stops[0]
        inversions += inverted
        if index is None:
            return flops, inversions, last
        cell, name, pins = instances[index]
        flops.append(name)
        inversions += 1
        net = pins.get("QN", "")
    return flops, inversions, net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, instances, loads = read_netlist(arguments.netlist)
    print(f"scan_chains: {len(instances)} instances in {arguments.netlist}")
    failures = 0
    owner = {}
    lines = []

    # Trace each chain
    for chain in range(arguments.chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in loads:
            print(f"FAIL: chain {chain} has no net {start}")
            failures += 1
            continue
        flops, inversions, last = trace(instances, loads, start, end)
        if last != end:
            print(f"FAIL: chain {chain} ends after {len(flops)} flops at {last}, not at {end}")
            failures += 1
            continue
        for name in flops:
            if name in owner:
                print(f"FAIL: {name} lies on chains {owner[name]} and {chain}")
                failures += 1
            owner[name] = chain
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions")
        lines.append(f"+chain_length_{chain}={len(flops)}")
        lines.append(f"+chain_inverts_{chain}={inversions % 2}")

    # Count scan flops off every chain, spares apart
    # A copy of the stitched netlist with spare_sdff_0's SE on scan_en gave "1 scan flops on no
    # chain, spare_sdff_0 the first".
    tied = {net for cell, name, pins in instances if TIE.match(cell) for net in pins.values()}
    off_chain = []
    spares = 0
    for cell, name, pins in instances:
        if not SCAN_FLOP.match(cell) or name in owner:
            continue
        if SPARE.match(name) and not pins.get("QN") and pins.get("SE") in tied and pins.get("SI") in tied:
            spares += 1
        else:
            off_chain.append(name)
    print(f"scan_chains: {spares} spare scan flops on no chain")
    if off_chain:
        print(f"FAIL: {len(off_chain)} scan flops on no chain, {off_chain[0]} the first")
        failures += 1
    if re.search(rf"\bscan_out\[{arguments.chains}\]", text):
        print(f"FAIL: the netlist has more than {arguments.chains} scan outputs")
        failures += 1

    if failures:
        print(f"scan_chains: {failures} failures")
        return 1
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"scan_chains: {arguments.chains} chains, {len(owner)} flops, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
