# Counters area

The error and occupancy counters were synthesized alone and placed out of context on the LFE5U-85F-7 in CABGA554 with the clocks of tests/unit/counters/ooc_clocks.py (sys 80 MHz, trk_l and trk_r 66.7 MHz, mach 53.3 MHz). Before the rebuild the unit took 11,672 logic cells against an estimate of 2,500. After it the unit takes 5,509 logic cells and two more block RAMs, and every clock still meets its target on seed 1.

Both figures come from

    make -C tests/unit/counters ooc

which runs `read_slang` and `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1`. The flow's own target, `make ooc UNIT=counters FREQ=80`, gave the same 11,672 logic cells on the old design. The breakdowns below come from the same sources read with `read_slang --keep-hierarchy` and synthesized with `synth_ecp5 -noflatten`, followed by `stat`. The share of one structure inside a module was found by synthesizing a copy of the module with that structure removed and taking the difference. After packing, a CCU2C fills two logic cells and a TRELLIS_DPR16X4 four.

## Results

| Figure | Before (2a27292) | After (5a2afb1) |
|---|---|---|
| logic cells (TRELLIS_COMB) | 11,672 | 5,509 |
| LUT4 after synthesis | 6,182 | 3,869 |
| CCU2C after synthesis | 1,890 | 411 |
| flip-flops (TRELLIS_FF) | 3,922 | 2,126 |
| distributed RAM (TRELLIS_DPR16X4) | 10 | 84 |
| block RAM (DP16KD) | 5 | 7 |
| sys maximum frequency | 85.1 MHz | 87.4 MHz |
| trk_l maximum frequency | 104.9 MHz | 106.1 MHz |
| trk_r maximum frequency | 99.9 MHz | 105.1 MHz |
| mach maximum frequency | 559.6 MHz | 559.0 MHz |

    Before:
    Info:           TRELLIS_FF:    3922/  83640     4%
    Info:         TRELLIS_COMB:   11672/  83640    13%
    Info: Max frequency for clock      'system_clock': 85.12 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock 'track_clock_right': 99.92 MHz (PASS at 66.70 MHz)
    After:
    Info:               DP16KD:       7/    208     3%
    Info:           TRELLIS_FF:    2126/  83640     2%
    Info:         TRELLIS_COMB:    5509/  83640     6%
    Info:         TRELLIS_RAMW:      84/  10455     0%
    Info: Max frequency for clock      'system_clock': 87.39 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock 'track_clock_right': 105.11 MHz (PASS at 66.70 MHz)

The worst sys path is the same before and after. It starts at the unregistered output of the builder pre-counter block RAM (5.05 ns clock to output) and runs through the builder difference into the merger's record registers, 11.4 ns with 6.9 ns of logic. The worst trk path after the rebuild runs from the row number through the drain decision to the write enable of the side FIFO, 9.4 ns with 3.0 ns of logic.

The block RAMs are below the 10 of the plan. The logic is still more than twice the estimate of 2,500, and no structure left below is idle or duplicated.

## Where the cells were

| Structure (before) | CCU2C | LUT4 | FF |
|---|---|---|---|
| side scanner, each of two | 761 | 1,950 | 1,392 |
| of which 176 pre-counters of 7 or 9 bits with their clear | 752 | 352 | 1,328 |
| of which the 176-way scan of count and strobe, and the record | 9 | 1,598 | 64 |
| side FIFO with its synchronizers, each of two | 12 | 40 | 78 |
| peaks with the occupancy and peak read multiplexer | 160 | 1,333 | 363 |
| global counters, eight of 32 bits with their own adders | 155 | 593 | 338 |
| merger, builder pre-counters, register reads | 35 | 372 | 217 |
| mach pre-counters, synchronizers and reset synchronizers | 0 | 30 | 64 |
| total, hierarchical synthesis | 1,896 | 6,308 | 3,922 |

