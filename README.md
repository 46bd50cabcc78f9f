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
| doc/interface.rst | ports, UDP protocol, register map, colliding requests, a timing budget for every external interface |
| doc/pins_and_banks.rst, doc/pin_table.rst | the frozen board map and the SDRAM pin arithmetic |
| doc/clocks_and_resets.rst | every clock with its source and buffer, every reset with its release order, the ports on divided clocks |
| doc/clock_crossings.rst | every clock crossing with its synchronizer, checked against the routed delays |
| doc/timing_signoff.rst | where nextpnr checks hold and the hold arithmetic for the paths it leaves out |
| doc/user_guide.rst | power-up, runs, throttle settings, host duties, spy and playback, clock loss, error codes, counters and resets for the people who run the crate |
| doc/floorplan.rst | the link strips beside their banks, their sizes, and why the static placer takes them |
| doc/design_review.rst | faults found in the reviews, their fixes and the tests that cover them |
| runs/ | run records: the release (runs/release.md), model checking, out-of-context timing and area per unit, full place and route, testbench, planted faults |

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

This is what continuous integration runs through `.ci/run`. It builds the
reference model, then lints the RTL with Verilator and slang, parses the
documents, checks the pin map against its rules, and runs the primitive
models, the reference model's unit tests, the testbench self-test and every
unit testbench. Beside them, four chains run one check after another:

