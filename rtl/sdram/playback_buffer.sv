module playback_buffer
  import daq_pkg::*;
(
  input  logic        sdram_clock,
  input  logic        sdram_reset,
  input  logic        write_enable,
  input  logic [31:0] write_word,
  input  logic        write_end,
  output logic        write_ready,
  output logic        room,
  output logic        empty,

  input  logic        ethernet_clock,
  input  logic        ethernet_reset,
  output logic        descriptor_valid,
  output logic [8:0]  descriptor_words,
  output logic        descriptor_first,
  output logic        descriptor_last,
  input  logic        descriptor_take,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_take,
  output logic        read_ready
);

  // words
  // the block ram stays on sdr, and a small fifo in distributed ram crosses
  // to eth, so that no block ram output has to meet the eth clock
  logic        words_read_ready;
  logic        store_ready, store_full, store_valid, store_take;
  logic [10:0] store_used;
  logic [31:0] store_word;
  logic        stage_valid, stage_push;
  logic [31:0] stage_word;
  logic        cross_ready, cross_full;
  logic [4:0]  cross_used, cross_available;

  // store, first word fall through on sdr alone
  // an eth reset empties it as well, and reaches it through two flip-flops
  logic        ethernet_reset_seen, store_clear, store_accept, store_fetch;
  logic [10:0] store_write_pointer, store_read_pointer, store_release_pointer;
  logic [31:0] store_memory [0:1023];

  sync_bits #(.RESET_VALUE(1'b1)) ethernet_reset_sync (
    .clock(sdram_clock), .reset(sdram_reset), .d(ethernet_reset), .q(ethernet_reset_seen));

  assign store_clear  = sdram_reset || ethernet_reset_seen;
  assign store_used   = store_write_pointer - store_release_pointer;
  assign store_full   = store_used[10];
  assign store_accept = write_enable && store_ready && !store_full;
  assign store_fetch  = store_ready && store_write_pointer != store_read_pointer && (!store_valid || store_take);

  always_ff @(posedge sdram_clock) begin
    if (store_accept)
      store_memory[store_write_pointer[9:0]] <= write_word;
    if (store_fetch)
      store_word <= store_memory[store_read_pointer[9:0]];
  end

  always_ff @(posedge sdram_clock) begin
    if (store_clear) begin
      store_ready           <= 1'b0;
      store_write_pointer   <= '0;
      store_read_pointer    <= '0;
      store_release_pointer <= '0;
      store_valid           <= 1'b0;
    end else begin
      store_ready <= 1'b1;
      if (store_accept)
        store_write_pointer <= store_write_pointer + 1'b1;
      if (store_fetch)
        store_read_pointer <= store_read_pointer + 1'b1;
      if (store_valid && store_take)
        store_release_pointer <= store_release_pointer + 1'b1;
      if (store_fetch)
        store_valid <= 1'b1;
      else if (store_take)
        store_valid <= 1'b0;
    end
  end

  assign stage_push = stage_valid && cross_ready && !cross_full;
  assign store_take = store_valid && (!stage_valid || stage_push);

  always_ff @(posedge sdram_clock) begin
    if (store_take)
      stage_word <= store_word;
  end

  always_ff @(posedge sdram_clock or posedge sdram_reset) begin
    if (sdram_reset)
      stage_valid <= 1'b0;
    else if (!store_ready)
      stage_valid <= 1'b0;
    else if (store_take)
      stage_valid <= 1'b1;
    else if (stage_push)
      stage_valid <= 1'b0;
  end

  async_fifo #(.WIDTH(32), .ADDR_BITS(4)) crossing (
    .write_clock  (sdram_clock),
    .write_reset  (sdram_reset),
    .write_ready  (cross_ready),
    .write_enable (stage_push),
    .write_data   (stage_word),
    .write_full   (cross_full),
    .write_count  (cross_used),
    .read_clock   (ethernet_clock),
    .read_reset   (ethernet_reset),
    .read_ready   (words_read_ready),
    .read_enable  (word_take),
    .read_data    (word_data),
    .read_valid   (word_valid),
    .read_count   (cross_available)
  );

  // datagram descriptors, split as the fragment buffer splits
  logic        descriptors_ready, descriptors_full, descriptors_read_ready;
  logic [4:0]  descriptors_used, descriptors_available;
  logic        close;
  logic [8:0]  count;
  logic        first_pending;

  assign close = write_enable && write_ready && (write_end || count == 9'(DATAGRAM_WORDS - 1));

  async_fifo #(.WIDTH(11), .ADDR_BITS(4)) descriptors (
    .write_clock  (sdram_clock),
    .write_reset  (sdram_reset),
    .write_ready  (descriptors_ready),
    .write_enable (close),
    .write_data   ({count + 9'd1, first_pending, write_end}),
    .write_full   (descriptors_full),
    .write_count  (descriptors_used),
    .read_clock   (ethernet_clock),
    .read_reset   (ethernet_reset),
    .read_ready   (descriptors_read_ready),
    .read_enable  (descriptor_take),
    .read_data    ({descriptor_words, descriptor_first, descriptor_last}),
    .read_valid   (descriptor_valid),
    .read_count   (descriptors_available)
  );

  assign write_ready = store_ready && cross_ready && descriptors_ready;

  // room for two bursts in flight and the datagrams they can close, judged
  // a cycle late, which the margin covers
  always_ff @(posedge sdram_clock or posedge sdram_reset) begin
    if (sdram_reset) begin
      room  <= 1'b0;
      empty <= 1'b1;
    end else begin
      room  <= write_ready && store_used <= 11'd1000 && descriptors_used <= 5'd12 &&
               !store_full && !descriptors_full;
      empty <= store_used == '0 && !stage_valid && !write_enable && cross_used == '0 && descriptors_used == '0;
    end
  end

  always_ff @(posedge sdram_clock or posedge sdram_reset) begin
    if (sdram_reset) begin
      count         <= '0;
      first_pending <= 1'b1;
    end else if (!write_ready) begin
      count         <= '0;
      first_pending <= 1'b1;
    end else if (close) begin
      count         <= '0;
      first_pending <= write_end;
    end else if (write_enable)
      count <= count + 9'd1;
  end

  assign read_ready = words_read_ready && descriptors_read_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{cross_available, descriptors_available};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
