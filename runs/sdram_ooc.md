# SDRAM unit, out-of-context placement

The SDRAM unit (rtl/sdram) was synthesized with Yosys `synth_ecp5` and placed and routed out of context with nextpnr-ecp5 on the LFE5U-85F-7 in CABGA554. The clock targets carry a third of margin: sdram_clock and sdram_clock_shifted at 133 MHz for 100 MHz, system_clock at 80 MHz for 60 MHz and ethernet_clock at 166 MHz for 125 MHz. They are set in flow/sdram_ooc_clocks.py. The run is

    make ooc-sdram            # seed 1
    make ooc-sdram SEED=2

which calls `make ooc UNIT=sdram_unit FREQ=133` with the clock file and writes build/flow/ooc_sdram_unit_133.*. nextpnr cannot pack I/O registers without pads, so flow/sdram_out_of_context_pins.sv replaces the pin cells (ODDRX1F and IDDRX1F) by fabric registers of the same widths, and the data outputs, which have no pad to reach, are kept by attribute. The I/O timing is covered by the interface budget instead.

## Result

Commit d930b24, with the controller that keeps rows open. The figures of commit cb86c81, before it, are kept for comparison.

| Figure | Seed 1 | Seed 2 | cb86c81, seed 1 | Target or budget |
|---|---|---|---|---|
| sdram_clock | 143.53 MHz | 145.45 MHz | 143.78 MHz | 133 MHz |
| ethernet_clock | 186.29 MHz | 189.04 MHz | 194.70 MHz | 166 MHz |
| system_clock | 142.63 MHz | 143.27 MHz | 158.81 MHz | 80 MHz |
| Total LUT4s (nextpnr) | 4,202 | 4,202 | 3,740 | 2,300 (estimate) |
| of which carry and distributed RAM | 674 and 140 | | 674 and 140 | |
| TRELLIS_COMB | 4,372 | | 3,910 | |
| TRELLIS_FF | 3,585 | | 3,404 | |
| DP16KD | 3 | 3 | 3 | 6 (estimate) |
| TRELLIS_RAMW | 35 | | 35 | |

    Info: Max frequency for clock      'ethernet_clock': 186.29 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock        'system_clock': 142.63 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock         'sdram_clock': 143.53 MHz (PASS at 133.01 MHz)
    Info: Max delay posedge ethernet_clock -> posedge sdram_clock   : 1.65 ns
    Info: Max delay posedge sdram_clock    -> posedge ethernet_clock: 1.97 ns
    Info: Max delay posedge sdram_clock    -> posedge system_clock  : 3.20 ns
    Info: Max delay posedge system_clock   -> posedge sdram_clock   : 1.98 ns

Every clock meets its target on both seeds. The worst sdr path of seed 1 runs from the spy FIFO block RAM into the writer's entry register, 6.97 ns, of which 5.05 ns is the clock-to-output of an inferred block RAM without output register. On seed 2 it runs from the spy writer's pointer through its increment and the block logic into a controller register, 6.88 ns. The bank table, its counts and the slot of the new controller added about 460 LUTs and 180 flip-flops, and the logic is now 83 % above the estimate of 2,300 LUTs. The estimate is kept. The unit uses three block RAMs: the 512-entry spy FIFO and the two that hold the 1,024 words of the playback buffer.

## After the streamed aperture read

Commit 4dc0eab doubles the read-ahead to 32 words, lets the aperture port keep two bursts in flight and answers an aperture read of several words with one reply per word. `make ooc-sdram` on seed 1 of that RTL gave sdr 140.77 MHz, eth 181.52 MHz and sys 139.55 MHz, so every clock still meets its target. The unit takes 4,544 logic cells (TRELLIS_COMB), 3,606 flip-flops, 44 TRELLIS_RAMW and 3 block RAMs. The worst sdr path, 7.10 ns with 5.57 ns of routing, starts at the spy writer's pointer as on seed 2 before. Seed 2 was not run on this commit.

    Info: Max frequency for clock         'sdram_clock': 140.77 MHz (PASS at 133.01 MHz)

## Spy writer flags and the read-ahead restart

Commit eb6d109 keeps the spy writer's ring end as a registered flag beside the pointer, 4fed16f does the same for the last word of a block, and dfc57c0 keeps a filling flag beside the fill mask, so the pointer's compare, the carry of its increment and the mask's or-reduction no longer sit in front of the burst decision and the spy FIFO read. None of them adds a cycle. Commit ac0c28f, between them, added the read-ahead restart (a 20-bit distance compare a cycle after each spy grant), the hold at the spy's block and four bits more in the sys snapshot. `make ooc-sdram` was run on seeds 1 and 2 at each step, one core at a time.

