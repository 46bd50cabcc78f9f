# Planted faults

The fault table tests/faults/faults.tsv was drawn with seed 1 by
`python3 tools/plant_faults.py draw --seed 1 --rtl 3 --constraints 1 --flow 1`
and committed on its own in commit d250bf6, before any planted run. The
operators, the table and the check are described in tests/faults/README.md.

| Row | Operator | File | Change | Target |
|---|---|---|---|---|
| F01 | invert-condition | rtl/builder/event_builder.sv | `if (rejoin_asked && !rejoin_allowed)` negated | tb-smoke, tb-short |
| F02 | invert-condition | rtl/link/link_checker.sv | `else if (take_word && !runaway)` negated | tb-smoke, tb-short |
| F03 | swap-constant | rtl/trigger/trigger_decoder.sv | reset value of `trigger_write` from `1'b0` to `1'b1` | tb-smoke, tb-short |
| F04 | move-pin | constraints/concentrator.lpf | `sdram_dq[17]` from R24 to W24, a free ball of bank 3 | pins-check, ports-check |
| F05 | drop-step | flow/synth.tcl | the `read_slang` command removed | synth, ports-check, ci-pnr |

## Runs

The runs were made on a machine shared with other builds, with the core
limit given. Run 1 was `python3 tools/plant_faults.py check --cores 4` on
commit d250bf6, run 2 `make planted PLANTED_CORES=3` on commit 51aabc6, and
run 3 `make planted PLANTED_CORES=4` on commit c87f496. The table is the same
in all three, and so are the results. Times are wall-clock seconds per copy.

| Copy | Result | Run 1 | Run 2 | Run 3 |
|---|---|---|---|---|
| clean-pins (pins-check) | passes | 0 | 0 | 0 |
| clean-tb (tb-smoke, tb-short) | passes | 348 | 422 | 421 |
| clean-flow (synth, ports-check) | passes | 409 | 611 | 532 |
| F01 | caught by tb-smoke | 143 | 145 | 130 |
| F02 | caught by tb-smoke | 176 | 175 | 185 |
| F03 | not caught | 375 | 462 | 405 |
| F04 | caught by pins-check | 0 | 0 | 0 |
| F05 | caught by synth | 0 | 0 | 0 |
| whole check | fails, 4 of 5 caught | 867 | 1,206 | 958 |

