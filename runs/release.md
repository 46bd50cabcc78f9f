# Release 1.0

`make release` was run once on a clean clone of commit 8e3383f with an empty
build folder and an empty HOME, starting at 22:40 UTC. tools/release.sh
synthesized the design and built the testbench models, and then ran place and
route on four seeds, every top-level case, line coverage, the long run, the
netlist runs, the four-state run, the resend window models and the SDRAM mix
bench side by side. The machine also carried a continuous-integration
rehearsal and other builds during the run, so the wall times are upper
figures.

    commit 8e3383ff7b3bef7ea5b47f8e2cf326026a1a03ff
    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    g++ (Debian 12.4.0-5) 12.4.0
    rumur Rumur version v2025.02.02-1

| Group | Result | Wall time |
|---|---|---|
| synthesis | passed | 568 s |
| reference model and testbench models | built | 259 s |
| place and route, seeds 1 to 4, free placement | seed 1 meets every clock, seeds 2 and 4 miss eth, seed 3 stopped in routing | 45 min for seed 1, 61 min for seed 2 |
| place and route of the same netlist with `FLOORPLAN=rams`, run apart from `make release` | every seed meets every clock | 27 to 47 min |
| every top-level case but the long run, four at a time | 60 passed, 3 failed | 2,842 s |
| line coverage over the same cases, three at a time | 96.5 %, target 90 % | 3,596 s |
| long run | passed, 10,000 datagrams and 492 counters matched | 8,209 s |
| smoke case on the synthesized netlist | passed | 1,394 s with its build |
| smoke case on the netlist with one inverted LUT4 | stopped, no LUT4 on the chosen net; caught on a rerun with another bit | |
| four-state smoke run under Icarus | failed to elaborate; passes on commit 25861fe | 4 s |
| resend window models | every model passes and every broken variant fails as expected | 585 s |
| SDRAM mix bench | failed, efficiency 65.6 % against 70 %, and 1,152 words read from before the capture | 23 s |

## Place and route

The committed seed 1 placed and routed in 45 min.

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

Seed 1 meets every clock, reports no hold violation, and every clock crossing
of doc/clock_crossings.rst is within its bound in the routed delays. The
routed I/O check passes: every budgeted pin has its I/O cell register, the
throttle outputs take 6.57 ns of their 14.24 ns, the gearing start 3.52 ns of
40 ns, and no fabric path reaches an SDRAM data enable. It uses 76,290 of
83,640 logic cells (91 %), 40,633 flip-flops, 128 of 208 block RAMs, all four
PLLs, two edge clock synchronizers and two dividers, 110 I/O cells and 11
global clocks. Its bitstream packs, with SHA-256

    c0406d4ce217319f2f1187fabac6ab9cf09593e7e51a01738be4ec78ad9e4b89

Seed 4 misses eth by 0.4 MHz on the sender's select stage, ten LUT levels
from `select_block` through `take` and the parser's resend flag to
`pending_kind` (2.35 ns of logic, 5.68 ns of routing). The same stage is the
worst eth path of seed 1 (2.37 ns of logic, 4.88 ns of routing, 10.4 %
margin). Seed 2 misses eth at 119.3 MHz on the same stage,
from `select_request` to `select_block` (1.92 ns of logic, 6.46 ns of routing
with one net of 2.80 ns). Seed 3's placement estimated eth at 97.9 MHz, and
its router had 247,535 overused wires left after 32 min and was taking about
7 min per thousand arcs when it was stopped from outside the run, so it has
no routed figures. The release rule of the committed seed and one other is
therefore not met.

Clocks with less than 15 % of margin on the seeds that routed:

| Seed | Clock | MHz, margin | Logic, routing | Path and cause |
|---|---|---|---|---|
| 1 | eth | 137.9, 10.4 % | 2.37, 4.88 ns | sender select stage, `select_block` to `pending_kind`; deep logic in short nets |
| 2 | eth | 119.3, missed | 1.92, 6.46 ns | the same stage, `select_request` to `select_block` |
| 4 | eth | 124.6, missed | 2.35, 5.68 ns | the same stage |

### The same netlist with the Ethernet and SDRAM block RAMs held

Because the release rule was missed on the select stage, whose nets are long
where the placer spreads the Ethernet unit over the device, the netlist of
this run was placed again with `make release-pnr FLOORPLAN=rams` on a clone
of commit 408547e, four seeds side by side (runs/place_and_route.md, run 15).
Every seed met every clock, with no hold violation, every crossing bounded
and every routed pad path within its budget:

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

The seeds took 27 to 47 min. The bitstream of seed 1 packs, with SHA-256

    33c7b2d052ab2a56385d4560c001c6ed4574da21d9e874a14c23f50bc6203be6

