module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  // starts asserted, so a domain whose clock has not run yet stays in reset
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  // asserted at once, released on the clock
  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign reset_out = chain[STAGES-1];

endmodule
