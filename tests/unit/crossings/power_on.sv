module power_on (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       hold,
  input  logic [3:0] data,
  output logic [3:0] total
);

  // power-on count, from the values taken at configuration
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_count = '0;
  logic       power_good = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock_a) begin
    if (!power_good) power_count <= power_count + 4'd1;
    power_good <= power_good | (&power_count);
  end

  logic domain_b, hold_b;

  reset_sync domain_b_sync (.clock(clock_b), .reset_in(!power_good), .reset_out(domain_b));
  reset_sync hold_sync (.clock(clock_b), .reset_in(hold), .reset_out(hold_b));

  logic [3:0] count;

  always_ff @(posedge clock_b or posedge domain_b)
    if (domain_b) count <= '0;
    else          count <= count + data;

  always_ff @(posedge clock_b or posedge hold_b)
    if (hold_b) total <= '0;
    else        total <= total + count;

endmodule
