Concentrator interface
======================

The concentrator is seen from outside through its pins, one UDP port on
gigabit Ethernet and a register map on that port. The word, fragment and
datagram header formats, the resend window and the units behind the registers
are described in the specification. This document gives the ports, the
protocol on the UDP port, the registers, and the outcome of requests that meet
on one address or resource.

Ports
-----

Ball assignments are in constraints/concentrator.lpf. LVDS inputs use the
100 ohm on-die termination. The throttle lines are active high.

===================  ======  ========  ====  ===========  ==============================================
Port                 Dir.    Standard  Bank  Domain       Function
===================  ======  ========  ====  ===========  ==============================================
link_in[15:0]        in      LVDS      7     sclk_l       front-end links 0 to 15, sampled at 400 Ms/s
link_in[31:16]       in      LVDS      2     sclk_r       front-end links 16 to 31, sampled at 400 Ms/s
machine_clock_in     in      LVDS      6     mach         40 MHz machine clock, mach PLL reference
trigger_in           in      LVDS      6     mach         trigger commands, two bits per crossing
osc_25m              in      LVCMOS33  0     osc          local oscillator, reference of the local PLLs
tts_ready            out     LVCMOS33  0     sys          throttle state Ready
tts_warning          out     LVCMOS33  0     sys          throttle state Warning
tts_busy             out     LVCMOS33  0     sys          throttle state Busy
tts_out_of_sync      out     LVCMOS33  0     sys          throttle state Out of Sync
rgmii_rxc            in      LVCMOS33  1     rx           receive clock from the PHY, 125 MHz
rgmii_rxd[3:0]       in      LVCMOS33  1     rx           receive data, both edges
rgmii_rx_ctl         in      LVCMOS33  1     rx           receive control, both edges
rgmii_txc            out     LVCMOS33  1     eth          transmit clock, 90 degrees after the data
rgmii_txd[3:0]       out     LVCMOS33  1     eth          transmit data, both edges
rgmii_tx_ctl         out     LVCMOS33  1     eth          transmit control, both edges
mdc                  out     LVCMOS33  1     eth          PHY management clock, held low
mdio                 inout   LVCMOS33  1     eth          PHY management data, released (pull-up)
phy_reset_n          out     LVCMOS33  1     osc          PHY reset, active low
sdram_clk            out     LVCMOS33  3     sdr          SDRAM clock, 100 MHz
sdram_cke            out     LVCMOS33  3     sdr          clock enable
sdram_cs_n           out     LVCMOS33  3     sdr          chip select
sdram_ras_n          out     LVCMOS33  3     sdr          row address strobe
sdram_cas_n          out     LVCMOS33  3     sdr          column address strobe
sdram_we_n           out     LVCMOS33  3     sdr          write enable
sdram_dqm[3:0]       out     LVCMOS33  3     sdr          byte masks
sdram_dq[31:0]       inout   LVCMOS33  3     sdr          data
sdram_a[11:0]        out     LVCMOS33  4     sdr          row and column address
sdram_ba[1:0]        out     LVCMOS33  4     sdr          bank select
===================  ======  ========  ====  ===========  ==============================================

The PHY runs from its strap settings, and the management pins are not used.
phy_reset_n is low from power-on until 2^18 osc cycles (10.5 ms) after the
local PLLs lock. A reset of the eth domain by register does not reset the PHY,
so the Ethernet link stays up.

Ethernet frames
---------------

The concentrator sends Ethernet II frames with an IPv4 header of 20 bytes and
a UDP header. It fills the fields as follows.

===================  =========================================================
Field                Value
===================  =========================================================
destination MAC      HOST_MAC for data, the source MAC of the request for
                     register and block read replies
source MAC           DEVICE_MAC
IPv4 identification  counts the IPv4 datagrams sent, from zero after an eth
                     reset
IPv4 flags, offset   don't fragment, offset zero
time to live         64
source IP            DEVICE_IP
destination IP       HOST_IP for data, the source IP of the request for
                     replies
UDP source port      UDP_PORT
UDP destination      HOST_PORT for data, the source port of the request for
                     replies
UDP checksum         zero (not computed)
===================  =========================================================

Frames shorter than 60 bytes are padded with zeros before the FCS.

A received frame is accepted when its FCS is good and it is one of the
following:

* an ARP request (hardware type 1, protocol 0x0800, sizes 6 and 4, operation 1)
  for DEVICE_IP, sent to the broadcast address or to DEVICE_MAC,
* an IPv4 datagram to DEVICE_MAC and DEVICE_IP with a 20-byte header, a good
  header checksum, no fragmentation and protocol UDP, to port UDP_PORT, whose
  UDP length is the IPv4 length minus 20 and at least 16.

An ARP request is answered with an ARP reply that gives DEVICE_MAC. The
concentrator sends no ARP requests and answers no other protocol. The UDP
checksum of a received datagram is not checked. Other frames are dropped.
A frame with a bad FCS, with RX_ER during the frame or shorter than 64 bytes
is dropped and counted in FRAMES_BAD. No upper frame length is checked.

A register request is accepted from any source address and port. Its register
reply and its block read replies go back to the source MAC, IP and UDP port of
the request frame, so several hosts on one network can make register accesses
and none of them needs HOST_MAC, HOST_IP or HOST_PORT. A request that comes
through a router is answered to the router's MAC. Only data datagrams go to
HOST_MAC, HOST_IP and HOST_PORT. A request that meets a reset of the eth
domain is dropped without a reply. An eth reset leaves phy_reset_n high.

Timing budgets
--------------

Each external interface has a budget below. The FPGA figures come from run 10
(commit 0e431ac, runs/place_and_route.md) where nextpnr reports them, and
from the Trellis timing database for speed grade 7 where it does not. The
Source column names which, as "run 10" with the seed or as "Trellis". nextpnr
does not time the path between a pad and its I/O cell register, the pad
buffers or the clock networks (doc/timing_signoff.rst), so those figures are
Trellis or assumed. Figures marked as assumed are to be confirmed against the
data sheets of the PHY, the SDRAM, the front ends, the central trigger and the
device, and against the board. `tools/check_io_timing.py` checks the routed
figures that the budgets rely on (Routed I/O checks below).

RGMII transmit
~~~~~~~~~~~~~~

The interface runs 1000BASE-T only, one nibble on each edge of the 125 MHz
clock, so each nibble lasts 4.0 ns. TXD and TX_CTL leave through ODDRX1F
cells on eth, and TXC through an ODDRX1F on the 90 degree output of the same
PLL, so TXC edges come 2.0 ns after the data edges. The PHY's internal
transmit delay must be off.

