# SDRAM efficiency with spy writes and readback from one ring

The SDRAM mix bench (tests/unit/sdram/sdram_mix_tb.sv, `make -C tests/unit/sdram mix`, part of `make unit-sdram`) loads the SDRAM unit with the budget of the requirements: spy writes of 78.4 MB/s and a readback of 78.4 MB/s from the same capture. The builder side writes an average fragment of 196 words every 10 us, one word per sys cycle. The spy captures into the whole SDRAM as after power-on (SPY_START 0, SPY_END 2^23, mode 0), so the capture and its readback both lie in bank 0. Refresh runs, and the SDRAM model stops the run at the first timing violation.

A host model reads the capture as the register bridge does after the streamed block read was merged (commit 4dc0eab). It writes SDRAM_ADDRESS only where it starts reading, reads SPY_POINTER whenever fewer than eight words below it are left, and block-reads the aperture up to SPY_POINTER - 8 in streamed requests of at most 256 words. A request is made 18 sys cycles after the previous block, and only when the bridge's 512-word buffer has room for the whole block. The words of a block reach the host when its last word is in, and the host takes one word every 51.02 ns.

Two windows of 50 fragment periods (500 us) are measured. In the near window the host reads each fragment as soon as SPY_POINTER shows it, so the readback trails the spy writer by less than a row most of the time. In the far window the host reads the capture again from SPY_START while the capture runs on about 11,000 words (21 rows) ahead in the same bank.

## Figures

| Figure | Definition | Target |
|---|---|---|
| efficiency | data cycles over waiting cycles | 70 %, both windows |
| efficiency at the ports | data cycles over cycles with a request at a controller port, a burst in the controller's slot, or a burst between its column command and its last data beat | none |
| earlier figure | data cycles over cycles in which the part is busy with a command, a data beat, or its own wait after a command (tRCD, CAS latency, tWR, tRP, tRFC, tMRD) | 70 % |
| spy rate | words written into the SDRAM in the window over the window | every fed word written |
| readback rate | words taken by the host over the time it needed for them, which is its word spacing plus every wait for a word | 78.4 MB/s |

A cycle is waiting when the spy FIFO or the writer's input register holds a word, the spy has a block at the controller or in its slot, the read-ahead has room for a burst that it has not asked for yet (the aperture port's own rule), a read burst is asked for or in the slot, or a burst is between its column command and its last data beat. Idle time between requests is left out, but a gap that the controller leaves while work is waiting counts against it. The cycles are counted on the controller's command timeline, with write data in the cycles of the write and read data from two cycles after the read command. The data cycles agree with the SDRAM model's own count in both windows. A read beat counts as a data cycle whether or not the host takes its word, so the far window has 9,888 read beats for the 9,800 words that the host took in it.

The earlier figure of 79.9 % (commit d930b24, case "capture at 100 kHz with readback" of tests/unit/sdram/sdram_tb.sv) counted only the part's busy cycles, so a controller that waited between bursts with nothing pending at the part looked better than it is. That case wrote the spy into bank 0 and read back from bank 1 at 34 MB/s, one register access per word.

## Result

| | Earlier case | Mix bench, per-word bridge | Mix bench, streamed block reads |
|---|---|---|---|
| commit | d930b24 | 48accc2 | 77e6a69 |
| efficiency, near / far | | 64.3 / 64.4 % | 70.5 / 65.6 % |
| efficiency at the ports, near / far | | 67.0 / 67.0 % | 75.4 / 70.9 % |
| earlier figure, near / far | 79.9 % | | 82.0 / 77.0 % |
| spy rate, near / far | | 78.40 / 78.40 MB/s | 78.40 / 78.40 MB/s |
| readback rate, near / far | 34.1 MB/s | 59.05 / 58.68 MB/s, missed | 78.40 / 78.40 MB/s |
| activates, near / far | 133 | 862 / 858 | 265 / 654 |
| refreshes per window | 65 in 291.6 us | 111 | 111 |

