# haifa-daq readout concentrator

The production image of a 32-link drift-tube readout concentrator on a Lattice
LFE5U-85F-7 in the CABGA554 package, written in SystemVerilog. Each front-end
board sends its hits over one LVDS pair at 80 Mb/s. The concentrator samples
every link five times per bit, tracks its phase, votes and repairs the bits,
checks the words and events against the machine's triggers, merges the 32
links into one fragment per trigger and sends the fragments as UDP datagrams
over gigabit Ethernet with a resend window. Register access uses the same UDP
port, a four-state throttle reports to the central trigger, and an external
SDRAM holds a spy capture of the merged stream and a playback source. The
host side of the protocol, a data receiver and a register tool for Linux, is
part of the product.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, algorithms, rates and budgets, resets, clock loss, spy and playback |
| doc/interface.rst | ports, UDP protocol, register map, colliding requests, a timing budget for every external interface |
| doc/pins_and_banks.rst, doc/pin_table.rst | the frozen board map and the SDRAM pin arithmetic |
| doc/clocks_and_resets.rst | every clock with its source and buffer, every reset with its release order, the ports on divided clocks |
| doc/clock_crossings.rst | every clock crossing with its synchronizer, checked against the routed delays |
| doc/timing_signoff.rst | where nextpnr checks hold and the hold arithmetic for the paths it leaves out |
| doc/user_guide.rst | power-up, runs, throttle settings, host duties, the host programs, spy and playback, clock loss, error codes, counters and resets for the people who run the crate |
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
| host/ | the host protocol cores, `daq-receive` and `daq-reg`, their unit tests, replay sender and loopback test (host/host.mk) |
| tests/cases/ | scenarios written for the project, with the loopback scenarios in tests/cases/host/ |
| tests/faults/ | the planted-fault table of continuous integration |
| flow/, tools/ | synthesis and place-and-route scripts, checks, picture generator |

## Test command

    make test

This is what continuous integration runs through `.ci/run`. It builds the
reference model, then lints the RTL with Verilator and slang, parses the
documents, checks the pin map against its rules, and runs the primitive
models, the reference model's unit tests, the testbench self-test, the
generated register header against doc/interface.rst, the host cores' unit
tests, a 10 s loopback run of `daq-receive` and every unit testbench. Beside them, four chains run one check after another:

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
| `make release` | every full-size result from a clean checkout (tools/release.sh): synthesis, four seeds (each stopped after 120 min of place and route), timing and I/O checks, bitstream and picture of seed 1, every case, coverage, the long run, the netlist and four-state runs, the models, the SDRAM mix bench and the host tests side by side, then the loopback test alone; summary in build/release/summary.txt |
| `make release-pnr` | full-size place and route on seeds 1 to 4 side by side, each checked by `make timing-check`; passes when seed 1 and one other meet every clock |
| `make pnr SEED=n`, `make timing-check SEED=n`, `make pack`, `make picture` | one seed; the timing check fails on a missed clock, a hold violation, an unlisted or unbounded clock crossing, or a routed pad path outside its budget in doc/interface.rst (tools/check_io_timing.py), and lists the worst path of each clock |
| `FLOORPLAN=strips` or `FLOORPLAN=rams` on any of the above | places each side's links in its strip, or the Ethernet and SDRAM block RAMs beside their pins (doc/floorplan.rst), and stops if a region cell ends outside |
| `make -f tests/tb.mk tb-cases` | every top-level case (`TB_PARALLEL=4` runs four at a time) |
| `make -f tests/tb.mk tb-case CASE=name`, `tb-sdram` | one case, or the spy and playback cases |
| `make -f tests/tb.mk tb-long` | the long run, 10,000 triggers at 100 kHz (about 1 h of wall time), not part of `tb-cases` |
| `make host`, `make host-test`, `make host-registers-check` | the host library and programs in build/host/, the cores' unit tests, and the generated register header against the register table |
| `make host-loopback`, `make host-loopback-short` | `daq-receive` against the replay sender on loopback, 60 s of average and of largest fragments and a run across the sequence wrap, or 10 s across the wrap (runs/host_loopback.md) |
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

