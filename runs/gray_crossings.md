# Gray crossings and the input FIFO

## Cause

The input FIFO of release 1.0 (16b65cc) wrote its Gray write pointer only
when it took a last word, so the pointer jumped by a whole event on one trk
edge. A 5-word event moves it from 0 to 5, Gray 000 to 111, and a 13-word
event from 13 to 26 changes three bits. With routing skew inside the
crossing bound, sys can capture some of the changed bits and miss others,
and decode a pointer that was never written. No simulation shows it,
because simulation has no skew.

## Fix

The write side now passes the Gray pointer of every word and a 10-bit Gray
count of complete events, each through its own two-flop synchronizer, and
both step by one code per trk edge. The read side starts an event only
while the count is ahead of the events it has started and fetches a word
only when the pointer shows it written, so the order in which the two
synchronizers resolve does not matter. Whether the held word is a last word
comes from the block RAM output, late in the cycle, so it only selects
between two fetch decisions that are formed without it. The occupancy seen
on sys (read_count, and with it F, the kind 1 warning word and
OCCUPANCY_PEAK) now counts every word written, including an event still
being written, within three sys cycles of the write. When the two values
arrive together, as in simulation, an event can be read from the same sys
edge as in release 1.0.

gray_step_check (rtl/common) stops a simulation when a Gray source register
changes in more than one bit on one edge. It sits beside the three Gray
registers of the input FIFO, the two of every dual-clock FIFO (sample,
trigger, counter record, Ethernet, register bridge and SDRAM FIFOs), the
three of the fragment buffer and every Gray pre-counter. The module and
its instances are inside `ifndef SYNTHESIS`, because read_slang with
`--empty-blackboxes` would take an empty module for a black box.

## Seen to fail

The release 1.0 input FIFO with a check on its published pointer, in the
link checker's unit testbench (commit 582832e), stops in the first case
under both simulators:

    case clean events
    [3210000] %Fatal: gray_step_check.sv:26: Assertion failed in link_checker_tb.dut.fifo.published_gray_check: link_checker_tb.dut.fifo.published_gray_check: gray value went from 000 to 007 in one clock edge

    case clean events
    FATAL: ../../../rtl/common/gray_step_check.sv:26: link_checker_tb.dut.fifo.published_gray_check: gray value went from 000 to 007 in one clock edge

The copy differs from 16b65cc only by the three lines of the check instance.
The smoke case with the same copy in the whole design
(`make -f tests/tb.mk tb-smoke` with TB_DESIGN naming the copy) stops at
the first event of link 2, a 4-word event:

    [190440000] %Fatal: gray_step_check.sv:26: Assertion failed in tb_top.dut.links[2].check.fifo.published_gray_check: tb_top.dut.links[2].check.fifo.published_gray_check: gray value went from 000 to 006 in one clock edge
    case smoke: failed, simulation exit status 1

The link checker's mutant list (`make -C tests/unit/link_checker mutants`,
Icarus) gains two rows on the new FIFO, and all 29 rows are caught. An event
count written in binary instead of Gray code stops the bench in its first
case, the event count going from 1 to 2 in two bits:

    event count in binary: caught by a stop in clean events
    FATAL: .../rtl/common/gray_step_check.sv:26: link_checker_tb.dut.fifo.event_gray_check: gray value went from 001 to 002 in one clock edge

A fetch that ignores the event count fails every case on the new bench
check (`entry ... shown before its event is complete`), and the older row
that counts every word as a last word, renamed to say so, fails every case
as well. tools/mutants.py now names the case in which a mutant stopped the
bench, where it printed "caught by nothing" before.

## Results

| Run | Release 1.0 input FIFO | New input FIFO |
|---|---|---|
| tests/unit/link_checker, Verilator and Icarus | stops at the first event (Gray check) | all 12 cases pass |
| link checker alone, logic cells (TRELLIS_COMB) | 557 | 663 |
| flip-flops (TRELLIS_FF) | 289 | 347 |
| LUT4 and CCU2C after synthesis | 403, 56 | 481, 66 |
| input FIFO alone, LUT4 and CCU2C after synthesis | 112, 24 | 147, 34 |
| trk maximum frequency | 83.6 MHz | 87.4 MHz |
| sys maximum frequency | 122.3 MHz | 106.8 MHz |

The out-of-context figures come from `make ooc` in tests/unit/link_checker
(seed 1, one thread, trk at 66.7 MHz and sys at 80 MHz). The release 1.0
column was run again with the same tools and gave the README's figures.

    Info: Max frequency for clock 'system_clock': 106.81 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock  'track_clock': 87.44 MHz (PASS at 66.70 MHz)