The figures of commit 77e6a69 were the same on c7f07bb, which merges the final readback work (8da77a2, with no RTL change after 4dc0eab), in `make unit-sdram`, `mix-planted` and the rate case below. The per-word run models the bridge before the merge, one aperture read per word with two sys cycles between a reply and the next request, and it wrote SDRAM_ADDRESS before each block. After the merge the old case reports 80.5 % by the earlier figure at 34.0 MB/s. Both rates hold in both windows of commit 77e6a69, with no wait of the host and no spy overflow, and the spy held at most 54 words in its FIFO and writer. The far window misses the specification's 70 %, so `make unit-sdram` fails on commit 77e6a69, and it also fails on the stale words described below:

```
window far: 500.0 us from 811.159 us, 50 fragments
  cycles 50000, data 19688 (19688 at the part), waiting 30034, at the ports 27787
  commands: 654 activates (328 for the spy), 653 precharges, 1236 reads, 1250 writes, 111 refreshes
  lost waiting cycles: refresh 658, row change 1580, turnaround 0, read latency 1839, request to command 3956
  lost waiting cycles: spy words arriving 1865, read-ahead room not yet asked for 406, other 42
  efficiency 65.6 % of waiting cycles, 70.9 % of cycles with a request at the ports, utilization 39.4 %
  1311.159 us: far: efficiency 65.6 % below 70.0 %
```

## Cause of the miss

Each waiting cycle without data is given to the first of these causes that holds: refresh, a slot waiting for its row, a write waiting for the read turnaround, the CAS latency of a read, a request on its way from a port to its column command, spy words still arriving for a block, and room in the read-ahead that the port has not asked for yet.

The largest cause is the path from a request to its column command. At 39 % utilization most bursts do not queue behind another, and each of them waits three cycles after its request (the slot, the registered row compare and the decision) and, for a read, two more cycles of CAS latency. Together these are 5,795 of the 10,346 lost cycles of the far window. The spy writer forms a block only every 13.3 sdr cycles while the builder writes a fragment, and its FIFO is not empty meanwhile, which costs another 1,865.

The far window loses 4.9 points more than the near one because the spy row and the readback row are two rows of bank 0. Word address bits 22-21 select the bank, so a ring keeps a capture and every readback that trails it in one bank. A readback burst that comes between two spy bursts then needs its row opened and the spy row opened again afterwards (the trace at 903 us shows WRITE, PRE, ACT, READ, PRE, ACT, WRITE), which leaves 9 bus cycles idle around 8 read data cycles, against 4 when the read finds its row open. The far window has 654 activates against 265 in the near window, and 1,051 more cycles waiting for a row.

Two controller changes were run once each on copies of the controller (not committed) to size these parts, and the SDRAM model found no timing error in any of them:

| Copy of the controller | Near | Far | Activates, far |
|---|---|---|---|
| as committed | 70.5 % | 65.6 % | 654 |
| bank taken from word address bits 10-9 | 71.9 % | 68.0 % | 284 |
| row compared when the request is taken, without the fresh cycle | 71.2 % | 66.0 % | 652 |
| both | 72.6 % | 68.5 % | 288 |

Neither closes the far window. The cycle saved on the request path mostly turns into spy arrival, because during a fragment the bus can carry only the spy words that have arrived and the readback bursts that fall into that time. In the far window of the committed controller, the cycles in which the spy held words reached 62.8 % (11,462 data cycles in 18,249) and the others 69.8 %. A fix therefore has to place more readback bursts into the spy's arrival gaps without reopening rows, for example with a read-ahead that has room whenever the spy is filling a block and a bank map that keeps the two streams apart. That is a change of the aperture port and the controller, not made.

## Stale words from the read-ahead

The bench compares every word that the host takes with the fed fragments. While the host read near the spy pointer (201 us to 756 us), 1,152 words were returned with the SDRAM's contents from before the capture, about 23 words per fragment:

```
  221.174 us: readback word at 000000 is 00000000, expected e0000001, host at 000180
  1311.159 us: 1152 readback words differ from the capture
```