Each side counted all 16 links and 11 kinds in 1,328 flip-flops, each pre-counter with its own carry chain (4 or 5 CCU2C), and the scanner read one of the 176 through a 9-bit and two 1-bit multiplexers of 176 inputs. Together the two sides took 3,900 LUT4 and 1,522 CCU2C, about 6,900 of the logic cells before packing. The peak of a link compared with `>` against a register that also took the asynchronous power-on reset. Synthesized alone, one such peak takes 5 CCU2C and 28 LUT4, because the clear cannot use the flip-flop reset and the compare is built with extra LUTs. The global counters each had a 32-bit adder and a saturation multiplexer.

## Rebuild

Each side now keeps pre-counters of 2 bits (4 for the erratic kinds) and reads them one link per trk cycle, all kinds of the link at once, through a one-hot select. The counts are added to 7- and 9-bit accumulators in distributed RAM, one 16-row RAM per kind, and the accumulators are drained as pairs of kinds into the FIFO. The records carry two counts, so the side sends 112 records per round instead of 176, and the counters sit in an even and an odd block RAM. The pair scheme leaves room for the new kind 15 without lengthening the round, which would otherwise have grown to 192 records of 50 ns and passed the 9.0 us bound. The peaks compare through the borrow of a subtraction and take the power-on reset synchronously, which leaves 6 CCU2C and no LUT4 per link. The global counters sit in one distributed RAM and share one adder, taking one counter per sys cycle in turn.

| Structure (after) | CCU2C | LUT4 | FF | DPR16X4 |
|---|---|---|---|---|
| side scanner, each of two | 64 | 1,263 | 564 | 27 |
| side FIFO with its synchronizers, each of two | 12 | 40 | 86 | 7 |
| peaks with the occupancy and peak read multiplexer | 192 | 557 | 363 | |
| global counters | 21 | 332 | 122 | 16 |
| merger, builder pre-counters, register reads | 52 | 540 | 280 | |
| mach pre-counters, synchronizers and reset synchronizers | 0 | 30 | 61 | |
| total, hierarchical synthesis | 417 | 4,065 | 2,126 | 84 |

In a side the pre-counters take 480 flip-flops and, synthesized alone, 2 or 4 LUT4 each (480 in all). The one-hot select of their 30 bits and 12 strobes takes about 460 LUT4 in the same way, and the accumulator adders take the 64 CCU2C. The rest of the top module grew by about 170 LUT4 with the second counter bank, whose saturation, wider record select and bank select of the reads it adds. The 64-input read multiplexer of occupancy and peaks, about 550 LUT4, is now the largest single structure of the top module, and synthesis gives about the same count for an indexed and a tree form of it.

Two versions were placed on the way. The side rebuild alone, with an indexed select of the row and the peaks and global counters unchanged, took 6,901 logic cells (flow target at 80 MHz, a working copy that was not committed). Commit 4149ade, with the new peaks and the global RAM, took 5,731 logic cells, and its worst sys path ran from the turn number through the source multiplexer, the subtraction and the adder. Commit 5a2afb1 takes the change a cycle ahead of the addition and selects the row one-hot.

## Testbench

The unit testbench (`make -C tests/unit/counters test`) passes under Verilator and Icarus. It now drives kind 15 on every link, and its Ethernet source keeps its counts through sys and eth resets. Both resets are applied in mid-counting, and every counter is compared afterwards. At the highest rate the largest erratic record is 288, which uses the top bit of the 9-bit accumulator, and the largest other record 42. A clear pass takes 385 sys cycles, against 576 before, because a side now drains 112 pairs instead of 176 slots. The lower limit of the clear case was lowered from 528 to the 384 cycles of the builder visits. A global counter read just after a clear is now checked as well.

The case of a read that meets the scanner's update found no collision at first. An update of one counter now comes every 336 sys cycles at the highest rate, a multiple of the 7-cycle period of the reads, so the two never met. The reads now repeat every 13 cycles and alternate between kinds 2 and 3 of link 3, which share one record, and 2 reads of each bank meet an update.

The top-level cases smoke and short (`make -f tests/tb.mk tb-smoke`, `tb-short`) pass on commit 2288105, with 8 and 200 datagrams matching the reference model. No top-level case resets a single domain.

## Planted faults

