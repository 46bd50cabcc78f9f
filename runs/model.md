# Resend window models

The resend window was model-checked with rumur 2025.02.02 before its RTL was written, and the pipeline model was then rewritten to follow the sender RTL cycle by cycle. `make model` builds and runs every model listed below. Each verifier is generated with two threads and compiled with `cc -std=c11 -O2 -mcx16`, and each run is stopped after 300 s. A run that does not pass, a broken variant that does not fail on its named check, a missing rumur, a compile error and a time-out all make the target fail.

## Models

The message model (`model/message.m`) has a device sender, a host receiver and three lossy channels (data, acknowledgements and resend requests). Each channel is a sorted array, so it behaves as a multiset that drops, duplicates and reorders. The device sends new datagrams while it has a free descriptor, resends base on a timeout, and handles acknowledgements and resend requests by the rules of the specification. The host delivers in order, holds datagrams that arrive ahead of the number it expects, discards duplicates, acknowledges at any time and requests any missing number below one it holds. The payload of a datagram is its own number, stored in the descriptor slot when the datagram is created and read from there on every resend.

The pipeline model (`model/pipeline.m`) is the sender of the eth domain as written in `rtl/eth/datagram_sender.sv`, one rule firing per clock cycle. It holds the registers of the RTL: base, next, the outstanding count, the write pointer, the tail, the free-room register, the offer-fits and allocated flags, the pending frame register with its load delay, the retransmit timer's restarted and expired flags, the resend queue with the window flag of each entry, and the three acknowledgement stages. The descriptor table is modelled with its registered write port and its two read ports, each with the RAM register and the output register, so a resend's descriptor reaches the pending frame register three cycles after selection and the release port's start address reaches the tail stage three cycles after the acknowledgement. The ring is an array of cells, each holding the number of the datagram that wrote it. A new datagram writes one cell per word step of the framer, and a resend checks one cell per word step. The inputs of a cycle are at most one acknowledgement or resend request leaving the receive registers, a register reply ready, the retransmit count reaching the timeout, a word step of the framer, and the datagram that the fragment buffer shows next. The receive side can send any acknowledgement or request that some host could send, so the model needs no host of its own.

Both models hold every number modulo twice the sequence space, while the device and the host only use the wire value (the number modulo the sequence space). The extra bit lets the checks tell a stale number from a current one. A message is lost once next has moved more than LIFETIME past the number it carries. Fields that are not in use (free descriptors, free ring cells, empty channel entries, idle stage registers) are undefined, and a read of an undefined field is an error.

Both models store every state with base moved to number 0, and the pipeline model also moves the tail to cell 0, as described under Normalized states.

The checks are these.

| Property | Message model | Pipeline model |
|---|---|---|
| Ownership | a slot is never reused while in the window, and base never passes the host's next expected number | a descriptor is written only when free, a ring cell only when no outstanding datagram and no queued, pending or streaming resend holds it, the room register equals the free ring space whenever no release is in flight, and the tail follows base |
| Data | every datagram delivered, directly or from the held ones, carries the payload stored for its number | every ring word a resend streams carries the number of the frame, and the cells of every sent and outstanding datagram hold its number |
| Order | the host delivers each number exactly once, in order, and every modular decision of device and host matches the true order | first transmissions leave in sequence order, the outstanding count equals next − base, and every acknowledgement and resend decision matches the true order at the cycle it is made |
| Deadlock | no stuttering deadlock, and from every state a state is reachable in which everything is delivered and released | no stuttering deadlock, and from every state a state is reachable in which the pipeline is empty, the window is released and the room is the whole ring |

Rumur checks a liveness property as reachability from every state. It has no fairness, so the models show that progress is always possible, not that it happens under fair scheduling.

## Results

The sizes are the sequence space (M), the descriptors (W), the lifetime (K), the channel capacities for data, acknowledgements and requests, the ring cells and the resend queue. Every pipeline run uses M 4, W 2, K 2, a ring of 2 cells and datagrams of 1 or 2 words unless the table says otherwise.

