#!/usr/bin/env python3
# ============================================================================
# congestion.py : routing demand by die region and by unit
# ============================================================================
"""Routing demand of placed or routed runs, by die region and by unit."""
import argparse
import collections
import gzip
import json
import os
import re
import sys

from report_units import unit_of

# ----------------------------------------------------------------------------
# Device
# ----------------------------------------------------------------------------
# LFE5U-85F tile grid. nextpnr names every general routing wire at one tile,
# and each tile inside the edge ring holds the same set (from the chip
# database): per orientation 4 x0, 4 x1, 16 x2 and 8 x6 wires.
WIDTH, HEIGHT = 127, 96
SPAN = {"00": 1, "01": 1, "02": 2, "06": 6}
TILE_WIRES = {"H00": 4, "H01": 4, "H02": 16, "H06": 8,
              "V00": 4, "V01": 4, "V02": 16, "V06": 8}
EDGE_WIRES = {"left": 24, "right": 28, "top": 28, "bottom": 24}
TRACKS = sum(count * SPAN[kind[1:]] for kind, count in TILE_WIRES.items() if kind[0] == "H")

GENERAL_WIRE = re.compile(r"X(\d+)/Y(\d+)/([HV])(0[0126])[A-Z]\d{4}$")
LOCATION = re.compile(r"X(\d+)/Y(\d+)/")

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Synthesis names most LUTs, and flops that register another unit's signal,
# after a neighbouring net, so a name alone often gives the wrong unit. The
# source file decides where a cell has one, the name picks the instance, and
# the remaining cells follow the majority of their neighbours.
SOURCE_UNITS = [
    ("rtl/lane/npb_lane_stage.sv", "lane {0} header stages"),
    ("rtl/lane/npb_lane_xbar.sv", "lane {0} crossbar"),
    ("rtl/lane/npb_lane_capture.sv", "lane {0} crossbar"),
    ("rtl/lane/npb_lane_key.sv", "lane {0} key and hash"),
    ("rtl/lane/", "lane {0} capture and commit"),
    ("rtl/port/", "port {0}"),
    ("rtl/dedup/", "digest table"),
    ("rtl/select/", "selector"),
    ("rtl/egress/", "egress"),
    ("rtl/host/npb_host_stats.sv", "host statistics"),
    ("rtl/host/npb_usb_bridge.sv", "USB bridge"),
    ("rtl/host/", "host register bus"),
    ("rtl/trace/npb_trace_sdram.sv", "SDRAM controller"),
    ("rtl/trace/", "trace capture"),
    ("rtl/core/npb_timestamp.sv", "timestamp"),
    ("rtl/core/", "top level"),
    ("rtl/fpga/", "top level"),
]
VOTE_FANOUT = 8
VOTE_PASSES = 8
MEMORY_TYPES = {"DP16KD", "TRELLIS_RAMW"}


def fail(message):
    sys.exit(f"congestion: {message}")


def source_template(src):
    """The unit template of a cell's RTL file, "" for a shared file, None for none."""
    for part in (src or "").split("|"):
        if part.startswith("rtl/"):
            path = part.split(":")[0]
            return next((unit for prefix, unit in SOURCE_UNITS if path.startswith(prefix)), "")
    return None


def name_unit(name):
    return None if name.startswith("$") else unit_of(name)


def resolve(template, named):
    """The unit of a source template, with its instance taken from the name."""
    if "{0}" not in template:
        return template
    kind = template.split(" ")[0]
    if named and named.startswith(kind + " "):
        return template.format(named.split(" ")[1])
    return None


