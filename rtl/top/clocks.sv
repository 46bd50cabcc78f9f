module clocks (
  input  logic osc_25m,
  input  logic machine_clock_in,

  input  logic sample_left_reset_request,
  input  logic sample_right_reset_request,
  input  logic track_left_reset_request,
  input  logic track_right_reset_request,
  input  logic system_reset_request,
  input  logic machine_reset_request,
  input  logic machine_absent,
  input  logic ethernet_reset_request,
  input  logic sdram_reset_request,

  output logic oscillator_clock,
  output logic oscillator_reset,

  output logic edge_clock_left,
  output logic edge_clock_right,
  output logic gearing_reset_left,
  output logic gearing_reset_right,
  output logic sample_clock_left,
  output logic sample_clock_right,
  output logic sample_reset_left,
  output logic sample_reset_right,
  output logic track_clock_left,
  output logic track_clock_right,
  output logic track_reset_left,
  output logic track_reset_right,
  output logic system_clock,
  output logic system_reset,
  output logic machine_clock,
  output logic machine_reset,
  output logic machine_locked,
  output logic ethernet_clock,
  output logic ethernet_clock_shifted,
  output logic ethernet_reset,
  output logic sdram_clock,
  output logic sdram_reset,
  output logic local_clocks_ready,
  output logic left_locked,
  output logic right_locked,
  output logic ethernet_locked
);

  logic pll_edge_left, pll_edge_right;
  logic feedback_left, feedback_right, feedback_machine, feedback_ethernet;

  assign oscillator_clock = osc_25m;

  // unused pll outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */

  // upper left: 25 MHz x 24 = 600 MHz vco, trk 50, eclk 200, sys 60
  // loop filter attributes are the values the vendor tool picks for these
  // ratios; nextpnr writes zero for any that is missing, and the loop does not lock
  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(11), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED")
  ) left_pll (
    .CLKI(osc_25m), .CLKFB(feedback_left),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(feedback_left), .CLKOS(pll_edge_left), .CLKOS2(system_clock), .CLKOS3(),
    .LOCK(left_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign track_clock_left = feedback_left;

  // upper right: same vco, trk 50, eclk 200
  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED")
  ) right_pll (
    .CLKI(osc_25m), .CLKFB(feedback_right),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(feedback_right), .CLKOS(pll_edge_right), .CLKOS2(), .CLKOS3(),
    .LOCK(right_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign track_clock_right = feedback_right;

  // lower left: machine clock, 40 MHz x 15 = 600 MHz vco
  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(15), .CLKOP_CPHASE(14), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("DISABLED"), .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED")
  ) machine_pll (
    .CLKI(machine_clock_in), .CLKFB(feedback_machine),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(feedback_machine), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(machine_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign machine_clock = feedback_machine;

  // lower right: 25 MHz x 20 = 500 MHz vco, eth 125, eth + 90 degrees, sdr 100
  // CLKOS_CPHASE is one vco cycle (2 ns) later than CLKOP, a quarter of 8 ns
  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED")
  ) ethernet_pll (
    .CLKI(osc_25m), .CLKFB(feedback_ethernet),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(feedback_ethernet), .CLKOS(ethernet_clock_shifted), .CLKOS2(sdram_clock), .CLKOS3(),
    .LOCK(ethernet_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign ethernet_clock = feedback_ethernet;

  // The power-on counter has no reset and relies on the value its flops
  // take at configuration, so its declarations carry initial values.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_count = '0;
  logic       power_good = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_25m) begin
    if (!power_good) power_count <= power_count + 4'd1;
    power_good <= power_good | (&power_count);
  end

  reset_sync oscillator_reset_sync (.clock(osc_25m), .reset_in(!power_good), .reset_out(oscillator_reset));

  // local pll lock, seen on osc
  logic [2:0] local_locked;

  sync_bits #(.WIDTH(3)) local_lock_sync (
    .clock(osc_25m), .reset(oscillator_reset),
    .d({ethernet_locked, right_locked, left_locked}), .q(local_locked)
  );

  always_ff @(posedge osc_25m or posedge oscillator_reset) begin
    if (oscillator_reset) local_clocks_ready <= 1'b0;
    else                  local_clocks_ready <= &local_locked;
  end

  // edge clock start
  logic stop_left, stop_right;
  logic gearing_ready_left, gearing_ready_right;

  edge_clock_start left_start (
    .clock(osc_25m), .reset(oscillator_reset), .locked(local_clocks_ready),
    .stop(stop_left), .divider_reset(gearing_reset_left), .ready(gearing_ready_left)
  );

  edge_clock_start right_start (
    .clock(osc_25m), .reset(oscillator_reset), .locked(local_clocks_ready),
    .stop(stop_right), .divider_reset(gearing_reset_right), .ready(gearing_ready_right)
  );

  ECLKSYNCB left_edge_sync (.ECLKI(pll_edge_left), .STOP(stop_left), .ECLKO(edge_clock_left));
  ECLKSYNCB right_edge_sync (.ECLKI(pll_edge_right), .STOP(stop_right), .ECLKO(edge_clock_right));

  CLKDIVF #(.DIV("2.0")) left_divider (
    .CLKI(edge_clock_left), .RST(gearing_reset_left), .ALIGNWD(1'b0), .CDIVX(sample_clock_left)
  );

  CLKDIVF #(.DIV("2.0")) right_divider (
    .CLKI(edge_clock_right), .RST(gearing_reset_right), .ALIGNWD(1'b0), .CDIVX(sample_clock_right)
  );

  // domain resets
  // The sample clocks stop while their gearing starts, so their resets
  // assert at once. Every other local domain runs whenever a reset is
  // requested and takes its reset on its own clock, from a request that is
  // one register on osc.
  logic track_left_request, track_right_request, system_request, ethernet_request, sdram_request;

  always_ff @(posedge osc_25m or posedge oscillator_reset) begin
    if (oscillator_reset) begin
      track_left_request  <= 1'b1;
      track_right_request <= 1'b1;
      system_request      <= 1'b1;
      ethernet_request    <= 1'b1;
      sdram_request       <= 1'b1;
    end else begin
      track_left_request  <= !gearing_ready_left || track_left_reset_request;
      track_right_request <= !gearing_ready_right || track_right_reset_request;
      system_request      <= !local_clocks_ready || system_reset_request;
      ethernet_request    <= !local_clocks_ready || ethernet_reset_request;
      sdram_request       <= !local_clocks_ready || sdram_reset_request;
    end
  end

  reset_sync sample_left_sync (
    .clock(sample_clock_left), .reset_in(!gearing_ready_left || sample_left_reset_request),
    .reset_out(sample_reset_left)
  );

  reset_sync sample_right_sync (
    .clock(sample_clock_right), .reset_in(!gearing_ready_right || sample_right_reset_request),
    .reset_out(sample_reset_right)
  );

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) track_left_sync (
    .clock(track_clock_left), .reset_in(track_left_request),
    .reset_out(track_reset_left)
  );

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) track_right_sync (
    .clock(track_clock_right), .reset_in(track_right_request),
    .reset_out(track_reset_right)
  );

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) system_sync (
    .clock(system_clock), .reset_in(system_request),
    .reset_out(system_reset)
  );

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) ethernet_sync (
    .clock(ethernet_clock), .reset_in(ethernet_request),
    .reset_out(ethernet_reset)
  );

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) sdram_sync (
    .clock(sdram_clock), .reset_in(sdram_request),
    .reset_out(sdram_reset)
  );

  // A register request or a loss of pll lock asserts on the machine clock
  // like the other domains. A machine clock that the watchdog has seen
  // absent asserts at once, because no edge follows.
  logic machine_request_clocked, machine_unlocked_clocked;

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) machine_request_sync (
    .clock(machine_clock), .reset_in(machine_reset_request), .reset_out(machine_request_clocked)
  );

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) machine_lock_sync (
    .clock(machine_clock), .reset_in(!machine_locked), .reset_out(machine_unlocked_clocked)
  );

  reset_sync machine_sync (
    .clock(machine_clock),
    .reset_in(!power_good || machine_absent || machine_request_clocked || machine_unlocked_clocked),
    .reset_out(machine_reset)
  );

endmodule