| Run | Sizes or change | Expected | States | Rules fired | Time |
|---|---|---|---|---|---|
| message | M 4, W 2, K 2, channels 3/3/2 | pass | 10,880 | 138,864 | 0 s |
| message_long | M 8, W 2, K 6, channels 2/2/1 | pass | 210,064 | 2,144,752 | 5 s |
| message_wide | M 8, W 4, K 4, channels 3/2/2 | pass | 1,018,928 | 14,245,952 | 74 s |
| message_lifetime | message with K 3 | stale datagram held as ahead | 1,050 | 6,643 | 0 s |
| pipeline | queue 1, with the progress check | pass | 171,520 | 4,900,352 | 106 s |
| pipeline_queue | queue 2, no progress check | pass | 367,728 | 10,212,960 | 66 s |
| pipeline_enqueue_check | variant 3, no progress check | pass | 222,832 | 6,169,824 | 40 s |
| pipeline_lifetime | K 4 | stale acknowledgement taken as new | 116 | 4,248 | 0 s |
| pipeline_early_copy | variant 1 | ring cell overwritten while in use | 7,313 | 192,550 | 3 s |
| pipeline_queue_check | variant 2 | stale resend request taken as current | 1,259 | 28,782 | 0 s |
| pipeline_allocation_while_queued | variant 4 | slot reused while in flight | 14,220 | 352,664 | 4 s |
| pipeline_lost_release | variant 5 | room matches the ring | 4,285 | 105,977 | 1 s |
| pipeline_offer_after_pop | variant 6 | allocation without an offered datagram | 160 | 1,800 | 1 s |

The whole target takes 5 min 43 s on two cores. Passing runs search with two threads, and broken variants with one, so that a broken variant always stops at the same first error.

The smallest sizes were chosen so that requests collide and numbers wrap. With four numbers and two descriptors, a descriptor slot is reused every second datagram and the sequence wraps every fourth. A ring of two cells fills by words with one datagram of two words, while two datagrams of one word fill the descriptors and the ring together, and a datagram of two words written from cell 1 wraps around the ring end. The acknowledgement path releases the whole ring, which is the case where the new tail equals the old one. The queue of two in pipeline_queue holds two requests for the same number and a request behind one that an acknowledgement has passed.

## The registered select choice

The sender's choice of the next frame is now held in a register for a cycle before it takes effect (runs/ethernet_ooc.md, commit e410253). The pipeline model follows it: a choice is made only while the pending frame register is empty and no choice waits, from the registers of that cycle, and it is applied in the next cycle. A chosen timeout is dropped when the acknowledgement of the cycle of the choice restarted the timer, and a chosen new datagram when a resend request arrives in the cycle it would be applied. The model has no fragment buffer cut, so the third reason to drop a choice in the RTL (new datagrams blocked) is not in it. A frame taken by the framer no longer lets a new one be chosen in the same cycle.

`make model` was run twice on the changed model, which the sender of e410253 and of 183b59a (which only takes `pending_valid` from `loaded`) both follow. The first run shared the machine with a load of about 45 on 15 cores, and pipeline_queue did not finish within the 300 s bound and failed the target. The same verifier, run again without the bound, passed in 133 s, and the remaining runs passed or failed as expected when run one by one with model/run.sh. The second run, at a load of about 24, passed as a whole.

| Run | Expected | States | Rules fired | Time, first and second run |
|---|---|---|---|---|
| message | pass | 10,880 | 138,864 | 1 s, 1 s |
| message_long | pass | 210,064 | 2,144,752 | 6 s, 9 s |
| message_wide | pass | 1,018,928 | 14,245,952 | 73 s, 203 s |
| message_lifetime | stale datagram held as ahead | 1,050 | 6,643 | 0 s, 0 s |
| pipeline | pass | 246,496 | 6,680,224 | 162 s, 272 s |
| pipeline_queue | pass | 530,704 | 14,144,064 | over 300 s (133 s alone), 157 s |
| pipeline_enqueue_check | pass | 319,520 | 8,433,408 | 84 s, 80 s |
| pipeline_lifetime | stale acknowledgement taken as new | 177 | 4,148 | 0 s, 0 s |
| pipeline_early_copy | ring cell overwritten while in use | 8,854 | 224,064 | 5 s, 3 s |
| pipeline_queue_check | stale resend request taken as current | 1,310 | 32,956 | 1 s, 0 s |
| pipeline_allocation_while_queued | slot reused while in flight | 19,155 | 430,260 | 8 s, 6 s |
| pipeline_lost_release | room matches the ring | 4,067 | 86,523 | 1 s, 1 s |
| pipeline_offer_after_pop | allocation without an offered datagram | 372 | 4,412 | 0 s, 0 s |

