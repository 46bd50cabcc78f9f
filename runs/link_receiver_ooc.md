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

The recentring tracker (commit d36dce4, unchanged since) was placed on seeds 1 to 3 with nextpnr-0.11.1 and Yosys 0.69. The static placer was not rerun.

| Seed | Placer | sample_clock | track_clock |
|---|---|---|---|
| 1 | heap | 256.48 MHz | 104.67 MHz |
| 2 | heap | 259.61 MHz | 106.41 MHz |
| 3 | heap | 276.63 MHz | 102.67 MHz |

Every run meets both constraints. The utilisation is the same for every seed.

```
Info:           TRELLIS_FF:     489/  83640     0%
Info:         TRELLIS_COMB:    1159/  83640     1%
Info: Max frequency for clock 'sample_clock': 256.48 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock  'track_clock': 104.67 MHz (PASS at 66.67 MHz)
```

`make ooc UNIT=link_receiver FREQ=66.7` (both clocks at 66.7 MHz, seed 1) gave the same 104.67 MHz on track_clock and 256.48 MHz on sample_clock.

Synthesis gives 1,095 LUT4, 15 CCU2C, 191 PFUMX, 53 L6MUX21, 2 TRELLIS_DPR16X4 and 489 flip-flops. Synthesized alone, the phase tracker takes 843 LUT4 and 320 flip-flops, and the deframer 240 LUT4, 6 CCU2C and 92 flip-flops. The deframer is unchanged, but inside the receiver it now sees any frame index in all three slots, which costs about 90 LUT4 more than before.

The worst track_clock path (seed 1, 9.54 ns, 3.01 ns logic and 6.53 ns routing) runs from a state register of the tracker through the slot selection into the registered erratic flag of a decided bit. It is outside the state loop. The sample_clock paths are unchanged.

## Before and after

The first version enumerated every start-edge search as a sum of products over a one-hot table of first falling edges. The second computed the searches as chains and shared one table of two-bit paths per position. The third is the recentring tracker of the specification's current algorithm. The search-chain tracker was placed again with the current tools (seed 1) for a like-for-like comparison.

| Version | Tools | LUT4 | TRELLIS_COMB | Flip-flops | sample_clock, seed 1 | track_clock, seed 1 |
|---|---|---|---|---|---|---|
| enumerated searches | earlier | 853 | 917 | 523 | 152.39 MHz | 124.69 MHz |
| search chains | earlier | 729 | 793 | 478 | 151.98 MHz | 122.76 MHz |
| search chains | current | 738 | 802 | 489 | 250.19 MHz | 119.45 MHz |
| recentring | current | 1,095 | 1,159 | 489 | 256.48 MHz | 104.67 MHz |

The recentring tracker is 357 cells (45 %) larger than the search-chain tracker with the same tools. The growth comes from the advances of three and seven samples, which allow three tracked bits in a word, from the vote that moves with an early edge, and from the deframer's third slot. Four intermediate versions were synthesized on the way, with the tracker alone at 1,524, 1,135, 1,047 and 994 LUT4. Selecting the later bits and searches after the centre instead of for each centre gave the largest cut.

## Unit bench

`make -C tests/unit/link_receiver test` runs 24 cases in Verilator and then the short phase step sweep (runs/phase_steps.md). Each case generates a line with frequency offset, phase steps, edge jitter, weak votes, wrong suspect bits, false starts and noise, feeds it through the real sample and track clocks, and compares every processed word against a golden decoder that follows the specification's algorithm sample by sample. All 24 cases pass with no mismatching word, and the short sweep passes with its 290 undecidable points listed.

`make planted` builds six faulty copies and requires the short case list or the short sweep to fail on each. All six were caught (runs/phase_steps.md).

## Not met or not checked

The per-link estimate of about 600 LUTs is not met, and the receiver is 45 % larger than before. 1,159 TRELLIS_COMB per link gives about 37,100 for 32 links against 19,200, or 11,400 more than the search-chain tracker. Added to the 66,402 cells of run 5 this is about 77,800 cells, 93 % of the device. The whole design was not synthesized or placed with the new tracker, so its fit and the trk timing of run 5 were not rechecked. Hold time was not checked, since the out-of-context flow routes clocks on general routing. The unit was placed alone, so the placement of 16 receivers in one bank region was not checked. The reference model still follows the earlier rule, so the comparison of the receiver with the model was not run.
