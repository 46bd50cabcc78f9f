# Reset crossings, FIFO depths and synchronizer sources

## Cause

Simulation has no skew on a clear net, so no testbench can show a register
that reads logic cleared asynchronously by a reset from another domain
while it is not cleared itself, and the routed crossing check bounds only
paths between clocks. tools/check_sync_sources.py looked at named registers
of the SDRAM unit and only at resets wired straight to them. Nothing checked
that a two-flop synchronizer takes a register of its source clock.

## Check

`make crossings-check` elaborates and flattens the whole design with Yosys
and runs tools/check_crossings.py with both rules of doc/clock_crossings.rst
(Reset crossings, Synchronizer sources), after the 15 cases of
tests/unit/crossings. It runs in the foreground of CI after lint-slang.

## Seen to fail

On the RTL of release 1.2 (commit 083234a, unchanged up to this record) the
check fails with 8,977 reset crossings and 4 synchronizer sources, with an
empty allow list:

    reset crossing check: 8977 violations, 0 allowed, 6311 registers with a reset from another clock or an input
    synchronizer source check: 4 violations, 0 allowed, 1384 synchronizer inputs
    synchronizer source: sdram.status_sync.meta[1] (sys) takes sdram.spy_busy through logic ($logic_or) of sdram.writer.entry_valid (sdr), sdram.spy_request (sdr), sdram.writer.filling (sdr)

| Reset that the reader misses | Findings | Examples |
|---|---|---|
| trk reset or checker clear on an input FIFO read side | 1,344 | link_read_side mid_event, copying and copy_done, event_builder group_valid, group_word, group_abort and group_block, the counters' occupancy and peaks, the throttle |
| sys reset on an input FIFO write side, through the read side's reset stages | 2,432 | link_checker registers that read write_count and write_ready |
| sample reset on the receiver restart, through the sample FIFO's read side | 2,688 | phase_tracker and deframer registers without reset, link_checker and side_scanner registers |
| sys domain reset on sys registers that it clears later or not at all | 1,941 | input FIFO read sides behind their reset stages, the register file and the counters on their power-on reset, SDRAM_ADDRESS |
| eth, sdr, mach, rx and gearing resets | 572 | trigger FIFO read side at a mach reset, read-ahead FIFO read side at an sdr reset, the capture count sources (spy_written, spy_fragments, playback fragments, overwrites) fed by logic that the sdr reset clears |

The other three synchronizer sources are registers of their own clock: the
pointer synchronizers of the SDRAM playback store, an async_fifo with sdr on
both sides, and receive_open_sync on eth.

Two trial changes on a copy of the RTL, not committed, show each rule
following an edit. With the spy writer's busy registered on sdr, the status
synchronizer left the list. An input FIFO whose read side was cleared
synchronously from a sync_bits on the OR of its resets lost the findings of
its readers, and the check reported instead the OR at the new synchronizer
(32 synchronizer sources) and the read side, which no longer took the sys
reset at its asynchronous input.

From an empty build folder the make target took 41 s of wall time and 51 s
of processor time on the build machine, its own cases included. The
elaboration of the design takes about 20 s of it, and the check itself about
1.1 GB of memory.

## Not checked

The check follows assertions only. It does not show that the OR at the
input of a reset synchronizer cannot glitch, nor that a register without
reset that keeps a value across its own domain's reset is written only
while that reset is low. Releases are left to the reset synchronizers and
the port handshakes.

## The mends

Runs on the RTL of this change against the release 1.2 RTL (commit 083234a,
unchanged up to commit 8cffd1e), with the tools named below.

## FIFO depth

async_fifo and input_fifo are first-word-fall-through FIFOs. The write side
declared them full when their memory of 2^ADDR_BITS entries was full, while
the read side's output register held one entry more, so the trigger FIFO held
257 triggers and each input FIFO 1,025 words. The pointer that returns to the
write side now counts the words that have left the output register, so a word
waiting there still takes an entry and every FIFO holds exactly 2^ADDR_BITS
entries. The read count is the distance from that pointer to the write
pointer, as before.

A scratch bench outside the repository wrote into each FIFO with its read
side stalled and counted the words accepted:

| FIFO | Release 1.2 | After |
|---|---|---|
| async_fifo, ADDR_BITS 8 (trigger FIFO) | 257 | 256 |
| input_fifo, ADDR_BITS 10 | 1,025 | 1,024 |

The link checker unit bench's full-FIFO case expected 13 words of the cut
event to fit, counting the word in the output register as free. It now
expects 12 (1,008 entries used, reserve reached at 1,020), and its read count
with the reader stalled is 1,022. The reference model already took the input
FIFO as 1,024 entries with the waiting word included (model/reference,
common.hpp and the occupancy check of reference.cpp), so model/reference/
checker.cpp needs no change.

