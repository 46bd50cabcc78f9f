# I/O timing and hold on run 10

The interface budgets of doc/interface.rst were filled from the routed logs
of run 10 (commit 0e431ac, all four seeds) and the Trellis timing database for
speed grade 7, and the hold analysis of the installed nextpnr was read from
its source and probed (doc/timing_signoff.rst). The routed figures were then
checked with the new tool, reading the four logs where run 10 had left them:

    python3 tools/check_io_timing.py doc/interface.rst build/flow/concentrator_seed{1,2,3,4}.pnr.log

## Result

| Seed | sys to throttle pad | sdr to dq enable | eth to pad | osc to gearing | I/O cell registers | Related clocks | Check |
|---|---|---|---|---|---|---|---|
| 1 | 7.91 ns | 7.09 ns, over 2.88 | 2.12 ns | 3.81 ns | 100 of 100 | none | failed |
| 2 | 6.99 ns | 6.73 ns, over 2.88 | 2.26 ns | 3.69 ns | 100 of 100 | none | failed |
| 3 | 7.52 ns | 5.96 ns, over 2.88 | 2.82 ns | 3.69 ns | 100 of 100 | none | failed |
| 4 | 9.22 ns | 7.22 ns, over 2.88 | 2.80 ns | 3.45 ns | 100 of 100 | none | failed |

    output sdr       7.22 ns  limit   2.88 ns  sdram_dq[7].T  OVER
    FAIL .../concentrator_seed4.pnr.log: sdr to sdram_dq[7].T takes 7.22 ns, over the 2.88 ns of its budget

The check fails on the SDRAM data output enable alone. The enable leaves a
fabric register at the same sdr edge as the first word of a write burst, and
with the pad buffer's 2.78 ns the word reaches the SDRAM 3.08 to 4.34 ns after
its setup point. The earlier budget had assumed a 10 ns enable and had checked
it against the bus turnaround only, where the routed 10.0 ns still fits. The
fix is in the RTL, which this work does not change: the enable taken from the
tristate register of each data pin's I/O cell gives a margin of 1.98 ns.
A small probe outside the design showed that the installed nextpnr places a
flip-flop marked `syn_useioff` that drives the T input of a BB primitive in
that register, in the same cell as an ODDRX1F and an IDDRX1F, and that the
result packs with ecppack (`PIOB.TRIMUX_TSREG IOLTO` in the configuration).
The design needs one such register per data pin. It was not tried in the
design or on a board.

| Budget figure | Before | After |
|---|---|---|
| SDRAM output enable, edge to pad | at most 10 ns, assumed | 8.74 to 10.00 ns, run 10 and Trellis |
| SDRAM first write word, setup | not budgeted | -3.08 to -4.34 ns, missed |
| throttle, threshold crossing to pins | 12 sys cycles, no pad path | 286.65 ns of 1 us |
| RGMII transmit margin | 0.4 ns | 0.3 ns, with the skew between the two clock networks |
| RGMII receive margin | 0.2 ns | 0.21 ns each side, with the IDDRX1F aperture |
| link inputs, trigger pair | no budget | 1.73 ns, and 2.89 ns setup and 3.03 ns hold |

## Hold probe

tests/cases/hold_probe was placed on the LFE5U-85F-7 with seed 1 twice. With
the capture clock 5.77 ns late, a path that misses hold by 5.03 ns was
reported as met and the delay was added to its setup. With the launch clock
5.54 ns late, a path that meets hold was reported as a violation:

    Warning: Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk_in$TRELLIS_IO_IN':
    Info:       hold -0.27 -4.80 Source second_TRELLIS_FF_Q.M

nextpnr thus adds the delay of related clocks with the wrong sign. The design
has no related clocks, and no log of run 10 shows a clk-to-clk or clk-skew
segment.

## The check seen to fail

Besides the real miss above, the tool failed on three bad inputs: the log of
the probe with the late launch clock (no pin of the budgets and a clk-to-clk
line), a copy of the seed 1 log with the sys path to the pads raised to
17.91 ns and the I/O cell line of sdram_dqm[3] removed (both reported), and a
missing log. With the sdr limit raised to 7.5 ns in a copy of the document it
passed on all four seeds.

