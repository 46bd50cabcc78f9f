# Reference model

The reference model predicts every data datagram and every error counter of the concentrator from the same pin-level stimulus that the testbench drives. It decodes each link's sample stream with the receiver algorithm of the specification, sample by sample, and never uses what the front-end emulator meant to send. Three programs are built from these sources:

| Program | Use |
|---|---|
| `stimulus` | front-end and trigger emulator, turns a scenario into sample, trigger and host files |
| `reference` | the model, turns those files into the predicted datagrams, counters and traces |
| `compare` | checks a datagram log and the register reads of the testbench against the prediction |

```
make -f model/reference/reference.mk reference         # build
make -f model/reference/reference.mk reference-test    # unit tests of the model
make -f model/reference/reference.mk reference-cases   # stimulus and prediction of every scenario
make -f model/reference/reference.mk reference-check   # the compare tool on clean and corrupted logs, readbacks and pin times
```

Every scenario `tests/cases/NAME.scenario` is expanded into `build/reference/cases/NAME/`.

## Time base

All files start at a common instant t0. Sample n of every link is taken at t0 + 2.5 ns × n, and crossing j spans t0 + 25 ns × j to t0 + 25 ns × (j + 1), so crossing j starts at sample 10 j. Before t0 the testbench applies the host actions, drives every link pin high and keeps the trigger pair idle (accept 0, broadcast 1). The testbench drives each link pin so that the concentrator's sample instant n sees sample n, and drives the accept bit in the first half of a crossing and the broadcast bit in the second half. Every link file and the trigger file cover the same time, which is a whole number of 32-sample words and of crossings.

The trigger pair follows the machine clock. When the testbench offsets it with `+machine_ppm`, crossing j of the trigger file starts at t0 + P × j instead, where P is the period that the command driver uses, 25,000 ps / (1 + ppm × 10^-6) rounded to a whole picosecond. At -30 ppm P is 25.001 ns, so crossing j comes j ps late, 4 us after 100 ms. `reference --bench FILE` takes P from the case's plusargs and uses it for every trigger, broadcast, machine clock stop and mach reset, and reports a problem when a `period` line of the testbench's `resets.txt` gives another value. `stimulus --resets` places the trigger of the first cycle after a mach reset, and the broadcast frame that the reset cuts, with the P of that line. Host actions are timed by the testbench on the nominal 25 ns and keep it. Without `--bench` P is 25 ns.

## Stimulus files

| File | Contents |
|---|---|
| `linkNN.samples` | samples of link NN (00 to 31) |
| `trigger.txt` | trigger command stream |
| `host.txt` | register writes made before t0 |
| `actions.txt` | host actions during the stream and machine clock stops |
| `timing.txt` | timing settings of the model for this scenario, often empty |
| `intent.txt` | events the emulator sent, for reading only |
| `sent.txt` | words of every event sent, one event a line as `LINK TRIGGER WORD ...`, only for a scenario with `intact` |

A sample file holds one line per 32 samples. A line of eight hexadecimal digits carries samples 32 k to 32 k + 31, the oldest in bit 0. A line `i N` stands for N words of 32 samples that are all high.

The trigger file lists only the crossings that differ from idle, one per line as `CROSSING ACCEPT BROADCAST` in decimal, in ascending order. Its last line `end N` gives the number of crossings in the file.

A host file line `write AAAA DDDDDDDD NAME` is a register write of the hexadecimal data D to the hexadecimal address A. The name is for reading only.

An action file line starts with the crossing at whose start the action is due, counted from t0:

| Line | Action |
|---|---|
| `C write AAAA DDDDDDDD NAME` | register write |
| `C read AAAA NAME` | register read, whose value is printed and not checked |
| `C reset DOMAIN [inflight] [first]` | CONTROL write of the reset bit of the domain, then a STATUS read timed to the end of that reset |
| `C stop N` | the machine clock pin stops for N crossings, which go on counting |
| `C stall N` | the host sends no acknowledgement for N crossings |
| `C spy_read AAAAAA N` | once the spy has stopped and the SDRAM is ready, N SDRAM words read from the hexadecimal word address A over the aperture |
| `C second_read AAAA NAME` | register read from a second host, sent together with an ID read of the first host |
| `C join N` | the host program restarts, is away for N crossings and joins from SESSION, WINDOW_BASE and WINDOW_NEXT |

## Scenario files

A scenario is a list of lines, each a keyword and its values. Text after `#` is ignored. Times are in microseconds. Trigger lines are taken in order from a cursor that starts at crossing 0.

