module link_receiver (
  input  logic       sample_clock,
  input  logic       sample_reset,
  input  logic [3:0] samples,
  input  logic       track_clock,
  input  logic       track_reset,
  input  logic [3:0] lock_limit,
  output logic       frame_valid,
  output logic [7:0] frame_byte,
  output logic       frame_flag,
  output logic       frame_parity_error,
  output logic       locked,
  output logic       count_repaired,
  output logic       count_parity,
  output logic       count_framing,
  output logic [1:0] count_erratic,
  output logic       count_unlock
);

  // sample gearbox
  logic [3:0] sample_word, older_word;
  logic       second_half;

  always_ff @(posedge sample_clock or posedge sample_reset) begin
    if (sample_reset) begin
      sample_word <= '1;
      older_word  <= '1;
      second_half <= 1'b0;
    end else begin
      sample_word <= samples;
      second_half <= ~second_half;
      if (!second_half)
        older_word <= sample_word;
    end
  end

  // The sample fifo takes only the first four cycles of a sample or track
  // reset, so its reset handshake is over before the domain is released and
  // the samples of the first cycle after the release reach the receiver. Each
  // gate output changes with one input at a time, so it cannot glitch.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] sample_reset_seen = '0;
  logic [3:0] track_reset_seen = '0;
  /* verilator lint_on PROCASSINIT */
  logic       fifo_write_reset, fifo_read_reset;

  // the reset is released on sclk, so it may be sampled there as well
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge sample_clock)
    sample_reset_seen <= {sample_reset_seen[2:0], sample_reset};
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge track_clock)
    track_reset_seen <= {track_reset_seen[2:0], track_reset};

  assign fifo_write_reset = sample_reset && !sample_reset_seen[3];
  assign fifo_read_reset  = track_reset && !track_reset_seen[3];

  // Both clocks come from one PLL, so the level stays constant once the
  // pointers are seen. Words before the read side is ready are dropped.
  // verilator lint_off UNUSEDSIGNAL
  logic       write_ready, write_full;
  logic [4:0] write_count, read_count;
  // verilator lint_on UNUSEDSIGNAL
  logic       read_ready, read_valid;
  logic [7:0] read_data;

  async_fifo #(.WIDTH(8), .ADDR_BITS(4)) sample_fifo (
    .write_clock  (sample_clock),
    .write_reset  (fifo_write_reset),
    .write_ready  (write_ready),
    .write_enable (second_half),
    .write_data   ({sample_word, older_word}),
    .write_full   (write_full),
    .write_count  (write_count),
    .read_clock   (track_clock),
    .read_reset   (fifo_read_reset),
    .read_ready   (read_ready),
    .read_enable  (read_valid),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .read_count   (read_count)
  );

  // A sample reset alone leaves a gap in the stream, so the receiver restarts
  // with it.
  logic receiver_reset;

  reset_sync receiver_reset_sync (
    .clock     (track_clock),
    .reset_in  (track_reset | ~read_ready),
    .reset_out (receiver_reset)
  );

  logic            decision_valid;
  logic [2:0]      bit_valid, bit_value, bit_suspect, bit_erratic;
  logic [2:0][3:0] bit_index;

  phase_tracker tracker (
    .clock          (track_clock),
    .reset          (receiver_reset),
    .word_valid     (read_valid),
    .word           (read_data),
    .decision_valid (decision_valid),
    .bit_valid      (bit_valid),
    .bit_value      (bit_value),
    .bit_suspect    (bit_suspect),
    .bit_erratic    (bit_erratic),
    .bit_index      (bit_index)
  );

  // up to three erratic bits can be decided in one cycle, so the counter
  // output is their number and the one-bit strobe is left open
  // verilator lint_off UNUSEDSIGNAL
  logic       result_valid;
  logic       erratic_seen;
  // verilator lint_on UNUSEDSIGNAL

  deframer framer (
    .clock              (track_clock),
    .reset              (receiver_reset),
    .lock_limit         (lock_limit),
    .decision_valid     (decision_valid),
    .bit_valid          (bit_valid),
    .bit_value          (bit_value),
    .bit_suspect        (bit_suspect),
    .bit_erratic        (bit_erratic),
    .bit_index          (bit_index),
    .result_valid       (result_valid),
    .frame_valid        (frame_valid),
    .frame_byte         (frame_byte),
    .frame_flag         (frame_flag),
    .frame_parity_error (frame_parity_error),
    .locked             (locked),
    .count_repaired     (count_repaired),
    .count_parity       (count_parity),
    .count_framing      (count_framing),
    .count_erratic      (erratic_seen),
    .count_unlock       (count_unlock),
    .erratic_bits       (count_erratic)
  );

endmodule
