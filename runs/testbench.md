# Top-level testbench runs

Each case drives the real top level through its pins from the reference
model's sample and trigger streams, lets the RGMII host model collect the
data datagrams, and compares every datagram and every error counter with the
model's prediction (`make -f tests/tb.mk tb-case CASE=name`). Verilator 5.046
simulates about 25 us of design time per second of wall time on an idle
machine and about 12 us with four cases side by side on the shared machine.

## Run on commit 78913f2

Every case was run with `make -f tests/tb.mk tb-cases TB_PARALLEL=4` on
commit 78913f2. The RTL on that commit does not yet have the resync cut word
(code 10), the dropped event word (code 11), replies to the source of the
request, or resets of sys, eth and rx that wait for the reply to their write.
The cases that meet these features fail, and they stay in as listed misses.
dr10_slow_host was run again on commit 56e1b23, after the host model and the
case's drain figure were corrected, and that run is the one in the table.

| Case | Covers | Datagrams | Fragments | Simulated | Wall time | Result |
|---|---|---|---|---|---|---|
| smoke | all links, clean | 8 | 8 | 0.63 ms | 49 s | pass |
| short | CI case, now with a trk_r reset and a 20 us clock stop | 220 | 220 | 5.83 ms | 401 s | fails, one code 11 word missing |
| dr1_rejoin | DR-1 | 90 | 90 | 2.27 ms | 210 s | pass |
| dr1_rejoin_order | DR-1 | 40 | 40 | 1.27 ms | 125 s | pass |
| dr2_cuts | DR-2 | 60 | 60 | 2.87 ms | 270 s | pass |
| dr2_fifo_full | DR-2 | 19 | 16 | 1.58 ms | 161 s | pass |
| dr3_clock_stop | DR-3, R2-2 | 1,101 | 1,101 | 12.06 ms | 990 s | pass |
| dr4_burst | DR-4 | 248 | 124 | 3.13 ms | 295 s | pass |
| dr5_large | DR-5 | 69 | 3 | 1.68 ms | 176 s | pass |
| dr6_rate | DR-6 | 1,000 | 1,000 | 10.67 ms | 822 s | pass |
| dr6_drop | DR-6 | 50 | 50 | 0.85 ms | 95 s | pass |
| dr10_host_bound | DR-10, host at the bound | 1,000 | 1,000 | 10.35 ms | 979 s | pass |
| dr10_slow_host | DR-10, host beyond the bound, on commit 56e1b23 | 250 | 250 | 4.88 ms | 260 s | pass |
| event_number | R2-4 | 80 | 80 | 2.07 ms | 164 s | fails, two code 11 words missing |
| slow_link | R2-1 | 300 | 300 | 5.16 ms | 289 s | pass |
| resync_wait | R2-3, resync while the builder waits | 70 | 70 | 1.32 ms | 101 s | fails, code 10 word and kind 15 count missing |
| resync_copy | R2-3, resync during a copy | 20 | 20 | 1.07 ms | 77 s | pass |
| reset_sclk_l | sclk_l reset alone | 80 | 80 | 2.10 ms | 137 s | pass |
| reset_sclk_r | sclk_r reset alone | 80 | 80 | 2.10 ms | 163 s | pass |
| reset_trk_l | trk_l reset alone, DR-7 | 80 | 80 | 2.10 ms | 165 s | pass |
| reset_trk_r | trk_r reset alone, DR-7 | 80 | 80 | 2.10 ms | 162 s | pass |
| reset_sys | sys reset alone | 80 | 80 | 2.17 ms | 183 s | fails, see below |
| reset_mach | mach reset alone | 80 | 80 | 2.15 ms | 181 s | pass |
| reset_eth | eth reset alone | 80 | 80 | 2.16 ms | 177 s | fails, reset write unanswered |
| reset_rx | rx reset alone | 80 | 80 | 2.16 ms | 139 s | fails, reset write unanswered, sequence restarts |

The STATUS read after each reset was answered except after the sys reset.
The bench placed the read so that the eth side staged it for the register
port 4.5 to 19.5 ns after the domain's reset ended, which is the first eth
cycle for mach, and the second or third for trk and sclk. For rx and eth the
read left the PHY 13.5 ns after the release, in the first rx cycle. The
throttle monitor saw 4 occupancy crossings in dr4_burst, the longest 50 ns
from the occupancy to the pins, and no input FIFO full or lost trigger was
counted. In dr10_slow_host the host acknowledged twice in 4.9 ms, and the
throttle went to Warning at 1.70 ms and to Busy at 1.91 ms of simulated time
without a lost datagram or trigger.

short now simulates 5.83 ms against 5.04 ms before, 16 % more, which puts it
near 230 s on an idle machine. It took 401 s here with three other cases
beside it, so the CI time was not measured again.

## Failures

| Case | Failure | Cause |
|---|---|---|
| short, event_number | a predicted code 11 word is missing (link 17 of event_number, detail 0x71, event 46) | the builder does not yet write code 11 for an error event that a read side drops |
| resync_wait | the code 10 word after the header of link 7's next event is missing, and kind 15 of link 7 reads 0 | the checker does not yet write the resync cut word or count kind 15 |
| reset_eth | the CONTROL write of the reset gets no reply | the eth reset starts at once instead of after the reply has left (the reset was not yet deferred until its reply had left). The datagrams, with the sequence restarting at zero, match the model |
| reset_rx | the write gets no reply, and the sequence numbers restart at zero after the reset | the reset was not yet deferred until its reply had left, and the top level resets the whole eth domain for an rx reset (`ethernet_reset_request` takes `reset_request_receive`), where the specification resets only the receive side |
| reset_sys | the reset write gets no reply, the frame being sent at the reset has a bad FCS and its IPv4 identification is skipped, the STATUS read after the reset is never staged or answered, and the resync write, delayed by 500 us waiting for the reply, cuts a fragment in mid-traffic | the reset not yet deferred, for the reply and the spoiled frame, which was being sent when the reset started at once. The read never reached the eth stage. In the RTL, `stage_room` of the register bridge needs the write side of the request FIFO ready, which returns only after the FIFO's reset handshake, so a request that reaches the stage in the first cycles after the release is dropped, while the specification says it waits and is served. This cause was read from the RTL and not traced in the run |

With the code 10 and code 11 words taken out of the resolved prediction and the
kind 15 count set to zero, short, event_number and resync_wait match in every
other datagram and counter. That comparison was made by hand and is not a
pass.

## Fixes on the way

| Case | Failure | Cause | Fix |
|---|---|---|---|
| short | sender stopped after 8 fragments, resends carried 0 bytes | the resend ring was a block RAM instance with no behaviour in simulation | ring and descriptor table written as inferred memories |
| event_number, dr6_drop | another link's data where the model expected the rejoining link | the model copied the rejoining event, the design removes it | specification settled on removal, model changed |
| short | one format error word missing before an unlock word | a frame delivered in the cycle lock fell was dropped, which depends on where the 8-sample words fall | the frame is taken before the unlock, design and model |
| all but smoke | error counters read zero | counters not yet connected | counters unit added |
| dr10_host_bound | host model reported acknowledgements later than 0.4 ms | the case set the host's delay to the bound itself | delay set to 0.39 ms |
| dr3_clock_stop, short | Out of Sync reported as left too early | the bench took the resync time when the reply to its write came back, after the flush had ended | the time is taken when the write starts |
| resync_wait | occupancy 1 predicted after the cut fragment, 0 observed | the model let the builder finish the cut fragment before taking the next trigger | a cut fragment ends with the flush |
| dr4_burst | occupancy and kind 1 warnings outside the prediction | the slow corner counted the host stall as backlog and drained sooner than the design, and a level compared before the copy of a late link was taken as settled | backlog counted in words outside the stall, room set to 16,000 words, such a level taken from the log |
| dr4_burst | input FIFOs overflowed, 49 events on each link | the first trial sent 180 triggers, long after Busy | bursts end 2 us after Busy reached the pins, the central trigger's assumed reaction time |
| dr10_slow_host | the throttle never left Ready on commit 78913f2 | the host answered the duplicates of the retransmit timer at once, so it acknowledged every 0.5 ms and the window never filled | a host beyond the bound answers duplicates on its own schedule, and acknowledges every 2 ms |
| dr10_slow_host | occupancy 113 observed against a predicted 0 to 68 | a drain of 8 words per us in the slow corner outran a host that releases the window only every 2 ms | drain figure set to 5 |

## Checks shown to fail

| Check | Bad input | Result |
|---|---|---|
| throttle monitor | throttle shown 1.1 us late, and one that never shows Busy (`tb-selftest`) | fails, 3 and 1 late changes |
| `+leave_ready` | smoke, which stays in Ready | fails, "the throttle never left Ready" |
| `+triggers_lost=N` | smoke with N = 1 | fails, "0 triggers lost, 1 expected" |
| read after a reset | reset_sys on commit 78913f2 | fails, no reply |
| reset write reply | reset_sys, reset_eth, reset_rx | fails, no reply |
| stimulus, clock stop | a trigger inside a clock stop (`reference-check`) | the generator exits with status 1 |
| model, reset on traffic | a sclk reset while links send (`reference-check`) | the model exits with status 1 |

The check that Out of Sync holds after a clock stop fired in the first runs
of dr3_clock_stop and short, on a bench fault (above), and was not seen to
fail on a design fault. The STATUS flags after a sys or mach reset were
checked in reset_mach, which passed, and were not seen to fail.

The four-state smoke run under Icarus (`make -f tests/tb.mk tb-icarus`) was
not run again. It passed on commit 136862a with no unknown value on a control
output after reset.

## Global counters and input FIFO peaks

The bench used to read only the error counters, and FRAMES_BAD, REQUESTS_DROPPED
and TRIGGERS_LOST as differences over the stream, and the model predicted none
of the global counters. Planted fault F03 of tests/faults/faults.tsv sets the
reset value of `trigger_write` in rtl/trigger/trigger_decoder.sv to one. The
lost-trigger strobe is then high for the whole mach reset at power-on, and
TRIGGERS_LOST reads 6,561 after the smoke case, which still passed.

The read-back request now also reads the eight global counters from 0x0050 and
the 32 OCCUPANCY_PEAK registers, and writes them after the error counters in
counters.txt. The model predicts each of them, as a range where timing decides,
and the compare tool fails a case on a counter line that is missing, unread or
without a prediction. The rules and ranges are given in model/reference/README.md.

| Fault | Change | Smoke, bench of commit 50e84a3 | Smoke, bench of commit e4363ec |
|---|---|---|---|
| F03 | `trigger_write <= 1'b1` in the mach reset | passes | fails, `counter global triggers_lost: expected 0, observed 6561` |
| fragments counted twice | `global_step[3] = 8'(fragment_written) << 1;` in rtl/counters/counters.sv | not run | fails, `counter global fragments: expected 8, observed 16` |

Each fault was planted in a copy of the tracked files with its own build
folder, F03 with `plant_faults.py plant F03` from the fault table, and the
second by hand. `make planted` was not run. `reference-check` now also shows
the counter compare failing on a log without the fragments line and on one
with the fragments count doubled.

## Run on commit 5146143

Every case was run with `make -f tests/tb.mk tb-cases TB_PARALLEL=4`, and 18
passed and 7 failed in 28 minutes. The global counters and the peaks matched
their predictions in every case that reached the counter compare, which are
the 18 that passed and resync_wait. The observed values are in the table, as
triggers, lost triggers, command errors, fragments, frames bad, requests
dropped, messages ignored and retransmits.

| Case | Global counters | Predicted where not exact | Peaks | Result |
|---|---|---|---|---|
| smoke | 8 0 0 8 0 0 0 0 | | 5 to 6 | pass |
| short | 220 0 0 220 2 1 0 2 | ignored 0 to 7, retransmits 2 to 4 | 0 to 34 | pass |
| dr1_rejoin | 90 0 0 90 0 0 0 0 | | 6 to 13 | pass |
| dr1_rejoin_order | 40 0 0 40 0 0 0 0 | | 6 | pass |
| dr2_cuts | 60 0 0 60 0 0 0 0 | | 7 to 41 | pass |
| dr2_fifo_full | 16 0 0 16 0 0 0 0 | | 7 to 1,022 | pass |
| dr3_clock_stop | 1,120 0 0 1,101 0 0 0 0 | | 114 | pass |
| dr4_burst | 124 0 0 124 0 0 0 2 | ignored 0 to 20, retransmits 0 to 10 | 936 | pass |
| dr5_large | 3 0 0 3 0 0 10 20 | | 260 | fails, bad FCS on sent frames |
| dr6_rate | 1,000 0 0 1,000 0 0 0 0 | | 13 to 60 | pass |
| dr6_drop | 50 0 0 50 0 0 0 0 | | 46 to 72 | pass |
| dr10_host_bound | 1,000 0 0 1,000 0 0 0 0 | | 18 to 24 | pass |
| dr10_slow_host | 250 0 0 250 0 0 0 9 | ignored 0 to 24, retransmits 0 to 12 | 672 | pass |
| event_number | 80 0 0 80 0 0 0 0 | | 5 to 6 | fails, link timeout word not predicted |
| slow_link | 300 0 0 300 0 0 0 0 | | 26 to 132 | pass |
| resync_wait | 70 0 0 70 0 0 0 0 | | 6 to 13 | fails, kind 15 of link 7 reads 0 |
| resync_copy | 20 0 0 20 0 0 0 0 | | 6 to 252 | pass |
| reset_sclk_l | 80 0 0 80 0 0 0 0 | | 6 to 12 | pass |
| reset_sclk_r | 80 0 0 80 0 0 0 0 | | 6 to 12 | fails, summary word for link 18 not predicted |
| reset_trk_l | 80 0 0 80 0 0 0 0 | | 6 to 7 | pass |
| reset_trk_r | 80 0 0 80 0 0 0 0 | | 6 to 12 | pass |
| reset_sys | 80 0 0 80 0 0 0 0 | frames bad and requests dropped 0 to 1, ignored and retransmits 0 to 4 | 6 to 7 | fails, reset write unanswered |
| reset_mach | 80 0 0 80 0 0 0 0 | | 6 | pass |
| reset_eth | 80 0 0 80 0 0 0 0 | frames bad and requests dropped 0 to 1, ignored and retransmits 0 to 4 | 6 | fails, reset write unanswered |
| reset_rx | 80 0 0 80 0 0 0 0 | frames bad and requests dropped 0 to 1, ignored and retransmits 0 to 4 | 6 | fails, reset write unanswered |

