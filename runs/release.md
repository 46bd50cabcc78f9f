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

# Release 1.1

`make release` was run once on a clean clone of commit 53e8622 with an empty
build folder and an empty HOME, from 07:15 UTC, with the same tool versions
as release 1.0. The place and route of every seed now uses `FLOORPLAN=rams`,
the flow's default. For part of the run the machine also carried a place
and route of the same netlist in another folder (run 17) and a
continuous-integration rehearsal, so the wall times are upper figures.

    commit 53e8622ded8891a842fe57b8cb6121a1ac133f6a

| Group | Result | Wall time |
|---|---|---|
| synthesis | passed | 537 s |
| reference model and testbench models | built | 357 s |
| place and route, seeds 1 to 4, `FLOORPLAN=rams` | seeds 1, 3 and 4 meet every clock, seed 2 not finished (below) | 6,802 s for the group |
| every top-level case but the long run, four at a time | 71 passed, 0 failed | 1,553 s |
| line coverage over the same cases, three at a time | 97.3 % (1,321 of 1,358 points), target 90 % | 2,154 s |
| long run | passed: 10,000 datagrams, 492 counters and 579 register reads matched | 3,119 s |
| smoke case on the synthesized netlist | passed | 1,537 s with its build |
| smoke case on the netlist with one inverted LUT4 | stopped, no LUT4 drives the default net; caught on a rerun with bit 10 | |
| four-state smoke run under Icarus | passed | 571 s |
| resend window models | every model passes and every broken variant fails as expected | 191 s |
| SDRAM mix bench | failed on efficiency, 74.8 % near and 65.5 % far against 70 %; 0 stale words | 24 s |

The whole run took 7,339 s. The testbench model is now compiled with -O2,
which took the long run from 8,209 s to 3,119 s.

## Place and route

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 143.2, 174.3 | not finished | 195.0, 161.0 | 187.2, 202.0 |
| trk_l, trk_r | 50 MHz | 65.3, 68.4 | not finished | 62.0, 64.9 | 64.9, 58.0 |
| sys | 60 MHz | 67.3 | not finished | 61.4 | 79.3 |
| mach | 40 MHz | 146.3 | not finished | 150.2 | 130.7 |
| eth | 125 MHz | 146.9 | not finished | 142.4 | 147.8 |
| rx | 125 MHz | 169.7 | not finished | 191.2 | 183.1 |
| osc | 25 MHz | 135.3 | not finished | 166.1 | 153.7 |
| sdr | 100 MHz | 118.9 | not finished | 113.5 | 101.0 |

Seeds 1, 3 and 4 pass the timing check (no hold violation, every crossing
listed and within its bound) and the routed I/O check. The make wrapper of
seed 2 was stopped from outside the flow at 09:17 by a command meant for the
duplicate run 17, so `make release-pnr` reports seed 2 as failed. Its
nextpnr went on routing and still had about 1,600 overused wires after
110 minutes of routing, when this record was written, so seed 2 is counted as
not routed. The committed seed 1 and two others meet every clock.

Seed 1 uses 76,499 of 83,640 logic cells (91 %), 73,195 LUT4s, 41,045
flip-flops and 128 of 208 block RAMs. Its bitstream packs, with SHA-256

    8d69ff3c85fea73bbfcd1add5eb6b9bdb9e31b3712835bce0247b1bff8383c7c

and runs/placement.png shows its placement.

Clocks under 10 % of margin, from tools/path_summary.py:

| Seed | Clock | MHz, margin | Logic, routing | Path and cause |
|---|---|---|---|---|
| 3 | sys | 61.4, 2.4 % | 6.85, 9.42 ns | `error_counters.builder_count` into `merge_valid`, a net of 4.38 ns from (55,24) to (88,68): the counters' merge sits between the builder and the two side scanners and was placed far from the builder |
| 4 | sdr | 101.0, 1.0 % | 3.27, 6.64 ns | the aperture read-ahead's `overwritten` check: a 20-bit subtraction of the granted spy block from `fetch_block` in front of the fetch decision, added with the read-ahead restart |

The aim of 5 % on every clock of every seed is missed on these two. The sdr
path can be cut by forming the distance at the grant for both values that
`fetch_block` can take and picking one a cycle later. That change passed the
SDRAM unit bench, the mix bench and five spy cases in a trial, but it came
after the release had started and is not in it. The sys path has no change
made yet.

