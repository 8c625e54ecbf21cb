#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : clock, hold and utilization figures of one nextpnr run
# ============================================================================
"""Summarize a nextpnr-ecp5 log. Missing sections are failures, not zeros."""
import re
import sys

TARGETS = {"clk_core": 55.0, "clk_tx": 125.0, "clk_tx90": 125.0, "clk_sdram": 125.0,
           "clk_sdram_ps": 125.0, "usb_clk": 60.0}


def checked(out, name, tool, label):
    """The verdict of a check that pnr.sh ran on the routed design."""
    try:
        lines = open(f"{out}/{name}").read().splitlines()
    except OSError:
        print(f"{label} {tool} did not run, no {name}")
        return False
    for line in lines:
        if re.match(r"^(clk|usb|rgmii)\S*\s+\d+\s+-?[\d.]+", line):
            print(f"{label} {line}")
    verdict = lines[-1] if lines else ""
    print(f"{label} {verdict or tool + ' printed nothing'}")
    return verdict == f"{tool}: PASS"


def main():
    out = sys.argv[1]
    try:
        text = open(f"{out}/pnr.log").read()
    except OSError:
        print("pnr_summary: no pnr.log")
        sys.exit(1)
    ok = True

    util = re.findall(r"Device utilisation:(.*?)\n\n", text, re.S)
    if util:
        for line in util[-1].splitlines():
            m = re.match(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|DCCA|"
                         r"TRELLIS_RAMW|IOLOGIC|DELAYG|MULT18X18D):\s+(\d+)/\s*(\d+)", line)
            if m:
                print(f"util  {m.group(1):14s} {int(m.group(2)):7d} / {m.group(3)}")
    else:
        print("pnr_summary: no utilisation section")
        ok = False

    routed = "Routing complete" in text
    if not routed:
        print("route not complete: clock figures below are estimates after placement")
        ok = False

    clocks = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text)
    if not clocks:
        print("pnr_summary: no clock figures (run did not reach timing analysis)")
        ok = False
    final = {}
    for name, fmax, verdict, target in clocks:
        final[name] = (float(fmax), verdict, float(target))
    for name, (fmax, verdict, target) in sorted(final.items()):
        print(f"setup {name:40s} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}")
        if verdict != "PASS":
            ok = False

    # nextpnr prints hold violations only when it finds some, and its hold
    # check cannot fail on this device, so the figures come from check_hold
    hold = re.findall(r"(\d+) Hold/min time violations", text)
    if hold:
        print(f"hold  nextpnr reports {hold[-1]} violations")
        ok = False
    ok &= checked(out, "hold.txt", "check_hold", "hold ")
    ok &= checked(out, "crossings.txt", "check_crossings", "xing ")

    # the falling-edge TXC registers, bound beside their pads before placement
    try:
        bound = [line for line in open(f"{out}/txc_place.txt") if " -> X" in line]
        print(f"txc   {len(bound)} falling-edge TXC registers bound beside their pads")
        if len(bound) != 16:
            ok = False
    except OSError:
        print("txc   no txc_place.txt: the TXC registers were not bound")
        ok = False

    if "ERROR" in text:
        for line in text.splitlines():
            if line.startswith("ERROR"):
                print(f"error {line}")
        ok = False
    print(f"pnr_summary: {'met' if ok else 'not met'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
