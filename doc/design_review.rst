Design review
=============

The table keeps the faults found in the reviews of the plan, DR-1 to DR-11
from the first review and R2-1 to R2-4 from the second, R3-1 to R3-3 from
the review of the rebuilt error and occupancy counters, R4-1 to R4-3 from the
review of the throttle's consecutive-event rule, R5-1 to R5-5 from the
review of the release 1.2 changes and R6-1 to R6-4 from the review of the
shared sample FIFO pointers, the SDRAM bank map and the registered
agreement of sync_static, and R7-1 to R7-4 found in the release 1.2 image,
each with its fix and the test or run that covers it. The last review found no fault in the shared pointers or in sync_static's
use by its destinations, and checked the late store against the earliest
fetch in a bench of the pointer block over 23 clock phases and single-domain
resets (at least 50.5 ns from store to fetch).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 14 6

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A link returns from a stall with larger events than the others. Each
       of its events completes after the builder has passed the link. At the
       next trigger the event is stale, and the link does not rejoin.
     - high
     - The first complete clean event E of a blocked link, within
       REJOIN_MARGIN of the newest trigger, unblocks it. E is removed and the
       link is waited on again from the next trigger.
     - tests/cases/dr1_rejoin, tests/cases/dr1_rejoin_order, tests/unit/event_builder
     - passes
   * - DR-2
     - A runaway event without a trailer does not become visible to the
       builder and is not removed. The input FIFO fills in 614 us, the link cannot
       rejoin, and its almost-full flag holds the whole system at Warning.
     - high
     - The checker closes a cut event with a truncated trailer and keeps room
       for it. Blocked links are left out of the almost-full count.
     - tests/cases/dr2_cuts, tests/cases/dr2_fifo_full, tests/unit/link_checker
     - passes
   * - DR-3
     - The machine clock stops with 20 triggers pending. After relock and an
       event counter reset the first trigger is event 1, while the input
       FIFOs still hold events near 5,000,000, so all 32 links time out and
       stay blocked.
     - high
     - A resync flushes the trigger FIFO, every input FIFO and checker, and
       clears the blocked flags. Out of Sync clears only when the flush has
       finished. A head more than 256 triggers ahead is stale.
     - tests/cases/dr3_clock_stop (clock stopped for 100 us with 20 triggers
       pending, register access during the stop, relock, event counter reset
       and resync, then 1,000 events), tests/cases/short, tests/unit/control
     - passes
   * - DR-4
     - With the builder stalled, a link holds 40 events of 52 bytes. A burst
       of 40 triggers makes its front end owe 40 more, so the 1,024-entry
       FIFO overflows before any level threshold is crossed.
     - high
     - Busy follows the trigger FIFO occupancy, which counts data still owed.
       The Busy threshold plus the triggers within 1 us and within the
       reaction time stays at or below 77, from assumed external figures.
     - tests/cases/dr4_burst (bursts of 4 triggers in 6 us into 52-byte
       events with the host stalled, ended 2 us after Busy, occupancy to pins
       checked against 1 us, no trigger or input FIFO lost),
       tests/unit/control
     - passes
   * - DR-5
     - With the word limit at 300 and 260 words on every link, a fragment
       needs 8,320 words, more than the 8,192-word fragment buffer, and the
       sender only starts on a whole fragment. The builder deadlocks.
     - high
     - Each datagram of a fragment goes to the sender as soon as it is
       complete.
     - tests/cases/dr5_large, tests/unit/event_builder
     - passes
   * - DR-6
     - With Poisson triggers at 100 kHz and 52-byte events, 6.4 % of events
       reach the builder more than 50 us after their trigger, so a timeout
       counted from arrival blocks healthy links. The arrival time also did
       not fit the trigger FIFO entry.
     - high
     - The timer starts when the builder begins waiting on a link. A head
       ahead of the trigger gets a misalignment word at once, and each link
       read side drops stale events and returns its status.
     - tests/cases/dr6_rate, tests/cases/dr6_drop
     - passes
   * - DR-7
     - A trk reset clears a pre-counter from 37 to 0 while the scanner keeps
       37, which adds 27 false errors to each counter of 16 links.
     - medium
     - The trk pre-counters are cleared by the scanner that reads them, on
       the same clock, and neither they nor the scanners and their FIFOs
       take a trk or sys reset, so no domain reset alone adds or loses a
       count.
     - tests/cases/reset_trk_l, tests/cases/reset_trk_r (each trk domain reset
       alone while the other side sends, every counter compared),
       tests/unit/counters
     - passes
   * - DR-8
     - A spy tapped after the sender captures resent datagrams, register
       replies and played-back data, and playback can overwrite its own
       source.
     - medium
     - The spy copies fragments at the builder output and is stopped during
       playback.
     - tests/cases/spy_ring_full (a full ring captured at 100 kHz during
       resends and register reads, read back over the aperture word by word
       against the model's fragments), tests/cases/playback_spy_stop
       (playback of the ring enabled while the spy runs, ring read back
       afterwards), tests/cases/playback_period
     - passes
   * - DR-9
     - Data takes 85.8 MB/s of the line at 100 kHz. A full-rate spy readout
       through prioritized register replies adds 81.9 MB/s, data falls to
       about 43 MB/s and the throttle halves the trigger rate.
     - medium
     - Register replies go first, data datagrams next and block read replies
       last.
     - tests/cases/spy_readback_overload (readback asked for at 81.9 MB/s
       during a 100 kHz run with the spy capturing, data datagrams at the
       trigger rate, the throttle held in Ready and the readback taking the
       rest of the line), tests/cases/spy_readback_alone (78.4 MB/s or more
       with triggers stopped), tests/cases/spy_readback_rate; reply priority
       and streamed block reads in tests/unit/ethernet
     - passes
   * - DR-10
     - The 64 KB resend window holds 82 datagrams of 792 bytes, 0.82 ms at
       100 kHz. A host that acknowledges every millisecond allows 65.5 MB/s
       against the 79.2 MB/s needed.
     - medium
     - The interface specification requires an acknowledgement within 0.4 ms
       and at least every 32 datagrams, and the host model runs at that
       bound.
     - tests/cases/dr10_host_bound (100 kHz, acknowledgements every 32
       datagrams within 0.39 ms, throttle held in Ready),
       tests/cases/dr10_slow_host (acknowledgements every 1 ms, throttle
       leaves Ready, no datagram or trigger lost)
     - both pass
   * - DR-11
     - Bank 4 has 14 pins, while the SDRAM address, bank select, clock and
       command signals are 20. The bottom edge has 27 pins against the 56 of
       the SDRAM.
     - medium
     - Bank 4 takes the 12 address and 2 bank select lines, and bank 3 the
       data, masks, clock and commands.
     - make ports-check and make ci-pack with the frozen constraint file
     - passes
   * - R2-1
     - A slow link delivers each valid event just before its timeout. It is
       not blocked, and the waits on it drag all links below the trigger
       rate.
     - high
     - Each link has a wait credit that grows by WAIT_CREDIT per trigger up
       to WAIT_BURST. A link that uses it up while later triggers wait gets
       a slow link word and is blocked. A blocked link rejoins only with an
       event within REJOIN_MARGIN of the newest trigger, and starts again
       with a credit of WAIT_BURST.
     - tests/cases/slow_link, tests/unit/event_builder
     - passes
   * - R2-2
     - After a machine clock loss, a resync by register clears Out of Sync
       while the front ends go on counting from their old numbers, so the
       event numbers stay misaligned.
     - high
     - Out of Sync holds until a flush has finished and an event counter
       reset broadcast has arrived since relock.
     - tests/cases/dr3_clock_stop (Out of Sync from 1 us after the stop until
       the resync and the event counter reset), tests/unit/control
     - passes
   * - R2-3
     - A resync flushes the FIFOs but leaves the builder on an old trigger.
       An input FIFO reset during a copy loses the trailer of the event being
       copied.
     - high
     - The builder joins the flush first and closes its fragment with a cut
       trailer. It writes a truncated trailer when the FIFO it copies from is
       reset.
     - tests/cases/resync_wait (resync while the builder waits on a link whose
       event is open in its checker), tests/cases/resync_copy (resync during
       a 252-word copy), tests/unit/event_builder, tests/unit/link_checker
     - both pass, with the resync cut word (code 10) and count (kind 15)
   * - R2-4
     - Two flipped bits in an event number pass parity. The link then holds
       an event ahead of the trigger for up to 256 triggers and finally
       delivers it as wrong data.
     - medium
     - A head beyond the newest trigger is dropped with error code 8. A
       trailer whose event number differs from its header marks the event
       with a format error.
     - tests/cases/event_number, tests/unit/event_builder
     - passes
   * - R3-1
     - An eth reset alone is written while the bad frame count stands at 200.
       The Ethernet unit cleared its four status counts on the eth reset, and
       its sys snapshot of them and the dropped request count on a sys reset,
       while the counters keep their copies. The next turn adds
       (0 - 200) mod 256 = 56 frames that never arrived, and a sys reset
       alone adds up to 256 to each count when the snapshot returns. With its
       Ethernet source cleared as the unit cleared it, the unit testbench
       reads 1,068 bad frames against 851 after one sys and one eth reset,
       and the other three counts 263, 468 and 399 too high.
     - medium
     - The four status counts, the snapshot register on sys and the dropped
       count take only the power-on reset, as the Counters section of the
       specification states. The change is in the Ethernet unit, not the
       counters.
     - tests/unit/counters, case sys reset and eth reset alone, whose
       Ethernet source keeps its value through both resets;
       tests/cases/reset_eth and tests/cases/reset_sys with nonzero Ethernet
       counts
     - fixed in the Ethernet unit, whose unit testbench checks the counts
       across each reset; the review did not rerun its own bench on it
   * - R3-2
     - The 2-bit pre-counters of the frame kinds rest on frames at least 7
       trk cycles apart. A line that toggles every three samples is tracked
       at three samples a bit, and the receiver delivers a clean flagged frame
       every 36 samples (4.5 trk cycles). After a header each of these frames
       is a word assembly error, so the format strobe of the link comes four
       times within 15 cycles and its pre-counter wraps to zero. With the
       receiver, checker and counters driven together on this line, 1,091
       format strobes leave the kind 5 counter at 683. Framing and unrepaired
       parity strobes on such lines came at least 5 cycles apart.
     - medium
     - Widen the pre-counters of kinds 0, 1, 2 and 5 to 3 bits (128
       flip-flops in both sides), and derive in the specification that a
       frame takes at least 36 samples, so at most four frame strobes fall
       between two visits. The 7-bit accumulators hold, since 466 trk cycles
       give at most 104 frames. With kind 5 widened in a copy of the scanner,
       the same run reads 1,091.
     - tests/unit/counters, whose repaired, parity, framing and format
       strobes now come twice in 9 cycles, four times between two visits
     - fixed, kinds 0, 1, 2 and 5 have 3-bit pre-counters
   * - R3-3
     - A counter clear is written 200 sys cycles into a clear pass. The
       global counters and the peaks are cleared at once, while the
       specification clears them when the deferred pass starts, up to 592
       sys cycles later. A model written from the specification then reads
       fewer triggers and fragments than the design for every clear that
       meets a running pass.
     - low
     - The specification states that a clear request clears the global
       counters and peaks at once and the error counters in its pass, as
       the design does.
     - tests/unit/counters, case second clear during a pass (its bounds are
       taken at the request); tests/cases/counter_clear (a clear in a
       100 kHz stream, the global counters, peaks and error counters
       compared with the counts after the request)
     - fixed in the specification, counter_clear passes
   * - R4-1
     - FULL_EVENTS 2, 13-word events at 100 kHz. The host stops
       acknowledging, the window and the fragment buffer fill and the
       builder stops with the trigger FIFO nearly empty. Link 9 passes
       ALMOST_FULL at the 20th trigger, but no trailer is written, so the
       run count of release 1.0 stays at 0 and Warning comes only from the
       trigger FIFO occupancy 280 us later. With 24-word events at 50 kHz
       an input FIFO overflows before any Warning.
     - high
     - An event counts when its trigger FIFO entry becomes visible on sys,
       with F of the same sys cycle, so the rule no longer depends on the
       builder. The throttle uses FULL_EVENTS_ACTIVE, FULL_EVENTS bounded in
       hardware so that its events and the 4 that arrive within 1 us and the
       reaction time fit above ALMOST_FULL (at most 14, and less above an
       ALMOST_FULL of 773). FULL_EVENTS reads back as written. Release 1.1
       stored at most 14 and did not lower the bound with ALMOST_FULL.
     - tests/cases/throttle_host_stop (acknowledgements withheld until the
       builder stops, Warning from the rule within 1 us of the second event
       after F rises, no input FIFO full word), tests/cases/throttle_runs,
       tests/unit/control (the bound at ALMOST_FULL 747, 773, 774, 955,
       956 and 1023 with FULL_EVENTS 14 and 255, ALMOST_FULL raised in a
       run), the throttle monitor of the testbench
     - fixed, throttle_host_stop and throttle_runs pass, and both fail on
       the release 1.0 throttle; the bound cases of tests/unit/control pass
       and each fails on the release 1.1 register file and throttle
   * - R4-2
     - The input FIFO published its Gray write pointer only behind a last
       word, so a 13-word event moved it from 13 to 26 on one trk edge and
       three bits changed at once. trk_l and sys share a PLL, and one trk
       edge in five is followed by a sys edge 3.3 ns later, inside the
       crossing bound. sys can then take a mixture that decodes to 2, 5, 10,
       13, 18, 21, 26 or 29, fetch words never written, and show F and
       OCCUPANCY_PEAK near 2,045 with a false Warning. Simulation has no
       skew, so no case showed it.
     - high
     - The end of the newest complete event crosses by a request and
       acknowledge handshake and is held still until the acknowledge
       returns, and the read pointer crosses back in Gray code. A first fix
       with a Gray word pointer and a Gray count of complete events added
       about 1,700 logic cells over the 32 links and took the device to
       94 % of its logic, where three of four placements did not legalise
       (run 16), so it was replaced.
     - gray_step_check beside every Gray source register, in every
       top-level case and every unit testbench with such a crossing (it
       stops tests/unit/link_checker in its first case with the release 1.0
       input FIFO, runs/gray_crossings.md); a check that the held event end
       never changes while its request is out, which stops the link checker
       bench with the acknowledge wait removed
     - fixed, present in release 1.0
   * - R4-3
     - FULL_EVENTS 2. F rises three cycles before a trailer, the run count
       becomes 1 and Warning follows two cycles later, after one event with
       too many almost-full links. F can also be low for 590 of the 600
       cycles between two trailers and still count two consecutive events.
     - medium
     - The flag is set at the FULL_EVENTS-th event, and the run count is
       zeroed in every sys cycle with F below FULL_LINKS_SET, in a flush and
       by a sys reset, so an event counts only if F holds from its arrival
       on.
     - tests/unit/control (F rising just before an event, a one-cycle dip,
       FULL_EVENTS 0, 1, 2, 14 and above, a write during a run, the count
       across a flush and a sys reset), tests/cases/throttle_runs (runs of
       FULL_EVENTS - 1 followed by a clean event, runs of FULL_EVENTS, the
       clear through the hysteresis, a resync in a run, a FULL_EVENTS write
       in a run, Busy while a run counts)
     - fixed, the control unit bench and throttle_runs pass
   * - R5-1
     - After an eth reset datagram 0 is lost and the host asks for it twice,
       30 us apart, while a resend can take 32 us. The first copy is
       delivered and acknowledged, and the second is taken as a restart by
       the rule that datagram 0 restarts the sequence whenever e is not 0.
       Fragment 0 is written twice, e falls back to 1, every later
       acknowledgement lies below base, and the throttle stays Busy until the
       next eth reset. At the sequence wrap a loss of 0xFFFFFFFE and
       0xFFFFFFFF makes datagram 0 look like a restart, and two fragments
       are lost uncounted. The testbench's host model kept a form of the same
       rule, so no case showed it.
     - high
     - Data datagrams carry SESSION in their tag field. It counts eth resets
       and is cleared only at power-on. A host restarts from SEQUENCE_START
       only on a datagram whose session is 1 to 32,767 ahead of its own,
       discards one of an older session, and handles datagram 0 by the
       ordinary rule.
     - tests/cases/session_zero_twice, session_ack_zero, session_wrap
       (SEQUENCE_START 16 below 2^32, three datagrams lost across the wrap),
       cores_rate, cores_reset_eth, with the session of every data datagram
       compared with the reference model
     - fixed, the five cases pass on the merged RTL, and session_zero_twice,
       session_wrap and session_ack_zero fail under release 1.1's rule
       (runs/testbench.md)
   * - R5-2
     - A host program started while the device runs expects 0. After a
       one-hour run next is 3.6 x 10^8, so every datagram is a duplicate to
       the new host, which acknowledges 0. The device ignores it, and the
       throttle reaches Busy within about 2 ms.
     - high
     - SESSION, WINDOW_BASE and WINDOW_NEXT come from one eth snapshot taken
       at the SESSION read. A host that starts reads the three in one
       request and takes SESSION as its session and WINDOW_BASE as e.
     - tests/cases/session_join (the bench's host restarted between two runs
       and once in mid-run, data again within RESEND_TIMEOUT, every
       fragment once, Ready throughout), cores_join (the same with the
       product's receiver core)
     - fixed, both cases pass on the merged RTL, and session_join fails on
       the release 1.1 RTL (runs/testbench.md)
   * - R5-3
     - A generation tag that travels with the read-ahead words cannot find a
       stale word, because words fetched before a spy write reach sys ahead
       of every newer word, and after an sdr reset every refetched word
       looks older than the newest seen. The epoch scheme kept instead
       checked four blocks below the next fetch, while a read-ahead started
       at the last word of a block holds that word at sys and four blocks
       more, so a spy write over the word at sys was not counted.
     - high
     - No generation tag. The restart count and SPY_POINTER cross to sys in
       one snapshot, and sys restarts the read-ahead on the edge on which it
       answers a SPY_POINTER read that shows the write. The check covers five
       blocks, and the distance is taken at the spy grant.
     - tests/unit/sdram, case "spy write over the read-ahead at each stage"
       (spy writes over words fetched, in the FIFO and at sys, SPY_POINTER
       and then the words read), which returns the old word at sys with the
       release 1.1 files (runs/sdram_testbench.md); the mix bench with 0
       stale words; tests/cases/spy_reset_sdr_wait (three sdr resets, each
       in a request that then waits on four block reads, the words compared
       with the SDRAM and the STATUS read answered); tests/cases/spy_turnover
       (a running capture read across seven turnovers of a 1,024-word ring,
       64 words past each SPY_POINTER value read, words below it compared
       exactly and words at or past it as old or new)
     - fixed in the SDRAM unit; spy_reset_sdr_wait and spy_turnover pass.
       On release 1.1 spy_reset_sdr_wait passes and every word of
       spy_turnover matches (runs/cases_release_1_2.md), so no top-level
       case shows the fault, which needs a spy write over the word at sys
   * - R5-4
     - With 52-byte events on every link the run is line-limited at
       68.5 kHz, a data datagram is ready at every choice, and block read
       replies are never chosen. A STATUS read behind a four-block
       readback is not answered, and the retries fill the request buffer.
       With average events the same happens for about 4 ms after a 2 ms
       host stall.
     - medium
     - A block read reply that has waited 100 us goes once ahead of new
       data, at most one frame per 100 us.
     - tests/cases/readback_line_limited (100 kHz of 52-byte events, a
       readback of 2,048 words in requests of four block reads, a STATUS
       read sent behind each request), tests/cases/readback_after_stall
       (the same at 100 kHz of average events after a 2 ms host stall)
     - both fail on release 1.1, the STATUS read unanswered 1,440 us after
       it was sent, and pass on the merged branch with 281.8 and 265.1 us
       against the 360 us that the interface specification states; the
       150 us of the review is not met (runs/cases_release_1_2.md)
   * - R5-5
     - The snapshot's sources are cleared by the asynchronous sdr reset,
       and the held copy loads from them on an sdr edge in every handshake
       round, so a reset within the clear net's skew of a load edge gives a
       copy with some bits cleared (0x2FFFF8 read as 0x000FF8).
     - medium
     - The sdr reset enters the SDRAM unit through two flip-flops, and every
       sdr register of the unit, the spy pointer, the fragment counts, the
       restart count and the logic that feeds them included, is cleared from
       that copy on one edge. No copy is loaded while that clear is high, and
       the handshake and held copy are kept through an sdr reset.
     - `make unit-sdram` checks nine registers of the elaborated unit for
       asynchronous resets (tools/check_sync_sources.py), which fails on
       eight of them with the release 1.1 files; tests/unit/sdram, case
       "sdr resets during count snapshot reads" (16 resets at different
       phases, every read compared with the old value or zero);
       tests/cases/spy_reset_sdr_wait (SPY_POINTER and SPY_FRAGMENTS read in
       one request before and after the reset bit of each sdr reset);
       `make crossings-check` on the whole design, which fails on the
       release 1.2 RTL at the registers that feed the sources
     - fixed; the unit checks pass and fail on release 1.1, the crossing
       check passes and fails on release 1.2, and the top-level case passes
       on both, since simulation has no skew on the clear net
   * - R6-1
     - The far window of the SDRAM mix bench reads 21 rows behind the
       capture, where the bank map on word address bits 10-9 keeps the two
       streams apart. With the readback 4 or 20 rows behind they share a
       bank, every readback burst changes its row, and the efficiency falls
       below 70 % (68.0 % at 4 rows, 69.9 % at 9, 68.3 % at 20).
     - medium
     - none made; a fix must lower the cost of a row change in the
       capture's bank, for example by fetching more bursts per opening of a
       row there
     - tests/unit/sdram `mix-lags` (the far window from 2,048, 4,608,
       10,240 and 10,752 words below SPY_POINTER)
     - open, the target is missed at three of the four lags
   * - R6-2
     - The specification stated that a readback 512 to 1,536 words behind
       the capture is always in another bank. With SPY_START 0 and SPY_END
       0x100200 the capture writes word 0x000100 after the wrap, and a
       readback 768 words behind it in ring order reads 0x100000 in the
       same bank.
     - low
     - The specification gives the condition (a ring of a multiple of
       2,048 words, as the default ring is) and the cost, which is
       efficiency only.
     - doc/specification.rst, Spy and playback
     - fixed in the document
   * - R6-3
     - The mix bench's register access raised its request at the time of
       the call and lowered it at the next falling edge. Called between two
       edges it could drop the pulse, and at some lags the past window's
       SPY_POINTER read was never seen and the bench ran into its time limit.
     - low
     - The access waits for a falling edge before it raises the request.
     - tests/unit/sdram `mix`, `mix-lags`
     - fixed
   * - R6-4
     - The comment on the playback enable delay in the SDRAM unit said the
       settings' synchronizers take two cycles more than the enable's. With
       the registered agreement of sync_static they take three. The
       four-stage enable delay and the reader's start still leave every
       setting settled two sdr edges before the reader loads it, one fewer
       than before.
     - low
     - The comment follows.
     - read from the RTL, not simulated at the limit
     - fixed
   * - R7-1
     - 32 front ends within ±1 %, no jitter, measurement words 0x40rr00rr
       and a step of +2 or -2 samples in 5 % of the frames: events reach
       the fragments with lost or changed bits. A step of two samples plus
       the drift over a run makes the run as long as one bit more or less
       after the opposite step.
     - high
     - none; settling from the frame left 667 sweep points failing and
       made the image too large to place, and decoders given the exact
       offset and phase still fail 165, since 1,521 required points give
       the same samples as another legal line (runs/phase_steps.md)
     - phase step sweep (two-sample steps without jitter required, failing
       points listed in tests/unit/link_receiver/short_misses.txt);
       tests/cases/phase_step_two
     - open
   * - R7-2
     - 270 triggers while the builder waits on link 0: OCCUPANCY and
       TRIGGER_PEAK read 257 and TRIGGERS_LOST 12, since the output
       register of the first-word-fall-through FIFO held one entry beyond
       the 256 of its memory.
     - medium
     - The write side frees an entry only when it leaves the output
       register, so every dual-clock FIFO holds exactly its depth.
     - tests/cases/trigger_fifo_depth; the depth bench of `make
       unit-trigger`
     - fixed; both fail on release 1.2
   * - R7-3
     - A trk reset or a resync clear while the builder copies a trailer, or
       an sdr reset during a block read: the other side of the FIFO was
       cleared at once, and sys registers outside the reset took old or
       cleared state according to their path delays.
     - high
     - A reset handshake in every dual-clock FIFO clears each side on its
       own clock, and the SDRAM unit clears every sdr register on one edge
       from the reset taken through two flip-flops.
     - `make crossings-check` (reset crossings of the elaborated design),
       which fails on release 1.2
     - fixed; the domain resets also assert on their own clocks, so no
       register kept across a reset reads one that it clears at once
   * - R7-4
     - A capture stopped with its last fragment inside a block of eight
       words: SPY_RUNNING could read clear for one sys cycle before the
       last block was written, since its sdr source was an OR of three
       flip-flops that could glitch.
     - medium
     - The OR is registered on sdr, and every synchronizer takes a register
       of its source clock.
     - `make crossings-check` (synchronizer sources), which fails on
       release 1.2
     - fixed

Cases for the reset and readback rules
--------------------------------------

The requirements ask for each clock domain reset alone in mid-traffic with an
access in the first cycle after it, and size the SDRAM for a readback at the
spy's own rate. These rules were not faults of the plan, so they are covered
by the cases below rather than by rows of the table above. The state is that
of the release run (runs/release.md).

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - What it shows
     - State
   * - reset_sclk_l_inflight, reset_sclk_r_inflight
     - three sclk resets of one side with frames in mid-receive on most of
       its links, a start bit in the first sclk cycle after each release
     - both pass
   * - reset_trk_l_inflight, reset_trk_r_inflight, reset_trk_r_busy
     - three trk resets of one side with frames in mid-receive and events
       half written, the first sample word in the first trk cycle
     - all three pass
   * - reset_trk_l_copy, reset_trk_r_copy
     - a trk reset while the builder copies a link of that side
     - both fail, because the reference model does not predict a trk reset that meets a copy of its side
   * - reset_mach_inflight
     - three mach resets with triggers pending and a command half received,
       a trigger in the first mach cycle
     - passes
   * - reset_sys_inflight, reset_eth_inflight, reset_rx_inflight,
       reset_sdr_inflight
     - three resets each with a link half copied and a datagram half handed
       over (sys), a data frame and a reply on the wire (eth), a request
       half received (rx), a spy burst and an aperture burst (sdr), and a
       transfer in the first cycle of the domain
     - all four pass
   * - spy_readback_alone
     - a readback with triggers stopped at 78.4 MB/s or more, compared word
       by word
     - passes, 96.6 MB/s in the release run
   * - spy_readback_overload
     - readback asked for at 81.9 MB/s during 100 kHz data taking with the
       spy running: data keeps the trigger rate, the throttle stays in
       Ready, replies keep their priority
     - failed in the model in the release run, passes on commit 3817b59 with 36.8 MB/s taken
   * - full_events_800, full_events_960
     - FULL_EVENTS 14 with ALMOST_FULL 800 and 960, 52-byte events at
       100 kHz with acknowledgements withheld: Warning from the rule with
       the FULL_EVENTS in force (11 and 0), at least four largest events of
       room in every input FIFO when the lines leave Ready, FULL_EVENTS and
       FULL_EVENTS_ACTIVE read back against the model
     - both fail on release 1.1 (Warning late with 48 entries free at 800,
       no Warning at 960); on the merged branch full_events_800 showed
       Warning at 11 events with 87 entries free and failed in the compare
       because 132 triggers then filled every input FIFO, so both streams
       now end at 128 triggers, and both pass in that form
       (runs/cases_release_1_2.md)
   * - quasi_static_twice
     - MAX_WORDS, LOCK_LIMIT, SPY_START and SPY_END each written twice in
       one request, which changes the setting in consecutive sys cycles
       without the spacing, under the hold check of every quasi-static
       crossing
     - passes on release 1.1 with the hold check, since the register
       bridge takes at least seven sys cycles for an operation, and on the
       merged branch; the hazard is shown by tests/unit/control
   * - reset_sys_cut
     - a sys reset in the copy of a fragment of 23 datagrams, the host
       receiving its first datagrams only, the model predicting which
       datagrams leave, and the datagrams that arrived between the reset
       write and the reset asked for as it rises and recovered within the
       bound of the specification (Resets)
     - passes; on release 1.1 the simulation passes (7 of 23 datagrams of
       the fragment delivered, three datagrams recovered within 62.0 us)
       and only the VERSION read differs, since FRAGMENTS counts the cut
       fragment in neither release
   * - spy_turnover
     - a mode 0 capture into a ring of 1,024 words read back while it runs,
       each request reaching 64 words past the SPY_POINTER value read
       before it, words below the value compared exactly and words at or
       past it as old or new
     - passes, 8,192 words over seven turnovers; on release 1.1 every word
       matches as well and only the VERSION read differs (R5-3)
   * - counter_clear, second_host, spy_overflow, spy_reset_sys,
       playback_reset_sys, playback_reset_sys_frame
     - a counter clear during the stream, replies to a second host, a spy
       FIFO overflow, sys resets during a capture and a playback
     - all six pass