## Reset crossings

Each dual-clock FIFO ORed the resets of its two sides into a reset_sync per
side, so a reset of one domain cleared the other side's read_valid, pointers
and published event end at a time unrelated to that side's clock. Registers
of the receiving domain outside that reset (the builder's read sides, the
throttle, occupancy and peaks, SDRAM_ADDRESS) could take a mixture of old and
cleared state on the next edge. The SDRAM unit's capture counts were cleared
on the clock, but the logic that feeds them (the spy writer's pointer, the
controller's grant) was cleared by the asynchronous sdr reset.

Each FIFO side now has a reset_handshake (rtl/common/reset_handshake.sv). A
side's own reset closes the side at once and raises its request. The other
side sees the request through two flip-flops of its own clock, closes its
port and acknowledges. Each side's registers are cleared on its own clock
while it is closed, through the flip-flops' synchronous clear. A side's
published registers (Gray pointer, offered end and its toggle, acknowledge
toggle) keep their values through its own reset and are cleared only while
the other side is seen holding, so no side acts on a pointer that jumps. The
fragment buffer's eth side acknowledge is the cut that the datagram selection
and the sender see. The SDRAM unit takes the sdr reset through two flip-flops
of sdr and clears every sdr register from that copy. The playback store,
whose two sides are both on sdr, is a single-clock FIFO, and the eth reset
reaches it through two flip-flops of sdr.

## Synchronizer sources

The SDRAM status synchronizer took spy_writer's busy, an OR of three sdr
flip-flops that can pass through low when the writer flushes a block. It now
takes a register set on the edge on which the writer takes a word from the
spy FIFO, so sys sees it no later than the FIFO count that drops with that
word. The released flags of the FIFOs crossed as an inverted reset, the
receive FIFO's ready flag was synchronized again on its own clock, and the
sender's cut came from a reset_sync output sampled on eth. None of these is
left.

## Structural checks

tools/check_crossings.py (the reset crossing and synchronizer source checks)
was run on the flattened elaboration of both trees with the same clocks and
domain resets:

| Check | Release 1.2 | After |
|---|---|---|
| synchronizer sources | 4 violations | 0 |
| reset crossings | 8,977 | 737 |
| of which a reset of another domain reaches a FIFO side or a receiver restart | 6,904 | 0 |

The 737 left are all of one kind: a register that keeps its value through a
domain reset reads registers that the same domain reset clears at once, for
example the register values and SDRAM_ADDRESS on sys, the side scanners on
trk and the trigger pre-counters on mach. The domain resets assert through
reset_sync without regard to their clock (clocks and resets), and this change
leaves them as they are.

## Tests

`make lint`, `make lint-slang` and `make docs-check` pass, and so does
`make -f tests/tb.mk tb-icarus`, the smoke case in four-state simulation,
with no unknown control output. Unit benches, on the final RTL of this
change:

| Bench | Result | Figures that moved |
|---|---|---|
| unit-checker | pass, under Verilator and Icarus | the write port opens 9 or 10 trk cycles after a trk reset and the read port 9 or 10 sys cycles after a sys reset (the specification gave 8 and 8); full FIFO read count 1,022 (1,023) |
| unit-ethernet | 23 passed, 0 failed | request at the end of a sys reset: served from 7 eth cycles before the end on, as before, with at most 7 entries held (6); register read behind four block reads answered after 302.0 us, as before |
| unit-sdram | 23 passed, 0 failed, and the asynchronous-reset check of the snapshot sources passes | |
| unit-builder, unit-counters, unit-control, unit-trigger, unit-receiver | pass | |

The depth check of the trigger decoder bench
(tests/unit/trigger_decoder/trigger_fifo_depth_tb.sv, built with
rtl/common/reset_handshake.sv added to its file list) passes on this tree:
256 entries accepted, read_count 256, every entry read back in order.

Top-level cases (`make -f tests/tb.mk tb-case` and `tb-cases`, three side by
side on a machine shared with other runs). The first runs of the reset cases
failed in the bench, not in the design:

    tb: error at 2416.040 us: link 16 restarts on word 11111000, but the samples from 895069 are 00111111
    problem: the receiver of link 0 restarts -32 samples from the release of the reset trk_l at crossing 32416, not -24
    tb: error at 996.440 us: no restart of the receiver of link 0 seen after the sclk_l reset
    tb: error at 492.730 us: the sdr reset at 490.140 us met too little in flight

The bench queued the sample words written after a receiver restart began, on
the assumption that the sample FIFO emptied at that moment. With the
handshake the write side closes a few cycles after a trk reset and the read
side a few cycles after a sclk reset, so the bench now empties its queue while
the write side is closed and skips the words read in reset before any new
word is queued. For the same reason a sclk reset reaches the receivers a few
trk cycles after it rises, and reset_sclk_l_inflight showed a frame handed to
the checker in that time:

    mismatch at datagram 6 word 22 (log line 7, fragment 6)
      expected a4500007 (error link 4 code 5 detail 0 event 7)
      observed 4ad051ab (measurement)

The bench now reports each receiver's cut as the frames it had handed on
when it restarted. In reset_sdr_inflight the fetch for the new aperture
address waits until the read-ahead has dropped half of its old words, which
it now does one sys cycle later because the word in the output register
counts, and the reset came one osc cycle earlier than on the release RTL, so
the second and third resets met no burst. The bench now reads SDRAM_ADDRESS
back before the reset write when the reset must meet a burst, and counts a
burst in flight from the aperture port's own count, which a second burst of
a pair had escaped (a probe of the aperture port in a scratch copy of the
tree, 10 ns before the third reset):

    dbg ap 490410.0 rst=0 fetching=1 cv=0 take=0 areq=0 aw=0 room=0 res=27 used=11 bif=2

After the bench changes, the cases that they touch (every sclk, trk and sdr
reset case, guide_resets, short and smoke, 18 cases) passed, and on the
final RTL of this change the 35 cases smoke, short and every reset, resync
and clock loss case passed (`tb-cases` with TB_PARALLEL=3, 2,504 s of wall
time in all), and so did the other 52 cases of `tb-cases` (TB_PARALLEL=2),
so all 87 cases pass on the final RTL. The whole `tb-cases` had been run
once before, without the synchronous clear and the last bench changes: 84
passed, and the three that failed were reset_sdr_inflight,
reset_sclk_l_inflight and reset_sclk_r_inflight, for the bench causes above.
The long run (`tb-long`), the netlist cases and the planted-fault lists of
the unit benches (`make mutants`) were not run.

In reset_mach the trigger FIFO now takes writes from the eighth mach edge
after the release (the sixth before), and spy_overflow keeps 515 words
(SPY_POINTER 0x203), inside the 513 to 521 that the specification now gives
for a 512-entry spy FIFO.

## Out-of-context timing

The units were placed alone with their own targets, seeds side by side,
three at a time on a machine shared with other runs: `make ooc-sdram` with
BUILD set per seed, `make ooc` in tests/unit/link_checker and
tests/unit/event_builder, and the same nextpnr command with --seed 2 or 3 on
the same netlist. "First" is this change with the clear of a closed side as
a logic term, "final" with the synchronous clear. The release figures are
those of runs/sdram_ooc.md (commit 7719159), runs/area.md (01e6d16, with the
flow's target and the same clock file), runs/event_builder_ooc.md and
runs/ethernet_ooc.md (6e6950a).

| Unit, clock (target) | Release | First | Final |
|---|---|---|---|
| SDRAM unit, sdr (133 MHz), seeds 1, 2 | 140.73, 135.43 | 143.37, 139.14 | 136.99, 144.53 |
| SDRAM unit, eth (166 MHz), seeds 1, 2 | 188.93, 195.24 | 169.98, 160.95 (missed) | 176.96, 171.50 |
| SDRAM unit, sys (80 MHz), seeds 1, 2 | 134.99, 138.83 | 136.31, 135.89 | 134.54, 144.97 |
| SDRAM unit, TRELLIS_COMB and TRELLIS_FF | 4,214, 3,740 | 4,381, 3,760 | 4,293, 3,770 |
| link checker, trk (66.7 MHz), seeds 1, 2, 3 | 93.84 (seed 1) | 108.26, 113.60, 116.13 | |
| link checker, sys (80 MHz), seeds 1, 2, 3 | 178.60 (seed 1) | 180.44, 175.50, 186.60 | |
| event builder, sys (80 MHz), seeds 1, 2 | 91.98, 96.5 | 94.96, 99.10 | 100.92, 101.96 |
| event builder, eth (166 MHz), seeds 1, 2 | 146.91, 148.1 (missed) | 136.37, 138.93 (missed) | 132.80, 146.61 (missed) |
| Ethernet unit, eth (166 MHz), seed 1 | 168.6 | 154.80 (missed) | |

    first, seed 2:  ERROR: Max frequency for clock 'ethernet_clock': 160.95 MHz (FAIL at 166.00 MHz)
                    buffer.crossing read_pointer -> fetch -> read_pointer enable -> word register enable, 1.71 ns logic, 4.51 ns routing
    final, seed 1:  Max frequency for clock 'ethernet_clock': 176.96 MHz (PASS at 166.00 MHz)
    builder, final: ERROR: Max frequency for clock 'ethernet_clock': 132.80 MHz (FAIL at 166.00 MHz)
                    buffer.memory DOB -> word_data, 5.05 ns logic, 2.48 ns routing

The link checker and the Ethernet unit were placed only before the
synchronous clear. The Ethernet unit's worst eth path is the parser's
acknowledge decision from the sender's timer (README, known issue 1), not
one of its FIFOs. The event builder's eth clock misses 166 MHz on the block
RAM output of the fragment buffer into its word register (README, known
issue 2), whose logic this change does not touch, and the routing part of
that path varies with the placement. The SDRAM unit's eth clock keeps 6 %
and 3 % over 166 MHz on the final RTL, against 14 % and 18 % on the release
RTL.

## Domain resets on their own clocks

The 737 crossings left after the FIFO mends were all of one kind: a
register that keeps its value through a domain reset reads registers that
the same reset clears at once. Commits bc834d2 to 2d4fde7 asserted the trk,
sys, eth, rx and sdr domain resets, and a register reset of mach, on their
own clocks from one osc register each, and the check then found no reset
crossing apart from the mach pre-counters behind the watchdog's absence and
the IDDRX2F divider reset. Every reset moved by up to an osc cycle and
three domain cycles, and the testbench was not brought up to date with it.
With the FIFO mends of commit 856f0d0 these failed:

| Check | Result |
|---|---|
| `make primitives` | "system reset request asserts only the system reset" and "machine reset follows the loss of the machine clock" |
| `make unit-control` | control_tb timeout |
| reset_sys_inflight, reset_eth_inflight, reset_rx_inflight | nothing presented in the first cycle after the release, which the bench places from the release it predicts |
| reset_trk_l_inflight, reset_trk_r_inflight, reset_trk_r_busy | compare with the model |

Commit 8939940 then brought the testbench up to date: the bench predicts
each release from the osc edge of the domain's request register, rx one edge
later, a frame that the checker takes on the edge on which a trk reset rises
counts as cut, the primitive models' test holds the sys request as the
stretcher does and raises the watchdog's absence, and the control bench ORs
the absence into its mach reset. The check then found no reset crossing
outside the allow list, `make primitives`, `make unit-control` and every
sys, eth, rx, sdr and trk reset case passed, except reset_trk_l_inflight,
reset_trk_r_inflight and reset_trk_r_busy, whose cut event's error word
carries one word fewer than the model predicts (detail 9 against 10). The
full set of cases and CI were not run on it.

The domain resets were first taken back to assertion at once (commit
9b067f1 keeps the merge of both on record), with the 705 crossings of this
kind listed in tools/crossings_known.tsv. With the list the check passed,
and it failed with one entry removed (1 violation) and with an entry added
that matches nothing ("known crossing no longer found").

The three trk cases then failed on the model, not on the design. In
reset_trk_l_inflight the design delivered link 3's event 9 after the first
reset, and its misalignment error word named head event 9, while the model
named 10. The stimulus places the first frame after a trk reset at the
release, and link 3's header frame started 59 samples (147.5 ns) after it.
For a trk reset that the testbench saw, the model closed the checker until
160 ns after the release and compared that with the frame's start, so it
dropped the header's first byte and discarded the event. The receiver
restarts 24 samples before the release and hands a frame on at least a frame
later, when the checker has left its reset. The model now ends the checker's
window at each link's restart, so it takes every frame that the restarted
receiver decodes.

The full set of cases then failed reset_sclk_l_inflight and
reset_sclk_r_inflight on the bench's cut count. It counted a frame that the
checker takes on the edge on which the receiver's reset rises as cut, which
holds for a trk reset, which clears the checker on that edge, but not for a
sclk reset, which leaves the checker running. On link 6 the second sclk_l
reset's cut came out one frame short, so the model lost that frame there and
kept one too many at the third. The bench now subtracts the frame only while
the side's trk reset is asserted.

| Check, commit 8939940 with the model and bench corrections | Result |
|---|---|
| `make crossings-check` | 0 violations, 0 listed as known, 42 allowed, 1,525 synchronizer inputs |
| top-level cases | 88 of 89 pass; phase_step_two fails as before (1,014 of 1,152 events intact) |
| the 13 cases with a sclk or trk reset, after the bench correction | all pass |
| `make lint`, `make lint-slang`, `make primitives`, `make unit-control`, `make docs-check` | pass |

tools/crossings_known.tsv is empty, and the check fails on release 1.2 and
on the RTL with the domain resets asserted at once (705 crossings).
