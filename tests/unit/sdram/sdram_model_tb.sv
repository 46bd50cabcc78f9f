`timescale 1ns / 1ps

module sdram_model_tb;

  logic        clock = 1'b0;
  logic        clock_enable = 1'b1;
  logic        chip_select_n = 1'b1;
  logic        row_strobe_n = 1'b1;
  logic        column_strobe_n = 1'b1;
  logic        write_enable_n = 1'b1;
  logic [11:0] address = 12'd0;
  logic [1:0]  bank = 2'd0;
  logic [3:0]  mask = 4'hf;
  logic [31:0] write_data = 32'd0;
  logic        drive = 1'b0;
  wire  [31:0] data;

  assign data = drive ? write_data : 32'bz;

  always #5 clock = !clock;

  // the command sequences are timed for a part on the pins
  sdram_model #(.STOP_ON_ERROR(1'b0), .BOARD_DELAY(0.0), .RETURN_DELAY(0.0)) part (
    .clock, .clock_enable, .chip_select_n, .row_strobe_n, .column_strobe_n, .write_enable_n,
    .address, .bank, .mask, .data
  );

  string violation = "none";
  int    failures = 0;

  localparam logic [2:0] ACTIVATE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000;

  // a command is set half a cycle before its edge and removed just after it
  real setup_delay = 0.0;
  real hold_time = 1.0;

  task automatic issue(input logic [2:0] code, input logic [1:0] target, input logic [11:0] value);
    @(negedge clock);
    #(setup_delay);
    {chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = {1'b0, code};
    bank = target;
    address = value;
    @(posedge clock);
    #(hold_time) {chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = 4'b0111;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clock);
  endtask

  function automatic logic [31:0] pattern(input int beat);
    return 32'h5a000000 | (beat * 32'h00010203);
  endfunction

  // with early_precharge the last beat is cut by a precharge
  task automatic write_burst(input logic [1:0] target, input logic [8:0] column, input bit auto,
                             input bit early_precharge);
    @(negedge clock);
    {chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = {1'b0, WRITE};
    bank = target;
    address = {1'b0, auto, 1'b0, column};
    drive = 1'b1;
    mask = 4'h0;
    for (int beat = 0; beat < 8; beat++) begin
      if (violation == "write_setup" && beat == 3) #4;
      write_data = pattern(beat);
      if (early_precharge && beat == 7) begin
        {chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = {1'b0, PRECHARGE};
        address = 12'd0;
      end
      @(posedge clock);
      if (violation == "write_hold" && beat == 2) #0.5 write_data = 32'hffffffff;
      #1 {chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = 4'b0111;
      if (beat < 7) @(negedge clock);
    end
    drive = 1'b0;
    mask = 4'hf;
  endtask

  task automatic check_beat(input int beat);
    @(posedge clock);
    #1;
    if (data !== pattern(beat)) begin
      $display("sdram model: beat %0d read %h, expected %h", beat, data, pattern(beat));
      failures++;
    end
  endtask

  // read burst of eight, each word checked at its cas latency edge
  task automatic read_burst(input logic [1:0] target, input logic [8:0] column, input bit drive_during);
    mask = 4'h0;
    issue(READ, target, {3'b000, column});
    if (drive_during) begin
      @(negedge clock);
      drive = 1'b1;
      write_data = 32'hffffffff;
    end
    @(posedge clock);
    for (int beat = 0; beat < 8; beat++)
      if (drive_during) @(posedge clock);
      else check_beat(beat);
    drive = 1'b0;
    mask = 4'hf;
  endtask

  // a write at the third beat of a read, its words masked two edges ahead
  task automatic read_then_write(input bit mask_late);
    mask = 4'h0;
    issue(READ, 2'd0, 12'd0);
    @(negedge clock);
    @(negedge clock);
    mask = mask_late ? 4'h0 : 4'hf;
    check_beat(0);
    @(negedge clock);
    mask = 4'hf;
    check_beat(1);
    @(negedge clock);
    {chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = {1'b0, WRITE};
    bank = 2'd0;
    address = 12'd16;
    drive = 1'b1;
    mask = 4'h0;
    for (int beat = 0; beat < 8; beat++) begin
      write_data = 32'hffff0000 | beat;
      @(posedge clock);
      #1 {chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = 4'b0111;
      @(negedge clock);
    end
    drive = 1'b0;
    mask = 4'hf;
  endtask

  task automatic initialise(input int refreshes, input int power_up, input int mode_gap, input logic [11:0] mode);
    idle(power_up);
    if (violation != "no_precharge_all") issue(PRECHARGE, 2'd0, 12'h400);
    idle(violation == "init_precharge" ? 0 : 2);
    for (int index = 0; index < refreshes; index++) begin
      issue(REFRESH, 2'd0, 12'd0);
      idle(6);
    end
    issue(MODE, 2'd0, mode);
    idle(mode_gap);
  endtask

  initial begin
    void'($value$plusargs("violation=%s", violation));

    initialise(violation == "init_refreshes" ? 1 : 2, violation == "power_up" ? 19900 : 20010,
               violation == "mode_gap" ? 0 : 1, violation == "cas_latency" ? 12'h013 : 12'h023);

    // row to column, write recovery and active time on bank 0
    issue(ACTIVATE, 2'd0, 12'd5);
    idle(violation == "row_to_column" ? 0 : 1);
    write_burst(2'd0, 9'd0, 1'b0, violation == "write_recovery");
    idle(1);
    issue(PRECHARGE, 2'd0, 12'd0);
    idle(violation == "precharge_time" ? 0 : 1);

    // read back at cas latency 2 with bank 1 opened alongside
    issue(ACTIVATE, 2'd0, 12'd5);
    idle(violation == "bank_to_bank" ? 0 : 1);
    issue(ACTIVATE, 2'd1, 12'd9);
    read_burst(2'd0, 9'd0, violation == "turnaround");
    idle(2);
    read_then_write(violation == "read_mask");
    idle(3);
    issue(PRECHARGE, 2'd0, 12'h400);
    idle(1);

    // active time, row cycle and access rules
    issue(ACTIVATE, 2'd2, 12'd1);
    if (violation == "active_min") begin
      idle(2);
      issue(PRECHARGE, 2'd2, 12'd0);
      idle(3);
    end else if (violation == "row_cycle") begin
      idle(3);
      issue(PRECHARGE, 2'd2, 12'd0);
      idle(1);
    end else begin
      idle(4);
      issue(PRECHARGE, 2'd2, 12'd0);
      idle(1);
    end
    if (violation == "input_setup") setup_delay = 4.0;
    if (violation == "input_hold") hold_time = 0.5;
    issue(ACTIVATE, 2'd2, 12'd1);
    setup_delay = 0.0;
    hold_time = 1.0;
    idle(4);
    if (violation == "closed_row") issue(READ, 2'd3, 12'd0);
    if (violation == "open_row") issue(ACTIVATE, 2'd2, 12'd3);
    if (violation == "refresh_open") issue(REFRESH, 2'd0, 12'd0);
    idle(8);
    issue(PRECHARGE, 2'd2, 12'd0);
    idle(1);

    // refresh time, longest row and refresh interval
    issue(REFRESH, 2'd0, 12'd0);
    idle(violation == "refresh_time" ? 3 : 6);
    issue(ACTIVATE, 2'd3, 12'd7);
    if (violation == "active_max") idle(10010);
    else idle(20);
    issue(PRECHARGE, 2'd3, 12'd0);
    idle(violation == "refresh_interval" ? 770 : 700);
    issue(REFRESH, 2'd0, 12'd0);
    idle(10);

    // write with auto precharge, then an activate after its recovery
    issue(ACTIVATE, 2'd1, 12'd2);
    idle(1);
    write_burst(2'd1, 9'd8, 1'b1, 1'b0);
    idle(violation == "auto_precharge" ? 0 : 3);
    issue(ACTIVATE, 2'd1, 12'd2);
    idle(5);
    issue(PRECHARGE, 2'd1, 12'h400);
    idle(4);
    part.final_check();

    if (violation == "none") begin
      if (part.errors != 0 || failures != 0) begin
        $display("sdram model: legal sequence gave %0d model errors and %0d data mismatches", part.errors, failures);
        $fatal(1, "FAIL");
      end
      $display("sdram model: legal sequence passes");
    end else begin
      if (part.errors == 0) begin
        $display("sdram model: violation %s NOT CAUGHT", violation);
        $fatal(1, "FAIL");
      end
      $display("sdram model: violation %s caught with %0d errors", violation, part.errors);
    end
    $finish;
  end

endmodule
