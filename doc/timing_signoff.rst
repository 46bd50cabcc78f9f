Timing sign-off
===============

The routed design is checked in three parts. nextpnr checks setup on every
path that it models and hold on the paths listed below. `make timing-check`
reads its log for missed clocks, hold violations and the bounds of the clock
crossings (doc/clock_crossings.rst), and `tools/check_io_timing.py` reads the
same log for the I/O paths that the interface budgets rely on
(doc/interface.rst, Timing budgets). This document states where nextpnr checks
hold and gives the hold arithmetic for the paths that it leaves out. Cell
delays come from the Trellis timing database for speed grade 7 (Trellis) and
routed delays from run 10 (commit 0e431ac, runs/place_and_route.md).

Hold in nextpnr
---------------

The timing analysis was read in the nextpnr source, in common/kernel/timing.cc,
common/kernel/timing_log.cc, common/kernel/context.cc and ecp5/arch.cc. The
installed nextpnr-ecp5 reports itself as nextpnr-0.11.1 and carries the
messages of this analysis (Hold/min time violation, clk-skew, clk-to-clk),
but the source read was not matched to that release commit by commit. Its
behaviour on related clocks was confirmed on the installed binary with the
probe below.

The analysis that follows routing is started by ``timing_analysis`` in
timing.cc with ``setup_only`` false and ``with_clock_skew`` true, so minimum
arrival times and hold slacks are computed. ``TimingAnalyser::walk_forward``
starts each path at the minimum and maximum clock-to-output time of its
register and adds the minimum and maximum routing and cell delays.
``TimingAnalyser::walk_backward`` places the hold time of the capturing
register at its endpoint. ``TimingAnalyser::get_min_delay_violations`` then
reports a hold violation only where all of the following hold:

* the endpoint is a register input (class ``TMG_REGISTER_INPUT``),
* the path is not launched from a pad or another asynchronous startpoint,
* launch and capture are the same clock domain, or two related clocks.

``TimingAnalyser::identify_related_domains`` takes two clocks as related only
when both trace back through combinational cells to one common driver net. A
PLL output port is ignored for timing, a CLKDIVF output is a generated clock,
and a pad is a startpoint, so each of them is a driver of its own. No two
clocks of this design are related, and every crossing is analysed as a path
between unrelated domains, for which only the longest delay is reported.

``Arch::getPortTimingClass`` in ecp5/arch.cc decides which cell ports take
part. The ``TRELLIS_FF`` inputs DI, M where it is used, CE and LSR are
register inputs, with setup and hold from the SLOGICB entry of the database,
and block RAM and LUT RAM write ports take theirs from their own entries. The pad cell ``TRELLIS_IO``
has I and T as asynchronous endpoints and O as an asynchronous startpoint.
The I/O logic cell (IOLOGIC and SIOLOGIC, which holds IDDRX1F, IDDRX2F and
ODDRX1F) ignores PADDI, IOLDO, IOLTO and the DQS ports, takes CLK and ECLK as
clock inputs and treats every other port as a register port on CLK.
``Arch::getPortClockingInfo`` gives all of those ports fixed figures of
0.5 ns from clock to output, 0.1 ns setup and 0 ns hold, whatever the mode,
in place of the database entries. EHXPLLL ports are ignored, CLKDIVF RST and
ALIGNWD and ECLKSYNCB STOP are asynchronous endpoints, and ECLKSYNCB passes
its clock as a combinational cell.

``Context::getNetinfoRouteDelay`` in context.cc returns zero for an ECP5
global net, so the clock skew term added by ``walk_forward`` and
``walk_backward`` is zero for every register on a primary clock network. The
Trellis database has no entry for the clock networks either.

=========================================  ==============  ==============  ==============================
Path                                       Setup           Hold            Figures
=========================================  ==============  ==============  ==============================
fabric to fabric register, one clock       checked         checked         Trellis, clock skew taken as
                                                                           zero
