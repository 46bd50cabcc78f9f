module reset_bad (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       power_reset,
  input  logic       request,
  input  logic [3:0] data,
  output logic [3:0] total,
  output logic [3:0] last,
  output logic [7:0] word
);

  logic domain_a, domain_b;

  reset_sync domain_a_sync (.clock(clock_a), .reset_in(power_reset), .reset_out(domain_a));
  reset_sync domain_b_sync (.clock(clock_b), .reset_in(power_reset), .reset_out(domain_b));

  // clear raised on a
  logic clear_a, count_reset;

  always_ff @(posedge clock_a or posedge domain_a)
    if (domain_a) clear_a <= 1'b0;
    else          clear_a <= request;

  reset_sync clear_sync (.clock(clock_b), .reset_in(clear_a | domain_b), .reset_out(count_reset));

  // the clear reaches the count at once
  logic [3:0] count;

  always_ff @(posedge clock_b or posedge count_reset)
    if (count_reset) count <= '0;
    else             count <= count + data;

  always_ff @(posedge clock_b or posedge domain_b)
    if (domain_b) total <= '0;
    else          total <= total + count;

  always_ff @(posedge clock_b)
    last <= count;

  // registered read
  logic [7:0] table_memory [0:15];

  always_ff @(posedge clock_a)
    table_memory[data] <= {data, data};

  always_ff @(posedge clock_b)
    word <= table_memory[count];

endmodule