Release 1.1 is commit 53e8622. Its figures come from one `make release` on a
clean clone of that commit with an empty build folder (runs/release.md,
run 17 in runs/place_and_route.md). Later commits change only the run
records, the documents, the netlist fault's default target and .gitignore,
not the RTL, the testbench or the model; the continuous-integration figures
come from commit 7805083 (runs/ci.md). Release 1.0 (commit 8e3383f) keeps
its record in runs/release.md. The figures of each unit alone come from its
own record in runs/.

| Part | State | Alone, against a third of margin | Logic cells (estimate) |
|---|---|---|---|
| board map | frozen LPF, every port on its ball with its I/O standard, unchanged since release 1.0; `make ports-check` compares it with the synthesized ports | | |
| clocks | four PLLs, two edge clocks with dividers, per-domain reset release after lock, phy_reset_n 10.5 ms after lock (doc/clocks_and_resets.rst) | | |
| link receivers | 32 at full size; phase steps swept (runs/phase_steps.md) | trk 104.7 to 106.9 MHz, sclk 255 to 268 MHz (66.7, 133) | 1,181 (600) |
| link checkers | 32 with 1024 x 36 input FIFOs whose crossing is a request and acknowledge of the newest complete event end (doc/clock_crossings.rst), resync cut word | trk 87.4 MHz, sys 106.8 MHz (66.7, 80), runs/gray_crossings.md | 663 (450) |
| trigger decoder and FIFO | 256 entries, broadcast commands, event and bunch counters, command sample on the rising or falling machine clock edge (COMMAND_PHASE) | | |
| event builder | read sides, merge arbiter, settings taken at each trigger pop, dropped event word, 8K-word fragment buffer with datagram handoff | sys 92.0 and 96.5 MHz, eth 146.9 and 148.1 MHz (80, 166), eth missed; from the settings change and the trk copy change, each placed alone on its own branch (runs/event_builder_ooc.md, runs/reset_faults.md); the merged builder was not placed alone | 7,152 LUT4 (3,500) |
| Ethernet | RGMII MAC, ARP, UDP, 64 KB resend window, registered select and acknowledgement compare, register bridge with streamed aperture reads, replies to the requester | eth 166.4, 165.2, 175.6, 172.1 MHz on seeds 1 to 4 (166), seed 2 missed | 5,464 (4,500) |
| SDRAM | controller with open rows, data enables in the I/O cells, spy capture, aperture with a 32-word read-ahead that restarts behind a spy write, playback, datagram selection | sdr 136.8 MHz on seeds 1 and 2 (133) | 4,514 and 32 I/O cell registers (2,300) |
| control | register file, four-state throttle with the consecutive-event rule (FULL_EVENTS), resync and clock-loss control, machine clock watchdog, domain reset requests deferred until their reply has left | | |
| counters | two-level side counting into block RAM, global counters in distributed RAM, occupancy and peaks | sys 87.4 MHz, trk 105 MHz (80, 66.7) | 5,509 (2,500) |
| resend window models | message and sender pipeline models in Murphi, `make model`, runs/model.md | | |
| reference model and testbench | every delivered datagram, error counter, global counter, peak, spy readback, playback spacing and every register read compared with the model | | |

The release placed the netlist with the Ethernet and SDRAM block RAMs beside
their pins (`FLOORPLAN=rams`, doc/floorplan.rst), four seeds side by side.
Seeds 1, 3 and 4 meet every clock with no hold violation, every clock
crossing listed in doc/clock_crossings.rst and within its bound, and every
routed pad path within its budget in doc/interface.rst. Seed 2 did not
finish: its make wrapper was stopped from outside the flow, and its nextpnr
still had about 1,600 overused wires after 110 minutes of routing (known
issue 1). Seed 1 uses 76,499 logic cells of 83,640 (91 %), 73,195 LUT4s,
41,045 flip-flops, 128 of 208 block RAMs, all four PLLs, two edge clock
synchronizers and two dividers. Every port is on its pin with its I/O
standard, the bitstream of seed 1 packs (SHA-256 in runs/release.md), and
runs/placement.png shows its placement with the two block RAM regions.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 143.2, 174.3 | not routed | 195.0, 161.0 | 187.2, 202.0 |
| trk_l, trk_r | 50 MHz | 65.3, 68.4 | not routed | 62.0, 64.9 | 64.9, 58.0 |
| sys | 60 MHz | 67.3 | not routed | 61.4 | 79.3 |
| mach | 40 MHz | 146.3 | not routed | 150.2 | 130.7 |
| eth | 125 MHz | 146.9 | not routed | 142.4 | 147.8 |
| rx | 125 MHz | 169.7 | not routed | 191.2 | 183.1 |
| osc | 25 MHz | 135.3 | not routed | 166.1 | 153.7 |
| sdr | 100 MHz | 118.9 | not routed | 113.5 | 101.0 |