Clock and data pass the same cell types, an ODDRX1F (0.861 to 0.865 ns from
its clock to the buffer, Trellis) and an LVCMOS33 output buffer (1.90 to
2.43 ns, Trellis), so these delays cancel between the pins and only the
skew between cells remains. The two clocks reach the I/O cells on separate
primary clock networks, whose insertion delays nextpnr does not report.

=====================================================  ==========  ==========
Transmit item                                          Setup       Hold
=====================================================  ==========  ==========
nominal TXC offset from the data edge                  2.0 ns      2.0 ns
duty-cycle distortion (assumed)                        -0.2 ns     -0.2 ns
PLL phase error between outputs (assumed)              -0.1 ns     -0.1 ns
eth and its 90 degree copy, network skew (assumed)     -0.1 ns     -0.1 ns
output skew in one bank (assumed)                      -0.2 ns     -0.2 ns
board mismatch (assumed)                               -0.1 ns     -0.1 ns
window at the PHY                                      1.3 ns      1.3 ns
PHY requirement with its delay off (assumed)           1.0 ns      1.0 ns
margin                                                 0.3 ns      0.3 ns
=====================================================  ==========  ==========

RGMII receive
~~~~~~~~~~~~~

The PHY is taken to send RXC edge-aligned with its internal receive delay
off. Each input passes a DELAYG in its clock-aligned mode into an IDDRX1F
clocked by RXC on the primary clock network. The rising edge takes bits 3 to
0 and RX_DV, the falling edge bits 7 to 4 and RX_DV xor RX_ER. The factory
delay of the aligned mode moves the data behind the insertion delay of the
clock network. Neither that delay nor the insertion delay is in the Trellis
database, so how well the data is centred is an assumed figure.

=====================================================  ==========  ==============
Receive item                                           Value       Source
=====================================================  ==========  ==============
nibble period                                          4.00 ns
data-to-clock skew at the PHY, ±0.5 ns                 -1.00 ns    assumed
board mismatch, ±0.1 ns                                -0.20 ns    assumed
RXC duty-cycle distortion                              -0.20 ns    assumed
IDDRX1F setup 0.353 ns and hold 0.215 ns               -0.57 ns    Trellis
window left for the centring                           ±1.01 ns
centring error of the aligned delay                    ±0.80 ns    assumed
margin on each side                                    0.21 ns
=====================================================  ==========  ==============

If the device's window proves narrower, the PHY's receive delay is turned on
by its strap and the DELAYG mode is changed to the centred one. The rx domain
behind the cells met 189.0 to 225.9 MHz against 125 MHz in run 10.

SDRAM
~~~~~

The SDRAM runs at 100 MHz on sdr with CAS latency 2. Every address, command,
mask and data output leaves through an output register in its I/O cell (an
ODDRX1F with both inputs equal), and every data input is taken by the rising
edge register of an IDDRX1F. The output enable of each data pin comes from the
tristate register of the same I/O cell, which switches at the same sdr edge as
the first data word of a burst. A write burst starts two idle bus cycles after
the last read word, and read data starts two idle cycles after a write burst.
The SDRAM clock leaves through an ODDRX1F of its own with inputs 0 and 1, so
it is the inverted sdr clock and rises in the middle of every command and data
cycle. The clock and the signals it samples pass through the same cell type,
and their output delays cancel. The clock insertion delay to the I/O cells is
common to all SDRAM pins, which are clocked by sdr, and only the skew between
cells enters the budget.

=====================================  ==============  =========================
Part figure (assumed, -7 part)         Value           Cycles at 100 MHz
=====================================  ==============  =========================
tRCD, activate to read or write        20 ns           2
tRP, precharge                         20 ns           2
tRAS, activate to precharge, minimum   42 ns           5
tRC, activate to activate              63 ns           7
tRRD, activate to activate, two banks  15 ns           2
tWR, write recovery                    15 ns           2
tRFC, refresh                          70 ns           7
tMRD, mode register                    2 clocks        2
tAC, access time at CAS latency 2      6.0 ns
tOH, output hold                       2.7 ns
tHZ, output to high impedance          6.0 ns
tIS, tIH, input setup and hold         1.5 ns, 0.8 ns
power-up wait                          200 us          20,000
=====================================  ==============  =========================

=====================================================  ======================  ==============
FPGA figure, speed grade 7                             Value                   Source
=====================================================  ======================  ==============
output register, clock to output (ODDRX1F)             0.86 ns                 Trellis
LVCMOS33 output buffer                                 1.90 to 2.43 ns         Trellis
FPGA output delay, cell clock to pad                   2.76 to 3.30 ns         sum of both
LVCMOS33 output enable to pad                          2.16 to 2.78 ns         Trellis
tristate register, clock to the pad buffer (TSREG)     0.90 ns                 Trellis
LVCMOS33 input buffer                                  0.96 to 1.06 ns         Trellis
input register setup and hold (IDDRX1F)                0.35 ns, 0.22 ns        Trellis
skew between I/O cells on sdr, banks 3 and 4           ±0.3 ns                 assumed
duty-cycle distortion of sdr                           ±0.2 ns                 assumed
trace to the SDRAM and back                            0.5 ns each             assumed
board mismatch between traces                          ±0.1 ns                 assumed
=====================================================  ======================  ==============

The part needs 8,192 refreshes in 64 ms, one every 7.8 us. The controller
refreshes every 450 cycles (4.5 us) and delays a refresh by at most 0.11 us
to close its rows. An sdr reset alone stops refresh for 2.56 us, and the
controller refreshes again within 0.05 us of the reset's end, so the longest
gap is 7.3 us.

On the SDRAM inputs the clock edge comes half a cycle after the FPGA output
registers change.

=====================================================  ==========  ==========
Output item                                            Setup       Hold
=====================================================  ==========  ==========
nominal clock edge after the data change               5.0 ns      5.0 ns
duty-cycle distortion of sdr                           -0.2 ns     -0.2 ns
clock pin against other pins, same cell type           -0.3 ns     -0.3 ns
clock arrival, bank 3 against bank 4                   -0.3 ns     -0.3 ns
board mismatch                                         -0.1 ns     -0.1 ns
window at the SDRAM                                    4.1 ns      4.1 ns
SDRAM requirement, tIS and tIH                         1.5 ns      0.8 ns
margin                                                 2.6 ns      3.3 ns
=====================================================  ==========  ==========

