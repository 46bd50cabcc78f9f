# Full-size place and route

Every run below places and routes the whole design on the LFE5U-85F-7 in the
CABGA554 package with the frozen constraint file, one nextpnr process per run:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json concentrator.json \
      --lpf constraints/concentrator.lpf --seed 1 --placer static --timing-allow-fail

with `--tmg-ripup` added from run 3 on.

These runs use `--timing-allow-fail` to get their reports. Runs 1 to 4 miss
the eth clock, and run 5 meets every clock. The release target, `make pnr`,
does not allow a failure.

## Run 1, before the Ethernet sender was complete

The first run took the design while the resend window was still being
written, to see where closure stands. All four PLLs, both ECLKSYNCB and both
CLKDIVF were placed on their planned sites and every port on its ball.
Placement and routing took 13 min 29 s.

The link receivers met their clocks in the full device (trk 68.3 and
71.7 MHz against 50 MHz). The Ethernet clock failed at 83.8 MHz in the
placer's estimate, on the unfinished sender.

## Run 2, the main path complete, counters not yet connected

Design at commit fb3faff: 32 receivers and checkers, trigger decoder, builder,
Ethernet unit, register file, throttle and resync control. Synthesis took
6 min 40 s and placement and routing about 17 min.

| Resource | Used | Available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 53,838 | 83,640 |
| flip-flops (TRELLIS_FF) | 31,440 | 83,640 |
| distributed RAM (TRELLIS_RAMW) | 110 | 10,455 |
| block RAM (DP16KD) | 118 | 208 |
| PLL (EHXPLLL) | 4 | 4 |
| edge clock sync (ECLKSYNCB) | 2 | 10 |
| clock divider (CLKDIVF) | 2 | 4 |
| global buffers (DCCA) | 10 | 56 |
| I/O (TRELLIS_IO) | 110 | 365 |

Routed frequencies:

| Clock | Target | Achieved | Result |
|---|---|---|---|
| sclk_l | 100 MHz | 189.0 MHz | met |
| sclk_r | 100 MHz | 168.9 MHz | met |
| trk_l | 50 MHz | 75.5 MHz | met |
| trk_r | 50 MHz | 75.7 MHz | met |
| sys | 60 MHz | 80.6 MHz | met |
| mach | 40 MHz | 126.1 MHz | met |
| eth | 125 MHz | 123.3 MHz | missed by 0.11 ns |
| rx | 125 MHz | 189.2 MHz | met |
| osc | 25 MHz | 142.8 MHz | met |

The sdr clock and the shifted Ethernet clock drive no internal path yet.
nextpnr printed no hold violation. Whether its ECP5 timing model checks hold
on every path was not verified, so hold is open.

Worst path of each failing or tight clock:

| Clock | Path | Logic | Routing | Cause |
|---|---|---|---|---|
| eth | parser resend flag to the sender's timer restart | 2.35 ns | 5.76 ns | a control message is range-checked against base and next and feeds the select priority in the same cycle, through carry chains |
| sys | builder read side to an input FIFO read reset | 3.38 ns | 9.03 ns | a reset net that crosses the chip |
| trk_l | resync flush synchronizer to an input FIFO data register reset | 3.12 ns | 10.12 ns | one flush synchronizer per side fans out to 16 checkers |
| trk_r | input FIFO write pointer to the write data enable | 4.76 ns | 8.45 ns | routing across the spread placement |

The static placer spreads the design over the whole device, visible in the
picture below, so most worst paths are routing. The receivers do not sit next
to their banks.

## Run 3, counters connected

Design at commit 8846b6a, the whole main path with the counters. Synthesis
took about 9 min. Two routers were run side by side on the same placement,
because run 2 showed routing as the main part of the worst paths: router1
with timing-driven rip-up (`--tmg-ripup`) and router2 with its own
timing-driven rip-up. Router2 did not converge (9,046 overused wires after
64 iterations, stopped by hand). Router1 finished after 38 min of placement
and routing, and the CI run of the same netlist without `--tmg-ripup` took
36 min.

| Resource | Run 2 | Run 3 |
|---|---|---|
| logic cells | 53,838 | 67,374 (80 %) |
| flip-flops | 31,440 | 43,352 |
| block RAM | 118 | 123 |

| Clock | Target | Run 2 | Run 3, tmg-ripup | Run 3, CI settings |
|---|---|---|---|---|
| sclk_l | 100 MHz | 189.0 | 170.5 | 170.5 |
| sclk_r | 100 MHz | 168.9 | 190.7 | 190.7 |
| trk_l | 50 MHz | 75.5 | 70.7 | 70.7 |
| trk_r | 50 MHz | 75.7 | 68.0 | 68.0 |
| sys | 60 MHz | 80.6 | 71.9 | 71.9 |
| mach | 40 MHz | 126.1 | 142.6 | 142.6 |
| eth | 125 MHz | 123.3 | 124.6 (missed) | 124.0 (missed) |
| rx | 125 MHz | 189.2 | 186.0 | 186.0 |
| osc | 25 MHz | 142.8 | 202.4 | 202.4 |

The counters add 13,500 logic cells and about 3,000 synchronizer flip-flops,
and their single scanner on sys gathers the pre-counters of all 32 links
from both sides of the device. This more than doubled the routing time. The
eth clock still misses by 0.03 to 0.06 ns, now on a path from the transmit
enable to the parser's acknowledgement register (2.14 ns logic, 5.89 ns
routing). Timing-driven rip-up gained 0.6 MHz on eth and nothing elsewhere.

## Run 4, counters with one scanner per side

Design at commit f99cd0b. The counters now clear their binary pre-counters
from a scanner on each side and send non-zero counts through a small FIFO,
so each side sends 19 record bits to sys instead of 3,168 synchronized bits.
Same settings as run 3 with router1 and `--tmg-ripup`. Synthesis took 7 min,
placement and routing 24 min against 38 min in run 3.

| Resource | Run 3 | Run 4 |
|---|---|---|
| logic cells | 67,374 | 66,968 (80 %) |
| flip-flops | 43,352 | 35,973 |
| block RAM | 123 | 123 |
| distributed RAM | 110 | 120 |

| Clock | Target | Run 3 | Run 4 |
|---|---|---|---|
| sclk_l | 100 MHz | 170.5 | 161.6 |
| sclk_r | 100 MHz | 190.7 | 161.1 |
| trk_l | 50 MHz | 70.7 | 73.1 |
| trk_r | 50 MHz | 68.0 | 74.1 |
| sys | 60 MHz | 71.9 | 81.2 |
| mach | 40 MHz | 142.6 | 118.4 |
| eth | 125 MHz | 124.6 (missed) | 119.5 (missed) |
| rx | 125 MHz | 186.0 | 208.9 |
| osc | 25 MHz | 202.4 | 202.0 |

Every clock but eth meets its target, sys and trk with about a third of
margin. The eth worst path is again the control message into the sender's
select stage (2.35 ns logic, 6.02 ns routing), the same as in run 2.

## Run 5, the Ethernet sender retimed

Design at commit 0e60838. The sender's select stage decodes acknowledgement
acceptance, the released count and its priority from registers prepared a
cycle ahead, with behaviour unchanged cycle by cycle. Same settings as run 4.
Synthesis took 6.5 min, placement and routing 18 min.

| Resource | Used | Available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 66,402 | 83,640 |
| flip-flops (TRELLIS_FF) | 35,981 | 83,640 |
| distributed RAM (TRELLIS_RAMW) | 120 | 10,455 |
| block RAM (DP16KD) | 123 | 208 |
| PLL (EHXPLLL) | 4 | 4 |
| edge clock sync (ECLKSYNCB) | 2 | 10 |
| clock divider (CLKDIVF) | 2 | 4 |
| global buffers (DCCA) | 10 | 56 |
| I/O (TRELLIS_IO) | 110 | 365 |

| Clock | Target | Run 4 | Run 5 | Margin in run 5 |
|---|---|---|---|---|
| sclk_l | 100 MHz | 161.6 | 171.5 | 42 % |
| sclk_r | 100 MHz | 161.1 | 183.2 | 45 % |
| trk_l | 50 MHz | 73.1 | 74.9 | 33 % |
| trk_r | 50 MHz | 74.1 | 75.1 | 33 % |
| sys | 60 MHz | 81.2 | 77.0 | 22 % |
| mach | 40 MHz | 118.4 | 112.2 | 64 % |
| eth | 125 MHz | 119.5 | 130.1 | 4 % |
| rx | 125 MHz | 208.9 | 214.1 | 42 % |
| osc | 25 MHz | 202.0 | 229.9 | 89 % |

Every clock meets its target on seed 1. The run still carried
`--timing-allow-fail`, which it did not need. Other seeds, hold and the
routed bounds of the clock crossings were not checked.