def assign_units(cells, nets):
    firm, kinds, fallback = {}, {}, {}
    for name, cell in cells.items():
        named = name_unit(name)
        fallback[name] = named
        template = source_template(cell["src"])
        if not template:
            # cells of shared files (FIFOs, synchronizers) and memories take the
            # instance path of their name
            if named and (template == "" or cell["type"] in MEMORY_TYPES or "$DPRAM" in name):
                firm[name] = named
            continue
        unit = resolve(template, named)
        if unit:
            firm[name] = unit
        else:
            kinds[name] = template.split(" ")[0]

    neighbours = collections.defaultdict(list)
    for net in nets.values():
        ends = [net["driver"]] + net["sinks"] if net["driver"] else list(net["sinks"])
        if len(ends) > VOTE_FANOUT + 1:
            continue
        for end in ends:
            neighbours[end].extend(other for other in ends if other != end)

    assigned = {name: unit for name, unit in firm.items() if unit}
    for _ in range(VOTE_PASSES):
        changed = 0
        for name in cells:
            if name in firm and firm[name]:
                continue
            tally = collections.Counter()
            for other in neighbours[name]:
                unit = assigned.get(other)
                if unit and (name not in kinds or unit.startswith(kinds[name] + " ")):
                    tally[unit] += 1
            if tally:
                best = tally.most_common(1)[0][0]
                if assigned.get(name) != best:
                    assigned[name] = best
                    changed += 1
        if not changed:
            break
    for name in cells:
        if name not in assigned:
            assigned[name] = fallback[name] or "top level"
    return assigned


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_json(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot parse {path}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("modules"), dict):
        fail(f"{path} is not a netlist (no modules)")
    return data["modules"]


def top_module(modules, path):
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0 ") != ""]
    if len(tops) != 1:
        tops = [modules[name] for name in ("top", "npb_top") if name in modules]
    if not tops:
        fail(f"{path} has no top module")
    return tops[0]


def connect(module):
    """Cells and nets (driver and sinks by bit) of one flat module."""
    cells, drivers, sinks = {}, {}, collections.defaultdict(list)
    for name, cell in module.get("cells", {}).items():
        attributes = cell.get("attributes", {})
        cells[name] = {"type": cell["type"], "src": attributes.get("src"),
                       "bel": attributes.get("NEXTPNR_BEL")}
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
    nets = {}
    for name, net in module.get("netnames", {}).items():
        bits = [bit for bit in net.get("bits", []) if isinstance(bit, int)]
        if len(bits) != 1 or bits[0] in nets:
            continue
        bit = bits[0]
        nets[bit] = {"name": name, "driver": drivers.get(bit), "sinks": sinks.get(bit, []),
                     "routing": net.get("attributes", {}).get("ROUTING")}
    for bit in set(drivers) | set(sinks):
        if bit not in nets:
            nets[bit] = {"name": f"$bit{bit}", "driver": drivers.get(bit),
                         "sinks": sinks.get(bit, []), "routing": None}
    return cells, {net["name"]: net for net in nets.values()}


def load_routed(path):
    modules = read_json(path)
    cells, nets = connect(top_module(modules, path))
    placed = 0
    for cell in cells.values():
        match = LOCATION.match(cell["bel"] or "")
        cell["at"] = (int(match.group(1)), int(match.group(2))) if match else None
        placed += match is not None
    if not placed:
        fail(f"{path} has no placed cell (no NEXTPNR_BEL attribute)")
    return cells, nets


def load_placement(path, netlist):
    if netlist is None:
        fail(f"{path} needs the synthesized netlist (--netlist)")
    where = {}
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(maxsplit=3)
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: not a placement line: {line.strip()[:80]}")
            where[fields[3].strip()] = (int(fields[0]), int(fields[1]), fields[2])
    if not where:
        fail(f"{path} is empty")
    cells, nets = connect(top_module(read_json(netlist), netlist))
    matched = 0
    for name, cell in cells.items():
        found = where.get(name)
        cell["at"] = found[:2] if found else None
        if found:
            cell["type"] = found[2]
            matched += 1
    if not matched:
        fail(f"no cell of {netlist} is named in {path}")
    print(f"placement: {matched:,} of {len(cells):,} netlist cells found in {path}; "
          "carry and distributed RAM cells are renamed by the packer and left out")
    return cells, nets


