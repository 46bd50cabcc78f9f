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

## Receivers given the offset

`make -C tests/unit/link_receiver study` (outside CI, about a minute on four threads) decodes every point of the full sweep, with the sweep's own line builder and scoring, by decoders that are given the exact offset f of each point. A real receiver would have to estimate f, so their results bound what any frequency or phase tracker can reach on these samples. The figures below come from commit be22d0a.

| Decoder | Rule |
|---|---|
| specified | the receiver of release 1.2, decoded point by point |
| 1, frequency following | the specified receiver with bits of 5 (1 + f) samples, recentred on every edge, so a run of L samples is read as the count nearest to L / 5 (1 + f). An edge three samples late also moves the vote, which would otherwise take the bit before it. |
| 2, frequency and phase following | keeps, for every step of -2 to +2 samples and every bit count, the interval of start phases that agrees with every quantized edge since the line began. A run is undecided when readings with different frames are left at the end of the line, and the reading nearest by length is then taken. Each bit takes the level of its run. |
| 3, phase following and frame settling | as 2, but a reading whose frames fail a stop bit or parity is dropped while another reading is left |

Decoded point by point, the specified receiver fails 6,354 points as the sweep does, with the same bits lost and doubled in every row. It counts 25,656 frames lost against 25,447 because every point then starts unlocked.

Failing required points of the full sweep (no jitter, 7,680 points a row, 40,000 random points). Rows that fail with none of the decoders are left out.

| Step | Offset | Specified | 1 | 2 | 3 |
|---|---|---|---|---|---|
| -2 | -1.0 % | 1,730 | 1,730 | 0 | 0 |
| -2 | -0.5 % | 865 | 865 | 816 | 0 |
| -2 | -0.1 % | 177 | 177 | 173 | 0 |
| +2 | +0.1 % | 159 | 159 | 159 | 27 |
| +2 | +0.5 % | 741 | 741 | 741 | 101 |
| +2 | +1.0 % | 1,482 | 1,282 | 0 | 0 |
| ±2 | random | 1,200 | 1,199 | 362 | 37 |
| all | | 6,354 | 6,153 | 2,251 | 165 |

With jitter, decoder 1 also fails one decidable point (+1, -1.0 %) and decoder 2 fails 28 (+2, -1.0 %). Decoder 3 fails no point with jitter.

Frequency following mends only the long runs of a late step at +1 %. A step of two samples and the drift still carry a run of n bits past the midpoint between n and n + 1 bits of 5 (1 + f) samples, for example 5 n + 3 > 5.05 n + 2.525 for every n up to 9, and 240 points keep a bit of two samples, which no vote of five samples decides. Its failing points are 5,913 runs nearer in length to another count and those 240 short bits.

Phase following decides every point at ±1 % and at zero offset. At ±1 % the phase interval kept before the step is narrower than the distance from the true phase to the nearest phase at which the run holding the step would read one bit more or less with all later edges (the margin). At zero offset every edge gives the same cell, so the two readings stay exactly one sample apart. At ±0.1 % and ±0.5 % the lead frame narrows the interval far less, and 18,011 required points, random points included, keep two readings. A bit of two samples has one reading only, so the second class left by the settling receiver is a limit of the vote and not of the samples.

| Step | Offset | Mean phase interval before the step | Smallest margin | Undecided, 2 | Undecided, 3 |
|---|---|---|---|---|---|
| ±2 | ±1.0 % | 0.196 | 0.513 | 0 | 0 |
| -2 | -0.5 % | 0.430 | 0.263 | 816 | 0 |
| -2 | -0.1 % | 0.869 | 0.073 | 173 | 0 |
| ±2 | 0 | 1.000 | 0.013 | 0 | 0 |
| -2 | +0.1 % | 0.869 | 0.083 | 4,719 | 0 |
| -2 | +0.5 % | 0.430 | 0.313 | 715 | 0 |
| +2 | -0.5 % | 0.430 | 0.263 | 795 | 125 |
| +2 | -0.1 % | 0.869 | 0.073 | 5,247 | 825 |
| +2 | +0.1 % | 0.869 | 0.083 | 159 | 27 |
| +2 | +0.5 % | 0.430 | 0.313 | 741 | 101 |
| ±2 | random | 0.463 | 0.0013 | 4,646 | 443 |

Intervals and margins are in samples. The margin of 0.0125 at zero offset is the distance of the sweep's nearest start phase from a sample instant. Where the tracker left one reading it was the true one at every point of the sweep, with or without jitter. Later edges settled two bit counts within at most 114 samples of the edge that opened them.

Frame settling drops every reading with one bit less, because that reading takes the trailing frame's start bit as its stop bit. It leaves 1,521 required points with two readings. In every one the other reading holds one more bit in the run of ones that holds the step, an early step in place of the late one, and an idle bit after the stepped frame. The reading nearest by length is wrong at 165 of them, all late steps with f > 0 in a run of ones in a frame whose parity bit is 1, which is the first class left by the settling receiver.

### Whether the samples decide every required point