| Clock | Worst path | Logic | Routing |
|---|---|---|---|
| eth | sender pending-kind register back to itself through the select priority | 2.12 ns | 5.57 ns |
| sys | builder read side to an input FIFO read reset synchronizer | 3.23 ns | 9.75 ns |
| trk_l | input FIFO write pointer increment | 4.18 ns | 9.17 ns |
| trk_r | input FIFO write pointer to its data register | 4.33 ns | 8.98 ns |
| mach | trigger input cell to the bunch counter | 1.12 ns | 7.79 ns |

The eth margin of 4 % is thin, and a third of margin was the aim for each
unit alone. The sys path ends on the reset of a synchronizer chain in another
link's input FIFO, which a full-device placement stretches across the chip.

The placement picture of run 5 was replaced by that of run 9.

## Run 6, a trial merge with the SDRAM unit, and why it does not count

Run 6 placed a trial merge of the work in progress (the SDRAM unit, the new
receiver tracking rule, the builder's resync cut and dropped event words, the
first rebuild of the counters and the first Ethernet changes) on seed 1 with
`--placer static --tmg-ripup`, to see early whether the grown design still
closes. Every clock met its target, the sdr clock included:

| Clock | Target | Run 6 |
|---|---|---|
| sclk_l, sclk_r | 100 MHz | 162.3, 219.4 MHz |
| trk_l, trk_r | 50 MHz | 70.6, 66.6 MHz |
| sys | 60 MHz | 73.3 MHz |
| mach | 40 MHz | 151.1 MHz |
| eth | 125 MHz | 137.4 MHz |
| rx | 125 MHz | 206.9 MHz |
| osc | 25 MHz | 162.2 MHz |
| sdr | 100 MHz | 112.2 MHz |

    Info:     Total LUT4s:     71577/83640    85%
    Info: 	        TRELLIS_COMB:   74869/  83640    89%
    Info: 	              DP16KD:      94/    208    45%

The run does not stand for the design. Its synthesis script copied the
DP16KD declaration from the installed cell library without the black box
attribute, so slang read the block RAMs instantiated in the RTL (the resend
ring and the descriptor table) as empty modules and synthesis removed them.
The log said so:

    Warning: Wire concentrator_top.\network.sender.start_entry [0] is used but has no driver.

94 block RAMs were placed where 128 were due. The gate-level short case on
such a netlist failed at the first resent datagram, while the smoke case,
which resends nothing, passed (runs/gate_smoke.md). The script now keeps the
attribute, and a synthesis of the fixed script gives 128 DP16KD and no
undriven wire. Run 6 took 48 min of placement and routing on a machine shared
with eight other builds. The routed crossing delays it gave led to the sdr
rows of doc/clock_crossings.rst, and `make timing-check` passed on its log
once they were listed.

Runs 7 and 8 were started on later merges and stopped during placement when
the synthesis fault above and then further fixes to the builder, the
Ethernet unit and the SDRAM selection came in. They gave no figures.

## Run 9, the whole product on four seeds

Run 9 took commit f661dcd, with every unit built: the SDRAM unit with its
open-row controller, the new receiver tracking rule, the builder's resync cut
and dropped event words, the rebuilt counters, the Ethernet unit with its
block RAMs read through output registers, replies to the requester and the
receive side's own reset. Synthesis (11 min) kept all 128 block RAMs.
`make release-pnr` placed and routed seeds 1 to 4 side by side, each with
`--placer static --tmg-ripup` and no allow-fail option, and `make
timing-check` read each log. Placement and routing took 70 to 80 min per seed
on a machine that was also running the testbench.

    Info:     Total LUT4s:     72519/83640    86%
    Info: 	        TRELLIS_COMB:   75807/  83640    90%
    Info: 	          TRELLIS_FF:   40474/  83640    48%
    Info: 	              DP16KD:     128/    208    61%

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_l | 100 MHz | 137.5 | 184.0 | 183.2 | 161.5 |
| sclk_r | 100 MHz | 184.3 | 201.3 | 178.9 | 194.1 |
| trk_l | 50 MHz | 67.7 | 61.9 | 73.0 | 71.0 |
| trk_r | 50 MHz | 59.1 | 67.4 | 64.3 | 66.7 |
| sys | 60 MHz | 77.2 | 79.0 | 68.0 | 72.9 |
| mach | 40 MHz | 149.1 | 142.4 | 133.2 | 138.4 |
| eth | 125 MHz | 110.2, missed | 129.6 | 122.4, missed | 125.7 |
| rx | 125 MHz | 194.1 | 195.4 | 180.2 | 173.9 |
| osc | 25 MHz | 173.9 | 186.2 | 165.6 | 137.0 |
| sdr | 100 MHz | 128.6 | 115.3 | 131.0 | 113.6 |

Seeds 2 and 4 meet every clock, and seeds 1 and 3 miss eth. No seed reported
a hold violation, and every crossing was listed and within its bound. The
committed seed is 1, so the release rule is not met by this run.

The worst eth path of seed 1 runs from the fragment buffer's block RAM,
whose output is not registered, across the chip to the datagram selection of
the SDRAM unit, which sits with the Ethernet unit:

    Info:   clk-to-q  5.05  5.05 Source builder.buffer.memory.0.2.DOB1
    Info:    routing  4.03  9.08 Net builder_word_data[5] (17,46) -> (94,45)

The fragment buffer now registers its read data once more before it leaves
(commit 0e431ac). The worst eth path of seed 3 lies inside the sender's
select stage, with 1.50 ns of logic and 6.67 ns of routing, so the Ethernet
unit is spread wide at 90 % fill.

## Run 10, the fragment buffer's read data registered