## Checks

Every case of `tb-cases` passed, including the new builder_settings,
throttle_runs, throttle_host_stop, command_phase, command_phase_rising (which
passes when its simulation fails on the command check), spy_follow,
spy_aperture_load and reset_mach_drift, and the two trk copy cases that
failed in release 1.0. Every register read of every case is compared with
the model. The netlist fault's default net, `links[3].check.entry_data[11]`,
is no longer driven by a LUT4 in this netlist, so `gate-fault` stopped; run
again on the same build with bit 10, the smoke case failed in compare and
the fault was caught. The default is bit 10 from commit 60bd7ac on.

# Release 1.2

`make release` was run once on a clean clone of commit d47150d with an empty
build folder and an empty HOME, from 21:38 UTC, with the tool versions of
release 1.1. The machine also carried place-and-route and case runs of other
folders and, from 23:24, a continuous-integration rehearsal, so the wall
times are upper figures.

    commit d47150df5f4d1b86ec93f1a6660342f5ac506580

| Group | Result | Wall time |
|---|---|---|
| synthesis | passed | 1,057 s |
| reference model and testbench models | built | 760 s |
| place and route, seeds 1 to 4 | no seed routed within its 120-minute limit (run 19) | 7,200 s |
| every top-level case but the long run, four at a time | 83 passed, 3 failed (cores_join, dr10_slow_host, reset_sys_cut) | 3,646 s |
| line coverage over the same cases | 96.9 % (1,364 of 1,408 points), target 90 % | 4,804 s |
| long run | passed: 10,000 datagrams, 492 counters and 579 register reads matched | 6,507 s |
| smoke case on the synthesized netlist, and with one inverted LUT4 | passed, and the fault on `links[3].check.entry_data[10]` caught in compare | 6,253 s with both builds |
| four-state smoke run under Icarus | failed to elaborate (`inside` on a queue, two flags used before their declaration) | 0 s |
| resend window models | failed at once, rumur was not installed on this machine | 0 s |
| SDRAM mix bench | failed on efficiency, 65.5 % far against 70 %; 0 stale words | 46 s |
| host library, register header check, host unit tests | passed: 31, 12 and 8 cases | 62 s |
| loopback test, after the other groups | every fragment written once and in order in all four runs, the 0.4 ms bound missed in each (below) | 170 s |

The whole run took 8,428 s.

## What was run again

The release's netlist did not place (run 19 in runs/place_and_route.md).
Commit a5b01b7 changes only flow/synth.tcl, to `synth_ecp5 -nowidelut`, and
`make release-pnr` was run on a clean clone of it (run 20, below). The gate
runs above used the netlist with wide-function muxes, and were not repeated
on the netlist of commit a5b01b7.

The three cases that failed were fixed in the testbench and the model, not
in the RTL: dr10_slow_host's drain ended while the device still held data
(runs/testbench.md), reset_sys_cut's FRAGMENTS rule counted a cut fragment
(runs/cases_release_1_2.md), and cores_join needed a shorter re-ask time
after the resend pacing (runs/testbench.md). The Icarus build was fixed in
the testbench. `make model` was run again in the release's clone once rumur
was installed. spy_turnover was written after the release. Results:

| Run | Commit | Result |
|---|---|---|
| cores_join, dr10_slow_host, reset_sys_cut, spy_turnover, four at a time, on a clean clone | bdf2a29 | 4 passed, 0 failed |
| four-state smoke run under Icarus | 6fe9ed5, in the rehearsal of runs/ci.md | passed, 1,216 s |
| `make model` in the release's clone | d47150d | every model passes and every broken variant fails as expected, 221 s |

## Place and route

`make release-pnr RELEASE_SEED_MINUTES=170` on a clean clone of commit
a5b01b7 synthesized the netlist again (62,027 LUT4, 4,226 CCU2C, 41,618
flip-flops, no PFU mux) and placed it on four seeds side by side from 23:48
(run 20 in runs/place_and_route.md). Seed 1 routed and passes the timing
check and the routed I/O check. `make pack picture` on the same clone packs
its bitstream, with SHA-256

    bbe6cc08f68bfce081d3e5cd6eef9dd8fca188f083fd1afaf015681fbd857efc

