module sample_pointers (
  input  logic       sample_clock,
  input  logic       sample_reset,
  input  logic       track_clock,
  input  logic       track_reset,
  output logic       store_enable,
  output logic [3:0] store_address,
  output logic       read_ready,
  output logic       read_valid,
  output logic [3:0] read_address
);

  // word phase, the same as in every gearbox of the side
  logic second_half;

  always_ff @(posedge sample_clock or posedge sample_reset) begin
    if (sample_reset) second_half <= 1'b0;
    else              second_half <= ~second_half;
  end

  // The pointers take only the first four cycles of a sample or track reset,
  // so their reset handshake is over before the domain is released and the
  // samples of the first cycle after the release reach the receivers. Each
  // gate output changes with one input at a time, so it cannot glitch.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] sample_reset_seen = '0;
  logic [3:0] track_reset_seen = '0;
  /* verilator lint_on PROCASSINIT */
  logic       fifo_write_reset, fifo_read_reset;

  // each reset is released on its own clock, so it may be sampled there as well
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge sample_clock)
    sample_reset_seen <= {sample_reset_seen[2:0], sample_reset};

  always_ff @(posedge track_clock)
    track_reset_seen <= {track_reset_seen[2:0], track_reset};
  // verilator lint_on SYNCASYNCNET

  assign fifo_write_reset = sample_reset && !sample_reset_seen[3];
  assign fifo_read_reset  = track_reset && !track_reset_seen[3];

  // Both clocks come from one PLL, so the level stays constant once the
  // pointers are seen. Words before the read side is ready are dropped.
  // verilator lint_off UNUSEDSIGNAL
  logic       write_ready, write_full;
  logic [4:0] write_count, read_count;
  logic       fetch;
  // verilator lint_on UNUSEDSIGNAL
  logic       write_accept;
  logic [3:0] write_address;

  async_fifo_pointers #(.ADDR_BITS(4)) pointers (
    .write_clock   (sample_clock),
    .write_reset   (fifo_write_reset),
    .write_ready   (write_ready),
    .write_enable  (second_half),
    .write_full    (write_full),
    .write_count   (write_count),
    .write_accept  (write_accept),
    .write_address (write_address),
    .read_clock    (track_clock),
    .read_reset    (fifo_read_reset),
    .read_ready    (read_ready),
    .read_enable   (read_valid),
    .read_valid    (read_valid),
    .read_count    (read_count),
    .fetch         (fetch),
    .read_address  (read_address)
  );

  // The receivers store a word one sclk cycle after the pointer takes it, so
  // that the enable and address reach the whole side from registers. The
  // read side fetches a word three trk edges after its Gray pointer changes
  // at the earliest, long after the store.
  always_ff @(posedge sample_clock or posedge sample_reset) begin
    if (sample_reset) begin
      store_enable  <= 1'b0;
      store_address <= '0;
    end else begin
      store_enable  <= write_accept;
      store_address <= write_address;
    end
  end

endmodule