| Chain | Checks |
|---|---|
| top-level cases | `tb-smoke` and `tb-short` against the reference model |
| synthesis | `synth`, `ports-check` against the frozen LPF, `ci-pack` (nextpnr's packing with that LPF and the utilization check), `gate-elaborate` (the testbench on the synthesized netlist) |
| planted faults | every fault of tests/faults/faults.tsv in its own copy, failing unless the targeted check catches it |
| four-state | `tb-icarus`, the smoke case under Icarus |

Place and route, the bitstream and the smoke case on the netlist are left to
`make release`. The run ends with one line `N passed, N failed`.

Other targets:

| Target | Purpose |
|---|---|
| `make release` | every full-size result from a clean checkout (tools/release.sh): synthesis, four seeds, timing and I/O checks, bitstream and picture of seed 1, every case, coverage, the long run, the netlist and four-state runs, the models and the SDRAM mix bench, side by side; summary in build/release/summary.txt |
| `make release-pnr` | full-size place and route on seeds 1 to 4 side by side, each checked by `make timing-check`; passes when seed 1 and one other meet every clock |
| `make pnr SEED=n`, `make timing-check SEED=n`, `make pack`, `make picture` | one seed; the timing check fails on a missed clock, a hold violation, an unlisted or unbounded clock crossing, or a routed pad path outside its budget in doc/interface.rst (tools/check_io_timing.py), and lists the worst path of each clock |
| `FLOORPLAN=strips` or `FLOORPLAN=rams` on any of the above | places each side's links in its strip, or the Ethernet and SDRAM block RAMs beside their pins (doc/floorplan.rst), and stops if a region cell ends outside |
| `make -f tests/tb.mk tb-cases` | every top-level case (`TB_PARALLEL=4` runs four at a time) |
| `make -f tests/tb.mk tb-case CASE=name`, `tb-sdram` | one case, or the spy and playback cases |
| `make -f tests/tb.mk tb-long` | the long run, 10,000 triggers at 100 kHz (about 2 h of wall time), not part of `tb-cases` |
| `make unit-sdram-mix` | the SDRAM unit bench of spy writes and readback at 78.4 MB/s each, against the 70 % efficiency of the specification |
| `make -f tests/tb.mk tb-icarus` | the smoke case in four-state simulation under Icarus, in CI |
| `make ci-pack` | nextpnr's packing of the synthesized netlist with the frozen LPF, in CI. It prints the utilization after packing and fails on a missing or unknown pin or a resource over the device |
| `make -f tests/coverage.mk tb-coverage` | line coverage of rtl/ over every case, failing below 90 % |
| `make -f tests/gate.mk gate-elaborate` | the testbench elaborated by Verilator on the synthesized netlist without the C++ build, in CI |
| `make -f tests/gate.mk gate-smoke`, `gate-fault` | the smoke case on the synthesized netlist, and the same with a planted netlist fault |
| `make planted` | the planted-fault chain alone, on `PLANTED_CORES` cores (10) |
| `make model` | Murphi model checking of the resend window; needs the rumur package (`apt-get install rumur`) |
| `make ooc UNIT=name FREQ=mhz`, `make ooc-sdram` | one unit out of context |
| `make pins`, `make pins-check` | regenerate or check the LPF from its rules |

## Status

Release 1.0 is commit 8e3383f. Its figures come from one `make release` on a
clean clone of that commit, and its four seeds of record from a second place
and route of the same netlist with the block RAM floorplan (runs/release.md).
Later commits change the testbench, the reference model, the netlist fault's
target, the floorplan script, the default placement and the documents, not
the RTL; where a figure comes from one of them, the commit is named. The figures of each unit alone come from its own record
in runs/.

| Part | State | Alone, against a third of margin | Logic cells (estimate) |
|---|---|---|---|
| board map | frozen LPF, every port on its ball with its I/O standard; `make ports-check` compares it with the synthesized ports | | |
| clocks | four PLLs, two edge clocks with dividers, per-domain reset release after lock, phy_reset_n 10.5 ms after lock (doc/clocks_and_resets.rst) | | |
| link receivers | 32 at full size; phase steps swept (runs/phase_steps.md) | trk 104.7 to 106.9 MHz, sclk 255 to 268 MHz (66.7, 133) | 1,181 (600) |
| link checkers | 32 with 1024 x 36 input FIFOs, resync cut word | trk 83.6 MHz, sys 122.3 MHz (66.7, 80) | 557 (450) |
| trigger decoder and FIFO | 256 entries, broadcast commands, event and bunch counters | | |
| event builder | read sides, merge arbiter, dropped event word, 8K-word fragment buffer with datagram handoff | sys 99.4 MHz (80) | 6,928 LUT4 (3,500) |
| Ethernet | RGMII MAC, ARP, UDP, 64 KB resend window, register bridge with streamed aperture reads, replies to the requester | eth 149.0 to 156.4 MHz on four seeds (166), missed | 5,407 (4,500) |
| SDRAM | controller with open rows, data enables in the I/O cells, spy capture, aperture with a 32-word read-ahead, playback, datagram selection | sdr 140.9 MHz (133) | 4,202 LUT4 and 32 I/O cell registers (2,300) |
| control | register file, four-state throttle, resync and clock-loss control, machine clock watchdog, domain reset requests deferred until their reply has left | | |
| counters | two-level side counting into block RAM, global counters in distributed RAM, occupancy and peaks | sys 87.4 MHz, trk 105 MHz (80, 66.7) | 5,509 (2,500) |
| resend window models | message and sender pipeline models in Murphi, `make model`, runs/model.md | | |
| reference model and testbench | every delivered datagram, error counter, global counter, peak, spy readback, playback spacing and the spy and playback registers compared with the model | | |

The release run placed the netlist freely, as run 10 did, and met every
clock on the committed seed 1 only (run 14 in runs/place_and_route.md). The
same netlist with the Ethernet and SDRAM block RAMs held beside their pins
(`FLOORPLAN=rams`, doc/floorplan.rst) met every clock on all four seeds, with
no hold violation, every clock crossing listed in doc/clock_crossings.rst and
within its bound, and every routed pad path within its budget in
doc/interface.rst (run 15). That floorplan is the flow's default since commit
3a6c3b1. The design uses 76,290 logic cells (91 %), 40,633 flip-flops, 128 of
208 block RAMs, all four PLLs, two edge clock synchronizers and two dividers.
Every port is on its pin with its I/O standard, the bitstream of seed 1
packs (SHA-256 in runs/release.md), and runs/placement.png shows its
placement with the two block RAM regions.

Place and route of the release netlist with `FLOORPLAN=rams`, four seeds side
by side (run 15):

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

The release run's own free placement gave on seeds 1, 2 and 4 eth 137.9,
119.3 (missed) and 124.6 MHz (missed), and seed 3 did not finish routing.

Top-level cases, every one run in the release against the reference model
(runs/release.md, runs/testbench.md for each case's record):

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
| reset_sclk_l_inflight, reset_sclk_r_inflight | each side's sclk reset three times with frames in mid-receive on all 16 links, a start bit in the first sclk cycle after each release, a STATUS read after each | 39 each | 0.98 ms each | pass |
| reset_trk_l_inflight, reset_trk_r_inflight | each side's trk reset three times with frames in mid-receive and events open on 13 to 16 links while the builder waits on the other side, a start bit in the first trk cycle after each release | 39 each | 1.2 ms each | pass |
| reset_trk_l_copy, reset_trk_r_copy | the same while the builder copies the side | 39 each | 0.98 ms each | fail (known issue 8) |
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
| spy_readback_overload | DR-9 overload: readback asked for at 81.9 MB/s during 100 kHz with the spy capturing, 36.8 MB/s taken, data at the trigger rate in Ready | 300 | 3.5 ms | fail in the model, pass after commit 3817b59 |
| playback_period | playback at two periods, spacing checked, PLAYBACK_REPEAT, live data resuming at a fragment boundary | 69 | 1.7 ms | pass |
| playback_spy_stop | DR-8: playback enabled while the spy runs, the capture stops and is not overwritten | 72 | 2.1 ms | pass |
| spy_reset_sdr, playback_reset_sdr | sdr reset alone in mid-capture and in mid-playback, with a register access after it | 40, 37 | 1.7, 1.3 ms | pass |
| spy_overflow | a capture enabled before SDRAM_READY fills the spy FIFO and stops with SPY_OVERFLOW | 26 | 0.71 ms | pass |
| spy_reset_sys | sys reset between fragments in mid-capture, spy enable left set, capture stopped | 40 | 1.9 ms | pass |
| playback_reset_sys, playback_reset_sys_frame | sys reset during a playback, between played frames and on a played frame | 36, 64 | 1.3, 1.3 ms | pass |
| counter_clear | counter clear in a 100 kHz stream between link errors (R3-3) | 60 | 1.1 ms | pass |
| second_host | register reads from a second host back to back with the first, each answered to its own source | 40 | 0.9 ms | pass |
| guide_power_up, guide_run, guide_throttle, guide_host, guide_spy, guide_spy_clear, guide_clock_loss, guide_counters, guide_counter_clear, guide_link_enable, guide_resets | every sequence of doc/user_guide.rst as a new user would run it | 8 to 300 | 0.65 to 3.8 ms | pass |
| long_run | 10,000 triggers at 100 kHz with average events, rare errors of every kind, drifting clocks and phase steps (`tb-long`, not in `tb-cases`) | 10,000 | 100 ms | pass, 8,209 s of wall time |

Of the 63 cases of `tb-cases`, 60 passed in the release run. The two trk
copy cases fail in the model (known issue 8), and spy_readback_overload
failed in the model before its simulation, was fixed at the cause in the
model (commit 3817b59) and passes on that commit. Line coverage over the same
cases is 96.5 % against the 90 % of a release, every missed point grouped by
unit with its reason in runs/release.md. The smoke case passes on the
synthesized netlist and fails, as it must, with one LUT4 of the netlist
inverted. The four-state smoke run under Icarus failed to elaborate on the
release commit and passes on commit 25861fe, with the transmit control
unknown at one clock edge during reset and no other unknown control output.
The resend window models pass and each broken variant fails as expected. The
user guide's sequences were each tried on the bench as the guide_* cases.

## Known issues

1. Closure margins are thin. With `FLOORPLAN=rams` all four seeds of the
   release netlist meet every clock, but eth keeps 1.8 % of margin on seed 2
   and sdr 1.6 % on seed 1 (run 15), and the release run's free placement
   met every clock on seed 1 only (run 14). The worst eth path on most seeds
   is the sender's select stage, ten LUT levels with about 2.4 ns of logic
   and 5 to 6.5 ns of routing. A register between the select decision and
   its fan-out in rtl/eth/datagram_sender.sv, and after the spy writer's ring
   compare, was not made. `make release` itself ran with the free placement;
   the `FLOORPLAN=rams` figures come from `make release-pnr` on the release
   run's netlist, and a whole `make release` with the new default has not
   been run.
2. The Ethernet unit alone reaches 149.0, 153.4, 156.4 and 156.1 MHz on eth
   on seeds 1 to 4 of commit 4dc0eab against the 166 MHz that a third of
   margin asks for (runs/ethernet_ooc.md). It reached 163.4 and 165.3 MHz on
   d4935e1, before the 8-entry holding register of the register bridge and
   the receive side's own reset were added. Three attempts were made: output
   registers on the block RAMs of the resend ring and descriptor table, a
   merged check sequence stage (not kept) and the static placer. The worst
   paths are mostly routing and differ between seeds: the reply FIFOs into
   the framer, the parser's compares, the sender's select stage and the
   bridge's holding register. The parser's datagram type compare was moved a
   cycle ahead afterwards (commit efe4c0a) and was not timed alone, and hold
   of the unit alone was not checked.
3. The SDRAM unit bench of spy writes and readback at 78.4 MB/s each from one
   ring reaches 70.5 % efficiency while the readback trails the writer and
   65.6 % while it rereads an older row of the same bank, against the
   specification's 70 %, where a cycle counts when any request waits
   (runs/sdram_efficiency.md). Both rates hold. The loss is the request path
   and CAS latency of bursts that do not queue, spy words still arriving,
   and row changes when spy and readback share bank 0. Three changes tried on
   copies of the controller (bank from word bits 10 to 9, the row compared
   when the request is taken, and both) reached at best 72.6 % and 68.5 %,
   and none was kept. `make unit-sdram-mix` fails on this and runs only in
   the release checks.
4. The aperture read-ahead fetches up to 32 words past SDRAM_ADDRESS without
   regard to the spy writer, so a host that reads a running capture close
   behind SPY_POINTER gets words from before the capture. The mix bench saw
   1,152 such words. The interface specification allows it (colliding
   requests, aperture read and spy write), and the user guide reads a
   capture after it has stopped, but a design that stops the read-ahead at
   the spy's write pointer was not made.
5. Requests are executed in arrival order, and a block read waits for room in
   the 512-word block reply buffer. During a 100 kHz run the reply to a
   readback request of four 256-word block reads comes 70 to 80 us after the
   request, and a request queued behind it waits as long
   (runs/spy_readback.md).
6. A two-sample phase step loses or doubles a bit at 4,210 of the 107,520
   points of the sweep (3.9 %), where drift or jitter over a run adds to the
   step so that no group of five samples decides the bit. The specification
   (Phase tracking and voting) gives that arithmetic, and runs/phase_steps.md
   lists the points. A bit whose edge is two samples late is voted 3 to 2 and
   marked suspect, so a frame with one more weak bit is not repaired.
7. The logic estimates are exceeded: a link receiver takes 1,181 logic
   cells (estimate 600), a checker 557 (450), the builder 6,928 LUT4s
   (3,500), the Ethernet unit 5,407 (4,500), the SDRAM unit 4,202 (2,300) and
   the counters 5,509 (2,500), each from the unit's own record in runs/. The
   whole design takes 76,290 logic cells (91 % of the device) in the release
   run against the 47,600 estimated. Estimates are neither padded nor cut.
8. The reference model does not predict a trk reset that meets a copy of
   its side, and reset_trk_l_copy and reset_trk_r_copy fail with a problem
   report (the reset may meet the copy of link 6, and of link 16, in
   fragment 5). For a sys or eth reset that meets fragments the model takes
   from the log which of them left, within the outcomes that the
   specification (Resets) allows, so FRAGMENTS is then checked only as a
   range (96 to 158 against 146 in reset_sys_inflight). Each sys reset was
   followed by three data frames with a spoiled check sequence, more than
   the frames pending or being sent that the specification describes; they
   are rolled back without a gap in the sequence numbers. The first sdr
   cycle is shown only with an aperture read that waits through the reset,
   and that check was not seen to fail. A sys reset that cuts a fragment of
   several datagrams is not run.
9. Hold: nextpnr 0.11.1 checks hold only between registers of one clock
   (fabric, block and LUT RAM, and the fabric side of the I/O cell
   registers with fixed figures), with the skew of global clocks taken as
   zero, and it applies the delay of a clock derived through logic with the
   wrong sign (tests/cases/hold_probe); the design has no such clock.
   doc/timing_signoff.rst gives the hold arithmetic from the Trellis
   database for the paths that it does not check, and every margin is
   positive. The skew inside a global clock network and the divided clock
   against the edge clock at each IDDRX2F are checked by nothing, because
   the database has no figures for them.
10. The trigger command budget (doc/interface.rst) assumes that the central
    trigger sends each bit centred on the machine clock edge that samples
    it. That phase is not specified, and bits sent on the edges would need
    a DELAYG in the command path.
11. The SDRAM data enables come from the tristate registers of the I/O
    cells beside ODDRX1F and IDDRX1F. nextpnr packs them and ecppack builds
    the bitstream, but it writes no setting for this mode of the cell, and
    the combination has not been tried on a board.
12. The spy FIFO overflows only before SDRAM_READY at power-on, which
    spy_overflow shows. Under running load the specification's arithmetic
    leaves the writer 272 MB/s against the builder's 240 MB/s, and no case
    drives aperture writes into another row of the capture's bank.
13. The builder takes its settings every sys cycle, while the specification
    (Event builder) takes them when a trigger is popped, so a write during
    a fragment can change its summary words, link timeout, credit and
    trigger warning. It also sets the credit of a link that it skipped to
    WAIT_BURST, which the specification does not say. Both were found by
    reading the RTL; the model refuses a setting written during a fragment,
    and no case shows either.
14. Testbench and model limits: MAX_WORDS and LOCK_LIMIT written during the
    stream are not followed by the model, and a link enabled again during
    the stream only in the unit bench; register values read during the
    stream are printed, not compared; the throttle monitor knows only the
    default thresholds; `make -f model/reference/reference.mk
    reference-cases` fails on the eight in-flight reset scenarios, which
    can be predicted only with the resets that a simulation saw; the bench
    converts times to crossings with 25 ns, so a case combining
    `+machine_ppm` with a mach reset `first` would misplace its check.
15. The DP16KD simulation model in sim/primitives is the project's own,
    because the installed cell library declares DP16KD only as a black box.
    Its mixed-width modes are exercised only by the gate-level run.
16. The Murphi models of the resend window leave out resets, clock
    crossings, the word fetch and the rollback of a datagram cut by a sys
    reset (runs/model.md).
17. The floorplan asked of the release, with the receivers and checkers in
    regions beside their banks, the Ethernet unit and bridge at the top, the
    SDRAM unit at the bottom and the builder between, cannot be placed by
    nextpnr 0.11.1 at 91 % fill: the static placer's solver ignores regions
    and both legalisers stall on logic regions (runs 11 to 13, doc/floorplan.rst).
    The flow holds only the Ethernet and SDRAM block RAMs beside their pins
    (`FLOORPLAN=rams`, the default), and the link strips are an option
    (`FLOORPLAN=strips`) that cost eth, sdr and sys their margin.
18. The last continuous-integration run on record took 68.7 min on a clean
    checkout, against the 20-minute aim, most of it the full place and route.
    That is over the 60 min within which the four-state and netlist smoke
    runs were to join it, so both run in `make release` instead.
