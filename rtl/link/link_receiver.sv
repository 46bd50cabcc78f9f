module link_receiver (
  input  logic       sample_clock,
  input  logic       sample_reset,
  input  logic [3:0] samples,
  input  logic       track_clock,
  input  logic       track_reset,
  input  logic       store_enable,
  input  logic [3:0] store_address,
  input  logic       read_ready,
  input  logic       read_valid,
  input  logic [3:0] read_address,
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
  logic [3:0] sample_word, older_word, newer_word;
  logic       second_half;

  always_ff @(posedge sample_clock or posedge sample_reset) begin
    if (sample_reset) begin
      sample_word <= '1;
      older_word  <= '1;
      newer_word  <= '1;
      second_half <= 1'b0;
    end else begin
      sample_word <= samples;
      second_half <= ~second_half;
      if (second_half)
        newer_word <= sample_word;
      else
        older_word <= sample_word;
    end
  end

  // sample fifo storage
  // The read data is loaded on every trk edge, and the tracker takes it only
  // with read_valid.
  logic [7:0] memory [0:15];
  logic [7:0] read_data;

  always_ff @(posedge sample_clock) begin
    if (store_enable)
      memory[store_address] <= {newer_word, older_word};
  end

  always_ff @(posedge track_clock)
    read_data <= memory[read_address];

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
