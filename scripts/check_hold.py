#!/usr/bin/env python3
# ============================================================================
# check_hold.py : hold slack from the routed SDF
# ============================================================================
"""Hold slack of every register-to-register path within one clock or one PLL.

The SDF written by nextpnr (--sdf) is read as a timing graph. Every register
output is launched at its clock-to-out, the shortest arrival is carried
through routing and LUTs with the minimum delays, and each register input is
checked against its hold requirement plus a clock skew. Paths between outputs
of one PLL, and between the two edges of one clock, are checked against the
clock edges that the PLL parameters of the routed netlist give. Paths between
unrelated clocks and from pins are counted and not checked, and the read data
of a distributed RAM is not launched from its write clock. The check fails
when any slack is negative, when a related clock has no known edges, when
the file does not parse, or when a clock has no checked endpoint.
"""
import argparse
import collections
import contextlib
import io
import json
import os
import re
import sys

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK"}
# IOLOGIC outputs that leave a register (the SDF gives them no clock-to-out)
IOLOGIC_REGISTERED = {"INFF", "RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"}
NEGEDGE = " (negedge)"

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((-?\d+):(-?\d+):(-?\d+)\)"
                          r"\s+\((-?\d+):(-?\d+):(-?\d+)\)")
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+\((-?\d+):(-?\d+):(-?\d+)\)"
                    r"\s+\((-?\d+):(-?\d+):(-?\d+)\)")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)"
                       r"\s+\((-?\d+):(-?\d+):(-?\d+)\)\s+\((-?\d+):(-?\d+):(-?\d+)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE\s+1ps\)")

# PLL cells of a netlist
PLL_TYPE = re.compile(r'"type":\s*"EHXPLLL"')
PLL_NAME = re.compile(r'"((?:[^"\\]|\\.)*)"\s*:\s*\{$')
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
FEEDBACK = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3",
            "INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}

# Output edges in eighths of a VCO period, the step of the fine phase shift
PllOutput = collections.namedtuple("PllOutput", "period rising eighth_ps")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    cell, _, port = unescape(text).rpartition("/")
    return cell, port


class Design:
    """Timing graph of one SDF file, delays in picoseconds."""

    def __init__(self):
        self.cell_type = {}
        self.wires = collections.defaultdict(list)     # (cell, port) -> [(sink, min, max)]
        self.drivers = {}                               # sink pin -> driver pin
        self.arcs = collections.defaultdict(list)       # (cell, port) -> [(out port, min, max)]
        self.clock_to_out = {}                          # (cell, out port) -> (clock port, min, max)
        self.hold = {}                                  # (cell, port) -> (clock port, edge, hold max)
        self.setup = {}                                 # (cell, port) -> setup max
        self.clock_edge = {}                            # (cell, clock port) -> edge