The sender's select register and its acknowledgement compare a cycle ahead
took eth from 1.8 % of margin at worst (release 1.0, run 15) to 13.9 %.
sys on seed 3 (2.4 %) and sdr on seed 4 (1.0 %) keep under 5 %
(known issue 1).

Top-level cases, every one run in the release against the reference model,
with every register read compared with it (runs/release.md, runs/testbench.md
for each case's record):

| Case | Covers | Result |
|---|---|---|
| smoke | all links, clean, 8 datagrams | pass, in CI |
| short | errors of every kind, drifting clocks, phase steps, host losses, bad frames, a trk_r reset in flight and a 20 us machine clock stop, 220 datagrams | pass, in CI |
| dr1_rejoin, dr1_rejoin_order | DR-1 | pass |
| dr2_cuts, dr2_fifo_full | DR-2 | pass |
| dr3_clock_stop | DR-3 and R2-2: machine clock stopped with 20 triggers pending, register access during the stop, relock, resync and event counter reset, then 1,000 events without an error word | pass |
| dr4_burst | DR-4: bursts into 52-byte events with the host stalled until Busy, threshold crossing to pins asserted under 1 us, no FIFO overflow | pass |
| dr5_large | DR-5 | pass |
| dr6_rate, dr6_drop | DR-6 | pass |
| dr10_host_bound, dr10_slow_host | DR-10 | pass |
| slow_link | R2-1 at 100 kHz with average events and the WAIT_CREDIT default | pass |
| event_number | R2-4 | pass |
| resync_wait, resync_copy | R2-3: resync while the builder waits on a link and during a copy | pass |
| builder_settings | every builder setting written inside a fragment of a 100 kHz stream and taken from the next pop, then MAX_WORDS and LOCK_LIMIT changed between two events that they decide | pass |
| throttle_runs | R4-1, R4-3: FULL_EVENTS above 1 with programmed thresholds; runs one event short with no Warning, full runs with Warning within 1 us, the clear through the hysteresis, a flush in a run, FULL_EVENTS written during a run, Busy while a run counts | pass |
| throttle_host_stop | R4-1: the host withholds acknowledgements until the builder stops; Warning from the rule before any input FIFO is full | pass |
| command_phase, command_phase_rising | command bits changing 3.0 ns after the machine clock edge with a random pin inside the input cell's window: passes with the falling sample, and the rising sample fails the command check as it must (`.fails` file) | pass, expected fail seen |
| reset_sclk_l, reset_sclk_r, reset_trk_l, reset_trk_r | each domain reset alone with a register access after it; every counter exact (DR-7) | pass |
| reset_sys, reset_mach, reset_eth, reset_rx | each domain reset alone, the reset write answered before it takes effect | pass |
| reset_sclk_l_inflight, reset_sclk_r_inflight, reset_trk_l_inflight, reset_trk_r_inflight, reset_trk_r_busy | resets with frames in mid-receive, events open, a start bit in the first cycle after each release | pass |
| reset_trk_l_copy, reset_trk_r_copy | a trk reset that meets a copy of its side, predicted by the model from the specification (Resets) | pass |
| reset_mach_inflight, reset_mach_drift | mach resets with triggers queued and a command half received, a trigger in the first cycle; the second with the machine clock 500 ppm slow | pass |
| reset_sys_inflight | three sys resets during a copy and a datagram hand-off; FRAGMENTS exact, at most two spoiled frames per reset | pass |
| reset_eth_inflight, reset_rx_inflight, reset_sdr_inflight | resets with a frame on the wire, a request half received, a burst in progress | pass |
| spy_ring_full, spy_wrap, spy_readback_rate, spy_readback_alone, spy_readback_overload | DR-8, DR-9: capture, wrap, readback during and without a run, overload | pass |
| spy_follow | a running capture read within a few words of SPY_POINTER, every word compared with the model | pass |
| spy_aperture_load | aperture writes into another row of the capture's bank at 100 kHz; spy FIFO peak 19 against the bound of 118, no SPY_OVERFLOW | pass |
| playback_period, playback_spy_stop, spy_reset_sdr, playback_reset_sdr, spy_overflow, spy_reset_sys, playback_reset_sys, playback_reset_sys_frame | playback spacing, spy stop under playback, resets in capture and playback, overflow before SDRAM_READY | pass |
| counter_clear, second_host | R3-3; a second host answered to its own source | pass |
| guide_power_up, guide_run, guide_throttle, guide_host, guide_spy, guide_spy_clear, guide_clock_loss, guide_counters, guide_counter_clear, guide_link_enable, guide_resets | every sequence of doc/user_guide.rst as a new user would run it | pass |
| long_run | 10,000 triggers at 100 kHz with rare errors of every kind, drifting clocks and phase steps (`tb-long`, not in `tb-cases`) | pass, 3,119 s of wall time |

All 71 cases of `tb-cases` passed in the release. Line coverage over the same
cases is 97.3 % (1,321 of 1,358 points) against the 90 % of a release. The
long run matched 10,000 datagrams, 492 counters and 579 register reads. The
smoke case passes on the synthesized netlist and, with one LUT4 of the
netlist inverted on bit 10 of a link's FIFO entry, fails in compare (the
default net of bit 11 was no longer driven by a LUT4 in this netlist; the
default is bit 10 from commit 60bd7ac on). The four-state smoke run under
Icarus passes. The resend window models pass and each broken variant fails
as expected. The SDRAM mix bench counts no stale word and fails on
efficiency (known issue 3). Continuous integration passed on a clean clone
of commit 7805083 with an empty HOME in 12.3 min (23 checks, 8 of 8 planted
faults caught; runs/ci.md).

