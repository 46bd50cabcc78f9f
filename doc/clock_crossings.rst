Clock crossings
===============

Every signal that passes between clock domains goes through one of six
synchronizers. The design has no other crossing.

==============  ================================================================
Synchronizer    Rule
==============  ================================================================
Gray FIFO       dual-clock FIFO whose pointers cross in Gray code through two
                flip-flops (async_fifo, input_fifo read pointer, fragment
                buffer pointers), and the Gray pre-counters of the trigger
                counts
handshake       a multi-bit word held still from a request until its
                acknowledge returns, each through two flip-flops (input_fifo
                event end, snapshot_bridge)
two-flop        a level that changes at most once per few destination cycles,
                through two flip-flops (sync_bits)
quasi-static    a register setting held for at least two cycles of the
                slowest destination clock after each change, through two
                flip-flops and an agreement stage (sync_static), or two
                flip-flops for the single bit of COMMAND_PHASE
reset           an asynchronous assertion released through three flip-flops of
                the destination clock (reset_sync)
reset           a reset of one side of a dual-clock FIFO, passed to the other
handshake       side as a request level through two flip-flops and answered by
                an acknowledge level (reset_handshake)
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

The SDRAM unit passes SPY_POINTER, SPY_FRAGMENTS, PLAYBACK_FRAGMENTS and the
count of read-ahead restarts to sys in one handshake (snapshot_bridge), so a
copy holds all four from one sdr cycle. Its request and acknowledge are reset
only at power-on, and the held copy takes no reset, so the handshake runs on
through an sdr reset. The sdr reset enters the SDRAM unit through two
flip-flops of sdr, and every sdr register of the unit, the four sources and
the logic that feeds them included, is cleared from that copy on one edge.
No copy is loaded while the copy of the reset is high. `make unit-sdram` checks the elaborated unit for an
asynchronous reset on the sources and the held copy, and for the sdr reset
on the handshake registers (tools/check_sync_sources.py).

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
sclk_l   trk_l    Gray FIFO and reset handshake, sample FIFO of each left
                  receiver
sclk_r   trk_r    Gray FIFO and reset handshake, sample FIFO of each right
                  receiver
trk_l    sclk_l   Gray FIFO read pointers and reset handshake of the sample FIFOs
trk_r    sclk_r   Gray FIFO read pointers and reset handshake of the sample FIFOs
trk_l    sys      Gray FIFO counter record FIFO, handshake of the input FIFO
                  event ends, reset handshake of the input FIFOs, two-flop lock
                  and flush done status
trk_r    sys      Gray FIFO counter record FIFO, handshake of the input FIFO
                  event ends, reset handshake of the input FIFOs, two-flop lock
                  and flush done status
sys      trk_l    Gray FIFO read pointers, input FIFO acknowledges, reset
                  handshake of the input FIFOs, two-flop flush and clear
                  requests, quasi-static LOCK_LIMIT and MAX_WORDS
sys      trk_r    Gray FIFO read pointers, input FIFO acknowledges, reset
                  handshake of the input FIFOs, two-flop flush and clear
                  requests, quasi-static LOCK_LIMIT and MAX_WORDS
mach     sys      Gray FIFO and reset handshake, trigger FIFO, two-flop command
                  toggles and machine status, Gray pre-counters of the trigger
                  counts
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
sys      eth      Gray FIFO and reset handshake, fragment buffer and reply FIFOs,
                  handshake of the addresses and settings, two-flop running flag
                  of the register bridge
eth      sys      Gray FIFO and reset handshake, fragment buffer read side and
                  request FIFO, handshake of the status counts, reset of the
                  counters' view
sys      eth      quasi-static session number and SEQUENCE_START, each read
                  only while eth is in reset and in the two cycles after it
eth      sys      handshake of the window snapshot (session in use, base and
                  next), on the power-on resets of both sides
eth      rx       reset, Gray FIFO read pointer and reset handshake of the
                  receive FIFO
rx       eth      Gray FIFO and reset handshake, receive FIFO
sys      sdr      Gray FIFO and reset handshake, spy FIFO and aperture command
                  FIFO, two-flop playback enable, quasi-static spy and playback
                  settings
sdr      sys      Gray FIFO and reset handshake, read-ahead FIFO of the
                  aperture, handshake of the capture counts and read-ahead
                  restart count, two-flop status
sdr      eth      Gray FIFO and reset handshake, playback FIFO and its
                  descriptors, two-flop playback running
eth      sdr      Gray FIFO read pointers and reset handshake of the playback
                  FIFOs, two-flop eth reset of the playback store
=======  =======  ==============================================================

Reset crossings
---------------

