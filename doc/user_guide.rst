User guide
==========

The concentrator sits in the readout crate between 32 front-end boards and the
data acquisition network. It takes the 40 MHz machine clock and the trigger
command pair from the central trigger, reports its buffer state to the central
trigger on four throttle lines, and sends one fragment per trigger to one data
host over gigabit Ethernet. Every setting and status is a 32-bit register
reached over the same UDP port, so the crate is run from the network. The
register names, fields and defaults below are those of the interface
specification, and the behaviour behind them is given in the specification.

Register access
---------------

The concentrator answers at DEVICE_IP (default 10.0.0.2) on UDP port UDP_PORT
(default 50000). It answers ARP requests for DEVICE_IP and sends none, so a
host on the same network finds it by ARP. A register request is a datagram of
type 4 with 1 to 64 operations of 8 bytes, each a read, a write or a block read
of up to 256 words. The operations are executed in order, and the register
reply (type 5) carries the request's tag and every operation with its result.
Each block read is answered by a block read reply (type 6) of its own. Replies
go back to the address and port the request came from, so several hosts can
make register accesses, while data datagrams go only to the host named in
HOST_MAC_HIGH, HOST_MAC_LOW, HOST_IP and HOST_PORT.

==================  ========================================================================================
Topic               Rule
==================  ========================================================================================
outstanding         Keep at most three requests outstanding. The request buffer holds three requests of the
                    largest size, and a request that finds no room is dropped without a reply and counted in
                    REQUESTS_DROPPED.
lost replies        Repeat a request with a new tag when its reply has not come. A request without SDRAM
                    access is answered within 50 us when no other request waits, and the testbench's host
                    repeats after 500 us.
action bits         Send a CONTROL write that carries RESYNC, COUNTER_CLEAR or a reset bit once, and read
                    STATUS before repeating it, because a repeat starts a second flush, clear pass or reset.
held enables        Carry SPY_ENABLE and PLAYBACK_ENABLE, as they should stay, in every CONTROL write. Every
                    CONTROL write sets both from its bits 16 and 17, and a read of CONTROL returns them.
deferred resets     After a write of RESET_SYS, RESET_ETH or RESET_RX, send nothing until its reply has
                    come. The reset waits until no register reply is outstanding, so further requests delay
                    it, and a request still being received when it starts is lost.
==================  ========================================================================================

Reads of unassigned addresses return zero, and writes to them or to read-only
registers are ignored.

Power-up and lock
-----------------

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       Load the image. The local PLLs lock, and the local domains  the PHY reports its link
        leave reset within about 1 us of the lock. phy_reset_n
        releases the PHY 10.5 ms after the lock.
2       Send an ARP request for DEVICE_IP (default 10.0.0.2) and    ID reads 0x48444151 and VERSION 0x00010003
        read ID and VERSION.
3       Write HOST_MAC_HIGH, HOST_MAC_LOW, HOST_IP and HOST_PORT.   the replies to the writes have come
        Data datagrams go to this host only.
4       Poll STATUS until MACHINE_CLOCK, MACHINE_PLL, LEFT_PLL,     STATUS & 0x000001f0 = 0x000001f0
        RIGHT_PLL and ETHERNET_PLL are set.
5       Write COMMAND_PHASE for the central trigger: 0 when it      COMMAND_PHASE reads back as written
        centres each command bit on the machine clock edge, 1
        when it changes the bits 3 to 5 ns after each edge.
6       Poll STATUS until SDRAM_READY is set. This is needed only   STATUS bit 13 is set
        before a spy capture, a readback or a playback.
7       Write the run settings and start the first run (Starting
        and stopping a run).
======  ==========================================================  ============================================

Power-on counts as a reset of sys and mach, so STATUS shows OUT_OF_SYNC with
RESYNC_NEEDED and COUNT_RESET_NEEDED until the first run is started. A link
locks at its first clean frame, so LINK_LOCKED reads zero until the front ends
have sent their first events. The machine clock is declared present 164 us
after the mach PLL has locked on it, and SDRAM_READY follows about 200 us
after the local PLLs lock. Register values take their defaults only at
power-on. The device addresses are among them, so a crate on another network
has DEVICE_IP, DEVICE_MAC_HIGH, DEVICE_MAC_LOW and UDP_PORT written after each
power-up, from a host that reaches the defaults. The Ethernet unit takes the
new values at the start of its next frame.

Until COMMAND_PHASE matches the central trigger, idle crossings can be read as
triggers and broadcast frames, which fill the trigger FIFO and count command
errors. The resync and counter clear that start the first run remove them. The
setting is kept through mach resets and clock loss, and a later change needs a
resync after it as well.

A reset of the eth domain by register leaves phy_reset_n high, so the PHY
keeps its link.

Starting and stopping a run
---------------------------

The settings below apply to every run. The builder takes them when it pops a
trigger, so a change applies from the next fragment, and MAX_WORDS and
LOCK_LIMIT reach the links within 1 us. Write them between runs, before the
resync that starts the next one.

