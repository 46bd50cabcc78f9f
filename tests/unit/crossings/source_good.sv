module source_good (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       pin,
  input  logic [1:0] data,
  output logic [2:0] seen,
  output logic       reset_b
);

  logic [1:0] held;

  always_ff @(posedge clock_a)
    held <= data;

  sync_bits direct (.clock(clock_b), .reset(1'b0), .d(held[0]), .q(seen[0]));
  sync_bits inverted (.clock(clock_b), .reset(1'b0), .d(~held[1]), .q(seen[1]));
  sync_bits from_pin (.clock(clock_b), .reset(1'b0), .d(pin), .q(seen[2]));
  reset_sync chain (.clock(clock_b), .reset_in(held[0]), .reset_out(reset_b));

endmodule