| Line | Meaning |
|---|---|
| `seed N` | seed of every random choice |
| `register NAME VALUE` | register write before t0 (LINK_TIMEOUT, MAX_WORDS, ALMOST_FULL, LOCK_LIMIT, WAIT_CREDIT, WAIT_BURST, REJOIN_MARGIN, TRIGGER_WARN, LINK_ENABLE) |
| `drain WORDS` | slowest fragment drain the model assumes, in words per microsecond (default 20) |
| `room WORDS` | words the slow corner can hand to the sender before it stalls (default 8,160, the fragment buffer) |
| `reply_wait US` | longest wait of the reply to a sys, eth or rx reset write behind a frame on the wire, added to the latest start of the reset (default 0) |
| `tail US` | idle time after the last activity (default 200) |
| `intact` | every event sent must reach its fragment unchanged, checked against `sent.txt` besides the prediction |
| `sdram_ready US` | earliest time after t0 at which the SDRAM is ready after power-on, for a capture enabled before it (default none) |
| `idle US` | advance the cursor |
| `broadcast NAME` | broadcast frame at the cursor: `bunch_reset`, `event_reset`, `resync`, or `bad` (an event counter reset with wrong parity) |
| `periodic N US` | N triggers, US apart |
| `burst N CROSSINGS` | N triggers, CROSSINGS apart |
| `poisson N KHZ [MINIMUM]` | N triggers with exponential spacing, at least MINIMUM crossings apart (default 3) |
| `write NAME VALUE` | register write at the cursor, by name (`CONTROL`, `WARNING_SET`, `LINK_TIMEOUT`, ...) or hexadecimal address `0xAAAA` |
| `read NAME` | register read at the cursor |
| `reset DOMAIN [inflight] [first]` | reset of one domain at the cursor: `sclk_l`, `sclk_r`, `trk_l`, `trk_r`, `sys`, `mach`, `eth`, `rx` or `sdr`. `inflight` makes the testbench require work in flight at the reset, and `first` a transfer in the first cycle after it (tb/README.md) |
| `clock_stop US` | the machine clock stops at the cursor for US, without moving the cursor |
| `ack_stall US` | the host withholds acknowledgements from the cursor on for US, without moving the cursor |
| `spy_read ADDRESS WORDS` | readback of WORDS SDRAM words from the hexadecimal word ADDRESS at the cursor, without moving the cursor |
| `second_read NAME` | register read from the second host at the cursor |
| `host_restart US` | the host program restarts at the cursor, is away for US and then joins the stream, without moving the cursor |
| `link SELECTION PROPERTY...` | front-end properties of `all`, one link `N` or a range `A-B` |

Link properties follow each other on one line. Events are named by their trigger's ordinal E, counting from 1. Word W counts from the header (0), byte B from the first byte sent (0), and frame bit from the start bit (0) to the stop bit (11).

| Property | Meaning |
|---|---|
| `words MIN-MAX` | data words per event between header and trailer |
| `latency MIN-MAX` | time from trigger to the earliest start of the event |
| `ppm X` | frequency offset of the front-end clock |
| `ppm_within X` | a further offset drawn uniformly within ±X for each link, listed in `intent.txt` |
| `jitter NS` | standard deviation of every edge, clipped to 0.4 bit |
| `gap BITS` | idle bits between frames of an event (default 0) |
| `pause P MIN-MAX` | MIN to MAX idle bits more after a share P of the frames |
| `step_frames P SAMPLES` | in a share P of the frames, every edge from the leading edge of a random bit of the frame on moves by SAMPLES, later or earlier at random |
| `zero_byte` | measurement words are 0x40rr00rr, so the third byte is a run of ten low bits from the start bit to the flag |
| `fe_error P` | probability that a data word is a front-end error word |
| `step US SAMPLES` | delay every later edge by SAMPLES (negative is earlier) |
| `stall US DURATION` | no frame starts inside the interval |
| `silent` | the link sends nothing |
| `silent_until US` | events whose earliest start is before US are not sent |
| `drop E`, `drop_every K` | event E, or every K-th event, is not sent |
| `size E N` | event E has N data words |
| `weak E W B BIT` | the two centre samples of the bit are inverted, a 3:2 vote for the right value |
| `wrong E W B BIT` | the three centre samples are inverted, a 3:2 vote for the wrong value |
| `wrong_weak E W B BIT SECOND` | BIT wrong and SECOND weak, a parity failure with two suspect bits |
| `flip E W B BIT` | every sample of the bit is inverted, a parity failure without a suspect bit |
| `unlock E W US` | US of random levels after word W, then the rest of the event |
| `runaway E N` | event E has N data words and no trailer |
| `no_trailer E` | event E has no trailer, so the next header arrives inside it |
| `event_bits E MASK` | header event number of E inverted in MASK, with correct parity |
| `bad_type E W` | word W of E gets type 110 |
| `bad_count E` | trailer word count of E one too high |
| `bad_flag E W B` | byte B of word W sent with the wrong flag, with correct parity |

A fault that names a word the event does not have stops the generator with an error, and so does a trigger or broadcast inside a machine clock stop. The front ends take their event and bunch numbers from the trigger stream alone, so a reset or clock loss of the concentrator leaves them counting until the next broadcast.

## Datagram log

The testbench writes one line per data datagram, in sequence order after the host has delivered them in order, with duplicates removed:

```
SEQUENCE FLAGS WORD WORD ...
```

SEQUENCE is the datagram's sequence number and FLAGS its flags byte, both in decimal. A line `session N` gives the tag of the data datagrams that follow it, which is 0 before the first such line. Each WORD is one fragment word of the payload as eight hexadecimal digits, in payload order. The 8-byte datagram header is not written. Lines starting with `#` are ignored.

The prediction `prediction.txt` has the same form. A predicted word can carry a range for a field that depends on timing, as `e1000253:occupancy=0-3` (bits 20 to 12 must lie in the range, the rest must match) or `d2000000:value=49-60` (bits 8 to 0). Each eth reset starts a new session, and the first fragment sent after it carries the next session number and the SEQUENCE_START that the last write before the reset action gave (0 without one). Two eth resets with no fragment between them step the session twice. The session and the sequence number of every datagram are compared, and sequence numbers wrap at 2^32. `compare PREDICTION LOG` stops at the first difference, prints it with the words around it, and exits with status 1. `compare --realize PREDICTION` writes a log with every range at its low end.