The worst sys path now starts at the block RAM output (5.05 ns clock to
output) and passes two LUTs to the RAM clock enable. A first version that
fed the RAM output into a wider fetch decision reached 91.2 MHz on sys.
The synthesized size of the checker moves by up to 100 LUT4 between
versions of the FIFO that differ by one term, from abc's mapping of the
checker's own logic. The FIFO alone grows by 35 LUT4 and 10 CCU2C for the
event count on each side, its Gray code and its compare, so about 55 logic
cells per checker, and the flip-flops by 58 (the count and its Gray code on
each side, and its synchronizer).

Synthesis of the whole design (`make synth`, and flow/synth.tcl on an export
of 16b65cc), from the statistics that Yosys writes:

| Cell | 16b65cc | 207e00e | Change | Per checker |
|---|---|---|---|---|
| LUT4 | 63,166 | 64,226 | +1,060 | +33 |
| CCU2C | 4,210 | 4,530 | +320 | +10 |
| TRELLIS_FF | 40,665 | 42,521 | +1,856 | +58 |
| PFUMX | 8,413 | 8,459 | +46 | |
| L6MUX21 | 1,247 | 1,305 | +58 | |

A CCU2C takes two logic cells after packing, so the change is about 1,700
logic cells, which would take the 76,290 of the release placement to about
78,000 of 83,640 (93 %). The netlist holds no gray_step_check.

Top-level cases on the new input FIFO (commit 207e00e), each against the
reference model, with 492 counters matched in each:

| Case | Datagrams | Wall time | Result |
|---|---|---|---|
| smoke | 8 | 39 s | pass |
| short | 220 | 443 s | pass |
| dr2_fifo_full | 19 | 99 s | pass |
| dr4_burst | 248 | 240 s | pass |
| dr1_rejoin | 90 | 161 s | pass |
| slow_link | 300 | 434 s | pass |
| reset_trk_l_inflight | 39 | 197 s | pass |

The reference model needed no change. Its occupancy peak already spans the
whole event at the low end and every word not yet removed at the high end,
and the model takes the kind 1 warning word from the log wherever counting
complete events and counting started events give different answers.

The four-state smoke run under Icarus (`make -f tests/tb.mk tb-icarus`)
passes with the checks in place, as do the unit testbenches of the
receiver, checker, builder, Ethernet unit, control, counters and SDRAM unit,
`make lint` and `make lint-slang`.

## Not checked

The full design was not placed with the new FIFO, so the sys and trk figures
of 32 checkers together are open. The other top-level cases were not run.

The gate-level model (`make -f tests/gate.mk gate-smoke`) does not build on
16b65cc or after it: with TB_NO_PROBES defined, tb/tb_top.sv reads
system_release, system_edge and their siblings, which it declares only
without TB_NO_PROBES (11 errors from Verilator). With a copy of the
testbench in the build folder that declares them in both cases, the smoke
case passes on the synthesized netlist of 207e00e (8 datagrams, 492
counters). That copy is not committed.

## The handshake that replaced the Gray event count

The Gray word pointer and event count were placed with the rest of the
integrated design (run 16 in runs/place_and_route.md). The static placer
reported its COMB group at 94.08 % before spacers, against 91.21 % in run 15,
and seeds 1, 3 and 4 were still in their strict legalisation 35 minutes
after they entered it, when they were stopped. Seed 2 legalised and was
routing. The input FIFO's crossing was the largest part of the growth, so it
was rebuilt as a request and acknowledge handshake on the end of the newest
complete event (commit 198c58d, specification Input FIFO). The end is held
still from the request until the acknowledge returns, so the crossing keeps
its rule without a Gray code, and the read pointer still crosses back in
Gray code.

| Cell | 16b65cc | Gray count (207e00e) | Handshake (198c58d, whole design) |
|---|---|---|---|
| LUT4 | 63,166 | 64,226 | 63,239 |
| CCU2C | 4,210 | 4,530 | 4,264 |
| TRELLIS_FF | 40,665 | 42,521 | 41,045 |
| COMB before spacers | 91.21 % | 94.08 % | 91.46 % |

The last column includes the other changes of the same commit range
(sender select register, throttle rule, builder settings at the pop, spy
writer flags and read-ahead restart, reset fixes).

A simulation check beside the held end stops the simulation when the end
changes while its request is out. With the wait for the acknowledge removed
(row "event end offered before its acknowledge" of
tests/unit/link_checker/mutants.txt) the link checker bench stops with
`offered event end went from 041 to 044 before its acknowledge`. The link
checker bench passes on the handshake, and smoke, short, dr2_fifo_full,
dr4_burst, slow_link, dr1_rejoin, reset_trk_l_inflight, throttle_runs,
throttle_host_stop, reset_trk_r_copy, builder_settings and dr6_rate pass
against the reference model. An event is now readable 70 ns after its last
word when no handshake is in progress and up to 130 ns later when one is,
and the occupancy that sys sees moves by whole events again.