## Not checked

nextpnr prints only the worst path from each clock to a pad, so a second pad
path of the same clock is bounded by it but not named. The skew inside a
primary clock network, the position of the divided clock against the edge
clock at each IDDRX2F and every assumed figure of the budgets are checked by
nothing. The release run's logs were not yet available and have not been
checked.

## SDRAM data enable in the I/O cell
The check above failed on the SDRAM data output enable, which left one fabric
register and reached the pad buffers through 5.96 to 7.22 ns of routing, so
the first word of every write burst came 3.08 to 4.34 ns after the SDRAM's
setup point. Commit 357d7a0 gives each of the 32 data pins its own enable
register, marked `syn_useioff` and driving the T input of a BB, so nextpnr
packs it as the tristate register of the pin's I/O cell beside the ODDRX1F and
IDDRX1F. The controller is unchanged. It raises pin_drive in the WRITE
command's cycle, and the registers switch at the same sdr edge as the first
word, now 0.90 ns from the clock to the pad buffer (Trellis, TSREG).

The other remedy, raising the enable a cycle earlier from the fabric, was
rejected on the turnaround arithmetic. After a read, the part still drives the
lines until 4.7 ns before the edge of the first write word, so an enable one
cycle earlier would overlap the part's drive by up to 5.3 ns less the minimum
route delay, which nextpnr neither reports nor bounds. Avoiding that needs a
third idle cycle at every turn from a read to a write, and the end of each
write burst would still release the pins 10 ns late. With the I/O cell
register every enable figure is a cell delay, the first word has 1.98 ns of
setup margin on any placement, and both turnaround margins grow.

Synthesis merged the 32 equal registers into one on a first trial with the pin
module alone, and nextpnr packs a register only when it drives one pin, so the
registers are kept apart by attribute. The BB is declared only in the Yosys
techmap library, so flow/synth.tcl and `make lint-slang` read it as a black
box before the RTL. In the netlist it becomes TRELLIS_IO, whose installed
model Verilator rejects (it tests T for z), so sim/primitives gains models of
BB and TRELLIS_IO, checked by `make primitives` (34 passed, and 2 failed with
a BB that ignores T).

The full design of commit 357d7a0 was synthesized and placed with seed 1
(`make pnr SEED=1`, 71 min with synthesis, on a machine at a load of 14 to
21). The 32 registers leave the fabric count and name every data pin's I/O
cell, the configuration sets `TRIMUX_TSREG IOLTO` on 32 pads, and no sdr path
reaches a pad:

    Moving attribute syn_useioff=1'1 from concentrator_top.sdram.pins.data_cells[0].release_pin to ...
    Info: sdram_dq[7] feeds TRELLIS_IO sdram.pins.data_cells[7].pad_buffer, removing $nextpnr_iobuf sdram_dq[7].
    Info: IOLOGIC component sdram.pins.data_cells[7].release_pin_TRELLIS_FF_Q connected to PIO Bel X126/Y77/PIOA
    Info:           TRELLIS_FF:   40505/  83640    48%

nextpnr logs a pad built from a BB by its cell name, so
tools/check_io_timing.py now maps such a cell to its port. The sdr row of the
budget has a limit of 0.00 ns, so any fabric path to a data pin's T input
fails. The check passes on the new log and still fails on all four logs of run
10 (commit 0e431ac), and it failed on a copy of the new log with the I/O cell
line of sdram_dq[7] removed:

    python3 tools/check_io_timing.py doc/interface.rst build/flow/concentrator_seed1.pnr.log
      output sdr       none  limit   0.00 ns  sdram_dq[*].T  no path
      ODDRX1F sdram_dq[*]       32 pins, 0 without an I/O cell register  ok
    io timing check passed

    python3 tools/check_io_timing.py doc/interface.rst build/flow/concentrator_seed{1,2,3,4}.pnr.log   (run 10)
    FAIL .../concentrator_seed4.pnr.log: sdr to sdram_dq[7].T takes 7.22 ns, over the 0.0 ns of its budget
    io timing check failed

