#!/usr/bin/env python3
# ============================================================================
# report_util.py : utilization figures from Yosys and nextpnr logs
# ============================================================================
"""Print the resource figures of a run, or fail if the report is missing."""
import argparse
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def yosys_figures(path):
    text = open(path).read()
    # the last statistics block is the whole design
    blocks = text.split("Printing statistics.")
    if len(blocks) < 2:
        sys.exit(f"report_util: no statistics in {path}")
    last = blocks[-1]
    figures = {}
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "CCU2C", "MULT18X18D",
                 "EHXPLLL", "IDDRX1F", "ODDRX1F", "DELAYG"):
        found = re.findall(rf"^\s+(\d+)\s+\S*\s*{cell}\s*$", last, re.M) or \
                re.findall(rf"^\s+{cell}\s+(\d+)\s*$", last, re.M)
        figures[cell] = int(found[-1]) if found else 0
    if figures["LUT4"] == 0:
        sys.exit(f"report_util: no LUT4 count in {path}")
    return figures


def nextpnr_figures(path):
    text = open(path).read()
    match = re.search(r"Device utilisation:(.*?)\n\n", text, re.S)
    if not match:
        sys.exit(f"report_util: no utilisation section in {path}")
    figures = {}
    for line in match.group(1).splitlines():
        m = re.match(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)", line)
        if m:
            figures[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    if "TRELLIS_COMB" not in figures:
        sys.exit(f"report_util: no TRELLIS_COMB line in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys")
    parser.add_argument("--nextpnr")
    args = parser.parse_args()
    if args.yosys:
        for cell, count in yosys_figures(args.yosys).items():
            print(f"synth  {cell:16s} {count:7d}")
    if args.nextpnr:
        for cell, (used, total) in nextpnr_figures(args.nextpnr).items():
            print(f"pack   {cell:16s} {used:7d} / {total}")
    if not (args.yosys or args.nextpnr):
        sys.exit("report_util: nothing to report")


if __name__ == "__main__":
    main()
