# Model Run: Dedup at Full Rate

## 1. Run

The run was made with `scripts/model_runs.sh <build>` at seed 1, which runs
`npb_dedup --frames 10000000 --seed 1 --window-us 500`. The repository was
at commit 8f44d72, with the generator sources of this record in the working
tree. It takes about 20 s on one core.

Eight ports each send a 60-byte frame every 672 ns (1.488 Mpps, 11.9 Mpps in
all) for 840 ms. A frame's stamp is its end time on a 55 MHz timestamp,
shifted right by 5, and its lookup follows 0.2 to 2.2 us later, so lookups
of different ports reach the table slightly out of stamp order. The window
is 859 units (499.8 us). Of the unique frames, 5% get one copy on another
port, 90% of them ending uniformly within the window and 10% between the
window and 4.5 ms. Digests are the model's frame digests of real UDP and TCP
frames with a serial number in the payload.

Three digest tables see the same lookups. The first is scrubbed on a
schedule of one bucket of one bank every 16 clk_core cycles, a sweep of
1.19 ms against the 2.566 ms limit of tarim-npb Data Formats, section 1.2,
with SCRUB_AGE as its age limit. The figures are taken from it. The second
clears stale entries from the two candidate buckets before each lookup, which
behaves as a table with unbounded stamps and is the reference for the
verdicts. The third is never scrubbed.

## 2. Figures

The figures of the scheduled-scrubber table are given below, with two more
seeds beside the recorded one.

| Figure                                 | Seed 1     | Seed 2     | Seed 3     |
|----------------------------------------|------------|------------|------------|
| frames looked up                       | 10,000,000 | 10,000,000 | 10,000,000 |
| unique frames                          | 9,571,752  | 9,571,353  | 9,571,535  |
| copies inside the window               | 428,248    | 428,647    | 428,465    |
| copies outside the window              | 47,358     | 47,888     | 47,584     |
| unique frames dropped                  | 4          | 6          | 3          |
| per million                            | 0.418      | 0.627      | 0.313      |
| copies missed                          | 1          | 1          | 1          |
| evictions of live entries              | 85         | 66         | 95         |
| verdicts differing from the reference  | 0          | 0          | 0          |
| verdicts differing without a scrubber  | 833        | 816        | 816        |

The misses of seed 1 were listed as below.

```
MISS unique-dropped port 2 end 340321.032 us stamp 3294 digest 1addb262d9a523b8
MISS unique-dropped port 0 end 370151.616 us stamp 5414 digest fed304001560799f
MISS copy-missed port 4 end 594511.248 us stamp 6008 digest 13463b5cf9a40968 age 859 units, entry reused as expired by a frame ending at 594512.004 us
MISS unique-dropped port 5 end 654807.204 us stamp 3145 digest 7c699a62ea3d1df4 first of a pair
MISS unique-dropped port 3 end 740577.756 us stamp 3108 digest b3383c3e19307b09
```

Each unique frame dropped is a 23-bit tag match against a live entry in one
of its two buckets. The rate agrees with the estimate of 2.9 x 2^-23 =
0.35 per million in the architecture. The missed copy ended exactly at the
window edge (age 859). A frame that ended 0.76 us later reached the table
first, found the original's entry one unit past the window and reused its way.

## 3. Result

The target is met. The run dropped 0.42 unique frames per million against
fewer than one, and the scheduled scrubber changed no verdict against the
unbounded-stamp reference.

The run without a scrubber shows why the scrubber is needed. An entry that
stays in the table for more than 8192 - 172 units (4.67 ms) wraps into the
range that a lookup takes as newer and live. That table changed 833
verdicts and counted 813 evictions against 85 in the scrubbed table. The
reference model's `DigestTable` has no scrubber, so a top-level run with
more than 4.67 ms of traffic can see the model disagree with a correct
core. The smallest case is one digest looked up at stamp 0 and again at
stamp 8100 (4.71 ms later), which the model judges a copy.

The check was seen to fail on a bad input. A scrubber with an age limit of
800 units, below the window, changed 44 verdicts in 1,000,000 frames and the
run ended `target MISSED` with status 1. A scrub step of 40 cycles, a sweep
of 2.98 ms, was refused before the run.

## 4. Lookup Skew near Q

A further run, `npb_dedup --frames 10000000 --seed 1 --jitter-ns 90000`,
put lookups up to 90 us after the frame end. It dropped 3 unique frames
(0.31 per million) and changed no verdict, but missed 589 of 428,248 copies
inside the window. Every one of them was the same race as above over a
longer span. A frame with a newer
stamp reached the table first and reused the original's way as expired while
the copy, with an older stamp, was still on its way. A copy whose age lies
within the lookup skew of the window edge can therefore be forwarded. The
model shows the same verdicts in trace order, so the checker is not affected.
Because every lookup reaches the table within Q of its stamp, taking a way
as free only when its age exceeds the window plus Q should close the race,
at the cost of holding each entry Q longer. That is a change to tarim-npb
Data Formats, section 1.2, and it was not run.

## 5. Window Changes

The script's third run, `npb_dedup --frames 2000000 --seed 1 --window-us 100
--window2-us 2000 --switch-us 1000 --target verdicts`, switches the window
between 172 units (100 us) and 3437 units (2 ms) every millisecond, as a
commit would, and judges the run on the verdicts alone. The scheduled
scrubber again changed no verdict against the reference. The other figures
are those of an overloaded table and are not targets, because a 2 ms window
at 11.9 Mpps holds about 23,800 live entries against 16,384 ways.

| Figure                                   | Scrub age 3609 | Scrub age 1000 |
|------------------------------------------|----------------|----------------|
| verdicts differing from the reference    | 0              | 335,970        |
| copies missed                            | 16,616         | 24,744         |
| of them, entry reused as expired         | 14,553         | 15,529         |
| of them, entry evicted                   | 2,063          | 244            |
| evictions of live entries                | 350,948        | 41,986         |
| result                                   | met            | MISSED         |

The second column is a bad input, a scrubber whose age limit follows a
small window instead of SCRUB_AGE. It fails as it should, and the copies it
missed beyond those listed lost their entries to that scrubber. Note that most
copies missed in this run are judged under the 2 ms window against entries
that were reused as expired while the 100 us window was in force. The
decision that free ways are reused makes this the expected outcome, and the
model gives the same verdicts.

## 6. Not Checked

Error frames, frames longer than 60 bytes and the Q bound itself were not
part of the runs. The scrubber schedule of the RTL was not
known, so 16 cycles a bucket was assumed. Lookup order is end time plus a
uniform delay, not the lane arbiter's real order.

## 4. What followed

The reused-way miss and the wrap found here changed the rules, and the run
was repeated under them (record model-dedup-2).