The peaks column gives the lowest and highest peak over the 32 links. In
cases without a backlog the predicted range is a single value. The ranges of
the reset cases come from the model run by hand after the failed simulation.

short and event_number now have the code 11 word, and short passes.
resync_wait now has the code 10 word and fails only on the kind 15 count, as
listed above. reset_sys, reset_eth and reset_rx fail on the unanswered reset
write, whose reset was not yet deferred until its reply had left. Three cases fail for reasons that are new since commit
78913f2, and a copy of commit 50e84a3, without this change, fails each of them
in the same way:

- dr5_large fails in the simulation with 25 host errors, bad frame check
  sequences and skipped IPv4 identifications on datagrams sent by the design,
  and 67 of 69 datagrams delivered.
- event_number gets a link timeout word for link 17 at event 31 in fragment
  30 that the model does not predict.
- reset_sclk_r gets a summary word for group 2 with link 18 blocked in
  fragment 4 that the model does not predict.

For event_number and reset_sclk_r the model of commit 50e84a3 also gives a
prediction identical to the one compared here. The causes of the three were
not traced. For reset_eth the datagrams and every counter matched when the
compare was run by hand. In dr5_large the design resent the spoiled frames,
and RETRANSMITS (20) and MESSAGES_IGNORED (10) lie outside the predicted zero,
which the case does not reach because the simulation fails first.

No case loses a trigger or carries a bad broadcast frame, so TRIGGERS_LOST and
COMMAND_ERRORS were checked only at zero. The margin for a sys, eth or rx
reset was never checked, because those cases fail before the compare. The
four-state run (`tb-icarus`) was not run, because Icarus rejects
tb/rgmii_port.sv and tb/tb_top.sv on commit 50e84a3 already.

## Spy and playback cases on commit b855445

The spy and playback cases were run with `make -f tests/tb.mk tb-sdram
TB_PARALLEL=2` on commit b855445, whose RTL is that of the SDRAM branch at
110dc83. An earlier run on commit 5792f95, without spy_wrap and before the
Icarus changes of the testbench, gave the same datagrams, readbacks, spacings
and decisions. Each case compares the datagrams and counters with the model, every
word read back over the aperture with the model's image of the ring, and the
start-to-start spacing of the played fragments on the pins with
PLAYBACK_PERIOD. Each fragment holds 196 words (32 links of 24 bytes), so one
fragment is one datagram and takes 6.74 us on the line.

| Case | Covers | Datagrams | Played | Readback | Simulated | Wall time | Result |
|---|---|---|---|---|---|---|---|
| spy_ring_full | mode 1 ring of 8,192 words filled at 100 kHz during a dropped datagram, a duplicate, a lost acknowledgement and register reads, DR-8 | 60 | 0 | 8,448 words | 2.00 ms | 120 s | pass |
| spy_wrap | mode 0 ring of 2,048 words overwritten by 29 fragments, enable cleared in mid-traffic | 40 | 0 | 2,304 words | 1.00 ms | 63 s | pass |
| spy_readback_rate | mode 3, 40 fragments after an error word, read back during 100 kHz, DR-9 | 200 | 0 | 8,192 words | 2.47 ms | 153 s | pass |
| playback_period | 8 captured fragments played twice at 20 us, then without a pass limit at 4 us and cleared, live triggers waiting meanwhile | 69 | 26 | 4,096 words | 1.73 ms | 109 s | pass |
| playback_spy_stop | playback of a mode 0 ring enabled while the spy captures it, DR-8 | 72 | 12 | 8,192 words | 2.06 ms | 123 s | pass |
| spy_reset_sdr | sdr reset alone in mid-capture, spy enable left set | 40 | 0 | 8,192 words | 1.74 ms | 101 s | pass |
| playback_reset_sdr | sdr reset alone in mid-playback, playback enable left set | 42 | 7 | 4,096 words | 1.29 ms | 78 s | fails, playback restarts after the reset |

In spy_readback_rate the readback of 8,192 words took 1,070 us at 30.6 MB/s,
and 106 data datagrams were delivered in that time for 107 triggers. The
throttle stayed in Ready from the start of the stream and no trigger was lost.
With the line idle the same block reads ran at 31.0 to 31.2 MB/s in every
other case, so the readback is limited by the register bridge, which issues one
register access per word and takes about 7.7 sys cycles for each, and not by
the line or the SDRAM. DR-9 puts a full-rate readback at 81.9 MB/s, so this
case does not load the line as far as the failing case of the review. Data
priority over block read replies is covered at that load only by the unit
bench of the Ethernet unit.

In playback_period the 15 spacings of the fragments played at 20 us lay
between 20.03 and 20.26 us. At 4 us the sender was not ready, and the 9
spacings lay between 6.83 and 7.50 us, against the 6.74 us that each fragment
holds the line and its 96 ns gap. Live data resumed after
each playback with the next whole fragment, and the second playback played 10
fragments before it was cleared. In playback_spy_stop the capture ended with
fragment 32, the one in progress when the CONTROL write took effect 28 us
after its crossing behind four other writes. The ring read back afterwards
held fragments 1 to 32 and zeros behind them, so neither the live fragments
held back during playback nor the played ones entered it.

In spy_wrap the STATUS read after the clear showed SPY_WRAPPED set and
SPY_RUNNING clear (0000a1f1), and the readback held the last fragments of
the capture over the earlier ones, with the words after SPY_END untouched.

In spy_reset_sdr the reset cut the capture after 3,704 words, at a block of
eight words, and the ring after that word was never written again, although
the spy enable stayed set and 20 more fragments were built. The STATUS read
after the reset was staged on eth 1.5 ns after the release, in the first eth
cycle, and showed SPY_RUNNING clear and SDRAM_READY set. An aperture read
right after it was answered.

### Decisions taken from the runs

| Case | Decision | Range | Observed |
|---|---|---|---|
| every case | first captured fragment | fragments 1 to 4 or 1 to 5 | fragment 1 |
| spy_wrap | last captured fragment | 29 to 30 | 29 |
| playback_period | fragments played before the clear at 4 us | no limit | 10 |
| playback_spy_stop | last captured fragment | 30 to 34 | 32 |
| playback_spy_stop | fragments played before the clear | no limit | 12 |
| spy_reset_sdr | words captured before the reset | 3,315 to 3,900 | 3,704 |
| playback_reset_sdr | fragments played before the reset | no limit | 2 |

The position of each playback in the datagram stream is taken from the log in
every case.

### Failure

| Case | Failure | Cause |
|---|---|---|
| playback_reset_sdr | the STATUS read in the first cycle after the sdr reset shows PLAYBACK_RUNNING (000221f1), and after 18 live fragments the playback starts again from the first fragment of the region and plays 5 fragments until the enable is cleared. The model reports a second run of repeated fragments for one playback, and compare stops at datagram 32 (played event 2 where live event 31 is due) | in rtl/sdram/sdram_unit.sv the playback enable reaches the reader through `playback_enable_sync` and the four-stage `playback_enable_delay`, both reset to zero by the sdr reset. After the reset the held PLAYBACK_ENABLE therefore arrives as a new rising edge, and the reader's `enable_before`, which resets to one to prevent exactly this, sees the edge a few cycles later. The specification requires that playback start again only when its enable is set again. The cause was read from the RTL and matches the timing in the run, and it was not traced in a waveform |

### Checks shown to fail

| Check | Bad input | Result |
|---|---|---|
| readback compare | a realized readback of spy_ring_full with word 99 changed (`reference-check`) | `compare --spy` passes the clean readback and stops at word 99 of the other |
| spacing compare | pin times exactly one period apart for the pairs of playback_period, one fragment then 1.5 us early (`reference-check`) | `compare --spacing` passes the first and fails the second, 18.5 us for 20 us |
| spy rules of the model | mode 2 changed to keep at least two fragments | `reference-test` fails "spy mode 2 count 0" |
| readback compare | one word inside the capture of spy_reset_sdr changed to 4000002a, the decisions taken again from that readback | `compare --spy` stops at readback word 99 |
| readback compare | the word after the capture of spy_reset_sdr changed to a header 0 | `compare --spy` stops at readback word 3,704 |
| spacing compare | one played fragment of playback_period moved 1.5 us earlier, and another 3 us later | each fails, 18.74 and 23.24 us for a period of 20 us |
| data rate during a readback | playback_period with `+data_rate_khz=100`, whose readback runs after the stream | fails, 6 datagrams where 50 are due |
| run state after an sdr reset | playback_reset_sdr on the RTL above | fails, PLAYBACK_RUNNING set |
| played fragments against playbacks | the log of playback_reset_sdr | the model reports two runs of repeats for one playback |

The aperture read after an sdr reset was answered in both reset cases and was
not seen to fail. The throttle check of `+stay_ready` was not seen to fail in
these cases.

On the same commit `make reference-test` (132 tests), `make -f
model/reference/reference.mk reference-check`, `make -f tests/tb.mk
tb-selftest` and `make -f tests/tb.mk tb-smoke` passed. The four-state smoke run
under Icarus (`make -f tests/tb.mk tb-icarus`) passed as well. On the merge
commit b1b65fd Icarus did not elaborate the testbench (four errors from a return
inside a function waited on in a fork and a name used before its
declaration), which the testbench changes of b855445 remove. The other
scenarios were not run again on the top level, and their predictions without a
log were checked to be unchanged by the spy model.

## dr5_large, event_number and reset_sclk_r on commit 4df77b7

The three cases that failed on commit 5146143 were traced with the logs of
the testbench, the model's builder trace, and a monitor module wrapped around
`tb_top` that printed read side, builder and datagram selection signals (not
committed). Two causes lay in the builder, one in the model and one in the
SDRAM unit's datagram selection.

In event_number the corrupted header of event 30 on link 17 (event number 46)
is beyond the newest trigger, is removed with its format error, and the link
times out and is blocked in fragment 29. In fragment 30 the link is visited for
its code 11 word only. Event 31 had unblocked it meanwhile, and the builder,
which took the skip decision from the blocked flag of that moment, waited on
the link after the word and wrote a link timeout for event 31, whose event it
had removed itself.

```
mismatch at datagram 30 word 88 (log line 31, fragment 30)
  expected 3201fb09 (header link 18 event 31)
  observed b110001f (error link 17 code 1 detail 0 event 31)
```

The builder now records at the fragment header which links are pending only
for their report (`report_only`) and skips them after the word. With that
change the case failed at fragment 59 instead, where the corrupted event 60
(event number 12) is stale. The read side removes a stale head as soon as it
shows, and here it showed before the builder reached link 17, so the design
wrote the code 11 word in fragment 59 as the specification requires (Event
builder, the count found when the builder reaches the link). The model counted
every removal against the trigger pop and expected the word one fragment
later.

```
mismatch at datagram 59 word 87 (log line 60, fragment 59)
  expected b110003c (error link 17 code 1 detail 0 event 60)
  observed b1b7100c (error link 17 code 11 detail 113 event 12)
```

The model now removes a stale head that shows before the builder reaches a
visited link ahead of the visit and reports it in that fragment, and takes the
choice from the log when the guard times disagree. Of all scenarios only the
prediction of event_number changed, and no scenario gained an open decision.

In reset_sclk_r link 18 loses lock inside event 5, whose cut sets the block
flag. The builder copied that event at 303.15 us, which blocked the link, and
the clean event 6 was already at the head of its input FIFO. The read side
began removing it only at 304.75 us, one cycle after the builder had entered
the summary state, so the summary word of fragment 4 still showed link 18.
The copy of link 19 had started in the cycle in which the last word of link 18
returned, and `select` then set the bit of link 19 without clearing that of
link 18, whose read side cannot start a removal while its copy command is
held. The select is now rewritten whole when a copy starts, and the link
rejoins before the summary words as the model predicts. Note that the sclk
reset of the case comes after fragment 40 and plays no part in the failure.

In dr5_large the datagram selection between the fragment buffer and the
Ethernet unit counts in `owed` the words of every descriptor it has passed on
and not yet delivered. With datagrams of 366 words the sender can stream one,
hold a second in its pending register, while the selection holds a third, so
`owed` reaches 1,098 and the 10-bit counter wraps. The words of the datagram
on the line then stop, and the frame is sent with a spoiled check sequence.

```
dbg 388556000 select taken words 366 owed 730
dbg 391460000 framer underrun owed 0 fetch_left 292
host: error at 400.854 us: bad frame check sequence, expected 58086860
```

Widening `owed` to 11 bits in rtl/sdram/datagram_select.sv, with the sum
`owed + (descriptor_taken ? {2'b0, datagram_words} : 11'd0) - {10'd0,
word_taken}`, makes dr5_large pass in a copy of the tree on commit 4df77b7.
That change is not part of this commit series, so dr5_large still fails here.

| Case | Before, commit 5146143 | After |
|---|---|---|
| event_number | link timeout word for link 17 at event 31 | passes, 80 datagrams and 488 counters |
| reset_sclk_r | summary word with link 18 in fragment 4 | passes, 80 datagrams and 488 counters |
| dr5_large | 25 host errors, 67 of 69 datagrams | passes only with the `owed` change above, fails without it |

The unit bench of the builder gained two scenarios. report_rejoin fails on the
builder of commit 1f86a9f (a link timeout for link 12 in fragment 1), and
block_in_fragment fails on commit 8e4b687 (summary 00000100 where 00000000 is
due). Both pass on commit 4df77b7 with every other scenario of `make
unit-builder`. The model's unit test stale_before_visit fails on the model of
commit 8e4b687 and passes with the change, and `make reference-test` passes
with 152 tests.