and draws runs/placement.png. Seeds 2, 3 and 4 were still in their rip-up
passes with 2,276 to 3,240 overused wires at 01:34, when this record was
closed, so the rule of the committed seed and one other is not shown.

| Clock | Target | Seed 1 |
|---|---|---|
| sclk_l, sclk_r | 100 MHz | 139.9, 185.2 |
| trk_l, trk_r | 50 MHz | 66.2, 72.1 |
| sys | 60 MHz | 77.4 |
| mach | 40 MHz | 106.9 |
| eth | 125 MHz | 135.7 |
| rx | 125 MHz | 220.3 |
| osc | 25 MHz | 125.3 |
| sdr | 100 MHz | 127.6 |

The smoke case passes on this netlist (`make -f tests/gate.mk gate-smoke`
in the same clone).The same with one LUT4 inverted on
`links[3].check.entry_data[10]` fails in compare, so the netlist fault is
caught on this netlist too (`gate-fault`, 4,690 s for both runs with their
builds).

## Loopback test

`make host-loopback` ran alone after the other groups, but beside run 20's
four seeds and the rehearsal, at a load average of 10 to 16.

| Run | Fragments written once and in order | Acknowledgement latency, median and largest | Over 0.4 ms |
|---|---|---|---|
| average, 60 s | 5,968,980 of 5,968,980 | 96.5 us, 12.68 ms | 82,486 datagrams |
| largest, 60 s | 3,095,565 of 3,095,565 | 98.5 us, 12.02 ms | 74,746 datagrams |
| wrap, 20 s | 1,999,996 of 1,999,996 | 110.5 us, 3.08 ms | 193,371 datagrams |
| join, 10 s, receiver started 0.5 s after the sender | 1,000,000 of 1,000,000 | 81.5 us, 505 ms (the wait before the join) | 462 datagrams |

The receiver's own report puts the longest waits on a run queue (12.0 ms of
a 12.1 ms batch), as in runs/host_loopback.md, so the bound is missed by the
loaded machine's scheduling rather than by the receiver's work. It was not
run on a quiet machine.

# Release 1.2, second run

`make release` was run on a clean clone of commit 5fb5116 with an empty
build folder and an empty HOME, from 04:17 UTC, with
`RELEASE_SEED_MINUTES=200` and the tool versions of the first run
(Yosys 0.69, nextpnr 0.11.1, Verilator 5.046, Icarus 13.0, rumur
2025.02.02). The commit adds to the first run's RTL the shared sample FIFO
pointers, the SDRAM bank map and paired fetches, the registered agreement of
sync_static, and routing without `--tmg-ripup`. A continuous-integration
rehearsal ran beside it until 04:49 (runs/ci.md).

    commit 5fb5116c92572e8e7478d57aed4197b2409ad7b7

| Group | Result | Wall time |
|---|---|---|
| synthesis | passed: 61,470 LUT4, 3,960 CCU2C, 40,119 flip-flops, 238 TRELLIS_DPR16X4, 128 DP16KD | 1,084 s |
| reference model and testbench models | built | 810 s |
| place and route, seeds 1 to 4 | not met (below) | |
| every top-level case but the long run, four at a time | 87 passed, 0 failed | 2,067 s |
| line coverage over the same cases | 96.9 % (1,371 of 1,415 points), target 90 % | 3,224 s |
| long run | passed: 10,000 datagrams, 492 counters and 579 register reads matched | 4,338 s |
| smoke case on the synthesized netlist, and with one inverted LUT4 | passed, and the fault on `links[3].check.entry_data[10]` caught in compare | 5,378 s with both builds |
| four-state smoke run under Icarus | passed | 807 s |
| resend window models | every model passes and every broken variant fails as expected | 280 s |
| SDRAM mix bench | passed: 77.5 % near and 70.5 % far, 0 stale words | 40 s |
| host library, register header check, host unit tests | passed: 31, 12 and 8 cases | 39 s |
| loopback test, after the other groups | every fragment written once and in order in all four runs (5,964,334, 3,273,634, 2,000,000 and 1,000,000), the 0.4 ms bound missed in each at a load average of 4 to 11 | 174 s |