Every passing run passes and every broken variant still fails on its own check. The extra cycle raises the pipeline states by 44 % (queue of one) and 44 % (queue of two), which brings pipeline and pipeline_queue within reach of the 300 s bound on a busy machine. The checks of the table "Checks seen to fail" were not run again on the new model.

## Normalized states

After the select register was added, pipeline and pipeline_queue came close to the 300 s bound whenever `make model` shared the machine with other jobs, and message_wide took 203 s at a load of about 24. Both models have a symmetry that the search did not use. Every rule and check compares sequence numbers only with each other, modulo the true space, and the pipeline model uses ring cells only modulo the ring. A state whose numbers are all shifted by the same amount, and whose cells are all turned by the same amount, has the same future as the original and passes or fails the same checks.

Each model therefore has a procedure `normalize` that moves base to number 0. In the pipeline model it ends every cycle and also moves the tail to cell 0. It subtracts base from every number (base, next, sent, the pending and streaming frames, the queue, the release number and the ring contents) and the tail from every cell (write, tail, every start address and the release registers). The constant CANONICAL turns it off, which gives the state space of the earlier model. In the message model only an accepted acknowledgement moves base, so the procedure runs there. It shifts next, the host's expected number, the stored and held payloads and every channel entry, and sorts the channels again so that each multiset keeps one form. In both models the descriptor slots turn with the numbers, because the low bits of a number select its slot, and undefined fields stay undefined.

Nothing is left out. Every state of the earlier models has exactly as many shifted copies as there are numbers times cells (8 for message, 16 for message_long, message_wide and the pipeline runs with two cells), and the passing runs now find exactly that fraction of the earlier states and rules fired. Three wrong versions of the procedure were seen to fail, the pipeline ones with a queue of one and no progress check.

| Model | Wrong normalization | Check that failed | States |
|---|---|---|---|
| pipeline | descriptor table not turned with the numbers | resend from a free descriptor | 886 |
| pipeline | ring contents not turned with the cells | ring cells of outstanding datagrams | 4,053 |
| message | stored payloads not turned with the numbers | read of an undefined slot in slots hold their datagrams | 66 |

A message model that skips the second sort fails no check, since it only keeps more than one form of a state (1,930 states against 1,360). The exact fraction above is what shows that each class of states is stored once.

The progress check now costs little, so pipeline_queue also runs it. A ring of three cells with a queue of one is added as pipeline_ring, also with the progress check. With three cells a datagram of two words can start in any cell, and the ring fills by words at a point that does not line up with a datagram boundary. The error traces of the broken variants show normalized states, so their numbers and cells differ from the walkthroughs under Broken variants, while the events are the same.

`make model` was run on the normalized models at a load of about 9 on 15 cores. Every passing run passed, every broken variant failed on its own check, and the whole target took 158 s, most of it in the C compiler. The earlier times are the second run of the table above, at a load of about 24. pipeline_queue of the earlier model took 100 s alone at a load of about 12.

| Run | States before | States after | Time before | Time after |
|---|---|---|---|---|
| message | 10,880 | 1,360 | 1 s | 0 s |
| message_long | 210,064 | 13,129 | 9 s | 0 s |
| message_wide | 1,018,928 | 63,683 | 203 s | 5 s |
| message_lifetime | 1,050 | 884 | 0 s | 0 s |
| pipeline | 246,496 | 15,406 | 272 s | 12 s |
| pipeline_queue | 530,704 | 33,169 | 157 s, without progress check | 29 s, with progress check |
| pipeline_ring | not run | 44,720 | | 34 s |
| pipeline_enqueue_check | 319,520 | 19,970 | 80 s | 5 s |
| pipeline_lifetime | 177 | 177 | 0 s | 0 s |
| pipeline_early_copy | 8,854 | 7,365 | 3 s | 4 s |
| pipeline_queue_check | 1,310 | 1,310 | 0 s | 1 s |
| pipeline_allocation_while_queued | 19,155 | 15,828 | 6 s | 7 s |
| pipeline_lost_release | 4,067 | 4,023 | 1 s | 2 s |
| pipeline_offer_after_pop | 372 | 372 | 0 s | 0 s |

