# Ethernet unit out of context

The Ethernet unit (MAC, ARP, IPv4 and UDP, register bridge, select stage, resend window and framer) was synthesized alone and placed out of context on the LFE5U-85F-7 in CABGA554, with a third of margin on the 125 MHz clocks: eth, its 90 degree copy and rx at 166 MHz, and sys at 80 MHz. The resend ring and the descriptor table are DP16KD instances read through their output registers. At commit d4935e1 eth reaches 163.4 MHz on seed 1 and 165.3 MHz on seed 2, against the 166 MHz target, so the target is not met. rx and sys meet theirs. The unit takes 37 of its 38 block RAMs, and its 5,042 logic cells exceed the estimate of 4,500.

The run was made from tests/unit/ethernet with

    make ooc SEED=n

which runs `yosys` with `read_slang` and `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed n --threads 2` with the clocks set in ooc_clocks.py. nextpnr cannot pack I/O registers without pads, so out_of_context_pins.sv replaces the two pin modules (ODDRX1F, IDDRX1F and DELAYG) with fabric registers of the same widths. The I/O timing is covered by the interface budget instead. DP16KD is declared only as an empty module in the installed cell library (`ecp5/cells_sim.v`), so the target and the flow copy that declaration at run time and read it as a black box.

## Results

The figures are for commit d4935e1 (seeds 1 to 4).

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Budget |
|---|---|---|---|---|---|
| LUT4 after synthesis | 3,438 | | | | |
| CCU2C after synthesis | 522 | | | | |
| Logic cells after placement (TRELLIS_COMB) | 5,042 | | | | 4,500 |
| Flip-flops (TRELLIS_FF) | 3,972 | | | | |
| Distributed RAM (TRELLIS_DPR16X4) | 30 | | | | |
| Block RAMs (DP16KD) | 37 | | | | 38 |
| eth maximum frequency | 163.4 MHz | 165.3 MHz | 152.3 MHz | 147.5 MHz | 166 MHz |
| rx maximum frequency | 207.2 MHz | 225.7 MHz | 233.2 MHz | 219.4 MHz | 166 MHz |
| sys maximum frequency | 110.9 MHz | 114.8 MHz | 121.7 MHz | 114.3 MHz | 80 MHz |

    Info: Max frequency for clock              'rgmii_rxc': 207.17 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock           'system_clock': 110.94 MHz (PASS at 80.00 MHz)
    ERROR: Max frequency for clock         'ethernet_clock': 163.37 MHz (FAIL at 166.00 MHz)
    Info: 1.50 ns logic, 4.62 ns routing

The worst eth path on seed 1 runs from the framer through the frame byte and the check sequence update into the transmit MAC, 6.12 ns in five logic levels. On seeds 3 and 4 it runs from the acknowledgement offset through the resend queue's offset compare into the window registers, 6.57 and 6.78 ns with 4.6 ns of routing. Both paths predate this change and have been moved by the larger placement.

## After the streamed block read

Commit 4dc0eab streams aperture block reads through the register bridge. Its changes in the unit are on sys: the bridge's executor asks for a run of words with one access and takes one reply per word, and the register bus gains an 8-bit length. The unit was placed again from tests/unit/ethernet with `make ooc SEED=1` to `SEED=4`, one after the other, with the same clocks (eth, its 90 degree copy and rx at 166 MHz, sys at 80 MHz). To tell the change from the work merged since d4935e1, the same two seeds were run on beefc6c, the commit before it. Between d4935e1 and beefc6c the unit gained the 8-entry holding register of the register bridge and the receive side's own reset, which had been timed only in the full device (README, known issues).

| Figure | d4935e1, seeds 1 and 2 | beefc6c, seeds 1 and 2 | 4dc0eab, seeds 1 and 2 | 4dc0eab, seeds 3 and 4 | Target |
|---|---|---|---|---|---|
| eth | 163.4, 165.3 MHz | 154.1, 153.2 MHz | 149.0, 153.4 MHz | 156.4, 156.1 MHz | 166 MHz |
| rx | 207.2, 225.7 MHz | 229.1, 216.7 MHz | 208.4, 234.6 MHz | 230.7, 219.6 MHz | 166 MHz |
| sys | 110.9, 114.8 MHz | 105.8, 114.0 MHz | 121.5, 127.9 MHz | 116.3, 124.9 MHz | 80 MHz |
| logic cells (TRELLIS_COMB) | 5,042 | 5,366 | 5,407 | 5,407 | 4,500 |
| flip-flops | 3,972 | 4,257 | 4,273 | 4,273 | |
| LUT4 after synthesis | 3,438 | 3,768 | 3,799 | 3,799 | |
| block RAMs | 37 | 37 | 37 | 37 | 38 |

    ERROR: Max frequency for clock         'ethernet_clock': 149.01 MHz (FAIL at 166.00 MHz)
    ERROR: Max frequency for clock         'ethernet_clock': 153.37 MHz (FAIL at 166.00 MHz)
    Info: 1.29 ns logic, 5.42 ns routing

