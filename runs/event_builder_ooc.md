# Event builder, out-of-context placement

The event builder (rtl/builder) was synthesized with Yosys `synth_ecp5` and placed and routed out of context with nextpnr-ecp5 on the LFE5U-85F-7 in CABGA554, seed 1. The clock targets carry a third of margin on the operating clocks: system_clock at 80 MHz for 60 MHz and ethernet_clock at 166 MHz for 125 MHz. The run is `make ooc` in tests/unit/event_builder, which writes its logs to build/event_builder.

```
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --seed 1 \
  --json build/event_builder/event_builder.json --pre-pack ooc_clocks.py ...
```

## Result

| Figure | Result | Target or budget |
|---|---|---|
| system_clock, routed | 91.75 MHz | 80 MHz |
| ethernet_clock, routed | 178.32 MHz | 166 MHz |
| Total LUT4s (nextpnr) | 5,989 | 3,500 (estimate) |
| TRELLIS_FF | 3,244 | |
| DP16KD | 16 | 16 |
| TRELLIS_RAMW (distributed RAM) | 16 | |

```
Info: Max frequency for clock 'ethernet_clock': 178.32 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'system_clock': 91.75 MHz (PASS at 80.00 MHz)
Info: Max delay posedge ethernet_clock -> posedge system_clock  : 2.71 ns
Info: Max delay posedge system_clock   -> posedge ethernet_clock: 2.52 ns
```

Both clocks meet their targets. The logic exceeds the 3,500 LUT estimate by 71 %, which is an open item. The estimate is kept, and the figures below show where the logic goes.

## Runs that decided something

| Run | system_clock | ethernet_clock | LUT4 | Cause of the worst path | Change that followed |
|---|---|---|---|---|---|
| 1 | 64.1 MHz (placed) | 137.3 MHz (placed) | 6,217 | rejoin check muxed a head event, subtracted, compared and decoded a command in one cycle; descriptor crossing decoded the Gray pointer inside the fetch path | rejoin and level scan split into three register steps; own descriptor crossing with the decoded pointer registered |
| 2 | 95.1 MHz | 151.2 MHz | 5,962 | released-word count: adder, zero test and fetch in one cycle | both fetch outcomes prepared in advance |
| 3 | 95.2 MHz | 127.6 MHz | 5,824 | the prepared outcomes were built as two chained adders | addition registered one cycle earlier |
| 4 | 96.3 MHz | 158.1 MHz | 5,675 | adder and zero test still ahead of the fetch select | fetch limited to every second cycle, so the word count may lag one cycle |
| 5 | 97.9 MHz | 221.9 MHz | 5,746 | | disabled links emptied only once a trigger has been taken, after the testbench showed events lost in the first cycles after reset |
| 6 | 91.8 MHz | 178.3 MHz | 5,989 | | dropped event error word, WAIT_CREDIT default 331 |
| 7 | 99.4 MHz | 176.1 MHz | 6,928 | visited-link register through the next-link encoder back to itself | |

The first run's figures are the estimates after placement, because its routed figures were not kept. The other figures are after routing. A word every second ethernet_clock cycle is 250 MB/s, four times the rate at which the MAC takes bytes.

## Dropped event errors and the wait credit

Run 7 is commit 5a4d9e3. The read sides now count the events with errors
that they remove without copying, and the builder writes one dropped event
error word (code 11) for such a link in its place. The same commit sets the
WAIT_CREDIT default to 331 sys cycles.

```
Info: Max frequency for clock 'ethernet_clock': 176.06 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'system_clock': 99.35 MHz (PASS at 80.00 MHz)
Info:     Total LUT4s:      6928/83640     8%
Info:      Total DFFs:      4755/83640     5%
```

| Figure | Run 6 | Run 7 |
|---|---|---|
| system_clock | 91.75 MHz | 99.35 MHz |
| ethernet_clock | 178.32 MHz | 176.06 MHz |
| Total LUT4s | 5,989 | 6,928 |
| TRELLIS_FF | 3,244 | 4,755 |
| DP16KD | 16 | 16 |

The worst sys path now runs from the register of the visited link through
the encoder of the next pending link and back, 10.1 ns with 7.4 ns of
routing. The split of the new cells is in runs/area.md.

