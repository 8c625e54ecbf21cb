# ============================================================================
# npb_floorplan.py : unit regions for nextpnr-ecp5 --pre-place
# ============================================================================
import os
import re

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Coordinates are nextpnr tile positions on the LFE5U-85F: x 0 to 126 from
# left to right, y 0 to 95 from top to bottom, logic in x 2 to 124 and y 2 to
# 93. Block RAM rows are y 22, 46, 70 and 82, multiplier rows y 10, 34, 58.
# Bounds are inclusive. The lane regions overlap the smaller regions on
# purpose, so that a lane can fill what the ports, trace, host and centre
# leave free. Each smaller region is sized to about twice its unit, because
# the heap placer spreads to a density of one half and cannot legalize a
# region filled beyond that.

# name          x0   y0   x1   y1   cell name prefixes
REGIONS = [
    ("port2",      2,   2,  31,  22, ["u_core.g_port[2].u_port."]),
    ("port3",      2,  23,  31,  46, ["u_core.g_port[3].u_port."]),
    ("port0",      2,  47,  31,  70, ["u_core.g_port[0].u_port."]),
    ("port1",      2,  71,  31,  93, ["u_core.g_port[1].u_port."]),
    ("port4",     94,   2, 124,  22, ["u_core.g_port[4].u_port."]),
    ("port5",     94,  23, 124,  46, ["u_core.g_port[5].u_port."]),
    ("port6",     94,  47, 124,  70, ["u_core.g_port[6].u_port."]),
    ("port7",     94,  71, 124,  93, ["u_core.g_port[7].u_port."]),
    ("lane0",      2,   2,  63,  93, ["u_core.g_lane[0].u_lane."]),
    ("lane1",     63,   2, 124,  93, ["u_core.g_lane[1].u_lane."]),
    ("trace",     32,   2,  55,  22, ["u_core.u_trace."]),
    ("host",      56,   2,  93,  22, ["u_core.u_host.", "u_core.u_usb_bridge."]),
    ("centre",    44,  40,  83,  93, ["u_core.u_digest_table.", "u_core.u_selector.",
                                      "u_core.u_egress."]),
]

# Block RAM sites. The unit regions overlap, and the annealing refinement
# swaps two block RAMs without checking the region of the one it displaces.
# A RAM left outside its region, with no site of its region within one tile
# of the nearest edge, makes the refinement search for a site without end
# (record placer-stall). Every unit's block RAMs are therefore held in a set
# of sites of its own, and no site belongs to two sets. Each row of block
# RAMs is split between the units by x range.
#
# The four block RAMs of each later header stage's input delay have a set of
# their own: four sites next to each other in one row, or two above two in
# the same columns of rows 70 and 82, so that the stage's logic gathers
# round them. The stages of a lane follow each other along the rows, from
# row 22 beside the lane's own RAMs, through row 46, to rows 70 and 82 beside
# the centre, where the crossbar and key unit meet the digest table. With
# one set for all of a lane's RAMs, a stage's four were drawn up to three
# rows apart and its data crossed the die (record release-10).
# set            spans (block RAM row, x0, x1), bounds inclusive
RAM_SITES = {
    "port2":         [(22, 2, 19)],
    "port3":         [(46, 2, 19)],
    "port0":         [(70, 2, 19)],
    "port1":         [(82, 2, 19)],
    "port4":         [(22, 105, 124)],
    "port5":         [(46, 105, 124)],
    "port6":         [(70, 105, 124)],
    "port7":         [(82, 105, 124)],
    "trace":         [(22, 32, 44)],
    "host":          [(22, 58, 64)],
    "centre":        [(46, 58, 64), (70, 44, 82), (82, 44, 82)],
    "lane0":         [(22, 22, 31), (22, 55, 55)],
    "lane0_stage1":  [(22, 46, 53)],
    "lane0_stage2":  [(46, 49, 55)],
    "lane0_stage3":  [(46, 40, 46)],
    "lane0_stage4":  [(46, 31, 37)],
    "lane0_stage5":  [(46, 22, 28)],
    "lane0_stage6":  [(70, 22, 24), (82, 22, 24)],
    "lane0_stage7":  [(70, 26, 28), (82, 26, 28)],
    "lane0_stage8":  [(70, 31, 33), (82, 31, 33)],
    "lane0_stage9":  [(70, 35, 37), (82, 35, 37)],
    "lane0_stage10": [(70, 40, 42), (82, 40, 42)],
    "lane1":         [(22, 87, 102)],
    "lane1_stage1":  [(22, 69, 75)],
    "lane1_stage2":  [(22, 78, 84)],
    "lane1_stage3":  [(46, 69, 75)],
    "lane1_stage4":  [(46, 78, 84)],
    "lane1_stage5":  [(46, 87, 93)],
    "lane1_stage6":  [(46, 96, 102)],
    "lane1_stage7":  [(70, 98, 100), (82, 98, 100)],
    "lane1_stage8":  [(70, 93, 96), (82, 93, 96)],
    "lane1_stage9":  [(70, 89, 91), (82, 89, 91)],
    "lane1_stage10": [(70, 84, 87), (82, 84, 87)],
}
STAGE_RAM = re.compile(r"u_core\.g_lane\[(\d)\]\.u_lane\.g_stage\[(\d+)\]\.")

