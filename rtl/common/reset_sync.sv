module reset_sync #(
  parameter int STAGES = 3,
  parameter bit ASSERT_ON_CLOCK = 1'b0
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  // starts asserted, so a domain whose clock has not run yet stays in reset
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  generate
    if (ASSERT_ON_CLOCK) begin : clocked
      // A reset from another domain that asserted at once would reach the
      // registers of this domain at different times, and logic kept across
      // the reset could take a mixture of old and cleared state. Here it
      // asserts and releases on the clock, so every register sees it on one
      // edge. Only for a clock that runs whenever the reset is requested.
      always_ff @(posedge clock)
        chain <= {chain[STAGES-2:0], reset_in};
    end else begin : immediate
      // asserted at once, released on the clock
      always_ff @(posedge clock or posedge reset_in) begin
        if (reset_in) chain <= '1;
        else          chain <= {chain[STAGES-2:0], 1'b0};
      end
    end
  endgenerate

  assign reset_out = chain[STAGES-1];

endmodule
