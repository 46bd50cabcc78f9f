# haifa-daq readout concentrator

The production image of a 32-link drift-tube readout concentrator on a Lattice
LFE5U-85F-7 in the CABGA554 package, written in SystemVerilog. Each front-end
board sends its hits over one LVDS pair at 80 Mb/s. The concentrator samples
every link five times per bit, tracks its phase, votes and repairs the bits,
checks the words and events against the machine's triggers, merges the 32
links into one fragment per trigger and sends the fragments as UDP datagrams
over gigabit Ethernet with a resend window. Register access uses the same UDP
port, a four-state throttle reports to the central trigger, and an external
SDRAM holds a spy capture of the merged stream and a playback source.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, algorithms, rates and budgets, resets, clock loss, spy and playback |
| doc/interface.rst | ports, UDP protocol, register map, colliding requests, RGMII and SDRAM timing budgets |
| doc/pins_and_banks.rst, doc/pin_table.rst | the frozen board map and the SDRAM pin arithmetic |
| doc/clock_crossings.rst | every clock crossing with its synchronizer, checked against the routed delays |
| doc/floorplan.rst | the link strips beside their banks, their sizes, and why the static placer takes them |
| doc/design_review.rst | faults found in the reviews, their fixes and the tests that cover them |
| runs/ | run records: model checking, out-of-context timing and area per unit, full place and route, testbench, planted faults |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | the design: common cores, link receiver and checker, trigger decoder, builder, Ethernet, SDRAM, control, counters, top level |
| constraints/ | the frozen LPF and the pin rules it is generated from (tools/make_pins.py) |
| sim/primitives/ | behavioural models of the ECP5 primitives, for simulation only |
| model/reference/ | the bit-exact C++ reference model, stimulus generator and compare tool |
| model/*.m | Murphi models of the resend window |
| tb/ | the top-level testbench: pin drivers, RGMII PHY and host model, checking SDRAM model |
| tests/unit/ | unit testbenches with their planted-fault lists |
| tests/cases/ | scenarios written for the project |
| tests/faults/ | the planted-fault table of continuous integration |
| flow/, tools/ | synthesis and place-and-route scripts, checks, picture generator |

## Test command

    make test

This is what continuous integration runs through `.ci/run`. It lints the RTL
with Verilator and slang, parses the documents, checks the pin map against its
rules, runs the primitive models, the reference model's unit tests, the
testbench self-test, every unit testbench and the top-level `smoke` and
`short` cases against the reference model. Beside them it synthesizes the
whole design, checks every port against the frozen LPF, places and routes it
with `--timing-allow-fail` and packs the bitstream, and in a third chain it
plants every fault of tests/faults/faults.tsv in its own copy and fails
unless the targeted check catches it. It ends with one line
`N passed, N failed`.

Other targets:

| Target | Purpose |
|---|---|
| `make release-pnr` | full-size place and route on seeds 1 to 4 side by side, each checked by `make timing-check`; passes when seed 1 and one other meet every clock |
| `make pnr SEED=n`, `make timing-check SEED=n`, `make pack`, `make picture` | one seed; the timing check fails on a missed clock, a hold violation or an unlisted or unbounded clock crossing, and lists the worst path of each clock |
| `FLOORPLAN=strips` or `FLOORPLAN=rams` on any of the above | places each side's links in its strip, or the Ethernet and SDRAM block RAMs beside their pins (doc/floorplan.rst), and stops if a region cell ends outside |
| `make -f tests/tb.mk tb-cases` | every top-level case (`TB_PARALLEL=4` runs four at a time) |
| `make -f tests/tb.mk tb-case CASE=name`, `tb-sdram` | one case, or the spy and playback cases |
| `make -f tests/tb.mk tb-icarus` | the smoke case in four-state simulation under Icarus |
| `make -f tests/coverage.mk tb-coverage` | line coverage of rtl/ over every case, failing below 90 % |
| `make -f tests/gate.mk gate-smoke`, `gate-fault` | the smoke case on the synthesized netlist, and the same with a planted netlist fault |
| `make planted` | the planted-fault chain alone, on `PLANTED_CORES` cores (10) |
| `make model` | Murphi model checking of the resend window; needs the rumur package (`apt-get install rumur`) |
| `make ooc UNIT=name FREQ=mhz`, `make ooc-sdram` | one unit out of context |
| `make pins`, `make pins-check` | regenerate or check the LPF from its rules |

## Status

Place-and-route figures come from run 10 in runs/place_and_route.md (commit
0e431ac), unit figures from the run records named in the tables, and
test results from the runs named in runs/testbench.md. The last continuous
integration run on a clean clone is described under Known issues.

Built and tested:

| Part | State | Alone, against a third of margin | Logic cells (estimate) |
|---|---|---|---|
| board map | frozen LPF, every port on its ball with its I/O standard; `make ports-check` compares it with the synthesized ports | | |
| clocks | four PLLs, two edge clocks with dividers, per-domain reset release after lock | | |
| link receivers | 32 at full size; phase steps swept (runs/phase_steps.md) | trk 104.7 to 106.9 MHz, sclk 255 to 268 MHz (66.7, 133) | 1,181 (600) |
| link checkers | 32 with 1024 x 36 input FIFOs, resync cut word | trk 83.6 MHz, sys 122.3 MHz (66.7, 80) | 557 (450) |
| trigger decoder and FIFO | 256 entries, broadcast commands, event and bunch counters | | |
| event builder | read sides, merge arbiter, dropped event word, 8K-word fragment buffer with datagram handoff | sys 99.4 MHz (80) | 6,928 LUT4 (3,500) |
| Ethernet | RGMII MAC, ARP, UDP, 64 KB resend window in DP16KD with output registers, register bridge with streamed aperture reads, replies to the requester | eth 149.0 to 156.4 MHz on four seeds (166), missed | 5,407 (4,500) |
| SDRAM | controller with open rows, spy capture, aperture with read-ahead, playback, datagram selection; efficiency 79.9 % against 70 % | sdr 143.5 and 145.5 MHz (133) | 4,202 LUT4 (2,300) |
| control | register file, four-state throttle, resync and clock-loss control, machine clock watchdog, domain reset requests deferred until their reply has left | | |
| counters | two-level side counting into block RAM, global counters in distributed RAM, occupancy and peaks | sys 87.4 MHz, trk 105 MHz (80, 66.7) | 5,509 (2,500) |
| resend window models | message and sender pipeline models in Murphi, `make model` (about 6 min, needs the rumur package), runs/model.md | | |
| reference model and testbench | every delivered datagram, error counter, global counter, peak, spy readback, playback spacing and the spy and playback registers compared with the model | | |

Full device, run 10, four seeds side by side (`make release-pnr`):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 157.3, 175.5 | 197.8, 178.3 | 155.0, 199.3 | 198.6, 181.4 |
| trk_l, trk_r | 50 MHz | 62.9, 57.4 | 66.6, 61.2 | 69.5, 62.1 | 66.8, 63.1 |
| sys | 60 MHz | 80.0 | 77.6 | 78.5 | 80.0 |
| mach | 40 MHz | 140.0 | 135.4 | 128.2 | 136.6 |
| eth | 125 MHz | 136.7 | 117.8, missed | 141.8 | 132.3 |
| rx | 125 MHz | 190.9 | 225.9 | 189.0 | 196.2 |
| osc | 25 MHz | 182.3 | 184.0 | 145.8 | 192.9 |
| sdr | 100 MHz | 122.9 | 114.5 | 109.8 | 118.4 |

The committed seed 1 and seeds 3 and 4 meet every clock; seed 2 misses eth.
No seed reported a hold violation, and every clock crossing was listed in
doc/clock_crossings.rst and within its bound. The design uses 75,631 logic
cells (90 %), 40,506 flip-flops, 128 of 208 block RAMs, all four PLLs, two
edge clock synchronizers and two dividers, every port is on its pin with its
I/O standard, and the bitstream of seed 1 packs.

Top-level cases run against the reference model (runs/testbench.md):

| Case | Covers | Datagrams | Simulated | Result |
|---|---|---|---|---|
| smoke | all links, clean | 8 | 0.63 ms | pass, in CI |
| short | errors of every kind, drifting clocks, phase steps, host losses, bad frames, a trk_r reset in flight and a 20 us machine clock stop | 220 | 6.0 ms | pass, in CI |
| dr1_rejoin, dr1_rejoin_order | DR-1 | 90, 40 | 2.3, 1.3 ms | pass |
| dr2_cuts, dr2_fifo_full | DR-2 | 60, 19 | 2.9, 1.6 ms | pass |
| dr3_clock_stop | DR-3 and R2-2: machine clock stopped with 20 triggers pending, register access during the stop, relock, resync and event counter reset, then 1,000 events without an error word | 1,101 | 12.1 ms | pass |
| dr4_burst | DR-4: bursts into 52-byte events with the host stalled until Busy, threshold crossing to pins asserted under 1 us, no FIFO overflow | 248 | 3.1 ms | pass |
| dr5_large | DR-5 | 69 | 1.7 ms | pass |
| dr6_rate, dr6_drop | DR-6 | 1,000, 50 | 10.7, 0.85 ms | pass |
| dr10_host_bound, dr10_slow_host | DR-10: host at the acknowledgement bound stays in Ready; a slower host fills the window, the throttle leaves Ready and no datagram is lost | 1,000, 250 | 10.4, 4.9 ms | pass |
| slow_link | R2-1 at 100 kHz with average events and the WAIT_CREDIT default | 300 | 5.2 ms | pass |
| event_number | R2-4 | 80 | 2.1 ms | pass |
| resync_wait, resync_copy | R2-3: resync while the builder waits on a link and during a copy, resync cut word | 70, 20 | 1.3, 1.1 ms | pass |
| reset_sclk_l, reset_sclk_r, reset_trk_l, reset_trk_r | each domain reset alone with a register access after it; every counter exact (DR-7) | 80 each | 2.1 ms each | pass |
| reset_sys, reset_mach, reset_eth, reset_rx | each domain reset alone, the reset write answered before it takes effect, a register access after it | 80 each | 2.2 ms each | pass |
| reset_sclk_l_inflight, reset_sclk_r_inflight | each side's sclk reset three times with frames in mid-receive on all 16 links, a start bit in the first sclk cycle after each release, a STATUS read after each | 39 each | 0.98 ms each | pass, fail (known issue 13) |
| reset_trk_l_inflight, reset_trk_r_inflight | each side's trk reset three times with frames in mid-receive and events open on 13 to 16 links while the builder waits on the other side, a start bit in the first trk cycle after each release | 39 each | 1.2 ms each | pass |
| reset_trk_l_copy, reset_trk_r_copy | the same while the builder copies the side | 39 each | 0.98 ms each | fail (known issue 14) |
| reset_trk_r_busy | reset_trk_r_inflight without the placed start bits, so the line is busy when the receivers restart | 39 | 1.2 ms | pass |
| reset_mach_inflight | three mach resets, each with 10 triggers queued and a bunch counter reset half received, a trigger in the first mach cycle after each release | 25 | 1.5 ms | pass |
| reset_sys_inflight | three sys resets while the builder copies a link and the sender takes a datagram from the fragment buffer, a register request staged in the first sys cycle after each release, then a resync and an event counter reset | 96 | 1.7 ms | pass |
| reset_eth_inflight | three eth resets with a data datagram or a block read reply on the wire, a frame start in the first cycle of the receive side after each release | 72 | 1.5 ms | pass |
| reset_rx_inflight | three rx resets with a register request half received, a frame start in the first rx cycle after each release | 120 | 1.7 ms | pass |
| reset_sdr_inflight | three sdr resets with a spy write burst or an aperture read burst in progress, an aperture read held through the first sdr cycle after each release and compared with the SDRAM | 40 | 1.2 ms | pass |
| spy_ring_full | DR-8: a full ring captured at 100 kHz during resends and register reads, read back word by word | 60 | 2.0 ms | pass |
| spy_wrap | spy mode 0 wrapping, spy cleared in mid-traffic | 40 | 1.0 ms | pass |
| spy_readback_rate | DR-9: readback during a 100 kHz run, throttle held in Ready | 200 | 2.5 ms | pass |
| spy_readback_alone | 16,384 words read back with triggers stopped at 96.6 MB/s, at least 78.4 MB/s required | 90 | 1.9 ms | pass |
| spy_readback_overload | DR-9 overload: readback asked for at 81.9 MB/s during 100 kHz with the spy capturing, 36.8 MB/s taken, data at the trigger rate in Ready | 300 | 3.5 ms | pass |
| playback_period | playback at two periods, spacing checked, PLAYBACK_REPEAT, live data resuming at a fragment boundary | 69 | 1.7 ms | pass |
| playback_spy_stop | DR-8: playback enabled while the spy runs, the capture stops and is not overwritten | 72 | 2.1 ms | pass |
| spy_reset_sdr, playback_reset_sdr | sdr reset alone in mid-capture and in mid-playback, with a register access after it | 40, 37 | 1.7, 1.3 ms | pass |
| spy_overflow | a capture enabled before SDRAM_READY fills the spy FIFO and stops with SPY_OVERFLOW | 26 | 0.71 ms | pass |
| spy_reset_sys | sys reset between fragments in mid-capture, spy enable left set, capture stopped | 40 | 1.9 ms | pass |
| playback_reset_sys, playback_reset_sys_frame | sys reset during a playback, between played frames and on a played frame | 36, 64 | 1.3, 1.3 ms | pass |
| counter_clear | counter clear in a 100 kHz stream between link errors (R3-3) | 60 | 1.1 ms | pass |
| second_host | register reads from a second host back to back with the first, each answered to its own source | 40 | 0.9 ms | pass |

The cases were run on commit 24be6f3, all 32 passing in 28.5 min four at a
time. spy_overflow, spy_reset_sys, playback_reset_sys,
playback_reset_sys_frame, counter_clear and second_host, the earlier spy and
playback cases with the compare of SPY_POINTER, SPY_FRAGMENTS,
PLAYBACK_FRAGMENTS and SPY_OVERFLOW, smoke and short were run on commit
0a6d96c and pass (runs/testbench.md). Commit 0e431ac then added a register on the fragment buffer's read
data, after which smoke, short, dr5_large and the builder's unit bench were
run again and pass; the other cases were not rerun on it. The RTL of commit
35fa957 changed the sample FIFO reset and the command cell; on it smoke,
short, the sclk, trk and mach reset cases, dr3_clock_stop and the new
in-flight cases were run (runs/testbench.md, Resets in flight), and the
other cases were not rerun. The sys, eth, rx and sdr in-flight cases, smoke,
short and the older sys, eth, rx and sdr reset cases were run on commit
947c5bf and pass (runs/testbench.md). The streamed block
read of commit 4dc0eab was run in smoke, short, spy_ring_full, spy_wrap,
spy_readback_rate, playback_period, spy_readback_alone and
spy_readback_overload with the testbench of d39cca7, all passing. The four-state smoke run under Icarus (`make -f tests/tb.mk tb-icarus`)
passed on commit f661dcd with no unknown control output after the design
answers its first request (the transmit control is unknown at one clock edge
during reset), and passed again on commit 22acf58.
The gate-level smoke case passed on the netlist synthesized from commit
9b2a2ff, and failed, as it must, with one LUT4 of the netlist inverted
(runs/gate_smoke.md). Line coverage over the 32 cases is 95.4 % of the RTL's line points on commit
f661dcd, against the 90 % of a release (runs/coverage.md).

## Known issues

1. In run 10 seed 2 misses eth at 117.8 MHz, on a path inside the Ethernet
   sender's select stage that is mostly routing at 90 % fill. The committed
   seed and seeds 3 and 4 meet every clock, with 9 % of margin on eth and
   15 % on trk_r for seed 1. Run 9, before the fragment buffer's read data
   was registered, missed eth on seeds 1 and 3.
2. The Ethernet unit alone reaches 149.0, 153.4, 156.4 and 156.1 MHz on eth
   on seeds 1 to 4 of commit 4dc0eab against the 166 MHz that a third of
   margin asks for, and 154.1 and 153.2 MHz on seeds 1 and 2 of beefc6c
   before the streamed block read (runs/ethernet_ooc.md). It reached 163.4 and 165.3 MHz on d4935e1, before
   the 8-entry holding register of the register bridge and the receive
   side's own reset were added. Three attempts were made: output registers on
   the block RAMs of the resend ring and descriptor table (136.2 to 164.4
   MHz), a merged check sequence stage (161.9, 153.1 and 170.8 MHz on three
   seeds, not kept) and the static placer (152.2 and 144.9 MHz). The worst
   paths are mostly routing and differ between seeds: the read side of the
   reply and block reply FIFOs into the framer, the parser's compares, the
   sender's select stage and the register bridge's holding register.
3. Requests are executed in arrival order, and a block read waits for room in
   the 512-word block reply buffer, which the line drains at the rate that
   data leaves over. During a 100 kHz run the register reply of a readback
   request of four 256-word block reads therefore comes 70 to 80 us after the
   request, and a request queued behind it waits as long
   (runs/spy_readback.md). The readback itself reaches 96.6 MB/s alone and
   takes the rest of the line during a run.
4. A two-sample phase step loses or doubles a bit at 4,210 of the 107,520
   points of the sweep (3.9 %), where drift or jitter over a run adds to the
   step so that no group of five samples decides the bit. The specification
   (Phase tracking and voting) gives that arithmetic, and runs/phase_steps.md
   lists the points. Every point that the samples still decide is decoded
   without loss. A bit whose edge is two samples late is now voted 3 to 2 and
   marked suspect, so a frame with one more weak bit has two suspects and is
   not repaired.
5. The logic estimates are exceeded: a link receiver takes 1,181 logic
   cells (estimate 600), a checker 557 (450), the builder 6,928 LUT4s
   (3,500), the Ethernet unit 5,407 (4,500), the SDRAM unit 4,202 (2,300) and
   the counters 5,509 (2,500, down from 11,672). The whole design takes
   75,631 logic cells (90 % of the device, run 10) against the 47,600
   estimated. Estimates are neither padded nor cut.
6. Every domain is reset in flight by its `_inflight` case, with a transfer
   in the first cycle after each release. The sys, eth, rx and sdr resets
   of the other cases also get their register access in the first cycle.
   The register access after a sclk, trk or mach reset of the older cases
   reached the first eth cycle one to three eth cycles late, because the
   bench predicts that release without the clock phases
   (runs/testbench.md). For a sys or eth reset that meets fragments, the
   reference model takes from the log which of them left, within the
   outcomes that the specification (Resets) allows, so FRAGMENTS is then
   checked only as a range (96 to 158 against 146 in reset_sys_inflight).
   The first sdr cycle is shown only with an aperture read that waits
   through the reset, because the spy and command FIFOs of the unit are
   reset with sdr.
7. Hold: nextpnr reports no hold violation in any run, and the timing check
   fails on one. That nextpnr's ECP5 timing model checks hold on every path
   was not shown, because a design built to violate hold (a capture clock
   delayed through LUTs) was treated as another clock domain.
8. The hold timing of the Ethernet unit alone was not checked after the
   streamed block read (runs/ethernet_ooc.md).
9. The spy FIFO overflows only before SDRAM_READY at power-on, which
   spy_overflow shows. Under running load the specification's arithmetic
   leaves the writer 272 MB/s against the builder's 240 MB/s, and no case
   drives aperture writes into another row of the capture's bank, which
   would cost the writer row changes. A sys reset during a playback is shown
   with fragments of one datagram only. A played fragment of several
   datagrams whose first datagram has left before the reset stays
   incomplete, as the specification states, and no case runs it.
10. The DP16KD simulation model in sim/primitives is the project's own,
   because the installed cell library declares DP16KD only as a black box.
   Its address and data mapping is checked against the mapping that
   synthesis uses (tests/unit/ethernet, target memories), and the 36-bit and
   mixed-width modes that synthesis infers are exercised only by the
   gate-level run, not by `make primitives`.
11. The Murphi models of the resend window leave out resets, clock
    crossings, the word fetch and the rollback of a datagram cut by a sys
    reset (runs/model.md).
12. A continuous-integration run took 52 min on a clean clone of commit
    f661dcd with an empty HOME (21 passed, 0 failed), against the 20-minute
    aim. Place and route of the full design takes 41 min of it on a machine
    that was also placing the design on four seeds; synthesis takes 11 min
    and the planted-fault chain 11 min beside it.
13. reset_sclk_r_inflight fails. In the fragment whose copy of link 31
    ends with the event that an sclk reset cut, the summary word of group 3
    shows links 24 to 30 blocked but not link 31 (mask 0x7f for 0xff). The
    builder takes the summary from the read sides' blocked flags on the
    transition to the summary state (rtl/builder/event_builder.sv,
    `summary_blocked`), and a read side shows the block one register stage
    after the builder removes the event, which for the last link copied is
    too late. That cause was read from the RTL and not traced in a run.
    Links 16 to 30 in the same fragment show their block. The fix belongs in
    the builder and was not made.
14. The reference model does not predict a trk reset that meets a copy of
    its side, where the builder ends the copy with a truncated trailer and
    finds the later links of the side empty. It reports the case as a
    problem, and reset_trk_l_copy and reset_trk_r_copy fail with it (the
    reset may meet the copy of link 6, and of link 16, in fragment 5).
15. The floorplan keeps only the link strips as placement regions, and the
    release does not use them (runs/place_and_route.md, runs 11 and 12).
    Regions for the Ethernet unit, the SDRAM unit and the builder made the
    legalisers of both nextpnr placers stall at 90 % fill, and with the strips
    alone the static placer squeezed those units between the strips. Their
    placement estimates fell (eth 85 to 89 MHz, sdr 87 to 92 MHz, sys 55 to
    59 MHz), and the router left a worst slack of -0.86 and -1.30 ns after
    47 min on two seeds. The strips are available as `FLOORPLAN=strips`.
    Holding only the Ethernet and SDRAM block RAMs beside their pins
    (`FLOORPLAN=rams`) met every clock on seed 2 in 25 min, eth at
    136.0 MHz where run 10 missed it, but was not run on the other seeds
    before the release run started.
