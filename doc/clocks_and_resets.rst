Clocks and resets
=================

The concentrator runs on thirteen clock nets from four PLLs, two edge clock
synchronizers, two clock dividers and two clock pins. Ten of them clock fabric
logic and are the clock domains of the design. The edge clocks drive only the
input gearing, and the 90 degree Ethernet clock only the rgmii_txc pin. Each
domain has one reset synchronizer in rtl/top/clocks.sv, except rx, whose
synchronizer is in rtl/eth/ethernet.sv. This document is read from rtl/top,
rtl/common and the units that instantiate the synchronizers. The clock
crossings themselves are listed in doc/clock_crossings.rst.

Clocks
------

=================================  =========  =================================  =================  ==================================
Clock (net)                        Frequency  Source                             Phase              Buffer and network
=================================  =========  =================================  =================  ==================================
osc (osc_25m)                      25 MHz     oscillator pin A12 (PCLKT0_0)      reference          DCCA, primary network, and CLKI of
                                                                                                    the upper left, upper right and
                                                                                                    lower right PLLs
eclk_l (edge_clock_left)           200 MHz    upper left PLL, CLKOS              0, with trk_l      ECLKSYNCB, edge clock of bank 7
eclk_r (edge_clock_right)          200 MHz    upper right PLL, CLKOS             0, with trk_r      ECLKSYNCB, edge clock of bank 2
sclk_l (sample_clock_left)         100 MHz    CLKDIVF of eclk_l, divide by 2     rising edge on an  DCCA, primary network
                                                                                 eclk_l edge
sclk_r (sample_clock_right)        100 MHz    CLKDIVF of eclk_r, divide by 2     rising edge on an  DCCA, primary network
                                                                                 eclk_r edge
trk_l (track_clock_left)           50 MHz     upper left PLL, CLKOP (feedback)   aligned to osc     DCCA, primary network
trk_r (track_clock_right)          50 MHz     upper right PLL, CLKOP (feedback)  aligned to osc     DCCA, primary network
sys (system_clock)                 60 MHz     upper left PLL, CLKOS2             0, with trk_l      DCCA, primary network
mach (machine_clock)               40 MHz     lower left PLL, CLKOP (feedback)   aligned to the     DCCA, primary network
                                                                                 machine clock pin
eth (ethernet_clock)               125 MHz    lower right PLL, CLKOP (feedback)  aligned to osc     DCCA, primary network
eth + 90 (ethernet_clock_shifted)  125 MHz    lower right PLL, CLKOS             2.0 ns after eth   DCCA, primary network
sdr (sdram_clock)                  100 MHz    lower right PLL, CLKOS2            0, with eth        DCCA, primary network
rx (rgmii_rxc)                     125 MHz    PHY, pin D13 (PCLKT1_0)            edge-aligned with  DCCA, primary network
                                                                                 rgmii_rxd
=================================  =========  =================================  =================  ==================================

A phase of 0 means that the output's rising edges fall on rising edges of the
feedback output of the same PLL. The edges of trk_l, eclk_l and sys
therefore coincide every 100 ns, and those of eth and sdr every 40 ns. The
phase of sclk against trk is not fixed, because the edge clock starts on an
arbitrary eclk cycle, so sclk can rise on either eclk edge of its cycle. The
sample FIFO between them is a Gray-coded dual-clock FIFO, so the transfer
does not depend on that phase.

The buffer column is taken from the log of nextpnr-ecp5 0.11.1 on the full
design, seed 1, from commit 3c3b600, whose RTL is that of the run 10 commit.
That run ended during placement with exit status 241 and gave no routed
result, but its packing and global promotion were complete. nextpnr promotes the two edge clocks to the edge clocks of banks 7 and 2
and puts the other eleven clocks on DCCAs, 11 of the 56:

::

   Info: Promoted 'edge_clock_left' to bank 7 ECLK0.
   Info: Promoted 'edge_clock_right' to bank 2 ECLK0.
   Info:     promoting clock net track_clock_left to global network
   Info:     promoting clock net ethernet_clock_shifted to global network
   Info:                  DCCA:      11/     56    19%

The 90 degree Ethernet clock has a single load, the ODDRX1F of rgmii_txc, and
is promoted all the same, so TXC and the transmit data are clocked from the
primary network. Runs 2 and 5 of runs/place_and_route.md report ten DCCAs,
at a time when sdr drove no internal path.

PLLs
----

The PLLs are fixed to their sites with ``BEL`` attributes, because nextpnr
ignores a ``LOC`` on a PLL. Each feeds back from CLKOP. The phase of an output
is CPHASE minus the CPHASE of CLKOP, in VCO cycles, plus FPHASE in eighths of a
VCO cycle, which is the convention of the Project Trellis PLL calculator
(ecppll).

