# Builder and checker area

The requirements estimate 3,500 LUTs for the event builder, merge arbiter and
fragment buffer, and 450 for each link checker with its input FIFO. Out of
context nextpnr counted 5,989 LUT4s in the builder on commit 2a27292 and
counts 6,928 on commit 5a4d9e3, after the dropped event error word was
added. A checker takes 557 logic cells (553 before the resync cut word). The
estimates are kept as they are, and this record shows where the cells go.

## Runs

The totals come from the flow's own synthesis, which flattens the design,
and from nextpnr out of context (`make ooc` in tests/unit/event_builder and
tests/unit/link_checker). The split by module comes from a second synthesis
that keeps the hierarchy, with the flow's synthesis command otherwise
unchanged:

    yosys -p "read_slang --keep-hierarchy <unit sources> --top event_builder; \
      synth_ecp5 -noflatten -top event_builder; tee -o event_builder.stat stat"

Keeping the hierarchy stops abc from merging logic across module
boundaries, so the module figures add up to more than the flattened total.
They show proportions, not the cells that the device will use.

| Unit | Commit | LUT4 | CCU2C | PFUMX | L6MUX21 | Flip-flops | LUT4s (nextpnr) | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| builder | 2a27292 | 5,177 | 358 | 696 | 85 | 3,244 | 5,989 | not kept |
| builder | 5a4d9e3 | 6,116 | 358 | 733 | 65 | 4,755 | 6,928 | 7,162 |
| checker | 2a27292 | 399 | 56 | | | 270 | not kept | 553 |
| checker | 5a4d9e3 | 403 | 56 | | | 289 | 515 | 557 |

The first five figures are the flattened synthesis statistics. nextpnr
counts the carry cells as LUT4s too, and TRELLIS_COMB adds the cells that
hold only a multiplexer.

    Info:     Total LUT4s:      6928/83640     8%
    Info:      Total DFFs:      4755/83640     5%
    Info:         TRELLIS_COMB:    7162/  83640     8%

## Builder by module

Hierarchy kept, LUT4 and CCU2C per module:

| Module | Instances | LUT4 each (2a27292) | LUT4 each (5a4d9e3) | CCU2C each | Flip-flops each (2a27292, 5a4d9e3) |
|---|---|---|---|---|---|
| event_builder, own logic | 1 | 3,222 | 3,660 | 120 | 1,650, 1,721 |
| link_read_side | 32 | 58 | 81 | 6 | 48, 93 |
| fragment_buffer, own logic | 1 | 119 | 119 | 46 | 121, 121 |
| Gray decoders of the fragment buffer | 3 | 40, 9, 9 | 40, 9, 9 | 0 | 0 |
| synchronizers of the fragment buffer | 7 | 0 | 0 | 0 | 61 in all |
| whole builder | | 5,255 | 6,429 | 358 | 3,369, 4,880 |

The builder's own logic takes about 60 % of the LUTs and the 32 read sides
about 30 %. The earlier record splits the builder's own logic further by
removing one block at a time: the copy return from 32 links (680 LUT4), the
rejoin and level scan multiplexers (640), the multiplexers of the visited
link's status and distance (330), the per-link error strobes (120) and the
arbiter state with its wait timer, credits, link vectors and fan-out
(1,500). Each of these serves all 32 links, which the estimate did not
allow for.

The dropped event error word adds about 940 LUT4 and 1,510 flip-flops out of
context. Each read side gains 23 LUT4 and 45 flip-flops for its event count,
the first event's code and number, the report handshake and the 20-bit
report register. The report register is zero unless it is sending and maps
onto the flip-flops' synchronous reset, which was checked on a small test
design (20 flip-flops and one LUT4). The builder gains the OR of the 32
report registers into the copy return, the pending-report vector and its
multiplexer.

## Checker by module

| Module | LUT4 (2a27292) | LUT4 (5a4d9e3) | CCU2C | Flip-flops (2a27292, 5a4d9e3) |
|---|---|---|---|---|
| link_checker, own logic | 377 | 455 | 32 | 172, 187 |
| input_fifo, own logic | 71 | 71 | 24 | 44, 48 |
| two Gray decoders | 28 each | 28 each | 0 | 0 |
| synchronizers | 0 | 0 | 0 | 54 |

