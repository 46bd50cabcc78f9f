module reset_good (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       power_reset,
  input  logic       request,
  input  logic [3:0] data,
  output logic [3:0] total,
  output logic [3:0] last
);

  logic domain_a, domain_b;

  reset_sync domain_a_sync (.clock(clock_a), .reset_in(power_reset), .reset_out(domain_a));
  reset_sync domain_b_sync (.clock(clock_b), .reset_in(power_reset), .reset_out(domain_b));

  // clear raised on a
  logic clear_a, clear_b;

  always_ff @(posedge clock_a or posedge domain_a)
    if (domain_a) clear_a <= 1'b0;
    else          clear_a <= request;

  sync_bits clear_sync (.clock(clock_b), .reset(domain_b), .d(clear_a), .q(clear_b));

  // the clear reaches the count on the b clock
  logic [3:0] count;

  always_ff @(posedge clock_b or posedge domain_b)
    if (domain_b)     count <= '0;
    else if (clear_b) count <= '0;
    else              count <= count + data;

  always_ff @(posedge clock_b or posedge domain_b)
    if (domain_b) total <= '0;
    else          total <= total + count;

  always_ff @(posedge clock_b)
    last <= count;

endmodule
