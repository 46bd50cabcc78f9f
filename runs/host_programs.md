# Host programs against a stand-in device

Every sequence of the user guide's section Host programs was followed on the build machine as far as it goes without a concentrator. No concentrator was reachable, so the device side was host/smoke/fake_device.py on the loopback interface: a Python stand-in with a resend window of 512 datagrams, acknowledgements, resend requests, the 0.5 ms retransmit timeout, session tags, an eth reset on request, SDRAM_ADDRESS and the aperture. It answers every register from a table and does not reproduce the device's timing, priorities or request buffer. The sequences ran on commit 63d8573, and the spy and playback sequences again on 72d346b after the fix below. Addresses are 127.0.0.1 with the device on port 50000 and the host on 50001 in place of 10.0.0.2 and 10.0.0.1.

## Building and the register check

`make -j2 host` from an empty build/host built the library and both programs in 10.0 s of wall time with no compiler warning (g++ 12.4, -std=c++17 -O2 -Wall -Wextra). `--help` of both programs printed their usage, and `daq-reg list` the 63 registers of the map.

    register header check passed: 63 registers, 13 CONTROL and 20 STATUS fields match doc/interface.rst

`make host-registers` wrote the same header again, and git showed no change. The check was seen to fail three ways, each with exit status 1 from the generator:

| Bad input | Result |
|---|---|
| copy of doc/interface.rst with SEQUENCE_START moved to 0x002d (`HOST_REGISTER_DOCUMENT=`) | FAILED, the two changed lines shown as a diff |
| copy of registers.hpp with READY = 0x00000002 (`HOST_REGISTER_HEADER=`) | FAILED, one line shown |
| copy of the document with the name UDP_PORT broken by a space | row '0x0027 UDP PORT RW' not understood, line 671 |
| a document that does not exist | No such file or directory |

host/smoke/smoke.cpp (`make host-smoke`) passed its 26 checks of the cores, and again built with -fsanitize=address,undefined outside the make rules, with no report.

## Kernel settings

The machine has net.core.rmem_max = 4194304, and the programs run as root, so daq-receive was granted the 4 MiB it asks for (the kernel reports 8388608). The limit was not changed with sysctl, since the machine is shared. The warning was seen from an unprivileged run that asked for 8 MiB:

    daq-receive: receive buffer 4194304 bytes (the kernel reports 8388608)
    daq-receive: warning: asked for 8388608 bytes, net.core.rmem_max is 4194304; going on with 4194304

## Starting a run and joining

Steps 1 to 6 of Starting a run ran in order. ID read 0x48444151, `host` wrote the four host registers, and the CONTROL writes of step 5 were sent once each with the note that they are not repeated. The stand-in sent 16,000 fragments of 500 words (two datagrams each) at 2,000 per second, lost 1 % of first sends and started at sequence number 0xffffe000, so the run crossed the wrap of the sequence numbers. The first daq-receive joined with 478 datagrams outstanding and was ended by SIGINT after 3.7 s. A second one joined at once and was ended by SIGTERM.

    daq-receive: joined 127.0.0.1:50000 at session 2, base 4294959104, next 4294959582 (478 outstanding)
    daq-receive: joined 127.0.0.1:50000 at session 2, base 6232, next 6290 (58 outstanding)

| Run | Fragments written | Broken | Resend requests | Largest gap | Acknowledgement latency, mean and largest | Exit |
|---|---|---|---|---|---|---|
| first, SIGINT | 7,212, fragments 0 to 7,211 | 0 | 6,536 | 479 | 0.201 ms, 30.508 ms | 0 |
| second, joined, SIGTERM | 8,788, fragments 7,212 to 15,999 | 0 | 499 | 59 | 0.144 ms, 4.148 ms | 0 |

The two run files together hold each of the 16,000 fragments exactly once, in order and with every word as sent. The largest latencies belong to datagrams held behind gaps, most of them the 478 datagrams that the stand-in had sent before the first program started.

An eth reset of the stand-in after fragment 2,000, with SEQUENCE_START written to 0x7ffffff0 before the join, was followed as one restart to session 1 at 0x7ffffff0, and the 4,000 fragments were written in order. With `--start` against a stand-in at session 0, the 2,000 fragments were written in order.

## Rate on the loopback interface

host/smoke/blast.cpp sends one-datagram fragments of 196 words, the average fragment, at 100,000 per second through a window of 512 with the 0.5 ms retransmit timeout, and daq-receive took them with `--start`. Both ran on the shared build machine (load average 9 to 13 on 15 cores) on commit 3565bbd.

| Run file | Sender rate | Sender retransmits | Fragments written | Acknowledgement latency, mean and largest |
|---|---|---|---|---|
| /dev/null | 99,580 per second | 66 | 1,000,000 | 0.066 ms, 3.405 ms |
| 808,000,016 bytes on the build disk | 92,204 per second | 4,048 | 1,000,000 | 0.049 ms, 12.677 ms |

Every fragment was written once and in order, and no resend request was needed. The mean latency is well inside 0.4 ms, but the largest is not, and each sender retransmit marks a pause of at least 0.5 ms without an acknowledgement. The pauses were not traced here; runs/host_loopback.md traces them in the loopback runs. The likely cause is the receive thread losing its core on the loaded machine, since the file is written by the other thread, and the second run also pushed 808 MB through the page cache. A dedicated host, with the receive thread on a core of its own, was not tried.

## Reading the spy

`daq-reg --verify playback` wrote 8,000 words (40 fragments of 200 words) from word 0x1000 and read them back with no difference. `spy` then read 8,000 words from SPY_START to SPY_POINTER, equal to the file loaded, and with STATUS showing SPY_WRAPPED and SPY_POINTER at 0x2000 it read the 8,192 words of the ring from SPY_POINTER on and found the first fragment header at word 104, as expected.

On 63d8573 the same readback failed: daq-reg waited 2 ms for a reply, and a request of four block reads behind two others waited longer than that for the stand-in. Aperture requests are not repeated by the register core, so each ended with no reply, daq-reg sent it again five times and gave up (`no reply for SDRAM word 0x001400 after 5 requests`). With `--timeout 50` it passed, and 72d346b makes 20 ms the default.

| daq-reg time-out | playback 8,000 words with --verify | spy 8,000 words |
|---|---|---|
| 2 ms (63d8573) | written, readback failed | failed |
| 20 ms (72d346b) | 0 of 8,000 words differ | equal to the file loaded |

With no device on the port, `daq-reg read STATUS` ended after four attempts with exit status 1, and daq-receive without a reply to its join request ended the same way.

## Not run

Nothing ran against a concentrator or its testbench, so the device's timing, its four-entry resend queue, its request buffer and the block read aging are untested from the host side. The Python stand-in sent at most about 7 MB/s, and only the loopback sender above reached the rate of a 100 kHz run, without the device's resend queue or timing. The kernel limit was not changed with sysctl, and no program ran on a second machine across a network.