The output budget holds for every pin while it is driven. The first word of
a write burst is driven only once the output enable has switched the data
pins on, and the enable leaves the tristate register at the same sdr edge S
as that word. Taken from S, the SDRAM clock edge that takes the word comes half
a cycle later plus the output delay of the clock pin and the trace, and the
word must be at the SDRAM tIS before it.

=====================================================  ==========
First write word item                                  Setup
=====================================================  ==========
half cycle to the SDRAM clock edge                     5.00 ns
duty-cycle distortion, cell skew, board mismatch       -0.60 ns
FPGA output delay, clock pin, fast end                 2.76 ns
trace to the SDRAM                                     0.50 ns
earliest SDRAM clock edge                              S + 7.66
SDRAM requirement, tIS                                 -1.50 ns
word needed at the SDRAM by                            S + 6.16
tristate register, clock to the pad buffer             0.90 ns
LVCMOS33 output enable to pad, slow end                2.78 ns
trace to the SDRAM                                     0.50 ns
word present at the SDRAM from                         S + 4.18
margin                                                 1.98 ns
=====================================================  ==========

Every figure on the enable side is a cell delay, so the margin does not
change with placement. An enable from a fabric register would be left 2.88 ns
for its route to the pad buffer, against the 5.96 to 7.22 ns routed in run 10.
The data pins are therefore not enabled from the fabric, and the routed I/O
check below fails on any such path.

A read word leaves the SDRAM tAC after the clock edge that follows the one it
is latched on. Taken from the sdr rising edge S at which the clock cell starts
that cycle, the SDRAM clock edge reaches the SDRAM half a cycle later plus the
output delay and the trace. The word then reaches the input register after the
trace back and the input buffer, and it is held there until tOH after the next
SDRAM clock edge. The setup column uses the slow end of every FPGA figure and
the hold column the fast end.

=====================================================  ==========  ==========
Read item                                              Setup       Hold
=====================================================  ==========  ==========
half cycle to the SDRAM clock edge                     5.0 ns      5.0 ns
FPGA output delay, clock pin                           3.30 ns     2.76 ns
trace to the SDRAM and back                            1.0 ns      1.0 ns
input buffer                                           1.06 ns     0.96 ns
skew between cells and duty-cycle distortion           0.5 ns      -0.5 ns
tAC, or one cycle plus tOH                             6.0 ns      12.7 ns
word valid at the input register from or until         S + 16.86   S + 21.92
capture edge, a capture delay of 1                     S + 20.0    S + 20.0
input register setup and hold                          0.35 ns     0.22 ns
margin                                                 2.79 ns     1.70 ns
=====================================================  ==========  ==========

The cycle in which a read word is taken is not fixed in the design. After
power-on the controller writes eight known words to the training block (words
0x7ffff8 to 0x7fffff) and reads them back with a capture delay of 0, 1, 2 and
3 cycles in turn, and keeps the first delay that returns all eight words. A
delay of 1 takes the word at S + 20.0 ns. The budget above gives 1 on the
board, because the edges of delays 0 and 2 lie 6.9 ns before and 8.1 ns after
the valid window. If no delay passes, 1 is used. Training chooses the cycle but
not the position inside it.

The SDRAM model of the testbenches puts 3.5 ns between the pins and the part
(the typical 3.03 ns output delay rounded, and the trace) and 0.5 ns on the way
back. Its read window at the pins is S + 15.0 ns to S + 21.7 ns, and training
picks a delay of 1 there as well. Without any pin delay the window would be
S + 11.0 ns to S + 17.7 ns, between two sdr edges, and no delay would pass.
The SDRAM unit bench uses 4.5 ns and 0.5 ns, which give the same read window.

The SDRAM clock stays on sdr, and the unit's sdram_clock_shifted input is tied
to sdram_clock at the top level. A board whose delays move the read window by
more than the hold margin can move the SDRAM clock later with the Ethernet
PLL's free CLKOS3 output, in steps of 0.25 ns of the 500 MHz VCO. A later
clock adds to the read hold margin and takes the same amount from the output
hold margin.

At a turn from a read to a write, the part releases the data lines tHZ after
the clock edge that follows the last read word. With the slow end of the clock
pin and the trace both ways, that is 4.7 ns before the sdr edge S of the first
write word at the pins. The pins start to drive no earlier than S + 0.90 +
2.16 ns. At a turn from a write to a read, the pins are released by S + 0.90 +
2.78 ns after the edge S that follows the last write word, and a read issued
at once, in the cycle that starts at S, lets the part drive from the SDRAM
clock edge of the next cycle. That edge reaches the pins at S + 18.76 ns with
the fast end of the clock pin and the trace both ways.

=====================================================  ==========
Bus turnaround item                                    Margin
=====================================================  ==========
part released to the first write word at the pins      7.76 ns
pins released to the first read word at the pins       15.08 ns
=====================================================  ==========

=====================================================  ===============================
Figure from the routed design                          Value, source
=====================================================  ===============================
sdr, worst path between registers (limit 10.0 ns)      8.14, 8.73, 9.11, 8.45 ns,
                                                       run 10 seeds 1 to 4
sdr, worst path with the unit alone                    7.10 ns, out-of-context run of
                                                       commit 357d7a0, seed 1
                                                       (runs/io_timing.md)
clock arrival at the I/O cells of banks 3 and 4        not reported, assumed above
sdr path from a register to a pad                      none, commit 357d7a0, seed 1
                                                       (runs/io_timing.md)
=====================================================  ===============================

Link inputs
~~~~~~~~~~~

Each of the 32 links is an 80 Mb/s stream of 12.5 ns bits, sampled at
400 Ms/s by an IDDRX2F, five samples per bit. A receiver recentres on every
edge it sees (specification, Phase tracking and voting), so an error in the
position of an edge is never carried past the next edge. What must hold is
the condition of the specification on a run of equal bits between two edges,
that its length differs from n bits by at most two samples (5.0 ns). The
longest run inside a frame is 10 bits, and every budget item below is taken
over such a run. Between frames the line idles high, and the start edge of the
next frame reloads the phase.

=====================================================  ==========  ==============
Item, over a run of 10 bits (125 ns)                   Value       Source
=====================================================  ==========  ==============
allowed error of the run length, two samples           5.00 ns     specification
front-end frequency offset, ±1 %                       -1.25 ns    assumed
edge jitter at the pins, peak to peak                  -1.00 ns    assumed
duty-cycle distortion of front end and cable           -0.50 ns    assumed
IDDRX2F aperture, setup 0.365 ns and hold 0.055 ns     -0.42 ns    Trellis
edge clock jitter, peak to peak                        -0.10 ns    assumed
LVDS input buffer, 0.465 ns rising, 0.467 ns falling   0.00 ns     Trellis
margin                                                 1.73 ns
=====================================================  ==========  ==============