# Synthesis names most LUTs and many flops after a neighbouring net, which is
# often a port of another unit, so the source file of flops and carry cells
# decides where it can. A file listed here belongs to one region, and a file
# under a listed folder to one region of that kind, picked by the cell name.
# Cells of shared files (synchronizers, FIFOs) and LUTs follow their
# neighbours, and only memories are taken by name alone.
FILE_REGIONS = {
    "rtl/host/npb_host.sv": "host",
    "rtl/host/npb_host_stats.sv": "host",
    "rtl/host/npb_usb_bridge.sv": "host",
    "rtl/trace/npb_trace.sv": "trace",
    "rtl/trace/npb_trace_handshake.sv": "trace",
    "rtl/trace/npb_trace_sdram.sv": "trace",
    "rtl/dedup/npb_digest_table.sv": "centre",
    "rtl/select/npb_selector.sv": "centre",
    "rtl/egress/npb_egress.sv": "centre",
    "rtl/egress/npb_cmd_fifo.sv": "centre",
}
FOLDER_KINDS = {"rtl/port/": "port", "rtl/lane/": "lane"}

# top-level glue, left to the placer
GLUE_FILES = {"rtl/core/npb_core.sv", "rtl/core/npb_timestamp.sv",
              "rtl/core/npb_reset_ctrl.sv", "rtl/fpga/npb_top.sv"}

# Only these cell types are constrained. I/O cells, PLLs, global buffers and
# the top-level glue are left to the placer.
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

# Cells that nextpnr places as one cluster (the two halves of a CCU2C, a
# carry chain, the six LUTs and write slice of a distributed RAM, a LUT and
# the flop its output feeds through DI) are joined through these connections
# and constrained as one group. The heap placer cannot legalize a cluster
# split over two regions and retries without end.
CHAIN_PORTS = {"FCO", "FCI", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1",
               "WADO2", "WADO3"}

# nets wider than this (clocks, resets, enables) carry no placement vote
VOTE_FANOUT = 8
VOTE_PASSES = 6


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def union(parent, first, second):
    first, second = find(parent, first), find(parent, second)
    if first != second:
        parent[second] = first


def region_of(name):
    for region, _, _, _, _, prefixes in REGIONS:
        for prefix in prefixes:
            if name.startswith(prefix):
                return region, prefix
    return None, None


def source_file(cell):
    for item in cell.attrs:
        if item.first == "src":
            for part in str(item.second).split("|"):
                if part.startswith("rtl/"):
                    return part.split(":")[0]
    return None


