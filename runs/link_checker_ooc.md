# Link checker out of context

The link checker with its input FIFO was synthesized alone and placed out of context on the LFE5U-85F-7 in CABGA554, with a third of margin on each clock: trk at 66.7 MHz and sys at 80 MHz. Both clocks meet timing on seed 1. The logic exceeds the budget of 450 LUTs per checker by about a fifth, while the two block RAMs match the budget.

The run was made from tests/unit/link_checker with

    make ooc

which runs `yosys` with `read_slang` and `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1` with the clocks set in ooc_clocks.py. The flow's own target, `make ooc UNIT=link_checker FREQ=80` with the checker sources, puts 80 MHz on both clocks and gives the same placement and figures, with trk passing at 80 MHz.

## Results

| Figure | Value | Budget |
|---|---|---|
| LUT4 after synthesis | 399 | |
| CCU2C after synthesis | 56 | |
| Logic cells after placement (TRELLIS_COMB) | 553 | 450 |
| Flip-flops (TRELLIS_FF) | 270 | |
| Block RAMs (DP16KD, 1024 x 18 each) | 2 | 2 |
| trk maximum frequency | 82.3 MHz | 66.7 MHz |
| sys maximum frequency | 131.8 MHz | 80 MHz |

    Info:               DP16KD:       2/    208     0%
    Info:           TRELLIS_FF:     270/  83640     0%
    Info:         TRELLIS_COMB:     553/  83640     0%
    Info: Max frequency for clock 'system_clock': 131.79 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock  'track_clock': 82.29 MHz (PASS at 66.70 MHz)

The worst trk path runs from the FIFO write pointer through the free-entry comparison and the entry selection to the clock enable of the held word, 12.2 ns with 4.5 ns of logic. The worst sys path, 7.6 ns, runs from the synchronized write pointer through the fetch decision to the clock enable of the block RAMs. The cross-domain paths that nextpnr lists end at synchronizer inputs and at the asynchronous reset of the shared FIFO reset, and are below 2 ns.

## LUT budget

Synthesized alone, the input FIFO takes 112 LUT4 and 24 CCU2C. Its two Gray decoders feed the subtractions for the write side count and the read count, and abc builds them as wide functions. The checker takes about 310 LUT4 and 32 CCU2C, of which the 36-bit multiplexer that selects the entry to write (header, data, three error words, trailer and truncated trailer) is the largest part. The event counters, the trailer comparisons and the runaway comparison account for most of the carry chains.

Two changes were tried. Counting the next word number instead of the words received removed two incrementers, and keeping the trailer in the held word until it is written removed a 24-bit register and its multiplexer input, which together took the checker from 406 to 380 LUT4 and 562 to 534 logic cells. Moving the entry selection into its own case statement made the code clearer but cost 19 LUT4 (553 logic cells), and a different encoding of the entry types cost another 19. The committed RTL keeps the separate entry selection.

| Version | LUT4 | CCU2C | Logic cells | trk fmax |
|---|---|---|---|---|
| first version | 406 | 57 | 562 | 89.9 MHz |
| next word numbers, trailer held | 380 | 56 | 534 | 87.4 MHz |
| entry selection apart (committed) | 399 | 56 | 553 | 82.3 MHz |

The budget is not met. For 32 links the excess is about 3,300 logic cells. The trigger decoder, placed alone at 53.3 MHz, takes 119 logic cells and 85 flip-flops and reaches 218 MHz, well inside its share of the trigger unit's budget.

Not checked here are the other seeds, hold on the full design, and the placement of 32 checkers on both sides of the device.

## Resync cut word and local reset stages

Commit 5a4d9e3 adds the resync cut word (error code 10) with its strobe and
passes the sys and trk resets through two registers of their own domain in
each input FIFO before they reach its shared reset. The reset synchronizer of
a domain feeds all 32 links, and in run 5 of the full device the worst sys
path ended on the reset of a synchronizer in another link's input FIFO, with
9.75 ns of routing. Before the change that net crossed the device and went
through the FIFO's shared-reset LUT to the synchronizers' reset pins in the
same cycle. Now the long net ends on the first register and has the whole
cycle to itself, and the LUT and the reset pins sit behind local registers.
Synthesis keeps the registers of each link apart, because the `keep` on their
process stops them from being merged into one.

