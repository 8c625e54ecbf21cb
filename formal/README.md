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
