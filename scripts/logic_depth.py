#!/usr/bin/env python3
# ============================================================================
# logic_depth.py : deepest LUT paths of a synthesized netlist, per unit
# ============================================================================
"""List the deepest register-to-register paths of a Yosys JSON netlist.

Depth counts LUT4, carry and distributed-RAM read levels between
sequential cells (flops, block RAMs, I/O); a carry-in hop counts 0.1. The
deepest endpoint of each unit is printed, which points at the paths that a
full device stretches most once routing is added.
"""
import collections
import json
import re
import sys

COMB = {"LUT4": 1.0, "CCU2C": 1.0, "TRELLIS_DPR16X4": 1.0}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: logic_depth.py NETLIST.json [TOP]")
    top = sys.argv[2] if len(sys.argv) > 2 else "npb_top"
    module = json.load(open(sys.argv[1]))["modules"][top]
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        driver[bit] = name

    depth = {}

    def arrival(start_bit):
        # iterative depth-first evaluation of the longest combinational depth
        stack = [start_bit]
        while stack:
            bit = stack[-1]
            if bit in depth:
                stack.pop()
                continue
            name = driver.get(bit)
            cell = cells.get(name) if name else None
            if cell is None or cell["type"] not in COMB:
                depth[bit] = 0.0
                stack.pop()
                continue
            pending = []
            best = 0.0
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                if cell["type"] == "TRELLIS_DPR16X4" and not port.startswith("RAD"):
                    continue
                weight = 0.1 if port == "CIN" else COMB[cell["type"]]
                for source in cell["connections"][port]:
                    if not isinstance(source, int):
                        continue
                    if source not in depth:
                        pending.append(source)
                    else:
                        best = max(best, depth[source] + weight)
            if pending:
                depth[bit] = None
                del depth[bit]
                stack.extend(pending)
                # guard against combinational loops
                if len(stack) > 5 * len(cells):
                    sys.exit("logic_depth: combinational loop suspected")
                continue
            depth[bit] = best
            stack.pop()
        return depth[start_bit]

    per_unit = {}
    for name, cell in cells.items():
        if cell["type"] in COMB:
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for bit in cell["connections"][port]:
                if not isinstance(bit, int):
                    continue
                value = arrival(bit)
                unit = ".".join(name.split(".")[:3]) if name.startswith("u_core.") else name.split(".")[0]
                unit = re.sub(r"(_TRELLIS|\$).*", "", unit)
                if value > per_unit.get(unit, (-1,))[0]:
                    per_unit[unit] = (value, name, port)
    ranked = sorted(per_unit.items(), key=lambda item: -item[1][0])
    print(f"{'levels':>6}  unit / endpoint")
    for unit, (value, name, port) in ranked[:30]:
        print(f"{value:6.1f}  {unit}  {name[len(unit):][:60]}.{port}")


if __name__ == "__main__":
    main()
