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

  logic [ADDR_BITS:0] write_pointer, write_gray, read_gray_sync, read_pointer_sync;
  logic [ADDR_BITS:0] read_pointer, read_gray, write_gray_sync, write_pointer_sync;

  // an event holds at least a header and a trailer, so no more than DEPTH/2
  // events are stored and an event count of ADDR_BITS bits never laps
  logic [ADDR_BITS-1:0] event_count, event_gray, event_gray_sync;

  // write side
  logic write_accept;
  logic [ADDR_BITS:0] write_pointer_next;
  logic [ADDR_BITS-1:0] event_count_next;

  assign write_accept = write_enable && write_ready && !write_count[ADDR_BITS];
  assign write_pointer_next = write_pointer + 1'b1;
  assign event_count_next = event_count + 1'b1;

  always_ff @(posedge write_clock) begin
    if (write_accept)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  // the word pointer and the count of complete events cross apart, each in
  // steps of one gray code, and a last word moves both on the same edge
  always_ff @(posedge write_clock or posedge write_domain_reset) begin
    if (write_domain_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
      event_count   <= '0;
      event_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      if (write_data[LAST_BIT]) begin
        event_count <= event_count_next;
        event_gray  <= event_count_next ^ (event_count_next >> 1);
      end
    end
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(ADDR_BITS + 1)) write_gray_check (
    .clock(write_clock), .reset(write_domain_reset), .value(write_gray));
  gray_step_check #(.WIDTH(ADDR_BITS)) event_gray_check (
    .clock(write_clock), .reset(write_domain_reset), .value(event_gray));
`endif

  sync_bits #(.WIDTH(ADDR_BITS + 1)) read_pointer_to_write (
    .clock(write_clock), .reset(write_domain_reset), .d(read_gray), .q(read_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) read_gray_decode (.gray(read_gray_sync), .binary(read_pointer_sync));

  assign write_count = write_pointer - read_pointer_sync;

  // read side, first word fall through
  sync_bits #(.WIDTH(ADDR_BITS + 1)) write_pointer_to_read (
    .clock(read_clock), .reset(read_domain_reset), .d(write_gray), .q(write_gray_sync));

  sync_bits #(.WIDTH(ADDR_BITS)) event_count_to_read (
    .clock(read_clock), .reset(read_domain_reset), .d(event_gray), .q(event_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) write_gray_decode (.gray(write_gray_sync), .binary(write_pointer_sync));

  // A new event is started only while the complete events are ahead of
  // events_started. Whether the word in read_data ends an event comes late
  // from the block ram output, so it only selects between two fetch
  // decisions made without it.
  logic                 fetch, fetch_possible, fetch_next_event, at_boundary, holding_word;
  logic [ADDR_BITS-1:0] events_started, events_started_next, started_gray;

  assign events_started_next = events_started + 1'b1;

  assign at_boundary      = !holding_word || read_data[LAST_BIT];
  assign fetch_possible   = write_released_seen && write_pointer_sync != read_pointer && (!read_valid || read_enable);
  assign fetch_next_event = fetch_possible && started_gray != event_gray_sync;
  assign fetch = at_boundary ? fetch_next_event : fetch_possible;

  always_ff @(posedge read_clock) begin
    if (fetch)
      read_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  always_ff @(posedge read_clock or posedge read_domain_reset) begin
    if (read_domain_reset) begin
      read_pointer     <= '0;
      read_gray        <= '0;
      read_valid       <= 1'b0;
      holding_word     <= 1'b0;
      events_started   <= '0;
      started_gray     <= '0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
        holding_word <= 1'b1;
      end
      if (fetch && at_boundary) begin
        events_started <= events_started_next;
        started_gray   <= events_started_next ^ (events_started_next >> 1);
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

  // counted per word, so the level includes an event still being written
  assign read_count = (write_pointer_sync - read_pointer) + {{ADDR_BITS{1'b0}}, read_valid};

endmodule
