module sdram_pins (
  input  logic        sdram_clock,
  input  logic        sdram_clock_shifted,

  // pin values for the next cycle, from fabric registers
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

  // clock pin
  // the inverted clock puts the sdram edge in the middle of every command
  // and data cycle, and it leaves through the same cell type as the pins it
  // samples, so their output delays cancel
  ODDRX1F clock_cell (.SCLK(sdram_clock_shifted), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  // output registers
  // an ODDRX1F with both inputs equal is the output flip-flop of the cell
  logic [22:0] control_values, control_pins;

  assign control_values = {clock_enable, command, bank, address, mask};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = control_pins;

  for (genvar i = 0; i < 23; i++) begin : control_cells
    ODDRX1F register_cell (.SCLK(sdram_clock), .RST(1'b0), .D0(control_values[i]), .D1(control_values[i]), .Q(control_pins[i]));
  end

  // data
  // Each pin takes its output enable from the tristate register of its own
  // I/O cell. A fabric register reaches the pad buffers through 6 to 7 ns of
  // routing, and the first word of a write burst then misses the SDRAM's
  // setup time.
  logic [31:0] data_out, data_pin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] falling_sample;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 32; i++) begin : data_cells
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff *) logic release_pin = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // Kept, because synthesis would merge the 32 equal registers and nextpnr
    // packs a register into an I/O cell only when it drives that pin alone.
    (* keep *) always_ff @(posedge sdram_clock)
      release_pin <= !drive;

    ODDRX1F output_cell (.SCLK(sdram_clock), .RST(1'b0), .D0(write_data[i]), .D1(write_data[i]), .Q(data_out[i]));
    BB pad_buffer (.I(data_out[i]), .T(release_pin), .O(data_pin[i]), .B(sdram_dq[i]));
    IDDRX1F input_cell (.D(data_pin[i]), .SCLK(sdram_clock), .RST(1'b0), .Q0(read_data[i]), .Q1(falling_sample[i]));
  end

endmodule