| Commit | sdr, seed 1 | sdr, seed 2 | Worst sdr path |
|---|---|---|---|
| 16b65cc (before) | 143.41 MHz | 142.57 MHz | seed 1 spy FIFO block RAM into the entry register, 6.97 ns; seed 2 `writer.ring_last` through the ring compare, 7.02 ns with 5.50 ns of routing |
| ac0c28f | 141.22 MHz | 125.06 MHz | pointer through the carry of its increment (the block end compare) and the take into `burst_block`, 8.00 ns with 5.87 ns of routing |
| 4fed16f | 135.94 MHz | 143.43 MHz | seed 1 fill mask through the take into the spy FIFO read enable and the block RAM clock enable, 7.36 ns with 5.54 ns of routing; seed 2 spy FIFO block RAM |
| dfc57c0 | 136.78 MHz | 136.78 MHz | playback buffer block RAM (`buffer.store`) through its read mux into `stage_word`, 7.31 ns, of which 5.05 ns is the block RAM's clock-to-output and 1.93 ns one route |

    Info: Max frequency for clock         'sdram_clock': 136.78 MHz (PASS at 133.01 MHz)
    5.25 ns logic, 2.06 ns routing

On dfc57c0 no path of the spy writer or the aperture port is the worst on either seed, and both seeds meet 133 MHz, but the figure is lower than before because the playback buffer's block RAM was placed 17 rows from its stage register. That path is a block RAM without output register, as the spy FIFO's was before, and it is set by placement rather than by logic depth. On seed 2 of dfc57c0 eth reached 151.95 MHz against 166 MHz, with no change to the eth side of the unit; seed 1 gave 177.15 MHz. The unit takes 4,514 logic cells (TRELLIS_COMB), 3,734 flip-flops, 44 TRELLIS_RAMW and 3 block RAMs on seed 1, against 4,577, 3,616, 44 and 3 before.

The other sdr paths of the full design in run 15 of runs/place_and_route.md were read but not changed. Seed 1's, the controller's `pin_address` enable with one 1.54 ns net to the pads, would need a register stage between the sequencer's decision and the command registers, which adds a cycle to every command, and seed 2's runs inside the playback buffer's store, whose block RAM also limits the unit alone now. The full design was not placed again with these commits, so the margin of sdr there is not measured.

## Runs that decided something

