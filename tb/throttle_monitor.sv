`timescale 1ns / 1ps

module throttle_monitor (
  input  logic       clock,
  input  logic [8:0] occupancy,
  input  logic       tts_ready,
  input  logic       tts_warning,
  input  logic       tts_busy,
  input  logic       tts_out_of_sync
);

  int  warning_set = 49;
  int  warning_clear = 32;
  int  busy_set = 72;
  int  busy_clear = 56;
  real limit = 1000.0;
  bit  enabled = 1'b0;

  int  errors = 0;
  int  crossings = 0;
  real longest = 0.0;

  // flags with hysteresis, as the throttle forms them from the occupancy it sees
  bit busy = 1'b0;
  bit warning = 1'b0;

  // state that the pins must reach, and since when
  int      wanted = 0;
  realtime wanted_since = 0.0;
  bit      pending = 1'b0;

  function automatic bit shown(input int state);
    if (tts_out_of_sync) return 1'b1;
    case (state)
      2: return tts_busy;
      1: return tts_warning;
      default: return !tts_busy;
    endcase
  endfunction

  always @(posedge clock) begin
    int state;

    if (enabled && !$isunknown(occupancy)) begin
      if (occupancy >= busy_set) busy = 1'b1;
      else if (occupancy <= busy_clear) busy = 1'b0;
      if (occupancy >= warning_set) warning = 1'b1;
      else if (occupancy <= warning_clear) warning = 1'b0;
      state = busy ? 2 : warning ? 1 : 0;
      if (state != wanted) begin
        wanted = state;
        wanted_since = $realtime;
        pending = 1'b1;
        crossings++;
      end
    end
  end

  always @(posedge clock) begin
    if (pending) begin
      if (shown(wanted)) begin
        pending = 1'b0;
        if ($realtime - wanted_since > longest) longest = $realtime - wanted_since;
      end else if ($realtime - wanted_since > limit) begin
        pending = 1'b0;
        errors++;
        if (errors <= 10)
          $display("throttle monitor: occupancy gave state %0d at %0.3f us, not on the pins within %0.0f ns",
                   wanted, wanted_since / 1000.0, limit);
      end
    end
  end

endmodule
