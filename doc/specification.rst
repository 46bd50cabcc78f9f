Readout concentrator specification
==================================

The concentrator receives 32 front-end links, checks every link's event data
against the machine's triggers, merges the links into one fragment per trigger
and sends the fragments as UDP datagrams over gigabit Ethernet. Register access
uses the same UDP port. The structure follows "Second level of the CMS Drift
Tubes read out system: the ROS (Read Out Server)", sections 3.3, 3.4, 3.7 and
3.8, and the oversampling receiver of "CMS Drift Tubes Readout Phase 1
Upgrade", section 3.

Clocks
------

===========  =========  ====================================================
Clock        Frequency  Use
===========  =========  ====================================================
osc          25 MHz     PLL reference, power-on reset, machine clock watchdog
eclk_l/r     200 MHz    IDDRX2F edge clocks of banks 7 and 2
sclk_l/r     100 MHz    IDDRX2F outputs and the sample gearbox
trk_l/r      50 MHz     phase tracking, deframing, checker write side
sys          60 MHz     trigger FIFO read, builder, throttle, registers
mach         40 MHz     trigger commands, event and bunch counters
eth          125 MHz    MAC transmit, UDP sender, resend window
rx           125 MHz    RGMII receive
sdr          100 MHz    SDRAM controller
===========  =========  ====================================================

Link frame
----------

A front end sends 12-bit frames at 80 Mb/s on one LVDS pair. The line idles
high. Bits are sent in this order:

=====  ==========  =====================================================
Bit    Name        Value
=====  ==========  =====================================================
0      start       0
1-8    data        byte, least significant bit first
9      flag        1 on the first byte of a 32-bit word, else 0
10     parity      odd parity over data, flag and parity bit
11     stop        1
=====  ==========  =====================================================

Frames may follow each other with no idle bit between them. The first byte of
a word carries bits 31 to 24 and the fourth carries bits 7 to 0.

Sampling
--------

Each link is sampled at 400 Ms/s, five samples per bit. The samples form one
stream s[n], numbered in arrival order. Each IDDRX2F delivers four samples per
sclk cycle, oldest in bit 0. The sclk domain pairs two such words, older in
bits 3 to 0, and passes the 8-sample word through a dual-clock FIFO to the trk
domain. The receiver algorithm below is defined on the stream alone, so its
result does not depend on where the 8-sample word boundaries fall.

Phase tracking and voting
-------------------------

The receiver has two modes, HUNT and TRACK, and a nominal centre c that
points at the middle sample of the next bit to decide.

In HUNT the receiver searches for a start edge, the first index n at or after
the search start with s[n-1] = 1 and s[n] = 0. It then sets c = n + 2 and
enters TRACK. After reset the search starts at the first sample, and samples
before the first one count as 1 (idle).

In TRACK each bit is handled in these steps:

* Edges are looked for in the boundary region before the bit. For d from -2
  to +2, an edge at offset d exists when s[c-3+d] differs from s[c-2+d].
* The bit's offset e is taken from these edges. With exactly one edge, e is
  its offset. With exactly two edges whose offsets differ by three or more
  (the pairs -2 and +1, -2 and +2, -1 and +2), e is the offset of the earlier
  edge. In every other case e = 0, and a bit with two or more edges that are
  not such a pair is erratic.
* The vote centre v is c + e when e is negative and c otherwise. The bit is
  decided as soon as s[v+2] has arrived. Its value is the majority of s[v-2]
  to s[v+2], and a 3-to-2 vote marks the bit suspect.
* The next centre is c + 5 + e.
* The bit is passed to the deframer. When the deframer returns to idle,
  after a stop bit, a framing error or a start bit decided as 1 (a false
  start, which is not counted), the receiver enters HUNT with the search
  starting at v + 1.

A settled phase puts the bit boundary between s[c-3] and s[c-2], where e = 0.
An edge at offset e moves the next centre by the whole offset, so every edge
recentres the tracker exactly as the start-edge search does. An early edge
also moves the vote onto the bit's own samples. A late edge leaves the vote at
c, so that no decision waits for samples after s[c+2]. A bit that starts two
samples late is therefore voted 3 to 2 and marked suspect when the bit before
it differs. Two edges three or more samples apart bound a bit that a step has
shortened to three or four samples. Taking the earlier edge votes that bit on
its own samples, where treating it as erratic would lose it.

A decision lies at least three samples after the one before it, because the
next centre is at least c + 3 and a search resumes after the vote. In each
trk cycle eight samples arrive, so up to three bits are decided, either of one
frame or across the end of one frame and the start of the next.

Phase steps and frequency offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because every edge recentres the tracker, a bit is lost or doubled only
through the length of one run of equal bits. A run of n bits between two
edges that spans L samples is decoded as exactly n bits when::

   5 n - 2 <= L <= 5 n + 2

A run that ends with a stop bit needs only the lower bound, because the search
for the next start edge begins after the stop bit's vote. A run outside these
bounds is nearer in length to n - 1 or n + 1 bits of five samples, so no
sample group can decide the bit, and a receiver that does not know of the step
must lose or double one bit of that run.

A front-end frequency offset f makes a bit 5 (1 + f) samples long. A phase
step of k samples before the edge that ends a run of n bits, together with
edge jitter that shifts the two edges of the run by j1 and j2 samples, gives
the run a length of R = 5 n (1 + f) + k + j2 - j1 samples between the edges.
L is R rounded up or down, depending on where the first edge falls between two
sample instants. Every start phase is therefore decoded when::

   abs(5 n f + k + j2 - j1) <= 2

Some start phases lose or double a bit when the left side exceeds 2. The
longest run in a frame is 10 bits (a start bit, the byte 00h and a flag of 0),
over which an offset of 1 % moves the phase by 0.5 samples.

A step of one sample meets the bound for every run of a frame at every
offset within ±1 % when the jitter adds at most 0.5 samples. A step of two
samples meets it only when the drift over the run and the jitter do not add
to the step. A late step (k = +2) can double a bit when the front end's bits
are longer than five samples (f > 0), and an early step (k = -2) can lose one
when they are shorter (f < 0). The start phases that fail then form a
fraction of about 5 n abs(f) of all phases, which is half of them for the
10-bit run at 1 %. With no offset and no jitter, a two-sample step loses or
doubles no bit. A step of three or more samples loses or doubles a bit at
every start phase unless the drift or the jitter over the run works against
it.

No receiver that sees only the samples can decode every two-sample step at
every offset within ±1 %. A late step (+2) in a run of n ones and an early
step (-2) in a run of n + 1 ones put every later edge 1 + 5 f samples apart,
and where the edges before and after the step leave the start phase known to
no better than that, both readings fit every sample. The second reading is
a valid frame when the stepped frame's parity bit is 1, because its stop bit
is then that parity bit and the first stop bit becomes an idle bit. The
phase step study (runs/phase_steps.md, Receivers given the offset) builds
the second line for each such point of the sweep and finds the same samples
at 1,521 required points, so one line of each pair is misread whatever the
tracking.

Deframing, repair and lock
--------------------------

The deframer collects 12 bits from a start bit. A frame whose stop bit is 0 is
a framing error. It is discarded and the deframer returns to idle. Otherwise
the frame's parity is checked over the data, flag and parity bits. When it
fails and exactly one of these ten bits is suspect, that bit is inverted and
the frame is marked repaired. When it fails with no suspect bit or with two or
more, the frame is delivered with its unrepaired parity error flag set.

A frame is clean when its stop bit is 1, its parity holds (after repair), and
none of its bits was erratic. The lock counter counts framing errors and
erratic bits, an erratic start bit of a false start included. A false start
itself is not counted. The counter is cleared by every clean frame and
saturates at 15. A bit's erratic count is applied before the
deframer uses the bit, so an erratic stop bit that brings the counter to the
limit unlocks the link and its frame is discarded. The link is unlocked after
reset and when an increment makes the lock counter equal to or greater than
the lock loss limit (register LOCK_LIMIT, default 4). A limit of 0 acts as 1. An unlocked link becomes locked at its next clean
frame, which is delivered. Frames that arrive while the link is unlocked and
are not clean are discarded.

The receiver delivers each frame to the checker on trk as a byte, the flag,
the unrepaired parity flag and the lock status. It also reports strobes for
the error counters: repaired frame, unrepaired parity, framing error, erratic
bit and loss of lock.

The strobes are given whether or not the link is locked. The repaired and
unrepaired parity strobes count every frame whose stop bit is 1, delivered or
not. A reset is not a loss of lock, so the lock status falls on reset without
an unlock strobe. A reset of the sample clock domain alone also restarts the
receiver, unlocked and searching, because its sample stream has a gap. Each strobe is a single pulse per trk cycle, except the erratic count, which
gives the number of erratic bits decided in that cycle (0 to 3). A bit is decided in the trk cycle
that delivers its sample s[v+2], and the first 8-sample word after a reset of
the receiver holds s[0] to s[7].

Front-end words
---------------

Front-end words are 32 bits. The type is in bits 31 to 29.

=====  =========================  =========================================
Type   Word                       Fields
=====  =========================  =========================================
001    header                     28-24 zero, 23-12 event number, 11-0 bunch
010    measurement                28 zero, 27-0 data
011    front-end error            28 zero, 27-0 error flags
100    trailer                    28-24 zero, 23-12 event number, 11-0 word count
=====  =========================  =========================================

The word count in the trailer counts the front end's words of the event from
the header to the trailer inclusive. Types 000 and 101 to 111 are not sent by
a front end.

The checker rewrites reserved bits before it stores a word, so that the
fragment shows the link number and the parity marks:

* header bits 28 to 24 carry the link number,
* measurement and front-end error bit 28 is set when one of the word's bytes
  had an unrepaired parity error,
* trailer bit 28 is set when any word of the event, header and trailer
  included, had an unrepaired parity error, and trailer bit 27 marks a
  truncated event.

Event numbers in front-end words have 12 bits. Every comparison with a trigger
is made on the low 12 bits modulo 4096. For a head event number H and a trigger
event number T, the distance is D = (H - T) mod 4096. D = 0 is a match,
1 <= D <= 256 means the head is ahead of the trigger, and any other value
means the head is stale.

Link checker
------------

The checker assembles bytes into words. A byte with the flag set starts a new
word. A word is complete after four bytes. A flagged byte that arrives while a
word has one to three bytes discards the partial word, and an unflagged byte
that arrives while no word is started is discarded. Both are word-format
errors, and only the first unflagged byte of a run of stray bytes counts.

Each complete word is then checked for type and order. Outside an event only a
header is accepted, and it opens an event. Inside an event, measurement and
front-end error words are stored, a trailer closes the event, and a header
closes the current event as truncated before it opens a new one. A word of
unknown type is not stored and gives format cause 2, inside or outside an
event. A known word other than a header outside an event gives cause 3.

The trailer's word count is compared with the number of complete words
received from the header to the trailer, words of unknown type included.
Bytes discarded by word-format errors are not counted. A trailer whose event
number differs from its header's gives cause 5, and one whose word count
differs gives cause 6. When both differ, cause 5 is reported and counted once.
A normal trailer keeps bits 23 to 0 as received, even when they mismatch, and
bits 27 to 24 are written as zero. Reserved bits of front-end words are
overwritten and not checked.

A format error found inside an event is written at the point where it was
found, and one format error word is written per event, with the first cause.
A format error outside an event is written right after the header of the next
accepted event. The format counter counts every format error found.