# ----------------------------------------------------------------------------
# Cells, groups and nets
# ----------------------------------------------------------------------------
# the nextpnr maps cannot be iterated inside a comprehension
cells = {}
for name, cell in ctx.cells:
    if cell.type in PLACED_TYPES and not name.startswith("$PACKER"):
        cells[name] = cell
parent = {name: name for name in cells}

stems = {}
for name in cells:
    stem = name.rsplit("$", 1)[0] if "$" in name[1:] else name
    if stem in stems:
        union(parent, stems[stem], name)
    else:
        stems[stem] = name

neighbours = {name: [] for name in cells}
for name, cell in cells.items():
    for item in cell.ports:
        port_name, port = item.first, item.second
        net = port.net
        if net is None:
            continue
        ends = []
        if net.driver.cell is not None:
            ends.append(net.driver.cell.name)
        for user in net.users:
            if user.cell is not None:
                ends.append(user.cell.name)
            if len(ends) > VOTE_FANOUT + 1 and port_name not in CHAIN_PORTS:
                break
        ends = [end for end in ends if end in cells and end != name]
        if port_name in CHAIN_PORTS:
            for end in ends:
                union(parent, name, end)
        elif len(ends) <= VOTE_FANOUT:
            neighbours[name].extend(ends)
        if cell.type == "TRELLIS_FF" and port_name == "DI" and net.driver.cell is not None \
                and net.driver.cell.type == "TRELLIS_COMB" and net.driver.cell.name in cells:
            union(parent, name, net.driver.cell.name)

# ----------------------------------------------------------------------------
# Firm regions from the source file, then the name prefix
# ----------------------------------------------------------------------------
matched = {prefix: 0 for *_, prefixes in REGIONS for prefix in prefixes}
firm = {}
tentative = {}
glue = set()
for name, cell in cells.items():
    region, prefix = region_of(name)
    if prefix is not None:
        matched[prefix] += 1
    path = source_file(cell)
    if path in GLUE_FILES:
        glue.add(name)
        continue
    if path in FILE_REGIONS:
        firm[name] = FILE_REGIONS[path]
        continue
    kind = next((kind for folder, kind in FOLDER_KINDS.items()
                 if path is not None and path.startswith(folder)), None)
    if kind is not None:
        if region is not None and region.startswith(kind):
            firm[name] = region
        continue
    if cell.type in ("DP16KD", "TRELLIS_RAMW") or "$DPRAM" in name or "$RAMW" in name:
        if region is not None:
            firm[name] = region
        else:
            glue.add(name)
        continue
    tentative[name] = region

unused = [prefix for prefix, count in matched.items() if count == 0]
if unused:
    raise RuntimeError(f"npb_floorplan: no cell matches {', '.join(unused)}")

# ----------------------------------------------------------------------------
# Remaining cells follow the majority of their neighbours
# ----------------------------------------------------------------------------
# A flop or carry cell of the glue stays free, and so does every LUT whose
# neighbours are free.
assigned = dict(firm)
for _ in range(VOTE_PASSES):
    changed = 0
    for name in cells:
        if name in firm or name in glue:
            continue
        tally = {}
        for other in neighbours[name]:
            region = assigned.get(other)
            if region is not None:
                tally[region] = tally.get(region, 0) + 1
        if tally:
            best = max(tally.items(), key=lambda item: item[1])[0]
            if assigned.get(name) != best:
                assigned[name] = best
                changed += 1
    if changed == 0:
        break
for name, region in tentative.items():
    if name not in assigned and region is not None:
        assigned[name] = region

# one region for each group, by majority
votes = {}
for name, region in assigned.items():
    root = find(parent, name)
    votes.setdefault(root, {})
    votes[root][region] = votes[root].get(region, 0) + 1
final = {}
for name in cells:
    root = find(parent, name)
    if root in votes:
        final[name] = max(votes[root].items(), key=lambda item: item[1])[0]

