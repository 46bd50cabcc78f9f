# Continuous integration

The last continuous-integration run on record took 68.7 min on a clean
checkout, and most of it was the CI place and route (`ci-pnr`, 2,156 s in
the last per-check log of the build cache). The requirements ask CI to
synthesize the design and pack it for the device, and leave full place and
route to the release. `ci-pnr` is replaced by `ci-pack`, which runs nextpnr's
packing with the frozen LPF and checks the utilization that it reports. CI
also gained the elaboration of the testbench on the synthesized netlist and
the four-state smoke case under Icarus, which only `make release` ran before.

## Netlist testbench

The netlist smoke run no longer built. With `TB_NO_PROBES` the testbench
reads the release and clock-edge records of the sys, eth, rx and sdr resets
in three functions that stood outside the probe guard, while the records
themselves are declared only in the probe build. Verilator stopped on eleven
names:

    %Error: tb/tb_top.sv:864:30: Can't find definition of variable: 'system_release'
    %Error: tb/tb_top.sv:973:32: Can't find definition of variable: 'receive_edge'
    %Error: tb/tb_top.sv:975:39: Can't find definition of variable: 'ethernet_edge'
    %Error: Exiting due to 11 error(s)

The three functions are used only by the probe build's reset checks, so the
guard now covers them (commit a1bfb0c). `make -f tests/gate.mk gate-smoke` then
built the netlist model and passed, with the netlist synthesized from the
sources of that commit:

    - Verilator: Walltime 1638.452 s (elab=20.274, cvt=264.144, bld=1329.519); cpu 321.155 s on 2 threads
    tb: 8 data datagrams delivered, 0 errors, 626.519 us simulated
    compare: 492 counters match
    compare: 8 datagrams, 8 fragments match
    case smoke: passed

The model was built with two jobs instead of the target's four, beside other
builds, so the 27 min are an upper figure.

No CI check had built the netlist testbench, which is how the break went
unseen. `gate-elaborate` (tests/gate.mk) writes the netlist as Verilog and
runs Verilator's lint-only pass over the testbench on it, with the sources
and flags of the release's gate model but without the C++ build. With the
testbench as it was before commit a1bfb0c it fails in 31 s on the same eleven
names.

## Packing

`make ci-pack` runs `nextpnr-ecp5 --pack-only` with the LPF and the JSON
report, and tools/check_utilization.py reads the utilization section of the
log after packing. The check fails when the section is missing or empty, a
line of it does not parse, the log and the report disagree, or any resource
is over the device. The CI run printed:

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 76,290 | 83,640 | 91.2 % |
| TRELLIS_FF | 40,633 | 83,640 | 48.6 % |
| TRELLIS_RAMW | 238 | 10,455 | 2.3 % |
| DP16KD | 128 | 208 | 61.5 % |
| TRELLIS_IO | 110 | 365 | 30.1 % |
| EHXPLLL | 4 | 4 | 100 % |
| IOLOGIC, SIOLOGIC | 75, 25 | 224, 141 | 33.5 %, 17.7 % |

The logic cell and block RAM figures equal those of the placed release
netlist (runs/release.md). Packing does not legalize slices, so a figure
under 100 % does not prove that the design places.

The target was seen to fail on these inputs, all but the first with the
design's netlist (commit 1e6c993):

| Input | Result |
|---|---|
| a netlist of 210 DP16KD with three pins | nextpnr packs it without error, the check fails with `over the device: DP16KD 210 of 208` |
| the LPF without the LOCATE line of `sdram_dq[5]` | `ERROR: IO 'sdram_dq[5]' is unconstrained in LPF` |
| `--lpf` removed from the command | `ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO` |
| `--45k` | `ERROR: IO pin 'sdram_ba[1]$tr_io' constrained to pin 'AA26', which does not exist for package 'CABGA554'.` |
| `--package CABGA381` | `ERROR: IO pin 'sdram.pins.data_cells[31].pad_buffer' constrained to pin 'H25', which does not exist for package 'CABGA381'.` |
| `--speed 6` | passes, since packing does no timing |
| `link_in[3]` as LVCMOS25 instead of LVDS | passes `ci-pack` and `ports-check` |