The parity error word (code 6) is written before the trailer of every event in
which at least one word was received with an unrepaired parity error. Its
detail is the number of such words, header and trailer included, stopping at
255. Trailer bit 28 is set exactly when this word is present. A word that
causes a cut is not counted.

The following conditions cut an event short. The checker writes an error word
(below) and a truncated trailer, which carries the header's event number and
the number of entries written for the event: the header, the stored words,
every error word and the truncated trailer itself. Bits 26 to 24 of a
truncated trailer are zero. The checker then discards words until the next
header.

==================  =====================================================
Condition           Detection
==================  =====================================================
runaway             a word other than a trailer would be word MAX_WORDS of
                    its event (header, trailer and words of unknown type
                    included)
FIFO full           a measurement or front-end error word finds four or
                    fewer free entries
unlock              the link loses lock inside an event
header in event     a header arrives inside an event
resync              a resync flush arrives inside an event
==================  =====================================================

The word that causes a runaway or FIFO full cut is not stored. MAX_WORDS must
be at least 2. A header in an event is a format error (cause 4), and the new
header opens its event at once. Each resync cut gives one pulse on the resync
cut strobe (count_resync_cut), which the counters count as kind 15.

The words that close an event are written in this order: the format error
word for a trailer mismatch or a header in the event, the parity error word,
the cut's error word, and then the trailer or truncated trailer. While an
event is open the checker keeps four entries free for these words, so a
header is accepted, and a measurement or front-end error word stored, only
while at least five entries are free. The words that close an event are
always written. Free entries are counted against the read pointer as trk sees
it.

Runaway, FIFO full and unlock also set the block flag of the event, and the
link is blocked when the builder removes that event. Every cut and every
event with an error word sets the error flag.

A header that finds four or fewer free entries opens no event. The checker
discards the words up to the next header and counts an input FIFO full error
without writing an error word. The builder reports the missing event as a link
timeout or a misalignment.

Loss of lock is taken from the falling edge of the lock status, in order with
the words. The receiver delivers no frame after the loss of lock until it is locked
again, so a frame delivered in the trk cycle in which lock falls came before
the loss of lock and is taken first. The partial word left after it is then
discarded without a format error. An unlock outside
an event changes nothing else. After a runaway, FIFO full or unlock cut, a
refused header, a reset or a flush, the checker discards words until the next
header and counts no format error while it does so.

In a trk cycle in which the input FIFO does not accept writes, because one of
its sides is in reset, the checker abandons an open event and discards the
words up to the next header. Nothing is written or counted for the abandoned
event, because the reset has already removed its earlier words. A resync flush
closes an open event as listed above and then resets the input FIFO. The
words written for a resync cut therefore do not reach the builder, and the
checker keeps the cut pending instead. It writes a resync cut error word
(code 10) right after the header of the next accepted event, in the same way
as a format error outside an event. Its detail is 0 and its event field holds
the low 12 bits of the cut event's header event number. A second cut before
that header keeps the first cut's event number and is counted as well. The
word sets the error flag of the event that carries it. The input FIFO is
still empty when that header arrives, so the entries kept free for the
closing words are not reduced. A pending cut is cleared when its word is
written and by a trk reset.

Input FIFO
----------

Each link has a 1024 x 36 input FIFO (two block RAMs), written on trk and read
on sys. An entry holds the 32-bit word and four flags.

=====  ========  ==========================================================
Bit    Name      Meaning
=====  ========  ==========================================================
31-0   word      word as rewritten by the checker
32     last      last word of an event (trailer or truncated trailer)
33     error     on the last word, the event holds an error word or is cut
34     block     on the last word, the event was cut by runaway, FIFO full
                 or unlock
35     zero      unused
=====  ========  ==========================================================

The write side keeps the end of the newest complete event, the write pointer
behind its last word, and passes it to the read side by a request and
acknowledge handshake. It copies the end into a held register and toggles a
request bit, which reaches sys through two flip-flops. Sys then takes the
held copy and toggles an acknowledge bit, which returns to trk through two
flip-flops, and only then may the write side change the copy. The value
therefore crosses while it is held still, and the read side, which reads up
to the end it has taken, shows complete events only. The count of words
that have left the read side's output register returns to the write side in
Gray code through two flip-flops and steps once per word read. A word that
waits in the output register therefore still takes an entry, and the FIFO
holds exactly 1,024 words.

An event can be read within one trk and three sys cycles (70 ns) of its last
word when no handshake is in progress, and within one more round trip of
four trk and three sys cycles (130 ns) when one is. The occupancy that sys
sees (read_count) counts the words up to the end taken, so it moves by whole
events as in release 1.0. This occupancy feeds F, the kind 1 warning word and
OCCUPANCY_PEAK.

Release 1.0 published a Gray write pointer only behind a last word, so the
pointer jumped by a whole event and several bits changed on one trk edge.
Routing skew inside the crossing bound could then give sys a pointer beyond
the words written.

The sys and trk resets come from one synchronizer per domain and reach all
32 links. Each input FIFO passes them through two registers of their own
domain, placed with the link, before they enter its shared reset. The net
from the synchronizer across the device then ends on a register and has a
cycle to itself, and the shared reset logic and the synchronizers behind it
are reached from the local registers. The registers are set at
configuration. A domain reset therefore reaches the FIFO two cycles of its
domain after it is asserted, and only while that domain's clock runs. A
reset of one side, or a resync clear from the checker, reaches the other
side through the reset handshake (clock crossings, Reset handshakes and reset
copies), which closes that side three or four of its own cycles later and
clears it on the next edge.
Neither port accepts a transfer until both sides have left reset, as for
every dual-clock FIFO. In the link checker unit bench, counted from the first
clock edge after the reset ends, the write port accepts words 9 or 10 trk
cycles after a trk reset and the read port 9 or 10 sys cycles after a sys
reset, as Verilator or Icarus orders the edges.

Error, summary and warning words
--------------------------------

The concentrator adds these words to the stream.

==========  ===========  =================================================
Bits 31-28  Word         Fields
==========  ===========  =================================================
1010, 1011  error        28-24 link, 23-20 code, 19-12 detail, 11-0 event
1100        summary      27-26 group, 7-0 blocked links of the group
1101        warning      27-24 kind, 8-0 value
1110        fragment     27-24 subtype, see below
            header
1111        fragment     27-24 flags, 19-0 fragment word count
            trailer
==========  ===========  =================================================

Error codes:

====  ======================  ==========  ======================================
Code  Error                   Written by  Detail and event fields
====  ======================  ==========  ======================================
1     link timeout            builder     detail 0, trigger event
2     event misalignment      builder     head event bits 7-0, trigger event
3     input FIFO full         checker     0, header event
4     maximum words           checker     0, header event
5     unlock                  checker     0, header event
6     unrepaired parity       checker     marked words (saturating), header event
7     format                  checker     format cause, header event
8     event beyond trigger    builder     head event bits 7-0, trigger event
9     slow link               builder     0, trigger event
10    resync cut              checker     0, cut event
11    dropped event error     builder     19-16 code of the first error word,
                                          15-12 events (saturating at 15),
                                          first event
====  ======================  ==========  ======================================

Format causes are 1 word assembly, 2 unknown type, 3 order (a word other than
a header outside an event), 4 header in event, 5 trailer event number and 6
trailer word count. One format error word is written per event, with the cause
of the first format error found.

An error word is written once. A checker error word is placed before the
trailer of the event in which the error was found. The words for a format
error outside an event and for a resync cut follow the header of the next
accepted event instead. A builder error word is placed before the link's
event data, or alone when the link has no event for the trigger. The dropped
event error word comes first in the link's place and reports events removed
earlier (see Event builder).

A summary word is written in every fragment for each group of eight links
(group 0 holds links 0 to 7) that has at least one blocked link. Warning words
are written in every fragment while their condition holds: kind 1 for each
link whose input FIFO holds more than ALMOST_FULL entries (value = link
number), and kind 2 while the trigger FIFO holds more than TRIGGER_WARN entries
(value = occupancy).

Trigger commands
----------------

The trigger command pair carries two bits per 25 ns crossing, sampled with an
IDDRX1F on mach. The first bit of a crossing is the trigger accept. The second
bit is the broadcast channel, which idles high and carries frames of seven
bits: a start bit 0, a 4-bit command (least significant bit first), odd parity
over the command and parity bit, and a stop bit 1.

=======  ================================================================
Command  Action
=======  ================================================================
1        bunch counter reset
2        event counter reset
3        resync
=======  ================================================================

A frame with a parity or stop bit error is ignored and counted. The bunch
counter counts crossings from 0 to 3563. The crossing after the one that
carries the stop bit of a bunch counter reset has bunch number 0. The event
counter has 24 bits. It is cleared by an event counter reset and incremented
by each trigger accept, so the first trigger after a reset is event 1. Each
trigger writes its event number (bits 35 to 12) and bunch number (bits 11 to
0) into the 256-entry trigger FIFO.

Event builder
-------------

The builder takes one trigger T from the trigger FIFO and broadcasts its event
number through a pipelined fan-out to the 32 link read sides. Each read side
drops stale events at its head by itself and then reports one of four states.

======  ===============================================================
Status  Meaning
======  ===============================================================
empty   no complete event in the input FIFO
match   the head event number equals T
ahead   the head event is ahead of T but not beyond the newest trigger
beyond  the head event is ahead of the newest trigger accepted
======  ===============================================================

The newest trigger is defined below. A head that is beyond it cannot belong to any
issued trigger, so the read side drops that event, the builder writes error
code 8, and the read side looks at the next event.

The builder writes the fragment header and then visits the links in ascending
order. A blocked or disabled link is skipped without waiting. For any other
link it waits for a status other than empty.

* match: the event is copied word by word, one word per sys cycle.
* ahead: an event misalignment word is written and the event stays in the
  FIFO.
* empty until the wait timer reaches LINK_TIMEOUT: a link timeout word is
  written and the link is blocked.

The wait timer starts when the builder begins waiting on that link. Each link
also has a wait credit, which gains WAIT_CREDIT sys cycles per trigger popped,
up to WAIT_BURST, and loses one per cycle spent waiting on the link. When the
credit runs out while later triggers are queued, a slow link word is written
and the link is blocked. Switching from one link to the next costs at most two
idle cycles.

After the last link the builder writes the summary words, the warning words
and the fragment trailer.

A blocked link's read side removes every event at its head. When a removed
event E ends without the error or block flag, the link is unblocked if (N - E)
mod 4096 is at most REJOIN_MARGIN, where N is the newest trigger. Otherwise
the link stays blocked and removal goes on. E itself is not copied, because
its flags are on its last word, and the link is waited on again from the next
trigger that the builder visits. A read side that removes a last word with
the block flag set blocks its link, whether the event was copied or dropped.

The builder passes the low 12 bits of the trigger's event number to the read
sides through two register stages and begins on the links six cycles after
taking the trigger. A read side returns its status and the distance D = (H -
T) mod 4096 of its head. The head is beyond when 1 <= D <= 256 and D is
larger than the number of triggers left in the trigger FIFO after T was
taken. A head with D larger than 256 is stale and is removed to its last word
without an error word. Stale events are removed only once a trigger has been
taken since reset or the last flush. A beyond event is removed when the
builder visits its link, the builder writes error code 8 with head bits 7 to
0, and the link is looked at again with its wait timer still running.