Run 10 took commit 0e431ac, which differs from run 9 only by the extra
register on the fragment buffer's read data and by documents. `make
release-pnr` settings as in run 9, four seeds side by side on a machine that
was also simulating; placement and routing took 60 to 62 min per seed.

    Info:     Total LUT4s:     72339/83640    86%
    Info: 	        TRELLIS_COMB:   75631/  83640    90%
    Info: 	          TRELLIS_FF:   40506/  83640    48%
    Info: 	              DP16KD:     128/    208    61%

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_l | 100 MHz | 157.3 | 197.8 | 155.0 | 198.6 |
| sclk_r | 100 MHz | 175.5 | 178.3 | 199.3 | 181.4 |
| trk_l | 50 MHz | 62.9 | 66.6 | 69.5 | 66.8 |
| trk_r | 50 MHz | 57.4 | 61.2 | 62.1 | 63.1 |
| sys | 60 MHz | 80.0 | 77.6 | 78.5 | 80.0 |
| mach | 40 MHz | 140.0 | 135.4 | 128.2 | 136.6 |
| eth | 125 MHz | 136.7 | 117.8, missed | 141.8 | 132.3 |
| rx | 125 MHz | 190.9 | 225.9 | 189.0 | 196.2 |
| osc | 25 MHz | 182.3 | 184.0 | 145.8 | 192.9 |
| sdr | 100 MHz | 122.9 | 114.5 | 109.8 | 118.4 |

The committed seed 1 and seeds 3 and 4 meet every clock, so the release
rule is met. Seed 2 misses eth at 117.8 MHz on a path inside the sender's
select stage (2.16 ns logic, 6.33 ns routing), the same kind of path that
limited seed 3 of run 9. No seed reported a hold violation, and every
crossing was listed and within its bound. The bitstream of seed 1 packed
with ecppack. The margin on eth is 9 % on seed 1 and on trk_r 15 %, well
under the third that each unit was given alone.

![placement of run 10, seed 1](placement.png)

The picture shows seed 1, the used share of each two-tile square from white
(empty) to dark red (full), made from nextpnr's placed SVG by
tools/placement_png.py.

## Run 11, floorplan trials: which placer keeps regions

Run 11 tried the floorplan of doc/floorplan.rst on the netlist of commit
0e431ac (the run 10 netlist), one nextpnr process per trial beside other
builds, with `--tmg-ripup` throughout. The first layout made all five areas
hard regions: full-height strips for the left and right links, a square below
the RGMII pins for the Ethernet unit, a square in the corner of banks 3 and 4
for the SDRAM unit and the columns between the strips for the builder and
counters, each sized to 85 to 90 % logic fill. The static placer has been the
flow's placer since run 1, but its solver ignores regions, so the trials
started with HeAP.

| Trial | Placer | Regions | Result |
|---|---|---|---|
| a | HeAP, seeds 1 and 2 | all five areas | no first placer iteration after 28 and 21 min, stopped |
| b | static | all five areas | still in its logic legalisation after 35 min, stopped |
| b2 | static | Ethernet and SDRAM squares only | still in its logic legalisation after 15 min, stopped |
| c | HeAP, seeds 1 and 2 | all five, block RAM sites shared out | no first iteration after 12 and 7 min, stopped |
| d | HeAP | Ethernet and SDRAM squares only, or centre only | no first iteration after 5 min, stopped |
| e | HeAP, seeds 1 and 2 | all five, every box at least 48 tiles across | legaliser error after 6 min |
| f | HeAP, seeds 1 and 2 | the two link strips | seed 1 placed with 95 strip cells outside its strip; seed 2 stopped in refinement |
| f2 | HeAP, seed 3 | the two strips with the side scanners | placed in 24 min; stopped in routing |
| g | HeAP | none | placed in 30 min; routing unfinished after 70 min, stopped |
| h | static | the two link strips | placed in 13 min; 19 strip cells outside |

Trial e ended with

    ERROR: Unable to find legal placement for cell 'network.sender.table_address_LUT4_B_Z_LUT4_Z_12' of type 'TRELLIS_COMB' after 92477968 attempts, check constraints and utilisation.

HeAP's legaliser searches only half a region's width around the position that
the spreader gave a cell, and at 90 % fill it cannot free a site in an overlap
that another region fills (doc/floorplan.rst, Placer). With the two disjoint
strips it legalised, but its placements were longer in wire than the static
placer's, and routing was slower:

| Placement | Wirelength after refinement | Placement time |
|---|---|---|
| static, no regions (run 10, seed 1) | 387,783 | about 23 min |
| HeAP, no regions (trial g) | 460,021 | 30 min |
| HeAP, two strips (trial f, seed 1) | 537,171 | 39 min |
| HeAP, two strips and side scanners (trial f2, seed 3) | 488,987 | 24 min |
| static, two strips and side scanners (trial h) | 387,652 | 13 min |

The static placer with the strips legalised at once, because its solver
already puts the links on their side. In both placers the refinement moved a
few strip cells just outside (19 on trial h, up to six columns past the left
strip's edge), because a cell swapped out of a site is not checked against its
region. The check after placement (`flow/floorplan_check.py`) stopped those
runs, and now moves such cells to the nearest free legal site inside their
strip before routing. Trial h also moved the trk-domain side scanners of the
error counters into their strips. The flow takes the static placer with the
two strips, and leaves the Ethernet unit, the SDRAM unit and the builder
unconstrained.

## Run 12, the link strips with the static placer

Run 12 took `make timing-check FLOORPLAN=strips` (the flow of commit 27e3aa1)
on the run 10 netlist: the static placer with `--tmg-ripup`, the two strips
of doc/floorplan.rst with the side scanners in them, and the check that moves
escaped cells back. Seeds 1 to 4 ran side by side beside other builds.
Placement took 13 to 15 min per seed against about 23 min in run 10, because
the refinement settled after 35 to 40 iterations instead of 47, and the check
moved 14, 22 and 12 cells back into their strips on seeds 2, 3 and 4. On
seed 1 it could not move two reset flip-flops of the left counter record
FIFO (`error_counters.left_fifo.write_reset`), because it tried only the 200
nearest free sites, and the run stopped; the check now tries every free site
of the strip. Seeds 1 and 4 were then stopped to free cores for run 13.

The placer's own estimate after placement, in MHz, already showed the cost:

| Clock | Target | Run 10, seeds 1 to 4 | Strips, seeds 2 to 4 |
|---|---|---|---|
| trk_l | 50 | 55.0, 53.1, 64.1, 60.9 | 61.7, 52.4, 61.5 |
| trk_r | 50 | 41.6, 49.8, 49.9, 48.8 | 54.4, 54.0, 56.4 |
| sys | 60 | 65.1, 64.5, 67.9, 65.1 | 58.4, 58.6, 55.2 |
| eth | 125 | 100.0, 94.6, 128.8, 93.9 | 84.8, 86.8, 88.8 |
| sdr | 100 | 111.5, 106.6, 117.8, 117.1 | 91.8, 90.2, 87.4 |

The strips help the trackers, whose estimate rises above 50 MHz on every
seed, but the Ethernet unit, the SDRAM unit and the builder are squeezed into
the columns between the strips and the strips' spare sites. The check's
report shows the SDRAM unit's cells over columns 52 to 106 and rows 19 to 93,
and the Ethernet unit's over columns 48 to 79, left of its own pins:

    unit sdram: 8756 cells, x 53 to 105, y 19 to 93
    unit network: 7470 cells, x 48 to 79, y 3 to 35

In run 10 the router lifted eth from about 95 MHz to over 130 MHz with a
single pass of timing-driven rip-up. Here it repeated that pass with the
worst slack stuck:

    Info:     641 arcs ripped up due to negative slack WNS=-0.86ns TNS=-237.93ns.
    Info:     696 arcs ripped up due to negative slack WNS=-1.32ns TNS=-515.45ns.

Seeds 2 and 3 were stopped after 47 min of routing, at their tenth and eighth
pass, with the worst slack still at -0.86 and -1.30 ns, so run 12 gives no
routed figures. It did not check hold, crossings or packing. The release
placement stays as in run 10, and the strips are kept as the option
`FLOORPLAN=strips`.

## Run 13, narrower strips, and the Ethernet and SDRAM units pinned by their block RAMs

Run 13 tried three changes to the floorplan of run 12 on the same netlist,
each on the static placer with `--tmg-ripup`, beside other builds and, from
22:50, beside the release run.

| Attempt | Change | Result |
|---|---|---|
| 13a | strips sized to 90 % fill without room for the SDRAM and Ethernet units (right strip columns 80 to 124) | logic legalisation not finished after 32 min, stopped |
| 13b | strips for the receivers and side scanners only (columns 2 to 33 and 93 to 124) | placed in 15 min; estimate eth 78.4, sdr 98.9, sys 59.4 MHz; routing slowed to 2 min per 1,000 arcs and was stopped from outside after 48 min, 50,631 arcs short |
| 13c | Ethernet and SDRAM squares as regions at 50 % fill, links free | logic legalisation not finished after 25 min, stopped |
| 13d | only the 37 block RAMs of the Ethernet unit and the 3 of the SDRAM unit as regions, below the RGMII pins and in the corner of banks 3 and 4 | see below |

Attempt 13a shows that the static legaliser also stalls on a strip filled to
85 %, and 13c that it stalls on boxes far from where its solver put their
cells, even at half fill. Attempt 13b moved the link checkers out of the
strips, but the Ethernet unit's estimate fell further.

Attempt 13d follows the worst eth path of run 10's seed 1, which ran from a
resend ring block RAM at column 10 to the framer at column 99 (4.53 ns of
routing in one net). The block RAM legalisation of the static placer comes
before the logic legalisation and handles regions at once. With the ring and
the SDRAM unit's block RAMs held beside their pins, the placer drew the rest
of both units after them:

    unit network: 7470 cells, x 83 to 118, y 23 to 52
    unit sdram: 8756 cells, x 82 to 123, y 38 to 92

On seed 2 the placer's estimate for eth rose to 120.2 MHz, against 94.6 MHz
for run 10's seed 2, with sdr at 103.3 and sys at 62.5 MHz. On seed 1 the
refinement swapped one ring block RAM to column 55, one column outside its
region, where no free block RAM site was left inside, and the check stopped
the run. The check now swaps such a cell with an unconstrained cell of the
same kind inside the region. The four seeds were started again at 22:53,
after seed 2's first run had been stopped from outside the flow at 22:51,
and all four were stopped from outside again at 23:00 during their
refinement, when the release run took the machine. Seed 2 was run once more
from 23:14 and routed, with `make timing-check`'s checks on its log:

| Clock | Target | Run 10, seed 2 | 13d, seed 2 |
|---|---|---|---|
| sclk_l | 100 MHz | 197.8 | 162.0 (62 %) |
| sclk_r | 100 MHz | 178.3 | 182.3 (82 %) |
| trk_l | 50 MHz | 66.6 | 69.6 (39 %) |
| trk_r | 50 MHz | 61.2 | 66.9 (34 %) |
| sys | 60 MHz | 77.6 | 76.6 (28 %) |
| mach | 40 MHz | 135.4 | 107.1 (168 %) |
| eth | 125 MHz | 117.8, missed | 136.0 (9 %) |
| rx | 125 MHz | 225.9 | 184.3 (47 %) |
| osc | 25 MHz | 184.0 | 151.9 (508 %) |
| sdr | 100 MHz | 114.5 | 118.7 (19 %) |

    timing check passed
    eth      136.0   8.8%   2.50   4.85  0.97 ns (94,29)->(95,29) network.parser.acknowledge ...

Every clock met, no hold violation was reported, and every crossing was
listed and within its bound. The eth path that was left is inside the
packet parser, from `acknowledge` through a carry chain back to it, 2.50 ns
of logic and 4.85 ns of routing in nets of under 1 ns, so it is the depth of
the parser's acknowledgement compare and not placement. The run took 24.7 min
(8.2 min of refinement, 10.9 min of routing) against 60 min for run 10's
seeds, because the router had far less to undo. Seeds 1, 3 and 4 were
started at 23:42 and stopped from outside the flow 3.6 min later, during
placement, so `FLOORPLAN=rams` has one routed seed. Its bitstream was not
packed, and no picture of it is committed.


The release placement is still run 10's. Its clocks with less than 15 % of
margin, with the worst path of each (from `tools/path_summary.py` and the
nextpnr report), are:

| Seed | Clock | MHz, margin | Levels | Logic, routing | Path and cause |
|---|---|---|---|---|---|
| 1 | eth | 136.7, 9 % | 3 | 1.48, 5.84 ns | resend ring block RAM (`ring.lane[29]`) at column 10 to the framer at column 99 and the transmit enable; 4.53 ns in one net across the device, a placement fault that `FLOORPLAN=rams` removes |
| 1 | trk_r | 57.4, 15 % | 11 | 2.72, 14.71 ns | `links[18]` tracker from `here_value` to `slot_erratic`, split between column 78 and its bank at column 114, two nets of 4.1 and 4.2 ns; `FLOORPLAN=strips` removes the split |
| 2 | eth | 117.8, missed | 8 | 2.16, 6.33 ns | sender select stage, `select_reply` to `pending_kind`; nets of at most 1.3 ns, so the stage itself is too deep for 8 ns at this fill |
| 2 | sdr | 114.5, 15 % | 9 | 2.35, 6.38 ns | `writer.ring_last` to the controller's `choose_playback` arbitration |
| 3 | eth | 141.8, 13 % | 8 | 2.16, 4.89 ns | the same select stage path as seed 2 |
| 3 | sdr | 109.8, 10 % | 9 | 2.35, 6.76 ns | `writer.pointer` to `writer.ring_full`, the ring level compare |
| 4 | eth | 132.3, 6 % | 7 | 1.93, 5.63 ns | parser, `field_type` through a carry chain to `end_good` |

The select stage, the parser's end check and the SDRAM writer's ring compare
are deep paths whose nets are short, so placement cannot shorten them much. A
register between the select decision and its fan-out, between the parser's
type compare and its end check, and after the writer's ring level compare,
each in the RTL, would take them off the critical path.

## Run 14, the release run

The release run (runs/release.md) placed the netlist of commit 8e3383f with
the default flow, the static placer and `--tmg-ripup` without regions, on
four seeds side by side.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 180.3, 188.3 | 160.8, 195.1 | not routed | 201.7, 195.7 |
| trk_l, trk_r | 50 MHz | 67.2, 68.0 | 68.9, 66.9 | not routed | 66.9, 63.7 |
| sys | 60 MHz | 72.0 | 81.6 | not routed | 72.5 |
| mach | 40 MHz | 145.2 | 141.1 | not routed | 128.9 |
| eth | 125 MHz | 137.9 | 119.3, missed | not routed | 124.6, missed |
| rx | 125 MHz | 218.6 | 222.5 | not routed | 215.4 |
| osc | 25 MHz | 151.9 | 147.4 | not routed | 152.4 |
| sdr | 100 MHz | 116.9 | 117.2 | not routed | 118.4 |

Seed 1 passed the timing and I/O checks. Seeds 2 and 4 missed eth on the
sender's select stage, ten LUT levels into `pending_kind`:

    eth      124.6  -0.3%   2.35   5.68  0.94 ns (92,25)->(89,31) network.sender.select_block_... -> network.sender.pending_kind_...

Seed 3 was stopped after 32 min of routing with 247,535 overused wires left
and about 7 min per thousand arcs, so it has no routed figures. Seed 1 took
45 min and seed 2 61 min.

## Run 15, the release netlist with the Ethernet and SDRAM block RAMs held

Run 15 took the same netlist through `make release-pnr FLOORPLAN=rams` (the
flow of run 13d, with the SDRAM region anchored at the pads that the SDRAM
unit now instantiates, commit 408547e), four seeds side by side from 23:47.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 155.2, 173.6 | 164.7, 195.3 | 149.1, 192.6 | 160.5, 184.4 |
| trk_l, trk_r | 50 MHz | 70.5, 68.1 | 62.9, 70.0 | 67.4, 68.7 | 59.8, 68.1 |
| sys | 60 MHz | 72.3 | 69.2 | 77.7 | 70.6 |
| mach | 40 MHz | 117.1 | 140.8 | 134.3 | 123.1 |
| eth | 125 MHz | 132.4 | 127.3 | 134.8 | 133.6 |
| rx | 125 MHz | 199.0 | 230.3 | 215.9 | 209.2 |
| osc | 25 MHz | 151.8 | 148.5 | 171.5 | 145.8 |
| sdr | 100 MHz | 101.6 | 109.3 | 114.8 | 107.1 |

Every seed passed the timing check (no hold violation, every crossing listed
and within its bound) and the routed I/O check. Seeds 3 and 4 took 27 and
30 min, seeds 1 and 2 47 and 42 min. The select stage is still the worst eth
path on seeds 2, 3 and 4 (2.35 ns of logic, 5.1 to 5.5 ns of routing), and
seed 1's runs from the register bridge's `system_running` synchronizer into
its holding register (2.06 and 5.49 ns):

    eth      127.3   1.8%   2.37   5.49  0.88 ns (99,29)->(101,27) network.sender.select_block_... (seed 2)
    sdr      101.6   1.6%   2.06   7.78  1.54 ns (117,91)->(100,88) sdram.controller.pin_address_... (seed 1)

Clocks under 15 % of margin:

| Seed | Clock | MHz, margin | Logic, routing | Path |
|---|---|---|---|---|
| 1 | eth | 132.4, 5.9 % | 2.06, 5.49 ns | `network.registers.system_running_sync` into the register bridge |
| 1 | sdr | 101.6, 1.6 % | 2.06, 7.78 ns | the controller's `pin_address` enable, one net of 1.54 ns |
| 2 | eth | 127.3, 1.8 % | 2.37, 5.49 ns | sender select stage |
| 2 | sdr | 109.3, 9.3 % | 2.54, 6.61 ns | playback buffer `store` into itself |
| 3 | eth | 134.8, 7.9 % | 2.35, 5.07 ns | sender select stage |
| 3 | sdr | 114.8, 14.8 % | 2.35, 6.36 ns | spy writer `pointer` to `ring_full` |
| 4 | eth | 133.6, 6.9 % | 2.35, 5.14 ns | sender select stage |
| 4 | sdr | 107.1, 7.1 % | 2.35, 6.99 ns | spy writer `ring_last` to the reader's `burst_done` |

The margins are thin, and the later throttle rule must close on them. The
select stage, the spy writer's ring compare and the controller's address
enable are deep or long paths that a register in the RTL would take off the
critical path. `FLOORPLAN=rams` is the default of `make pnr` and
`make release-pnr` from this run on. The bitstream of seed 1 packs, with
SHA-256 33c7b2d052ab2a56385d4560c001c6ed4574da21d9e874a14c23f50bc6203be6,
and runs/placement.png shows its placement with the two block RAM regions.

## Run 16, the first integration of the throttle rule and the Gray event count

Run 16 took a trial merge of the sender select register, the throttle's
consecutive-event rule, the builder settings at the pop, the spy writer
flags, the reset fixes and the input FIFO with a Gray word pointer and a Gray
count of complete events through `make release-pnr` (`FLOORPLAN=rams`), four
seeds side by side from 06:02. The netlist had 75,143 LUT4s (89 %) and
42,705 flip-flops, and the static placer reported

    group COMB pre-spacer utilisation 94.08% (target 70.00%)

against 91.21 % for the release netlist of run 15. Seed 2 legalised and was
routing after 25 minutes. Seeds 1, 3 and 4 entered their strict legalisation
two minutes after the start and were still in it 35 minutes later, and all
four were stopped. The input FIFO's crossing accounted for about 1,700 of
the 2,100 added logic cells, so it was rebuilt as a handshake
(runs/gray_crossings.md), which brought the COMB group back to 91.46 %. No
timing figure of this run is kept.

## Run 17, release 1.1

The release netlist (commit 53e8622, input FIFO handshake) was placed on
four seeds twice: once in the working folder from 06:50 as a check ahead of
the release, and once inside `make release` from 07:24 (runs/release.md).
The COMB group stood at 91.46 % before spacers, and every seed legalised
within minutes. Inside the release, seeds 1, 3 and 4 met every clock and
passed the timing and I/O checks. Seed 2 was still routing with about 1,600
overused wires after 110 minutes; its make wrapper had been stopped from
outside by a command meant for the duplicate run, and the duplicate runs
were stopped without a result. Seed 4 of the duplicate run, identical to the
release's seed 4, met every clock with sdr at 101.0 MHz.

| Clock | Run 15, worst of 4 | Run 17, worst of seeds 1, 3, 4 |
|---|---|---|
| trk_l, trk_r | 59.8, 68.1 | 62.0, 58.0 |
| sys | 69.2 | 61.4 |
| eth | 127.3 | 142.4 |
| sdr | 101.6 | 101.0 |

The sender's select register and the acknowledgement compare a cycle ahead
took eth from 1.8 % to 13.9 % of margin at worst, and the sender no longer
holds the worst eth path. sdr and sys are under 5 % on one seed each
(seed 4, the read-ahead's overwrite check; seed 3, the counters' merge
register far from the builder), as runs/release.md lists.

## Run 18, the counters' builder register

The netlist of commit f356305 (release 1.1 with one more register between the counters' builder pre-counter reads and the merge) was placed and routed on seed 1 with `make pnr SEED=1` (`FLOORPLAN=rams`) from 19:56, alone. It does not contain the checker's room change of commit 01e6d16. Synthesis gave 73,660 LUT4s (88 %) and 41,063 flip-flops after packing, and the static placer reported

    Info: 	        TRELLIS_COMB:   76956/  83640    92%
    Info: ⌁   group COMB pre-spacer utilisation 92.01% (target 70.00%)

against 91.46 % in run 17. The 18 flip-flops of the change do not explain the difference. The flattened design maps to about 490 more LUT4s than the release netlist, most of them in receivers and checkers whose RTL is unchanged (runs/area.md), so the fill moves with abc from one netlist to the next. The placer legalised within minutes. After placement the estimates were sys 58.0 MHz, trk_r 42.3 MHz and eth 116.0 MHz, below their targets, as placement estimates of this design usually are. Routing began at about 20:28 with 323,454 arcs. After 41 minutes (2,460 s of router time, 367,000 iterations) 89,152 arcs were still to be routed, about where seed 2 of release 1.1 stood after 3,700 s, and this record was closed before the route ended. No routed timing of this run is recorded, so the gain of the change on sys in the whole image is not known yet, and `make timing-check SEED=1` was not run.

    Info:     367000 |    77841     281764 |  373   602 |     89152|       9.55    2460.30|

The picture of that run, not kept, was drawn by tools/placement_png.py from the placed SVG, the floorplan report and the unit map that flow/floorplan_check.py writes before routing. Each two-tile square is coloured by the units of its cells and shaded by its used share. The left links fill the left half and the right links most of the right half, including the Ethernet block RAM region, whose region holds only the block RAMs. The builder sits in the lower middle, the SDRAM unit at the lower right beside its pins, the Ethernet unit at the right edge of its region, and the counters in two groups, one inside the left links and one between the right links and the Ethernet unit, far from the builder.

## Seed 2 of release 1.1, alone

Seed 2 of the release 1.1 netlist (commit 53e8622's RTL, synthesized again
from commit f053d61) was placed and routed alone with `make timing-check
SEED=2` from 18:45, to find out whether its router converges. The static
placer's solver stopped with 10.8 % of the COMB group still overlapping, and
strict legalisation then raised the wire length from 342,123 to 517,726
(+51 %). The placement estimate of trk_r fell to 32.4 MHz. Router1's first
pass ended after about 5,400 s with 8,858 arcs left, and its rip-up passes
then moved between about 1,100 and 7,400 overused wires for another
2.5 hours without converging. The run was stopped at 23:30 after 14,344 s of
routing, with 3,106 arcs left.

    Info:     140000 |   336195     568892 |  506   494 |      3106|     154.91   14344.28|

Seeds 1, 3 and 4 of the same netlist legalised close to their solution and
routed in release 1.1. Seed 2 is the case in which the solver's overlap
does not fall before the iteration limit, and legalisation moves cells far
from their nets, so the router meets congestion that it cannot remove.

## Run 19, release 1.2 with wide-function muxes

`make release` on a clean clone of commit d47150d placed the release 1.2
netlist on four seeds side by side from about 21:56, with a limit of
120 minutes per seed (runs/release.md). The netlist mapped to 66,038 LUT4,
9,895 PFUMX and 2,093 L6MUX21 (runs/area.md), and the placer reported

    Info: 	        TRELLIS_COMB:   79204/  83640    94%
    Info: ⌁   group COMB pre-spacer utilisation 94.70% (target 70.00%)

Every seed now ended its solver as seed 2 of release 1.1 had, and
legalisation added about 70 % to the wire length:

| Seed | COMB overlap at the end of the solver | Wire length after legalisation | trk_r estimate | Arcs left at the limit |
|---|---|---|---|---|
| 1 | 12.7 % | 586,159 (+238,572) | 34.4 MHz | 38,735, first pass |
| 2 | 12.3 % | 579,439 (+232,092) | 36.3 MHz | 55,098, first pass |
| 3 | 12.5 % | 594,671 (+245,304) | 35.7 MHz | 34,580, first pass |
| 4 | 12.5 % | 601,576 (+249,680) | 37.7 MHz | 5,164, rip-up |

All four were stopped at the limit without a routed result, so this run
gives no timing. The cause is the fill: 2,800 more LUT4s than release 1.1,
most of them in the receivers, whose RTL did not change, from abc's use of
wide functions in the flattened design. The flow was changed to
`synth_ecp5 -nowidelut` (commit a5b01b7), which maps the same RTL to 62,027
LUT4s and 75,207 logic cells (89.92 % in the COMB group), and run 20 places
that netlist.

## Run 20, release 1.2 without wide-function muxes

`make release-pnr RELEASE_SEED_MINUTES=170` on a clean clone of commit
a5b01b7 (the release 1.2 RTL with `synth_ecp5 -nowidelut`), four seeds side
by side from 23:48 after its own synthesis, beside the end of the release
run, a continuous-integration rehearsal and a netlist simulation.

    Info: 	        TRELLIS_COMB:   75207/  83640    89%
    Info: ⌁   group COMB pre-spacer utilisation 89.92% (target 70.00%)

| Seed | COMB overlap at the end of the solver | Wire length after legalisation | Estimate trk_r, eth, sys | State |
|---|---|---|---|---|
| 1 | 10.0 % | 504,227 (+160,049) | 70.9, 116.4, 72.6 MHz | routed in 1,948 s of routing, every check passed |
| 2 | 9.9 % | 506,869 (+154,678) | 67.3, 85.3, 63.5 MHz | rip-up, 4,938 overused at 01:20, 2,948 at 01:34 |
| 3 | 10.0 % | 494,634 (+150,535) | 69.6, 99.8, 70.5 MHz | rip-up, 4,775 overused at 01:20, 2,276 at 01:34 |
| 4 | 10.0 % | 498,238 (+157,997) | 57.0, 90.8, 70.8 MHz | rip-up, 2,475 overused at 01:20, 3,240 at 01:34 |

The estimates of trk_r rose from 34 to 38 MHz in run 19 to 57 to 71 MHz, and
seed 1 finished its first routing pass in about 20 minutes. Seed 1 meets
every clock (runs/release.md gives the table), with no hold violation, every
listed crossing within its bound and the routed I/O check passed. Its worst
paths:

    eth      135.7   8.6%   1.92   5.45  network.sender.take -> network.sender.pending_kind
    sys       77.4  29.0%   3.16   9.76  network.registers.register_address -> register_file.almost_full (CE)
    sdr      127.6  27.6%   1.92   5.92  sdram.controller.pin_address (CE) -> sdram.controller.pin_bank
    trk_l     66.2  32.4%   4.30  10.80  links[1].check.fifo -> links[1].check.entry_data

Seeds 2 to 4 oscillated between about 2,000 and 6,000 overused wires in
their rip-up passes for the last 40 minutes before this record was closed at 01:34,
so they have no routed figures here. The netlist smoke case passes on this
netlist.

## Run 21, router settings on the run 20 netlist

Seeds 2 to 4 of run 20 were placed again from the netlist of that run (commit
a5b01b7, synthesized in its clone), in copies of the clone whose Makefile
takes the router options from a variable, so each trial had its own build
folder. Nine nextpnr processes ran side by side from 02:29. The static
placer is deterministic, so each seed legalised to the same wire length as in
run 20 (seed 3, 494,634; seed 4, 498,238).

| Trial | Seeds | Router | Result |
|---|---|---|---|
| as in run 20 | 2, 3, 4 | router1 with `--tmg-ripup` | routed at 3,123, 3,107 and 2,237 s with WNS -0.57, -0.73 and -0.40 ns; the rip-up of 48, 18 and 27 arcs reopened 4,000 to 6,000; seed 4 routed again at 3,240 s with WNS -0.39 ns and reopened again; stopped after about 3,650 s |
| no rip-up | 2, 3 | router1 | routed in 3,170 and 3,124 s; eth 116.7 and 114.6 MHz, missed, every other clock met |
| router2 | 2, 3 | router2 with `--tmg-ripup` | seed 3 fell to 2,179 overused wires at iteration 19 and rose to 13,674 at iteration 47; stopped |
| router2 | 2, 3 | router2, congestion maps | seed 3 fell to 2,070 at iteration 18 and rose to 5,510 at iteration 40; stopped |
| free placement | 2, 3 | router1 with `--tmg-ripup`, no RAM regions | 59,757 and 89,342 arcs left in the first pass after about 3,450 s; stopped |

    Info:     548000 |   145611     396608 |  328   567 |       471|       7.40    3122.62|
    Info:     48 arcs ripped up due to negative slack WNS=-0.57ns TNS=-13.67ns.

Run 20's seeds 2 to 4 were therefore not unroutable. Each reached a legal
routing in about 50 minutes, missed eth by 0.4 to 0.7 ns, and router1's
timing-driven rip-up then reopened thousands of arcs for a few dozen
critical ones, pass after pass. The flow now routes without `--tmg-ripup`
(commit ceca619), so every seed ends with a routed result and its slack.
Router2 does not converge on this design with or without its rip-up.

Without the rip-up the worst eth path on both seeds is the same. It starts at
the synchronizer of the 48-bit session and sequence start setting
(`network.start_sync`) and runs through the 48-bit agreement compare of
sync_static, six LUT levels, into the enables of all 48 output flip-flops,
one of which the placer put next to the sender, 29 columns away.

    eth  114.6  -8.3%  1.71  7.02  2.51 ns (100,59)->(71,45) network.start_sync.synchronizer -> ... TRELLIS_FF_Q (CE)

sync_static now registers the agreement and loads the older sample one cycle
later (commit ae204db, with a proof in the control unit bench), which leaves
one LUT level before the enables.

Router2's congestion maps locate the overuse. At its lowest (seed 3,
iteration 18) 51 % of the overused wires lie in x 88 to 111, y 50 to 73,
which is 4.6 % of the tiles, and 47 % at iteration 39. The units that meet
there are the register file, the Ethernet unit's register bridge, the
throttle and the builder's arbiter (runs/placement.png), and the most
congested nets are the throttle's occupancy compares (`tts_busy` cone),
`builder.current`, `register_write_data` and `forward_address`. The register
bus fans out from there to every unit and its read multiplexer fans back in.
That area was not changed in this run.

## Run 22, the second release 1.2 run

`make release` on a clean clone of commit 5fb5116 placed the netlist with
the shared sample FIFO pointers, the SDRAM bank map and the registered
sync_static agreement on four seeds side by side from 04:36, routing without
`--tmg-ripup`, beside the release's cases, coverage, long run and netlist
builds.

    Info: 	        TRELLIS_COMB:   73766/  83640    88%
    Info: ⌁   group COMB pre-spacer utilisation 88.19% (target 70.00%)

| Seed | COMB overlap at the end of the solver | Wire length after legalisation | State |
|---|---|---|---|
| 1 | 10.0 % | 483,292 (+139,218) | first pass, 168,130 arcs left after 3,776 s of routing |
| 2 | 9.9 % | 487,611 (+146,994) | first pass, 79,832 arcs left after 3,640 s |
| 3 | 9.9 % | 476,828 (+133,848) | first pass, 62,041 arcs left after 3,368 s |
| 4 | 10.0 % | 498,951 (+141,405) | routed in 2,576 s; eth 114.55 MHz, missed; every other clock met |

Seeds 1 to 3 were stopped at 06:04, and again at 06:37 after they had been
started alone with the same command and placed to the same wire lengths.
Their first routing pass had slowed to batches of 300 to 1,105 s per 1,000
arcs, against 1.5 to 2 s at its start, in 8 to 11 such batches (2,400 to
3,400 s in all). The same placer on the run 20 netlist without these
changes had 5 to 9 slow batches of 466 to 913 s in all on seeds 2 and 3
(run 21), and routed. Seed 1 would have needed more than an hour more at
that rate. The cause of the slow batches was not found. Router1 prints
no net for them, and a run with `--debug-router` was not made.

Seed 4 misses eth on a path inside the packet parser, twelve LUT levels and
a carry chain between two parser flip-flops that all lie within four tiles,
so the path is deep rather than long:

    eth      114.5  -8.4%   2.75   5.98  0.87 ns (106,50)->(103,51) network.parser.acknowledge... -> network.parser.acknowledge...
    sys       71.9  19.8%   3.89  10.02  2.26 ns (67,80)->(93,91) builder.current ... -> builder.emit ...
    sdr      125.7  25.7%   2.31   5.64  1.21 ns (114,78)->(115,79) sdram.ahead_fifo.pointers -> sdram.access.held_blocks

The names come from abc's nets and do not tell which parser register ends
the path. The start and session path of run 21 no longer appears. The
release therefore has no routed committed seed, the rule of the committed
seed and one of three others is not met, and no bitstream was packed.
runs/placement.png shows the placement of seed 1 by unit. The Ethernet
unit's logic sits east of its block RAM region, and the register file and
the other control logic at the junction of the builder, the Ethernet unit
and the SDRAM unit, where run 21 located the overuse.

## Run 23, the same netlist without the shared sample FIFO pointers

To separate the shared sample FIFO pointers from the other changes of run
22, `make release-pnr` was run from 06:05 on a clean clone of commit 551e2a5
with the merge of the shared pointers reverted, which keeps the SDRAM bank
map, the registered sync_static agreement and routing without
`--tmg-ripup`. The machine also carried the end of the release run and, to
06:37, seeds 1 to 3 of run 22 started again.

    Info: 	        TRELLIS_COMB:   75137/  83640    89%

| Seed | COMB overlap | Wire length after legalisation | State |
|---|---|---|---|
| 1 | 9.9 % | 519,187 (+165,699) | routed in 3,916 s; every clock met, no hold violation, every crossing within its bound, I/O check passed |
| 2 | 10.0 % | 501,967 (+157,163) | first pass, 60,427 arcs left after 3,908 s of routing, with slow batches of up to 344 s; stopped at 07:57 |
| 3 | 9.9 % | 498,708 (+157,732) | first pass, 191,383 arcs left after 4,256 s, with batches of 243 to 628 s; stopped at 07:57 |
| 4 | 10.0 % | 499,000 (+158,671) | routed in 1,788 s; every clock met, no hold violation, every crossing within its bound, I/O check passed |

The committed seed and seed 4 meet every clock, so this netlist meets the
sign-off rule of the committed seed and one of three others. Seed 1 keeps
5.0 % on eth and 13.9 % on sdr, under the 10 % for which a cause is given:

    eth      131.2   5.0%   1.71   5.91  1.65 ns (95,25)->(107,31) network.receive_open_sync.meta -> network.parser.type...
    sdr      113.9  13.9%   2.54   6.24  0.96 ns (120,85)->(119,78) sdram.buffer.store -> sdram.buffer.store
    sys       75.0  25.1%   3.16  10.16  1.37 ns (108,54)->(97,55) network.registers.register_address -> register_file...

The eth path runs from the receive side's open flag, through the packet
parser's type decision, 1.71 ns of logic and 5.91 ns of routing, the last
net 1.65 ns across 12 columns, so its cause is the spread of the parser
between the RGMII pins and the sender. `make pack picture` on the same clone
packs seed 1 (SHA-256
41d3743e8a99cc21dbebdc88c69eab95d79c561e35cfc63490dbdbd6bc5e0a3d) and draws
runs/placement.png. The shared pointers were taken back on main (commit 083234a), whose RTL, flow and tests equal this clone's.

Seed 4's worst paths:

    eth      150.5  20.4%   1.92   4.73  0.99 ns (94,32)->(93,33) network.parser.is_type_arp ... -> network.parser.is_type_a...
    sys       76.0  26.7%   3.16   9.99  1.63 ns (91,51)->(105,56) network.registers.register_address -> register_file.host_mac (CE)
    sdr      124.5  24.5%   1.92   6.11  1.24 ns (116,93)->(115,89) sdram.controller.slot_hit -> sdram.controller.slot_hit ...

The slow batches of the first routing pass appear without the shared
pointers too (seeds 2 and 3), so they are not caused by that change alone.
Seed 4 of each netlist is one sample, and the eth miss of run 22's seed 4
on a deep parser path does not show that the shared pointers cost eth
margin, since the parser is not near the link strips.

## Run 24, why router1 stalls on seeds 2 and 3, and the RAM tile step

Run 24 took the netlist of run 23 (commit 083234a, 75,137 logic cells) and
placed seeds 1 to 4 with the Makefile's nextpnr command for `FLOORPLAN=rams`,
adding `--no-route --write placed.json`. The static placer is deterministic,
and every seed reached the wire lengths of run 23 (seed 2, 430,847 at
refinement iteration 5 in both). nextpnr keeps a placement that it reads back
with `--no-pack --no-place`, but not the clock constraints that its packer
derives for the PLL outputs, so the experiments below added them again from
the run 23 log in a `--pre-route` script (not committed). Router1's random
order then differs from a full run, so the slow batches came at other
iterations than in run 23, but they came on both seeds.

### Where the time goes

Seeds 2 and 3 were routed from their placements with `--debug-router`, the
log filtered to one line per routed arc (net, sink wire, visited nodes,
ripped wires). The logging lengthens each batch by up to about half, so
the batch times of these runs are upper figures. Every slow batch was one reset net rerouted over and over:

    Info:      41000 |     6246      34753 |  363   637 |    278237|      81.20     268.24|
      41000 to 42000: 1,000 arcs, 35.7M nodes visited, system_reset 925 of them (seed 2)
      56000 to 57000: 1,000 arcs, 19.5M nodes visited, error_counters.system_power_reset 975 (seed 3)

| Seed | Arcs routed | Nodes visited | Into LSR pins of RAM tiles | Arcs over 50,000 nodes | Their sinks |
|---|---|---|---|---|---|
| 2 | 123,016 | 107M | 63 % | 309, all `system_reset` | X107/Y80 (190), X108/Y86 (58), X110/Y88, X108/Y88 |
| 3 | 167,154 | 359M | 66 % | 1,461 | X109/Y87 (88), X109/Y84 (79), X110/Y81 (78), X109/Y85 (53), X112/Y86 |

`system_reset` has 4,418 sinks and one driver at (70,41) on seed 2, and
`error_counters.system_power_reset` 1,221 sinks. Each heavy sink is an LSR pin
of a tile of the SDRAM unit's read-ahead FIFO (`sdram.ahead_fifo.memory`),
a distributed RAM whose write enable comes from the spy arbitration, with
sys flip-flops of the spy tap, all with the sys reset, in the tile's free
flip-flop sites:

    X107/Y80/SLICEA.K0 TRELLIS_COMB sdram.ahead_fifo.memory.0.8$DPRAM_COMB0 WRE sdram.access.spy_busy_..._Z[0]
    X107/Y80/SLICEA.FF1 TRELLIS_FF  sdram.tap.enabled_... LSR system_reset, CLK system_clock

The device database, read inside nextpnr, explains the conflict. The tile's
slices pick their reset from LSR0 or LSR1, the RAM's write enable
(`WRE0_SLICE`, `WRE1_SLICE`) comes from LSR1 alone, and LSR0 and LSR1 are
fed from the same 19 wires. So the four sys reset arcs into the tile, one
per slice, must share one path into LSR0, and two such arcs that reach a shared wire from
different pips rip up each other's route. Two consecutive iterations on
seed 2, each after about 100,000 visited nodes:

    Routing arc 4266 on net system_reset (4418 arcs total):
      sink ..... X107/Y80/LSR0_SLICE
      total number of visited nodes: 100183
    Routing arc 4269 on net system_reset (4418 arcs total):
      sink ..... X107/Y80/LSR3_SLICE
        ripup wire X106/Y56/V06S0203
    Routing arc 4266 on net system_reset (4418 arcs total):

Each rip-up raises the penalty of the wires involved, so the searches from
the far driver grow until a batch takes minutes. 89 % (seed 2) and 76 % (seed 3) of
the nodes visited by arcs over 20,000 nodes were spent on LSR pins of RAM
tiles. Every seed has such tiles, and the
placement decides how many sit together in the SDRAM block with a reset
driven from far away:

| Seed | RAM tiles | Tiles with a flip-flop of another reset | Such flip-flops |
|---|---|---|---|
| 1 | 238 | 56 | 308 |
| 2 | 238 | 65 | 336 |
| 3 | 238 | 65 | 311 |
| 4 | 238 | 69 | 323 |

The register file, register bridge and throttle region that router2's heat
maps showed in run 21 is not where router1 spent its time here, and the
high-fanout reset nets are cheap outside RAM tiles.

### The fix and its trials

`flow/ram_tiles.py` (doc/floorplan.rst, Distributed RAM tiles) moves every
flip-flop whose reset differs from the write enable of a RAM in its tile to
the nearest free flip-flop site outside RAM tiles, and `make pnr` runs it
last before routing. Routed from the same placements:

| Trial | Seed | Result |
|---|---|---|
| no move, debug log | 2 | 123,000 arcs after 1,011 s, batches up to 342 s; 364,000 arcs and 65,040 left after 3,522 s, batches up to 944 s, stopped |
| no move, debug log | 3 | 167,000 arcs and 186,142 left after 4,171 s, batches up to 1,432 s, stopped |
| move to any valid site | 2 | 123,000 arcs after 309 s, no batch over 12.4 s; then `Failed to find a route for arc 0 of net sdram.writer.start_at_end_...` |
| move to any valid site | 3 | `Failed to find a route` for a moved flip-flop's input after 18,000 arcs |
| sites with an empty logic cell | 3 | 302 of 311 moved; the first version of the script then failed the run for the 9 left |

The first version put a flip-flop into a slice whose logic cell was a carry
cell. Its input from a LUT elsewhere must then enter through the slice's M
input, which the carry blocks, and nextpnr's placement check accepted the
site. The script now takes only sites whose logic cell is empty. It could not
move 9 flip-flops of the error counters' record FIFOs on seed 3 (in RAM
tiles such as X73/Y38 and X78/Y38). Why no site among the nearest was valid
was not found, so the script lists them and goes on.

With that version and a search limited to the 2,000 nearest sites, `make
timing-check` ran on seeds 1 to 4 from 10:35, side by side with the release
run. The step moved 191 of 308, 198 of 336, 185 of 311 and 188 of 323
flip-flops, and every seed then stopped early in routing:

    Warning: Failed to find a route for arc 0 of net sdram.writer.start_at_end_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_2_C_LUT4_B_Z[17].
    ERROR: Routing design failed.

| Seed | Arcs routed when it stopped | Router time |
|---|---|---|
| 1 | 7,000 | 15 s |
| 2 | 75,000 | 223 s |
| 3 | 2,000 | 12 s |
| 4 | 39,000 | 79 s |

Each failing net ends on a flip-flop's DI input, and the one sink that was
inspected (seed 3 of the reload trial) belonged to a moved flip-flop whose
LUT stayed 13 rows away. In this architecture a flip-flop's DI input is reached only from the LUT beside it,
and a flip-flop fed from elsewhere uses its M input, so a flip-flop with DI
connected cannot leave its LUT, whatever the logic cell at the new site. The
step now moves only flip-flops without a DI connection, from the 8,000
nearest sites.

That final version was routed from the four placements from 11:42, the
clock constraints added again as above, side by side with the release run.
It moved 295 of 299, 331 of 331, 297 of 303 and 264 of 319 flip-flops on
seeds 1 to 4. At 12:03, when this record was closed, none had finished:

| Seed | Run 23, full flow | Final step, arcs left after about 1,240 s of routing | Largest batch |
|---|---|---|---|
| 1 | routed in 3,916 s | 47,998 | 28.6 s |
| 2 | 60,427 arcs left after 3,908 s | 55,581 (after 1,201 s) | 77.9 s |
| 3 | 191,383 arcs left after 4,256 s | 34,314 | 46.2 s |
| 4 | routed in 1,788 s | 15,311 | 21.0 s |

    Info:     386000 |    75363     306971 |  220   773 |     34314|       2.83    1241.49|   (seed 3)

Seeds 2 and 3 reached in about 20 minutes the point that run 23 and the
unmoved trials reached only after an hour or more, with no batch of minutes.
Whether they finish their first pass and their rip-up passes, and with what
timing, was not seen, and no `make timing-check` with the final step has
been run, so the step is not yet shown to keep the committed seed 1 meeting
every clock. Flip-flops with a LUT input are not counted above and still share
RAM tiles with a write enable, and 55 flip-flops on seed 4 found no valid
site and stayed. The step's own failure was seen once on the unplaced netlist
(`nextpnr-ecp5 ... --run flow/ram_tiles.py`), which ended with exit code 125
and `RuntimeError: ram tiles: no distributed RAM write enable found`.

Seed 4 then finished routing in 1,392 s, against 1,788 s in run 23, but
missed two clocks that it had met there (`tools/path_summary.py` on its log):

    eth       92.9 -25.7%   1.50   9.27  6.31 ns (51,2)->(109,64) network.start_sync.previous_TRELLIS_FF_Q_47 -> network.start_sync.agree_TRELLIS_FF_Q
    sdr       92.1  -7.9%   3.53   7.33  3.84 ns (113,27)->(119,87) sdram.reader.taken_header_..._TRELLIS_FF_Q -> sdram.reader.taken_header_..._TRELLIS_FF_Q_1

Both worst paths start at moved flip-flops, taken up to 60 tiles away
because sites with an empty logic cell are rare at 90 % fill. The step now
moves a flip-flop by at most four tiles and leaves it otherwise, which was
not run, and `make pnr` runs it only with `RAM_TILES=1`, so the default flow
is that of run 23. Seed 3 of the same trial routed in 1,787 s, where run 23 was stopped
with 191,383 arcs left after 4,256 s, and missed sdr at 87.0 MHz, again from
a moved flip-flop 81 columns from its path's end, with sys at 60.2 MHz:

    sdr       87.0 -13.0%   3.53   7.97  4.86 ns (40,65)->(121,85) sdram.reader.taken_header_..._TRELLIS_FF_Q -> sdram.reader.match_same_..._TRELLIS_FF_Q_3

Seeds 1 and 2 were stopped at 12:22 after about 1,820 s of routing with
19,989 and 36,440 arcs left.

## Run 25, the release 1.2 RTL with three changes after it

`make release-pnr RELEASE_SEED_MINUTES=150` was run from 11:17 UTC on a
clean clone of commit c9250fc, which is not on the main line: release 1.2 with the register bridge's block
reply buffer at 2,048 entries, the SDRAM read chains ahead of the spy and
the rearranged CI checks, and neither the parser change nor the read-ahead
block RAM. Synthesis gave 61,953 LUT4 and 131 block RAMs. The run shared the
machine with the end of the release run, a CI rehearsal and testbench runs.

| Seed | Routing | eth | sys | sdr | Worst eth path |
|---|---|---|---|---|---|
| 1 | routed in 3,059 s | 110.4 MHz, missed | 75.5 | 118.2 | `network.sender.timer_restart` through a carry chain into `network.parser.acknowledge`, 2.96 ns logic and 6.10 ns routing |
| 2 | 2,407 arcs left after 3,975 s, stopped | | | | |
| 3 | 93,273 arcs left after 3,520 s, in a batch of 1,194 s, stopped | | | | |
| 4 | routed in 2,446 s | 112.8 MHz, missed | 73.1 | 125.1 | the same path, 3.29 and 5.57 ns |

The committed seed missed eth, so the rule is not met and the run was stopped
at 13:00 once seed 1 had finished. Seed 2, which stalled in run 23 and in the
release run, routed its first pass this time, and seed 3 stalled as before.
Both routed seeds miss on the same path, between flip-flops that synthesis
named after the sender's timer restart and the parser's acknowledge
decision, through a carry chain. The path was not traced further in the
netlist.

## Run 26, the read-ahead FIFO in a block RAM

The read-ahead FIFO of the SDRAM unit, whose distributed RAM tiles held
most of the reset arcs of run 24, was moved into a block RAM (commit ac1151c, not on the main line), and the
packet parser that decides from registered per-byte flags was merged.
`make release-pnr RELEASE_SEED_MINUTES=100` ran from 12:27 UTC on a clean
clone of commit 2b47ef8 with the default flow (no RAM tile step). Synthesis
gave 61,974 LUT4, 41,627 flip-flops, 220 distributed RAM cells (238 before)
and 132 block RAMs.

No routing batch took more than about a minute, and every seed finished its
first pass, seeds 2 and 3 for the first time on a release 1.2 netlist.

| Seed | Router time | eth | sys | sdr | trk_l, trk_r |
|---|---|---|---|---|---|
| 1 | 3,080 arcs left after 2,857 s, stopped at 14:07 | | | | |
| 2 | 1,901 s | 107.6 MHz, missed | 73.9 | 119.2 | 70.2, 66.4 |
| 3 | 2,114 s | 117.9 MHz, missed | 74.8 | 98.7, missed | 66.4, 66.4 |
| 4 | 2,731 s | 123.6 MHz, missed | 71.5 | 119.2 | 68.2, 61.2 |

The worst eth path of seeds 2 and 3 ends at the parser's acknowledge
flip-flop through a carry chain of five CCU2C cells (3.08 ns of logic and
6.21 ns of routing on seed 2). In the RTL that flip-flop takes only
registered flags, among them the registered compare of the byte position
with the frame length, so synthesis has moved logic into that cone; it was
not traced in the netlist. Seed 4 misses eth by 1.1 % on the same path.
With three seeds missing eth the rule of the committed seed and one other
cannot be met, so seed 1 was stopped before it finished, and these changes
were not taken into the release. Seed 3 also misses sdr by 1.3 % on a path of
the spy FIFO's read side, between its decoded write pointer and its
synchronizer (7.80 ns of routing).

## Run 27, the settling receiver with the FIFO handshake

`make release-pnr RELEASE_SEED_MINUTES=150` ran on the receiver that
settles an ambiguous run from the frame (commit c51f8d7), with the FIFO
handshake of commit 0aff614 and the domain resets of commit 9e039e4.
Synthesis gave 71,738 LUT4, 4,566 CCU2C, 45,713 flip-flops, 238 distributed
RAM cells and 128 block RAMs, against 61,947 LUT4 and 41,629 flip-flops in
release 1.2. Each receiver took 1,250 LUT4 and 580 flip-flops alone (1,016
and 497 before).

Packing gave 85,910 logic cells for the device's 83,640, and the static
placer stopped on every seed:

```
Info: 	        TRELLIS_COMB:   85910/  83640   102%
Info: Strict legalising 90523 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The receiver was taken out again (runs/phase_steps.md).