The margin is 0.69 samples. The frequency offset is the drift that the
receiver follows between edges, and the 1 % is the figure that the
specification's phase step arithmetic uses. A phase step
is a special case that the specification treats, and runs/phase_steps.md
gives the points where a two-sample step loses or doubles a bit.

Skew between pairs does not enter the budget. No decision compares the
samples of two links, and each receiver finds the phase of its own link at
the first start edge and follows it from there, so a board or cable skew
between pairs, or a difference in edge clock arrival across the 16 cells of a
bank, only moves the phase that one receiver settles on. The gearing start
puts every IDDRX2F of a bank on the same edge clock cycle
(doc/timing_signoff.rst), which keeps the sample order within each link and
is not needed between links. Every link pin is taken by an IDDRX2F in its own
I/O cell in run 10, and the path from the cell into the sample gearbox is
timed by nextpnr on sclk (155.0 to 199.3 MHz against 100 MHz).

Trigger command pair
~~~~~~~~~~~~~~~~~~~~

The command pair carries two bits per 25 ns crossing, 12.5 ns each, taken by
an IDDRX1F on mach, which samples the pin at both clock edges. COMMAND_PHASE
chooses the sample that starts a crossing. With the rising sample, the
default, the rising edge takes the trigger accept and the falling edge the
broadcast bit. With the falling sample the falling edge takes the accept bit
and the next rising edge the broadcast bit, and the accept bit is held for one
more mach cycle so that both bits of a crossing reach the decoder together.
The mach clock comes from the lower left PLL, fed by the machine clock pair
and compensated through its CLKOP feedback. The row for the clock network also
covers the LVDS buffer of the data (0.465 to 0.467 ns, Trellis), because the
delay of the PLL's own input path is not in the database.

The phase of the command bits against the machine clock at the pins is not
specified, so each sample is budgeted for its own assumed source. The rising
sample assumes a source that sends each bit centred on the clock edge that
samples it.

=====================================================  ==========  ==========
Command item, rising sample                            Setup       Hold
=====================================================  ==========  ==========
half bit on each side of the sampling edge (assumed)   6.25 ns     6.25 ns
command against clock at the source (assumed)          -1.00 ns    -1.00 ns
board mismatch between the pairs (assumed)             -0.20 ns    -0.20 ns
machine clock duty-cycle distortion (assumed)          -0.50 ns    -0.50 ns
mach PLL phase error and jitter (assumed)              -0.30 ns    -0.30 ns
clock network against PLL feedback (assumed)           -1.00 ns    -1.00 ns
IDDRX1F setup and hold (Trellis)                       -0.35 ns    -0.22 ns
margin                                                 2.89 ns     3.03 ns
=====================================================  ==========  ==========

The falling sample assumes a source that changes each bit after a clock edge,
as a source that launches the bits from registers on the machine clock does,
3.0 to 5.0 ns later at the pins with its output delay and the board. Each bit
is then taken at the next edge, one bit period after the edge that launched
it. The setup column takes the longest launch delay and the hold column the
shortest, since the next bit starts that long after the sampling edge.

=====================================================  ==========  ==========
Command item, falling sample                           Setup       Hold
=====================================================  ==========  ==========
one bit period from launching to sampling edge         12.50 ns    0.00 ns
launch delay after the clock edge (assumed)            -5.00 ns    3.00 ns
board mismatch between the pairs (assumed)             -0.20 ns    -0.20 ns
machine clock duty-cycle distortion (assumed)          -0.50 ns    -0.50 ns
mach PLL phase error and jitter (assumed)              -0.30 ns    -0.30 ns
clock network against PLL feedback (assumed)           -1.00 ns    -1.00 ns
IDDRX1F setup and hold (Trellis)                       -0.35 ns    -0.22 ns
margin                                                 5.14 ns     0.78 ns
=====================================================  ==========  ==========

A source of the second kind read with the rising sample has each bit change
at its sampling edge plus the launch delay, so the rising edge takes the
broadcast bit of the crossing before and every idle crossing reads as a
trigger. A source whose bits change closer to the clock edges than either
table allows fits neither sample and needs a DELAYG in the command path.

The trigger pin is taken by an IDDRX1F in its I/O cell in run 10, and the mach
paths from the cell met 128.2 to 140.0 MHz against 40 MHz.

Throttle outputs
~~~~~~~~~~~~~~~~

The four throttle lines are driven from fabric registers on sys. The
specification requires a change at the pins within 1 us of a threshold
crossing. O crosses a threshold when a trigger is written into the trigger
FIFO, and F when the occupancy that sys takes from an input FIFO with each
complete event passes ALMOST_FULL (specification, Input FIFO and Throttle). With FULL_EVENTS_ACTIVE above 0 the
almost-full flag changes instead when the trigger that completes a run of
events reaches sys, which takes the same path as O.

=====================================================  ==========  ==============
Item                                                   Value       Source
=====================================================  ==========  ==============
trigger FIFO write to the occupancy seen on sys        75.00 ns    specification
occupancy on sys to the state registers                200.00 ns   specification
state register to the pad buffer, worst of four seeds  9.22 ns     run 10, seed 4
LVCMOS33 output buffer                                 2.43 ns     Trellis
total                                                  286.65 ns
limit                                                  1000.00 ns  specification
margin                                                 713.35 ns
=====================================================  ==========  ==============

The first row is one mach and three sys cycles, the time the trigger FIFO's
write pointer takes through its synchronizer. The second is the bound of 12
sys cycles that the specification gives for a change of O or F.
An input FIFO's published pointer reaches sys in one trk and two sys cycles
(53 ns), inside the first row. The register-to-pad figure of the other seeds
was 7.91, 6.99 and 7.52 ns.

Routed I/O checks
~~~~~~~~~~~~~~~~~

`tools/check_io_timing.py doc/interface.rst LOG...` reads each nextpnr log of
a full place and route. nextpnr reports only the worst path from each clock to
a pad. The check fails when that path ends on a pin that no row below allows
or exceeds its limit. Each limit is the share of its budget left for the
routed path, after the Trellis delay of the pad buffer where the budget
counts one.

=======  =========================  =========  ==========================================
Clock    Endpoint                   Limit      Budget
=======  =========================  =========  ==========================================
sys      tts_*.I                    14.24 ns   throttle outputs, one sys cycle less
                                               2.43 ns