Blocked and disabled links are skipped in zero cycles. After an error word
with no event data, the next link follows after one idle cycle. The wait
timer starts in the first cycle the builder finds the link empty, and a link
timeout is declared LINK_TIMEOUT + 2 cycles after the wait begins. A timeout
takes precedence over a slow-link word in the same cycle. Summary words show
the links blocked when the last link has been handled, including links
blocked in this fragment. A link blocked by the last event copied is among
them. Kind 1 warnings cover every link that is enabled,
and the levels are compared one link per cycle, so a level may be up to 34
cycles old. The kind 2 warning carries the occupancy when the word is
written.

The newest trigger N is the current trigger T plus the trigger FIFO occupancy
seen on sys, modulo 4096. Event numbers are consecutive between two event
counter resets, so N equals the event number of the last entry written into
the trigger FIFO. The occupancy lags the write side by a few sys cycles, far
less than the front-end latency. A head event H is beyond when (H - N) mod
4096 lies between 1 and 256. The read side drops stale heads first and then
tests for match, beyond and ahead in that order, so a matching head is never
reported as beyond while N lags.

The builder takes LINK_ENABLE, LINK_TIMEOUT, WAIT_CREDIT, WAIT_BURST,
REJOIN_MARGIN, ALMOST_FULL and TRIGGER_WARN when it pops a trigger, in the
cycle after the pop, and holds them until the next pop. A register write
executed during a fragment therefore takes effect from the next fragment, and
the rejoin check, the almost-full levels and the read sides use the values of
the last pop between fragments as well. A write with no trigger popped after
it is not taken. A disabled link gets no words in the fragment other than a
dropped event error word, is not blocked (disabling a link clears its blocked
flag when the pop takes it) and is left out of the almost-full count and the
warning words. Its read side drops all events at its head to keep its input
FIFO from filling. A link enabled again has the new value at its read side
four cycles after the pop, so events that reached its head before then are
dropped, and it is waited on from the fragment of that pop.

A read side can remove an event without copying any of its words: a stale
event, a beyond event, an event of a disabled link, and every event removed
while the link is blocked. Each such event whose last word carries the error
flag is counted by the read side, up to 15. For the first of them since the
link's last dropped event error word, the read side also keeps the code of
its first error word (type 1010 or 1011), or 0 if it has none, and the low 12
bits of its header event number. When the builder reaches a link whose count
is not zero, it first writes one dropped event error word (code 11) with the
code in bits 19 to 16, the count in bits 15 to 12 and the event number in
bits 11 to 0, and the read side's count starts again from zero. The word is
the first in the link's place, and the link's other words follow as usual. A
blocked or disabled link is visited for the word, and otherwise skipped, when
its count is not zero at the fragment header. An event removed after the
builder has reached the link, such as a beyond event, is reported in a later
fragment, so a link gets at most one such word per fragment. While a report
is requested the read side starts no new removal, and it answers once the
event it is removing has ended. The wait timer and the credit of the link
start after the word. A flush cancels a report that the read side has not
answered and keeps the count, and a sys reset clears it.

A reset or a flush sets all wait credits to WAIT_BURST. A credit gains
WAIT_CREDIT when a trigger is popped, before the builder waits on any link for
it, and is held between zero and WAIT_BURST. The credit has run out when it is
zero, and later triggers are queued when the trigger FIFO is not empty.

A link that is skipped at a fragment header, because it is blocked or
disabled, starts its next wait with a credit of WAIT_BURST, as after a flush.
The credits are kept in a small memory that is read and written only when the
builder visits a link, so a skipped link cannot gain WAIT_CREDIT per trigger.
A blocked link rejoins only with a clean event within REJOIN_MARGIN of the
newest trigger, so it has caught up when it is waited on again. At the
defaults, a gain per trigger would bring a credit from zero to WAIT_BURST
after 12,000 / 331 = 37 triggers, so the two rules differ only for a link
that returns within 36 triggers. The cost is that of a flush. A rejoined link
that then waits just under LINK_TIMEOUT on every trigger, 780 cycles against
the 331 it gains, gets its slow link word after 12,000 / 449 = 27 triggers
instead of after the few triggers that it was skipped.

The builder writes a word into the fragment buffer only while at least two
entries are free, which keeps room for the trailer of a cut fragment. While it
is stopped for lack of space, the wait timer and the credits hold, because the
wait is not caused by a link.

If the input FIFO of the link being copied becomes empty before the last word
of the event, which happens only when that FIFO is reset, the builder writes a
truncated trailer in place of the missing words and goes on with the next
link. This trailer has type 100, bit 27 set, the event number of the copied
header in bits 23 to 12 and the number of words of the event written,
including itself, in bits 11 to 0. Its other bits are zero. The link is not
blocked. The builder decides on a match from a status that is a few cycles
old, so the FIFO can be reset after that decision and before the read side
takes the header. The copy then ends at once with such a trailer and a count
of 1, because an event that reaches the FIFO after the reset would otherwise
be copied in place of the matching one. After such a trailer the builder
waits four cycles before it decides on the next link, so that a status taken
before the reset, which emptied the FIFOs of the whole side, is not used.

A flush between fragments writes nothing. A flush after a trigger is taken but
before its header discards the trigger without words, and the two header
words are always written together. A flush during the link section stops the
copy in progress, closes its event with a builder truncated trailer if its
last word had not been copied, skips the remaining links and ends the
fragment with a trailer with bit 24 set and the count of the words written
including the trailer. A cut fragment gets no summary or warning words. A
flush that arrives after the last link has been handled lets the fragment
complete normally. The builder then clears the blocked flags,
sets the credits to WAIT_BURST and reports flush done until the flush request
is removed.

Fragment format
---------------

==========================  ================================================
Word                        Fields
==========================  ================================================
fragment header 0           1110 0000, 23-0 event number
fragment header 1           1110 0001, 20-12 trigger FIFO occupancy, 11-0 bunch
link data                   for each link in ascending order, its builder
                            error words, then its event
summary words               one per group with a blocked link
warning words               kind 1 in ascending link order, then kind 2
fragment trailer            1111, 24 cut by resync, 19-0 word count
==========================  ================================================

The word count includes both header words and the trailer. The trigger FIFO
occupancy is the number of entries left after this trigger was taken.

Bits that the tables do not name are zero. Bit i of a summary word stands for
link 8g + i of group g.

The fragment buffer holds 8,192 words of 32 bits in 16 block RAMs. It closes a
datagram after 366 words or at the fragment trailer and hands it to the
sender at once. A datagram's words become readable only once its descriptor
is shown, and the builder is held when fewer than 32 words are free or 24
descriptors are outstanding. A reset of either side clears the whole buffer.
After a reset of the eth domain alone the builder continues, and the fragment
being written is dropped up to its trailer, so only whole fragments are
sent. The first datagram of a fragment
carries the first flag, and the datagram closed by the trailer carries the last
flag. A fragment of up to 366 words is one datagram with both flags.

Datagrams
---------

All traffic uses one UDP port on the concentrator (UDP_PORT, default 50000).
Every datagram starts with an 8-byte header. Multi-byte fields are big-endian.

=====  ======  ===========================================================
Bytes  Field   Meaning
=====  ======  ===========================================================
0      type    1 data, 2 acknowledgement, 3 resend request, 4 register
               request, 5 register reply, 6 block read reply
1      flags   data: bit 0 first datagram of a fragment, bit 1 last
2-3    tag     data: the session number (Resend window). Register
               request: the host's tag, echoed in its register reply
               and block read replies. Ignored in acknowledgements and
               resend requests
4-7    number  sequence number of a data datagram, the acknowledged or
               requested sequence number, zero otherwise
=====  ======  ===========================================================

A fragment is split into data datagrams of at most 366 words, so a UDP payload
never exceeds 1,472 bytes and no jumbo frame is needed. Fragment words are
sent most significant byte first.

Resend window
-------------

Data datagrams get consecutive 32-bit sequence numbers. After an eth reset
the first is SEQUENCE_START, which is zero at power-on. Each datagram sent is kept in the 64 KB resend window until the host
acknowledges it. The window has two pointers, the oldest unacknowledged
sequence number (base) and the next one to assign (next).

* An acknowledgement carrying A, with base < A <= next in modular order,
  releases every datagram below A. Any other value is ignored and counted.
* A resend request carrying R, with base <= R < next, sends datagram R again,
  byte for byte. Any other value is ignored and counted.
* When datagrams are outstanding and no acknowledgement has advanced base for
  RESEND_TIMEOUT, datagram base is sent again.
* A new datagram is taken only while the window has room for its bytes and a
  free descriptor, so the sender stops when the window is full.

The window holds 16,384 words, and a datagram occupies its payload words
and one of 512 descriptors. The sender was model-checked cycle by cycle as
built, and the rules below are the ones the model holds.

SEQUENCE_START is a test and commissioning setting. Base and next take its
value in the first eth cycle after an eth reset, so a run can start close to
2^32 and cross the wrap within seconds. Every comparison is modular, and the
window behaves alike from any start value. The setting reaches eth through
two flip-flops and is read only at the end of an eth reset. No register write
can execute while eth is in reset, because requests arrive through eth, so
the value is stable when it is taken.

Session
~~~~~~~

Every data datagram carries the session number in its tag field. The number
counts the eth resets written by register (CONTROL bit RESET_ETH) since
power-on, modulo 2^16, and only power-on clears it. It is kept on sys on the
power-on reset alone, and it steps in the sys cycle after the reset request
leaves the register file, so two writes of RESET_ETH that are merged into one
reset step it once. The eth domain loads the number while it is held in
reset and in the two cycles after it, through two flip-flops, and keeps it
until its next reset. Every datagram sent between two eth resets therefore
carries one session, and a resend is the same datagram byte for byte. SESSION reads the session in use on eth (interface specification,
Register map).

An eth reset caused by the loss of lock of a local PLL is not written by
register. It restarts the sequence numbers at SEQUENCE_START without a new
session, and a host that follows the stream sees the new datagrams as
duplicates until it joins again (user guide, Host duties).

Sequence space
~~~~~~~~~~~~~~

Let W be the number of descriptors and K the largest amount by which next can
exceed the number carried by a data datagram, acknowledgement or resend
request at the time the device or host processes it. The time spent in the
network, in the receive FIFO and in the resend queue counts towards K. A
resend of base leaves a full window with next - base = W, so K is at least W.
The device's comparisons are exact while K < 2^32. A host that holds datagrams
arriving ahead of the number it expects compares correctly while K + W <=
2^32. With 512 descriptors and at most 1.49 million datagrams per second on
the line, a message may therefore stay in flight for about 48 minutes.

Select stage
~~~~~~~~~~~~

The sender chooses a frame in a cycle in which its pending frame register is
empty and no earlier choice waits, and the choice takes effect in the next
cycle, the cycle of selection. After the framer takes a frame, the next choice
is made in the following cycle. The order of priority is ARP reply, register
reply, head of the resend queue, retransmit timeout, new datagram, block read
reply, except that an aged block read reply goes ahead of a new datagram as
described below. A resend, from the queue or the timer, is loaded from the descriptor
table in the third cycle after its selection and can be taken in the fourth.

