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
reference model, then lints the RTL with Verilator and slang, checks the
reset crossings and synchronizer sources of the elaborated design, parses the
documents, checks the pin map against its rules, and runs the primitive
models, the reference model's unit tests, the testbench self-test, the
generated register header against doc/interface.rst, the host cores' unit
tests, a 10 s loopback run of `daq-receive` and the control unit testbench.
Beside them, seven chains run one check after another:

| Chain | Checks |
|---|---|
| top-level cases | `tb-smoke` and `tb-short` against the reference model |
| synthesis | `synth`, `ports-check` against the frozen LPF, `ci-pack` (nextpnr's packing with that LPF and the utilization check) |
| planted faults | every fault of tests/faults/faults.tsv in its own copy, failing unless the targeted check catches it; the clean netlist is the synthesis chain's own |
| four-state | `tb-icarus`, the smoke case under Icarus |
| unit testbenches | `unit-builder`, `unit-receiver`, `unit-checker`; `unit-counters`, `unit-trigger`; `unit-ethernet`, `unit-sdram`, in three chains |

Place and route, the bitstream, the testbench on the netlist and the smoke
case on it are left to `make release`. Each check prints its wall time and
its processor time, and the run ends with one line `N passed, N failed`.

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
| `make unit-sdram-mix-lags` | the same bench's far window with the readback 4, 9, 20 and 21 rows behind the capture |
| `make -C tests/unit/control proof` | the proof that sync_static's registered agreement equals the same-cycle agreement one cycle later (sby), part of `unit-control` |
| `make -f tests/tb.mk tb-icarus` | the smoke case in four-state simulation under Icarus, in CI |
| `make ci-pack` | nextpnr's packing of the synthesized netlist with the frozen LPF, in CI. It prints the utilization after packing and fails on a missing or unknown pin or a resource over the device |
| `make -f tests/coverage.mk tb-coverage` | line coverage of rtl/ over every case, failing below 90 % |
| `make -f tests/gate.mk gate-elaborate` | the testbench elaborated by Verilator on the synthesized netlist without the C++ build |
| `make -f tests/gate.mk gate-smoke`, `gate-fault` | the smoke case on the synthesized netlist, and the same with a planted netlist fault |
| `make planted` | the planted-fault chain alone, on `PLANTED_CORES` cores (6) |
| `make model` | Murphi model checking of the resend window; needs the rumur package (`apt-get install rumur`) |
| `make ooc UNIT=name FREQ=mhz`, `make ooc-sdram` | one unit out of context |
| `make pins`, `make pins-check` | regenerate or check the LPF from its rules |
| `make crossings-check` | the reset crossings and synchronizer sources of the flattened design (tools/check_crossings.py, doc/clock_crossings.rst), after the check's own cases in tests/unit/crossings, in CI |
| `make crossings-known` | writes tools/crossings_known.tsv, the reset crossings found and not yet mended, from the present findings |

## Status

Release 1.3 is commit 7f6a553. Every figure below that names no other run
comes from one `make release` on a clean clone of it with an empty build
folder (runs/release.md, Release 1.3, and run 30 of
runs/place_and_route.md). Later commits change documents, records and
one comment only, and synthesis of commit d0b80c2 gives a netlist that is
byte for byte the release's. Releases 1.2 (commit 4cf4344), 1.1 (commit
53e8622) and 1.0 (commit 8e3383f) keep their records in runs/release.md.
The figures of each unit alone come from its own record in runs/.

Release 1.3 mends three faults of release 1.2. The trigger FIFO and the
input FIFOs held one entry more than their stated depth. A reset or clear
from another domain reached the registers of a FIFO side, of the SDRAM unit
and of logic kept across a domain reset at different times, so logic could
take a mixture of old and cleared state. SPY_RUNNING was synchronized from
an OR of three sdr flip-flops. Every dual-clock FIFO now holds exactly its
depth and clears each side on its own clock through a reset handshake, the
SDRAM unit takes the sdr reset through two flip-flops, the domain resets
assert on their own clocks, and every synchronizer takes a register of its
source clock (runs/reset_crossings.md, doc/clock_crossings.rst).
`make crossings-check` in CI finds no reset crossing outside its written
allowances and no synchronizer source. The fourth fault, a two-sample phase
step that loses or doubles a bit, is not mended (known issue 10). VERSION
reads 0x00010003.