fabric to I/O cell register or back        checked         checked         fixed 0.5, 0.1 and 0 ns
pad to I/O cell register or back           not timed       not checked     doc/interface.rst
fabric register to pad                     longest delay   not checked     doc/interface.rst,
                                           reported                        tools/check_io_timing.py
ECLK side of IDDRX2F, ECLKSYNCB, CLKDIVF   not timed       not checked     Edge clock gearing below
between two clock domains                  longest delay   not checked     Clock crossings below,
                                           reported                        doc/clock_crossings.rst
related clocks, none in this design        sign reversed   sign reversed   Related clocks below
=========================================  ==============  ==============  ==============================

No seed of run 10 printed a hold violation, and no reported path carried a
clk-skew or clk-to-clk segment. `tools/check_io_timing.py` fails on a log
that has either.

Related clocks
~~~~~~~~~~~~~~

tests/cases/hold_probe holds a probe of two registers, one clocked from a
pin and the other from the same pin through eight LUTs, so that nextpnr takes
the two clocks as related. It was placed and routed with the installed tools
for the LFE5U-85F-7 in the CABGA554 package, once with the capture clock
delayed (LATE_CAPTURE 1) and once with the launch clock delayed (0)::

   yosys -p "read_verilog probe.v; chparam -set LATE_CAPTURE 1 probe; synth_ecp5 -top probe -json probe.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe.json --lpf probe.lpf --seed 1 --timing-allow-fail

Between the launch and capture registers the data takes 0.38 ns from clock to
output and 0.63 ns of routing, against a hold time of 0.27 ns.

====================  ==============================  ===============  ===================================
Variant               Clock delay, clk-to-clk and     Hold in fact     nextpnr
                      clk-skew
====================  ==============================  ===============  ===================================
capture clock late    5.77 ns (1.66 and 4.11)         -5.03 ns         no violation, the 5.77 ns added to
                                                                       the setup path
launch clock late     5.54 ns (1.66 and 3.87)         met              hold violation, slack -4.80 ns
====================  ==============================  ===============  ===================================

nextpnr therefore adds the delay between related clocks with the sign of a
launch delay, in ``compute_slack`` and ``get_min_delay_violations`` alike, so
a late capture clock passes its hold check. This does not touch the design,
which has no related clocks, and it explains why an earlier probe of this kind
showed no violation.

Hold arithmetic
---------------

Registers in one clock
~~~~~~~~~~~~~~~~~~~~~~

These paths are checked by nextpnr. Before any routing the database leaves
the following margin between the fastest clock-to-output time of a fabric
register (0.379 ns) and the largest hold time of the input it drives.

=====================  ==========  ==========
Input                  Hold        Margin
=====================  ==========  ==========
DI                     0.268 ns    0.111 ns
M                      0.269 ns    0.110 ns
CE                     0.133 ns    0.246 ns
LSR                    0.000 ns    0.379 ns
=====================  ==========  ==========

Routing only adds to these. The skew of a primary clock network is neither in
the database nor in the analysis, so a skew above 0.11 ns between two
registers joined by a short route is not covered by any check.

I/O cell registers
~~~~~~~~~~~~~~~~~~

The paths between the fabric and the I/O cell registers of one clock are
checked by nextpnr with its fixed figures. The database gives these instead.

==========================================  ===============  ==========  ==========
Path                                        Launch           Hold        Margin
==========================================  ===============  ==========  ==========
IDDRX1F RXDATA to a fabric register         0.318 ns         0.268 ns    0.050 ns
IDDRX2F RXDATA to a fabric register         0.403 ns         0.268 ns    0.135 ns
fabric register to ODDRX1F D0 and D1        0.379 ns         0.000 ns    0.379 ns
fabric register to TSREG TSDATA0            0.379 ns         0.000 ns    0.379 ns
==========================================  ===============  ==========  ==========