They do not. For each of the 1,521 points there is a second line that the requirement covers as well (the same offset, one step of two samples, no jitter) and that gives exactly the same samples. The study builds that line from the other reading at the middle of its phase interval and compares it with the point's samples. All 1,521 compare equal, so every receiver, however it tracks, misreads one line of each pair. The sweep holds only one line of each pair, so a receiver that preferred frames back to back could pass the sweep but would misread the other lines. One pair from the full sweep (step +2 at bit 2, f = -0.1 %, byte 55h, flag 0), as printed by `tracker_study full --show 247122`:

```
step +2 ppm -1000 bit 2 byte 55 flag 0, true phase 0.1975
reading: phase 0.065..0.075 step -2 at bit 15, counts 3 4 2 1 1 1 1 2 1 1 1 1 1 1 2 2 1 2 4 3 1; frames 3c/1 ab/0 c3/1; same samples 1
reading: phase 0.175..1.000 step +2 at bit 14, counts 3 4 2 1 1 1 1 1 1 1 1 1 1 1 2 2 1 2 4 3 1; frames 3c/1 55/0 c3/1; same samples 1
```

The other reading's phases lie 0.12 samples below the true one, and its stepped frame carries ABh.

The edge of bit i falls between samples q - 1 and q, so it confines the start phase p to q - 1 - 5 i (1 + f) < p <= q - 5 i (1 + f), a cell one sample wide that slides by 5 f from bit to bit. A late step of +2 in a run of n bits and an early step of -2 in a run of n + 1 bits place every later edge 5 (1 + f) - 4 = 1 + 5 f samples apart. Both readings therefore agree with every sample when l + u > 1 + 5 f, where l is the distance from the true phase down to the lower bound kept before the step and u the distance up to the upper bound kept from the edges after it. With f < 0 each later cell lies higher, so l + u is at least 1 unless the cells wrap past a whole sample between the two sets, and the condition holds at most start phases. With f > 0 it needs such a wrap between the last edge before the step and the first after it, which is rare. The other reading is a valid frame only when the extra bit is a one and the parity bit is 1. The stepped frame's parity bit is then the other frame's stop bit, its stop bit becomes an idle bit, and parity still holds because bits 1 to 9 of a frame whose parity bit is 1 hold an even number of ones.

### Training lead

The answer depends on how long the link has run before the step, because every bit slides the cells by 5 |f| and narrows the phase interval only once the line spans about 1 / (5 |f|) bits. A separate variant of the line (not part of the sweep) puts 20 or 200 frames of random bytes ahead of the lead frame and decodes the 147,520 required points.

| Training frames | 0 | 20 | 200 |
|---|---|---|---|
| mean phase interval at ±0.1 % | 0.869 | 0.0117 | 0.0050 |
| mean phase interval at ±1.0 % | 0.196 | 0.0500 | 0.0500 |
| failing, decoder 2 | 2,251 | 7 | 0 |
| failing, decoder 3 | 165 | 0 | 0 |
| undecided, decoder 3 | 1,521 | 69 | 4 |
| largest offset of an undecided point | 5,554 ppm | 653 ppm | 49 ppm |
| longest span settled by later edges | 114 samples | 99 samples | 69 samples |

With either lead the specified receiver still fails 6,354 points and decoder 1 fails 6,153. At the sweep's offsets the interval narrows no further than 5 |f| (0.005 samples at 0.1 %), and every undecided point after a lead is a random point of small offset, confirmed by its rebuilt line as above. A lead of N bits narrows the interval little while |f| is below about 1 / (5 N), which is 83 ppm for 200 frames. Because a late step with f < 0 reads both ways whenever the cells do not wrap over the line, every lead leaves some offsets within ±1 % undecided.

A tracker decides a point when it knows the start phase to better than the point's margin. The smallest margin among the random points is 0.0013 samples, so the phase must be held to about 0.001 samples (10 fractional bits). The offset must then be known to about 0.001 / (5 × 2,400) = 1e-7 (0.1 ppm) over a lead of 200 frames, because an offset error e moves the phase by 5 N e over N bits.

### Cost of such a tracker

The following is an estimate from the structure below, not a synthesis run. The tracker advances a boundary accumulator by up to two bits a trk cycle, bounds the phase from up to three edges in the eight samples of a cycle, keeps one phase interval for each step of 0, ±1 and ±2 samples until later edges settle it, and holds a frame until then.

| Part | Registers | LUT4 |
|---|---|---|
| boundary accumulator, 32 bits, two additions a cycle | 32 | 64 |
| offset word, 24 bits, and its update from the phase error | 24 | 60 |
| phase bounds of three edges, two 26-bit differences each | 0 | 160 |
| five phase intervals, two 26-bit bounds each, compared and selected for three edges | 260 | 1,560 |
| bit counts, settling and a held frame for two readings | 60 | 150 |
| total per link | about 380 | about 2,000 |

That is about twenty times the 100 LUT4 that a receiver may grow by, and 32 links would need about 64,000 LUT4. The three chained interval updates would also sit in one trk cycle of a feedback loop, which was not timed. Even this tracker leaves the undecided points above undecided.

### Not checked

The decoders are given f exactly and look ahead to the end of the line. A receiver that must estimate f has more readings to tell apart (another offset with another phase), and none was searched for. Points with jitter were decoded with the jitter bound known. No RTL, model or synthesis was run for these decoders. A line with an idle bit after the stepped frame, where an early step in a run of ones also reads well both ways, is not swept, and steps of three samples are not swept.