============  ====================  ==============  ==========  ========  ====================================================
PLL           Site                  Reference       CLKI_DIV,   VCO       Outputs (DIV, CPHASE, FPHASE)
                                                    CLKFB_DIV
============  ====================  ==============  ==========  ========  ====================================================
upper left    X1/Y4/EHXPLL_UL       osc             1, 2        600 MHz   CLKOP trk_l (12, 11, 0), CLKOS eclk_l (3, 11, 0),
                                                                          CLKOS2 sys (10, 11, 0), CLKOS3 off
upper right   X125/Y4/EHXPLL_UR     osc             1, 2        600 MHz   CLKOP trk_r (12, 11, 0), CLKOS eclk_r (3, 11, 0),
                                                                          CLKOS2 and CLKOS3 off
lower left    X2/Y94/EHXPLL_LL      machine clock   1, 1        600 MHz   CLKOP mach (15, 14, 0), the others off
                                    pin W2
lower right   X124/Y94/EHXPLL_LR    osc             1, 5        500 MHz   CLKOP eth (4, 3, 0), CLKOS eth + 90 (4, 4, 0),
                                                                          CLKOS2 sdr (5, 3, 0), CLKOS3 free
============  ====================  ==============  ==========  ========  ====================================================

The loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are set on every PLL, because
nextpnr writes zero for a missing one and the loop then does not lock. The
machine clock pin sits on the dedicated input of the lower left PLL
(LLC_GPLL0T_IN). The edge clock synchronizers of the left banks accept only
CLKOP and CLKOS of the two left PLLs and those of the right banks only those
of the two right PLLs (doc/pins_and_banks.rst), so each side PLL drives its
edge clock from CLKOS. The free CLKOS3 of the lower right PLL can later move
the SDRAM clock pin in steps of 0.25 ns (interface specification, SDRAM timing
budget).

Edge clocks and gearing
-----------------------

Each side has one ECLKSYNCB, one CLKDIVF with ``DIV("2.0")`` and 16 IDDRX2F
cells, one per link. The IDDRX2F cells take eclk at ECLK and sclk at SCLK and
give four samples per sclk cycle. The divider and the gearboxes must start on
the same eclk cycle, so edge_clock_start (rtl/top/edge_clock_start.sv) runs
this sequence on osc for each side once the local PLLs are locked:

=================  ==================================================================
osc cycle          Step
=================  ==================================================================
0                  local_clocks_ready rises. STOP of the ECLKSYNCB and RST of the
                   CLKDIVF and of every IDDRX2F of the side are asserted.
8                  RST of the CLKDIVF and of the IDDRX2F cells is released while the
                   edge clock is still stopped.
16                 STOP is released and the edge clock starts.
24                 ready rises. It releases the sclk and trk resets of the side.
=================  ==================================================================

A drop of local_clocks_ready returns both sides to the stopped state at once.
The sclk reset of a side never reaches the divider or the gearboxes, so a
register reset of sclk_l or sclk_r leaves the gearing running.

Clocks at the pins
------------------

==================================  ==========================  ===========================
Pins                                Cell                        Clock at the cell
==================================  ==========================  ===========================
link_in[15:0]                       IDDRX2F                     eclk_l and sclk_l
link_in[31:16]                      IDDRX2F                     eclk_r and sclk_r
trigger_in                          IDDRX1F                     mach, rising edge first
rgmii_rxd[3:0], rgmii_rx_ctl        DELAYG (SCLK_ALIGNED),      rx
                                    IDDRX1F
rgmii_txd[3:0], rgmii_tx_ctl        ODDRX1F                     eth
rgmii_txc                           ODDRX1F, D0 = 1, D1 = 0     eth + 90
sdram_clk                           ODDRX1F, D0 = 0, D1 = 1     sdr, inverted at the pin
sdram commands, address, masks      ODDRX1F, both inputs equal  sdr
sdram_dq[31:0] out                  ODDRX1F, enable from a      sdr
                                    fabric register
sdram_dq[31:0] in                   IDDRX1F, rising edge used   sdr
throttle lines (tts_*)              fabric registers            sys
phy_reset_n                         fabric register             osc
==================================  ==========================  ===========================

Resets
------

Every reset synchronizer is a reset_sync (rtl/common/reset_sync.sv), a chain
of three flip-flops that starts at one at configuration and is released on
the third rising edge of its own clock after the input falls. A domain whose
clock has not started stays in reset. The two-flop sync_bits is used only
for levels, never for a reset.