Seeds 3 and 4 were synthesized from a later commit of the branch whose RTL differs from 4dc0eab in one comment only, and they give the same cell counts. The target is missed on every seed, as it was before the change. The streamed read adds 41 logic cells and 16 flip-flops, all on sys, and sys gains margin. eth lost 9 to 12 MHz between d4935e1 and beefc6c, before this change, and the change moves it by -5.1 and +0.2 MHz, which is within the spread between seeds seen before.

The worst eth paths are mostly routing, and each seed has another one. nextpnr names the cells of the path after the signals below.

| Run | Worst eth path | Delay | Logic, routing |
|---|---|---|---|
| 4dc0eab, seed 1 | framer's block read, through the block reply FIFO's fetch, to a clock enable | 6.71 ns, four LUTs | 1.29 ns, 5.42 ns |
| 4dc0eab, seed 2 | block reply FIFO fetch, the sender's pending kind, the reply FIFO fetch, framer's reply read | 6.52 ns, five levels | 1.55 ns, 4.97 ns |
| beefc6c, seed 1 | parser's resend flag to its port compare | 6.49 ns, five levels | 1.52 ns, 4.97 ns |
| beefc6c, seed 2 | sender's block selection through pending free and allocate to the timer restart | 6.53 ns, five levels | 1.50 ns, 5.03 ns |
| 4dc0eab, seed 3 | parser's frame type compare, a carry chain, to a parser register | 6.40 ns, carry chain and five LUTs | 2.41 ns, 3.98 ns |
| 4dc0eab, seed 4 | request FIFO's write readiness and the sys-running synchronizer through the holding register's push and pop to the enable of its entry 1 | 6.41 ns, six LUTs | 1.71 ns, 4.70 ns |

The paths of seeds 1 and 2 run through the read side of the dual-clock FIFOs that carry replies and block replies to eth, whose fetch decides from the synchronized pointer and the framer's read in one cycle (see Earlier runs). Seed 4 runs through the 8-entry holding register, whose push and pop are decided from the request FIFO's readiness and the synchronized sys state in the cycle that enables an entry. No fix was tried in this round. The paths lie in the shared FIFO, the sender, the framer, the parser and the holding register, none of which the streamed read changed, and a change there would have needed the unit bench, its planted faults and the top-level cases again before the release. The three earlier attempts listed in this record stand, and the best figure of these runs is 156.4 MHz (4dc0eab, seed 3). Registering the holding register's count flags and its write position, and the FIFO change noted under Earlier runs, are the next candidates.

Not checked in this round: hold, and `make lockstep` and `make memories`, whose inputs the change does not touch.

## Select register and the worst paths of the unit alone

In the full design the worst eth path on most seeds ran from the framer's idle register through take, the sender's free flag and its priority decision into `pending_kind` and the other registers that the decision enables, ten LUT levels with 2.4 ns of logic. The sender now makes its choice from registers alone while the pending frame register is empty and keeps it in six choice registers, and the choice takes effect in the next cycle (commit e410253). A chosen timeout is dropped when base has advanced in between or new datagrams are blocked, and a chosen datagram when a resend request arrives or new datagrams are blocked. Every frame taken by the framer therefore leaves the register empty for one more cycle, which a frame of at least 84 byte times hides. The pipeline model follows the change (runs/model.md). Commit 183b59a then shows `loaded` alone as `pending_valid`, which equals `occupied && loaded` because `loaded` is never set without `occupied`.

The worst paths of the unit alone led to three more changes:

* The register bridge keeps a one-hot copy of the holding register's count, so its empty and full flags and the write position of its eight entries come from registers (commit 091e402).
* The parser forms the expected UDP length with `frame_needed` at byte 20, and a flag stands for a nonzero operation count, so neither carry chain nor the 10-bit compare sits in front of `lengths_match` or the stage data select (commit b19d96d).
* The framer shifts each reply destination word into its 96-bit target register a cycle after it takes the word, which takes the FIFO flags and its own read strobes off the target enables (commit 576dd43).