A broken variant stops at its first error, so its count depends on the order of the search and shrinks far less. The checks of the table under Checks seen to fail were not run again on the normalized models, apart from the progress check.

## Environment assumptions

The model holds only for inputs that obey the following rules. Each is a requirement on the host or on the receive path.

| Assumption | Model | Real design |
|---|---|---|
| Control messages are far apart | a message arrives only while no acknowledgement is being released, which is 6 or 7 cycles after the last accepted one | the receive path passes at most one message per frame, and frames arrive at least 61 cycles apart |
| The number is stable before its pulse | the offset from base is exact | the number is written at byte 49 of the frame and the pulse follows at its end, at least 14 cycles later |
| The host acknowledges only what it received | A is at most the first number not completely sent | a datagram reaches the host only after its last word has been sent |
| The host requests only numbers it has seen sent | R is below the first number not completely sent | the host asks only for a gap below a number it holds |
| Messages have a bounded life | next has moved at most K past the number when it is processed, with K + W ≤ M | K + W ≤ 2^32, as derived below |
| The offered datagram is stable | the fragment buffer keeps its head until popped and shows the next one no earlier than the cycle after the pop | `rtl/builder/fragment_buffer.sv` fetches its next descriptor in the cycle of the pop |
| Every datagram has a word | datagrams have 1 or 2 words | a fragment has at least its header and trailer words |
| Frames do not overlap | the framer takes a frame only when idle and streams its words in order | `rtl/eth/packet_transmit.sv` takes a frame in its idle state only |

A request for a number that was never sent (R ≥ next) is ignored by the RTL. The model cannot produce such a request under the host assumptions, so a change that accepted R = next was not caught.

## What the models leave out

The message model has no register traffic and no byte limit, and its timer and the host's acknowledgements are untimed, so it says nothing about rates, about the 0.4 ms bound or about the acknowledgement every 32 datagrams.

The pipeline model leaves out the following parts of the RTL.

* Register replies, block read replies and ARP replies are one input that can take the select stage in any cycle in which the pending frame register is free. This covers every order the reply flags of the RTL can give, and more. Block read replies have the lowest priority in the RTL, so they are a subset of this input.
* The retransmit count is replaced by a free choice of the cycle in which it reaches the timeout. The expired flag still stays low while the count restarts and for one cycle after it, and while nothing is outstanding.
* The offset registers of the receive side (number_offset, offset_less_one, the 10-bit offsets and the far flag) are replaced by the exact modular distance from base. The queue keeps the number and the window flag of each entry, and its offset is the distance of the number from base, which is what the RTL keeps while the assumptions hold.
* The word fetch from the fragment buffer, the frame abort on a missing word, the framer's header and check sequence and the 2-cycle ring read latency are not modelled. A word step writes or checks one ring cell, and the framer may take one word per cycle, which is faster than the real framer.
* Reset and the clock-domain crossings are not covered.

Before the states were normalized, a ring of three cells with a queue of one did not finish within 300 s (450,000 states after 180 s on one thread). The normalized model runs it as pipeline_ring, with the progress check, while the other pipeline runs keep a ring of two cells.

## Broken variants

The lifetime variant of the message model lets a message outlive three new numbers with four numbers and two descriptors. A duplicate of datagram 0 stays in the channel while the host receives 0, 1 and 2. When it arrives, the host expects 3, so the wire distance is 1 and the stale copy is held as datagram 4.