The aperture port (rtl/sdram/aperture_port.sv, the fetch condition at line 92) refills the read-ahead whenever it has room, up to 32 words past SDRAM_ADDRESS. When the host has read up to SPY_POINTER - 8, the next bursts are fetched before the spy has written them, and they are returned later although SPY_POINTER has passed them long before. The specification allows a read to return a word that is being overwritten, but not a word written several microseconds before the read. A copy of the bench whose host writes SDRAM_ADDRESS before each block, which discards the read-ahead, was run once and returned no stale word, but the discarded words raised the read beats of the near window from 9,800 to 13,992. The far window, which reads words written long before, has no stale word. The 16-word read-ahead before the merge fetches in the same way, but a sequential host was not run on it.

## Failing on a bad input

`make -C tests/unit/sdram mix-planted` builds the bench with a copy of the controller whose COLUMN_GAP is 11 in place of 7, which leaves four idle cycles after every burst, and passes only when the bench reports the near window's efficiency as missed. On commit 77e6a69 the near window fell from 70.5 % to 62.1 % and the far window to 61.2 %. With `MIX_DEFINES=+define+READBACK_RATE=300` the host asks for 300 MB/s, and the bench reports 78.43 MB/s near (the host waited 369 us for the capture) and 155.55 MB/s far as missed.

## Not checked

The bench runs in Verilator only. Icarus 13 compiles it, but the compiled bench stops with a segmentation fault at its start, which was not analysed. The host model stands in for the register bridge and the Ethernet side, so the 18-cycle gap between blocks and the buffer of 512 words are taken from the bridge's states and FIFO, not from a run of the bridge. At the top level the line leaves readback less than 78.4 MB/s during a run at 100 kHz (DR-9), so the readback rate here is the budget's and not the line's. Playback, aperture writes and a ring that wraps during the window were not in the load, and only the two lags above were measured. A stopped capture, which leaves the readback alone on the SDRAM, was not read.

## Read-ahead against the running capture

Commit ac0c28f restarts the aperture read-ahead when a spy burst is granted to a block that it holds, and holds it at the block of SPY_POINTER until an aperture access waits for a word. SPY_POINTER is now the written pointer, so the bench's host, which reads below the pointer it last read less 8, never asks for a word that is not yet in the SDRAM. The bench gained a third window, past, of 20 fragment periods in which the host reads 16 words past that pointer. A word at or past it may be zero, from before the capture, and every other word must equal the fed fragments. The bench also counts the restarts.

    window past: 1052 words read at or past the pointer, 312 of them from before the capture
    readback: 0 words differ from the capture, 43 read-ahead restarts after spy writes

| Window | 16b65cc | ac0c28f |
|---|---|---|
| near, efficiency | 70.5 % | 74.8 % |
| near, read beats for 9,800 words | 9,800 | 9,800 |
| far, efficiency | 65.6 % | 65.5 % |
| stale words, near and far | 1,152 | 0 |
| stale words, past (bench of ac0c28f) | 539 | 0 |
| read-ahead restarts | | 0 near and far, 43 past |

The RTL of dfc57c0, with the spy writer's flags, gives the same figures and counts. The near gain has two causes. The hold keeps the read-ahead from fetching blocks that the spy has not yet written, and the bench's fetch-room rule, which repeats the port's own, no longer counts a cycle held at the spy's block as waiting (26,211 waiting cycles against 27,785). The far window is unchanged and still misses the 70 %, so `make unit-sdram-mix` still fails, on far only.

The stale-word check was seen to fail three ways. The RTL of 16b65cc with this bench reports 1,691 stale words (1,152 near and far, 539 past). `make -C tests/unit/sdram mix-stale` builds the bench with a copy of the aperture port whose overwrite check is off and passes only because the bench then reports 512 stale words, all in the past window, since the hold alone keeps the near window clean. A copy with both the hold and the check off reports 1,152, as before.

The bench was not run with a ring that wraps, with playback, or with aperture writes, and the restart after an overwrite is covered only where the host reads past the pointer.

## Five-block check and distance at the grant

With the read-ahead check over five blocks, the distance taken at the spy
grant and the snapshot sources cleared on the sdr clock, `make
unit-sdram-mix` gives 74.7 % near and 65.5 % far and still fails on far
(`1311.159 us: far: efficiency 65.5 % below 70.0 %`). The readback holds
78.40 MB/s in both windows.

    window past: 1004 words read at or past the pointer, 316 of them from before the capture
    readback: 0 words differ from the capture, 47 read-ahead restarts after spy writes

