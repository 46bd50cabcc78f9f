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

In the overload case the host spaces its requests to 81.9 MB/s, falls behind that schedule by 675.6 us and from then on asks for the next request as soon as one is answered. Data kept the trigger rate, all 300 fragments were delivered, the throttle showed Ready from 181.7 us to the end of the run and no trigger was lost. Data took 84.7 MB/s and block read replies 39.4 MB/s of line time, so the readback had the rest of the line. The register reply of each readback request left before the last block reply of that request in every case. It reached the host within 14.62 us of its header reaching the sender, which is the frame on the line and the one already chosen to follow it.

The register reply of a readback request comes 70 to 80 us after the request during a run, because it is committed only when the request's four block reads have been read, and the executor waits for room in the 512-word block reply buffer, which the line drains at the rate that data leaves over. A request queued behind a readback request waits for that as well, in arrival order, which the interface specification allows.

| Figure | Before (b855445) | After (4dc0eab) |
|---|---|---|
| readback on an idle line | 31.0 to 31.2 MB/s | 96.6 MB/s (spy_readback_alone), 95.2 MB/s (spy_ring_full) |
| readback during a 100 kHz run | 30.6 MB/s | 37.0 MB/s (spy_readback_rate), 36.8 MB/s asked for at 81.9 MB/s |
| four block reads of 256 words, Ethernet unit bench | | 98.2 MB/s |
| streamed aperture reads, SDRAM unit bench, no other traffic | | 233.8 MB/s |

The other cases run on the same commits passed: smoke (44 s), short (421 s), spy_ring_full (76 s), spy_wrap (62 s) and playback_period (89 s of wall time).

## Not checked

A register request that arrives from a second host during a readback was not run at the top level. The SDRAM efficiency with spy writes and a streamed readback at 78.4 MB/s together is measured in the SDRAM unit bench by other work and is not part of this record. The gate-level smoke case, the four-state run under Icarus and the full place and route were not run on these commits, and the Ethernet unit alone misses its clock (runs/ethernet_ooc.md).
