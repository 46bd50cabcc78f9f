module snapshot_bridge #(
  parameter int WIDTH = 32
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_hold = 1'b0,
  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data
);

  // four-phase handshake around a held copy
  // the held copy is stable while request is high, so the destination takes
  // every bit of it in one clock; it keeps no reset, so a source reset never
  // shows the destination a cleared value
  logic             request, acknowledge;
  logic             request_seen, acknowledge_seen;
  logic             load;
  logic [WIDTH-1:0] held;

  sync_bits request_sync (.clock(destination_clock), .reset(destination_reset), .d(request), .q(request_seen));
  sync_bits acknowledge_sync (.clock(source_clock), .reset(source_reset), .d(acknowledge), .q(acknowledge_seen));

  // a round waits while the source is held, so a copy is never loaded in a
  // cycle in which the sources are being cleared
  assign load = !request && !acknowledge_seen && !source_hold;

  always_ff @(posedge source_clock) begin
    if (load)
      held <= source_data;
  end

  always_ff @(posedge source_clock or posedge source_reset) begin
    if (source_reset)
      request <= 1'b0;
    else if (load)
      request <= 1'b1;
    else if (request && acknowledge_seen)
      request <= 1'b0;
  end

  always_ff @(posedge destination_clock or posedge destination_reset) begin
    if (destination_reset) begin
      acknowledge      <= 1'b0;
      destination_data <= '0;
    end else if (request_seen && !acknowledge) begin
      acknowledge      <= 1'b1;
      destination_data <= held;
    end else if (!request_seen)
      acknowledge <= 1'b0;
  end

endmodule
