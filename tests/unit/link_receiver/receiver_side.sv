// out-of-context top: one pointer set and the receivers that share it
module receiver_side #(
  parameter int LINKS = 1
) (
  input  logic                  sample_clock,
  input  logic                  sample_reset,
  input  logic [LINKS-1:0][3:0] samples,
  input  logic                  track_clock,
  input  logic                  track_reset,
  input  logic [3:0]            lock_limit,
  output logic [LINKS-1:0]      frame_valid,
  output logic [LINKS-1:0][7:0] frame_byte,
  output logic [LINKS-1:0]      frame_flag,
  output logic [LINKS-1:0]      frame_parity_error,
  output logic [LINKS-1:0]      locked,
  output logic [LINKS-1:0]      count_repaired,
  output logic [LINKS-1:0]      count_parity,
  output logic [LINKS-1:0]      count_framing,
  output logic [LINKS-1:0][1:0] count_erratic,
  output logic [LINKS-1:0]      count_unlock
);

  logic       store_enable, read_ready, read_valid;
  logic [3:0] store_address, read_address;

  sample_pointers pointers (
    .sample_clock  (sample_clock),
    .sample_reset  (sample_reset),
    .track_clock   (track_clock),
    .track_reset   (track_reset),
    .store_enable  (store_enable),
    .store_address (store_address),
    .read_ready    (read_ready),
    .read_valid    (read_valid),
    .read_address  (read_address)
  );

  for (genvar link = 0; link < LINKS; link++) begin : links
    link_receiver receiver (
      .sample_clock       (sample_clock),
      .sample_reset       (sample_reset),
      .samples            (samples[link]),
      .track_clock        (track_clock),
      .track_reset        (track_reset),
      .store_enable       (store_enable),
      .store_address      (store_address),
      .read_ready         (read_ready),
      .read_valid         (read_valid),
      .read_address       (read_address),
      .lock_limit         (lock_limit),
      .frame_valid        (frame_valid[link]),
      .frame_byte         (frame_byte[link]),
      .frame_flag         (frame_flag[link]),
      .frame_parity_error (frame_parity_error[link]),
      .locked             (locked[link]),
      .count_repaired     (count_repaired[link]),
      .count_parity       (count_parity[link]),
      .count_framing      (count_framing[link]),
      .count_erratic      (count_erratic[link]),
      .count_unlock       (count_unlock[link])
    );
  end

endmodule
