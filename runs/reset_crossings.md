# Reset crossings and synchronizer sources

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