Each version was synthesized once with the commands of `make ooc` in tests/unit/ethernet (yosys with `read_slang` and `synth_ecp5`, then nextpnr-ecp5 with ooc_clocks.py: eth, its 90 degree copy and rx at 166 MHz, sys at 80 MHz), and seeds 1 to 4 were placed side by side from a script of the same commands that gives each seed its own output folder and one thread (`--threads 1` where the target uses 2). The machine was shared with other builds.

| Version | eth, seeds 1 to 4 (MHz) | Logic cells | Flip-flops | LUT4 after synthesis |
|---|---|---|---|---|
| 16b65cc, before | 148.2, 157.7, 157.9, 163.7 | 5,402 | 4,267 | 3,780 |
| select choice registered (e410253) | 162.8, 160.1, 156.6, 165.3 | 5,422 | 4,273 | 3,814 |
| holding register slot added (091e402) | 158.8, 161.9, 150.4, 157.0 | 5,383 | 4,278 | 3,783 |
| parser and framer registers added (576dd43) | 163.1, 161.4, 163.2, 166.1 | 5,419 | 4,328 | 3,811 |
| `pending_valid` from `loaded` (183b59a) | 167.3, 152.4, 161.3, 161.8 | 5,410 | 4,328 | 3,802 |

    ERROR: Max frequency for clock         'ethernet_clock': 148.24 MHz (FAIL at 166.00 MHz)     (16b65cc, seed 1)
    Info: Max frequency for clock         'ethernet_clock': 166.06 MHz (PASS at 166.00 MHz)      (576dd43, seed 4)
    Info: Max frequency for clock         'ethernet_clock': 167.34 MHz (PASS at 166.00 MHz)      (183b59a, seed 1)
    ERROR: Max frequency for clock         'ethernet_clock': 152.44 MHz (FAIL at 166.00 MHz)     (183b59a, seed 2)

On 183b59a rx reaches 206.5 to 237.9 MHz and sys 113.6 to 127.9 MHz, against 166 and 80 MHz. The unit takes 37 block RAMs, as before. Two of the twenty placements meet 166 MHz, one each on 576dd43 and 183b59a, and the target stays missed on the other seeds. The mean of the four seeds rose from 156.9 MHz to 163.5 MHz on 576dd43, and 183b59a gave 160.7 MHz although it only removes a gate, so the spread between placements of one netlist (up to 15 MHz) is larger than the effect of the last changes.

| Run | Worst eth path | Delay | Logic, routing |
|---|---|---|---|
| 16b65cc, seed 1 | framer's block read strobe through the reply read logic to a framer enable | 6.75 ns, four LUTs | 1.44, 5.31 ns |
| 16b65cc, seeds 2 and 3 | request FIFO readiness through the holding register's push and count decode to the enable of entry 4 | 6.34, 6.33 ns | 1.50, 4.84 ns |
| 16b65cc, seed 4 | parser's resend and type flags to a parser register through its frame decision | 6.11 ns | 1.52, 4.59 ns |
| 576dd43, seed 1 | `number_offset` through the acknowledgement range compare (carry chain) into `ack_taken` | 6.13 ns | 1.52, 4.61 ns |
| 576dd43, seeds 2 and 3 | a framer register through five LUTs, two of them across the unit and back, to a framer enable | 6.20, 6.13 ns | 1.50, 4.70 ns |
| 183b59a, seeds 2 and 3 | the same framer path | 6.56, 6.20 ns | 1.50, 5.06 ns |
| 183b59a, seed 4 | parser's type flags through the frame decision into a parser register | 6.18 ns | 1.73, 4.45 ns |

The sender's select stage and the holding register no longer appear among the worst paths, and the reply FIFOs appear only through the framer. The paths left have five or six LUT levels with 1.3 to 1.7 ns of logic, and 4.5 to 5.1 ns of routing, with single nets of 1.4 to 1.6 ns where the placer spreads the framer between the sender's ring blocks and the MAC. The names that nextpnr gives these cells come from merged nets, and the source lines in the netlist put both ends of the 183b59a path in the framer's main register block, but the registers themselves were not identified. A register inside the framer's enable logic is the next candidate, and the acknowledgement compare of seed 1 would need its comparison against `outstanding` moved a cycle ahead.