| Part | State | Alone, against a third of margin | Logic cells (estimate) |
|---|---|---|---|
| board map | frozen LPF, every port on its ball with its I/O standard, unchanged since release 1.0; `make ports-check` compares it with the synthesized ports | | |
| clocks | four PLLs, two edge clocks with dividers, per-domain reset release after lock, phy_reset_n 10.5 ms after lock (doc/clocks_and_resets.rst) | | |
| link receivers | 32 at full size; phase steps swept (runs/phase_steps.md) | trk 104.7 to 106.9 MHz, sclk 255 to 268 MHz (66.7, 133) | 1,181 (600) |
| link checkers | 32 with 1024 x 36 input FIFOs whose crossing is a request and acknowledge of the newest complete event end, resync cut word, room decided from two constant limits | trk 93.8 MHz, sys 178.6 MHz on seed 1 (66.7, 80), runs/link_checker_ooc.md | 602 (450) |
| trigger decoder and FIFO | 256 entries, broadcast commands, event and bunch counters, command sample on the rising or falling machine clock edge (COMMAND_PHASE) | | |
| event builder | read sides, merge arbiter, settings taken at each trigger pop, dropped event word, 8K-word fragment buffer with datagram handoff | sys 92.0 and 96.5 MHz, eth 146.9 and 148.1 MHz (80, 166), eth missed; unchanged in this release and not placed alone since release 1.1 (runs/event_builder_ooc.md) | 7,152 LUT4 (3,500) |
| Ethernet | RGMII MAC, ARP, UDP, 64 KB resend window with SEQUENCE_START, SESSION in the tag of data datagrams, window snapshot (SESSION, WINDOW_BASE, WINDOW_NEXT), block read replies aged after 100 us, register bridge, replies to the requester | eth 168.6 and 160.4 MHz on seeds 1 and 2 (166), seed 2 missed (runs/ethernet_ooc.md) | 5,667 (4,500) |
| SDRAM | controller with open rows and the bank taken from word address bits 10-9, data enables in the I/O cells, spy capture, aperture with a 32-word read-ahead that fetches bursts in pairs and whose restart check covers five blocks, capture counts cleared on the sdr clock and a snapshot kept through an sdr reset, playback, datagram selection | sdr 140.7 and 135.4 MHz on seeds 1 and 2 (133), runs/sdram_ooc.md | 4,214 and 32 I/O cell registers (2,300) |
| control | register file with quasi-static writes spaced by four sys cycles per destination group, a registered agreement in every quasi-static synchronizer (proved against the earlier form), FULL_EVENTS bounded by ALMOST_FULL (FULL_EVENTS_ACTIVE), SESSION counted on power-on reset, four-state throttle, resync and clock-loss control, machine clock watchdog, domain reset requests deferred until their reply has left | register file 158.7 MHz on seed 1 (80), runs/register_file_ooc.md | 976 (register file) |
| counters | two-level side counting into block RAM with the builder's counts registered once more, global counters in distributed RAM, occupancy and peaks | sys 109.8 and 104.1 MHz, trk above 101 MHz on seeds 1 and 2 (80, 66.7), runs/counters_area.md | 5,813 (2,500) |
| host software | receiver and register cores driven by the caller's clock, `daq-receive` (batched receive, run file writer thread, join from the registers, resend pacing), `daq-reg` (registers by name, status, spy readback, playback load), register header generated from doc/interface.rst, run file reader | unit tests 31, 12 and 8 cases pass (`make host-test`); loopback runs below | |
| resend window models | message and sender pipeline models in Murphi, `make model`, runs/model.md | | |
| reference model and testbench | every delivered datagram with its session, error counter, global counter, peak, spy readback, playback spacing and every register read compared with the model; a DPI mode in which the host uses the product's cores | | |

