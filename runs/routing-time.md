# routing-time: where router1's time goes on the whole design

## 1. Runs

Router1 took 6,290 to 14,311 s on the three routed seeds of run D (commit
e7731d6, record *release-4*, section 3.2) against 4,077 to 5,904 s on the
four seeds of run B (commit 4583da4, record *release-3*, section 5.2). Both
runs placed with the static placer and held only the block RAMs in their
regions. This record reads the router logs and routed netlists of both runs
and adds two runs of its own on the netlist of run D and seed 1. Each ran on
one core beside the place and route of other work.

| Run | Change against run D, seed 1 | Outcome |
|-----|------------------------------|---------|
| R1 | router1 with `--debug-router`, nothing written after routing | routing equal to run D, seed 1, in 11,796 s, with the search of every arc logged |
| R2 | every logic cell held in its unit region (`NPB_FLOORPLAN=all`) | legalised, routed in 9,057 s, every clock met in nextpnr's analysis |

Both runs used the netlist, constraints and scripts of commit e7731d6 and
the nextpnr options of `scripts/pnr.sh` at that commit. R1 added
`--debug-router -q --log <file>`, which makes router1 log every arc it
routes with its source and sink wires, the nodes its search visited and each
wire it took from another net (832 MB of log). Its placement file is
identical to that of run D, seed 1, and all 777 progress lines of its router
log carry the same arc counts, so R1 repeats that routing arc for arc.

The routed netlists were read by the new `scripts/congestion.py`.

```
python3 scripts/congestion.py <release>/pnr-seed1 <release>/pnr-seed2
python3 scripts/congestion.py <release>/pnr-seed1 --area 96,0,119,31 --area 44,64,71,87 \
        --trace <R1>/pnr-debug.log \
        --group 'port data into slices=^u_core\.rx_(data|eof)' \
        --group 'descriptor copy=u_lane\.(table_wr_|stage_entry_q)' \
        --group 'lane 0 key endpoints=g_lane\[0\]\.u_lane\.u_key\.end_' \
        --group 'egress into TX FIFOs=u_port\.tx_in_data' \
        --group 'slice write enables=u_slice\.push' --group 'constant nets=^\$PACKER_'
python3 scripts/congestion.py <run>/placement.txt --netlist <synth>/npb_top.json
```

The script gives every cell a unit. The cell's RTL source file decides where
it has one, the cell name picks the instance, and a cell with neither takes
the unit of most of its neighbours, because synthesis names LUTs and some
flops after another unit's net. A net belongs to the unit of its driver. For
each run the script reports, by window of 8 by 8 tiles and by unit, the
half-perimeter demand and, for a routed run, the general routing wires used.
These are the x0, x1, x2 and x6 wires, 64 of them named at each tile of the
LFE5U-85F. It counts the tiles used to 85% and 95%, finds the largest group
of touching tiles used to 90%, breaks down the use of any area given with
`--area`, and lists the longest nets of each unit and the nets that cross
the die. With `--trace` it sums the search effort of a router1 debug log by
phase, distance, window, area, unit, bus and any group of nets given with
`--group`. Given a missing file, a truncated JSON file, a JSON file that is
not a netlist or a malformed placement line, it stops with a message and
exit status 1, which was seen once for each.

## 2. Router1 progress

Router1 routes one arc at a time from a queue ordered by criticality. When
the cheapest path of an arc runs over wires of another net, it takes them
and puts the arcs that used them back in the queue. Wires are never shared,
so router1 has no count of overused wires, and its log gives for every 1,000
arcs only the arcs routed with and without a rip-up, the arcs left in the
queue and the time. Each rip-up raises a penalty on the wire and on the net,
and the penalties are not reset during a run, so a region that is ripped
again and again makes every later search that ends there visit more nodes. A
search stops at twice the nodes it needed to first reach its sink.

The table below gives the progress of every routed seed of runs B and D. The
arcs routed count each arc every time it is routed.

