# SDRAM efficiency with spy writes and readback at 100 kHz

The SDRAM unit bench (`make -C tests/unit/sdram verilator`) measures the efficiency in its case "capture at 100 kHz with readback". The spy captures 30 average fragments of 196 words, one every 10 us, while a second process reads 512 words back over the aperture without pause, each request 5 sys cycles after the previous reply as the register bridge issues them. The SDRAM model counts every sdr cycle of the 291.6 us window.

A cycle is a data cycle when a write beat has an unmasked lane or read data with an unmasked lane is on the bus. A cycle is busy when it is a data cycle, when a command other than NOP is issued, or when it lies inside a wait that a command starts: tRCD after an activate, the CAS latency after a read, tWR after the last write data, tRP after a precharge, tRFC after a refresh and tMRD after a mode register load. Efficiency is data cycles over busy cycles, so refresh and row changes are included. Idle cycles, in which the controller has nothing to do, are left out, because the spy and the readback together need less than a third of the SDRAM.

## Cause and fix

The controller of commit 110dc83 opened a row for every burst of eight words and closed it with auto precharge, so a write burst kept the SDRAM busy for 13 cycles and a read burst for 12. That allowed at most 61.5 % for writes and 66.7 % for reads before refresh, and the bench measured 60.5 % against the specification's 70 %.

The controller now keeps the last row of each bank open. A burst to an open row needs only its column command, so bursts of eight follow each other every eight cycles. A row miss precharges only its own bank, and its precharge and activate are given while the previous burst, if it is in another bank, is still on the bus. Every bank is precharged before a refresh. A write follows a read by 12 cycles. The spy writes to bank 0 and the readback reads bank 1 in this case, so both rows stay open and the activates fall from 993 to 133, nearly all of them the reopening of a row after a refresh.

The Icarus run of the open-row controller at commit e3a55e5 stopped in the case "sdr reset in mid-capture", where the reset of 2.56 us came late in a refresh interval:

```
sdram: error at 2638.274 us: no refresh for 7.820 us
```

The refresh interval was shortened from 750 to 450 cycles for that reason, which raised the refreshes in the window from 39 to 65 and cost about 2 points of efficiency (82.1 % at 750 cycles in Verilator).

## Result

The figures before the fix come from the unit of commit 110dc83 and those after it from commit d930b24. The Icarus run captures 12 fragments in place of 30.

| Figure | Before, Verilator | After, Verilator | After, Icarus |
|---|---|---|---|
| sdr cycles in the window | 29,155 | 29,155 | 11,156 |
| data cycles | 7,832 | 8,440 | 3,328 |
| busy cycles | 12,938 | 10,560 | 4,144 |
| refreshes | 39 | 65 | 25 |
| activates | 993 | 133 | 52 |
| efficiency | 60.5 % | 79.9 % | 80.3 % |
| data cycles over all cycles | 26.9 % | 28.9 % | 29.8 % |
| readback | 1,902 words, 26.1 MB/s | 2,483 words, 34.1 MB/s | 950 words, 34.1 MB/s |
| specification's target | 70 % | 70 % | 70 % |

```
  efficiency: 8440 data cycles, 10560 busy cycles, 29155 cycles, 65 refreshes, 133 activates
  efficiency: 79.9 % of busy cycles, utilization 28.9 %, readback 2483 words in 291.6 us (34.1 MB/s)
sdram: 20 passed, 0 failed
```

## Not checked

The readback is paced by the bench's bridge model and reached 34 MB/s, so a readback at the 78.4 MB/s of the budget was not run. The efficiency of a sequential stream alone, estimated at 96 % in the specification, was not measured. The figure does not count cycles in which the controller waits between bursts without a pending wait of the part, so a controller that leaves gaps while work is queued would look better than it is.