`compare --intact SENT LOG` checks the log against what the front ends sent rather than against the prediction, because the model's receiver can lose the same bits as the design. Every event of `sent.txt` must be copied exactly once, word for word with the link number in its header, into the fragment of its own trigger, and no fragment may carry an error word. The tool prints the counts of intact, changed, missing and surplus events and of the error words by code, and exits with status 1 unless every event is intact.

The predicted counters are in `counters.txt`, one line `LINK NAME VALUE` per link and counter. The names are repaired, parity, framing, erratic, unlock, format, max_words, fifo_full, unlock_in_event, timeout, misaligned, beyond, slow and resync_cut (kind 15). When the testbench writes the counters it read in the same form, `compare PREDICTION LOG COUNTERS OBSERVED_COUNTERS` checks them too.

The link counters are followed by the global counters, one line `global NAME VALUE` each, by the peak input FIFO occupancy of each link, `peak LINK VALUE`, and by four spy and playback registers as read after the run, `register NAME VALUE` for spy_pointer, spy_fragments, playback_fragments and spy_overflow (STATUS bit 16). A value that depends on timing which the model does not follow is predicted as a range `LOW-HIGH`, and the observed value must lie in it. The compare tool fails on a counter line it cannot read, on a predicted counter missing from the log, on an observed one without a prediction, and on a prediction that lacks a global counter or a peak. `reference --bench FILE` reads the plusargs of the case (tests/cases/NAME.tb), because the Ethernet counts follow from what the host model does.

A CONTROL write with COUNTER_CLEAR during the stream reaches sys 0.6 to 3.0 us after its crossing, and the counters then hold what came after it. The link runs again on samples cut at an idle point at least 1 us before that span and at one after the span plus the 9.9 us of a clear pass, and each receiver and checker counter lies between the total less the later cut's count and the total less the earlier one's. The builder kinds are not placed in time, so they range from zero to their total. A trigger counts when it reaches sys 25 to 500 ns after its crossing later than the clear, a fragment when its trailer comes later in either corner, the Ethernet counts range from zero, and a peak lies between the largest event whose header comes after the span and the largest occupancy held after its start. The counts of the last clear are predicted, and a broadcast error before a clear is reported as a problem.

| Counter | Prediction |
|---|---|
| triggers | trigger FIFO entries written, every decoded trigger outside a mach reset less the lost ones |
| triggers_lost | triggers that arrive certainly inside a flush or a sys reset, when the write port of the trigger FIFO is not ready, and triggers that find its 256 entries taken |
| command_errors | broadcast frames with a parity or stop bit error, outside a mach reset |
| fragments | fragments built, cut ones included |
| frames_bad | `+bad_frames`, up to one more for each sys, eth or rx reset |
| requests_dropped | `+bad_requests`, up to one more for each sys, eth or rx reset |
| retransmits | from L to 2 L + T + 4 R |
| messages_ignored | 0 for a host without losses, otherwise 0 to 3 L + 2 T + A + 4 R |
| peak | from the largest event of the link to the sum of that event and every earlier one not yet removed |

L is the number of datagrams that the host loses (`+drop_data`, `+drop_count`), asks for again (`+duplicate`) or holds back in a sys reset (`+resend_in_sys_reset`, up to (5 us + `reply_wait`) / 12.3 us + 1 for each, rounded up, in the high ends only), A the number of lost acknowledgements (`+drop_ack`) and R the number of sys, eth and rx resets. Each loss needs at least one resend, and the host repeats its request every `resend_wait_us` until the copy arrives, which is taken to be within 25 us. The factor 2 of each L below is therefore 1 + ceil(25 / `resend_wait_us`), which is 2 at the default of 30 us. Each join adds up to 128 retransmits and 128 ignored messages, twice an assumed 64 datagrams that the device sent while the host was away or that it had not acknowledged. The retransmit timer can fire only when the host holds an acknowledgement for more than 400 us (0.8 of the default RESEND_TIMEOUT of 0.5 ms) through `+ack_delay_us`, `+slow_host` or a stall, and T is then the length of the stream plus 3 ms of drain in units of RESEND_TIMEOUT. Every copy that arrives can prompt an acknowledgement that repeats base, and every resend request can find its datagram released, which gives the high end of messages_ignored. The margin of four messages for each sys, eth or rx reset is assumed, not derived, and covers an acknowledgement, a resend request and a register request that meet the reset. The high end of a peak takes an earlier event as present when the later corner removes it less than the guard time before the header of the event reaches the pins. An event that the builder never removes counts as present to the end, so the high end is capped at 1,024 entries.

## Register reads

The testbench logs every operation of a register reply and every block read reply in `registers.log`, with the times at which the request left the host and the reply arrived (tb/README.md, Outputs). `reference --registers LOG` gives each read operation and each word of a block read one line in `register_prediction.txt`:

```
LINE WORD NAME RULE
```

LINE is the line of the log and WORD the word of a block read, or `-` for an operation. RULE is a sequence of terms, all of which must hold: `exact V`, `bits MASK V` (the masked value equals V), `field LSB WIDTH LOW HIGH`, `onehot LSB WIDTH`, `oneof MASK V,V,...`, `free REASON` (not predicted), `elsewhere REASON` (compared by another check), `written` and `block` (the write and block read operations themselves). `compare --registers PREDICTION LOG` checks every line of the log against its rule, prints each mismatch with the read's time, and prints the reads that are not predicted with their reasons. It fails on a line of either file that it cannot read, on a read without a rule and on a rule without a read, and `reference` fails on a register that has no rule. The echo of a write is checked by the host model.