A reset or clear that comes from another domain must reach the registers
whose outputs other logic of the receiving domain reads only through a
synchronizer of that domain, so that all of them see the change on one edge.
An asynchronous assertion reaches each flip-flop at its own routed delay, and
a register that reads them on the next edge without being cleared itself can
take a mixture of old and cleared state.

`make crossings-check` checks this rule on the whole design, elaborated and
flattened by Yosys (read_slang, proc, flatten, opt_dff), with
tools/check_crossings.py. The check works as follows.

#. The asynchronous reset or set of every flip-flop is traced back through
   logic to its sources. A reset synchronizer stage, a flip-flop whose data
   input is a constant or its own output (reset_sync), passes its
   asynchronous input on at once and is traced through. Any other register
   is a source, with its clock. Top-level inputs and PLL lock outputs are
   asynchronous sources.
#. A clock is the named clock net at a register's clock pin (the nets of
   the table in Clocks and resets, Clocks). A register on any other clock
   net fails the check.
#. A source is foreign to a flip-flop F when it is an asynchronous source or
   a register of another clock. A register of F's own clock asserts the
   reset on an edge of that clock and is not foreign.
#. A register G of F's clock reads F when F reaches G's data, enable or
   synchronous reset through logic. Memory write ports, registered memory
   read ports, block RAM ports and I/O cell registers count as registers.
   Synchronizer stages (``async_reg``) and flip-flops that only delay a
   reset are where a reset is taken on the clock, and are not readers.
#. Every foreign source of F must also clear G at its asynchronous reset,
   through logic and reset synchronizers only. Otherwise the pair is a
   violation. A reset that reaches G through flip-flops that delay it (the
   reset stages of input_fifo) or as a synchronous clear arrives some edges
   later, and G holds the mixture until then.
#. A G with no reset at all, neither asynchronous nor a synchronous reset
   taken from a reset net or its stages, is accepted when every foreign
   source of F is also a source of the domain reset of G's clock. Such a
   register holds data that logic under that reset qualifies, and its whole
   domain restarts with it.

Power-on reset is left out of the sources. power_good rises once after
configuration and never falls again, so it asserts only while every
flip-flop takes its initial value at once. oscillator_reset and the power-on
resets of the units, which only power_good raises, therefore have no
sources.

==========  ==============================
Clock       Domain reset
==========  ==============================
osc         oscillator_reset
sclk_l      sample_reset_left
sclk_r      sample_reset_right
trk_l       track_reset_left
trk_r       track_reset_right
sys         system_reset
mach        machine_reset
eth         ethernet_reset
rx          receive_reset (Ethernet unit)
sdr         sdram_reset
==========  ==============================

The check prints every violation with the reader, the register it reads,
their clock, the foreign sources of the register's reset and, where the
reader takes some of them, those that it misses, and a count for each pair
of RTL modules. It fails on any violation that is not in
tools/crossings_allowed.tsv, whose lines are ``reset``, register, reader and
a written reason, separated by tabs. A ``*`` in a name stands for any text.
An entry that matches nothing fails the check as well. The list holds one
case: the receivers' sample_word reads the IDDRX2F of its link, which the
side's divider reset clears. That reset rises only with the fall of the
side's gearing ready or while it is low, which asserts the sample reset at
once, and that clears sample_word until after the divider's release.

Crossings that are found and not yet mended would be listed in
tools/crossings_known.tsv (``reset``, register and reader), which
`make crossings-known` writes from the present findings. A listed crossing
is printed but does not fail the check, a crossing that is not listed fails
it, and so does a listed one that is no longer found. The list is empty,
since every domain reset that logic kept across it can see asserts on the
domain's own clock (Clocks and resets, Resets).

The check also fails on a cell type that it does not know, a register on an
unnamed clock, a named net that is missing, a combinational loop on a reset
path and an elaboration that does not finish. Its own cases
(tests/unit/crossings) run first: a good and a bad design for each rule, a
power-on reset named and not named, an unknown cell, a missing clock, a
missing netlist, the allow list and the list of known crossings.

The check follows assertions only. Releases pass through reset_sync and the
two-flop synchronizers of the FIFO ports. It does not show that the logic at
the input of a reset synchronizer cannot glitch, and it does not see a
register without reset that keeps a value across the reset of its own domain
while logic under that reset writes it.

Synchronizer sources
--------------------

Every flip-flop marked ``async_reg`` must take its data input straight from
a register of another clock, or from a top-level input or PLL lock output,
with nothing between them but an inverter. These are the first stages of
sync_bits, also inside sync_static, the dual-clock FIFOs and
snapshot_bridge. A later stage of a chain and the constant input of the
first reset_sync stage are accepted. Logic before the first stage can pass a
glitch, for example an OR of two flags that change on the same source edge,
and the synchronizer can then capture a level that the source never held.
An inverter changes once for each change of its input and cannot glitch. A
register of the synchronizer's own clock needs no synchronizer, and is
reported as well. `make crossings-check` runs this check with the reset
check, with entries ``source``, synchronizer and reason in the same allow
list.

