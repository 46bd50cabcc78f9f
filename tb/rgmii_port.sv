`timescale 1ns / 1ps

module rgmii_port (
  input  logic       receive_clock,
  input  logic [3:0] receive_data,
  input  logic       receive_control,
  output logic       transmit_clock,
  output logic [3:0] transmit_data,
  output logic       transmit_control
);

  real period = 8.0;
  int  minimum_gap = 12;

  // receive, low nibble and valid on the rising edge, high nibble and valid xor error on the falling edge
  logic [7:0] received_bytes [$];
  int         received_lengths [$];
  int         received_gaps [$];
  int         received_faults [$];
  int         frames_received = 0;
  int         frames_taken = 0;

  logic [3:0] low_nibble;
  logic       rising_control = 1'b0;
  logic       in_frame = 1'b0;
  int         length = 0;
  int         gap = 1000000;
  int         faults = 0;
  int         unknown_control = 0;

  always @(posedge receive_clock) begin
    low_nibble = receive_data;
    rising_control = receive_control === 1'b1;
    if ($isunknown(receive_control)) unknown_control++;
    if (!rising_control && in_frame) begin
      received_lengths.push_back(length);
      received_gaps.push_back(gap);
      received_faults.push_back(faults);
      frames_received++;
      in_frame = 1'b0;
      gap = 0;
    end
    if (!rising_control && gap < 1000000) gap++;
  end

  always @(negedge receive_clock) begin
    if (rising_control) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        length = 0;
        faults = 0;
      end
      if (receive_control !== 1'b1) faults = faults | 1;
      if ($isunknown({receive_data, low_nibble})) faults = faults | 2;
      received_bytes.push_back({receive_data, low_nibble});
      length++;
    end
  end

  // frames in arrival order
  // faults bit 0 marks a transmit error and bit 1 unknown data
  logic [7:0] frame [0:2047];
  int         frame_length;
  int         frame_gap;
  int         frame_faults;

  task automatic take();
    wait (frames_received != frames_taken);
    frames_taken++;
    frame_length = received_lengths.pop_front();
    frame_gap = received_gaps.pop_front();
    frame_faults = received_faults.pop_front();
    for (int index = 0; index < frame_length; index++) begin
      if (index < 2048) frame[index] = received_bytes.pop_front();
      else void'(received_bytes.pop_front());
    end
  endtask

  // transmit, each nibble is set a quarter period before the edge that takes it
  logic [7:0] transmit_bytes [$];
  int         transmit_lengths [$];
  int         frames_queued = 0;
  int         frames_sent = 0;

  int         queued_length = 0;

  // a held port starts no frame, so that the next one can be placed on a chosen clock edge
  bit         hold = 1'b0;
  realtime    last_start = 0.0;

  task automatic send_byte(input logic [7:0] value);
    transmit_bytes.push_back(value);
    queued_length++;
  endtask

  task automatic send_frame();
    transmit_lengths.push_back(queued_length);
    queued_length = 0;
    frames_queued++;
  endtask

  initial begin
    transmit_clock = 1'b0;
    transmit_data = 4'd0;
    transmit_control = 1'b0;
    forever begin
      #(period / 2.0) transmit_clock = ~transmit_clock;
    end
  end

  logic [7:0] current_byte = 8'd0;
  logic       current_valid = 1'b0;
  int         remaining = 0;
  int         idle = 100;

  always @(negedge transmit_clock) begin
    #(period / 4.0);
    current_valid = 1'b0;
    if (remaining == 0 && frames_queued != frames_sent && idle >= minimum_gap && !hold) begin
      remaining = transmit_lengths.pop_front();
      frames_sent++;
      last_start = $realtime;
    end
    if (remaining > 0) begin
      current_byte = transmit_bytes.pop_front();
      current_valid = 1'b1;
      remaining--;
      idle = 0;
    end else if (idle < 1000000) begin
      idle++;
    end
    transmit_data = current_valid ? current_byte[3:0] : 4'd0;
    transmit_control = current_valid;
  end

  always @(posedge transmit_clock) begin
    #(period / 4.0);
    transmit_data = current_valid ? current_byte[7:4] : 4'd0;
    transmit_control = current_valid;
  end

endmodule