sdr      sdram_dq[*].T              0.00 ns    first write word, enable from the
                                               I/O cell, no routed path
osc      phy_reset_n.I              40.00 ns   quasi-static, one osc cycle
osc      clock_generation.*.STOP    40.00 ns   gearing start, one osc cycle
osc      clock_generation.*.RST     40.00 ns   gearing start, one osc cycle
=======  =========================  =========  ==========================================

It also fails when a pin below is not placed with a register in its I/O
cell, and when the log shows related clocks, clock skew or a hold violation,
which the hold arithmetic of doc/timing_signoff.rst excludes.

==================  ==================================
Pins                I/O cell register
==================  ==================================
link_in[*]          IDDRX2F
trigger_in          IDDRX1F
rgmii_rxd[*]        IDDRX1F, after a DELAYG
rgmii_rx_ctl        IDDRX1F, after a DELAYG
rgmii_txd[*]        ODDRX1F
rgmii_tx_ctl        ODDRX1F
rgmii_txc           ODDRX1F
sdram_clk           ODDRX1F
sdram_cke           ODDRX1F
sdram_cs_n          ODDRX1F
sdram_ras_n         ODDRX1F
sdram_cas_n         ODDRX1F
sdram_we_n          ODDRX1F
sdram_ba[*]         ODDRX1F
sdram_a[*]          ODDRX1F
sdram_dqm[*]        ODDRX1F
sdram_dq[*]         ODDRX1F and IDDRX1F, tristate register
==================  ==================================

`tools/check_io_timing.py` fails on run 10 on the sdr row, where the enable
still left a fabric register. In the place and route of commit 357d7a0 with
seed 1 no sdr path reaches a pad (runs/io_timing.md). A data pin enabled from the fabric shows as an sdr path
to its T input and exceeds the 0.00 ns limit. The tool has no other view of
the tristate registers, because the log names each I/O cell by one register
only.

Datagram types
--------------

The 8-byte datagram header is given in the specification, section Datagrams.

====  ===================  =========  ===============================================
Type  Datagram             Direction  Payload after the header
====  ===================  =========  ===============================================
1     data                 out        up to 366 fragment words
2     acknowledgement      in         none, bytes after the header are ignored
3     resend request       in         none, bytes after the header are ignored
4     register request     in         1 to 64 operations of 8 bytes
5     register reply       out        the request's operations with their results
6     block read reply     out        1 to 256 words
====  ===================  =========  ===============================================

A received datagram of type 1, 5, 6 or of an unknown type, and a register
request whose payload is not 8 to 512 bytes in multiples of 8, are dropped and
counted in REQUESTS_DROPPED, and so is a datagram to UDP_PORT whose UDP length
is not the IPv4 length minus 20 or is below 16. Acknowledgements and resend requests are accepted
from any source address. Only one host may therefore run the data stream.

Data stream
-----------

The data stream follows the specification, sections Datagrams and Resend
window. The host acknowledges with the first sequence number it has not yet
received in order. It must acknowledge every datagram within 0.4 ms of its
arrival and at least every 32 datagrams, discard duplicates and request a
missing datagram by its sequence number. The resend queue holds four
requests, and a request that finds it full is ignored and counted, so a host
sends at most four resend requests within its own repeat time, the numbers
nearest the one it expects first.

Data datagrams carry the session number in their tag field. After an eth
reset written by register the session steps by one and the sequence numbers
start again at SEQUENCE_START, with a datagram that carries the first flag.
The host keeps its session s together with e. A data datagram whose tag
equals s is handled by the rule of the specification (Receive side), and
datagram zero is no special case there. For any other tag t the host takes
u = (t - s) mod 2^16:

* When 1 <= u <= 32,767, the datagram starts a new session. The host drops
  the datagrams it holds, sets s to t and e to SEQUENCE_START, and then
  handles the datagram by the ordinary rule.
* Otherwise the datagram belongs to an older session. It is discarded and
  counted, and it is not acknowledged.

A host that starts while the device runs joins the stream from the registers.
It reads SESSION, WINDOW_BASE and WINDOW_NEXT in one request, SESSION first,
and sets s to SESSION and e to WINDOW_BASE. A block read of three words from
0x0029 does this. The datagrams from WINDOW_BASE on are then received, asked
for or resent by the retransmit timer, and none of them is lost. Only one host
runs the stream, so no other acknowledgement moves base after the read.
SEQUENCE_START is read once, before the host relies on it for a restart.

Register access
---------------

A register request holds 1 to 64 operations (see the specification, section
Register access). The flags and number fields of a request are ignored.

The register reply has type 5, flags zero, the request's tag and number zero.
It carries the request's operations in the same order, each with its opcode,
length and address unchanged and with this data field:

================  ==========================================================
Operation         Data field of the reply
================  ==========================================================
read              the value read
write             the write data
block read        the data field of the request
unknown opcode    the data field of the request (the operation is not
                  executed)
================  ==========================================================

A block read of length n - 1 reads the n addresses from its address upwards,
wrapping at 0xffff, and is answered by a block read reply with type 6, flags
zero, the request's tag, number zero and the n words in address order. Over
the SDRAM aperture it returns n consecutive SDRAM words.

Reads of unassigned addresses return zero, and writes to them and to read-only
registers are ignored. Bits above a register's field read as zero and are
ignored on a write.

The operations of a request are executed in order, and each is complete before
the next starts. A read thus sees all earlier writes of the same request.
Requests are executed in arrival order without interleaving, and their
register replies are sent in the same order. A register reply is sent when
all operations of its request have been executed. The block read replies of a
request are sent in the order of their operations, and they can come before
or after the request's register reply.

A write of RESET_SYS, RESET_ETH or RESET_RX in CONTROL is answered before the
reset starts. The reset is held while any register reply is outstanding, that
is from the moment a request is committed into the request buffer on sys
until the last byte of its reply's FCS has been passed to the RGMII output
registers. The Ethernet unit's replies_outstanding output falls within five
sys cycles of that byte, and the register file requests the reset in the next
cycle. A reply that is outstanding when the write executes, such as one to an
earlier request, is sent first as well. Requests that keep arriving can delay
the reset, so a host sends nothing after such a write until it has seen the
reply. A request that is still being received when the reset starts is lost.
Block read replies are not waited for, so an eth reset loses one that is
queued or on the wire, and its request must be repeated.

