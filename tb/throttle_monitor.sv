`timescale 1ns / 1ps

module throttle_monitor (
  input  logic            clock,
  input  logic            system_reset,
  input  logic [8:0]      occupancy,
  input  logic [8:0]      arrival_pointer,
  input  logic            arrival_reset,
  input  logic [32*11-1:0] link_count,
  input  logic [31:0]     link_blocked,
  input  logic            flushing,
  input  logic            register_request,
  input  logic            register_write,
  input  logic [15:0]     register_address,
  input  logic [31:0]     register_write_data,
  input  logic            tts_ready,
  input  logic            tts_warning,
  input  logic            tts_busy,
  input  logic            tts_out_of_sync
);

  real limit = 1000.0;
  real settle = 200.0;
  bit  enabled = 1'b0;

  int  errors = 0;
  int  crossings = 0;
  int  late = 0;
  int  early = 0;
  real longest = 0.0;

  // settings as the register writes leave them
  int          warning_set = 49;
  int          warning_clear = 32;
  int          busy_set = 72;
  int          busy_clear = 56;
  int          full_links_set = 1;
  int          full_links_clear = 0;
  int          full_events = 0;
  int          full_events_written = 0;
  int          almost_full = 768;
  logic [31:0] link_enable = '1;

  always @(posedge clock) begin
    if (register_request === 1'b1 && register_write === 1'b1 && system_reset === 1'b0) begin
      case (register_address)
        16'h0006: link_enable = register_write_data;
        16'h0012: almost_full = int'(register_write_data[10:0]);
        16'h0030: warning_set = int'(register_write_data[8:0]);
        16'h0031: warning_clear = int'(register_write_data[8:0]);
        16'h0032: busy_set = int'(register_write_data[8:0]);
        16'h0033: busy_clear = int'(register_write_data[8:0]);
        16'h0034: full_links_set = int'(register_write_data[5:0]);
        16'h0035: full_links_clear = int'(register_write_data[5:0]);
        16'h0036: full_events_written = int'(register_write_data[7:0]);
        default: ;
      endcase
      full_events = active_full_events(full_events_written, almost_full);
    end
  end

  // FULL_EVENTS in force: its events and four more largest events must fit above ALMOST_FULL
  function automatic int active_full_events(input int written, input int threshold);
    int bound;

    bound = threshold > 1007 ? 0 : (1007 - threshold) / 13 - 4;
    if (bound < 0) bound = 0;
    if (written < bound && written < 14) return written;
    return bound < 14 ? bound : 14;
  endfunction

  // situations that a case can require, counted from the start of the stream
  int  short_runs = 0;
  int  full_runs = 0;
  int  busy_in_run = 0;
  int  flush_in_run = 0;
  int  write_in_run = 0;
  int  hysteresis_holds = 0;
  bit  short_pending = 1'b0;
  bit  flushing_before = 1'b0;
  bit  held_before = 1'b0;
  int  run_reports = 0;

  // flags with hysteresis and the run of events, from the inputs of one sys cycle
  bit   busy = 1'b0;
  bit   warning = 1'b0;
  bit   almost = 1'b0;
  int   run = 0;
  int   full = 0;
  int   events = 0;
  logic [8:0] pointer_before = '0;
  int   state = 0;
  realtime state_seen [3] = '{0.0, 0.0, 0.0};
  int   flag_reports = 0;

  // state that the pins must reach, and since when
  int      wanted = 0;
  realtime wanted_since = 0.0;
  bit      pending = 1'b0;
  int      pins = 3;

  function automatic bit shown(input int value);
    if (tts_out_of_sync) return 1'b1;
    case (value)
      2: return tts_busy;
      1: return tts_warning;
      default: return tts_ready;
    endcase
  endfunction

  function automatic int pin_state();
    if (tts_out_of_sync === 1'b1) return 3;
    if (tts_busy === 1'b1) return 2;
    if (tts_warning === 1'b1) return 1;
    return 0;
  endfunction

  always @(posedge clock) begin
    bit arrived;
    bit busy_was;

    if (!$isunknown({occupancy, arrival_pointer, link_count, link_blocked, flushing, system_reset})) begin
      arrived = arrival_reset === 1'b0 && arrival_pointer == pointer_before + 9'd1;
      pointer_before = arrival_pointer;
      full = 0;
      for (int link = 0; link < 32; link++)
        if (link_enable[link] && !link_blocked[link] && int'(link_count[11*link +: 11]) > almost_full)
          full++;

      if (system_reset) begin
        busy = 1'b0;
        warning = 1'b0;
        almost = 1'b0;
        run = 0;
      end else begin
        busy_was = busy;
        if (occupancy >= busy_set) busy = 1'b1;
        else if (occupancy <= busy_clear) busy = 1'b0;
        if (occupancy >= warning_set) warning = 1'b1;
        else if (occupancy <= warning_clear) warning = 1'b0;

        if (enabled) begin
          if (arrived && short_pending && full < full_links_set) short_runs++;
          if (arrived) short_pending = 1'b0;
          if (run > 0 && flushing && !flushing_before) flush_in_run++;
          if (run > 0 && register_request === 1'b1 && register_write === 1'b1 && register_address == 16'h0036)
            write_in_run++;
          if (almost && full < full_links_set && full > full_links_clear && !held_before) hysteresis_holds++;
          held_before = almost && full < full_links_set && full > full_links_clear;
          if (run > 0 && (flushing || full < full_links_set) && run_reports < 40) begin
            run_reports++;
            if (flushing)
              $display("throttle monitor: run of %0d events ended at %0.3f us by a flush, FULL_EVENTS %0d",
                       run, $realtime / 1000.0, full_events);
            else
              $display("throttle monitor: run of %0d events ended at %0.3f us by F under its threshold, FULL_EVENTS %0d",
                       run, $realtime / 1000.0, full_events);
          end
          if (run > 0 && !flushing && full < full_links_set && run == full_events - 1 && !almost)
            short_pending = 1'b1;
        end
        flushing_before = flushing;

        if (flushing || full < full_links_set) run = 0;
        else if (arrived && run < 15) run++;
        if (arrived) events++;
        if (enabled && run > 0 && !almost && !busy_was && busy && run < full_events) busy_in_run++;

        if (!flushing && full >= full_links_set && run >= full_events) begin
          if (!almost && enabled && flag_reports < 20) begin
            flag_reports++;
            $display("throttle monitor: almost-full flag at %0.3f us, F %0d, run of %0d events, FULL_EVENTS %0d, occupancy %0d",
                     $realtime / 1000.0, full, run, full_events, occupancy);
          end
          if (!almost && enabled && full_events > 0) full_runs++;
          almost = 1'b1;
        end else if (full <= full_links_clear) begin
          almost = 1'b0;
        end
      end

      state = busy ? 2 : (warning || almost) ? 1 : 0;
      state_seen[state] = $realtime;

      if (enabled && state != wanted) begin
        wanted = state;
        wanted_since = $realtime;
        pending = 1'b1;
        crossings++;
      end
    end
  end

  // room check, declared ahead of the check of the situations for Icarus
  int  warning_room = -1;
  bit  room_checked = 1'b0;
  int  room_least = 1024;

  // the situations a case asks for with its plusargs

  function automatic void check_situations();
    int wanted_count;

    $display("throttle monitor: %0d runs of FULL_EVENTS - 1 followed by a clean event, %0d runs that set the flag, %0d Busy, %0d flushes and %0d FULL_EVENTS writes during a run, %0d holds in the hysteresis",
             short_runs, full_runs, busy_in_run, flush_in_run, write_in_run, hysteresis_holds);
    if ($value$plusargs("short_runs=%d", wanted_count) && short_runs < wanted_count) situation_missing("short runs");
    if ($value$plusargs("full_runs=%d", wanted_count) && full_runs < wanted_count) situation_missing("runs that set the flag");
    if ($test$plusargs("busy_in_run") && busy_in_run == 0) situation_missing("Busy during a run");
    if ($test$plusargs("flush_in_run") && flush_in_run == 0) situation_missing("a flush during a run");
    if ($test$plusargs("write_in_run") && write_in_run == 0) situation_missing("a FULL_EVENTS write during a run");
    if ($test$plusargs("hysteresis_hold") && hysteresis_holds == 0) situation_missing("a hold in the hysteresis");
    if (warning_room >= 0 && !room_checked) situation_missing("the pins leaving Ready");
  endfunction

  function automatic void situation_missing(input string what);
    errors++;
    $display("throttle monitor: the case asked for %s, which did not occur", what);
  endfunction

  // late: a wanted state not on the pins within the limit
  always @(posedge clock) begin
    if (pending) begin
      if (shown(wanted)) begin
        pending = 1'b0;
        if ($realtime - wanted_since > longest) longest = $realtime - wanted_since;
      end else if ($realtime - wanted_since > limit) begin
        pending = 1'b0;
        errors++;
        late++;
        if (errors <= 10)
          $display("throttle monitor: inputs gave state %0d at %0.3f us, not on the pins within %0.0f ns",
                   wanted, wanted_since / 1000.0, limit);
      end
    end
  end

  // room left in the input FIFOs when the pins first leave Ready, and no FIFO full before that

  initial void'($value$plusargs("warning_room=%d", warning_room));

  always @(negedge clock) begin
    int now_on;
    int room;

    now_on = pin_state();
    if (enabled && warning_room >= 0 && !room_checked && !$isunknown(link_count)) begin
      for (int link = 0; link < 32; link++) begin
        room = 1023 - int'(link_count[11*link +: 11]);
        if (link_enable[link] && !link_blocked[link] && room < room_least) room_least = room;
      end
      if (now_on == 1 || now_on == 2) begin
        room_checked = 1'b1;
        $display("throttle monitor: pins left Ready at %0.3f us with %0d entries free in the fullest input FIFO",
                 $realtime / 1000.0, room_least);
        if (room_least < warning_room) begin
          errors++;
          $display("throttle monitor: an input FIFO had %0d entries free when the pins left Ready, at least %0d required",
                   room_least, warning_room);
        end
      end else if (room_least <= 0) begin
        room_checked = 1'b1;
        errors++;
        $display("throttle monitor: an input FIFO was full at %0.3f us with the pins in Ready", $realtime / 1000.0);
      end
    end
  end

  // early: the pins take a state that the inputs did not give within the settling time
  always @(negedge clock) begin
    int now_on;

    now_on = pin_state();
    if (enabled && now_on != pins && now_on != 3 && $realtime - state_seen[now_on] > settle) begin
      errors++;
      early++;
      if (errors <= 10)
        $display("throttle monitor: pins show state %0d at %0.3f us, which the inputs last gave at %0.3f us",
                 now_on, $realtime / 1000.0, state_seen[now_on] / 1000.0);
    end
    pins = now_on;
  end

endmodule