Quasi-static settings
---------------------

A quasi-static setting is a register on sys that logic in another domain uses
through its own synchronizer, without a handshake. The settings and their
destinations are these:

==================================  ============  ===============================
Registers                           Destination   Synchronizer
==================================  ============  ===============================
MAX_WORDS, LOCK_LIMIT               trk_l, trk_r  one 16-bit sync_static per side
                                                  (left_settings, right_settings)
COMMAND_PHASE                       mach          two flip-flops without reset
                                                  (command_phase_sync)
SPY_START, SPY_END, SPY_MODE,       sdr           one sync_static per register
PLAYBACK_START, PLAYBACK_END,
PLAYBACK_PERIOD, PLAYBACK_REPEAT
==================================  ============  ===============================

The Ethernet addresses, UDP_PORT and RESEND_TIMEOUT reach eth through the
snapshot handshake, which takes a copy that was held on sys for the whole
capture, so eth always takes a value that sys held. They need no spacing.

A change leaves its sys register at a sys edge, and its bits reach the first
destination flip-flops spread over the routed skew s of the bus. A
destination edge inside that spread can take a mixture of the old and the new
value, and sync_static passes a value on only when two successive samples
agree. Two samples can agree on a mixture only when both fall inside changes.
If the next change of the same bus comes at least T + s after the first,
where T is the destination period, one of two successive samples falls
between the changes and holds a whole written value, so no agreement on a
mixture is possible. The crossing bound above keeps s below the period of the
faster clock and so below T. Holding each value for 2 T is therefore enough.
The agreement is registered, and the output takes the older of the two
samples in the cycle after the agreement. A proof in the control unit bench
(`make -C tests/unit/control proof`) shows that the output equals that of an
agreement decided in the cycle of the second sample, one destination cycle
later.
COMMAND_PHASE is a single bit and cannot be taken as a mixture, and the same
hold keeps each of its values for two mach cycles.

============  =======  ==========  =====================
Destination   Period   2 T         sys cycles of 16.7 ns
============  =======  ==========  =====================
sdr           10 ns    20 ns       2
trk_l, trk_r  20 ns    40 ns       3
mach          25 ns    50 ns       3
============  =======  ==========  =====================

The register file takes one spacing for every group from the slowest
destination, mach. Three sys cycles are exactly 50 ns, with no margin for a
machine clock that runs slow (at 500 ppm slow, as in the reset_mach_drift
case, 2 T is 50.025 ns). SETTING_SPACING is therefore 4 sys cycles, 66.7 ns,
which holds 2 T down to a machine clock of 30 MHz and leaves 16.7 ns over the
50 ns. A write to a group within 4 sys cycles of the last write to that group
waits in the register file, and its reply waits with it (interface, Register
access). The groups are the rows of the table above. The spacing is counted
in sys cycles, not on the destination clock, so a stopped machine clock never
holds a register reply.

By its state sequence, read from the RTL and not simulated, the register
bridge of the Ethernet unit starts two accesses at least 9 sys cycles apart,
so the spacing does not delay requests from the host. It acts on a bus that
issues requests faster, as the control unit bench does.

In simulation a checker (static_hold_check) sits in every sync_static and
beside the COMMAND_PHASE synchronizer of the top level, and stops the
simulation when its source changes less than 50 ns after its previous change.
The check runs in every testbench that contains these synchronizers: the
top-level testbench, the SDRAM unit bench and the control unit bench, which
builds its own copies of the three crossings. With the release 1.1 register
file, which had no spacing, the control unit bench stops at its first
back-to-back write of MAX_WORDS (16.7 ns), and with those writes left out at
the back-to-back write of SPY_END (33.3 ns).

COMMAND_PHASE reaches the trigger decoder through two flip-flops on mach
that take no reset (command_phase_sync), so the setting survives a mach reset
and a clock loss, and the decoder never uses the default phase for the first
cycles after a release. The bit is written once, before triggers are
expected. A write while commands arrive changes the sampling within two mach
cycles, and the crossings around the change can be decoded from bits of two
different crossings, as triggers or broadcast frames that were never sent.
A resync after the write clears what such crossings left in the trigger FIFO
and the counters of the mach domain.

Reset handshakes and reset copies
---------------------------------

A reset or a clear of one domain that must empty logic of another reaches it
only through a synchronizer of the receiving clock. Every register there
whose output other logic of that domain samples then changes on one edge of
its own clock.

