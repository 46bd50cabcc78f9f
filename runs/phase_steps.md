# Phase steps, sweep of the link receiver

The sweep decodes every phase step that the requirement "No bit is lost or doubled across a phase step" covers, at every bit of a frame, and compares the result with what the front end sent. Each point is one line of six idle bits, a lead frame (byte 3Ch, flag 1), the stepped frame and a trailing frame (byte C3h, flag 1), back to back, followed by 14 idle bits. The line is sampled at integer instants in the same way as in the unit testbench. Every edge from the stepped bit on is moved by the step.

| Parameter | Full sweep | Short sweep (CI) |
|---|---|---|
| step | -2, -1, +1, +2 samples | same |
| frequency offset | 0, ±0.1, ±0.5, ±1 % | same |
| stepped bit | each of the 12 bits of the frame (the step moves that bit's leading edge) | same |
| start edge of the stepped frame | 40 phases, (i + 0.5) / 40 of a sample period after a sample instant | 8 phases, (i + 0.5) / 8 |
| stepped frame's byte and flag | 16 pairs: 00h, FFh, 55h, AAh, 0Fh, F0h, 33h, CCh, 01h, 80h, 7Fh, FEh with one flag value, 00h and FFh with both, 3Ch and C3h | 00h/0, FFh/1, 55h/0 |
| jitter | none, or uniform ±0.3 samples on every edge | same |
| random points | 40,000 steps of ±2 samples without jitter, each with a random start phase, offset within ±1 %, stepped bit, byte and flag | 2,000 |
| points | 470,080 (136.8 M samples) | 18,128 (5.28 M samples) |

A step of two samples without jitter must be decoded at every point, because the requirements put no bound on the size of a step and a front end may run at any offset within ±1 % (Concentrator interface, Link inputs). These points are required. Every other point is decidable when every run of equal bits in its frames spans 5 n - 2 to 5 n + 2 samples (the run ending with a stop bit needs only the lower bound), and undecidable otherwise.

Each point is decoded three ways. The driver `tests/unit/link_receiver/phase_sweep.cpp` contains its own decoder of the specified algorithm and links the reference model's receiver (model/reference/receiver.cpp), which must give the same decisions and the same frames. The whole line is then fed through the receiver RTL in the unit testbench under Verilator, which compares the receiver word by word with its golden decoder. The driver checks that the golden decisions and the receiver's frames equal its own. A decision is credited to the run of equal bits that it voted for, and a frame settled from its stop bit and parity credits its repeated bit to the run and drops its removed one. A run with more decisions than bits has doubled bits, and a run passed with fewer has lost bits. A frame is lost when it is not delivered, in order, with its byte and flag and without a parity error. The check fails when any required or decidable point loses or doubles a bit or a frame, when the testbench fails or mismatches, when its decisions or frames differ from the driver's, or when the model follows another rule.

```
make -C tests/unit/link_receiver sweep        # short sweep, also part of `make unit-receiver`
make -C tests/unit/link_receiver sweep-full   # full sweep, outside CI, about 2 min
```

## Cause

The receiver recentred on every edge with a nominal bit of five samples, so it read a run of n bits by its length alone. A step of two samples plus the drift of a 1 % offset makes the run that holds the step 5 n - 3 to 5 n + 3 samples long. A run of 5 n + 2 samples is then n bits after a step of +2 or n + 1 bits after a step of -2 when the front end runs slow, and a run of 5 n + 3 samples is n + 1 bits after -2 or n bits after +2 when it runs fast. The receiver read the first as n and the second as n + 1 bits, so it lost a bit after an early step with a slow front end and doubled one after a late step with a fast front end. Since the step and the start phase decide which of the two applies, no rule on the run length alone can read both.

## Settling from the frame, tried and not kept

An edge two samples from the expected boundary (a late or an early edge) marked the run before it as ambiguous, and a frame with an early edge was decided with a thirteenth bit. When the frame failed its stop bit or parity and had exactly one ambiguous run, the reading with that run one bit longer (late edge) or shorter (early edge) was delivered if its stop bit was 1 and its parity held without repair. A last bit of 0 in such a frame was taken as the next start bit, and a stop bit of 0 whose last two samples were 1, in a frame without a late or early edge and with its parity holding, was taken as 1. The receiver RTL, the reference model and the sweep's decoders followed this rule from commit d520119 to c51f8d7.

The rule was taken out again (the receiver, the model, the bench and the specification are those of release 1.2, with the sweep of commit f04b880), for three reasons:

* It left 667 required points failing (below).
* Each receiver grew from 1,016 to 1,250 LUT4 and from 497 to 580 flip-flops (flow/synth.tcl on link_receiver alone), and the whole image with it and the FIFO changes of commit 0aff614 took 71,738 LUT4 and 45,713 flip-flops. nextpnr found no legal placement for its 90,523 cells on any of four seeds ("Unable to find legal placement for all cells").
* trk alone fell from 107.5 MHz to 72.4 and 71.4 MHz on seeds 1 and 2 (runs/link_receiver_ooc.md), 7 to 8 % over the third of margin, where the full image keeps about two thirds of the figure alone.

## Results

Before is commit f04b880, the receiver of release 1.2 under the new criteria. Its driver's specified rule was the previous rule, and the receiver RTL and the reference model gave the same counts:

```
470080 points, 136794080 samples; the reference model follows the specified rule
testbench: 0 mismatching words between receiver and golden decoder; golden decisions equal this program's
  all                 470080 10372   16892   25447       11586   6354
6354 required or decidable points fail under the specified rule
```

After is the settling receiver of commit c51f8d7, not kept. Its RTL, the golden decoder, the driver's decoder and the reference model agreed on every decision and every frame:

```
470080 points, 136794080 samples; the reference model follows the specified rule
testbench: 0 mismatching words between receiver and golden decoder; golden decisions equal this program's; receiver's 1409114 frames equal this program's
  all                 470080  3289    2785    3553       11586    667
667 required or decidable points fail under the specified rule
```

The short sweep fails at 296 of 18,128 points before and at 16 after. Commit 0cfdf05, without the rule on a rising stop bit, failed at 796 and 17, and the 129 points of the full sweep that the rule mends were all late steps with f > 0 in the run of zeros that ends with the parity bit.

No jitter (7,680 points a row, 40,000 random points). Rows that lose nothing before and after are left out: every step at zero offset, every early step with f > 0, every late step with f < 0, and every step of one sample.

| Step | Offset | Before: bits lost | Bits doubled | Frames lost | Failing points | After: bits lost | Bits doubled | Frames lost | Failing points |
|---|---|---|---|---|---|---|---|---|---|
| -2 | -1.0 % | 1,698 | 1,510 | 3,488 | 1,730 | 282 | 94 | 174 | 98 |
| -2 | -0.5 % | 849 | 755 | 1,744 | 865 | 141 | 47 | 87 | 49 |
| -2 | -0.1 % | 159 | 159 | 354 | 177 | 4 | 4 | 4 | 4 |
| +2 | +0.1 % | 0 | 159 | 117 | 159 | 0 | 27 | 27 | 27 |
| +2 | +0.5 % | 0 | 741 | 548 | 741 | 0 | 101 | 101 | 101 |
| +2 | +1.0 % | 0 | 1,482 | 1,096 | 1,482 | 0 | 202 | 202 | 202 |
| ±2 | random | 623 | 1,130 | 1,814 | 1,200 | 130 | 186 | 227 | 186 |

Jitter ±0.3 samples (7,680 points a row). Every failing point here is undecidable, before and after (2,151 fail after), and steps of one sample lose nothing.

| Step | Offset | Before: bits lost | Bits doubled | Frames lost | After: bits lost | Bits doubled | Frames lost | Undecidable points |
|---|---|---|---|---|---|---|---|---|
| -2 | -1.0 % | 2,035 | 1,731 | 3,897 | 541 | 237 | 365 | 1,962 |
| -2 | -0.5 % | 1,428 | 1,126 | 2,502 | 507 | 205 | 318 | 1,272 |
| -2 | -0.1 % | 985 | 762 | 1,653 | 403 | 180 | 279 | 852 |
| -2 | 0 % | 945 | 721 | 1,482 | 432 | 208 | 298 | 775 |
| -2 | +0.1 % | 782 | 601 | 1,256 | 356 | 175 | 260 | 658 |
| -2 | +0.5 % | 503 | 416 | 804 | 247 | 160 | 212 | 448 |
| -2 | +1.0 % | 365 | 252 | 468 | 246 | 133 | 173 | 272 |
| +2 | -1.0 % | 0 | 214 | 189 | 0 | 51 | 51 | 214 |
| +2 | -0.5 % | 0 | 381 | 329 | 0 | 43 | 43 | 381 |
| +2 | -0.1 % | 0 | 580 | 479 | 0 | 96 | 96 | 580 |
| +2 | 0 % | 0 | 617 | 483 | 0 | 99 | 99 | 617 |
| +2 | +0.1 % | 0 | 700 | 571 | 0 | 108 | 108 | 700 |
| +2 | +0.5 % | 0 | 1,129 | 877 | 0 | 167 | 167 | 1,129 |
| +2 | +1.0 % | 0 | 1,726 | 1,296 | 0 | 262 | 262 | 1,726 |

| Totals | Before | After |
|---|---|---|
| bits lost | 10,372 | 3,289 |
| bits doubled | 16,892 | 2,785 |
| frames lost | 25,447 | 3,553 |
| required points that fail | 6,354 | 667 |
| undecidable points | 11,586 | 11,586 |

The 667 required points that still fail, by cause (full sweep, commit c51f8d7):

| Cause | Points | Case of the specification |
|---|---|---|
| both readings of the ambiguous run hold | 427 | a late step with f > 0 in a run of ones, in a frame whose parity bit is 1 (all 427 are such) |
| a bit of two samples | 240 | an early step with f < 0 that shortens a one-bit run below three samples (all 240 are early steps with f < 0) |

In the sweep every stepped frame is followed by the trailing frame, so a run of ones read one bit short always breaks its frame there. On an idle line after the frame it would not, and that case is not swept.

## Listed miss

The requirement is not met for a two-sample step without jitter. The receiver of release 1.2 fails 6,354 of the 470,080 points of the full sweep and 296 of the 18,128 points of the short sweep (the Before column above), and the top-level case phase_step_two fails with 1,014 of 1,152 events intact (runs/testbench.md). The short sweep in `make unit-receiver` passes only while its failing points are exactly those listed in tests/unit/link_receiver/short_misses.txt, so any other failing point, or a listed point that passes, fails it. The settling receiver shows that the frame alone cannot settle every ambiguous run: a late step with f > 0 in a run of ones, in a frame whose parity bit is 1, reads well both ways and needs the phase of the run's start edge to about a twentieth of a sample, and an early step with f < 0 can leave a bit of two samples, which a vote of five samples cannot decide.

## Planted faults

`make -C tests/unit/link_receiver planted` builds each fault into a copy of the RTL and requires the short case list or the short sweep to fail. On the settling receiver of commit c51f8d7 the six below and four faults of the settling were all caught by the short cases; the counts are from that run.

| Fault | Change | Short cases failed |
|---|---|---|
| false_start | a false start resumes its search one position late | 1 of 11 |
| stop_erratic | an erratic stop bit is counted after its frame | 3 of 11 |
| short_bit | two edges three samples apart are erratic again | 3 of 11 |
| sign_only | the centre moves by one sample per edge | 6 of 11 |
| vote_unmoved | an early edge does not move the vote | 9 of 11 |
| resume_centre | a frame end resumes its search at c + 1 | 2 of 11 |

## Not checked

Each point has one step, after a settled frame, and steps of three samples are not swept. Jitter is uniform. The top-level testbench's Gaussian jitter of 0.1 ns rms (0.04 samples) is smaller and was not swept separately. On the settling receiver every top-level case (87 of 87) and the long run passed against the reference model, whose receiver followed the same rule, and the unit case random_sparse (a random line) delivered 1,006 frames against 755 with the rule of release 1.2, because a second reading lets noise through as a frame more often.