The 25 cases outside the spy and playback set were then run on commit 4df77b7
with `make -f tests/tb.mk tb-cases TB_PARALLEL=4`, and 21 passed and 4 failed
in about 25 minutes. resync_wait, which failed on commit 5146143, now passes.
reset_sys, reset_eth and reset_rx fail on the unanswered reset write
("the reset write of eth got no reply"). reset_sys also shows a bad
frame check sequence at 1057.774 us and REQUESTS_DROPPED one above the
bench's count, and the RTL of commit 1f86a9f gives the same errors at the same
times, so they were not traced here. dr5_large fails as before
because the `owed` change is not in the tree. The spy and playback cases
(`tb-sdram`), the four-state run under Icarus and the other unit benches were
not run. `make lint` and `make lint-slang` pass, and no RTL outside rtl/builder
was changed.


## Run on commit 24be6f3

Every case was run with `make -f tests/tb.mk tb-cases TB_PARALLEL=4` on
commit 24be6f3, whose RTL is that of commit f661dcd, after the fixes to the
builder's copy select and code 11 visits, the selection's owed-word count,
the receive side's own reset, the held register request after a sys reset
and the counters' frame-kind pre-counters. All 32 cases passed in 1,712 s,
on a machine that was also placing the design on four seeds.

| Case | Datagrams | Fragments | Simulated | Wall | Result |
|---|---|---|---|---|---|
| dr10_host_bound | 1000 | 1000 | 10ms | 629 s | pass |
| dr10_slow_host | 250 | 250 | 5ms | 292 s | pass |
| dr1_rejoin | 90 | 90 | 2ms | 146 s | pass |
| dr1_rejoin_order | 40 | 40 | 1ms | 89 s | pass |
| dr2_cuts | 60 | 60 | 3ms | 158 s | pass |
| dr2_fifo_full | 19 | 16 | 2ms | 91 s | pass |
| dr3_clock_stop | 1101 | 1101 | 12ms | 686 s | pass |
| dr4_burst | 248 | 124 | 3ms | 180 s | pass |
| dr5_large | 69 | 3 | 2ms | 97 s | pass |
| dr6_drop | 50 | 50 | 848us | 42 s | pass |
| dr6_rate | 1000 | 1000 | 11ms | 649 s | pass |
| event_number | 80 | 80 | 2ms | 109 s | pass |
| playback_period | 69 | 69 | 2ms | 103 s | pass |
| playback_reset_sdr | 37 | 37 | 1ms | 83 s | pass |
| playback_spy_stop | 72 | 72 | 2ms | 126 s | pass |
| reset_eth | 80 | 80 | 2ms | 132 s | pass |
| reset_mach | 80 | 80 | 2ms | 123 s | pass |
| reset_rx | 80 | 80 | 2ms | 140 s | pass |
| reset_sclk_l | 80 | 80 | 2ms | 128 s | pass |
| reset_sclk_r | 80 | 80 | 2ms | 138 s | pass |
| reset_sys | 80 | 80 | 2ms | 144 s | pass |
| reset_trk_l | 80 | 80 | 2ms | 137 s | pass |
| reset_trk_r | 80 | 80 | 2ms | 126 s | pass |
| resync_copy | 20 | 20 | 1ms | 78 s | pass |
| resync_wait | 70 | 70 | 1ms | 83 s | pass |
| short | 220 | 220 | 6ms | 409 s | pass |
| slow_link | 300 | 300 | 5ms | 335 s | pass |
| smoke | 8 | 8 | 627us | 38 s | pass |
| spy_readback_rate | 200 | 200 | 2ms | 173 s | pass |
| spy_reset_sdr | 40 | 40 | 2ms | 127 s | pass |
| spy_ring_full | 60 | 60 | 2ms | 137 s | pass |
| spy_wrap | 40 | 40 | 995us | 70 s | pass |

The bench placed the register access after the reset in the first eth cycle
after the release in reset_eth and reset_rx only. In the sclk, trk, sys and
mach cases it arrived one to three eth cycles later, because the bench
predicts the release from the request and the clock phases are not taken
into account. The access in the first cycle is shown in the unit benches.

After commit 0e431ac registered the fragment buffer's read data once more,
`make unit-builder`, `make -f tests/tb.mk tb-smoke`, `tb-short` and
`tb-case CASE=dr5_large` were run on it and passed. The other cases were not
rerun on that commit.

## User guide cases on commit 024ad52

Every sequence of doc/user_guide.rst was written as a case
tests/cases/guide_NAME.scenario. The cases were first run on commits 0d9f4cb
and e19edee, and all eleven were run again, one at a time, with `make -f
tests/tb.mk tb-cases TB_PARALLEL=1 TB_CASES="..."` on commit 024ad52, beside a
place and route of the full design. Both runs gave the same results. The RTL,
the testbench and the model of these commits are those of commit beefc6c.
Values that a case reads during the stream are printed by the testbench and
not checked by it, so they were compared with the guide by hand.

| Case | Sequence | Datagrams | Simulated | Wall | Result |
|---|---|---|---|---|---|
| guide_power_up | power-up, defaults read back, first run start | 8 | 0.68 ms | 67 s | pass |
| guide_run | run started and stopped twice | 80 | 1.38 ms | 98 s | pass |
| guide_throttle | thresholds lowered by register, burst of 24 triggers | 24 | 0.65 ms | 51 s | pass |
| guide_host | host at the acknowledgement bound with a lost datagram, a lost acknowledgement and a duplicate | 300 | 3.60 ms | 295 s | pass |
| guide_spy | mode 2 capture, readback with SPY_ENABLE set, playback | 26 | 1.43 ms | 115 s | fails, reference model with the observed fragments |
| guide_spy_clear | the same with SPY_ENABLE cleared before the readback | 26 | 1.43 ms | 98 s | pass |
| guide_clock_loss | machine clock stop of 50 us, relock, resync and event counter reset | 60 | 1.45 ms | 110 s | pass |
| guide_counters | counters, lock, block and occupancy read during a run with errors | 30 | 1.10 ms | 95 s | pass |
| guide_counter_clear | counter clear between two runs | | | 1 s | fails, reference model |
| guide_link_enable | link 9 disabled between two runs | | | 0 s | fails, reference model |
| guide_resets | resets of eth, rx, trk_l, sdr, sys and mach, each with its recovery | 140 | 3.83 ms | 322 s | pass |

The readings match the guide. After power-up STATUS read 000005f8 (Out of
Sync, count reset needed, SDRAM not yet ready) 4 us after the stream
started, and 000021f1 once the event counter reset had come. Every default
read back as the interface specification gives it. In guide_throttle STATUS
read 017021f4 (Busy, occupancy 23) after the burst and 00d021f4 (Busy at
occupancy 13, above BUSY_CLEAR 12) 76 us later, and throttle.log shows the
states in order:

```
181.731 ready
207.397 warning
207.997 busy
271.097 warning
313.430 ready
```

The throttle monitor follows the default thresholds only, so it checked
nothing in this case (0 occupancy threshold crossings). In guide_clock_loss
STATUS read 000027c8 during the stop, 000027e8 17 us after the clock came
back and 000021f1 after the resync.

### Faults found

| Case | Fault | Cause |
|---|---|---|
| guide_power_up, guide_resets | `tb: phy_reset_n rises at 0.892 us`, and in guide_resets it falls with the eth reset and rises again at 653.372 us, while the interface specification (Ports) holds phy_reset_n low until 10.5 ms after the local PLLs lock and says that an eth reset by register does not reset the PHY | RTL or document: rtl/eth/ethernet.sv drives phy_reset_n from ethernet_reset. The interface specification also contradicts itself, because its section Ethernet frames says that an eth reset asserts phy_reset_n |
| guide_spy | `capture 0 at crossing 416 first fragment 0 of 0-4, last fragment 11 of 11-17 (playback) unresolved` | bench: model/reference/spy.cpp ends a capture only at the CONTROL write that clears SPY_ENABLE or sets PLAYBACK_ENABLE, and settles it only from a readback after that write. A capture that stopped by its mode and is read back with SPY_ENABLE still set, as the guide allows, is left open. The simulation itself passed and read SPY_POINTER 00300618, SPY_FRAGMENTS 8 and PLAYBACK_FRAGMENTS 8, but its datagrams and readback were not compared |
| guide_counter_clear | `problem: a counter clear during the stream is not modelled (write CONTROL at crossing 18016)` | bench: the model predicts every counter from power-on |
| guide_link_enable | `problem: a builder setting changed during the stream is not modelled (write LINK_ENABLE at crossing 18016)` | bench: the model takes the builder settings as fixed for the whole stream |

The last two cases stop before the simulation, so their simulations were run
by hand on commit 024ad52 with the same plusargs and no compare. In
guide_counter_clear (wall time 94 s) STATUS read 000031f1 with
COUNTER_CLEAR set right after the write and 000021f1 14 us later, the
repaired-frame counter of link 5 read 1, 0 after the clear and 1 after the
second run, and FRAGMENTS read 20, 0 and 20. In guide_link_enable (91 s)
LINK_BLOCKED read 00000200 after the first run and 0 after the resync, and
the 20 fragments of the second run hold no summary word and
no error word of link 9. Neither case is a pass.

A copy of guide_throttle without its four threshold writes, run on commit
fcf8b2c and not committed, fails with `tb: error at 571.319 us: the throttle
never left Ready`, so the case depends on the thresholds that it sets.

The sclk resets and the trk_r reset of the guide were not run as guide
cases. reset_sclk_l, reset_sclk_r and reset_trk_r of the run on commit
24be6f3 cover them. A loss of the local oscillator or of a local PLL cannot
be made in the testbench and was not run.
## Spy, playback, counter clear and second host cases on commit 0a6d96c

Six cases were added, and every case now also compares SPY_POINTER,
SPY_FRAGMENTS, PLAYBACK_FRAGMENTS and the SPY_OVERFLOW bit of STATUS, read
after the counters, with the model. The new cases, the seven earlier spy and
playback cases, smoke and short were run with `tests/tb.mk` on commit
0a6d96c, three at a time on the shared machine. The other cases were not
rerun on it.

| Case | Covers | Datagrams | Simulated | Wall time | Result |
|---|---|---|---|---|---|
| spy_overflow | capture enabled before SDRAM_READY, spy FIFO overflow | 26 | 0.71 ms | 53 s | pass |
| spy_reset_sys | sys reset between fragments in mid-capture, spy enable left set | 40 | 1.86 ms | 149 s | pass |
| playback_reset_sys | sys reset between played frames, playback enable left set | 36 | 1.32 ms | 118 s | pass |
| playback_reset_sys_frame | sys reset on a played frame, frames back to back at 4 us | 64 | 1.33 ms | 107 s | pass |
| counter_clear | counter clear in a 100 kHz stream, R3-3 | 60 | 1.10 ms | 89 s | pass |
| second_host | four reads from a second host, each with a read of the first | 40 | 0.90 ms | 74 s | pass |
| smoke | all links, clean | 8 | 0.63 ms | 54 s | pass |
| spy_wrap | registers compared | 40 | 1.00 ms | 82 s | pass |
| spy_ring_full | registers compared | 60 | 2.00 ms | 168 s | pass |
| playback_period | registers compared | 69 | 1.73 ms | 114 s | pass |
| spy_readback_rate | registers compared | 200 | 2.47 ms | 176 s | pass |
| spy_reset_sdr | registers compared | 40 | 1.75 ms | 164 s | pass |
| playback_reset_sdr | registers compared | 37 | 1.30 ms | 98 s | pass |
| playback_spy_stop | registers compared | 72 | 2.07 ms | 183 s | pass |
| short | CI case | 220 | 5.84 ms | 493 s | pass |

In spy_overflow the spy enable was answered 4.1 us after t0, while the
SDRAM still waited out its 200 us of power-up. A probe run of the same bench, with a
scenario of STATUS reads that was not kept, read SDRAM_READY clear at 202.3 us and set at 204.3 us, 26.1 to 28.1 us after
t0, and the scenario gives the model 25 us. Fragments of 195 words filled the
spy FIFO before then and the capture stopped. The writer's first block had
left with the two fragment headers after a quiet spell, so the SDRAM kept 516
words, inside the 514 to 522 that the specification allows. SPY_POINTER read
0x000204, SPY_FRAGMENTS 2 and SPY_OVERFLOW 1. With the SDRAM ready the
specification's figures leave the writer 272 MB/s against the builder's
240 MB/s, so no case overflows the FIFO under running load, and aperture
writes into another row of the capture's bank, which would cost the writer
row changes, were not tried.

In spy_reset_sys the sys reset came 245 us after the last fragment before it.
The ring held the 19 fragments captured up to then (3,705 words), SPY_POINTER
read 0x680e79 and SPY_FRAGMENTS 19, and the 20 fragments built after the
resync, with the spy enable still set, were not captured. In
playback_reset_sys the reset write left after the played frame that ended at
426.2 us, STATUS read 000227f8 after the reset, and the playback went on to
13 fragments before its clear, after which live data resumed.

In counter_clear the clear took effect between the fragment of trigger 30 and
trigger 31, with link errors in events 5 to 28 before it and 33 to 52 after
it. The model predicted every counter exactly, the global triggers and
fragments at 30 and the parity and erratic counts of links 4, 9, 21 and 30 at
their values after the clear. Commit 70f7939 added a parity error to event 31 of
link 12, whose strobe can come before or after the clearing visit. The model
predicts its count as 0 to 1, and the rerun on that commit (67 s wall time)
passed with 1. In second_host each of the four reads of the
second host went out with an ID read of the first host in the same instant,
and both replies reached their own sources.

### Played datagrams cut by a sys reset

playback_reset_sys_frame failed on commit 97b4912, whose host model still took
a bad FCS as an error. The reset met a played frame, two frames left with a
spoiled FCS as the specification requires, and every played datagram after
them was shifted:

    host: error at 454.182 us: bad frame check sequence, expected 5a263e75
    host: error at 461.686 us: datagram 21 does not start with the fragment headers
    host: error at 461.686 us: datagram 21 does not end with a fragment trailer

The sender stops fetching the words of the datagrams that it gives up at a
sys reset. For live datagrams the fragment buffer empties with the reset and
the selection in rtl/sdram/datagram_select.sv clears its count of owed
words. For played datagrams the selection kept that count and the playback
buffer kept the words, so the next played datagram took the rest of the cut
one first. The selection now sees the start of the sys reset while playback
is selected, drops the descriptor and the word that it shows, and takes and
drops every owed word and the rest of the cut fragment before it shows the
next descriptor.