| Run, seed | Router1 time (s) | Arcs routed | Routings per arc | With a rip-up | Half the arcs left at (s) | A tenth left at (s) | Time after 5% left (s) | ms per arc, first half | ms per arc, second half |
|-----------|------------------|-------------|------------------|---------------|---------------------------|---------------------|------------------------|------------------------|-------------------------|
| B, 1      | 4,077            | 584,959     | 2.09             | 28%           | 875                       | 3,146               | 363                    | 4.2                    | 8.5                     |
| B, 2      | 4,850            | 627,025     | 2.24             | 29%           | 845                       | 3,564               | 542                    | 3.9                    | 9.8                     |
| B, 3      | 5,904            | 672,174     | 2.40             | 30%           | 1,003                     | 4,342               | 621                    | 4.5                    | 10.9                    |
| B, 4      | 4,353            | 612,297     | 2.19             | 28%           | 821                       | 3,403               | 287                    | 3.8                    | 9.0                     |
| D, 1      | 14,311           | 776,860     | 2.78             | 35%           | 1,670                     | 10,894              | 834                    | 6.1                    | 25.2                    |
| D, 2      | 6,290            | 804,202     | 2.88             | 32%           | 944                       | 4,546               | 563                    | 3.8                    | 9.6                     |
| D, 3      | 12,347           | 895,368     | 3.20             | 36%           | 1,560                     | 9,334               | 1,454                  | 5.6                    | 17.6                    |
| R2        | 9,057            | 791,131     | 2.83             | 35%           | 768                       | 5,080               | 2,846                  | 3.2                    | 15.1                    |

The time of run D is not lost in a long tail. The last 5% of the arcs took
287 to 1,454 s on every seed of runs B and D. Seeds 1 and 3 of run D lost
their time between half and a tenth of the arcs left, where an arc cost 25.2
and 17.6 ms against 9.6 ms on seed 2 and 8.5 to 10.9 ms in run B. Seed 1
routed fewer arcs than seed 2, so its hours come from the cost of some
searches and not from their number. They come in bursts. A progress line
typically covers 5 to 10 s, but 100 of the 777 lines of seed 1 cover more
than 30 s each and together 8,156 s, 57% of the router time, for example:

```
Info:     505000 |   153345     348525 |  566   434 |     60650|     206.45    7197.74|
Info:     536000 |   166433     366156 |  526   474 |     53478|     266.29    8344.16|
```

Such lines make up 4,223 s (34%) on seed 3, 365 s (6%) on seed 2 and 0 to
859 s in run B. R1 has the same bursts at the same arc counts, so they come
from the searches and not from the load of the machine. The three seeds of
run D also routed side by side from 17:05 to 18:50, and in those 105 minutes
seed 2 routed all of its 804,202 arcs, seed 3 550,000 and seed 1 397,000.

Run D also costs more than run B on its best seed. Seed 2 routed each arc
2.88 times against 2.09 to 2.40 in run B and took 31% longer than the mean
of run B (4,796 s). After 400,000 arcs had been routed, run B had 49,880 to
66,067 arcs left, seed 2 of run C (the netlist of run B with the TXC
registers bound beside their pads, record *release-4*, section 2) 65,227,
and run D 83,928 to 100,633.

## 3. Congestion

The table below compares the routed seeds. The tile figures count the tiles
inside the edge ring whose 64 general routing wires are used to 85% or 95%,
and the hot group is the largest group of touching tiles used to 90% or
more. Clock and constant nets are left out here and in the rest of this
section. The top right is the area x 96 to 119, y 0 to 31 (6% of the tiles),
and the digest area is x 44 to 71, y 64 to 87. The placed wire length is the
placer's own figure after refinement.

