module smoke_top (
  input  logic        osc_25m,
  input  logic        machine_clock_in,
  input  logic        trigger_in,
  input  logic [31:0] link_in,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  output logic        tts_ready,
  output logic        tts_warning,
  output logic        tts_busy,
  output logic        tts_out_of_sync,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [11:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic oscillator_clock, oscillator_reset;
  logic edge_clock_left, edge_clock_right, gearing_reset_left, gearing_reset_right;
  logic sample_clock_left, sample_clock_right, sample_reset_left, sample_reset_right;
  logic track_clock_left, track_clock_right, track_reset_left, track_reset_right;
  logic system_clock, system_reset, machine_clock, machine_reset, machine_locked;
  logic ethernet_clock, ethernet_clock_shifted, ethernet_reset, sdram_clock, sdram_reset;
  logic local_clocks_ready;

  clocks clocks (
    .osc_25m, .machine_clock_in,
    .sample_left_reset_request(1'b0), .sample_right_reset_request(1'b0),
    .track_left_reset_request(1'b0), .track_right_reset_request(1'b0),
    .system_reset_request(1'b0), .machine_reset_request(1'b0),
    .ethernet_reset_request(1'b0), .sdram_reset_request(1'b0),
    .oscillator_clock, .oscillator_reset,
    .edge_clock_left, .edge_clock_right, .gearing_reset_left, .gearing_reset_right,
    .sample_clock_left, .sample_clock_right, .sample_reset_left, .sample_reset_right,
    .track_clock_left, .track_clock_right, .track_reset_left, .track_reset_right,
    .system_clock, .system_reset, .machine_clock, .machine_reset, .machine_locked,
    .ethernet_clock, .ethernet_clock_shifted, .ethernet_reset, .sdram_clock, .sdram_reset,
    .local_clocks_ready
  );

  logic [127:0] link_samples;
  logic [1:0]   command_bits;

  link_inputs link_inputs (
    .link_in,
    .edge_clock_left, .sample_clock_left, .gearing_reset_left,
    .edge_clock_right, .sample_clock_right, .gearing_reset_right,
    .link_samples,
    .trigger_in, .machine_clock, .command_bits
  );

  // one register per link on its sample clock, then folded on the track clock
  logic [31:0] link_register;
  logic [1:0]  side_parity;

  for (genvar link = 0; link < 32; link++) begin : links
    if (link < 16) begin : left
      always_ff @(posedge sample_clock_left or posedge sample_reset_left)
        if (sample_reset_left) link_register[link] <= 1'b0;
        else                   link_register[link] <= ^link_samples[4*link +: 4];
    end else begin : right
      always_ff @(posedge sample_clock_right or posedge sample_reset_right)
        if (sample_reset_right) link_register[link] <= 1'b0;
        else                    link_register[link] <= ^link_samples[4*link +: 4];
    end
  end

  always_ff @(posedge track_clock_left) side_parity[0] <= ^link_register[15:0];
  always_ff @(posedge track_clock_right) side_parity[1] <= ^link_register[31:16];

  // throttle lines on sys
  logic [23:0] system_count;
  logic [1:0]  command_seen;

  always_ff @(posedge machine_clock) command_seen <= command_bits;

  always_ff @(posedge system_clock or posedge system_reset)
    if (system_reset) system_count <= '0;
    else              system_count <= system_count + 24'd1;

  assign tts_ready       = side_parity[0];
  assign tts_warning     = side_parity[1];
  assign tts_busy        = ^command_seen;
  assign tts_out_of_sync = system_count[23] ^ oscillator_reset;

  // rgmii loopback with a forwarded transmit clock
  logic [5:0] received;

  always_ff @(posedge rgmii_rxc) received <= {rgmii_rx_ctl, rgmii_rxd, received[5]};

  always_ff @(posedge ethernet_clock or posedge ethernet_reset)
    if (ethernet_reset) {rgmii_tx_ctl, rgmii_txd} <= '0;
    else                {rgmii_tx_ctl, rgmii_txd} <= received[5:1] ^ {4'd0, received[0]};

  ODDRX1F transmit_clock (.SCLK(ethernet_clock_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  assign mdc         = system_count[5];
  assign mdio        = system_count[6] ? system_count[7] : 1'bz;
  assign phy_reset_n = !system_reset;

  // sdram pins driven by a counter
  logic [31:0] sdram_count;
  logic [31:0] sdram_read;

  always_ff @(posedge sdram_clock or posedge sdram_reset)
    if (sdram_reset) sdram_count <= '0;
    else             sdram_count <= sdram_count + 32'd1 + {31'd0, ^sdram_read};

  always_ff @(posedge sdram_clock) sdram_read <= sdram_dq;

  ODDRX1F sdram_clock_out (.SCLK(sdram_clock), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = sdram_count[4:0];
  assign sdram_a   = sdram_count[16:5];
  assign sdram_ba  = sdram_count[18:17];
  assign sdram_dqm = sdram_count[22:19];
  assign sdram_dq  = sdram_count[23] ? sdram_count ^ {mdio, 31'd0} : 'z;

endmodule