```
Assertion failed: stale datagram held as ahead
"device sends new datagram"       next:1 data: 0
"device sends new datagram"       next:2 data: 0 1
"device resends base on timeout"  data: 0 0 1
"host receives datagram"          expected:1
...                               base:1 next:3
"host receives datagram"          expected:2
"host receives datagram"          expected:3 data: 0
"host receives datagram"          data: empty
```

The pipeline lifetime variant delivers an acknowledgement four numbers old with a sequence space of four, which the device takes for next.

Variant 1 copies a new datagram into the ring when the select stage allocates it instead of while it streams. Datagram 0 (cell 0) is sent and the timer expires. In the cycle that the timer selects a resend of 0, the acknowledgement of 1 releases it. Three cycles later the resend is loaded from the descriptor table and taken, the release reaches the room register, and datagram 1 of two words is allocated at cell 1 and copied over cell 0 while the resend of 0 still streams it.

```
Assertion failed: ring cell overwritten while in use
timer expires                      expired:true
control 1, number 1                base:1 pending: resend 0, delay 3
                                   pending delay 2, release delay 2
                                   pending delay 1, release delay 1
                                   pending: resend 0 at 0, 1 word
                                   stream: resend 0 at 0, release valid
offer of 2 words                   tail:1 room:2
                                   offer fits
                                   pending: new 1 at 1, 2 words, ring[1]:1 ring[0]:1
```

Variant 2 keeps the window flag that a request got when it was queued. A request for 0 is queued while 0 is outstanding. In the next cycle a register reply takes the select stage and the acknowledgement of 1 releases 0. The cycle after that takes 0 from the queue as current. This breaks only the rule that a released request is ignored and counted. Variant 3 is the same design without that check, and it passes every ownership and data check, because nothing is allocated while the queue holds a request.

Variant 4 is variant 3 with new datagrams selected ahead of queued requests. Datagram 0 (cell 0) is sent, a request for 0 is queued, and the acknowledgement of 1 releases 0 while a register reply holds the select stage. Datagrams 1 and 2 are then allocated while the request waits, and datagram 2 takes descriptor slot 0 and cell 0, which the queued request still names. The RTL would later resend datagram 2's words under the number 0.

Variant 5 drops a release that meets an allocation instead of applying it a cycle later. The acknowledgement of 1 releases datagram 0, and the release reaches stage 3 in the cycle that datagram 1 is allocated. The tail moves but the room stays short by one word for good.

Variant 6 judges an offer in the cycle after a pop. Datagram 0 is allocated and popped, the fragment buffer has nothing more, and the fit flag computed from the datagram just popped allocates a datagram that is not there.

## Checks seen to fail

Each check of the passing runs failed once on a deliberately wrong model. These runs are not part of `make model`. The message rows are from the message model, and the pipeline rows are one-line changes of the current pipeline model, each run with a queue of one and without the progress check.

| Model | Change | Check that failed |
|---|---|---|
| message | device sends while W datagrams are outstanding | slot reused while in flight |
| message | the same without that assertion | window within descriptors |
| message | device stores the payload of the next number | slots hold their datagrams |
| message | device keeps a released slot | free slots are undefined |
| message | device accepts an acknowledgement one below base | stale acknowledgement taken as new |
| message | device ignores an acknowledgement of next | new acknowledgement ignored |
| message | device accepts a request one below base (W 4) | stale resend request taken as current |
| message | the same without that assertion (W 4) | resend from a free slot |
| message | device ignores a request for base | current resend request ignored |
| message | device resends from the slot of base (W 4) | delivered payload differs from the datagram sent |
| message | host takes d = M − 1 for the number it expects | stale datagram delivered |
| message | host treats d = W − 1 as a duplicate | new datagram discarded as duplicate |
| message | host delivers a duplicate | delivered payload differs from the datagram sent |
| message | host holds every ahead datagram at offset 1 (W 4) | delivered payload differs from the datagram sent |
| message | host holds a duplicate | held datagrams were sent |
| message | host acknowledges past a gap | released only after delivery |
| message | host never acknowledges | liveness, everything delivered and released |
| pipeline | the pending frame takes its start one word past the descriptor's | sent bytes differ from the datagram |
| pipeline | the acknowledgement path ignores A = next | new acknowledgement ignored |
| pipeline | a request is queued as inside only when R < next − 1 | current resend request ignored |
| pipeline | an acknowledgement clears the flag only of requests below A − 1 | stale resend request taken as current |
| pipeline | allocation numbers the datagram next + 1 | descriptors of outstanding datagrams |
| pipeline | the tail is always read from the descriptor table | tail read from a free descriptor |
| pipeline | the tail always comes from the saved write pointer | tail follows base |
| pipeline | allocation does not count in the outstanding register | outstanding counts the window |
| pipeline | the offer is judged without the room | allocation beyond the free room |
| pipeline | a release adds one word less to the room | room matches the ring |

