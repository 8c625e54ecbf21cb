#!/usr/bin/env python3
# ============================================================================
# check_pins.py : every port has its ball, bank voltage and clock constraint
# ============================================================================
"""Check the constraint files against the top level and the device database.

Every port of npb_top must have exactly one LOCATE on a ball of the
CABGA554 package and an IO_TYPE that matches its bank's VCCIO. Receive
clocks sit on PCLKT balls, the reference on a PLL input. Every external
clock has its FREQUENCY constraint at the specification's value.
"""
import argparse
import json
import os
import re
import sys

VCCIO = {0: "LVCMOS33", 1: "LVCMOS33", 4: "LVCMOS33", 2: "LVCMOS25", 3: "LVCMOS25",
         6: "LVCMOS25", 7: "LVCMOS25"}
CLOCKS = {"clk_ref": 25.0, "usb_clk": 60.0, **{f"rgmii_rxc[{p}]": 125.0 for p in range(8)}}


def top_ports(path):
    text = open(path).read()
    header = text[text.index("module npb_top"):text.index(");", text.index(") ("))]
    ports = []
    for m in re.finditer(r"(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        if m.group(2):
            high, low = int(m.group(3)), int(m.group(4))
            ports += [f"{m.group(5)}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(m.group(5))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/fpga/npb_top.sv")
    parser.add_argument("--lpf", nargs="+", default=["constraints/npb_pins.lpf",
                                                     "constraints/npb_clocks.lpf"])
    parser.add_argument("--database", default="/usr/local/share/trellis/database")
    args = parser.parse_args()

    iodb_path = os.path.join(args.database, "ECP5", "LFE5U-85F", "iodb.json")
    iodb = json.load(open(iodb_path))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, loc in iodb["packages"]["CABGA554"].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m:
            balls[ball] = m

    locate, iotype, freq = {}, {}, {}
    failures = []
    for path in args.lpf:
        for number, line in enumerate(open(path), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            m = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";$', line)
            if m:
                if m.group(1) in locate:
                    failures.append(f"{m.group(1)} located twice")
                locate[m.group(1)] = m.group(2)
                continue
            m = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);$', line)
            if m:
                iotype[m.group(1)] = m.group(2)
                continue
            m = re.match(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;$', line)
            if m:
                freq[m.group(1)] = float(m.group(2))
                continue
            failures.append(f"{path}:{number}: unparsed line: {line}")

    ports = top_ports(args.top)
    if not ports:
        failures.append("no ports found in the top level")
    used = {}
    for port in ports:
        ball = locate.get(port)
        if ball is None:
            failures.append(f"{port}: no LOCATE")
            continue
        if ball not in balls:
            failures.append(f"{port}: ball {ball} is not in the package")
            continue
        if ball in used:
            failures.append(f"{port}: ball {ball} also used by {used[ball]}")
        used[ball] = port
        bank = balls[ball]["bank"]
        want = VCCIO.get(bank)
        if want is None:
            failures.append(f"{port}: ball {ball} in bank {bank}, which the plan leaves unused")
        elif iotype.get(port) != want:
            failures.append(f"{port}: IO_TYPE {iotype.get(port)} in bank {bank} needs {want}")
        function = balls[ball].get("function", "")
        if port.startswith("rgmii_rxc") and not function.startswith("PCLKT"):
            failures.append(f"{port}: ball {ball} is not a PCLKT ball ({function or 'general'})")
        if port == "usb_clk" and not function.startswith("PCLKT"):
            failures.append(f"{port}: ball {ball} is not a PCLKT ball")
        if port == "clk_ref" and "GPLL" not in function:
            failures.append(f"{port}: ball {ball} is not a PLL input")
    for port in locate:
        if port not in ports:
            failures.append(f"{port}: LOCATE for a port the top does not have")
    for clock, mhz in CLOCKS.items():
        if freq.get(clock) != mhz:
            failures.append(f"{clock}: FREQUENCY {freq.get(clock)} MHz, specification {mhz} MHz")

    for failure in failures:
        print(f"MISS {failure}")
    print(f"check_pins: {len(ports) - len([f for f in failures if ':' in f])} passed, "
          f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
