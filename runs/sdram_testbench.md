# SDRAM unit testbench runs

The bench in tests/unit/sdram drives the SDRAM unit with its own fragment source through the real fragment buffer, a sink that takes datagrams and words as the Ethernet sender does, register accesses paced like the register bridge, and tb/sdram_model.sv on the pins. Between the pins and the part it puts the assumed board of the interface specification's SDRAM timing budget, 4.5 ns from the FPGA to the part and 0.5 ns back. Every word read back or received is compared with the words the source fed. The runs below used the SDRAM unit of commit 110dc83, merged into the testbench branch.

## After the fixes

The SDRAM unit of commit d930b24 keeps rows open, counts the playback period
from start to start and keeps playback stopped after an sdr reset until its
enable is set again. On commit 5b928be, which carries it, `make unit-sdram`
ends with `sdram model: 26 passed, 0 failed` and `sdram: 20 passed,
0 failed`. The efficiency is 79.9 % (runs/sdram_efficiency.md), and one pass
of three fragments at period 2000 takes 60.024, 60.000 and 59.992 us, inside
the bench's 200 ns per pass. The bench's board of 4.5 ns out and 0.5 ns back
gives the same read window as the timing budget's 3.5 ns and 0.5 ns, which
are now the model's defaults.

## Results before the fixes

`make -C tests/unit/sdram verilator` ends with `sdram: 17 passed, 3 failed`, and the Icarus run (`make -C tests/unit/sdram icarus`, 12 captured fragments in place of 30) gives the same three failures. The SDRAM model reported no timing violation in either run. With the unit of commit e9b8d78 the sdr reset in mid-playback still passed.

| Case | Result |
|---|---|
| register defaults | pass |
| spy overflow (spy enabled before the SDRAM is ready) | pass, 522 words captured |
| aperture write and read, wrap of SDRAM_ADDRESS at 2^23 | pass |
| capture at 100 kHz with readback | fail, efficiency 60.5 % against 70 % |
| spy modes 0 to 3 | pass |
| playback at two periods (contents, PLAYBACK_REPEAT, datagram sizes, live data after it) | pass |
| playback start-to-start spacing | fail, each fragment starts about 15 sdr cycles after PLAYBACK_PERIOD |
| playback during a capture | pass |
| spy and playback enabled together | pass |
| aperture read against a spy write | pass |
| aperture write against a spy write | pass |
| spy enable cleared and set within one fragment | pass |
| sdr reset in mid-capture | pass |
| sdr reset in mid-playback | fail, playback starts again with its enable still set |
| sys reset in mid-capture | pass |
| eth reset in mid-traffic and in mid-playback | pass |

```
case playback at two periods
  2529.699 us: fragment 3 repeats 60.528 us after its last pass, expected 60.000 us
  2529.699 us: fragment 4 repeats 60.456 us after its last pass, expected 60.000 us
  2752.458 us: fragment 3 repeats 105.464 us after its last pass, expected 105.000 us
```

```
case sdr reset in mid-playback
  3452.995 us: PLAYBACK_RUNNING after the sdr reset is 1, expected 0
  3457.876 us: live fragment inside a playback run
  3457.876 us: received fragment of 196 words (header e000003e) is neither the next live nor the next played one
```

The efficiency miss is recorded in runs/sdram_efficiency.md. The playback reader asks for the burst that holds the next fragment header only once the period has passed, and it starts the next period when that header arrives, so each start is late by the read latency and the lateness adds up. The specification asks for a new fragment every PLAYBACK_PERIOD sdr cycles while the sender is ready, and the sink here is always ready. The spacing is judged in its own case so that the playback case still checks the contents. The check compares the start of a fragment with its start one pass earlier, which removes the different times that fragments of 196, 500 and 800 words need to fill their first datagram, and it allows 200 ns per pass.

In the sdr reset case playback enable stays set through the reset and is cleared 2 us after it. The specification says that a reset of sdr stops playback and that it starts again only when its enable is set again. The unit of commit 110dc83 still shows PLAYBACK_RUNNING 2 us after the reset, and a 196-word fragment of the region then arrives where the bench expects either the rest of the interrupted pass or nothing.

## Board delay

Without the board delay (`-DSDRAM_BOARD=0.0 -DSDRAM_RETURN=0.0`) every word read from the SDRAM came back as zero, and all data cases failed. With the budget's tAC of 6.0 ns and tOH of 2.7 ns a word is at the FPGA pin from 11.0 ns to 17.7 ns after the sdr edge that issued its clock, so neither the edge at 10 ns nor the one at 20 ns takes it, and read training cannot pass. The timing budget states that a simulation without pin delays selects a capture delay of 0, which holds only for an access time below 5 ns. The top-level testbench puts no delay on the SDRAM pins, so it would read wrong SDRAM data if a case read any.

## Model checks

`make -C tests/unit/sdram model` runs the model against a legal command sequence and against 25 sequences with one planted violation each, and all 26 give the expected result. A planted fault in the unit's controller that issued a refresh one cycle after the precharge of all banks at power-on was at first not reported, because the model started tRP only for banks it knew to be open. The model now starts tRP at every precharge before the initialisation has ended, and the self-test has a case for it.

## Planted faults

`make -C tests/unit/sdram mutants` runs the bench in Icarus once for each row of tests/unit/sdram/mutants.txt on a copy of the unit of commit 110dc83, and every row was caught. Because the unchanged unit already fails the efficiency, playback spacing and sdr reset in mid-playback cases, the table gives for each fault the cases that pass on the unchanged unit and failed with the fault, or the model's first error for a fault that stopped the run.

