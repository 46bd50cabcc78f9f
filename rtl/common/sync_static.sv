module sync_static #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // quasi-static values only: a word that changed during capture shows
  // mixed bits for one cycle, so the output takes a value only when two
  // successive synchronized samples agree. Two changes closer than two
  // destination cycles can still agree on a value never written, so the
  // source holds each value for 50 ns, which the check below enforces.
  logic [WIDTH-1:0] synchronized, previous;
  logic             agree;

  sync_bits #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) synchronizer (
    .clock(clock), .reset(reset), .d(d), .q(synchronized));

  // The agreement is registered and the older sample taken one cycle later,
  // because the wide compare feeding the enables of every output bit was
  // the worst eth path on two placements.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      previous <= RESET_VALUE;
      agree    <= 1'b0;
      q        <= RESET_VALUE;
    end else begin
      previous <= synchronized;
      agree    <= previous == synchronized;
      if (agree)
        q <= previous;
    end
  end

`ifndef SYNTHESIS
  static_hold_check #(.WIDTH(WIDTH)) hold_check (.value(d));
`endif

endmodule