The last two are holes. A speed grade row drawn by the device-option operator
would not be caught in CI, as it was not by `ci-pnr` with timing allowed to
fail. An I/O standard row is caught by `pins-check`, which compares the LPF
with its rules, and constraint rows name it first.

The planted-fault table names `ci-pack` where it named `ci-pnr` (row F05's
target list), and the clean copy of the planted check packs as well.

## Run

`bash .ci/run` was run once on a clean clone of commit 8c10727, with an empty
HOME and a new build folder, from 05:35 to 06:01 UTC. The machine carried
other builds, with a load average between 9 and 27 on its 15 cores during
the run.

    23 passed, 0 failed

| Part | Before | Commit 8c10727 |
|---|---|---|
| whole run | 68.7 min | 25.9 min (1,552 s) |
| place and route, or packing | `ci-pnr` 2,156 s | `ci-pack` 15 s |
| checks | 18 | 23 |

The checks of tools/run_checks.sh, in seconds:

| Chain | Check | Time |
|---|---|---|
| foreground | lint, lint-slang, docs-check, pins-check | 43, 57, 5, 1 |
| foreground | primitives, reference-test, tb-selftest | 70, 0, 136 |
| foreground | unit-receiver, unit-checker, unit-trigger, unit-builder | 76, 147, 226, 261 |
| foreground | unit-ethernet, unit-control, unit-counters, unit-sdram | 67, 57, 135, 65 |
| top-level cases | tb-smoke (model build about 509, case 164), tb-short | 673, 637 |
| synthesis | synth, ports-check, ci-pack, gate-elaborate | 1,208, 4, 15, 308 |
| planted faults | 5 of 5 caught, clean copy passes | 679 |
| four-state | tb-icarus, 8 datagrams, transmit control unknown at 1 edge | 1,062 |

The foreground took 1,346 s, the top-level cases 1,310 s and the synthesis
chain 1,535 s, which set the wall time. Synthesis alone took 1,208 s here
against 498 s for the same sources at a load of 7 to 9 earlier the same
morning, so the shared machine, more than the checks, put the run over
20 min. The foreground, the case chain and the synthesis chain all took 22 to
26 min, so shortening one of them alone gains little.

## Run on commit 7805083

`bash .ci/run` was run on a clean clone of commit 7805083, whose RTL is that
of release 1.1 (commit 53e8622), with an empty HOME and a new build folder,
from 14:16 UTC on an otherwise idle machine (15 cores, load 0 before the
start). The tools were those of the release; no package had to be installed.

    23 passed, 0 failed
    real 12m18s

| Chain | Check | Time (s) |
|---|---|---|
| foreground | lint, lint-slang, docs-check, pins-check | 11, 13, 1, 0 |
| foreground | primitives, reference-test, tb-selftest | 14, 0, 25 |
| foreground | unit-receiver, unit-checker, unit-trigger, unit-builder | 17, 37, 67, 131 |
| foreground | unit-ethernet, unit-control, unit-counters, unit-sdram | 56, 68, 115, 58 |
| top-level cases | tb-smoke (with the model build), tb-short | 130, 165 |
| synthesis | synth, ports-check, ci-pack, gate-elaborate | 442, 3, 14, 267 |
| planted faults | 8 of 8 caught, clean copies pass | 455 |
| four-state | tb-icarus | 336 |

The synthesis chain (726 s) set the wall time of 738 s, which meets the
20-minute aim. `ci-pack` reported 76,499 of 83,640 logic cells (91.5 %) and
128 of 208 block RAMs. The planted chain caught F04 by pins-check, F05 by
synth, F01 to F03 by tb-smoke and the three throttle rows F06 to F08 by
unit-control:

    8 of 8 planted faults caught, clean copy passes, 455 s