def load_run(source, netlist):
    if os.path.isdir(source):
        routed = os.path.join(source, "routed.json")
        if os.path.isfile(routed):
            return routed, load_routed(routed)
        return os.path.join(source, "placement.txt"), \
            load_placement(os.path.join(source, "placement.txt"), netlist)
    if source.endswith(".json"):
        return source, load_routed(source)
    return source, load_placement(source, netlist)


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
def edge_capacity(x, y):
    if x == 0:
        return EDGE_WIRES["left"]
    if x == WIDTH - 1:
        return EDGE_WIRES["right"]
    if y == 0:
        return EDGE_WIRES["top"]
    if y == HEIGHT - 1:
        return EDGE_WIRES["bottom"]
    return sum(TILE_WIRES.values())


def measure(cells, nets, units):
    rows = []
    for name, net in nets.items():
        driver = net["driver"]
        if name.startswith("$PACKER_") or (driver and cells[driver]["type"] == "DCCA"):
            continue
        points = [cells[end]["at"] for end in ([driver] if driver else []) + net["sinks"]
                  if cells[end]["at"] is not None]
        if len(points) < 2:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        sink_units = collections.Counter(units[end] for end in net["sinks"])
        used, length = [], 0
        for wire in (net["routing"] or "").split(";")[0::3]:
            match = GENERAL_WIRE.match(wire)
            if match:
                used.append((int(match.group(1)), int(match.group(2))))
                length += SPAN[match.group(4)]
        rows.append({"name": name, "unit": units[driver] if driver else "top level",
                     "sink_units": sink_units, "fanout": len(net["sinks"]),
                     "box": (min(xs), min(ys), max(xs), max(ys)),
                     "hpwl": max(xs) - min(xs) + max(ys) - min(ys),
                     "driver_at": cells[driver]["at"] if driver else None,
                     "wires": used, "length": length})
    return rows


def rudy(rows):
    """Horizontal and vertical demand per tile, each net spread over its box."""
    grids = []
    for axis in (0, 1):
        delta = [[0.0] * (WIDTH + 1) for _ in range(HEIGHT + 1)]
        for row in rows:
            x0, y0, x1, y1 = row["box"]
            density = (x1 - x0, y1 - y0)[axis] / ((x1 - x0 + 1) * (y1 - y0 + 1))
            delta[y0][x0] += density
            delta[y0][x1 + 1] -= density
            delta[y1 + 1][x0] -= density
            delta[y1 + 1][x1 + 1] += density
        for y in range(HEIGHT + 1):
            for x in range(1, WIDTH + 1):
                delta[y][x] += delta[y][x - 1]
        for y in range(1, HEIGHT + 1):
            for x in range(WIDTH + 1):
                delta[y][x] += delta[y - 1][x]
        grids.append(delta)
    return [[(grids[0][y][x], grids[1][y][x]) for x in range(WIDTH)] for y in range(HEIGHT)]