| Run | Commit | sdr | eth | sys | Cause of the worst path | Change that followed |
|---|---|---|---|---|---|---|
| 0 | | not placed | | | the stand-in pins drove the data with a tristate, which nextpnr cannot place out of context | data outputs kept by attribute, inputs read only |
| 1 | 12ba95a | 101.8 MHz | 161.3 MHz | 140.2 MHz | spy FIFO RAM read straight into the writer's decisions; on eth, the selection's decision drove the playback FIFO enables | FIFO output registered; playback RAM kept on sdr behind a small crossing FIFO; playback values taken with a pulse |
| 2 | ded5bcf | 112.9 MHz | 159.5 MHz | 132.2 MHz | playback buffer room from the pointer difference into the reader's burst request; owed-word adder behind the descriptor load | room and the burst wish judged a cycle late; owed words counted from the take pulses |
| 3 | 963e8b1 | 119.5 MHz | 192.8 MHz | 144.6 MHz | region-end compare feeding the address adder | region end kept as a flag beside the address |
| 4 | 82bbe99 | 109.4 MHz | 191.7 MHz | 141.9 MHz | controller wait count compared with zero, then the burst load enable fanned out to 256 registers | zero flag beside the count; spy burst loaded in the grant cycle |
| 5 | 7088916 | 127.6 MHz | 181.3 MHz | 140.8 MHz | ring end found by adding one to the spy pointer and comparing | compare with a registered last word |
| 6 | a57242c | 130.3 MHz | 202.2 MHz | 147.0 MHz | playback period compare | compare registered |
| 7 | e9b8d78 | 130.3 MHz | 204.8 MHz | 151.5 MHz | fetch limit and pass count compares | both registered |
| 8 | 3d73c60 | 130.6 MHz | 205.2 MHz | 152.5 MHz | word address compare ahead of the playback decisions, five levels with long routes | words judged a cycle later against the address and the one after it |
| 9 | 2ce789a | 126.6 MHz | 197.0 MHz | 166.9 MHz | agreement compare of the 136-bit settings copy, fanned out to its enables | one copy per register |
| 10 | f6de811 | 132.5 MHz | 192.9 MHz | 144.4 MHz | region compare of scanned words | scanned words judged in the same later stage |
| 11 | c4faa97 | 142.1 MHz | 204.4 MHz | 150.3 MHz | spy FIFO RAM read into the entry register | none |
| 12 | 3da24d5 | 147.3 MHz | 200.4 MHz | 150.7 MHz | as run 11 | playback enable held back four cycles behind the settings |
| 13 | 9af1170 | 147.0 MHz | 205.0 MHz | 149.4 MHz | as run 11 | first read-ahead command held a cycle, after a scratch testbench hung on an aperture read right after a sys reset |
| 14 | cb86c81 | 143.8 MHz | 194.7 MHz | 158.8 MHz | spy writer take into the spy FIFO read enable | none |
| 15 | 8f8ee3a | 106.6 MHz | 197.1 MHz | 146.7 MHz | row compare of the slot through the bank mux into the column decision, then the shift enable of the 256 spy data registers | row compare registered |
| 16 | | 130.8 MHz | 196.7 MHz | 156.1 MHz | bank count compares behind the registered hit, into the slot and grant registers | zero flag beside every bank count |
| 17 | | 108.5 MHz | 197.4 MHz | 145.5 MHz | column decision into the shift enable of the spy data registers | first spy word from the bottom, the rest from the second place, shift enabled by registers only |
| 18 | 266f843 | 144.1 MHz | 197.0 MHz | 153.5 MHz | spy FIFO RAM read into the entry register | none |
| 19 | 266f843, seed 2 | 128.1 MHz | 195.4 MHz | 146.5 MHz | slot decision, six levels into the registers that the column command enables | write data and beat registers load from the slot between bursts |
| 20 | d930b24 | 143.5 MHz | 186.3 MHz | 142.6 MHz | spy FIFO RAM read into the entry register; seed 2 145.5 MHz | none |

Runs 16 and 17 were made on the working tree between commits 8f8ee3a and 266f843.

Before run 1 the controller copied its write burst through a priority chain in the sequencer, and synthesis of the controller alone gave 3,454 LUTs. With the spy's eight words in a register of their own that only loads and shifts it took 602.

## Pin cells

A separate trial placed the pin module alone on the frozen pin map with a counter driving it (a wrapper kept outside the repository). nextpnr packed all 56 SDRAM pins into I/O cells, 42 IOLOGIC in bank 3 and 14 SIOLOGIC in bank 4, with the DQ input and output registers sharing each cell.

    Info: 	             IOLOGIC:      42/    224    18%
    Info: 	            SIOLOGIC:      14/    141     9%

## Not checked

The full design was not synthesized or placed with the unit, so the figures of the pin cells, the clock arrival at banks 3 and 4 and the data output enable path are not measured. Hold timing was not examined. Only two seeds were run. A scratch testbench outside the repository, the controller and the pin cells on the SDRAM model after power-on, showed the capture delay that training keeps. With the model's default delays (3.5 ns to the part, 0.5 ns back) it keeps 1, and so it does for 2.0 to 5.0 ns to the part. Without any delay, and with 1.5 ns, no delay passes and the default of 1 is kept with the training failed. From 6.0 ns on the model's inertial delay swallows the 5 ns clock pulses, so larger delays cannot be simulated with it.

## Overwrite distance at the grant

The read-ahead's overwrite check subtracted the spy's block from the next
fetch block a cycle after the grant and fed the compare straight into the
overwrite count's enable and the fetch decision. Release 1.1 kept only 1.0 %
of margin on sdr on seed 4 of the full design on that subtraction. The
change takes the 20-bit distance in the grant cycle, from the spy writer's
held burst block, into a register with the count of held blocks, so only a
17-bit zero test and a 3-bit compare remain in front of the enable. The same
change covers five blocks in place of four and clears the count snapshot's
sources on the sdr clock (runs/sdram_testbench.md).

`make ooc-sdram SEED=1 BUILD=build/ooc_seed1` and `make ooc-sdram SEED=2
BUILD=build/ooc_seed2` were run side by side, one core each, on this change,
and the same two on a tree of commit 3ce58eb (`git archive`) for the
release 1.1 unit with the same tools.