================  ==========  =========================================================
Register          Default     Use
================  ==========  =========================================================
LINK_ENABLE       0xffffffff  links that take part. A disabled link gets no words in
                              the fragment except a dropped event error word, is never
                              blocked and is left out of the almost-full count.
LINK_TIMEOUT      780         sys cycles (13 us) that the builder waits on an empty
                              link before it writes a link timeout and blocks the link.
                              It must cover the front-end latency plus the transfer of
                              the largest event (7.8 us).
MAX_WORDS         256         words per event, header and trailer included, before the
                              event is cut as a runaway
ALMOST_FULL       768         input FIFO entries above which a link counts as almost
                              full
LOCK_LIMIT        4           framing errors and erratic bits, with no clean frame
                              between them, that unlock a link
WAIT_CREDIT       331         sys cycles of waiting that each link gains per trigger
WAIT_BURST        12000       largest wait credit of a link
REJOIN_MARGIN     8           largest distance in triggers between a clean event and
                              the newest trigger for which the event unblocks its link
TRIGGER_WARN      48          trigger FIFO entries above which the kind 2 warning word
                              is written
================  ==========  =========================================================

A run starts with a resync and an event counter reset, which bring the event
numbers of the concentrator and of every front end back in step.

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       Stop the triggers. The central trigger must not send a
        resync sooner than 13 us after its last trigger.
2       To count from zero, write CONTROL with COUNTER_CLEAR        STATUS bit 12 (COUNTER_CLEAR) is clear,
        (0x00000002, with the held enables).                        within 10 us
3       Write CONTROL with RESYNC (0x00000001, with the held        STATUS bit 11 (FLUSH) is clear, within 2 us
        enables), or have the central trigger broadcast a resync.
4       Have the central trigger send a bunch counter reset and an
        event counter reset.
5       Poll STATUS.                                                STATUS & 0x00000e0f = 0x00000001 (READY set,
                                                                    OUT_OF_SYNC, RESYNC_NEEDED,
                                                                    COUNT_RESET_NEEDED and FLUSH clear)
6       Let the central trigger send triggers. The first trigger
        after the event counter reset is event 1.
======  ==========================================================  ============================================

The resync empties the trigger FIFO, every input FIFO and the builder, and
clears the blocked flags. Without a clock loss it shows Out of Sync only while
the flush runs (0.5 us in case guide_run). The concentrator has no run bit of
its own, so a run ends when the central trigger stops sending triggers.

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       Stop the triggers.
2       Poll STATUS and EVENT_NUMBER.                               OCCUPANCY (STATUS bits 28 to 20) is zero and
                                                                    EVENT_NUMBER equals the last trigger's event
                                                                    number
3       Receive and acknowledge the datagrams up to the one with    every datagram is acknowledged
        the last flag of that fragment.
4       Read the counters (Error words and counters).
======  ==========================================================  ============================================

FRAGMENTS equals TRIGGERS at the end of a run without lost triggers and
flushes. TRIGGERS_LOST counts triggers that found the trigger FIFO full.

Throttle
--------

The throttle drives exactly one of tts_ready, tts_warning, tts_busy and
tts_out_of_sync, and STATUS bits 3 to 0 show the same lines. It runs on sys and
reaches the pins within 200 ns of a change of its inputs.

============  ==========  ============================================================
State         STATUS bit  Shown when, in order of priority
============  ==========  ============================================================
Out of Sync   3           the mach domain is in reset, or RESYNC_NEEDED,
                          COUNT_RESET_NEEDED or FLUSH is set
Busy          2           the busy flag is set
Warning       1           the warning flag or the almost-full flag is set
Ready         0           none of the above
============  ==========  ============================================================

Three flags with hysteresis decide Busy and Warning. The busy and warning
flags follow the trigger FIFO occupancy, which counts the triggers accepted
and not yet built, including the data the front ends still owe. The almost-full
flag follows the number of enabled, unblocked links whose input FIFO holds
more than ALMOST_FULL entries.

==================  ========  ======================  ==================================
Register            Default   Compared with           Flag
==================  ========  ======================  ==================================
WARNING_SET         49        trigger FIFO occupancy  warning set at or above
WARNING_CLEAR       32        trigger FIFO occupancy  warning cleared at or below
BUSY_SET            72        trigger FIFO occupancy  busy set at or above
BUSY_CLEAR          56        trigger FIFO occupancy  busy cleared at or below
FULL_LINKS_SET      1         almost-full links       almost full set at or above, once
                                                      the run count allows it
FULL_LINKS_CLEAR    0         almost-full links       almost full cleared at or below
FULL_EVENTS         0         run count               events in a row that arrive with
                                                      FULL_LINKS_SET or more almost-full
                                                      links before almost full is set,
                                                      bounded as below
==================  ========  ======================  ==================================

The throttle compares in every sys cycle, so a write to these registers acts
at once and can be made during a run. Each SET value must be above its CLEAR
value, and the difference is the hysteresis. The thresholds are chosen as
follows:

