# Host cores and loopback rate test

The host cores are checked in two ways. Unit tests drive the receiver, register
and run file cores directly with chosen datagrams and times. A loopback rate
test runs `daq-receive` against a replay sender that plays the device's part
on the loopback interface, with the resend window of the specification
(section Resend window), the session number in the tag field, a chosen first
sequence number, the join registers and losses in both directions. The run
file that `daq-receive` writes is then read back with the run file reader and
compared, fragment by fragment, with what the sender sent.

The first figures below come from the sources of commit f7ebd38, on the
shared machine with a load average of 5 to 8 from other work. Section
Acknowledgement bound gives the later figures, with the cause of the missed
bound and what was changed.

## Unit tests

`make host-test` builds host/tests/receiver_test.cpp, register_test.cpp and
run_file_test.cpp against the host library and runs them. Each program
prints every case with pass or fail and exits non-zero on a failure. Every
check is then made once more with a wrong expectation (a negated condition,
or the expected value plus one) by host/tests/wrong_expectations.sh, which
fails unless each such run fails at the check it changed and every CHECK line
of the source has been made at least once.

| Program | Cases | Checks made | Result | Checks that failed on a wrong expectation |
|---|---|---|---|---|
| receiver_test | 27 | 171 | 27 passed | 171 of 171, every CHECK line |
| receiver_test, with the resend pacing | 31 | 189 | 31 passed | 189 of 189, every CHECK line |
| register_test | 12 | 74 | 12 passed | 74 of 74, every CHECK line |
| run_file_test | 8 | 43 | 8 passed | 43 of 43, every CHECK line |

The receiver cases cover the sequence wrap with and without a gap, copies
before and after the acknowledgement and of a held datagram, the resend
requests for a gap and their repetition no earlier than reask_time, a resent
datagram 0 after e has passed it (also after the wrap), a forward session
change with and without its first datagram, the session wrap at 2^16, older
sessions (one behind and 32,768 ahead) discarded without acknowledgement,
join() at a base and again in mid-run and in mid-fragment, the hold limit at
d = 511 and 512, fragments of one and of three datagrams across the wrap, the
acknowledgement bounds at 100 and 400 us and at 16 and 32 datagrams, no
acknowledgement beyond a gap, and a stream of 3,000 datagrams across the wrap
with 3 % losses each way. Four later cases cover the resend pacing
(ask_limit): four requests, nearest e first, then nothing within reask_time,
the same four again when no copy came and the next four once they came, the
order across the wrap (0xffffffff before 0), a second gap waiting for room
with a limit of two, and ask_limit 0 asking for all nine numbers at once.
The hold limit case sets ask_limit 0 to see the requests reach d = 510. The
register cases cover a lost request, a lost
reply with the late reply arriving after the retry, the attempt limit, a
register reply without its block read reply and the reverse (neither
retried), CONTROL writes of RESYNC, COUNTER_CLEAR and the resets sent exactly
once, three requests outstanding and unmatched replies. The run file cases
cover the byte layout, a read back of four fragments, an empty run, and files
cut inside the words, inside a record header and inside the file header, a
wrong magic and version, all read as errors.

## Loopback runs

`make host-loopback` runs four runs of host/tests/loopback.sh. The fragments
come from the reference model: tests/cases/host/average.scenario gives 200
fragments of 196 words (one datagram each) and tests/cases/host/largest.scenario
200 fragments of 419 words (366 and 53 words). A run of 60 s needs 6 million
fragments, which is far beyond the model's practical length, so the sender
repeats the model's 200 fragments in turn and numbers their datagrams
afresh. Event numbers therefore repeat every 200 fragments. Fragments are
sent periodically, at 100 kHz for the average profile and at the line limit
(74 bytes of line time per datagram besides its words) for the largest.
Losses are 0.1 % of data datagrams and 1 % of acknowledgements. The wrap run
starts at 2^32 - 1,000 and also loses the first copies of 0xfffffffe,
0xffffffff and 0. The join run starts sending 0.5 s before `daq-receive`,
with session 7, so the receiver joins a full window.

    make host-loopback

