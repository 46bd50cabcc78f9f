module fragment_buffer
  import daq_pkg::*;
#(
  parameter int ADDRESS_BITS      = 13,
  parameter int DESCRIPTOR_BITS   = 5,
  parameter int WORD_MARGIN       = 32,
  parameter int DESCRIPTOR_MARGIN = 8
) (
  input  logic        system_clock,
  input  logic        system_reset,
  input  logic        write_enable,
  input  logic [31:0] write_word,
  input  logic        write_end,
  output logic        write_hold,

  input  logic        ethernet_clock,
  input  logic        ethernet_reset,
  output logic        datagram_valid,
  output logic [8:0]  datagram_words,
  output logic        datagram_first,
  output logic        datagram_last,
  input  logic        datagram_read,
  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_read,
  output logic        read_cut
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // side resets
  // A side is cleared on its own clock while it is closed, for its own
  // reset or for one of the other side, which reaches it only through the
  // handshake. Neither side moves until both are out of reset.
  logic write_side_reset, read_side_reset, write_ready, read_ready, write_closed, read_closed;
  logic write_request, write_acknowledge, write_sees_held;
  logic read_request, read_acknowledge, read_sees_held;

  assign write_side_reset = system_reset;
  assign read_side_reset  = ethernet_reset;

  reset_handshake write_handshake (
    .clock(system_clock), .reset(write_side_reset),
    .partner_request(read_request), .partner_acknowledge(read_acknowledge),
    .request(write_request), .acknowledge(write_acknowledge),
    .partner_held(write_sees_held), .open(write_ready), .closed(write_closed));

  reset_handshake read_handshake (
    .clock(ethernet_clock), .reset(read_side_reset),
    .partner_request(write_request), .partner_acknowledge(write_acknowledge),
    .request(read_request), .acknowledge(read_acknowledge),
    .partner_held(read_sees_held), .open(read_ready), .closed(read_closed));

  // the eth side holds for a sys reset from the edge on which it closes
  assign read_cut = read_acknowledge;

  // descriptors
  localparam int DESCRIPTORS = 1 << DESCRIPTOR_BITS;

  logic [10:0]              descriptor_memory [DESCRIPTORS];
  logic [DESCRIPTOR_BITS:0] descriptor_write_pointer, descriptor_write_gray, descriptor_write_sync;
  logic [DESCRIPTOR_BITS:0] descriptor_read_pointer, descriptor_read_gray, descriptor_read_sync;
  logic [DESCRIPTOR_BITS:0] descriptor_written, descriptor_written_next, descriptor_taken, descriptor_count;
  logic                     descriptor_write, descriptor_fetch;
  logic [10:0]              descriptor_in, descriptor_out;

  assign {datagram_words, datagram_first, datagram_last} = descriptor_out;

  always_ff @(posedge system_clock) begin
    if (descriptor_write)
      descriptor_memory[descriptor_write_pointer[DESCRIPTOR_BITS-1:0]] <= descriptor_in;
  end

  always_ff @(posedge system_clock) begin
    if (write_closed)
      descriptor_write_pointer <= '0;
    else if (descriptor_write)
      descriptor_write_pointer <= descriptor_write_pointer + 1'b1;
  end

  // published pointers keep their values through a reset of their own side
  // until the other side is seen holding
  always_ff @(posedge system_clock) begin
    if (write_sees_held)
      descriptor_write_gray <= '0;
    else if (descriptor_write)
      descriptor_write_gray <= (descriptor_write_pointer + 1'b1) ^ ((descriptor_write_pointer + 1'b1) >> 1);
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(DESCRIPTOR_BITS + 1)) descriptor_write_check (
    .clock(system_clock), .reset(write_side_reset || write_sees_held), .value(descriptor_write_gray));