The list in tests/unit/counters/mutants.txt follows the rewritten lines. Two rows left it because their logic is gone: the strobe of the read cycle, which the old scanner added apart from the strobe of the take, and the settle window of the Ethernet counts. The new rows cover the row pre-counter widths, the pair order, the clear of an odd kind after its take, the halves a side may write, the place of kind 12, the forwarding of each bank, kind 15 and the global counter turns. `make -C tests/unit/counters fault`, in which the side takes the trk reset, fails the trk reset case as it must (348 errors).

| Planted fault | Commit | Cases that fail |
|---|---|---|
| read misses the update | 2288105 | read meeting the scanner |
| visit misses the builder write | 5a2afb1 | sys reset and eth reset alone in mid-traffic, builder slot every cycle, saturation |
| builder strobes back to back | 5a2afb1 | builder slot every cycle, read meeting the scanner |
| erratic pre-counter narrow | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| third erratic pre-counter narrow | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 6 more |
| frame pre-counter narrow | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| second and third erratic bits swapped | 5a2afb1 | erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic, sys reset and eth reset alone in mid-traffic and 2 more |
| erratic bit 3 as one | 5a2afb1 | erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic, sys reset and eth reset alone in mid-traffic and 2 more |
| record misses the strobe of the take | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 3 more |
| record written without room | 2288105* | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 3 more, then the watchdog |
| room counts one entry too many | 2288105* | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 4 more, then the watchdog |
| no retry | 2288105 | counter clear during counting, second clear during a pass |
| side crossing follows the sys reset | 2288105 | sys reset and eth reset alone in mid-traffic, builder slot every cycle, read meeting the scanner |
| merger follows the sys reset | 5a2afb1 | sys reset and eth reset alone in mid-traffic, builder slot every cycle, read meeting the scanner |
| turns overlap | 2288105* | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 3 more, then the watchdog |
| clear record adds | 2288105 | counter clear during counting, second clear during a pass |
| side clear pass short | 2288105 | counter clear during counting, second clear during a pass |
| builder clear pass short | 2288105 | counter clear during counting, second clear during a pass |
| pass ends at the first side | 2288105 | counter clear during counting |
| clear during a pass lost | 2288105 | second clear during a pass |
| clear visits only nonzero slots | 2288105 | saturation |
| clear keeps global counters | 2288105 | counter clear during counting, second clear during a pass |
| no saturation | 2288105 | saturation |
| peak kept by clear | 2288105 | counter clear during counting, second clear during a pass |
| lost triggers counted as triggers | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| row pre-counter narrow for erratic bits | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 6 more |
| row pre-counter narrow for frames | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| drain skips pair 6 | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| odd kind kept after its take | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| side writes the builder half | 5a2afb1 | builder slot every cycle, read meeting the scanner, second clear during a pass |
| builder kind 12 in pair 5 | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| collision forwards the even bank | 2288105 | read meeting the scanner |
| resync cuts not counted | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| global counters follow the sys reset | 5a2afb1 | sys reset and eth reset alone in mid-traffic, builder slot every cycle, read meeting the scanner |
| every global copy taken at each turn | 5a2afb1 | highest rate on all links, erratic bits 2 and 3 per cycle, trk reset alone in mid-traffic and 5 more |
| fresh global counter reads its old value | 5a2afb1 | counter clear during counting |
| collision forwards the odd bank | 2288105 | read meeting the scanner |

Each row was run with tools/mutants.py on the commit named, 5a2afb1 or 2288105, which differ only in comments of the RTL and in the read case of the testbench. The first run on 5a2afb1 stopped twice, when the runner's 900 s limit ended the Icarus run of "turns overlap" and of "record written without room", and the rows after them were run again on 2288105. The three rows marked * hit that limit again, with a load average of about 16 on the 15 cores. Their compiled copies were then run directly with `vvp`. Each failed the cases listed, hung in the case after them and was ended by the testbench's 5 ms watchdog with exit code 1.

## Not checked