* A new datagram is chosen only when the resend queue is empty, no resend
  request arrives in that cycle, fewer than W datagrams are outstanding, and
  the datagram fitted the free room in the cycle before. The choice is
  dropped when a resend request arrives in the cycle of selection or when a
  cut of the fragment buffer blocks new datagrams. No datagram is selected in
  the two cycles after a selection. Next, the outstanding count and the write
  pointer advance in the cycle of selection, and the descriptor is written in
  the next cycle.
* A timeout selects datagram base. It is dropped when base advanced in the
  cycle of the choice or when new datagrams are blocked. The timer restarts
  one cycle after base advances or the timer fires, and it does not fire in
  either of those cycles or while nothing is outstanding.
* A dropped choice leaves the register empty, and the next choice is made in
  the cycle after the one in which it was dropped.
* A block read reply ages while its header is at the head of the block reply
  FIFO and it is not selected, and the age starts from zero for each reply.
  Once it has waited 12,500 eth cycles (100 us), the flag that a new
  datagram fits the free room is held clear from the next cycle on, so the
  next choice that no ARP reply, register reply, resend request or timeout
  takes selects the block read reply. The next reply reaches the head of the
  FIFO only when this one has been sent, so aged replies are selected at
  least 12,500 cycles apart. The age and its flag are registers of their
  own, and the choice itself has no new input.

A block read reply behind continuous data is therefore selected within
12,500 cycles of reaching the head of the FIFO plus the rest of the frame on
the line, and it starts on the line after the frame already selected, within
100 us and two frames of the largest size (24.6 us). Higher-priority frames
can delay it further. At most one aged reply is selected per 100 us, so
aging takes at most one block read reply of 256 words, 1,098 bytes of line
time (8.8 us), per 100 us from the data stream, 8.8 % of the line. With the
largest events on all links the line then carries 62.5 kHz instead of
68.5 kHz (Rates and buffer budgets). With average events at 100 kHz the line
has room to spare, and block read replies go out in the gaps before they
age.

Stream stage
~~~~~~~~~~~~

Frames are sent one at a time, in the order selected. The words of a new
datagram are copied from the fragment buffer into the ring while the datagram
is sent, never earlier. A datagram released by an acknowledgement while its
resend waits or streams therefore keeps its ring words until the resend ends,
because any datagram that reuses them is selected and sent after it. The
resend still goes out, and the host discards it as a duplicate.

Resend queue
~~~~~~~~~~~~

A resend request is compared with the window when it is queued. It is marked
current when base <= R < next in that cycle. An accepted acknowledgement A
clears the mark of every queued request below A. The head of the queue is
removed when the select stage takes it. It is resent when marked and is
otherwise ignored and counted, and no other frame is selected in that cycle.
Because no new datagram is selected while the queue holds a request, next
cannot pass a queued number. A request that finds the queue full is ignored
and counted. Two requests for the same number are both served, and the timer
does not use the queue. A request taken in the same cycle as the
acknowledgement that releases it is still resent.

Acknowledgements
~~~~~~~~~~~~~~~~

An acknowledgement A is accepted when base < A <= next, compared with base and
the outstanding count of its cycle. Base and the outstanding count are written
in that cycle. The start of datagram A is read from the descriptor table
through a second port, or the write pointer is kept when A = next. The new
tail is known three cycles later, the number of words released a cycle after
that, and the tail and the free room are written one cycle later still, or two
when a new datagram is selected in that cycle. The free room is therefore
understated for six or seven cycles. When the new tail equals the old one, the
release is taken as the whole ring, which is correct because every datagram
has at least one word. The select port and the release port never address the
same descriptor in one cycle. The counter of ignored acknowledgements also
counts repeated acknowledgements (A = base), which are normal after a lost
datagram.

Receive side
~~~~~~~~~~~~

The sender forms the offset of a control message from base in the cycles
before the message arrives. At most one control message may reach the sender
per received frame, the number must be stable for three cycles before its
pulse, and two control messages must be at least 7 eth cycles apart. Frames
are at least 61 cycles apart, so the receive path meets this.

The host must acknowledge every datagram within 0.4 ms and at least every 32
datagrams. The host keeps the number e that it expects next. For a data datagram numbered
s it computes d = (s - e) mod 2^32. When d = 0 it delivers the datagram and
every held datagram that follows. When 0 < d < W it may hold the datagram. Any
other value is a duplicate and is discarded. The host acknowledges e and never
a number beyond a gap. It requests only numbers from e up to the highest
number it holds that it has not received.

Register replies go first, data datagrams next, and block read replies last,
except for an aged block read reply (Select stage).

Register access
---------------

A register request carries up to 64 operations of 8 bytes each after the
datagram header. The reply carries the same operations with their results.

======  ==================================================================
Bytes   Field
======  ==================================================================
0       opcode: 1 read, 2 write, 3 block read
1       block read length in words minus one (0 to 255)
2-3     register address
4-7     write data, or the read result in the reply
======  ==================================================================

Operations are executed in order. A block read is answered by a separate
block read reply with the same tag. The register map is in the interface
specification.

Rates and buffer budgets
------------------------

The budgets assume 100 kHz triggers, which give each unit 10 us per trigger
on average. Where a figure of the requirements differs from the arithmetic below,
the requirements' figure is kept and the difference is recorded.

A link carries one 12-bit frame with 8 payload bits every 150 ns, which is
6.67 MB/s of payload. The largest per-link event of the reference documents,
52 bytes or 13 words, needs 5.2 MB/s at 100 kHz, 78 % of the link, and takes
7.8 us to transfer. The LINK_TIMEOUT default of 780 sys cycles (13 us) covers
this transfer and leaves 5.2 us for the front-end latency.

Of the 1,024 entries of an input FIFO, four are kept for the words that close
a cut event, and 1,020 hold event data. That is 78 events
of 13 words (1,014 entries). The requirements, and "Second level of the CMS
Drift Tubes read out system: the ROS (Read Out Server)", section 4.2, give 77
events for the same 4 KB. The budgets use 77, and the event between the two
figures covers a stale event that waits at the head of a FIFO until its read
side drops it. At the ALMOST_FULL default of 768 entries, 254 entries or 19
events of the largest size are still free.

The builder copies one word per sys cycle, spends at most two idle cycles per
link switch (64 per fragment) and takes 9 cycles for the trigger pop, the
event number fan-out and the start of the link section.

==============================  ============  ======  ====================
Fragment                        Words         Cycles  Share of 600 cycles
==============================  ============  ======  ====================
average, 24 bytes per link      196           269     45 %
largest, 52 bytes on all links  419           492     82 %
==============================  ============  ======  ====================

The requirements give 784 bytes (196 words) for the average fragment. Two
header words, 32 events of 6 words and a trailer make 195 words (780 bytes)
when the fragment has no summary or warning word. The requirements' figure
includes one such word and is kept.

A slow link that stays within its wait credit must not hold the builder below
100 kHz at average events. At 100 kHz the builder has 600 sys cycles per
trigger. An average fragment takes 2 header words, 32 link visits of 6 words
and 2 switch cycles each (256 cycles), one summary or warning word, the
trailer and the 9 cycles of the start, which is 269 cycles. A link may
therefore wait 600 - 269 = 331 cycles per trigger, and this is the WAIT_CREDIT
default. A link that waits its whole credit on every trigger keeps the
builder at exactly 600 cycles per fragment, and any longer wait runs the
credit down towards the slow link word.

Each data datagram costs 74 bytes of line time besides its fragment words.

==================================  =====
Item                                Bytes
==================================  =====
datagram header                     8
UDP header                          8
IPv4 header                         20
Ethernet header and FCS             18
preamble and start delimiter        8
inter-frame gap                     12
total                               74
==================================  =====

An average fragment therefore takes 858 bytes of line time, 85.8 MB/s at
100 kHz or 68.6 % of the 125 MB/s line. Sustained 100 kHz operation allows
1,250 bytes per trigger, which one datagram of up to 294 words fills
(1,176 + 74 bytes). This is an average of 9 words (36 bytes) per link. With
the largest events on all links a fragment needs two datagrams and 1,824
bytes. The line then carries at most 68.5 kHz, and the throttle limits the
trigger rate. The line time left during a 100 kHz run, 39.2 MB/s, is what
block read replies can use.

A block read reply of 256 words takes 1,024 + 74 bytes of line time, so block
read replies alone carry at most 116.6 MB/s of SDRAM words, and during a 100
kHz run with average fragments at most 36.6 MB/s. A host that keeps one request
of four such block reads outstanding leaves the line to other frames while its
next request arrives and the first block read of it is read. The top-level case
spy_readback_alone reads 96.6 MB/s with triggers stopped, against the 78.4 MB/s
of the requirements, and spy_readback_overload reads 36.8 MB/s while data keeps
100 kHz (commit 4dc0eab, runs/spy_readback.md).

The fragment buffer of 8,192 words holds 41 average fragments (0.41 ms).

The resend window holds 16,384 words. An average datagram keeps its 196
payload words there (792 bytes on the line with its header). The window
holds 83 of them, 0.83 ms of data at 100 kHz. A host that meets the acknowledgement bound leaves at most 0.4 ms
of datagrams (40) outstanding, half the window. A host that acknowledges only
every millisecond would drain 82 datagrams per millisecond, 65 MB/s, against
the 79.2 MB/s needed. The 512 descriptors limit the window only for datagrams
shorter than 32 words.

The 32-bit SDRAM at 100 MHz moves 400 MB/s, and 280 MB/s at 70 % efficiency,
which includes refresh and row changes. Spy writes of 78.4 MB/s and a
readback of the same rate use 56 % of it. The 32 MB hold 2^25 / 784 = 42,799
average fragments, 0.43 s at 100 kHz, which the requirements round to about
42,000. The builder writes up to one word per sys cycle (240 MB/s) for 492
cycles (8.2 us) per largest fragment. With a readback running, the SDRAM takes
201.6 MB/s of spy writes, and the spy FIFO must absorb 38.4 MB/s for 8.2 us,
79 words. It has 512 entries.

Throttle
--------

The throttle runs on sys and drives tts_ready, tts_warning, tts_busy and
tts_out_of_sync. One line is high at a time. The lines are driven from
registers that a sys reset sets to Out of Sync, which defines them from
power-on. The throttle has these inputs:

* the trigger FIFO occupancy O, the entries that sys sees and has not popped,
* the number F of enabled links that are not blocked and whose input FIFO
  holds more than ALMOST_FULL entries,
* the synchronization state (see Machine clock loss and resync).

Three flags with hysteresis follow the inputs. They are evaluated in each sys
cycle.

===========  ==========================================  ======================
Flag         Set when                                    Cleared when
===========  ==========================================  ======================
busy         O >= BUSY_SET                               O <= BUSY_CLEAR
warning      O >= WARNING_SET                            O <= WARNING_CLEAR
almost full  F >= FULL_LINKS_SET and the run count       F <= FULL_LINKS_CLEAR
             reaches FULL_EVENTS_ACTIVE
===========  ==========================================  ======================

The run count is described under Consecutive events below.

============  =========================================================
State         Condition, in order of priority
============  =========================================================
Out of Sync   the synchronization state is not in step
Busy          busy flag
Warning       warning flag or almost-full flag
Ready         none of the above
============  =========================================================

A change of O, or of F with FULL_EVENTS_ACTIVE at 0, reaches the pins
within 12 sys cycles (200 ns). O reaches sys through the pointer synchronizer
of the trigger FIFO within one mach and three sys cycles (75 ns) of the
trigger, and F is counted from the occupancy
that sys sees. The specification's limit is 1 us from a threshold crossing to
the pins.