| Run, seed | Router1 time (s) | Placed wire length | Wires used | Tiles at 85% | Tiles at 95% | Largest hot group (tiles, x, y) | Top right used | Digest area used |
|-----------|------------------|--------------------|------------|--------------|--------------|---------------------------------|----------------|------------------|
| B, 1      | 4,077            | 565,052            | 58.9%      | 657          | 22           | 51, 54 to 69, 75 to 85          | 60.9%          | 77.9%            |
| B, 2      | 4,850            | 576,832            | 59.3%      | 744          | 21           | 65, 47 to 62, 75 to 87          | 64.2%          | 78.7%            |
| B, 3      | 5,904            | 571,073            | 59.5%      | 759          | 49           | 143, 47 to 68, 69 to 86         | 64.3%          | 80.9%            |
| B, 4      | 4,353            | 595,206            | 60.3%      | 813          | 57           | 142, 51 to 70, 67 to 83         | 62.4%          | 79.9%            |
| D, 1      | 14,311           | 619,722            | 61.5%      | 1,012        | 99           | 146, 96 to 117, 11 to 24        | 76.3%          | 76.6%            |
| D, 2      | 6,290            | 626,545            | 62.4%      | 1,207        | 77           | 46, 93 to 103, 20 to 28         | 71.0%          | 80.4%            |
| D, 3      | 12,347           | 643,948            | 62.9%      | 1,388        | 115          | 130, 44 to 61, 69 to 87         | 74.8%          | 79.5%            |
| R2        | 9,057            | 628,066            | 61.5%      | 1,166        | 87           | 172, 36 to 69, 39 to 53         | 57.1%          | 75.5%            |

Seed 3 of run D also has 154 tiles at 90% in the top right, in smaller
groups.

The whole-design figures do not order the seeds. Seed 1 of run D has the
shortest placement and the fewest tiles at 85% of run D and is the slowest. The
digest area is 75 to 81% used on every run and holds the largest hot group
on seeds 3 and 4 of run B, which routed in 5,904 and 4,353 s. The one figure
that follows the router time of runs B and D is the use of the top right, 61
to 64% in run B, 71% on seed 2 of run D and 75 and 76% on its seeds 3 and 1.

The table below lists the units whose nets use the wires of the top right.

| Unit | B, seed 1 | D, seed 1 | D, seed 2 |
|------|-----------|-----------|-----------|
| port 4 | 22.7% | 20.6% | 25.6% |
| lane 1 capture and commit | 14.9% | 22.0% | 19.3% |
| lane 0 key and hash | 19.0% | 16.8% | |
| lane 0 crossbar | 21.1% | 9.9% | 2.6% |
| lane 1 key and hash | | | 10.9% |
| lane 1 crossbar | | | 9.7% |
| ports 4 to 7, nets into the lane | 1.1% | 12.4% | 12.7% |
| port 5, other nets | 2.1% | 7.1% | 4.0% |
| wires used of 48,288 | 60.9% | 76.3% | 71.0% |

Two things meet there. Lane 0's key and crossbar are placed at the top right
on every seed of run B and on seeds 1 and 3 of run D (the middle 80% of
their cells at x 88 to 112 and 65 to 106), beside port 4 and far from lane
0's capture logic (x 8 to 64), although the floorplan of the specification
(section 16) gives lane 0 the left half. Only seed 2 of run D put lane 0's
key at x 51 to 70 and lane 1's at x 91 to 103. And the two-entry lane slices
of commit e7731d6 changed the nets from each port's RX FIFO into its lane.
In run B the single entry sat beside the FIFO with its hold multiplexer, and
one net a bit, driven by that LUT, crossed to a LUT of the lane's port
multiplexer. In run D synthesis merges the entries' read multiplexer into
the lane's port multiplexer, the placer pulls both entries to it, and each
FIFO bit travels to the data inputs (M) of two flops beside that
multiplexer.

The table below compares these nets.

| Nets from the ports into the lanes | B, seed 1 | D, seed 1 | D, seed 2 |
|------------------------------------|-----------|-----------|-----------|
| nets | 1,065 | 1,065 | 1,065 |
| mean fanout | 1.05 | 2.03 | 2.03 |
| half-perimeter sum (tiles) | 9,203 | 41,904 | 49,433 |
| routed wire (tile lengths) | 11,004 | 61,501 | 67,327 |
| all nets of the ports, routed wire | 220,327 | 297,345 | 279,506 |
| whole design, routed wire | 1,164,682 | 1,238,039 | 1,255,855 |