Not checked in this round: hold, the full design with these changes, and `make mutants` after its table address row was moved to the rewritten line. `make lockstep` now compares the sender with the version of e410253 read through the inferred memories of 4a4ef11, since the pipeline model was checked again on that version, and its bench counts requests, timeouts and new datagrams from the select signals and reads the reference queue behind its head pointer. On 183b59a it found no difference in one million cycles from sequence 0 and one million from 2^32 − 512, which also holds `pending_valid` from `loaded` against `occupied && loaded` of e410253, and the copy with the altered acceptance differed as required:

    lockstep 00000000: 1000000 cycles, 5158 acknowledgements taken, 8423 ignored messages, 3300 requests resent, 8464 timeouts, 11764 retransmissions, 9780 new, 519 full cycles, 0 wraps, 837 requests at a full queue, 118 releases meeting an allocation, 0 mismatches
    lockstep fffffe00: 1000000 cycles, 5223 acknowledgements taken, 8574 ignored messages, 3240 requests resent, 7056 timeouts, 10296 retransmissions, 10612 new, 493 full cycles, 1 wraps, 894 requests at a full queue, 141 releases meeting an allocation, 0 mismatches
    lockstep: 1998369 mismatches

The comparison with the sender of 4a4ef11 itself, which chose in the cycle of take, ends with this change.

## Acknowledgement range compared a cycle ahead

On 576dd43, seed 1, the worst eth path ran from `number_offset` through the 10-bit compare against `outstanding` (a carry chain) into `ack_taken`. The sender now registers that compare a cycle earlier, from the same offset as the zero and far flags, which the three stable cycles of the number before its pulse allow. Between the compare and its use, `outstanding` can only have grown by one allocation (shown by `allocated`) or been set by a rollback (shown by the new register `rolled_back`), because control messages are at least seven cycles apart. Three flags are therefore kept, against `outstanding`, `outstanding + 1` and `rollback_outstanding`, and `ack_taken` picks one of them. `ack_taken_after` uses the flag against `outstanding + 1`. It only matters when the cycle after the pulse allocates, and an allocation never follows an allocation or a rollback in the next cycle, so no other case reaches it. The register `offset_less_one` is no longer needed and was removed.

The acceptance of every acknowledgement stays as before, cycle by cycle, which the lockstep run below confirms for every case without a rollback, so the pipeline model was not run again. The unit was placed with the commands of the section above (seeds 1 to 4 side by side, one thread each), at a load of about 10 to 18 on 15 cores.

| Version | eth, seeds 1 to 4 (MHz) | rx (MHz) | sys (MHz) | Logic cells | Flip-flops | LUT4 after synthesis |
|---|---|---|---|---|---|---|
| 183b59a, before | 167.3, 152.4, 161.3, 161.8 | 206.5 to 237.9 | 113.6 to 127.9 | 5,410 | 4,328 | 3,802 |
| range compared a cycle ahead (4d73b48) | 166.4, 165.2, 175.6, 172.1 | 211.4 to 216.5 | 108.6 to 118.6 | 5,464 | 4,332 | 3,822 |

    Info: Max frequency for clock         'ethernet_clock': 166.39 MHz (PASS at 166.00 MHz)     (seed 1)
    ERROR: Max frequency for clock         'ethernet_clock': 165.15 MHz (FAIL at 166.00 MHz)    (seed 2)
    Info: Max frequency for clock         'ethernet_clock': 175.59 MHz (PASS at 166.00 MHz)     (seed 3)
    Info: Max frequency for clock         'ethernet_clock': 172.12 MHz (PASS at 166.00 MHz)     (seed 4)

Three of the four seeds meet 166 MHz, and the mean rose from 160.7 MHz to 169.8 MHz. Seed 2 misses by 0.85 MHz, so the target of the unit alone is still not met on every seed. A copy that differed only by keeping the unused `offset_less_one` register gave 166.1, 179.1, 169.8 and 175.0 MHz, which shows again how far one netlist moves between placements.

| Run | Worst eth path | Delay | Logic, routing |
|---|---|---|---|
| seed 1 | parser's `check_valid` to a register of its frame decision (`end_good`) | 6.01 ns, six LUTs | 1.65, 4.36 ns |
| seed 2 | the framer path through `transmit_enable` | 6.05 ns, five LUTs | 1.52, 4.54 ns |
| seed 3 | a register that nextpnr names after the sender's `timer_restart` into a parser register | 5.70 ns | 2.04, 3.65 ns |
| seed 4 | parser's `history` to `is_device_ip` | 5.81 ns, five LUTs | 1.50, 4.31 ns |