The register is sampled on sys at some instant between the request and the reply. A flag that the stream changes is predicted where the model's state cannot change over that span, widened by 1 us on both sides for the crossing to sys, and left free where it can. A count is bounded by the model's counts at the two ends of the span. Times before t0 (the bring-up) are negative.

| Register | Rule |
|---|---|
| ID, VERSION | exact, 0x48444151 and 0x00010003 |
| SESSION | from the eth resets that certainly started before the request to those that may have started by the reply |
| WINDOW_BASE, WINDOW_NEXT | free, they follow the host's acknowledgements |
| read-write settings (SEQUENCE_START among them), CONTROL bits 17 and 16 | exact, the last write before the read in the log, masked to the register's field, or the power-on value. FULL_EVENTS reads back bits 7 to 0 as written, also above 14. No reset of one domain changes them |
| FULL_EVENTS_ACTIVE | exact, the smallest of the last FULL_EVENTS written, 14 and floor((1,007 - A) / 13) - 4, at least 0, with A the last ALMOST_FULL written |
| SDRAM_ADDRESS | exact, the last write plus one for every aperture word read since |
| STATUS | always bits 31 to 29 and 19 zero, OCCUPANCY at most 256, or within the followed occupancy over the span. From t0 on also the terms of the next table |
| LINK_LOCKED | exact for each link whose receiver lock does not change in the span, the other bits free |
| LINK_BLOCKED | zero for each link that the builder has not blocked by the reply in either corner, the other bits free |
| EVENT_NUMBER | one of the event numbers of the fragment headers 0 that either corner pops in the span and the last one popped before it, or zero before the first fragment and after a sys reset |
| TRIGGERS, TRIGGERS_LOST, FRAGMENTS, ERROR_COUNT | from the count certainly made by the request to the count that may be made by the reply, as below |
| COMMAND_ERRORS, FRAMES_BAD, REQUESTS_DROPPED, MESSAGES_IGNORED, RETRANSMITS | from zero to the high end of the end-of-run range |
| TRIGGER_PEAK | from the largest followed occupancy that is certain by the request to the largest possible by the reply, otherwise 0 to 256 |
| OCCUPANCY | 0 to 1,024 |
| OCCUPANCY_PEAK | 0 to the high end of the end-of-run peak, or to 1,024 when a counter clear follows the read |
| SPY_POINTER, SPY_FRAGMENTS | zero before the first capture, and the end-of-run values of the last capture once it has certainly stopped. That is after the latest start of a sys or sdr reset, playback or clear that stops it, 20 us after the slow corner's trailer of the last fragment that its mode keeps, or 50 us after the reply to the write that cleared SPY_ENABLE. Before that, within the ring and up to the captured trailers |
| PLAYBACK_FRAGMENTS | zero before the first playback, the played fragments once it has certainly ended or 50 us after the reply to the write that cleared PLAYBACK_ENABLE, and up to them while it may run |
| SDRAM_APERTURE, block read | compared elsewhere, with the spy prediction for a spy readback and with the SDRAM model for the read after an sdr reset |

| STATUS bits | Rule from t0 on |
|---|---|
| 3 to 0 | exactly one set |
| 3 (OUT_OF_SYNC) | set when RESYNC_NEEDED or COUNT_RESET_NEEDED is known set, clear when both are known clear and no flush, clock stop or mach reset touches the span |
| 6 to 8 (local PLLs) | set |
| 4, 5 (machine clock and PLL) | set outside a machine clock stop, from 1 us before it to the end of its relock. Bit 4 is clear from the latest detection of the stop to the restart of the clock |
| 9 (RESYNC_NEEDED) | clear at t0, set over every sys reset, mach reset and clock stop and by a trigger that finds the trigger FIFO full, 25 to 500 ns after its crossing, and cleared over every flush |
| 10 (COUNT_RESET_NEEDED) | set at t0, set over every sys reset, mach reset and clock stop, and cleared by an event counter reset broadcast 25 to 500 ns after its frame |
| 11 (FLUSH) | clear outside the flush spans |
| 12 (COUNTER_CLEAR) | clear outside the span from a counter clear's request to 9.9 us after its reply |
| 14 to 16 (SPY_RUNNING, SPY_WRAPPED, SPY_OVERFLOW) | clear until SPY_ENABLE is first written |
| 17 (PLAYBACK_RUNNING) | clear until PLAYBACK_ENABLE is first written |

A bit 9 or 10 is predicted only where no change of it may fall inside the span. With the testbench's own clock stop (`+machine_stop_us`), which the model does not see, bits 3, 4, 5, 9 and 10 are free.

Counts in time follow the end-of-run prediction. A trigger counts when it reaches sys 25 to 500 ns after its crossing, in TRIGGERS_LOST when it arrives inside a flush or a sys reset or finds the trigger FIFO full, and a trigger lost at the release of a mach reset raises only the high end. A fragment counts by its trailer, in the slow corner for the low end and in the fast corner for the high end. A fragment that a sys reset met counts only when the testbench's `trailers` line shows its trailer written, so a fragment cut before its trailer never counts, whatever part of it reached the host. Without that line such a fragment, and a fragment that an eth reset dropped, counts for the high end only. The receiver and checker kinds of ERROR_COUNT run the link again on its samples cut at an idle point 10 us before the request for the low end, which covers a drain pass of the side counters and the merger, and at one after the reply for the high end. The builder kinds 9 to 12 take the counts before the last fragment that both corners popped 10 us before the request, and before the first fragment that neither corner popped by the reply. Kinds 3, 13 and 14 range from zero to the erratic count by the reply, because the model does not split a link's erratic bits over the three kinds. After a counter clear, a counter read within the clear pass ranges from zero, and a later one from the low end at the request less the high end at the end of the pass to the high end at the reply less the low end at the clear's request.