`make -C tests/unit/sdram mix-stale`, whose sed now matches the new line of
the overwrite check, passes because its copy without the check reports 522
words that differ from the capture.

## Bank from address bits 10-9 and paired fetches

Two changes close the far window. The controller takes the bank from word
address bits 10-9 and the row from bits 22-11, so consecutive rows of a
stream lie in turn in the four banks. A readback that trails the capture by
a number of rows that is not a multiple of four now finds its own row open
in another bank. The aperture port, with no burst in flight, asks for a
fetch only when the read-ahead has room for two bursts, and asks for the
second when the first is granted, so a pair of bursts shares one request
path and one CAS latency. While the spy writer holds words, room for one
burst is enough, so a read can take the gap that the spy leaves while its
next block fills. The bench's room test follows the port's new rule, as its
comment requires, and nothing else in the bench changed.

    make unit-sdram-mix
    make -C tests/unit/sdram mix-planted mix-stale

| Figure | 19b1585 (before) | bank map alone | eaa324c | 7719159 |
|---|---|---|---|---|
| efficiency, near / far | 74.7 / 65.5 % | 76.0 / 68.0 % | 77.2 / 70.2 % | 77.5 / 70.5 % |
| efficiency at the ports, near / far | 77.4 / 70.9 % | 78.7 / 73.9 % | 79.8 / 75.8 % | 79.9 / 75.8 % |
| activates, near / far | 265 / 657 | 137 / 278 | 138 / 278 | 137 / 286 |
| read beats, near / far | 9,800 / 9,880 | 9,800 / 9,904 | 9,800 / 9,902 | 9,800 / 9,904 |
| spy rate, near / far | 78.40 / 78.40 MB/s | 78.40 / 78.40 MB/s | 78.40 / 78.40 MB/s | 78.40 / 78.40 MB/s |
| readback rate, near / far | 78.40 / 78.40 MB/s | 78.40 / 78.40 MB/s | 78.40 / 78.40 MB/s | 78.40 / 78.40 MB/s |
| spy backlog peak, near / far | 38 / 54 words | 25 / 44 words | 26 / 42 words | 25 / 45 words |
| read-ahead restarts | 47 | 47 | 50 | 47 |
| stale words | 0 | 0 | 0 | 0 |

The bank map alone was run on the working tree before eaa324c. The
efficiency at the ports does not depend on the room rule, and it rose by 4.9
points in the far window, so the gain is on the bus and not only in what the
bench counts as waiting. The SDRAM model found no timing error in any of
these runs, and the bench's data cycles agree with the model's count.

    window far: 500.0 us from 811.159 us, 50 fragments
      cycles 50000, data 19704 (19704 at the part), waiting 27943, at the ports 25978
      commands: 286 activates (142 for the spy), 217 precharges, 1238 reads, 1250 writes, 111 refreshes
      lost waiting cycles: refresh 603, row change 426, turnaround 209, read latency 1727, request to command 3261
      lost waiting cycles: spy words arriving 1753, read-ahead room not yet asked for 221, other 39
      efficiency 70.5 % of waiting cycles, 75.8 % of cycles with a request at the ports, utilization 39.4 %

The far window passes by 0.5 points only. At 900 us the host trailed the
spy by 20 rows, a multiple of four, and the trace showed the spy's row 6 and
the readback's row 1 of bank 2 opened in turn, so the far window still has
twice the activates of the near one. The request path and the spy's arrival
remain the largest losses, as before. A trial that started a fetch only with
room for three bursts (not committed) gave 78.3 % near and 71.6 % far, but
the near window read 10,280 beats for its 9,800 words and the read-ahead
restarted 72 times, so it was dropped.

The planted copy of the controller (COLUMN_GAP 11) gives 63.1 % near and
62.1 % far and `mix-planted` passes. The copy of the aperture port without
its overwrite check returns 492 words that differ from the capture and
`mix-stale` passes.