The acknowledgement compare is no longer the worst path on any seed. The framer path and the parser's frame decision remain, and a register inside the framer's enable logic was not tried in this round.

The following was run on the change. `make unit-ethernet` passed (19 passed, 0 failed). `make lockstep` compared the sender with the version of e410253 for one million cycles from sequence 0 and one million from 2^32 − 512 with 0 mismatches (5,158 and 5,223 acknowledgements taken), and the copy with the altered acceptance reported 1,998,369 mismatches. The top-level cases smoke, short, dr10_slow_host and reset_eth_inflight passed (4 passed, 0 failed, in 56, 473, 360 and 117 s). A copy of the sender that also formed the old compare and printed every difference in acceptance, every rollback and every acknowledgement pulse in the cycle after one was run through the 19 unit benches. It found no difference and one rollback, which no acknowledgement met. The lockstep bench never cuts the fragment buffer, so the choice of the rollback flag has not been exercised by any bench. Hold, `make mutants` and the full design were not run.

## Session, window snapshot and aged block read replies

Commit c8404c0 adds the session number in the tag of data datagrams, the load of base and next from SEQUENCE_START after an eth reset, the window snapshot to sys with its copy kept at a SESSION read, and the aging of block read replies. The session and the start value reach eth through a 48-bit `sync_static` and are loaded while eth is in reset. The snapshot is an 80-bit `snapshot_bridge` on the power-on resets, and the copy behind it is a register on sys. The aging is a 14-bit counter and a flag in the sender. The flag clears `offer_fits` a cycle later, so none of the select stage's choice registers gains an input, and the only other change to the sender's registers is the load of base and next in the first cycle after reset.

The unit was synthesized once with the commands of `make ooc` in tests/unit/ethernet, and seeds 1 and 2 were placed side by side from a script of the same commands that gives each seed its own output folder and one thread (`--threads 1`), with the clocks of ooc_clocks.py (eth, its 90 degree copy and rx at 166 MHz, sys at 80 MHz). The top-level `make ooc UNIT=ethernet FREQ=166` was not used, because it places the RGMII I/O registers, which nextpnr cannot pack without pads, and sets sys to 166 MHz as well, so its figures would not compare with the records above.

| Version | eth, seeds 1 and 2 (MHz) | rx (MHz) | sys (MHz) | Logic cells | Flip-flops | LUT4 after synthesis |
|---|---|---|---|---|---|---|
| range compared a cycle ahead (4d73b48) | 166.4, 165.2 | 211.4 to 216.5 | 108.6 to 118.6 | 5,464 | 4,332 | 3,822 |
| session, snapshot and aging (c8404c0) | 170.8, 156.7 | 200.6, 199.2 | 122.6, 120.8 | 5,667 | 4,813 | 3,989 |

    Info: Max frequency for clock         'ethernet_clock': 170.82 MHz (PASS at 166.00 MHz)     (seed 1)
    ERROR: Max frequency for clock         'ethernet_clock': 156.69 MHz (FAIL at 166.00 MHz)    (seed 2)

Seed 1 meets 166 MHz and seed 2 misses it by 9.3 MHz, so the target of the unit alone is not met on every seed. The mean of the two seeds fell from 165.8 MHz to 163.8 MHz. On both seeds the worst eth path runs from a sender register (named after `block_available_next` in the netlist) through LUTs named after `take` and the stream side's `word_valid` to a clock enable, five LUTs, 5.85 ns on seed 1 and 6.38 ns on seed 2 with 4.35 and 4.88 ns of routing. On seed 2 two of its nets cross 13 and 15 columns of the device. The unit gained 481 flip-flops, most of them in the snapshot (held copy, sys copy and the register behind it, 240) and the synchronizer of the session and start value (144). They spread the unit, which may explain the longer routes, but no placement was made to show it, and the endpoint register of the path was not traced back to its RTL name.

`make unit-ethernet` passed 23 of 23 steps, four of them new: the session across eth resets, SEQUENCE_START near the wrap with datagrams lost on both sides of it, the window snapshot read while data moves, and the aged block read. In the last, each of four block read replies of 256 words behind datagrams of 366 words was selected 13,040 to 14,036 eth cycles after it reached the head of its FIFO, always with data waiting, and a register read queued behind them was answered after 302 us. The six new rows of mutants.txt were run alone through mutants.py, and each made the bench fail:

| Mutant | Caught by |
|---|---|
| session not in the data tag | session across eth resets, sequence start near the wrap, window snapshot, aged block read |
| session cleared by an eth reset | the same four |
| sequence start ignored | data and acknowledgements and six later steps |
| window copy not kept | window snapshot |
| block read replies not aged | aged block read |
| age kept between replies | priority, aged block read |

The other 36 rows were not run again.

Not run here: seeds 3 and 4, hold, the full design, `make lockstep` (the sender now differs from the reference whenever a block read reply ages, so its stimulus would need block replies that never wait 12,500 cycles, and it was not rerun) and `make memories`, whose inputs did not change.

## Output registers and the new sender logic

The ring and the table were inferred before, and synthesis maps no output register for DP16KD, so their second read register was a fabric flip-flop behind a plain read of 4.85 ns. They are now written as 32 DP16KD blocks of 16K x 1 (ring) and two of 1K x 18 (table) with REGMODE OUTREG on every read port. The read latency stays at two cycles, so the sender sees the same data in the same cycle. This alone took eth from 136.2 MHz to 164.4 MHz on seed 1.

The same commits add register replies to the request's source, the replies_outstanding output, status counts that take only the power-on reset, and the rollback of a datagram cut by a sys reset. The first complete version lost 17 MHz, mostly through new enables on the select stage's registers and a framer state that judged the reply source words through the data stream's valid flag. The rollback is now decided a cycle ahead and gives its words back through the idle release stage, the cut mark is no longer cleared by the selections, the taken frame's number and length are copied a cycle after take, the source words are judged from the reply FIFOs alone, and the reply FIFO count is registered before the replies in flight flag.

| Version (seed 1, seed 2) | eth fmax | Logic cells |
|---|---|---|
| inferred memories (2a27292) | 136.2 MHz, 127.4 MHz | 4,385 |
| output registers only (aa2088b) | 164.4 MHz, not run | 4,374 |
| with the new functions (740aa69) | 147.8 MHz, not run | 5,034 |
| rollback registered | 139.8 MHz, 146.1 MHz | 5,032 |
| source words from the reply FIFOs, cut frames spoiled by the framer | 146.5 MHz, 155.4 MHz | 5,032 |
| no cut clear on selection, stream copies a cycle late | 149.8 MHz, 156.9 MHz | 5,008 |
| rollback through the release stage, reply count registered (d4935e1) | 163.4 MHz, 165.3 MHz | 5,042 |

A further trial merged the frame byte select and the two check sequence updates of the MAC. It gave 161.9, 153.1 and 170.8 MHz on seeds 1 to 3 and was not kept. The static placer with timing-driven ripup, which the full-design flow uses, gave 152.2 and 144.9 MHz on seeds 1 and 2 of d4935e1.

`make lockstep` now runs the sender with the instantiated memories and the DP16KD model against the model-checked sender of 4a4ef11 with its inferred memories. On d4935e1 it compared every output, the window pointers, the queue and the release stage in every cycle, one million cycles each from sequence 0 and from 2^32 − 512, with no difference, and the copy with an altered acceptance differed as required. The fragment buffer cut is tied off in this bench, because the reference has no such input.

`make memories` holds the DP16KD model against the pin mapping of synthesis. The inferred ring and a 1K x 18 memory with two ports are synthesized by synth_ecp5, and their netlists are simulated under Icarus with the model and the installed cell models beside the behavioural memories. The instantiated ring and table are compared with their inferred versions in the same run. On d4935e1 it made 564,141 comparisons in 100,000 cycles without a mismatch, and a copy of the model with address bits 12 and 13 swapped gave 232,633 mismatches. It checks the address, data and byte lane mapping at widths 1 and 18 and the write modes that synthesis uses. The output register itself is modelled from the primitive's description and cannot be checked against synthesis, which never sets it.

`make mutants` plants 28 faults in copies of the unit, 12 of them in the new functions, and each must make the unit testbench fail. On d4935e1, 23 were caught. One did not apply because its line had been rewritten, and four survived and were shown to be equivalent under the unit's clocks and traffic. The corrected fault and the replacements were run on the final commit, and all were caught except a first replacement, which is the fifth row below.