With the hierarchy kept the checker's own logic grows by 78 LUT4 for the
resync cut word, flattened by 4. The entry selection has nine sources where
it had eight, and kept apart from the FIFO it grows more than when
flattened.

## Re-implementations tried

A 32-bit lowest-set-bit encoder, as the builder uses three times, was
synthesized alone in three forms: the present loop (80 LUT4, 26 PFUMX,
16 L6MUX21), a form that isolates the lowest bit with an add (74 LUT4 and 16
CCU2C) and a binary search by halves (68 LUT4). The halving form saves about
12 LUT4 per use but returns 31 rather than 0 for an empty vector. The
register of the visited link takes that value after the last link, so the
two forms are not equal cycle by cycle, and it was not taken.

The 11-bit Gray decoders take 28 LUT4 and 18 multiplexer cells each when
kept apart, where a chain of exclusive-ors would need about 10 LUT4.
Flattened, abc merges them with the subtractions that follow, and the gain
there was not measured. They are in rtl/common and shared by every
dual-clock FIFO, so they were left unchanged.

Taking the reset off the read side's dropped event fields, which are read
only while the count is not zero, took one read side synthesized alone from
81 to 77 LUT4 (commit b142a89). Flattened, the builder grew instead, from
6,928 to 6,944 LUT4s with sys at 93.2 MHz against 99.4 MHz, so the change was
taken back.

No change that keeps the behaviour and saves cells was found in the time
available, and the builder and checker remain above their estimates.

## Release 1.2: where the whole image spends its cells

The release 1.1 netlist fills 92 % of the logic cells, and the static placer's COMB group stood at 91.5 % before spacers. To find logic that does no necessary work, the flip-flops of the release netlist (`make synth` on commit 3ce58eb) were counted by the source line that Yosys keeps in each cell's `src` attribute. The LUTs that abc maps keep no source line, so they were attributed by the name of the net that they drive, which is only approximate across unit boundaries.

| Source | Flip-flops | Per link |
|---|---|---|
| rtl/link/phase_tracker.sv | 10,210 | 319 |
| rtl/link/link_checker.sv | 5,984 | 187 |
| rtl/link/deframer.sv | 2,880 | 90 |
| rtl/builder/link_read_side.sv | 2,851 | 89 |
| rtl/common/sync_bits.sv, every instance | 2,528 | |
| rtl/link/input_fifo.sv | 2,304 | 72 |
| rtl/common/async_fifo.sv, every instance | 1,389 | |
| rtl/builder/event_builder.sv | 1,780 | |

Nearly two thirds of the flip-flops sit in the 32 receivers and checkers, where each copy holds its own link's state. Synthesis already merges registers that have the same inputs, such as the read side's copies of the group signals, but it never merges two copies of a loop. The sample FIFOs of the receivers are such a case. Every link of a side writes and reads its sample FIFO on the same clocks, with the same resets and the same write enable, yet the netlist keeps 32 separate sets of pointers, Gray registers and read enables (`read_gray`, `read_pointer` and `fetch` of `links[n].receiver.sample_fifo` each have 32 distinct drivers), and only the reset synchronizers collapse to one per side. Synthesized alone, one sample FIFO takes 26 LUT4, 9 CCU2C, 1 PFUMX, 67 flip-flops and 2 TRELLIS_DPR16X4. One pointer set per side would remove 30 of these sets, roughly 1,300 logic cells and up to 1,700 flip-flops, with the storage and the read data register kept per link. This change was not made in this release. It needs new receiver ports and a shared pointer block at the top level, and the top-level testbench probes each receiver's `sample_fifo.write_accept`, `read_valid`, `read_data` and `write_ready`, so the testbench would have to follow.

## Release 1.2: the checker's room decision