On seed 1 the nets of the ports used 77,018 tile lengths more than on seed 1
of run B, while the whole design used 73,357 more, so the ports account for
all of the extra wire of run D. The share of the right-hand ports lands in
the top right, where lane 1's slices and aggregator sit.

Three other groups of long nets were found. The read data of the two lane
buffers reaches the egress multiplexers of the ports on both sides of the
die (256 nets of fanout 8, about 100 tiles each, 49,105 tile lengths on seed
1, 4% of the wire). The descriptor copy into the header stages (294 nets of
mean fanout 29, each lane's write enable, address and entry reaching its ten
stages) uses 84,447 tile lengths. The tool-port flags of lane 1 that the
placer put beside the host on seed 2 (record *release-4*, section 3.2) are
three nets of 106 to 113 tiles, which matter for timing and not for routing
time.

## 4. Router effort

R1 logged 770,416 searches that visited 1,777 million nodes in all. The time
per visited node stayed between 4.8 and 9.5 µs over the run, so the visits
measure where the time went. The table below gives the effort by phase.

| Arcs routed | Arcs left | Seconds | Nodes visited (millions) | Visits per arc |
|-------------|-----------|---------|--------------------------|----------------|
| 100,000 | 222,179 | 273 | 48 | 482 |
| 200,000 | 169,936 | 426 | 88 | 880 |
| 300,000 | 129,381 | 754 | 148 | 1,481 |
| 400,000 | 94,078 | 1,926 | 324 | 3,240 |
| 500,000 | 60,724 | 1,602 | 252 | 2,518 |
| 600,000 | 37,979 | 2,678 | 391 | 3,910 |
| 700,000 | 19,284 | 1,620 | 260 | 2,604 |
| 776,860 | 0 | 2,517 | 266 | 3,457 |

The effort is concentrated in place. Searches whose sink lies in the top
right made 57.7% of all visits. The area holds 6% of the tiles and saw 27%
of the rip-ups. The digest area, the other hot area, drew 4.0% of the visits
and 11.9% of the rip-ups. The 2,407 searches that visited more than 100,000
nodes each made 29.5% of all visits, and 2,058 of them ended in the top
right. Twenty searches visited more than a million nodes. Arcs that end on a
flop's data input (M) cost 5,623 visits on average against 750 to 2,400 on a
LUT input, and make 31.3% of the visits with 12.9% of the searches. The
worst searches repeat on the same arcs. The arc below runs from port 7's RX
FIFO read register to an entry of lane 1's slice 48 rows up. It was searched
at arc counts 370,263, 505,320, 505,336 and 505,338 with 0.6 to 1.9 million
nodes each time, and the route it gave up here ran out to the right edge
(x 122) and back.

```
-- 505338 --
Routing arc 0 on net u_core.rx_data[934] (2 arcs total):
  source ... X108/Y64/Q0_SLICE
  sink ..... X106/Y16/M0_SLICE
  unbind X109/Y64/H02E0201
  unbind X113/Y64/H06E0103
  unbind X119/Y64/H06E0103
  unbind X122/Y61/V06N0103
  unbind X122/Y55/V06N0203
  unbind X122/Y49/V06N0203
  unbind X122/Y45/V02N0701
  unbind X122/Y41/V06N0203
  unbind X122/Y35/V06N0203
  unbind X122/Y29/V06N0203
  unbind X122/Y23/V06N0203
  unbind X122/Y17/V06N0203
  unbind X122/Y11/V06N0203
  unbind X119/Y8/H06W0203
  unbind X113/Y8/H06W0303
  unbind X110/Y11/V06S0303
  unbind X107/Y14/H06W0303
  unbind X107/Y15/V02S0601
  unbind X106/Y16/M0
  unbind X106/Y16/M0_SLICE
  total number of visited nodes: 1931949
```