| Fault | Why the testbench cannot see it |
|---|---|
| the MAC's reply flag held low | the synchronizer to sys is slower than the padding and check sequence that follow the framer's last byte |
| the ethernet side of replies_outstanding held low | the sys side counts a reply until its last word is fetched on eth, and with its four-cycle stretch it covers the rest of the frame by about 20 ns at 60 and 125 MHz |
| ring read without the output register | the sender reads the ring at most every fourth cycle, so the block's latch still holds the word two cycles after the read |
| descriptor read without the output register | the same holds for the descriptor reads |
| the staged request left out of replies_outstanding (a replacement) | the executor takes a staged request within two cycles of its commit, and a reset that becomes due in exactly those cycles is not produced by the testbench |

These five stay listed here and were replaced in the list by faults that the testbench catches (the executor or the answer buffer left out of replies_outstanding, and an output register loaded only on a read). On ba02282, which differs from d4935e1 only in comments and the order of reset assignments, `make mutants` caught all 28 faults, `make lockstep` found no difference, the unit testbench passed 15 of 15 steps and the top-level smoke case passed. The ethernet side of replies_outstanding is kept, because the margin above depends on the two clock frequencies.

Not checked here are hold, placement next to the rest of the design, and the full-design timing with these memories.

## Earlier runs

The first placements failed on block RAM reads. An inferred DP16KD has no output register, and nextpnr gives its read 4.8 to 5.0 ns from the clock, against 0.8 ns with the output register. At 6.0 ns no logic and little routing fit behind such a read. The resend ring and the descriptor table were therefore given a second read register, and the register bridge was rebuilt so that every block RAM on the eth side is gone: requests, replies and block read replies are buffered on sys, where the plain read fits, and cross in 16-entry FIFOs held in distributed RAM.

The second group of failures ran through the shared dual-clock FIFO. Its read and write sides decode the synchronized Gray pointer and compare it in the same cycle that decides the next fetch or write, which took 6.3 to 6.9 ns on the rx write side and the eth read sides. A copy of the FIFO with the decoded pointer registered, used only for this analysis, removed these paths from the top of the list. The committed design uses the shared FIFO unchanged, and the change is left to its owner.

The remaining eth paths are the select stage of the sender, which fans its choice out to some 300 flip-flops, and the resend queue. Moving the comparisons of acknowledgements and resend requests one cycle ahead, settling a queued request's place in the window when it is queued, taking the pending frame's fields whenever the register is free, and registering the reply readiness took eth from 102 MHz to 151 MHz.

| Version | eth fmax | Logic cells |
|---|---|---|
| first complete sender | 102.3 MHz | 4,483 |
| offer judged a cycle ahead, queue offsets moved before the shift | 125.6 MHz | 4,336 |
| queue window flag set on entry | 143.7 MHz | 4,359 |
| pending fields taken while free, comparisons a cycle ahead | 151.1 MHz | 4,353 |
| framer byte groups counted ahead, no allocation while a request arrives | 144.8 MHz | 4,385 |

The last change removed logic levels from the framer and the queue, but the fmax moved within the spread between placements (145.1 MHz on seed 2). The worst eth path now runs from the offer register through the select stage's priority decision to the timer restart, 6.9 ns in seven logic levels, of which 5.1 ns is routing. The select stage fans its decision out to the pending frame, the window pointers, the queue and the timer, and the placer spreads that logic between the 32 ring blocks.

## Sender select stage and control arrival

With the block RAMs read through their output registers, the worst eth path ran from the framer's state through take, the sender's priority decision and the timer restart to the queue and the window registers, 6.3 to 6.4 ns in up to ten logic levels with carry chains. An arriving acknowledgement was accepted from its pulse, its far flag and two range flags in the cycle it took effect, and the priority was encoded into a select value and decoded again at each of its users.

The following changes keep the sender's ports and its window state exactly as before, cycle by cycle.

* The acknowledgement's range flags include its pulse, so acceptance is a choice between two registers. The zero and far flags of the offset are registered a cycle ahead, which the number's three stable cycles allow. The outstanding count released with an allocation is formed beside the one without, from an offset less one registered with the offset.
* Each frame kind's priority is decoded from registers alone, and the free pending register is applied last. The reply and request turns are registered from the next values of the flags ahead of them.
* The queued numbers stay in their slots behind head and tail pointers, so a pop no longer enables 128 registers. The offsets and window flags of both outcomes of a pop are formed first, and the pop only picks one.
* The framer keeps an idle register beside its state, so take is one gate, and the framer itself starts a frame on pending_valid.
* The header checksum check compares the fold with ffff directly. A fold with a carry is at most 1000e and was rejected before as well.

