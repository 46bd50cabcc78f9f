# haifa-daq readout concentrator

The production image of a 32-link drift-tube readout concentrator on a Lattice
LFE5U-85F-7 in the CABGA554 package, written in SystemVerilog. Each front-end
board sends its hits over one LVDS pair at 80 Mb/s. The concentrator samples
every link five times per bit, tracks its phase, votes and repairs the bits,
checks the words and events against the machine's triggers, merges the 32
links into one fragment per trigger and sends the fragments as UDP datagrams
over gigabit Ethernet with a resend window. Register access uses the same UDP
port, and a four-state throttle reports to the central trigger.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, algorithms, rates and budgets, resets, clock loss |
| doc/interface.rst | ports, UDP protocol, register map, colliding requests, RGMII timing budget |
| doc/pins_and_banks.rst, doc/pin_table.rst | the frozen board map and the SDRAM pin arithmetic |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| runs/ | run records: model checking, out-of-context timing per unit, full place and route |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | the design: common cores, link receiver and checker, trigger decoder, builder, Ethernet, control, counters, top level |
| constraints/ | the frozen LPF and the pin rules it is generated from (tools/make_pins.py) |
| sim/primitives/ | behavioural models of the ECP5 primitives, for simulation only |
| model/reference/ | the bit-exact C++ reference model, stimulus generator and compare tool |
| model/*.m | Murphi models of the resend window |
| tb/ | the top-level testbench: pin drivers, RGMII PHY and host model |
| tests/unit/ | unit testbenches with their planted-fault lists |
| tests/cases/ | scenarios written for the project |
| flow/, tools/ | synthesis and place-and-route scripts, checks, picture generator |

## Test command

    make test

This is what continuous integration runs through `.ci/run`. It lints the RTL
with Verilator and slang, parses the documents, checks the pin map against its
rules, runs the primitive models, the reference model's unit tests, the
testbench self-test, every unit testbench and the top-level `smoke` and
`short` cases against the reference model, and at the same time synthesizes
the whole design, checks every port against the frozen LPF, places and routes
it with `--timing-allow-fail` and packs the bitstream. It ends with one line
`N passed, N failed`.

Other targets:

| Target | Purpose |
|---|---|
| `make model` | Murphi model checking of the resend window; needs the rumur package (`apt-get install rumur`) |
| `make -f tests/tb.mk tb-case CASE=name` | one top-level case from tests/cases |
| `make -f tests/tb.mk tb-cases` | every top-level case |
| `make -f tests/tb.mk tb-icarus` | the smoke case in four-state simulation under Icarus |
| `make pnr SEED=n`, `make pack`, `make picture` | full-size place and route on one seed, failing on any missed clock |
| `make ooc UNIT=name FREQ=mhz` | one unit out of context |
| `make pins`, `make pins-check` | regenerate or check the LPF from its rules |
| `make planted` | plant every fault of tests/faults/faults.tsv in its own copy and fail unless its check catches it; part of `make test`, on `PLANTED_CORES` cores (10) |

## Status

Place-and-route figures come from run 5 in runs/place_and_route.md (commit
0e60838), unit figures from the run records named in the table, and test
results from `make test` and the top-level cases on the commit that carries
this README.

Built and tested:

| Part | State |
|---|---|
| board map | frozen LPF, every port on its ball with its I/O standard; `make ports-check` compares it with the synthesized ports |
| clocks | four PLLs, two edge clocks with dividers, per-domain reset release after lock |
| link receivers | 32 at full size; alone 119 to 126 MHz on trk and 151 to 173 MHz on sclk (targets 66.7 and 133; runs/link_receiver_ooc.md) |
| link checkers | 32 with 1024 x 36 input FIFOs; alone trk 82.3 MHz, sys 131.8 MHz (runs/link_checker_ooc.md) |
| trigger decoder and FIFO | 256 entries, broadcast commands, event and bunch counters |
| event builder | read sides, merge arbiter, 8K-word fragment buffer with datagram handoff; alone sys 91.8 MHz (runs/event_builder_ooc.md) |
| Ethernet | RGMII MAC, ARP, UDP, 64 KB resend window, register bridge; alone eth 136.2 MHz against 166 (runs/ethernet_ooc.md) |
| control | register file, four-state throttle, resync and clock-loss control, machine clock watchdog, domain reset requests |
| counters | per-link error counters with one scanner per side, global counters, occupancy and peaks |
| resend window models | message and sender pipeline models in Murphi, `make model` (about 6 min, needs the rumur package), runs/model.md |
| reference model and testbench | every delivered datagram and every counter compared with the model |

Full device, run 5, seed 1:

| Clock | Target | Achieved |
|---|---|---|
| sclk_l, sclk_r | 100 MHz | 171.5, 183.2 MHz |
| trk_l, trk_r | 50 MHz | 74.9, 75.1 MHz |
| sys | 60 MHz | 77.0 MHz |
| mach | 40 MHz | 112.2 MHz |
| eth | 125 MHz | 130.1 MHz |
| rx | 125 MHz | 214.1 MHz |
| osc | 25 MHz | 229.9 MHz |

It uses 66,402 logic cells (79 %), 35,981 flip-flops, 123 of 208 block RAMs,
all four PLLs, two edge clock synchronizers and two dividers. Synthesis took
6.5 min and placement and routing 18 min.

Top-level cases run against the reference model:

| Case | Covers | Result |
|---|---|---|
| smoke | all links, clean | passes, in CI |
| short | errors of every kind, drifting clocks, phase steps, host losses, bad frames | passes, in CI |
| dr1_rejoin, dr1_rejoin_order | DR-1 | pass |
| dr2_cuts, dr2_fifo_full | DR-2 | pass |
| dr5_large | DR-5 | passes |
| dr6_rate, dr6_drop | DR-6 | pass |
| dr10_host_bound | DR-10, host at its acknowledgement bound, throttle stays in Ready | passes |
| slow_link | slow link case of the second review | passes |
| event_number | corrupted event number case of the second review | passes |

The cases outside CI are run with `make -f tests/tb.mk tb-case CASE=name`.
runs/testbench.md gives the commit, length and result of each run. The
four-state smoke run (`make -f tests/tb.mk tb-icarus`) passes with no unknown
control output after reset.

## Known issues

1. The SDRAM controller, spy and playback are not built. The SDRAM outputs
   are held inactive (clock low, CKE low, commands idle, data released), and
   DR-8 and DR-9 have no test yet.
2. Timing is met on seed 1 only, with 4 % of margin on eth (run 5). The
   other three seeds of a release were not run. Out of context the Ethernet unit reaches 136.2 MHz
   against the 166 MHz that a third of margin asks for. The limit is the
   block RAM read of the resend ring and descriptor table, which synthesis
   maps without the RAM's output register (4.85 ns from the clock).
   Instantiated RAMs with output registers reached 176 MHz in a trial, but
   they need a DP16KD simulation model whose pin mapping is verified, which
   the project does not have yet.
3. Hold timing is not established. nextpnr printed no hold violation, and
   whether its ECP5 timing model checks hold on every path was not verified.
4. The logic estimates are exceeded: a link receiver takes 793 logic cells
   (estimate 600), a checker 553 (450), the builder 5,989 (3,500) and the
   counters 11,672 (2,500). The whole design takes 66,402 logic cells (79 %
   of the device, run 5) against the 47,600 estimated. Estimates are neither
   padded nor cut.
5. A phase step of two samples loses no bit only when the front-end and local
   clocks have the same frequency. With a frequency offset a two-sample step
   can cost one frame (specification, Phase tracking and voting), so the
   requirement that no bit is lost across a phase step is met for one-sample
   steps and for two-sample steps at zero offset only.
6. The WAIT_CREDIT default of 600 sys cycles (10 us per trigger) lets one
   slow link take the whole trigger period, so a slow link within its credit
   can still hold the builder near 70 kHz at average event sizes; about 340
   cycles would keep 100 kHz. The default is unchanged until the builder and
   model are rerun with it.
7. Register replies go to HOST_MAC, HOST_IP and HOST_PORT, not to the source
   of the request, so a host must write those registers before it can read a
   reply.
8. The Ethernet unit does not report replies in flight, so a reset of sys,
   eth or rx written by register starts at once and the reply to that write
   is lost.
9. The Ethernet unit clears its status counts on an eth reset and part of
   them on a sys reset; the counters ignore changes for 63 cycles after
   either reset, so counts in flight are lost.
10. Error words inside an event that a read side drops (stale, or while the
    link is blocked) are counted but reach no fragment.
11. A resync cut writes no error word and has no error code.
12. A fragment word missing after a sys reset spoils the frame's check
    sequence, but the stale word stays in the resend ring, and a later resend
    of that datagram would carry it with a good check sequence.
13. Per-domain resets in mid-traffic, with an access in the first cycle after
    each reset, are tested in the unit benches only. The top-level testbench
    has no reset case, no machine clock stop case (DR-3 and the clock-loss
    case of the second review) and no throttle burst case (DR-4), and the
    reference model does not model resets, flushes or refused headers.
14. The release checks are not done: four seeds, line coverage, the
    gate-level smoke test, the four-state run in CI, the list of clock
    crossings with their routed bounds, and the planted-fault check of CI.
15. A continuous-integration run took 23 minutes on a clean clone of commit
    922d95f (19 passed, 0 failed), over the 20-minute aim, because full
    synthesis (5 min) and place and route (16 min) are part of it. Its place
    and route gave the same frequencies as run 5.
