module link_read_side
  import daq_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic [35:0] fifo_data,
  input  logic        fifo_valid,
  input  logic [10:0] fifo_count,
  output logic        fifo_read,

  input  logic [11:0] trigger_event,
  input  logic        trigger_load,
  input  logic        trigger_active,
  input  logic        enable,
  input  logic        flush,
  input  logic        hold,
  input  logic        copy,
  input  logic        drop,
  input  logic        block,
  input  logic        unblock,
  input  logic        report,

  output logic [1:0]  status,
  output logic [11:0] head_value,
  output logic        rejoin_request,
  output logic        blocked,

  output logic        copy_valid,
  output logic [32:0] copy_word,
  output logic        copy_abort,
  output logic        copy_block,

  output logic        report_pending,
  output logic        report_valid,
  output logic [19:0] report_detail
);

  // local copies of the fan-out
  // a blocked link compares its heads against zero, so head_value then
  // carries the event number itself for the rejoin check
  logic [11:0] reference_event;
  logic        event_mode_zero;
  logic        trigger_active_q, enable_q, flush_q, hold_q, copy_q, drop_q, block_q, unblock_q, report_q;

  always_ff @(posedge clock) begin
    if (blocked)
      reference_event <= '0;
    else
      reference_event <= trigger_event;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      event_mode_zero  <= 1'b0;
      trigger_active_q <= 1'b0;
      enable_q         <= 1'b0;
      flush_q          <= 1'b0;
      hold_q           <= 1'b1;
      copy_q           <= 1'b0;
      drop_q           <= 1'b0;
      block_q          <= 1'b0;
      unblock_q        <= 1'b0;
      report_q         <= 1'b0;
    end else begin
      event_mode_zero  <= blocked;
      trigger_active_q <= trigger_active;
      enable_q         <= enable;
      flush_q          <= flush;
      hold_q           <= hold;
      copy_q           <= copy;
      drop_q           <= drop;
      block_q          <= block;
      unblock_q        <= unblock;
      report_q         <= report;
    end
  end

  // head classification
  // the class registers describe the head word of the previous cycle, and
  // head_known says that neither the head nor the reference has changed since
  logic [11:0] distance;
  logic        head_match, head_stale, head_known;
  logic        mid_event;

  assign distance = fifo_data[23:12] - reference_event;

  always_ff @(posedge clock) begin
    head_match <= distance == 12'd0;
    head_stale <= distance > 12'd256;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      head_known <= 1'b0;
    else
      head_known <= fifo_valid && !fifo_read && !mid_event && !trigger_load && !blocked && !event_mode_zero;
  end

  // event start and removal
  logic copying, copy_done, drop_pending, zero_drop;
  logic start_copy, start_drop, continue_copy, reset_seen, copy_lost;
  logic retired, retired_block, retired_clean;
  logic report_request;

  assign start_copy = !mid_event && copy_q && !copy_done && !flush_q && !hold_q && fifo_valid;

  assign start_drop = !mid_event && !copy_q && !flush_q && !report_request &&
                      ((blocked && event_mode_zero && !rejoin_request && !retired && fifo_valid) ||
                       (head_known && trigger_active_q && (!enable_q || drop_pending || drop_q || head_stale)));

  assign continue_copy = mid_event && copying && copy_q && !flush_q;

  always_comb begin
    if (mid_event)
      fifo_read = fifo_valid && !(continue_copy && hold_q);
    else
      fifo_read = start_copy || start_drop;
  end

  // an input fifo that shows nothing inside an event has been reset
  assign reset_seen = mid_event && !fifo_valid && fifo_count == '0;

  // A copy is commanded on a match that the fifo held a few cycles before.
  // If the fifo has been reset since, the copy ends before its first word,
  // because a later event that arrives would otherwise be copied in its place.
  assign copy_lost = !mid_event && copy_q && !copy_done && !flush_q && !fifo_valid && fifo_count == '0;

  assign copy_valid = fifo_read && (start_copy || continue_copy);
  assign copy_word  = fifo_data[32:0];
  assign copy_abort = (reset_seen && continue_copy) || copy_lost;
  assign copy_block = copy_valid && fifo_data[FLAG_LAST] && fifo_data[FLAG_BLOCK];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      mid_event      <= 1'b0;
      copying        <= 1'b0;
      copy_done      <= 1'b0;
      drop_pending   <= 1'b0;
      zero_drop      <= 1'b0;
      retired        <= 1'b0;
    end else begin
      if (fifo_read)
        mid_event <= !fifo_data[FLAG_LAST];
      else if (reset_seen)
        mid_event <= 1'b0;

      if (start_copy)
        copying <= 1'b1;
      else if (!continue_copy)
        copying <= 1'b0;

      if (!copy_q)
        copy_done <= 1'b0;
      else if ((copy_valid && fifo_data[FLAG_LAST]) || copy_abort)
        copy_done <= 1'b1;

      if (flush_q || start_drop)
        drop_pending <= 1'b0;
      else if (drop_q)
        drop_pending <= 1'b1;

      if (start_drop)
        zero_drop <= blocked && event_mode_zero;
      else if (start_copy)
        zero_drop <= 1'b0;

      retired <= fifo_read && fifo_data[FLAG_LAST];
    end
  end

  always_ff @(posedge clock) begin
    retired_block <= fifo_data[FLAG_BLOCK];
    retired_clean <= !fifo_data[FLAG_ERROR] && !fifo_data[FLAG_BLOCK] && zero_drop && !start_drop;
  end

  // dropped events with errors
  // the fields describe the first such event and are filled while the count
  // is zero; a report waits for the event being dropped to end, and no new
  // drop starts meanwhile, so the count never misses an event
  logic       dropping, dropped_word, code_found, serve_report;
  logic [3:0] dropped_count, dropped_code;
  logic [11:0] dropped_event;

  assign dropped_word = fifo_read && (start_drop || (mid_event && dropping));
  assign serve_report = report_request && !mid_event && !hold_q && !flush_q;
  assign report_pending = dropped_count != 4'd0;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      dropping       <= 1'b0;
      report_request <= 1'b0;
      dropped_count  <= '0;
      dropped_code   <= '0;
      dropped_event  <= '0;
      code_found     <= 1'b0;
      report_valid   <= 1'b0;
    end else begin
      if (start_drop)
        dropping <= !fifo_data[FLAG_LAST];
      else if ((fifo_read && fifo_data[FLAG_LAST]) || reset_seen)
        dropping <= 1'b0;

      if (serve_report || flush_q)
        report_request <= 1'b0;
      else if (report_q)
        report_request <= 1'b1;

      if (serve_report)
        dropped_count <= '0;
      else if (dropped_word && fifo_data[FLAG_LAST] && fifo_data[FLAG_ERROR] && dropped_count != 4'd15)
        dropped_count <= dropped_count + 4'd1;

      if (dropped_word && dropped_count == 4'd0) begin
        if (start_drop) begin
          dropped_event <= fifo_data[23:12];
          dropped_code  <= '0;
          code_found    <= 1'b0;
        end else if (fifo_data[31:29] == TYPE_ERROR && !code_found) begin
          dropped_code <= fifo_data[23:20];
          code_found   <= 1'b1;
        end
      end

      report_valid <= serve_report;
    end
  end

  // zero unless serving, so the builder can or the links together
  always_ff @(posedge clock) begin
    report_detail <= serve_report ? {dropped_code, dropped_count, dropped_event} : 20'd0;
  end

  // block and rejoin, one cycle after the last word has gone
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      blocked        <= 1'b0;
      rejoin_request <= 1'b0;
    end else begin
      if (flush_q || !enable_q || unblock_q)
        blocked <= 1'b0;
      else if (block_q || (retired && retired_block))
        blocked <= 1'b1;

      if (flush_q || !enable_q || unblock_q || block_q || !blocked)
        rejoin_request <= 1'b0;
      else if (retired && retired_clean)
        rejoin_request <= 1'b1;
    end
  end

  // status towards the builder
  always_ff @(posedge clock) begin
    if (!mid_event && !rejoin_request && !retired)
      head_value <= distance;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      status <= STATUS_EMPTY;
    end else begin
      if (!head_known || fifo_read || mid_event || !trigger_active_q || !enable_q || blocked ||
          flush_q || drop_q || drop_pending || head_stale)
        status <= STATUS_EMPTY;
      else if (head_match)
        status <= STATUS_MATCH;
      else
        status <= STATUS_AHEAD;
    end
  end

endmodule