`make ooc` in tests/unit/link_checker, seed 1, same settings as above:

| Figure | Before (2a27292) | After (5a4d9e3) |
|---|---|---|
| LUT4 after synthesis | 399 | 403 |
| CCU2C after synthesis | 56 | 56 |
| Logic cells (TRELLIS_COMB) | 553 | 557 |
| Flip-flops (TRELLIS_FF) | 270 | 289 |
| trk maximum frequency | 82.3 MHz | 83.6 MHz |
| sys maximum frequency | 131.8 MHz | 122.3 MHz |

    Info: Max frequency for clock 'system_clock': 122.25 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock  'track_clock': 83.58 MHz (PASS at 66.70 MHz)

The worst sys path is the same as before, from the synchronized write pointer
through the fetch decision to the clock enable of the block RAMs, now 8.2 ns
against 7.6 ns with a different placement. The 19 new flip-flops are the
pending cut, its event number, the strobe and the four reset registers.

The reset ports of one checker are unconstrained out of context, so the
reset paths do not appear in this run. `make spread` therefore places four
checkers (tests/unit/link_checker/reset_spread.sv) with one reset
synchronizer per domain in the top left corner of the device and the
checkers in the other three corners and the centre (reset_spread.py). The
reset registers are left to the placer, as in the full design. The same
wrapper and constraints were run on the RTL before the change.

| Figure | Before (2a27292) | After (5a4d9e3) |
|---|---|---|
| sys maximum frequency | 102.5 MHz | 118.0 MHz |
| trk maximum frequency | 75.1 MHz | 78.2 MHz |
| longest cross-domain path, sys to trk | 14.51 ns | 2.73 ns |
| longest cross-domain path, trk to sys | 14.73 ns | 2.76 ns |
| sys synchronizer to the first register of a FIFO (one net, no logic) | | 7.00 ns |
| between the two registers | | 0.82 to 2.72 ns |
| shared-reset LUT to the FIFO synchronizers' reset pins | 6.18 to 9.59 ns | 2.11 to 2.49 ns |

A trial with three registers (RESET_STAGES = 3) shortened the first net only
from 7.00 to 6.00 ns, because the placer does not spread a chain of
registers that already meets timing. Two are kept. The net from the
synchronizer to the first register therefore still spans the distance in
one cycle, but it carries no logic and ends on a plain register.

The cross-domain figures are the reset paths into the other domain's
synchronizer, which now start from the local registers. The net delays come
from nextpnr's detailed timing report. In the run before the change, the
report did not list the net from the sys synchronizer to the shared-reset
LUTs, so the whole sys reset path of that run could not be added up. In
neither run was a reset path the worst path of its clock, because out of
context the checkers' own logic is longer.

The unit testbench measures the release, counting clock edges from the first
edge after the reset ends until each port accepts:

| Reset | Simulator | Write port, trk cycles | Read port, sys cycles |
|---|---|---|---|
| sys, before (2a27292) | Icarus | 5 | 5 |
| sys, after | Icarus | 7 | 7 |
| sys, after | Verilator | 6 | 6 |
| trk, before (2a27292) | Icarus | 5 | 5 |
| trk, after | Icarus | 7 | 8 |
| trk, after | Verilator | 6 | 7 |

The two simulators order the testbench's counting loop against the clock
edge differently, which accounts for the one cycle between them. The
registers add two cycles, and each side still waits until it sees the other
side released. The run before the change was measured under Icarus only.

The checker's own registers still take track_reset directly, and that net
(368 sinks in the spread run, worst 8.99 ns) still reaches every checker of
a side in one cycle. It was not the worst trk path in run 5. The full device
was not placed again with these changes, so whether the sys worst path of
run 5 is gone there is open.

