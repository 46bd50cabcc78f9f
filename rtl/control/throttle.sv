module throttle (
  input  logic               system_clock,
  input  logic               system_reset,

  input  logic [8:0]         trigger_count,
  input  logic [32*11-1:0]   link_count,
  input  logic [31:0]        link_enable,
  input  logic [31:0]        link_blocked,
  input  logic               trigger_pop,
  input  logic               flushing,
  input  logic               in_step,

  input  logic [10:0]        almost_full,
  input  logic [8:0]         warning_set,
  input  logic [8:0]         warning_clear,
  input  logic [8:0]         busy_set,
  input  logic [8:0]         busy_clear,
  input  logic [5:0]         full_links_set,
  input  logic [5:0]         full_links_clear,
  input  logic [3:0]         full_events_active,

  output logic               tts_ready,
  output logic               tts_warning,
  output logic               tts_busy,
  output logic               tts_out_of_sync,
  output logic               almost_full_flag,
  output logic [5:0]         full_links
);

  // links over the threshold
  logic [31:0] over;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      over <= '0;
    end else begin
      for (int i = 0; i < 32; i++)
        over[i] <= link_enable[i] && !link_blocked[i] && link_count[i*11 +: 11] > almost_full;
    end
  end

  // population count, two stages
  logic [3:0] group_count [4];

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] sum = '0;
    for (int i = 0; i < 8; i++)
      sum = sum + 4'(bits[i]);
    return sum;
  endfunction

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      for (int g = 0; g < 4; g++)
        group_count[g] <= '0;
      full_links <= '0;
    end else begin
      for (int g = 0; g < 4; g++)
        group_count[g] <= count_ones(over[8*g +: 8]);
      full_links <= 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2]) + 6'(group_count[3]);
    end
  end

  // trigger arrivals
  // the occupancy that sys sees rises by the entries that arrived and falls
  // by the pops of the cycle before; a trigger takes a whole crossing, so the
  // pointer synchronizer never moves by two entries in one sys cycle
  // an arrival is delayed by two cycles to meet the count F of the same cycle
  logic [8:0] occupancy;
  logic       popped;
  logic [2:0] arrived;
  logic [9:0] step;

  assign step = {1'b0, trigger_count} + 10'(popped) - {1'b0, occupancy};

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      occupancy <= '0;
      popped    <= 1'b0;
      arrived   <= '0;
    end else begin
      occupancy <= trigger_count;
      popped    <= trigger_pop;
      arrived   <= {arrived[1:0], !step[9] && step != '0};
    end
  end

  // run of events with too many almost-full links
  // the run restarts in any cycle with F under the set threshold, so an event
  // counts only while F holds from its arrival on
  logic [3:0] run_count, run_next;
  logic       full_now;

  assign full_now = full_links >= full_links_set;
  assign run_next = run_count + 4'(arrived[2] && run_count != 4'd15);

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset)
      run_count <= '0;
    else if (flushing || !full_now)
      run_count <= '0;
    else
      run_count <= run_next;
  end

  // flags
  logic busy_flag, warning_flag;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      busy_flag        <= 1'b0;
      warning_flag     <= 1'b0;
      almost_full_flag <= 1'b0;
    end else begin
      if (occupancy >= busy_set)
        busy_flag <= 1'b1;
      else if (occupancy <= busy_clear)
        busy_flag <= 1'b0;

      if (occupancy >= warning_set)
        warning_flag <= 1'b1;
      else if (occupancy <= warning_clear)
        warning_flag <= 1'b0;

      if (full_now && !flushing && run_next >= full_events_active)
        almost_full_flag <= 1'b1;
      else if (full_links <= full_links_clear)
        almost_full_flag <= 1'b0;
    end
  end

  // state, driven to the pins from these flops
  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      tts_ready       <= 1'b0;
      tts_warning     <= 1'b0;
      tts_busy        <= 1'b0;
      tts_out_of_sync <= 1'b1;
    end else begin
      tts_out_of_sync <= !in_step;
      tts_busy        <= in_step && busy_flag;
      tts_warning     <= in_step && !busy_flag && (warning_flag || almost_full_flag);
      tts_ready       <= in_step && !busy_flag && !warning_flag && !almost_full_flag;
    end
  end

endmodule