The domain resets of trk, sys, eth, rx and sdr, and a register reset of
mach or a loss of its PLL lock, also assert on the third edge of their own clock after the input
rises (ASSERT_ON_CLOCK). A reset that came from osc at once would reach the
registers of the domain at different times, and logic that the reset does
not clear (the register values, the counters, the snapshot copies) could
take a mixture of old and cleared state on the next edge. Each input is a
single osc register, so the synchronizer never samples a glitch. The sample
resets assert at once, because sclk stops while the gearing starts, and so
does the mach reset when the watchdog finds the machine clock missing, since
no edge follows it then. Every other reset_sync, such as the power-on
resets of units, asserts at once.

===================  =========  ==========================================  ==========================================
Reset                Clock      Asserted by                                 Released
===================  =========  ==========================================  ==========================================
power_good           osc        configuration (flip-flop initial value)     16 osc cycles after configuration,
                                                                            never asserted again
oscillator_reset     osc        power_good low                              3 osc cycles after power_good
local_clocks_ready   osc        oscillator_reset, or any of the three       one osc cycle after all three locks have
                                local PLL locks low (through sync_bits)     passed a two-flop synchronizer
gearing_reset_l, _r  osc        oscillator_reset, local_clocks_ready low    step 8 of the edge clock start
sample_reset_l, _r   sclk       gearing not ready, or a register reset      3 sclk cycles after both end
                                of sclk_l or sclk_r
track_reset_l, _r    trk        gearing not ready, or a register reset      3 trk cycles after both end
                                of trk_l or trk_r
system_reset         sys        local_clocks_ready low, or a register       3 sys cycles after both end
                                reset of sys, 3 sys cycles after it rises
machine_reset        mach       power_good low or the watchdog's machine    3 mach cycles after all end
                                clock missing, at once; mach PLL unlocked
                                or a register reset of mach, 3 mach cycles
                                after it rises
ethernet_reset       eth        local_clocks_ready low, or a register       3 eth cycles after both end
                                reset of eth
receive_reset        rx         ethernet_reset, or a register reset of rx   3 rx cycles after both end, once the PHY
                                                                            drives rgmii_rxc
sdram_reset          sdr        local_clocks_ready low, or a register       3 sdr cycles after both end
                                reset of sdr
===================  =========  ==========================================  ==========================================

A few units keep state across a domain reset and take a power-on reset of
their own, a reset_sync of oscillator_reset on their clock. These are the
register values (registers.sv, on sys), the counters and their pre-counters
(counters.sv, on sys, trk_l, trk_r and mach), the Ethernet status counts and
their crossing (ethernet.sv, on eth and sys) and the SDRAM unit's settings and
training result (sdram_unit.sv, on sys and sdr). A register reset of one
domain leaves all of them alone.

The sender and the SDRAM unit's datagram selection take the sys reset from
the fragment buffer's eth side, because a sys reset clears the buffer under
them. The eth side's acknowledge of the sys side's reset request is the cut,
raised on the edge on which that side closes. The SDRAM unit takes the sdr
reset through two flip-flops of sdr (sdram_clear) and clears every sdr
register of the unit from that copy, on the clock or, in the common cores,
through their asynchronous reset from that register. Each link receiver restarts its
phase tracker and deframer through a reset_sync on trk whenever its sample
FIFO is not ready, so a sclk reset alone restarts the receiver as the
specification requires.

Power-on release order
----------------------

#. Configuration ends. osc runs, power_good rises after 16 osc cycles and
   oscillator_reset falls 3 osc cycles later (0.76 us).
#. The three local PLLs lock. local_clocks_ready rises about three osc
   cycles after the last lock.
#. sys, eth and sdr leave reset 3 cycles of their own clock later. The power
   resets of the register file and of the other units above are released 3
   cycles after their clocks start, which is no later than the domain resets.
#. 24 osc cycles (0.96 us) after local_clocks_ready each side has started its
   edge clock, and sclk and trk of that side leave reset 3 cycles later.
#. rx leaves reset 3 rgmii_rxc cycles after the eth reset, once the PHY
   drives its receive clock.
#. The mach domain leaves reset when the mach PLL is locked and the watchdog
   has seen the machine clock toggle within every 8 osc cycles for 4,096 osc
   cycles (164 us), 3 mach cycles after the watchdog's request falls.
#. Each dual-clock FIFO accepts transfers once both of its sides are out of
   reset (below). The trigger FIFO is therefore the last to open.
#. The SDRAM controller waits 200 us from the end of the sdr reset,
   initializes and trains the SDRAM and then sets SDRAM_READY.