## Run 28, the FIFO handshake and the domain resets on their own clock

The same run on the receiver of release 1.2 with the FIFO handshake of
commit 0aff614 and the domain resets of commit 9e039e4, which is the RTL
after release 1.2 before the FIFO sides were moved to the flip-flops'
synchronous clear (commit 856f0d0). Synthesis gave 64,482 LUT4, 4,561 CCU2C,
43,409 flip-flops, 238 distributed RAM cells and 128 block RAMs, and
packing 78,644 logic cells (94 %, against 75,137 in release 1.2).

| Seed | Router time | eth | sys | sdr | trk_l, trk_r | Checks |
|---|---|---|---|---|---|---|
| 1 | 4,341 s | 142.2 (13.8 %) | 73.8 | 120.5 | 69.3, 60.9 | timing and I/O checks passed |
| 2 | 1,028 s | 135.7 (8.6 %) | 77.9 | 102.6 (2.6 %) | 72.3, 65.2 | timing and I/O checks passed |
| 3 | 1,082 s | 141.8 (13.4 %) | 67.6 | 117.2 | 71.6, 66.3 | timing and I/O checks passed |

No seed has a hold violation, every crossing of doc/clock_crossings.rst is
listed and within its bound, and every routed pad path is within its
budget, so the rule of the committed seed and one other is met on this RTL.
Seed 1's first routing pass slowed to batches of about 140 s per 1,000 arcs
for most of an hour before it finished, and seed 4 was stopped in its
first pass with 71,232 arcs left after 4,708 s of routing and a last batch
of 608 s, the stall of run 24. The worst sdr path of
seed 2 runs from the read-ahead FIFO's write pointer to the aperture's fetch
decision (2.49 ns of logic, 7.25 ns of routing). The RTL that landed differs
from this run's: the FIFO sides take the flip-flops' synchronous clear
(commit 856f0d0) and the domain resets assert at once again, and it was not
placed and routed.