Each side of a dual-clock FIFO has a reset_handshake. The side's own reset,
which is released on the side's clock, sets the side's request and closes
the side at once, and the side's registers are cleared on its own clock for
as long as it is closed, through the flip-flops' synchronous clear.
The other side sees the request through two flip-flops, closes its port,
clears its pointers and its valid flag on its own clock, and raises its
acknowledge. The request falls once the acknowledge is seen and the side's
own reset has ended, and a side opens one cycle after it sees neither a
request nor an acknowledge of the other side and has no request of its own
out.
Neither port therefore accepts a transfer until both sides have left reset.

The registers that a side publishes (its Gray pointer, and in the input FIFO
the offered event end with its request toggle or the acknowledge toggle) keep
their values through the side's own reset and are cleared only while the
other side is seen holding. The other side is therefore closed and cleared
before they change, and it opens only after the acknowledge has fallen,
which comes through two flip-flops after the cleared values have been
driven. It never fetches, takes an event end or counts from a pointer that
jumps. The pointer that returns to the write side counts the entries that
have left the output register, so every FIFO holds exactly 2^ADDR_BITS
entries, the word waiting in the output register included.

=====================  ========  ====================================  ===============================
Reset or clear         From      Cleared on the other clock            Through
=====================  ========  ====================================  ===============================
trk reset, resync      trk_l,    read side of each input FIFO (sys),   reset handshake
clear of a checker     trk_r     which the builder's read sides, the
                                 almost-full count, the occupancy and
                                 its peak read
sys reset              sys       write side of each input FIFO (trk)   reset handshake
sclk reset, its first  sclk_l,   read side of the sample FIFOs (trk)   reset handshake
four cycles            sclk_r
trk reset, its first   trk_l,    write side of the sample FIFOs        reset handshake
four cycles            trk_r     (sclk)
mach reset, machine    mach      read side of the trigger FIFO (sys),  reset handshake, with the
clock loss                       which the builder's trigger pop, the  request set while the machine
                                 throttle and TRIGGER_PEAK read        clock is stopped
trigger FIFO reset of  sys       write side of the trigger FIFO        reset handshake
a resync, sys reset              (mach)
sys reset              sys       read side of the fragment buffer      reset handshake, whose
                                 (eth), the datagram selection and     acknowledge is the cut that the
                                 the sender                            selection sees, and the sender
                                                                       one cycle later
eth reset              eth       write side of the fragment buffer     reset handshake
                                 (sys)
sys or eth reset       sys,      register request, reply and block     reset handshake
                       eth       reply FIFOs
rx or eth reset        rx,       receive FIFO, and the parser, which   reset handshake and the read
                       eth       drops its frame while the read side   side's ready flag
                                 is closed
sys or sdr reset       sys,      spy FIFO, aperture command FIFO and   reset handshake
                       sdr       read-ahead FIFO, whose word decides
                                 the step of SDRAM_ADDRESS
sdr or eth reset       sdr,      playback FIFO and descriptor FIFO     reset handshake
                       eth
eth reset              eth       playback store (sdr)                  two flip-flops of sdr, then a
                                                                       clear on the clock
sdr reset              osc       every sdr register of the SDRAM       two flip-flops of sdr, then a
                                 unit, the sources of the capture      clear on the clock
                                 counts and the logic that feeds
                                 them included
=====================  ========  ====================================  ===============================

The counter record FIFOs between trk and sys take only the power-on resets of
their two sides. The playback store has both sides on sdr and is a
single-clock FIFO.

Limits of the rules
-------------------

The cases below keep a crossing within its rule but let the destination use a
value that the registers do not hold, or let a source reset reach the copy.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Crossing
     - Case
     - Effect
   * - quasi-static (sync_static): LOCK_LIMIT and MAX_WORDS to trk, spy and
       playback settings to sdr
     - A reset of the destination domain alone sets the copy to its reset
       value, the register default, and the copy takes the register again
       within four destination cycles after the reset ends.
     - Logic of that domain that acts in those cycles uses the default. No
       case checks what it does with it.
   * - quasi-static, any
     - A write that changes the setting while the destination uses it, such
       as MAX_WORDS during an event or COMMAND_PHASE while commands arrive.
     - The destination uses the old value up to a point and the new one
       after it (interface, Colliding requests). The spacing does not order
       a write against the destination's own work.
   * - quasi-static, any
     - The check measures the hold at the source in simulation, where the
       bits of a bus have no routed skew.
     - It cannot see a skew at or above the destination period, which
       would break the derivation above. The crossing bound of
       `make timing-check` excludes such a skew in the routed design.
   * - handshake (snapshot_bridge): window snapshot to sys
     - An eth reset clears base and next asynchronously while the held
       copy may load, so a copy taken in the first cycles of the reset can
       mix old and cleared bits.
     - None seen by a read. No register request executes while eth is in
       reset or in the microsecond after it, since requests arrive through
       eth, and the rounds after the reset replace the copy long before.