The trigger FIFO holds 256 entries. An entry is written when its trigger reaches sys and leaves when the builder pops it, which is at the earliest 24 sys cycles before the fragment header and at the latest at the header. A trigger finds the FIFO full when 256 earlier entries are certainly still queued at its crossing, with a pop seen by the write side up to 500 ns late. It is then not written, gets no fragment, counts in TRIGGERS_LOST and sets RESYNC_NEEDED. A trigger that only some of these bounds find full is reported as a problem. Up to the first flush, sys or mach reset, clock stop or counter clear after the first trigger, and without the testbench's own clock stop, the model follows the occupancy from these writes and pops. Its low end counts an entry from the latest write to the earliest pop, and its high end from the earliest write to the latest pop. OCCUPANCY in STATUS must then lie between the smallest low end and the largest high end from 1 us before the request to the reply, and TRIGGER_PEAK between the largest low end up to 1 us before the request and the largest high end up to the reply.

These reads and bits are not predicted. The compare prints every read whose rule is `free`:

| Read | Reason |
|---|---|
| STATUS bits 0 to 2 (READY, WARNING, BUSY) and 18 (ALMOST_FULL) | the model does not follow the trigger FIFO occupancy or the almost-full links in time. The throttle monitor checks the lines against the occupancy |
| STATUS bit 13 (SDRAM_READY), and bits 14 to 17 once their enable has been written | the SDRAM initialization and the capture and playback spans are settled only from the readback and the log |
| STATUS before t0 except its reserved bits and OCCUPANCY | the bring-up polls wait for the PLLs, the resync and the SDRAM, which the model does not time |
| SPY_POINTER, SPY_FRAGMENTS, PLAYBACK_FRAGMENTS after an sdr reset that meets the capture or playback | the reset's cut is settled only from the readback |
| SDRAM_APERTURE read alone | no case makes one, and the model keeps no SDRAM image outside a readback |

## Traces

| File | Contents |
|---|---|
| `linkNN.trace` | every decoded frame, assembled word, checker action and stored event of the link, by sample number |
| `triggers.txt` | every trigger FIFO entry (crossing, 36-bit entry, event and bunch) and broadcast |
| `builder.trace` | the builder's handling of every link in every fragment, with both timing corners |
| `decisions.txt` | every decision that timing alone settles, and how it was settled |

## Timing

The content of a fragment follows from the samples alone, except where the specification makes the outcome depend on when things happen. The model therefore runs the builder twice in step, in two corners. The first has fast triggers, a fast builder and slow links, the second slow triggers, a builder with two idle cycles after a link's event and one after an error word alone, a fragment drain of only `drain` words per microsecond, and fast links. Each corner is evaluated with every link event a guard time early and late. The assumed figures are these:

| Figure | Range |
|---|---|
| link latency, from the sample that decides the last stop bit of an event to the event being visible at the read side | 0.1 to 1.0 µs |
| trigger latency, from the start of the crossing to the entry being visible on sys | 25 to 500 ns |
| trigger pop, from trigger or builder ready to the fragment header | 2 to 24 sys cycles |
| difference between links of the same corner | ±200 ns |

A decision on which all evaluations agree is predicted. The others are listed in `decisions.txt` and are taken from the log when `reference --observe LOG` is given: the model reads the fragment of the same trigger and follows the branch that the concentrator took, then predicts every word from there on. The settled decisions are these:

| Decision | Taken from |
|---|---|
| wait outcome of a link: event, link timeout or slow link | error words of code 1 and 9 of that link |
| head event ahead or beyond the newest trigger | error words of code 8 of that link |
| a blocked link rejoined before the trigger was taken | whether the link has any word in the fragment |
| a blocked link rejoined before the summary words | its bit in the summary word |
| input FIFO above ALMOST_FULL | warning words of kind 1 |
| trigger FIFO above TRIGGER_WARN | warning word of kind 2 |
| word of a fragment at which a flush cuts it | length of that fragment in the log |
| a trk reset after, inside or before the visit of a link of its side | the words at that link's place |
| an error event dropped just before or after a trigger was taken, or a stale error event shown just before or after the builder reached its link | code 11 word of that link |
| a stale event shown at the end of a wait that ended in a timeout or slow link, removed in the wait or rejoining the blocked link | whether the link rejoined in the next check of the blocked read side, from its bit in the summary word or its words in the next fragment |

The trigger FIFO occupancy in fragment header 1 and the value of a kind 2 warning are never taken as a whole from the log. They are predicted as a range over both corners, and the compare tool checks only that the observed value lies in it. The builder takes the occupancy for header 1 in the cycle in which it pops the trigger, so the low end is counted at the instant each corner is ready to pop, with the slow trigger latency, and the high end at the fragment header, with the fast one. A kind 2 warning carries the occupancy when it is written. Every other field is predicted exactly.