| Commit | playback_reset_sys_frame |
|---|---|
| 97b4912, before the fix | fails, 2 bad FCS, played datagrams from 21 on shifted |
| 0a6d96c | passes, 2 spoiled frames, 3 played fragments lost, 41 played and compared, PLAYBACK_FRAGMENTS 44, 39 spacings from 6.83 to 7.50 us |

The three lost fragments are the one on the line, the one pending and the one
shown to the sender. A played fragment of several datagrams cut in this way
was not run.

### Checks shown to fail

The compare fails when the spy_pointer line of spy_overflow is raised by one
(expected 516, observed 517) and when the register lines are missing. The
counters of counter_clear, compared with a prediction of the same scenario
without the clear, fail on the parity counts of links 9 and 30 (expected 2,
observed 1) and on the global triggers and fragments (60 against 30).
second_host fails, as it must, on a copy of the RTL of commit 0a6d96c in
which the receive side of the Ethernet unit keeps the source MAC of the first
frame it saw, so that the reply to the second host goes to the first host's
MAC:

    host: error at 295.054 us: destination ip 0a000003
    host: error at 295.054 us: reply to the second host's request 32768 sent to the first host

The four-state smoke run under Icarus (`make -f tests/tb.mk tb-icarus`)
passed on commit 41cb093 in about 11 min, with the register lines compared
and the transmit control unknown at one clock edge during reset as before. On
0a6d96c the SDRAM unit bench (`make -C tests/unit/sdram verilator`, 20 cases),
`make lint lint-slang docs-check`, `tb-selftest` and the model's
`reference-test` and `reference-check` (152 checks) passed.

## guide_spy and guide_link_enable on commits 6d381c1 and ae72f65

Both cases failed in the reference model on commit 024ad52, with a
simulation that passed. In guide_spy the capture runs in mode 2 with
SPY_COUNT 8, and the case reads it back while SPY_ENABLE is still set. The
model ended a capture only at the CONTROL write that clears the enable or sets
the playback enable, and settled its first fragment only from a readback
after that write, so the capture was left open. A `spy_read` waits for
SPY_RUNNING to clear, so the model now takes a capture that is read back with
its enable set as ended by its mode, and settles the first fragment from that
readback. A later clear or playback enable that the mode has made void leaves
no decision.

In guide_link_enable the model refused every change of a builder setting
during the stream. It now takes the execution span of such a write from the
host's order of actions and applies the setting from the first fragment
popped after it. A disabled link loses its blocked flag at the write and its
read side drops its events. A write that may meet a fragment from its pop to
its trailer is still refused, and so are MAX_WORDS and LOCK_LIMIT. The
model's trace shows the write between the two runs:

```
setting LINK_ENABLE fffffdff from 452200 to 463400 (write LINK_ENABLE at crossing 18016)
```

| Case | Commit | Datagrams | Simulated | Wall | Before | After |
|---|---|---|---|---|---|---|
| guide_spy | 6d381c1 | 26 | 1.43 ms | 78 s | fails, reference model with the observed fragments (024ad52) | pass, 2,048 spy words and 7 playback spacings |
| guide_link_enable | 6d381c1 | 40 | 1.36 ms | 81 s | fails, reference model (024ad52) | pass |
| smoke | 1c8953e | 8 | 0.63 ms | 40 s | pass (0e431ac) | pass |
| short | ae72f65 | 220 | 5.83 ms | 394 s | pass (0e431ac) | pass |
| spy_wrap | ae72f65 | 40 | 1.00 ms | 64 s | pass (24be6f3) | pass, 2,304 spy words |
| playback_period | ae72f65 | 69 | 1.73 ms | 115 s | pass (24be6f3) | pass, 4,096 spy words and 24 spacings |
| guide_spy_clear | 6d381c1 | 26 | 1.43 ms | 77 s | pass (024ad52) | pass, 2,048 spy words |
| playback_reset_sdr | 6d381c1 | 37 | 1.29 ms | 68 s | pass (24be6f3) | pass, 4,096 spy words |
| playback_spy_stop | 6d381c1 | 72 | 2.06 ms | 115 s | pass (24be6f3) | pass, 8,192 spy words |
| spy_ring_full | 6d381c1 | 60 | 2.01 ms | 108 s | pass (24be6f3) | pass, 8,448 spy words |
| spy_readback_rate | 6d381c1 | 200 | 2.47 ms | 135 s | pass (24be6f3) | pass, 8,192 spy words |
| spy_reset_sdr | 6d381c1 | 40 | 1.74 ms | 93 s | pass (24be6f3) | pass, 8,192 spy words |

The model sources of 1c8953e and ae72f65 are the same. Commit 6d381c1 takes
a write of the value a setting already holds as no change, and 6a999a6
changes only the text of a capture decision and moves a drop time into one
function. guide_spy, guide_spy_clear, playback_reset_sdr and
playback_spy_stop were predicted again with 6a999a6 from the logs of the
6d381c1 run, and their predictions did not change.

guide_spy took its first captured fragment from the readback (`capture 0 at
crossing 416 first fragment 1 of 0-4 observed`), and the readback ends at the trailer of the
eighth fragment, word 0x300617, next to the SPY_POINTER of 00300618 read in
the run. In guide_link_enable link 9 has a timeout word in the first fragment
and the summary word c4000002 in the others of the first run, and no word in
the second run. The predictions of the other 41 scenarios without a log, with
their counters, readbacks and spacings, are the same as those of commit
ee0f066, checked with the model of 6a999a6. On that commit `reference-test`
(159 tests) and `reference-check` pass.

### Checks shown to fail

| Check | Bad input | Result |
|---|---|---|
| capture ended by its mode | the guide_spy readback with the word after the eighth trailer changed to a header 0, decisions taken again from it | `compare --spy` stops at readback word 1,560 (SDRAM word 300618) |
| capture ended by its mode | the same readback with word 199 changed to 4000002a | `compare --spy` stops at readback word 199 |
| capture ended by its mode | a realized guide_spy readback one fragment too long (`reference-check`), and a unit bench capture read back with three fragments for a SPY_COUNT of 2 (`reference-test`) | both fail. The unit test also fails on the model of ee0f066 with the correct readback |
| disabled link | the guide_link_enable log with the timeout word a9100001 of link 9 put into fragment 20, decisions taken again from it | `compare` stops at datagram 20 word 46 |
| builder setting | a unit bench model with LINK_ENABLE held at its old value after the write | `reference-test` fails "disabled link left out" and the dropped error event test |
| write meeting a fragment | a LINK_ENABLE write between two bursts of triggers 2 us apart (`reference-check`), and a LINK_TIMEOUT write inside fragment 1 of the unit bench | the model exits with `the write LINK_ENABLE at crossing 520 may meet fragment 1` |

A write of LINK_ENABLE that enables a link again, and the other builder
settings written during the stream, are covered only by the unit bench, not
by a top-level case. The other 31 top-level cases were not run again.

## Cases after merging the counter clear and settings models

After the model learnt to follow a counter clear during the stream and
builder settings written between runs, four cases were run two and four at a
time on commit 6cfb421 and its parent, beside other jobs.

| Case | Wall | Result |
|---|---|---|
| guide_counter_clear | 91 s | pass (failed in the model before) |
| guide_spy | 70 s | pass |
| guide_link_enable | 80 s | pass |
| spy_overflow | 35 s | pass, after the mode 0 refusal was moved behind the overflow decision |
## Resets in flight on commits 35fa957 to ebd6828

The `_inflight` cases reset one sclk, trk or mach domain three times while its
logic holds work, and place a transfer in the first cycle after each release
(tb/README.md, Resets in flight and the first cycle). The bench writes
`resets.txt`, and the model takes the frames each checker received before
the reset and the first sample each receiver took after it from that file.
Two faults in the RTL kept the first-cycle transfer from the design, and
both were fixed at their cause in commit 35fa957.

The sample FIFO of each link held its reset for the whole sclk or trk reset
and then spent its own handshake before it took words, so the receivers
restarted 16 samples after the release and the start bit placed in the first
sclk cycle was lost with its frame. The first pass of reset_sclk_l_inflight
on commit 8b9fcf2 showed it for a release at sample 48886 (the bench then
dated words 4 samples late, see below, so it printed 48906):

    tb: sclk_l released at 302.440 us, sample fifo writes from 70.5 ns and receiver running from 160.5 ns after it
    restart sclk_l 0 48906

The FIFO now takes only the first four cycles of the domain reset
(rtl/link/link_receiver.sv). On commit 35fa957 the same reset gives
`restart sclk_l 0 48882` with the same dating, which is the first sample
after the four idle samples of the gearbox's first word, 4 samples before the
release sample, and `first sclk_l start_bit:16`.

The command IDDRX1F was reset with the mach domain. It was still in reset at
the release edge, where it takes the accept bit of the crossing that starts
there, and its reset value showed the decoder a broadcast start bit in the
first cycle. reset_mach_inflight on commit 8b9fcf2 (the RTL before the fix)
matched every datagram but failed with
`counter global triggers_lost: expected 3, observed 0`, because the three
first-cycle triggers never reached the decoder. The cell now takes no reset
(rtl/top/link_inputs.sv), the trigger is decoded and, since the trigger FIFO
takes writes from the sixth mach edge after the release, counted as lost as
the specification (Resets) now states. The case passes on commit 35fa957.

A placed transfer can change the host's traffic. In the first run of what is
now reset_trk_l_copy the second release moved from 190,935 ns to 190,255 ns
between the first pass and the checked run, and the first-cycle check failed
(`nothing was presented to trk_l in its first cycle`). run_case.sh now repeats
the first pass until the releases stay put. reset_trk_l_copy needed three
first passes, the other cases with three placed resets two, and short, with
one, needs one.

Cases, with the RTL and testbench of commit 35fa957 (the testbench model is
unchanged from it to ebd6828) and the scripts and scenarios of the commit
named. Wall times are with two or three cases side by side and include the
first passes.

| Case | Commit | Datagrams | Simulated | Wall | Result |
|---|---|---|---|---|---|
| smoke | 35fa957 | 8 | 0.63 ms | 70 s (simulation) | pass |
| short (trk_r reset in flight, placed start bit) | ebd6828 | 220 | 6.03 ms | 239 s first pass, 566 s checked run | pass |
| reset_sclk_l, reset_sclk_r | 045c481 | 80 each | 2.1 ms each | 220, 223 s | pass |
| reset_trk_l, reset_trk_r | 045c481 | 80 each | 2.1 ms each | 167, 170 s | pass |
| reset_mach | 045c481 | 80 | 2.15 ms | 192 s | pass |
| dr3_clock_stop | 045c481 | 1,101 | 12.1 ms | 1,036 s | pass |
| reset_sclk_l_inflight | ebd6828 | 39 | 0.98 ms | 136 s | pass |
| reset_sclk_r_inflight | ebd6828 | 39 | 0.98 ms | 156 s | fails, on the summary word that the builder fix later closed |
| reset_trk_l_inflight | ebd6828 | 39 | 1.19 ms | 171 s | pass |
| reset_trk_r_inflight | ebd6828 | 39 | 1.19 ms | 172 s | pass |
| reset_mach_inflight | ebd6828 | 25 | 1.50 ms | 230 s | pass |
| reset_trk_l_copy | ebd6828 | 39 | 0.98 ms | 178 s | fails, the trk copy gap of the known issues |
| reset_trk_r_copy | ebd6828 | 39 | 0.98 ms | 142 s | fails, the trk copy gap of the known issues |
| reset_trk_r_busy | ebd6828 | 39 | 1.19 ms | 100 s | fails, see below |

Misses:

| Case | Failure | Cause |
|---|---|---|
| reset_sclk_r_inflight | datagram 6 word 217, summary of group 3 `cc00007f` where `cc0000ff` is expected | the builder takes the summary before the block of link 31, the last link copied, shows (a known issue until the builder fix). Every datagram before it and every counter read back match the prediction |
| reset_trk_l_copy, reset_trk_r_copy | datagram 5, the first link of the side reached after the reset: `290082d5` (header, event 8) where `29006285` (event 6) is expected, and `b0208006` (misalignment) where `30006285` is expected | the model applies a trk reset to the builder only between visits of the side (the trk copy gap of the known issues) |
| reset_trk_r_busy | the model stops at the second reset: `the checker received 590 frames before the reset at sample 141854, the receiver delivers 588` on link 16, and three more such lines | the bench named the restart 4 samples late, see below |

Without the placed start bit, short failed on commit 045c481 at datagram 90
word 60 (`bbb71030`, a code 11 word for a format error event 48 of link 27,
where the misalignment word `bb25d05b` is expected). With the restart of
link 27 moved 8 samples earlier the model matches every datagram, but then
the framing and erratic counts of seven other links differ, and no single
restart sample fits all 16 links.

A frame trace of link 18 in reset_trk_r_busy (`+frame_trace=18`, added in
commit dc1488a) showed the difference. After the first restart, whose first
word the bench gave as sample 70082 in a run of zeros, the concentrator
counted a framing error, a parity error and a framing error and then handed
on `80`, `8e`, while the model decoded `a8` as a clean frame and then `d6`.
The bench was then made to compare the word each receiver takes first with
the driven samples it names, which gave, for the first reset,

    tb: link 16 restarts on word 00000000, the samples from 70082 are 11110000
    tb: link 17 restarts on word 11110000, the samples from 70082 are 11111111

on 13 of the 16 links, and every word was found 4 samples earlier in the
driven stream. The bench had dated a word from the sclk edge that writes it
with the IDDRX2F's cycle but without the gearbox's, 30 ns where 40 ns is
right. On a placed start bit the line is idle around the restart, so the
error did not show there. After the fix the word check passes on every link,
the restart after a trk reset is the sample 24 samples before the release
(the specification said 20), and after a sclk reset the first word starts
8 samples before it, with its older half idle (the model had taken the
release sample as the first). reset_trk_r_busy then passes, and short passes
with its trk_r reset in flight and no placed transfer, as below.

The model lost one decided frame per link at every reset of the four
sclk and trk `_inflight` cases, the earliest 104 samples before the reset, against the
160 samples that the specification allows.

