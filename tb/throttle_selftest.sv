`timescale 1ns / 1ps

module throttle_selftest;

  logic       clock = 1'b0;
  logic [8:0] occupancy = 9'd0;
  logic       tts_ready = 1'b1;
  logic       tts_warning = 1'b0;
  logic       tts_busy = 1'b0;
  logic       tts_out_of_sync = 1'b0;

  real delay = 300.0;
  bit  never_busy = 1'b0;
  int  warning_at = 49;

  always #(1000.0 / 120.0) clock = ~clock;

  throttle_monitor monitor (
    .clock, .system_reset(1'b0), .occupancy, .arrival_pointer(9'd0), .arrival_reset(1'b1), .link_count('0),
    .link_blocked('0), .flushing(1'b0), .register_request(1'b0), .register_write(1'b0), .register_address(16'd0),
    .register_write_data(32'd0), .tts_ready, .tts_warning, .tts_busy, .tts_out_of_sync
  );

  // a throttle that shows its state after a set delay, or a faulty one that never shows Busy or
  // that shows Warning below its threshold
  bit busy = 1'b0;
  bit warning = 1'b0;

  always @(occupancy) begin
    busy = occupancy >= 72 ? 1'b1 : occupancy <= 56 ? 1'b0 : busy;
    warning = occupancy >= warning_at ? 1'b1 : occupancy <= 32 ? 1'b0 : warning;
  end

  always @(busy or warning) begin
    bit show_busy;
    bit show_warning;

    show_busy = busy && !never_busy;
    show_warning = !show_busy && (warning || busy);
    tts_busy <= #(delay) show_busy;
    tts_warning <= #(delay) show_warning;
    tts_ready <= #(delay) !show_busy && !show_warning;
  end

  initial begin
    void'($value$plusargs("delay_ns=%f", delay));
    never_busy = $test$plusargs("never_busy");
    void'($value$plusargs("warning_at=%d", warning_at));
    monitor.enabled = 1'b1;
    #1000;
    for (int level = 0; level <= 80; level++) begin
      occupancy = 9'(level);
      #200;
    end
    #3000;
    for (int level = 80; level >= 0; level--) begin
      occupancy = 9'(level);
      #200;
    end
    #3000;
    $display("throttle selftest: %0d crossings, longest %0.0f ns, %0d errors", monitor.crossings, monitor.longest,
             monitor.errors);
    if (monitor.errors > 0) $fatal(1, "throttle selftest: FAIL");
    $display("throttle selftest: PASS");
    $finish;
  end

endmodule