`make unit-sdram` passes 23 of 23 cases and 26 of 26 model checks on
f4426b9, as on 19b1585. Its case "capture at 100 kHz with readback" writes
the spy from word 0 and reads from 0x200000, 4,096 rows further on. That
region was bank 1 and now shares the spy's banks, so that case's figure fell
from 80.5 % to 78.7 % of busy cycles. It was run on a copy of 19b1585
from `git archive` for the "before" column.

| Unit bench figure | 19b1585 | f4426b9 |
|---|---|---|
| capture at 100 kHz with readback, earlier figure | 80.5 % | 78.7 % |
| same case, activates | 131 | 204 |
| same case, readback | 2,477 words, 34.0 MB/s | 2,477 words, 34.0 MB/s |
| streamed block read, four of 256 words | 233.8 MB/s | 235.6 MB/s |
| spy over the read-ahead, stages met (fetched, FIFO, at sys) | 5, 2, 43 | 3, 3, 44 |

A bank taken from an XOR of row bits was sized with a short script over a
few lags and not simulated. At a lag of 11,000 words the simple map never
puts the two streams into one bank, an XOR of every pair of row bits does so
for 20 % of the words and an XOR of the two lowest pairs for 44 %. At
0x200000 words the full XOR keeps the streams apart and the other two maps
do not. No map keeps every lag apart, so the simple one was kept.

The top-level bench compared the words of an aperture read after an sdr
reset with the SDRAM model's memory at the word address, but the model keeps
its words by bank, row and column. With the new map spy_reset_sdr_wait failed
with 1,024 differing words after each of its three resets. The bench now
maps the word address as the controller does, and the case passes.

At the top level, `make tb-cases TB_PARALLEL=2` was run on f4426b9 with
spy_ring_full, spy_wrap, spy_readback_rate, playback_period,
playback_spy_stop, spy_reset_sdr, playback_reset_sdr, spy_reset_sdr_wait,
spy_turnover, cores_spy, smoke and short (12 passed, 0 failed), and with the
other cases of `tb-sdram` and the readback cases spy_aperture_load,
spy_follow, spy_readback_alone, spy_readback_overload, readback_after_stall
and readback_line_limited (10 passed, 0 failed). The readback rates of
spy_readback_rate (37.0 MB/s), spy_readback_alone (96.6 MB/s) and
spy_readback_overload (36.8 MB/s) are those of the earlier record
(runs/spy_readback.md). In spy_aperture_load the aperture writes share a
bank with every fourth row of the capture, not with all of them, so the case
no longer loads the spy's bank all the time, and the spy FIFO peaked at 14
words against 19 in that record. No other top-level case was run.

## Far window at other lags

The far window reads the capture again from SPY_START, which puts the
readback 21 rows behind the capture, a lag at which the bank map keeps the
two streams in different banks. A review of the bank map ran the window
from other lags and found the target missed where the lag is a multiple of
four rows. `make -C tests/unit/sdram mix-lags` now runs the far window from
2,048, 4,608, 10,240 and 10,752 words below SPY_POINTER (`+far_lag`), and
fails if any of them is below 70 %. The bench's register access also waits
for a falling edge before it raises its request, since a call from between
two edges could drop the pulse (the review saw the past window's SPY_POINTER
read lost that way at some lags). That moves the default figures slightly.

| Far window from | Rows behind | Efficiency | Result |
|---|---|---|---|
| SPY_START (default, `make unit-sdram-mix`) | 21 | 70.3 % | pass |
| 2,048 words below SPY_POINTER | 4 | 68.0 % | missed |
| 4,608 words below | 9 | 69.9 % | missed |
| 10,240 words below | 20 | 68.3 % | missed |
| 10,752 words below | 21 | 70.3 % | pass |

The near window gives 77.0 % in every run. At a lag of a multiple of four
rows the readback and the capture share a bank and each readback burst
changes its row, as with the earlier map. Both rates hold 78.40 MB/s at
every lag, with no stale word and no timing error from the SDRAM model. The
fix would have to lower the cost of a row change in the capture's bank, for
example by fetching more bursts per opening of a row there, and it was not
made.
