# Model Run: Dedup at Full Rate, Free-Way Rule Held for Q

## 1. Cause and change

The first full-rate run (record model-dedup) missed a copy that ended exactly
at the window edge. A frame that ended 0.76 us later reached the table first,
found the original's entry one unit past the window and reused its way. The
copy's own lookup, with the older stamp, then found nothing. It also showed
that the reference model's digest table, which has no scrubber, lets entries
older than 4.67 ms wrap back into the live range.

Three changes followed, in tarim-npb Data Formats section 1.2 and the model:

| Change | Before | After |
|---|---|---|
| free way | invalid or not live | invalid, or age above W + Q and below 8192 - Q |
| SCRUB_AGE | WINDOW_MAX + Q (3,609 units) | WINDOW_MAX + 2Q (3,781 units) |
| sweep limit | 2.566 ms | 8192 - SCRUB_AGE - Q units, 2.466 ms |
| model | no scrubber | `DigestTable::lookup_timed` clears entries older than SCRUB_AGE against the newest timestamp seen, which is what every scrubber schedule guarantees |

The scrubber age had to grow by Q so that every entry it clears is free for
every lookup that can still arrive, whatever window is set.

## 2. Run

`scripts/model_runs.sh` at commit 3729faa with these changes in the working
tree, seeds 1 to 3 of `npb_dedup --frames 10000000 --window-us 500`. Traffic
is as in the first record: 11.9 Mpps of 64-byte frames, 5% of unique frames
copied on another port, lookups 0.2 to 2.2 us after their stamps, a scrubber
step of one bucket every 16 clk_core cycles (a 1.19 ms sweep).

| Figure                                 | Seed 1     | Seed 2     | Seed 3     |
|----------------------------------------|------------|------------|------------|
| unique frames                          | 9,571,752  | 9,571,353  | 9,571,535  |
| copies inside the window               | 428,248    | 428,647    | 428,465    |
| unique frames dropped                  | 3          | 6          | 4          |
| per million                            | 0.313      | 0.627      | 0.418      |
| copies missed                          | 7          | 8          | 7          |
| of them reused as expired              | 0          | 0          | 0          |
| evictions of live entries              | 1,811      | 1,750      | 1,825      |
| verdicts changed by the scrubber       | 0          | 0          | 0          |

```
MISS copy-missed port 3 end 316968.444 us stamp 4117 ... age 722 units, entry evicted by a frame ending at 316905.696 us
MISS copy-missed port 5 end 395733.060 us stamp 230 ... age 578 units, entry evicted by a frame ending at 395614.452 us
```

## 3. Result

The target is met on all three seeds (fewer than one unique frame dropped
per million). No copy is lost to a reused way any more. The price is
occupancy: entries stay Q longer, so evictions of live entries rose from
about 85 to about 1,800 in ten million frames, and every copy still missed
(7 of 428,248) lost its entry to an eviction. The run with the window
switched between 100 us and 2 ms every millisecond changed no verdict
through the scrubber. Its missed copies (16,164 of 44,967) are copies whose
original was stored while the 100 us window held and reused after it, which
is what a window change means.

Not checked: the scrubber schedule of the RTL itself (the run assumes one
bucket every 16 cycles), and shares per frame rather than per flow.