def read_sdf(path):
    design = Design()
    cell = None
    timescale = False
    with open(path) as handle:
        for line in handle:
            match = INTERCONNECT.match(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                least = min(int(match.group(3)), int(match.group(6)))
                most = max(int(match.group(5)), int(match.group(8)))
                design.wires[source].append((sink, least, most))
                design.drivers[sink] = source
                continue
            match = IOPATH.match(line)
            if match and cell is not None:
                least = min(int(match.group(3)), int(match.group(6)))
                most = max(int(match.group(5)), int(match.group(8)))
                source, target = match.group(1), match.group(2)
                if source in CLOCK_PINS:
                    design.clock_to_out[(cell, target)] = (source, least, most)
                else:
                    design.arcs[(cell, source)].append((target, least, most))
                continue
            match = SETUPHOLD.match(line)
            if match and cell is not None:
                pin, edge, clock = match.group(1), match.group(2), match.group(3)
                setup = max(int(match.group(4)), int(match.group(6)))
                hold = max(int(match.group(7)), int(match.group(9)))
                known = design.hold.get((cell, pin))
                if known is None or hold > known[2]:
                    design.hold[(cell, pin)] = (clock, edge, hold)
                design.setup[(cell, pin)] = max(setup, design.setup.get((cell, pin), setup))
                design.clock_edge[(cell, clock)] = edge
                continue
            match = CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match:
                cell = unescape(match.group(1))
                design.cell_type[cell] = cell_type
                continue
            if TIMESCALE.match(line):
                timescale = True
    if not timescale:
        raise ValueError("no TIMESCALE 1ps line")
    if not design.wires or not design.hold:
        raise ValueError("no interconnect or no timing checks")
    return design


def buffer_clock(cell):
    """Clock name of a global buffer or other clock driver cell."""
    # DCCA names from nextpnr: $gbuf$clk_core, $gbuf$rgmii_rxc[0]$TRELLIS_IO_IN
    name = cell
    if name.startswith("$gbuf$"):
        name = name[len("$gbuf$"):]
        if name.endswith("$TRELLIS_IO_IN"):
            name = name[:-len("$TRELLIS_IO_IN")]
    return name


def clock_name(design, pin):
    """Name of the clock that reaches a clock pin, from its global buffer."""
    driver = design.drivers.get(pin)
    if driver is None:
        return None
    return buffer_clock(driver[0])


def domain(design, cell, clock_port):
    """Clock name, with the edge when the cell is clocked on the falling one."""
    clock = clock_name(design, (cell, clock_port))
    if clock is not None and design.clock_edge.get((cell, clock_port)) == "negedge":
        clock += NEGEDGE
    return clock


def split_domain(name):
    if name.endswith(NEGEDGE):
        return name[:-len(NEGEDGE)], True
    return name, False


def clock_sources(design):
    """PLL output (instance, port) that feeds each clock buffer."""
    sources = {}
    for (cell, port), driver in design.drivers.items():
        if port == "CLKI" and design.cell_type.get(driver[0]) == "EHXPLLL":
            sources[buffer_clock(cell)] = driver
    return sources


def analyse(design, skew_ps):
    # launch points
    arrival = {}                                        # pin -> {clock: (min ps, previous pin, max ps)}
    launches = []
    for (cell, port), (clock_port, least, most) in design.clock_to_out.items():
        clock = domain(design, cell, clock_port)
        if clock is not None:
            launches.append(((cell, port), clock, (least, most), (cell, clock_port)))
    for pin in list(design.wires):
        cell, port = pin
        if design.cell_type.get(cell) in ("IOLOGIC", "SIOLOGIC") and port in IOLOGIC_REGISTERED:
            clock = domain(design, cell, "CLK")
            if clock is not None:
                # The SDF gives no clock-to-out here. Zero is taken as the earliest,
                # which only lowers the slack, and nextpnr's 0.5 ns as the latest.
                launches.append((pin, clock, (0, 500), (cell, "CLK")))
    for cell, cell_type in design.cell_type.items():
        if cell_type == "TRELLIS_IO" and (cell, "O") in design.wires:
            launches.append(((cell, "O"), "<async>", (0, 0), (cell, "O")))
    for pin, clock, (least, most), clock_pin in launches:
        arrival.setdefault(pin, {})[clock] = (least, clock_pin, most)

    # order of the combinational graph
    successors = collections.defaultdict(list)
    indegree = collections.Counter()
    for source, sinks in design.wires.items():
        for sink, least, most in sinks:
            if sink[1] in CLOCK_PINS:
                continue
            successors[source].append((sink, least, most))
            indegree[sink] += 1
    for (cell, port), outputs in design.arcs.items():
        for output, least, most in outputs:
            successors[(cell, port)].append(((cell, output), least, most))
            indegree[(cell, output)] += 1
    for cell, cell_type in design.cell_type.items():
        if cell_type == "DCCA" and not cell.startswith("$gbuf$"):
            successors[(cell, "CLKI")].append(((cell, "CLKO"), 0, 0))
            indegree[(cell, "CLKO")] += 1

    nodes = set(successors) | set(indegree)
    ready = collections.deque(node for node in nodes if indegree[node] == 0)
    visited = 0
    while ready:
        node = ready.popleft()
        visited += 1
        here = arrival.get(node)
        for target, least, most in successors.get(node, ()):
            if here:
                there = arrival.setdefault(target, {})
                for clock, (early, _, late) in here.items():
                    known = there.get(clock)
                    if known is None:
                        there[clock] = (early + least, node, late + most)
                    elif early + least < known[0] or late + most > known[2]:
                        there[clock] = (min(early + least, known[0]),
                                        node if early + least < known[0] else known[1],
                                        max(late + most, known[2]))
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if visited != len(nodes):
        raise ValueError(f"combinational loop: {len(nodes) - visited} pins not ordered")

    # same-clock checks, other endpoints kept for the clock relations
    results = collections.defaultdict(list)           # clock -> [(slack, pin, arrival, hold)]
    others = []                                        # (launch, capture, pin, early, late, hold, setup)
    for (cell, port), (clock_port, edge, hold) in design.hold.items():
        capture = domain(design, cell, clock_port)
        for launch, (early, _, late) in arrival.get((cell, port), {}).items():
            if launch != capture or capture is None:
                others.append((launch, capture, (cell, port), early, late, hold,
                               design.setup.get((cell, port), 0)))
                continue
            results[capture].append((early - hold - skew_ps, (cell, port), early, hold))
    return results, others, arrival


def number(value):
    """Integer parameter as Yosys and nextpnr write it (32 binary digits)."""
    text = str(value).strip()
    if len(text) == 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def read_plls(path):
    """EHXPLLL cells of a JSON netlist, found without parsing the whole file."""
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    cells = {}
    for match in PLL_TYPE.finditer(text):
        start = text.rfind("{", 0, match.start())
        name = PLL_NAME.search(text, max(0, start - 1000), start + 1) if start >= 0 else None
        cell = decoder.raw_decode(text, start)[0] if name else None
        if not isinstance(cell, dict) or cell.get("type") != "EHXPLLL":
            raise ValueError("an EHXPLLL cell is not laid out as nextpnr writes it")
        cells[json.loads(f'"{name.group(1)}"')] = cell
    return cells


def pll_output(parameters, attributes, port):
    def value(key):
        if key not in parameters:
            raise ValueError(f"no parameter {key}")
        return number(parameters[key])

    if parameters.get("DPHASE_SOURCE", "DISABLED") != "DISABLED":
        raise ValueError("phase is set at run time (DPHASE_SOURCE)")
    if parameters.get(f"{port}_ENABLE") != "ENABLED":
        raise ValueError(f"{port} is not enabled")
    if number(parameters.get(f"{port}_TRIM_DELAY", 0)) != 0:
        raise ValueError(f"{port}_TRIM_DELAY is not modelled")
    feedback = FEEDBACK.get(parameters.get("FEEDBK_PATH"))
    if feedback is None:
        raise ValueError(f"feedback path {parameters.get('FEEDBK_PATH')} is not modelled")
    if "FREQUENCY_PIN_CLKI" not in attributes:
        raise ValueError("no FREQUENCY_PIN_CLKI attribute")

    vco_mhz = (float(attributes["FREQUENCY_PIN_CLKI"]) / value("CLKI_DIV")
               * value("CLKFB_DIV") * value(f"{feedback}_DIV"))
    return PllOutput(8 * value(f"{port}_DIV"), 8 * value(f"{port}_CPHASE") + value(f"{port}_FPHASE"),
                     1e6 / vco_mhz / 8)


def pll_edges(cells):
    """Output edges of every PLL, or the reason why they are not known."""
    edges = {}
    for name, cell in cells.items():
        parameters, attributes = cell.get("parameters", {}), cell.get("attributes", {})
        for port in PLL_OUTPUTS:
            try:
                edges[(name, port)] = pll_output(parameters, attributes, port)
            except ValueError as error:
                edges[(name, port)] = f"{name}/{port}: {error}"
    return edges


def load_edges(netlist):
    if isinstance(netlist, dict):
        return pll_edges(netlist)
    try:
        return pll_edges(read_plls(netlist))
    except (OSError, ValueError) as error:
        return f"netlist {netlist} not read: {error}"


def edge_rule(launch, capture, sources, edges):
    """Launch, hold and setup edges in ps on the PLL's time base, or the reason
    why they are not known. The base is CLKOP's rising edge."""
    if isinstance(edges, str):
        return edges
    outputs = []
    for clock, falling in (split_domain(launch), split_domain(capture)):
        source = sources.get(clock)
        if source is None:
            return f"{clock} is not a PLL output, its period is not known"
        output = edges.get(source)
        if output is None:
            return f"{source[0]} is not in the netlist"
        if isinstance(output, str):
            return output
        outputs.append((output, falling))
    (launch_output, launch_falling), (capture_output, capture_falling) = outputs
    if launch_output.period != capture_output.period:
        return "dividers differ, the phase relation is not derived"

    # PLL outputs are taken to have a 50% duty cycle
    period = launch_output.period
    base = edges.get((sources[split_domain(launch)[0]][0], "CLKOP"))
    base = base.rising if isinstance(base, PllOutput) else 0
    launch_edge = (launch_output.rising + (period // 2 if launch_falling else 0) - base) % period
    capture_edge = (capture_output.rising + (period // 2 if capture_falling else 0) - base) % period
    gap = (launch_edge - capture_edge) % period
    window = period - gap if gap else period
    scale = launch_output.eighth_ps
    return (round(launch_edge * scale), round((launch_edge - gap) * scale),
            round((launch_edge + window) * scale))


def is_related(launch, capture, sources):
    if launch in (None, "<async>") or capture is None:
        return False
    launch_clock, capture_clock = split_domain(launch)[0], split_domain(capture)[0]
    if launch_clock == capture_clock:
        return True
    launch_source, capture_source = sources.get(launch_clock), sources.get(capture_clock)
    return launch_source is not None and capture_source is not None \
        and launch_source[0] == capture_source[0]


def relate(design, others, skew_ps, netlist):
    """Slack of the endpoints between related clocks, and the unrelated counts."""
    sources = clock_sources(design)
    edges = None
    rules = {}
    checks = collections.defaultdict(list)            # (launch, capture) -> [(hold, setup, pin, ...)]
    unchecked = collections.Counter()
    for launch, capture, pin, early, late, hold, setup in others:
        if not is_related(launch, capture, sources):
            unchecked[(launch, capture)] += 1
            continue
        if edges is None:
            edges = load_edges(netlist)
        if (launch, capture) not in rules:
            rules[(launch, capture)] = edge_rule(launch, capture, sources, edges)
        rule = rules[(launch, capture)]
        if isinstance(rule, str):
            checks[(launch, capture)].append((None, None, pin, early, late, hold, setup))
            continue
        launch_edge, hold_edge, setup_edge = rule
        hold_slack = early + launch_edge - hold_edge - hold - skew_ps
        setup_slack = setup_edge - launch_edge - late - setup - skew_ps
        checks[(launch, capture)].append((hold_slack, setup_slack, pin, early, late, hold, setup))
    return checks, rules, unchecked, sources, edges


def trace(arrival, pin, clock):
    path = [pin]
    while True:
        entry = arrival.get(pin, {}).get(clock)
        if entry is None or entry[1] == pin:
            break
        pin = entry[1]
        path.append(pin)
        if pin[1] in CLOCK_PINS:
            break
    return list(reversed(path))


def report(path, skew_ps, worst_paths, expect_clocks, netlist=None):
    if netlist is None:
        netlist = os.path.join(os.path.dirname(os.path.abspath(path)), "routed.json")
    try:
        design = read_sdf(path)
        results, others, arrival = analyse(design, skew_ps)
    except (OSError, ValueError) as error:
        print(f"check_hold: FAIL, {path}: {error}")
        return False
    checks, rules, unchecked, sources, edges = relate(design, others, skew_ps, netlist)

    # same clock and edge
    ok = True
    print(f"check_hold: {path}, clock skew {skew_ps / 1000:.3f} ns added to every hold requirement")
    print("columns <0.1 to <0.3: endpoints whose slack is below that many ns")
    print(f"{'clock':24s} {'endpoints':>9s} {'worst (ns)':>10s} {'<0.1':>6s} {'<0.2':>6s} {'<0.3':>6s} "
          f"{'fail':>5s}  verdict")
    for clock in sorted(results):
        slacks = sorted(entry[0] for entry in results[clock])
        below = [sum(1 for slack in slacks if slack < limit) for limit in (100, 200, 300)]
        failing = sum(1 for slack in slacks if slack < 0)
        verdict = "PASS" if failing == 0 else "FAIL"
        ok &= failing == 0
        print(f"{clock:24s} {len(slacks):9d} {slacks[0] / 1000:10.3f} {below[0]:6d} {below[1]:6d} "
              f"{below[2]:6d} {failing:5d}  {verdict}")
    for clock in expect_clocks:
        if clock not in results:
            print(f"{clock:24s} no endpoint checked  FAIL")
            ok = False
    if not results and not checks:
        print("check_hold: no path checked  FAIL")
        ok = False

    # related clocks
    if checks:
        origin = netlist if isinstance(netlist, str) else "the self-test netlist"
        print(f"\nrelated clocks, PLL parameters from {origin}")
        rows = []
        for clock, source in sorted(sources.items()):
            output = edges.get(source) if isinstance(edges, dict) else None
            base = edges.get((source[0], "CLKOP")) if isinstance(edges, dict) else None
            if isinstance(output, PllOutput) and isinstance(base, PllOutput):
                rising = (output.rising - base.rising) % output.period * output.eighth_ps
                rows.append(f"  {clock:22s} {source[0] + '/' + source[1]:22s} "
                            f"{output.period * output.eighth_ps / 1000:11.3f} {rising / 1000:11.3f}")
        if rows:
            print(f"  {'clock':22s} {'output':22s} {'period (ns)':>11s} {'rising (ns)':>11s}")
            print("\n".join(rows))
        print("hold against the latest capture edge at or before the launch edge, setup against the next;")
        print("edges in ns from the launch edge, the clock skew is taken off both slacks")
        print(f"{'launch -> capture':40s} {'endpoints':>9s} {'hold edge':>9s} {'worst hold':>10s} "
              f"{'setup edge':>10s} {'worst setup':>11s} {'fail':>5s}  verdict")
        for pair in sorted(checks):
            entries = checks[pair]
            name = f"{pair[0]} -> {pair[1]}"
            rule = rules[pair]
            if isinstance(rule, str):
                print(f"{name:40s} {len(entries):9d}  phase unknown, {rule}  FAIL")
                ok = False
                continue
            launch_edge, hold_edge, setup_edge = rule
            failing = sum(1 for entry in entries if entry[0] < 0 or entry[1] < 0)
            ok &= failing == 0
            print(f"{name:40s} {len(entries):9d} {(hold_edge - launch_edge) / 1000:9.3f} "
                  f"{min(entry[0] for entry in entries) / 1000:10.3f} {(setup_edge - launch_edge) / 1000:10.3f} "
                  f"{min(entry[1] for entry in entries) / 1000:11.3f} {failing:5d}  "
                  f"{'PASS' if failing == 0 else 'FAIL'}")

    # worst paths
    for clock in sorted(results):
        for slack, pin, time, hold in sorted(results[clock])[:worst_paths]:
            print(f"\nshortest path, {clock}: slack {slack / 1000:.3f} ns = arrival {time / 1000:.3f}"
                  f" - hold {hold / 1000:.3f} - skew {skew_ps / 1000:.3f}")
            for step in trace(arrival, pin, clock):
                print(f"  {step[0]}/{step[1]}")
    for pair in sorted(checks):
        if isinstance(rules[pair], str):
            continue
        launch_edge, hold_edge, setup_edge = rules[pair]
        shortest = sorted(checks[pair], key=lambda entry: entry[0])[:worst_paths]
        for slack, _, pin, early, late, hold, setup in shortest:
            print(f"\nshortest path, {pair[0]} -> {pair[1]}: slack {slack / 1000:.3f} ns"
                  f" = arrival {early / 1000:.3f} + launch edge {launch_edge / 1000:.3f}"
                  f" - hold edge {hold_edge / 1000:.3f} - hold {hold / 1000:.3f} - skew {skew_ps / 1000:.3f}")
            for step in trace(arrival, pin, pair[0]):
                print(f"  {step[0]}/{step[1]}")
        _, slack, pin, early, late, hold, setup = min(checks[pair], key=lambda entry: entry[1])
        print(f"\nlongest path, {pair[0]} -> {pair[1]}: setup slack {slack / 1000:.3f} ns = setup edge"
              f" {setup_edge / 1000:.3f} - launch edge {launch_edge / 1000:.3f} - arrival {late / 1000:.3f}"
              f" - setup {setup / 1000:.3f} - skew {skew_ps / 1000:.3f}, at {pin[0]}/{pin[1]}")

    if unchecked:
        print("\nnot checked, unrelated clocks and pins (launch clock -> capture clock: endpoints)")
        for (launch, capture), count in sorted(unchecked.items(), key=lambda item: str(item[0])):
            print(f"  {launch} -> {capture}: {count}")
    print(f"check_hold: {'PASS' if ok else 'FAIL'}")
    return ok


# PLL A as npb_top sets it, 625 MHz VCO
SELF_TEST_PLLS = {"u_pll_a": {
    "type": "EHXPLLL",
    "parameters": {"DPHASE_SOURCE": "DISABLED", "FEEDBK_PATH": "CLKOP", "CLKI_DIV": 1, "CLKFB_DIV": 5,
                   "CLKOP_ENABLE": "ENABLED", "CLKOP_DIV": 5, "CLKOP_CPHASE": 2, "CLKOP_FPHASE": 0,
                   "CLKOS_ENABLE": "ENABLED", "CLKOS_DIV": 5, "CLKOS_CPHASE": 3, "CLKOS_FPHASE": 2,
                   "CLKOS2_ENABLE": "ENABLED", "CLKOS2_DIV": 5, "CLKOS2_CPHASE": 2, "CLKOS2_FPHASE": 0,
                   "CLKOS3_ENABLE": "ENABLED", "CLKOS3_DIV": 5, "CLKOS3_CPHASE": 4, "CLKOS3_FPHASE": 4},
    "attributes": {"FREQUENCY_PIN_CLKI": "25"}}}

# rising edges after clk_tx, from the clocks table of the tarim-npb specification, section 2
SPECIFIED_PHASE_PS = {"CLKOP": 0, "CLKOS": 2000, "CLKOS2": 0, "CLKOS3": 4000}


def self_test():
    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "crossings")
    ok = True

    # phases derived from the PLL parameters
    edges = pll_edges(SELF_TEST_PLLS)
    base = edges[("u_pll_a", "CLKOP")]
    for port, expected in SPECIFIED_PHASE_PS.items():
        output = edges[("u_pll_a", port)]
        phase = round((output.rising - base.rising) % output.period * output.eighth_ps)
        period = round(output.period * output.eighth_ps)
        print(f"u_pll_a/{port}: period {period / 1000:.3f} ns, rising edge {phase / 1000:.3f} ns")
        if phase != expected or period != 8000:
            print(f"check_hold: self-test derived {phase} ps for u_pll_a/{port}, expected {expected} ps")
            ok = False

    # verdict and reason of each case
    cases = [("hold_good.sdf", True, "check_hold: PASS"),
             ("hold_violation.sdf", False, "slack -0.181 ns"),
             ("hold_unparsed.sdf", False, "no TIMESCALE 1ps line"),
             ("hold_related_good.sdf", True, "clk_tx -> clk_tx90 (negedge)"),
             ("hold_related_violation.sdf", False, "clk_tx -> clk_sdram: slack -0.181 ns"),
             ("hold_related_setup.sdf", False, "clk_tx90 (negedge) -> clk_tx90: setup slack -0.181 ns"),
             ("hold_related_unknown.sdf", False, "phase unknown, u_pll_b is not in the netlist")]
    for name, expected, text in cases:
        print(f"--- {name}, expected {'PASS' if expected else 'FAIL'} with '{text}'")
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            result = report(os.path.join(here, name), 0, 1, [], SELF_TEST_PLLS)
        print(output.getvalue(), end="")
        if result != expected or text not in output.getvalue():
            print(f"check_hold: self-test wrong verdict or reason on {name}")
            ok = False
    print(f"check_hold: self-test {'passed' if ok else 'failed'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf", nargs="?")
    parser.add_argument("--clock-skew", type=float, default=0.0,
                        help="ns added to every hold requirement (the routed SDF gives global clocks zero delay)")
    parser.add_argument("--paths", type=int, default=1, help="worst paths listed per clock")
    parser.add_argument("--expect", action="append", default=[], help="clock that must have checked endpoints")
    parser.add_argument("--netlist", help="routed JSON netlist with the PLL parameters "
                                          "(default: routed.json beside the SDF)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.sdf:
        parser.error("an SDF file is needed")
    sys.exit(0 if report(args.sdf, round(args.clock_skew * 1000), args.paths, args.expect, args.netlist) else 1)


if __name__ == "__main__":
    main()
