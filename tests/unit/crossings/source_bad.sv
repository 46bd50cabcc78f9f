module source_bad (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic [2:0] data,
  output logic [1:0] seen
);

  logic [1:0] held;
  logic       local_b;

  always_ff @(posedge clock_a)
    held <= data[1:0];

  always_ff @(posedge clock_b)
    local_b <= data[2];

  sync_bits combined (.clock(clock_b), .reset(1'b0), .d(held[0] | held[1]), .q(seen[0]));
  sync_bits same_clock (.clock(clock_b), .reset(1'b0), .d(local_b), .q(seen[1]));

endmodule