* BUSY_SET must leave room for the triggers that still come after Busy
  appears. An input FIFO holds 77 events of the largest size, so BUSY_SET + 1
  + N must not exceed 77, where N is the number of triggers that the central
  trigger can send within 1 us plus its reaction time. The specification
  assumes a reaction time of 2 us and at most 4 triggers in any 6 us, which
  gives N = 4 and the default of 72. A slower central trigger needs a lower
  BUSY_SET.
* WARNING_SET lies below BUSY_SET, far enough for the central trigger to slow
  down before Busy. With TRIGGER_WARN one below WARNING_SET, the kind 2
  warning words in the fragments start when the Warning state does.
* FULL_LINKS_SET is the number of almost-full links that shows Warning.
  ALMOST_FULL sets the level at which a link counts. Blocked and disabled links
  never count.
* FULL_EVENTS is the number of events in a row that must arrive while
  FULL_LINKS_SET or more links are almost full before Warning is shown. An
  event counts when its trigger reaches the concentrator, whether or not the
  builder is running, and any moment with fewer almost-full links starts the
  count again. With the default of 0, Warning is shown as soon as the link is
  almost full. With 1 it follows the first trigger after a link became almost
  full. The concentrator bounds the value it uses, because the run and the
  triggers that still arrive after its last event must fit into the input
  FIFO above ALMOST_FULL. The bound is 14 up to an ALMOST_FULL of 773 and
  falls by one for every 13 entries above that, to 0 from 943 on
  (specification, Throttle). FULL_EVENTS reads back as written, and
  FULL_EVENTS_ACTIVE shows the value in force, so read it after changing
  either register.

In case guide_throttle the thresholds were lowered to 8, 4, 16 and 12 for
WARNING_SET, WARNING_CLEAR, BUSY_SET and BUSY_CLEAR, and a burst of 24
triggers took the throttle to Warning and, 0.6 us later, to Busy. STATUS
read 0x017021f4 (Busy, occupancy 23) after the burst and 0x00d021f4 (still
Busy at occupancy 13, above BUSY_CLEAR) 76 us later, and the throttle went
back through Warning to Ready as the builder caught up.

Host duties
-----------

The data host keeps the data stream alive. The concentrator keeps every data
datagram in a resend window of 16,384 words and 512 datagrams until it is
acknowledged, resends a datagram on request, and resends the oldest one when
no acknowledgement has advanced the window for RESEND_TIMEOUT (62,500 eth
cycles, 0.5 ms).

==========================  ====================================================================
Duty                        Rule
==========================  ====================================================================
Acknowledge                 Send an acknowledgement (type 2) carrying the first sequence number
                            not yet received in order, within 0.4 ms of each datagram's arrival
                            and at least every 32 datagrams. Never acknowledge beyond a gap.
Keep order                  Keep the number e expected next. A datagram numbered s with d = (s -
                            e) mod 2^32 is delivered when d = 0, may be held when 0 < d < 512,
                            and is a duplicate otherwise.