# block RAMs go to their unit's set of sites
ram_sites = {f"{unit}_ram": set() for unit in RAM_SITES}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    location = ctx.getBelLocation(bel)
    for unit, spans in RAM_SITES.items():
        if any(location.y == row and x0 <= location.x <= x1 for row, x0, x1 in spans):
            ram_sites[f"{unit}_ram"].add(bel)
stage_rams = {}
for name, region in final.items():
    if cells[name].type == "DP16KD":
        stage = STAGE_RAM.match(name)
        stage_set = stage and f"lane{stage.group(1)}_stage{stage.group(2)}"
        if stage_set in RAM_SITES:
            final[name] = stage_rams[name] = f"{stage_set}_ram"
        else:
            final[name] = f"{region}_ram"

# ----------------------------------------------------------------------------
# Capacity of each region
# ----------------------------------------------------------------------------
bounds = {region: (x0, y0, x1, y1) for region, x0, y0, x1, y1, _ in REGIONS}
capacity = {region: {} for region in list(bounds) + list(ram_sites)}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in PLACED_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in bounds.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[region][kind] = capacity[region].get(kind, 0) + 1

for region, sites in ram_sites.items():
    capacity[region]["DP16KD"] = len(sites)

demand = {region: {} for region in capacity}
for name, region in final.items():
    if region not in demand:
        raise RuntimeError(f"npb_floorplan: block RAM {name} of a unit with no block RAM sites")
for name, region in final.items():
    kind = cells[name].type
    demand[region][kind] = demand[region].get(kind, 0) + 1

# ----------------------------------------------------------------------------
# Report, check and constrain
# ----------------------------------------------------------------------------
# nextpnr keeps print() out of its log, so the summary can also go to a file
lines = ["region     x0  y0  x1  y1      LUT used/sites   fill  FF fill"
         "   RAMW used/sites  DP16KD used/sites"]
problems = []
for region in capacity:
    used, sites = demand[region], capacity[region]
    if not used:
        problems.append(f"region {region} has no cells")
        continue
    for kind in sorted(PLACED_TYPES):
        if used.get(kind, 0) > sites.get(kind, 0):
            problems.append(f"region {region} needs {used[kind]} {kind} and holds "
                            f"{sites.get(kind, 0)}")
    if region in ram_sites:
        continue
    x0, y0, x1, y1 = bounds[region]
    comb = used.get("TRELLIS_COMB", 0)
    comb_sites = sites.get("TRELLIS_COMB", 0)
    ff_fill = used.get("TRELLIS_FF", 0) / max(1, sites.get("TRELLIS_FF", 0))
    lines.append(f"{region:8s} {x0:4d}{y0:4d}{x1:4d}{y1:4d} {comb:9d}/{comb_sites:<7d}"
                 f" {comb / max(1, comb_sites):5.0%} {ff_fill:7.0%} "
                 f"{used.get('TRELLIS_RAMW', 0):8d}/{sites.get('TRELLIS_RAMW', 0):<7d} "
                 f"{used.get('DP16KD', 0):9d}/{sites.get('DP16KD', 0)}")
lines.append("block RAM sites  used/sites  spans (row: x0-x1)")
for region, sites in ram_sites.items():
    spans = ", ".join(f"{row}: {x0}-{x1}" for row, x0, x1 in RAM_SITES[region[:-4]])
    lines.append(f"{region:17s} {demand[region].get('DP16KD', 0):3d}/{len(sites):<3d}  {spans}")
lines.append(f"{len(final)} of {len(cells)} logic cells constrained, {len(firm)} by source "
             f"file or name, {len(final) - len(firm)} by their neighbours, {len(glue)} glue "
             "cells free")

# no block RAM site in two sets
owners = {}
for region, sites in ram_sites.items():
    for bel in sites:
        owners.setdefault(bel, []).append(region)
for bel, regions in owners.items():
    if len(regions) > 1:
        location = ctx.getBelLocation(bel)
        problems.append(f"block RAM site X{location.x}/Y{location.y} lies in sets "
                        f"{' and '.join(regions)}")
