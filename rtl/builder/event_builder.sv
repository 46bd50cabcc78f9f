module event_builder
  import daq_pkg::*;
(
  input  logic               system_clock,
  input  logic               system_reset,

  input  logic [35:0]        trigger_data,
  input  logic               trigger_valid,
  output logic               trigger_read,
  input  logic [8:0]         trigger_count,

  input  logic [32*36-1:0]   link_data,
  input  logic [31:0]        link_valid,
  output logic [31:0]        link_read,
  input  logic [32*11-1:0]   link_count,

  input  logic [31:0]        link_enable,
  input  logic [19:0]        link_timeout,
  input  logic [19:0]        wait_credit,
  input  logic [19:0]        wait_burst,
  input  logic [11:0]        rejoin_margin,
  input  logic [10:0]        almost_full,
  input  logic [8:0]         trigger_warn,

  input  logic               flush,
  output logic               flush_done,

  output logic [31:0]        link_blocked,
  output logic [31:0]        count_timeout,
  output logic [31:0]        count_misaligned,
  output logic [31:0]        count_beyond,
  output logic [31:0]        count_slow,

  output logic               fragment_write,
  output logic [31:0]        fragment_word,

  input  logic               ethernet_clock,
  input  logic               ethernet_reset,
  output logic               datagram_valid,
  output logic [8:0]         datagram_words,
  output logic               datagram_first,
  output logic               datagram_last,
  input  logic               datagram_read,
  output logic [31:0]        word_data,
  output logic               word_valid,
  input  logic               word_read,
  output logic               datagram_cut
);

  localparam int GROUPS = LINKS / 8;
  localparam int SETTLE_CYCLES = 3;
  localparam int FLUSH_CYCLES = 6;

  localparam logic [3:0] STATE_IDLE         = 4'd0;
  localparam logic [3:0] STATE_SETTLE       = 4'd1;
  localparam logic [3:0] STATE_HEADER       = 4'd2;
  localparam logic [3:0] STATE_HEADER_BUNCH = 4'd3;
  localparam logic [3:0] STATE_LINKS        = 4'd4;
  localparam logic [3:0] STATE_SUMMARY      = 4'd5;
  localparam logic [3:0] STATE_WARN_LINKS   = 4'd6;
  localparam logic [3:0] STATE_WARN_TRIGGER = 4'd7;
  localparam logic [3:0] STATE_TRAILER      = 4'd8;
  localparam logic [3:0] STATE_DRAIN        = 4'd9;
  localparam logic [3:0] STATE_TRUNCATE     = 4'd10;
  localparam logic [3:0] STATE_CUT          = 4'd11;
  localparam logic [3:0] STATE_FLUSHED      = 4'd12;

  function automatic logic [4:0] lowest(input logic [31:0] vector);
    lowest = '0;
    for (int i = 31; i >= 0; i--)
      if (vector[i])
        lowest = 5'(i);
  endfunction

  function automatic logic [31:0] error_word(input logic [4:0] link, input logic [3:0] code,
                                             input logic [7:0] detail, input logic [11:0] event_number);
    error_word = {TYPE_ERROR, link, code, detail, event_number};
  endfunction

  // builder side registers
  logic [3:0]  state;
  logic [4:0]  current;
  logic [23:0] event_number;
  logic [11:0] bunch_number, last_event, newest_event;
  logic [8:0]  occupancy, trigger_count_seen;
  logic        trigger_load, trigger_active, flush_seen, hold;
  logic [31:0] enable_seen;
  logic [19:0] link_timeout_seen, wait_credit_seen, wait_burst_seen;
  logic [11:0] rejoin_margin_seen;
  logic [10:0] almost_full_seen;
  logic [8:0]  trigger_warn_seen;

  // fan-out tree, one register per group of eight read sides
  logic [11:0] group_event [GROUPS];
  logic [7:0]  group_enable [GROUPS];
  logic        group_load [GROUPS];
  logic        group_active [GROUPS];
  logic        group_flush [GROUPS];
  logic        group_hold [GROUPS];

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_event[g]       <= '0;
        group_enable[g]      <= '0;
        group_load[g]        <= 1'b0;
        group_active[g]      <= 1'b0;
        group_flush[g]       <= 1'b0;
        group_hold[g]        <= 1'b1;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_event[g]       <= event_number[11:0];
        group_enable[g]      <= enable_seen[8*g +: 8];
        group_load[g]        <= trigger_load;
        group_active[g]      <= trigger_active;
        group_flush[g]       <= flush_seen;
        group_hold[g]        <= hold;
      end
    end
  end

  // read sides
  logic [31:0] select, drop_command, block_command, unblock_command, report_command;
  logic [1:0]  side_status [LINKS];
  logic [11:0] side_value [LINKS];
  logic [31:0] side_blocked, side_request, side_copy_valid, side_copy_abort, side_copy_block;
  logic [32:0] side_copy_word [LINKS];
  logic [31:0] side_report_pending, side_report_valid;
  logic [19:0] side_report_detail [LINKS];

  for (genvar i = 0; i < LINKS; i++) begin : side
    link_read_side read_side (
      .clock(system_clock), .reset(system_reset),
      .fifo_data(link_data[36*i +: 36]), .fifo_valid(link_valid[i]),
      .fifo_count(link_count[11*i +: 11]), .fifo_read(link_read[i]),
      .trigger_event(group_event[i/8]), .trigger_load(group_load[i/8]),
      .trigger_active(group_active[i/8]),
      .enable(group_enable[i/8][i%8]), .flush(group_flush[i/8]), .hold(group_hold[i/8]),
      .copy(select[i]), .drop(drop_command[i]), .block(block_command[i]), .unblock(unblock_command[i]),
      .report(report_command[i]),
      .status(side_status[i]), .head_value(side_value[i]), .rejoin_request(side_request[i]),
      .blocked(side_blocked[i]),
      .copy_valid(side_copy_valid[i]), .copy_word(side_copy_word[i]), .copy_abort(side_copy_abort[i]),
      .copy_block(side_copy_block[i]),
      .report_pending(side_report_pending[i]), .report_valid(side_report_valid[i]),
      .report_detail(side_report_detail[i]));
  end

  // fan-in registers
  logic [1:0]  status_seen [LINKS];
  logic [11:0] value_seen [LINKS];
  logic [31:0] blocked_seen, request_seen, report_seen;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      for (int i = 0; i < LINKS; i++) begin
        status_seen[i] <= STATUS_EMPTY;
        value_seen[i]  <= '0;
      end
      blocked_seen <= '0;
      request_seen <= '0;
      report_seen  <= '0;
    end else begin
      for (int i = 0; i < LINKS; i++) begin
        status_seen[i] <= side_status[i];
        value_seen[i]  <= side_value[i];
      end
      blocked_seen <= side_blocked;
      request_seen <= side_request;
      report_seen  <= side_report_pending;
    end
  end

  // rejoin and almost-full scan, one link per cycle in three steps
  logic [4:0]  scan, scan_second, scan_third;
  logic [10:0] scan_count;
  logic [11:0] scan_event;
  logic        scan_request, rejoin_asked, rejoin_allowed;
  logic [31:0] nearly_full_seen;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      scan             <= '0;
      scan_second      <= '0;
      scan_third       <= '0;
      scan_count       <= '0;
      scan_event       <= '0;
      scan_request     <= 1'b0;
      rejoin_asked     <= 1'b0;
      rejoin_allowed   <= 1'b0;
      nearly_full_seen <= '0;
      unblock_command  <= '0;
    end else begin
      scan         <= scan + 5'd1;
      scan_second  <= scan;
      scan_third   <= scan_second;
      scan_count   <= link_count[11*scan +: 11];
      scan_event   <= value_seen[scan];
      scan_request <= request_seen[scan];

      nearly_full_seen[scan_second] <= scan_count > almost_full_seen;

      rejoin_asked   <= scan_request;
      rejoin_allowed <= newest_event - scan_event <= rejoin_margin_seen;

      unblock_command <= '0;
      if (rejoin_asked && rejoin_allowed)
        unblock_command[scan_third] <= 1'b1;
    end
  end

  assign link_blocked = blocked_seen;

  // copy return, or-ed by group then merged
  // report details are zero unless valid and need no gating
  logic [GROUPS-1:0] group_valid, group_abort, group_report, group_block;
  logic [32:0]       group_word [GROUPS];
  logic [32:0]       group_merge [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_merge[g] = '0;
      for (int k = 0; k < 8; k++) begin
        if (side_copy_valid[8*g + k])
          group_merge[g] = group_merge[g] | side_copy_word[8*g + k];
        group_merge[g][19:0] = group_merge[g][19:0] | side_report_detail[8*g + k];
      end
    end
  end

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      group_valid  <= '0;
      group_abort  <= '0;
      group_report <= '0;
      group_block  <= '0;
      for (int g = 0; g < GROUPS; g++)
        group_word[g] <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_word[g]  <= group_merge[g];
        group_valid[g]  <= |side_copy_valid[8*g +: 8] || |side_report_valid[8*g +: 8];
        group_abort[g]  <= |side_copy_abort[8*g +: 8];
        group_report[g] <= |side_report_valid[8*g +: 8];
        group_block[g]  <= |side_copy_block[8*g +: 8];
      end
    end
  end

  logic returned_valid, returned_last, returned_abort, returned_report, returned_block;

  always_comb begin
    returned_last = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      returned_last = returned_last | (group_valid[g] && group_word[g][FLAG_LAST]);
  end

  assign returned_valid = |group_valid;
  assign returned_abort = |group_abort;
  assign returned_report = |group_report;
  assign returned_block = |group_block;

  // own words, delayed to line up with copied words
  logic        emit, emit_end;
  logic [31:0] emit_word;
  logic [2:0]  own_valid, own_end;
  logic [31:0] own_word [3];

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      own_valid <= '0;
      own_end   <= '0;
      for (int k = 0; k < 3; k++)
        own_word[k] <= '0;
    end else begin
      own_valid   <= {own_valid[1:0], emit};
      own_end     <= {own_end[1:0], emit && emit_end};
      own_word[0] <= emit ? emit_word : 32'd0;
      own_word[1] <= own_word[0];
      own_word[2] <= own_word[1];
    end
  end

  // output stage
  logic        output_valid, output_end;
  logic [31:0] output_word, output_merge;

  // a returned report carries the detail and event fields only
  always_comb begin
    output_merge = own_word[2];
    if (returned_report)
      output_merge = output_merge | {TYPE_ERROR, current, ERR_DROPPED, 20'd0};
    for (int g = 0; g < GROUPS; g++)
      if (group_valid[g])
        output_merge = output_merge | group_word[g][31:0];
  end

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      output_valid <= 1'b0;
      output_end   <= 1'b0;
      output_word  <= '0;
    end else begin
      output_valid <= own_valid[2] || returned_valid;
      output_end   <= own_end[2];
      output_word  <= output_merge;
    end
  end

  assign fragment_write = output_valid;
  assign fragment_word  = output_word;

  // fragment buffer
  logic buffer_hold;

  fragment_buffer buffer (
    .system_clock(system_clock), .system_reset(system_reset),
    .write_enable(output_valid), .write_word(output_word), .write_end(output_end),
    .write_hold(buffer_hold),
    .ethernet_clock(ethernet_clock), .ethernet_reset(ethernet_reset),
    .datagram_valid(datagram_valid), .datagram_words(datagram_words),
    .datagram_first(datagram_first), .datagram_last(datagram_last), .datagram_read(datagram_read),
    .word_data(word_data), .word_valid(word_valid), .word_read(word_read), .read_cut(datagram_cut));

  // settings
  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      enable_seen        <= '0;
      link_timeout_seen  <= '0;
      wait_credit_seen   <= '0;
      wait_burst_seen    <= '0;
      rejoin_margin_seen <= '0;
      almost_full_seen   <= '0;
      trigger_warn_seen  <= '0;
      trigger_count_seen <= '0;
      flush_seen         <= 1'b0;
      hold               <= 1'b1;
      newest_event       <= '0;
    end else begin
      // taken at the pop so that a write during a fragment waits for the next
      // one, and a cycle late so that the enable comes from a flop
      if (trigger_load) begin
        enable_seen        <= link_enable;
        link_timeout_seen  <= link_timeout;
        wait_credit_seen   <= wait_credit;
        wait_burst_seen    <= wait_burst;
        rejoin_margin_seen <= rejoin_margin;
        almost_full_seen   <= almost_full;
        trigger_warn_seen  <= trigger_warn;
      end
      trigger_count_seen <= trigger_count;
      flush_seen         <= flush;
      hold               <= buffer_hold;
      newest_event       <= last_event + {3'd0, trigger_count};
    end
  end

  // link visit
  logic [31:0] pending, fresh, blocked_commanded, report_only, copy_blocked, copy_blocked_last, summary_source;
  logic [4:0]  following;
  logic        visiting, timer_expired, credit_zero, copying, truncate_pending, copy_closed;
  logic [19:0] wait_timer, credit, credit_gain, credit_start;
  logic [20:0] credit_sum;
  logic [2:0]  holdoff;
  logic [11:0] copy_words;
  logic [19:0] fragment_words;
  logic [1:0]  current_status;
  logic [7:0]  current_head;
  logic        current_known, current_skip, current_beyond, current_report;
  logic        reporting, reported;

  logic [19:0] credit_memory [LINKS];

  assign following      = lowest(pending & ~(32'd1 << current));
  assign copy_blocked   = returned_last && returned_block ? select : '0;
  assign summary_source = (blocked_seen | blocked_commanded | copy_blocked | copy_blocked_last) & enable_seen;
  // the visited link's status is registered once more, so the decision
  // starts from flops, and is trusted from the second cycle on a link
  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      current_status <= STATUS_EMPTY;
      current_head   <= '0;
      current_skip   <= 1'b0;
      current_beyond <= 1'b0;
      current_report <= 1'b0;
      credit_start   <= '0;
    end else begin
      current_status <= status_seen[current];
      current_head   <= event_number[7:0] + value_seen[current][7:0];
      // a link visited only for its report stays skipped after it, even
      // when it rejoins while the fragment is built
      current_skip   <= blocked_seen[current] || !enable_seen[current] || report_only[current];
      current_beyond <= value_seen[current][8:0] > trigger_count_seen;
      current_report <= report_seen[current];
      credit_start   <= credit_gain;
    end
  end
  assign credit_sum     = {1'b0, credit_memory[current]} + {1'b0, wait_credit_seen};
  assign credit_gain    = fresh[current] || credit_sum > {1'b0, wait_burst_seen} ? wait_burst_seen : credit_sum[19:0];

  // decision
  logic       decide, resolve, start_copy, issue_drop, issue_block, issue_report, stop_copy;
  logic [3:0] error_code;
  logic [3:0] state_next;

  logic [3:0]  groups_left;
  logic [31:0] summary_blocked, warn_left;
  logic [4:0]  warn_next;
  logic [1:0]  group_next;
  logic [2:0]  step_count;

  assign group_next = groups_left[0] ? 2'd0 : groups_left[1] ? 2'd1 : groups_left[2] ? 2'd2 : 2'd3;
  assign warn_next  = lowest(warn_left);

  always_comb begin
    emit        = 1'b0;
    emit_end    = 1'b0;
    emit_word   = '0;
    decide      = 1'b0;
    resolve     = 1'b0;
    start_copy  = 1'b0;
    issue_drop  = 1'b0;
    issue_block = 1'b0;
    issue_report = 1'b0;
    stop_copy   = copying && (returned_last || returned_abort);
    error_code  = '0;
    state_next  = state;
    trigger_read = 1'b0;

    case (state)
      STATE_IDLE:
        if (flush_seen)
          state_next = STATE_FLUSHED;
        else if (trigger_valid && !hold) begin
          trigger_read = 1'b1;
          state_next   = STATE_SETTLE;
        end

      STATE_SETTLE:
        if (flush_seen)
          state_next = STATE_FLUSHED;
        else if (step_count == 3'(SETTLE_CYCLES - 1))
          state_next = STATE_HEADER;

      STATE_HEADER:
        if (!hold) begin
          emit       = 1'b1;
          emit_word  = {NIBBLE_FRAGMENT, 4'd0, event_number};
          state_next = STATE_HEADER_BUNCH;
        end

      STATE_HEADER_BUNCH:
        if (!hold) begin
          emit       = 1'b1;
          emit_word  = {NIBBLE_FRAGMENT, 4'd1, 3'd0, occupancy, bunch_number};
          state_next = STATE_LINKS;
        end

      STATE_LINKS:
        if (flush_seen) begin
          stop_copy = copying;
          if ((copying && !returned_last) || (reporting && !returned_report))
            state_next = STATE_DRAIN;
          else if (truncate_pending)
            state_next = STATE_TRUNCATE;
          else
            state_next = STATE_CUT;
        end else if (hold || (copying && !returned_last) || (reporting && !returned_report)) begin
          state_next = STATE_LINKS;
        end else if (truncate_pending) begin
          emit      = 1'b1;
          emit_word = {TYPE_TRAILER, 2'b01, 3'd0, event_number[11:0], copy_words + 12'd1};
        end else if (holdoff != 3'd0 || !current_known) begin
          state_next = STATE_LINKS;
        end else if (pending == '0) begin
          state_next = STATE_SUMMARY;
        end else if (current_report && !reported) begin
          issue_report = 1'b1;
        end else begin
          decide = 1'b1;
          if (current_skip)
            resolve = 1'b1;
          else
            case (current_status)
              STATUS_MATCH: begin
                start_copy = 1'b1;
                resolve    = 1'b1;
              end
              STATUS_AHEAD:
                if (current_beyond) begin
                  error_code = ERR_BEYOND;
                  issue_drop = 1'b1;
                end else begin
                  error_code = ERR_MISALIGNED;
                  resolve    = 1'b1;
                end
              default:
                if (visiting && timer_expired) begin
                  error_code  = ERR_TIMEOUT;
                  issue_block = 1'b1;
                  resolve     = 1'b1;
                end else if (visiting && credit_zero && trigger_count_seen != '0) begin
                  error_code  = ERR_SLOW_LINK;
                  issue_block = 1'b1;
                  resolve     = 1'b1;
                end
            endcase
          if (error_code != '0) begin
            emit      = 1'b1;
            emit_word = error_word(current, error_code,
                                   error_code == ERR_MISALIGNED || error_code == ERR_BEYOND ? current_head : 8'd0,
                                   event_number[11:0]);
          end
        end

      STATE_SUMMARY:
        if (groups_left == '0)
          state_next = STATE_WARN_LINKS;
        else if (!hold) begin
          emit      = 1'b1;
          emit_word = {NIBBLE_SUMMARY, group_next, 18'd0, summary_blocked[8*group_next +: 8]};
        end

      STATE_WARN_LINKS:
        if (warn_left == '0)
          state_next = STATE_WARN_TRIGGER;
        else if (!hold) begin
          emit      = 1'b1;
          emit_word = {NIBBLE_WARNING, WARN_ALMOST_FULL, 15'd0, 4'd0, warn_next};
        end

      STATE_WARN_TRIGGER:
        if (trigger_count_seen <= trigger_warn_seen)
          state_next = STATE_TRAILER;
        else if (!hold) begin
          emit       = 1'b1;
          emit_word  = {NIBBLE_WARNING, WARN_TRIGGER, 15'd0, trigger_count_seen};
          state_next = STATE_TRAILER;
        end

      STATE_TRAILER:
        if (!hold) begin
          emit       = 1'b1;
          emit_end   = 1'b1;
          emit_word  = {NIBBLE_TRAILER, 8'd0, fragment_words + 20'd1};
          state_next = STATE_IDLE;
        end

      STATE_DRAIN:
        if (step_count == 3'd3)
          state_next = copy_closed ? STATE_CUT : STATE_TRUNCATE;

      STATE_TRUNCATE:
        if (!hold) begin
          emit       = 1'b1;
          emit_word  = {TYPE_TRAILER, 2'b01, 3'd0, event_number[11:0], copy_words + 12'd1};
          state_next = STATE_CUT;
        end

      STATE_CUT:
        if (!hold) begin
          emit       = 1'b1;
          emit_end   = 1'b1;
          emit_word  = {NIBBLE_TRAILER, 4'b0001, 4'd0, fragment_words + 20'd1};
          state_next = STATE_FLUSHED;
        end

      STATE_FLUSHED:
        if (!flush_seen)
          state_next = STATE_IDLE;

      default:
        state_next = STATE_IDLE;
    endcase
  end

  // state and trigger
  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      state          <= STATE_IDLE;
      step_count     <= '0;
      event_number   <= '0;
      bunch_number   <= '0;
      occupancy      <= '0;
      last_event     <= '0;
      trigger_load   <= 1'b0;
      trigger_active <= 1'b0;
      flush_done     <= 1'b0;
      fragment_words <= '0;
    end else begin
      state        <= state_next;
      trigger_load <= trigger_read;

      if (state_next != state)
        step_count <= '0;
      else if (step_count != 3'd7)
        step_count <= step_count + 3'd1;

      if (trigger_read) begin
        event_number   <= trigger_data[35:12];
        bunch_number   <= trigger_data[11:0];
        occupancy      <= trigger_count - 9'd1;
        last_event     <= trigger_data[23:12];
        trigger_active <= 1'b1;
      end else if (state == STATE_FLUSHED) begin
        trigger_active <= 1'b0;
      end

      flush_done <= state == STATE_FLUSHED && flush_seen && step_count >= 3'(FLUSH_CYCLES);

      if (trigger_read)
        fragment_words <= '0;
      else
        fragment_words <= fragment_words + 20'(emit) +
                        20'(returned_valid && (copying || reporting || state == STATE_DRAIN));
    end
  end

  // visit bookkeeping
  always_ff @(posedge system_clock) begin
    if (resolve)
      credit_memory[current] <= visiting ? credit : credit_start;
  end

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      pending           <= '0;
      current           <= '0;
      fresh             <= '1;
      blocked_commanded <= '0;
      copy_blocked_last <= '0;
      report_only       <= '0;
      visiting          <= 1'b0;
      current_known     <= 1'b0;
      wait_timer        <= '0;
      timer_expired     <= 1'b0;
      credit            <= '0;
      credit_zero       <= 1'b0;
      holdoff           <= '0;
      select            <= '0;
      drop_command      <= '0;
      block_command     <= '0;
      report_command    <= '0;
      reporting         <= 1'b0;
      reported          <= 1'b0;
      copying           <= 1'b0;
      copy_words        <= '0;
      copy_closed       <= 1'b0;
      truncate_pending  <= 1'b0;
      groups_left       <= '0;
      summary_blocked   <= '0;
      warn_left         <= '0;
      count_timeout     <= '0;
      count_misaligned  <= '0;
      count_beyond      <= '0;
      count_slow        <= '0;
    end else begin
      drop_command   <= '0;
      block_command  <= '0;
      report_command <= '0;
      count_timeout    <= '0;
      count_misaligned <= '0;
      count_beyond     <= '0;
      count_slow       <= '0;

      // links of this trigger, and skipped links that owe a report
      if (state == STATE_HEADER_BUNCH && !hold) begin
        pending           <= (enable_seen & ~blocked_seen) | report_seen;
        current           <= lowest((enable_seen & ~blocked_seen) | report_seen);
        fresh             <= fresh | ~(enable_seen & ~blocked_seen);
        blocked_commanded <= '0;
        report_only       <= report_seen & ~(enable_seen & ~blocked_seen);
      end else if (resolve) begin
        pending[current] <= 1'b0;
        current          <= following;
        fresh[current]   <= 1'b0;
      end

      // wait timer and credit
      if (decide && !visiting && !resolve) begin
        visiting      <= 1'b1;
        wait_timer    <= '0;
        timer_expired <= link_timeout_seen == '0;
        credit        <= credit_start;
        credit_zero   <= credit_start == '0;
      end else if (resolve || state != STATE_LINKS) begin
        visiting <= 1'b0;
      end else if (visiting && !hold) begin
        wait_timer    <= wait_timer + 20'd1;
        timer_expired <= wait_timer >= link_timeout_seen;
        if (!credit_zero) begin
          credit      <= credit - 20'd1;
          credit_zero <= credit == 20'd1;
        end
      end

      // A copy cut by a reset of its input fifo returns before the reset has
      // reached the status of the next link, whose fifo went with it, so the
      // next decision waits as after a drop.
      if (issue_drop || (copying && returned_abort && !returned_last))
        holdoff <= 3'd4;
      else if (holdoff != 3'd0)
        holdoff <= holdoff - 3'd1;

      current_known <= !(resolve || (state == STATE_HEADER_BUNCH && !hold));

      // dropped event report
      // only a report pending when the builder reaches the link is served,
      // so it comes first in the link's place and at most once per fragment
      if (issue_report) begin
        report_command[current] <= 1'b1;
        reporting               <= 1'b1;
        reported                <= 1'b1;
      end else begin
        if (returned_report || state == STATE_FLUSHED)
          reporting <= 1'b0;
        if (resolve || state == STATE_HEADER_BUNCH)
          reported <= 1'b0;
        else if (decide)
          reported <= 1'b1;
      end

      // rejoin refused
      if (rejoin_asked && !rejoin_allowed)
        block_command[scan_third] <= 1'b1;

      // commands
      if (issue_drop)
        drop_command[current] <= 1'b1;
      if (issue_block) begin
        block_command[current]     <= 1'b1;
        blocked_commanded[current] <= 1'b1;
      end

      // a copied event with the block flag reaches blocked_seen two cycles after its last word
      // returns, so the summary takes the link from the copy until then
      copy_blocked_last <= copy_blocked;

      case (error_code)
        ERR_TIMEOUT:    count_timeout[current]    <= 1'b1;
        ERR_MISALIGNED: count_misaligned[current] <= 1'b1;
        ERR_BEYOND:     count_beyond[current]     <= 1'b1;
        ERR_SLOW_LINK:  count_slow[current]       <= 1'b1;
        default: ;
      endcase

      // copy
      // the next copy can start in the cycle the last one returns, so the
      // select is rewritten whole to release the link that has finished
      if (start_copy) begin
        select          <= 32'd1 << current;
        copying         <= 1'b1;
        copy_words      <= '0;
        copy_closed     <= 1'b0;
      end else begin
        if (stop_copy) begin
          select  <= '0;
          copying <= 1'b0;
        end
        if (returned_valid)
          copy_words <= copy_words + 12'd1;
        if (returned_last || issue_report)
          copy_closed <= 1'b1;
      end

      if (copying && returned_abort && !returned_last)
        truncate_pending <= 1'b1;
      else if (emit && state == STATE_LINKS && truncate_pending)
        truncate_pending <= 1'b0;
      else if (state == STATE_TRUNCATE || state == STATE_FLUSHED)
        truncate_pending <= 1'b0;

      // end of fragment
      if (state == STATE_LINKS && state_next == STATE_SUMMARY) begin
        summary_blocked <= summary_source;
        for (int g = 0; g < GROUPS; g++)
          groups_left[g] <= |summary_source[8*g +: 8];
        warn_left <= nearly_full_seen;
      end else begin
        if (state == STATE_SUMMARY && emit)
          groups_left[group_next] <= 1'b0;
        if (state == STATE_WARN_LINKS && emit)
          warn_left[warn_next] <= 1'b0;
      end

      // flush
      if (state == STATE_FLUSHED) begin
        pending           <= '0;
        fresh             <= '1;
        blocked_commanded <= '0;
        select            <= '0;
      end
    end
  end

endmodule