An earlier rehearsal on a clean clone of commit 3b3f5f0 (same RTL) with an
empty HOME, on the machine that was running the release 1.1 place and
route beside it, gave `23 passed, 0 failed` in 826 s.

## Not in CI and not checked

- The netlist smoke case stays in `make release`. Its model took 27 min to
  build here, after the 20 min of synthesis, against the 30 min within which
  it was to join CI.
- The run of commit 8c10727 above was over the 20-minute aim on a loaded
  machine; the runs of commits 3b3f5f0 and 7805083 meet it. A loaded machine
  can still take a run over 20 min, as the 25.9 min of commit 8c10727 shows.
- `ci-pack` checks resource counts after packing, not placement, timing or
  the bitstream.

## Rehearsal on commit 6fe9ed5

`bash .ci/run` on a clean clone of commit 6fe9ed5 with an empty HOME, from
23:24 to 00:02 UTC, passed with `26 passed, 0 failed` in 38 min. The machine
carried the last two hours of the release run and, from 23:48, four seeds of
place and route, so every check ran slower than on an idle machine
(synthesis 1,493 s against 442 s on commit 7805083). The three new checks
are `host-registers-check` (1 s), `host-test` (57 s) and
`host-loopback-short` (30 s); the SDRAM unit bench now includes the check of
the capture counts' resets. The planted-fault chain caught every row in
1,007 s. The commit is one before the synthesis script's change to
`-nowidelut`, so its `ci-pack` figures are those of the netlist with
wide-function muxes.

## Rehearsal on commit 5fb5116

`bash .ci/run` on a clean clone of commit 5fb5116 (the release 1.2 commit
of `make release`, below in runs/release.md) with an empty HOME, from 04:19
UTC, passed with `26 passed, 0 failed` in 29.5 min. From 04:36 the machine
also carried the release run's four seeds, cases, coverage, long run and
netlist builds, at a load average of 16 to 23.

| Chain | Check | Time (s) |
|---|---|---|
| foreground | lint, lint-slang, docs-check, pins-check, primitives, reference-test, tb-selftest | 24, 22, 2, 0, 22, 0, 46 |
| foreground | host-registers-check, host-test, host-loopback-short | 1, 37, 33 |
| foreground | unit-receiver, unit-checker, unit-trigger, unit-builder | 51, 74, 128, 264 |
| foreground | unit-ethernet, unit-control, unit-counters, unit-sdram | 141, 259, 300, 168 |
| top-level cases | tb-smoke, tb-short | 361, 227 |
| synthesis | synth, ports-check, ci-pack, gate-elaborate | 1,056, 5, 33, 651 |
| planted faults | 8 of 8 caught, clean copy passes | 953 |
| four-state | tb-icarus | 711 |

The synthesis chain (1,745 s) set the wall time. `ci-pack` reported 73,766
of 83,640 logic cells (88.2 %), 40,087 flip-flops and 128 block RAMs. The
control unit bench now includes the sync_static proof (`sby`, which
`.ci/run` requires with the other tools). The 20-minute aim was met on an
idle machine on commit 7805083 (12.3 min) and is not shown for this commit.

## Processor time of each check, and the chains rearranged

Continuous integration at the landing of commit 4cf4344 passed in 1,487 s,
over the 20-minute aim. To see where the time goes on a machine that is
rarely idle, tools/run_checks.sh now prints each check's processor time
(user and system time of its processes) beside its wall time. A rehearsal on
a clean clone of commit c8b73e2 (the RTL of 4cf4344) ran from 09:25 UTC at
`nice -n 10` beside a release run and three other runs, at a load average of
20 to 34, so its wall times say little and its processor times are somewhat
raised by the shared cores.

