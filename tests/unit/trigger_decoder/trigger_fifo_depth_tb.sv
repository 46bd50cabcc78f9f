`timescale 1ns/1ps

module trigger_fifo_depth_tb;

  localparam int ENTRIES = 256;

  logic machine_clock = 1'b0;
  logic system_clock = 1'b0;

  always #12.5 machine_clock = ~machine_clock;
  always #8.333 system_clock = ~system_clock;

  logic        machine_reset = 1'b1;
  logic        system_reset = 1'b1;
  logic        write_ready, write_enable = 1'b0, write_full;
  logic [35:0] write_data;
  logic [8:0]  write_count, read_count;
  logic        read_ready, read_enable = 1'b0, read_valid;
  logic [35:0] read_data;

  async_fifo #(.WIDTH(36), .ADDR_BITS(8)) dut (
    .write_clock(machine_clock), .write_reset(machine_reset), .write_ready, .write_enable, .write_data,
    .write_full, .write_count,
    .read_clock(system_clock), .read_reset(system_reset), .read_ready, .read_enable, .read_data, .read_valid,
    .read_count);

  int errors = 0;
  int accepted = 0;
  int quiet = 0;
  int previous;

  // entries taken by the write port, counted on the port's own condition
  always_ff @(posedge machine_clock)
    if (write_enable && write_ready && !write_full) accepted <= accepted + 1;

  assign write_data = 36'(accepted + 1);

  task automatic fail(input string message);
    $display("  error at %0t: %s", $time, message);
    errors++;
  endtask

  initial begin
    #1ms;
    $fatal(1, "trigger_fifo_depth_tb: timeout");
  end

  initial begin
    repeat (4) @(posedge machine_clock);
    machine_reset <= 1'b0;
    system_reset <= 1'b0;
    wait (write_ready && read_ready);
    @(posedge machine_clock);

    // fill with the read side stalled until full has held for 40 cycles, so that freed space has crossed
    $display("case depth held with the read side stalled");
    write_enable <= 1'b1;
    while (quiet < 40) begin
      previous = accepted;
      @(posedge machine_clock);
      #1;
      quiet = accepted == previous ? quiet + 1 : 0;
    end
    write_enable <= 1'b0;
    repeat (10) @(posedge system_clock);
    $display("  %0d entries accepted, read_count %0d, write_count %0d", accepted, read_count, write_count);
    if (accepted != ENTRIES) fail($sformatf("the fifo accepted %0d entries, expected %0d", accepted, ENTRIES));
    if (read_count != 9'(ENTRIES)) fail($sformatf("read_count shows %0d when full, expected %0d", read_count, ENTRIES));

    // every accepted entry reads back once, in order
    $display("case read back");
    for (int entry = 1; entry <= accepted; entry++) begin
      @(posedge system_clock);
      while (!read_valid) @(posedge system_clock);
      if (read_data != 36'(entry)) fail($sformatf("entry %0d reads back as %0d", entry, read_data));
      read_enable <= 1'b1;
      @(posedge system_clock);
      read_enable <= 1'b0;
    end
    repeat (10) @(posedge system_clock);
    if (read_valid || read_count != 0) fail("the fifo is not empty after the read back");

    if (errors == 0) begin
      $display("trigger_fifo_depth_tb: pass");
      $finish;
    end else
      $fatal(1, "trigger_fifo_depth_tb: %0d errors", errors);
  end

endmodule
