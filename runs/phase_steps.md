# Phase steps, sweep of the link receiver

The sweep decodes every phase step that the requirement "No bit is lost or doubled across a phase step" covers, at every bit of a frame, and compares the result with what the front end sent. Each point is one line of six idle bits, a lead frame (byte 3Ch, flag 1), the stepped frame and a trailing frame (byte C3h, flag 1), back to back, followed by 14 idle bits. The line is sampled at integer instants in the same way as in the unit testbench. Every edge from the stepped bit on is moved by the step.

| Parameter | Full sweep | Short sweep (CI) |
|---|---|---|
| step | -2, -1, +1, +2 samples | same |
| frequency offset | 0, ±0.1, ±0.5, ±1 % | same |
| stepped bit | each of the 12 bits of the frame (the step moves that bit's leading edge) | same |
| start edge of the stepped frame | 0.05 to 0.95 of a sample period after a sample instant, in 10 steps | 0.05, 0.35, 0.75 |
| stepped frame's byte and flag | 16 pairs: 00h, FFh, 55h, AAh, 0Fh, F0h, 33h, CCh, 01h, 80h, 7Fh, FEh with one flag value, 00h and FFh with both, 3Ch and C3h | 00h/0, FFh/1, 55h/0 |
| jitter | none, or uniform ±0.3 samples on every edge | same |
| points | 107,520 (31.3 M samples) | 6,048 (1.76 M samples) |

The start edge fixes the tracker's phase when the frame begins, and the bytes before the stepped bit then carry it through its range. The jitter is the size that the unit testbench's step case with an offset uses (0.3 samples).

Each point is decoded three ways. The driver `tests/unit/link_receiver/phase_sweep.cpp` links the reference model's receiver (model/reference/receiver.cpp) and also contains its own decoder of the specified algorithm. The whole line is then fed through the receiver RTL in the unit testbench under Verilator. The testbench compares the receiver word by word with its golden decoder, and the driver checks that the golden decoder's decisions equal its own. A decision is credited to the run of equal bits that it voted for. A run with more decisions than bits has doubled bits, and a run passed with fewer has lost bits. A frame is lost when it is not delivered, in order, with its byte and flag and without a parity error.

A run of n equal bits is decidable when it spans 5 n - 2 to 5 n + 2 samples (specification, Phase tracking and voting). A point where some run of a frame falls outside these bounds is counted as undecidable, because no sample group can then decide its bits. The check fails when any decidable point loses or doubles a bit or a frame, when the testbench fails or mismatches, or when the model follows neither the earlier nor the specified rule.

```
make -C tests/unit/link_receiver sweep        # short sweep, also part of `make unit-receiver`
make -C tests/unit/link_receiver sweep-full   # full sweep, outside CI, about 30 s
```

## Cause

The earlier rule moved the centre by one sample per edge and voted every bit at its nominal centre. After a two-sample step the tracker kept a sample of error until the next edge, and drift over a long run added to it. An early step can also shorten a bit to three samples. Both of its edges then fall in one boundary region, so the bit was taken as erratic, voted at the old centre and lost. With the earlier rule 611 points lost or doubled a bit although every run of their frames had a decidable length.

## Fix

Every edge now recentres the tracker by its whole offset (next centre c + 5 + e), and an early edge also moves the vote onto the bit's own samples (v = c + e). Two edges three or more samples apart are taken as the two edges of a short bit, and the earlier one is used. A search for the next start edge resumes after the vote. The specification's section Phase tracking and voting defines the rule on the sample stream and derives the bounds above.

## Results

The full sweep printed this at commit ef8e824, and the same counts again at 5fcfdb3:

```
107520 points, 31287040 samples; the reference model follows the earlier rule
testbench: 0 mismatching words between receiver and golden decoder; golden decisions equal this program's
  all                 107520  2499    3978    5985        4210      0
0 decidable points fail under the specified rule
```

Before is the reference model, which still follows the earlier rule. The earlier receiver RTL was also run on the full sweep and lost the same 7,063 frames. After is the receiver RTL, which gives the same counts as the driver's own decoder. Steps of one sample lose no frame at any offset, before or after.

No jitter (1,920 points a row):

| Step | Offset | Before: bits lost | Bits doubled | Frames lost | After: bits lost | Bits doubled | Frames lost | Undecidable points |
|---|---|---|---|---|---|---|---|---|
| -2 | -1.0 % | 550 | 456 | 1036 | 400 | 374 | 854 | 427 |
| -2 | -0.5 % | 250 | 250 | 540 | 206 | 206 | 452 | 226 |
| -2 | -0.1 % | 75 | 75 | 172 | 48 | 48 | 118 | 59 |
| -2 | 0 and above | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| +2 | 0 and below | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| +2 | +0.1 % | 0 | 11 | 11 | 0 | 11 | 11 | 11 |
| +2 | +0.5 % | 0 | 172 | 133 | 0 | 172 | 133 | 172 |
| +2 | +1.0 % | 0 | 367 | 269 | 0 | 367 | 269 | 367 |
| ±1 | all | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Jitter ±0.3 samples (1,920 points a row):

| Step | Offset | Before: bits lost | Bits doubled | Frames lost | After: bits lost | Bits doubled | Frames lost | Undecidable points |
|---|---|---|---|---|---|---|---|---|
| -2 | -1.0 % | 745 | 559 | 1230 | 540 | 445 | 983 | 501 |
| -2 | -0.5 % | 505 | 364 | 804 | 338 | 281 | 626 | 317 |
| -2 | -0.1 % | 309 | 230 | 491 | 215 | 183 | 381 | 197 |
| -2 | 0 % | 329 | 225 | 502 | 245 | 187 | 390 | 205 |
| -2 | +0.1 % | 279 | 185 | 403 | 216 | 160 | 331 | 171 |
| -2 | +0.5 % | 231 | 133 | 273 | 169 | 109 | 218 | 117 |
| -2 | +1.0 % | 166 | 105 | 203 | 122 | 79 | 155 | 84 |
| +2 | -1.0 % | 14 | 50 | 38 | 0 | 50 | 41 | 50 |
| +2 | -0.5 % | 25 | 89 | 66 | 0 | 85 | 71 | 85 |
| +2 | -0.1 % | 27 | 135 | 94 | 0 | 133 | 107 | 133 |
| +2 | 0 % | 34 | 163 | 111 | 0 | 152 | 123 | 152 |
| +2 | +0.1 % | 29 | 179 | 128 | 0 | 172 | 137 | 172 |
| +2 | +0.5 % | 44 | 314 | 218 | 0 | 298 | 228 | 298 |
| +2 | +1.0 % | 53 | 483 | 341 | 0 | 465 | 357 | 465 |
| ±1 | all | 0 | 1 | 0 | 0 | 1 | 0 | 1 |

| Totals | Before | After |
|---|---|---|
| bits lost | 3,665 | 2,499 |
| bits doubled | 4,546 | 3,978 |
| frames lost | 7,063 | 5,985 |
| decidable points that fail | 611 | 0 |
| undecidable points | 4,210 | 4,210 |

Every point that fails after the fix is undecidable, and every undecidable point fails. For late steps with jitter a few more frames are lost after the fix (357 against 341 at +1 %). In those points the earlier rule doubled one bit and lost another of the same value within one run, which left the frame intact by chance. The one-sample point that doubles a bit (+1 %, jitter, a step inside the 10-bit run of byte 00h) is delivered correctly because parity repair inverts the doubled 3:2 bit.

## Listed miss

The requirement is not met for two-sample steps whose drift or jitter adds to the step. The full sweep's 4,210 failing points (3.9 %) are all undecidable and stay listed. `make -C tests/unit/link_receiver sweep-full` writes them to build/link_receiver/unit/sweep/full/misses.txt, one line a point.

| Step | Offset | Jitter | Failing points |
|---|---|---|---|
| -2 | below 0 | none | 712 |
| +2 | above 0 | none | 550 |
| -2 | below 0 | ±0.3 | 1,015 |
| -2 | 0 | ±0.3 | 205 |
| -2 | above 0 | ±0.3 | 372 |
| +2 | below 0 | ±0.3 | 268 |
| +2 | 0 | ±0.3 | 152 |
| +2 | above 0 | ±0.3 | 935 |
| +1 | +1 % | ±0.3 | 1 |

## Planted faults

`make -C tests/unit/link_receiver planted` builds each fault into a copy of the RTL and requires the short case list or the short sweep to fail. All six were caught by the short cases. Run alone, the short sweep also failed on each of the four faults in the new rules, with 11 to 617 mismatching words.

| Fault | Change | Short cases failed |
|---|---|---|
| false_start | a false start resumes its search one position late | 1 of 11 |
| stop_erratic | an erratic stop bit is counted after its frame | 3 of 11 |
| short_bit | two edges three samples apart are erratic again | 3 of 11 |
| sign_only | the centre moves by one sample per edge | 6 of 11 |
| vote_unmoved | an early edge does not move the vote | 9 of 11 |
| resume_centre | a frame end resumes its search at c + 1 | 2 of 11 |

## Not checked

Each point has one step, after a settled frame, and steps of three samples are not swept. Jitter is uniform. The top-level testbench's Gaussian jitter of 0.1 ns rms (0.04 samples) is smaller and was not swept separately. The reference model was not changed, so the top-level cases were not run against the new rule. They can disagree with the model wherever a step, an offset or noise meets the changed rule.