While the builder waits on a link, the read side removes each stale event as it shows. A stale event that shows after the wait ended in a timeout or slow link stays in the input FIFO, and the blocked read side may rejoin the link with it. When the corners disagree on which side of the end it shows, the model leaves it to the blocked read side and takes from the log whether the link rejoined with it. It reports a problem when that check cannot tell the two apart, because the event has not certainly arrived or may not rejoin.

A blocked link takes part in a fragment only when it rejoined before the builder took that fragment's trigger. The event that unblocks it is removed and never copied.

## Spy and playback

The spy and playback are set up with `write` lines for their registers (`SPY_START` to `PLAYBACK_REPEAT`) and for the enables in CONTROL (bit 16 for the spy, bit 17 for playback). The model keeps an image of the SDRAM words that the captures wrote, and every word outside it is taken as zero, which is what the SDRAM model holds after power-on. The image is written from the builder's fragments, so resent datagrams, register replies and played fragments never enter it.

A capture starts when a CONTROL write sets the spy enable while playback is off. It writes the words of every fragment from its first one on to SPY_START, SPY_START + 1 and so on, and wraps at SPY_END. It stops at the first of these:

| Stop | Last word captured |
|---|---|
| mode 1 | the word at SPY_END - 1, without wrapping |
| mode 2 | the trailer of the SPY_COUNT-th fragment, or of the first one for a SPY_COUNT of zero |
| mode 3 | the trailer of the SPY_COUNT-th fragment after the first fragment with an error word (bits 31 to 29 equal to 101) |
| spy enable cleared, or playback enabled | the trailer of the fragment in progress |
| sdr reset | any word, the rest is lost |

A `spy_read` starts only once the spy has stopped, so a capture that is read back while its enable is still set has ended by its mode, and a later clear, playback enable or sdr reset leaves it as it was. A clear or a playback enable that comes after the mode may already have ended the capture leaves no decision where every candidate gives the same capture.

A playback starts when a CONTROL write sets the playback enable. It reads the image as the captures before it left it. The pass runs from PLAYBACK_START to the last word of the region whose top nibble is 1111, skips every word outside a fragment until a word whose top byte is 0xE0, and ends each fragment at the next word with a top nibble of 1111. The pass is repeated PLAYBACK_REPEAT times, or without end when that is zero, until the playback enable is cleared or sdr is reset. Each played fragment is split into datagrams as a live one, and the played datagrams take their sequence numbers in the same series.

Every `spy_read` is predicted from the image left by the captures that started before it, in `spy_prediction.txt` as one line `ADDRESS WORD` per word, with the ranges of the datagram prediction. A readback that the testbench makes while the capture still runs (`+readback_in_capture`) is predicted from the same image, so the scenario must keep it behind the capture and clear of the ring's wrap.

A ring readback (`+readback_past`) reads a running capture in order from SPY_START across turnovers of its ring, and the readback log gives the SPY_POINTER value read before each request. The model counts the capture's words W at each pointer read from the steps of the pointer, the first read taken in the first lap and every step as less than a ring, so the k-th word read is the place of the capture's k-th word. A word with k below W must be the newest word that the capture wrote there before W, and a word at or past W may be the word written there before W (or the image before the capture) or the next one, as the interface specification (Colliding requests) allows. A count that exceeds the capture's words and a readback that does not start at SPY_START are problems, and a wrong lap shows as a mismatch of the words below the pointer. A turnover of a word below the pointer between the pointer read and the word's read is not allowed, so the scenario must keep the host within a few fragments of the pointer.

For each pair of played fragments that follow each other, `spacing.txt` holds the sequence numbers of their first datagrams, that of the last datagram of the earlier one and PLAYBACK_PERIOD in ns. `compare --spacing SPACING TIMES` takes the pin times of the first copy of every data datagram from the testbench and requires that the later fragment starts at least the period after the earlier one, and at most the longer of the period and the time that the earlier fragment held the line, with 1 us allowed either way for the path from the reader to the pins.

The host takes its actions one after the other, so a write can be executed well after its crossing when other actions come before it. The model takes each register access as executed 0.6 to 3.0 us after it starts, and the next action as starting 1.2 to 10 us after it, because the reply can wait behind a data frame. A reset occupies the host for 5 to 60 us, and nothing is assumed about the end of a readback.

The model takes these decisions from what the testbench saw, in `reference --observe LOG --spy READBACK`:

| Decision | Range | Taken from |
|---|---|---|
| first fragment of a capture | fragments popped while the enable write can be executed, and up to 2 us later | the first readback after the capture has stopped that covers SPY_START |
| last fragment of a capture stopped by a clear or a playback before its mode stops it | fragments in progress while that write can be executed, and up to 2 us later | the same readback |
| word at which an sdr reset cuts a capture | the words of the fragments popped from 10 us before the reset's earliest start to its latest start | the same readback |
| word at which a sys reset cuts a capture | the words of the fragments popped before the reset's latest start whose trailer can come after 10 us before its earliest start, or else the end of the last fragment before it | the same readback |
| words that a capture keeps when the spy FIFO overflows | 514 to 522 | the same readback |
| played fragments lost to a sys reset during a playback | one gap of up to three fragments of the pass | the datagram log |
| fragments played before a clear or an sdr reset | up to PLAYBACK_REPEAT passes | the datagram log |
| live fragment after which a playback starts | any | the datagram log |

A playback limited by PLAYBACK_REPEAT whose clear comes more than its passes at the longer of the period and 8 us, plus 100 us, after its start is predicted whole. In a scenario with a playback, played fragments are found in the datagram log as exact repeats of a fragment delivered before, which live fragments never are, and they are taken out before the builder's decisions are settled. The runs of repeats must follow the playbacks one to one. A playback holds live fragments back, so the slow corner takes the time from the earliest execution of its enable to the latest of its clear as a stop of the drain.

