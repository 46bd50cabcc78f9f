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

  // frame assembly
  logic [10:1] frame_value, frame_suspect;
  logic        frame_erratic;

  logic [10:1] value_next, suspect_next;
  logic        erratic_next;
  logic        ended, stop;
  logic [10:1] ended_value, ended_suspect;
  logic        ended_erratic;
  logic [1:0]  leading, trailing;

  always_comb begin
    value_next    = frame_value;
    suspect_next  = frame_suspect;
    erratic_next  = frame_erratic;
    ended         = 1'b0;
    stop          = 1'b0;
    ended_value   = frame_value;
    ended_suspect = frame_suspect;
    ended_erratic = frame_erratic;
    leading       = '0;
    trailing      = '0;

    for (int i = 0; i < 3; i++) begin
      if (bit_valid[i]) begin
        if (bit_index[i] == 4'd0)
          erratic_next = bit_erratic[i];
        else
          erratic_next = erratic_next | bit_erratic[i];

        for (int j = 1; j <= 10; j++)
          if (bit_index[i] == 4'(j)) begin
            value_next[j]   = bit_value[i];
            suspect_next[j] = bit_suspect[i];
          end

        // an erratic stop bit counts before its frame is judged
        if (bit_erratic[i]) begin
          if (ended) trailing = trailing + 2'd1;
          else       leading = leading + 2'd1;
        end

        if (bit_index[i] == 4'd11) begin
          ended         = 1'b1;
          stop          = bit_value[i];
          ended_value   = value_next;
          ended_suspect = suspect_next;
          ended_erratic = erratic_next;
        end
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      frame_value   <= '0;
      frame_suspect <= '0;
      frame_erratic <= 1'b0;
    end else if (decision_valid) begin
      frame_value   <= value_next;
      frame_suspect <= suspect_next;
      frame_erratic <= erratic_next;
    end
  end

  logic        assembled_valid, assembled_ended, assembled_stop, assembled_erratic;
  logic [10:1] assembled_value, assembled_suspect;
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
  end

  // parity and repair
  logic        parity_holds, single_suspect, repair;
  logic [9:1]  repaired_value;

  always_comb begin
    logic [3:0] suspects;
    suspects = '0;
    for (int j = 1; j <= 10; j++)
      suspects = suspects + 4'(assembled_suspect[j]);
    parity_holds   = ^assembled_value;
    single_suspect = suspects == 4'd1;
    repair         = ~parity_holds & single_suspect;
    repaired_value = repair ? assembled_value[9:1] ^ assembled_suspect[9:1] : assembled_value[9:1];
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
      judged_framing  <= assembled_ended & ~assembled_stop;
      judged_good     <= assembled_ended & assembled_stop;
      judged_repaired <= assembled_ended & assembled_stop & repair;
      judged_parity   <= assembled_ended & assembled_stop & ~parity_holds & ~single_suspect;
      judged_clean    <= assembled_ended & assembled_stop & (parity_holds | single_suspect) & ~assembled_erratic;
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
