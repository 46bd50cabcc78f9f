module link_inputs (
  input  logic [31:0]  link_in,

  input  logic         edge_clock_left,
  input  logic         sample_clock_left,
  input  logic         gearing_reset_left,
  input  logic         edge_clock_right,
  input  logic         sample_clock_right,
  input  logic         gearing_reset_right,
  output logic [127:0] link_samples,

  input  logic         trigger_in,
  input  logic         machine_clock,
  output logic [1:0]   command_bits
);

  // links 0 to 15 sit in bank 7 and 16 to 31 in bank 2; Q0 is the oldest sample
  for (genvar link = 0; link < 32; link++) begin : links
    localparam bit LEFT = link < 16;

    IDDRX2F gearbox (
      .D(link_in[link]),
      .ECLK(LEFT ? edge_clock_left : edge_clock_right),
      .SCLK(LEFT ? sample_clock_left : sample_clock_right),
      .RST(LEFT ? gearing_reset_left : gearing_reset_right),
      .ALIGNWD(1'b0),
      .Q0(link_samples[4*link]),
      .Q1(link_samples[4*link+1]),
      .Q2(link_samples[4*link+2]),
      .Q3(link_samples[4*link+3])
    );
  end

  // Q0 is taken on the rising edge of the machine clock, the first half of the crossing.
  // The cell takes no reset. A mach reset would hold it at the edge of the release, which loses the trigger
  // of that crossing and shows the decoder a broadcast start bit in its first cycle.
  IDDRX1F trigger_gearbox (
    .D(trigger_in), .SCLK(machine_clock), .RST(1'b0),
    .Q0(command_bits[0]), .Q1(command_bits[1])
  );

endmodule