`endif

  sync_bits #(.WIDTH(DESCRIPTOR_BITS + 1)) descriptor_read_to_write (
    .clock(system_clock), .reset(write_side_reset), .d(descriptor_read_gray), .q(descriptor_read_sync));

  gray_to_binary #(.WIDTH(DESCRIPTOR_BITS + 1)) descriptor_read_decode (
    .gray(descriptor_read_sync), .binary(descriptor_taken));

  assign descriptor_count = descriptor_write_pointer - descriptor_taken;

  sync_bits #(.WIDTH(DESCRIPTOR_BITS + 1)) descriptor_write_to_read (
    .clock(ethernet_clock), .reset(read_side_reset), .d(descriptor_write_gray), .q(descriptor_write_sync));

  gray_to_binary #(.WIDTH(DESCRIPTOR_BITS + 1)) descriptor_write_decode (
    .gray(descriptor_write_sync), .binary(descriptor_written_next));

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(DESCRIPTOR_BITS + 1)) descriptor_read_check (
    .clock(ethernet_clock), .reset(read_side_reset || read_sees_held), .value(descriptor_read_gray));
`endif

  // the decoded pointer is registered once more to keep the gray decode
  // out of the fetch path
  assign descriptor_fetch = read_ready && descriptor_written != descriptor_read_pointer &&
                            (!datagram_valid || datagram_read);

  always_ff @(posedge ethernet_clock) begin
    if (descriptor_fetch)
      descriptor_out <= descriptor_memory[descriptor_read_pointer[DESCRIPTOR_BITS-1:0]];
  end

  always_ff @(posedge ethernet_clock) begin
    if (read_closed) begin
      descriptor_written      <= '0;
      descriptor_read_pointer <= '0;
      datagram_valid          <= 1'b0;
    end else begin
      descriptor_written <= descriptor_written_next;
      if (descriptor_fetch)
        descriptor_read_pointer <= descriptor_read_pointer + 1'b1;
      if (descriptor_fetch)
        datagram_valid <= 1'b1;
      else if (datagram_read)
        datagram_valid <= 1'b0;
    end
  end

  // word store
  logic [31:0] memory [DEPTH];

  // write side
  logic [ADDRESS_BITS:0] write_pointer, read_pointer_sync, read_gray_sync, used;
  logic [ADDRESS_BITS:0] read_pointer, read_gray, released;
  logic [8:0]            addition;
  logic [8:0]            datagram_count;
  logic                  first_pending, write_accept, datagram_close, fragment_open, discarding;

  assign write_accept   = write_enable && write_ready && !discarding;
  assign datagram_close = write_accept && (write_end || datagram_count == 9'(DATAGRAM_WORDS - 1));
  assign descriptor_write = datagram_close;
  assign descriptor_in    = {datagram_count + 9'd1, first_pending, write_end};

  always_ff @(posedge system_clock) begin
    if (write_accept)
      memory[write_pointer[ADDRESS_BITS-1:0]] <= write_word;
  end

  always_ff @(posedge system_clock) begin
    if (write_closed) begin
      write_pointer  <= '0;
      datagram_count <= '0;
      first_pending  <= 1'b1;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      if (datagram_close) begin
        datagram_count <= '0;
        first_pending  <= write_end;
      end else begin
        datagram_count <= datagram_count + 9'd1;
      end
    end
  end

  // a reset of the ethernet side alone loses the words already stored, so
  // the rest of a fragment in progress is dropped as well
  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      fragment_open <= 1'b0;
      discarding    <= 1'b0;
    end else begin
      if (write_enable)
        fragment_open <= !write_end;
      if (write_enable && write_end)
        discarding <= 1'b0;
      else if (!write_ready && (fragment_open || write_enable))
        discarding <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_to_write (
    .clock(system_clock), .reset(write_side_reset), .d(read_gray), .q(read_gray_sync));

  gray_to_binary #(.WIDTH(ADDRESS_BITS + 1)) read_gray_decode (.gray(read_gray_sync), .binary(read_pointer_sync));

  assign used = write_pointer - read_pointer_sync;

  // the hold reaches the read sides a few cycles late, so it is raised
  // while room remains for the words already on their way
  always_ff @(posedge system_clock or posedge write_side_reset) begin
    if (write_side_reset)
      write_hold <= 1'b1;
    else
      write_hold <= !write_ready || used >= (ADDRESS_BITS + 1)'(DEPTH - WORD_MARGIN) ||
                    descriptor_count >= (DESCRIPTOR_BITS + 1)'(DESCRIPTORS - DESCRIPTOR_MARGIN);
  end

  // read side
  // words become readable only once their datagram's descriptor is shown,
  // so a reader never sees part of a datagram that is still being written
  logic                  counted, released_any, fetched, fetch;

  // a word is fetched at most every second cycle, so released_any may lag
  // the count by one cycle, which keeps the count out of the fetch path
  assign fetch = read_ready && released_any && !fetched && (!word_valid || word_read);

  // the block ram output is registered once more before it leaves, because
  // its reader sits across the chip and the ram's own output is late
  logic [31:0] fetched_word;

  always_ff @(posedge ethernet_clock) begin
    if (fetch)
      fetched_word <= memory[read_pointer[ADDRESS_BITS-1:0]];
    if (fetched)
      word_data <= fetched_word;
  end

  always_ff @(posedge ethernet_clock) begin
    if (read_closed) begin
      read_pointer  <= '0;
      word_valid    <= 1'b0;
      released      <= '0;
      released_any  <= 1'b0;
      fetched       <= 1'b0;
      counted       <= 1'b0;
      addition      <= '0;
    end else begin
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      if (fetched)
        word_valid <= 1'b1;
      else if (word_read)
        word_valid <= 1'b0;
      released     <= released + (ADDRESS_BITS + 1)'(addition) - (ADDRESS_BITS + 1)'(fetch);
      released_any <= released != '0;
      fetched      <= fetch;

      if (datagram_valid && !counted)
        addition <= datagram_words;
      else
        addition <= '0;
      if (datagram_valid && datagram_read)
        counted <= 1'b0;
      else if (datagram_valid)
        counted <= 1'b1;
    end
  end

  always_ff @(posedge ethernet_clock) begin
    if (read_sees_held) begin
      read_gray            <= '0;
      descriptor_read_gray <= '0;
    end else if (read_ready) begin
      if (fetch)
        read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      if (descriptor_fetch)
        descriptor_read_gray <= (descriptor_read_pointer + 1'b1) ^ ((descriptor_read_pointer + 1'b1) >> 1);
    end
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(ADDRESS_BITS + 1)) read_gray_check (
    .clock(ethernet_clock), .reset(read_side_reset || read_sees_held), .value(read_gray));
`endif

endmodule