| Chain | Check | Wall (s) | Processor (s) |
|---|---|---|---|
| foreground | lint, lint-slang, primitives, tb-selftest | 908, 365, 188, 490 | 32, 28, 43, 73 |
| foreground | host-test, host-loopback-short | 285, 214 | 32, 14 |
| foreground | unit-receiver, unit-checker, unit-trigger, unit-builder | 343, 289, 393, 318 | 49, 76, 138, 224 |
| foreground | unit-ethernet, unit-control, unit-counters, unit-sdram | 174, 361, 376, 151 | 210, 193, 223, 167 |
| top-level cases | tb-smoke, tb-short | 3,617, 239 | 614, 222 |
| synthesis | synth, ports-check, ci-pack, gate-elaborate | 4,482, 7, 41, 617 | 1,158, 4, 24, 538 |
| planted faults | 8 of 8 caught, clean copies pass | 1,267 | 7,120 |
| four-state | tb-icarus | 3,683, failed | 541 |

tb-icarus failed on its 3,600 s wall-clock limit, which the niced run on the
loaded machine reached; it passes in about 340 s on an idle machine. The
foreground held about 1,500 s of processor time in one chain and the
synthesis chain about 1,700 s, while the planted chain used 7,120 s, of which
a second synthesis of the clean copy took about as much as the synthesis
chain's own.

The checks were rearranged from commit 84275cd on:

- The unit testbenches run in three chains of about six minutes of processor
  time each (builder, receiver and checker; counters and trigger; Ethernet
  and SDRAM), and the control bench stays in the foreground.
- The planted chain takes its clean netlist from the main tree's synthesis.
  The synth target holds a lock, so the chain waits for the synthesis
  chain's run and finds the netlist up to date instead of running a second
  synthesis.
- The planted chain gets six cores instead of ten.
- `gate-elaborate` leaves continuous integration. The release's netlist
  smoke case elaborates and runs the same testbench on the netlist.

A first rehearsal of the rearranged checks on commit c9250fc failed only in
the planted chain: the clean copy waited for the main tree's synthesis
(1,581 s at a load of about 20) and ran out of its 1,500 s row limit. The
wait now has a limit of its own (3,600 s). `bash .ci/run` on a clean clone
of commit de83d40 (the same CI scripts, with RTL changes that are not on
the main line) with an empty HOME then passed with `25 passed, 0 failed` in
32.8 min, beside four place-and-route seeds and a testbench run.

| Chain | Check | Wall (s) | Processor (s) |
|---|---|---|---|
| foreground | lint, lint-slang, primitives, tb-selftest, host-test, unit-control | 44, 43, 36, 80, 40, 338 | 31, 25, 41, 67, 30, 250 |
| top-level cases | tb-smoke, tb-short | 550, 253 | 600, 248 |
| synthesis | synth, ports-check, ci-pack | 1,261, 6, 22 | 1,266, 5, 22 |
| planted faults | 8 of 8 caught, clean copies pass | 1,941 | 5,179 |
| four-state | tb-icarus | 995 | 854 |
| unit chains | unit-builder, unit-receiver, unit-checker | 403, 47, 92 | 296, 54, 77 |
| unit chains | unit-counters, unit-trigger | 401, 174 | 258, 141 |
| unit chains | unit-ethernet, unit-sdram | 235, 255 | 247, 248 |

The planted chain now sets the wall time: its clean copy waits for the
synthesis chain, and the three control bench rows start only after it. The
20-minute aim was not measured on an idle machine with these checks.

## Rehearsal with the crossing check

`bash .ci/run` on a clean clone of commit b58100c with an empty HOME, which
adds `crossings-check` to the foreground and the depth bench to
`unit-trigger`, ran from 06:29 to 06:47 UTC beside a run of every top-level
case (eight at a time) and one place-and-route seed: 26 passed, 0 failed, in
about 18 min. The longest rows were the planted chain (1,043 s), synth
(629 s), tb-icarus (511 s), tb-smoke (230 s) and tb-short (223 s);
crossings-check took 45 s.