| Figure | 3ce58eb, seed 1 | 3ce58eb, seed 2 | this change, seed 1 | this change, seed 2 | Target |
|---|---|---|---|---|---|
| sdram_clock | 144.18 MHz | 141.22 MHz | 130.04 MHz | 147.91 MHz | 133 MHz |
| ethernet_clock | 184.20 MHz | 191.98 MHz | 179.99 MHz | 181.32 MHz | 166 MHz |
| system_clock | 148.19 MHz | 159.03 MHz | 126.37 MHz | 137.36 MHz | 80 MHz |
| TRELLIS_COMB | 4,732 | 4,732 | 4,476 | 4,476 | |
| TRELLIS_FF | 3,734 | 3,734 | 3,739 | 3,739 | |

    3ce58eb seed 2:  Max frequency for clock 'sdram_clock': 141.22 MHz (PASS at 133.01 MHz)
                     access.overwritten ... -> access.overwrites_TRELLIS_FF_Q_2.CE, 1.93 ns logic, 5.15 ns routing
    change seed 2:   Max frequency for clock 'sdram_clock': 147.91 MHz (PASS at 133.01 MHz)
                     buffer.store.memory.0.1.DOB6 -> buffer.stage_word, 5.25 ns logic, 1.51 ns routing
    change seed 1:   ERROR: Max frequency for clock 'sdram_clock': 130.04 MHz (FAIL at 133.01 MHz)
                     controller slot_hit -> issue_playback, 1.65 ns logic, 6.04 ns routing

On seed 2 of release 1.1 the worst sdr path is the overwrite subtraction
into the count's enable, 7.08 ns. With the change it is gone from the top of
both seeds, and seed 2 is limited by the playback buffer's block RAM. Seed 1
misses 133 MHz by 2.2 % on a path inside the controller, from the slot's row
hit through the grant choice, with three nets of 1.4 to 1.9 ns across 20
columns. The controller was not changed, and the release 1.1 unit on seed 1
places the same logic within 6.94 ns, so the miss is set by placement. No
change was made for it. The unit takes 256 logic cells fewer and 5
flip-flops more than release 1.1, and the cause of the smaller count was not
looked into.

Not run: the full design, so the sdr margin on seeds 1 to 4 of the whole
image is not measured after this change, and the slack of the registered
distance itself is not reported, since nextpnr lists only the worst path of
each clock.

## Bank from address bits 10-9 and paired fetches

Commit eaa324c takes the bank from word address bits 10-9 and lets the
aperture port start a fetch only with room for two bursts, and 7719159 adds
the registered spy activity flag to the port's room rule
(runs/sdram_efficiency.md). `make ooc-sdram SEED=1 BUILD=build/ooc_seed1`
and `make ooc-sdram SEED=2 BUILD=build/ooc_seed2` were run side by side on
7719159, one core each.

| Figure | before, seed 1 | before, seed 2 | 7719159, seed 1 | 7719159, seed 2 | Target |
|---|---|---|---|---|---|
| sdram_clock | 130.04 MHz | 147.91 MHz | 140.73 MHz | 135.43 MHz | 133 MHz |
| ethernet_clock | 179.99 MHz | 181.32 MHz | 188.93 MHz | 195.24 MHz | 166 MHz |
| system_clock | 126.37 MHz | 137.36 MHz | 134.99 MHz | 138.83 MHz | 80 MHz |
| TRELLIS_COMB | 4,476 | 4,476 | 4,214 | 4,214 | |
| TRELLIS_FF | 3,739 | 3,739 | 3,740 | 3,740 | |
| DP16KD | | | 3 | 3 | |

    seed 1:  Max frequency for clock 'sdram_clock': 140.73 MHz (PASS at 133.01 MHz)
             aperture port's reserved count through its adder and the fetch decision -> command_fifo enable, 2.04 ns logic, 5.06 ns routing
    seed 2:  Max frequency for clock 'sdram_clock': 135.43 MHz (PASS at 133.01 MHz)
             controller choose_any -> slot_hit -> pin_mask, 1.71 ns logic, 5.68 ns routing

Both seeds meet every clock. The seed 1 miss of the change before is gone,
and seed 2 now keeps 1.8 % of margin on sdr, on a controller path from the
slot's row hit into the mask register of the pins with two routes of more
than 1.1 ns. The "before" columns are the figures of the previous section,
run with the same tools. The full design was not placed with these commits.