The memories were instantiated in two ways for these runs, directly as 34 DP16KD instances (A) and through a small wrapper module (B). The netlists are the same apart from names, and the spread between them shows how close to the limit the placements are.

| Version | Memories | eth seed 1 | eth seed 2 | Logic cells | Flip-flops |
|---|---|---|---|---|---|
| before | A | 158.8 MHz | 156.5 MHz | 4,652 | 3,544 |
| before | B | 174.0 MHz | 157.4 MHz | 4,631 | 3,544 |
| after | A | 176.3 MHz | 177.2 MHz | 4,321 | 3,552 |
| after | B | 164.3 MHz | 174.7 MHz | 4,382 | 3,552 |

The worst eth path in the failing placement (after, B, seed 1) runs from the framer's idle register through the request selection to the enables of the resend queue, 6.09 ns with 4.66 ns of routing in four logic levels.

`make lockstep` runs the sender against the version the pipeline model was checked on, one million cycles each from sequence 0 and from 2^32 − 512. The stimulus holds the number for at least three cycles before its pulse and spaces control messages at least seven cycles apart. It covers acknowledgements, resend requests, timeouts, a full queue, a full window, replies, block replies and ARP requests. Every output, the window pointers, the outstanding count, the room, the queue, the timer flags and the release stage are compared in every cycle. No difference was found. A copy that accepts an acknowledgement of base differs from its first such acknowledgement on, and the target fails unless it does.

    lockstep 00000000: 1000000 cycles, 5335 acknowledgements taken, 8386 ignored messages, 2396 requests resent, 5417 timeouts, 11851 retransmissions, 12322 new, 14487 full cycles, 0 wraps, 725 requests at a full queue, 122 releases meeting an allocation, 0 mismatches
    lockstep fffffe00: 1000000 cycles, 5356 acknowledgements taken, 8313 ignored messages, 2298 requests resent, 7812 timeouts, 14596 retransmissions, 12275 new, 5057 full cycles, 1 wraps, 680 requests at a full queue, 85 releases meeting an allocation, 0 mismatches
    lockstep: 0 mismatches
    lockstep: 1998169 mismatches

The last line is the altered copy.

## Block RAMs before the output registers

Up to commit 2a27292 the resend ring and descriptor table inferred their block RAMs. Synthesis maps no output register for DP16KD, so the second read register was a fabric flip-flop behind a plain read of 4.85 ns. `make ooc` on that commit gave eth 136.2 MHz on seed 1 and 127.4 MHz on seed 2, limited by reads of the ring and the descriptor table.

    ERROR: Max frequency for clock         'ethernet_clock': 136.24 MHz (FAIL at 166.00 MHz)
    Info:   clk-to-q  4.85  4.85 Source sender.ring.ring_memory.0.0.DOA0

The figures for copies A and B in the section above came from copies of that unit with both memories built from DP16KD instances with output registers.

Those runs did not check the other seeds, hold, or the placement of the 32 ring blocks next to the rest of the design.

## Registered agreement of the start and session setting

Commit ae204db registers the agreement of sync_static, because the 48-bit
compare of `start_sync` into the enables of its output register was the
worst eth path on seeds 2 and 3 of the whole image (runs/place_and_route.md,
run 21). The unit was synthesized once with the commands of `make ooc` in
tests/unit/ethernet on commit 6e6950a, and seeds 1 and 2 were placed side by
side beside the release run.

| Seed | Before (c8404c0) | After (6e6950a) |
|---|---|---|
| 1 | 170.8 MHz | 168.6 MHz |
| 2 | 156.7 MHz | 160.4 MHz, missed |

The worst path of seed 2 is now the compare itself, from a bit of the
synchronizer into the agreement flip-flop, 6.24 ns with 1.65 ns of logic in
six LUT levels (abc chose a PFU mux at the end) and 4.59 ns of routing.

    ERROR: Max frequency for clock         'ethernet_clock': 160.38 MHz (FAIL at 166.00 MHz)

At 125 MHz in the image that path has 1.76 ns of slack. Splitting the
compare over two registered stages would take it below four levels, at the
cost of a second copy of the older sample in every sync_static, and was not
done. Seeds 3 and 4 were not run.