The release's place and route (four seeds side by side, `FLOORPLAN=rams`,
router1 without `--tmg-ripup`) packed 76,413 logic cells of 83,640 (91 %
in the placer's COMB group) and 128 of 208 block RAMs. Every seed routed
in its first pass without a stall, in 21 to 42 min. Seeds 1, 3 and 4 meet
every clock with no hold violation, every clock crossing of
doc/clock_crossings.rst listed and within its bound, and every routed pad
path within its budget in doc/interface.rst, so the sign-off rule of the
committed seed (1) and one of three others is met. Seed 2 misses sdr at
96.7 MHz (known issue 1). The bitstream of seed 1 packs (SHA-256 in
runs/release.md), and runs/placement.png shows its placement by unit with
the two block RAM regions.

| Clock | Target | Seed 1 | Seed 3 | Seed 4 | Worst path of seed 1, logic and routing |
|---|---|---|---|---|---|
| sclk_l, sclk_r | 100 MHz | 132.0, 160.6 | 128.8, 167.9 | 160.4, 129.8 | |
| trk_l, trk_r | 50 MHz | 67.8, 58.4 | 73.8, 67.0 | 76.2, 61.7 | trk_r: the right scanner of the error counters, 3.71 and 13.42 ns |
| sys | 60 MHz | 80.2 | 74.3 | 72.4 | register bridge address into the register file, 3.16 and 9.31 ns |
| mach | 40 MHz | 114.2 | 139.7 | 128.0 | |
| eth | 125 MHz | 133.7 (7.0 %) | 136.0 (8.8 %) | 125.2 (0.2 %) | fragment buffer block RAM to its word register, 5.05 and 2.43 ns |
| rx | 125 MHz | 192.0 | 219.2 | 209.5 | |
| osc | 25 MHz | 158.2 | 153.6 | 136.6 | |
| sdr | 100 MHz | 108.2 (8.2 %) | 112.8 | 123.5 | the reader's header_held to buffer_end, 1.65 and 7.60 ns |

In run 29, on the same RTL before the acknowledgement compare was
shortened, seeds 1 and 3 missed eth at 110.5 and 119.5 MHz on that compare.

Top-level cases, every one compared with the reference model, with every
register read compared with it (runs/release.md, runs/testbench.md and
runs/cases_release_1_2.md for each case's record):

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
| spy_aperture_load | aperture writes at 100 kHz into rows that share the capture's bank every fourth row under the bank map; spy FIFO peak 14 against the bound of 118, no SPY_OVERFLOW | pass |
| playback_period, playback_spy_stop, spy_reset_sdr, playback_reset_sdr, spy_overflow, spy_reset_sys, playback_reset_sys, playback_reset_sys_frame | playback spacing, spy stop under playback, resets in capture and playback, overflow before SDRAM_READY | pass |
| counter_clear, second_host | R3-3; a second host answered to its own source | pass |
| guide_power_up, guide_run, guide_throttle, guide_host, guide_spy, guide_spy_clear, guide_clock_loss, guide_counters, guide_counter_clear, guide_link_enable, guide_resets | every sequence of doc/user_guide.rst as a new user would run it | pass |
| session_zero_twice, session_ack_zero, session_wrap | R5-1: datagram 0 lost after an eth reset and asked for twice, its acknowledgement lost at a low rate, the sequence started 16 below 2^32 with losses across the wrap; the session of every datagram compared | pass; the first and third fail under release 1.1's rule |
| session_join | R5-2: the bench's host started again between two runs and in mid-run, joining from SESSION, WINDOW_BASE and WINDOW_NEXT | pass; fails on release 1.1 |
| cores_rate, cores_reset_eth, cores_join, cores_spy | the product's receiver and register cores as the bench's host (DPI): losses, duplicates and lost acknowledgements, an eth reset, a join in mid-run, a spy readback and aperture writes, with the run file read back | pass, cores_join with a 60 us re-ask |
| readback_line_limited, readback_after_stall | R5-4: a STATUS read behind a four-block readback with 52-byte events at the line limit, and after a 2 ms host stall | pass, 281.8 and 265.1 us against 360 us; both fail on release 1.1 |
| full_events_800, full_events_960 | the FULL_EVENTS bound at ALMOST_FULL 800 and 960 with FULL_EVENTS 14 and acknowledgements withheld: Warning with room for the largest events, FULL_EVENTS_ACTIVE read back | pass; both fail on release 1.1 |
| quasi_static_twice | MAX_WORDS and a spy setting written twice in one request, with the hold check at every quasi-static crossing | pass, also on release 1.1 (known issue 6) |
| reset_sys_cut | a sys reset that cuts a fragment of 23 datagrams, and resends asked for during the reset recovered within 80 us | pass |
| spy_reset_sdr_wait, spy_turnover | R5-3, R5-5: sdr resets while four block reads wait, then STATUS; a running capture read across seven turnovers of a 1,024-word ring | pass, also on release 1.1 (known issue 5) |
| trigger_fifo_depth | 270 triggers while the builder waits on link 0: OCCUPANCY, TRIGGER_PEAK, TRIGGERS_LOST and the warning words during the wait | pass (256, 256, 13); fails on release 1.2 (257, 257, 12) |
| phase_step_two | 32 links within ±1 %, no jitter, measurement words 0x40rr00rr, a step of ±2 samples in 5 % of the frames; every sent event checked word for word in its fragment (`compare --intact`) | fails, 1,014 of 1,152 events intact (known issue 10) |
| long_run | 10,000 triggers at 100 kHz with rare errors of every kind, drifting clocks and phase steps (`tb-long`, not in `tb-cases`) | pass |

In the release run 88 of the 89 cases of `tb-cases` pass and phase_step_two
fails (known issue 10), and line coverage over them is 97.3 % (1,415 of
1,454 points) against the 90 % of a release. The long run matched 10,000
datagrams, 492 counters and 579 register reads. The smoke case passes on
the synthesized netlist and fails in compare with one LUT4 of it inverted
(`links[3].check.entry_data[10]`). The four-state smoke run under Icarus
passes. `make model` passes every model and fails every broken variant as
expected. The SDRAM mix bench passes at 76.8 % near and 70.2 % far, and
its lags miss at 4 and 20 rows (known issue 3). The host unit tests pass.
The loopback test wrote every fragment exactly once and in order in its
four runs and missed the 0.4 ms acknowledgement bound in each (known issue
7). A continuous-integration rehearsal on a clean clone of commit 7f6a553
with an empty HOME passed 26 of 26 checks in 19 min beside the release run.

## Known issues

1. Closure. Seeds 1, 3 and 4 of release 1.3 meet every clock, but seed 2
   misses sdr at 96.7 MHz (refresh_due to a pin command register, 8.22 of
   10.35 ns in routing) and seed 4 keeps only 0.2 % on eth, short of the
   aim of 5 % on every seed. No seed stalled in routing in runs 29 and 30.
   In release 1.2 seeds 2 and 3 stalled in their first routing pass, where
   router1 rerouted sys reset arcs into the LSR lines of distributed RAM
   tiles of the SDRAM unit's read-ahead FIFO (run 24). A flow step that
   moves such flip-flops out of RAM tiles before routing (`RAM_TILES=1`)
   is kept in the tree, off by default, since its present form has not been
   routed.

2. The Ethernet unit alone reaches eth 168.6 MHz on seed 1 and 160.4 MHz on
   seed 2 of commit 6e6950a against 166 MHz (seeds 3 and 4 not run). The
   registered agreement of sync_static took seed 2 from 156.7 MHz, and its
   worst path is now the 48-bit agreement compare of the session and
   sequence start, six LUT levels (runs/ethernet_ooc.md). This is the fourth
   attempt at that target. The event builder alone misses 166 MHz on eth
   (146.9 and 148.1 MHz, release 1.1), from a fragment buffer block RAM
   without output register.
3. The SDRAM mix bench meets the specification's 70 % when the readback
   trails the capture by 21 rows (76.8 % near, 70.2 % far in the release
   1.3 run) but not at lags where the two streams share a bank under the map
   on word address bits 10-9: 67.7 % at 4 rows and 68.4 % at 20 (9 rows
   passes at 70.1 %)
   (`make unit-sdram-mix-lags` fails, runs/sdram_efficiency.md, R6-1). Both
   rates hold 78.40 MB/s at every lag. The unit alone meets sdr on seeds 1
   and 2 (140.7 and 135.4 MHz), seed 2 with 1.8 % over the 133 MHz.
4. A register request queued behind a four-block readback during a
   line-limited run is answered within 281.8 us (readback_line_limited) and
   265.1 us after a 2 ms host stall (readback_after_stall), inside the
   360 us that doc/interface.rst states but not the 150 us that the review
   of the release 1.2 changes used, because requests run in order behind
   the 512-entry block reply buffer.
5. The read-ahead fault of release 1.1 (a spy write over the word held at
   sys) is shown only by the SDRAM unit bench. The top-level cases
   spy_turnover (seven turnovers of a 1,024-word ring read while it runs)
   and spy_reset_sdr_wait pass on release 1.1 as well as on this release.
   R5-5 cannot be shown in simulation, which has no skew on the clear net,
   and is shown by `make crossings-check` on the elaborated design.
6. The register bridge starts register accesses at least 7 sys cycles apart,
   so the write spacing of quasi-static settings never acts on requests from
   the network; quasi_static_twice passes on release 1.1 too, and the
   spacing is shown only by the control unit bench. After a trk or sdr reset
   alone a setting copy holds the register default for up to five
   destination cycles, and no case checks what that domain does with it.
7. Host software. `daq-receive` misses the 0.4 ms acknowledgement bound on
   the shared build machine: in 60 s at 100 kHz of average fragments 0.17 %
   of datagrams waited longer, the largest 4.2 ms, at a load average of 9.5
   to 10.6, and `make host-loopback` fails on the bound; the cause is the
   receiver waiting for a processor (runs/host_loopback.md). The replay
   sender reaches 55 to 59 kHz of largest events against the 68.5 kHz line
   limit. With the default re-ask time of 200 us and four resend requests
   per re-ask (the device's resend queue), a join with more than eight
   datagrams missing keeps the later ones unacknowledged past 0.4 ms
   (cores_join sets 60 us). After a join with the trigger stopped, the
   datagrams an earlier host left come back one per RESEND_TIMEOUT. The
   programs were not run against a device.
8. An eth reset after a loss of lock of the Ethernet PLL restarts the
   sequence at SEQUENCE_START without a new SESSION, since only resets by
   register are counted; a host then sees duplicates until it joins again
   (specification, Resend window).
9. The DPI mode of the testbench rebuilds the datagram log from the cores'
   fragments, so the device's split into datagrams is not checked there, it
   has no reordering other than through losses and resends, and the
   register core's playback load is not played back. The model assumes that
   a resend arrives within 25 us and that a join adds at most 64
   datagrams.
10. A two-sample phase step without jitter loses or doubles a bit, against
    "No bit is lost or doubled across a phase step". The receiver reads a run
    of equal bits by its length alone, and a step of two samples plus the
    drift of an offset within ±1 % makes a run of n bits as long as n + 1
    bits after the opposite step. The phase step sweep fails at 6,354 of its
    470,080 points and at 296 of the 18,128 points of the short sweep, and
    the short sweep in `make unit-receiver` passes only while exactly the
    points of tests/unit/link_receiver/short_misses.txt fail. The case
    phase_step_two, with the same steps at the top level, fails with 1,014
    of 1,152 events intact. Three mends were tried (runs/phase_steps.md).
    Settling an ambiguous run from the frame's stop bit and parity (commit
    c51f8d7) left 667 points failing and gave an image that nextpnr could
    not place (run 27). Decoders given the exact offset leave 6,153 points
    failing when they follow the frequency, and 2,251 and 165 when they also
    follow the start phase to any precision, without and with settling from
    the frame. At 1,521 required points the samples are the same as those of
    another line that the requirement covers as well (an early step in a run
    one bit longer, then an idle bit), so no receiver can meet the
    requirement for every two-sample step.
11. The logic estimates are exceeded: receiver 1,181 logic cells (600), checker 602
    (450), builder 7,152 LUT4 (3,500), Ethernet 5,667 (4,500), SDRAM 4,214
    (2,300), counters 5,813 (2,500). Estimates are neither padded nor cut.
12. Resets: the first sdr cycle after a reset is shown only with an aperture
    read waiting through it; eight in-flight reset scenarios of `make -f
    model/reference/reference.mk reference-cases` are predicted only from the
    resets that a simulation saw.
13. Register compare limits: the throttle state bits, ALMOST_FULL,
    SDRAM_READY, WINDOW_BASE and WINDOW_NEXT are not predicted by the model,
    and some counters are checked within the specification's bounds. The
    model refuses a builder setting written in the cycle of a pop,
    REJOIN_MARGIN written while the builder is blocked, and MAX_WORDS or
    LOCK_LIMIT written when they meet an error already decided.
14. Hold: nextpnr 0.11.1 checks hold only between registers of one clock,
    with global clock skew taken as zero. doc/timing_signoff.rst gives the
    hold arithmetic for the paths it leaves out. The falling command sample
    keeps 0.78 ns of hold margin on the assumed 3.0 ns launch delay of the
    central trigger; the rising sample fails on it (command_phase_rising).
15. The SDRAM data enables come from the tristate registers of the I/O cells;
    nextpnr packs them and ecppack builds the bitstream, but the combination
    has not been tried on a board.
16. The spy FIFO under the largest fragments with aperture load is bounded by
    arithmetic only (spy_aperture_load peaks at 14 entries against 118).
17. The DP16KD simulation model in sim/primitives is the project's own,
    because the installed cell library declares DP16KD only as a black box.
18. The Murphi models leave out resets, clock crossings, the word fetch, the
    rollback of a datagram cut by a sys reset and block read replies, so the
    aged choice is covered by the Ethernet unit bench only (runs/model.md).
19. The floorplan with the receivers and checkers in regions beside their
    banks cannot be placed by nextpnr 0.11.1 at this fill; the flow holds
    only the Ethernet and SDRAM block RAMs beside their pins.
20. The netlist fault's default net must be driven by a LUT4, so
    `gate-fault` stops, not passes, when resynthesis moves it. The netlist
    smoke case is not in CI, since its model takes about 27 min to build.