Checks shown to fail: the stimulus of reset_sclk_l with its reset marked
`inflight first`, which falls on an idle line, gives
`the sclk_l reset at 991.860 us met too little in flight` and
`nothing was presented to sclk_l in its first cycle`. The first-cycle check
also failed on a bench that rounded the release sample one too high, and on
the moved release above. With one restart sample of reset_sclk_l_inflight
moved by 8, the model reported `the receiver of link 3 restarts 4 samples from
the release ... not -4` (the offsets before the fix above), and with one cut count lowered it reports frames that
did not reach the checker 2,000 samples and more before the reset. Both exit
with status 1. The word check of the bench reported the 30 ns dating above,
then as a message, and reports a mismatch as an error since.

Not run on these commits: the other top-level cases, the four-state run
under Icarus, the gate-level smoke case and the planted-fault chain. `make
lint`, `make lint-slang`, `make docs-check` and the model's unit tests
(152 passed) were run and pass.

## Resets of sys, eth, rx and sdr in flight, on commit 947c5bf

Each case resets its domain three times with the scenario flags `inflight
first`, and the bench records what each reset met and what the first cycle
after its release carried (tb/README.md). The sys and eth cases are
predicted with the outcome that the log shows for the fragments each reset
may meet (model/reference/README.md).

| Case | In flight at the three resets | First cycle | Datagrams | Simulated | Wall time | Result |
|---|---|---|---|---|---|---|
| reset_sys_inflight | link_copy, datagram_handoff, datagrams_waiting at each | register_request at each | 96 | 1.66 ms | 125 s | pass |
| reset_eth_inflight | data_frame_on_wire twice, block_reply_on_wire once | frame_start at each | 72 | 1.51 ms | 109 s | pass |
| reset_rx_inflight | request_mid_receive at each | frame_start at each | 120 | 1.67 ms | 120 s | pass |
| reset_sdr_inflight | spy_burst and aperture_burst, then aperture_burst twice | aperture_read at each | 40 | 1.22 ms | 89 s | pass |

The cases that these changes can affect were run on the same commit, eleven
at a time three side by side in 10.7 min:

| Case | Wall time | Result | Reset of sys, eth, rx or sdr |
|---|---|---|---|
| smoke | 43 s | pass | |
| short | 639 s | pass | |
| reset_sys | 148 s | pass | register request staged in the first sys cycle |
| reset_eth | 148 s | pass | frame start in the first cycle of the receive side |
| reset_rx | 155 s | pass | frame start in the first rx cycle |
| spy_reset_sdr | 132 s | pass | aperture read held through the first sdr cycle |
| playback_reset_sdr | 93 s | pass | aperture read held through the first sdr cycle |

These five older cases carry no `inflight first` flags, so their transfers
in the first cycle were placed and printed but not required.

The release that the bench predicted from the osc edge of each reset's rise
was the edge it then saw in all twelve resets, for example

    tb: sys reset from 460.020 us, registers released at 462.647 us (predicted 462.647), in flight: link_copy datagram_handoff datagrams_waiting, first cycle: register_request

What the log showed of the fragments that each reset may meet:

    overlap of the reset sys at crossing 10416: fragments 17 to 47, 9 sent before it, 22 lost, observed
    overlap of the reset eth at crossing 8416: fragments 13 to 37, 7 sent before it, 14 lost, 4 sent after it, observed

In reset_sys_inflight FRAGMENTS read 146 against a prediction of 96 to 158,
so 50 of the lost fragments had their trailers written before the reset.
Each sys reset was followed by three data frames with a spoiled FCS, about
10 us apart, which the host discarded, and the sequence numbers went on
without a gap. Each eth reset cut the frame on the wire after 12 to 14
bytes.

Four faults of the bench and model were found and fixed on the way. The
model applied a sys reset as soon as the slow corner passed its earliest
start, so it lost triggers that the design still built, and it counted the
trigger FIFO occupancy without the triggers that a later sys reset removes
(occupancy 6 observed against 4 to 5 predicted). The first in-flight probe of
the sender took `streaming`, which stays set after the last datagram, and
saw a handoff at a quiet eth reset. A block read placed ahead of the eth
reset write always left before the reset, because the reply to the reset
write waits for a frame on the wire, so the block reads now end the reset
write request itself. No RTL fault showed in these cases, and no RTL file
was changed.

Checks shown to fail:

| Check | Bad input | Result |
|---|---|---|
| first cycle, rx | reset_rx_inflight with `+placement_shift_ns=8` | `nothing was presented to rx in its first cycle` at all three resets |
| first cycle, sys | reset_sys_inflight with `+placement_shift_ns=-24` on commit 947c5bf | `nothing was presented to sys in its first cycle` at all three resets |
| first cycle, eth | reset_eth_inflight with `+placement_shift_ns=-24` on commit 947c5bf | `nothing was presented to eth in its first cycle` at all three resets |
| in flight, rx | the same run with `+rx_request_lead_ns=3000` | `met too little in flight` at all three resets and `no reset met request_mid_receive` |
| items met | reset_sdr_inflight before the sdr reset request waited for a copy | `no reset met spy_burst`, `no reset met aperture_burst` |
| sys outcome | the log of reset_sys_inflight without datagram 17, inside the first overlap | compare stops at datagram 17 |
| sys outcome | the same log without datagram 9, before the first overlap | compare stops at datagram 9 |
| eth outcome | the log of reset_eth_inflight without the second fragment after the first restart | compare stops at the next datagram |

The first-cycle check of sdr and the comparison of the aperture words with
the SDRAM model were not seen to fail.

### Run on commit 0da832d

After the restart word was dated correctly, the cases were run again with
`make -f tests/tb.mk tb-cases TB_PARALLEL=3` on commit 0da832d (the last
ones with the model of commit a417fcf, which differs only in a prediction
made without `--resets`). short now has its trk_r reset in flight on a busy
line, without a placed transfer (15 links in mid-receive, 13 events open).

| Case | Datagrams | Simulated | Wall | Result |
|---|---|---|---|---|
| smoke | 8 | 0.63 ms | 43 s | pass |
| short | 220 | 6.03 ms | 444 s | pass |
| reset_sclk_l_inflight | 39 | 0.98 ms | 123 s | pass |
| reset_sclk_r_inflight | 39 | 0.98 ms | 130 s | fails, on the summary word that the builder fix later closed |
| reset_trk_l_inflight | 39 | 1.19 ms | 147 s | pass |
| reset_trk_r_inflight | 39 | 1.19 ms | 157 s | pass |
| reset_trk_r_busy | 39 | 1.19 ms | 80 s | pass |
| reset_mach_inflight | 25 | 1.50 ms | 213 s | pass |
| reset_trk_l_copy | 39 | 0.98 ms | 165 s | fails, the trk copy gap of the known issues |
| reset_trk_r_copy | 39 | 0.98 ms | 137 s | fails, the trk copy gap of the known issues |
| reset_sclk_l, reset_sclk_r | 80 each | 2.1 ms each | 145, 142 s | pass |
| reset_trk_l, reset_trk_r | 80 each | 2.1 ms each | 139, 140 s | pass |
| reset_mach | 80 | 2.15 ms | 141 s | pass |
| dr3_clock_stop | 1,101 | 12.1 ms | 841 s | pass |

The two copy cases and reset_sclk_r_inflight fail at the same words as on
commit ebd6828. The model missed that the copy cases were beyond it, because
it applied the trk reset inside the fragment after the copies of the side
without looking back at them. From the next commit on it reports
`the reset trk_l at crossing 4736 may meet the copy of link 6 in fragment 5`
(and link 16 for trk_r) on the logs of this run, while the prediction of
every other case of the table above is unchanged and matches again. `make -f model/reference/reference.mk reference-cases` and
`reference-check` pass, `make -C tests/unit/link_receiver lint test` passed
on the RTL of commit 35fa957 (unchanged since), and `make primitives` passed
(29 checks).

### Run on commit 22acf58

Commit 22acf58 keeps the bench's reset records in plain arrays, because
Icarus 13 did not elaborate the string-keyed arrays and the functions with
output ports (`make -f tests/tb.mk tb-icarus` stopped with 22 elaboration
errors). On it the four-state smoke run under Icarus passes, and these cases
were run with Verilator:

| Case | Wall | Result |
|---|---|---|
| reset_sclk_l_inflight | 124 s | pass |
| reset_mach_inflight | 221 s | pass |
| short | 427 s | pass |
| reset_trk_r_inflight | 143 s | pass |
| reset_trk_r_busy | 79 s | pass |
| reset_trk_l | 138 s | pass |
| reset_sclk_r_inflight | 121 s | fails, on the summary word that the builder fix later closed |
| reset_trk_l_copy | 144 s | fails in the model, the trk copy gap of the known issues |

reset_trk_l_copy now stops in the model with
`the reset trk_l at crossing 4736 may meet the copy of link 6 in fragment 5`.
The other cases were not run on this commit.

## Long run

`make -f tests/tb.mk tb-long` ran tests/cases/long_run (10,000 triggers at
100 kHz, average events, rare errors of every kind, drifting link clocks,
phase steps, the machine clock at -30 ppm) on the RTL of commit beefc6c with
the testbench and model of commit 4faa4ee. The simulation passed in 6,515 s
of Verilator wall time (6,606 s for the case), and the compare failed:

    tb: 10000 data datagrams delivered, 0 errors, 99951.501 us simulated
    mismatch at datagram 2560 word 1 (log line 2561, fragment 2560)
      expected e1000924:occupancy=1-1 (fragment header 1)
      observed e1000924 (fragment header 1)

The simulation was not repeated. Its stimulus, datagram log and counters
were kept, and only `reference --observe` and `compare` were rerun on them.
The model of commit dd2992b reads the kept stimulus exactly as the model of
4faa4ee did (same prediction, decisions and builder trace, and the same
counters besides four register lines added since), and its
generator rebuilds the stimulus byte for byte. A compare that went on past
the first difference found 555 differences: 553 header 1 occupancies, each
one below its range, and the lengths of fragments 5029 and 5030.

The occupancies had one cause. The command driver runs the machine clock at
25.001 ns for -30 ppm (a whole picosecond period), so crossing j reaches the
pins j ps after the 25 ns × j that the model assumed. At fragment 2560 the
next trigger (crossing 1,039,791) was 1.04 us late, and by the end of the run
the lag was 4 us, which is why the misses grew from 4 among fragments 2000 to
2999 to 139 among fragments 9000 to 9999. The design counts correctly. The
model now times every crossing of the command stream with the period that
`--bench` gives. Host actions stay on 25 ns, because the testbench times
them that way.

The two fragments had a second cause. Link 10 sent its runaway event 5000
with 300 words and then its backlog. It rejoined with event 5020 in fragment
5028 and timed out there on trigger 5029, while its stale events 5026 to
5028 were still arriving. The model removed all of them at the start of the
wait, whatever their time. The design removes a stale head only when it
shows, as the specification (Event builder) says, so event 5027 showed after
the timeout, the blocked read side rejoined the link with it before the
summary of fragment 5029, and fragment 5030 copied event 5031. The model now
keeps a stale event that shows after the timeout or slow link, and leaves one
at the edge of the timeout (event 5026 here) to the log.

A third fault was found in reading the builder and gave no miss in this log.
The builder takes the occupancy for header 1 when it pops the trigger, while
the model counted it at the fragment header, 2 to 24 cycles after the
builder was ready. The low
end is now counted at the instant each corner is ready to pop. No RTL fault
was found, and no RTL file was changed.

| Model | Differences in the kept log | Header 1 occupancy | Other words | Counters |
|---|---|---|---|---|
| dd2992b | 555 | 553 below their range | fragments 5029 and 5030 | not reached |
| 8241f62, machine clock period | 2 | 0 | fragments 5029 and 5030 | not reached |
| fc2a48f and 73ac5ec, stale events and the pop | 0 | 0, 7,486 of 10,000 exact | 0 | 488 match |

The counters were compared without the four spy and playback register lines,
which the testbench of 4faa4ee did not write. The resolved run took 12
decisions from the log, among them the new one:

    fragment 5028 link 10 stale event at the end of the wait in the wait observed

Rerun on commit e54514f, and reference-check on 03a39ea, which changes only its makefile:

| Check | Result |
|---|---|
| `reference` without a log on the 61 other scenarios, against the model of dd2992b, and with `--bench` on the 14 that have plusargs | identical except 5 header 1 low ends, each one lower, in dr3_clock_stop, dr4_burst and dr10_slow_host |
| reference-test, reference-check | 164 passed, 0 failed, and every check as intended |
| smoke | pass, 8 datagrams, 46 s |
| short | pass, 220 datagrams, 474 s of simulation and 657 s for the case with its first pass |
| dr6_rate | pass, 1,000 datagrams, 758 s |

Checks shown to fail:

| Check | Bad input | Result |
|---|---|---|
| unit tests of a stale event after a timeout, one at its edge and a drifted machine clock | the model of 73ac5ec with both fixes taken out | 4 of 164 failed, the header 1 test with `1-1` for `0-0` |
| compare of header 1 | the kept log with fragment 2560's occupancy set to 1 (`e1001924`) | `expected e1000924:occupancy=0-0`, status 1 |

reference-check had failed on commit dd2992b before any of these changes,
because short's trk_r reset in flight is predicted only from the resets that
a simulation saw, so the model refuses short's stimulus alone. Its compare
checks now use dr6_rate.

The long case itself was not simulated again, so the fixed model has been
checked against this one run only. The rule for a stale event at the edge of
a timeout met one event in it. The release run will repeat the whole case.
## Summary word of a link blocked by the last event copied

reset_sclk_r_inflight failed in the fragment of event 7, whose last link
copied was link 31 with the event that the first sclk_r reset had cut. The
model expected link 31 in the summary word of group 3, and the design left
it out:

    mismatch at datagram 6 word 217 (log line 7, fragment 6)
      expected cc0000ff (summary group 3 mask 000000ff)
      observed cc00007f (summary group 3 mask 0000007f)