The table below groups the visits by the nets' purpose, with the groups of
section 1. Five groups of 2,670 nets, 2% of the nets, drew 63.5% of the
effort.

| Nets | Count | Arcs routed | Share of visits |
|------|-------|-------------|-----------------|
| port data into the lane slices (`u_core.rx_data`, `rx_eof`) | 1,032 | 20,774 | 22.6% |
| descriptor copy into the stages (`table_wr_*`, `stage_entry_q`) | 294 | 60,052 | 15.8% |
| lane 0 key endpoints (`u_key.end_a`, `end_b`) | 288 | 18,513 | 12.0% |
| egress into the TX FIFOs (`tx_in_data`) | 1,024 | 6,263 | 7.9% |
| slice write enables (`u_slice.push`) | 32 | 12,071 | 5.2% |
| constant nets | 2 | 2,078 | 1.2% |
| every other net | 127,735 | 650,665 | 35.3% |

Lane 0's copy write enable alone (`table_wr_en_q`, one net reaching the
distributed RAMs of ten stages) had its arcs routed 10,476 times and drew
8.1% of the visits. By unit, the capture and commit logic of both lanes drew
30.7%, lane 0's key and hash 13.2% (5,715 visits an arc), ports 4 to 7
together 28.8% (3,904 to 8,772 visits an arc), and the header stages 6.2%
with 24% of the arcs routed.

## 5. Unit regions with the static placer

With every logic cell held in its unit region, the static placer legalised
the design in its one strict legalisation pass (R2). The floorplan script
constrained 122,888 of 123,116 logic cells and filled the regions to 30 to
46% of their LUT sites, the host to 62%. Routing began 31 minutes after the
start, and the placement ended at a wire length of 628,066 against 619,722
without the regions. The figures after routing, from nextpnr's own analysis,
are given below in MHz.

| Clock | Target | R2 | Run D, seed 1 |
|-------|--------|----|---------------|
| clk_core | 55 | 69.42 | 72.63 |
| clk_tx | 125 | 128.90 | 166.83 |
| clk_tx90 | 125 | 356.63 | 356.63 |
| clk_sdram | 125 | 157.98 | 149.23 |
| rgmii_rxc[0..7] | 125 | 157.21 to 171.79 | 154.80 to 166.92 |
| usb_clk | 60 | 80.09 | 82.30 |

The regions moved lane 0's key to x 41 to 58 and both crossbars to their
lanes' halves, and the top right fell to 57.1% used. Router1 took 9,057 s,
against 11,796 s for R1, which routed the same seed beside it over the whole
of that time with its logging on. The hot area moved to the middle of the
die, where the lane regions meet the digest table, selector and egress (172
tiles at 90% or more in x 36 to 69, y 39 to 53), and 2,846 s went to the
last 5% of the arcs. After 400,000 arcs R2 had 82,933 left, about as many as
run D (83,928 to 100,633), so the regions moved the congestion without
removing the demand.

## 6. Fixes

The fixes below are ranked by the gain that the figures above support.

1. Keep each port's slice entries and their read multiplexer beside its RX
   FIFO, so that one net a bit, driven by a LUT and ending on a LUT input,
   crosses to the lane as in run B. The read multiplexer must survive
   flattening (a keep attribute on its output, or the slice kept as a
   hierarchy), which costs back part of the 257 LUT4 that the merge saved
   (record *units*, section 1). The aggregator's ready then crosses the die
   to the three flops of each slice as one net, the path that led clk_core
   in run B when it reached 131 enables. These nets drew 22.6% of seed 1's
   search effort and the slice write enables another 5.2%. They hold the
   costliest searches of the run and account for the 73,357 tile lengths
   that run D adds to run B. The expected result is a routing
   time back in the range of run B (4,077 to 5,904 s), since run C, which
   differs from run B only by the bound TXC registers, had the arcs left of
   run B after 400,000 arcs. This was not built or run.