## Run 29, the four mends, eth missed

`make release` on a clean clone of commit 7812376, the RTL after release
1.2 with the FIFO sides on the flip-flops' synchronous clear and the domain
resets on their own clocks, with five seeds. Synthesis gave 62,168 LUT4,
4,559 CCU2C, 43,563 flip-flops, 238 distributed RAM cells and 128 block
RAMs, and packing 76,322 logic cells (91 %). Every seed placed within
25 min and seeds 1, 3 and 4 routed within 20 min more, with no stall.

Seeds 1 and 3 missed eth, at 110.5 and 119.5 MHz, and the worst eth path of
seeds 1, 3 and 4 was the same: from the sender's outstanding count through
the adder of outstanding + 1 and the compare of the acknowledgement's offset
against it, into ack_inside_after (rtl/eth/datagram_sender.sv), ten LUT
levels in two carry chains with hops of up to 1.6 ns between them (seed 1:
2.75 ns of logic, 6.30 ns of routing). Seed 1's other clocks were met:

```
clock      MHz margin  logic  route
eth      110.5 -11.6%   2.75   6.30
sdr      102.0   2.0%   1.50   8.30
sys       78.3  30.6%   4.43   8.34
trk_l     71.4  42.7%   3.37  10.64
trk_r     69.0  38.1%   3.71  10.78
```