The SDRAM mix bench of this commit reads its far window 21 rows behind the
capture only. Its lags of 4, 9 and 20 rows, added after the run, miss the
70 % (runs/sdram_efficiency.md).

The whole run took 6,637 s. Its place and route group ended at 06:04,
when seeds 1 to 3 were stopped in their first routing pass.

## Place and route

The four seeds were placed side by side from 04:36 (run 22 in
runs/place_and_route.md). Seed 4 routed in 2,576 s of routing and meets
every clock but eth, 114.55 MHz against 125 MHz, on a deep path in the
packet parser. Seeds 1, 2 and 3 were still in their first routing pass
after 3,368 to 3,776 s of routing, with 62,041 to 168,130 arcs left and
batches that had slowed to up to 1,105 s per 1,000 arcs, and were stopped
at 06:04. They were started again alone in the same clone with `make
timing-check SEED=n`, placed to the same wire lengths and were stopped at
06:37 in the same pass, since the router is deterministic and they could
not finish before this record was closed. No bitstream was packed, and the
rule of the committed seed and one of three others is not met.

| Clock | Target | Seed 4 |
|---|---|---|
| sclk_l, sclk_r | 100 MHz | 174.9, 208.2 |
| trk_l, trk_r | 50 MHz | 69.6, 71.9 |
| sys | 60 MHz | 71.9 |
| mach | 40 MHz | 109.0 |
| eth | 125 MHz | 114.5, missed |
| rx | 125 MHz | 217.6 |
| osc | 25 MHz | 179.5 |
| sdr | 100 MHz | 125.7 |

Since nextpnr stops with an error on a missed clock, the timing check of
seed 4, with its hold, crossing and I/O checks, did not run.

## Loopback test

`make host-loopback` ran after the other groups, beside the runs of seeds 1
to 3 and a synthesis of another folder, at a load average of 4 to 11.

| Run | Fragments written once and in order | Median acknowledgement latency, from the sender | Over 0.4 ms |
|---|---|---|---|
| average, 60 s | 5,964,334 of 5,964,334 | 100.5 us | 67,940 datagrams |
| largest, 60 s | 3,273,634 of 3,273,634 | 99.5 us | 187,561 datagrams |
| wrap, 20 s | 2,000,000 of 2,000,000 | 99.5 us | 17,907 datagrams |
| join, 10 s | 1,000,000 of 1,000,000 | 109.5 us | 44,300 datagrams |

The receiver's report puts its longest waits on a run queue (6.4 ms of a
6.4 ms late wake in the join run), as in the first run.

## Place and route of the final RTL

The shared sample FIFO pointers were taken back after this run (commit
083234a). `make release-pnr` on a clean clone of commit 551e2a5 with their
merge reverted, whose RTL, flow and tests equal commit 083234a, routed seeds
1 and 4 with every clock met and passed the timing and I/O checks of both,
so the rule of the committed seed and one of three others is met for that
RTL (run 23 in runs/place_and_route.md). Seeds 2 and 3 were stopped in
their first routing pass. `make pack` packs seed 1 with SHA-256

    41d3743e8a99cc21dbebdc88c69eab95d79c561e35cfc63490dbdbd6bc5e0a3d

The cases, coverage, long run and netlist runs above ran on the RTL with
the shared pointers and were not repeated on commit 083234a.


# Release 1.2, third run

`make release` was run on a clean clone of commit 4cf4344, whose RTL is
that of commit 083234a, with an empty build folder and an empty HOME, from
08:31 UTC, with `RELEASE_SEED_MINUTES=180` and the tool versions of the
first run (Yosys 0.69, nextpnr 0.11.1, Verilator 5.046, Icarus 13.0, rumur
2025.02.02). Out-of-context runs, unit benches and a continuous-integration
rehearsal of other branches ran beside it, at a load average of 11 to 34.

    commit 4cf4344a90de4f3801ff8386840b4de8d5a66e83