and runs/placement.png is its placement. This floorplan is the default from
commit 3a6c3b1 on, so a new `make release` places the same way;
that `make release` itself has not been run. Several margins are thin (eth
1.8 % on seed 2, sdr 1.6 % on seed 1), listed with their paths in run 15.

## Top-level cases

Every scenario of tests/cases except the long run was run against the
reference model. 60 passed. reset_trk_l_copy and reset_trk_r_copy fail
because the model does not predict a trk reset that meets a copy of its own
side (README, known issues). spy_readback_overload failed before its
simulation, because a model rule added in this work took a readback of a
running mode 0 capture as the end of the capture. Commit 3817b59
restored the model's earlier handling, and spy_readback_overload,
spy_readback_alone, spy_overflow and guide_spy then passed on it. The longest
cases were dr10_host_bound (959 s), dr3_clock_stop (869 s) and dr6_rate
(722 s).

## Coverage

Line coverage over the 63 cases of the release reaches 96.5 % of the RTL's
line and branch points (1,284 of 1,331), against the 90 % of a release. The
files below 90 % are rtl/control/registers.sv (78.7 %), rtl/eth/mac_receive.sv
(79.2 %), rtl/counters/side_scanner.sv (88.0 %) and rtl/sdram/sdram_unit.sv
(89.6 %). The 47 points never reached, by unit:

| Unit | Points | Lines | Reason or case |
|---|---|---|---|
| builder | 3 | event_builder.sv 436, 531, 568 | a flush that arrives while the builder holds for fragment buffer room, and a default branch of the state decode that no state reaches |
| control | 14 | registers.sv 144 to 166, 349; resync_control.sv 179 | writes of ALMOST_FULL, LOCK_LIMIT, REJOIN_MARGIN, the device addresses and port, RESEND_TIMEOUT and the full-link thresholds, which no top-level case makes (the control unit bench writes them), and unreachable defaults |
| counters | 3 | side_scanner.sv 21, 25, 30 | constant functions that are evaluated at elaboration and never called at run time |
| eth | 12 | mac_receive.sv 62 to 117, mac_transmit.sv 105, packet_receive.sv 286, packet_transmit.sv 215 and 302, register_bridge.sv 372 and 440 | frames with a receive error from the PHY, a datagram of unknown type and a source that closes inside a header, which the host model never sends, and unreachable defaults |
| link | 6 | link_checker.sv 242, 364, 387, 389, 413, 512 | a second format error outside an event while the first is still owed, and an unreachable default |
| sdram | 9 | playback_reader.sv 157, 158, 294; sdram_controller.sv 581; sdram_unit.sv 108, 227, 268, 269, 276 | a playback read with two bursts in flight whose first one is outstanding, aperture writes, which no top-level case makes (the SDRAM unit bench has an aperture write case), and unreachable defaults |

The coverage of the unit testbenches is not added in.

## Long run

tests/cases/long_run holds 10,000 triggers at 100 kHz with average events
(three to five data words per link), drifting link, receive and machine
clocks, phase steps of one and two samples, and single errors of every kind
spread over the run: weak and wrong votes, a parity failure with two suspect
bits, a flipped bit, a runaway, an unlock, a missing trailer, bad flags,
types and counts, a corrupted event number, a dropped event, a stall, a
late-starting link, front-end error words, a bad broadcast, and host losses,
duplicates and bad frames. The testbench delivered all 10,000 data datagrams
with no error over 99.95 ms of simulated time, at 12.8 us of design time per
second, and the compare matched every datagram, every fragment and all 492
counters with the model. The case took 8,209 s of wall time. It is run by
`make -f tests/tb.mk tb-long` and is not part of continuous integration.

## Netlist and four-state runs

The smoke case passed on the synthesized netlist: 8 datagrams and 492
counters matched the model. The fault run then stopped, because in this
netlist the planted net `links[3].check.entry_data[12]` is driven by a PFUMX
and the tool inverts only a LUT4. The same run with
`links[3].check.entry_data[11]`, which a LUT4 drives, failed the smoke case
in the compare as it must (`gate fault: caught`), and that bit is now the
default (commit 8d8078e).

The four-state run did not elaborate under Icarus, because the testbench's
first-cycle task read registers declared further down and two ternaries mixed
string literals with strings. After the fix (commit 25861fe) the smoke case
passes under Icarus with 8 datagrams, and the only unknown control value after
reset is the transmit control at one clock edge, as before.

## Continuous integration

The last continuous-integration run on record took 4,120 s (68.7 min) on a
clean checkout, over the 60 min within which the four-state and netlist smoke
runs were to join it, so both stay in `make release`. On commit 8e3383f the
foreground checks and the planted-fault chain of `make test` passed on a clean
clone (18 passed, 0 failed) beside the release run; synthesis and the CI place
and route were covered by the release run itself.
