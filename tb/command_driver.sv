`timescale 1ns / 1ps

module command_driver (
  output logic machine_clock_in,
  output logic trigger_in,
  input  logic machine_clock,
  input  logic machine_reset,
  input  logic [1:0] command_bits
);

  real     period = 25.0;

  // a source that changes each bit edge_delay after the clock edge that
  // samples it with the rising phase, as +command_edge_ns gives it; the pin
  // is random over the input cell's window around every change
  bit      edge_launch = 1'b0;
  real     edge_delay = 0.0;
  real     cell_setup = 0.353;
  real     cell_hold = 0.215;

  // the machine clock stays low until the testbench has written the settings
  bit      held = $test$plusargs("hold_machine_clock");
  bit      start_requested = 1'b0;
  realtime start_time = -1.0;
  bit      finished = 1'b0;
  bit      check_commands = 1'b0;
  int      mismatches = 0;

  // clock stop, counted in crossings of the stream, which go on counting while the clock is stopped
  longint  stop_crossing = -1;
  longint  stop_crossings = 0;
  real     stop_length = 0.0;
  bit      stopped = 1'b0;
  bit      restarted = 1'b0;
  realtime stop_time = -1.0;
  realtime restart_time = -1.0;

  // stream, one entry per crossing that is not idle (accept 0, broadcast 1)
  longint  entry_crossing [$];
  bit      entry_accept [$];
  bit      entry_broadcast [$];
  longint  crossings = 0;
  longint  triggers = 0;

  initial begin
    string  directory;
    string  token;
    integer file;
    int     fields;
    longint crossing;
    int     accept;
    int     broadcast;
    real    value;

    // the pll model keeps the first period it measures, so the offset is rounded to a whole picosecond period
    if ($value$plusargs("machine_ppm=%f", value)) period = $floor(25000.0 / (1.0 + value * 1.0e-6) + 0.5) / 1000.0;
    if ($value$plusargs("machine_stop_us=%f", value)) stop_crossing = longint'(value * 1000.0 / 25.0);
    if ($value$plusargs("machine_stop_length_us=%f", value)) stop_crossings = longint'(value * 1000.0 / 25.0);
    if ($value$plusargs("command_edge_ns=%f", value)) begin
      edge_launch = 1'b1;
      edge_delay = value;
    end

    if ($value$plusargs("case=%s", directory)) begin
      file = $fopen({directory, "/trigger.txt"}, "r");
      if (file == 0) begin
        $display("command driver: cannot read %s/trigger.txt", directory);
        $fatal(1, "missing trigger file");
      end
      crossings = -1;
      forever begin
        fields = $fscanf(file, "%s", token);
        if (fields != 1) break;
        if (token == "end") begin
          fields = $fscanf(file, "%d", crossings);
        end else begin
          fields = $sscanf(token, "%d", crossing);
          fields = $fscanf(file, "%d %d", accept, broadcast);
          entry_crossing.push_back(crossing);
          entry_accept.push_back(accept != 0);
          entry_broadcast.push_back(broadcast != 0);
          if (accept != 0) triggers++;
        end
      end
      $fclose(file);
      if (crossings < 0) $fatal(1, "trigger file has no end line");

      // a clock stop of the scenario replaces one given by plusargs
      file = $fopen({directory, "/actions.txt"}, "r");
      if (file != 0) begin
        string  kind;
        string  rest;
        longint length;

        while ($fscanf(file, "%d %s", crossing, kind) == 2) begin
          if (kind == "stop") begin
            fields = $fscanf(file, "%d", length);
            stop_crossing = crossing;
            stop_crossings = length;
          end else begin
            fields = $fgets(rest, file);
          end
        end
        $fclose(file);
      end
    end
    stop_length = stop_crossings * 25.0;
  end

  // bits of the crossing at the head of the stream
  longint current = -1;
  bit     current_accept = 1'b0;
  bit     current_broadcast = 1'b1;

  task automatic load();
    current_accept = 1'b0;
    current_broadcast = 1'b1;
    while (entry_crossing.size() > 0 && entry_crossing[0] < current) begin
      void'(entry_crossing.pop_front());
      void'(entry_accept.pop_front());
      void'(entry_broadcast.pop_front());
    end
    if (current >= 0 && entry_crossing.size() > 0 && entry_crossing[0] == current) begin
      current_accept = entry_accept[0];
      current_broadcast = entry_broadcast[0];
    end
  endtask

  function automatic bit halted();
    return stop_crossing >= 0 && current >= stop_crossing && current < stop_crossing + stop_crossings;
  endfunction

  // bits of a later crossing, for the edge-launched source, which sends each
  // crossing one clock period ahead of the centred one
  function automatic logic [1:0] peek(longint crossing);
    if (crossing < 0 || crossing >= crossings) return 2'b10;
    foreach (entry_crossing[index])
      if (entry_crossing[index] == crossing) return {entry_broadcast[index], entry_accept[index]};
      else if (entry_crossing[index] > crossing) return 2'b10;
    return 2'b10;
  endfunction

  function automatic longint upcoming();
    if (current >= 0) return current + 1;
    return start_requested && start_time < 0.0 ? 0 : -1;
  endfunction

  bit         launched_accept = 1'b0;
  logic [1:0] launched_pair = 2'b10;

  task automatic launch(bit value);
    #(edge_delay - cell_hold);
    trigger_in = 1'($urandom);
    #(cell_hold + cell_setup);
    trigger_in = value;
  endtask

  // the accept bit is on the pin around the rising edge and the broadcast bit around the falling edge
  realtime origin = 0.0;
  longint  quarter = 0;

  task automatic step();
    quarter++;
    #(origin + quarter * period / 4.0 - $realtime);
  endtask

  initial begin
    machine_clock_in = 1'b0;
    trigger_in = 1'b0;
    origin = $realtime;
    forever begin
      logic [1:0] upcoming_pair;

      machine_clock_in = !halted() && !held;
      if (edge_launch) begin
        upcoming_pair = peek(upcoming());
        launched_accept = upcoming_pair[0];
        launch(upcoming_pair[0]);
      end
      step();
      if (!edge_launch) trigger_in = current_broadcast;
      step();
      machine_clock_in = 1'b0;
      if (edge_launch) begin
        upcoming_pair = peek(upcoming());
        launch(upcoming_pair[1]);
        launched_pair = {upcoming_pair[1], launched_accept};
      end
      step();
      if (current >= 0) current++;
      if (current >= crossings) begin
        current = -1;
        finished = 1'b1;
      end
      if (halted() && !stopped) begin
        stopped = 1'b1;
        stop_time = $realtime + period / 4.0;
        $display("command driver: machine clock stops at %0.3f us for %0.3f us", stop_time / 1000.0, stop_length / 1000.0);
      end
      if (stopped && !restarted && !halted()) begin
        restarted = 1'b1;
        restart_time = $realtime + period / 4.0;
        $display("command driver: machine clock restarts at %0.3f us", restart_time / 1000.0);
      end
      if (current < 0 && start_requested && start_time < 0.0) begin
        current = 0;
        start_time = $realtime + period / 4.0;
      end
      load();
      if (!edge_launch) trigger_in = current_accept;
      step();
    end
  end

  // broadcast frames as sent, for the expected synchronization state at the end
  int broadcast_position = -1;
  int broadcast_frame = 0;
  int event_resets = 0;
  int resyncs = 0;
  realtime last_event_reset = -1.0;
  realtime last_resync = -1.0;

  always @(negedge machine_clock_in) begin
    if (current >= 0 && !halted()) begin
      if (broadcast_position < 0) begin
        if (!trigger_in) begin
          broadcast_position = 0;
          broadcast_frame = 0;
        end
      end else begin
        broadcast_frame = broadcast_frame | (int'(trigger_in) << broadcast_position);
        broadcast_position++;
        if (broadcast_position == 6) begin
          broadcast_position = -1;
          if ($countones(broadcast_frame[4:0]) % 2 == 1 && broadcast_frame[5]) begin
            if (broadcast_frame[3:0] == 2) begin
              event_resets++;
              last_event_reset = $realtime;
            end
            if (broadcast_frame[3:0] == 3) begin
              resyncs++;
              last_resync = $realtime;
            end
          end
        end
      end
    end
  end

  // the decoder sees at each rising edge the two bits of the crossing before;
  // an edge-launched pair is expected as it was sent, whatever the cell took
  bit sampled_accept = 1'b0;
  bit sampled_broadcast = 1'b1;
  logic [1:0] crossing_pair = 2'b10;

  always @(posedge machine_clock_in) sampled_accept = trigger_in;

  always @(negedge machine_clock_in) begin
    sampled_broadcast = trigger_in;
    crossing_pair = edge_launch ? launched_pair : {sampled_broadcast, sampled_accept};
  end

  int edges_out_of_reset = 0;

  always @(posedge machine_clock) begin
    #(1.0);
    edges_out_of_reset = machine_reset === 1'b0 ? edges_out_of_reset + 1 : 0;
    if (check_commands && edges_out_of_reset > 2 && command_bits !== crossing_pair) begin
      mismatches++;
      if (mismatches <= 10)
        $display("command driver: command bits %b at %0.3f us, driven %b", command_bits, $realtime / 1000.0, crossing_pair);
    end
  end

endmodule
