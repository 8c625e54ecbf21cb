# Model Run: Tool-Port Shares

## 1. Run

The run was made with `scripts/model_runs.sh <build>` at seed 1, which runs
`npb_shares --flows 100000 --seed 1 --weights 0,0,4,3,0,0,2,1`. The
repository was at commit 8f44d72, with the generator sources of this record
in the working tree. It takes under a second on one core.

The bucket table is the model's weighted build for tool ports 2, 3, 6 and 7
at weights 4, 3, 2 and 1. Each of the 100,000 flows is a random flow of one
of six stacks (Ethernet, C-tag, S-tag with C-tag, VXLAN, GTP-U, GRE), with
TCP, UDP, ICMP or ESP inside and 30% of inner addresses IPv6. Both
directions of each flow are built as frames and parsed by the model, and the
flow's tool port is selected from the hash of the parsed key.

## 2. Figures

The bucket quotas came out as below, each within one bucket of its exact
share.

| Port | Weight | Buckets first | Exact quota |
|------|--------|---------------|-------------|
| 2    | 4      | 819           | 819.2       |
| 3    | 3      | 614           | 614.4       |
| 6    | 2      | 410           | 409.6       |
| 7    | 1      | 205           | 204.8       |

The flow shares with every tool port live are given below, in percent.

| Port | Target | Share  | Deviation |
|------|--------|--------|-----------|
| 2    | 40.000 | 40.146 | +0.146    |
| 3    | 30.000 | 29.900 | -0.100    |
| 6    | 20.000 | 20.037 | +0.037    |
| 7    | 10.000 | 9.917  | -0.083    |

With one tool port failed, the other ports' deviations from their
renormalized weights were as follows (points). No flow of a live port moved
in any of the four cases.

| Failed port | Flows moved off it | Port 2 | Port 3 | Port 6 | Port 7 |
|-------------|--------------------|--------|--------|--------|--------|
| 2           | 40,146             |        | -0.029 | +0.185 | -0.156 |
| 3           | 29,900             | +0.100 |        | -0.077 | -0.023 |
| 6           | 20,037             | +0.146 | -0.098 |        | -0.048 |
| 7           | 9,917              | +0.103 | -0.140 | +0.038 |        |

Every parsed key was the one the frame was built with, and both directions
of every flow gave one hash. The run printed `npb_shares: 0 misses`.

## 3. Result

The target is met. Every share is within 0.5 points of its weight, also
after a failure, and only the failed port's flows moved. Seeds 2 to 5 also
gave no miss, with a largest deviation of 0.334 points. Note that the flow
shares are sampled, with a standard deviation of about 0.15 points for the
40% port, so the margin to 0.5 points is about three standard deviations.

The check was seen to fail on a bad input. A table built for weights
5:3:2:1 and judged against 4:3:2:1 (`--table-weights 0,0,5,3,0,0,2,1`) gave
17 misses and exit status 1.

## 4. Not Checked

Shares are counted per flow, not per frame or per byte. Two ports failed at
once and real address distributions were not run. Weights 1:1:1:1 on ports
0 to 3 and 5:1:3 on ports 1, 3 and 6 gave no miss at seed 1 but are not
recorded further. Too-deep flows behind UDP tunnels are not in the mix, because
their two directions are keyed apart (tarim-npb Traffic Generator, section
4). The RTL selector and the 100 us move time are left to the top-level
testbench.