The spy and playback registers follow from the last capture and the last playback. SPY_POINTER is SPY_START plus the captured words modulo the ring, SPY_FRAGMENTS the trailers among those words, PLAYBACK_FRAGMENTS the fragments of the last playback in the datagram log, and an sdr reset after the start of either sets its values to zero.

A capture enabled before the `sdram_ready` time overflows when the fragments that the slow corner has certainly finished by then hold 522 words or more, and it is reported as a problem when only the fast corner gets there. A sys reset cuts a capture as above, and a playback goes on through it, less the fragments that it loses, which PLAYBACK_FRAGMENTS still counts. The playback spacing is not checked across that gap. During a playback the testbench sends the reset write after the end of a played frame, and its reply can wait behind the next one, so the latest start of the reset is moved by the longer of PLAYBACK_PERIOD and 12 us, plus 12 us.

The model reports as a problem a spy setting written during its capture, a playback setting written during its playback, and a spy enable held across the end of a playback. A readback of a mode 0 capture with its enable set is taken as made while the capture runs, as the testbench does with `+readback_in_capture`.

## Flushes and resets

The actions and the resync broadcasts give each flush and each reset of one domain a span in which it starts and a span in which it ends. These figures are assumed:

| Figure | Range |
|---|---|
| register write, from the action's crossing to its execution on sys | 0.6 to 3.0 µs |
| reset of sys, eth or rx, after the reply to its write has left | 0.5 to 2.0 µs more, and up to `reply_wait` more for a frame on the wire |
| reset of one domain | 2.56 to 2.76 µs |
| resync broadcast, from the end of its frame to sys | 25 to 500 ns |
| flush | 0.1 to 2.0 µs |
| machine clock loss, from the last edge to the mach reset | 0.2 to 1.0 µs |
| relock, from the first edge after a stop to the end of the mach reset | 164 to 172 µs |

| Domain | Model |
|---|---|
| flush | trigger FIFO emptied, input FIFOs emptied of every event completed before the flush ends, blocked flags cleared, credits at WAIT_BURST, the fragment in progress cut (trailer bit 24, with a builder truncated trailer inside a copy), an event open in a checker cut with a code 10 word after the next header of that link and a count of kind 15, frames inside the flush dropped, headers included |
| sys | as a flush without the cut and without code 10. Triggers still queued when it starts are lost, and the fragments that it may meet are settled from the log as below |
| mach | commands inside the reset ignored, event counter from zero, triggers still queued lost, and the bunch number unknown until a bunch counter reset. With an observed reset, exactly the crossings from the one after its rise to the one before its release are ignored, and a trigger written before the observed `ready` edge is counted as lost |
| trk_l, trk_r | receivers of the side hunting and unlocked, an open event abandoned, input FIFOs of the side emptied, at the visit that the log shows for an observed reset and otherwise at the time the builder reaches each link. Without an observed reset, on an idle line only |
| sclk_l, sclk_r | without an observed reset, no effect, on an idle line only. With one, the receivers are cut and restarted as below, and the checkers see the lock fall |
| eth | the slow corner of the builder held until 300 ns after its end, and the fragments that it may meet settled from the log as below. Without such fragments the sequence numbers start from zero at the next fragment |
| rx | no effect on the data |
| sdr | no effect on the live data, the capture cut and the playback ended (see Spy and playback) |

`reference --resets RESETS` reads the testbench's `resets.txt` (tb/README.md) and matches each reset action to the first reset of its domain that rises after the action's crossing. For such a sclk or trk reset the spans are exact: the input FIFOs close from the rise (up to 40 ns later) to 160 ns after the release. Each receiver of the side delivers exactly the frames that the `cut` line gives, drops the frame in progress and the frames decided after those, and hunts again from the `restart` sample, the first of the first word it took, unlocked and without an unlock count, with every earlier sample taken as idle. After a sclk reset the first four samples of that word are idle as well, and the checker gets a loss of lock at the rise. The model reports a problem when a lost frame was decided 160 samples or more before the rise, when the checker received more frames than the receiver decodes before the rise, or when a restart is not 8 (sclk) or 24 (trk) samples before the release sample, which are the only outcomes the specification (Resets) allows for these items. It prints how many frames were lost this way and the earliest. A matched sys, eth, rx or sdr reset starts exactly at its observed rise, and its FIFOs take transfers again from its release to 500 ns after it.

A matched trk reset is also placed against the builder's visits of the links of its side. A visit can meet it when the read side may see the input FIFO close (from the observed rise to 50 ns after the trk side's reset) between the time the builder reaches the link and its last word in either corner. For such a visit the model takes from the words at that place in the log whether the reset came after the visit, inside the copy after some words, which a builder truncated trailer then closes, or before the builder took anything, in which case the visit is made on the emptied FIFO. A cut is a problem when it lies outside the words that either corner reads before the FIFO closes, with ten sys cycles allowed from the read to the word in the fragment.

A sys or eth reset may meet fragments that have not yet left. These are the fragments that the builder may start before the latest start of the reset, or for an eth reset up to 300 ns after its latest end, and whose last word the slow corner has not handed over 13 us (one frame of 366 words and its gap) before the earliest start of the reset. The model builds them as if nothing were lost and then takes what happened to them from the log, in order and by their fragment header 0:

