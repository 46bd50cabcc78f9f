module reset_handshake (
  input  logic clock,
  input  logic reset,
  input  logic partner_request,
  input  logic partner_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic partner_held,
  output logic open,
  output logic closed
);

  // A reset of either side reaches the other only as a level through two
  // flip-flops of the receiving clock, so every register there is cleared on
  // one edge. A side asks with request and keeps it until the partner
  // acknowledges, and the partner holds while it sees the request. The side
  // that is held clears its published registers only once the other side
  // is seen holding, so neither side ever acts on a pointer that jumps.
  logic partner_request_seen, partner_acknowledge_seen;

  sync_bits #(.WIDTH(2)) partner_sync (
    .clock(clock), .reset(reset),
    .d({partner_request, partner_acknowledge}),
    .q({partner_request_seen, partner_acknowledge_seen}));

  assign partner_held = partner_request_seen || partner_acknowledge_seen;

  // closed is the inverse of open as a register of its own, so that it can
  // drive the synchronous clear of the side's registers without a LUT
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      request     <= 1'b1;
      acknowledge <= 1'b0;
      open        <= 1'b0;
      closed      <= 1'b1;
    end else begin
      request     <= request && !partner_acknowledge_seen;
      acknowledge <= partner_request_seen;
      open        <= !request && !partner_held;
      closed      <= request || partner_held;
    end
  end

endmodule
