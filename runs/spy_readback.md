# Spy readback at the budget's rate

The requirements size the SDRAM for 78.4 MB/s of spy writes plus the same in readback, and DR-9 asks that a readback during a 100 kHz run leaves data at the trigger rate while it takes only the spare line time. Both were run at the top level on the RTL of commit 4dc0eab with the testbench of d39cca7.

## Cause and fix

Up to beefc6c the register bridge made one register access per word of a block read. Each word went from the executor through the register file to the SDRAM unit and back, about 7.7 sys cycles, so aperture block reads ran at 30.6 MB/s during a 100 kHz run and at 31.0 to 31.2 MB/s on an idle line (runs/testbench.md, commit b855445). The readback half of the budget and the overload of the DR-9 failing case could not be reached.

Commit 4dc0eab streams the words instead. The register bus carries an 8-bit length with each request. For a block read of the aperture the bridge asks for every word up to 0x01ff in one access, the register file passes on one reply per word, and the SDRAM unit answers from the read-ahead at up to one word per sys cycle. The read-ahead grew from 16 to 32 words, and the aperture port asks for the next burst of eight as soon as the one before is granted, so two bursts can be in flight. A block read that runs past 0x01ff goes on word by word. The register protocol of the interface specification is unchanged.

## Results

Each case ran through tb/run_case.sh and compared every datagram, counter and word read back with the model.

| Case | Readback | Rate | Data during the readback | Throttle | Register reply after its request | Reply header to host, longest | Result |
|---|---|---|---|---|---|---|---|
| spy_readback_alone, triggers stopped | 16,384 words in 678.4 us | 96.6 MB/s | none | Ready | 33.6 us | 5.27 us | pass |
| spy_readback_overload, 81.9 MB/s asked for at 100 kHz with the spy capturing | 12,288 words in 1,336.9 us | 36.8 MB/s | 132 datagrams, 98.7 per ms (84.7 MB/s) | Ready | 69.9 us on average, 79.9 us at most | 14.62 us | pass |
| spy_readback_rate, 100 kHz after the capture stopped | 8,192 words in 885.5 us | 37.0 MB/s | 87 datagrams, 98.2 per ms | Ready | 68.3 us on average, 73.1 us at most | 10.19 us | pass |

    tb: spy readback of 16384 words from 000000 in 678.4 us, 96.6 MB/s, 0 data datagrams delivered meanwhile
    tb: spy readback of 12288 words from 000000 in 1336.9 us, 36.8 MB/s, 132 data datagrams delivered meanwhile
    tb: 12 readback requests, register reply after 69.9 us on average and 79.9 us at most, 12 of them before the last block reply of their request
    tb: 12 register replies during the readback reached the host at most 14.62 us after their header reached the sender
    tb: readback asked for at 81.9 MB/s, the host fell behind that by up to 675.6 us
    compare: 300 datagrams, 300 fragments match
    compare: 12288 spy words match

The readback alone delivers 96.6 MB/s against the 78.4 MB/s of the requirements. The line carries a block read reply of 256 words in 1,098 bytes, so 116.6 MB/s is the most it can give, and the host loses the rest while its next request of four block reads arrives and the first of them is read.

In the overload case the host spaces its requests to 81.9 MB/s, but the line gives less, so it sends each request as soon as the one before is answered and ends 675.6 us behind that schedule. Data kept the trigger rate, all 300 fragments were delivered, the throttle showed Ready from 181.7 us to the end of the run and no trigger was lost. Data took 84.7 MB/s and block read replies 39.4 MB/s of line time, so the readback had the rest of the line. The register reply of each readback request left before the last block reply of that request in every case. It reached the host within 14.62 us of its header reaching the sender, which is the frame on the line and the one already chosen to follow it.

The register reply of a readback request comes 70 to 80 us after the request during a run, because it is committed only when the request's four block reads have been read, and the executor waits for room in the 512-word block reply buffer, which the line drains at the rate that data leaves over. A request queued behind a readback request waits for that as well, in arrival order, which the interface specification allows.

| Figure | Before (b855445) | After (4dc0eab) |
|---|---|---|
| readback on an idle line | 31.0 to 31.2 MB/s | 96.6 MB/s (spy_readback_alone), 95.2 MB/s (spy_ring_full) |
| readback during a 100 kHz run | 30.6 MB/s | 37.0 MB/s (spy_readback_rate), 36.8 MB/s asked for at 81.9 MB/s |
| four block reads of 256 words, Ethernet unit bench | | 98.2 MB/s |
| streamed aperture reads, SDRAM unit bench, no other traffic | | 233.8 MB/s |

The other cases run on the same commits passed: smoke (44 s), short (421 s), spy_ring_full (76 s), spy_wrap (62 s) and playback_period (89 s of wall time). On 8da77a2, with the same RTL, spy_reset_sdr, playback_reset_sdr, reset_eth, reset_sys and reset_rx passed as well.

## Unit benches

The Ethernet unit bench passes 19 steps on the final RTL. Its new steps send block reads that stream the whole aperture, split at 0x01ff and mix with single reads, send four 256-word block reads at 98.2 MB/s against a floor of 90 MB/s, and reset eth in the middle of a slow stream, after which the next request must be served. The SDRAM unit bench passes 21 cases under Verilator and Icarus, and its new case reads from an unaligned start, measures the stream alone and resets sdr with 223 words of a stream left. The control bench checks that the register file passes on every word of a streamed read and drops the length for writes and other addresses.