The settings below reach other clock domains as quasi-static values, and each
group is written at most once in SETTING_SPACING = 4 sys cycles (66.7 ns,
derived in the clock crossings document). A write to a group that was written
less than 4 sys cycles before waits, and it is carried out 4 sys cycles after
that write and answered as any write after that. Writes to other registers
and to other groups are not delayed.

=====  ==================================================================
Group  Registers
=====  ==================================================================
trk    MAX_WORDS, LOCK_LIMIT
mach   COMMAND_PHASE
sdr    SPY_START, SPY_END, SPY_MODE, PLAYBACK_START, PLAYBACK_END,
       PLAYBACK_PERIOD, PLAYBACK_REPEAT
=====  ==================================================================

The request buffer holds three requests of the largest size. A request that
arrives when there is no room for one more of the largest size is dropped
without a reply and counted in REQUESTS_DROPPED. A host that keeps at most
three requests outstanding does not lose one to lack of room. A request without
SDRAM access is answered within 50 us of its arrival when no other request
waits. Register replies go before data datagrams, and block read replies after
them, as the specification states. A frame being sent is not interrupted. The
sender chooses the next frame in the cycle after the framer takes the one
before, so a reply that becomes ready during a frame also waits for the frame
already chosen to follow it. It therefore waits for at most two frames, 24.6 us when both are
of the largest size (1,538 bytes of line time each).

A block read whose reply does not fit the bridge's reply buffer waits there
until the replies before it have left, and requests behind it wait with it.
The buffer holds 512 entries, one block read reply of 256 words with its 4
header entries and part of a second, and a block read needs room for its
length plus 7 entries before it executes. While data fills the line, block
read replies leave only when they have aged (specification, Select stage),
about one per 100 us. A register request queued behind a readback therefore
executes once the readback's last block read has found room, and its reply
then follows within two frames. A register request queued behind a request
of four block reads of 256 words is therefore answered within 360 us while
data fills the line, since three of the block read replies must age before
the last one finds room. In the unit testbench case "aged block
read", with datagrams of 366 words filling the line, a register read queued
behind a request of four block reads of 256 words was answered after
302 us. Without data on the line the block read replies follow each other
without a wait.

A host repeats a request whose reply has not come within its own time-out,
with a new tag, and takes the replies to either tag. The device cannot tell a
repeat from a new request, so a request is repeated only when executing it
twice leaves the same state as executing it once, and only when no reply of
any kind has come. A request with a register reply but a missing block read
reply is not repeated, because block read replies go after data and can
arrive late. A request is not safe when it contains one of the operations
below. Every other read and write is safe, including a write of SDRAM_ADDRESS
and a CONTROL write that carries only the held enables.

=================================================  ==========================================
Operation                                          Effect of a second execution
=================================================  ==========================================
write of CONTROL with any of bits 0 to 10 set      a second resync, counter clear or reset
two writes of CONTROL whose bits 16 and 17 differ  the capture or playback is stopped and
                                                   started again
read or write of an address from 0x0100 to 0x01ff  SDRAM_ADDRESS advances again, and a write
                                                   lands on the next word
block read that covers an address from 0x0100 to   SDRAM_ADDRESS advances again by the words
0x01ff                                             read there
=================================================  ==========================================

A request that writes SDRAM_ADDRESS before its aperture accesses leaves the
same state when it is executed twice. The host's register core still treats
it as unsafe and reports the lost reply, and the program that built the
request sends it again.

Register map
------------

R marks a read-only register, RW a register that can be read and written.
Defaults are set at power-on.

=============  ==================  ====  ===========  ===============================================
Address        Name                Acc.  Default      Contents
=============  ==================  ====  ===========  ===============================================
0x0000         ID                  R     0x48444151   identification, "HDAQ" in ASCII
0x0001         VERSION             R     0x00010003   release, major in 31-16, minor in 15-0
0x0002         CONTROL             RW    0            see below
0x0003         STATUS              R                  see below
0x0004         LINK_LOCKED         R                  bit n set when link n is locked
0x0005         LINK_BLOCKED        R                  bit n set when link n is blocked
0x0006         LINK_ENABLE         RW    0xffffffff   bit n set when link n is enabled
0x0010         LINK_TIMEOUT        RW    780          19-0, sys cycles
0x0011         MAX_WORDS           RW    256          11-0, words per event
0x0012         ALMOST_FULL         RW    768          10-0, input FIFO entries
0x0013         LOCK_LIMIT          RW    4            3-0, lock counter limit
0x0014         WAIT_CREDIT         RW    331          19-0, sys cycles per trigger
0x0015         WAIT_BURST          RW    12000        19-0, sys cycles
0x0016         REJOIN_MARGIN       RW    8            11-0, triggers
0x0017         TRIGGER_WARN        RW    48           8-0, trigger FIFO entries
0x0018         COMMAND_PHASE       RW    0            bit 0, command pair sample: 0 rising, 1 falling
0x0020         HOST_MAC_HIGH       RW    0            15-0, host MAC bits 47-32
0x0021         HOST_MAC_LOW        RW    0            host MAC bits 31-0
0x0022         HOST_IP             RW    0            host IPv4 address
0x0023         HOST_PORT           RW    0            15-0, host UDP port
0x0024         DEVICE_IP           RW    0x0a000002   device IPv4 address (10.0.0.2)
0x0025         DEVICE_MAC_HIGH     RW    0x0248       15-0, device MAC bits 47-32
0x0026         DEVICE_MAC_LOW      RW    0x44415100   device MAC bits 31-0
0x0027         UDP_PORT            RW    50000        15-0, device UDP port
0x0028         RESEND_TIMEOUT      RW    62500        eth cycles (0.5 ms)
0x0029         SESSION             R     0            15-0, session number of the data datagrams,
                                                      eth resets by register since power-on
0x002a         WINDOW_BASE         R                  base of the resend window as of the last
                                                      SESSION read
0x002b         WINDOW_NEXT         R                  next of the resend window as of the last
                                                      SESSION read
0x002c         SEQUENCE_START      RW    0            base and next after an eth reset
0x0030         WARNING_SET         RW    49           8-0, trigger FIFO entries
0x0031         WARNING_CLEAR       RW    32           8-0, trigger FIFO entries
0x0032         BUSY_SET            RW    72           8-0, trigger FIFO entries
0x0033         BUSY_CLEAR          RW    56           8-0, trigger FIFO entries
0x0034         FULL_LINKS_SET      RW    1            5-0, almost-full links
0x0035         FULL_LINKS_CLEAR    RW    0            5-0, almost-full links
0x0036         FULL_EVENTS         RW    0            7-0, events in a row before almost full, as written
0x0037         FULL_EVENTS_ACTIVE  R     0            3-0, FULL_EVENTS in force (specification, Throttle)
0x0038         EVENT_NUMBER        R                  23-0, event number of the newest fragment that
                                                      the builder has started (its fragment header 0)
