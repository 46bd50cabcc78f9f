module trigger_decoder
  import daq_pkg::*;
(
  input  logic        machine_clock,
  input  logic        machine_reset,
  input  logic [1:0]  command_bits,
  input  logic        command_falling,
  output logic        trigger_write,
  output logic [35:0] trigger_entry,
  output logic        bunch_reset_seen,
  output logic        event_reset_seen,
  output logic        resync_seen,
  output logic        command_error,
  output logic [23:0] event_counter,
  output logic [11:0] bunch_counter
);

  logic accept, broadcast;

  // sampling phase
  // with the falling sample the accept bit is the falling-edge sample of the
  // cycle before and the broadcast bit the rising-edge sample of this one;
  // accept_late takes no reset, like the input cell ahead of it
  logic accept_late;

  always_ff @(posedge machine_clock)
    accept_late <= command_bits[1];

  assign accept    = command_falling ? accept_late : command_bits[0];
  assign broadcast = command_falling ? command_bits[0] : command_bits[1];

  // broadcast frame
  // position 0 waits for the start bit, 1 to 4 take the command, 5 the
  // parity bit and 6 the stop bit
  logic [2:0] position;
  logic [3:0] command;
  logic       parity_sum;
  logic       frame_end, frame_good;

  assign frame_end  = position == 3'd6;
  assign frame_good = frame_end && broadcast && parity_sum;

  always_ff @(posedge machine_clock or posedge machine_reset) begin
    if (machine_reset) begin
      position   <= '0;
      command    <= '0;
      parity_sum <= 1'b0;
    end else begin
      case (position)
        3'd0: begin
          parity_sum <= 1'b0;
          if (!broadcast)
            position <= 3'd1;
        end
        3'd6: position <= 3'd0;
        default: begin
          if (position != 3'd5)
            command <= {broadcast, command[3:1]};
          parity_sum <= parity_sum ^ broadcast;
          position   <= position + 3'd1;
        end
      endcase
    end
  end

  // counters and trigger entries
  // a reset takes effect from the crossing after its stop bit, so a trigger
  // in the stop bit crossing still uses the old counters
  logic bunch_reset, event_reset;

  assign bunch_reset = frame_good && command == COMMAND_BUNCH_RESET;
  assign event_reset = frame_good && command == COMMAND_EVENT_RESET;

  always_ff @(posedge machine_clock or posedge machine_reset) begin
    if (machine_reset) begin
      bunch_counter    <= '0;
      event_counter    <= '0;
      trigger_write    <= 1'b0;
      trigger_entry    <= '0;
      bunch_reset_seen <= 1'b0;
      event_reset_seen <= 1'b0;
      resync_seen      <= 1'b0;
      command_error    <= 1'b0;
    end else begin
      if (bunch_reset || bunch_counter == 12'(BUNCHES - 1))
        bunch_counter <= '0;
      else
        bunch_counter <= bunch_counter + 12'd1;

      trigger_write <= accept;
      if (accept)
        trigger_entry <= {event_counter + 24'd1, bunch_counter};

      if (event_reset)
        event_counter <= '0;
      else if (accept)
        event_counter <= event_counter + 24'd1;

      bunch_reset_seen <= bunch_reset;
      event_reset_seen <= event_reset;
      resync_seen      <= frame_good && command == COMMAND_RESYNC;
      command_error    <= frame_end && !(broadcast && parity_sum);
    end
  end

endmodule
