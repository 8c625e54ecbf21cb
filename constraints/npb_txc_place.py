# ============================================================================
# npb_txc_place.py : falling-edge TXC registers beside their pads
# ============================================================================
# nextpnr-ecp5 --pre-place script. Each port's TXC pattern is taken from
# clk_tx on the falling edge of clk_tx90 by two registers, which feed the
# TXDATA0/TXDATA1 inputs of the port's TXC output DDR register, taken on the
# next rising edge of clk_tx90: half a period, 4 ns at 125 MHz. Left to the
# placer, these registers landed in the middle of the die, 4.5 to 5.6 ns of
# route from their pad (record release-3, run B). This script binds the two
# registers of each port to the flops of slice A of the first logic tile in
# the pad's row: x 2 for a pad on the left edge, x 124 for one on the right.
#
# The script fails unless it finds exactly two such registers for each of
# the eight TXC pads, each on a placed pad, with a free flop to bind to.
# NPB_TXC_REPORT, when set, names a file for the bindings.
import os
import re

PORTS = 8
IOL_NAME = re.compile(r"^rgmii_txc\[(\d)\]\$tr_io\$IOL$")
IOL_DATA_PORTS = {"TXDATA0", "TXDATA1"}
LEFT_X, RIGHT_X = 2, 124

problems = []

# I/O cells with their pad BEL, named "X<x>/Y<y>/PIO<letter>"
pad_bel = {}
for name, cell in ctx.cells:
    for item in cell.attrs:
        if item.first == "BEL":
            pad_bel[name] = str(item.second)


def port_net(cell, port_name):
    for item in cell.ports:
        if item.first == port_name and item.second.net is not None:
            return item.second.net.name
    return None


def param(cell, param_name):
    for item in cell.params:
        if item.first == param_name:
            return str(item.second).strip()
    return None


# falling-edge registers: flops on the inverted clock of the TXC output
# register that drive its data inputs
pairs = {}
for name, cell in ctx.cells:
    match = IOL_NAME.match(name)
    if match is None:
        continue
    port = int(match.group(1))
    clock = port_net(cell, "CLK")
    for item in cell.ports:
        if item.first not in IOL_DATA_PORTS or item.second.net is None:
            continue
        driver = item.second.net.driver.cell
        if driver is None or driver.type != "TRELLIS_FF":
            problems.append(f"{name}.{item.first} is not driven by a flop")
            continue
        if clock is None or port_net(driver, "CLK") != clock or param(driver, "CLKMUX") != "INV":
            problems.append(f"{name}.{item.first} is driven by {driver.name}, which is not a "
                            "falling-edge flop on the clock of the output register")
            continue
        pairs.setdefault(port, []).append(driver)

for port in range(PORTS):
    found = pairs.get(port, [])
    if len(found) != 2 or found[0].name == found[1].name:
        problems.append(f"port {port}: {len(found)} falling-edge TXC registers found, "
                        "two distinct ones expected")
if len(pairs) != PORTS:
    problems.append(f"{len(pairs)} TXC output registers found, {PORTS} expected")
if problems:
    raise RuntimeError("npb_txc_place: " + "; ".join(problems))

# flop sites of the two logic columns beside the side edges
free_sites = set()
for site in ctx.getBels():
    if ctx.getBelType(site) == "TRELLIS_FF" and ctx.getBelLocation(site).x in (LEFT_X, RIGHT_X) \
            and ctx.checkBelAvail(site):
        free_sites.add(str(site))

# nextpnr requires every flop of a logic tile to share clock, LSR and their
# inversions. The other six flops of each tile that holds a pair stay empty,
# and a pair cannot be moved after placement into a tile that holds other flops.
lines = []
for port in range(PORTS):
    iol = f"rgmii_txc[{port}]$tr_io$IOL"
    pio = f"rgmii_txc[{port}]$tr_io"
    bel = pad_bel.get(pio) or pad_bel.get(iol)
    if bel is None:
        raise RuntimeError(f"npb_txc_place: the pad of rgmii_txc[{port}] is not placed")
    fields = re.match(r"^X(\d+)/Y(\d+)/", bel)
    if fields is None:
        raise RuntimeError(f"npb_txc_place: unparsed pad BEL {bel} of rgmii_txc[{port}]")
    pad_x, pad_y = int(fields.group(1)), int(fields.group(2))
    if pad_x not in (0, 126):
        raise RuntimeError(f"npb_txc_place: rgmii_txc[{port}] pad at x {pad_x} is on "
                           "neither side edge")
    x = LEFT_X if pad_x == 0 else RIGHT_X
    for index, cell in enumerate(sorted(pairs[port], key=lambda c: c.name)):
        target = f"X{x}/Y{pad_y}/SLICEA.FF{index}"
        if target not in free_sites:
            raise RuntimeError(f"npb_txc_place: {target} is not a free flop site")
        free_sites.discard(target)
        cell.setAttr("BEL", target)
        lines.append(f"port {port} pad {bel} register {cell.name} -> {target}")

report = os.environ.get("NPB_TXC_REPORT")
if report:
    with open(report, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
for line in lines:
    print("npb_txc_place: " + line)