The lines that decided each catch, from build/planted/NAME.log:

    F01  mismatch at datagram 0 word 2 (log line 1, fragment 0)
           expected[2] 200010d1  <--
           observed[2] c00000ff  <--
    F02  mismatch at datagram 0 (log line 1, fragment 0): expected sequence 0 flags 3, observed sequence 0 flags 1
    F04  make_pins: out of date with the rules and database: constraints/concentrator.lpf
    F05  ERROR: Module `concentrator_top' not found!

The clean copy gave `make_pins: 110 ports on 144 balls, checked`,
`110 ports, 110 pins, 0 errors` from ports-check, and
`compare: 200 datagrams, 200 fragments match` for the short case. Every RTL
copy built its own model under its own build folder, and each model key
differed from the clean one.

## F03, a fault the testbench does not see

With the reset value of `trigger_write` at one, the write strobe of the
trigger FIFO is high for the whole mach reset. The FIFO refuses the write
because its write side is still in reset, so no trigger is added and every
fragment still matches the model. The lost-trigger strobe
(`trigger_write && (!trigger_write_ready || trigger_full)`) is high in the
same cycles, however, and its precounter is cleared only by the power-on
reset, which on mach ends long before the watchdog releases the mach domain.
The TRIGGERS_LOST register therefore counts triggers that never existed.

The effect was confirmed in scratch copies of the clean and F03 trees, with
a `final` display of the register added to the top level and the smoke case
run:

| Copy | Lost-trigger strobes | TRIGGERS_LOST at the end |
|---|---|---|
| clean | 0 | 0 |
| F03 | 6,585 | 6,561 |

The fault is observable at the register interface, so it is not equivalent
and stays in the table as an active row. The top-level testbench reads
FRAMES_BAD and REQUESTS_DROPPED but none of the global counters from
TRIGGERS to FRAGMENTS, and the reference model does not predict them. The fix
is for the testbench to read those counters at the end of a case and for the
model to predict them, which changes tb/ and model/ and is not part of this
change. Until then `make planted`, and with it `make test`, failed on F03;
run 4 below shows it caught.

## Run 4, after the testbench reads the global counters

The top-level testbench now reads the global counters and the input FIFO
peaks and compares them with the reference model (runs/testbench.md, Global
counters and input FIFO peaks). Row F05 follows its line, which the
synthesis script rewrote to read the copied DP16KD declaration as well; its
pattern and operand were changed by hand to the new text, and the fault is
still the dropped read step. Run 4 is the planted chain of `make test` in a
clean clone of commit f661dcd, with an empty HOME and 10 cores, on a machine
that was also placing the design on four seeds:

| Copy | Result | Seconds |
|---|---|---|
| clean-pins | passes | 1 |
| clean-tb | passes | 546 |
| clean-flow | passes | 647 |
| F01 | caught by tb-smoke | 199 |
| F02 | caught by tb-smoke | 241 |
| F03 | caught by tb-smoke | 187 |
| F04 | caught by pins-check | 1 |
| F05 | caught by synth | 1 |
| whole check | passes, 5 of 5 caught | 647 |

## Flow faults tried outside the table

Three flow faults that the draw can give but did not were tried by hand in
copies of the clean tree with its netlist, to see how `ci-pnr` answers. They
are not rows of the table. Each failed in packing, within 10 s of the start
of nextpnr:

| Change | nextpnr |
|---|---|
| `--lpf $(LPF)` removed | `IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO` |
| `--85k` to `--45k` | `IO pin 'sdram_ba[1]$tr_io' constrained to pin 'AA26', which does not exist for package 'CABGA554'` |
| `CABGA554` to `CABGA381` | `IO pin 'trigger_in$tr_io' constrained to pin 'V3', which does not exist for package 'CABGA381'` |

`--speed 7` to `--speed 6` was not tried. `ci-pnr` allows missed timing, so
it would pass after a full place and route, and only the release target
`make pnr` could fail on it.

## Time in continuous integration

The planted check runs as a third chain of tools/run_checks.sh, beside the
foreground checks and the synthesis chain, on `PLANTED_CORES` (10 by default)
of the 15 cores. With ten cores every copy of this table starts at once, so
the check takes about as long as its longest copy, the clean synthesis, which
took 409 s to 611 s in the runs here. The foreground checks took 18 min 49 s here on commit c220d5b,
with the top-level model already built (tb-short alone 355 s). In CI the
model is compiled as well, which adds about 100 s. The last full CI run took
23 min, set by synthesis and place and route. Had the planted check been
added to the foreground instead, it would have followed those 20 min.

| Part of `make test` | Before | With the planted check |
|---|---|---|
| foreground checks | 18 min 49 s, measured here | unchanged |
| synthesis chain | synthesis 5 min, place and route 16 min (commit 922d95f) | unchanged |
| planted chain | none | 7 to 10 min, estimated from the copy times above |
| whole run | 23 min on commit 922d95f | expected unchanged, not measured |

## Not run or not checked

- A full `make test` with the planted chain was not run, because it needs
  more cores than this machine allowed. The CI time above is an estimate.
- The clean copy's `ci-pnr` is not part of `make planted`. It is the CI
  chain's own `ci-pnr` on the same inputs. It was run once in the working
  tree of commit c220d5b, partly beside run 2. That commit has the RTL,
  constraints, synthesis script and `ci-pnr` recipe of c87f496, and its
  synthesis key equals the clean copy's. It passed in 24 min 39 s with every clock met, the same
  frequencies as run 5 of the place and route record (eth 130.06 MHz against
  125 MHz, sys 77.04 MHz against 60 MHz).
- F05 was caught by synthesis, so its later targets `ports-check` and
  `ci-pnr` were not run. No flow row reached `ci-pnr` in this table.
- No row has been shown equivalent, so no further draw was made.