The run was stopped with seeds 2 and 5 still routing, and its logs were
not kept. The compare now takes the offset less one from its own 10-bit
adder beside the offset, and the flag is the offset equal to zero or the
offset less one not above outstanding, which is the same for every offset
and count (an exhaustive check over 10 bits). The adder of
ack_offset_less_one gave way to the same register.

## Run 30, release 1.3

The release run of commit 7f6a553 (runs/release.md, Release 1.3), with the
acknowledgement compare of run 29 shortened and VERSION 0x00010003.
Synthesis gave 62,251 LUT4, 4,563 CCU2C and 43,573 flip-flops, and packing
76,413 logic cells (91 %).

| Seed | Router time | eth | sys | sdr | trk_l, trk_r | Checks |
|---|---|---|---|---|---|---|
| 1 | 2,412 s | 133.7 (7.0 %) | 80.2 | 108.2 (8.2 %) | 67.8, 58.4 | timing and I/O checks passed |
| 2 | 2,201 s | 134.6 | 75.9 | 96.7, missed | 74.7, 65.9 | not reached |
| 3 | 2,514 s | 136.0 (8.8 %) | 74.3 | 112.8 | 73.8, 67.0 | timing and I/O checks passed |
| 4 | 1,273 s | 125.2 (0.2 %) | 72.4 | 123.5 | 76.2, 61.7 | timing and I/O checks passed |

The acknowledgement compare left the worst eth paths: seed 1's runs from
the fragment buffer's block RAM to its word register, 5.05 ns of logic
and 2.43 ns of routing. Seed 2 missed sdr on a path from the controller's
refresh_due to a pin command register, 8.22 of its 10.35 ns in routing.
No seed stalled, and no seed's first routing pass had a batch over a few
minutes. trk_r keeps 16.8 % on seed 1, on the right scanner of the error
counters (13.42 ns of its 17.13 ns in routing).
