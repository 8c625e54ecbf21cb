#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : clock, hold and utilization figures of one nextpnr run
# ============================================================================
"""Summarize a nextpnr-ecp5 log. Missing sections are failures, not zeros."""
import re
import sys

TARGETS = {"clk_core": 55.0, "clk_tx": 125.0, "clk_tx90": 125.0, "clk_sdram": 125.0,
           "clk_sdram_ps": 125.0, "usb_clk": 60.0}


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

    hold = re.findall(r"(\d+) Hold/min time violations", text)
    if hold:
        print(f"hold  violations {hold[-1]}")
        ok = False
    elif routed:
        print("hold  violations 0 (none reported)")
    else:
        print("hold  not analysed, the design was not routed")

    if "ERROR" in text:
        for line in text.splitlines():
            if line.startswith("ERROR"):
                print(f"error {line}")
        ok = False
    print(f"pnr_summary: {'met' if ok else 'not met'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
