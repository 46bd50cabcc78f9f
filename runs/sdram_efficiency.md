# SDRAM efficiency with spy writes and readback at 100 kHz

The SDRAM unit bench (`make -C tests/unit/sdram verilator`) measures the efficiency in its case "capture at 100 kHz with readback". The spy captures 30 average fragments of 196 words, one every 10 us, while a second process reads 512 words back over the aperture without pause, each request 5 sys cycles after the previous reply as the register bridge issues them. The SDRAM model counts every sdr cycle of the 291.6 us window. The runs used the SDRAM unit of commit 12ba95a and again of commit 110dc83, merged into the testbench branch, and gave the same counts.

A cycle is a data cycle when a write beat has an unmasked lane or read data with an unmasked lane is on the bus. A cycle is busy when it is a data cycle, when a command other than NOP is issued, or when it lies inside a wait that a command starts: tRCD after an activate, the CAS latency after a read, tWR after the last write data, tRP after a precharge or the start of an auto precharge, tRFC after a refresh and tMRD after a mode register load. Efficiency is data cycles over busy cycles, so refresh and the row change of every burst are included. Idle cycles, in which the controller has nothing to do, are left out, because the spy and the readback together need only a quarter of the SDRAM.

| Figure | Verilator, 30 fragments | Icarus, 12 fragments |
|---|---|---|
| sdr cycles in the window | 29,155 | 11,156 |
| data cycles | 7,832 | 3,080 |
| busy cycles | 12,938 | 5,084 |
| refreshes | 39 | 15 |
| activates | 993 | 390 |
| efficiency | 60.5 % | 60.6 % |
| data cycles over all cycles | 26.9 % | 27.6 % |
| readback | 1,902 words, 26.1 MB/s | 702 words, 25.2 MB/s |
| specification's target | 70 % | 70 % |

```
  efficiency: 7832 data cycles, 12938 busy cycles, 29155 cycles, 39 refreshes, 993 activates
  efficiency: 60.5 % of busy cycles, utilization 26.9 %, readback 1902 words in 291.6 us (26.1 MB/s)
  924.880 us: sdram efficiency below 70 %
```

The target is missed, and the case fails. The controller opens a row for every burst of eight words and closes it with auto precharge, so a write burst keeps the SDRAM busy for 13 cycles (activate, one cycle of tRCD, eight beats, tWR and tRP) and a read burst for 12. That gives at most 61.5 % for writes and 66.7 % for reads before refresh. The specification already states that its bursts of 13 and 14 cycles give 246 MB/s and 229 MB/s, below the 280 MB/s of 70 %. No capture overflowed and no readback word was wrong, so the 56 % load of the specification's budget is carried, but not at the stated efficiency.

The readback reached 26 MB/s, not the 78.4 MB/s of the budget, because the bench paces it like the register bridge and the unit answers each aperture read in about seven sys cycles. A readback at 78.4 MB/s was therefore not measured. The efficiency figure does not count cycles in which the controller waits between bursts without a pending wait of the part, so a controller that leaves gaps while work is queued would look better than it is.
