# Digest Table Models

## 1. Models

The digest table protocol is model-checked in Murphi with Rumur. The models
are listed below.

| File              | Contents                                                                      |
|-------------------|-------------------------------------------------------------------------------|
| digest_messages.m | lookup requests, paired bank grants, bank read-modify-write, output order     |
| digest_cycle.m    | two banks, two lanes, scrubber, arbiter and pipeline, with an unscrubbed shadow |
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

## 4. digest_cycle and the RTL

The cycle model follows the digest table as built. A lookup reads both
buckets in its grant cycle and holds both banks for four cycles (read, word A
through the multiplexer, compare A with word B through the multiplexer,
compare B and write). The arbiter grants the first lane in arrival order or
nobody, so a later lookup never overtakes an earlier one, and two lanes that
arrive in one cycle go by stamp, then port. The scrubber takes cycles in
which no lane waits, and once it has waited PATIENCE cycles it stops the lanes
until its bank is idle. The differences that remain are listed below.

| RTL                                               | Model                                      | Reason                                                      |
|---------------------------------------------------|--------------------------------------------|-------------------------------------------------------------|
| SCRUB_PATIENCE = 4                                | PATIENCE = 1                               | 4 ran 237 s and 2 ran 187 s against the 300 s limit          |
| scrub request every SCRUB_PERIOD = 12 cycles      | scrub request in any cycle                 | covers every period                                          |
| no grant in the cycle after a lookup grant        | not modelled                               | with two banks the four-cycle hold already blocks that cycle |
| tie on equal timestamps by port                   | tie by lane                                | lane 0 ports 0 to 3 are always below lane 1 ports 4 to 7     |
| eight banks, four ways, 23-bit tags               | two banks, one way, one tag                | state count                                                  |
| four verdict slots and verdict_ready              | verdicts leave at once                     | slots only delay grants, in grant order                      |
| stamp units of 32 cycles                          | a tick may fall between any two cycles     | covers every ratio                                           |

