  // reactive front end, answers a set delay after the builder starts waiting on it
  int   reactive_link = -1;
  int   reactive_delay = 0;
  int   reactive_due = -1;
  int   reactive_number = 0;
  logic reactive_waiting = 1'b0;

  always @(posedge system_clock) begin
    #2;
    if (reactive_link >= 0) begin
      if (dut.state == dut.STATE_LINKS && dut.visiting && dut.current == 5'(reactive_link) && !reactive_waiting) begin
        reactive_waiting = 1'b1;
        reactive_due = cycle + reactive_delay;
        reactive_number = int'(dut.event_number);
      end
      if (reactive_due >= 0 && cycle >= reactive_due) begin
        put_event(reactive_link, reactive_number, 6, 1'b0, 1'b0);
        reactive_due = -1;
      end
      if (!(dut.visiting && dut.current == 5'(reactive_link)))
        reactive_waiting = 1'b0;
    end
  end

  task automatic expect_link(input int f, input int link, input int number, input int error_code = 0,
                             input int detail = -1, input int dropped_word = -1);
    if (fragment_link_dropped[f][link] != dropped_word)
      fail($sformatf("fragment %0d (event %0d) link %0d: dropped event word %05h, expected %05h", f,
                     fragment_event[f], link, fragment_link_dropped[f][link], dropped_word));
    if (fragment_link_event[f][link] != number)
      fail($sformatf("fragment %0d (event %0d) link %0d: data %0d, expected %0d", f, fragment_event[f], link,
                     fragment_link_event[f][link], number));
    if (fragment_link_errors[f][link] != (error_code == 0 ? 0 : 1 << error_code))
      fail($sformatf("fragment %0d (event %0d) link %0d: errors %b, expected code %0d", f, fragment_event[f],
                     link, fragment_link_errors[f][link], error_code));
    if (detail >= 0 && fragment_link_detail[f][link] != (detail & 255))
      fail($sformatf("fragment %0d link %0d: detail %0d, expected %0d", f, link, fragment_link_detail[f][link],
                     detail & 255));
  endtask

  task automatic expect_fragment(input int f, input int number, input logic [31:0] summary = '0,
                                 input logic cut = 1'b0);
    if (f >= fragments) begin
      fail($sformatf("fragment %0d missing", f));
    end else begin
      if (fragment_event[f] != number)
        fail($sformatf("fragment %0d is event %0d, expected %0d", f, fragment_event[f], number));
      if (fragment_summary[f] != summary)
        fail($sformatf("fragment %0d summary %h, expected %h", f, fragment_summary[f], summary));
      if (fragment_cut[f] != cut)
        fail($sformatf("fragment %0d cut flag %0d", f, fragment_cut[f]));
    end
  endtask

  task automatic scenario_matching;
    int first;
    restart();
    link_enable = ~((32'd1 << 4) | (32'd1 << 20));
    strict_gaps = 1'b1;
    first = 4090;
    for (int t = 0; t < 12; t++)
      for (int i = 0; i < LINKS; i++)
        put_event(i, first + t, (i * 3 + t) % 9, 1'b0, 1'b0);
    for (int t = 0; t < 12; t++)
      put_trigger(first + t);
    wait_fragments(12);
    for (int f = 0; f < 12; f++) begin
      expect_fragment(f, first + f);
      if (fragment_occupancy[f] != 11 - f)
        fail($sformatf("fragment %0d occupancy %0d", f, fragment_occupancy[f]));
      for (int i = 0; i < LINKS; i++)
        expect_link(f, i, link_enable[i] ? low12(first + f) : -1);
      if (fragment_warned[f] != 0 || fragment_trigger_warning[f] >= 0)
        fail("warning in a quiet fragment");
    end
    wait_cycles(50);
    if (link_taken[4] != link_visible[4] || link_taken[20] != link_visible[20])
      fail("disabled link not emptied");
    $display("largest gap between link words: %0d idle cycles", largest_gap);
    finish_scenario("matching");
  endtask

  task automatic scenario_stale;
    restart();
    for (int i = 0; i < LINKS; i++) begin
      if (i == 5) begin
        put_event(5, 1, 3, 1'b0, 1'b0);
        put_event(5, 2, 4, 1'b0, 1'b0);
      end
      if (i == 6)
        put_event(6, 2, 2, 1'b0, 1'b0);
      if (i == 8)
        put_event(8, 2, 2, 1'b1, 1'b1);
      if (i != 8)
        put_event(i, 3, 2, 1'b0, 1'b0);
    end
    put_trigger(3);
    wait_fragments(1);
    expect_fragment(0, 3, 32'd1 << 8);
    for (int i = 0; i < LINKS; i++)
      expect_link(0, i, i == 8 ? -1 : 3, 0, -1, i == 8 ? dropped(0, 1, 2) : -1);
    if (link_popped_events[5] != 3 || link_popped_events[6] != 2 || link_popped_events[8] != 1)
      fail("stale events not removed");
    if (!link_blocked[8])
      fail("link 8 not blocked by a removed event with the block flag");

    // a clean event within the margin unblocks link 8, and the link is built from the next trigger
    put_trigger(4);
    for (int i = 0; i < LINKS; i++)
      if (i != 8)
        put_event(i, 4, 1, 1'b0, 1'b0);
    wait_fragments(2);
    put_event(8, 4, 5, 1'b0, 1'b0);
    wait_cycles(100);
    if (link_blocked[8])
      fail("link 8 did not rejoin");
    put_trigger(5);
    for (int i = 0; i < LINKS; i++)
      put_event(i, 5, 2, 1'b0, 1'b0);
    wait_fragments(3);
    expect_fragment(1, 4, 32'd1 << 8);
    expect_link(1, 8, -1);
    expect_fragment(2, 5);
    for (int i = 0; i < LINKS; i++)
      expect_link(2, i, 5);
    finish_scenario("stale");
  endtask

  task automatic scenario_misaligned_and_beyond;
    restart();
    strict_gaps = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      if (i == 9)
        put_event(9, 120, 3, 1'b1, 1'b0, 20);
      if (i == 10)
        put_event(10, 1020, 3, 1'b1, 1'b0, 20);
      if (i != 7)
        put_event(i, 20, 2, 1'b0, 1'b0);
      put_event(i, 21, 2, 1'b0, 1'b0);
    end
    put_trigger(20);
    put_trigger(21);
    wait_fragments(2);
    expect_fragment(0, 20);
    expect_fragment(1, 21);
    for (int i = 0; i < LINKS; i++) begin
      if (i == 7)
        expect_link(0, 7, -1, ERR_MISALIGNED, 21);
      else if (i == 9)
        expect_link(0, 9, 20, ERR_BEYOND, 120);
      else if (i == 10)
        expect_link(0, 10, 20, 0, -1, dropped(0, 1, 1020));
      else
        expect_link(0, i, 20);
      expect_link(1, i, 21, 0, -1, i == 9 ? dropped(0, 1, 120) : -1);
    end
    if (link_popped_events[10] != 3)
      fail("far event on link 10 not removed as stale");
    finish_scenario("misaligned and beyond");
  endtask

  task automatic scenario_timeout_and_rejoin;
    int k, wait_length, start, t;
    logic [31:0] silent;
    restart();
    link_timeout = 20'd300;
    silent = (32'd1 << 11) | (32'd1 << 31);
    for (int i = 0; i < LINKS; i++)
      if (!silent[i])
        put_event(i, 30, 3, 1'b0, 1'b0);
    put_trigger(30);
    wait_fragments(1);
    expect_fragment(0, 30, silent);
    for (int i = 0; i < LINKS; i++)
      expect_link(0, i, silent[i] ? -1 : 30, silent[i] ? ERR_TIMEOUT : 0);
    k = 0;
    while (k < spy_count && !(spy[k][31:29] == TYPE_ERROR && spy[k][23:20] == ERR_TIMEOUT))
      k++;
    wait_length = spy_cycle[k] - spy_cycle[k - 1];
    if (wait_length < 300 || wait_length > 310)
      fail($sformatf("timeout word %0d cycles after the previous link", wait_length));
    if (link_blocked != silent)
      fail("silent links not blocked after timeout");

    // a millisecond of silence, with the links skipped at once
    link_timeout = LINK_TIMEOUT_DEFAULT;
    strict_gaps = 1'b1;
    t = 31;
    start = cycle;
    while (cycle - start < 60000) begin
      for (int i = 0; i < LINKS; i++)
        if (!silent[i])
          put_event(i, t, 3, 1'b0, 1'b0);
      put_trigger(t);
      t++;
      wait_cycles(600);
    end
    wait_fragments(t - 30);
    strict_gaps = 1'b0;
    for (int f = 1; f < fragments; f++) begin
      expect_fragment(f, 30 + f, silent);
      expect_link(f, 11, -1);
      expect_link(f, 31, -1);
      if (fragment_last_cycle[f] - fragment_first_cycle[f] > 400)
        fail($sformatf("fragment %0d waited %0d cycles for a blocked link", f,
                       fragment_last_cycle[f] - fragment_first_cycle[f]));
    end

    // link 11 returns with larger events that complete well after the others
    for (int n = 0; n < 6; n++) begin
      for (int i = 0; i < LINKS; i++)
        if (!silent[i])
          put_event(i, t + n, 3, 1'b0, 1'b0);
      put_trigger(t + n);
      wait_cycles(300);
      put_event(11, t + n, 30, 1'b0, 1'b0);
      wait_cycles(300);
    end
    wait_fragments(t - 30 + 6);
    expect_fragment(t - 30, t, silent);
    expect_link(t - 30, 11, -1);
    for (int n = 1; n < 6; n++) begin
      expect_fragment(t - 30 + n, t + n, 32'd1 << 31);
      for (int i = 0; i < LINKS; i++)
        expect_link(t - 30 + n, i, i == 31 ? -1 : t + n);
    end
    finish_scenario("timeout and rejoin");
  endtask

  int   slow_first;
  logic watch_rejoin = 1'b0;
  logic blocked_before = 1'b0;

  // the read side's own flag is watched, because the blocked output lags
  // by the cycles in which an unblocked read side already removes events
  always @(posedge system_clock) begin
    #3;
    if (watch_rejoin && blocked_before && !dut.side[13].read_side.blocked &&
        link_last_header[13] != low12(slow_first + 29 - int'(rejoin_margin)))
      fail($sformatf("link 13 rejoined after event %0d with newest trigger %0d", link_last_header[13],
                     low12(slow_first + 29)));
    blocked_before = dut.side[13].read_side.blocked;
  end

  task automatic scenario_slow_link;
    restart();
    wait_credit = 20'd500;
    wait_burst = 20'd1000;
    slow_first = 100;
    for (int t = 0; t < 30; t++)
      for (int i = 0; i < LINKS; i++)
        if (i != 13)
          put_event(i, slow_first + t, 2, 1'b0, 1'b0);
    reactive_delay = 650;
    reactive_link = 13;
    for (int t = 0; t < 30; t++)
      put_trigger(slow_first + t);
    wait_fragments(30, 400000);
    reactive_link = -1;
    for (int f = 0; f < 30; f++) begin
      expect_fragment(f, slow_first + f, f >= 3 ? 32'd1 << 13 : 32'd0);
      if (f < 3)
        expect_link(f, 13, slow_first + f);
      else
        expect_link(f, 13, -1, f == 3 ? ERR_SLOW_LINK : 0);
      if (f > 3 && fragment_last_cycle[f] - fragment_first_cycle[f] > 400)
        fail($sformatf("fragment %0d took %0d cycles behind a slow link", f,
                       fragment_last_cycle[f] - fragment_first_cycle[f]));
    end

    // the slow link catches up and rejoins once within the margin of the newest trigger
    wait_cycles(1000);
    watch_rejoin = 1'b1;
    for (int t = 4; t < 30; t++)
      put_event(13, slow_first + t, 2, 1'b0, 1'b0);
    wait_cycles(2000);
    watch_rejoin = 1'b0;
    if (link_blocked[13])
      fail("slow link did not rejoin");
    for (int t = 30; t < 33; t++) begin
      for (int i = 0; i < LINKS; i++)
        put_event(i, slow_first + t, 2, 1'b0, 1'b0);
      put_trigger(slow_first + t);
    end
    wait_fragments(33);
    for (int f = 30; f < 33; f++) begin
      expect_fragment(f, slow_first + f);
      for (int i = 0; i < LINKS; i++)
        expect_link(f, i, slow_first + f);
    end
    finish_scenario("slow link");
  endtask

  task automatic flush_and_check(input int fifo_delay);
    int start;
    flush = 1'b1;
    if (fifo_delay > 0)
      wait_cycles(fifo_delay);
    for (int i = 0; i < LINKS; i++)
      reset_link_fifo(i, 8);
    clear_trigger_fifo();
    start = cycle;
    while (!flush_done && cycle - start < 100)
      wait_cycles(1);
    if (!flush_done)
      fail("flush not acknowledged");
    wait_cycles(20);
    if (!flush_done)
      fail("flush acknowledge not held");
    if (link_blocked != '0)
      fail("blocked flags not cleared by the flush");
    flush = 1'b0;
    wait_cycles(5);
    if (flush_done)
      fail("flush acknowledge held after the request");
  endtask

  task automatic big_event_trigger(input int number, input int silent_link = -1);
    for (int i = 0; i < LINKS; i++)
      if (i != silent_link)
        put_event(i, number, i == 17 ? 300 : 2, 1'b0, 1'b0);
    put_trigger(number);
    while (link_taken[17] < 60)
      wait_cycles(1);
  endtask

  task automatic expect_cut(input int f, input int number, input int blocked_link);
    expect_fragment(f, number, '0, 1'b1);
    for (int i = 0; i < LINKS; i++)
      if (i < 17)
        expect_link(f, i, i == blocked_link ? -1 : number);
      else if (i > 17)
        expect_link(f, i, -1);
    if (!fragment_link_truncated[f][17] || fragment_link_words[f][17] < 20 || fragment_link_words[f][17] > 300)
      fail($sformatf("fragment %0d link 17 not closed by a truncated trailer (%0d %0d words)", f,
                     fragment_link_truncated[f][17], fragment_link_words[f][17]));
  endtask

  task automatic scenario_flush;
    restart();
    link_timeout = 20'd200;
    for (int i = 0; i < LINKS; i++)
      if (i != 3)
        put_event(i, 49, 2, 1'b0, 1'b0);
    put_trigger(49);
    wait_fragments(1);
    if (!link_blocked[3])
      fail("link 3 not blocked");

    // flush with the fifos reset at once, then a second time with the fifos reset later
    big_event_trigger(50, 3);
    flush_and_check(0);
    for (int i = 0; i < LINKS; i++)
      put_event(i, 1, 2, 1'b0, 1'b0);
    put_trigger(1);
    wait_fragments(3);
    link_timeout = 20'd200;
    big_event_trigger(2);
    flush_and_check(10);
    for (int i = 0; i < LINKS; i++)
      put_event(i, 1, 2, 1'b0, 1'b0);
    put_trigger(1);
    wait_fragments(5);
    expect_fragment(0, 49, 32'd1 << 3);
    expect_cut(1, 50, 3);
    expect_fragment(2, 1);
    for (int i = 0; i < LINKS; i++)
      expect_link(2, i, 1);
    expect_cut(3, 2, -1);
    expect_fragment(4, 1);

    // an input fifo reset alone ends the copy with a truncated trailer
    big_event_trigger(2);
    reset_link_fifo(17, 8);
    wait_fragments(6);
    expect_fragment(5, 2);
    for (int i = 0; i < LINKS; i++)
      if (i != 17)
        expect_link(5, i, 2);
    if (!fragment_link_truncated[5][17])
      fail("link 17 not closed by a truncated trailer after its fifo reset");
    finish_scenario("flush");
  endtask

  task automatic scenario_large_fragment;
    restart();
    pause_percent = 30;
    for (int i = 0; i < LINKS; i++)
      put_event(i, 60, 258, 1'b0, 1'b0);
    put_trigger(60);
    for (int i = 0; i < LINKS; i++)
      put_event(i, 61, 1, 1'b0, 1'b0);
    put_trigger(61);
    wait_fragments(2, 400000);
    wait_drained();
    expect_fragment(0, 60);
    expect_fragment(1, 61);
    for (int i = 0; i < LINKS; i++) begin
      expect_link(0, i, 60);
      if (fragment_link_words[0][i] != 260)
        fail("large event length");
    end
    if (datagrams_seen != 24)
      fail($sformatf("%0d datagrams, expected 23 for the large fragment and 1 after it", datagrams_seen));
    finish_scenario("large fragment");
  endtask

  task automatic scenario_back_pressure;
    restart();
    reader_stopped = 1'b1;
    trigger_warn = 9'd4;
    almost_full = 11'd480;
    for (int t = 0; t < 20; t++)
      for (int i = 0; i < LINKS; i++)
        put_event(i, 70 + t, i == 2 ? 40 : 18, 1'b0, 1'b0);
    for (int t = 0; t < 20; t++)
      put_trigger(70 + t);
    wait_cycles(20000);
    if (fragments >= 20 || trigger_written == trigger_taken)
      fail("builder did not stop behind a full fragment buffer");
    pause_percent = 50;
    reader_stopped = 1'b0;
    wait_fragments(20, 400000);
    for (int f = 0; f < 20; f++) begin
      expect_fragment(f, 70 + f);
      for (int i = 0; i < LINKS; i++)
        expect_link(f, i, 70 + f);
      if (fragment_trigger_warning[f] != (19 - f > 4 ? 19 - f : -1))
        fail($sformatf("fragment %0d trigger warning %0d", f, fragment_trigger_warning[f]));
      if (fragment_warned[f] != (f <= 7 ? 32'd1 << 2 : 32'd0))
        fail($sformatf("fragment %0d almost-full warnings %h", f, fragment_warned[f]));
    end
    finish_scenario("back pressure");
  endtask

  task automatic scenario_ethernet_reset;
    int reset_cycle, start;
    restart();
    pause_percent = 40;
    for (int t = 0; t < 10; t++)
      for (int i = 0; i < LINKS; i++)
        put_event(i, 80 + t, 30, 1'b0, 1'b0);
    for (int t = 0; t < 10; t++)
      put_trigger(80 + t);
    while (received_count < 2500)
      wait_cycles(1);
    @(posedge ethernet_clock);
    ethernet_reset = 1'b1;
    repeat (10) @(posedge ethernet_clock);
    ethernet_reset = 1'b0;
    reset_cycle = cycle;
    wait_fragments(10);
    start = cycle;
    while (received_count == received_resume && cycle - start < 100000)
      wait_cycles(1);
    spy_resume = spy_count;
    for (int k = spy_count - 1; k >= 0; k--)
      if (spy_cycle[k] > reset_cycle - 20 && spy[k] == received[received_resume] && spy[k][31:24] == 8'he0)
        spy_resume = k;
    if (spy_resume == spy_count)
      fail("no whole fragment received after the ethernet reset");
    for (int f = 0; f < 10; f++)
      expect_fragment(f, 80 + f);
    $display("ethernet reset: resumed at spy word %0d of %0d", spy_resume, spy_count);
    finish_scenario("ethernet reset");
  endtask

  task automatic scenario_first_cycle;
    restart();
    system_reset = 1'b1;
    ethernet_reset = 1'b1;
    wait_cycles(5);
    for (int i = 0; i < LINKS; i++)
      put_event(i, 90, 1, 1'b0, 1'b0);
    put_trigger(90);
    @(posedge system_clock);
    system_reset = 1'b0;
    ethernet_reset = 1'b0;
    wait_fragments(1);
    expect_fragment(0, 90);
    for (int i = 0; i < LINKS; i++)
      expect_link(0, i, 90);
    finish_scenario("first cycle after reset");
  endtask

  task automatic scenario_dropped;
    restart();
    link_timeout = 20'd200;
    link_enable = ~(32'd1 << 25);
    put_event(25, 77, 2, 1'b1, 1'b0, -1, ERR_PARITY);
    for (int i = 0; i < LINKS; i++)
      if (i != 12 && i != 25)
        put_event(i, 200, 2, 1'b0, 1'b0);
    put_trigger(200);
    wait_fragments(1);

    // a blocked link removes seventeen events with errors, the count stops at
    // fifteen and the first event's first error word gives code and number
    for (int n = 0; n < 17; n++)
      put_event(12, 300 + n, 1, 1'b1, 1'b0, -1, n == 0 ? ERR_UNLOCK : ERR_MAX_WORDS);
    wait_cycles(600);
    for (int i = 0; i < LINKS; i++)
      if (i != 12 && i != 25)
        put_event(i, 201, 2, 1'b0, 1'b0);
    put_trigger(201);
    wait_fragments(2);

    put_event(12, 400, 3, 1'b1, 1'b1, -1, ERR_FORMAT);
    put_event(12, 401, 0, 1'b1, 1'b0);
    put_event(12, 402, 2, 1'b0, 1'b0, -1, ERR_PARITY);
    wait_cycles(200);
    for (int t = 202; t < 204; t++) begin
      for (int i = 0; i < LINKS; i++)
        if (i != 12 && i != 25)
          put_event(i, t, 2, 1'b0, 1'b0);
      put_trigger(t);
      wait_fragments(t - 199);
    end

    for (int f = 0; f < 4; f++) begin
      expect_fragment(f, 200 + f, 32'd1 << 12);
      for (int i = 0; i < LINKS; i++)
        if (i == 12)
          expect_link(f, 12, -1, f == 0 ? ERR_TIMEOUT : 0, -1,
                      f == 1 ? dropped(ERR_UNLOCK, 15, 300) : f == 2 ? dropped(ERR_FORMAT, 2, 400) : -1);
        else if (i == 25)
          expect_link(f, 25, -1, 0, -1, f == 1 ? dropped(ERR_PARITY, 1, 77) : -1);
        else
          expect_link(f, i, 200 + f);
    end
    if (link_popped_events[12] != 20 || link_popped_events[25] != 1)
      fail("events of the blocked and the disabled link not removed");
    finish_scenario("dropped");
  endtask

  task automatic scenario_report_rejoin;
    int header;
    restart();
    link_timeout = 20'd200;
    for (int i = 0; i < LINKS; i++)
      if (i != 12)
        put_event(i, 500, 2, 1'b0, 1'b0);
    put_trigger(500);
    wait_fragments(1);
    put_event(12, 900, 1, 1'b1, 1'b0, -1, ERR_MAX_WORDS);
    wait_cycles(100);

    // link 12 is visited for its report only and rejoins on event 501 while
    // the long events of links 0 to 11 are copied, so it must stay skipped
    for (int i = 0; i < LINKS; i++)
      if (i != 12)
        put_event(i, 501, i < 12 ? 20 : 2, 1'b0, 1'b0);
    header = spy_count;
    put_trigger(501);
    while (spy_count < header + 2)
      wait_cycles(1);
    put_event(12, 501, 1, 1'b0, 1'b0);
    wait_fragments(2);
    for (int i = 0; i < LINKS; i++)
      put_event(i, 502, 2, 1'b0, 1'b0);
    put_trigger(502);
    wait_fragments(3);

    expect_fragment(0, 500, 32'd1 << 12);
    expect_fragment(1, 501);
    expect_fragment(2, 502);
    expect_link(0, 12, -1, ERR_TIMEOUT);
    expect_link(1, 12, -1, 0, -1, dropped(ERR_MAX_WORDS, 1, 900));
    for (int i = 0; i < LINKS; i++) begin
      if (i != 12) begin
        expect_link(0, i, 500);
        expect_link(1, i, 501);
      end
      expect_link(2, i, 502);
    end
    finish_scenario("report rejoin");
  endtask

  task automatic scenario_block_in_fragment;
    restart();
    link_timeout = 20'd200;

    // link 8 is blocked by the event it copies and must remove its clean
    // event 601 while the links after it are copied
    put_event(8, 600, 2, 1'b1, 1'b1);
    put_event(8, 601, 2, 1'b0, 1'b0);
    for (int i = 0; i < LINKS; i++)
      if (i != 8) begin
        put_event(i, 600, i > 8 ? 20 : 2, 1'b0, 1'b0);
        put_event(i, 601, 2, 1'b0, 1'b0);
      end
    put_trigger(600);
    put_trigger(601);
    wait_fragments(2);

    expect_fragment(0, 600);
    for (int i = 0; i < LINKS; i++)
      expect_link(0, i, 600);
    for (int i = 0; i < LINKS; i++)
      if (i != 8)
        expect_link(1, i, 601);
    finish_scenario("block in fragment");
  endtask

  // cycles the builder spends waiting on the reactive link
  int reactive_wait = 0;

  always @(posedge system_clock)
    if (reactive_link >= 0 && dut.visiting && dut.current == 5'(reactive_link))
      reactive_wait++;

  task automatic scenario_rate;
    int first, span, slowest, start;
    restart();
    strict_gaps = 1'b1;

    // back to back, average events of six words on every link; link 0 holds
    // events far ahead, so every fragment has one warning word and 196 words
    almost_full = 11'd200;
    for (int t = 0; t < 160; t++)
      put_event(0, (t < 20 ? 500 : 580) + t, 4, 1'b0, 1'b0);
    for (int t = 0; t < 20; t++)
      for (int i = 1; i < LINKS; i++)
        put_event(i, 500 + t, 4, 1'b0, 1'b0);
    for (int t = 0; t < 20; t++)
      put_trigger(500 + t);
    wait_fragments(20);
    span = fragment_first_cycle[19] - fragment_first_cycle[4];
    $display("average fragment: %0d words, %0d cycles apart back to back", spy_count / 20, span / 15);
    if (spy_count != 20 * 196 || span != 15 * (600 - int'(WAIT_CREDIT_DEFAULT)))
      fail($sformatf("%0d words in 20 fragments, %0d cycles apart", spy_count, span / 15));

    // 100 kHz, and link 13 answers only when its whole credit is used
    strict_gaps = 1'b0;
    reactive_link = 13;
    reactive_delay = int'(wait_credit) - 6;
    reactive_wait = 0;
    first = fragments;
    slowest = 0;
    for (int t = 0; t < 100; t++) begin
      start = cycle;
      for (int i = 1; i < LINKS; i++)
        if (i != 13)
          put_event(i, 600 + t, 4, 1'b0, 1'b0);
      put_trigger(600 + t);
      wait_cycles(600 - (cycle - start));
    end
    wait_fragments(first + 100);
    reactive_link = -1;
    for (int f = first; f < first + 100; f++) begin
      expect_fragment(f, 600 + f - first);
      if (fragment_occupancy[f] != 0 || fragment_warned[f] != 32'd1)
        fail($sformatf("fragment %0d found %0d triggers queued, warned %h", f, fragment_occupancy[f],
                       fragment_warned[f]));
      for (int i = 0; i < LINKS; i++)
        expect_link(f, i, 600 + f - first);
      if (fragment_last_cycle[f] - fragment_first_cycle[f] > slowest)
        slowest = fragment_last_cycle[f] - fragment_first_cycle[f];
    end
    $display("slow link: waited %0d cycles per trigger against a credit of %0d, longest fragment %0d cycles",
             reactive_wait / 100, wait_credit, slowest);
    if (reactive_wait < 100 * int'(wait_credit))
      fail("the slow link did not use its whole credit");
    finish_scenario("rate");
  endtask

  // settings written while a fragment waits on a silent link
  task automatic scenario_settings;
    int k, wait_length;
    restart();
    link_timeout = 20'd300;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < LINKS; i++)
        if (i != 9 && !(i == 7 && t >= 2))
          put_event(i, 40 + t, 3, 1'b0, 1'b0);
    for (int t = 0; t < 4; t++)
      put_trigger(40 + t);

    while (!(dut.state == dut.STATE_LINKS && dut.visiting && dut.current == 5'd9))
      wait_cycles(1);
    wait_cycles(50);
    link_timeout = 20'd2000;
    trigger_warn = 9'd0;
    almost_full = 11'd0;
    link_enable = ~(32'd1 << 20);
    wait_fragments(4, 100000);

    // the fragment in progress keeps the old values
    expect_fragment(0, 40, 32'd1 << 9);
    for (int i = 0; i < LINKS; i++)
      expect_link(0, i, i == 9 ? -1 : 40, i == 9 ? ERR_TIMEOUT : 0);
    k = 0;
    while (k < spy_count && !(spy[k][31:29] == TYPE_ERROR && spy[k][23:20] == ERR_TIMEOUT))
      k++;
    wait_length = spy_cycle[k] - spy_cycle[k - 1];
    if (wait_length < 300 || wait_length > 310)
      fail($sformatf("timeout word %0d cycles after the previous link, old setting 300", wait_length));
    if (fragment_warned[0] != 0 || fragment_trigger_warning[0] >= 0)
      fail("new warning settings used in the fragment in progress");

    // the next fragments take the new ones
    for (int f = 1; f < 4; f++) begin
      expect_fragment(f, 40 + f, f >= 2 ? (32'd1 << 9) | (32'd1 << 7) : 32'd1 << 9);
      expect_link(f, 20, -1);
    end
    expect_link(2, 7, -1, ERR_TIMEOUT);
    k = 0;
    for (int j = 0; j < spy_count; j++)
      if (spy[j][31:29] == TYPE_ERROR && spy[j][23:20] == ERR_TIMEOUT && spy[j][28:24] == 5'd7)
        k = j;
    wait_length = spy_cycle[k] - spy_cycle[k - 1];
    if (wait_length < 2000 || wait_length > 2010)
      fail($sformatf("timeout word %0d cycles after the previous link, new setting 2000", wait_length));
    if (fragment_trigger_warning[1] != 2 || fragment_warned[1][0] != 1'b1 || fragment_warned[1][20] != 1'b0)
      fail($sformatf("fragment 1 warnings %h and %0d after the new settings", fragment_warned[1],
                     fragment_trigger_warning[1]));
    finish_scenario("settings");
  endtask

  task automatic run_scenarios(input string name);
    if (name == "all" || name == "first_cycle")  scenario_first_cycle();
    if (name == "all" || name == "matching")     scenario_matching();
    if (name == "all" || name == "stale")        scenario_stale();
    if (name == "all" || name == "misaligned")   scenario_misaligned_and_beyond();
    if (name == "all" || name == "timeout")      scenario_timeout_and_rejoin();
    if (name == "all" || name == "slow")         scenario_slow_link();
    if (name == "all" || name == "flush")        scenario_flush();
    if (name == "all" || name == "large")        scenario_large_fragment();
    if (name == "all" || name == "back_pressure") scenario_back_pressure();
    if (name == "all" || name == "ethernet_reset") scenario_ethernet_reset();
    if (name == "all" || name == "dropped")      scenario_dropped();
    if (name == "all" || name == "report_rejoin") scenario_report_rejoin();
    if (name == "all" || name == "block_in_fragment") scenario_block_in_fragment();
    if (name == "all" || name == "rate")         scenario_rate();
    if (name == "all" || name == "settings")     scenario_settings();
  endtask
