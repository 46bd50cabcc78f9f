Clock crossings
===============

Every signal that passes between clock domains goes through one of four
synchronizers. The design has no other crossing.

==============  ================================================================
Synchronizer    Rule
==============  ================================================================
Gray FIFO       dual-clock FIFO whose pointers cross in Gray code through two
                flip-flops (async_fifo, input_fifo, fragment buffer pointers)
two-flop        a level that changes at most once per few destination cycles,
                through two flip-flops (sync_bits)
quasi-static    a setting that is stable for many cycles before it is used,
                through two flip-flops (sync_static, snapshot_bridge)
reset           an asynchronous assertion released through three flip-flops of
                the destination clock (reset_sync)
==============  ================================================================

A routed crossing is bounded when its longest path is shorter than the
period of the faster of its two clocks. A Gray-coded pointer then changes by
at most one bit between two destination edges, and a two-flop synchronizer
has a whole destination period to settle. `make timing-check` reads the
cross-domain delays of the routed design from the nextpnr log and fails on a
pair of clocks that is missing below or whose delay is over the bound. The
log gives the longest path of each pair only, so the bound holds for every
crossing of the pair.

=======  =======  ==============================================================
From     To       Synchronizer and instances
=======  =======  ==============================================================
sclk_l   trk_l    Gray FIFO, sample FIFO of each left receiver
sclk_r   trk_r    Gray FIFO, sample FIFO of each right receiver
trk_l    sclk_l   Gray FIFO read pointers and reset handshake of the sample FIFOs
trk_r    sclk_r   Gray FIFO read pointers and reset handshake of the sample FIFOs
trk_l    sys      Gray FIFO, input FIFOs and counter record FIFO, two-flop lock
                  and flush done status
trk_r    sys      Gray FIFO, input FIFOs and counter record FIFO, two-flop lock
                  and flush done status
sys      trk_l    Gray FIFO read pointers, two-flop flush and clear requests,
                  quasi-static LOCK_LIMIT and MAX_WORDS
sys      trk_r    Gray FIFO read pointers, two-flop flush and clear requests,
                  quasi-static LOCK_LIMIT and MAX_WORDS
mach     sys      Gray FIFO, trigger FIFO, two-flop command toggles and machine
                  status, two-flop event counter copy for the counters
sys      mach     Gray FIFO read pointer of the trigger FIFO, reset handshake,
                  quasi-static COMMAND_PHASE
mach     osc      two-flop watchdog toggle
osc      sys      reset, domain resets and power-on reset
osc      mach     reset
osc      trk_l    reset
osc      trk_r    reset
osc      sclk_l   reset
osc      sclk_r   reset
osc      eth      reset
osc      rx       reset
osc      sdr      reset
sys      osc      two-flop reset request toggles
sys      eth      Gray FIFO, fragment buffer and reply FIFOs, quasi-static
                  addresses and settings, two-flop running flag of the
                  register bridge
eth      sys      Gray FIFO, fragment buffer read side and request FIFO,
                  quasi-static status counts, reset of the counters' view
eth      rx       reset, Gray FIFO read pointer of the receive FIFO
rx       eth      Gray FIFO, receive FIFO, two-flop ready flag of its read
                  side
sys      sdr      Gray FIFO, spy FIFO and aperture command FIFO, two-flop
                  playback enable, quasi-static spy and playback settings
sdr      sys      Gray FIFO, read-ahead FIFO of the aperture, quasi-static
                  capture counts, two-flop status
sdr      eth      Gray FIFO, playback FIFO and its descriptors, two-flop
                  playback running
eth      sdr      Gray FIFO read pointers of the playback FIFOs
=======  =======  ==============================================================

COMMAND_PHASE reaches the trigger decoder through two flip-flops on mach
that take no reset (command_phase_sync), so the setting survives a mach reset
and a clock loss, and the decoder never uses the default phase for the first
cycles after a release. The bit is written once, before triggers are
expected. A write while commands arrive changes the sampling within two mach
cycles, and the crossings around the change can be decoded from bits of two
different crossings, as triggers or broadcast frames that were never sent.
A resync after the write clears what such crossings left in the trigger FIFO
and the counters of the mach domain.
