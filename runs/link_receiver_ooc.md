# Link receiver, out-of-context placement

One link receiver was synthesized and placed alone on the LFE5U-85F-7 in the CABGA554 package, with a third of margin on both clocks: sample_clock at 7.5 ns (133.3 MHz) and track_clock at 15.0 ns (66.7 MHz). The unit contains the sample gearbox, the 16 x 8 sample FIFO in distributed RAM, the phase tracker and the deframer. No wrapper was used, because every output is registered and the sample input is registered in the gearbox.

The phase tracker registers three stages off its feedback loop. The first holds, for every nominal centre in the word, the bit's vote, its move (one of five advances), its vote offset and whether it can be decided in this word. The second holds every start-edge search as a chain from the newest position, and, for each pending centre from 5 to 11, the positions of the next two tracked bits and the centre left pending after them. The state loop selects the outcome of the current centre and class of bit. The second and third tracked bits and the search that resumes after a stop bit are selected after the centre, from position tables, so that they are not repeated for each of the seven centres. A word can hold three decisions: three bits of a frame, a stop bit with the next start bit and its first data bit, or a start bit after two false starts.

## Commands

```
make -C tests/unit/link_receiver ooc SEEDS="1 2 3"
```

The target runs these steps:

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/gray_to_binary.sv \
  rtl/common/async_fifo.sv rtl/link/phase_tracker.sv rtl/link/deframer.sv rtl/link/link_receiver.sv \
  --top link_receiver; synth_ecp5 -top link_receiver -json link_receiver.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json link_receiver.json \
  --sdc tests/unit/link_receiver/ooc.sdc --seed N