0x0039         TRIGGER_PEAK        R                  8-0, peak trigger FIFO occupancy
0x0040         SPY_START           RW    0            22-0, first word of the spy ring
0x0041         SPY_END             RW    0x800000     23-0, word after the spy ring
0x0042         SPY_MODE            RW    0            1-0, stop condition
0x0043         SPY_COUNT           RW    1024         23-0, fragments
0x0044         SPY_POINTER         R                  22-0, word after the last one in the SDRAM
0x0045         SPY_FRAGMENTS       R                  fragment trailers captured
0x0046         SDRAM_ADDRESS       RW    0            22-0, word of the next aperture access
0x0048         PLAYBACK_START      RW    0            22-0, first word of the playback region
0x0049         PLAYBACK_END        RW    0            23-0, word after the playback region
0x004a         PLAYBACK_PERIOD     RW    1000         23-0, sdr cycles between fragments
0x004b         PLAYBACK_REPEAT     RW    0            15-0, passes, zero for no limit
0x004c         PLAYBACK_FRAGMENTS  R                  fragments played back
0x0050         TRIGGERS            R                  triggers written into the trigger FIFO
0x0051         TRIGGERS_LOST       R                  lost triggers
0x0052         COMMAND_ERRORS      R                  broadcast frames with a parity or stop error
0x0053         FRAGMENTS           R                  fragment trailers written
0x0054         FRAMES_BAD          R                  received frames dropped for a bad FCS, RX_ER or a
                                                      length below 64 bytes
0x0055         REQUESTS_DROPPED    R                  datagrams dropped as malformed or for room
0x0056         MESSAGES_IGNORED    R                  acknowledgements and resend requests ignored
0x0057         RETRANSMITS         R                  datagrams sent again
0x0100-0x01ff  SDRAM_APERTURE      RW                 SDRAM word at SDRAM_ADDRESS
0x0200-0x021f  OCCUPANCY           R                  10-0, input FIFO entries of link n
0x0220-0x023f  OCCUPANCY_PEAK      R                  10-0, peak of OCCUPANCY
0x1000-0x11ff  ERROR_COUNT         R                  counter of link (address >> 4) & 31, kind
                                                      address & 15
=============  ==================  ====  ===========  ===============================================

SESSION, WINDOW_BASE and WINDOW_NEXT are one snapshot of the eth domain.
The session in use, base and next cross to sys together by a request and
acknowledge handshake around a held copy, a new one every few cycles. A read
of SESSION copies the newest snapshot that has reached sys into a copy on sys
and returns its session, and WINDOW_BASE and WINDOW_NEXT return the base
and next of that copy until the next read of SESSION. Requests are executed
without interleaving, so SESSION, WINDOW_BASE and WINDOW_NEXT read in this
order in one request belong together. Base and next can move after the
snapshot, because the snapshot is up to 0.3 us old when it is copied. The
copy holds zero until the first read of SESSION after power-on.

The device MAC default is 02:48:44:41:51:00. The counters at 0x0050 to 0x0057,
the peaks and the error counters are cleared by a counter clear. A reset of
one domain alone neither adds nor drops a count, and a reset of sys, eth or
rx alone neither clears nor steps FRAMES_BAD, REQUESTS_DROPPED,
MESSAGES_IGNORED or RETRANSMITS. The error counter kinds are listed in the
specification, section Counters, and kind 15 of each link counts its resync
cuts.

CONTROL fields
~~~~~~~~~~~~~~

Bits 0 to 10 act when a one is written and read as zero. Bits 16 and 17 are
held as written. The other bits are zero.

====  =================  ======================================================
Bit   Name               Action
====  =================  ======================================================
0     RESYNC             start a resync
1     COUNTER_CLEAR      clear the counters, peaks and global counters
2     RESET_SCLK_LEFT    reset sclk_l
3     RESET_SCLK_RIGHT   reset sclk_r
4     RESET_TRK_LEFT     reset trk_l
5     RESET_TRK_RIGHT    reset trk_r
6     RESET_SYS          reset sys once no register reply is outstanding
7     RESET_MACH         reset mach
8     RESET_ETH          reset eth once no register reply is outstanding
9     RESET_RX           reset rx once no register reply is outstanding
10    RESET_SDR          reset sdr
16    SPY_ENABLE         run the spy capture
17    PLAYBACK_ENABLE    send playback fragments in place of live data
====  =================  ======================================================

STATUS fields
~~~~~~~~~~~~~

=======  =====================  =========================================================
Bits     Name                   Meaning
=======  =====================  =========================================================
0        READY                  throttle state Ready
1        WARNING                throttle state Warning
2        BUSY                   throttle state Busy
3        OUT_OF_SYNC            throttle state Out of Sync
4        MACHINE_CLOCK          the watchdog sees the machine clock
5        MACHINE_PLL            the mach PLL is locked
6        LEFT_PLL               the left PLL (trk_l, eclk_l, sys) is locked
7        RIGHT_PLL              the right PLL (trk_r, eclk_r) is locked
8        ETHERNET_PLL           the PLL of eth and sdr is locked
9        RESYNC_NEEDED          a resync is needed
10       COUNT_RESET_NEEDED     an event counter reset is needed
11       FLUSH                  a flush is in progress
12       COUNTER_CLEAR          a counter clear pass is running
13       SDRAM_READY            the SDRAM is initialized
14       SPY_RUNNING            the spy is capturing
15       SPY_WRAPPED            the spy ring has wrapped since spy enable was set
16       SPY_OVERFLOW           the capture stopped because the spy FIFO was full
17       PLAYBACK_RUNNING       playback is sending fragments
18       ALMOST_FULL            the almost-full flag of the throttle is set
28-20    OCCUPANCY              trigger FIFO occupancy seen on sys
=======  =====================  =========================================================

Bits 3 to 0 equal the four throttle lines.

Colliding requests
------------------

Messages from the host are handled in the order in which they arrive. The
table gives the outcome where two requests meet on one address or resource.

==============================  ===========================================================
Requests                        Outcome
==============================  ===========================================================
acknowledgement and resend      If the acknowledgement releases the datagram first, the
request for one sequence        resend request is ignored and counted. If the resend
number                          request comes first, the datagram is queued, and it is
                                removed again if the acknowledgement arrives before the
                                frame ahead of it starts on the line, which is when the
                                select stage takes the request. A resend that the select
                                stage has taken is sent whole.
                                The host discards a copy it already has. An
                                acknowledgement carrying the requested number itself
                                does not release that datagram, so both act.