Full-design synthesis and place and route were not run. The changed structure has not been through the design review that doc/design_review.rst records. Only seed 1 was placed, and hold was not examined. The Ethernet unit still clears its counts on an eth reset and its sys copy on a sys reset, so in the full design a reset of either domain alone can add up to 256 false counts to each Ethernet counter until that unit delivers free-running counts. count_resync_cut is tied to zero in the top level until the checkers drive it. The 2-bit pre-counters rely on the frame kinds being at least 7 trk cycles apart, which the testbench drives exactly but no testbench of the receiver or the checker states as a bound.

## Builder interface register

In release 1.1 the worst sys path of seed 3 (2.4 % of margin) ran from the builder pre-counter block RAM into `merge_valid`, with one net of 4.38 ns. The same path leads the unit alone. The pre-counter and its copy were read in turn 1 and used in turn 2 straight from the block RAM outputs, which have no output register (5.05 ns clock to output). The visit took the difference, tested it against zero and passed it through the record select into the merge registers in the same cycle.

Both reads now happen in turn 0, and their data pass one more register (`builder_value`, `builder_copy_value`) before the difference, so turn 2 starts from flip-flops. The collision forwarding is unchanged and now covers the write in the cycle of the read in turn 0. A visit therefore takes every builder strobe that reached the counters at least four sys cycles before it, one cycle more than before. The clear pass and the merge turns are unchanged, and the reference model's bound on counter latency (10 us) covers the extra cycle, so the model was left as it is.

The unit testbench now checks the latency exactly. At every visit it compares the value taken with the number of strobes that the testbench drove for that slot up to four cycles before, modulo 2^9, and it requires at least 1,000 checked visits. The read collision check follows the read into turn 0. Run against the RTL before the change, the bench fails in the builder cases with messages such as

    error: visit of builder slot 20 took 102, strobes up to 4 cycles before it 101
    error: visit took builder pre-counter 22, written 21

and with the change every case passes under Verilator and Icarus (`make unit-counters`). The mutant row "visit misses the builder write" follows the moved line. The mutant list was not run again.

Both versions were placed out of context with the flow's target, the before version from an export of commit 3ce58eb:

    make ooc UNIT=counters FREQ=80 SEED=n OOC_CLOCKS=tests/unit/counters/ooc_clocks.py

| Figure | 3ce58eb, seed 1 | 3ce58eb, seed 2 | f356305, seed 1 | f356305, seed 2 |
|---|---|---|---|---|
| logic cells (TRELLIS_COMB) | 5,827 | 5,827 | 5,813 | 5,813 |
| flip-flops | 2,262 | 2,262 | 2,280 | 2,280 |
| block RAM, distributed RAM | 7, 84 | 7, 84 | 7, 84 | 7, 84 |
| sys | 85.76 MHz | 91.46 MHz | 109.81 MHz | 104.08 MHz |
| trk_l | 102.87 MHz | 102.48 MHz | 101.71 MHz | 101.67 MHz |
| trk_r | 105.93 MHz | 104.00 MHz | 101.34 MHz | 102.54 MHz |
| mach | 610.87 MHz | 566.57 MHz | 610.87 MHz | 552.49 MHz |

    before, seed 1:
    Info:   clk-to-q  5.05  5.05 Source builder_count.0.0.DOB0
    Info:      setup  0.00  11.66 Source merge_valid_TRELLIS_FF_Q.M
    after, seed 1:
    Info:   clk-to-q  5.05  5.05 Source builder_count.1.0.DOB0
    Info:      setup  0.20  9.11 Source builder_count.0.0.DIA8

The worst sys path before was 11.66 ns (6.89 ns logic, 4.77 ns routing) into `merge_valid`. After the change it is the pre-counter increment, from the strobe-side read port through the 9-bit adder back into the write port of the same block RAM, 9.11 ns on seed 1 and 9.61 ns on seed 2. sys gains 24 MHz on seed 1 and 13 MHz on seed 2 against the 80 MHz of a third of margin. The 18 flip-flops of the new register are paid back by the shorter select logic. The figures of the unit in the README table (5,509 logic cells, sys 87.4 MHz) come from commit 5a2afb1 and predate the three-bit frame pre-counters.
