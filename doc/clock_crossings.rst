Clock crossings
===============

Every signal that passes between clock domains goes through one of five
synchronizers. The design has no other crossing.

==============  ================================================================
Synchronizer    Rule
==============  ================================================================
Gray FIFO       dual-clock FIFO whose pointers cross in Gray code through two
                flip-flops (async_fifo, input_fifo read pointer, fragment
                buffer pointers), and the Gray pre-counters of the trigger
                counts
handshake       a multi-bit word held still from a request toggle until its
                acknowledge toggle returns, each toggle through two flip-flops
                (input_fifo event end)
two-flop        a level that changes at most once per few destination cycles,
                through two flip-flops (sync_bits)
quasi-static    a setting that is stable for many cycles before it is used,
                through two flip-flops (sync_static, snapshot_bridge)
reset           an asynchronous assertion released through three flip-flops of
                the destination clock (reset_sync)
==============  ================================================================

Every multi-bit value that crosses on two-flop synchronizers is Gray coded
and changes by at most one bit per edge of its source clock. These are the
FIFO pointers and the Gray pre-counters, and each is registered on its source
clock. The other
multi-bit two-flop synchronizers carry independent flags or toggles (link
lock, PLL lock and clock status, SDRAM status, flush done, reset request and
command toggles), and each bit is used on its own. In simulation a checker
(gray_step_check) sits beside every Gray source register and stops the
simulation when the register changes in more than one bit on one edge.

The input FIFO passes the end of its newest complete event by the handshake
(see the specification, Input FIFO). The word is taken at least one
destination cycle after it was last written, so the crossing bound below
covers it, and in simulation a check beside the held copy stops the
simulation when the copy changes while its request is out.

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
trk_l    sys      Gray FIFO counter record FIFO, handshake of the input FIFO
                  event ends, two-flop lock and flush done status
trk_r    sys      Gray FIFO counter record FIFO, handshake of the input FIFO
                  event ends, two-flop lock and flush done status
sys      trk_l    Gray FIFO read pointers, input FIFO acknowledges, two-flop
                  flush and clear requests, quasi-static LOCK_LIMIT and
                  MAX_WORDS
sys      trk_r    Gray FIFO read pointers, input FIFO acknowledges, two-flop
                  flush and clear requests, quasi-static LOCK_LIMIT and
                  MAX_WORDS
mach     sys      Gray FIFO, trigger FIFO, two-flop command toggles and machine
                  status, Gray pre-counters of the trigger counts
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
sys      eth      quasi-static session number and SEQUENCE_START, each read
                  only while eth is in reset or in the cycle after it
eth      sys      handshake of the window snapshot (session in use, base and
                  next), on the power-on resets of both sides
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

Limits of the rules
-------------------

Three crossings keep their rule in normal running but not in every case
that a register write or a reset of one domain can make. None is fixed.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Crossing
     - Case
     - Effect
   * - quasi-static (sync_static): LOCK_LIMIT and MAX_WORDS to trk, spy and
       playback settings to sdr
     - A setting is written twice in successive sys cycles (16.7 ns apart),
       and the middle value differs from the other two in some bits. Each
       change settles within the bus's routed skew s. Two successive
       destination samples are then both mixtures, and can agree on a value
       that was never written, when s exceeds 20 - 16.7 = 3.3 ns on trk or
       16.7 - 10 = 6.7 ns on sdr.
     - That value is used for one destination cycle. A wrong MAX_WORDS can
       cut one event as a runaway, and a wrong spy end can stop a capture.
       Spacing such writes by two destination cycles in the register file
       would remove it.
   * - handshake (snapshot_bridge): SDRAM capture counts to sys
     - An sdr reset alone clears the request, while sys still sees it
       through its synchronizer for up to two cycles and can take the copy.
       During the reset the held copy is loaded on every sdr edge, and the
       spy writer's pointer and the fragment counts are cleared, so the copy
       can change under that capture.
     - For one handshake period, about four cycles of each clock, a read of
       SPY_POINTER or of the fragment counts can return the old value with
       some bits cleared. Keeping the request and the held copy through a
       source reset would remove it. The configuration and status count
       bridges of the Ethernet unit are not affected, because their sources
       keep their values through a reset of their own domain.
   * - handshake (snapshot_bridge): window snapshot to sys
     - An eth reset clears base and next asynchronously while the held
       copy may load, so a copy taken in the first cycles of the reset can
       mix old and cleared bits.
     - None seen by a read. No register request executes while eth is in
       reset or in the microsecond after it, since requests arrive through
       eth, and the rounds after the reset replace the copy long before.