resend request and retransmit   Both use the one resend queue. The datagram is sent once
timeout for the same datagram   if the second arrives while it is still queued, and twice
                                if it arrives after the first resend has started. The
                                order is free, and the host discards the duplicate.
register write during a resync  Executed at once. A write of RESYNC joins the running
                                flush. Builder settings take effect from the first
                                fragment after the flush. A reset written during a flush
                                happens at once, and a sys reset ends the flush and sets
                                resync needed again.
write to a configuration        The builder takes its settings when it pops a trigger,
register while the builder      so the fragment in progress uses the old value and the
uses it                         next one the new value. MAX_WORDS and LOCK_LIMIT reach
                                trk within 1 us, and an event or frame in progress then
                                can see either value. Ethernet settings apply from the
                                next frame.
block read during data          Block read replies go out between data frames when the
                                line is free, and data is not delayed beyond one frame.
                                A reply that has waited 100 us goes ahead of the next
                                new datagram, at most once per 100 us. The words are read
                                when the operation executes. The order of block read
                                replies and data datagrams is free.
SESSION read and a later        The acknowledgement moves base on eth, and WINDOW_BASE
acknowledgement or data         and WINDOW_NEXT keep the snapshot taken at the SESSION
datagram                        read. A read of SESSION that comes after them shows the
                                new base and next.
SEQUENCE_START write and        A write that executes before the write of RESET_ETH, in
RESET_ETH                       the same request or an earlier one, is used by that
                                reset. A later write waits for the next eth reset.
two writes of RESET_ETH before  The reset waits for the reply and the two requests are
the reset starts                merged into one reset. SESSION steps once.
SESSION read and an eth reset   No request executes while eth is in reset. A read after
                                the reset returns the new session, and WINDOW_BASE and
                                WINDOW_NEXT then show SEQUENCE_START or the numbers sent
                                since.
two register requests back to   The second request starts when the first has been
back                            executed, and the replies leave in arrival order. A
                                request that finds no room is dropped and counted.
                                Requests from two hosts are handled in the same way,
                                and each reply goes to the source of its own request.
reset write and a later         A request committed before the reset starts is
register request                answered before it, and the reset waits for that
                                reply. A request that arrives after the reset has
                                started is lost.
FULL_EVENTS or ALMOST_FULL      FULL_EVENTS_ACTIVE takes the new value in the cycle
write and an event within one   after the write executes. An event that arrives in the
sys cycle of it                 cycle of the write or the next one is compared with the
                                old value, and later cycles with the new one. The run
                                count is kept, so a value in force at or below it sets
                                the almost-full flag in the second cycle after the write
                                while F holds (specification, Throttle).
two writes of one quasi-static  The second write is carried out and answered 4 sys
setting group                   cycles after the first (Register access), so the
                                destination clock sees each value.
counter clear during counting   A strobe counted before the scanner visits its slot is
                                dropped and one after it is kept. A read during the pass
                                returns the old value or the cleared one.
resync broadcast and register   A resync that arrives while a flush runs joins it, so
resync together                 there is one flush and Out of Sync clears once. A resync
                                that arrives after the flush has finished starts a second
                                one.
counter read while the scanner  The read returns the value before or after the visit.
updates it                      The order is free.
aperture read and spy write     A read sent after a read of SPY_POINTER returns every
to one SDRAM word               word below the value read as the spy wrote it, unless the
                                ring has turned over the word since. A word at or past
                                that value is the old or the new word, and the order is
                                free. A spy write into the read-ahead restarts it, so a
                                word from before such a write is never returned once a
                                SPY_POINTER value that includes the write has been read.
both enables set by one write   Playback runs and the spy does not start.
request during a sys reset      The request is dropped without a reply or a count.
aperture write and a later      The write discards the read-ahead. A read that follows
aperture read of the same word  it, after SDRAM_ADDRESS is set back to that word,
                                returns the new value.
aperture write and spy write    Each is a burst that writes its own words only. The one
to one SDRAM word or block      the controller serves last is kept, and the spy goes
                                first when both wait. Other words of the block are not
                                changed.
aperture access while the       The access waits until the SDRAM is initialized again
SDRAM is reset or initialized   and is then served.
read of SPY_POINTER,            The read returns the value from before the reset or
SPY_FRAGMENTS or                zero. Once a read has returned zero, later reads return
PLAYBACK_FRAGMENTS during an    zero until the spy or playback counts again.
sdr reset
register access, spy writes     Each burst is served whole. Refresh goes first, then the
and playback reads on one bank  spy, playback and register access. Register access
                                waits while spy or playback bursts wait, which the spy
                                FIFO and the playback buffer bound to a few
                                microseconds.
PLAYBACK_ENABLE set while the   The spy completes that fragment. Playback reads each
spy finishes a fragment         word as it is when its burst is read, so a region that
                                overlaps the fragment gives either state. The host
                                waits for SPY_RUNNING to clear before it starts a
                                playback of the capture.
SPY_ENABLE cleared and set      The capture in progress ends after the fragment's
within one fragment             trailer, and the new capture starts at SPY_START with
                                the next fragment header 0.
==============================  ===========================================================

Run file
--------

The host program daq-receive writes the fragments of a run into a run file in
the order of their sequence numbers. The file starts with a header of 16
bytes, and each fragment follows as a record header of 24 bytes and its words.
Header fields are little-endian. The fragment words are stored exactly as the
data datagrams carried them, most significant byte first.

=====  ==========  ===========================================================
Bytes  Field       Contents
=====  ==========  ===========================================================
0-7    magic       "HDAQRUN" followed by a zero byte
8-11   version     format version, 1
12-15  reserved    zero
=====  ==========  ===========================================================

=====  ==========  ===========================================================
Bytes  Field       Contents
=====  ==========  ===========================================================
0-3    words       fragment words that follow the record header
4-7    sequence    sequence number of the fragment's first datagram
8-9    session     session number of its datagrams (tag field)
10-15  reserved    zero
16-23  arrival     arrival of the datagram that completed the fragment, in ns
                   on the host's monotonic clock
=====  ==========  ===========================================================

A reader rejects a file whose magic or version differs. A file that ends
inside a record was cut short, and the records before it are whole. Only
complete fragments are written. The datagrams of a fragment that was not
received whole, as after a join in the middle of a fragment or a device
restart, are counted as one broken fragment and left out.