| Fault | Caught by |
|---|---|
| row to column one cycle short | model: `access to bank 3 10.0 ns after its activate` |
| precharge time one cycle short | model: `refresh 10.0 ns after the precharge of bank 0` |
| refresh interval too long (790 cycles) | model: `no refresh for 7.820 us` |
| data bus never released | model: `data lane 0 driven by the controller during read data` |
| aperture write of the whole block | aperture write and read, aperture write against a spy write, sdr reset in mid-capture |
| ring wraps one word late | spy mode 0 |
| mode 3 one fragment late | spy mode 3 |
| playback period one microsecond long | no case beyond those that already fail |
| aperture address kept | aperture write and read, aperture read against a spy write |
| wrap flag in mode 1 | spy mode 1 |
| overflow bit lost | spy overflow |
| one playback pass more | playback at two periods, playback during a capture, spy and playback enabled together |
| played datagram one word long | playback at two periods, playback during a capture, spy and playback enabled together, eth reset in mid-playback |

The long playback period is seen only by the spacing case, which fails on the unchanged unit as well, so that row shows nothing until the unit keeps PLAYBACK_PERIOD. The short tRCD and tRP faults were first planted in the wait counts. When the controller gained a zero flag beside its wait count, a count of zero came to mean a wait of 32,768 cycles, and the bench saw a missing refresh and a late SDRAM_READY in place of the short waits. Both faults now set the zero flag at the start of the wait.

## Not checked

The readback reached 26 MB/s, paced by the bridge, so a readback at the 78.4 MB/s of the budget was not run. The unit's sdram_clock_shifted input was driven in phase with sdram_clock, as the top level does, and no later clock phase was tried. A sys reset during playback was not run. The register path is the bench's own model of the bridge and the register file, not their RTL. Setup and hold at the part are checked in a simulation without output delays, so they show the half-cycle placement of the SDRAM clock and nothing about the pads. Clock enable is taken in the cycle it is sampled, so clock suspend and power-down are not modelled.

## Read-ahead stages and the count snapshot

Two cases were added to the bench. "spy write over the read-ahead at each
stage" fills a region with old words, then lands spy bursts on words that the
read-ahead holds, reads SPY_POINTER until it shows the burst and then reads
the words. Every word below the value read must be the spy's word, and a
word at or past it the old or the new one. A monitor on the sdr clock
sorts each spy grant by where its block is: in a read burst granted and not
yet done (fetched), in the read-ahead FIFO, or holding the word at the FIFO's
sys output (at sys). The case fails unless every stage is met. The first
pass starts the read-ahead at word 87 of the region, the last word of a
block, so it holds that word at sys and four blocks more, and the spy then
writes words 0 to 87. "sdr resets during count snapshot reads" asserts an
sdr reset 16 times at phases 13.7 ns apart while SPY_POINTER, SPY_FRAGMENTS
and PLAYBACK_FRAGMENTS are read back to back, and compares every read with
the value before the reset or zero, and zero once zero has been read.

The release 1.1 files were taken with `git show 3ce58eb:<file>` for
rtl/sdram/aperture_port.sv, playback_reader.sv, sdram_unit.sv, spy_writer.sv
and rtl/eth/snapshot_bridge.sv into build/r11, and the same bench was built
on them with the bench's own Verilator command.

| Files | Bench | Stages met (fetched, FIFO, at sys) | Count reads |
|---|---|---|---|
| release 1.1 | `sdram: 22 passed, 1 failed` | 3, 3, 44 | 5,376, 2,203 of them zero, pass |
| this change | `sdram: 23 passed, 0 failed` | 5, 2, 43 | 5,376, 1,622 of them zero, pass |

    case spy write over the read-ahead at each stage
      2032.335 us: at sys: word 680057 read after SPY_POINTER 00680058 is 49dbaf72, the spy wrote f0000058 (old word 49dbaf72)

With the release 1.1 files the word at sys is returned from before the spy
write, because the overwrite check covered the four blocks below the next
fetch and the block at sys was the fifth. Words in flight and in the FIFO
were caught by both. The count reads pass on both: in simulation the
asynchronous clear of release 1.1 reaches every bit at once, so the race of
R5-5 is shown by the source check rather than by a case.

`make -C tests/unit/sdram sources` elaborates the unit with Yosys
(`proc; flatten; opt_clean`), and tools/check_sync_sources.py checks that
spy_written_held, writer.written, writer.fragments, reader.fragments,
access.overwrites and counts_copy.held have no asynchronous reset, and that
counts_copy.request and both flip-flops of its acknowledge synchronizer are
not reset by sdram_reset. It is part of `make unit-sdram`. It passes on this
change with 9 registers and fails on the release 1.1 files with 8 of 9:

    synchronous source check: spy_written_held has an asynchronous set or reset ($aldff $driver$spy_written_held)
    synchronous source check: counts_copy.request is reset by sdram_reset ($aldff $driver$counts_copy.request, port ALOAD)
    synchronous source check failed: 8 of 9 registers

A name that matches no net also fails the check (tried with
writer.missing). The check sees only a direct connection of sdram_reset to a
flip-flop's reset, not a reset formed from it by logic. Without opt_clean the
flattened ports were separate nets and the release 1.1 handshake registers
passed, so the step stays in the script.

`make -f tests/tb.mk tb-case TB_PARALLEL=2 CASE="spy_follow reset_sdr_inflight
spy_reset_sdr spy_wrap playback_reset_sdr"` on this change ends with `5 passed,
0 failed` (spy_follow 244 s of wall time, the others 40 to 55 s). The other
top-level cases were not run.

Not checked: the top-level cases of R5-3 (a read across a ring turnover
against the model, RESET_SDR while a readback waits) belong to the testbench
and were not written, and the Icarus run of the bench was not repeated.
