module async_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 8
) (
  input  logic                 write_clock,
  input  logic                 write_reset,
  output logic                 write_ready,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic [ADDR_BITS:0]   write_count,

  input  logic                 read_clock,
  input  logic                 read_reset,
  output logic                 read_ready,
  input  logic                 read_enable,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_valid,
  output logic [ADDR_BITS:0]   read_count
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // side resets
  // Each reset is released on its own side's clock and closes its side at
  // once. A side is cleared on its own clock while it is closed, for its own
  // reset or for one of the other side, which reaches it only through the
  // handshake. A side accepts transfers only while both sides are out of
  // reset.
  logic write_domain_reset, read_domain_reset, write_closed, read_closed;
  logic write_request, write_acknowledge, write_sees_held;
  logic read_request, read_acknowledge, read_sees_held;

  assign write_domain_reset = write_reset;
  assign read_domain_reset  = read_reset;

  reset_handshake write_handshake (
    .clock(write_clock), .reset(write_domain_reset),
    .partner_request(read_request), .partner_acknowledge(read_acknowledge),
    .request(write_request), .acknowledge(write_acknowledge),
    .partner_held(write_sees_held), .open(write_ready), .closed(write_closed));

  reset_handshake read_handshake (
    .clock(read_clock), .reset(read_domain_reset),
    .partner_request(write_request), .partner_acknowledge(write_acknowledge),
    .request(read_request), .acknowledge(read_acknowledge),
    .partner_held(read_sees_held), .open(read_ready), .closed(read_closed));

  // storage
  logic [WIDTH-1:0] memory [0:DEPTH-1];

  logic [ADDR_BITS:0] write_pointer, write_gray, release_gray_sync, release_pointer_decoded, release_pointer_sync;
  logic [ADDR_BITS:0] read_pointer, release_pointer, release_gray, write_gray_sync, write_pointer_decoded, write_pointer_sync;

  // write side
  logic write_accept;

  assign write_accept = write_enable && write_ready && !write_full;

  always_ff @(posedge write_clock) begin
    if (write_accept)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clock) begin
    if (write_closed)
      write_pointer <= '0;
    else if (write_accept)
      write_pointer <= write_pointer + 1'b1;
  end

  // the published pointer keeps its value through a reset of this side
  // until the read side is seen holding
  always_ff @(posedge write_clock) begin
    if (write_sees_held)
      write_gray <= '0;
    else if (write_accept)
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(ADDR_BITS + 1)) write_gray_check (
    .clock(write_clock), .reset(write_domain_reset || write_sees_held), .value(write_gray));
`endif

  sync_bits #(.WIDTH(ADDR_BITS + 1)) release_pointer_to_write (
    .clock(write_clock), .reset(write_domain_reset), .d(release_gray), .q(release_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) release_gray_decode (.gray(release_gray_sync), .binary(release_pointer_decoded));

  // the decoded pointer is registered to keep the decode out of the
  // full and count paths; the extra cycle only delays freed space
  always_ff @(posedge write_clock) begin
    if (write_closed) release_pointer_sync <= '0;
    else              release_pointer_sync <= release_pointer_decoded;
  end

  // the count includes the word held in read_data, so the fifo holds
  // exactly DEPTH entries
  assign write_count = write_pointer - release_pointer_sync;
  assign write_full  = !write_ready || write_count[ADDR_BITS];

  // read side, first word fall through
  logic fetch, stored_available, pop;

  sync_bits #(.WIDTH(ADDR_BITS + 1)) write_pointer_to_read (
    .clock(read_clock), .reset(read_domain_reset), .d(write_gray), .q(write_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) write_gray_decode (.gray(write_gray_sync), .binary(write_pointer_decoded));

  always_ff @(posedge read_clock) begin
    if (read_closed) write_pointer_sync <= '0;
    else             write_pointer_sync <= write_pointer_decoded;
  end

  assign stored_available = read_ready && (write_pointer_sync != read_pointer);
  assign fetch   = stored_available && (!read_valid || read_enable);
  assign pop     = read_valid && read_enable;

  always_ff @(posedge read_clock) begin
    if (fetch)
      read_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  always_ff @(posedge read_clock) begin
    if (read_closed) begin
      read_pointer    <= '0;
      release_pointer <= '0;
      read_valid      <= 1'b0;
    end else begin
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      if (pop)
        release_pointer <= release_pointer + 1'b1;
      if (fetch)
        read_valid <= 1'b1;
      else if (read_enable)
        read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_sees_held)
      release_gray <= '0;
    else if (pop && read_ready)
      release_gray <= (release_pointer + 1'b1) ^ ((release_pointer + 1'b1) >> 1);
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(ADDR_BITS + 1)) release_gray_check (
    .clock(read_clock), .reset(read_domain_reset || read_sees_held), .value(release_gray));
`endif

  assign read_count = write_pointer_sync - release_pointer;

endmodule