The progress check of the pipeline model fails when the select stage leaves a request that is no longer current at the queue head instead of removing it. On the normalized model this was run with a queue of one and the progress check, and it reported liveness property "drained" violated after 15,769 states in 25 s. The check ring cells of outstanding datagrams has failed only on a wrong normalization (Normalized states). The checks first transmissions out of order, room beyond the ring, sent within window and window within descriptors have not been seen to fail on the current model.

## Decisions for the specification

The model passes on the sender RTL as written, and no counterexample against it was found. The following text is written for the Resend window section and replaces its description of the queue and the select stage.

**Sequence space.** Let W be the number of descriptors and K the largest amount by which next can exceed the number carried by a data datagram, acknowledgement or resend request at the time the device or host processes it. The time spent in the network, in the receive FIFO and in the resend queue counts towards K. A resend of base leaves a full window with next − base = W, so K is at least W. The device's comparisons are exact while K < 2^32. A host that holds datagrams arriving ahead of the number it expects compares correctly while K + W ≤ 2^32. With 512 descriptors and at most 1.49 million datagrams per second on the line, a message may therefore stay in flight for about 48 minutes.

**Select stage.** The sender selects one frame per cycle when its pending frame register is empty or hands its frame to the framer in that cycle. The order of priority is ARP reply, register reply, head of the resend queue, retransmit timeout, new datagram, block read reply. A resend, from the queue or the timer, is loaded from the descriptor table in the third cycle after its selection and can be taken in the fourth.

* A new datagram is selected only when the resend queue is empty, no resend request arrives in that cycle, fewer than W datagrams are outstanding, and the datagram fitted the free room in the cycle before. No datagram is selected in the two cycles after a selection. Next, the outstanding count and the write pointer advance in the cycle of selection, and the descriptor is written in the next cycle.
* A timeout selects datagram base. The timer restarts one cycle after base advances or the timer fires, and it does not fire in either of those cycles or while nothing is outstanding.

**Stream stage.** Frames are sent one at a time, in the order selected. The words of a new datagram are copied from the fragment buffer into the ring while the datagram is sent, never earlier. A datagram released by an acknowledgement while its resend waits or streams therefore keeps its ring words until the resend ends, because any datagram that reuses them is selected and sent after it. The resend still goes out, and the host discards it as a duplicate.

**Resend queue.** A resend request is compared with the window when it is queued. It is marked current when base ≤ R < next in that cycle. An accepted acknowledgement A clears the mark of every queued request below A. The head of the queue is removed when the select stage takes it. It is resent when marked and is otherwise ignored and counted, and no other frame is selected in that cycle. Because no new datagram is selected while the queue holds a request, next cannot pass a queued number. A request that finds the queue full is ignored and counted. Two requests for the same number are both served, and the timer does not use the queue. A request taken in the same cycle as the acknowledgement that releases it is still resent.

**Acknowledgements.** An acknowledgement A is accepted when base < A ≤ next, compared with base and the outstanding count of its cycle. Base and the outstanding count are written in that cycle. The start of datagram A is read from the descriptor table through a second port, or the write pointer is kept when A = next. The new tail is known three cycles later, the number of words released a cycle after that, and the tail and the free room are written one cycle later still, or two when a new datagram is selected in that cycle. The free room is therefore understated for six or seven cycles. When the new tail equals the old one, the release is taken as the whole ring, which is correct because every datagram has at least one word. The select port and the release port never address the same descriptor in one cycle. The counter of ignored acknowledgements also counts repeated acknowledgements (A = base), which are normal after a lost datagram.

