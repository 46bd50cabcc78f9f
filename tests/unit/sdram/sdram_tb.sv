`timescale 1ns / 1ps

module sdram_tb;

`ifdef __ICARUS__
  localparam int CAPTURED = 12;
`else
  localparam int CAPTURED = 30;
`endif
  localparam int  FRAGMENT_WORDS = 196;
  localparam int  DATAGRAM_WORDS = 366;
  localparam real TRIGGER_SPACING = 10000.0;
  localparam int  BRIDGE_GAP = 5;
  localparam real RESET_LENGTH = 2560.0;

  // the top level feeds the sdr clock to both clock inputs
`ifndef SDRAM_SHIFT
  `define SDRAM_SHIFT 0.0
`endif
  localparam real SHIFT = `SDRAM_SHIFT;

  // board between the pins and the part, the assumed FPGA output delay and
  // trace of the interface's SDRAM timing budget
`ifndef SDRAM_BOARD
  `define SDRAM_BOARD 4.5
`endif
`ifndef SDRAM_RETURN
  `define SDRAM_RETURN 0.5
`endif

  // clocks and resets
  logic system_clock = 1'b0, ethernet_clock = 1'b0, sdram_clock = 1'b0, sdram_clock_shifted = 1'b0;
  logic oscillator_reset = 1'b1, system_reset = 1'b1, ethernet_reset = 1'b1, sdram_reset = 1'b1;

  always #8.333 system_clock = !system_clock;
  always #4 ethernet_clock = !ethernet_clock;
  always #5 sdram_clock = !sdram_clock;
  initial begin
    #(SHIFT);
    forever #5 sdram_clock_shifted = !sdram_clock_shifted;
  end

  // builder side
  logic        fragment_write = 1'b0, fragment_end = 1'b0, fragment_hold;
  logic [31:0] fragment_word = 32'd0;
  logic        spy_enable = 1'b0, playback_enable = 1'b0;

  logic        builder_datagram_valid, builder_datagram_first, builder_datagram_last, builder_datagram_read;
  logic [8:0]  builder_datagram_words;
  logic [31:0] builder_word_data;
  logic        builder_word_valid, builder_word_read;

  // register port
  logic        register_request = 1'b0, register_write = 1'b0;
  logic [15:0] register_address = 16'd0;
  logic [31:0] register_write_data = 32'd0;
  logic [7:0]  register_length = 8'd0;
  logic        register_reply;
  logic [31:0] register_read_data;
  logic [4:0]  status;

  // ethernet side
  logic        datagram_valid, datagram_first, datagram_last;
  logic        datagram_read = 1'b0;
  logic [8:0]  datagram_words;
  logic [31:0] word_data;
  logic        word_valid;
  logic        word_read = 1'b0;

  // sdram pins
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  fragment_buffer buffer (
    .system_clock, .system_reset,
    .write_enable(fragment_write), .write_word(fragment_word), .write_end(fragment_end), .write_hold(fragment_hold),
    .ethernet_clock, .ethernet_reset,
    .datagram_valid(builder_datagram_valid), .datagram_words(builder_datagram_words),
    .datagram_first(builder_datagram_first), .datagram_last(builder_datagram_last),
    .datagram_read(builder_datagram_read),
    .word_data(builder_word_data), .word_valid(builder_word_valid), .word_read(builder_word_read),
    .read_cut(builder_datagram_cut)
  );

  sdram_unit dut (
    .oscillator_reset, .system_clock, .system_reset,
    .fragment_write, .fragment_word, .spy_enable, .playback_enable,
    .register_request, .register_write, .register_address, .register_write_data, .register_length,
    .register_reply, .register_read_data, .status,
    .ethernet_clock, .ethernet_reset,
    .builder_datagram_cut, .builder_datagram_valid, .builder_datagram_words, .builder_datagram_first, .builder_datagram_last,
    .builder_datagram_read, .builder_word_data, .builder_word_valid, .builder_word_read,
    .datagram_valid, .datagram_words, .datagram_first, .datagram_last, .datagram_read,
    .word_data, .word_valid, .word_read,
    .sdram_clock, .sdram_clock_shifted, .sdram_reset,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model #(.BOARD_DELAY(`SDRAM_BOARD), .RETURN_DELAY(`SDRAM_RETURN)) part (
    .clock(sdram_clk), .clock_enable(sdram_cke), .chip_select_n(sdram_cs_n), .row_strobe_n(sdram_ras_n),
    .column_strobe_n(sdram_cas_n), .write_enable_n(sdram_we_n), .address(sdram_a), .bank(sdram_ba),
    .mask(sdram_dqm), .data(sdram_dq)
  );

  // register addresses
  localparam logic [15:0] SPY_START = 16'h0040, SPY_END = 16'h0041, SPY_MODE = 16'h0042, SPY_COUNT = 16'h0043,
                          SPY_POINTER = 16'h0044, SPY_FRAGMENTS = 16'h0045, SDRAM_ADDRESS = 16'h0046,
                          PLAYBACK_START = 16'h0048, PLAYBACK_END = 16'h0049, PLAYBACK_PERIOD = 16'h004a,
                          PLAYBACK_REPEAT = 16'h004b, PLAYBACK_FRAGMENTS = 16'h004c, APERTURE = 16'h0100;

  localparam int SDRAM_READY = 0, SPY_RUNNING = 1, SPY_WRAPPED = 2, SPY_OVERFLOW = 3, PLAYBACK_RUNNING = 4;

  // results
  int    passed = 0, failed = 0, case_errors = 0;
  string case_name = "";

  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    $display("case %s", name);
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      passed++;
      $display("PASS");
    end else begin
      failed++;
      $display("FAIL");
    end
  endtask

  task automatic error(input string text);
    case_errors++;
    if (case_errors <= 12) $display("  %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  // the writer's flags against the compares they stand for, while the
  // settings hold still
  logic [23:0] ring_last_before = '0;
  logic [22:0] spy_start_before = '0;

  always @(posedge sdram_clock) begin
    if ((dut.writer.busy || dut.writer.fill_mask != '0) && ring_last_before == dut.writer.ring_last && spy_start_before == dut.writer.spy_start &&
        (dut.writer.at_end !== ({1'b0, dut.writer.pointer} == dut.writer.ring_last) ||
         dut.writer.block_last !== (dut.writer.pointer[2:0] == 3'd7) ||
         dut.writer.filling !== (dut.writer.fill_mask != '0)))
      error($sformatf("spy writer ring end flag %b, block end flag %b, filling %b at pointer %h, last word %h",
                      dut.writer.at_end, dut.writer.block_last, dut.writer.filling, dut.writer.pointer,
                      dut.writer.ring_last));
    ring_last_before = dut.writer.ring_last;
    spy_start_before = dut.writer.spy_start;
  end

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) error($sformatf("%s is %0d (%h), expected %0d (%h)", what, seen, seen, wanted, wanted));
  endtask

  // register access as the register bridge issues it
  bit bus_busy = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] result, input int gap);
    int waited;

    while (bus_busy) @(negedge system_clock);
    bus_busy = 1'b1;
    repeat (gap) @(negedge system_clock);
    register_request = 1'b1;
    register_write = write;
    register_address = address;
    register_write_data = value;
    @(negedge system_clock);
    register_request = 1'b0;
    waited = 0;
    while (register_reply !== 1'b1 && waited < 100000) begin
      @(negedge system_clock);
      waited++;
    end
    if (register_reply !== 1'b1) begin
      error($sformatf("no reply to the %s of %h", write ? "write" : "read", address));
      result = 32'hdeadbeef;
    end else begin
      result = register_read_data;
    end
    bus_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;

    access(1'b1, address, value, ignored, BRIDGE_GAP);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value, BRIDGE_GAP);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;

    read_register(address, value);
    expect_value(name, value, wanted);
  endtask

  // the block read of the bridge, one streamed aperture access with a reply per word
  logic [31:0] block [0:255];
  int          stream_words = 0;
  realtime     stream_time = 0.0;

  task automatic read_stream(input logic [15:0] address, input int count);
    int waited, taken;
    realtime asked;

    while (bus_busy) @(negedge system_clock);
    bus_busy = 1'b1;
    repeat (BRIDGE_GAP) @(negedge system_clock);
    register_request = 1'b1;
    register_write = 1'b0;
    register_address = address;
    register_length = 8'(count - 1);
    asked = $realtime;
    @(negedge system_clock);
    register_request = 1'b0;
    register_length = 8'd0;
    waited = 0;
    taken = 0;
    while (taken < count && waited < 100000) begin
      if (register_reply === 1'b1) begin
        block[taken] = register_read_data;
        taken++;
        waited = 0;
        if (taken == count) stream_time += $realtime - asked;
      end
      @(negedge system_clock);
      waited++;
    end
    if (taken < count) error($sformatf("%0d of %0d streamed words from %h", taken, count, address));

    // nothing follows the last word
    repeat (40) begin
      if (register_reply === 1'b1) error($sformatf("reply after the last of %0d streamed words", count));
      @(negedge system_clock);
    end
    stream_words += taken;
    bus_busy = 1'b0;
  endtask

  task automatic read_block(input int count);
    read_stream(APERTURE, count);
  endtask

  // expected sdram contents of the region under test, offset from its start
  logic [31:0] image [0:16383];
  bit          known [0:16383];

  task automatic clear_image();
    for (int index = 0; index < 16384; index++) known[index] = 1'b0;
  endtask

  // reads the region back over the aperture and compares it with the image
  task automatic compare_region(input logic [22:0] start, input int length, input string what);
    int mismatches, done;

    mismatches = 0;
    write_register(SDRAM_ADDRESS, 32'(start));
    done = 0;
    while (done < length) begin
      int count;

      count = length - done > 256 ? 256 : length - done;
      read_block(count);
      for (int index = 0; index < count; index++)
        if (known[done + index] && block[index] !== image[done + index]) begin
          mismatches++;
          if (mismatches <= 4)
            error($sformatf("%s word %0d at %h is %h, expected %h", what, done + index, start + 23'(done + index),
                            block[index], image[done + index]));
        end
      done += count;
    end
    if (mismatches > 4) error($sformatf("%s has %0d mismatching words", what, mismatches));
  endtask

  // fragment source
  logic [31:0] fed [$];
  int          fragment_starts [$];
  int          fragment_lengths [$];
  int          event_number = 1;
  logic [31:0] fragment [$];

  // live fragments the sink is to receive, and played ones
  logic [31:0] live_words [$];
  int          live_lengths [$];
  logic [31:0] play_words [$];
  int          play_lengths [$];
  realtime     play_times [$];
  bit          resync = 1'b0;
  bit          in_playback_run = 1'b0;

  function automatic logic [31:0] measurement();
    return {3'b010, 1'b0, 28'($urandom)};
  endfunction

  // average fragment, 32 links of six words, a warning word, optionally an error word
  task automatic make_fragment(input int size, input bit with_error);
    logic [23:0] number;
    logic [11:0] bunch;

    number = 24'(event_number);
    bunch = 12'($urandom % 3564);
    event_number++;
    fragment.delete();
    fragment.push_back({8'he0, number});
    fragment.push_back({8'he1, 3'd0, 9'd0, bunch});
    if (size == FRAGMENT_WORDS) begin
      for (int link = 0; link < 32; link++) begin
        fragment.push_back({3'b001, 5'(link), number[11:0], bunch});
        for (int index = 0; index < 4; index++) fragment.push_back(measurement());
        if (with_error && link == 3) fragment.push_back({3'b101, 5'(link), 4'd6, 8'd1, number[11:0]});
        fragment.push_back({3'b100, with_error && link == 3, 4'd0, number[11:0], 12'd6});
      end
      fragment.push_back({4'b1101, 4'd2, 15'd0, 9'd1});
    end else begin
      for (int index = 3; index < size; index++) fragment.push_back(measurement());
    end
    fragment.push_back({4'b1111, 8'd0, 20'(fragment.size() + 1)});
  endtask

  // writes the fragment as the builder does, one word per sys cycle while the buffer has room
  bit feeding = 1'b0;

  task automatic feed();
    int written;

    feeding = 1'b1;
    fragment_starts.push_back(fed.size());
    fragment_lengths.push_back(fragment.size());
    written = 0;
    while (written < fragment.size()) begin
      @(negedge system_clock);
      if (system_reset) begin
        fragment_write = 1'b0;
        break;
      end
      if (!fragment_hold) begin
        fragment_write = 1'b1;
        fragment_word = fragment[written];
        fragment_end = written == fragment.size() - 1;
        fed.push_back(fragment[written]);
        written++;
      end else begin
        fragment_write = 1'b0;
      end
    end
    @(negedge system_clock);
    fragment_write = 1'b0;
    fragment_end = 1'b0;
    if (written == fragment.size()) begin
      for (int index = 0; index < fragment.size(); index++) live_words.push_back(fragment[index]);
      live_lengths.push_back(fragment.size());
    end
    feeding = 1'b0;
  endtask

  task automatic feed_new(input int size, input bit with_error);
    make_fragment(size, with_error);
    feed();
  endtask

  // fragments at 100 kHz in the background, one with an error word when asked
  bit traffic = 1'b0;
  int error_at = -1;
  int traffic_count = 0;

  initial begin
    forever begin
      realtime slot;

      wait (traffic);
      slot = $realtime;
      wait (!system_reset);
      feed_new(FRAGMENT_WORDS, traffic_count == error_at);
      traffic_count++;
      if ($realtime < slot + TRIGGER_SPACING) #(slot + TRIGGER_SPACING - $realtime);
    end
  end

  task automatic run_traffic(input int fragments);
    int target;

    target = traffic_count + fragments;
    traffic = 1'b1;
    wait (traffic_count >= target);
    traffic = 1'b0;
    wait (!feeding);
  endtask

  // ethernet sink, which takes datagrams and words as the sender does
  typedef enum logic [1:0] {TAKE, WORDS, SETTLE} sink_state_type;
  sink_state_type sink_state = TAKE;
  int          words_left = 0;
  int          stalled = 0;
  bit          word_pending = 1'b0;
  bit          datagram_is_last;
  int          datagram_size;
  bit          expect_first = 1'b1;
  logic [31:0] received [$];
  int          datagram_sizes [$];
  realtime     fragment_time;
  realtime     last_activity = 0.0;

  always @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      sink_state <= TAKE;
      datagram_read <= 1'b0;
      word_read <= 1'b0;
      word_pending <= 1'b0;
      resync = 1'b1;
      stalled <= 0;
      received.delete();
      datagram_sizes.delete();
      expect_first = 1'b1;
    end else begin
      datagram_read <= 1'b0;
      word_read <= 1'b0;
      word_pending <= 1'b0;
      stalled <= sink_state == WORDS && !(word_valid === 1'b1) ? stalled + 1 : 0;
      if (stalled == 2500) begin
        error($sformatf("datagram stalled with %0d of %0d words left", words_left, datagram_size));
        sink_state <= TAKE;
        expect_first = 1'b1;
        resync = 1'b1;
        received.delete();
        datagram_sizes.delete();
      end else
      case (sink_state)
        TAKE:
          if (datagram_valid === 1'b1) begin
            datagram_is_last = datagram_last;
            datagram_size = datagram_words;
            if (datagram_first && !expect_first) error("first flag inside a fragment");
            if (!datagram_first && expect_first) error("fragment without a first flag");
            if (datagram_first) begin
              fragment_time = $realtime;
              if (received.size() != 0) received.delete();
              datagram_sizes.delete();
            end
            if (datagram_words == 9'd0 || datagram_words > 9'(DATAGRAM_WORDS))
              error($sformatf("datagram of %0d words", datagram_words));
            datagram_sizes.push_back(datagram_words);
            expect_first = datagram_last;
            datagram_read <= 1'b1;
            words_left <= datagram_words;
            sink_state <= WORDS;
            last_activity = $realtime;
          end
        WORDS:
          if (words_left == 0) begin
            sink_state <= SETTLE;
            if (datagram_is_last) fragment_done();
          end else if (word_valid === 1'b1 && !word_pending) begin
            received.push_back(word_data);
            word_read <= 1'b1;
            word_pending <= 1'b1;
            words_left <= words_left - 1;
            last_activity = $realtime;
          end
        default:
          sink_state <= TAKE;
      endcase
    end
  end

  function automatic bit same_fragment(input int length, input bit played);
    if (received.size() != length) return 1'b0;
    for (int index = 0; index < length; index++)
      if (received[index] !== (played ? play_words[index] : live_words[index])) return 1'b0;
    return 1'b1;
  endfunction

  // the received fragment against the played one after skipping some
  function automatic bit same_played(input int skip);
    int start;

    start = 0;
    for (int index = 0; index < skip; index++) start += play_lengths[index];
    if (received.size() != play_lengths[skip]) return 1'b0;
    for (int index = 0; index < received.size(); index++)
      if (received[index] !== play_words[start + index]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_split();
    int rest;

    rest = received.size();
    for (int index = 0; index < datagram_sizes.size(); index++) begin
      int wanted;

      wanted = rest > DATAGRAM_WORDS ? DATAGRAM_WORDS : rest;
      if (datagram_sizes[index] != wanted)
        error($sformatf("datagram %0d of a %0d-word fragment has %0d words, expected %0d",
                             index, received.size(), datagram_sizes[index], wanted));
      rest -= datagram_sizes[index];
    end
  endtask

  // each fragment must be the next live or the next played one, and lost
  // fragments are skipped only after a reset
  task automatic fragment_done();
    int dropped, skipped;

    check_split();
    skipped = 0;
    if (resync)
      while (skipped < 3 && skipped < play_lengths.size() && !same_played(skipped)) skipped++;
    if (skipped < play_lengths.size() && same_played(skipped)) begin
      for (int count = 0; count <= skipped; count++) begin
        for (int index = 0; index < play_lengths[0]; index++) void'(play_words.pop_front());
        void'(play_lengths.pop_front());
      end
      if (skipped != 0) $display("  %0.3f us: %0d played fragments lost to the reset", $realtime / 1000.0, skipped);
      resync = 1'b0;
      play_times.push_back(fragment_time);
      in_playback_run = play_lengths.size() != 0;
    end else begin
      if (in_playback_run) error("live fragment inside a playback run");
      dropped = 0;
      while (resync && live_lengths.size() != 0 && !same_fragment(live_lengths[0], 1'b0)) begin
        for (int index = 0; index < live_lengths[0]; index++) void'(live_words.pop_front());
        void'(live_lengths.pop_front());
        dropped++;
      end
      if (live_lengths.size() != 0 && same_fragment(live_lengths[0], 1'b0)) begin
        for (int index = 0; index < live_lengths[0]; index++) void'(live_words.pop_front());
        void'(live_lengths.pop_front());
        if (dropped != 0) $display("  %0.3f us: %0d live fragments lost to the reset", $realtime / 1000.0, dropped);
        resync = 1'b0;
      end else begin
        error($sformatf("received fragment of %0d words (header %h) is neither the next live nor the next played one",
                             received.size(), received.size() != 0 ? received[0] : 32'd0));
      end
    end
    received.delete();
    datagram_sizes.delete();
  endtask

  // waits until the sink has been quiet and every live fragment has arrived
  task automatic drain(input realtime limit);
    realtime start;

    start = $realtime;
    while ($realtime - start < limit && (live_lengths.size() != 0 || $realtime - last_activity < 20000.0)) #1000;
    if (live_lengths.size() != 0)
      error($sformatf("%0d live fragments not received, next header %h", live_lengths.size(), live_words[0]));
  endtask

  // status bits as seen on sys
  task automatic wait_status(input int bit_index, input bit value, input realtime limit, input string what);
    realtime start;

    start = $realtime;
    while (status[bit_index] !== value && $realtime - start < limit) @(negedge system_clock);
    if (status[bit_index] !== value) error($sformatf("%s not seen within %0.1f us", what, limit / 1000.0));
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string name);
    if (status[bit_index] !== value) error($sformatf("%s is %b, expected %b", name, status[bit_index], value));
  endtask

  // resets, each released on its own clock
  task automatic reset_domain(input int domain);
    case (domain)
      0: begin
        @(posedge system_clock);
        system_reset = 1'b1;
        #(RESET_LENGTH);
        @(posedge system_clock);
        system_reset = 1'b0;
      end
      1: begin
        @(posedge ethernet_clock);
        ethernet_reset = 1'b1;
        #(RESET_LENGTH);
        @(posedge ethernet_clock);
        ethernet_reset = 1'b0;
      end
      default: begin
        @(posedge sdram_clock);
        sdram_reset = 1'b1;
        #(RESET_LENGTH);
        @(posedge sdram_clock);
        sdram_reset = 1'b0;
      end
    endcase
  endtask

  // spy expectation: the fed words from one index on, written into a ring with wrap
  task automatic ring_image(input int first, input int last, input int ring);
    clear_image();
    for (int index = first; index < last; index++) begin
      image[(index - first) % ring] = fed[index];
      known[(index - first) % ring] = 1'b1;
    end
  endtask

  task automatic set_ring(input logic [22:0] start, input logic [23:0] stop, input int mode, input int count);
    write_register(SPY_START, 32'(start));
    write_register(SPY_END, 32'(stop));
    write_register(SPY_MODE, mode);
    write_register(SPY_COUNT, count);
  endtask

  task automatic enable_spy();
    @(negedge system_clock);
    spy_enable = 1'b1;
    #200;
  endtask

  task automatic disable_spy();
    @(negedge system_clock);
    spy_enable = 1'b0;
  endtask

  // playback checks
  task automatic expect_played(input int first_fragment, input int count, input int passes);
    for (int pass = 0; pass < passes; pass++)
      for (int fragment_index = first_fragment; fragment_index < first_fragment + count; fragment_index++) begin
        for (int index = 0; index < fragment_lengths[fragment_index]; index++)
          play_words.push_back(fed[fragment_starts[fragment_index] + index]);
        play_lengths.push_back(fragment_lengths[fragment_index]);
      end
  endtask

  // spacing is judged in a case of its own, so that the playback case still
  // shows the played contents when the timing is off
  int spacing_errors = 0;

  task automatic spacing_error(input string text);
    spacing_errors++;
    $display("  %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  task automatic check_spacing(input int period, input int region_fragments);
    realtime span;

    if (play_times.size() < 2) begin
      error($sformatf("%0d played fragments timed", play_times.size()));
      return;
    end
    for (int index = 1; index < play_times.size(); index++) begin
      span = play_times[index] - play_times[index - 1];
      if (span < 10.0 * period - 5000.0 || span > 10.0 * period + 5000.0)
        spacing_error($sformatf("played fragments %0d and %0d start %0.3f us apart, period %0.3f us", index - 1, index,
                        span / 1000.0, period / 100.0));
    end
    for (int index = region_fragments; index < play_times.size(); index++) begin
      span = play_times[index] - play_times[index - region_fragments];
      if (span < 10.0 * period * region_fragments - 200.0 || span > 10.0 * period * region_fragments + 200.0)
        spacing_error($sformatf("fragment %0d repeats %0.3f us after its last pass, expected %0.3f us", index,
                        span / 1000.0, period * region_fragments / 100.0));
    end
    span = (play_times[play_times.size() - 1] - play_times[0]) / (play_times.size() - 1);
    $display("  period %0d: mean start-to-start %0.3f us over %0d fragments", period, span / 1000.0, play_times.size());
  endtask

  // readback alongside a capture, with the efficiency counted meanwhile
  bit          readback = 1'b0;
  int          readback_words = 0;
  int          readback_errors = 0;
  logic [22:0] readback_start = 23'h200000;
  logic [31:0] readback_image [0:511];

  initial begin
    forever begin
      wait (readback);
      write_register(SDRAM_ADDRESS, 32'(readback_start));
      for (int index = 0; index < 512 && readback; index++) begin
        logic [31:0] value;

        access(1'b0, APERTURE + 16'(index % 256), 32'd0, value, BRIDGE_GAP);
        if (value !== readback_image[index]) begin
          readback_errors++;
          if (readback_errors <= 4)
            error($sformatf("readback word %0d is %h, expected %h", index, value, readback_image[index]));
        end
        readback_words++;
      end
    end
  end

  // case state
  logic [31:0] value, pointer_before, fragments_before;
  int          first_word, first_fragment, ring;
  realtime     started;

  task automatic check_defaults();
    start_case("register defaults");
    check_register(SPY_START, 32'd0, "SPY_START");
    check_register(SPY_END, 32'h800000, "SPY_END");
    check_register(SPY_MODE, 32'd0, "SPY_MODE");
    check_register(SPY_COUNT, 32'd1024, "SPY_COUNT");
    check_register(SDRAM_ADDRESS, 32'd0, "SDRAM_ADDRESS");
    check_register(PLAYBACK_START, 32'd0, "PLAYBACK_START");
    check_register(PLAYBACK_END, 32'd0, "PLAYBACK_END");
    check_register(PLAYBACK_PERIOD, 32'd1000, "PLAYBACK_PERIOD");
    check_register(PLAYBACK_REPEAT, 32'd0, "PLAYBACK_REPEAT");
    check_register(PLAYBACK_FRAGMENTS, 32'd0, "PLAYBACK_FRAGMENTS");
    check_register(SPY_FRAGMENTS, 32'd0, "SPY_FRAGMENTS");
    check_register(16'h004f, 32'd0, "unassigned 0x004f");
    expect_status(SDRAM_READY, 1'b0, "SDRAM_READY during the power-up wait");
    end_case();
  endtask

  // back-to-back fragments before the sdram is ready fill the spy FIFO
  task automatic check_overflow();
    start_case("spy overflow");
    first_word = fed.size();
    enable_spy();
    for (int index = 0; index < 4; index++) feed_new(FRAGMENT_WORDS, 1'b0);
    #1000;
    expect_status(SPY_OVERFLOW, 1'b1, "SPY_OVERFLOW");
    wait_status(SDRAM_READY, 1'b1, 400000.0, "SDRAM_READY");
    wait_status(SPY_RUNNING, 1'b0, 20000.0, "the end of the capture once its words are written");
    read_register(SPY_POINTER, value);
    $display("  %0d words captured before the overflow", value);

    // the 512 FIFO entries and the writer's block of eight with its stage
    if (value < 500 || value > 528) error($sformatf("SPY_POINTER %0d after the overflow of a 512-entry FIFO", value));
    if (value <= 528) begin
      ring_image(first_word, first_word + value, 16384);
      compare_region(23'd0, value, "overflow capture");
    end
    disable_spy();
    drain(200000.0);
    end_case();
  endtask

  task automatic check_aperture();
    start_case("aperture write and read");
    write_register(SDRAM_ADDRESS, 32'h200000);
    clear_image();
    for (int index = 0; index < 512; index++) begin
      readback_image[index] = $urandom;
      image[index] = readback_image[index];
      known[index] = 1'b1;
      write_register(APERTURE + 16'(index % 256), readback_image[index]);
    end
    check_register(SDRAM_ADDRESS, 32'h200200, "SDRAM_ADDRESS after 512 writes");
    compare_region(23'h200000, 512, "aperture words");
    check_register(SDRAM_ADDRESS, 32'h200200, "SDRAM_ADDRESS after 512 reads");
    write_register(SDRAM_ADDRESS, 32'h7fffff);
    write_register(APERTURE, 32'h13572468);
    write_register(APERTURE + 16'd1, 32'h24681357);
    check_register(SDRAM_ADDRESS, 32'd1, "SDRAM_ADDRESS after the wrap");
    clear_image();
    image[0] = 32'h13572468;
    image[1] = 32'h24681357;
    known[0] = 1'b1;
    known[1] = 1'b1;
    compare_region(23'h7fffff, 2, "words around the wrap");
    end_case();
  endtask

  // streamed aperture reads: an unaligned start, the rate with nothing else
  // running, and an sdr reset in the middle of a stream
  task automatic check_stream();
    int mismatches;
    real rate;

    start_case("streamed block read");
    write_register(SDRAM_ADDRESS, 32'h200003);
    read_stream(APERTURE + 16'h0003, 200);
    for (int index = 0; index < 200; index++)
      expect_value($sformatf("streamed word %0d", index), block[index], readback_image[index + 3]);
    check_register(SDRAM_ADDRESS, 32'h200003 + 200, "SDRAM_ADDRESS after 200 streamed words");

    // the rate counts each stream from its request to its last word, after a fresh start
    write_register(SDRAM_ADDRESS, 32'h200000);
    stream_time = 0.0;
    mismatches = 0;
    for (int pass = 0; pass < 4; pass++) begin
      read_stream(APERTURE, 256);
      for (int index = 0; index < 256; index++)
        if (pass < 2 && block[index] !== readback_image[256 * pass + index]) mismatches++;
    end
    rate = 4096.0 * 1000.0 / stream_time;
    $display("  1024 streamed words in %0.2f us of streams, %0.1f MB/s", stream_time / 1000.0, rate);
    if (mismatches != 0) error($sformatf("%0d streamed words differ", mismatches));
    if (rate < 78.4) error("streamed readback below 78.4 MB/s");

    write_register(SDRAM_ADDRESS, 32'h200000);
    fork
      read_stream(APERTURE, 256);
      begin
        wait (dut.bus_state == 1);
        repeat (60) @(negedge system_clock);
        if (dut.bus_state != 1 || dut.words_left == 8'd0) error("the sdr reset met no stream in progress");
        $display("  sdr reset with %0d words of the stream left", dut.words_left + 1);
        reset_domain(2);
      end
    join
    mismatches = 0;
    for (int index = 0; index < 256; index++)
      if (block[index] !== readback_image[index]) mismatches++;
    if (mismatches != 0) error($sformatf("%0d words of the stream across the sdr reset differ", mismatches));
    check_register(SDRAM_ADDRESS, 32'h200100, "SDRAM_ADDRESS after the stream across the sdr reset");
    end_case();
  endtask

  // capture at 100 kHz with the bridge reading back at full rate
  task automatic check_capture();
    start_case("capture at 100 kHz with readback");
    set_ring(23'h010000, 24'h800000, 0, 1024);
    enable_spy();
    expect_status(SPY_OVERFLOW, 1'b0, "SPY_OVERFLOW after spy enable");
    first_fragment = fragment_starts.size();
    first_word = fed.size();
    readback_words = 0;
    readback_errors = 0;
    part.start_measure();
    started = $realtime;
    readback = 1'b1;
    run_traffic(CAPTURED - 1);
    expect_status(SPY_RUNNING, 1'b1, "SPY_RUNNING during the capture");
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (100) @(negedge system_clock);
        disable_spy();
      end
    join
    #5000;
    part.measuring = 1'b0;
    readback = 1'b0;
    wait (!bus_busy);
    $display("  efficiency: %0d data cycles, %0d busy cycles, %0d cycles, %0d refreshes, %0d activates",
             part.data_cycles, part.busy_cycles, part.measured_cycles, part.measured_refreshes, part.measured_activates);
    $display("  efficiency: %0.1f %% of busy cycles, utilization %0.1f %%, readback %0d words in %0.1f us (%0.1f MB/s)",
             100.0 * part.data_cycles / part.busy_cycles, 100.0 * part.data_cycles / part.measured_cycles,
             readback_words, ($realtime - started) / 1000.0, 4.0 * readback_words * 1000.0 / ($realtime - started));
    if (100.0 * part.data_cycles / part.busy_cycles < 70.0) error("sdram efficiency below 70 %");
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING after spy enable is cleared");
    check_register(SPY_FRAGMENTS, CAPTURED, "SPY_FRAGMENTS");
    check_register(SPY_POINTER, 32'h010000 + CAPTURED * FRAGMENT_WORDS, "SPY_POINTER");
    expect_status(SPY_WRAPPED, 1'b0, "SPY_WRAPPED");
    ring_image(first_word, fed.size(), 16384);
    compare_region(23'h010000, CAPTURED * FRAGMENT_WORDS, "capture");
    drain(200000.0);
    end_case();
  endtask

  // ring modes on a ring of 1,000 words
  task automatic check_mode_0();
    start_case("spy mode 0, wrap at SPY_END");
    set_ring(23'h300000, 24'h300000 + 24'(ring), 0, 1024);
    enable_spy();
    first_word = fed.size();
    run_traffic(7);
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (50) @(negedge system_clock);
        expect_status(SPY_WRAPPED, 1'b1, "SPY_WRAPPED");
        disable_spy();
      end
    join
    #2000;
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING");
    check_register(SPY_FRAGMENTS, 8, "SPY_FRAGMENTS");
    check_register(SPY_POINTER, 32'h300000 + (8 * FRAGMENT_WORDS) % ring, "SPY_POINTER");
    ring_image(first_word, fed.size(), ring);
    compare_region(23'h300000, ring, "ring");
    end_case();
  endtask

  task automatic check_mode_1();
    start_case("spy mode 1, stop when full");
    set_ring(23'h300000, 24'h300000 + 24'(ring), 1, 1024);
    enable_spy();
    expect_status(SPY_WRAPPED, 1'b0, "SPY_WRAPPED after spy enable");
    first_word = fed.size();
    run_traffic(7);
    #2000;
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING");
    check_register(SPY_FRAGMENTS, ring / FRAGMENT_WORDS, "SPY_FRAGMENTS");
    expect_status(SPY_WRAPPED, 1'b0, "SPY_WRAPPED with the ring full");
    read_register(SPY_POINTER, value);
    $display("  SPY_POINTER %h with the ring full", value);
    ring_image(first_word, first_word + ring, ring);
    compare_region(23'h300000, ring, "ring");
    disable_spy();
    end_case();
  endtask

  task automatic check_mode_2();
    start_case("spy mode 2, SPY_COUNT fragments");
    set_ring(23'h300000, 24'h300000 + 24'(ring), 2, 3);
    enable_spy();
    first_word = fed.size();
    run_traffic(5);
    #2000;
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING");
    check_register(SPY_FRAGMENTS, 3, "SPY_FRAGMENTS");
    check_register(SPY_POINTER, 32'h300000 + 3 * FRAGMENT_WORDS, "SPY_POINTER");
    for (int index = 0; index < 3 * FRAGMENT_WORDS; index++) image[index] = fed[first_word + index];
    compare_region(23'h300000, ring, "ring");
    disable_spy();
    end_case();
  endtask

  task automatic check_mode_3();
    start_case("spy mode 3, SPY_COUNT fragments after an error word");
    set_ring(23'h300000, 24'h300000 + 24'(ring), 3, 2);
    enable_spy();
    first_word = fed.size();
    error_at = traffic_count + 2;
    run_traffic(7);
    error_at = -1;
    #2000;
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING");
    check_register(SPY_FRAGMENTS, 5, "SPY_FRAGMENTS");
    check_register(SPY_POINTER, 32'h300000 + 5 * FRAGMENT_WORDS + 1, "SPY_POINTER");
    ring_image(first_word, first_word + 5 * FRAGMENT_WORDS + 1, ring);
    compare_region(23'h300000, ring, "ring");
    disable_spy();
    drain(200000.0);
    end_case();
  endtask

  // playback region of three fragments, 196, 500 and 800 words
  task automatic check_playback();
    start_case("playback at two periods");
    set_ring(23'h400000, 24'h800000, 2, 3);
    enable_spy();
    first_fragment = fragment_starts.size();
    first_word = fed.size();
    feed_new(FRAGMENT_WORDS, 1'b0);
    feed_new(500, 1'b0);
    feed_new(800, 1'b0);
    #5000;
    disable_spy();
    drain(200000.0);
    check_register(SPY_POINTER, 32'h400000 + 1496, "SPY_POINTER of the playback region");
    write_register(PLAYBACK_START, 32'h400000);
    write_register(PLAYBACK_END, 32'h400000 + 1496);
    write_register(PLAYBACK_PERIOD, 2000);
    write_register(PLAYBACK_REPEAT, 2);
    play_times.delete();
    expect_played(first_fragment, 3, 2);
    @(negedge system_clock);
    playback_enable = 1'b1;
    wait_status(PLAYBACK_RUNNING, 1'b1, 20000.0, "PLAYBACK_RUNNING");
    feed_new(FRAGMENT_WORDS, 1'b0);
    feed_new(FRAGMENT_WORDS, 1'b0);
    wait_status(PLAYBACK_RUNNING, 1'b0, 300000.0, "the end of two passes");
    check_register(PLAYBACK_FRAGMENTS, 6, "PLAYBACK_FRAGMENTS");
    #30000;
    @(negedge system_clock);
    playback_enable = 1'b0;
    drain(200000.0);
    if (play_lengths.size() != 0) error($sformatf("%0d played fragments missing", play_lengths.size()));
    check_spacing(2000, 3);
    play_times.delete();
    write_register(PLAYBACK_PERIOD, 3500);
    write_register(PLAYBACK_REPEAT, 2);
    expect_played(first_fragment, 3, 2);
    @(negedge system_clock);
    playback_enable = 1'b1;
    wait_status(PLAYBACK_RUNNING, 1'b1, 20000.0, "PLAYBACK_RUNNING");
    wait_status(PLAYBACK_RUNNING, 1'b0, 400000.0, "the end of two passes");
    check_register(PLAYBACK_FRAGMENTS, 6, "PLAYBACK_FRAGMENTS");
    @(negedge system_clock);
    playback_enable = 1'b0;
    feed_new(FRAGMENT_WORDS, 1'b0);
    drain(200000.0);
    if (play_lengths.size() != 0) error($sformatf("%0d played fragments missing", play_lengths.size()));
    check_spacing(3500, 3);
    end_case();
  endtask

  task automatic check_playback_spacing();
    start_case("playback start-to-start spacing");
    if (spacing_errors != 0) error($sformatf("%0d played fragment starts off PLAYBACK_PERIOD", spacing_errors));
    end_case();
  endtask

  // playback set while the spy runs stops the capture, which keeps its words
  task automatic check_playback_stops_spy();
    start_case("playback during a capture");
    set_ring(23'h500000, 24'h800000, 0, 1024);
    write_register(PLAYBACK_PERIOD, 2000);
    write_register(PLAYBACK_REPEAT, 1);
    enable_spy();
    first_word = fed.size();
    run_traffic(3);
    play_times.delete();
    expect_played(first_fragment, 3, 1);
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (60) @(negedge system_clock);
        playback_enable = 1'b1;
      end
    join
    #3000;
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING once playback is enabled");
    read_register(SPY_POINTER, pointer_before);
    expect_value("SPY_POINTER at the stop", pointer_before, 32'h500000 + 4 * FRAGMENT_WORDS);
    feed_new(FRAGMENT_WORDS, 1'b0);
    wait_status(PLAYBACK_RUNNING, 1'b0, 300000.0, "the end of the pass");
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING while playback is enabled");
    check_register(SPY_POINTER, pointer_before, "SPY_POINTER after the playback");
    check_register(SPY_FRAGMENTS, 4, "SPY_FRAGMENTS after the playback");
    @(negedge system_clock);
    playback_enable = 1'b0;
    disable_spy();
    drain(200000.0);
    ring_image(first_word, first_word + 4 * FRAGMENT_WORDS, 16384);
    compare_region(23'h500000, 4 * FRAGMENT_WORDS, "capture after the playback");
    end_case();
  endtask

  task automatic check_enable_together();
    start_case("spy and playback enabled together");
    read_register(SPY_POINTER, pointer_before);
    play_times.delete();
    expect_played(first_fragment, 3, 1);
    @(negedge system_clock);
    spy_enable = 1'b1;
    playback_enable = 1'b1;
    feed_new(FRAGMENT_WORDS, 1'b0);
    wait_status(PLAYBACK_RUNNING, 1'b1, 20000.0, "PLAYBACK_RUNNING");
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING");
    wait_status(PLAYBACK_RUNNING, 1'b0, 300000.0, "the end of the pass");
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING");
    @(negedge system_clock);
    playback_enable = 1'b0;
    spy_enable = 1'b0;
    drain(200000.0);
    compare_region(23'h500000, 4 * FRAGMENT_WORDS, "capture");
    read_register(SPY_POINTER, value);
    read_register(SPY_FRAGMENTS, fragments_before);
    $display("  SPY_POINTER %h before and %h after, SPY_FRAGMENTS %0d", pointer_before, value, fragments_before);
    end_case();
  endtask

  // an aperture read of the word the spy is writing returns the old or the new word
  task automatic check_read_collision();
    start_case("aperture read against a spy write");
    write_register(SDRAM_ADDRESS, 32'h600000 + 100);
    write_register(APERTURE, 32'h0badcafe);
    set_ring(23'h600000, 24'h800000, 2, 1);
    enable_spy();
    first_word = fed.size();
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      repeat (12) begin
        write_register(SDRAM_ADDRESS, 32'h600000 + 100);
        read_register(APERTURE, value);
        if (value !== 32'h0badcafe && value !== fed[first_word + 100])
          error($sformatf("read %h, neither the old word nor the new %h", value, fed[first_word + 100]));
      end
    join
    #2000;
    disable_spy();
    check_register(SDRAM_ADDRESS, 32'h600000 + 101, "SDRAM_ADDRESS");
    write_register(SDRAM_ADDRESS, 32'h600000 + 100);
    read_register(APERTURE, value);
    expect_value("word after the capture", value, fed[first_word + 100]);
    drain(200000.0);
    end_case();
  endtask

  // an aperture write and a spy write to one block each write their own words only
  task automatic check_write_collision();
    start_case("aperture write against a spy write");
    set_ring(23'h610000, 24'h800000, 2, 1);
    enable_spy();
    first_word = fed.size();
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (140) @(negedge system_clock);
        write_register(SDRAM_ADDRESS, 32'h610000 + 150);
        write_register(APERTURE, 32'h5eed0150);
        write_register(SDRAM_ADDRESS, 32'h610000 + 199);
        write_register(APERTURE, 32'h5eed0199);
      end
    join
    #2000;
    disable_spy();
    write_register(SDRAM_ADDRESS, 32'h610000 + 144);
    for (int index = 144; index < 152; index++) begin
      read_register(APERTURE, value);
      if (index == 150) begin
        if (value !== 32'h5eed0150 && value !== fed[first_word + index])
          error($sformatf("word 150 is %h, neither the aperture word nor the spy word %h", value, fed[first_word + index]));
      end else begin
        expect_value($sformatf("spy word %0d next to the aperture write", index), value, fed[first_word + index]);
      end
    end
    write_register(SDRAM_ADDRESS, 32'h610000 + 199);
    read_register(APERTURE, value);
    expect_value("aperture word beyond the capture", value, 32'h5eed0199);
    drain(200000.0);
    end_case();
  endtask

  // clearing and setting spy enable within one fragment ends the capture after
  // that fragment and starts a new one at SPY_START with the next
  task automatic check_restart();
    start_case("spy enable cleared and set within one fragment");
    set_ring(23'h620000, 24'h800000, 0, 1024);
    enable_spy();
    first_word = fed.size();
    feed_new(FRAGMENT_WORDS, 1'b0);
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (60) @(negedge system_clock);
        spy_enable = 1'b0;
        repeat (2) @(negedge system_clock);
        spy_enable = 1'b1;
      end
    join
    #3000;
    feed_new(FRAGMENT_WORDS, 1'b0);
    #2000;
    disable_spy();
    wait_status(SPY_RUNNING, 1'b0, 20000.0, "the end of the capture");
    check_register(SPY_FRAGMENTS, 1, "SPY_FRAGMENTS of the new capture");
    check_register(SPY_POINTER, 32'h620000 + FRAGMENT_WORDS, "SPY_POINTER of the new capture");
    ring_image(first_word, first_word + 2 * FRAGMENT_WORDS, 16384);
    for (int index = 0; index < FRAGMENT_WORDS; index++) image[index] = fed[first_word + 2 * FRAGMENT_WORDS + index];
    compare_region(23'h620000, 2 * FRAGMENT_WORDS, "old and new capture");
    drain(200000.0);
    end_case();
  endtask

  // resets, each in mid-traffic and followed by an access in the first sys cycle after it
  task automatic check_sdr_reset_capture();
    start_case("sdr reset in mid-capture");
    set_ring(23'h010000, 24'h800000, 0, 1024);
    write_register(SDRAM_ADDRESS, 32'h200000);
    enable_spy();
    first_word = fed.size();
    run_traffic(3);
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (80) @(negedge system_clock);
        reset_domain(2);
      end
    join
    @(negedge system_clock);
    access(1'b0, APERTURE, 32'd0, value, 0);
    expect_value("aperture read in the first cycle after the sdr reset", value, readback_image[0]);
    check_register(SPY_START, 32'h010000, "SPY_START after the sdr reset");
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING after the sdr reset");
    wait_status(SDRAM_READY, 1'b1, 400000.0, "SDRAM_READY after the sdr reset");
    ring_image(first_word, first_word + 3 * FRAGMENT_WORDS, 16384);
    compare_region(23'h010000, 3 * FRAGMENT_WORDS, "words written before the sdr reset");
    clear_image();
    for (int index = 0; index < 512; index++) begin
      image[index] = readback_image[index];
      known[index] = 1'b1;
    end
    compare_region(23'h200000, 512, "aperture words after the sdr reset");
    disable_spy();
    drain(200000.0);
    end_case();
  endtask

  task automatic check_sdr_reset_playback();
    start_case("sdr reset in mid-playback");
    write_register(PLAYBACK_PERIOD, 2000);
    write_register(PLAYBACK_REPEAT, 0);
    play_times.delete();
    expect_played(first_fragment, 3, 2);
    @(negedge system_clock);
    playback_enable = 1'b1;
    started = $realtime;
    while (play_times.size() < 2 && $realtime - started < 200000.0) #1000;
    if (play_times.size() < 2) error("playback did not start");
    #3000;
    fork
      reset_domain(2);
      begin
        wait (sdram_reset === 1'b1);
        wait (sdram_reset === 1'b0);
        @(negedge system_clock);
        access(1'b0, PLAYBACK_PERIOD, 32'd0, value, 0);
        expect_value("PLAYBACK_PERIOD read in the first cycle after the sdr reset", value, 2000);
      end
    join
    #2000;
    expect_status(PLAYBACK_RUNNING, 1'b0, "PLAYBACK_RUNNING after the sdr reset");
    @(negedge system_clock);
    playback_enable = 1'b0;
    #30000;
    play_lengths.delete();
    play_words.delete();
    in_playback_run = 1'b0;
    run_traffic(2);
    drain(400000.0);
    end_case();
  endtask

  task automatic check_sys_reset();
    start_case("sys reset in mid-capture");
    set_ring(23'h010000, 24'h800000, 0, 1024);
    enable_spy();
    first_word = fed.size();
    run_traffic(2);
    drain(100000.0);
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (80) @(negedge system_clock);
        reset_domain(0);
        @(negedge system_clock);
        access(1'b0, SPY_START, 32'd0, value, 0);
        expect_value("SPY_START read in the first cycle after the sys reset", value, 32'h010000);
      end
    join
    resync = 1'b1;
    #3000;
    expect_status(SPY_RUNNING, 1'b0, "SPY_RUNNING after the sys reset");
    ring_image(first_word, first_word + 2 * FRAGMENT_WORDS, 16384);
    compare_region(23'h010000, 2 * FRAGMENT_WORDS, "words written before the sys reset");
    check_register(SPY_END, 32'h800000, "SPY_END after the sys reset");
    disable_spy();
    run_traffic(2);
    drain(400000.0);
    end_case();
  endtask

  task automatic check_eth_reset();
    start_case("eth reset in mid-traffic");
    set_ring(23'h010000, 24'h800000, 0, 1024);
    enable_spy();
    first_word = fed.size();
    run_traffic(2);
    fork
      feed_new(FRAGMENT_WORDS, 1'b0);
      begin
        repeat (150) @(negedge system_clock);
        reset_domain(1);
        @(negedge system_clock);
        access(1'b0, SPY_MODE, 32'd0, value, 0);
        expect_value("SPY_MODE read in the first cycle after the eth reset", value, 32'd0);
      end
    join
    run_traffic(3);
    expect_status(SPY_RUNNING, 1'b1, "SPY_RUNNING after the eth reset");
    disable_spy();
    #3000;
    check_register(SPY_FRAGMENTS, 6, "SPY_FRAGMENTS across the eth reset");
    ring_image(first_word, fed.size(), 16384);
    compare_region(23'h010000, fed.size() - first_word, "capture across the eth reset");
    drain(400000.0);
    end_case();
  endtask

  // an eth reset drops the played fragment in the playback buffer, and only whole ones follow
  task automatic check_eth_reset_playback();
    start_case("eth reset in mid-playback");
    write_register(PLAYBACK_PERIOD, 2000);
    write_register(PLAYBACK_REPEAT, 0);
    play_times.delete();
    expect_played(first_fragment, 3, 3);
    @(negedge system_clock);
    playback_enable = 1'b1;
    started = $realtime;
    while ((play_times.size() < 2 || received.size() < 100) && $realtime - started < 200000.0) #100;
    if (received.size() < 100) error("no third played fragment to cut");
    fork
      reset_domain(1);
      begin
        wait (ethernet_reset === 1'b1);
        wait (ethernet_reset === 1'b0);
        @(negedge system_clock);
        access(1'b0, PLAYBACK_REPEAT, 32'd0, value, 0);
        expect_value("PLAYBACK_REPEAT read in the first cycle after the eth reset", value, 32'd0);
      end
    join
    started = $realtime;
    while (play_times.size() < 5 && $realtime - started < 200000.0) #1000;
    if (play_times.size() < 5) error($sformatf("%0d played fragments, playback did not go on after the eth reset",
                                               play_times.size()));
    expect_status(PLAYBACK_RUNNING, 1'b1, "PLAYBACK_RUNNING after the eth reset");
    @(negedge system_clock);
    playback_enable = 1'b0;
    wait_status(PLAYBACK_RUNNING, 1'b0, 100000.0, "the end of the playback");
    #30000;
    play_lengths.delete();
    play_words.delete();
    in_playback_run = 1'b0;
    run_traffic(2);
    drain(400000.0);
    end_case();
  endtask

  // Where each spy burst meets the aperture read-ahead: its block in a read
  // burst granted and not yet done (fetched), in the read-ahead FIFO, or
  // holding the word at the FIFO's sys output (at sys).
  localparam int FETCHED = 0, IN_FIFO = 1, AT_SYS = 2;

  int          stage_hits [3] = '{0, 0, 0};
  logic [19:0] reads_in_flight [$];

  always @(negedge sdram_clock) begin
    if (dut.access_grant && !dut.access_write)
      reads_in_flight.push_back(dut.access_block);
    if (dut.read_valid && !dut.read_for_playback && dut.read_index == 3'd7 && dut.access.bursts_in_flight != '0 &&
        reads_in_flight.size() != 0)
      void'(reads_in_flight.pop_front());
    if (sdram_reset) reads_in_flight.delete();

    if (dut.spy_grant) begin
      bit in_flight;

      in_flight = 1'b0;
      foreach (reads_in_flight[index]) if (reads_in_flight[index] == dut.spy_block) in_flight = 1'b1;
      if (in_flight)
        stage_hits[FETCHED]++;
      else if (dut.ahead_valid && dut.current && dut.sdram_address[22:3] == dut.spy_block)
        stage_hits[AT_SYS]++;
      else if (dut.spy_block >= dut.sdram_address[22:3] && dut.spy_block < dut.access.fetch_block)
        stage_hits[IN_FIFO]++;
    end
  end

  logic [31:0] old_image [0:511];

  // SPY_POINTER read until it shows every word of a pass
  task automatic wait_pointer(input logic [22:0] wanted, output logic [31:0] pointer);
    realtime start;

    start = $realtime;
    read_register(SPY_POINTER, pointer);
    while (pointer < 32'(wanted) && $realtime - start < 20000.0) read_register(SPY_POINTER, pointer);
    if (pointer < 32'(wanted)) error($sformatf("SPY_POINTER %h, expected %h", pointer, wanted));
  endtask

  // a spy pass of the given words from a new SPY_START, with the spy stopped before it
  task automatic spy_pass(input logic [22:0] start, input int words);
    disable_spy();
    wait_status(SPY_RUNNING, 1'b0, 20000.0, "the end of the previous pass");
    write_register(SPY_START, 32'(start));
    enable_spy();
    feed_new(words, 1'b0);
  endtask

  // words read after a SPY_POINTER read: below the value the spy's word, at or past it the old or the new one
  task automatic compare_after_pointer(input logic [22:0] region, input logic [22:0] first, input int count,
                                       input logic [31:0] pointer, input string what);
    read_stream(APERTURE, count);
    for (int index = 0; index < count; index++) begin
      int offset;

      offset = int'(first - region) + index;
      if (32'(first) + 32'(index) < pointer) begin
        if (block[index] !== image[offset])
          error($sformatf("%s: word %h read after SPY_POINTER %h is %h, the spy wrote %h (old word %h)", what,
                          first + 23'(index), pointer, block[index], image[offset], old_image[offset % 512]));
      end else if (block[index] !== image[offset] && block[index] !== old_image[offset % 512]) begin
        error($sformatf("%s: word %h past SPY_POINTER %h is %h, neither the old %h nor the new %h", what,
                        first + 23'(index), pointer, block[index], old_image[offset % 512], image[offset]));
      end
    end
  endtask

  // image holds the spy's words of the region, old_image the words before the pass
  task automatic note_pass(input logic [22:0] region, input logic [22:0] start, input int first, input int words);
    for (int index = 0; index < words; index++) begin
      int offset;

      offset = int'(start - region) + index;
      old_image[offset % 512] = image[offset];
      image[offset] = fed[first + index];
      known[offset] = 1'b1;
    end
  endtask

  // A spy write lands on a word held by the read-ahead at each of its stages,
  // then SPY_POINTER and the word are read. The read-ahead started at the
  // last word of a block holds that word at sys and four blocks more, so the
  // first pass meets a block five below the next fetch.
  task automatic check_read_ahead_overwrite();
    localparam logic [22:0] REGION = 23'h680000;
    int          first;
    logic [31:0] pointer;
    int          hits_before [3];

    start_case("spy write over the read-ahead at each stage");
    hits_before = stage_hits;
    clear_image();
    for (int index = 0; index < 512; index++) old_image[index] = 32'hx;

    // old words under the whole region
    set_ring(REGION, 24'h800000, 0, 1024);
    enable_spy();
    first = fed.size();
    feed_new(512, 1'b0);
    note_pass(REGION, REGION, first, 512);
    wait_pointer(REGION + 23'd512, pointer);

    // at sys: the read-ahead at word 87 and the spy over words 0 to 87
    disable_spy();
    wait_status(SPY_RUNNING, 1'b0, 20000.0, "the end of the first pass");
    write_register(SDRAM_ADDRESS, 32'(REGION + 23'd87));
    #3000;
    first = fed.size();
    spy_pass(REGION, 88);
    note_pass(REGION, REGION, first, 88);
    wait_pointer(REGION + 23'd88, pointer);
    compare_after_pointer(REGION, REGION + 23'd87, 24, pointer, "at sys");

    // in the fifo: the read-ahead at word 159, the spy over words 160 to 175
    write_register(SDRAM_ADDRESS, 32'(REGION + 23'd159));
    #3000;
    first = fed.size();
    spy_pass(REGION + 23'd160, 16);
    note_pass(REGION, REGION + 23'd160, first, 16);
    wait_pointer(REGION + 23'd176, pointer);
    compare_after_pointer(REGION, REGION + 23'd159, 32, pointer, "in the FIFO");

    // fetched: the read-ahead waits at the spy's half-written block until a
    // read asks for a word of it, and the spy ends the block a few cycles later
    for (int delay = 0; delay < 24; delay++) begin
      logic [22:0] start;
      logic [31:0] word;

      start = REGION + 23'd256 + 23'(8 * delay);
      first = fed.size();
      spy_pass(start, 4);
      note_pass(REGION, start, first, 4);
      wait_pointer(start + 23'd4, pointer);
      write_register(SDRAM_ADDRESS, 32'(start));
      #1000;
      first = fed.size();
      fork
        read_register(APERTURE, word);
        begin
          repeat (BRIDGE_GAP + delay) @(negedge system_clock);
          feed_new(4, 1'b0);
        end
      join
      expect_value($sformatf("word %h below SPY_POINTER %h", start, pointer), word, image[int'(start - REGION)]);
      note_pass(REGION, start + 23'd4, first, 4);
      wait_pointer(start + 23'd8, pointer);
      compare_after_pointer(REGION, start + 23'd1, 7, pointer, $sformatf("fetched, delay %0d", delay));
    end

    $display("  spy bursts over the read-ahead: %0d fetched, %0d in the FIFO, %0d at sys",
             stage_hits[FETCHED] - hits_before[FETCHED], stage_hits[IN_FIFO] - hits_before[IN_FIFO],
             stage_hits[AT_SYS] - hits_before[AT_SYS]);
    for (int stage = 0; stage < 3; stage++)
      if (stage_hits[stage] == hits_before[stage]) error($sformatf("no spy burst met the read-ahead at stage %0d", stage));
    disable_spy();
    drain(200000.0);
    end_case();
  endtask

  // sdr resets at many phases of the count snapshot while SPY_POINTER,
  // SPY_FRAGMENTS and PLAYBACK_FRAGMENTS are read back to back; each read is
  // the count before the reset or zero, and zero once zero has been read
  task automatic check_sdr_reset_counts();
    localparam logic [22:0] REGION = 23'h2ffe00;
    logic [31:0] old_value [3], seen;
    logic [15:0] count_address [3];
    bit          cleared [3];
    int          reads, cleared_reads;

    start_case("sdr resets during count snapshot reads");
    count_address = '{SPY_POINTER, SPY_FRAGMENTS, PLAYBACK_FRAGMENTS};
    reads = 0;
    cleared_reads = 0;
    for (int trial = 0; trial < 16; trial++) begin
      wait_status(SDRAM_READY, 1'b1, 400000.0, "SDRAM_READY");
      disable_spy();
      wait_status(SPY_RUNNING, 1'b0, 20000.0, "the end of the previous capture");
      set_ring(REGION, 24'h800000, 0, 1024);
      enable_spy();
      feed_new(100 + 37 * trial, 1'b0);
      feed_new(60, 1'b0);
      wait_pointer(REGION + 23'(160 + 37 * trial), old_value[0]);
      disable_spy();
      wait_status(SPY_RUNNING, 1'b0, 20000.0, "the end of the capture");
      for (int index = 0; index < 3; index++) begin
        read_register(count_address[index], old_value[index]);
        cleared[index] = 1'b0;
      end
      expect_value("SPY_FRAGMENTS before the reset", old_value[1], 2);
      fork
        begin
          realtime start;

          start = $realtime;
          while ($realtime - start < RESET_LENGTH + 3000.0)
            for (int index = 0; index < 3; index++) begin
              access(1'b0, count_address[index], 32'd0, seen, 0);
              reads++;
              if (seen === 32'd0 && old_value[index] !== 32'd0) begin
                cleared[index] = 1'b1;
                cleared_reads++;
              end else if (seen !== old_value[index] || cleared[index])
                error($sformatf("trial %0d: register %h read as %h across an sdr reset, %h before it%s", trial,
                                count_address[index], seen, old_value[index], cleared[index] ? " and zero since" : ""));
            end
        end
        begin
          #(400.0 + 13.7 * trial);
          sdram_reset = 1'b1;
          #(RESET_LENGTH);
          @(posedge sdram_clock);
          sdram_reset = 1'b0;
        end
      join
      for (int index = 0; index < 3; index++)
        check_register(count_address[index], 32'd0, $sformatf("register %h after the sdr reset", count_address[index]));
    end
    $display("  %0d reads across 16 sdr resets, %0d of them cleared", reads, cleared_reads);
    drain(200000.0);
    end_case();
  endtask

  initial begin
    #(200.0);
    oscillator_reset = 1'b0;
    fork
      begin @(posedge system_clock); system_reset = 1'b0; end
      begin @(posedge ethernet_clock); ethernet_reset = 1'b0; end
      begin @(posedge sdram_clock); sdram_reset = 1'b0; end
    join
    repeat (20) @(negedge system_clock);

    check_defaults();
    check_overflow();
    check_aperture();
    check_stream();
    check_capture();
    ring = 1000;
    check_mode_0();
    check_mode_1();
    check_mode_2();
    check_mode_3();
    check_playback();
    check_playback_spacing();
    check_playback_stops_spy();
    check_enable_together();
    check_read_collision();
    check_read_ahead_overwrite();
    check_write_collision();
    check_restart();
    check_sdr_reset_capture();
    check_sdr_reset_playback();
    check_sys_reset();
    check_eth_reset();
    check_eth_reset_playback();
    check_sdr_reset_counts();

    part.final_check();
    if (part.errors != 0) failed++;
    $display("sdram: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram: failures");
    $finish;
  end

  // a run that hangs fails
  initial begin
    #(30.0e6);
    $display("case %s timed out", case_name);
    $display("FAIL");
    $fatal(1, "sdram: time limit");
  end

endmodule