```

## Results

### Settling an ambiguous run from the frame, not kept

The settling receiver (runs/phase_steps.md), which was taken out again, flagged late and early edges, decides a thirteenth bit after an early edge, takes a last bit of 0 in such a frame as the next start bit, and reported whether the two samples after each vote were 1. The deframer kept bit 12 and the place and kind of the ambiguous run, and built the other reading. The receiver of commit c51f8d7 was placed with `make ooc UNIT=link_receiver FREQ=66.7` on seeds 1 and 2 side by side, every clock at 66.7 MHz, with nextpnr-0.11.1 and Yosys 0.69. The receiver of commit 8cffd1e was placed the same way on seed 1 for comparison, and commit b94ac26, without the rule on a rising stop bit, on seeds 1 and 2.

| Receiver | Seed | LUT4 | TRELLIS_COMB | Flip-flops | sample_clock | track_clock |
|---|---|---|---|---|---|---|
| 8cffd1e, before | 1 | 1,016 | 1,080 | 497 | 266.24 MHz | 107.47 MHz |
| b94ac26 | 1 | 1,203 | 1,267 | 544 | 265.32 MHz | 72.38 MHz |
| b94ac26 | 2 | 1,203 | 1,267 | 544 | 246.91 MHz | 75.00 MHz |
| c51f8d7, settling | 1 | 1,237 | 1,301 | 569 | 238.95 MHz | 72.36 MHz |
| c51f8d7, settling | 2 | 1,237 | 1,301 | 569 | 264.13 MHz | 71.43 MHz |

```
Info: Max frequency for clock 'sample_clock': 238.95 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock  'track_clock': 72.36 MHz (PASS at 66.70 MHz)
```

Both seeds meet a third of margin on trk, with 8 % and 7 % to spare, where the receiver before had 61 %. The worst track_clock path of seed 1 (13.82 ns, 3.58 ns logic and 10.24 ns routing) runs through the tracker's state loop, from the selection of the pending centre through the end and restart of the three bits of a word into the frame bit count, so the loop is longer by the decisions on late and early edges. The settling adds 221 logic cells and 72 flip-flops per receiver, about 7,100 cells for 32 links. Two earlier versions were placed on the way. Working out the frame end for every pending centre before the selection reached 73.2 and 73.0 MHz on seeds 1 and 2 but took 1,730 LUT4 (1,794 TRELLIS_COMB). Selecting the centre first, with the later bits' values and edges registered for every centre, took 1,266 LUT4 (1,330 TRELLIS_COMB) at 70.81 MHz on seed 1. Reading those values from the position tables after the selection saved 63 LUT4 and 30 flip-flops.

### Recentring tracker

The recentring tracker (commit 5fcfdb3) was placed on seeds 1 to 3 with nextpnr-0.11.1 and Yosys 0.69. The static placer was not rerun.

| Seed | Placer | sample_clock | track_clock |
|---|---|---|---|
| 1 | heap | 255.23 MHz | 106.86 MHz |
| 2 | heap | 267.81 MHz | 104.71 MHz |
| 3 | heap | 262.12 MHz | 106.19 MHz |

Every run meets both constraints. The utilisation is the same for every seed.

```
Info:           TRELLIS_FF:     489/  83640     0%
Info:         TRELLIS_COMB:    1181/  83640     1%
Info: Max frequency for clock 'sample_clock': 255.23 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock  'track_clock': 106.86 MHz (PASS at 66.67 MHz)
```

`make ooc UNIT=link_receiver FREQ=66.7` (both clocks at 66.7 MHz, seed 1) gave the same 106.86 MHz on track_clock and 255.23 MHz on sample_clock.

Synthesis gives 1,117 LUT4, 15 CCU2C, 212 PFUMX, 59 L6MUX21, 2 TRELLIS_DPR16X4 and 489 flip-flops. Synthesized alone, the phase tracker takes 941 LUT4 and 320 flip-flops, and the deframer 240 LUT4, 6 CCU2C and 92 flip-flops. The deframer is unchanged, but inside the receiver it now sees any frame index in all three slots, which costs about 90 LUT4 more than before.

The worst track_clock path (seed 1, 9.36 ns, 2.87 ns logic and 6.49 ns routing) is the tracker's state loop, from the frame bit count through the selection of the next centre back to the state registers. It leaves 38 % of margin at 66.7 MHz. On the version before the last one the worst path ran through the slot selection into the decided bits instead. The sample_clock paths are unchanged.

## Before and after

The first version enumerated every start-edge search as a sum of products over a one-hot table of first falling edges. The second computed the searches as chains and shared one table of two-bit paths per position. The third is the recentring tracker of the specification's current algorithm. The search-chain tracker was placed again with the current tools (seed 1) for a like-for-like comparison.

| Version | Tools | LUT4 | TRELLIS_COMB | Flip-flops | sample_clock, seed 1 | track_clock, seed 1 |
|---|---|---|---|---|---|---|
| enumerated searches | earlier | 853 | 917 | 523 | 152.39 MHz | 124.69 MHz |
| search chains | earlier | 729 | 793 | 478 | 151.98 MHz | 122.76 MHz |
| search chains | current | 738 | 802 | 489 | 250.19 MHz | 119.45 MHz |
| recentring | current | 1,117 | 1,181 | 489 | 255.23 MHz | 106.86 MHz |

The recentring tracker is 379 cells (47 %) larger than the search-chain tracker with the same tools. The growth comes from the advances of three and seven samples, which allow three tracked bits in a word, from the vote that moves with an early edge, and from the deframer's third slot. Five intermediate versions were synthesized on the way, with the tracker alone at 1,524, 1,135, 1,047, 994 and 843 LUT4. Selecting the later bits and searches after the centre instead of for each centre gave the largest cut. The last step wrote the tracked-path chains as generate blocks, which Icarus needs. It is the same logic, but synthesis maps it to 22 more LUT4 in the receiver (1,095 before).

## Unit bench

`make -C tests/unit/link_receiver test` runs 24 cases in Verilator and then the short phase step sweep (runs/phase_steps.md). Each case generates a line with frequency offset, phase steps, edge jitter, weak votes, wrong suspect bits, false starts and noise, feeds it through the real sample and track clocks, and compares every processed word against a golden decoder that follows the specification's algorithm sample by sample. On commit c51f8d7 all 24 cases passed with no mismatching word, and the short sweep failed at 16 required points with no mismatching word. The receiver kept is that of release 1.2, whose short sweep fails at the 296 points listed in tests/unit/link_receiver/short_misses.txt. `make -C tests/unit/link_receiver test-icarus` passes its 11 short cases.

`make planted` builds ten faulty copies and requires the short case list or the short sweep to fail on each (runs/phase_steps.md).

## Not met or not checked

The per-link estimate of about 600 LUTs is not met. With the settling the receiver took 1,301 TRELLIS_COMB, about 41,600 for 32 links, and the whole image with it found no legal placement (runs/phase_steps.md), so it was not kept. The receiver is 47 % larger than before. 1,181 TRELLIS_COMB per link gives about 37,800 for 32 links against 19,200, or 12,100 more than the search-chain tracker. Added to the 66,402 cells of run 5 this is about 78,500 cells, 94 % of the device. The whole design was not synthesized or placed with the new tracker, so its fit and the trk timing of run 5 were not rechecked. Hold time was not checked, since the out-of-context flow routes clocks on general routing. The unit was placed alone, so the placement of 16 receivers in one bank region was not checked. The reference model still follows the earlier rule, so the comparison of the receiver with the model was not run.