Routing adds to each margin. The database has no setup and hold entry for the
data inputs of ODDRX1F, and 0 ns is the hold of the data inputs of its OREG
and ODDRX2F modes. The tristate registers (TSREG) of the SDRAM data pins take
their input through one LUT, whose delay adds to the margin. The fixed 0.5 ns of
nextpnr overstates the clock-to-output time of the input cells by 0.182 ns
(IDDRX1F) and 0.097 ns (IDDRX2F), so its hold slack on these paths is
optimistic by that much, and the margins above stay positive without it.

The paths between a pad and its I/O cell register are budgeted in
doc/interface.rst, whose hold columns give these margins.

==========================================  ==========
Interface                                   Hold margin
==========================================  ==========
RGMII transmit, at the PHY                  0.3 ns
RGMII receive, at the IDDRX1F               0.21 ns
SDRAM outputs, at the SDRAM                 3.3 ns
SDRAM read, at the IDDRX1F                  1.70 ns
trigger command pair, at the IDDRX1F        3.03 ns
==========================================  ==========

The link inputs are sampled without a timing relation to their source, and
the IDDRX2F aperture (setup 0.365 ns, hold 0.055 ns) is one item of their
budget.

Edge clock gearing
~~~~~~~~~~~~~~~~~~

In the database the IDDRX2F takes its data on ECLK with a setup of 0.365 ns
and a hold of 0.055 ns, and its ECLK edge has a setup and hold of 0 ns
against CLK. The database has no entry for ECLKSYNCB, CLKDIVF or the edge and
primary clock networks, so the position of the divided clock against the
edge clock at each cell cannot be computed from it, and nextpnr does not time
the ECLK side at all. The design follows the structure for which that
relation holds. Each IDDRX2F of a bank takes ECLK from the ECLKSYNCB of its
side on the dedicated edge clock wires, and CLK from the CLKDIVF that divides
the same edge clock. nextpnr stops with an error when an edge clock cannot use
the dedicated wires, unless --allow-fabric-eclk is given, which the flow never
does.

What the routed design does show is the start of the gearing. The divider
and the IDDRX2F resets are released while the edge clock is stopped, eight osc
cycles (320 ns) before the ECLKSYNCB stop is released, so the divider and the
16 cells of a bank leave reset with no edge clock edge near and start on the
same edge clock cycle. Each step is launched by an osc register.

========  ===================================  ===================================  ==========
Seed      osc to IDDRX2F reset, left, right    osc to ECLKSYNCB stop or CLKDIVF     Margin
                                               reset
========  ===================================  ===================================  ==========
1         4.10 ns, 3.89 ns                     3.81 ns                              315.90 ns
2         4.45 ns, 4.56 ns                     3.69 ns                              315.44 ns
3         4.33 ns, 3.34 ns                     3.69 ns                              315.67 ns
4         5.10 ns, 4.14 ns                     3.45 ns                              314.90 ns
========  ===================================  ===================================  ==========

The margin is the 320 ns less the longest release delay, because no edge
clock edge can come before the osc edge that releases the stop.

Clock crossings
~~~~~~~~~~~~~~~

nextpnr does not check hold between two clock domains. None of the
synchronizers of doc/clock_crossings.rst relies on hold at its first
register. A two-flop, quasi-static or reset synchronizer samples a signal
that has no timing relation to its clock, and a hold or setup violation at the
first register leaves it metastable or one cycle early or late, which the
second register and the rule of the synchronizer absorb.

A Gray FIFO needs the word that the read side takes to stay in its entry
until the reading register has captured it. The write side reuses an entry
only after the read pointer that passes it has crossed through the Gray
register and two write clock registers, which takes at least one write clock
period after the read edge. The hold margin is therefore at least one write
period less the 0.27 ns hold of the reading register, 7.73 ns for the
fastest write clocks (eth and rx at 125 MHz). This holds for the distributed
RAM FIFOs and for the block RAM ones, whose read port latches its address at
the read edge.

Unchecked
---------

The following are covered by neither nextpnr nor the arithmetic above:

* the skew of each primary clock network between two registers of one clock,
* the position of the divided clock against the edge clock at each IDDRX2F,
* the assumed figures of the interface budgets.