| Reset | Outcome taken from the log |
|---|---|
| sys | the fragments that left before it, a prefix of the run. The last of them may be cut after any of its datagrams, when the log shows fewer of its words than the model builds, and then counts as lost for the builder counters, and for FRAGMENTS unless its trailer was written before the reset. The rest of the run is lost, and no fragment of the run follows in the log |
| eth | the prefix that left before the restart of the sequence numbers, the suffix that the log shows from the restart on, and the fragments between them, which are lost. Without a suffix the sequence numbers restart at the next fragment |

A lost fragment takes no sequence number. For a sys reset FRAGMENTS and each of the builder's error counters are predicted from the count without its lost fragments to the count with them, because the reset may come before the builder wrote their trailers or counted their error words. The testbench's `trailers` line removes that doubt. The builder writes trailers in fragment order, so the count tells which lost fragments were finished, which one was in progress and which never started. FRAGMENTS is then exact, the builder counters take the finished fragments whole, the one in progress as a range and the others not at all, and a count outside the fragments that the reset may meet is a problem. The fragments of an eth reset are built whole, so both are exact. The decision is written to `decisions.txt` as one line per reset, and every other fragment and counter is predicted exactly.

Frames at an uncertain edge of a sys reset are not a problem when a resync follows before the next trigger, because they only decide which events of lost triggers are abandoned, and the flush empties the input FIFOs of them. The front ends must then have finished those events before the flush starts.

An error event that a read side removes without copying it (stale, beyond, or removed while its link is blocked) is reported by a code 11 word in the place of its link. A blocked or disabled link reports it in the first fragment whose trigger is taken after the removal, and any other link in the first fragment whose builder reaches the link after the removal. A stale head that shows before the builder reaches its link is therefore removed, and reported, before the visit. The word counts the events since the last such word, up to 15, and carries the first error code and event number of the first of them.

The checker assumes that an event starts in an input FIFO that holds no earlier event. The model reports a problem for every event where an earlier event of the link may still be in the FIFO and the two together could reach a full FIFO. It also reports a trigger that may or may not find the trigger FIFO full, a trigger lost at a full FIFO before a sys reset, an event counter reset while triggers may still be queued, a trigger or a frame at an uncertain edge of a flush or reset, a sclk or trk reset that meets traffic on its side and was not observed, a flush inside a visit that has written error words, and a setting written during the stream that the next section does not allow. The fragment buffer is taken as full when the room of the slow corner is used up, and its limit on outstanding descriptors is left to the drain figure. A host stall stops the drain of the slow corner. The newest trigger is the last trigger FIFO entry visible on sys that no flush or reset removed. The model exits with status 1 when a problem is reported, or when a decision is left unsettled while a log is given.

A sclk or trk reset marked `inflight` is left out of a prediction made without `--resets`, because no assumed span can place what it cuts, and the model reports a problem. With `--resets` it must have its observed reset, or the model reports a problem. `reference-cases` therefore writes only the stimulus of the scenarios with such a reset, names them in its last line and fails when its list differs from the scenarios, and the testbench predicts them from the resets of their own run.

Without a log, every scenario in `tests/cases` is predicted without an open decision except `slow_link` (the trigger at which the credit runs out), `reset_sclk_l` (one rejoin), `resync_copy` (the word at which the flush cuts the copy), the spy and playback cases, whose first captured fragment and playback positions only the readback and the log settle, `dr4_burst` and `dr10_slow_host`, where the kind 1 warnings depend on how long the host holds the builder back, and `reset_sys_inflight` and `reset_eth_inflight`, where the log settles which fragments each reset took away. In `dr4_burst` and `dr10_slow_host` the slow corner takes `room` and `drain` figures below what the design reaches, so that the occupancy ranges cover it.

## Settings during the stream

The builder settings can also be written during the stream with `write` lines. The execution span of such a write is taken from the host's order of actions, as for the spy and playback registers. The builder takes its settings at the pop, so a write applies from the first fragment whose trigger is popped after the span in both corners, whether it was executed between fragments or during one. A write whose span meets a pop is reported as a problem, because either fragment may take it. The pop is taken from the fast corner's earliest pop to four sys cycles after the slow corner's, when the read sides have the new enable. A write after the last pop is never taken.

| Setting | Model |
|---|---|
| LINK_ENABLE | A link disabled by the write loses its blocked flag at the pop. Its read side drops every event that shows from then on and reports a dropped error event with a code 11 word as a blocked link does. A link enabled again is waited on from the fragment of that pop, once every event that certainly showed before the pop has been dropped. |
| LINK_TIMEOUT, WAIT_CREDIT, WAIT_BURST, ALMOST_FULL, TRIGGER_WARN | used from the fragment of the pop |
| REJOIN_MARGIN | used from the fragment of the pop, while no enabled link is blocked |
| MAX_WORDS, LOCK_LIMIT | used by every link from 1 us after the latest execution on, and by none before the earliest execution less 500 ns for the path from the pin to the compare on trk |

A link that was skipped at a fragment header because it was blocked or disabled starts its next wait with a credit of WAIT_BURST, as after a flush.

Besides a write that meets a pop, the model reports as a problem an event that may show while its link is enabled again, a REJOIN_MARGIN written while an enabled link is blocked, a word that reaches MAX_WORDS under one value and not under the other within the span of a MAX_WORDS write, and a lock error that unlocks a link under one value of LOCK_LIMIT and not under the other within the span of its write.
