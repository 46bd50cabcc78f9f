(* blackbox *)
module SAMPLER (
  input  logic CLK,
  input  logic D,
  output logic Q
);
endmodule

module unknown_cell (
  input  logic clock_a,
  input  logic clock_b,
  input  logic data,
  output logic seen
);

  logic sampled;

  SAMPLER sampler (.CLK(clock_a), .D(data), .Q(sampled));
  sync_bits direct (.clock(clock_b), .reset(1'b0), .d(sampled), .q(seen));

endmodule