**Receive side.** The sender forms the offset of a control message from base in the cycles before the message arrives. At most one control message may reach the sender per received frame, the number must be stable for three cycles before its pulse, and two control messages must be at least 7 eth cycles apart. Frames are at least 61 cycles apart, so the receive path meets this.

**Host.** The host keeps the number e that it expects next. For a data datagram numbered s it computes d = (s − e) mod 2^32. When d = 0 it delivers the datagram and every held datagram that follows. When 0 < d < W it may hold the datagram. Any other value is a duplicate and is discarded. The host acknowledges e and never a number beyond a gap. It requests only numbers from e up to the highest number it holds that it has not received.

## Release 1.2: aged block read replies and SEQUENCE_START

The pipeline model leaves block read replies out. Its inputs are acknowledgements and resend requests, a register reply ready, the timer, the framer's word steps and the datagram that the fragment buffer offers, and a block read reply is chosen only in cycles in which none of these is, so it never changes the window. The aged block read reply of release 1.2 acts on the sender only by holding the offer flag clear, and that is the same as the fragment buffer offering nothing in those cycles, which the model already lets happen in any cycle. The model was therefore not changed and `make model` was not run again for this release. The aging itself (its 12,500-cycle bound and the spacing of aged replies) is checked by the unit testbench case "aged block read" only.

SEQUENCE_START sets base and next in the first cycle after an eth reset. The model stores every state with base moved to 0, so the start value does not reach a checked property.

## Testbench cases

Each counterexample above becomes a case of the top-level testbench. Sequence wrap needs the testbench to start the sender's sequence numbers close to 2^32, which the SEQUENCE_START register now does after an eth reset.

| Case | Scenario | From |
|---|---|---|
| timeout_resend_racing_ack | The timeout selects base in the same cycle as the acknowledgement that releases it, and a new datagram that fits only in base's words is offered at once. The resend must carry base's bytes and the new datagram its own. | variant 1 |
| resend_request_overtaken | A resend request for R is queued, a register reply keeps the select stage busy, and an acknowledgement past R arrives before R leaves the queue. R is ignored and counted. | variant 2 |
| request_popped_with_ack | The head of the queue is taken in the cycle that an acknowledgement releases it. The datagram is resent byte for byte, and the host discards it. | variant 3 |
| new_datagram_behind_request | A datagram is offered while a resend request waits in the queue. It is selected only after the request leaves the queue, and the resend carries its own bytes. | variant 4 |
| release_meets_allocation | An acknowledgement releases datagrams and its room update falls in the cycle of an allocation. After everything is acknowledged, the ring takes a datagram as long as the whole window again. | variant 5 |
| last_datagram_popped | The fragment buffer offers one datagram and then nothing. Exactly one datagram is sent. A second case offers a datagram longer than the free room right after a pop, which must wait. | variant 6 |
| stale_duplicate_after_wrap | Sequence numbers start just below 2^32. The host model receives a duplicate of an old datagram after the numbers wrap and must discard it. | lifetime variant of the message model |
| stale_acknowledgement_after_wrap | An acknowledgement and a resend request from before the wrap arrive after it. Both are ignored and counted. | lifetime variant of the pipeline model |
| duplicate_resend_requests | Two requests for the same number arrive 61 cycles apart while the select stage is busy. The datagram is sent twice, byte for byte equal. | pipeline_queue |
| window_full_by_descriptors | Datagrams of one fragment word fill every descriptor. The sender stops and resumes at the next acknowledgement. | pipeline |
| window_full_by_words | Datagrams of 366 words fill the ring before the descriptors. The sender stops and resumes at the next acknowledgement. | pipeline |
| acknowledge_whole_ring | The ring is exactly full and one acknowledgement releases everything, so the new tail equals the old one. The room must return to the whole ring. | pipeline |
| resend_across_ring_end | A datagram whose words wrap around the ring end is requested again. | pipeline |
| out_of_range_control | Acknowledgements with A = base and A > next, and requests with R < base and R ≥ next, are ignored and each counted. | message model |
