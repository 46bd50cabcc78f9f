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

  // Fabric registers stand in for the pin cells, because nextpnr cannot pack
  // I/O registers without pads. The data outputs and the 32 tristate
  // registers have no pad to reach, so they are kept by attribute.
  logic        clock_level;
  (* keep *) logic [31:0] data_out;
  logic [31:0] data_in;

  always_ff @(posedge sdram_clock_shifted) clock_level <= ~clock_level;

  always_ff @(posedge sdram_clock) begin
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} <=
      {clock_enable, command, bank, address, mask};
    data_out    <= write_data;
    data_in     <= sdram_dq;
    read_data   <= data_in;
  end

  for (genvar i = 0; i < 32; i++) begin : data_cells
    logic release_pin;

    (* keep *) always_ff @(posedge sdram_clock)
      release_pin <= !drive;
  end

  assign sdram_clk = clock_level;

endmodule
