#!/usr/bin/env python3
# Spare change left out
"""Deliberate test fault: put release 2.0's nets back into release 2.1's final DEF.

  python3 tests/faults/spare_change_left_out.py FROZEN.def FINAL.def

Every net of FINAL.def that release 2.0's layout FROZEN.def also has takes its statement from
FROZEN.def, and the nets that only release 2.1 has are dropped, so that the spares stand on their
tie nets again and the refresh alert follows release 2.0's rule. The cells stay as they are.
"""

import re
import sys


def split_nets(path):
    """Return the text before the NETS section, its statements by name, and the text after."""
    text = open(path).read()
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    body = text[start:end]
    header, _, statements = body.partition("\n")
    nets = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", statements, re.M | re.S):
        nets[statement.split()[1]] = statement
    return text[:start], header, nets, text[end:]


def main():
    frozen, final = sys.argv[1:3]
    _, _, frozen_nets, _ = split_nets(frozen)
    head, _, final_nets, tail = split_nets(final)
    kept = {}
    changed = 0
    for name, statement in final_nets.items():
        if name not in frozen_nets:
            print(f"Dropped {name}")
            continue
        if frozen_nets[name] != statement:
            changed += 1
            print(f"Put back {name}")
        kept[name] = frozen_nets[name]
    if changed == 0:
        print("FAIL: no net differs from the frozen layout")
        return 1
    with open(final, "w") as file:
        file.write(head + f"NETS {len(kept)} ;\n" + "\n".join(value.strip("\n") for value in kept.values()) + "\n" + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
