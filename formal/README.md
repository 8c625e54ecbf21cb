# Digest Table Models

## 1. Models

The digest table protocol is model-checked in Murphi with Rumur. The models
are listed below.

| File              | Contents                                                                      |
|-------------------|-------------------------------------------------------------------------------|
| digest_messages.m | lookup requests, paired bank grants, bank read-modify-write, output order     |
| digest_cycle.m    | two banks, two lanes, scrubber, arbiter and pipeline, with an unscrubbed shadow |
| digest_arbiter.m  | four banks, two lanes, scrubber period and patience, verdict slots, no data   |
| egress_order.m    | tool port FIFOs of lane identifiers and the two lane copy engines             |

Each model states its sizes in its `const` section. The checks, the sizes,
what each model leaves out and the counterexamples found are recorded in the
run record runs/murphi.md.

## 2. Running

`make model` runs every model (Rumur from the Debian package rumur, a C
compiler). It installs nothing, fails when rumur is missing, and fails on any
error, deadlock, invariant or liveness violation, or a run longer than 300 s.
The verifiers use three threads.

| Command                                   | Result                                              |
|-------------------------------------------|-----------------------------------------------------|
| `make model BUILD=dir`                    | verifiers and logs in dir/murphi                    |
| `formal/mutants.sh dir`                   | runs each planted fault, fails unless all are caught |
| `formal/trace_events.py dir/name.log`     | digest_cycle trace as lane, bank, tag and stamp events |

## 3. Stamps in digest_cycle

Stored stamps are kept relative to the current stamp, so a tick moves every
stored stamp one unit back instead of advancing a counter. The age
arithmetic is unchanged because it only uses differences, and states that
differ by a shift of time are one state. `formal/trace_events.py` adds the
current stamp back when it prints a trace.

A head that has just loaded also carries a phase (its time within the stamp
unit) and a port, each of three values, and both are dropped once it has
waited a cycle, because the RTL then keeps only the compare result. They
decide only between two fresh heads of one stamp. Every other head takes
the middle phase and port, and the second head of such a pair is placed
older, newer, or at the same time with a lower or higher port, so each order
is reached once and the state stays within the time limit.

## 4. The cycle models and the RTL

Both cycle models follow npb_digest_table as built with its input slices and
registered grant. A request is seen at the head of its lane's slice. The
arbiter grants the first lane in arrival order or nobody, so a later lookup
never overtakes an earlier one, and two heads that load at one edge go by
timestamp, then lower port. The grant is registered, the macros are read in
the next cycle and the decision is written back three cycles after that. A
bank is held for the three cycles after its grant, so a new read of it comes
the cycle after the write-back. Nothing is granted in the cycle after a
lookup grant. The scrubber asks SCRUB_PERIOD cycles after its last grant,
takes cycles in which no lane waits, and after SCRUB_PATIENCE cycles it
stops the lanes until its bank is idle.

The work is split between the two models as listed below.

| RTL feature                         | digest_cycle                              | digest_arbiter                  |
|-------------------------------------|-------------------------------------------|---------------------------------|
| SCRUB_PATIENCE = 4                  | 4                                         | 4                               |
| SCRUB_PERIOD = 12                   | free, any period of five cycles or more   | 12                              |
| order of two heads at one edge      | stamp, phase, then any two ports          | timestamp, then any two ports   |
| verdict slots and verdict_ready     | verdicts leave at once                    | four slots, ready free each cycle |
| banks, ways, tags                   | two banks, one way, one tag               | four banks, no data             |
| stamp ages, scrubber clears         | checked against an unscrubbed shadow      | not modelled                    |
| cycle bounds on waiting             | not checked                               | scrubber and lanes              |

A stamp unit holds three phases instead of 32 cycles, which is enough to
order two heads. A tick may fall between any two cycles, which covers every
ratio.