## Known issues

1. Closure margins. In release 1.1 seeds 1, 3 and 4 meet every clock, but
   the aim of 5 % on every clock of all four seeds is missed: sys keeps
   2.4 % on seed 3 (the counters' `builder_count` into `merge_valid`, 6.85 ns
   logic and 9.42 ns routing, one 4.38 ns net; no change made yet) and sdr
   1.0 % on seed 4 (the read-ahead's 20-bit `overwritten` subtraction,
   3.27 ns logic and 6.64 ns routing). Seed 2 was not routed: its wrapper was
   stopped from outside the flow and its nextpnr still had about 1,600
   overused wires after 110 minutes. A change that forms the sdr distance at
   the grant passed the SDRAM unit bench, the mix bench and five spy cases in
   a trial, but it is not in the release and not on main.
2. The Ethernet unit alone reaches 166.4, 165.2, 175.6 and 172.1 MHz on eth
   on seeds 1 to 4 of commit 4d73b48 against 166 MHz: seed 2 misses by
   0.85 MHz, on the framer's path through `transmit_enable`
   (runs/ethernet_ooc.md). The rollback branch of the acknowledgement
   compare a cycle ahead is reached by no bench. The event builder alone
   misses 166 MHz on eth (146.9 and 148.1 MHz), from a fragment buffer block
   RAM without output register, and the merged builder was not placed alone.
3. The SDRAM mix bench reaches 74.8 % efficiency while the readback trails
   the writer and 65.5 % while it rereads an older row of the same bank,
   against the specification's 70 % (release 1.1). Both rates hold and no
   stale word is returned. Three controller changes tried on copies reached
   at best 72.6 % and 68.5 % (runs/sdram_efficiency.md). `make
   unit-sdram-mix` fails on this and runs only in the release checks.