The defaults follow from two external figures, which are assumed.

=====================  =====================================================
Figure (ASSUMED)       Value
=====================  =====================================================
reaction time          2 us from a change at the throttle pins to the last
                       trigger that the central trigger sends
trigger spacing        at least 3 crossings (75 ns) between triggers, and at
                       most 4 triggers in any 240 crossings (6 us)
=====================  =====================================================

When O reaches BUSY_SET, Busy is at the pins within 1 us and triggers stop
2 us later. By the spacing rule at most 4 triggers arrive in these 3 us. An
input FIFO then holds at most BUSY_SET queued events, the event being built
and 4 more, and it has room for 77 events of the largest size. Hence
BUSY_SET + 1 + 4 <= 77, and the BUSY_SET default of 72 is the largest value
allowed. BUSY_CLEAR (56) and WARNING_CLEAR (32) give 16 events of hysteresis.
WARNING_SET (49) agrees with the warning word, which appears above
TRIGGER_WARN (48) entries, and leaves 23 triggers between Warning and Busy.
FULL_LINKS_SET (1) and FULL_LINKS_CLEAR (0) show Warning while any link that
counts is almost full.

Consecutive events
~~~~~~~~~~~~~~~~~~

The almost-full flag acts only after FULL_EVENTS_ACTIVE consecutive events with
too many almost-full links. An event arrives in the sys cycle in which its trigger
FIFO entry becomes visible on sys, that is, when the write pointer that sys
sees advances. The run count goes up by one for each event that arrives while
F >= FULL_LINKS_SET, with F counted from the input FIFO occupancies of the same
sys cycle. It is set to zero in every sys cycle in which F < FULL_LINKS_SET,
in every cycle of a resync flush and by a sys reset. An event therefore counts
only if F holds from its arrival on, a dip of one cycle ends the run, and no
event is counted twice. The count stops at 15.

The flag is set in the cycle in which the FULL_EVENTS_ACTIVE-th event of a run
arrives, and it reaches the pins 5 sys cycles (83 ns) after the trigger FIFO
entry of that event became visible on sys. With the 75 ns from the trigger
FIFO write to sys, the trigger that completes the run shows at the pins within
160 ns. Busy and Out of Sync still take priority at once, and a run goes on
counting while they are shown. A FULL_EVENTS_ACTIVE of 0 sets the flag as soon
as F reaches FULL_LINKS_SET, without waiting for an event. Once set, the flag clears
only through FULL_LINKS_CLEAR.

FULL_EVENTS stores bits 7-0 of a write, and a read returns them. The throttle
uses the value in force, which FULL_EVENTS_ACTIVE shows:

    FULL_EVENTS_ACTIVE = min(FULL_EVENTS, 14, max(0, floor((1,007 - A) / 13) - 4))

where A is ALMOST_FULL. The value in force is registered from the two
settings, so it changes in the sys cycle after the register port executes a
write of either, and the throttle compares with it from the second cycle after
the write. The run count is kept across such a change. A new value at or below
the current count therefore sets the flag while F holds, and a higher value
does not clear a flag that is already set.

The bound keeps Warning ahead of an overflowing FIFO at the largest event size
of 13 words. When F rises, a link's input FIFO holds more than A entries, and
of its 1,020 entries for event data 1,020 - A are left. The event that took it
over A uses up to 13 of them, which leaves 1,007 - A entries, or
floor((1,007 - A) / 13) events. Each event of the run adds one event to the
FIFO. After the last event of the run, Warning takes at most 1 us to reach the
pins and the central trigger stops 2 us later, and by the spacing rule at most
4 more triggers arrive in those 3 us. The run and these 4 events must fit,
which gives the bound. The cap of 14 is the bound at the ALMOST_FULL default
of 768 (239 entries, 18 events). Events that the front end still owes for
triggers that arrived before F rose are not part of this sum. They are
limited by BUSY_SET, as derived above.

============  ==============  ==================
ALMOST_FULL   Room, events    FULL_EVENTS_ACTIVE
============  ==============  ==================
up to 773     18 or more      FULL_EVENTS, at most 14
774 to 786    17              FULL_EVENTS, at most 13
930 to 942    5               FULL_EVENTS, at most 1
943 to 955    4               0
956 and more  3 or fewer      0
============  ==============  ==================

From 943 on the flag follows F at once. From 956 on even that leaves room for
fewer than the 4 events that follow Warning, and only the occupancy thresholds
protect the input FIFOs.

Release 1.0 counted fragment trailers written while F >= FULL_LINKS_SET and
set the flag at FULL_EVENTS - 1 of them, so a run stopped with the builder and
the rule could act after one event. Only a trailer written while F was lower
ended a run. FULL_EVENTS was not bounded, and at its default of 1 the flag
followed F at once. The default is now 0, so the flag still follows F at once
unless a run length is written, and the 1 us from a threshold crossing to the
pins holds at the default for F as well as for O.

Release 1.1 stored a write above 14 as 14 and used FULL_EVENTS as written, so
with ALMOST_FULL above 773 a run of 14 events could overflow an input FIFO
before Warning.

Counters
--------

Error counters are 32 bits wide and stop at 2^32 - 1. Counter 16 x link +
kind is kept on sys in one of two block RAMs, the even kinds in one and the
odd kinds in the other, at word 8 x link + kind / 2. The two counters of a
word form a pair, so pair p holds kinds 2p and 2p + 1.

====  ==================  ========  ===========  ===========
Kind  Counts              Source    Pre-counter  Accumulator
====  ==================  ========  ===========  ===========
0     repaired frames     receiver  3            7
1     unrepaired parity   receiver  3            7
2     framing errors      receiver  3            7
3     first erratic bit   receiver  4            9
      of a trk cycle
4     losses of lock      receiver  2            7
5     format errors       checker   3            7
6     maximum words       checker   2            7
7     input FIFO full     checker   2            7
8     unlock in event     checker   2            7
9     link timeouts       builder   9
10    misalignments       builder   9
11    beyond trigger      builder   9
12    slow link           builder   9
13    second erratic bit  receiver  4            9
      of a trk cycle
14    third erratic bit   receiver  4            9
      of a trk cycle
15    resync cuts         checker   2            7
====  ==================  ========  ===========  ===========

The number of erratic bits of a link is the sum of kinds 3, 13 and 14. Up to
three erratic bits are decided in one trk cycle, and each erratic bit of a
cycle has its own pre-counter. The format error counter counts each format
error found, while the error word reports only the first of an event. Kind 15
counts the events that a resync flush cut short, from one strobe per link and
cut on the trk clock of the link's side.

Side counting
~~~~~~~~~~~~~

Each side of the chip counts its own links on its own trk clock, links 0 to
15 on trk_l and 16 to 31 on trk_r. A side keeps a pre-counter in flip-flops
for each link and each of kinds 0 to 8 and 13 to 15, 192 in all, which a
strobe advances by one. A row visit takes one link per trk cycle in turn, so
each link is visited every 16 cycles. The visit takes the link's twelve
pre-counters together with the strobes of that cycle and clears the
pre-counters. In the next cycle the twelve counts are added to the link's row
of accumulators, which is held in distributed RAM with one row per link.

Between two visits a pre-counter holds the strobes of 15 cycles. Kinds 3, 13
and 14 count at most once per trk cycle, at most 15 times, in 4 bits. Kinds 0
to 2 and 5 count at most once per frame. The tracker takes at least three
samples per bit, so a frame lasts at least 36 samples (4.5 trk cycles) on a
link that toggles every three samples, and these kinds count at most 4 times,
in 3 bits. Kind 4 needs a clean frame between two losses of lock, and kinds 6
to 8 and 15 count at most once per event or flush, so 2 bits hold them.

The accumulators are drained by pairs, pairs 0 to 4, 6 and 7 of every link,
112 in all. The drain goes through the links of pair 0, then those of pair
1 and so on, and drains a pair in the cycle when the row visit adds to that
link's row. When
either count of the pair, the additions of that cycle included, is not zero,
a record with the link, the pair and both counts is written into a 16-entry
dual-clock FIFO to sys, and both accumulators start again from zero. A pair
with both counts zero is passed over. When the FIFO has no room, the pair
waits for the next visit of its link, 16 cycles later, and its accumulators
keep counting meanwhile, so no count is dropped. The builder kinds 9 to 12
are zero in every side record.

===========  =====  ===========================================
Record bits  Width  Contents
===========  =====  ===========================================
26           1      clearing visit
25           1      last visit of a clear pass
24-21        4      link within the side
20-18        3      pair
17-9         9      count of kind 2 x pair + 1
8-0          9      count of kind 2 x pair
===========  =====  ===========================================

Merger
~~~~~~

The builder strobes of kinds 9 to 12 advance pre-counters on sys modulo 2^9,
held in a small RAM with a copy of each. A merger on sys works in turns of
three cycles. It takes a record from the left FIFO in the first cycle, a
record from the right FIFO in the second, and visits one builder pre-counter
in the third, where the difference to its copy is the count and the
pre-counter value becomes the new copy. The pre-counter and its copy are
read two cycles before the visit and pass one more register, so a visit
takes every builder strobe that reached the counters at least four sys cycles
before it and none later. A builder pre-counter is visited
every 384 sys cycles (6.4 us). The merger adds the two counts of a record to
the two counters of its word and writes them back three cycles later. A side
record writes only kinds 0 to 8 and 13 to 15, and a builder visit writes only
its own kind, so the sides and the builder never update the same counter. Two
records of one counter are at least 112 records apart, so the update needs no
forwarding.

A side FIFO gives up one record every three sys cycles (50 ns). Between two
records of a pair the side writes at most 111 other records, which the
merger takes in 5.6 us. Stepping over empty pairs costs at most one trk cycle
each (2.2 us in all), and a pair that found the FIFO full waits 16 trk cycles
(0.32 us). A slot is therefore visited at least every 9.0 us including the
crossing. The accumulator widths cover the largest count in that time
together with the 16 cycles of the pre-counter, 466 trk cycles. Kinds 3, 13
and 14 count at most 466 times, in 9 bits, and the other side kinds at most
67 times, in 7 bits. Kinds 9 to 12 count at most once per two sys cycles,
because an event or a link visit takes at least two, at most 192 times
between visits.

Clear pass
~~~~~~~~~~

A counter clear starts a clear pass. Each side marks its next 112 drains as
clearing, and the merger its next 128 builder visits. A clearing drain writes
a record even when both counts are zero, and the merger sets the counters
that the record writes to zero and drops the counts. A strobe up to the row
visit before the clearing drain of its pair is therefore dropped, and one
after it is counted. The pass ends when the last clearing record of both
sides and of the builder has been written, at most 592 sys cycles (9.9 us)
after the clear, and COUNTER_CLEAR in STATUS is set while it runs. The
builder visits alone take 384 sys cycles, so a pass lasts at least that long.
A strobe that comes before the clear request reaches sys is therefore
dropped, one that comes after the pass has ended is counted, and one in
between can be either.
A clear during a pass starts another pass when it ends. The pass needs both
trk clocks running. A read during the pass returns the old value or the
cleared one. The global counters and the peak occupancies are cleared at
the clear request itself, also when the request comes during a pass and its
own pass starts later.

Resets
~~~~~~

