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

  // words, one block ram pair
  logic        words_ready, words_full;
  logic [10:0] words_used, words_available;
  logic        words_read_ready;

  async_fifo #(.WIDTH(32), .ADDR_BITS(10)) words (
    .write_clock  (sdram_clock),
    .write_reset  (sdram_reset),
    .write_ready  (words_ready),
    .write_enable (write_enable),
    .write_data   (write_word),
    .write_full   (words_full),
    .write_count  (words_used),
    .read_clock   (ethernet_clock),
    .read_reset   (ethernet_reset),
    .read_ready   (words_read_ready),
    .read_enable  (word_take),
    .read_data    (word_data),
    .read_valid   (word_valid),
    .read_count   (words_available)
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

  assign write_ready = words_ready && descriptors_ready;

  // room for two bursts in flight and the datagrams they can close
  assign room  = write_ready && words_used <= 11'd1000 && descriptors_used <= 5'd12 &&
                 !words_full && !descriptors_full;
  assign empty = words_used == '0 && descriptors_used == '0;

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
  assign unused = ^{words_available, descriptors_available};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
