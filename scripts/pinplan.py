#!/usr/bin/env python3
# ============================================================================
# pinplan.py : pin and bank plan, writes the LPF and the pin table
# ============================================================================
"""Assign every top-level port of npb_top to a CABGA554 ball.

Reads the Trellis I/O database of the LFE5U-85F and writes
constraints/npb_pins.lpf and doc/pinout_table.rst. Both outputs are generated
files and are committed with this script.
"""
import argparse
import collections
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}
STANDARD = {"3.3": "LVCMOS33", "2.5": "LVCMOS25"}

# ports per bank and the PCLKT ball of each receive clock
RGMII_BANKS = {6: (0, 1), 7: (2, 3), 2: (4, 5), 3: (6, 7)}
RXC_FUNCTION = {0: "PCLKT6_0", 1: "PCLKT6_1", 2: "PCLKT7_0", 3: "PCLKT7_1",
                4: "PCLKT2_0", 5: "PCLKT2_1", 6: "PCLKT3_0", 7: "PCLKT3_1"}


def load_balls(database):
    path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, loc in iodb["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m is None:
            continue
        balls[ball] = {"bank": m["bank"], "function": m.get("function", ""),
                       "row": loc["row"], "col": loc["col"], "pio": loc["pio"]}
    return balls


class Bank:
    def __init__(self, number, balls):
        self.number = number
        mine = [b for b, v in balls.items() if v["bank"] == number]
        mine.sort(key=lambda b: (balls[b]["row"], balls[b]["col"], balls[b]["pio"]))
        self.free = mine
        self.by_function = {balls[b]["function"]: b for b in mine if balls[b]["function"]}

    def take_function(self, function):
        ball = self.by_function[function]
        self.free.remove(ball)
        return ball

    def take(self):
        if not self.free:
            raise SystemExit(f"pinplan: bank {self.number} is full")
        return self.free.pop(0)


def plan(balls):
    banks = {n: Bank(n, balls) for n in VCCIO}
    pins = []   # (port, ball, bank, comment)

    def add(port, ball, bank, comment=""):
        pins.append((port, ball, bank, comment))

    # reference clock and the receive clocks first, on their dedicated balls
    add("clk_ref", banks[6].take_function("LLC_GPLL0T_IN"), 6, "25 MHz reference, PLL input")
    for bank, ports in RGMII_BANKS.items():
        for p in ports:
            add(f"rgmii_rxc[{p}]", banks[bank].take_function(RXC_FUNCTION[p]), bank,
                f"RXC port {p}, {RXC_FUNCTION[p]}")
    add("usb_clk", banks[0].take_function("PCLKT0_0"), 0, "bridge CLKOUT, PCLKT0_0")

    # RGMII ports
    for bank, ports in RGMII_BANKS.items():
        for p in ports:
            for bit in range(4):
                add(f"rgmii_rxd[{4 * p + bit}]", banks[bank].take(), bank)
            add(f"rgmii_rx_ctl[{p}]", banks[bank].take(), bank)
            add(f"rgmii_txc[{p}]", banks[bank].take(), bank)
            for bit in range(4):
                add(f"rgmii_txd[{4 * p + bit}]", banks[bank].take(), bank)
            add(f"rgmii_tx_ctl[{p}]", banks[bank].take(), bank)
            add(f"phy_reset_n[{p}]", banks[bank].take(), bank)
    for side, bank in (("left", 6), ("right", 3)):
        add(f"mdc_{side}", banks[bank].take(), bank)
        add(f"mdio_{side}", banks[bank].take(), bank)

    # SDRAM over banks 0 and 1
    top = []
    for bank in (0, 1):
        top += [(bank, b) for b in list(banks[bank].free)]
        banks[bank].free.clear()
    top.sort(key=lambda t: balls[t[1]]["col"])
    usb = ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n"] + \
          [f"usb_data[{i}]" for i in range(8)]
    sdram = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
             "sdram_we_n"] + [f"sdram_ba[{i}]" for i in range(2)] + \
            [f"sdram_a[{i}]" for i in range(13)] + [f"sdram_dqm[{i}]" for i in range(4)] + \
            [f"sdram_dq[{i}]" for i in range(32)]
    # the bridge sits beside its clock ball in bank 0
    usb_clk_col = balls[[p for p in pins if p[0] == "usb_clk"][0][1]]["col"]
    top.sort(key=lambda t: (t[0] != 0, abs(balls[t[1]]["col"] - usb_clk_col)))
    for port in usb:
        bank, ball = top.pop(0)
        add(port, ball, bank)
    top.sort(key=lambda t: (balls[t[1]]["col"], balls[t[1]]["row"], balls[t[1]]["pio"]))
    for port in sdram:
        bank, ball = top.pop(0)
        add(port, ball, bank)

    # bottom bank: indicators and slow control
    for port in [f"led[{i}]" for i in range(8)] + ["usb_siwu_n", "ext_reset_n"]:
        add(port, banks[4].take(), 4)
    return pins, banks


def write_lpf(pins, path):
    lines = ["# " + "=" * 76,
             "# npb_pins.lpf : pin and bank plan (generated by scripts/pinplan.py)",
             "# " + "=" * 76, ""]
    by_bank = collections.defaultdict(list)
    for port, ball, bank, comment in pins:
        by_bank[bank].append((port, ball, comment))
    for bank in sorted(by_bank):
        volts = VCCIO[bank]
        lines.append(f"# bank {bank}, VCCIO {volts} V")
        for port, ball, comment in by_bank[bank]:
            lines.append(f'LOCATE COMP "{port}" SITE "{ball}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={STANDARD[volts]};')
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table(pins, banks, path):
    counts = collections.Counter(bank for _, _, bank, _ in pins)
    rows = [("Bank", "Side", "VCCIO", "Balls", "Used")]
    side = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left"}
    for bank in sorted(VCCIO):
        total = counts[bank] + len(banks[bank].free)
        rows.append((str(bank), side[bank], VCCIO[bank] + " V", str(total), str(counts[bank])))
    out = [".. Generated by scripts/pinplan.py from the Trellis I/O database. Do not edit.", ""]
    widths = [max(len(r[i]) for r in rows) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    out.append(rule)
    out.append("  ".join(r.ljust(w) for r, w in zip(rows[0], widths)))
    out.append(rule)
    for r in rows[1:]:
        out.append("  ".join(c.ljust(w) for c, w in zip(r, widths)))
    out.append(rule)
    out.append("")
    out.append(".. list of every ball")
    out.append("")
    rows = [("Port", "Ball", "Bank", "Standard", "Note")]
    for port, ball, bank, comment in pins:
        rows.append((port, ball, str(bank), STANDARD[VCCIO[bank]], comment or "-"))
    widths = [max(len(r[i]) for r in rows) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    out.append(rule)
    out.append("  ".join(r.ljust(w) for r, w in zip(rows[0], widths)))
    out.append(rule)
    for r in rows[1:]:
        out.append("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="/usr/local/share/trellis/database")
    parser.add_argument("--lpf", default="constraints/npb_pins.lpf")
    parser.add_argument("--table", default="doc/pinout_table.rst")
    args = parser.parse_args()
    balls = load_balls(args.database)
    pins, banks = plan(balls)
    seen = collections.Counter(b for _, b, _, _ in pins)
    dup = [b for b, n in seen.items() if n > 1]
    if dup:
        sys.exit(f"pinplan: balls used twice: {dup}")
    write_lpf(pins, args.lpf)
    write_table(pins, banks, args.table)
    print(f"pinplan: {len(pins)} ports placed")


if __name__ == "__main__":
    main()
