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

  // shared reset
  // clear comes from a write side register, so it resets both sides like
  // either domain reset and needs to be held for one write cycle only
  logic reset_any;
  logic write_domain_reset, read_domain_reset;
  logic read_released_seen, write_released_seen;

  assign reset_any = write_reset_stages[RESET_STAGES-1] | read_reset_stages[RESET_STAGES-1] | clear;

  reset_sync write_reset_sync (.clock(write_clock), .reset_in(reset_any), .reset_out(write_domain_reset));
  reset_sync read_reset_sync  (.clock(read_clock),  .reset_in(reset_any), .reset_out(read_domain_reset));

  sync_bits write_sees_read (.clock(write_clock), .reset(write_domain_reset), .d(~read_domain_reset),  .q(read_released_seen));
  sync_bits read_sees_write (.clock(read_clock),  .reset(read_domain_reset),  .d(~write_domain_reset), .q(write_released_seen));

  assign write_ready = read_released_seen;

  // storage
  logic [WIDTH-1:0] memory [0:DEPTH-1];

  logic [ADDR_BITS:0] write_pointer, event_end, offered_end, read_gray_sync, read_pointer_sync;
  logic [ADDR_BITS:0] read_pointer, read_gray, published_end;

  // write side
  logic write_accept;
  logic [ADDR_BITS:0] write_pointer_next;

  assign write_accept = write_enable && write_ready && !write_count[ADDR_BITS];
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clock) begin
    if (write_accept)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clock or posedge write_domain_reset) begin
    if (write_domain_reset) begin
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
  logic offer_request, offer_acknowledge_sync, offer_idle;
  logic take_request_sync, take_acknowledge;

  assign offer_idle = offer_request == offer_acknowledge_sync;

  always_ff @(posedge write_clock or posedge write_domain_reset) begin
    if (write_domain_reset) begin
      offered_end   <= '0;
      offer_request <= 1'b0;
    end else if (offer_idle && offered_end != event_end) begin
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

  always_ff @(posedge read_clock or posedge read_domain_reset) begin
    if (read_domain_reset) begin
      published_end    <= '0;
      take_acknowledge <= 1'b0;
    end else if (take_request_sync != take_acknowledge) begin
      published_end    <= offered_end;
      take_acknowledge <= take_request_sync;
    end
  end

  // read pointer back to the write side, one gray step per read
  sync_bits #(.WIDTH(ADDR_BITS + 1)) read_pointer_to_write (
    .clock(write_clock), .reset(write_domain_reset), .d(read_gray), .q(read_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) read_gray_decode (.gray(read_gray_sync), .binary(read_pointer_sync));

  assign write_count = write_pointer - read_pointer_sync;

  // read side, first word fall through
  logic fetch, stored_available;

  assign stored_available = write_released_seen && (published_end != read_pointer);
  assign fetch = stored_available && (!read_valid || read_enable);

  always_ff @(posedge read_clock) begin
    if (fetch)
      read_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  always_ff @(posedge read_clock or posedge read_domain_reset) begin
    if (read_domain_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      if (fetch)
        read_valid <= 1'b1;
      else if (read_enable)
        read_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(ADDR_BITS + 1)) read_gray_check (
    .clock(read_clock), .reset(read_domain_reset), .value(read_gray));
`endif

  assign read_count = (published_end - read_pointer) + {{ADDR_BITS{1'b0}}, read_valid};

endmodule
