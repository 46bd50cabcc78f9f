`timescale 1ns/1ps

module link_checker_tb;
  import daq_pkg::*;

  localparam logic [4:0] LINK = 5'd22;
  localparam int TIMEOUT = 50000;

  logic track_clock = 1'b0;
  logic system_clock = 1'b0;

  always #10 track_clock = ~track_clock;
  always #8.333 system_clock = ~system_clock;

  logic        track_reset = 1'b1;
  logic        system_reset = 1'b1;
  logic        frame_valid = 1'b0;
  logic [7:0]  frame_byte = '0;
  logic        frame_flag = 1'b0;
  logic        frame_parity_error = 1'b0;
  logic        locked = 1'b1;
  logic [11:0] max_words = 12'd256;
  logic        flush = 1'b0;
  logic        flush_done;
  logic        count_format, count_max_words, count_fifo_full, count_unlock_cut, count_resync_cut;
  logic        read_enable, read_valid;
  logic [35:0] read_data;
  logic [10:0] read_count;

  link_checker dut (
    .track_clock, .track_reset, .link_number(LINK),
    .frame_valid, .frame_byte, .frame_flag, .frame_parity_error, .locked,
    .max_words, .flush, .flush_done,
    .count_format, .count_max_words, .count_fifo_full, .count_unlock_cut, .count_resync_cut,
    .system_clock, .system_reset, .read_enable, .read_data, .read_valid, .read_count);

  // front-end words
  function automatic logic [31:0] header(input int event_number, input int bunch);
    return {TYPE_HEADER, 5'd0, 12'(event_number), 12'(bunch)};
  endfunction

  function automatic logic [31:0] measurement(input int event_number, input int index);
    return {TYPE_MEASUREMENT, 1'b0, 28'(event_number * 4096 + index * 17 + 5)};
  endfunction

  function automatic logic [31:0] front_end_error(input int flags);
    return {TYPE_FE_ERROR, 1'b0, 28'(flags)};
  endfunction

  function automatic logic [31:0] trailer(input int event_number, input int count);
    return {TYPE_TRAILER, 5'd0, 12'(event_number), 12'(count)};
  endfunction

  // expected entries
  function automatic logic [35:0] stored_header(input int event_number, input int bunch);
    return {4'b0000, TYPE_HEADER, LINK, 12'(event_number), 12'(bunch)};
  endfunction

  function automatic logic [35:0] stored_data(input logic [31:0] word, input logic mark);
    return {4'b0000, word[31:29], mark, word[27:0]};
  endfunction

  function automatic logic [35:0] stored_error(input int code, input int detail, input int event_number);
    return {4'b0000, TYPE_ERROR, LINK, 4'(code), 8'(detail), 12'(event_number)};
  endfunction

  function automatic logic [35:0] stored_trailer(input int event_number, input int count, input logic mark,
                                                 input logic error);
    return {2'b00, error, 1'b1, TYPE_TRAILER, mark, 4'b0000, 12'(event_number), 12'(count)};
  endfunction

  function automatic logic [35:0] stored_truncated(input int event_number, input int count, input logic mark,
                                                   input logic block);
    return {1'b0, block, 2'b11, TYPE_TRAILER, mark, 4'b1000, 12'(event_number), 12'(count)};
  endfunction

  // checking
  logic [35:0] expected [$];
  logic [35:0] written [$];
  int          errors = 0;
  int          case_errors = 0;
  bit          reader_on = 1'b1;
  bit          boundary_check = 1'b1;
  bit          monitor_on = 1'b0;
  int          gap = 6;
  int          format_count = 0, max_count = 0, full_count = 0, unlock_count = 0, resync_count = 0;

  task automatic fail(input string message);
    $display("  error at %0t: %s", $time, message);
    case_errors++;
    errors++;
  endtask

  assign read_enable = reader_on && read_valid;

  // words and complete events written and not yet read; the count follows
  // every word written, but a word is shown only once its event is complete.
  // A reset of the write side reaches the read side a few sys cycles later,
  // and the read side is not checked against the counts in between.
  int held_words = 0, complete_events = 0;
  bit discard_pending = 0;

  always @(posedge track_clock)
    if (!dut.fifo.write_ready) begin
      held_words      = 0;
      complete_events = 0;
      discard_pending = dut.fifo.read_ready;
    end else if (dut.fifo.write_accept) begin
      held_words++;
      if (dut.fifo_data[FLAG_LAST])
        complete_events++;
    end

  always @(posedge system_clock) begin
    if (!dut.fifo.read_ready)
      discard_pending = 0;
    if (dut.fifo.read_ready && !discard_pending) begin
      if (boundary_check && read_count > held_words)
        fail($sformatf("read_count %0d, %0d words held", read_count, held_words));
      if (read_valid && complete_events <= 0)
        fail($sformatf("entry %09h shown before its event is complete", read_data));
      if (read_enable) begin
        held_words--;
        if (read_data[FLAG_LAST])
          complete_events--;
      end
    end
    if (read_enable) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected entry %09h", read_data));
      else begin
        if (read_data !== expected[0])
          fail($sformatf("entry %09h, expected %09h", read_data, expected[0]));
        void'(expected.pop_front());
      end
    end
  end

  always @(posedge track_clock) begin
    if (count_format)     format_count++;
    if (count_max_words)  max_count++;
    if (count_fifo_full)  full_count++;
    if (count_unlock_cut) unlock_count++;
    if (count_resync_cut) resync_count++;
    if (monitor_on && dut.fifo_write)
      written.push_back(dut.fifo_data);
  end

  // stimulus
  task automatic send_byte(input logic [7:0] value, input logic flag, input logic bad);
    frame_valid        <= 1'b1;
    frame_byte         <= value;
    frame_flag         <= flag;
    frame_parity_error <= bad;
    @(posedge track_clock);
    frame_valid        <= 1'b0;
    frame_parity_error <= 1'b0;
    repeat (gap) @(posedge track_clock);
  endtask

  task automatic send_word(input logic [31:0] word, input logic [3:0] bad = 4'b0000);
    send_byte(word[31:24], 1'b1, bad[3]);
    send_byte(word[23:16], 1'b0, bad[2]);
    send_byte(word[15:8],  1'b0, bad[1]);
    send_byte(word[7:0],   1'b0, bad[0]);
  endtask

  task automatic send_event(input int event_number, input int data_words);
    send_word(header(event_number, event_number * 3));
    for (int i = 0; i < data_words; i++)
      send_word(measurement(event_number, i));
    send_word(trailer(event_number, data_words + 2));
  endtask

  task automatic expect_event(input int event_number, input int data_words);
    expected.push_back(stored_header(event_number, event_number * 3));
    for (int i = 0; i < data_words; i++)
      expected.push_back(stored_data(measurement(event_number, i), 1'b0));
    expected.push_back(stored_trailer(event_number, data_words + 2, 1'b0, 1'b0));
  endtask

  task automatic wait_drained();
    int cycles = 0;
    while (expected.size() != 0 && cycles < TIMEOUT) begin
      @(posedge system_clock);
      cycles++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d expected entries never arrived, next %09h", expected.size(), expected[0]));
    repeat (40) @(posedge system_clock);
    @(posedge track_clock);
  endtask

  task automatic start_case(input string name);
    $display("case %s", name);
    case_errors  = 0;
    format_count = 0;
    max_count    = 0;
    full_count   = 0;
    unlock_count = 0;
    resync_count = 0;
  endtask

  task automatic end_case(input int formats, input int runaways, input int fulls, input int unlocks,
                          input int resyncs = 0);
    wait_drained();
    if (resync_count != resyncs)  fail($sformatf("resync cut count %0d, expected %0d", resync_count, resyncs));
    if (format_count != formats)  fail($sformatf("format count %0d, expected %0d", format_count, formats));
    if (max_count != runaways)    fail($sformatf("max words count %0d, expected %0d", max_count, runaways));
    if (full_count != fulls)      fail($sformatf("fifo full count %0d, expected %0d", full_count, fulls));
    if (unlock_count != unlocks)  fail($sformatf("unlock count %0d, expected %0d", unlock_count, unlocks));
    expected.delete();
    $display("  %s", case_errors == 0 ? "pass" : "FAIL");
  endtask

  task automatic wait_flush_done(input logic level);
    int cycles = 0;
    while (flush_done !== level && cycles < 1000) begin
      @(posedge track_clock);
      cycles++;
    end
    if (flush_done !== level)
      fail($sformatf("flush_done did not reach %0d", level));
  endtask

  // cases
  task automatic clean_events();
    start_case("clean events");
    expect_event(1, 3);
    expected.push_back(stored_header(2, 200));
    expected.push_back(stored_data(front_end_error(28'h0abcdef), 1'b0));
    expected.push_back(stored_data(measurement(2, 0), 1'b0));
    expected.push_back(stored_trailer(2, 4, 1'b0, 1'b0));
    expect_event(3, 0);
    expect_event(4, 12);
    send_event(1, 3);
    send_word(header(2, 200));
    send_word(front_end_error(28'h0abcdef));
    send_word(measurement(2, 0));
    send_word(trailer(2, 4));
    gap = 0;
    send_event(3, 0);
    send_event(4, 12);
    gap = 6;
    end_case(0, 0, 0, 0);
  endtask

  task automatic parity_marks();
    start_case("parity marks");
    expected.push_back(stored_header(5, 15));
    expected.push_back(stored_data(measurement(5, 0), 1'b1));
    expected.push_back(stored_data(measurement(5, 1), 1'b0));
    expected.push_back(stored_data(measurement(5, 2), 1'b1));
    expected.push_back(stored_error(ERR_PARITY, 2, 5));
    expected.push_back(stored_trailer(5, 5, 1'b1, 1'b1));
    expected.push_back(stored_header(6, 18));
    expected.push_back(stored_data(measurement(6, 0), 1'b0));
    expected.push_back(stored_error(ERR_PARITY, 2, 6));
    expected.push_back(stored_trailer(6, 3, 1'b1, 1'b1));
    send_word(header(5, 15));
    send_word(measurement(5, 0), 4'b0100);
    send_word(measurement(5, 1));
    send_word(measurement(5, 2), 4'b0001);
    send_word(trailer(5, 5));
    send_word(header(6, 18), 4'b1000);
    send_word(measurement(6, 0));
    send_word(trailer(6, 3), 4'b0010);
    end_case(0, 0, 0, 0);
  endtask

  task automatic runaway();
    start_case("runaway then clean event");
    max_words = 12'd6;
    expect_event(7, 4);
    expected.push_back(stored_header(8, 24));
    for (int i = 0; i < 4; i++)
      expected.push_back(stored_data(measurement(8, i), 1'b0));
    expected.push_back(stored_error(ERR_MAX_WORDS, 0, 8));
    expected.push_back(stored_truncated(8, 7, 1'b0, 1'b1));
    expect_event(9, 2);
    send_event(7, 4);
    send_event(8, 7);
    send_event(9, 2);
    end_case(0, 1, 0, 0);
    max_words = 12'd256;
  endtask

  task automatic unlock_in_event();
    start_case("unlock in event then clean event");
    expected.push_back(stored_header(10, 30));
    expected.push_back(stored_data(measurement(10, 0), 1'b0));
    expected.push_back(stored_data(measurement(10, 1), 1'b1));
    expected.push_back(stored_error(ERR_PARITY, 1, 10));
    expected.push_back(stored_error(ERR_UNLOCK, 0, 10));
    expected.push_back(stored_truncated(10, 6, 1'b1, 1'b1));
    expect_event(11, 1);
    send_word(header(10, 30));
    send_word(measurement(10, 0));
    send_word(measurement(10, 1), 4'b0010);
    send_byte(8'h40, 1'b1, 1'b0);
    send_byte(8'h12, 1'b0, 1'b0);
    locked <= 1'b0;
    repeat (12) @(posedge track_clock);
    locked <= 1'b1;
    send_byte(8'h34, 1'b0, 1'b0);
    send_byte(8'h56, 1'b0, 1'b0);
    send_word(measurement(10, 3));
    send_word(trailer(10, 6));
    send_event(11, 1);

    // lock lost while a header waits for the previous event to close
    expected.push_back(stored_header(26, 78));
    expected.push_back(stored_data(measurement(26, 0), 1'b0));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_HEADER, 26));
    expected.push_back(stored_truncated(26, 4, 1'b0, 1'b0));
    expected.push_back(stored_header(27, 81));
    expected.push_back(stored_error(ERR_UNLOCK, 0, 27));
    expected.push_back(stored_truncated(27, 3, 1'b0, 1'b1));
    expect_event(28, 1);
    gap = 0;
    send_word(header(26, 78));
    send_word(measurement(26, 0));
    send_word(header(27, 81));
    locked <= 1'b0;
    repeat (12) @(posedge track_clock);
    locked <= 1'b1;
    send_word(trailer(27, 2));
    gap = 6;
    send_event(28, 1);
    end_case(1, 0, 0, 2);
  endtask

  task automatic header_in_event();
    start_case("header in event then clean event");
    expected.push_back(stored_header(12, 36));
    expected.push_back(stored_data(measurement(12, 0), 1'b0));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_HEADER, 12));
    expected.push_back(stored_truncated(12, 4, 1'b0, 1'b0));
    expect_event(13, 2);
    expect_event(14, 1);
    gap = 0;
    send_word(header(12, 36));
    send_word(measurement(12, 0));
    send_event(13, 2);
    send_event(14, 1);
    gap = 6;
    end_case(1, 0, 0, 0);
  endtask

  task automatic assembly_errors();
    start_case("word assembly errors");
    // flagged bytes break two partial words, and the trailer count then
    // disagrees too, but only the first cause is written
    expected.push_back(stored_header(15, 45));
    expected.push_back(stored_data(measurement(15, 0), 1'b0));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_ASSEMBLY, 15));
    expected.push_back(stored_data(measurement(15, 2), 1'b0));
    expected.push_back(stored_trailer(15, 5, 1'b0, 1'b1));
    send_word(header(15, 45));
    send_word(measurement(15, 0));
    send_byte(8'h40, 1'b1, 1'b0);
    send_byte(8'h00, 1'b0, 1'b0);
    send_word(measurement(15, 2));
    send_byte(8'h41, 1'b1, 1'b0);
    send_word(trailer(15, 5));

    // a fifth byte after a word, within an event
    expected.push_back(stored_header(16, 48));
    expected.push_back(stored_data(measurement(16, 0), 1'b0));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_ASSEMBLY, 16));
    expected.push_back(stored_trailer(16, 3, 1'b0, 1'b1));
    send_word(header(16, 48));
    send_word(measurement(16, 0));
    send_byte(8'h99, 1'b0, 1'b0);
    send_byte(8'h98, 1'b0, 1'b0);
    send_word(trailer(16, 3));

    // stray bytes outside an event are reported after the next header
    expect_event(17, 1);
    expected.push_back(stored_header(18, 54));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_ASSEMBLY, 18));
    expected.push_back(stored_data(measurement(18, 0), 1'b0));
    expected.push_back(stored_trailer(18, 3, 1'b0, 1'b1));
    send_event(17, 1);
    send_byte(8'h77, 1'b0, 1'b0);
    send_event(18, 1);
    end_case(5, 0, 0, 0);
  endtask

  task automatic trailer_mismatches();
    start_case("header and trailer mismatches");
    expected.push_back(stored_header(19, 57));
    expected.push_back(stored_data(measurement(19, 0), 1'b0));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_EVENT, 19));
    expected.push_back(stored_trailer(20, 3, 1'b0, 1'b1));
    expected.push_back(stored_header(21, 63));
    expected.push_back(stored_data(measurement(21, 0), 1'b1));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_COUNT, 21));
    expected.push_back(stored_error(ERR_PARITY, 1, 21));
    expected.push_back(stored_trailer(21, 4, 1'b1, 1'b1));
    expect_event(22, 1);
    send_word(header(19, 57));
    send_word(measurement(19, 0));
    send_word(trailer(20, 3));
    send_word(header(21, 63));
    send_word(measurement(21, 0), 4'b1000);
    send_word(trailer(21, 4));
    send_event(22, 1);
    end_case(2, 0, 0, 0);
  endtask

  task automatic unknown_and_order();
    start_case("unknown type and order errors");
    // the unknown word counts as received, so the trailer count holds
    expected.push_back(stored_header(23, 69));
    expected.push_back(stored_data(measurement(23, 0), 1'b0));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_TYPE, 23));
    expected.push_back(stored_data(measurement(23, 2), 1'b0));
    expected.push_back(stored_trailer(23, 5, 1'b0, 1'b1));
    send_word(header(23, 69));
    send_word(measurement(23, 0));
    send_word(32'hf0000001);
    send_word(measurement(23, 2));
    send_word(trailer(23, 5));

    // two words outside an event, the first cause is reported
    expected.push_back(stored_header(24, 72));
    expected.push_back(stored_error(ERR_FORMAT, FORMAT_ORDER, 24));
    expected.push_back(stored_trailer(24, 2, 1'b0, 1'b1));
    send_word(measurement(23, 9));
    send_word(32'h00000000);
    send_word(header(24, 72));
    send_word(trailer(24, 2));
    expect_event(25, 2);
    send_event(25, 2);
    end_case(3, 0, 0, 0);
  endtask

  task automatic fifo_full();
    start_case("fifo full with the reader stalled");
    reader_on = 1'b0;
    gap = 0;
    for (int e = 100; e < 148; e++) begin
      expect_event(e, 19);
      send_event(e, 19);
    end

    // the word waiting in the read register counts as used as well, so
    // 1008 entries are used and 12 words of event 148 fit before the
    // reserve is reached
    expected.push_back(stored_header(148, 444));
    for (int i = 0; i < 11; i++)
      expected.push_back(stored_data(measurement(148, i), 1'b0));
    expected.push_back(stored_error(ERR_FIFO_FULL, 0, 148));
    expected.push_back(stored_truncated(148, 14, 1'b0, 1'b1));
    send_event(148, 19);
    send_event(149, 2);
    send_event(150, 2);
    repeat (100) @(posedge track_clock);
    if (read_count != 11'(expected.size()))
      fail($sformatf("read_count %0d with the reader stalled, expected %0d", read_count, expected.size()));
    reader_on = 1'b1;
    wait_drained();
    expect_event(151, 3);
    send_event(151, 3);
    gap = 6;
    end_case(0, 0, 3, 0);
  endtask

  task automatic flush_in_event();
    start_case("flush in event then clean event");
    reader_on = 1'b0;
    boundary_check = 1'b0;
    send_event(160, 1);
    send_event(161, 2);
    monitor_on = 1'b1;
    send_word(header(162, 486));
    send_word(measurement(162, 0), 4'b0001);
    repeat (4) @(posedge track_clock);
    flush <= 1'b1;
    wait_flush_done(1'b1);
    monitor_on = 1'b0;
    if (written.size() != 4)
      fail($sformatf("%0d words written for the open event, expected 4", written.size()));
    else begin
      if (written[2] !== stored_error(ERR_PARITY, 1, 162))
        fail($sformatf("word %09h before the truncated trailer", written[2]));
      if (written[3] !== stored_truncated(162, 4, 1'b1, 1'b0))
        fail($sformatf("truncated trailer %09h", written[3]));
    end
    written.delete();
    @(posedge system_clock);
    if (read_valid || read_count != 0)
      fail($sformatf("fifo not empty after the flush (read_count %0d)", read_count));
    repeat (20) @(posedge track_clock);
    flush <= 1'b0;
    wait_flush_done(1'b0);
    boundary_check = 1'b1;
    reader_on = 1'b1;
    send_word(measurement(162, 1));
    send_word(trailer(162, 4));
    expected.push_back(stored_header(1, 3));
    expected.push_back(stored_error(ERR_RESYNC_CUT, 0, 162));
    expected.push_back(stored_data(measurement(1, 0), 1'b0));
    expected.push_back(stored_data(measurement(1, 1), 1'b0));
    expected.push_back(stored_trailer(1, 4, 1'b0, 1'b1));
    send_event(1, 2);
    wait_drained();
    if (resync_count != 1)
      fail($sformatf("resync cut count %0d after the cut, expected 1", resync_count));

    // a flush outside an event empties the fifo as well
    reader_on = 1'b0;
    boundary_check = 1'b0;
    send_event(2, 1);
    repeat (20) @(posedge system_clock);
    if (read_count != 3)
      fail($sformatf("read_count %0d before the second flush", read_count));
    flush <= 1'b1;
    wait_flush_done(1'b1);
    @(posedge system_clock);
    if (read_valid || read_count != 0)
      fail("fifo not empty after the flush outside an event");
    flush <= 1'b0;
    wait_flush_done(1'b0);
    boundary_check = 1'b1;
    reader_on = 1'b1;
    expect_event(3, 1);
    send_event(3, 1);
    end_case(0, 0, 0, 0, 1);
  endtask

  task automatic flush_now();
    flush = 1'b1;
    wait_flush_done(1'b1);
    repeat (4) @(posedge track_clock);
    flush <= 1'b0;
    wait_flush_done(1'b0);
  endtask

  task automatic repeated_cuts();
    start_case("second resync cut before the next header");
    // the second flush arrives in the cycle after the header is taken, before
    // the cut word of the first is written
    send_word(header(4095, 12));
    send_word(measurement(4095, 0));
    flush_now();
    fork
      send_word(header(180, 540));
      begin
        wait (dut.resync_owed === 1'b1);
        flush = 1'b1;
      end
    join
    wait_flush_done(1'b1);
    repeat (4) @(posedge track_clock);
    flush <= 1'b0;
    wait_flush_done(1'b0);
    send_word(measurement(180, 0));
    send_word(trailer(180, 3));

    // a stray byte after the cut is discarded without a format error
    send_byte(8'h12, 1'b0, 1'b0);
    expected.push_back(stored_header(181, 543));
    expected.push_back(stored_error(ERR_RESYNC_CUT, 0, 4095));
    expected.push_back(stored_data(measurement(181, 0), 1'b0));
    expected.push_back(stored_trailer(181, 3, 1'b0, 1'b1));
    send_event(181, 1);
    expect_event(182, 1);
    send_event(182, 1);
    end_case(0, 0, 0, 0, 2);
  endtask

  // cycles from the end of a domain reset until each fifo port accepts
  int write_release, read_release;

  task automatic time_release(input bit track_side);
    fork
      begin
        write_release = 0;
        @(posedge track_clock);
        while (!dut.fifo_ready) begin
          write_release++;
          @(posedge track_clock);
        end
      end
      begin
        read_release = 0;
        @(posedge system_clock);
        while (!dut.fifo.read_ready) begin
          read_release++;
          @(posedge system_clock);
        end
      end
    join
    $display("  %s reset released: write port after %0d trk cycles, read port after %0d sys cycles",
             track_side ? "trk" : "sys", write_release, read_release);
  endtask

  task automatic resets_alone();
    start_case("reset of each side alone in an event");
    send_word(header(170, 510));
    send_word(measurement(170, 0));
    @(posedge system_clock);
    system_reset <= 1'b1;
    repeat (3) @(posedge system_clock);
    system_reset <= 1'b0;
    time_release(1'b0);
    send_word(measurement(170, 1));
    send_word(trailer(170, 4));
    expect_event(171, 1);
    send_event(171, 1);
    wait_drained();

    send_word(header(172, 516));
    send_word(measurement(172, 0));
    @(posedge track_clock);
    track_reset <= 1'b1;
    repeat (3) @(posedge track_clock);
    track_reset <= 1'b0;
    time_release(1'b1);
    send_word(measurement(172, 1));
    send_word(trailer(172, 4));
    expect_event(173, 1);
    send_event(173, 1);
    end_case(0, 0, 0, 0);
  endtask

  initial begin
    #20ms;
    $fatal(1, "link_checker_tb: timeout");
  end

  initial begin
    repeat (4) @(posedge track_clock);
    track_reset <= 1'b0;
    @(posedge system_clock);
    system_reset <= 1'b0;
    repeat (20) @(posedge track_clock);

    clean_events();
    parity_marks();
    runaway();
    unlock_in_event();
    header_in_event();
    assembly_errors();
    trailer_mismatches();
    unknown_and_order();
    fifo_full();
    flush_in_event();
    repeated_cuts();
    resets_alone();

    if (errors == 0) begin
      $display("link_checker_tb: all cases pass");
      $finish;
    end else
      $fatal(1, "link_checker_tb: %0d errors", errors);
  end

endmodule