The pre-counters, the accumulators, the builder copies and the counters start
at zero at configuration and take no reset. The row visits, the drains, the
FIFOs and the merger take only the power-on reset. A trk or sys reset
therefore neither adds nor drops counts, and one side is never cleared alone.
A power-on reset clears the FIFOs and drops the counts they hold.

Global counters
~~~~~~~~~~~~~~~

Besides the error counters, sys keeps global 32-bit counters (triggers,
lost triggers, command errors, fragments and the four Ethernet counts), the
input FIFO occupancy of each link and its peak, and the peak trigger FIFO
occupancy. The interface specification lists their addresses.

Every global counter has a free-running source. The three trigger counts come
from 4-bit Gray pre-counters on mach, and the fragments from a 4-bit counter
on sys. The Ethernet counts are described below. The global counters are held in distributed RAM and are brought up to date
one per sys cycle in turn. Each adds the change of its source since its
previous turn, eight sys cycles (133 ns) before, taken modulo the width of
the source. In that time a trigger count advances at most 7 times (one
trigger per 25 ns crossing and one held back by the synchronizer) and the
fragment count at most 8 times, within the 15 that 4 bits can show. A read
returns a count that is up to eight sys cycles old.

The fragment count steps when the builder writes a fragment trailer into the
fragment buffer, a trailer that a flush cuts included. A sys reset that cuts
a fragment before its trailer is written leaves it uncounted, even when some
of its datagrams have left. A fragment whose trailer was written before the
reset is counted, even when the reset takes its last datagrams away.

The sources, their copies and the global counters take only the power-on
reset, so a reset of sys, mach or eth alone neither adds nor drops a global
count. A clear takes new copies of all sources and marks every global counter
fresh. A fresh counter reads zero and restarts from the change of its source
at its next turn, which gives the same counts as clearing all counters at
once.

The Ethernet unit reports its counts as four 8-bit values that run freely and
wrap (status_counts, bits 7-0 bad frames, 15-8 dropped requests, 23-16 ignored
messages, 31-24 retransmissions), and the global counters add the difference
between two readings. Each count is kept in the domain that detects its
events, and the counts, the handshake that carries the eth counts to sys and
its copy on sys take only the power-on reset. A reset of sys, eth or rx alone
therefore neither drops a counted event nor steps a value, and a reading
differs from the one before by the events in between. The receive side is
reset by an eth reset and by an rx reset, and an rx reset touches nothing
else.

====================  ======  ==============================================
Count                 Domain  An event that arrives during a reset
====================  ======  ==============================================
bad frames            eth     A frame in the receive path at an eth or rx
                              reset is lost with it and not counted. A sys
                              reset does not touch the count.
malformed requests    eth     as for bad frames
and requests without
receive room
requests dropped for  sys     A request in the request buffer at a sys reset
lack of staging room          is lost without a count, since it was never
                              refused. An eth reset does not touch the count.
ignored messages      eth     An acknowledgement or resend request arriving
                              during an eth or rx reset is lost with the
                              receive path and not counted.
retransmissions       eth     No resend is selected during an eth reset. A
                              resend selected before a sys reset is counted
                              even when the reset spoils its frame.
====================  ======  ==============================================

The dropped requests value is the sum of its eth and sys counts modulo 256.

Spy and playback
----------------

The SDRAM controller serves, in order of priority, refresh, the spy writer,
the playback reader and register access. Addresses are in 32-bit words, from
0 to 2^23 - 1.

The spy taps the fragment words as the builder writes them on sys and passes
them through a 512-entry dual-clock FIFO to sdr. When spy enable is set, the
capture starts at the next fragment header 0 at word SPY_START and fills the
ring from SPY_START up to SPY_END, wrapping at SPY_END. SPY_MODE selects the
stop condition.

====  ================================================================
Mode  The capture stops
====  ================================================================
0     only when spy enable is cleared (the ring is overwritten)
1     when the ring is full
2     after SPY_COUNT fragments
3     SPY_COUNT fragments after the first fragment with an error word
====  ================================================================

A capture stopped by clearing spy enable, or in modes 2 and 3, ends after the
trailer of the fragment in progress and holds whole fragments. In mode 1 the
last fragment can be incomplete. The spy does not stop the builder. If the
spy FIFO is full when a word arrives, the capture stops at once and the spy
overflow status bit is set. A reset of the spy FIFO also stops the capture at
once. Setting spy enable again restarts the capture at
SPY_START and clears SPY_FRAGMENTS and the wrap and overflow bits.

The spy FIFO fills only while the writer cannot write. Once the SDRAM is
ready the writer goes ahead of every read, and with a readback of 78.4 MB/s
it has 272 MB/s against the 240 MB/s at which the builder writes (see the
figures below), so the FIFO overflows only before SDRAM_READY is set at
power-on. A capture enabled then stops when the FIFO is full and sets
SPY_OVERFLOW. The stalled writer holds its first block, which leaves after 15
quiet sdr cycles with 1 to 8 words, and one word in its entry register, and
the FIFO holds 512 words, the one in its output register included. The tap
registers its writes, so the word after the last one that found room can
reach a full FIFO and is lost. The capture therefore keeps the first 513 to
521 words from SPY_START, which the writer writes once the SDRAM is ready.

Aperture bursts to another row of the capture's bank slow the writer most.
The spy goes first, but one aperture burst can be taken while the writer
fills its next block, and the bank then changes rows twice between two spy
bursts. After a spy write's column command the bank can be precharged 9
cycles later, the other row is open 2 cycles after that, and the aperture
column command comes at cycle 13. The spy's row takes the same 13 cycles
again after an aperture write (12 after a read), so the spy's column
commands are at most 26 sdr cycles apart. With refresh taking about 12
cycles in 450, the writer still moves 8 x 100 / 26 x 438 / 450 = 30.0
million words per second (120 MB/s). That covers average fragments at
100 kHz (78.4 MB/s) but not a run of largest fragments (197 MB/s), during
which steady aperture traffic in another row of the capture's bank can fill
the spy FIFO and stop the capture with SPY_OVERFLOW.

While a fragment of F words arrives at one word per sys cycle under such
traffic, the FIFO count on sys rises by at most F x (1 - 30.0 / 60) =
0.5 F, plus 16 words that arrive during one 26-cycle spacing before the
first spy burst and 3 words for the read pointer's crossing into the count.
For average fragments (F = 196) the count therefore stays at or below 118
words, and the FIFO empties again before the next fragment.

The host reads the capture through SDRAM_ADDRESS and the SDRAM aperture. Each
read or write of an aperture address accesses the word at SDRAM_ADDRESS and
then increments it, wrapping at 2^23. A block read over the aperture therefore
returns consecutive SDRAM words. A fragment starts at the only word whose top
byte is 0xE0, which lets the host find the first whole fragment in a wrapped
ring.

A capture can be read while it runs. A block read that the host sends after
it has read SPY_POINTER returns every word below that value as the spy wrote
it, as long as the ring has not turned over those words since. A word at or
past the value read can hold what the SDRAM held before the capture, or the
word that the spy has written since.

Playback sends the fragments held between PLAYBACK_START and PLAYBACK_END
through the sender in place of the builder's fragments. The region must start
with a fragment header 0. The reader ends a fragment at the word whose top
nibble is 1111, splits it into datagrams as the fragment buffer does, and
starts a new fragment every PLAYBACK_PERIOD sdr cycles, or later when the
sender is not ready. Words after the last trailer of the region are skipped.
At PLAYBACK_END the reader starts again at PLAYBACK_START, for
PLAYBACK_REPEAT passes, or until playback enable is cleared when it is zero.

The sender changes between the builder and playback only at a fragment
boundary. Live fragments wait in the fragment buffer during playback, and the
throttle reaches Busy if triggers keep coming. Setting playback enable stops
the spy as clearing spy enable does, and the spy cannot start while playback
is enabled. A playback therefore does not enter a capture or overwrite its
source.

The controller runs the SDRAM with CAS latency 2 and sequential bursts of
eight for reads and writes. Word address bits 10-9 select the bank, bits 22-11
the row and bits 8-0 the column, so a stream of consecutive words moves to the
next bank every 512 words. A readback that trails the capture by 512 to 1,536
words is in another bank, and one further behind shares the capture's bank
when the rows between them are a multiple of four. Across the wrap of a spy
ring this holds only for a ring of a multiple of 2,048 words (SPY_END minus
SPY_START), which the default ring is. A shared bank costs efficiency only,
since the far window of the SDRAM mix bench falls to 68.0 % at a lag of four
rows (runs/sdram_efficiency.md). Every access is one burst over an aligned
block of eight words, and the byte masks leave out the words that a write does
not carry. The controller keeps the last row of each bank open. A burst to the
open row of its bank needs only its column command, and such bursts follow
each other every eight cycles, so a sequential stream moves 400 MB/s between
row changes. A burst to another row first precharges its bank and activates
the row, and when the burst before it is in another bank these commands are
given while that burst is still on the bus. A write follows a read by 12
cycles and a read follows a write by 8. A refresh is made every 450 sdr cycles
(4.5 us), after a precharge of all banks, and takes the SDRAM for 9 cycles.
The interval is shorter than the part's 7.8 us so that an sdr reset alone
(2.56 us) cannot leave the part without a refresh for longer than that.

A row holds 64 bursts. The next row of a sequential stream lies in the next
bank, so its precharge and activate are given while the last burst of the row
before is on the bus, and refresh with the reopening of a row costs about 12
cycles in 450. Spy writes alone therefore reach about 97 %, 389 MB/s. A read burst
among spy writes takes 12 cycles for its 8 data cycles, so a readback of
78.4 MB/s (2.45 million bursts per second) takes 29 % of the SDRAM and refresh
3 %, which leaves 272 MB/s for spy writes. That exceeds the 240 MB/s at which
the builder writes, so the spy FIFO holds only the words that wait for a burst
in progress or a refresh. The SDRAM mix bench measures 77.5 % of its waiting
cycles for spy writes with a readback that follows the capture closely, and
70.5 % for one that trails it by about 21 rows (runs/sdram_efficiency.md),
against the requirements' 70 %.

After power-on the controller waits 200 us, precharges all banks, makes two
refreshes and loads the mode register. It then writes eight known words to
words 0x7ffff8 to 0x7fffff and reads them back to choose the cycle in which
read data is taken (interface specification, SDRAM timing budget). The
contents of those eight words are lost at power-on. After an sdr reset alone
the controller skips the wait and the training, keeps the chosen cycle and
loses no word. SDRAM_READY is set when the controller is ready for accesses.

The spy writer fills one block of eight words at a time and writes it when
it is full, when the ring turns at SPY_END, at a restart, or 15 sdr cycles
after the last word came. SPY_POINTER is the word after the last one whose
burst the controller has granted, and the controller serves every later
burst after that one, so every word below SPY_POINTER is in the SDRAM for
any read that follows. The pointer trails the words that the writer holds
by up to eight words, for 150 ns after the last word came and while its
burst waits. An error word is a word whose bits 31-29 are
101. In mode 3 the capture stops after the trailer of the SPY_COUNT-th
fragment that follows the first fragment with an error word, and with a
SPY_COUNT of zero it stops after that fragment itself. In mode 2 a SPY_COUNT of
zero captures one fragment. In mode 1 the writer drops every word after the
one at SPY_END - 1, SPY_WRAPPED stays clear, and SPY_RUNNING clears when the
ring is full, with SPY_POINTER back at SPY_START. SPY_START must be below SPY_END. SPY_RUNNING is set from the time
spy enable is set until the capture has stopped and its last word is in the
SDRAM. A restart, by setting spy enable again, waits for the trailer of a
fragment that is being captured, so the old capture keeps whole fragments.

