module phase_tracker (
  input  logic            clock,
  input  logic            reset,
  input  logic            word_valid,
  input  logic [7:0]      word,
  output logic            decision_valid,
  output logic [2:0]      bit_valid,
  output logic [2:0]      bit_value,
  output logic [2:0]      bit_suspect,
  output logic [2:0]      bit_erratic,
  output logic [2:0][3:0] bit_index
);

  // Window positions 0 to 6 hold the previous word's newest samples and 7 to
  // 14 the current word, oldest first. A bit with nominal centre p is voted
  // at p, p - 1 or p - 2 and is decided here when that vote ends by 14.

  logic [14:0] window;
  logic        window_valid;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      window       <= '1;
      window_valid <= 1'b0;
    end else begin
      window_valid <= word_valid;
      if (word_valid)
        window <= {word, window[14:8]};
    end
  end

  // per-position edges, votes and advances
  logic [14:5]      value_next, suspect_next, erratic_next, decidable_next;
  logic [14:5][1:0] early_next;
  logic [14:5][7:3] advance_next;
  logic [14:6]      falling_next;

  always_comb begin
    logic [12:3] ones_vote, ones_suspect;
    logic [4:0]  edges, moved;
    logic [2:0]  ones, total;
    logic        pair;

    for (int t = 6; t <= 14; t++)
      falling_next[t] = window[t-1] & ~window[t];

    for (int v = 3; v <= 12; v++) begin
      ones = 3'(window[v-2]) + 3'(window[v-1]) + 3'(window[v]) + 3'(window[v+1]) + 3'(window[v+2]);
      ones_vote[v]    = ones >= 3'd3;
      ones_suspect[v] = ones == 3'd2 || ones == 3'd3;
    end

    for (int p = 5; p <= 14; p++) begin
      for (int i = 0; i < 5; i++)
        edges[i] = window[p-5+i] != window[p-4+i];
      total = 3'(edges[0]) + 3'(edges[1]) + 3'(edges[2]) + 3'(edges[3]) + 3'(edges[4]);

      // Two edges three or more samples apart bound a bit shortened by a
      // step, so the earlier one is taken as its leading edge.
      pair = total == 3'd2 && ((edges[0] && (edges[3] || edges[4])) || (edges[1] && edges[4]));

      if (total == 3'd1)
        moved = edges;
      else if (pair)
        moved = edges[0] ? 5'b00001 : 5'b00010;
      else
        moved = 5'b00100;

      // A pending centre of 5 or 6 was not decided in the previous word, so
      // its vote lies at 5 or later. Moves that would put it earlier are
      // dropped to save logic.
      if (p == 5)
        moved = moved & 5'b11100;
      if (p == 6)
        moved = moved & 5'b11110;

      erratic_next[p] = total >= 3'd2 && !pair;
      advance_next[p] = moved;
      early_next[p]   = {moved[0], moved[1]};
      if (p == 13)
        decidable_next[p] = moved[0] | moved[1];
      else if (p == 14)
        decidable_next[p] = moved[0];
      else
        decidable_next[p] = 1'b1;

      value_next[p]   = 1'b0;
      suspect_next[p] = 1'b0;
      for (int m = 0; m <= 2; m++)
        if (p - m >= 3 && p - m <= 12 && (m == 2 ? moved[0] : m == 1 ? moved[1] : ~moved[0] & ~moved[1])) begin
          value_next[p]   = ones_vote[p-m];
          suspect_next[p] = ones_suspect[p-m];
        end
    end
  end

  logic [14:5]      value, suspect, erratic, decidable;
  logic [14:5][1:0] early;
  logic [14:5][7:3] advance;
  logic [14:6]      falling;
  logic             table_valid;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      table_valid <= 1'b0;
      value       <= '0;
      suspect     <= '0;
      erratic     <= '0;
      decidable   <= '0;
      early       <= '0;
      advance     <= '0;
      falling     <= '0;
    end else begin
      table_valid <= window_valid;
      value       <= value_next;
      suspect     <= suspect_next;
      erratic     <= erratic_next;
      decidable   <= decidable_next;
      early       <= early_next;
      advance     <= advance_next;
      falling     <= falling_next;
    end
  end

  // A state code is 0 for a search from position 7 of the next word and
  // 1 to 7 for a pending centre 5 to 11. A count code of 0, 1 or 2 names the
  // frame bit that comes next.

  // Start edge searches from positions 6 to 15, newest first: a search from t
  // either finds its edge at t or is the search from t + 1, and a false start
  // at t + 2 continues as the search from t + 3. split_var keeps Verilator
  // from reporting a loop.
  logic [15:6]      hunt_first_valid /* verilator split_var */;
  logic [15:6]      hunt_first_value /* verilator split_var */;
  logic [15:6]      hunt_first_suspect /* verilator split_var */;
  logic [15:6]      hunt_first_erratic /* verilator split_var */;
  logic [15:6]      hunt_second_valid /* verilator split_var */;
  logic [15:6]      hunt_second_value /* verilator split_var */;
  logic [15:6]      hunt_second_suspect /* verilator split_var */;
  logic [15:6]      hunt_second_erratic /* verilator split_var */;
  logic [15:6]      hunt_second_data /* verilator split_var */;
  logic [15:6][2:0] hunt_state /* verilator split_var */;
  logic [15:6][1:0] hunt_code /* verilator split_var */;

  assign hunt_state[15] = 3'd0;
  assign hunt_code[15]  = 2'd0;
  assign {hunt_first_valid[15], hunt_first_value[15], hunt_first_suspect[15], hunt_first_erratic[15]} = '0;
  assign {hunt_second_valid[15], hunt_second_value[15], hunt_second_suspect[15], hunt_second_erratic[15]} = '0;
  assign hunt_second_data[15] = 1'b0;

  // the same results in plain arrays, for reads at computed positions
  logic [15:6][2:0] searched_state;
  logic [15:6][1:0] searched_code;
  logic [15:6][3:0] searched_first;
  logic [15:6][4:0] searched_second;

  for (genvar t = 15; t >= 6; t--) begin : searched
    assign searched_state[t]  = hunt_state[t];
    assign searched_code[t]   = hunt_code[t];
    assign searched_first[t]  = {hunt_first_valid[t], hunt_first_value[t], hunt_first_suspect[t], hunt_first_erratic[t]};
    assign searched_second[t] = {hunt_second_valid[t], hunt_second_value[t], hunt_second_suspect[t],
                                 hunt_second_erratic[t], hunt_second_data[t]};
  end

  for (genvar t = 14; t >= 6; t--) begin : search
    logic [2:0] found_state;
    logic [1:0] found_code;
    logic [3:0] found_first, found_second;
    logic       found_data;

    if (t + 2 > 12) begin : beyond
      assign found_state  = 3'(t - 10);
      assign found_code   = 2'd0;
      assign found_first  = '0;
      assign found_second = '0;
      assign found_data   = 1'b0;
    end else begin : decided
      // the start bit is never moved, so its first data bit is at t + 7
      localparam int DATA = t + 7;

      always_comb begin
        found_first = {1'b1, value[t+2], suspect[t+2], erratic[t+2]};
        if (value[t+2]) begin
          found_state  = hunt_state[t+3];
          found_code   = hunt_code[t+3];
          found_second = {hunt_first_valid[t+3], hunt_first_value[t+3], hunt_first_suspect[t+3], hunt_first_erratic[t+3]};
          found_data   = 1'b0;
        end else if (DATA <= 14 && decidable[DATA <= 14 ? DATA : 14]) begin
          found_state  = 3'd0;
          for (int a = 3; a <= 7; a++)
            if (advance[DATA <= 14 ? DATA : 14][a])
              found_state = 3'(DATA + a - 12);
          found_code   = 2'd2;
          found_second = {1'b1, value[DATA <= 14 ? DATA : 14], suspect[DATA <= 14 ? DATA : 14],
                          erratic[DATA <= 14 ? DATA : 14]};
          found_data   = 1'b1;
        end else begin
          found_state  = 3'(DATA - 12);
          found_code   = 2'd1;
          found_second = '0;
          found_data   = 1'b0;
        end
      end
    end

    assign hunt_state[t] = falling[t] ? found_state : hunt_state[t+1];
    assign hunt_code[t]  = falling[t] ? found_code : hunt_code[t+1];
    assign {hunt_first_valid[t], hunt_first_value[t], hunt_first_suspect[t], hunt_first_erratic[t]} = falling[t] ? found_first :
           {hunt_first_valid[t+1], hunt_first_value[t+1], hunt_first_suspect[t+1], hunt_first_erratic[t+1]};
    assign {hunt_second_valid[t], hunt_second_value[t], hunt_second_suspect[t], hunt_second_erratic[t]} = falling[t] ? found_second :
           {hunt_second_valid[t+1], hunt_second_value[t+1], hunt_second_suspect[t+1], hunt_second_erratic[t+1]};
    assign hunt_second_data[t] = falling[t] ? found_data : hunt_second_data[t+1];
  end

  // Tracked paths from each pending centre: the positions of up to two more
  // bits in this word and the centre left pending after them. Positions 12
  // to 14 cannot be followed in this word. A carry past centre 11 wraps, but
  // it only comes from a bit that is not decided here and is never selected.
  logic [11:5][14:8]  follow_at;
  logic [11:5][14:11] later_at;
  logic [14:5][2:0]   carry_next /* verilator split_var */;

  for (genvar p = 5; p <= 14; p++) begin : chain
    logic [7:3][2:0] carried;

    for (genvar a = 3; a <= 7; a++) begin : move
      if (p + a <= 14) begin : near
        assign carried[a] = ({3{advance[p][a] & decidable[p+a]}} & carry_next[p+a])
                          | ({3{advance[p][a] & ~decidable[p+a]}} & 3'(p + a - 12));
      end else begin : far
        assign carried[a] = {3{advance[p][a]}} & 3'(p + a - 12);
      end
    end

    assign carry_next[p] = carried[3] | carried[4] | carried[5] | carried[6] | carried[7];
  end

  for (genvar q = 5; q <= 11; q++) begin : tracked
    logic [7:3][14:11] later;

    for (genvar a = 3; a <= 7; a++) begin : move
      if (q + a <= 14) begin : near
        assign follow_at[q][q+a] = advance[q][a] & decidable[q+a];
      end
      if (q + a <= 11) begin : again
        assign later[a] = {4{follow_at[q][q+a]}} & follow_at[q+a][14:11];
      end else begin : last
        assign later[a] = '0;
      end
    end

    for (genvar p = 8; p <= 14; p++) begin : unused
      if (p < q + 3 || p > q + 7) begin : outside
        assign follow_at[q][p] = 1'b0;
      end
    end

    assign later_at[q] = later[3] | later[4] | later[5] | later[6] | later[7];
  end

  logic [14:5]        here_value, here_suspect, here_erratic;
  logic [14:5][1:0]   here_early;
  logic [11:5][1:0]   taken;
  logic [11:5][2:0]   carry_state;
  logic [11:5][14:8]  second_at;
  logic [11:5][14:11] third_at;
  logic [15:6][2:0]   search_state;
  logic [15:6][1:0]   search_code;
  logic [15:6][3:0]   search_first;
  logic [15:6][4:0]   search_second;
  logic               path_valid;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      path_valid <= 1'b0;
    else
      path_valid <= table_valid;
  end

  always_ff @(posedge clock) begin
    here_value    <= value;
    here_suspect  <= suspect;
    here_erratic  <= erratic;
    here_early    <= early;
    for (int q = 5; q <= 11; q++)
      taken[q] <= 2'd1 + 2'(|follow_at[q]) + 2'(|later_at[q]);
    carry_state   <= carry_next[11:5];
    second_at     <= follow_at;
    third_at      <= later_at;
    search_state  <= searched_state;
    search_code   <= searched_code;
    search_first  <= searched_first;
    search_second <= searched_second;
  end

  // A frame that ends with the bit at p resumes its search after the vote,
  // at p + 1, p or p - 1. A resume position below 6 needs a vote that ended
  // in the previous word, which that word would have decided, so it is
  // clamped.
  function automatic logic [15:6] resume_from(logic [14:5] at, logic [14:5][1:0] moved);
    resume_from = '0;
    for (int p = 5; p <= 14; p++) begin
      resume_from[p+1]                 = resume_from[p+1] | (at[p] & moved[p] == 2'd0);
      resume_from[p < 6 ? 6 : p]       = resume_from[p < 6 ? 6 : p] | (at[p] & moved[p] == 2'd1);
      resume_from[p - 1 < 6 ? 6 : p - 1] = resume_from[p - 1 < 6 ? 6 : p - 1] | (at[p] & moved[p] == 2'd2);
    end
  endfunction

  // state loop
  logic        hunting;
  logic [11:5] centre;
  logic [11:0] count;
  logic [11:5] ended_first, ended_second, ended_third;
  logic [14:5] stop_here, stop_next, stop_last;
  logic [15:6] resume_first, resume_second, resume_third, resume;
  logic [2:0]  chosen_state;
  logic [1:0]  chosen_code, chosen_taken;
  logic        ended;
  logic [11:0] count_next;

  always_comb begin
    chosen_taken = '0;
    chosen_state = '0;
    stop_here    = '0;
    stop_next    = '0;
    stop_last    = '0;
    for (int q = 5; q <= 11; q++) begin
      ended_first[q]  = count[11] | (count[0] & here_value[q]);
      ended_second[q] = count[10] & (taken[q] >= 2'd2);
      ended_third[q]  = count[9] & (taken[q] == 2'd3);
      stop_here[q]    = centre[q] & ended_first[q];
      stop_next[14:8] = stop_next[14:8] | ({7{centre[q] & ~ended_first[q] & ended_second[q]}} & second_at[q]);
      stop_last[14:11] = stop_last[14:11] | ({4{centre[q] & ~ended_first[q] & ended_third[q]}} & third_at[q]);
      if (centre[q]) begin
        chosen_state = chosen_state | carry_state[q];
        chosen_taken = chosen_taken | taken[q];
      end
    end

    resume_first  = resume_from(stop_here, here_early) | {8'd0, hunting, 1'b0};
    resume_second = resume_from(stop_next, here_early);
    resume_third  = resume_from(stop_last, here_early);
    resume        = resume_first | resume_second | resume_third;
    ended         = |resume;

    chosen_code = '0;
    if (ended) begin
      chosen_state = '0;
      for (int t = 6; t <= 15; t++) begin
        chosen_state = chosen_state | ({3{resume[t]}} & search_state[t]);
        chosen_code  = chosen_code | ({2{resume[t]}} & search_code[t]);
      end
    end

    if (!ended)
      case (chosen_taken)
        2'd1:    count_next = {count[10:0], 1'b0};
        2'd2:    count_next = {count[9:0], 2'b00};
        default: count_next = {count[8:0], 3'b000};
      endcase
    else
      case (chosen_code)
        2'd0:    count_next = 12'h001;
        2'd1:    count_next = 12'h002;
        default: count_next = 12'h004;
      endcase
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      hunting <= 1'b1;
      centre  <= '0;
      count   <= 12'h001;
    end else if (path_valid) begin
      hunting <= chosen_state == 3'd0;
      for (int q = 5; q <= 11; q++)
        centre[q] <= chosen_state == 3'(q - 4);
      count   <= count_next;
    end
  end

  // decided bits of this word
  logic [3:0]  count_binary;
  logic [3:0]  here_bit, second_tracked, third_tracked, first_searched, after_stop;
  logic [4:0]  second_searched;
  logic [14:8] second_pick;
  logic [14:11] third_pick;
  logic        stop_first, stop_second;
  logic [2:0]  slot_valid, slot_value, slot_suspect, slot_erratic;
  logic [2:0][3:0] slot_index;

  always_comb begin
    count_binary = '0;
    for (int i = 0; i < 12; i++)
      if (count[i])
        count_binary = 4'(i);

    here_bit    = '0;
    second_pick = '0;
    third_pick  = '0;
    stop_first  = 1'b0;
    stop_second = 1'b0;
    for (int q = 5; q <= 11; q++)
      if (centre[q]) begin
        here_bit    = here_bit | {1'b1, here_value[q], here_suspect[q], here_erratic[q]};
        second_pick = second_pick | second_at[q];
        third_pick  = third_pick | third_at[q];
        stop_first  = stop_first | ended_first[q];
        stop_second = stop_second | ended_second[q];
      end

    second_tracked = {|second_pick, 3'b000};
    for (int p = 8; p <= 14; p++)
      second_tracked = second_tracked | ({4{second_pick[p]}} & {1'b0, here_value[p], here_suspect[p], here_erratic[p]});
    third_tracked = {|third_pick, 3'b000};
    for (int p = 11; p <= 14; p++)
      third_tracked = third_tracked | ({4{third_pick[p]}} & {1'b0, here_value[p], here_suspect[p], here_erratic[p]});

    first_searched  = '0;
    second_searched = '0;
    after_stop      = '0;
    for (int t = 6; t <= 15; t++) begin
      first_searched  = first_searched | ({4{resume_first[t]}} & search_first[t]);
      second_searched = second_searched | ({5{resume_first[t]}} & search_second[t]);
      after_stop      = after_stop | ({4{resume_second[t]}} & search_first[t]);
    end

    slot_valid   = '0;
    slot_value   = '0;
    slot_suspect = '0;
    slot_erratic = '0;
    slot_index   = '0;

    if (hunting) begin
      {slot_valid[0], slot_value[0], slot_suspect[0], slot_erratic[0]} = first_searched;
      {slot_valid[1], slot_value[1], slot_suspect[1], slot_erratic[1]} = second_searched[4:1];
      slot_index[1] = {3'd0, second_searched[0]};
    end else begin
      {slot_valid[0], slot_value[0], slot_suspect[0], slot_erratic[0]} = here_bit;
      slot_index[0] = count_binary;

      // after a stop bit or a false start, the searched path follows
      if (stop_first) begin
        {slot_valid[1], slot_value[1], slot_suspect[1], slot_erratic[1]} = first_searched;
        {slot_valid[2], slot_value[2], slot_suspect[2], slot_erratic[2]} = second_searched[4:1];
        slot_index[2] = {3'd0, second_searched[0]};
      end else begin
        {slot_valid[1], slot_value[1], slot_suspect[1], slot_erratic[1]} = second_tracked;
        slot_index[1] = count_binary + 4'd1;
        if (stop_second) begin
          {slot_valid[2], slot_value[2], slot_suspect[2], slot_erratic[2]} = after_stop;
        end else begin
          {slot_valid[2], slot_value[2], slot_suspect[2], slot_erratic[2]} = third_tracked;
          slot_index[2] = count_binary + 4'd2;
        end
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      decision_valid <= 1'b0;
      bit_valid      <= '0;
    end else begin
      decision_valid <= path_valid;
      bit_valid      <= path_valid ? slot_valid : 3'b000;
    end
  end

  always_ff @(posedge clock) begin
    bit_value   <= slot_value;
    bit_suspect <= slot_suspect;
    bit_erratic <= slot_erratic;
    bit_index   <= slot_index;
  end

endmodule