The checker decides whether an entry fits by adding the entry written in the previous cycle, which the FIFO count does not hold yet, to the 11-bit count and comparing the sum with 1,020. The added bit now selects one of two constant limits (1,019 or 1,020), which is the same decision without the adder in front of the compare. Both versions were placed out of context with the flow's target, the before version from an export of commit 3ce58eb:

    make ooc UNIT=link_checker FREQ=80 SEED=1 OOC_CLOCKS=tests/unit/link_checker/ooc_clocks.py

| Figure | 3ce58eb | 01e6d16 |
|---|---|---|
| LUT4 after synthesis | 457 | 450 |
| CCU2C after synthesis | 56 | 55 |
| PFUMX, L6MUX21 | 96, 26 | 76, 11 |
| flip-flops | 295 | 295 |
| logic cells (TRELLIS_COMB) | 611 | 602 |
| trk, seed 1 | 83.96 MHz | 93.84 MHz |
| sys, seed 1 | 156.89 MHz | 178.60 MHz |

Over 32 links this is about 290 logic cells. The decision is the same for every count and write, so the checker's behaviour does not change. The checker bench passes (`make unit-checker`), and the top-level cases short and dr2_cuts pass on the working tree of commit 01e6d16 with every datagram, counter and register read matching the reference model (runs/testbench.md).

The whole netlist is not a fine enough measure for changes of this size. `make synth` on commit f356305, whose only RTL change against 3ce58eb is the counters' builder register (18 flip-flops), gave 63,728 LUT4, 4,252 CCU2C, 8,802 PFUMX, 1,507 L6MUX21 and 41,063 flip-flops against 63,239, 4,264, 8,451, 1,259 and 41,045. The extra logic falls mostly outside the counters, in receivers and checkers whose RTL had not changed (about 430 LUT4 more attributed to the checkers), so abc's mapping of the flattened design moves by a few hundred LUTs from one netlist to the next. Units alone are therefore the measure used above, and the whole netlist with the checker change was not synthesized.

## Whole netlist of release 1.2 and the wide-function muxes

The release 1.2 RTL (commit d47150d) synthesized by the flow of release 1.1
gave 66,038 LUT4, 4,221 CCU2C, 9,895 PFUMX, 2,093 L6MUX21 and 41,618
flip-flops, against 63,239, 4,264, 8,451, 1,259 and 41,045 for release 1.1.
nextpnr packed 79,204 logic cells (94 %), and the static placer's COMB group
stood at 94.70 % against 91.46 % (runs/place_and_route.md, run 19). Counting
the cells of each netlist by the unit of the net that they drive gives most
of the growth in units whose RTL did not change:

| Unit | LUT4 | PFUMX | L6MUX21 | Flip-flops |
|---|---|---|---|---|
| link receivers, 32 | 31,768 to 34,020 | 4,480 to 5,754 | 514 to 1,345 | 14,878 to 14,885 |
| link checkers, 32 | 12,747 to 12,970 | 2,195 to 2,203 | 735 to 729 | 8,823 to 8,841 |
| register file | 392 to 1,520 | 46 to 151 | 0 | 139 to 360 |
| Ethernet | 2,942 to 3,027 | 374 to 402 | 0 | 3,390 to 3,744 |
| SDRAM | 4,474 to 3,275 | 530 to 434 | 0 | 4,555 to 4,351 |

The register file's growth is its own (the FULL_EVENTS bound, the write
spacing and the new registers), and the receivers' is abc's choice of wide
functions in the flattened design. The same commit synthesized with
`synth_ecp5 -nowidelut`, which keeps every function in LUT4s, gave 62,027
LUT4, 4,226 CCU2C and 41,618 flip-flops with no PFU mux, and the flow uses
that option from commit a5b01b7 on. `synth_ecp5 -dff` was started beside it
and not finished in time to compare.

The shared pointers were taken back in commit 083234a. With them the
committed seed of the second release 1.2 run stalled in its first routing
pass, and without them the same flow routed seeds 1 and 4 with every clock
met (runs/place_and_route.md, runs 22 and 23). The saving left the static
placer's COMB overlap at 10 %.

