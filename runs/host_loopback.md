# Host cores and loopback rate test

The host cores are checked in two ways. Unit tests drive the receiver, register
and run file cores directly with chosen datagrams and times. A loopback rate
test runs `daq-receive` against a replay sender that plays the device's part
on the loopback interface, with the resend window of the specification
(section Resend window), the session number in the tag field, a chosen first
sequence number, the join registers and losses in both directions. The run
file that `daq-receive` writes is then read back with the run file reader and
compared, fragment by fragment, with what the sender sent.

The figures below come from the sources of commit f7ebd38, on the shared
machine with a load average of 5 to 8 from other work.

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
with 3 % losses each way. The register cases cover a lost request, a lost
reply with the late reply arriving after the retry, the attempt limit, a
register reply without its block read reply and the reverse (neither
retried), CONTROL writes of RESYNC, COUNTER_CLEAR and the resets sent exactly
once, three requests outstanding and unmatched replies. The run file cases
cover the byte layout, a read back of four fragments, an empty run, and files
cut inside the words, inside a record header and inside the file header, a
wrong magic and version, all read as errors.

## Loopback runs

`make host-loopback` runs four runs of host/tests/loopback.sh. The fragments
come from the reference model: host/tests/average.scenario gives 200
fragments of 196 words (one datagram each) and host/tests/largest.scenario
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

## Seen to fail

The run file check (host/tests/loopback_check.cpp) was given a good run file
of 10,631 largest fragments and five bad inputs. It failed on each: one bit
of a word flipped (fragment 2 differs), the file cut by 7 bytes (reader error
at the end), a fragment written twice (10,632 written), a fragment missing
(10,630 written) and a summary that claimed 110,631 fragments sent.
host/tests/loopback.sh fails when a tool is missing, and
wrong_expectations.sh failed with 53 lines never checked when given the
register test's source for the receiver test's program.

## Misses and what was not checked

* The 0.4 ms acknowledgement bound of the interface document was missed in
  every run. The receiver's own maximum was 2.0 to 12.0 ms, and 1.0 % to 9.6 %
  of the datagrams waited longer than 0.4 ms as seen from the sender. The
  window filled for up to 2.6 s in a 60 s run, which stopped the sender as the
  device would stop, and cost the average run 6.7 % of its 100 kHz rate. The
  cause was not settled. `daq-receive` used 1.4 to 1.5 cores and the sender one
  core, on a machine shared with other runs, so scheduling delays are the
  likely cause, but no run on an idle machine was made. Load is not the
  cause by itself: a 10 s run of average fragments at 10 kHz still showed a
  receiver's own maximum of 5.1 ms (3,788 datagrams over 0.4 ms), against
  2.8 ms in a 100 kHz run made right after it. The same 10 kHz run gave a
  mean latency of 0.109 ms with an acknowledge_delay of 0.1 ms, so the
  receiver's wait for its deadline overruns by several microseconds on
  average, which fits the default timer slack of 50 us on its ppoll.
* The largest events reached 49.9 and 57.0 kHz against the 68.5 kHz line
  limit. In a 10 s run without a run file the window was full for only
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