| Planted faults | Rows | Caught | Rows that test the streamed read |
|---|---|---|---|
| tests/unit/ethernet/mutants.txt (`make mutants`) | 36 | 36 | block read not streamed, stream past the aperture, stream left at a bridge reset |
| tests/unit/ethernet/faults.sh, faults in the bench's own checks | 10 | 10 | |
| tests/unit/sdram/mutants.txt (`make mutants`, Icarus) | 15 | 15 | aperture read answers one word, start offset kept for later bursts |
| tests/unit/control/mutants.txt (`make mutants`) | 27 | 27 | |

Each new row fails a step that covers it: the unstreamed read and the stream past the aperture fail "streamed block read" of the Ethernet bench, the abandoned stream fails "eth reset in a streamed block read", and the single reply and the kept offset fail "streamed block read" and "aperture write and read" of the SDRAM bench. The messages of the failing runs were not kept.

## Not checked

A register request that arrives from a second host during a readback was not run at the top level. The SDRAM efficiency with spy writes and a streamed readback at 78.4 MB/s together is measured in the SDRAM unit bench by other work and is not part of this record. The gate-level smoke case, the four-state run under Icarus and the full place and route were not run on these commits, and the Ethernet unit alone misses its clock (runs/ethernet_ooc.md).

## Reads of a running capture

The aperture read-ahead used to fetch up to 32 words past SDRAM_ADDRESS whatever the spy writer did, so a host that read a capture close behind SPY_POINTER received words from before the capture (runs/sdram_efficiency.md). From commit ac0c28f a spy burst granted into the blocks that the read-ahead holds restarts it, SPY_POINTER is the written pointer, and the read-ahead waits at the pointer's block until an aperture access waits for a word. Commits eb6d109, 4fed16f and dfc57c0 turn three of the spy writer's compares into registered flags without adding a cycle. The specification (Spy and playback) states what the host sees and derives a bound of 118 words for the spy FIFO count with aperture traffic in another row of the capture's bank.

Two cases were added. In spy_follow the host reads SPY_POINTER before each request and asks only for the words below it (`+readback_follow`), during a mode 0 capture at 25 kHz, which is slower than the readback, so the host catches up with the pointer. In spy_aperture_load the host sends requests of 63 aperture writes into row 0xc00 of bank 0 while the spy captures 196-word fragments at 100 kHz into rows 0 to 60 of the same bank (`+aperture_load`), and the run fails if the spy FIFO count on sys peaks above 118 words (`+spy_fifo_bound`).

    tb: readback followed SPY_POINTER with 295 pointer reads, waited 280.0 us for it, 904 words read within 8 words below the pointer read before their request
    tb: the read-ahead was restarted 97 times by a spy write into it
    tb: 1386 aperture writes from 180000 in 1868.3 us, 0.74 million a second
    tb: spy fifo peak 19 words, bound 118

| Case, on dfc57c0 with the testbench of 0d7bc7c | Result | Wall time |
|---|---|---|
| spy_follow | 12,000 spy words match the model, 155 requests, 97 restarts | 362 s |
| spy_aperture_load | 8,192 spy words match, spy FIFO peak 19 words, SPY_OVERFLOW 0 | 161 s |
| spy_ring_full, spy_wrap | pass, spy_ring_full read back at 95.2 MB/s as before | 99 s, 60 s |
| spy_readback_rate, spy_readback_alone, spy_readback_overload | pass, 37.0, 96.6 and 36.8 MB/s as before | 186 s, 137 s, 317 s |
| playback_period, playback_spy_stop | pass | 114 s, 141 s |
| spy_reset_sdr, reset_sdr_inflight, spy_overflow, guide_spy | pass | 140 s, 115 s, 71 s, 123 s |

The aperture writes come one request at a time, each write waiting for its word, so the host reached 0.74 million writes a second. That load raised the FIFO peak to 19 words and stayed far from the worst case of the bound, one aperture burst between every two spy bursts, which no case reaches.

The new checks were each seen to fail. spy_follow on a copy of the RTL whose aperture port never counts a spy write into its read-ahead (`TB_DESIGN` pointing at the copy, `TB_WORK=build/tb/planted`) failed in the readback compare, with 0 restarts:

    spy mismatch at readback word 2340, SDRAM word 000924
      expected 000924 e000000e (fragment header 0)
      observed 000924 00000000 (unknown)

The same scenario at 100 kHz, where the host falls more than 1,024 words behind the pointer, failed with "the readback never came within 8 words of SPY_POINTER", and spy_aperture_load with the bound set to 18 failed with "spy fifo peak 19 words above the bound of 18". Both were temporary copies of the cases and are not committed.

The SDRAM unit bench passes 21 cases under Verilator and under Icarus on dfc57c0, with its new check of the spy writer's flags, and the mutant "ring wraps one word late" of tests/unit/sdram/mutants.txt, which follows its line into the writer's new register block, is caught by the mode 0 and mode 1 wrap cases. The other 14 mutants were not run again.

Not run: a capture read while its ring wraps, a read-ahead restart during an aperture write, a run of largest fragments with aperture traffic (which the specification expects to overflow the spy FIFO), the reference model's own reference-cases target on the two new scenarios, the netlist and four-state runs, and the full place and route.
