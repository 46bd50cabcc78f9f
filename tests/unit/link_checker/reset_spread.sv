module reset_spread #(
  parameter int LINKS = 4
) (
  input  logic                track_clock,
  input  logic                system_clock,
  input  logic                track_reset_request,
  input  logic                system_reset_request,
  input  logic [LINKS-1:0]    frame_valid,
  input  logic [LINKS*8-1:0]  frame_byte,
  input  logic [LINKS-1:0]    frame_flag,
  input  logic [LINKS-1:0]    frame_parity_error,
  input  logic [LINKS-1:0]    locked,
  input  logic [LINKS-1:0]    flush,
  input  logic [LINKS-1:0]    read_enable,
  output logic [LINKS*36-1:0] read_data,
  output logic [LINKS-1:0]    read_valid
);

  // one reset synchronizer per domain, as in the clock unit
  logic track_reset, system_reset;

  reset_sync track_sync  (.clock(track_clock),  .reset_in(track_reset_request),  .reset_out(track_reset));
  reset_sync system_sync (.clock(system_clock), .reset_in(system_reset_request), .reset_out(system_reset));

  for (genvar i = 0; i < LINKS; i++) begin : links
    link_checker check (
      .track_clock(track_clock), .track_reset(track_reset), .link_number(5'(i)),
      .frame_valid(frame_valid[i]), .frame_byte(frame_byte[8*i +: 8]), .frame_flag(frame_flag[i]),
      .frame_parity_error(frame_parity_error[i]), .locked(locked[i]), .max_words(12'd256),
      .flush(flush[i]), .flush_done(), .count_format(), .count_max_words(), .count_fifo_full(),
      .count_unlock_cut(), .count_resync_cut(),
      .system_clock(system_clock), .system_reset(system_reset), .read_enable(read_enable[i]),
      .read_data(read_data[36*i +: 36]), .read_valid(read_valid[i]), .read_count());
  end

endmodule