| Group | Result | Wall time |
|---|---|---|
| synthesis | passed: 61,947 LUT4, 4,231 CCU2C, 41,629 flip-flops, 238 TRELLIS_DPR16X4, 128 DP16KD | 1,277 s |
| reference model and testbench models | built | 1,057 s |
| place and route, seeds 1 to 4 | passed: seeds 1 and 4 meet every clock with the timing and I/O checks passed, seeds 2 and 3 stopped after 180 min | 10,807 s |
| every top-level case but the long run, four at a time | 87 passed, 0 failed | 4,916 s |
| line coverage over the same cases | 96.9 % (1,364 of 1,408 points), target 90 % | 6,218 s |
| long run | passed: 10,000 datagrams, 10,000 fragments, 492 counters and 579 register reads matched | 7,104 s |
| smoke case on the synthesized netlist, and with one inverted LUT4 | passed, and the fault on `links[3].check.entry_data[10]` caught | 7,129 s with both builds |
| four-state smoke run under Icarus | passed | 1,535 s |
| resend window models | every model passes and every broken variant fails as expected | 573 s |
| SDRAM mix bench and its lags | failed: 77.0 % near and 70.3 % far pass, the lags of 4, 9 and 20 rows miss at 68.0, 69.9 and 68.3 % | 138 s |
| host library, register header check, host unit tests | passed: 31, 12 and 8 cases | 101 s |
| loopback test, after the other groups | every fragment written once and in order in all four runs, the 0.4 ms bound missed in each | 168 s |

The run took 12,252 s. `make release` ends with a failure because of the
two groups that failed, each a listed miss (README known issues 3 and 7).
The netlist is the one of run 23 (same synthesis key and the same JSON), and
place and route repeated run 23 arc for arc, seed 1 routing again through a
batch of 474 s per 1,000 arcs at 284,000 arcs.

| Clock | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 162.0, 168.9 | 177.5, 170.7 |
| trk_l, trk_r | 50 MHz | 69.2, 66.1 | 71.3, 70.6 |
| sys | 60 MHz | 75.0 | 76.0 |
| mach | 40 MHz | 94.2 | 103.5 |
| eth | 125 MHz | 131.2 | 150.5 |
| rx | 125 MHz | 217.9 | 220.8 |
| osc | 25 MHz | 129.6 | 130.0 |
| sdr | 100 MHz | 113.9 | 124.5 |

Both seeds report no hold violation, every crossing listed and within its
bound, and every routed pad path within its budget. Seed 2 was stopped at
387,000 arcs with 60,467 left and seed 3 at 226,000 arcs with 144,127 left,
both in their first routing pass. The bitstream of seed 1 packs with
SHA-256

    41d3743e8a99cc21dbebdc88c69eab95d79c561e35cfc63490dbdbd6bc5e0a3d

the value of run 23.

| Loopback run | Fragments written once and in order | Median acknowledgement latency, from the sender | Over 0.4 ms |
|---|---|---|---|
| average, 60 s | 6,000,000 of 6,000,000 | 95.5 us | 5,224 datagrams |
| largest, 60 s | 3,589,861 of 3,589,861 | 92.5 us | 87,061 datagrams |
| wrap, 20 s | 2,000,000 of 2,000,000 | 100.5 us | 4,078 datagrams |
| join, 10 s | 1,000,000 of 1,000,000 | 93.5 us | 1,177 datagrams |

The loopback test ran beside the place and route of another branch and a
testbench run, at a load average of about 11.


# Release 1.3

Release 1.3 mends three faults of the release 1.2 image and lays them out:
the trigger FIFO and every other dual-clock FIFO hold exactly their stated
depth, a reset or clear from another domain reaches the registers of a FIFO
side, of the SDRAM unit and of every domain only on that domain's clock, and
SPY_RUNNING is synchronized from an sdr register. The fourth fault, a
two-sample phase step that loses or doubles a bit, is not mended (README,
known issue 10). VERSION reads 0x00010003.

`make release` was run on a clean clone of commit 7f6a553 with an empty
build folder, from 11:09 UTC, with `RELEASE_SEED_MINUTES=120`. A
continuous-integration rehearsal on another clean clone ran beside it from
11:24 to 11:43 UTC.

    commit 7f6a5536b6e0bc54581eb4c41d958a0591cce59a