4. The read-ahead restarts behind a spy write; between the write and the
   restart reaching sys a word fetched before the write can still be in
   flight, which spy_follow and the mix bench (0 stale words) did not meet.
   No case reads while the capture wraps over the words being read.
5. Requests are executed in arrival order, and a block read waits for room in
   the 512-word block reply buffer, so a request queued behind a readback
   waits 70 to 80 us during a 100 kHz run (runs/spy_readback.md).
6. A two-sample phase step loses or doubles a bit at 4,210 of the 107,520
   points of the sweep (3.9 %), where drift or jitter adds to the step so
   that no group of five samples decides the bit (specification, Phase
   tracking and voting; runs/phase_steps.md).
7. The logic estimates are exceeded: receiver 1,181 logic cells (600),
   checker 663 (450), builder 7,152 LUT4 (3,500), Ethernet 5,464 (4,500),
   SDRAM 4,514 (2,300), counters 5,509 (2,500); the design takes 76,499
   logic cells (91 %) against 47,600 estimated. Estimates are neither padded
   nor cut.
8. Resets: a sys reset that cuts a fragment of several datagrams is not run;
   a resend taken during a sys reset goes out spoiled and is recovered only
   by a later request or the timer; the first sdr cycle after a reset is
   shown only with an aperture read waiting through it, and that check was
   not seen to fail. Eight in-flight reset scenarios of `make -f
   model/reference/reference.mk reference-cases` can be predicted only from
   the resets that a simulation saw; the target names them and leaves them
   to the simulation.
9. Register compare limits: the throttle state bits, ALMOST_FULL and
   SDRAM_READY are not predicted by the model, and some counters are checked
   within the specification's bounds, not exactly. The model refuses a
   builder setting written in the cycle of a pop, REJOIN_MARGIN written
   while the builder is blocked, and MAX_WORDS or LOCK_LIMIT written when
   they meet an error already decided.
10. FULL_EVENTS is bounded at 14 from ALMOST_FULL's default; a larger
    ALMOST_FULL (above 773 words) leaves less room than the bound assumes,
    and the bound is not lowered with it.
11. Clock crossings listed in doc/clock_crossings.rst with their arithmetic
    and not changed: the static settings synchronizer can take a value
    written twice in quick succession in two steps, and the sys snapshot
    bridge is not reset by an sdr reset.
12. Hold: nextpnr 0.11.1 checks hold only between registers of one clock,
    with global clock skew taken as zero. doc/timing_signoff.rst gives the
    hold arithmetic for the paths it leaves out; the skew inside a global
    network and the divided against the edge clock at each IDDRX2F are
    checked by nothing. The falling command sample keeps 0.78 ns of hold
    margin on the assumed 3.0 ns launch delay of the central trigger
    (doc/interface.rst); the rising sample, the default, fails on that
    launch (command_phase_rising).
13. The SDRAM data enables come from the tristate registers of the I/O cells
    beside ODDRX1F and IDDRX1F. nextpnr packs them and ecppack builds the
    bitstream, but the combination has not been tried on a board.
14. The spy FIFO under the largest fragments with aperture load is bounded by
    arithmetic only: spy_aperture_load peaks at 19 entries against the
    specification's bound of 118 with 196-word fragments.
15. The DP16KD simulation model in sim/primitives is the project's own,
    because the installed cell library declares DP16KD only as a black box.
16. The Murphi models of the resend window leave out resets, clock
    crossings, the word fetch and the rollback of a datagram cut by a sys
    reset (runs/model.md).
17. The floorplan with the receivers and checkers in regions beside their
    banks cannot be placed by nextpnr 0.11.1 at 91 % fill (runs 11 to 13);
    the flow holds only the Ethernet and SDRAM block RAMs beside their pins.
18. The netlist fault's default net must be driven by a LUT4; resynthesis
    moved it once (bit 11 to bit 10), so `gate-fault` stops, not passes,
    when its net is gone. The netlist smoke case is not in CI, since its
    model takes about 27 min to build; CI elaborates the netlist testbench
    instead.
