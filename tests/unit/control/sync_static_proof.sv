module sync_static_proof (
  input logic       clock,
  input logic       reset,
  input logic [5:0] d
);

  localparam logic [5:0] START = 6'h2b;

  logic [5:0] q;

  sync_static #(.WIDTH(6), .RESET_VALUE(START)) dut (
    .clock(clock), .reset(reset), .d(d), .q(q));

  // agreement decided in the cycle of the second sample, as before the
  // registered compare
  logic [5:0] meta, synchronized, previous, reference, reference_late;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      meta           <= START;
      synchronized   <= START;
      previous       <= START;
      reference      <= START;
      reference_late <= START;
    end else begin
      meta           <= d;
      synchronized   <= meta;
      previous       <= synchronized;
      if (previous == synchronized)
        reference <= synchronized;
      reference_late <= reference;
    end
  end

  initial assume (reset);

`ifdef SAME_CYCLE
  always_comb if (!reset) assert (q == reference);
`else
  always_comb if (!reset) assert (q == reference_late);
`endif

endmodule