A `$display` probe in an uncommitted copy of the builder, on commit 0fe80ba,
showed the step to the summary words in the same sys cycle as the returned
last word of link 31, with the settle count of commit f7ab264 still at zero,
and the read side's flag one cycle later:

    308847000 ev 7 to summary: blocked_seen 7fff0000 side_blocked 7fff0000 settle 0 returned_last 1
    308863000 ev 7 side_blocked ffff0000 blocked_seen 7fff0000 state 5

The count was loaded by the returned last word but tested in that same
cycle, so it never held the step after the last link. The model was right.
Event 8 of link 31, which unblocks it, ended on the pins 1.5 us after that
summary was taken (sample 52066), so no rejoin could come before the summary
words and the decision was not one to take from the log. The next fragment,
in which link 31 rejoins before the summary words, was predicted and observed
as `cc00007a`.

A first fix (commit c1f7386) held the step for the cycle of the returned
last word and the next. reset_sclk_r_inflight passed, but the rate scenario
of the builder's unit testbench failed with
`3920 words in 20 fragments, 271 cycles apart`, two cycles over the 269 of
the specification's rate budget, from which the WAIT_CREDIT default is
derived. Commit 6881380 then returned the block flag of the last word with
the copy and kept the link in the builder's record of links blocked in the
fragment. That failed the unit scenario "block in fragment"
(`fragment 0 summary 00000100, expected 00000000`), because link 8 rejoins
before the summary words and a rejoined link must leave the summary. The
summary now takes a link from the returned copy only in the cycle of its
last word and the next, after which blocked_seen holds it, so the summary
needs no wait (rtl/builder/event_builder.sv, rtl/builder/link_read_side.sv).
The settle count is removed, and the planted fault of the builder's fault
list that drops blocked_commanded from the summary follows the rewritten
line.

| Case | Commit 0fe80ba | Commit c1f7386 | Commit 3550931 |
|---|---|---|---|
| reset_sclk_r_inflight | fails at datagram 6 word 217 | pass, 126 s | pass, 39 datagrams, 130 s |
| unit-builder | not run | fails, rate scenario 271 cycles | pass, rate scenario 269 cycles |
| reset_sclk_l_inflight | not run | pass, 111 s | pass, 126 s |
| dr1_rejoin | not run | pass, 146 s | pass, 143 s |
| smoke | not run | pass, 41 s | pass, 41 s |
| dr2_cuts, dr5_large, short | not run | pass (200, 111, 453 s) | not run |

dr2_cuts, dr5_large and short were not run on commit 3550931 for lack of
time, and the builder's planted-fault run (`make -C tests/unit/event_builder
mutants`) was not repeated after its row was moved to the rewritten line.

## Command sampling phase and the sender's select register

COMMAND_PHASE (commit 3ddd6c4) lets the decoder take the accept bit from the
falling-edge sample and the broadcast bit from the next rising-edge sample.
command_phase drives a source that changes each command bit 3.0 ns after the
clock edge that samples it with the rising phase, the shortest launch delay
of the falling sample's budget in the interface specification, and the pin
is random from 0.215 ns before to 0.353 ns after each change, the IDDRX1F
hold and setup figures of that budget (`+command_edge_ns=3.0`). The machine
clock stays off until the scenario's COMMAND_PHASE write has been made
(`+hold_machine_clock`), so the mach domain never runs with the wrong phase.
The command check then compares the decoder's two bits at each rising edge
with the pair that was sent. command_phase_rising is the same scenario
without the write. Its `.fails` file names the line that the command check
prints, and tb/run_case.sh passes such a case only when its simulation fails
and shows that line.

With the default phase the rising edge takes the broadcast bit of the
crossing before, so every idle crossing reads as a trigger from the first
checked edge after the mach domain leaves reset:

    command driver: command bits 01 at 174.726 us, driven 10
    command driver: command bits 01 at 174.751 us, driven 10
    tb: time-out after 600.000 us
    run_case: the simulation failed as expected, on ^command driver: command bits

The Ethernet cases of the sender's select register and the other changes of
the unit (commits e410253 to 183b59a) were run with the same model as the
command cases, on commit ae8da25, two at a time beside other jobs. smoke and
short had passed before on the RTL of 576dd43 with the testbench of 16b65cc.

| Case | Datagrams | Wall time | Result |
|---|---|---|---|
| command_phase | 16 | 57 s | pass, 492 counters match |
| command_phase_rising | 1 before the time-out | 47 s | fails on the command check, as it must |
| smoke | 8 | 48 s | pass |
| short | 220 | 427 s | pass |
| dr10_host_bound | 1,000 | 734 s | pass |
| dr10_slow_host | 250 | 329 s | pass |
| reset_eth_inflight | 72 | 122 s | pass |
| second_host | 40 | 62 s | pass |
| spy_readback_alone | 90, 16,384 spy words | 140 s | pass |

The other cases of `tb-cases` were not run on these commits.

Icarus refused the command driver's function with output ports, so commit
64d6d53 returns the peeked pair as a value. On that commit command_phase (16
datagrams, 118 s), command_phase_rising (failing on the command check from
174.726 us, 82 s) and smoke (8 datagrams, 68 s) were run again and gave the
same results. The runner's rule was seen to fail once: a copy of
command_phase given the `.fails` file of command_phase_rising was reported
`failed, the simulation passed where it must fail`.

The four-state smoke run (`make -f tests/tb.mk tb-icarus`) passed on 64d6d53
with 8 datagrams, and the transmit control was unknown at one clock edge, as
in the release. Its log has nine `VVP ERROR: %cmp/u operand width mismatch`
lines on a 48-bit operand that spells `sclk_l`, a string compare of the
testbench that these commits do not touch.

## Builder settings taken at the pop

The builder copied its settings from the register file in every sys cycle,
so a write executed while a fragment was built changed that fragment. It
now loads them in the cycle after the pop (commit f2cf268), and the model
takes a builder setting at the next pop instead of refusing a write during
a fragment. The model also follows MAX_WORDS and LOCK_LIMIT during the
stream, each used by the links from 1 us after its latest execution on,
and it gives a link skipped at a fragment header a credit of WAIT_BURST at
its next wait, as the builder does.

The new case builder_settings writes LINK_ENABLE (link 31 disabled, then
enabled again), LINK_TIMEOUT, TRIGGER_WARN, WAIT_CREDIT, WAIT_BURST,
ALMOST_FULL and REJOIN_MARGIN, one every 50 us, each 3 us after a trigger of
a 100 kHz stream, so that it is executed while that fragment is built.
Stalls of link 31 make the LINK_TIMEOUT and TRIGGER_WARN writes matter in
the fragment in progress, and a third stall makes link 31 time out on the
new LINK_TIMEOUT with a trigger queued, so that fragment 27 carries a kind
2 warning under the new TRIGGER_WARN. MAX_WORDS 8 and LOCK_LIMIT 15 follow,
each between two events that they decide. Event 50 of link 12 (12 words) is
kept and event 65 is cut, and noise in event 55 of link 11 unlocks the link
while the same amount in event 70 does not.

| Run | Commit | Result |
|---|---|---|
| builder_settings | 9d03bef | pass, 80 datagrams, 80 fragments and 492 counters match, 96 s |
| builder_settings on the release 1.0 builder | 9d03bef with rtl/builder/event_builder.sv of 8e3383f | fails in compare, 95 s |
| smoke, short, slow_link, dr1_rejoin, resync_copy, guide_run | bd979ca | pass (61, 533, 441, 175, 76, 121 s) |
| guide_link_enable, dr6_drop | bd979ca | pass (105, 60 s) |
| dr6_rate | 855c3e2 | pass, 1,000 datagrams and 492 counters match, 710 s |
| make unit-builder | f2cf268 | pass, 15 scenarios with the new `settings` |
| make lint, make lint-slang | f2cf268 | pass |
| make -f model/reference/reference.mk reference-test | 855c3e2 | 172 passed, 0 failed |
| `make -C tests/unit/event_builder mutants`, 41 rows | 9b19fdb | 39 caught, rows 14 and 25 broken, both caught after the fix that follows |

On the release 1.0 builder the case fails at the fragment of trigger 11,
where link 31 is left out:

```
mismatch at datagram 10 word 137 (log line 11, fragment 10)
  expected 3f00b285 (header link 31 event 11)
  observed f000008a (fragment trailer, 138 words)
