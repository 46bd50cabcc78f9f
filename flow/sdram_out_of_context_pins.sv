// fabric stand-in for the sdram pin cells, used only for out-of-context
// placement, where nextpnr cannot pack I/O registers without pads

module sdram_pins (
  input  logic        sdram_clock,
  input  logic        sdram_clock_shifted,
  input  logic        clock_enable,
  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [11:0] address,
  input  logic [3:0]  mask,
  input  logic [31:0] write_data,
  input  logic        drive,
  output logic [31:0] read_data,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // the data outputs have no pad to reach here, so they are kept as they are
  logic        clock_level;
  (* keep *) logic        release_bus;
  (* keep *) logic [31:0] data_out;
  logic [31:0] data_in;

  always_ff @(posedge sdram_clock_shifted) clock_level <= ~clock_level;

  always_ff @(posedge sdram_clock) begin
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} <=
      {clock_enable, command, bank, address, mask};
    data_out    <= write_data;
    release_bus <= !drive;
    data_in     <= sdram_dq;
    read_data   <= data_in;
  end

  assign sdram_clk = clock_level;

endmodule
