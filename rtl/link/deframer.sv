module deframer (
  input  logic            clock,
  input  logic            reset,
  input  logic [3:0]      lock_limit,
  input  logic            decision_valid,
  input  logic [2:0]      bit_valid,
  input  logic [2:0]      bit_value,
  input  logic [2:0]      bit_suspect,
  input  logic [2:0]      bit_erratic,
  input  logic [2:0][3:0] bit_index,
  input  logic [2:0]      bit_late,
  input  logic [2:0]      bit_early,
  input  logic [2:0]      bit_last,
  input  logic [2:0]      bit_restart,
  input  logic [2:0]      bit_rise,
  output logic            result_valid,
  output logic            frame_valid,
  output logic [7:0]      frame_byte,
  output logic            frame_flag,
  output logic            frame_parity_error,
  output logic            locked,
  output logic            count_repaired,
  output logic            count_parity,
  output logic            count_framing,
  output logic            count_erratic,
  output logic            count_unlock,
  output logic [1:0]      erratic_bits
);

  // frame assembly, with the one ambiguous run of the frame
  logic [12:1] frame_value;
  logic [10:1] frame_suspect;
  logic        frame_erratic;
  logic [1:0]  frame_runs;
  logic        frame_longer, frame_run_value, previous_value;
  logic [3:0]  frame_run_end;

  logic [12:1] value_next, ended_value;
  logic [10:1] suspect_next, ended_suspect;
  logic        erratic_next, ended_erratic;
  logic [1:0]  runs_next, ended_runs;
  logic        longer_next, ended_longer, run_value_next, ended_run_value, previous_next;
  logic [3:0]  run_end_next, ended_run_end;
  logic        ended, stop, stop_rises;
  logic [1:0]  leading, trailing;

  always_comb begin
    value_next    = frame_value;
    suspect_next  = frame_suspect;
    erratic_next  = frame_erratic;
    runs_next     = frame_runs;
    longer_next   = frame_longer;
    run_end_next  = frame_run_end;
    run_value_next = frame_run_value;
    previous_next  = previous_value;
    ended         = 1'b0;
    stop          = 1'b0;
    stop_rises    = 1'b0;
    ended_value   = frame_value;
    ended_suspect = frame_suspect;
    ended_erratic = frame_erratic;
    ended_runs    = frame_runs;
    ended_longer    = frame_longer;
    ended_run_end   = frame_run_end;
    ended_run_value = frame_run_value;
    leading       = '0;
    trailing      = '0;

    for (int i = 0; i < 3; i++) begin
      if (bit_valid[i]) begin
        if (bit_index[i] == 4'd0) begin
          erratic_next = bit_erratic[i];
          runs_next    = '0;
        end else begin
          erratic_next = erratic_next | bit_erratic[i];
        end

        for (int j = 1; j <= 12; j++)
          if (bit_index[i] == 4'(j))
            value_next[j] = bit_value[i];
        for (int j = 1; j <= 10; j++)
          if (bit_index[i] == 4'(j))
            suspect_next[j] = bit_suspect[i];

        if (bit_late[i] | bit_early[i]) begin
          runs_next      = runs_next == 2'd0 ? 2'd1 : 2'd2;
          longer_next    = bit_late[i];
          run_end_next   = bit_index[i];
          run_value_next = previous_next;
        end
        previous_next = bit_value[i];

        // an erratic stop bit counts before its frame is judged
        if (bit_erratic[i]) begin
          if (ended) trailing = trailing + 2'd1;
          else       leading = leading + 2'd1;
        end

        if (bit_last[i]) begin
          ended         = 1'b1;
          stop          = value_next[11];
          stop_rises    = bit_rise[i];
          ended_value   = value_next;
          ended_suspect = suspect_next;
          ended_erratic = erratic_next;
          ended_runs    = runs_next;
          ended_longer    = longer_next;
          ended_run_end   = run_end_next;
          ended_run_value = run_value_next;
        end

        // a last bit of 0 restarts as the next start bit
        if (bit_restart[i]) begin
          erratic_next = bit_erratic[i];
          runs_next    = '0;
        end
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      frame_value   <= '0;
      frame_suspect <= '0;
      frame_erratic <= 1'b0;
      frame_runs      <= '0;
      frame_longer    <= 1'b0;
      frame_run_end   <= '0;
      frame_run_value <= 1'b0;
      previous_value  <= 1'b0;
    end else if (decision_valid) begin
      frame_value   <= value_next;
      frame_suspect <= suspect_next;
      frame_erratic <= erratic_next;
      frame_runs      <= runs_next;
      frame_longer    <= longer_next;
      frame_run_end   <= run_end_next;
      frame_run_value <= run_value_next;
      previous_value  <= previous_next;
    end
  end

  logic        assembled_valid, assembled_ended, assembled_stop, assembled_erratic;
  logic [12:1] assembled_value;
  logic [10:1] assembled_suspect;
  logic        assembled_single, assembled_longer, assembled_run_value, assembled_plain, assembled_rises;
  logic [3:0]  assembled_run_end;
  logic [1:0]  assembled_leading, assembled_trailing;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      assembled_valid <= 1'b0;
      assembled_ended <= 1'b0;
      assembled_leading  <= '0;
      assembled_trailing <= '0;
    end else begin
      assembled_valid  <= decision_valid;
      assembled_ended  <= decision_valid & ended;
      assembled_leading  <= decision_valid ? leading : 2'd0;
      assembled_trailing <= decision_valid ? trailing : 2'd0;
    end
  end

  always_ff @(posedge clock) begin
    assembled_stop    <= stop;
    assembled_erratic <= ended_erratic;
    assembled_value   <= ended_value;
    assembled_suspect <= ended_suspect;
    assembled_single    <= ended_runs == 2'd1;
    assembled_plain     <= ended_runs == 2'd0;
    assembled_rises     <= stop_rises;
    assembled_longer    <= ended_longer;
    assembled_run_end   <= ended_run_end;
    assembled_run_value <= ended_run_value;
  end

  // The frame with its ambiguous run one bit longer or shorter is taken when
  // the frame as decided fails and the other holds without repair. The other
  // reading's parity differs from the decided one by the bit of the run
  // that is repeated or dropped.
  logic [9:1] other_value;
  logic       other_holds, settle, settle_stop;

  always_comb begin
    logic [12:0] decided;
    logic        parity_to_nine;
    decided        = {assembled_value, 1'b0};
    parity_to_nine = ^assembled_value[9:1];
    for (int j = 1; j <= 9; j++)
      if (assembled_longer)
        other_value[j] = 4'(j) >= assembled_run_end ? decided[j-1] : decided[j];
      else
        other_value[j] = 4'(j) + 4'd1 >= assembled_run_end ? decided[j+1] : decided[j];
    if (assembled_longer)
      other_holds = assembled_value[10] & (parity_to_nine ^ assembled_run_value);
    else
      other_holds = assembled_value[12] &
                    (parity_to_nine ^ assembled_value[10] ^ assembled_value[11] ^ assembled_run_value);
    settle = assembled_single & ~(assembled_stop & ^assembled_value[10:1]) & other_holds;

    // A stop bit of 0 whose last two samples rise ends a run of zeros read
    // one bit long, so the frame keeps its bits with a stop bit of 1.
    settle_stop = assembled_plain & ~assembled_stop & assembled_rises & ^assembled_value[10:1];
  end

  // parity and repair
  logic        parity_holds, single_suspect, repair;
  logic [9:1]  repaired_value;

  always_comb begin
    logic [3:0] suspects;
    suspects = '0;
    for (int j = 1; j <= 10; j++)
      suspects = suspects + 4'(assembled_suspect[j]);
    parity_holds   = ^assembled_value[10:1];
    single_suspect = suspects == 4'd1;
    repair         = ~settle & ~parity_holds & single_suspect;
    if (settle)
      repaired_value = other_value;
    else if (repair)
      repaired_value = assembled_value[9:1] ^ assembled_suspect[9:1];
    else
      repaired_value = assembled_value[9:1];
  end

  logic       judged_valid, judged_framing, judged_good, judged_repaired, judged_parity, judged_clean;
  logic [7:0] judged_byte;
  logic       judged_flag;
  logic [1:0] judged_leading, judged_trailing;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      judged_valid    <= 1'b0;
      judged_framing  <= 1'b0;
      judged_good     <= 1'b0;
      judged_repaired <= 1'b0;
      judged_parity   <= 1'b0;
      judged_clean    <= 1'b0;
      judged_leading  <= '0;
      judged_trailing <= '0;
    end else begin
      judged_valid    <= assembled_valid;
      judged_framing  <= assembled_ended & ~settle & ~settle_stop & ~assembled_stop;
      judged_good     <= assembled_ended & (settle | settle_stop | assembled_stop);
      judged_repaired <= assembled_ended & assembled_stop & repair;
      judged_parity   <= assembled_ended & ~settle & assembled_stop & ~parity_holds & ~single_suspect;
      judged_clean    <= assembled_ended & (settle | settle_stop | assembled_stop & (parity_holds | single_suspect)) &
                         ~assembled_erratic;
      judged_leading  <= assembled_leading;
      judged_trailing <= assembled_trailing;
    end
  end

  always_ff @(posedge clock) begin
    judged_byte <= repaired_value[8:1];
    judged_flag <= repaired_value[9];
  end

  // lock counter
  logic [3:0] level;
  logic [3:0] level_first, level_second, level_third;
  logic       locked_first, locked_second, locked_third;
  logic       lost_first, lost_third, deliver;
  logic [2:0] added;

  always_comb begin
    logic [4:0] sum;

    added        = 3'(judged_leading) + 3'(judged_framing);
    sum          = 5'(level) + 5'(added);
    level_first  = sum > 5'd15 ? 4'd15 : sum[3:0];
    lost_first   = locked & (added != 3'd0) & (level_first >= lock_limit);
    locked_first = locked & ~lost_first;

    deliver = judged_good & (judged_clean | locked_first);

    level_second  = judged_clean ? 4'd0 : level_first;
    locked_second = judged_clean | locked_first;

    sum          = 5'(level_second) + 5'(judged_trailing);
    level_third  = sum > 5'd15 ? 4'd15 : sum[3:0];
    lost_third   = locked_second & (judged_trailing != 2'd0) & (level_third >= lock_limit);
    locked_third = locked_second & ~lost_third;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      level              <= '0;
      locked             <= 1'b0;
      result_valid       <= 1'b0;
      frame_valid        <= 1'b0;
      frame_parity_error <= 1'b0;
      count_repaired     <= 1'b0;
      count_parity       <= 1'b0;
      count_framing      <= 1'b0;
      count_erratic      <= 1'b0;
      count_unlock       <= 1'b0;
      erratic_bits       <= '0;
    end else begin
      if (judged_valid) begin
        level  <= level_third;
        locked <= locked_third;
      end
      result_valid       <= judged_valid;
      frame_valid        <= judged_valid & deliver;
      frame_parity_error <= judged_valid & deliver & judged_parity;
      count_repaired     <= judged_valid & judged_repaired;
      count_parity       <= judged_valid & judged_parity;
      count_framing      <= judged_valid & judged_framing;
      count_erratic      <= judged_valid & ((judged_leading | judged_trailing) != 2'd0);
      count_unlock       <= judged_valid & (lost_first | lost_third);
      erratic_bits       <= judged_valid ? judged_leading + judged_trailing : 2'd0;
    end
  end

  always_ff @(posedge clock) begin
    frame_byte <= judged_byte;
    frame_flag <= judged_flag;
  end

endmodule