2. Hold every logic cell in its unit region with the static placer, by
   making `NPB_FLOORPLAN=all` the default of `scripts/pnr.sh`. The
   legaliser accepted it on seed 1 and every clock met in nextpnr's
   analysis. It keeps lane 0's key out of the top right, whose endpoint
   nets drew 12.0% of the effort, and it routed seed 1 23% faster than R1
   beside it. It was measured on one seed only, clk_tx kept 0.24 ns of
   slack against 2.01 ns on run D, seed 1, and the hot area moved to the
   middle, so this gain adds to fix 1 rather than replacing it.
3. Register the descriptor copy (write enable, address and entry) once
   beside each group of three or four stages, so that no copy net reaches
   all ten stages. The copy runs only during a commit, where three more
   cycles lengthen a pause of about 215 cycles. These 294 nets had their
   arcs routed 60,052 times and drew 15.8% of the effort. At one register
   group per lane per three stages the cost is about 850 flops.
4. Register the read data of each lane buffer once on each side of the die
   beside the egress multiplexers of that side's four ports. The 256
   crossing nets of fanout 8 use 4% of the wire, and the nets into the TX
   FIFOs that follow them drew 7.9% of the effort. The cost is about 512
   flops and a cycle of egress latency.
5. Reduce the area of the header stages. They hold 27 to 32% of the wire
   but their nets are short, and they drew 6.2% of the effort with 24% of
   the arcs, so area there lowers the whole demand but not the hot areas.
   The eleventh stage adds to that demand. Its run, in progress when this
   record was written, had 106,855 to 115,233 arcs left after 400,000
   against 83,928 to 100,633 in run D, its seed 2 routed in 9,802 s with
   506,221 wires used and 2,000 tiles at 85%, and its seeds 1 and 3 were
   still routing after 11,500 s.
6. The tool-port flags of lane 1 are a timing fix. Their three nets do not
   change the routing time.
7. No placer setting is justified by the reports. The static placer of
   nextpnr 0.11.1 takes no density or spreading option (it stops spreading
   at a fixed 10% overlap), and `--no-tmdriv` would drop the timing that
   run D meets. The heap placer's placements were slower still (record
   *release-3*, run A). A sweep of seeds would pick a lucky placement, not
   remove the hot area.
8. No router setting is justified either. Router1 reads four settings
   (`router1/maxIterCnt`, `cleanupReroute`, `fullCleanupReroute` and
   `useEstimate`), none of which weighs congestion, and derives its
   penalties from the architecture. `--tmg-ripup` adds routing passes, and
   router2 did not converge on this design (record *pnr-fourth*).

Until fixes 1 and 2 land, a slow seed will again reach the four-hour limit
of `scripts/pnr.sh`, as seed 1 of run D did with 15,759 s of placement and
routing.

## 7. Not run or not checked

* Fixes 1, 3 and 4 were not built, placed or routed, so their gains are
  expected from the shares above and from run B, not measured.
* R2 was run on one seed. Its bitstream was not packed, and the crossing,
  hold and interface budget checks of `scripts/pnr.sh` were not run on it,
  because it was started without the report, SDF and configuration outputs.
* R1 and R2 shared the machine with four place and route runs of the
  eleven-stage design and other work, so their times compare with each
  other only roughly and with runs B and D only loosely. How much of R1's
  time the debug log cost was not measured.
* Router1 gives no congestion picture during routing. The rip-up positions
  and search sizes of R1 stand in for it, and they exist for seed 1 only.
  The other seeds were compared by their routed netlists.
* The unit of a cell comes from its source file, its name and its
  neighbours. A LUT whose neighbours belong to two units may be counted in
  the wrong one, and the unit shares above carry that uncertainty.
* The capacity of a tile counts the 64 general routing wires named at it.
  Local wires, the LUT and flop input multiplexers and the global clock
  network are not counted.