def windows(size, value):
    """Sum of value(x, y) over square windows of the die."""
    columns, lines = -(-WIDTH // size), -(-HEIGHT // size)
    total = [[0.0] * columns for _ in range(lines)]
    for y in range(HEIGHT):
        for x in range(WIDTH):
            total[y // size][x // size] += value(x, y)
    return total


def print_map(title, table, size):
    print(title)
    print("   y\\x " + "".join(f"{column * size:>4d}" for column in range(len(table[0]))))
    for line, values in enumerate(table):
        print(f"  {line * size:>4d} " + "".join(f"{value:>4.0f}" for value in values))
    print()


def hottest(table, size, count):
    ranked = sorted(((value, column, line) for line, values in enumerate(table)
                     for column, value in enumerate(values)), reverse=True)
    return [(value, column * size, line * size) for value, column, line in ranked[:count]]


def hot_group(used_at, share):
    """Tiles inside the edge ring used to share or more, and their largest touching group."""
    limit = share * sum(TILE_WIRES.values())
    hot = {tile for tile, count in used_at.items()
           if count >= limit and 0 < tile[0] < WIDTH - 1 and 0 < tile[1] < HEIGHT - 1}
    seen, best = set(), []
    for start in hot:
        if start in seen:
            continue
        group, stack = [], [start]
        seen.add(start)
        while stack:
            x, y = stack.pop()
            group.append((x, y))
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    near = (x + step_x, y + step_y)
                    if near in hot and near not in seen:
                        seen.add(near)
                        stack.append(near)
        if len(group) > len(best):
            best = group
    return len(hot), best


def parse_area(text):
    try:
        x0, y0, x1, y1 = (int(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"area {text} is not X0,Y0,X1,Y1")
    return x0, y0, x1, y1


def parse_group(text):
    name, _, pattern = text.partition("=")
    try:
        re.compile(pattern)
    except re.error as error:
        raise argparse.ArgumentTypeError(f"group {text}: {error}")
    if not name or not pattern:
        raise argparse.ArgumentTypeError(f"group {text} is not NAME=REGEX")
    return name, pattern


def window_units(rows, x0, y0, size):
    tally = collections.Counter()
    for row in rows:
        for x, y in row["wires"]:
            if x0 <= x < x0 + size and y0 <= y < y0 + size:
                tally[row["unit"]] += 1
    return tally


# ----------------------------------------------------------------------------
# Router trace
# ----------------------------------------------------------------------------
DISTANCES = (2, 8, 24, 48, 96, 1000)
ARC = re.compile(r"Routing (?:constant )?arc \d+ on net (.*) \(\d+ arcs total\):$")
BATCH = re.compile(r"Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")


def read_trace(path):
    """Search effort and rip-ups of every arc in a --debug-router log."""
    opener = gzip.open if path.endswith(".gz") else open
    if not os.path.isfile(path):
        fail(f"no file {path}")
    effort = {"arcs": 0, "visits": 0, "by_net": collections.Counter(),
              "routes_by_net": collections.Counter(), "by_sink": collections.Counter(),
              "ripups_at": collections.Counter(),
              "by_distance": collections.defaultdict(lambda: [0, 0]),
              "batches": [], "complete": False}
    net = None
    source = sink = None
    batch_visits = 0
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            if line.startswith("  total number of visited nodes: "):
                visits = int(line.rsplit(" ", 1)[1])
                effort["visits"] += visits
                batch_visits += visits
                effort["by_net"][net] += visits
                if sink:
                    effort["by_sink"][sink] += visits
                if source and sink:
                    distance = abs(source[0] - sink[0]) + abs(source[1] - sink[1])
                    bucket = next(limit for limit in DISTANCES if distance <= limit)
                    effort["by_distance"][bucket][0] += 1
                    effort["by_distance"][bucket][1] += visits
            elif line.startswith("Routing "):
                match = ARC.match(line.rstrip("\n"))
                if match:
                    net, source, sink = match.group(1), None, None
                    effort["arcs"] += 1
                    effort["routes_by_net"][net] += 1
            elif line.startswith("  source ... "):
                match = LOCATION.match(line[13:])
                source = (int(match.group(1)), int(match.group(2))) if match else None
            elif line.startswith("  sink ..... "):
                match = LOCATION.match(line[13:])
                sink = (int(match.group(1)), int(match.group(2))) if match else None
            elif line.startswith("    ripup wire ") or line.startswith("    ripup pip "):
                match = LOCATION.match(line.split()[-1])
                if match:
                    effort["ripups_at"][(int(match.group(1)), int(match.group(2)))] += 1
            elif line.startswith("Info:"):
                match = BATCH.match(line)
                if match:
                    effort["batches"].append((int(match.group(1)), int(match.group(2)),
                                              float(match.group(3)), batch_visits))
                    batch_visits = 0
                elif "Routing complete" in line:
                    effort["complete"] = True
    if not effort["arcs"]:
        fail(f"{path} holds no arc of a router1 --debug-router run")
    return effort


def report_trace(effort, units_of_nets, size, top, areas, groups):
    print("Router effort")
    print("-------------")
    state = "complete" if effort["complete"] else "not complete, figures up to the last arc"
    print(f"{effort['arcs']:,} arcs routed, {effort['visits']:,} nodes visited, routing {state}")
    print()

    print("Effort by iteration, in bins of 100,000 arcs.")
    print(f"  {'arcs':>9}  {'queue':>8}  {'seconds':>8}  {'visits':>13}  {'visits/arc':>10}  "
          f"{'us/visit':>8}")
    bins = collections.OrderedDict()
    for iteration, queue, seconds, visits in effort["batches"]:
        key = (iteration - 1) // 100000
        total = bins.setdefault(key, [0, 0, 0.0, 0])
        total[0] = iteration
        total[1] = queue
        total[2] += seconds
        total[3] += visits
    previous = 0
    for iteration, queue, seconds, visits in bins.values():
        arcs = max(1, iteration - previous)
        rate = 1e6 * seconds / visits if visits else 0.0
        print(f"  {iteration:>9,}  {queue:>8,}  {seconds:>8.0f}  {visits:>13,}  "
              f"{visits / arcs:>10.0f}  {rate:>8.2f}")
        previous = iteration
    print()

    total = max(1, effort["visits"])
    print("Effort by distance from source to sink, in tiles.")
    print(f"  {'distance':>9}  {'arcs routed':>11}  {'visits':>13}  {'share':>6}  {'visits/arc':>10}")
    lower = 0
    for limit in DISTANCES:
        arcs, visits = effort["by_distance"].get(limit, (0, 0))
        print(f"  {f'{lower}-{limit}':>9}  {arcs:>11,}  {visits:>13,}  {100 * visits / total:>5.1f}%  "
              f"{visits / max(1, arcs):>10.0f}")
        lower = limit + 1
    print()

    ripup_total = max(1, sum(effort["ripups_at"].values()))
    for x0, y0, x1, y1 in areas:
        visits = sum(count for (x, y), count in effort["by_sink"].items()
                     if x0 <= x <= x1 and y0 <= y <= y1)
        ripups = sum(count for (x, y), count in effort["ripups_at"].items()
                     if x0 <= x <= x1 and y0 <= y <= y1)
        print(f"Area x {x0}-{x1}, y {y0}-{y1}: {100 * visits / total:.1f}% of the nodes visited "
              f"(by sink), {100 * ripups / ripup_total:.1f}% of the rip-ups")
    if areas:
        print()

    table = windows(size, lambda x, y: 100.0 * effort["by_sink"].get((x, y), 0) / total)
    print_map(f"Share of nodes visited by sink window of {size} x {size} tiles, percent.",
              table, size)
    ripups = windows(size, lambda x, y: effort["ripups_at"].get((x, y), 0))
    print_map(f"Rip-ups by window of {size} x {size} tiles, hundreds.",
              [[value / 100 for value in line] for line in ripups], size)

    by_unit = collections.Counter()
    routes = collections.Counter()
    for net, visits in effort["by_net"].items():
        by_unit[units_of_nets.get(net, "not in netlist")] += visits
    for net, count in effort["routes_by_net"].items():
        routes[units_of_nets.get(net, "not in netlist")] += count
    print("Effort by unit of the driving cell.")
    print(f"  {'unit':<28}  {'arcs routed':>11}  {'visits':>13}  {'share':>6}  {'visits/arc':>10}")
    for unit, visits in by_unit.most_common():
        print(f"  {unit:<28}  {routes[unit]:>11,}  {visits:>13,}  {100 * visits / total:>5.1f}%  "
              f"{visits / max(1, routes[unit]):>10.0f}")
    print()

    buses = collections.defaultdict(lambda: [0, 0, set()])
    for net, visits in effort["by_net"].items():
        bus = buses[re.sub(r"\[\d+\]$", "", net or "")]
        bus[0] += visits
        bus[1] += effort["routes_by_net"][net]
        bus[2].add(net)
    print(f"Buses with the most visits, nets grouped by name without their bit index (top {top}).")
    print(f"  {'visits':>11}  {'share':>6}  {'nets':>5}  {'arcs routed':>11}  bus")
    for name, (visits, routes, members) in sorted(buses.items(), key=lambda item: -item[1][0])[:top]:
        print(f"  {visits:>11,}  {100 * visits / total:>5.1f}%  {len(members):>5,}  {routes:>11,}  "
              f"{name[:90]}")
    print()

    if groups:
        print("Visits by group of nets, each net in the first group whose pattern matches its name.")
        print(f"  {'group':<28}  {'nets':>7}  {'arcs routed':>11}  {'visits':>13}  {'share':>6}")
        tally = collections.defaultdict(lambda: [0, 0, 0])
        for net, visits in effort["by_net"].items():
            name = next((label for label, pattern in groups if re.search(pattern, net or "")), "other")
            tally[name][0] += 1
            tally[name][1] += effort["routes_by_net"][net]
            tally[name][2] += visits
        for name in [label for label, _ in groups] + ["other"]:
            nets, routes, visits = tally[name]
            print(f"  {name:<28}  {nets:>7,}  {routes:>11,}  {visits:>13,}  {100 * visits / total:>5.1f}%")
        print()

    print(f"Nets with the most visits (top {top}).")
    print(f"  {'visits':>11}  {'arcs routed':>11}  {'unit':<28}  net")
    for net, visits in effort["by_net"].most_common(top):
        print(f"  {visits:>11,}  {effort['routes_by_net'][net]:>11,}  "
              f"{units_of_nets.get(net, '?'):<28}  {net[:90]}")
    print()


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report_areas(rows, cells, units, areas):
    routed = any(row["wires"] for row in rows)
    for x0, y0, x1, y1 in areas:
        inside = lambda x, y: x0 <= x <= x1 and y0 <= y <= y1
        tally = collections.Counter()
        if routed:
            for row in rows:
                count = sum(1 for x, y in row["wires"] if inside(x, y))
                if count:
                    lane = row["unit"].startswith("port") and any(
                        unit.startswith("lane") for unit in row["sink_units"])
                    tally[row["unit"] + (", nets into a lane" if lane else "")] += count
            capacity = sum(edge_capacity(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))
            print(f"Area x {x0}-{x1}, y {y0}-{y1}: general routing wires used "
                  f"{sum(tally.values()):,} of {capacity:,} ({100 * sum(tally.values()) / capacity:.1f}%), "
                  "by unit of the net's driver")
        else:
            tally.update(units[name] for name, cell in cells.items()
                         if cell["at"] and inside(*cell["at"]))
            print(f"Area x {x0}-{x1}, y {y0}-{y1}: placed cells by unit")
        whole = max(1, sum(tally.values()))
        for unit, count in tally.most_common(12):
            print(f"  {unit:<42}  {count:>7,}  {100 * count / whole:>5.1f}%")
        print()


def report(label, rows, cells, units, size, top, cross):
    routed = any(row["wires"] for row in rows)
    placed = [cell for cell in cells.values() if cell["at"] is not None]
    total_hpwl = sum(row["hpwl"] for row in rows)
    print("=" * 78)
    print(f"Run {label}")
    print("=" * 78)
    print(f"{len(placed):,} cells placed, {len(rows):,} nets with two or more placed pins, "
          f"half-perimeter sum {total_hpwl:,} tiles")
    used_at = collections.Counter()
    for row in rows:
        used_at.update(row["wires"])
    if routed:
        used = sum(len(row["wires"]) for row in rows)
        length = sum(row["length"] for row in rows)
        available = sum(edge_capacity(x, y) for x in range(WIDTH) for y in range(HEIGHT))
        print(f"general routing wires used {used:,} of {available:,} ({100 * used / available:.1f}%), "
              f"{length:,} tile lengths, {length / max(1, total_hpwl):.2f} times the half-perimeter sum")
        counts = [hot_group(used_at, share)[0] for share in (0.85, 0.95)]
        size_90, group = hot_group(used_at, 0.90)
        xs, ys = [x for x, _ in group], [y for _, y in group]
        print(f"tiles with 85% of their wires used {counts[0]:,}, with 95% {counts[1]:,}; largest "
              f"touching group at 90% {len(group)} tiles in x {min(xs, default=0)}-{max(xs, default=0)}, "
              f"y {min(ys, default=0)}-{max(ys, default=0)}")
    print()

    print("Demand by region")
    print("----------------")
    demand = rudy(rows)
    table = windows(size, lambda x, y: 100.0 * max(demand[y][x]) / TRACKS / size ** 2)
    print_map(f"Half-perimeter demand of the busier direction against its {TRACKS} "
              f"tile lengths a tile, window of {size} x {size} tiles, percent.", table, size)
    if routed:
        table = windows(size, lambda x, y: 100.0 * used_at.get((x, y), 0)
                        / max(1, edge_capacity(x, y)) / size ** 2)
        print_map(f"General routing wires used, window of {size} x {size} tiles, percent.",
                  table, size)
    print("Busiest windows and the units whose nets use them." if routed
          else "Busiest windows and the units of the cells in them.")
    for value, x0, y0 in hottest(table, size, 6):
        if routed:
            tally = window_units(rows, x0, y0, size)
        else:
            tally = collections.Counter(units[name] for name, cell in cells.items()
                                        if cell["at"] and x0 <= cell["at"][0] < x0 + size
                                        and y0 <= cell["at"][1] < y0 + size)
        whole = max(1, sum(tally.values()))
        parts = ", ".join(f"{unit} {100 * count / whole:.0f}%" for unit, count in tally.most_common(4))
        print(f"  x {x0:>3}-{x0 + size - 1:<3} y {y0:>3}-{y0 + size - 1:<3} {value:>4.0f}%  {parts}")
    print()

    print("Demand by unit")
    print("--------------")
    cell_count = collections.Counter(units[name] for name, cell in cells.items() if cell["at"])
    by_unit = collections.defaultdict(list)
    for row in rows:
        by_unit[row["unit"]].append(row)
    print("Nets are given to the unit of their driving cell. Long nets span 32 tiles or more.")
    spread = collections.defaultdict(lambda: ([], []))
    for name, cell in cells.items():
        if cell["at"] and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
            spread[units[name]][0].append(cell["at"][0])
            spread[units[name]][1].append(cell["at"][1])
    print("Cell ranges hold the middle 80% of a unit's logic cells.")
    header = (f"  {'unit':<28}  {'cells':>6}  {'x range':>7}  {'y range':>7}  {'nets':>6}  {'HPWL':>7}  "
              f"{'share':>6}  {'mean':>5}  {'long':>5}")
    if routed:
        header += f"  {'wire length':>11}  {'share':>6}  {'detour':>6}"
    print(header)
    all_length = max(1, sum(row["length"] for row in rows))
    for unit in sorted(by_unit, key=lambda unit: -sum(row["hpwl"] for row in by_unit[unit])):
        members = by_unit[unit]
        hpwl = sum(row["hpwl"] for row in members)
        ranges = []
        for values in spread[unit]:
            values.sort()
            ranges.append(f"{values[len(values) // 10]}-{values[9 * len(values) // 10]}"
                          if values else "-")
        line = (f"  {unit:<28}  {cell_count[unit]:>6,}  {ranges[0]:>7}  {ranges[1]:>7}  "
                f"{len(members):>6,}  {hpwl:>7,}  "
                f"{100 * hpwl / max(1, total_hpwl):>5.1f}%  {hpwl / len(members):>5.1f}  "
                f"{sum(row['hpwl'] >= 32 for row in members):>5,}")
        if routed:
            length = sum(row["length"] for row in members)
            line += (f"  {length:>11,}  {100 * length / all_length:>5.1f}%  "
                     f"{length / max(1, hpwl):>6.2f}")
        print(line)
    print()

    print(f"Longest nets by unit (top {top}).")
    for unit in sorted(by_unit):
        print(f"  {unit}")
        for row in sorted(by_unit[unit], key=lambda row: -row["hpwl"])[:top]:
            x0, y0, x1, y1 = row["box"]
            print(f"    {row['hpwl']:>4} tiles  fanout {row['fanout']:>4}  box ({x0},{y0})-({x1},{y1})  "
                  f"{row['name'][:90]}")
    print()

    print(f"Nets that cross the die ({cross} tiles or more across or down)")
    print("-" * 60)
    crossing = [row for row in rows if row["box"][2] - row["box"][0] >= cross
                or row["box"][3] - row["box"][1] >= cross]
    groups = collections.defaultdict(list)
    for row in crossing:
        far = sorted(row["sink_units"])
        groups[(row["unit"], ", ".join(far[:3]) + (" ..." if len(far) > 3 else ""))].append(row)
    print(f"{len(crossing):,} nets. Groups by driving unit and sink units, largest first.")
    print(f"  {'nets':>5}  {'HPWL':>7}  {'fanout':>6}  driver -> sinks")
    for (driver, sinks), members in sorted(groups.items(), key=lambda item: -sum(
            row["hpwl"] for row in item[1]))[:3 * top]:
        print(f"  {len(members):>5}  {sum(row['hpwl'] for row in members):>7,}  "
              f"{max(row['fanout'] for row in members):>6}  {driver} -> {sinks}")
    print()
    print("Crossing nets of fanout 8 or less, longest first.")
    narrow = sorted((row for row in crossing if row["fanout"] <= 8), key=lambda row: -row["hpwl"])
    for row in narrow[:2 * top]:
        sinks = ", ".join(sorted(row["sink_units"]))
        print(f"  {row['hpwl']:>4} tiles  driver at {row['driver_at']}  {row['unit']} -> {sinks}  "
              f"{row['name'][:80]}")
    print()
    return {unit: (sum(row["hpwl"] for row in members), sum(row["length"] for row in members),
                   sum(row["hpwl"] >= cross for row in members))
            for unit, members in by_unit.items()}


def compare(labels, summaries):
    print("=" * 78)
    print("Comparison by unit")
    print("=" * 78)
    for number, label in enumerate(labels, 1):
        print(f"  run {number}: {label}")
    print("Half-perimeter sum, routed wire length (tile lengths) and crossing nets of each run.")
    units = sorted(set().union(*summaries), key=lambda unit: -summaries[0].get(unit, (0, 0, 0))[0])
    header = f"  {'unit':<28}" + "".join(f"  {'run ' + str(number):>26}"
                                          for number in range(1, len(labels) + 1))
    print(header)
    for unit in units:
        line = f"  {unit:<28}"
        for summary in summaries:
            hpwl, length, crossing = summary.get(unit, (0, 0, 0))
            line += f"  {hpwl:>8,} {length:>9,} {crossing:>7,}"
        print(line)
    line = f"  {'whole design':<28}"
    for summary in summaries:
        line += (f"  {sum(v[0] for v in summary.values()):>8,} "
                 f"{sum(v[1] for v in summary.values()):>9,} {sum(v[2] for v in summary.values()):>7,}")
    print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+",
                        help="pnr.sh output folder, routed.json, or placement.txt with --netlist")
    parser.add_argument("--netlist", help="synthesized netlist, for a placement.txt")
    parser.add_argument("--trace", help="log of a router1 run with --debug-router on the first "
                        "run's placement, for the search effort of every arc")
    parser.add_argument("--window", type=int, default=8, help="window size in tiles")
    parser.add_argument("--top", type=int, default=5, help="nets listed per unit")
    parser.add_argument("--cross", type=int, default=60, help="span of a crossing net in tiles")
    parser.add_argument("--area", type=parse_area, action="append", default=[],
                        help="X0,Y0,X1,Y1 of an area whose use is broken down by unit")
    parser.add_argument("--group", type=parse_group, action="append", default=[],
                        help="NAME=REGEX, a group of nets whose search effort is summed")
    args = parser.parse_args()
    if args.trace and not os.path.isfile(args.trace):
        fail(f"no file {args.trace}")

    labels, summaries = [], []
    first = None
    for source in args.runs:
        path, (cells, nets) = load_run(source, args.netlist)
        units = assign_units(cells, nets)
        rows = measure(cells, nets, units)
        if not rows:
            fail(f"{path} has no net with two placed pins")
        labels.append(path)
        summaries.append(report(path, rows, cells, units, args.window, args.top, args.cross))
        report_areas(rows, cells, units, args.area)
        if first is None:
            first = {name: units[net["driver"]] if net["driver"] else "top level"
                     for name, net in nets.items()}
    if args.trace:
        report_trace(read_trace(args.trace), first, args.window, 3 * args.top, args.area,
                     args.group)
    if len(summaries) > 1:
        compare(labels, summaries)


if __name__ == "__main__":
    main()