#. phy_reset_n rises 2^18 osc cycles (10.5 ms) after local_clocks_ready.
   Only the power-on reset restarts this count, so no domain reset by
   register reaches the PHY.

The event numbering is not in step after power-on, which counts as a sys and
a mach reset. The throttle shows Out of Sync until a resync and an event
counter reset have both arrived (user guide, Power-up).

Register resets of one domain
-----------------------------

A one written to a reset bit of CONTROL (bits 2 to 10) toggles one bit of
reset_toggle on sys. The toggles cross to osc through sync_bits, where
reset_requests stretches each change into a request of 64 osc cycles
(2.56 us). The request enters the domain's reset_sync, so the domain is in
reset from a few cycles after the request rises until 3 of its own cycles
after it falls. The resets of sys, eth and rx are held back on sys until no
register reply is outstanding, so the reply to the writing request leaves
first. The mach request is also raised while the watchdog misses the machine
clock, and it holds for as long as the clock is missing.

============  ========================  ============  ======================================
CONTROL bit   Domain                    Deferred      Reset synchronizer
============  ========================  ============  ======================================
2, 3          sclk_l, sclk_r            no            sample_left_sync, sample_right_sync
4, 5          trk_l, trk_r              no            track_left_sync, track_right_sync
6             sys                       yes           system_sync
7             mach                      no            machine_sync
8             eth                       yes           ethernet_sync, which also resets rx
9             rx                        yes           receive_request_sync (rx only)
10            sdr                       no            sdram_sync
============  ========================  ============  ======================================

What a reset of each domain clears, and what the other domains see, is given
in the specification (Resets) and, with its cost to a run, in the user guide.

Dual-clock FIFO resets
----------------------

Every dual-clock FIFO (async_fifo, input_fifo and the fragment buffer) takes
on each side a reset that is released on that side's clock, and the reset
closes its side at once. The other side learns of it only through the reset
handshake (clock crossings, Reset handshakes and reset copies) and closes a
few cycles later. Each side's registers are cleared on its own clock while
the side is closed. A reset of either domain therefore empties the whole FIFO,
and no register of the other domain sees the clear arrive between its clock
edges.

The reset side sees the other side's acknowledge through two flip-flops
again after its reset ends and then drops its request. The other side sees
that after 2 or 3 cycles of its clock and opens a cycle later, and the reset
side sees the acknowledge fall after 2 or 3 of its own cycles and opens a
cycle later. The input FIFOs first register each domain reset twice in their
own domain, next to the link, because one synchronizer drives all 32 of
them. The opening times of their ports are given in the specification (Input
FIFO).

Ports on a divided clock
------------------------

The divided clocks are sclk_l and sclk_r, made by CLKDIVF from the edge
clocks. The PLL outputs are taken as clocks of their own. The ports below
carry data on a divided clock or on a phase of another clock, and each gets
the clock named at the boundary.

===============================================  =====================================  ==============================
Port                                             Clock it gets at the boundary          Source of that clock
===============================================  =====================================  ==============================
IDDRX2F SCLK, links 0 to 15 (link_inputs)        sclk_l                                 CLKDIVF of eclk_l
IDDRX2F SCLK, links 16 to 31 (link_inputs)       sclk_r                                 CLKDIVF of eclk_r
IDDRX2F ECLK of each side                        eclk_l, eclk_r                         the side's ECLKSYNCB
link_inputs.link_samples, 4 bits per link        sclk of the link's side                the IDDRX2F outputs
link_receiver.sample_clock and .samples          sclk of the link's side (``LEFT``      the same CLKDIVF as its
                                                 selects both)                          IDDRX2F
link_receiver sample FIFO write port             sclk of the link's side                as above
link_receiver.sample_reset                       sample_reset of that side              reset_sync on that sclk
CLKDIVF CLKI                                     eclk of its side                       ECLKSYNCB
rgmii_transmit.ethernet_clock_shifted            eth + 90                               CLKOS of the lower right PLL
sdram_pins.sdram_clock_shifted                   sdr (tied at the top level)            CLKOS2 of the lower right PLL
===============================================  =====================================  ==============================

Departures from the rules
-------------------------

The following places in the RTL do not follow the rules above, or follow them
only in part.

* The RST inputs of the CLKDIVF and of every IDDRX2F come from a register on
  osc (gearing_reset_l and _r), not from a register on sclk or eclk. They are
  released while the ECLKSYNCB holds the edge clock stopped, so no clock edge
  of either cell meets the release. This is the start sequence above, and it
  relies on STOP acting before the divider runs.