Ask for resends             Send a resend request (type 3) for each missing number from e up to
                            the highest number held. Ask again if the datagram has not come
                            after a time of its own choosing (the testbench's host waits 30 us).
                            Send at most four requests within that time, the numbers nearest e
                            first, because the concentrator queues four resend requests and
                            ignores and counts one that finds the queue full.
Discard duplicates          A resend after an acknowledgement and the retransmit timer both give
                            copies. Discard them, and send an acknowledgement for e, which
                            repairs a lost one.
Follow a restart            Keep the session s with e. An eth reset by register steps the session
                            that data datagrams carry in their tag field, and the numbers start
                            again at SEQUENCE_START. A tag t other than s starts a new session
                            when (t - s) mod 2^16 is 1 to 32,767: drop the held datagrams, set s
                            to t and e to SEQUENCE_START, and handle the datagram as above. A
                            datagram with any other tag is from an older session and is
                            discarded, counted and not acknowledged. Datagram zero is no
                            special case.
Join a running device       Read SESSION, WINDOW_BASE and WINDOW_NEXT in one request, SESSION
                            first (a block read of three words from 0x0029), and set s to
                            SESSION and e to WINDOW_BASE. Read SEQUENCE_START as well. The
                            datagrams from e on arrive, are asked for or are resent by the
                            retransmit timer.
Rebuild fragments           A fragment runs from a datagram with the first flag (flags bit 0) to
                            one with the last flag (bit 1). Each datagram holds up to 366 words.
==========================  ====================================================================

A host that meets the acknowledgement bound leaves at most half of the window
in use at 100 kHz. A slower host loses nothing, but the window fills, the
sender stops, and the back-pressure reaches the throttle as trigger FIFO
occupancy, so the trigger rate falls. Acknowledgements and resend requests
are accepted from any address, so only one host may run the data stream.
MESSAGES_IGNORED and RETRANSMITS show how well the host keeps up.
MESSAGES_IGNORED also counts repeated acknowledgements, which are normal after
a lost datagram.

Spy capture, readback and playback
----------------------------------

The spy copies the fragments as the builder writes them into a ring in the
SDRAM, from word SPY_START up to SPY_END, so resent datagrams, register
replies and played fragments never enter it. Addresses are in 32-bit words,
from 0 to 0x7fffff. The spy does not slow the builder. SPY_MODE selects the
stop condition.

======  ========================================================================
Mode    The capture stops
======  ========================================================================
0       when SPY_ENABLE is cleared, after the fragment in progress. The ring is
        overwritten until then.
1       when the ring is full. The last fragment can be incomplete, and
        SPY_WRAPPED stays clear.
2       after SPY_COUNT fragments (one fragment for a SPY_COUNT of zero)
3       SPY_COUNT fragments after the first fragment with an error word (after
        that fragment for a SPY_COUNT of zero)
======  ========================================================================

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       Write SPY_START, SPY_END, SPY_MODE and SPY_COUNT.
        SPY_START must be below SPY_END.
2       Write CONTROL with SPY_ENABLE (0x00010000). A capture       STATUS bit 14 (SPY_RUNNING) is set
        starts only when the bit goes from clear to set, at the
        next fragment header 0.
3       In mode 0, write CONTROL with SPY_ENABLE clear to end the
        capture.
4       Poll STATUS, then read SPY_POINTER and SPY_FRAGMENTS.       SPY_RUNNING is clear. SPY_OVERFLOW (bit 16)
                                                                    must be clear.
======  ==========================================================  ============================================

To start a new capture, write CONTROL with SPY_ENABLE clear and then with it
set. The capture starts again at SPY_START and clears SPY_FRAGMENTS,
SPY_WRAPPED and SPY_OVERFLOW. A capture can run during a run.

The capture is read back through SDRAM_ADDRESS and the SDRAM aperture
(0x0100 to 0x01ff). Each access of an aperture address reads or writes the
word at SDRAM_ADDRESS and then increments it, so one request that writes
SDRAM_ADDRESS and makes block reads of 256 words at 0x0100 returns
consecutive SDRAM words. The testbench's host puts four such block reads in
one request. A ring that has not wrapped holds the capture from SPY_START up
to SPY_POINTER. When SPY_WRAPPED is set, the oldest words start at
SPY_POINTER, so the host reads from there to SPY_END and then from SPY_START,
and the first whole fragment starts at the first word whose top byte is 0xE0.
A readback during a run uses only the line time that the data leaves, and the
testbench measured about 31 MB/s.

Playback sends fragments held in the SDRAM through the sender in place of the
live ones, one every PLAYBACK_PERIOD sdr cycles or later when the sender is
busy. The region must start with a fragment header 0.

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       Stop the triggers, and wait for the capture to end.         SPY_RUNNING is clear
2       Write PLAYBACK_START (a fragment header 0), PLAYBACK_END,
        PLAYBACK_PERIOD (sdr cycles of 10 ns) and PLAYBACK_REPEAT
        (0 for no limit).
3       Write CONTROL with PLAYBACK_ENABLE and SPY_ENABLE clear     STATUS bit 17 (PLAYBACK_RUNNING) is set
        (0x00020000).
4       Receive the played fragments as data datagrams.
        PLAYBACK_FRAGMENTS counts them.
5       Write CONTROL with PLAYBACK_ENABLE clear. The playback      PLAYBACK_RUNNING is clear
        ends after the fragment in progress.
======  ==========================================================  ============================================

Live fragments wait in the fragment buffer while a playback runs, and the
throttle reaches Busy if triggers keep coming, so a playback is made between
runs. Played datagrams take their sequence numbers in the same series as live
ones. Set PLAYBACK_ENABLE with SPY_ENABLE clear. With both set, the spy
starts a new capture at SPY_START as soon as PLAYBACK_ENABLE is cleared, and
it overwrites the ring that was played.

In case guide_spy_clear a mode 2 capture of 8 fragments ended with
SPY_POINTER at 0x300618 and SPY_FRAGMENTS at 8, the 2,048 words read back
matched the model, and a playback with PLAYBACK_PERIOD 2000 and
PLAYBACK_REPEAT 1 sent the 8 fragments again, 19.8 to 20.2 us apart, and
left PLAYBACK_FRAGMENTS at 8.

Host programs
-------------

Two programs in host/ run the crate from a Linux host. daq-receive takes the
data stream, keeps the host duties above and writes the fragments to a run
file (interface specification, Run file). daq-reg reads and writes registers
by name, prints a status summary, reads the spy capture and loads a playback
source. Both are built on one library of protocol cores, which hold no socket
and no clock, and need only a C++17 compiler and POSIX sockets. The register
names come from host/include/daq/registers.hpp, which
tools/make_register_header.py generates from the register map of the
interface specification.

The programs have so far run only against a stand-in device on the loopback
interface (runs/host_programs.md), and not against the concentrator.

Building
~~~~~~~~

==============================  ===============================================================
Command                         Result
==============================  ===============================================================
make host                       build/host/daq-receive, build/host/daq-reg and the library
                                build/host/libdaqhost.a
make host-registers-check       fails when registers.hpp differs from the register map of the
                                interface specification
make host-registers             writes registers.hpp again after a change of the map
==============================  ===============================================================

Kernel settings
~~~~~~~~~~~~~~~

daq-receive asks for a socket receive buffer of 4 MiB (--receive-buffer). The
resend window bounds what can wait in the socket to 512 datagrams, and Linux
grants twice the size asked for to cover its bookkeeping, which leaves 16 KiB
of the kernel's count per datagram. The default limit of 212,992 bytes leaves
832 bytes per datagram, less than one full-size frame, so the socket can drop
datagrams while the window still has room for them.
Raise the limit once on the host:

::

    sysctl -w net.core.rmem_max=4194304

A process without CAP_NET_ADMIN gets at most net.core.rmem_max. When it gets
less than it asked for, daq-receive prints a warning with the limit and the
size it got and goes on with that size, and the resend window recovers what
the socket drops at the cost of resend requests. The size granted is printed
at every start. The UDP port that HOST_PORT names must be open on the host.

Starting a run
~~~~~~~~~~~~~~

The examples use the default device address 10.0.0.2 and a host at 10.0.0.1
that receives on port 50000.

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       ``daq-reg --device 10.0.0.2 read ID VERSION``               ID reads 0x48444151
2       ``daq-reg --device 10.0.0.2 host 10.0.0.1 50000 MAC``       the four writes are answered
        with the host's own MAC address. This writes HOST_IP,
        HOST_PORT, HOST_MAC_HIGH and HOST_MAC_LOW.
3       ``daq-reg --device 10.0.0.2 status`` until the PLLs and     the status lists MACHINE_CLOCK, MACHINE_PLL,
        the machine clock are present (Power-up and lock).          LEFT_PLL, RIGHT_PLL and ETHERNET_PLL
4       ``daq-receive --device 10.0.0.2 --output run1.daq`` in a    the program prints the session and base it
        terminal of its own.                                        joined at
5       ``daq-reg --device 10.0.0.2 write CONTROL=0x2``, then       the status shows READY, and daq-receive's
        ``write CONTROL=0x1`` and the central trigger's resets,     status line counts fragments
        as in Starting and stopping a run. Add the held enables
        to both values when they are set.
6       Stop the triggers and wait until every datagram is          daq-receive prints its summary and exits 0
        acknowledged (Starting and stopping a run), then end
        daq-receive with Ctrl-C (SIGINT) or SIGTERM.
======  ==========================================================  ============================================

daq-reg sends every write of one command in one request, in order. It waits
20 ms for the replies (--timeout, in milliseconds) and sends a request at most
four times. A request that must not be repeated (Register access in the interface specification) is
sent once, and daq-reg reports a lost reply instead of repeating it, so check
STATUS before sending such a write again. ``daq-reg list`` prints the register
map, and a register of a range is named by its offset, as in OCCUPANCY+5 or
ERROR_COUNT+0x35. ``read NAME:WORDS`` makes a block read.

======================  ========  ====================================================================
daq-receive option      Default   Use
======================  ========  ====================================================================
--device ADDRESS                  DEVICE_IP, required
--port N                50000     UDP_PORT of the device
--local-port N          50000     the host's port, which HOST_PORT must name
--output FILE                     run file. Without it the fragments are counted and dropped.
--duration SECONDS      0         end of the run, 0 to run until SIGINT or SIGTERM
--start                           start at session 0 and SEQUENCE_START instead of joining
--sequence-start N      0         SEQUENCE_START of the device, with --start
--acknowledge-delay US  100       the longest time from an arrival to its acknowledgement, at most 400
--acknowledge-every N   16        datagrams between acknowledgements, at most 32
--reask US              200       the time before a resend request is repeated
--hold N                512       datagrams with 0 < d < N are held
--ask-limit N           4         resend requests within one --reask time, 0 for no limit
--receive-buffer BYTES  4194304   socket receive buffer asked for
--queue-limit MB        256       fragments waiting for the disk before the reading stops
--loop-report                     the receive loop's latest wake-up past a deadline, with the part
                                  of it spent waiting for a processor, in the summary
--quiet                           no status line
======================  ========  ====================================================================

One thread takes the datagrams from the socket in batches of up to 64
(recvmmsg), passes them to the receiver core and sends its acknowledgements
and resend requests at once. It sleeps until the core's next deadline with a
timer slack of 1 us. A second thread writes the fragments to the run file, so
a slow disk does not delay an acknowledgement. The receiving thread hands
the fragments over in one exchange every 0.5 ms and only when the writer's
lock is free at once, so it never waits for the writer. The fragments wait
in memory while the disk is behind, and the status line shows how many
kilobytes wait. When more than --queue-limit wait, daq-receive stops reading
the socket until the writer catches up. The window then fills and the
concentrator waits, as with any slow host, and no fragment is lost.

The acknowledgement bound holds only while the receiving thread gets a
processor within about 0.3 ms of each wake-up. On a test machine loaded with
other work it waited up to 7 ms (runs/host_loopback.md), so the data host
should not run other heavy work beside daq-receive. Real-time priority
(SCHED_FIFO) did not shorten the waits there and is not used.

Joining a running crate
~~~~~~~~~~~~~~~~~~~~~~~

By default daq-receive joins the stream. Before it takes any data it reads
SESSION, WINDOW_BASE, WINDOW_NEXT and SEQUENCE_START in one request, takes
SESSION as its session and WINDOW_BASE as the number it expects, and keeps
SEQUENCE_START for a later restart. The three window registers come from one
snapshot, so what an earlier host left unacknowledged is received again from
the resend window and no fragment from WINDOW_BASE on is lost. The first
fragment can be broken when WINDOW_BASE falls inside a fragment. Only one
host may run the stream, so the earlier daq-receive must have ended before a
new one joins.

An eth reset (RESET_ETH) steps SESSION, and the numbers start again at
SEQUENCE_START. daq-receive takes the first datagram of a later session as a
restart, drops what it holds and counts the restart. Datagrams of an older
session are discarded and counted, and never acknowledged. --start is meant
for a device that has just been powered on, and for tests that set
SEQUENCE_START.

Reading the spy
~~~~~~~~~~~~~~~

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       Make the capture (Spy capture, readback and playback,       SPY_RUNNING is clear
        steps 1 to 4), with daq-reg write and status.
2       ``daq-reg --device 10.0.0.2 spy capture.words``             daq-reg prints the words read, the fragment
                                                                    headers found and the first of them
======  ==========================================================  ============================================

daq-reg reads STATUS, SPY_START, SPY_END, SPY_POINTER and SPY_FRAGMENTS in
one request and reads the ring oldest word first, from SPY_POINTER to SPY_END
and then from SPY_START when SPY_WRAPPED is set. Each request writes
SDRAM_ADDRESS and makes up to four block reads of 256 words at 0x0100, so a
request that has lost its reply can be sent again as a whole, which daq-reg
does up to four times. The file holds 4 bytes per word, most significant byte
first, and the first whole fragment starts at the first word whose top byte is
0xE0. A capture that is still running can be read, and daq-reg then warns
that words past the SPY_POINTER value it read are left out.

``daq-reg --device 10.0.0.2 --verify playback capture.words 0x400000`` writes
such a file into the SDRAM from word 0x400000 with aperture writes, 63 words
per request, sets PLAYBACK_START and PLAYBACK_END, and with --verify reads the
words back and compares them. It refuses to write while a capture or playback
runs. PLAYBACK_PERIOD, PLAYBACK_REPEAT and PLAYBACK_ENABLE are then written as
in Spy capture, readback and playback.

Counters
~~~~~~~~

daq-receive prints a status line to stderr once a second and a summary when it
ends. The counters belong to the host and are kept from the start of the
program.

========================  ======================================================================
Counter                   Meaning
========================  ======================================================================
data datagrams            data datagrams taken from the socket, copies included
delivered in order        datagrams passed on in sequence order
fragments                 whole fragments rebuilt, and those written to the run file
broken fragments          fragments not received whole, after a join or a restart. Any other
                          broken fragment points at a device or network fault.
duplicates                copies discarded, each answered by an acknowledgement of e. Those
                          beyond the hold limit have d of 512 or more, which a copy of an
                          acknowledged datagram always has.
older session             datagrams of an earlier session, discarded
restarts                  session changes followed
resend requests           requests sent, repeats included. Each lost datagram costs at least one.
largest gap               the largest d of a datagram held
acknowledgements          acknowledgements sent
acknowledgement latency   from the moment the program took a datagram from the socket to the
                          acknowledgement that covered it, mean and largest. A datagram held
                          behind a gap counts until the gap is filled.
malformed                 datagrams from the device's port that are not data datagrams of whole
                          words
other datagrams           datagrams from any other source, dropped
========================  ======================================================================

The status line gives the data rate of the last second, e, the session, the
datagrams held and the same counts. Resend requests that rise steadily while
duplicates stay low point at losses in the socket or the network, and
RETRANSMITS and MESSAGES_IGNORED (daq-reg status) give the device's view.
Time spent in the kernel's socket buffer before the program takes a datagram
is not in the acknowledgement latency.

Clock loss and recovery
-----------------------

When the machine clock stops, Out of Sync is at the pins within 1 us of its
last edge, and STATUS shows MACHINE_CLOCK clear (and MACHINE_PLL clear if the
PLL has unlocked). The mach domain is held in reset, which empties the
trigger FIFO, so triggers not yet built are lost. Register access, the data
stream and the other domains go on. The image is not
reloaded, and the recovery is a restart of the event numbering.

======  ==========================================================  ============================================
Step    Action                                                      Done when
======  ==========================================================  ============================================
1       Wait for the machine clock.                                 STATUS bits 4 and 5 (MACHINE_CLOCK,
                                                                    MACHINE_PLL) are set, 164 us after the clock
                                                                    is back and locked
2       Write CONTROL with RESYNC, or have the central trigger
        broadcast a resync.
3       Have the central trigger send a bunch counter reset and an
        event counter reset, before or after step 2.
4       Poll STATUS.                                                STATUS & 0x00000e0f = 0x00000001
5       Let the central trigger send triggers.
======  ==========================================================  ============================================

A resync that comes before the mach domain leaves reset does not clear
RESYNC_NEEDED, so step 2 waits for step 1. In case guide_clock_loss STATUS
read 0x000027c8 during a stop of 50 us (MACHINE_CLOCK and MACHINE_PLL clear,
OUT_OF_SYNC, RESYNC_NEEDED and COUNT_RESET_NEEDED set), 0x000027e8 17 us
after the clock came back (the PLL locked, the clock not yet declared
present), and 0x000021f1 (Ready) once the resync and the event counter reset
had come.

A loss of lock of a local PLL resets sys, eth, sdr and both sides' sclk and
trk domains until the PLLs lock again, with the costs listed under Domain
resets, and the register values are kept. If the oscillator stops, the local
PLLs stop with it and register access stops until they lock again. The SDRAM
is not refreshed meanwhile, so a capture taken before a long loss can be
damaged. STATUS bits 6 to 8 show the three local PLLs. The testbench cannot
stop the oscillator or unlock a local PLL, so this behaviour is read from the
RTL and was not tried.

Error words and counters
------------------------

Errors appear twice. A word in the fragment marks the event in which the
error was found, and a counter per link and kind counts it. Error words have
bits 31 to 29 equal to 101, the link in bits 28 to 24, the code in bits 23 to
20, a detail in bits 19 to 12 and an event number in bits 11 to 0. An error
word is written once. The checker's words are placed before the trailer of the
event, and the builder's words before the link's event data or alone.

=====  ======================  ==========================================================  ======
Code   Error                   Meaning and what follows                                    Kind
=====  ======================  ==========================================================  ======
1      link timeout            The builder waited LINK_TIMEOUT on an empty link. The link  9
                               is blocked and skipped until it rejoins. The usual cause
                               is a dead front end, or one whose latency exceeds the
                               timeout.
2      event misalignment      The link's next event belongs to a later trigger, so the    10
                               front end missed this one. The event stays for its own
                               trigger.
3      input FIFO full         The event was cut because the input FIFO had no room. The   7
                               link is blocked. It means that the throttle thresholds
                               left too little room for the central trigger's reaction.
4      maximum words           The event reached MAX_WORDS and was cut as a runaway. The   6
                               link is blocked.
5      unlock                  The link lost lock inside the event, which was cut. The     8
                               link is blocked.
6      unrepaired parity       The detail gives the number of words with a parity error    1
                               that could not be repaired. Trailer bit 28 is set too.
7      format                  The detail gives the first cause: 1 word assembly, 2        5
                               unknown type, 3 order, 4 header in event, 5 trailer event
                               number, 6 trailer word count.
8      event beyond trigger    The link's head event is ahead of the newest trigger, so    11
                               it cannot belong to any trigger. It is dropped.
9      slow link               The link used up its wait credit while later triggers were  12
                               queued. The link is blocked.
10     resync cut              A resync flush cut an open event of the link. The word      15
                               follows the header of the link's next event.
11     dropped event error     Events with errors were removed without being copied
                               (stale, beyond, or removed while the link was blocked or
                               disabled). Bits 19 to 16 give the first error code, bits
                               15 to 12 the number of events (up to 15).
=====  ======================  ==========================================================  ======

A blocked link is skipped without waiting, LINK_BLOCKED shows it, and every
fragment carries a summary word (bits 31 to 28 equal to 1100) for each group
of eight links with a blocked link. A blocked link rejoins at its next event
without errors, so one bad board costs only its own link. Warning words (1101)
appear in every fragment while their condition holds: kind 1 for each link
above ALMOST_FULL, and kind 2 while the trigger FIFO holds more than
TRIGGER_WARN entries. A fragment trailer with bit 24 set was cut by a resync.

The error counter of a link and kind is at 0x1000 + 16 x link + kind. The
counters are 32 bits wide and stop at 2^32 - 1, and two block reads of 256
words read all of them.

=========  ============================  ========================================================
Kind       Counts                        Look for
=========  ============================  ========================================================
0          repaired frames               frames saved by repair. A link that keeps needing repair
                                         has weak bits.
1          unrepaired parity             frames with a parity error that one suspect bit could
                                         not explain
2          framing errors                stop bits decided as 0
3, 13, 14  erratic bits (first, second   their sum is the link's number of erratic bits, bits
           and third of a trk cycle)     with edges that fit no phase
4          losses of lock                LOCK_LIMIT errors in a row
5          format errors                 every format error, while the error word shows only the
                                         first of an event
6          maximum words                 runaway events
7          input FIFO full               events cut for lack of room
8          unlock in event               events cut by a loss of lock
9          link timeouts                 waits that ran out
10         misalignments                 events ahead of their trigger
11         beyond trigger                events ahead of the newest trigger
12         slow link                     wait credits that ran out
15         resync cuts                   events cut by a flush
=========  ============================  ========================================================

==========  ====================  ================================================================
Address     Name                  Counts
==========  ====================  ================================================================
0x0050      TRIGGERS              triggers written into the trigger FIFO
0x0051      TRIGGERS_LOST         triggers that found the trigger FIFO full, or not ready outside
                                  a flush
0x0052      COMMAND_ERRORS        broadcast frames with a parity or stop error
0x0053      FRAGMENTS             fragment trailers written, cut fragments included
0x0054      FRAMES_BAD            received frames dropped for a bad FCS, RX_ER or a length below
                                  64 bytes
0x0055      REQUESTS_DROPPED      register requests dropped as malformed or for lack of room
0x0056      MESSAGES_IGNORED      acknowledgements and resend requests outside the window,
                                  repeated acknowledgements included
0x0057      RETRANSMITS           data datagrams sent again, on request or by the timer
==========  ====================  ================================================================

OCCUPANCY (0x0200 + link) gives the input FIFO entries of each link,
OCCUPANCY_PEAK (0x0220 + link) their peak, TRIGGER_PEAK the peak trigger FIFO
occupancy, and EVENT_NUMBER the event number of the newest fragment that the
builder has started (its fragment header 0).

A write of CONTROL with COUNTER_CLEAR clears the error counters, the global
counters and the peaks. STATUS bit 12 is set while the clear pass runs, at
most 9.9 us, and a read during it returns the old value or zero. The pass
needs both trk clocks. A reset of one domain neither adds nor drops a count.
In case guide_counter_clear STATUS read 0x000031f1 (COUNTER_CLEAR set) right
after the write and 0x000021f1 14 us later, and a counter that had read 1
read 0.

Domain resets
-------------

Each domain can be reset alone by writing CONTROL with its reset bit, and the
held enables. The reset lasts 2.56 us. Resets of sys, eth and rx start only
when the reply to the write has left, so the host sees the write acknowledged.

==============  ============  ==============================================  ========================================
Domain          CONTROL       What the reset costs                            Recovery
==============  ============  ==============================================  ========================================
sclk_l, sclk_r  0x004, 0x008  The 16 links of the side lose 2.56 us of        none. Reset between events.
                              samples. An event in flight is damaged, and
                              its errors are counted as usual. The links
                              relock at their next clean frame.
trk_l, trk_r    0x010, 0x020  The receivers of the side restart unlocked and  none. The links rejoin at their next
                              their input FIFOs are emptied. A copy in        clean event.
                              progress ends with a truncated trailer, and
                              the lost events give timeout or misalignment
                              words. Counters and blocked flags are kept.
sys             0x040         The builder, the throttle and every FIFO with   a resync and an event counter reset, as
                              a sys side are reset. Queued triggers and       at the start of a run
                              events are lost, and the sender drops the
                              datagram it is taking. Register values,
                              counters and the host's connection are kept.
                              The throttle shows Out of Sync, and requests
                              that arrive during the reset get no reply.
mach            0x080         The trigger decoder, the event and bunch        a bunch counter reset, an event counter
                              counters and the trigger FIFO are reset.        reset and a resync
                              Queued triggers are lost.
eth             0x100         The sender, the resend window, the fragment     the host follows the new session (Host
                              buffer and the reply FIFOs are reset. The       duties)
                              fragment being built is dropped up to its
                              trailer, sequence numbers restart at
                              SEQUENCE_START in a new session, and
                              replies not yet sent are lost. Datagrams not
                              yet acknowledged can no longer be resent.
rx              0x200         Frames that arrive during the reset are lost.   none. A lost acknowledgement is
                              Sequence numbers, the sender and the window     recovered by the retransmit timer.
                              are kept.
sdr             0x400         The spy and the playback stop. The SDRAM is     clear and set SPY_ENABLE or
                              initialized again without the 200 us wait, and  PLAYBACK_ENABLE to start again. Aperture
                              words already written are kept.                 accesses wait for SDRAM_READY.
==============  ============  ==============================================  ========================================

The specification, section Resets, lists what each reset clears.

Sequences tried on the testbench
--------------------------------

Each sequence of this guide was run on the top-level testbench against the
reference model, as the cases below. runs/testbench.md gives the commit, the
results and the wall times.

====================  ==================================  ====================================================
Case                  Sequence                            Result
====================  ==================================  ====================================================
guide_power_up        Power-up and lock, defaults         pass
guide_run             Starting and stopping a run, twice  pass
guide_throttle        Throttle thresholds set by          pass. The state changes were checked by hand,
                      register                            because the testbench's throttle monitor knows only
                                                          the default thresholds.
guide_host            Host duties at the acknowledgement  pass
                      bound, with losses
session_join          A host program restarted between    pass
                      two runs and in mid-run, joining
                      from SESSION, WINDOW_BASE and
                      WINDOW_NEXT
guide_spy             Spy capture, readback and playback  pass
guide_spy_clear       the same with SPY_ENABLE cleared    pass
                      before the readback
guide_clock_loss      Machine clock loss and recovery     pass
guide_counters        Error counters and status read      pass
                      during a run
guide_counter_clear   Counter clear between two runs      pass
guide_link_enable     A link disabled between two runs    pass
guide_resets          Domain resets of eth, rx, trk_l,    pass
                      sdr, sys and mach with their
                      recovery
====================  ==================================  ====================================================