# The stage sets are bound site by site, tile t of a delay to the set's
# site t in row and column order. Held as regions of four sites for four
# RAMs, the static placer had not converged after 1,986 iterations when it
# was stopped (record release-10, section 6).
ordered = {region: sorted(ram_sites[region], key=lambda bel: (ctx.getBelLocation(bel).y,
                                                              ctx.getBelLocation(bel).x))
           for region in set(stage_rams.values())}
bindings = {}
for name, region in stage_rams.items():
    tile = re.search(r"g_tile\[(\d+)\]", name)
    sites = ordered[region]
    if tile is None or int(tile.group(1)) >= len(sites):
        problems.append(f"block RAM {name} has no site of its own in {region}")
        continue
    bindings[name] = str(sites[int(tile.group(1))])
if len(set(bindings.values())) != len(bindings):
    problems.append("two stage block RAMs are bound to one site")
lines.append(f"{len(bindings)} stage block RAMs bound to their sites")
lines += problems

report = os.environ.get("NPB_FLOORPLAN_REPORT")
if report:
    with open(report, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
for line in lines:
    print("npb_floorplan: " + line)
if problems:
    raise RuntimeError("npb_floorplan: " + "; ".join(problems))

# NPB_FLOORPLAN_CELLS=memories constrains the block RAMs alone. With every
# logic cell constrained, the heap legaliser found no place for some flops
# of unusual control sets (reset synchronizers) on three seeds of four.
only_memories = os.environ.get("NPB_FLOORPLAN_CELLS", "all") == "memories"
for region, (x0, y0, x1, y1) in bounds.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
# a set of sites is made as a region of its first site's tile, to which the
# other sites are added; only block RAMs are constrained to it
for region, sites in ram_sites.items():
    first = min(sites, key=lambda bel: (ctx.getBelLocation(bel).y, ctx.getBelLocation(bel).x))
    location = ctx.getBelLocation(first)
    ctx.createRectangularRegion(region, location.x, location.y, location.x, location.y)
    for bel in sites:
        ctx.addBelToRegion(region, bel)
constrained = 0
for name, region in final.items():
    if only_memories and cells[name].type != "DP16KD":
        continue
    if name in bindings:
        cells[name].setAttr("BEL", bindings[name])
    else:
        ctx.constrainCellToRegion(name, region)
    constrained += 1
scope = ", block RAMs only" if only_memories else ""
print(f"npb_floorplan: {constrained} cells constrained{scope}")
if report:
    with open(report, "a") as handle:
        handle.write(f"{constrained} cells constrained{scope}\n")

# ----------------------------------------------------------------------------
# Receive slices beside their ports
# ----------------------------------------------------------------------------
# Each lane's receive slice (two entries a bit) and its read multiplexer (the
# LUT that both entries of a bit feed) are bound to fixed sites at the inner
# edge of the port region whose FIFO fills the slice. One net a bit, from a
# LUT to a LUT, then crosses into the lane. With the entries placed beside
# the lane, every FIFO bit ran to two flop inputs across the die, which cost
# router1 most of its search effort (record routing-time). Fixed sites are
# used because, with the same cells held in the port regions, the strict
# legaliser had not finished on any of four seeds after 40 minutes (record
# release-6).
#
# Every flop of a logic tile shares clock and LSR, and both flops of a slice
# share CE, so a tile takes four bits: entry 0 in slices A and B with the
# four LUTs, entry 1 in slices C and D. The slice state is left to the placer.
SLICE_WIDTH = 131
SLICE_COLUMNS = {"left": (31, 30), "right": (94, 95)}

free_sites = set()
for site in ctx.getBels():
    if ctx.getBelType(site) in ("TRELLIS_FF", "TRELLIS_COMB") and ctx.checkBelAvail(site):
        free_sites.add(str(site))

slice_lines = []
slice_problems = []
for lane in range(2):
    for index in range(4):
        port = 4 * lane + index
        prefix = f"u_core.g_lane[{lane}].u_lane.g_rx[{index}].u_slice."
        entries = {name: cell for name, cell in cells.items()
                   if name.startswith(prefix + "entry") and cell.type == "TRELLIS_FF"}
        readers = {}
        enables = {}
        for name, cell in entries.items():
            word = 0 if name.startswith(prefix + "entry0") else 1
            loads = []
            for item in cell.ports:
                if item.first == "Q" and item.second.net is not None:
                    for user in item.second.net.users:
                        if user.cell is not None:
                            loads.append(user.cell)
                if item.first == "CE" and item.second.net is not None:
                    enables.setdefault(word, set()).add(item.second.net.name)
            if len(loads) != 1 or loads[0].type != "TRELLIS_COMB":
                slice_problems.append(f"slice entry {name} feeds {len(loads)} cells, not one LUT")
                continue
            readers.setdefault(loads[0].name, [None, None])
            readers[loads[0].name][word] = cell
        bits = [(name, pair) for name, pair in sorted(readers.items()) if None not in pair]
        if len(entries) != 2 * SLICE_WIDTH or len(bits) != SLICE_WIDTH:
            slice_problems.append(f"slice {prefix} has {len(entries)} entry flops and {len(bits)} "
                                  f"read LUTs fed by one entry of each word, not "
                                  f"{2 * SLICE_WIDTH} and {SLICE_WIDTH}")
            continue
        if len(enables.get(0, ())) != 1 or len(enables.get(1, ())) != 1:
            slice_problems.append(f"slice {prefix} entries do not share one enable a word")
            continue

        # tiles nearest the middle of the region, in the two inner columns
        _, x0, y0, x1, y1, _ = next(item for item in REGIONS if item[0] == f"port{port}")
        columns = SLICE_COLUMNS["left" if x0 == 2 else "right"]
        middle = (y0 + y1) / 2
        tiles = []
        for y in range(y0, y1 + 1):
            for column, x in enumerate(columns):
                names = [f"X{x}/Y{y}/SLICE{letter}.{kind}{number}"
                         for letter in "ABCD" for kind in ("K", "FF") for number in (0, 1)]
                if all(name in free_sites for name in names):
                    tiles.append((abs(y - middle), column, x, y))
        tiles.sort()
        needed = (SLICE_WIDTH + 3) // 4
        if len(tiles) < needed:
            slice_problems.append(f"port {port} region has {len(tiles)} free tiles in columns "
                                  f"{columns}, {needed} needed")
            continue
        used = sorted(tiles[:needed], key=lambda tile: (tile[2], tile[3]))
        for tile, (_, _, x, y) in enumerate(used):
            for offset, (reader, (first, second)) in enumerate(bits[4 * tile:4 * tile + 4]):
                near, number = "AB"[offset // 2], offset % 2
                far = "CD"[offset // 2]
                for cell, site in ((cells[reader], f"X{x}/Y{y}/SLICE{near}.K{number}"),
                                   (first, f"X{x}/Y{y}/SLICE{near}.FF{number}"),
                                   (second, f"X{x}/Y{y}/SLICE{far}.FF{number}")):
                    free_sites.discard(site)
                    cell.setAttr("BEL", site)
        xs = sorted({tile[2] for tile in used})
        ys = sorted({tile[3] for tile in used})
        slice_lines.append(f"port {port} slice {prefix[:-1]}: {SLICE_WIDTH} bits in {needed} tiles, "
                           f"x {xs[0]} to {xs[-1]}, y {ys[0]} to {ys[-1]}")

if report:
    with open(report, "a") as handle:
        handle.write("".join(line + "\n" for line in slice_lines + slice_problems))
for line in slice_lines + slice_problems:
    print("npb_floorplan: " + line)
if slice_problems:
    raise RuntimeError("npb_floorplan: " + "; ".join(slice_problems))