| Group | Result | Wall time |
|---|---|---|
| synthesis | passed: 62,251 LUT4, 4,563 CCU2C, 43,573 flip-flops, 238 TRELLIS_DPR16X4, 128 DP16KD | 563 s |
| reference model and testbench models | built | 429 s |
| place and route, seeds 1 to 4 | passed: seeds 1, 3 and 4 meet every clock with the timing and I/O checks passed, seed 2 misses sdr at 96.7 MHz | 3,690 s |
| every top-level case but the long run, four at a time | 88 passed, 1 failed (phase_step_two, the listed miss) | 2,165 s |
| line coverage over the same cases | 97.3 % (1,415 of 1,454 points), target 90 % | 2,932 s |
| long run | passed: 10,000 datagrams, 10,000 fragments, 492 counters and 579 register reads matched | 3,752 s |
| smoke case on the synthesized netlist, and with one inverted LUT4 | passed, and the fault on `links[3].check.entry_data[10]` caught | 2,896 s with both builds |
| four-state smoke run under Icarus | passed | 679 s |
| resend window models | every model passes and every broken variant fails as expected | 170 s |
| SDRAM mix bench and its lags | failed: 76.8 % near and 70.2 % far pass, the lags of 4 and 20 rows miss at 67.7 and 68.4 % | 34 s |
| host library, register header check, host unit tests | passed | 30 s |
| loopback test, after the other groups | every fragment written once and in order in all four runs, the 0.4 ms bound missed in each | 164 s |

The run took 4,479 s. `make release` ends with a failure because of the
three groups that failed, each a listed miss (README known issues 3, 7 and
10). Packing gave 76,413 logic cells of 83,640 (91 %). Every seed routed
in its first pass without a stall, in 2,412, 2,201, 2,514 and 1,273 s of
router time.

| Clock | Target | Seed 1 | Seed 3 | Seed 4 | Seed 2 |
|---|---|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 132.0, 160.6 | 128.8, 167.9 | 160.4, 129.8 | 145.1, 128.8 |
| trk_l, trk_r | 50 MHz | 67.8, 58.4 | 73.8, 67.0 | 76.2, 61.7 | 74.7, 65.9 |
| sys | 60 MHz | 80.2 | 74.3 | 72.4 | 75.9 |
| mach | 40 MHz | 114.2 | 139.7 | 128.0 | 137.1 |
| eth | 125 MHz | 133.7 | 136.0 | 125.2 | 134.6 |
| rx | 125 MHz | 192.0 | 219.2 | 209.5 | 210.9 |
| osc | 25 MHz | 158.2 | 153.6 | 136.6 | 153.9 |
| sdr | 100 MHz | 108.2 | 112.8 | 123.5 | 96.7 |

Seeds 1, 3 and 4 report no hold violation, every crossing listed and within
its bound, and every routed pad path within its budget, so the rule of the
committed seed and one of three others is met. Seed 2's worst sdr path runs
from the controller's refresh_due to a pin command register (2.12 ns of
logic, 8.22 ns of routing), and its timing check was not reached. The worst
eth path of seed 1 now runs from the fragment buffer's block RAM to the
word register (5.05 ns of logic, 2.43 ns of routing), and seed 4 keeps
0.2 % on eth. The bitstream of seed 1 packs with SHA-256

    9eddb6d9e462af0facaa9239325d920cf25ecd76689f9c296138cd61ec3b3f81

and runs/placement.png shows its placement.

| Loopback run | Fragments written once and in order | Median acknowledgement latency, from the sender | Over 0.4 ms |
|---|---|---|---|
| average, 60 s | 6,000,000 of 6,000,000 | 79.5 us | 197 datagrams |
| largest, 60 s | 3,985,530 of 3,985,530 | 72.5 us | 285 datagrams |
| wrap, 20 s | 2,000,000 of 2,000,000 | 81.5 us | 20 datagrams |
| join, 10 s | 1,000,000 of 1,000,000 | 79.5 us | 554 datagrams |

The continuous-integration rehearsal on a clean clone of commit 7f6a553
with an empty HOME passed 26 of 26 checks in 19 min. The release itself ran
with the HOME of the machine.

## Netlist after the documents change

Commit d0b80c2 changes the wording of a comment in rtl/sdram/aperture_port.sv
and no line count. `make synth` on it wrote a netlist that `cmp` finds
identical to the release's (122,125,749 bytes), so place and route of the
same seeds give the release's image. No place and route was run on it.