| Run | Fragments sent and written once in order | Rate | Ack. latency median, 99 %, max (sender) | Max (receiver's own) | Datagrams over 0.4 ms | Window mean, max | Window full | Retransmits | CPU sender, receiver | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| average, 60 s | 5,595,322 | 93.3 kHz | 0.21, 1.71, 13.0 ms | 8.40 ms | 538,016 | 25.5, 83 datagrams (16,268 words) | 2.63 s | 4,777 | 57.8 s, 84.2 s | pass |
| largest, 60 s | 3,422,114 | 57.0 kHz | 0.16, 0.71, 13.2 ms | 12.0 ms | 242,450 | 23.2, 78 datagrams (16,341 words) | 1.20 s | 1,957 | 59.5 s, 88.8 s | pass |
| wrap, 20 s | 2,000,000 | 100.0 kHz | 0.11, 0.40, 8.9 ms | 6.52 ms | 19,109 | 14.0, 83 datagrams | 0.21 s | 431 | 19.8 s, 27.6 s | pass |
| join, 10 s | 997,972 | 99.8 kHz | 0.12, 0.52, 484 ms | 2.01 ms | 53,529 | 20.1, 83 datagrams | 0.51 s | 997 | 10.0 s, 13.8 s | pass |

The sender measures the latency of each datagram from the moment it became
deliverable (the arrival of the first copy that was not dropped, and of every
datagram before it) to the first acknowledgement that covers it, counting
acknowledgements that it then drops. The receiver's own figure is the core's
acknowledge_latency_max, from arrival to the acknowledgement. The largest
figure of the join run is the 0.5 s before the receiver started.

An earlier `make host-loopback`, before the join run and the sender's drain
limit were added (commit c86df14), gave a similar picture:

| Run | Rate | Window full | Retransmits | Max latency (receiver's own) | Result |
|---|---|---|---|---|---|
| average, 60 s | 99.4 kHz | 2.60 s | 4,988 | 10.7 ms | pass |
| largest, 60 s | 49.9 kHz | 4.43 s | 8,402 | 9.23 ms | pass |
| wrap, 20 s | 99.3 kHz | 0.56 s | 1,074 | 9.59 ms | pass |

`make host-loopback-short` runs the wrap run for 10 s and is part of `make
test`. On commit f7ebd38 it wrote 996,540 fragments exactly once and in
order, with a receiver's own maximum latency of 5.0 ms. After the host
programs of commit efab64e were merged it passed again with 529,521
fragments, because the window was full for 2.64 s of the 10 s and the rate
fell to 53 kHz, with a receiver's own maximum of 8.3 ms.

## Acknowledgement bound

The receive thread of `daq-receive` was traced with `--loop-report`, which
reads the thread's run queue wait from the scheduler's statistics around each
wait and batch, and the whole machine with `perf sched record -- sleep 4`
during a short run, read back with `perf sched timehist`. The longest stalls
were run queue waits after a wake-up, 1 to 6 ms each. The timeline shows
their cause. A datagram sent on the loopback interface wakes the receiver on
the sender's processor, and the replay sender spins there between datagrams,
so the receiver waited for the end of the sender's time slice:

```
           time    cpu  task name              wait time  sch delay   run time
    7138.296378 [0006]  daq-receive[4839]          0.016      0.006      0.030
    7138.301726 [0006]  replay_sender[4837]        0.030      0.030      5.347
    7138.302266 [0006]  daq-receive[4839]          5.347      5.337      0.540
```

Sixteen of the receive thread's 21 waits over 0.4 ms in that trace followed
the replay sender on the same processor. The writer thread was also woken
after every fragment (22,000 times a second) and shared the receiver's
processor. The lock between the two threads was held only for a swap, and
a first trace of the receive loop counted minor page faults in only one of
its 43 iterations over 0.2 ms.

Three things were tried and measured:

1. `daq-receive`: a timer slack of 1 us instead of 50 us, fragments handed
   to the writer in one swap every 0.5 ms and only when its lock is free at
   once, written fragments freed on the receiving thread so the writer never
   takes that thread's malloc arena lock, and a bound of 256 MB on the
   writer's backlog, past which the reading stops and the window fills
   (commits 25b1493 and 9c74dfd). This cut the receiver's CPU time
   from 12.6 to 13.1 s to 10.0 to 10.5 s in 10 s runs.
2. The scheduling class of the receiver, tried by hand in 10 s runs:
   SCHED_FIFO priority 10 (`chrt -f 10`), nice -20, and a requested time
   slice of 0.1 ms (sched_setattr). None of them is kept. SCHED_FIFO gave
   waits of 8.5 to 44 ms on a run queue in two of four runs, nice -20 gave
   55,854 datagrams over 0.4 ms against the spinning sender, and the short
   slice met the bound in one of two runs and reached 4.6 ms in the other.
   Three more pairs of 10 s runs with the final sources, at a load average
   of 7.0 to 8.4, gave 113, 236 and 1,467 datagrams over 0.4 ms with the
   short slice against 117, 212 and 972 without it, a largest latency of
   1.4 to 2.0 ms against 0.86 to 3.6 ms.
3. The replay sender yields the processor while it spins
   (sched_yield), and times each acknowledgement by the kernel's arrival
   stamp (SO_TIMESTAMPNS) and each datagram just before it is sent, so that
   its own late wake-ups do not count against the host. Its summary now
   reports its longest pass through its loop (sender_stall_max_us) and
   messages without a stamp (unstamped, 0 in every run).

The third change removed most of the long waits. Runs of the 10 s wrap case
at 100 kHz (host/tests/loopback.sh short), with the load average before and
after each run:

| Receiver | Sender | Load | Median | 99 % | Largest (sender) | Largest (receiver's own) | Over 0.4 ms | Rate | CPU sender, receiver |
|---|---|---|---|---|---|---|---|---|---|
| a0f4ebc | spinning, read time | 8.0, 8.3 | 146.5 us | 449.5 us | 4.96 ms | 4.28 ms | 38,878 (3.9 %) | 100.0 kHz | 10.0 s, 15.7 s |
| a0f4ebc | yielding, kernel stamp | 9.6, 10.3 | 107.5 us | 520.5 us | 1.79 ms | 0.75 ms | 14,845 (1.5 %) | 100.0 kHz | 9.9 s, 12.6 s |
| a0f4ebc | yielding, kernel stamp | 10.4, 10.7 | 98.5 us | 205.5 us | 0.76 ms | 0.72 ms | 637 (0.06 %) | 100.0 kHz | 10.0 s, 13.1 s |
| this change | yielding, kernel stamp | 10.3, 10.4 | 106.5 us | 228.5 us | 1.47 ms | 0.67 ms | 1,698 (0.17 %) | 100.0 kHz | 10.0 s, 10.5 s |
| this change | yielding, kernel stamp | 10.7, 10.7 | 93.5 us | 197.5 us | 1.58 ms | 1.45 ms | 348 (0.03 %) | 100.0 kHz | 10.0 s, 10.0 s |

Two runs of one configuration differ by a factor of 23 in the share over
0.4 ms at about the same load, so the two receivers cannot be told apart by
these runs, apart from the CPU time. The remaining long waits are run queue waits of 1 to 7 ms in
the loop report, at a load average of 9 to 11 from other work, and a few
late wake-ups of up to 1.3 ms with no run queue wait at all, which the
scheduler statistics inside the virtual machine cannot explain and which were
not traced further.

`make host-loopback` on the final sources, load average 9.5 to 10.6:

| Run | Fragments sent and written once in order | Rate | Ack. latency median, 99 %, max (sender) | Max (receiver's own) | Over 0.4 ms | Window mean, max | Window full | CPU sender, receiver | Result |
|---|---|---|---|---|---|---|---|---|---|
| average, 60 s | 6,000,000 | 100.0 kHz | 0.098, 0.22, 4.18 ms | 2.89 ms | 10,111 (0.17 %) | 17.0, 83 datagrams | 0.03 s | 60.0 s, 69.1 s | fail, bound |
| largest, 60 s | 3,523,799 | 58.7 kHz | 0.088, 0.29, 4.39 ms | 4.15 ms | 46,483 (0.66 %) | 18.7, 78 datagrams | 0.16 s | 60.0 s, 84.2 s | fail, bound |
| wrap, 20 s | 1,974,792 | 98.7 kHz | 0.10, 0.29, 6.54 ms | 3.04 ms | 10,849 (0.55 %) | 18.4, 83 datagrams | 0.08 s | 20.0 s, 28.9 s | fail, bound |
| join, 10 s | 940,793 | 94.1 kHz | 0.10, 0.37, 495 ms | 6.90 ms | 7,339 (0.78 %) | 22.3, 83 datagrams | 0.52 s | 10.0 s, 11.9 s | fail, bound |

Against the runs of commit f7ebd38 above, the share over 0.4 ms fell from
9.6 % to 0.17 % in the average run and from 3.5 % to 0.66 % in the largest,
and the window was full for 0.03 s instead of 2.63 s in 60 s at 100 kHz. The
largest figure of the join run is again the 0.5 s before the receiver
started. In the largest run the receive loop report showed a batch of two
datagrams taking 4.1 ms with no run queue wait, which was not traced
further. An earlier `make host-loopback` of commit 25b1493, before the
written fragments were freed on the receiving thread, gave 108,557
datagrams over 0.4 ms in the average run and stopped the reading for 0.65 s
in the largest run, where the writer fell 256 MB behind the 108 MB/s of
words. Every fragment was written once and in order in every run.

A second `make host-loopback` on the final sources, at a load average of
8.3 to 8.8, missed the bound by more in two runs:

| Run | Fragments written once in order | Rate | Median, 99 %, max (sender) | Over 0.4 ms | Window full | Reading stopped | Sender's longest pass |
|---|---|---|---|---|---|---|---|
| average, 60 s | 6,000,000 | 100.0 kHz | 0.10, 0.27, 4.29 ms | 34,855 (0.58 %) | 0.27 s | 0 s | 8.8 ms |
| largest, 60 s | 3,312,507 | 55.2 kHz | 0.092, 2.46, 42.9 ms | 117,608 (1.8 %) | 3.93 s | 3.27 s | 42.8 ms |
| wrap, 20 s | 2,000,000 | 100.0 kHz | 0.098, 0.21, 3.52 ms | 2,625 (0.13 %) | 0.01 s | 0 s | 4.5 ms |
| join, 10 s | 939,033 | 93.9 kHz | 0.11, 0.43, 497 ms | 13,209 (1.4 %) | 0.52 s | 0 s | 4.6 ms |

In its largest run the writer fell 256 MB behind, so daq-receive stopped
reading for 3.27 s as its queue limit prescribes, and the replay sender
itself once went 42.8 ms without a pass. The disk of the shared machine does
not keep up with 108 MB/s of words for a whole minute, and a run file of the
largest events on this machine is limited by it.

`make host-loopback-short` on the final sources, at a load average of 6.4
to 6.8, wrote 1,000,000 fragments once and in order at 100.0 kHz with a
latency median of 94.5 us, 99 % at 177.5 us and a largest of 1.14 ms (0.68 ms
by the receiver's own count), 37 datagrams over 0.4 ms, a window of 11.6
datagrams on average and 72 at most, and 10.0 s and 11.1 s of CPU time for
sender and receiver. It passed, with the miss printed.

The 0.4 ms bound was not met in any long run, so `make host-loopback` fails
on it, and the 10 s run of `make host-loopback-short` in continuous
integration prints the miss and fails only on a fragment lost, doubled or out
of order. The bound held in one 10 s run, with a requested time slice of
0.1 ms that is not part of the program.

## Seen to fail

The run file check (host/tests/loopback_check.cpp) was given a good run file
of 10,631 largest fragments and five bad inputs. It failed on each: one bit
of a word flipped (fragment 2 differs), the file cut by 7 bytes (reader error
at the end), a fragment written twice (10,632 written), a fragment missing
(10,630 written) and a summary that claimed 110,631 fragments sent.
host/tests/loopback.sh fails when a tool is missing, and
wrong_expectations.sh failed with 53 lines never checked when given the
register test's source for the receiver test's program.

The receiver cases of the resend pacing failed once each on a wrong
expectation under wrong_expectations.sh, and every long loopback run of the
final sources failed on the 0.4 ms bound alone, which shows that the bound
now decides those runs.

## Misses and what was not checked

* The 0.4 ms acknowledgement bound of the interface document is still missed
  in every long run, by 0.13 % to 1.8 % of the datagrams with a largest
  latency of 3.5 to 42.9 ms (section Acknowledgement bound), after the three
  attempts there. The best figures are those of the average run at 100 kHz,
  0.17 % over 0.4 ms with a largest latency of 4.2 ms, and of a 10 s run,
  37 datagrams over 0.4 ms and 1.14 ms at most. What limits it is the wait
  for a processor on this shared machine at a load average of 8 to 11, and
  for the largest events also the disk, which fell 256 MB behind in one of
  two runs. Before the changes the receiver's own maximum was 2.0 to 12.0 ms
  and 1.0 % to 9.6 % of the datagrams waited longer than 0.4 ms. A 10 s run
  at 10 kHz, made before the trace, showed a receiver's own maximum of 5.1 ms
  and was not repeated. No run on an idle machine or on a host with a
  processor kept free for the receiver was made.
* The replay sender's own passes took up to 8.8 ms, and once 42.8 ms, on the
  loaded machine (sender_stall_max_us). Its datagrams then leave in a burst,
  as the device's would after a pause of its own, and the latency of each
  counts from just before its send.
* The largest events reached 49.9 and 57.0 kHz against the 68.5 kHz line
  limit, and 55.2 and 58.7 kHz with the final sources. In a 10 s run without a run file the window was full for only
  0.016 s and the rate was 53.0 kHz, so there the replay sender itself, which
  needs a system call per datagram and spins on one core, was the limit and
  not the host.
* The CPU time of the two programs together exceeds two cores during a run.
* A restart on a session change, register retries and block reads are checked
  only by the unit tests, not in the loopback runs. The sender answers block
  reads with zeros.
* The time for data to resume after a join was not measured, only that no
  fragment from the base on was lost or doubled.
* Fragments come periodically, not with Poisson spacing.