| Figure | Run 10, commit 0e431ac | Commit 357d7a0, seed 1 |
|---|---|---|
| enable, sdr edge to the pad buffer | 5.96 to 7.22 ns, routed | 0.90 ns, I/O cell |
| first write word, setup margin | -3.08 to -4.34 ns | 1.98 ns |
| part released to the first write word | 4.7 ns | 7.76 ns |
| pins released to the first read word | 8.8 ns | 15.08 ns |
| sdr path to a pad | sdram_dq[*].T | none |
| `tools/check_io_timing.py` | failed, four seeds | passed |
| fabric flip-flops, LUT4s (seed 1) | 40,506, 72,339 | 40,505, 72,608 |
| sdr, eth, sys (seed 1) | 122.9, 136.7, 80.0 MHz | 116.35, 125.34, 76.69 MHz |
| sdram unit alone, sdr (seed 1) | 143.5 MHz, commit d930b24 | 140.92 MHz against 133 |

The check of `make timing-check` (tools/check_timing.py) passed on the new log
of seed 1, with every clock met, no hold violation and every crossing listed
and bounded. The worst sdr path runs from the spy writer's pointer into its
ring-full register (8.60 ns), and eth met 125 MHz by 0.34 MHz only, on a path
outside the SDRAM unit. Synthesis gave 273 more LUT4s and 224 more L6MUX21
than run 10 for a change of 32 registers and one LUT, and the cause of that
difference was not looked for. The bitstream of seed 1 packs (`make pack
SEED=1`).

The unit alone out of context (`make ooc-sdram`, seed 1) met sdram_clock at
140.92 MHz, ethernet_clock at 189.57 MHz and system_clock at 149.90 MHz. Its
stand-in pins now carry 32 enable registers in place of one. The worst sdr
path runs from the playback buffer's block RAM into its stage register (7.10
ns).

All of the following ran on commit 357d7a0. `make unit-sdram` passed (20 cases
and every model case), and `make -C tests/unit/sdram mutants` caught all 13
planted faults. The bus fault follows the rewritten line and stopped the bench
with `data lane 0 driven by the controller during read data`. The spy and
playback cases of the top level (`make -f tests/tb.mk tb-sdram`, two at a
time) passed 7 of 7 in 90 to 289 s each. The TRELLIS_IO model came after these
runs, and no RTL simulation instantiates it. With it, on commit 3ef35a1, the
`smoke` and `short` cases passed, and the gate-level smoke case passed on the
netlist of commit 357d7a0 with the models of commit 39b793f
(`make -f tests/gate.mk gate-smoke`, with the Verilator jobs held at two,
30 min including the model build). Its first
build, with the installed TRELLIS_IO model, stopped on 32 errors
(`Unsupported: tristate in top-level IO: 'T'`).

Main was then merged into the branch (commit 6b8d462). It moves phy_reset_n
to osc, so with the merged budget the seed 1 log above fails on its eth row,
which was routed before that change, and its sdr row still shows no path. On
the merge, `make unit-sdram` passed again (20 cases, 26 model cases), its
mutants run caught all 13 faults again,
`make primitives` gave 34 passed, and `make -f tests/tb.mk tb-sdram`, which
main extends with four cases of spy overflow and sys resets, passed 11 of 11
three at a time (52 to 166 s each).

Seeds 2 to 4 and the other top-level cases were not run. The testbenches
cannot show the fix, because their pin models switch the enable without delay.
Whether the tristate register works beside an ODDRX1F in the cell's
IDDRX1_ODDRX1 mode rests on nextpnr and Trellis, whose configuration has no
`IDDRX1_ODDRX1.TRISTATE` setting here. It was not tried on a board. Each
register starts released (`TSREG.REGSET SET`), and the controller's reset
releases the pins at the first sdr edge in any case.