Aperture reads are served from a read-ahead of 32 words that the unit fetches
from SDRAM_ADDRESS on, in bursts of eight. With no burst in flight a fetch
waits until the read-ahead has room for two bursts, and the second is asked
for once the first is granted and its room remains, so the pair shares one
request and one CAS latency and their column commands follow each other
every eight cycles. While
the spy writer holds words, room for one burst is enough, so reads fill the
gaps between spy bursts. A block read over the aperture is one streamed access. The register
bridge asks for every word of the block read up to the last aperture address
(0x01ff) at once, the SDRAM unit returns them one per sys cycle while the read-
ahead holds words, and SDRAM_ADDRESS advances by one for each. Words of a block
read that runs past 0x01ff are read one register access at a time from 0x0200
on. A streamed read thus delivers up to 240 MB/s, and the SDRAM unit bench
measures 233.8 MB/s for four streamed reads of 256 words with no other traffic
(commit 4dc0eab). Spy and playback bursts still go first. A write of
SDRAM_ADDRESS, an aperture write and a reset of sys or sdr discard the read-
ahead, and it starts again at SDRAM_ADDRESS. An aperture write is answered once
the SDRAM has taken the word. An aperture access after an sdr reset waits until
SDRAM_READY is set again.
Register access has the lowest priority, so it waits behind the spy and
playback.

The read-ahead holds words of at most the four blocks below its next fetch
block. A fetch is asked for while at most 23 words stand in the read-ahead
FIFO, a count that includes the word waiting at the FIFO's sys output. The
last word of a burst is counted neither in flight nor in the FIFO for one sdr
cycle, so at most 24 words, three whole blocks, lie below the block asked
for. A read-ahead started at the last word of a block with no other traffic
therefore reads four bursts and holds that word at sys and the three blocks
after it. The restart check covers the five blocks below the next fetch
block. When the controller grants a spy burst to one of them, the read-ahead
stops, and sys discards it and starts it again at
SDRAM_ADDRESS, as it does after a write of SDRAM_ADDRESS. The distance from
the spy's block to the next fetch block is taken in the cycle of the grant
and compared in the cycle after it. A block asked for in the grant cycle is
granted after the spy's burst, so it reads the new words and is not counted.
An aperture write that waits for its word holds the restart back until it is
answered. The count of restarts crosses to sys in the same snapshot as
SPY_POINTER, and the pointer is held one sdr cycle so that it never shows a
spy burst before the restart that the burst caused. sys applies the restart
in the cycle in which the new count arrives, on the edge on which a reply to
a SPY_POINTER read of that cycle leaves. A read that follows a read of
SPY_POINTER therefore never receives a word from before a spy write that the
value includes. Release 1.1 covered only four blocks and returned the old
word at sys in the SDRAM unit bench case "spy write over the read-ahead at
each stage" (runs/sdram_testbench.md). The
read-ahead also waits at the block of SPY_POINTER until an aperture access
waits for a word, so words past the pointer are fetched only when the host
asks for them, and the words just behind it are not fetched again after
every spy burst.

Playback plays the region from PLAYBACK_START to PLAYBACK_END - 1, and
PLAYBACK_START must be below PLAYBACK_END. When playback enable is set, the
reader clears PLAYBACK_FRAGMENTS and searches down from the end of the region
for its last trailer. Each pass then ends after that trailer, and a region
without a trailer plays nothing. Between fragments the reader skips every word
other than a fragment header 0. A fragment starts when its header 0 is read
and PLAYBACK_PERIOD sdr cycles have passed since the start of the previous
one, and PLAYBACK_FRAGMENTS counts each trailer passed on. The reader reads
each header ahead of its start and holds it, so while the sender keeps up the
starts are exactly PLAYBACK_PERIOD sdr cycles apart. The playback buffer
holds 1,024 words and 16 datagram descriptors and splits a fragment into
datagrams of at most 366 words, as the fragment buffer does. Clearing playback
enable ends the playback after the fragment in progress. PLAYBACK_RUNNING is
set from playback enable until the Ethernet side has taken the last word, and
the sender takes playback datagrams while it is set.

A reset of sdr stops the spy and playback, and each starts again only when
its enable is set again. A playback enable that stays set through the reset
does not restart playback. The reset also sets SPY_POINTER, SPY_FRAGMENTS and
PLAYBACK_FRAGMENTS to zero. The reset reaches the SDRAM unit through two
flip-flops of sdr, and every sdr register of the unit is cleared from that
copy on one edge, these counts, the count of read-ahead restarts and the
logic that feeds them included. The snapshot that carries the counts to sys
runs on through the reset but loads no copy while they are cleared. A read
during or after the reset therefore returns the value from before it or zero.

A reset of sys stops the spy as well. The words in the spy FIFO are lost and
those that the writer has taken are written, so the capture ends at a word of
the fragment being captured, or after the last whole fragment when the reset
comes between fragments. A spy enable that stays set through the reset does
not restart the capture. A playback goes on through a sys reset, because the
reader, the playback buffer and both enables are kept, but the live fragments
that wait in the fragment buffer are lost with it. The sender gives up the
played datagram that it is sending and the one pending, as it does live ones,
and the selection drops the one that it shows, the remaining words of all
three and the rest of their fragments from the playback buffer. Up to three
played fragments are therefore lost, the next one is sent whole, and
PLAYBACK_FRAGMENTS still counts the lost ones. A played fragment of several
datagrams whose first datagram has left before the reset stays incomplete.

A reset of eth drops the playback fragment being written to the playback buffer, and
the reader skips its rest, so only whole fragments are sent.

Registers
---------

All registers are on sys and are reached through the register bridge of the
Ethernet unit. Values used in other domains are carried there through
synchronizers. MAX_WORDS and LOCK_LIMIT take effect on trk within 1 us, and an
event or frame in progress at that time can be checked against either value.
The register file spaces two writes of one group of such settings by 4 sys
cycles (interface, Register access), so a destination never takes a value
that was not written. The Ethernet unit takes the addresses, the port and RESEND_TIMEOUT at the
start of each frame. Status from other domains is read from copies on sys, so
no register read waits on a clock that can stop.

Register values are set to their defaults only by power-on reset. A sys reset
alone keeps them, and the host keeps its connection.

===============  ==============================================
Addresses        Contents
===============  ==============================================
0x0000-0x0006    identification, control, status, link masks
0x0010-0x0017    link and builder settings
0x0020-0x0028    Ethernet addresses, UDP port, resend timeout
0x0030-0x003f    throttle
0x0040-0x004f    spy, playback and SDRAM access
0x0050-0x005f    global counters
0x0100-0x01ff    SDRAM aperture
0x0200-0x023f    input FIFO occupancy and peaks
0x1000-0x11ff    error counters, 16 x link + kind
===============  ==============================================

The register table, the fields of CONTROL and STATUS and the outcome of
colliding requests are in the interface specification.

Machine clock loss and resync
-----------------------------

A counter on mach toggles a signal every four mach cycles. A watchdog on osc
samples it through a two-flop synchronizer and declares the machine clock
missing when the signal has not changed for 8 osc cycles (320 ns). It
declares the clock present again when the mach PLL is locked and the signal
has changed within each span of 8 osc cycles for 4,096 osc cycles (164 us). While
the clock is missing or the PLL is unlocked, the mach domain is held in
reset. Out of Sync is at the pins within 1 us of the last machine clock edge.
Register access and the other domains go on. No trigger can arrive, and the
builder finishes the fragments it has triggers for and then waits.

Sys keeps three flags that describe whether the event numbering is in step.

======================  ===============================  ===========================
Flag                    Set by                           Cleared by
======================  ===============================  ===========================
resync needed           sys reset, mach reset, a lost    the end of a flush that
                        trigger                          started with mach out of
                                                         reset
count reset needed      sys reset, mach reset            an event counter reset
                                                         received with mach out of
                                                         reset
flush in progress       a resync                         the end of the flush
======================  ===============================  ===========================

The synchronization state is in step when the mach domain is out of reset and
none of the three flags is set. Otherwise the throttle shows Out of Sync. A
trigger is lost when it finds the trigger FIFO full, or its write port not
ready outside a flush. The event counter still counts it, and it is counted
as a lost trigger.

A resync comes from a resync broadcast or from the resync bit of CONTROL. A
resync that arrives during a flush joins it. The flush runs in three steps:

#. The builder is flushed first. It closes an open fragment as cut, discards
   its trigger, clears the blocked flags and resets the credits.
#. The trigger FIFO is reset from its sys side, which resets both sides, and
   all checkers are flushed. A checker closes its open event and resets its
   input FIFO through the same handshake.
#. When both ports of the trigger FIFO are ready again and all checkers
   report flush done, the flush requests are removed, the almost-full run
   count is set to zero and the builder resumes.

Because the builder is flushed first, no word of a flushed input FIFO follows
the trailer of a cut fragment. A flush finishes within 2 us, unless a trk
domain is in reset, in which case its checkers report flush done after the
reset ends. Triggers lost during a flush are counted but do not set resync
needed. The central trigger is ASSUMED to send no trigger from a resync until
Out of Sync clears, and to send a resync no sooner than 13 us after its last
trigger, which lets the front ends finish their events.

After a machine clock loss, Out of Sync holds until a resync has been
carried out and an event counter reset has arrived, in either order, after
the mach domain left reset. The front ends receive the same event counter
reset and restart their numbering in step with the event counter. A
resync without a clock loss shows Out of Sync from the resync until the flush
has finished. Power-on counts as a sys reset, and the first run also begins
with a resync and an event counter reset.

Resets
------

Power-on reset holds all domains in reset until the local PLLs lock, and then
releases each domain through its reset synchronizer. The mach domain
is released when the machine clock is present as well. Writing one to a reset
bit of CONTROL resets that domain alone for 64 osc cycles (2.56 us). A reset
of sys, eth or rx written by register starts once no register reply is
outstanding (interface specification, Register access), so the reply to the
writing request has left the MAC and the host sees the write acknowledged.

A reset of either side of a dual-clock FIFO clears both sides. The other
side closes three or four of its own cycles later through the reset
handshake and is cleared on the next edge, and neither port accepts a
transfer until both sides have left reset. A FIFO therefore drops what it
held when either of its domains is reset. Register requests that arrive while
sys is in reset are dropped without a reply. A request in the
first cycle after a reset ends waits until the FIFO ports are ready and is
then served.

The Ethernet unit sees the end of a sys reset through a two-flop synchronizer,
a few eth cycles late. While the request FIFO is in reset it holds up to 8
entries of the request last started and sends them on once both ports are
ready. A request whose start has been held for 8 eth cycles of the sys reset
as the unit sees it is dropped, without a reply or a count. In the unit
testbench case "request at the end of a sys reset" every request whose header
is checked from 7 eth cycles before the end of the reset onwards is served,
with at most 7 entries held, and every earlier one is dropped. A request that
outgrows the held entries loses words and is refused on sys by its word count.