The unit testbench (`make test` in tests/unit/event_builder) has two new
scenarios. `dropped` removes seventeen events with errors on a blocked link
and one on a disabled link and checks the count, code and event number of
each word, and `misaligned` now checks that the beyond event is reported in
the next fragment. `rate` measures the builder and the wait credit:

```
average fragment: 196 words, 269 cycles apart back to back
slow link: waited 331 cycles per trigger against a credit of 331, longest fragment 597 cycles
scenario rate: 120 fragments, 23720 words, 120 datagrams, 0 errors so far
```

With triggers every 600 cycles and link 13 answering only after it has
waited its whole credit, every one of 100 fragments found no trigger queued
and carried all 32 links. The planted fault that restores the old default of
600 cycles makes the scenario fail (tests/unit/event_builder/mutants.txt).

The top-level slow_link case (`make -f tests/tb.mk tb-case CASE=slow_link`,
link 20 needing 15.6 us per event at 100 kHz) was run against the reference
model on commit b142a89, whose builder behaves as run 7. It fails:

```
mismatch at datagram 37 word 122 (log line 38, fragment 37)
  expected 340262f1 (header link 20 event 38)
  observed b4900026 (error link 20 code 9 detail 0 event 38)
```

The design runs out of link 20's credit at event 38 with the new default,
while the reference model still uses 600 cycles, the only default the case
does not set. The same scenario with `register WAIT_CREDIT 331` added, run
once on commit 3e5d199 from a copy that was not kept, matches the model in
all 300 fragments (`compare: 300 datagrams, 300 fragments match`). The case
is expected to pass once the model takes the new default.

On commit 3e5d199 the smoke case passes and the short case fails at the
first dropped event error word, which the reference model does not write
yet:

```
mismatch at datagram 16 word 23 (log line 17, fragment 16)
  expected 280117cd (header link 8 event 17)
  observed a8b71090 (error link 8 code 11 detail 113 event 144)
```

The word reports one removed event of link 8 (event 144) whose first error
word had code 7. The short case stays failing until the model writes the
resync cut and dropped event error words.

## Where the logic goes

The split was measured by synthesizing the builder with the read sides replaced by a black box and by removing one block at a time.

| Block | LUT4 (CCU2C counted as two) |
|---|---|
| 32 link read sides | 2,200 |
| copy return, 32 links by 33 bits | 680 |
| rejoin and FIFO level scan multiplexers | 640 |
| visited-link status and distance multiplexers | 330 |
| per-link error count strobes | 120 |
| fragment buffer and descriptor crossing | 250 |
| merge arbiter state, wait timer, credit, link vectors, fan-out | 1,500 |

A read side was 156 LUT4 in its first form. Moving the beyond test, the rejoin margin test and the almost-full compare into shared logic and registering the block and rejoin updates one cycle after the last word brought it to 69.

## Not checked

Hold time is not reported by this run. Only seed 1 was placed. Input and output ports of the unit are unconstrained out of context, so the paths from the input FIFO outputs through the pop logic back to the FIFO read enables are checked only in the full design.

## Settings taken at the pop

Run 8 is commit f2cf268, where the builder loads its seven settings when
a trigger is popped instead of every cycle. The 124 setting flops take
trigger_load on their clock enables, so no LUT is added for them. The
release builder (commit 8e3383f) was run beside it with the same command,
tools and seed, because nine builder commits came after run 7 and its
figures no longer describe the release.

| Figure | Release 1.0 | Run 8 |
|---|---|---|
| system_clock | 89.33 MHz | 91.98 MHz |
| ethernet_clock | 144.38 MHz | 146.91 MHz |
| Total LUT4s | 7,051 | 7,152 |
| TRELLIS_FF | 4,855 | 4,855 |
| DP16KD | 16 | 16 |

```
Info: Max frequency for clock 'ethernet_clock': 146.91 MHz (FAIL at 166.00 MHz)
Info: Max frequency for clock   'system_clock': 91.98 MHz (PASS at 80.00 MHz)
```

sys keeps its third of margin on both. The worst sys path of run 8 runs
from the flush register of read side 0 through the read strobes of the
side to the copy merge, 10.9 ns with 8.7 ns of routing, and no setting
register is on it. ethernet_clock misses 166 MHz on the release builder
as well. Its worst path starts at a fragment buffer block RAM output,
5.05 ns of clock to output without the output register, and 1.8 to 1.9
ns of routing. The 101 more LUT4s do not drive the setting registers,
and where synthesis added them was not traced. Other seeds were not run.
