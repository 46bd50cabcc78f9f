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