case builder_settings: failed, compare
```

Its datagram log also differs from the passing run in fragment 20, where
link 31 gets a link timeout (code 1) on the 400 cycles written during the
wait, in fragment 21, where it is then blocked, and in fragment 25, which
carries a kind 2 warning because TRIGGER_WARN 0 was used at once. The two
cases whose model traces the credit rule changes (guide_link_enable and
dr6_drop) kept their predicted datagrams and pass.

Each new check was also seen to fail on a bad input. The unit scenario
`settings` fails on the release builder with three errors (link 20
missing, timeout after 2,005 cycles instead of 300, warnings in the
fragment in progress), and mutant 40 of tests/unit/event_builder, which
forces the load enable on, is caught. In the model's unit tests, the old
refusal fails "write during a fragment taken at the next pop", the credit
rule without the skipped flag fails "skipped link waited on with a full
credit", and removing the two new problem reports fails both tests of a
MAX_WORDS or LOCK_LIMIT write that crosses a deciding word or lock error.
Without its MAX_WORDS write the model predicts no runaway cut on link 12,
without its LOCK_LIMIT write two unlocks of link 11 instead of one, and
without its LINK_TIMEOUT or TRIGGER_WARN write other fragments, so the case
checks that the model follows each of them.

The writes of WAIT_CREDIT, WAIT_BURST, ALMOST_FULL and REJOIN_MARGIN change
no word of the case's fragments, so for them the case shows only that the
design and the model agree. A write that may meet a pop, a REJOIN_MARGIN
written while an enabled link is blocked, and a MAX_WORDS or LOCK_LIMIT
write whose crossing meets a word or lock error that the two values decide
differently are still refused by the model.

Rows 14 and 25 of the builder's mutant list still named lines that earlier
commits had rewritten (the report flag added to current_skip, and the
fragment buffer's read data moved to fetched_word), so mutants.py reported
them broken. Both rows now follow their lines, and each was run again
alone and caught, row 14 by the stale scenario and row 25 by the large
fragment scenario (`word 4000 differs`).

## Register reads compared with the model

Until now the values of register reads made during a case were printed and not compared. The host model now logs every register reply operation and block read reply with the time at which its request left the host and the time at which the reply arrived, and `reference --registers` gives every read a rule (model/reference/README.md, Register reads). `compare --registers` checks the log in every case through `tb/run_case.sh`.

The simulations ran on the testbench of commit bda59d2, which later commits do not change, two at a time. The register compare of every case was then run again with the reference model of commit 77b3961 from the simulation's own logs, and the table gives those figures. A read counts as exact when its rule names one value, and as bounded when it names a range, a set or only some bits. Aperture words are the block read words of a spy readback or of the read after an sdr reset, which the spy compare or the bench checks.

| Case | Reads | Exact | Bounded | Aperture words | Not predicted | Wall | Result |
|---|---|---|---|---|---|---|---|
| smoke | 579 | 530 | 49 | 0 | 0 | 44 s | pass |
| guide_power_up | 586 | 546 | 40 | 0 | 0 | 813 s | pass |
| guide_counters | 590 | 536 | 54 | 0 | 0 | 82 s | pass |
| guide_counter_clear | 587 | 533 | 54 | 0 | 0 | 111 s | pass |
| counter_clear | 579 | 521 | 58 | 0 | 0 | 92 s | pass |
| short | 580 | 505 | 75 | 0 | 0 | 504 s | pass |
| guide_run | 589 | 534 | 55 | 0 | 0 | 110 s | pass |
| guide_clock_loss | 585 | 530 | 55 | 0 | 0 | 118 s | pass |
| guide_host | 581 | 528 | 53 | 0 | 0 | 285 s | pass |
| guide_link_enable | 581 | 531 | 50 | 0 | 0 | 97 s | pass |
| guide_resets | 649 | 522 | 63 | 64 | 0 | 277 s | pass |
| guide_throttle | 588 | 535 | 53 | 0 | 0 | 42 s | pass |
| second_host | 591 | 542 | 49 | 0 | 0 | 67 s | pass |
| guide_spy | 2634 | 532 | 54 | 2048 | 0 | 93 s | pass |
| dr3_clock_stop | 581 | 531 | 50 | 0 | 0 | 814 s | pass |
| guide_spy_clear | 2634 | 530 | 56 | 2048 | 0 | 102 s | pass |
| reset_sys | 580 | 522 | 58 | 0 | 0 | 152 s | pass |
| reset_mach | 580 | 530 | 50 | 0 | 0 | 160 s | pass |
| reset_eth | 580 | 522 | 58 | 0 | 0 | 140 s | pass |
| reset_rx | 580 | 522 | 58 | 0 | 0 | 155 s | pass |
| reset_sclk_l | 580 | 527 | 53 | 0 | 0 | 152 s | pass |
| reset_sclk_r | 580 | 527 | 53 | 0 | 0 | 139 s | pass |
| reset_trk_l | 580 | 527 | 53 | 0 | 0 | 139 s | pass |
| reset_trk_r | 580 | 527 | 53 | 0 | 0 | 146 s | pass |
| reset_trk_l_copy | - | - | - | - | - | 171 s | fail, model gap before the compare |
| reset_trk_r_copy | - | - | - | - | - | 136 s | fail, model gap before the compare |
| reset_trk_r_busy | 582 | 521 | 61 | 0 | 0 | 91 s | pass |
| reset_sys_inflight | 582 | 521 | 61 | 0 | 0 | 116 s | pass |
| reset_eth_inflight | 838 | 777 | 61 | 0 | 0 | 119 s | pass |
| reset_mach_inflight | 582 | 528 | 54 | 0 | 0 | 255 s | pass |
| reset_rx_inflight | 582 | 522 | 60 | 0 | 0 | 192 s | pass |
| reset_sdr_inflight | 4871 | 528 | 53 | 4288 | 2 | 116 s | pass |
| reset_sclk_l_inflight | 582 | 530 | 52 | 0 | 0 | 196 s | pass |
| reset_sclk_r_inflight | 582 | 530 | 52 | 0 | 0 | 203 s | pass |
| reset_trk_l_inflight | 582 | 530 | 52 | 0 | 0 | 230 s | pass |
| reset_trk_r_inflight | 582 | 530 | 52 | 0 | 0 | 233 s | pass |
| spy_overflow | 1605 | 528 | 53 | 1024 | 0 | 65 s | pass |
| spy_reset_sdr | 8837 | 528 | 51 | 8256 | 2 | 84 s | pass |
| spy_readback_alone | 16965 | 531 | 50 | 16384 | 0 | 149 s | pass |
| spy_wrap | 2885 | 530 | 51 | 2304 | 0 | 59 s | pass |
| spy_reset_sys | 8773 | 522 | 59 | 8192 | 0 | 77 s | pass |
| spy_ring_full | 9031 | 528 | 55 | 8448 | 0 | 96 s | pass, failed before commit 77b3961 |
| spy_readback_rate | 8773 | 531 | 50 | 8192 | 0 | 209 s | pass |
| resync_copy | 579 | 530 | 49 | 0 | 0 | 74 s | pass |
| spy_readback_overload | 12869 | 531 | 50 | 12288 | 0 | 273 s | pass |
| resync_wait | 579 | 530 | 49 | 0 | 0 | 100 s | pass |
| event_number | 579 | 530 | 49 | 0 | 0 | 142 s | pass |
| playback_period | 4676 | 530 | 50 | 4096 | 0 | 101 s | pass |
| playback_reset_sdr | 4741 | 527 | 51 | 4160 | 3 | 71 s | pass |
| slow_link | 579 | 530 | 49 | 0 | 0 | 348 s | pass |
| playback_reset_sys | 4677 | 522 | 59 | 4096 | 0 | 72 s | pass |
| playback_reset_sys_frame | 4677 | 522 | 59 | 4096 | 0 | 71 s | pass |
| playback_spy_stop | 8772 | 530 | 50 | 8192 | 0 | 92 s | pass |
| dr1_rejoin_order | 579 | 530 | 49 | 0 | 0 | 78 s | pass |
| dr1_rejoin | 579 | 530 | 49 | 0 | 0 | 142 s | pass |
| dr2_fifo_full | 579 | 530 | 49 | 0 | 0 | 114 s | pass |
| dr2_cuts | 579 | 527 | 52 | 0 | 0 | 210 s | pass |
| dr5_large | 579 | 530 | 49 | 0 | 0 | 146 s | pass |
| dr4_burst | 580 | 528 | 52 | 0 | 0 | 266 s | pass |
| dr6_drop | 579 | 529 | 50 | 0 | 0 | 71 s | pass |
| dr10_slow_host | 580 | 528 | 52 | 0 | 0 | 342 s | pass |
| dr6_rate | 579 | 530 | 49 | 0 | 0 | 795 s | pass |
| dr10_host_bound | 579 | 530 | 49 | 0 | 0 | 741 s | pass |

61 of the 63 cases run pass, with 133,908 reads and block words compared in all. long_run is a release check of its own and was not run.

spy_ring_full first failed the register compare of commit bda59d2:

    register mismatch at register log line 32, SPY_POINTER reads 00100ef0 between 221.1 and 223.077 us, expected exact 00100000
    register mismatch at register log line 33, SPY_FRAGMENTS reads 00000026 between 412.4 and 420.925 us, expected exact 0000002a

The capture model gives a stop span only to a capture that a reset, a playback or a clear stops. For a capture that its mode stops the span stayed at zero, so the rule took a read made during the capture as made after it. The design was right. Commit 77b3961 counts such a capture as stopped 20 us after the slow corner's trailer of its last kept fragment and bounds the reads before, and the case then passes from its own logs.

reset_trk_l_copy and reset_trk_r_copy stop before the register compare, because the model reports that the trk reset may meet the copy of a link of the side (the trk copy gap of the known issues). Run by hand on the prediction that the model still writes, the register compare fails there only on the end-of-run error counters of kind 10 (misalignments) of the side's links, for example `ERROR_COUNT_8_10 reads 00000004 ... expected field 0 32 3 3`, which the datagram compare of the same case already misses.

No compare found a register value that the design got wrong. Every read in these cases met a rule of the tables in model/reference/README.md. The throttle state, ALMOST_FULL and SDRAM_READY bits of STATUS, TRIGGER_PEAK and OCCUPANCY are only bounded, and SPY_POINTER and SPY_FRAGMENTS after the sdr resets of reset_sdr_inflight and spy_reset_sdr are not predicted.

### Checks shown to fail

Lines of the smoke log were altered by hand and the compare was run again on the prediction of the same run:

| Change to registers.log | Compare output | Status |
|---|---|---|
| VERSION read as 00010001 | `register mismatch at register log line 6, VERSION reads 00010001 between -168.025 and -166.067 us, expected exact 00010000` | 1 |
| STATUS after the drain with RESYNC_NEEDED set (000023f1) | `register mismatch at register log line 27, STATUS reads 000023f1 between 371.094 and 373.061 us, expected bits e00bdff8 000001f0 field 20 9 0 256 onehot 0 4` | 1 |
| a reply line with a stray field | `cannot read 'reply 22 1 0051 00000000 176218.8 x 178222.0'` | 2 |
| one reply line removed | `register log line 25 has no prediction`, and the later lines fail out of step | 1 |

`make -f model/reference/reference.mk reference-check` keeps such a check. A register log written for dr6_rate passes, LINK_TIMEOUT read back unmasked fails (`LINK_TIMEOUT reads 00100300 ... expected exact 00000300`), FRAGMENTS read after the stream one too high fails (`FRAGMENTS reads 000003e9 ... expected field 0 32 1000 1000`), and `reference` fails on a read of 0x0007 (`register log line 5 reads 0x0007, which has no rule`). The target and `reference-test` (164 passed) pass on commit 77b3961.

No fault was planted in the RTL for this compare, and the host model's self-test (`make -f tests/tb.mk tb-selftest`) was not run after its register log gained the times.

## Register compare on the merged main

The register compare was merged with main's builder settings at the pop,
trk reset during a copy, throttle runs, COMMAND_PHASE and spy read-ahead
(commit 818f7c9). Commit 3352949 adds the rule of COMMAND_PHASE and gives
FULL_EVENTS its power-on value of 0 and its limit of 14. Every case below
was run on the testbench of 818f7c9 with the reference model of 3352949,
four at a time beside other jobs.

| Case | Datagrams | Reads | Exact | Bounded | Aperture words | Wall | Result |
|---|---|---|---|---|---|---|---|
| smoke | 8 | 579 | 530 | 49 | 0 | 25 s | pass |
| short | 220 | 580 | 505 | 75 | 0 | 188 s | pass |
| builder_settings | 80 | 579 | 527 | 52 | 0 | 39 s | pass |
| throttle_runs | 65 | 579 | 530 | 49 | 0 | 125 s | pass |
| command_phase | 16 | 580 | 530 | 50 | 0 | 25 s | pass |
| command_phase_rising | - | - | - | - | - | 18 s | pass, fails on the command check as its `.fails` file requires |
| spy_follow | 120 | 12,876 | 531 | 345 | 12,000 | 151 s | pass |
| spy_aperture_load | 150 | 8,773 | 531 | 50 | 8,192 | 73 s | pass |
| reset_sys_inflight | 96 | 582 | 521 | 61 | 0 | 48 s | pass |
| reset_trk_l_copy | 39 | 582 | 530 | 52 | 0 | 62 s | pass |
| spy_ring_full | 60 | 9,031 | 528 | 55 | 8,448 | 32 s | pass |
| second_host | 40 | 591 | 542 | 49 | 0 | 21 s | pass |
| counter_clear | 60 | 579 | 521 | 58 | 0 | 28 s | pass |
| guide_run | 80 | 589 | 534 | 55 | 0 | 36 s | pass |
| dr3_clock_stop | 1,101 | 581 | 531 | 50 | 0 | 317 s | pass |
| reset_mach_drift | 20 | 581 | 528 | 53 | 0 | 63 s | pass |

The other 55 cases of `tb-cases` were run next in the same way and all
pass, so all 71 cases but long_run pass, with 159,620 reads and block words
compared (37,244 exact, 4,001 bounded, 118,368 aperture words compared
elsewhere, 7 not predicted after the sdr resets of playback_reset_sdr,
reset_sdr_inflight and spy_reset_sdr). long_run was not run.

reset_trk_l_copy stopped before the register compare when the compare was
first recorded, and with main's model of a trk reset during a copy it now
passes it too. In spy_follow, where SPY_POINTER now counts only the words whose burst
has been granted, 295 reads of SPY_POINTER made while the capture runs lie
within the ring, and the one read after its stop matches the model exactly.

No case reads COMMAND_PHASE or FULL_EVENTS back. command_phase and
throttle_runs only write them, so their rules are checked only by
`reference-check` (below).

`make -f model/reference/reference.mk reference-test` gives 179 passed and
0 failed, and `reference-check` and `make lint` pass on 3352949. The new
FULL_EVENTS lines of reference-check were seen to fail once each way. The
log that reads 0x0e after a write of 0x20 fails with the limit taken out of
the rule table, and a log that reads 0x20 fails with the limit in place:

    register mismatch at register log line 7, FULL_EVENTS reads 0000000e between -990 and -988 us, expected exact 00000020
    register mismatch at register log line 7, FULL_EVENTS reads 00000020 between -990 and -988 us, expected exact 0000000e

## Run on commit 7805083

`make -f tests/tb.mk tb-cases TB_PARALLEL=5` was run on the clean clone of
commit 7805083 used for the continuous-integration run of runs/ci.md. Its
RTL, testbench and model are those of release 1.1 (commit 53e8622), where
the same 71 cases passed inside `make release` (runs/release.md).

    71 passed, 0 failed

command_phase_rising passed as an expected failure (its simulation failed on
the command check, as its `.fails` file requires). The longest cases were
dr3_clock_stop (325 s), dr10_host_bound (285 s), dr6_rate (283 s) and
guide_power_up (281 s) of wall time.

## Counters' builder register and the checker's room decision

`make -f tests/tb.mk tb-short` and `make -f tests/tb.mk tb-case CASE=name` for dr2_cuts, counter_clear and guide_counters were run on the working tree of commit 01e6d16, which adds a register between the counters' builder pre-counter reads and the merge and decides the checker's room from two constant limits.

| Case | Datagrams | Counters | Register reads | Wall time |
|---|---|---|---|---|
| short | 220 of 220 match | 492 match | 580 match (505 exact, 75 bounded) | 325 s |
| dr2_cuts | 60 of 60 match | 492 match | 579 match (527 exact, 52 bounded) | 164 s |
| counter_clear | 60 of 60 match | 492 match | 579 match (521 exact, 58 bounded) | 41 s |
| guide_counters | 30 of 30 match | 492 match | 590 match (536 exact, 54 bounded) | 41 s |

The extra sys cycle of the builder counts lies within the model's bound on counter latency. The other cases of `tb-cases` were not run on these commits.

## Sessions, joins and the host cores

Data datagrams now carry SESSION in their tag field. The host model follows
the session rule of doc/interface.rst (Data stream) and can restart and join
from SESSION, WINDOW_BASE and WINDOW_NEXT (`host_restart` in a scenario),
and the reference model predicts the session of every datagram and the
SEQUENCE_START that an eth reset loads. With `+host_cores` the product's
receiver and register cores run in the testbench through DPI (tb/README.md,
Host cores). The cases of this section were run on release 1.1's RTL first,
before the Ethernet changes were merged (model 74cda1f), and then on the
merged RTL (c3dc70c and later, Ethernet branch at c8404c0), all with
`TB_PARALLEL` at most 2 in all.

| Case | Release 1.1 RTL, new host rule | New RTL, release 1.1 rule (`+restart_at_zero`) | New RTL |
|---|---|---|---|
| session_zero_twice | fails, datagrams 1 to 19 of the new session taken as differing copies of session 0 | fails, the same | pass, 3 resend requests, 2 duplicates |
| session_wrap | fails, compare: sequence 0 where 0xfffffff0 is predicted | fails, compare: the 16 datagrams before the wrap taken as duplicates | pass, 3 datagrams lost across the wrap |
| session_ack_zero | pass (tag 0 throughout, no restart) | fails, compare: datagram 0 delivered twice | pass, 1 duplicate from the retransmit timer |
| session_join | fails, SESSION, WINDOW_BASE and WINDOW_NEXT read 0 | not run | pass, data again 6.8 us after the mid-run join, 2 datagrams delivered again and not logged twice |
| cores_rate | pass | not run | pass, 300 fragments, run file read back and compared |
| cores_reset_eth | fails, compare: sequence 30 where the restart at 0 is predicted | not run | pass, 79 fragments (one lost in the reset, as predicted), 1 restart |
| cores_join | not run | not run | fails first on a bench fault (below), then passes: 80 fragments, data again 15.6 us after the join |
| cores_spy | not run | not run | pass, 2,048 spy words through the register core's block reads, 716 aperture writes |

session_ack_zero does not fail under release 1.1's bench either, because
that bench took a datagram zero as a restart only when it differed from the
one it held. The rule as the plan stated it, which `+restart_at_zero` keeps,
delivers datagram zero a second time. The release 1.1 RTL cannot run
session_wrap, which needs SEQUENCE_START.

cores_join first failed with `register core request 23 timed out after 4
attempts`: the bench held every message of the cores while the restarted host
was away, the join read among them. The pump now holds only the stall and
placement windows, and the case passes on the rebuilt model.

A log whose `session 1` line is changed to `session 2` or removed fails the
compare of reset_eth's prediction:

    mismatch at datagram 40 (log line 42, fragment 40): sequence 0 expected in session 1, observed in session 2
    mismatch at datagram 40 (log line 41, fragment 40): sequence 0 expected in session 1, observed in session 0

`make -f model/reference/reference.mk reference-test` gives 179 passed and
0 failed, and `reference-check` passes.

Every other case was run on the merged RTL with the new host rule, two at a
time (`make -f tests/tb.mk tb-cases TB_PARALLEL=1` in two lists side by side).
The cases below had finished when this record was written. The rest of the
71 were still running or not yet started, and are not reported here.

| Case | Result | Wall time |
|---|---|---|
| builder_settings | pass | 56 s |
| command_phase | pass | 31 s |
| command_phase_rising | pass | 27 s |
| counter_clear | pass | 41 s |
| dr10_host_bound | pass | 398 s |
| dr10_slow_host | fails | 197 s |
| dr1_rejoin | pass | 86 s |
| dr1_rejoin_order | pass | 58 s |
| dr2_cuts | pass | 115 s |
| dr2_fifo_full | pass | 59 s |
| dr4_burst | pass | 132 s |
| dr6_drop | pass | 35 s |
| event_number | pass | 82 s |
| guide_counter_clear | pass | 53 s |
| guide_host | pass | 163 s |
| guide_link_enable | pass | 53 s |
| guide_resets | pass | 457 s |
| guide_run | pass | 59 s |
| guide_spy_clear | pass | 75 s |
| playback_period | pass | 61 s |
| playback_reset_sys | pass | 43 s |
| playback_spy_stop | pass | 68 s |
| reset_eth | pass | 89 s |
| reset_eth_inflight | pass | 81 s |
| reset_mach_drift | pass | 117 s |
| reset_rx | pass | 91 s |
| reset_sclk_l | pass | 92 s |
| reset_sclk_r | pass | 90 s |
| reset_sdr_inflight | pass | 39 s |
| reset_sys_inflight | pass | 64 s |
| reset_trk_l_copy | pass | 85 s |
| reset_trk_r | pass | 79 s |
| reset_trk_r_copy | pass | 70 s |
| resync_copy | pass | 40 s |
| second_host | pass | 32 s |
| short | pass | 287 s |
| smoke | pass | 27 s |
| spy_aperture_load | pass | 90 s |
| spy_overflow | pass | 31 s |

reset_eth, reset_eth_inflight and guide_resets see session 1 after their
first eth reset and pass with it. dr10_slow_host fails the counter compare
(`counter global fragments: expected 250, observed 221`). Its host
acknowledges every 2 ms beyond the bound, the drain gave up after its 3 ms
limit while data still flowed, and the counters were requested at 4.27 ms
and answered at 4.65 ms, while the last datagram arrived at 4.81 ms. The
drain's limit passes without an error, which hides the cause. Whether the
merged RTL drains this case more slowly than release 1.1 did was not
checked.

## Drain of dr10_slow_host

dr10_slow_host failed the counter compare on the merged RTL
(`counter global fragments: expected 250, observed 221`). The case was run
again on this RTL and on release 1.1's sources (3ce58eb), one at a time. Both
runs send the same datagrams at the same times, and both drains end at the
same instant, long before the 3 ms limit:

| Event | Release 1.1 | Merged RTL |
|---|---|---|
| stream starts, ends | 180.2 us, 2,762 us | the same |
| datagram 84, first after the first acknowledgement | 2,216.2 us | the same |
| datagram 167, last before the window fills | 2,790.1 us | the same |
| second acknowledgement, 2 ms after datagram 84 | 4,216 us | the same |
| STATUS read after the drain | sent at 4,216.3 us | the same |
| counters requested (tag 29) | 4,272.3 us | 4,272.3 us |
| datagrams 168 to 249 | 4,228.6 to 4,791.6 us | 4,228.6 to 4,814.4 us |
| block read replies of tag 29 | none within 500 us, request sent again at 4,772.3 us and answered at 4,864.4 us | 4,417.7, 4,536.7, 4,646.9 and 4,757.8 us |
| global fragments read | 250 | 221 |

The drain waited for 100 us without data, no unacknowledged datagram and
none held back. The host beyond the bound acknowledges 2 ms after the first
unacknowledged datagram, and while it waits the device's window is full, so
the line is quiet and every condition holds from the instant the
acknowledgement leaves. The drain ended there with 82 datagrams still in the
device. Release 1.1 passed only because its block read replies were last in
priority: the counter read waited behind those 82 datagrams, timed out and
was sent again after the last one. The aged block read replies of release
1.2 send one block of it about every 110 us ahead of new data, and
the counters were read while 29 fragments were still to be built. The RTL
behaves as specified, and the fault is in the testbench.

The drain now also requires `quiet_us` without an acknowledgement leaving,
because a device with a full window sends again only after one. Its limit is
3 ms plus twice the host's acknowledgement delay (7 ms for this case), and a
drain that reaches the limit is now an error with the counts it waited for,
where it used to go on to the read-back without one.

| Run | Drain ends | Last data | Global fragments | Result |
|---|---|---|---|---|
| release 1.1 sources | 4,216 us, at the second acknowledgement | 4,791.6 us | 250 (read again after a time-out) | pass |
| merged RTL, old drain | 4,216 us, at the second acknowledgement | 4,814.4 us | 221 | fails the counter compare |
| merged RTL, new drain | 6,329.3 us, 100 us after the third acknowledgement | 6,227.4 us (a retransmitted copy) | 250 | pass, 276 s |

On the new drain the case passes with `compare: 492 counters match`,
`250 datagrams, 250 fragments match` and `580 register reads match`. The
drain took 3.57 ms from the end of the stream, more than the old 3 ms limit,
which a host with a 2 ms delay needs for two acknowledgements.

The limit was seen to fail once: smoke with `+quiet_us=4000`, which no drain
can meet within its 3.02 ms, stops with

    tb: error at 3567.319 us: the drain did not end within 3.0 ms: 0 datagrams unacknowledged, 0 waiting for a missing one, last data 3227.2 us and last acknowledgement 3217.1 us ago

and `case smoke: failed, simulation exit status 1`. The line that follows it
still reads `tb: drained at`, with the time at which the drain stopped.

Every case passes through the drain, which can now end up to `quiet_us`
after the last acknowledgement, and a case whose drain ended early, as this
one did, now reads its counters later. Beside dr10_slow_host, six cases were
run on the change:

| Case | Result | Wall time |
|---|---|---|
| smoke | pass | 24 s |
| reset_eth | pass | 87 s |
| guide_host | pass | 157 s |
| session_ack_zero | pass | 148 s |
| second_host | pass | 39 s |
| cores_join | fails | 56 s |

cores_join fails with `the receiver core kept a datagram unacknowledged for
more than 0.4 ms` (longest acknowledgement 412.3 us). It fails in the same
way, ending at the same 1,269.619 us, on the model built before the change,
so the drain is not its cause, and it stays listed as a miss. Its cause was
not traced. The other cases, the self-test and the Icarus run were not run. A host beyond the bound that loses an
acknowledgement still answers no retransmitted copy, so its device can hold
data while every drain condition holds; no case makes that combination.

## cores_join after the resend pacing

cores_join failed on commit d47150d with "the receiver core kept a datagram
unacknowledged for more than 0.4 ms" (412.3 us). The host joined at base 33
with next at 43, so ten datagrams were missing, and the receiver core asks
for at most four numbers per re-ask time (`ask_limit`, the device's resend
queue depth). With the bench's re-ask time of 200 us the gap took three
rounds to fill, and the datagrams held behind it waited for their
acknowledgement that long. The case now sets the host's re-ask time to 60 us
(`+resend_wait_us=60`), a choice that Host duties leave to the host, and
passes on commit 37c30ca with the longest acknowledgement at 132.3 us and
data again 15.6 us after the join. The core's default re-ask time of 200 us
is unchanged, so a host that joins with more than eight datagrams missing
keeps the rest past 0.4 ms with the defaults.

## Icarus build of the release 1.2 bench

The testbench of the merged branch no longer built in Icarus 13.0, so
`make -f tests/tb.mk tb-icarus` failed before any case ran. The host model
tested the held-back datagrams of a sys reset with `inside` on a queue,
which Icarus does not support, and tb_top and the throttle monitor used the
sys reset flags and the Warning room check before declaring them, which
Icarus refuses. The test is now a small function and the declarations come
before their first use. Nothing else changed, and the Verilator cases that
use these paths were run again on the rebuilt model (runs/cases_release_1_2.md).

| Run | Before | After |
|---|---|---|
| Icarus build | `sorry: "inside" expressions not supported yet`, then 9 elaboration errors | builds |
| tb-icarus (smoke) | not run | passes, 8 datagrams and 579 register reads match, transmit control unknown at 1 edge as before, about 16 minutes of wall time on a loaded machine |

## Two-sample phase steps and a full trigger FIFO

Two top-level cases and a unit check were added for two faults of the
release 1.2 RTL. Both cases are in `tb-cases` and are expected to fail until
the RTL is mended. Neither has a `.fails` file, because that file marks a
case whose failure is the intended result.

### phase_step_two

The case feeds 32 links, each at a frequency offset drawn within ±1 %
(`ppm_within 10000`), with no edge jitter. Events carry 6 to 13 measurement
words of the form 0x40rr00rr (`zero_byte`), so every word holds a byte 00h
with its flag clear, a run of ten low bits. A pause of 1 to 3 idle bits
follows 30 % of the frames (`pause`), and 5 % of the frames take a step of
+2 or -2 samples at the leading edge of a random bit (`step_frames`). 36
triggers follow a bunch counter reset, a resync and an event counter reset,
25 us apart, with LINK_TIMEOUT 3000.

The model's receiver decodes by the algorithm that the design implements,
so the prediction loses the same bits and cannot show the requirement that
no bit is lost or doubled across a phase step. The scenario line `intact`
makes the generator write the words of every event it sent, and
`compare --intact` (run by `tb/run_case.sh` before the compare with the
model) requires each of them once, unchanged, in the fragment of its own
trigger, with no error word in any fragment.

Run on the present RTL (commit 8cffd1e) with the testbench of this branch:

    compare: intact, 1014 of 1152 sent events arrived unchanged, 122 changed, 16 missing, 0 not sent or doubled, 0 in the fragment of another trigger, 127 error words (code 1: 2, code 2: 9, code 5: 7, code 6: 2, code 7: 107)
    case phase_step_two: failed, sent events not delivered intact

The model's own prediction, realized and put through the same check, gives
1,014 intact events and 128 error words, and the compare with the model
stops at fragment 2, where the design blocks link 29 and the model does not.
Both checks stay failing until the receiver follows a two-sample step at
every offset within 1 %.

The same scenario with steps of one sample (`step_frames 0.05 1`) was run
once as a scenario outside the tree, on the same RTL and testbench, and
passed every check:

    compare: intact, 1152 of 1152 sent events arrived unchanged, 0 changed, 0 missing, 0 not sent or doubled, 0 in the fragment of another trigger, 0 error words
    compare: 59 datagrams, 36 fragments match
    compare: 579 register reads match, 530 exact, 49 bounded, 0 aperture words compared elsewhere, 0 not predicted, 6 writes

### trigger_fifo_depth

Only link 0 is enabled (LINK_ENABLE 0x00000001, LINK_TIMEOUT 200000) and
the other links are silent. After a bunch counter reset, a resync and an
event counter reset, 270 triggers come one or two crossings apart, and link
0 sends each event 40 us after its trigger, so the builder pops trigger 1
and waits on link 0 while the other 269 arrive. STATUS, TRIGGER_PEAK,
TRIGGERS_LOST and TRIGGERS are read during the wait and after the run, and a
resync at the end clears the resync needed flag that the lost triggers set.
The case file `trigger_fifo_depth.tb` asks the testbench to count 13 lost
triggers over the run.

The model lost no trigger at a full trigger FIFO before this change. It
reported such a case as a problem instead of predicting it. It now takes a
trigger as lost when 256 earlier entries are certainly still queued at its
arrival, counts it in TRIGGERS_LOST, sets RESYNC_NEEDED for it and gives it
no fragment. Where no flush, reset, clock stop or counter clear comes after
the first trigger, it also follows the occupancy in time and bounds
OCCUPANCY in STATUS and TRIGGER_PEAK by it (model/reference/README.md,
Register reads). For this case the model predicts:

| Value | Specification and model | Present RTL |
|---|---|---|
| OCCUPANCY during the wait | 256 | 257 |
| TRIGGER_PEAK | 256 | 257 |
| TRIGGERS_LOST | 13 | 12 |
| TRIGGERS, FRAGMENTS | 257 | 258 |
| kind 2 warning of fragment 1 | 256 | 257 |

On the present RTL the testbench stops with `12 triggers lost, 13
expected`, and the compare with the model, run by hand on the same logs,
fails on the kind 2 warning of the first fragment (`expected
d2000000:value=256-256`, observed `d2000101`) and on 12 register reads.

The case was also run on a local copy of the design whose async_fifo
declares full at 255 unfetched entries, so that every instance holds
2^ADDR_BITS entries. That copy is not part of the tree. There the case
passed:

    compare: 257 datagrams, 257 fragments match
    compare: 590 register reads match, 568 exact, 22 bounded, 0 aperture words compared elsewhere, 0 not predicted, 7 writes

`reference-check` now also requires that the model loses 13 triggers in
this scenario and that the warning of its first fragment is 256. A model
built with 257 entries lost 12 and warned at 257, and both lines failed.

### Existing cases

The generator and the model of this branch and of main were run on all 88
existing scenarios, and every stimulus file, prediction and exit status is
the same. `make -f tests/tb.mk tb-cases TB_PARALLEL=3` was then run on this
branch with the present RTL, before the 1 us margin at the request was
added to the occupancy rules. 87 cases passed with 192,725 register reads
and block words compared, and phase_step_two and trigger_fifo_depth failed
as above. The make ended with `Terminated` after the last case had written
its result, so its closing count line is missing, and the counts are taken
from the 89 result files of that run. The margin only widens the rules, and
trigger_fifo_depth was run again with it on both designs with the results
above. `make -f model/reference/reference.mk reference-test` gives 179
passed, and reference-check passes. long_run, tb-icarus and the coverage
run were not run.

### Unit check of the core

`make -C tests/unit/trigger_decoder depth`, part of its `test` target,
writes into rtl/common/async_fifo.sv with the trigger FIFO's parameters
while nothing is read, until write_full has held for 40 cycles. It fails on
the present RTL with `the fifo accepted 257 entries, expected 256` and
`read_count shows 257 when full, expected 256`, and it passed on the local
copy above. `make unit-trigger` therefore fails, after the decoder's own
cases have passed in Verilator and Icarus.
