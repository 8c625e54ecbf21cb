#!/usr/bin/env python3
# ============================================================================
# check_x_nets.py : no net of the design elaborates to an undefined constant
# ============================================================================
"""Fail when a net of the elaborated design is constant x in every bit.

A flop that only its reset ever loads elaborates to an undefined constant,
which synthesis then ties to any value; the RTL simulation does not show it.
Nets that the top level leaves floating on purpose are listed below.
"""
import json
import sys

FLOATING = {"mdio_left", "mdio_right"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_x_nets.py DESIGN.json")
    try:
        design = json.load(open(sys.argv[1]))
        module = design["modules"]["npb_top"]
    except (OSError, KeyError, ValueError) as error:
        print(f"check_x_nets: cannot read the design: {error}")
        sys.exit(1)
    bad = [name for name, net in module["netnames"].items()
           if net["bits"] and all(bit == "x" for bit in net["bits"]) and name not in FLOATING]
    for name in sorted(bad):
        print(f"MISS {name} is an undefined constant")
    print(f"check_x_nets: {len(module['netnames']) - len(bad)} passed, {len(bad)} failed")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
