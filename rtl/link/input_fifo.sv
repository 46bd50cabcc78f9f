module input_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 10,
  parameter int LAST_BIT  = 32,
  parameter int RESET_STAGES = 2
) (
  input  logic                 write_clock,
  input  logic                 write_reset,
  input  logic                 clear,
  output logic                 write_ready,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_count,

  input  logic                 read_clock,
  input  logic                 read_reset,
  input  logic                 read_enable,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_valid,
  output logic [ADDR_BITS:0]   read_count
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // local reset stages
  // each domain reset comes from one synchronizer for all 32 links, so it is
  // registered here and the net across the chip ends on a register, with the
  // reset logic behind it local; keep stops synthesis from merging the
  // registers of all links
  /* verilator lint_off PROCASSINIT */
  logic [RESET_STAGES-1:0] write_reset_stages = '1;
  logic [RESET_STAGES-1:0] read_reset_stages = '1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge write_clock)
    write_reset_stages <= {write_reset_stages[RESET_STAGES-2:0], write_reset};

  (* keep *) always_ff @(posedge read_clock)
    read_reset_stages <= {read_reset_stages[RESET_STAGES-2:0], read_reset};

  // side resets
  // Clear comes from a write side register, so it acts like the write
  // side's own reset and needs to be held for one write cycle only. A side
  // is cleared on its own clock while it is closed, and each side reaches
  // the other only through the handshake, on the other clock.
  logic write_domain_reset, read_domain_reset, write_closed, read_closed;
  logic write_request, write_acknowledge, write_sees_held;
  logic read_request, read_acknowledge, read_sees_held, read_ready;

  assign write_domain_reset = write_reset_stages[RESET_STAGES-1] | clear;
  assign read_domain_reset  = read_reset_stages[RESET_STAGES-1];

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

  logic [ADDR_BITS:0] write_pointer, event_end, offered_end, release_gray_sync, release_pointer_decoded, release_pointer_sync;
  logic [ADDR_BITS:0] read_pointer, release_pointer, release_gray, published_end;

  // write side
  logic write_accept;
  logic [ADDR_BITS:0] write_pointer_next;

  assign write_accept = write_enable && write_ready && !write_count[ADDR_BITS];
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clock) begin
    if (write_accept)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clock) begin
    if (write_closed) begin
      write_pointer <= '0;
      event_end     <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      if (write_data[LAST_BIT])
        event_end <= write_pointer_next;
    end
  end

  // event end handshake
  // The end of the newest complete event crosses as a binary word that is
  // held still from its request toggle until the acknowledge returns, so the
  // read side never takes a word in change and never sees part of an event.
  // Both ends of it keep their values through a reset of their own side
  // until the other side is seen holding.
  logic offer_request, offer_acknowledge_sync, offer_idle;
  logic take_request_sync, take_acknowledge;

  assign offer_idle = offer_request == offer_acknowledge_sync;

  always_ff @(posedge write_clock) begin
    if (write_sees_held) begin
      offered_end   <= '0;
      offer_request <= 1'b0;
    end else if (write_ready && offer_idle && offered_end != event_end) begin
      offered_end   <= event_end;
      offer_request <= !offer_request;
    end
  end

`ifndef SYNTHESIS
  // the offered end must hold still while its request is out
  logic [ADDR_BITS:0] offered_end_before;
  logic               offer_idle_before;

  always @(posedge write_clock or posedge write_domain_reset) begin
    if (write_domain_reset) begin
      offer_idle_before <= 1'b1;
    end else if (write_sees_held) begin
      offer_idle_before <= 1'b1;
    end else begin
      if (!offer_idle_before && offered_end != offered_end_before)
        $fatal(1, "%m: offered event end went from %h to %h before its acknowledge", offered_end_before, offered_end);
      offered_end_before <= offered_end;
      offer_idle_before  <= offer_idle;
    end
  end
`endif

  sync_bits request_to_read (
    .clock(read_clock), .reset(read_domain_reset), .d(offer_request), .q(take_request_sync));

  sync_bits acknowledge_to_write (
    .clock(write_clock), .reset(write_domain_reset), .d(take_acknowledge), .q(offer_acknowledge_sync));

  logic take;

  assign take = read_ready && !read_sees_held && take_request_sync != take_acknowledge;

  always_ff @(posedge read_clock) begin
    if (read_sees_held)
      take_acknowledge <= 1'b0;
    else if (take)
      take_acknowledge <= take_request_sync;
  end

  always_ff @(posedge read_clock) begin
    if (read_closed)
      published_end <= '0;
    else if (take)
      published_end <= offered_end;
  end

  // released entries back to the write side, one gray step per read; an
  // entry stays counted until it leaves read_data, so the fifo holds exactly
  // DEPTH entries
  sync_bits #(.WIDTH(ADDR_BITS + 1)) release_pointer_to_write (
    .clock(write_clock), .reset(write_domain_reset), .d(release_gray), .q(release_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) release_gray_decode (.gray(release_gray_sync), .binary(release_pointer_decoded));

  always_ff @(posedge write_clock) begin
    if (write_closed) release_pointer_sync <= '0;
    else              release_pointer_sync <= release_pointer_decoded;
  end

  assign write_count = write_pointer - release_pointer_sync;

  // read side, first word fall through
  logic fetch, stored_available, pop;

  assign stored_available = read_ready && (published_end != read_pointer);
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

  assign read_count = published_end - release_pointer;

endmodule
