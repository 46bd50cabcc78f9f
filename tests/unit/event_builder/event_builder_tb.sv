`timescale 1ns/1ps

module event_builder_tb;
  import daq_pkg::*;

  localparam int LINK_DEPTH = 1024;
  localparam int TRIGGER_DEPTH = 256;
  localparam int MAX_FRAGMENTS = 2048;
  localparam int MAX_STREAM = 1 << 20;

  logic system_clock = 1'b0;
  logic ethernet_clock = 1'b0;

  always #8.333 system_clock = ~system_clock;
  always #4 ethernet_clock = ~ethernet_clock;

  logic system_reset = 1'b1;
  logic ethernet_reset = 1'b1;

  // settings
  logic [31:0] link_enable = '1;
  logic [19:0] link_timeout = LINK_TIMEOUT_DEFAULT;
  logic [19:0] wait_credit = WAIT_CREDIT_DEFAULT;
  logic [19:0] wait_burst = WAIT_BURST_DEFAULT;
  logic [11:0] rejoin_margin = REJOIN_MARGIN_DEFAULT;
  logic [10:0] almost_full = ALMOST_FULL_DEFAULT;
  logic [8:0]  trigger_warn = TRIGGER_WARN_DEFAULT;
  logic        flush = 1'b0;

  // dut
  logic [35:0]        trigger_data = '0;
  logic               trigger_valid = 1'b0;
  logic               trigger_read;
  logic [8:0]         trigger_count = '0;
  logic [32*36-1:0]   link_data = '0;
  logic [31:0]        link_valid = '0;
  logic [31:0]        link_read;
  logic [32*11-1:0]   link_count = '0;
  logic               flush_done;
  logic [31:0]        link_blocked, count_timeout, count_misaligned, count_beyond, count_slow;
  logic               fragment_write;
  logic [31:0]        fragment_word;
  logic               datagram_valid, datagram_first, datagram_last;
  logic [8:0]         datagram_words;
  logic               datagram_read = 1'b0;
  logic [31:0]        word_data;
  logic               word_valid;
  logic               word_read = 1'b0;

  event_builder dut (
    .system_clock, .system_reset,
    .trigger_data, .trigger_valid, .trigger_read, .trigger_count,
    .link_data, .link_valid, .link_read, .link_count,
    .link_enable, .link_timeout, .wait_credit, .wait_burst, .rejoin_margin, .almost_full, .trigger_warn,
    .flush, .flush_done,
    .link_blocked, .count_timeout, .count_misaligned, .count_beyond, .count_slow,
    .fragment_write, .fragment_word,
    .ethernet_clock, .ethernet_reset,
    .datagram_valid, .datagram_words, .datagram_first, .datagram_last, .datagram_read,
    .word_data, .word_valid, .word_read);

  int errors = 0;
  int cycle = 0;

  always @(posedge system_clock) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // front-end words
  function automatic logic [31:0] front_header(input int link, input int number);
    return {TYPE_HEADER, 5'(link), 12'(number), 12'(number * 7 + 3)};
  endfunction

  function automatic logic [31:0] front_measurement(input int link, input int number, input int index);
    return {TYPE_MEASUREMENT, 1'b0, 28'(link * 9973 + (number % 4096) * 311 + index * 17 + 5)};
  endfunction

  function automatic logic [31:0] front_trailer(input int number, input int count);
    return {TYPE_TRAILER, 5'd0, 12'(number), 12'(count)};
  endfunction

  function automatic logic [31:0] checker_error(input int link, input int code, input int number);
    return {TYPE_ERROR, 5'(link), 4'(code), 8'd0, 12'(number)};
  endfunction

  function automatic int dropped(input int code, input int count, input int number);
    return (code << 16) | (count << 12) | (number & 4095);
  endfunction

  // input fifo models
  logic [35:0] link_memory [LINKS][LINK_DEPTH];
  int link_written [LINKS];
  int link_visible [LINKS];
  int link_taken [LINKS];
  int link_reset_hold [LINKS];
  int link_last_header [LINKS];
  int link_popped_events [LINKS];
  logic [31:0] link_read_sampled;

  // a non-zero error code puts a checker error word after the header
  task automatic put_event(input int link, input int number, input int measurements,
                           input logic error_flag, input logic block_flag, input int trailer_number = -1,
                           input int error_code = 0);
    int count, first;
    first = error_code != 0 ? 2 : 1;
    count = measurements + first + 1;
    if (link_reset_hold[link] != 0)
      return;
    if (link_written[link] + count - link_taken[link] > LINK_DEPTH)
      fail($sformatf("link %0d model fifo overflow", link));
    link_memory[link][link_written[link] % LINK_DEPTH] = {4'b0000, front_header(link, number)};
    if (error_code != 0)
      link_memory[link][(link_written[link] + 1) % LINK_DEPTH] = {4'b0000, checker_error(link, error_code, number)};
    for (int k = 0; k < measurements; k++)
      link_memory[link][(link_written[link] + first + k) % LINK_DEPTH] =
        {4'b0000, front_measurement(link, number, k)};
    link_memory[link][(link_written[link] + count - 1) % LINK_DEPTH] =
      {1'b0, block_flag, error_flag, 1'b1, front_trailer(trailer_number < 0 ? number : trailer_number, count)};
    link_written[link] += count;
    link_visible[link] = link_written[link];
  endtask

  task automatic reset_link_fifo(input int link, input int cycles);
    link_written[link] = 0;
    link_visible[link] = 0;
    link_taken[link] = 0;
    link_reset_hold[link] = cycles;
    refresh_inputs();
  endtask

  // trigger fifo model
  logic [35:0] trigger_memory [TRIGGER_DEPTH];
  int trigger_written = 0;
  int trigger_taken = 0;
  int newest_trigger = 0;
  logic trigger_read_sampled;

  task automatic put_trigger(input int number);
    if (trigger_written - trigger_taken >= TRIGGER_DEPTH)
      fail("trigger fifo model overflow");
    trigger_memory[trigger_written % TRIGGER_DEPTH] = {24'(number), 12'(number * 7 + 3)};
    trigger_written++;
    newest_trigger = number;
  endtask

  task automatic clear_trigger_fifo;
    trigger_written = 0;
    trigger_taken = 0;
  endtask

  // models change state one nanosecond after the edge, like registered outputs
  always @(posedge system_clock) begin
    link_read_sampled = link_read;
    trigger_read_sampled = trigger_read;
    #1;
    for (int i = 0; i < LINKS; i++) begin
      if (link_read_sampled[i]) begin
        if (link_visible[i] == link_taken[i] || link_reset_hold[i] != 0) begin
          fail($sformatf("link %0d read while empty", i));
        end else begin
          logic [35:0] entry;
          entry = link_memory[i][link_taken[i] % LINK_DEPTH];
          if (entry[31:29] == TYPE_HEADER)
            link_last_header[i] = int'(entry[23:12]);
          if (entry[FLAG_LAST])
            link_popped_events[i]++;
          link_taken[i]++;
        end
      end
      if (link_reset_hold[i] != 0)
        link_reset_hold[i]--;
    end
    if (trigger_read_sampled) begin
      if (trigger_written == trigger_taken)
        fail("trigger read while empty");
      else
        trigger_taken++;
    end
    refresh_inputs();
  end

  task automatic refresh_inputs;
    for (int i = 0; i < LINKS; i++) begin
      if (link_reset_hold[i] != 0 || link_visible[i] == link_taken[i]) begin
        link_valid[i] = 1'b0;
        link_data[36*i +: 36] = link_reset_hold[i] != 0 ? 36'd0 : link_memory[i][link_taken[i] % LINK_DEPTH];
      end else begin
        link_valid[i] = 1'b1;
        link_data[36*i +: 36] = link_memory[i][link_taken[i] % LINK_DEPTH];
      end
      link_count[11*i +: 11] = link_reset_hold[i] != 0 ? 11'd0 : 11'(link_visible[i] - link_taken[i]);
    end
    trigger_valid = trigger_written != trigger_taken;
    trigger_data  = trigger_memory[trigger_taken % TRIGGER_DEPTH];
    trigger_count = 9'(trigger_written - trigger_taken);
  endtask

  // ethernet side reader
  int   pause_percent = 0;
  logic reader_stopped = 1'b0;
  int   datagram_remaining = 0;
  int   datagram_size = 0;
  logic datagram_is_last = 1'b0;
  logic fragment_open = 1'b0;
  int   fragment_start = 0;
  int   datagrams_seen = 0;
  logic [31:0] received [MAX_STREAM];
  int   received_count = 0;
  int   received_resume = 0;
  int   spy_resume = 0;
  int   received_fragments = 0;
  logic datagram_read_sampled, datagram_valid_sampled, word_read_sampled, word_valid_sampled;
  logic [31:0] word_sampled;
  logic [8:0]  words_sampled;
  logic        first_sampled, last_sampled;

  always @(posedge ethernet_clock) begin
    datagram_read_sampled  = datagram_read;
    datagram_valid_sampled = datagram_valid;
    word_read_sampled      = word_read;
    word_valid_sampled     = word_valid;
    word_sampled           = word_data;
    words_sampled          = datagram_words;
    first_sampled          = datagram_first;
    last_sampled           = datagram_last;
    #1;
    if (ethernet_reset) begin
      datagram_read = 1'b0;
      word_read = 1'b0;
      datagram_remaining = 0;
      fragment_open = 1'b0;
      received_resume = received_count;
    end else begin
      if (datagram_read_sampled && datagram_valid_sampled) begin
        datagrams_seen++;
        if (words_sampled == 0 || words_sampled > DATAGRAM_WORDS)
          fail($sformatf("datagram of %0d words", words_sampled));
        if (!last_sampled && words_sampled != DATAGRAM_WORDS)
          fail($sformatf("datagram of %0d words closed before the fragment trailer", words_sampled));
        if (first_sampled == fragment_open)
          fail($sformatf("datagram first flag %0d with fragment open %0d", first_sampled, fragment_open));
        if (first_sampled) begin
          fragment_open = 1'b1;
          fragment_start = received_count;
        end
        datagram_remaining = words_sampled;
        datagram_size = words_sampled;
        datagram_is_last = last_sampled;
      end
      if (word_read_sampled && word_valid_sampled) begin
        if (datagram_remaining == 0) begin
          fail("word read outside a datagram");
        end else begin
          received[received_count] = word_sampled;
          received_count++;
          datagram_remaining--;
          if (datagram_remaining == 0 && datagram_is_last) begin
            if (word_sampled[31:28] != NIBBLE_TRAILER)
              fail("last datagram does not end in a fragment trailer");
            if (int'(word_sampled[19:0]) != received_count - fragment_start)
              fail($sformatf("fragment trailer count %0d, received %0d", word_sampled[19:0],
                             received_count - fragment_start));
            fragment_open = 1'b0;
            received_fragments++;
          end else if (word_sampled[31:28] == NIBBLE_TRAILER) begin
            fail("fragment trailer inside a datagram");
          end
        end
      end
      datagram_read = datagram_valid && datagram_remaining == 0 && !datagram_read_sampled && !reader_stopped &&
                      $urandom_range(99) >= pause_percent;
      word_read = datagram_remaining > 0 && !reader_stopped && $urandom_range(99) >= pause_percent;
    end
  end

  // spy tap, fragment parser and integrity check
  logic [31:0] spy [MAX_STREAM];
  int   spy_count = 0;
  int   spy_cycle [MAX_STREAM];

  int   fragment_event [MAX_FRAGMENTS];
  int   fragment_occupancy [MAX_FRAGMENTS];
  logic fragment_cut [MAX_FRAGMENTS];
  int   fragment_first_cycle [MAX_FRAGMENTS];
  int   fragment_last_cycle [MAX_FRAGMENTS];
  int   fragment_link_event [MAX_FRAGMENTS][LINKS];
  int   fragment_link_words [MAX_FRAGMENTS][LINKS];
  logic fragment_link_truncated [MAX_FRAGMENTS][LINKS];
  int   fragment_link_errors [MAX_FRAGMENTS][LINKS];
  int   fragment_link_detail [MAX_FRAGMENTS][LINKS];
  int   fragment_link_dropped [MAX_FRAGMENTS][LINKS];
  logic [31:0] fragment_summary [MAX_FRAGMENTS];
  logic [31:0] fragment_warned [MAX_FRAGMENTS];
  int   fragment_trigger_warning [MAX_FRAGMENTS];
  int   fragments = 0;

  int   parse_state = 0;
  int   parse_start = 0;
  int   parse_link = -1;
  int   parse_event_link = -1;
  int   parse_event_number = 0;
  int   parse_event_index = 0;
  int   parse_event_errors = 0;
  int   parse_section = 0;
  int   last_write_cycle = 0;
  logic strict_gaps = 1'b0;
  int   largest_gap = 0;

  always @(posedge system_clock) begin
    if (!system_reset && fragment_write) begin
      spy[spy_count] = fragment_word;
      spy_cycle[spy_count] = cycle;
      spy_count++;
      parse_word(fragment_word);
    end
  end

  task automatic parse_word(input logic [31:0] word);
    int f;
    f = fragments;
    case (parse_state)
      0: begin
        if (word[31:24] != {NIBBLE_FRAGMENT, 4'd0})
          fail($sformatf("expected fragment header 0, got %h", word));
        fragment_event[f] = int'(word[23:0]);
        fragment_cut[f] = 1'b0;
        fragment_summary[f] = '0;
        fragment_warned[f] = '0;
        fragment_trigger_warning[f] = -1;
        fragment_first_cycle[f] = cycle;
        for (int i = 0; i < LINKS; i++) begin
          fragment_link_event[f][i] = -1;
          fragment_link_words[f][i] = 0;
          fragment_link_truncated[f][i] = 1'b0;
          fragment_link_errors[f][i] = 0;
          fragment_link_detail[f][i] = 0;
          fragment_link_dropped[f][i] = -1;
        end
        parse_start = spy_count - 1;
        parse_state = 1;
      end
      1: begin
        if (word[31:24] != {NIBBLE_FRAGMENT, 4'd1})
          fail($sformatf("expected fragment header 1, got %h", word));
        if (word[11:0] != 12'(fragment_event[f] * 7 + 3))
          fail("fragment header bunch number");
        fragment_occupancy[f] = int'(word[20:12]);
        parse_state = 2;
        parse_link = -1;
        parse_event_link = -1;
        parse_section = 0;
        last_write_cycle = cycle;
      end
      default: begin
        if (parse_section == 0 && strict_gaps && cycle - last_write_cycle > 3 &&
            word[31:28] != NIBBLE_SUMMARY && word[31:28] != NIBBLE_WARNING && word[31:28] != NIBBLE_TRAILER)
          fail($sformatf("%0d idle cycles between fragment words", cycle - last_write_cycle - 1));
        if (parse_section == 0 && cycle - last_write_cycle - 1 > largest_gap && strict_gaps &&
            word[31:28] != NIBBLE_SUMMARY && word[31:28] != NIBBLE_WARNING && word[31:28] != NIBBLE_TRAILER)
          largest_gap = cycle - last_write_cycle - 1;
        last_write_cycle = cycle;
        if (parse_event_link >= 0) begin
          parse_event_index++;
          fragment_link_words[f][parse_event_link]++;
          if (word[31:29] == TYPE_TRAILER) begin
            if (word[23:12] != 12'(parse_event_number))
              fail($sformatf("link %0d trailer event %0d, header %0d", parse_event_link, word[23:12],
                             parse_event_number));
            if (int'(word[11:0]) != parse_event_index)
              fail($sformatf("link %0d trailer count %0d, words %0d", parse_event_link, word[11:0],
                             parse_event_index));
            fragment_link_truncated[f][parse_event_link] = word[27];
            if (!word[27] && word != front_trailer(parse_event_number, parse_event_index))
              fail($sformatf("link %0d trailer %h", parse_event_link, word));
            parse_event_link = -1;
          end else if (word[31:29] == TYPE_ERROR && parse_event_index == 2) begin
            if (word != checker_error(parse_event_link, int'(word[23:20]), parse_event_number))
              fail($sformatf("link %0d checker error word %h", parse_event_link, word));
            parse_event_errors++;
          end else if (word != front_measurement(parse_event_link, parse_event_number,
                                                 parse_event_index - 2 - parse_event_errors)) begin
            fail($sformatf("link %0d event %0d word %0d is %h", parse_event_link, parse_event_number,
                           parse_event_index - 1, word));
          end
        end else if (word[31:29] == TYPE_HEADER && parse_section == 0) begin
          if (int'(word[28:24]) < parse_link)
            fail("links out of order");
          parse_link = int'(word[28:24]);
          if (fragment_link_event[f][parse_link] >= 0)
            fail($sformatf("link %0d copied twice", parse_link));
          if (word != front_header(parse_link, int'(word[23:12])))
            fail($sformatf("link %0d header %h", parse_link, word));
          fragment_link_event[f][parse_link] = int'(word[23:12]);
          fragment_link_words[f][parse_link] = 1;
          parse_event_link = parse_link;
          parse_event_number = int'(word[23:12]);
          parse_event_index = 1;
          parse_event_errors = 0;
        end else if (word[31:29] == TYPE_ERROR && word[23:20] == ERR_DROPPED && parse_section == 0) begin
          if (int'(word[28:24]) <= parse_link)
            fail($sformatf("dropped event word %h not first for its link", word));
          parse_link = int'(word[28:24]);
          fragment_link_dropped[f][parse_link] = int'(word[19:0]);
        end else if (word[31:29] == TYPE_ERROR && parse_section == 0) begin
          if (int'(word[28:24]) < parse_link || fragment_link_event[f][int'(word[28:24])] >= 0)
            fail("error word out of order");
          parse_link = int'(word[28:24]);
          fragment_link_errors[f][parse_link] |= 1 << word[23:20];
          fragment_link_detail[f][parse_link] = int'(word[19:12]);
          if (word[11:0] != 12'(fragment_event[f]))
            fail("error word event number");
        end else if (word[31:28] == NIBBLE_SUMMARY && parse_section <= 1) begin
          parse_section = 1;
          fragment_summary[f][8*word[27:26] +: 8] = word[7:0];
          if (word[7:0] == 8'd0 || word[25:8] != '0)
            fail($sformatf("summary word %h", word));
        end else if (word[31:28] == NIBBLE_WARNING && word[27:24] == WARN_ALMOST_FULL && parse_section <= 2) begin
          parse_section = 2;
          fragment_warned[f][word[4:0]] = 1'b1;
        end else if (word[31:28] == NIBBLE_WARNING && word[27:24] == WARN_TRIGGER && parse_section <= 2) begin
          parse_section = 3;
          fragment_trigger_warning[f] = int'(word[8:0]);
        end else if (word[31:28] == NIBBLE_TRAILER) begin
          fragment_cut[f] = word[24];
          if (int'(word[19:0]) != spy_count - parse_start)
            fail($sformatf("fragment trailer count %0d, written %0d", word[19:0], spy_count - parse_start));
          if (word[27:25] != '0 || word[23:20] != '0)
            fail("fragment trailer reserved bits");
          fragment_last_cycle[f] = cycle;
          fragments++;
          parse_state = 0;
        end else begin
          fail($sformatf("unexpected word %h", word));
        end
      end
    endcase
  endtask

  // error counters
  int counted [4][LINKS];

  always @(posedge system_clock) begin
    for (int i = 0; i < LINKS; i++) begin
      if (count_timeout[i])    counted[0][i]++;
      if (count_misaligned[i]) counted[1][i]++;
      if (count_beyond[i])     counted[2][i]++;
      if (count_slow[i])       counted[3][i]++;
    end
  end

  task automatic check_counters;
    int codes [4];
    int seen;
    codes[0] = ERR_TIMEOUT;
    codes[1] = ERR_MISALIGNED;
    codes[2] = ERR_BEYOND;
    codes[3] = ERR_SLOW_LINK;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < LINKS; i++) begin
        seen = 0;
        for (int f = 0; f < fragments; f++)
          if (fragment_link_errors[f][i] & (1 << codes[k]))
            seen++;
        if (seen != counted[k][i])
          fail($sformatf("link %0d code %0d: %0d words, %0d counts", i, codes[k], seen, counted[k][i]));
      end
  endtask

  task automatic check_streams;
    if (received_count - received_resume != spy_count - spy_resume)
      fail($sformatf("spy tap wrote %0d words, ethernet side read %0d", spy_count - spy_resume,
                     received_count - received_resume));
    for (int k = 0; received_resume + k < received_count && spy_resume + k < spy_count; k++)
      if (received[received_resume + k] != spy[spy_resume + k]) begin
        fail($sformatf("word %0d differs: spy %h, ethernet %h", k, spy[spy_resume + k], received[received_resume + k]));
        break;
      end
  endtask

  // scenario tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge system_clock);
    #2;
  endtask

  task automatic wait_fragments(input int count, input int limit = 200000);
    int start;
    start = cycle;
    while (fragments < count && cycle - start < limit)
      wait_cycles(1);
    if (fragments < count)
      fail($sformatf("only %0d of %0d fragments built", fragments, count));
  endtask

  task automatic wait_drained(input int limit = 400000);
    int start;
    start = cycle;
    while ((received_count - received_resume != spy_count - spy_resume || fragment_open) && cycle - start < limit)
      wait_cycles(1);
    if (received_count - received_resume != spy_count - spy_resume)
      fail("ethernet side did not drain");
  endtask

  task automatic restart;
    system_reset = 1'b1;
    ethernet_reset = 1'b1;
    flush = 1'b0;
    reader_stopped = 1'b0;
    pause_percent = 0;
    strict_gaps = 1'b0;
    link_enable = '1;
    link_timeout = LINK_TIMEOUT_DEFAULT;
    wait_credit = WAIT_CREDIT_DEFAULT;
    wait_burst = WAIT_BURST_DEFAULT;
    rejoin_margin = REJOIN_MARGIN_DEFAULT;
    almost_full = ALMOST_FULL_DEFAULT;
    trigger_warn = TRIGGER_WARN_DEFAULT;
    for (int i = 0; i < LINKS; i++) begin
      link_written[i] = 0;
      link_visible[i] = 0;
      link_taken[i] = 0;
      link_reset_hold[i] = 0;
      link_popped_events[i] = 0;
      for (int k = 0; k < 4; k++)
        counted[k][i] = 0;
    end
    clear_trigger_fifo();
    spy_count = 0;
    received_count = 0;
    received_resume = 0;
    spy_resume = 0;
    fragments = 0;
    parse_state = 0;
    datagram_remaining = 0;
    fragment_open = 1'b0;
    largest_gap = 0;
    datagrams_seen = 0;
    wait_cycles(5);
    system_reset = 1'b0;
    ethernet_reset = 1'b0;
    wait_cycles(20);
  endtask

  int scenarios_run = 0;

  task automatic finish_scenario(input string name);
    scenarios_run++;
    wait_drained();
    check_streams();
    check_counters();
    $display("scenario %s: %0d fragments, %0d words, %0d datagrams, %0d errors so far", name, fragments,
             spy_count, datagrams_seen, errors);
  endtask

  function automatic int low12(input int number);
    return number & 4095;
  endfunction

  string chosen;

  `include "event_builder_scenarios.svh"

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      link_written[i] = 0;
      link_visible[i] = 0;
      link_taken[i] = 0;
      link_reset_hold[i] = 0;
    end
    if (!$value$plusargs("scenario=%s", chosen))
      chosen = "all";
    run_scenarios(chosen);
    if (scenarios_run == 0)
      fail($sformatf("no scenario named %s", chosen));
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL: simulation time limit");
    $finish;
  end

endmodule
