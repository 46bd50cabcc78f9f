`timescale 1ns / 1ps

module control_tb;

  import daq_pkg::*;
  import register_map_pkg::*;

  int errors = 0;
  int case_errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("  error at %0.1f ns: %s", $realtime, message);
      case_errors++;
      errors++;
    end
  endtask

  task automatic begin_case(input string name);
    $display("case %s", name);
    case_errors = 0;
  endtask

  task automatic end_case;
    $display("  %s", case_errors == 0 ? "pass" : "FAIL");
  endtask

  // clocks
  logic oscillator_clock = 0, system_clock = 0, machine_clock = 0, sdram_clock = 0;
  logic track_clock_left = 0, track_clock_right = 0;
  logic machine_running = 1;
  realtime last_machine_edge;

  always #20 oscillator_clock = !oscillator_clock;
  always #8.333 system_clock = !system_clock;
  always #10 track_clock_left = !track_clock_left;
  initial #3.7 forever #10 track_clock_right = !track_clock_right;
  initial #1.3 forever #5 sdram_clock = !sdram_clock;

  always #12.5 if (machine_running) machine_clock = !machine_clock;
  always @(posedge machine_clock) last_machine_edge = $realtime;

  // resets as the clock unit makes them
  logic oscillator_reset = 1;
  logic machine_locked = 1;
  logic system_reset, machine_reset, track_reset_left, track_reset_right, sdram_reset;
  logic sample_left_reset_request, sample_right_reset_request;
  logic track_left_reset_request, track_right_reset_request;
  logic system_reset_request, machine_reset_request, machine_absent;
  logic ethernet_reset_request, receive_reset_request, sdram_reset_request;

  reset_sync system_sync (.clock(system_clock), .reset_in(oscillator_reset || system_reset_request),
                          .reset_out(system_reset));
  reset_sync machine_sync (.clock(machine_clock),
                           .reset_in(oscillator_reset || !machine_locked || machine_reset_request || machine_absent),
                           .reset_out(machine_reset));
  reset_sync left_sync (.clock(track_clock_left), .reset_in(oscillator_reset || track_left_reset_request),
                        .reset_out(track_reset_left));
  reset_sync right_sync (.clock(track_clock_right), .reset_in(oscillator_reset || track_right_reset_request),
                         .reset_out(track_reset_right));
  reset_sync sdram_sync (.clock(sdram_clock), .reset_in(oscillator_reset || sdram_reset_request),
                         .reset_out(sdram_reset));

  // register bus
  logic        register_request = 0, register_write = 0;
  logic [15:0] register_address = 0;
  logic [31:0] register_write_data = 0;
  logic [7:0]  register_length = 0;
  logic        register_reply;
  logic [31:0] register_read_data;
  logic        replies_outstanding = 0;

  logic        forward_write;
  logic [15:0] forward_address;
  logic [31:0] forward_write_data;
  logic [7:0]  forward_length;
  logic        counter_request, counter_reply = 0;
  logic [31:0] counter_read_data = 0;
  logic        sdram_request, sdram_reply;
  logic [31:0] sdram_read_data;

  // the sdram port answers at once with zero, and a streamed aperture read
  // with one numbered word per reply, every other cycle
  logic [8:0] stream_left = 0;
  logic [7:0] stream_word = 0;
  logic       stream_pause = 0;

  assign sdram_reply = sdram_request || (stream_left != 0 && !stream_pause);
  assign sdram_read_data = !sdram_request ? {24'h5d0000, stream_word} : forward_length == 0 ? '0 : 32'h5d00_0000;

  // SPY_END is kept here as the sdram unit keeps it, written in the cycle of
  // the forwarded request
  logic [23:0] spy_end = 24'h800000;

  always @(posedge system_clock) begin
    if (sdram_request && forward_write && forward_address == 16'h0041)
      spy_end <= forward_write_data[23:0];
    if (sdram_request) begin
      stream_left  <= {1'b0, forward_length};
      stream_word  <= forward_length == 0 ? 8'd0 : 8'd1;
      stream_pause <= 1'b1;
    end else if (stream_left != 0) begin
      stream_pause <= !stream_pause;
      if (!stream_pause) begin
        stream_left <= stream_left - 9'd1;
        stream_word <= stream_word + 8'd1;
      end
    end
  end

  // configuration and control
  logic [31:0] link_enable;
  logic [19:0] link_timeout, wait_credit, wait_burst;
  logic [11:0] max_words, rejoin_margin;
  logic [10:0] almost_full;
  logic [3:0]  lock_limit;
  logic [8:0]  trigger_warn, warning_set, warning_clear, busy_set, busy_clear;
  logic [47:0] host_mac, device_mac;
  logic [31:0] host_ip, device_ip, resend_timeout;
  logic [15:0] host_port, device_port;
  logic [5:0]  full_links_set, full_links_clear, full_links;
  logic [3:0]  full_events_active;
  logic        spy_enable, playback_enable, resync_request, counter_clear;
  logic        command_falling;
  logic [DOMAINS-1:0] reset_toggle;

  // status
  logic        tts_ready, tts_warning, tts_busy, tts_out_of_sync, almost_full_flag;
  logic        machine_present;
  logic        left_locked = 1, right_locked = 1, ethernet_locked = 1;
  logic        resync_needed, count_reset_needed, flush_in_progress, flush_end, in_step;
  logic        counter_clear_running = 0;
  logic [4:0]  sdram_status = 0;
  logic [23:0] newest_event = 0;
  logic [31:0] link_locked = 0, link_blocked = 0;
  logic [32*11-1:0] link_count = '0;

  // trigger fifo
  logic        trigger_write = 0, trigger_pop = 0;
  logic        trigger_write_ready, trigger_full, trigger_read_ready, trigger_valid;
  logic        trigger_fifo_reset, trigger_lost;
  logic [8:0]  trigger_write_count, trigger_count;
  logic [35:0] trigger_data;
  logic        resync_seen = 0, event_reset_seen = 0;

  async_fifo #(.WIDTH(36), .ADDR_BITS(8)) trigger_fifo (
    .write_clock(machine_clock), .write_reset(machine_reset), .write_ready(trigger_write_ready),
    .write_enable(trigger_write), .write_data(36'h0), .write_full(trigger_full),
    .write_count(trigger_write_count),
    .read_clock(system_clock), .read_reset(trigger_fifo_reset), .read_ready(trigger_read_ready),
    .read_enable(trigger_pop), .read_data(trigger_data), .read_valid(trigger_valid),
    .read_count(trigger_count));

  assign trigger_lost = trigger_write && (!trigger_write_ready || trigger_full);

  // builder and checker flush models
  logic       builder_flush, builder_flush_done;
  logic [3:0] builder_count;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      builder_count      <= '0;
      builder_flush_done <= 1'b0;
    end else if (!builder_flush) begin
      builder_count      <= '0;
      builder_flush_done <= 1'b0;
    end else if (builder_count != 4'd6) begin
      builder_count <= builder_count + 4'd1;
    end else begin
      builder_flush_done <= 1'b1;
    end
  end

  logic        checker_flush_left, checker_flush_right;
  logic [31:0] checker_flush_done;
  int          checker_delay [32];

  for (genvar i = 0; i < 32; i++) begin : checkers
    logic clock, reset, flush;
    int   count;

    assign clock = i < 16 ? track_clock_left : track_clock_right;
    assign reset = i < 16 ? track_reset_left : track_reset_right;
    assign flush = i < 16 ? checker_flush_left : checker_flush_right;

    always @(posedge clock or posedge reset) begin
      if (reset) begin
        count <= 0;
        checker_flush_done[i] <= 1'b0;
      end else if (!flush) begin
        count <= 0;
        checker_flush_done[i] <= 1'b0;
      end else if (count < checker_delay[i]) begin
        count <= count + 1;
      end else begin
        checker_flush_done[i] <= 1'b1;
      end
    end
  end

  // units under test
  registers registers (
    .system_clock(system_clock), .system_reset(system_reset), .oscillator_reset(oscillator_reset),
    .register_request(register_request), .register_write(register_write),
    .register_address(register_address), .register_write_data(register_write_data),
    .register_length(register_length),
    .register_reply(register_reply), .register_read_data(register_read_data),
    .replies_outstanding(replies_outstanding),
    .forward_write(forward_write), .forward_address(forward_address), .forward_write_data(forward_write_data),
    .forward_length(forward_length),
    .counter_request(counter_request), .counter_reply(counter_reply), .counter_read_data(counter_read_data),
    .sdram_request(sdram_request), .sdram_reply(sdram_reply), .sdram_read_data(sdram_read_data),
    .link_enable(link_enable), .link_timeout(link_timeout), .max_words(max_words),
    .almost_full(almost_full), .lock_limit(lock_limit), .wait_credit(wait_credit),
    .wait_burst(wait_burst), .rejoin_margin(rejoin_margin), .trigger_warn(trigger_warn),
    .host_mac(host_mac), .host_ip(host_ip), .host_port(host_port),
    .device_mac(device_mac), .device_ip(device_ip), .device_port(device_port),
    .resend_timeout(resend_timeout),
    .warning_set(warning_set), .warning_clear(warning_clear), .busy_set(busy_set), .busy_clear(busy_clear),
    .full_links_set(full_links_set), .full_links_clear(full_links_clear), .full_events_active(full_events_active),
    .spy_enable(spy_enable), .playback_enable(playback_enable), .command_falling(command_falling),
    .resync_request(resync_request), .counter_clear(counter_clear), .reset_toggle(reset_toggle),
    .throttle_state({tts_out_of_sync, tts_busy, tts_warning, tts_ready}),
    .almost_full_flag(almost_full_flag), .machine_present(machine_present),
    .machine_locked(machine_locked), .left_locked(left_locked), .right_locked(right_locked),
    .ethernet_locked(ethernet_locked), .resync_needed(resync_needed),
    .count_reset_needed(count_reset_needed), .flush_in_progress(flush_in_progress),
    .counter_clear_running(counter_clear_running), .sdram_status(sdram_status),
    .trigger_count(trigger_count), .newest_event(newest_event),
    .link_locked(link_locked), .link_blocked(link_blocked),
    .window_session(16'd0), .window_base(32'd0), .window_next(32'd0));

  throttle throttle (
    .system_clock(system_clock), .system_reset(system_reset),
    .trigger_count(trigger_count), .link_count(link_count), .link_enable(link_enable),
    .link_blocked(link_blocked), .trigger_pop(trigger_pop && trigger_valid),
    .flushing(flush_in_progress || flush_end),
    .in_step(in_step), .almost_full(almost_full),
    .warning_set(warning_set), .warning_clear(warning_clear), .busy_set(busy_set), .busy_clear(busy_clear),
    .full_links_set(full_links_set), .full_links_clear(full_links_clear), .full_events_active(full_events_active),
    .tts_ready(tts_ready), .tts_warning(tts_warning), .tts_busy(tts_busy),
    .tts_out_of_sync(tts_out_of_sync), .almost_full_flag(almost_full_flag), .full_links(full_links));

  resync_control resync_control (
    .system_clock(system_clock), .system_reset(system_reset),
    .machine_clock(machine_clock), .machine_reset(machine_reset),
    .resync_seen(resync_seen), .event_reset_seen(event_reset_seen), .trigger_lost(trigger_lost),
    .resync_request(resync_request),
    .builder_flush(builder_flush), .builder_flush_done(builder_flush_done),
    .trigger_fifo_reset(trigger_fifo_reset), .trigger_read_ready(trigger_read_ready),
    .trigger_write_ready(trigger_write_ready),
    .track_clock_left(track_clock_left), .track_reset_left(track_reset_left),
    .track_clock_right(track_clock_right), .track_reset_right(track_reset_right),
    .checker_flush_left(checker_flush_left), .checker_flush_right(checker_flush_right),
    .checker_flush_done(checker_flush_done),
    .resync_needed(resync_needed), .count_reset_needed(count_reset_needed),
    .flush_in_progress(flush_in_progress), .flush_end(flush_end), .in_step(in_step));

  machine_watchdog machine_watchdog (
    .machine_clock(machine_clock), .machine_locked(machine_locked),
    .oscillator_clock(oscillator_clock), .oscillator_reset(oscillator_reset),
    .machine_present(machine_present));

  reset_requests reset_requests (
    .oscillator_clock(oscillator_clock), .oscillator_reset(oscillator_reset),
    .reset_toggle(reset_toggle), .machine_present(machine_present),
    .sample_left_reset_request(sample_left_reset_request),
    .sample_right_reset_request(sample_right_reset_request),
    .track_left_reset_request(track_left_reset_request),
    .track_right_reset_request(track_right_reset_request),
    .system_reset_request(system_reset_request), .machine_reset_request(machine_reset_request),
    .machine_absent(machine_absent),
    .ethernet_reset_request(ethernet_reset_request), .receive_reset_request(receive_reset_request),
    .sdram_reset_request(sdram_reset_request));

  // quasi-static crossings as the top level and the sdram unit have them
  logic [15:0] track_settings;
  logic [23:0] spy_end_sdram;
  logic        command_falling_machine;

  sync_static #(.WIDTH(16), .RESET_VALUE({LOCK_LIMIT_DEFAULT, MAX_WORDS_DEFAULT})) track_settings_copy (
    .clock(track_clock_left), .reset(track_reset_left), .d({lock_limit, max_words}), .q(track_settings));

  sync_static #(.WIDTH(24), .RESET_VALUE(24'h800000)) spy_end_copy (
    .clock(sdram_clock), .reset(sdram_reset), .d(spy_end), .q(spy_end_sdram));

  sync_bits command_phase_copy (
    .clock(machine_clock), .reset(1'b0), .d(command_falling), .q(command_falling_machine));

  static_hold_check command_phase_check (.value(command_falling));

  // counter port model, answers after three cycles
  logic [2:0]  counter_wait = 0;
  logic        counter_written = 0;
  logic [31:0] counter_write_value = 0;

  always @(posedge system_clock) begin
    counter_reply <= 1'b0;
    if (counter_request) begin
      counter_wait <= 3'd3;
      if (forward_write) begin
        counter_written     <= 1'b1;
        counter_write_value <= forward_write_data;
      end
    end else if (counter_wait != 0) begin
      counter_wait <= counter_wait - 3'd1;
      if (counter_wait == 3'd1) begin
        counter_reply     <= 1'b1;
        counter_read_data <= {16'hc0de, forward_address};
      end
    end
  end

  // monitors
  int replies_seen = 0;
  int flush_ends = 0;
  logic monitor_on = 0;
  logic [3:0] throttle_lines;
  logic fifo_reset_before = 0, checker_flush_before = 0;

  assign throttle_lines = {tts_out_of_sync, tts_busy, tts_warning, tts_ready};

  always @(posedge system_clock) begin
    if (register_reply)
      replies_seen++;
    if (flush_end)
      flush_ends++;
    fifo_reset_before <= trigger_fifo_reset;
    checker_flush_before <= resync_control.checker_flush;
    if (monitor_on) begin
      check(throttle_lines != 0 && (throttle_lines & (throttle_lines - 4'd1)) == 0, "throttle lines not one-hot");
      if (!system_reset && trigger_fifo_reset && !fifo_reset_before)
        check(builder_flush_done, "trigger fifo reset before the builder flush finished");
      if (resync_control.checker_flush && !checker_flush_before)
        check(builder_flush_done, "checker flush before the builder flush finished");
      if (flush_end) begin
        check(&checker_flush_done, "flush ended before every checker reported done");
        check(trigger_read_ready && trigger_write_ready, "flush ended before the trigger fifo was ready");
      end
    end
  end

  // sys cycles of replies and of changes of the setting under watch
  int          system_cycle = 0;
  int          watch = 0;
  logic [31:0] watched, watched_before = 0;
  int          change_count = 0, reply_count = 0;
  int          change_cycle [4], reply_cycle [4];

  always_comb
    case (watch)
      0:       watched = {16'd0, lock_limit, max_words};
      1:       watched = {8'd0, spy_end};
      default: watched = {31'd0, command_falling};
    endcase

  always @(posedge system_clock) begin
    system_cycle++;
    if (watched !== watched_before) begin
      if (change_count < 4)
        change_cycle[change_count] = system_cycle;
      change_count++;
    end
    watched_before = watched;
    if (register_reply) begin
      if (reply_count < 4)
        reply_cycle[reply_count] = system_cycle;
      reply_count++;
    end
  end

  // register access
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int replies_before, cycles;
    replies_before = replies_seen;
    @(posedge system_clock);
    replies_outstanding <= 1'b1;
    register_request    <= 1'b1;
    register_write      <= write;
    register_address    <= address;
    register_write_data <= data;
    @(posedge system_clock);
    register_request <= 1'b0;
    cycles = 0;
    while (!register_reply && cycles < 200) begin
      @(posedge system_clock);
      cycles++;
    end
    check(register_reply, $sformatf("no reply to the request at 0x%04h", address));
    result = register_read_data;
    repeat (20) @(posedge system_clock);
    check(replies_seen == replies_before + 1, $sformatf("%0d replies to one request at 0x%04h",
                                                 replies_seen - replies_before, address));
    replies_outstanding <= 1'b0;
    @(posedge system_clock);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    access(1'b1, address, data, result);
    check(result == data, $sformatf("write reply 0x%08h to 0x%04h, expected the write data", result, address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] result;
    access(1'b0, address, 32'h0, result);
    check(result === expected, $sformatf("read 0x%08h from 0x%04h, expected 0x%08h", result, address, expected));
  endtask

  // two writes as early as the bus takes them, the second in the cycle of
  // the first reply
  task automatic write_back_to_back(input logic [15:0] first_address, input logic [31:0] first_data,
                                    input logic [15:0] second_address, input logic [31:0] second_data);
    int cycles;
    @(posedge system_clock);
    #1;
    replies_outstanding = 1'b1;
    change_count        = 0;
    reply_count         = 0;
    register_request    = 1'b1;
    register_write      = 1'b1;
    register_address    = first_address;
    register_write_data = first_data;
    @(posedge system_clock);
    #1;
    register_request = 1'b0;
    cycles = 0;
    while (!register_reply && cycles < 20) begin
      @(posedge system_clock);
      #1;
      cycles++;
    end
    register_request    = 1'b1;
    register_address    = second_address;
    register_write_data = second_data;
    @(posedge system_clock);
    #1;
    register_request = 1'b0;
    repeat (30) @(posedge system_clock);
    replies_outstanding = 1'b0;
    check(reply_count == 2, $sformatf("%0d replies to two writes", reply_count));
  endtask

  task automatic watch_setting(input int which);
    watch = which;
    repeat (3) @(posedge system_clock);
  endtask

  // the second write of a group is carried out SETTING_SPACING cycles after
  // the first, and a local write is answered in the cycle it is carried out
  task automatic expect_spaced(input string what, input logic local_setting);
    check(change_count == 2, $sformatf("%s: %0d changes", what, change_count));
    check(change_cycle[1] - change_cycle[0] == SETTING_SPACING,
          $sformatf("%s: changes %0d sys cycles apart", what, change_cycle[1] - change_cycle[0]));
    if (local_setting)
      check(reply_cycle[1] == change_cycle[1], $sformatf("%s: reply %0d cycles after the change",
                                                         what, reply_cycle[1] - change_cycle[1]));
    else
      check(reply_cycle[1] >= change_cycle[1], $sformatf("%s: reply before the change", what));
  endtask

  // an aperture read with a length passes every word on, and the length is
  // dropped for a write and for any other address
  task automatic check_stream_relay;
    int words;
    begin_case("streamed aperture read");
    @(posedge system_clock);
    register_request <= 1'b1;
    register_write   <= 1'b0;
    register_address <= 16'h0105;
    register_length  <= 8'd9;
    @(posedge system_clock);
    register_request <= 1'b0;
    register_length  <= 8'd0;
    #1;
    check(forward_length == 8'd9, $sformatf("length %0d forwarded", forward_length));
    words = 0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(posedge system_clock);
      if (register_reply) begin
        check(register_read_data == 32'h5d00_0000 + 32'(words),
              $sformatf("streamed word %0d is 0x%08h", words, register_read_data));
        words++;
      end
    end
    check(words == 10, $sformatf("%0d words for a streamed read of 10", words));
    register_length = 8'd9;
    write_register(16'h0105, 32'h77);
    check(forward_length == 8'd0, "length forwarded with an aperture write");
    expect_register(16'h0046, 32'h0);
    check(forward_length == 8'd0, "length forwarded with a read outside the aperture");
    expect_register(16'h0050, 32'hc0de_0050);
    register_length = 8'd0;
    end_case;
  endtask

  // mach stimuli
  task automatic machine_pulse(input int which);
    @(posedge machine_clock);
    #1;
    case (which)
      0: resync_seen = 1'b1;
      1: event_reset_seen = 1'b1;
      default: trigger_write = 1'b1;
    endcase
    @(posedge machine_clock);
    #1;
    resync_seen = 1'b0;
    event_reset_seen = 1'b0;
    trigger_write = 1'b0;
  endtask

  task automatic write_triggers(input int count);
    @(posedge machine_clock);
    #1;
    trigger_write = 1'b1;
    repeat (count) @(posedge machine_clock);
    #1;
    trigger_write = 1'b0;
  endtask

  task automatic pop_triggers(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge system_clock);
      while (!trigger_valid) @(posedge system_clock);
      trigger_pop <= 1'b1;
      @(posedge system_clock);
      trigger_pop <= 1'b0;
    end
  endtask

  task automatic wait_system(input int cycles);
    repeat (cycles) @(posedge system_clock);
  endtask

  task automatic wait_flush_over;
    int cycles;
    wait_system(8);
    cycles = 0;
    while ((flush_in_progress || resync_control.flush_state != 0) && cycles < 20000) begin
      @(posedge system_clock);
      cycles++;
    end
    check(cycles < 20000, "flush did not finish");
    wait_system(4);
  endtask

  task automatic wait_present(input logic value);
    int cycles = 0;
    while (machine_present !== value && cycles < 6000) begin
      @(posedge oscillator_clock);
      cycles++;
    end
    check(machine_present === value, "watchdog did not change");
    wait_system(10);
  endtask

  // state sequence of the throttle from a stimulus to the next state
  task automatic expect_state(input logic [3:0] expected, input string what);
    wait_system(14);
    check(throttle_lines == expected, $sformatf("%s: lines %b, expected %b", what, throttle_lines, expected));
  endtask

  task automatic set_link_count(input int link, input int value);
    @(negedge system_clock);
    link_count[link*11 +: 11] = 11'(value);
  endtask

  // one trigger, returned once sys sees it
  task automatic event_arrives;
    int seen;
    seen = trigger_count;
    machine_pulse(2);
    while (trigger_count == seen) @(posedge system_clock);
  endtask

  task automatic events_arrive(input int count);
    repeat (count) begin
      event_arrives;
      wait_system(20);
    end
  endtask

  task automatic expect_almost_full(input logic expected, input string what);
    logic [31:0] status;
    wait_system(14);
    access(1'b0, REG_STATUS, 0, status);
    check(status[18] == expected, $sformatf("%s: almost-full bit %b", what, status[18]));
  endtask

  localparam logic [3:0] READY = 4'b0001, WARNING = 4'b0010, BUSY = 4'b0100, OUT_OF_SYNC = 4'b1000;

  // cycles from an input change on sys to the pins
  task automatic measure_latency(input logic [3:0] expected, output int cycles);
    cycles = 0;
    while (throttle_lines != expected && cycles < 100) begin
      @(posedge system_clock);
      #0.1;
      cycles++;
    end
  endtask

  // stop and start the machine clock
  task automatic stop_machine_clock;
    machine_running = 0;
  endtask

  task automatic start_machine_clock;
    @(posedge oscillator_clock);
    machine_running = 1;
  endtask

  int sweep_events [3] = '{255, 7, 0};

  // FULL_EVENTS in force as the specification gives it
  function automatic int full_events_bound(input int almost, input int events);
    int room;
    room = 1007 - almost < 0 ? 0 : (1007 - almost) / 13 - 4;
    if (room < 0) room = 0;
    if (room > 14) room = 14;
    return events < room ? events : room;
  endfunction

  // a local write without the settling wait of access, for long sweeps
  task automatic quick_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge system_clock);
    #1;
    register_request    = 1'b1;
    register_write      = 1'b1;
    register_address    = address;
    register_write_data = data;
    @(posedge system_clock);
    #1;
    register_request = 1'b0;
  endtask

  // FULL_EVENTS in force and the run that sets the flag
  task automatic check_full_events_bound(input int almost, input int events, input int expected);
    string setting;
    setting = $sformatf("ALMOST_FULL %0d, FULL_EVENTS %0d", almost, events);
    write_register(REG_ALMOST_FULL, almost);
    write_register(REG_FULL_EVENTS, events);
    expect_register(REG_FULL_EVENTS, events);
    expect_register(REG_FULL_EVENTS_ACTIVE, expected);
    set_link_count(0, almost + 1);
    if (expected == 0) begin
      expect_state(WARNING, {setting, ": no event"});
    end else begin
      events_arrive(expected - 1);
      expect_state(READY, $sformatf("%s: %0d events", setting, expected - 1));
      event_arrives;
      expect_state(WARNING, $sformatf("%s: %0d events", setting, expected));
    end
    set_link_count(0, 0);
    expect_state(READY, {setting, ": cleared"});
    pop_triggers(trigger_count);
  endtask

  initial begin
    logic [31:0] value;
    int cycles, start_count;
    realtime stop_time, start_time, sent_time, released, raised;
    logic [8:0] requests;
    int high_count, other_count;

    for (int i = 0; i < 32; i++)
      checker_delay[i] = 3 + (i * 7) % 11;

    #200;
    @(posedge oscillator_clock);
    oscillator_reset = 0;
    wait (!system_reset);
    wait_system(5);
    monitor_on = 1;

    // in step after power-on needs a resync and an event counter reset
    begin_case("power-on needs resync and event counter reset");
    check(resync_needed && count_reset_needed && tts_out_of_sync, "power-on flags");
    check(machine_reset && !machine_present, "mach released before the watchdog saw the clock");
    wait_present(1'b1);
    wait (!machine_reset);
    wait_system(10);
    check(trigger_fifo_reset == 1'b0 && trigger_read_ready && trigger_write_ready, "trigger fifo not ready");
    machine_pulse(1);
    wait_system(10);
    check(!count_reset_needed, "event counter reset not taken");
    check(tts_out_of_sync, "in step without a resync");
    access(1'b0, REG_STATUS, 0, value);
    check(value[11:9] == 3'b001 && value[3:0] == OUT_OF_SYNC && value[4],
          $sformatf("status 0x%08h with resync needed alone", value));
    start_count = flush_ends;
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    check(flush_ends == start_count + 1, "one flush");
    check(!resync_needed && !count_reset_needed && !flush_in_progress, "flags after the flush");
    expect_state(READY, "after resync and event counter reset");
    end_case;

    // registers
    begin_case("register defaults");
    expect_register(REG_ID, 32'h48444151);
    expect_register(REG_VERSION, 32'h00010003);
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_LINK_ENABLE, 32'hffffffff);
    expect_register(REG_LINK_TIMEOUT, 32'd780);
    expect_register(REG_MAX_WORDS, 32'd256);
    expect_register(REG_ALMOST_FULL, 32'd768);
    expect_register(REG_LOCK_LIMIT, 32'd4);
    expect_register(REG_WAIT_CREDIT, 32'd331);
    expect_register(REG_WAIT_BURST, 32'd12000);
    expect_register(REG_REJOIN_MARGIN, 32'd8);
    expect_register(REG_TRIGGER_WARN, 32'd48);
    expect_register(REG_HOST_MAC_HIGH, 32'h0);
    expect_register(REG_HOST_MAC_LOW, 32'h0);
    expect_register(REG_HOST_IP, 32'h0);
    expect_register(REG_HOST_PORT, 32'h0);
    expect_register(REG_DEVICE_IP, 32'h0a000002);
    expect_register(REG_DEVICE_MAC_HIGH, 32'h0248);
    expect_register(REG_DEVICE_MAC_LOW, 32'h44415100);
    expect_register(REG_UDP_PORT, 32'd50000);
    expect_register(REG_RESEND_TIMEOUT, 32'd62500);
    expect_register(REG_WARNING_SET, 32'd49);
    expect_register(REG_WARNING_CLEAR, 32'd32);
    expect_register(REG_BUSY_SET, 32'd72);
    expect_register(REG_BUSY_CLEAR, 32'd56);
    expect_register(REG_FULL_LINKS_SET, 32'd1);
    expect_register(REG_FULL_LINKS_CLEAR, 32'd0);
    expect_register(REG_FULL_EVENTS, 32'd0);
    check(device_mac == 48'h024844415100 && device_port == 16'd50000 && resend_timeout == 32'd62500,
          "ethernet defaults at the outputs");
    expect_register(16'h0007, 32'h0);
    expect_register(16'h000f, 32'h0);
    expect_register(16'h0018, 32'h0);
    expect_register(16'h0029, 32'h0);
    expect_register(16'h0037, 32'h0);
    expect_register(16'h003a, 32'h0);
    expect_register(16'h0060, 32'h0);
    expect_register(16'h00ff, 32'h0);
    expect_register(16'h0240, 32'h0);
    expect_register(16'h0fff, 32'h0);
    expect_register(16'h1200, 32'h0);
    expect_register(16'hffff, 32'h0);
    end_case;

    begin_case("register write and read back");
    write_register(REG_LINK_ENABLE, 32'h5a5a_00ff);
    write_register(REG_LINK_TIMEOUT, 32'hffff_ffff);
    write_register(REG_MAX_WORDS, 32'hffff_ffff);
    write_register(REG_ALMOST_FULL, 32'hffff_ffff);
    write_register(REG_LOCK_LIMIT, 32'hffff_ffff);
    write_register(REG_WAIT_CREDIT, 32'h1234_5678);
    write_register(REG_WAIT_BURST, 32'hffff_ffff);
    write_register(REG_REJOIN_MARGIN, 32'hffff_ffff);
    write_register(REG_TRIGGER_WARN, 32'hffff_ffff);
    write_register(REG_HOST_MAC_HIGH, 32'hffff_a1b2);
    write_register(REG_HOST_MAC_LOW, 32'hc3d4_e5f6);
    write_register(REG_HOST_IP, 32'h0a00_0001);
    write_register(REG_HOST_PORT, 32'h1234_c351);
    write_register(REG_UDP_PORT, 32'hffff_c352);
    write_register(REG_FULL_LINKS_SET, 32'hffff_ffff);
    write_register(REG_FULL_EVENTS, 32'hffff_fff0);
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hffff_ffff);
    write_register(REG_EVENT_NUMBER, 32'hffff_ffff);
    write_register(16'h0007, 32'hffff_ffff);
    expect_register(REG_LINK_ENABLE, 32'h5a5a_00ff);
    expect_register(REG_LINK_TIMEOUT, 32'h000f_ffff);
    expect_register(REG_MAX_WORDS, 32'h0000_0fff);
    expect_register(REG_ALMOST_FULL, 32'h0000_07ff);
    expect_register(REG_LOCK_LIMIT, 32'h0000_000f);
    expect_register(REG_WAIT_CREDIT, 32'h0004_5678);
    expect_register(REG_WAIT_BURST, 32'h000f_ffff);
    expect_register(REG_REJOIN_MARGIN, 32'h0000_0fff);
    expect_register(REG_TRIGGER_WARN, 32'h0000_01ff);
    expect_register(REG_HOST_MAC_HIGH, 32'h0000_a1b2);
    expect_register(REG_HOST_MAC_LOW, 32'hc3d4_e5f6);
    expect_register(REG_HOST_PORT, 32'h0000_c351);
    expect_register(REG_UDP_PORT, 32'h0000_c352);
    expect_register(REG_FULL_LINKS_SET, 32'h0000_003f);
    expect_register(REG_FULL_EVENTS, 32'h0000_00f0);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd0);
    write_register(REG_FULL_EVENTS_ACTIVE, 32'd5);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd0);
    expect_register(REG_ID, 32'h48444151);
    expect_register(16'h0007, 32'h0);
    check(host_mac == 48'ha1b2_c3d4e5f6 && host_ip == 32'h0a000001 && host_port == 16'hc351,
          "host address at the outputs");
    check(link_enable == 32'h5a5a_00ff && max_words == 12'hfff && lock_limit == 4'hf && wait_credit == 20'h45678,
          "link settings at the outputs");
    write_register(REG_LINK_ENABLE, 32'hffff_ffff);
    write_register(REG_LINK_TIMEOUT, 32'd780);
    write_register(REG_MAX_WORDS, 32'd256);
    write_register(REG_ALMOST_FULL, 32'd768);
    write_register(REG_FULL_LINKS_SET, 32'd1);
    write_register(REG_FULL_EVENTS, 32'd1);
    end_case;

    begin_case("control pulses and held bits");
    fork
      write_register(REG_CONTROL, 32'hffff_f803);
      begin
        cycles = 0;
        start_count = 0;
        repeat (40) begin
          @(posedge system_clock);
          cycles += resync_request;
          start_count += counter_clear;
        end
      end
    join
    check(cycles == 1 && start_count == 1, $sformatf("resync %0d and counter clear %0d pulses", cycles, start_count));
    check(spy_enable && playback_enable, "spy and playback enable not held");
    expect_register(REG_CONTROL, 32'h0003_0000);
    write_register(REG_CONTROL, 32'h0001_0000);
    expect_register(REG_CONTROL, 32'h0001_0000);
    write_register(REG_CONTROL, 32'h0);
    wait_flush_over;
    end_case;

    begin_case("forwarded ranges");
    expect_register(16'h0050, 32'hc0de_0050);
    expect_register(16'h005f, 32'hc0de_005f);
    expect_register(16'h0200, 32'hc0de_0200);
    expect_register(16'h023f, 32'hc0de_023f);
    expect_register(16'h1000, 32'hc0de_1000);
    expect_register(16'h11ff, 32'hc0de_11ff);
    write_register(16'h1034, 32'hfeed_beef);
    check(counter_written && counter_write_value == 32'hfeed_beef, "counter write not forwarded");
    expect_register(16'h0040, 32'h0);
    expect_register(16'h004f, 32'h0);
    expect_register(16'h0100, 32'h0);
    expect_register(16'h01ff, 32'h0);
    write_register(16'h0046, 32'h1234);
    end_case;

    check_stream_relay;

    begin_case("status fields");
    link_locked = 32'hdead_beef;
    link_blocked = 32'h0102_0304;
    newest_event = 24'h654321;
    counter_clear_running = 1;
    sdram_status = 5'b10101;
    right_locked = 0;
    wait_system(4);
    expect_register(REG_LINK_LOCKED, 32'hdead_beef);
    expect_register(REG_LINK_BLOCKED, 32'h0102_0304);
    expect_register(REG_EVENT_NUMBER, 32'h0065_4321);
    access(1'b0, REG_STATUS, 0, value);
    check(value[3:0] == READY, "status throttle bits");
    check(value[8:4] == 5'b10111, $sformatf("status clock bits %b", value[8:4]));
    check(value[11:9] == 3'b000, $sformatf("status flag bits %b", value[11:9]));
    check(value[12] && value[17:13] == 5'b10101 && !value[18], "status counter and sdram bits");
    check(value[28:20] == 0 && value[31:29] == 0 && value[19] == 0, "status occupancy");
    link_locked = 0;
    link_blocked = 0;
    counter_clear_running = 0;
    sdram_status = 0;
    right_locked = 1;
    end_case;

    begin_case("flush sequence and fifo contents");
    write_triggers(20);
    wait_system(10);
    check(trigger_count == 20, $sformatf("occupancy %0d before the flush", trigger_count));
    checker_delay[23] = 60;
    start_count = flush_ends;
    machine_pulse(0);
    wait_system(6);
    check(flush_in_progress && tts_out_of_sync, "broadcast resync did not start a flush");
    cycles = 0;
    while (!flush_end && cycles < 1000) begin
      @(posedge system_clock);
      cycles++;
    end
    check(cycles < 1000 && cycles * 16.67 < 2000.0, $sformatf("flush took %0d sys cycles", cycles));
    $display("  flush with a 60 trk cycle checker: %0d sys cycles", cycles);
    wait_flush_over;
    check(flush_ends == start_count + 1, "flush end count");
    check(trigger_count == 0, $sformatf("occupancy %0d after the flush", trigger_count));
    start_count = flush_ends;
    fork
      write_register(REG_CONTROL, 32'h1);
      begin
        wait (trigger_fifo_reset);
        wait_system(4);
        force trigger_read_ready = 1'b0;
      end
    join
    wait_system(300);
    check(flush_ends == start_count && flush_in_progress, "flush ended before the trigger fifo read port was ready");
    release trigger_read_ready;
    wait_flush_over;
    check(flush_ends == start_count + 1, "flush did not end with the read port ready");
    check(!builder_flush && !checker_flush_left && !checker_flush_right, "flush requests not removed");
    expect_state(READY, "after broadcast resync");
    checker_delay[23] = 3 + (23 * 7) % 11;
    end_case;

    begin_case("resyncs during a flush join it");
    start_count = flush_ends;
    checker_delay[5] = 80;
    fork
      write_register(REG_CONTROL, 32'h1);
      begin
        wait_system(12);
        machine_pulse(0);
        wait_system(30);
        machine_pulse(0);
      end
    join
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    check(flush_ends == start_count + 1, $sformatf("%0d flushes for three joined resyncs", flush_ends - start_count));
    checker_delay[5] = 3 + (5 * 7) % 11;
    start_count = flush_ends;
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    check(flush_ends == start_count + 2, "resyncs after a flush start new ones");
    start_count = flush_ends;
    fork
      write_register(REG_CONTROL, 32'h1);
      begin
        wait (flush_end);
        wait_system(1);
        check(resync_control.flush_state != 0, "flush released at once");
        write_register(REG_CONTROL, 32'h1);
      end
    join
    wait_flush_over;
    check(flush_ends == start_count + 2, "resync during the release did not start a second flush");
    expect_state(READY, "after joined resyncs");
    end_case;

    begin_case("lost trigger");
    write_triggers(257);
    machine_pulse(2);
    wait_system(10);
    check(resync_needed, "trigger on a full fifo did not set resync needed");
    expect_state(OUT_OF_SYNC, "after a lost trigger");
    fork
      write_register(REG_CONTROL, 32'h1);
      begin
        wait (trigger_fifo_reset);
        write_triggers(6);
      end
    join
    wait_flush_over;
    check(!resync_needed, "trigger lost during a flush set resync needed");
    expect_state(READY, "after the flush");
    checker_delay[2] = 200;
    fork
      write_register(REG_CONTROL, 32'h1);
      begin
        wait (trigger_fifo_reset);
        write_triggers(6);
        repeat (200) begin
          @(posedge system_clock);
          check(!resync_needed || !flush_in_progress, "resync needed set during a flush");
        end
      end
    join
    checker_delay[2] = 3 + (2 * 7) % 11;
    wait_flush_over;
    expect_state(READY, "after the second flush");
    pop_triggers(trigger_count);
    end_case;

    // throttle
    begin_case("throttle occupancy thresholds");
    write_triggers(48);
    expect_state(READY, "48 entries");
    write_triggers(1);
    measure_latency(WARNING, cycles);
    check(trigger_count == 49, $sformatf("warning at %0d entries", trigger_count));
    expect_state(WARNING, "49 entries");
    write_triggers(22);
    expect_state(WARNING, "71 entries");
    sent_time = $realtime;
    write_triggers(1);
    cycles = 0;
    while (!tts_busy && cycles < 100) begin
      @(posedge system_clock);
      cycles++;
    end
    check(tts_busy && trigger_count == 72, "busy at 72 entries");
    check($realtime - sent_time < 1000.0, "busy later than 1 us");
    $display("  trigger write to busy at the pins: %0.1f ns", $realtime - sent_time);
    write_triggers(10);
    expect_state(BUSY, "82 entries");
    pop_triggers(25);
    expect_state(BUSY, "57 entries");
    pop_triggers(1);
    expect_state(WARNING, "56 entries");
    pop_triggers(23);
    expect_state(WARNING, "33 entries");
    pop_triggers(1);
    expect_state(READY, "32 entries");
    write_triggers(16);
    expect_state(READY, "48 entries again");
    pop_triggers(trigger_count);
    end_case;

    begin_case("throttle latency");
    wait_system(20);
    @(negedge system_clock);
    force trigger_count = 9'd72;
    measure_latency(BUSY, cycles);
    release trigger_count;
    $display("  occupancy to pins: %0d sys cycles", cycles);
    check(cycles <= 12, $sformatf("occupancy latency %0d cycles", cycles));
    wait_system(20);
    write_register(REG_FULL_EVENTS, 32'd0);
    set_link_count(9, 769);
    measure_latency(WARNING, cycles);
    $display("  almost-full link to pins: %0d sys cycles", cycles);
    check(cycles <= 12, $sformatf("almost-full latency %0d cycles", cycles));
    set_link_count(9, 0);
    expect_state(READY, "link back under");
    end_case;

    begin_case("almost-full links");
    set_link_count(3, 768);
    expect_state(READY, "768 entries");
    set_link_count(3, 769);
    expect_state(WARNING, "769 entries");
    check(full_links == 1, "one link counted");
    link_blocked[3] = 1;
    expect_state(READY, "blocked link");
    link_blocked[3] = 0;
    expect_state(WARNING, "unblocked link");
    write_register(REG_LINK_ENABLE, 32'hffff_fff7);
    expect_state(READY, "disabled link");
    write_register(REG_LINK_ENABLE, 32'hffff_ffff);
    write_register(REG_FULL_LINKS_SET, 32'd3);
    write_register(REG_FULL_LINKS_CLEAR, 32'd1);
    set_link_count(17, 1024);
    expect_state(READY, "two links under a set of three");
    check(full_links == 2, "two links counted");
    set_link_count(31, 900);
    expect_state(WARNING, "three links");
    access(1'b0, REG_STATUS, 0, value);
    check(value[18], "status almost-full bit");
    set_link_count(31, 0);
    expect_state(WARNING, "two links, hysteresis");
    set_link_count(17, 0);
    expect_state(READY, "one link");
    set_link_count(3, 0);
    write_register(REG_FULL_LINKS_SET, 32'd1);
    write_register(REG_FULL_LINKS_CLEAR, 32'd0);
    write_register(REG_FULL_EVENTS, 32'd1);
    end_case;

    begin_case("one event with an almost-full link");
    expect_register(REG_FULL_EVENTS, 32'd1);
    set_link_count(0, 800);
    expect_state(READY, "almost full, no event yet");
    wait_system(300);
    expect_state(READY, "almost full for 5 us without an event");
    start_count = trigger_count;
    fork
      machine_pulse(2);
      begin
        @(posedge machine_clock);
        while (!trigger_write) @(posedge machine_clock);
        sent_time = $realtime;
      end
      begin
        @(posedge system_clock);
        #0.1;
        while (trigger_count == start_count) begin
          @(posedge system_clock);
          #0.1;
        end
        measure_latency(WARNING, cycles);
      end
    join
    check(tts_warning, "no warning after the event");
    $display("  trigger fifo write to warning at the pins: %0.1f ns, %0d sys cycles after sys saw the entry",
             $realtime - sent_time, cycles);
    check(cycles <= 5, $sformatf("warning %0d sys cycles after the entry", cycles));
    set_link_count(0, 0);
    expect_state(READY, "link back under");
    set_link_count(0, 800);
    wait_system(100);
    event_arrives;
    expect_state(WARNING, "event in a second run");
    set_link_count(0, 0);
    expect_state(READY, "second run cleared");
    pop_triggers(trigger_count);
    end_case;

    begin_case("zero events");
    write_register(REG_FULL_EVENTS, 32'd0);
    set_link_count(0, 800);
    measure_latency(WARNING, cycles);
    check(cycles <= 12, $sformatf("warning %0d cycles after the link without an event", cycles));
    set_link_count(0, 0);
    expect_state(READY, "link back under");
    end_case;

    begin_case("two events, F rising just before the first");
    write_register(REG_FULL_EVENTS, 32'd2);
    set_link_count(0, 800);
    event_arrives;
    expect_state(READY, "one event");
    wait_system(200);
    expect_state(READY, "one event, no second");
    event_arrives;
    expect_state(WARNING, "two events");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    event_arrives;
    wait_system(4);
    set_link_count(0, 800);
    expect_state(READY, "event just before F rose");
    event_arrives;
    expect_state(READY, "first event after F rose");
    event_arrives;
    expect_state(WARNING, "second event after F rose");
    set_link_count(0, 0);
    expect_state(READY, "cleared again");
    pop_triggers(trigger_count);
    end_case;

    begin_case("dip inside a run");
    write_register(REG_FULL_EVENTS, 32'd2);
    set_link_count(0, 800);
    events_arrive(1);
    wait_system(100);
    @(negedge system_clock);
    link_count[10:0] = 11'd768;
    @(negedge system_clock);
    link_count[10:0] = 11'd800;
    wait_system(100);
    event_arrives;
    expect_state(READY, "run restarted by a one-cycle dip");
    event_arrives;
    expect_state(WARNING, "two events after the dip");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    set_link_count(0, 800);
    wait_system(20);
    write_register(REG_FULL_LINKS_SET, 32'd2);
    events_arrive(2);
    expect_state(READY, "events with F under a set of two");
    write_register(REG_FULL_LINKS_SET, 32'd1);
    event_arrives;
    expect_state(READY, "one event after the set was lowered");
    event_arrives;
    expect_state(WARNING, "two events after the set was lowered");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    pop_triggers(trigger_count);
    end_case;

    begin_case("full events bound");
    write_register(REG_FULL_EVENTS, 32'd14);
    expect_register(REG_FULL_EVENTS, 32'd14);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd14);
    set_link_count(0, 800);
    events_arrive(13);
    expect_state(READY, "13 events of 14");
    event_arrives;
    expect_state(WARNING, "14 events");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    pop_triggers(trigger_count);
    write_register(REG_FULL_EVENTS, 32'd15);
    expect_register(REG_FULL_EVENTS, 32'd15);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd14);
    write_register(REG_FULL_EVENTS, 32'h100);
    expect_register(REG_FULL_EVENTS, 32'd0);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd0);
    write_register(REG_FULL_EVENTS, 32'hffff_ffff);
    expect_register(REG_FULL_EVENTS, 32'd255);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd14);
    set_link_count(0, 800);
    events_arrive(13);
    expect_state(READY, "13 events after a write above the bound");
    event_arrives;
    expect_state(WARNING, "14 events after a write above the bound");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    pop_triggers(trigger_count);
    write_register(REG_FULL_EVENTS, 32'd13);
    expect_register(REG_FULL_EVENTS, 32'd13);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd13);
    end_case;

    // the bound from ALMOST_FULL, min(FULL_EVENTS, 14, (1007 - A) / 13 - 4)
    begin_case("full events bound from almost full");
    for (int i = 0; i < 2; i++) begin
      check_full_events_bound(747, i == 0 ? 14 : 255, 14);
      check_full_events_bound(773, i == 0 ? 14 : 255, 14);
      check_full_events_bound(774, i == 0 ? 14 : 255, 13);
      check_full_events_bound(955, i == 0 ? 14 : 255, 0);
      check_full_events_bound(956, i == 0 ? 14 : 255, 0);
      check_full_events_bound(1023, i == 0 ? 14 : 255, 0);
    end
    check_full_events_bound(942, 255, 1);
    check_full_events_bound(943, 255, 0);
    check_full_events_bound(0, 3, 3);
    write_register(REG_ALMOST_FULL, 32'd768);
    end_case;

    begin_case("full events in force over every almost full");
    replies_outstanding <= 1'b1;
    cycles = 0;
    foreach (sweep_events[e]) begin
      quick_write(REG_FULL_EVENTS, sweep_events[e]);
      for (int almost = 0; almost < 2048; almost++) begin
        quick_write(REG_ALMOST_FULL, almost);
        @(posedge system_clock);
        #1;
        if (full_events_active != 4'(full_events_bound(almost, sweep_events[e]))) begin
          cycles++;
          if (cycles <= 5)
            check(1'b0, $sformatf("ALMOST_FULL %0d, FULL_EVENTS %0d: %0d in force, expected %0d", almost,
                                  sweep_events[e], full_events_active, full_events_bound(almost, sweep_events[e])));
        end
      end
    end
    check(cycles == 0, $sformatf("%0d settings with a wrong value in force", cycles));
    wait_system(20);
    replies_outstanding <= 1'b0;
    write_register(REG_ALMOST_FULL, 32'd768);
    write_register(REG_FULL_EVENTS, 32'd1);
    end_case;

    begin_case("almost full raised during a run");
    write_register(REG_FULL_EVENTS, 32'd14);
    set_link_count(0, 1000);
    events_arrive(10);
    expect_state(READY, "ten events of 14");
    write_register(REG_ALMOST_FULL, 32'd900);
    expect_register(REG_FULL_EVENTS_ACTIVE, 32'd4);
    expect_state(WARNING, "bound lowered to 4 under the count");
    write_register(REG_ALMOST_FULL, 32'd768);
    expect_state(WARNING, "bound raised again leaves the flag");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    pop_triggers(trigger_count);
    fork
      write_register(REG_FULL_EVENTS, 32'd9);
      begin
        wait (register_reply);
        #1;
        check(full_events_active == 4'd14, "value in force changed with the write");
        @(posedge system_clock);
        #1;
        check(full_events_active == 4'd9, "value in force one cycle after the write");
      end
    join
    write_register(REG_FULL_EVENTS, 32'd1);
    end_case;

    begin_case("full events written during a run");
    write_register(REG_FULL_EVENTS, 32'd5);
    set_link_count(0, 800);
    events_arrive(3);
    expect_state(READY, "three events of five");
    write_register(REG_FULL_EVENTS, 32'd3);
    expect_state(WARNING, "count already at the new value");
    write_register(REG_FULL_EVENTS, 32'd5);
    expect_state(WARNING, "raised value leaves the flag");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    set_link_count(0, 800);
    events_arrive(2);
    write_register(REG_FULL_EVENTS, 32'd4);
    event_arrives;
    expect_state(READY, "three events of four");
    event_arrives;
    expect_state(WARNING, "four events");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    pop_triggers(trigger_count);
    end_case;

    begin_case("run count across a flush");
    write_register(REG_FULL_EVENTS, 32'd3);
    set_link_count(0, 800);
    events_arrive(2);
    expect_state(READY, "two events of three");
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    expect_state(READY, "after the flush");
    event_arrives;
    expect_state(READY, "one event after the flush");
    event_arrives;
    expect_state(READY, "two events after the flush");
    event_arrives;
    expect_state(WARNING, "three events after the flush");
    set_link_count(0, 0);
    expect_state(READY, "cleared");
    pop_triggers(trigger_count);
    write_register(REG_FULL_EVENTS, 32'd1);
    end_case;

    begin_case("busy over warning, out of sync over busy");
    set_link_count(1, 1000);
    write_triggers(80);
    expect_state(BUSY, "busy and almost full");
    fork
      write_register(REG_CONTROL, 32'h1);
      begin
        wait (flush_in_progress);
        wait_system(3);
        check(tts_out_of_sync, "flush not out of sync");
      end
    join
    wait_flush_over;
    set_link_count(1, 0);
    expect_state(READY, "after the flush");
    end_case;

    // quasi-static settings
    begin_case("quasi-static writes back to back");
    watch_setting(0);
    write_back_to_back(REG_MAX_WORDS, 32'h0a5, REG_MAX_WORDS, 32'h15a);
    expect_spaced("MAX_WORDS twice", 1'b1);
    expect_register(REG_MAX_WORDS, 32'h15a);
    check(track_settings == {lock_limit, 12'h15a}, "trk copy of MAX_WORDS");
    write_back_to_back(REG_LOCK_LIMIT, 32'h9, REG_MAX_WORDS, 32'd256);
    expect_spaced("LOCK_LIMIT and MAX_WORDS", 1'b1);
    check(track_settings == {4'h9, 12'd256}, "trk copy of LOCK_LIMIT and MAX_WORDS");
    write_back_to_back(REG_LOCK_LIMIT, 32'h4, REG_COMMAND_PHASE, 32'h1);
    check(change_count == 1 && reply_cycle[1] - reply_cycle[0] == 1,
          $sformatf("a write of another group waited %0d cycles", reply_cycle[1] - reply_cycle[0] - 1));
    watch_setting(2);
    write_back_to_back(REG_COMMAND_PHASE, 32'h0, REG_COMMAND_PHASE, 32'h1);
    expect_spaced("COMMAND_PHASE twice", 1'b1);
    check(command_falling_machine, "mach copy of COMMAND_PHASE");
    write_register(REG_COMMAND_PHASE, 32'h0);
    watch_setting(1);
    write_back_to_back(16'h0041, 32'h12_3456, 16'h0041, 32'h65_4321);
    expect_spaced("SPY_END twice", 1'b0);
    check(spy_end_sdram == 24'h65_4321, "sdr copy of SPY_END");
    write_back_to_back(16'h0041, 32'h80_0000, REG_MAX_WORDS, 32'h0a5);
    check(reply_cycle[1] - reply_cycle[0] == 1, "a local write after a forwarded one waited");
    write_register(REG_MAX_WORDS, 32'd256);
    watch_setting(0);
    end_case;

    // clock loss
    begin_case("machine clock loss and relock");
    write_triggers(10);
    @(posedge machine_clock);
    #3;
    stop_machine_clock;
    stop_time = last_machine_edge;
    wait (tts_out_of_sync);
    $display("  last machine clock edge to out of sync: %0.1f ns", $realtime - stop_time);
    check($realtime - stop_time < 1000.0, "out of sync later than 1 us");
    wait_present(1'b0);
    check(machine_reset, "mach not held in reset");
    access(1'b0, REG_STATUS, 0, value);
    check(!value[4] && value[5], "status machine clock bits during the loss");
    write_register(REG_CONTROL, 32'h1);
    wait_system(400);
    check(flush_in_progress, "flush finished without the trigger fifo write side");
    wait_system(1000);
    start_machine_clock;
    start_time = $realtime;
    wait_present(1'b1);
    $display("  relock to machine present: %0.1f us", ($realtime - start_time) / 1000.0);
    check($realtime - start_time > 163000.0, "present too early");
    wait (!machine_reset);
    wait_flush_over;
    check(resync_needed, "flush started during the loss cleared resync needed");
    check(tts_out_of_sync, "in step after the loss");
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    check(!resync_needed, "resync after relock did not clear resync needed");
    check(count_reset_needed, "count reset needed cleared without an event counter reset");
    expect_state(OUT_OF_SYNC, "register resync alone after a clock loss");
    machine_pulse(1);
    expect_state(READY, "event counter reset after the resync");
    end_case;

    begin_case("event counter reset before the resync");
    machine_locked = 0;
    wait_present(1'b0);
    check(tts_out_of_sync, "pll unlock not out of sync");
    machine_locked = 1;
    wait_present(1'b1);
    wait (!machine_reset);
    wait_system(10);
    machine_pulse(1);
    expect_state(OUT_OF_SYNC, "event counter reset alone");
    check(!count_reset_needed && resync_needed, "flags after the event counter reset");
    machine_pulse(0);
    wait_flush_over;
    expect_state(READY, "resync after the event counter reset");
    end_case;

    // resets
    begin_case("mach reset by register");
    write_register(REG_CONTROL, 32'h1 << 7);
    wait (machine_reset);
    expect_state(OUT_OF_SYNC, "mach reset");
    wait (!machine_reset);
    wait_system(10);
    check(resync_needed && count_reset_needed, "mach reset flags");
    machine_pulse(1);
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    expect_state(READY, "after mach reset");
    end_case;

    begin_case("domain reset requests");
    for (int bit_number = 2; bit_number <= 10; bit_number++) begin
      high_count = 0;
      other_count = 0;
      if (bit_number == 6)
        continue;
      fork
        write_register(REG_CONTROL, 32'h1 << bit_number);
        repeat (150) begin
          @(posedge oscillator_clock);
          requests = {sdram_reset_request, receive_reset_request, ethernet_reset_request,
                      machine_reset_request, system_reset_request, track_right_reset_request,
                      track_left_reset_request, sample_right_reset_request, sample_left_reset_request};
          high_count += requests[bit_number - 2];
          other_count += (requests & ~(9'b1 << (bit_number - 2))) != 0;
        end
      join
      check(high_count == 64, $sformatf("control bit %0d held its request %0d osc cycles", bit_number, high_count));
      check(other_count == 0, $sformatf("control bit %0d raised another request", bit_number));
      wait (!machine_reset && !track_reset_left && !track_reset_right);
    end
    machine_pulse(1);
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    expect_state(READY, "after domain resets");
    end_case;

    begin_case("deferred ethernet reset");
    begin
      fork
        write_register(REG_CONTROL, 32'h1 << 8);
        begin
          wait (register_reply);
          wait_system(4);
          check(!ethernet_reset_request, "eth reset before the reply was sent");
        end
      join
      released = $realtime;
      wait (ethernet_reset_request);
      raised = $realtime;
      check(raised > released, "eth reset before replies_outstanding fell");
      $display("  eth reset request %0.1f ns after the reply left", raised - released);
    end
    end_case;

    begin_case("sys reset keeps registers");
    write_register(REG_BUSY_SET, 32'd100);
    write_register(REG_HOST_IP, 32'hc0a8_0001);
    write_triggers(20);
    fork
      write_register(REG_CONTROL, 32'h1 << 6);
      begin
        wait (register_reply);
        wait_system(10);
        check(!system_reset, "sys reset before the reply was sent");
      end
    join
    wait (system_reset);
    #1;
    check(tts_out_of_sync && !tts_ready, "sys reset does not show out of sync");
    @(posedge system_clock);
    register_request <= 1'b1;
    register_write   <= 1'b1;
    register_address <= REG_HOST_IP;
    register_write_data <= 32'h1111_1111;
    @(posedge system_clock);
    register_request <= 1'b0;
    start_count = replies_seen;
    wait (!system_reset);
    wait_system(20);
    check(replies_seen == start_count, "request during sys reset answered");
    expect_register(REG_BUSY_SET, 32'd100);
    expect_register(REG_HOST_IP, 32'hc0a8_0001);
    check(resync_needed && count_reset_needed, "sys reset flags");
    check(trigger_count == 0, "trigger fifo kept through the sys reset");
    machine_pulse(1);
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    expect_state(READY, "after the sys reset");
    end_case;

    // a set of zero keeps F from restarting the run after the reset
    begin_case("run count across a sys reset");
    write_register(REG_FULL_EVENTS, 32'd3);
    write_register(REG_FULL_LINKS_SET, 32'd0);
    set_link_count(0, 800);
    events_arrive(2);
    expect_almost_full(1'b0, "two events of three");
    write_register(REG_CONTROL, 32'h1 << 6);
    wait (system_reset);
    wait (!system_reset);
    wait_system(20);
    event_arrives;
    expect_almost_full(1'b0, "one event after the sys reset");
    events_arrive(1);
    expect_almost_full(1'b0, "two events after the sys reset");
    event_arrives;
    expect_almost_full(1'b1, "three events after the sys reset");
    write_register(REG_FULL_LINKS_SET, 32'd1);
    set_link_count(0, 0);
    expect_almost_full(1'b0, "cleared");
    machine_pulse(1);
    write_register(REG_CONTROL, 32'h1);
    wait_flush_over;
    expect_state(READY, "after the sys reset");
    write_register(REG_FULL_EVENTS, 32'd1);
    end_case;

    begin_case("request in the first cycle after a reset");
    write_register(REG_CONTROL, 32'h1 << 6);
    wait (system_reset);
    @(negedge system_reset);
    #1;
    register_request = 1'b1;
    register_write   = 1'b0;
    register_address = REG_BUSY_SET;
    @(posedge system_clock);
    #1;
    register_request = 1'b0;
    cycles = 0;
    while (!register_reply && cycles < 20) begin
      @(posedge system_clock);
      cycles++;
    end
    check(register_reply && register_read_data == 32'd100, "first request after the reset not served");
    wait_system(3);
    end_case;

    begin_case("trigger peak");
    write_register(REG_BUSY_SET, 32'd72);
    write_register(REG_CONTROL, 32'h2);
    wait_system(4);
    write_triggers(30);
    wait_system(10);
    pop_triggers(10);
    expect_register(REG_TRIGGER_PEAK, 32'd30);
    write_register(REG_CONTROL, 32'h2);
    expect_register(REG_TRIGGER_PEAK, 32'd20);
    pop_triggers(20);
    end_case;

    if (errors == 0) begin
      $display("control_tb: all cases pass");
      $finish;
    end else begin
      $fatal(1, "control_tb: %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "control_tb: timeout");
  end

endmodule