==============  =========================================  ==========================================
Domain          Its reset alone clears                     The other domains see
==============  =========================================  ==========================================
sclk_l, sclk_r  the sample gearbox and the sample FIFOs    the receivers of that side get a gap in
                of the 16 links of that side               the sample stream and count the errors it
                                                           causes as usual
trk_l, trk_r    receivers (HUNT, unlocked), checkers       sys sees the side's input FIFOs empty. A
                (open events abandoned), the sample and    copy in progress ends with a truncated
                input FIFOs of the side's 16 links         trailer from the builder, and missing
                                                           events give timeout or misalignment
                                                           words. Pre-counters and blocked flags
                                                           are kept
sys             builder, throttle (Out of Sync), the       checkers abandon open events. Queued
                synchronization flags (resync and count    triggers and events are lost, so a resync
                reset needed), register bridge, scanner    and an event counter reset are needed.
                position, blocked flags, credits and       The sender drops the datagram it is
                each FIFO with a sys side (trigger FIFO,   taking and any selected after it, as
                input FIFOs, fragment buffer, spy FIFO,    below. Register values, counters,
                request and reply FIFOs)                   copies and pre-counters are kept
mach            trigger decoder, event and bunch           Out of Sync until a resync and an event
                counters, trigger FIFO                     counter reset
eth             transmit MAC, sender, resend window,       the builder drops the rest of an open
                fragment buffer, reply FIFOs               fragment and starts the next one whole.
                                                           Sequence numbers restart at
                                                           SEQUENCE_START with a new session.
                                                           Replies not yet sent are lost
rx              receive MAC, frame checks, receive         frames arriving during the reset are
                buffers                                    lost, and a frame that the frame checks
                                                           hold when it starts is dropped without a
                                                           count. A lost acknowledgement is
                                                           recovered by the retransmit timer.
                                                           Sequence numbers, the sender and the
                                                           resend window are kept
sdr             SDRAM controller, spy writer, playback     spy and playback stop. The SDRAM is
                reader, spy FIFO                           initialized again, and aperture accesses
                                                           wait until it is ready. Words already
                                                           written are kept
==============  =========================================  ==========================================

A datagram that the sender is taking from the fragment buffer when the buffer
is reset is dropped without using a sequence number. The buffer's eth side
closes three or four eth cycles after the sys reset rises and empties on the
next edge. The datagram selection sees the cut on the edge on which the eth
side closes, and the sender on the edge on which it empties.
The datagram being sent then misses words, and a new datagram selected after
it misses all of them. Every data frame that is pending or being sent when the
sender sees the reset, resends included, goes out with a spoiled FCS, and no
new datagram or timeout is selected until those frames have been sent. The
select stage holds one frame, so a sys reset spoils at most two data frames
selected before it, and the datagram that the sender is taking from the
fragment buffer is always one of them. A resend that the host requests during
the reset is spoiled as well when it is taken before the reset ends, because
the sender marks every frame taken in that time. The descriptor and the word that the SDRAM unit's datagram select
shows for the fragment buffer are dropped with the reset, so no datagram of the
emptied buffer is selected after the rollback. The
window is then set back to the first datagram that missed a word: next, the
write pointer, the outstanding count and the free room return to their values
before that datagram was selected. Its sequence number goes to the next
datagram, so the host sees no gap and no word of a cut datagram is sent with a
good FCS. A resend spoiled in this way is recovered by a later request or the
timer.

A datagram that the host asks for while a sys reset runs reaches the host
whole within R + 50 us of that request, where R is the time after which the
host asks again (Receive side). The request that follows after R finds at
most the two spoiled frames still to be sent, one frame on the wire and a
register reply ahead of it in the select stage, and then takes one frame of
its own. A frame of 366 words takes 1,538 bytes of line with its preamble and
gap, or 12.3 us, so the wait is 4 x 12.3 us + 0.7 us = 49.9 us. For the
testbench's host (R = 30 us) the bound is 80 us. A host that does not ask
again gets the datagram from the retransmit timer, RESEND_TIMEOUT after base
last advanced, when it is base. The Murphi models of the resend window leave this rollback out, and
the unit testbench covers it.

Work in flight at a sclk, trk or mach reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample FIFO of each link takes only the first four cycles of a sclk or
trk reset of its side. Its reset handshake is therefore over long before the
domain is released, and the samples taken in the first sclk or trk cycle after
the release reach the receiver. The receiver restarts with a trk reset, and
with a sclk reset when the sample FIFO's read side closes three or four trk
cycles later, unlocked and hunting. It drops the frame it was receiving
without a count, and a frame that it had decided but not yet handed to the
checker is lost as well. That can happen to a frame decided from samples
taken less than 400 ns (160 samples) before the reset rose.

A sclk reset holds the gearbox of the side. The IDDRX2F keeps sampling, and
the gearbox's first word after the release pairs four idle samples with the
four samples taken in the sclk cycle before the release edge. The receivers
therefore restart at the sample taken 10 ns (4 samples) before the release
edge and see an idle line before it, and a start bit whose first sample falls
in the first sclk cycle after the release is received. The checkers keep
running and see the lock of their receiver fall. An open event is therefore
cut as on a loss of lock, with the unlock error word (code 5), the parity
error word where one is owed and a truncated trailer. The cut counts as an
unlock in an event (kind 8), and no loss of lock (kind 4) is counted. The link
is blocked when the builder removes the cut event and rejoins at its next
clean event. The rest of the cut event is discarded up to the next header
without a format error.

A trk reset also resets the checkers of the side and, two trk cycles after it
rises, their input FIFOs. An open event is abandoned without a word or a count,
every event that the builder has not read is lost, and the builder reports the
missing events as in the table above. The sample FIFO runs on during the
reset. The receiver leaves reset three trk cycles after the release and starts
with the word that the FIFO holds then. Its first sample is the one taken
60 ns (24 samples) before the release edge, and a start bit whose first sample
falls in the first trk cycle after the release is received. The write port of
the input FIFO takes words 9 or 10 trk cycles after the release in the link
checker unit bench, long before the first word from the restarted receiver,
four frames or 600 ns, can reach it.

A mach reset clears the trigger decoder, the event and bunch counters and the
trigger FIFO. The command cell (IDDRX1F) takes no reset, so the first edge after
the release presents the whole crossing that starts at the release. The
decoder ignores every crossing from the one that the first edge after the rise
of the reset would present up to the one before the release, and a broadcast
frame that the reset cuts is dropped without a command error. Triggers queued
in the trigger FIFO are lost without a count. The write side of the trigger
FIFO leaves reset with the mach domain, sees the read side's acknowledge
again through two flip-flops, drops its request and opens once the read side
has dropped its acknowledge, so the FIFO takes writes from the eighth mach
edge after the release in the mach reset cases. A trigger in one of the
first six crossings from the release is decoded, advances the event counter
and is counted as a lost trigger.

Where the clock phases decide the outcome for the item that meets the reset,
the testbench records which outcome occurred and the reference model checks
that it is one of these before it predicts everything else exactly:

=========================================  ==========================================
Item                                       Outcomes allowed
=========================================  ==========================================
frame decided less than 160 samples        handed to the checker or lost
before a sclk or trk reset rises
first sample of a receiver after a sclk    the sample taken 10 ns before the release
reset                                      edge, after four idle samples
first sample of a receiver after a trk     the sample taken 60 ns before the release
reset                                      edge, for the clock phases of the testbench
crossing before a mach edge on which the   decoded or ignored
reset rises
visit of a link by the builder while a     finished before the input FIFO closes,
trk reset of its side starts               cut by a builder truncated trailer after
                                           any word that the read side can take
                                           before the FIFO closes (none included),
                                           or begun on the reset FIFO
=========================================  ==========================================

The restart samples depend on the phase in which the sclk divider starts
against trk, which is fixed in simulation. Other phases were not simulated.

Work in flight at a sys, eth, rx or sdr reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone meets the transfers that its logic is carrying.
No error word marks what it loses, and the host sees the loss only as
fragments or replies that never arrive.

A sys reset loses the fragment that the builder is writing and every
datagram still in the fragment buffer, the one that the sender is taking
included. A fragment whose datagrams have all left before the sender sees the
reset is delivered. The host therefore receives an unbroken run of the
fragments that the builder started before the reset, in trigger order and
with no gap in the sequence numbers, and no fragment after it until a resync
and an event counter reset. A fragment of several datagrams can lose its
later datagrams only, and the host then sees its first datagrams without a
last flag. Triggers still in the trigger FIFO are lost without a count, and a
trigger that arrives during the reset is counted in TRIGGERS_LOST. FRAGMENTS
counts a lost fragment whose trailer was written before the reset, and a
builder error word written for it before the reset stays counted.

An eth reset cuts the frame on the wire, whatever it carries, so the host
sees a short frame or a bad FCS. The resend window and the fragment buffer
are cleared, so a datagram that has not wholly left is lost and never sent
again. The builder is held while the buffer is in reset and drops the rest of
the fragment that it is writing. The sequence numbers restart at
SEQUENCE_START and the IPv4 identification at zero with the first fragment
that the builder starts after the reset, and the datagrams carry the next
session. The host therefore receives the fragments that left before the
reset, then a gap of whole fragments, then the fragments started after it,
the first of them numbered SEQUENCE_START. No register reply is on the wire
at an eth reset, because the reset waits for it. Block read replies are not
waited for, so one that is queued or on the wire is lost, and the host repeats
its request. FRAGMENTS and the builder's error counters include the lost
fragments, because the builder wrote them whole.

An rx reset loses the frame that is being received when it starts and every
frame that starts while the receive side is in reset. A lost register request
gets no reply and is repeated by the host, and a lost acknowledgement is
replaced by the next one. A frame whose first byte reaches the receive MAC in
the first rx cycle after the release is received whole.

An sdr reset cuts a spy burst in progress, so a capture ends at any word of
the burst being written and SPY_RUNNING clears. An aperture fetch in progress
is abandoned together with the read-ahead. A register access that waits for
it is held through the reset and is served from SDRAM_ADDRESS once the
controller is ready again, so it returns the words of the addresses that it
asked for, and none is lost or doubled. No counter moves.

A reference model that does not follow the sender and the line cannot tell
which of the fragments near a sys or eth reset left before it. The fragments
that the reset may meet are those that the builder may start before the
latest start of the reset, or for an eth reset before the builder can see its
end, and whose datagrams may not all have left 13 us (one frame of 366 words
and its gap) before its earliest start. For these fragments the outcomes
allowed are as follows:

* sys: the fragments delivered form a prefix of them in trigger order, and the
  rest are lost. FRAGMENTS and each builder error counter may lie anywhere
  from the count without the lost fragments to the count with them.
* eth: a prefix is delivered before the restart of the sequence numbers, a
  suffix after it, the first fragment of the suffix numbered SEQUENCE_START
  in the next session, and the fragments between are lost. Without a suffix
  the next fragment is numbered SEQUENCE_START.

Every other fragment, datagram and counter is predicted exactly.

Model timing
------------

Most results follow from the input streams alone. The following also depend on
when events reach sys, and a reference model predicts them only if it follows
the timing of the trigger FIFO and the builder: the occupancy in fragment
header 1, the warning words, whether a link is empty, matching or ahead when
the builder reaches it (and with it the misalignment, timeout and slow link
words, the blocked flags and summary words), the fragment that carries a
dropped event error word, and the throttle state. Where a
model does not follow that timing, the testbench chooses traffic in which these
cases are decided by wide margins and checks the rest against the rules above.
