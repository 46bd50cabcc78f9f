`timescale 1ns / 1ps

module sdram_mix_tb;

  localparam int  FRAGMENT_WORDS = 196;
  localparam real TRIGGER_SPACING = 10000.0;
  localparam int  WINDOW_FRAGMENTS = 50;
  localparam int  BLOCK_WORDS = 256;
  localparam int  BRIDGE_WORDS = 512;

  // sys cycles that the register bridge spends between two block reads on
  // the reply header, the source words, the next command and the room check
  localparam int  BRIDGE_GAP = 18;
  localparam real TARGET_EFFICIENCY = 70.0;

  // the readback rate that the host asks for, in MB/s
`ifndef READBACK_RATE
  `define READBACK_RATE 78.4
`endif
  localparam real READBACK_RATE = `READBACK_RATE;
  localparam real WORD_SPACING = 4000.0 / READBACK_RATE;

  // clocks and resets
  logic system_clock = 1'b0, ethernet_clock = 1'b0, sdram_clock = 1'b0;
  logic oscillator_reset = 1'b1, system_reset = 1'b1, ethernet_reset = 1'b1, sdram_reset = 1'b1;

  always #8.333 system_clock = !system_clock;
  always #4 ethernet_clock = !ethernet_clock;
  always #5 sdram_clock = !sdram_clock;

  // builder side
  logic        fragment_write = 1'b0;
  logic [31:0] fragment_word = 32'd0;
  logic        spy_enable = 1'b0;

  // register port
  logic        register_request = 1'b0, register_write = 1'b0;
  logic [15:0] register_address = 16'd0;
  logic [31:0] register_write_data = 32'd0;
  logic [7:0]  register_length = 8'd0;
  logic        register_reply;
  logic [31:0] register_read_data;
  logic [4:0]  status;

  // sdram pins
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  /* verilator lint_off PINCONNECTEMPTY */
  sdram_unit dut (
    .oscillator_reset, .system_clock, .system_reset,
    .fragment_write, .fragment_word, .spy_enable, .playback_enable(1'b0),
    .register_request, .register_write, .register_address, .register_write_data, .register_length,
    .register_reply, .register_read_data, .status,
    .ethernet_clock, .ethernet_reset,
    .builder_datagram_cut(1'b0), .builder_datagram_valid(1'b0), .builder_datagram_words(9'd0), .builder_datagram_first(1'b0),
    .builder_datagram_last(1'b0), .builder_datagram_read(), .builder_word_data(32'd0), .builder_word_valid(1'b0),
    .builder_word_read(),
    .datagram_valid(), .datagram_words(), .datagram_first(), .datagram_last(), .datagram_read(1'b0),
    .word_data(), .word_valid(), .word_read(1'b0),
    .sdram_clock, .sdram_clock_shifted(sdram_clock), .sdram_reset,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sdram_model #(.BOARD_DELAY(4.5), .RETURN_DELAY(0.5)) part (
    .clock(sdram_clk), .clock_enable(sdram_cke), .chip_select_n(sdram_cs_n), .row_strobe_n(sdram_ras_n),
    .column_strobe_n(sdram_cas_n), .write_enable_n(sdram_we_n), .address(sdram_a), .bank(sdram_ba),
    .mask(sdram_dqm), .data(sdram_dq)
  );

  localparam logic [15:0] SPY_START = 16'h0040, SPY_END = 16'h0041, SPY_MODE = 16'h0042, SPY_POINTER = 16'h0044,
                          SDRAM_ADDRESS = 16'h0046, APERTURE = 16'h0100;

  localparam int SDRAM_READY = 0, SPY_OVERFLOW = 3;

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("  %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  // register access, one at a time
  bit bus_busy = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] result);
    int waited;

    while (bus_busy) @(negedge system_clock);

    // a call from between two edges would otherwise drop its pulse
    @(negedge system_clock);
    bus_busy = 1'b1;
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
      error($sformatf("no reply to the access of %h", address));
      result = 32'hdeadbeef;
    end else
      result = register_read_data;
    bus_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;

    access(1'b1, address, value, ignored);
  endtask

  // fragments at 100 kHz, one word per sys cycle as the builder writes them
  logic [31:0] fed [$];
  int          event_number = 1;
  bit          traffic = 1'b0;
  realtime     fragment_started [$];

  function automatic logic [31:0] measurement();
    return {3'b010, 1'b0, 28'($urandom)};
  endfunction

  task automatic feed_fragment();
    logic [31:0] words [$];
    logic [23:0] number;
    logic [11:0] bunch;

    number = 24'(event_number);
    bunch = 12'($urandom % 3564);
    event_number++;
    words.push_back({8'he0, number});
    words.push_back({8'he1, 3'd0, 9'd0, bunch});
    for (int link = 0; link < 32; link++) begin
      words.push_back({3'b001, 5'(link), number[11:0], bunch});
      for (int index = 0; index < 4; index++) words.push_back(measurement());
      words.push_back({3'b100, 1'b0, 4'd0, number[11:0], 12'd6});
    end
    words.push_back({4'b1101, 4'd2, 15'd0, 9'd1});
    words.push_back({4'b1111, 8'd0, 20'(FRAGMENT_WORDS)});

    fragment_started.push_back($realtime);
    foreach (words[index]) begin
      @(negedge system_clock);
      fragment_write = 1'b1;
      fragment_word = words[index];
      fed.push_back(words[index]);
    end
    @(negedge system_clock);
    fragment_write = 1'b0;
  endtask

  initial begin
    forever begin
      realtime slot;

      wait (traffic);
      slot = $realtime;
      feed_fragment();
      if ($realtime < slot + TRIGGER_SPACING) #(slot + TRIGGER_SPACING - $realtime);
    end
  end

  // host readback
  // A block's words reach the host only when its last word is in, because
  // the bridge commits a reply whole. A host that finds no word waits, and
  // never makes up the time.
  logic [31:0] bridge_words [$];
  logic [22:0] bridge_addresses [$];
  logic [31:0] bridge_limits [$];
  int          bridge_held = 0;
  logic [22:0] spy_start_address = 23'd0;
  int          readback_errors = 0;

  // The host reads the ring from next_read on, below the pointer it last read
  // and ahead_words beyond it. A word at or past that pointer may still hold
  // what the sdram held before the capture, which is zero.
  int          ahead_words = 0;
  longint      words_past = 0, words_old = 0;
  bit          reading = 1'b0;
  bit          restart = 1'b0;
  logic [22:0] next_read, restart_address;
  logic [31:0] pointer_seen;
  int          far_lag;

  task automatic bridge_block(input int count);
    logic [31:0] words [$];
    int          waited;

    while (bridge_held + count + 7 > BRIDGE_WORDS && !restart) @(negedge system_clock);
    if (restart) return;
    bridge_held += count;
    repeat (BRIDGE_GAP) @(negedge system_clock);
    while (bus_busy) @(negedge system_clock);
    bus_busy = 1'b1;
    register_request = 1'b1;
    register_write = 1'b0;
    register_address = APERTURE;
    register_length = 8'(count - 1);
    @(negedge system_clock);
    register_request = 1'b0;
    register_length = 8'd0;
    waited = 0;
    while (words.size() < count && waited < 100000) begin
      if (register_reply === 1'b1) begin
        words.push_back(register_read_data);
        waited = 0;
      end
      @(negedge system_clock);
      waited++;
    end
    if (words.size() < count) error($sformatf("%0d of %0d block words", words.size(), count));
    bus_busy = 1'b0;
    foreach (words[index]) begin
      bridge_words.push_back(words[index]);
      bridge_addresses.push_back(next_read + 23'(index));
      bridge_limits.push_back(pointer_seen);
    end
    next_read += 23'(count);
  endtask

  initial begin
    forever begin
      int available, count;

      wait (reading);
      if (restart) begin
        next_read = restart_address;
        write_register(SDRAM_ADDRESS, 32'(next_read));
        bridge_words.delete();
        bridge_addresses.delete();
        bridge_limits.delete();
        bridge_held = 0;
        restart = 1'b0;
      end
      available = int'(pointer_seen) - 8 + ahead_words - int'(next_read);
      if (available < 8) begin
        access(1'b0, SPY_POINTER, 32'd0, pointer_seen);
        available = int'(pointer_seen) - 8 + ahead_words - int'(next_read);
        if (available < 8) begin
          #1000;
          continue;
        end
      end
      count = available > BLOCK_WORDS ? BLOCK_WORDS : available;
      bridge_block(count);
    end
  end

  // paced host
  bit      consuming = 1'b0;
  bit      host_started = 1'b0;
  realtime due;
  longint  host_words = 0;
  realtime host_waited = 0.0;

  always @(negedge system_clock) begin
    if (!consuming) begin
      host_started = 1'b0;
    end else if (!host_started) begin
      if (bridge_words.size() != 0) begin
        host_started = 1'b1;
        due = $realtime;
      end
    end
    if (consuming && host_started && $realtime >= due) begin
      if (bridge_words.size() != 0) begin
        logic [31:0] word, limit;
        logic [22:0] address;
        int          offset;
        bit          old;

        word = bridge_words.pop_front();
        address = bridge_addresses.pop_front();
        limit = bridge_limits.pop_front();
        bridge_held--;
        offset = int'(address - spy_start_address);
        old = 32'(address) >= limit && word === 32'd0;
        if (32'(address) >= limit) words_past++;
        if (old) words_old++;
        if (!old && (offset >= fed.size() || word !== fed[offset])) begin
          readback_errors++;
          if (readback_errors <= 4)
            error($sformatf("readback word at %h is %h, expected %h, host at %h", address, word,
                            offset < fed.size() ? fed[offset] : 32'hx, next_read));
        end
        host_words++;
        due += WORD_SPACING;
      end else begin
        host_waited += $realtime - due;
        due = $realtime;
      end
    end
  end

  // +trace=<us> prints the command timeline of 400 sdr cycles from that time
  realtime trace_from = 0.0;
  int      trace_cycles = 0;

  function automatic string command_name(input logic [3:0] command);
    case (command)
      4'b0011: return "ACT ";
      4'b0101: return "READ";
      4'b0100: return "WRIT";
      4'b0010: return "PRE ";
      4'b0001: return "REF ";
      4'b0000: return "MODE";
      default: return "    ";
    endcase
  endfunction

  initial begin
    real from;

    if ($value$plusargs("trace=%f", from)) begin
      trace_from = from * 1000.0;
      trace_cycles = 400;
    end
  end

  // cycle accounting on sdr
  // Cycles are counted on the controller's command timeline, with read data
  // two cycles after its column command. The read-ahead's room test repeats
  // the aperture port's own fetch rule and must follow any change to it.
  bit      measuring = 1'b0;
  longint  cycles, data_cycles, waiting_cycles, port_cycles, spy_cycles, spy_data_cycles;
  longint  spy_words_written, read_beats;
  longint  refreshes, activates, spy_activates, precharges, reads, writes;
  longint  lost_refresh, lost_row, lost_turnaround, lost_latency, lost_request, lost_arrival, lost_fill;
  longint  lost_other;
  int      since_refresh = 100;
  bit      spy_slot = 1'b0;
  int      spy_backlog_peak;
  logic [9:0] read_line = '0;

  task automatic clear_counts();
    cycles = 0;
    data_cycles = 0;
    waiting_cycles = 0;
    port_cycles = 0;
    spy_cycles = 0;
    spy_data_cycles = 0;
    spy_words_written = 0;
    read_beats = 0;
    refreshes = 0;
    activates = 0;
    spy_activates = 0;
    precharges = 0;
    reads = 0;
    writes = 0;
    lost_refresh = 0;
    lost_row = 0;
    lost_turnaround = 0;
    lost_latency = 0;
    lost_request = 0;
    lost_arrival = 0;
    lost_fill = 0;
    lost_other = 0;
    spy_backlog_peak = 0;
  endtask

  // read-ahead restarts after a spy write into it
  int overwrites = 0;

  always @(posedge sdram_clock)
    if (dut.access.overwritten) overwrites++;

  always @(posedge sdram_clock) begin
    bit         write_beat, read_beat, data_beat, read_pending, write_pending;
    bit         spy_waiting, fill_room, fill_waiting, slot_access, waiting, port_waiting;
    bit         slot_ready;
    logic [3:0] command;
    logic [1:0] bank;
    int         backlog;

    command = dut.controller.pin_command;
    bank = dut.controller.slot_bank;
    read_line = {read_line[8:0], command == 4'b0101};
    write_beat = dut.controller.pin_drive && dut.controller.pin_mask != 4'hf;
    read_beat = read_line[9:2] != '0;
    data_beat = write_beat || read_beat;
    read_pending = read_line[1:0] != '0;
    write_pending = dut.controller.data_left != '0;

    slot_access = dut.controller.slot_valid && !dut.controller.burst_spy;
    spy_waiting = dut.spy_fifo_available != '0 || dut.writer.entry_valid || dut.spy_request ||
                  (dut.controller.slot_valid && dut.controller.burst_spy);
    fill_room = dut.access.fetching && !dut.access.writing && !dut.access_request &&
                (dut.access.bursts_in_flight == 2'd0 && dut.access.reserved <= 7'd16 ||
                 dut.access.bursts_in_flight != 2'd2 && dut.access.reserved < 7'd24 &&
                 (dut.access.bursts_in_flight == 2'd1 || dut.access.spy_active)) && !dut.access.writer_hold;
    fill_waiting = fill_room || dut.access_request || slot_access;
    waiting = spy_waiting || fill_waiting || data_beat || read_pending || write_pending;
    port_waiting = dut.spy_request || dut.access_request || dut.controller.slot_valid || data_beat ||
                   read_pending || write_pending;
    slot_ready = dut.controller.slot_valid && !dut.controller.slot_fresh && dut.controller.slot_hit &&
                 dut.controller.column_zero[bank];

    if (measuring) begin
      cycles++;
      if (data_beat) data_cycles++;
      if (waiting) waiting_cycles++;
      if (port_waiting) port_cycles++;
      if (spy_waiting) spy_cycles++;
      if (spy_waiting && data_beat) spy_data_cycles++;
      if (write_beat) spy_words_written++;
      if (read_beat) read_beats++;
      case (command)
        4'b0001: refreshes++;
        4'b0011: begin
          activates++;
          if (spy_slot) spy_activates++;
        end
        4'b0010: precharges++;
        4'b0101: reads++;
        4'b0100: writes++;
        default: ;
      endcase

      // each lost cycle goes to the first cause that holds
      if (waiting && !data_beat) begin
        if (dut.controller.refresh_due || since_refresh < 7) lost_refresh++;
        else if (dut.controller.slot_valid && !dut.controller.slot_fresh && !slot_ready) lost_row++;
        else if (slot_ready && dut.controller.burst_write && !dut.controller.write_zero) lost_turnaround++;
        else if (read_pending) lost_latency++;
        else if (dut.controller.slot_valid || dut.spy_request || dut.access_request) lost_request++;
        else if (spy_waiting && !fill_waiting) lost_arrival++;
        else if (fill_room) lost_fill++;
        else lost_other++;
      end

      backlog = int'(dut.spy_fifo_available) + (dut.writer.entry_valid ? 1 : 0) + $countones(dut.writer.fill_mask) +
                (dut.spy_request ? $countones(dut.spy_mask) : 0);
      if (backlog > spy_backlog_peak) spy_backlog_peak = backlog;
    end

    since_refresh = command == 4'b0001 ? 0 : since_refresh + 1;
    spy_slot = dut.controller.burst_spy;

    if (trace_cycles > 0 && $realtime >= trace_from) begin
      trace_cycles--;
      $display("%0.2f %s b%0d a%h %s%s spy%0d%0d%0d fill%0d%0d slot%0d%0d%0d%s%s",
               $realtime, command_name(command), dut.controller.pin_bank, dut.controller.pin_address,
               write_beat ? "W" : read_beat ? "R" : ".", waiting ? "*" : " ",
               dut.spy_fifo_available != '0, dut.spy_request, dut.controller.burst_spy, fill_room, dut.access_request,
               dut.controller.slot_valid, dut.controller.slot_fresh, dut.controller.slot_hit,
               dut.controller.refresh_due ? " refresh" : "", read_pending ? " cas" : "");
    end
  end

  // one measured window of whole fragment periods
  task automatic measure(input string name);
    realtime start, stop;
    longint  host_before;
    realtime waited_before;
    real     efficiency, port_efficiency, spy_rate, readback_rate;

    wait (fragment_started.size() != 0);
    fragment_started.delete();
    wait (fragment_started.size() != 0);
    start = fragment_started[0];
    clear_counts();
    part.start_measure();
    measuring = 1'b1;
    host_before = host_words;
    waited_before = host_waited;
    #(WINDOW_FRAGMENTS * TRIGGER_SPACING - ($realtime - start));
    measuring = 1'b0;
    part.measuring = 1'b0;
    stop = $realtime;

    if (waiting_cycles == 0 || port_cycles == 0 || spy_cycles == 0 || spy_cycles == waiting_cycles) begin
      error($sformatf("%s: nothing waited in the window", name));
      return;
    end
    efficiency = 100.0 * data_cycles / waiting_cycles;
    port_efficiency = 100.0 * data_cycles / port_cycles;
    spy_rate = 4.0e3 * spy_words_written / (stop - start);
    readback_rate = 4.0e3 * (host_words - host_before) /
                    ((host_words - host_before) * WORD_SPACING + (host_waited - waited_before));
    $display("window %s: %0.1f us from %0.3f us, %0d fragments", name, (stop - start) / 1000.0, start / 1000.0,
             WINDOW_FRAGMENTS);
    $display("  cycles %0d, data %0d (%0d at the part), waiting %0d, at the ports %0d", cycles, data_cycles,
             part.data_cycles, waiting_cycles, port_cycles);
    $display("  while the spy holds words: %0d cycles, %0d data (%0.1f %%); otherwise %0d waiting, %0d data (%0.1f %%)",
             spy_cycles, spy_data_cycles, 100.0 * spy_data_cycles / spy_cycles, waiting_cycles - spy_cycles,
             data_cycles - spy_data_cycles, 100.0 * (data_cycles - spy_data_cycles) / (waiting_cycles - spy_cycles));
    $display("  commands: %0d activates (%0d for the spy), %0d precharges, %0d reads, %0d writes, %0d refreshes",
             activates, spy_activates, precharges, reads, writes, refreshes);
    $display("  lost waiting cycles: refresh %0d, row change %0d, turnaround %0d, read latency %0d, request to command %0d",
             lost_refresh, lost_row, lost_turnaround, lost_latency, lost_request);
    $display("  lost waiting cycles: spy words arriving %0d, read-ahead room not yet asked for %0d, other %0d",
             lost_arrival, lost_fill, lost_other);
    $display("  spy: %0d words written, %0.2f MB/s, backlog peak %0d words", spy_words_written, spy_rate,
             spy_backlog_peak);
    $display("  readback: %0d words to the host, waited %0.3f us, %0.2f MB/s, %0d read beats",
             host_words - host_before, (host_waited - waited_before) / 1000.0, readback_rate, read_beats);
    $display("  efficiency %0.1f %% of waiting cycles, %0.1f %% of cycles with a request at the ports, utilization %0.1f %%",
             efficiency, port_efficiency, 100.0 * data_cycles / cycles);
    $display("  the part busy in %0d cycles, %0.1f %% of them data cycles", part.busy_cycles,
             100.0 * part.data_cycles / part.busy_cycles);

    // the part's own count of data beats lags the command timeline by the pin and board delays
    if (part.data_cycles < data_cycles - 16 || part.data_cycles > data_cycles + 16)
      error($sformatf("%s: %0d data cycles on the command timeline, %0d at the part", name, data_cycles,
                      part.data_cycles));

    if (efficiency < TARGET_EFFICIENCY)
      error($sformatf("%s: efficiency %0.1f %% below %0.1f %%", name, efficiency, TARGET_EFFICIENCY));
    if (spy_words_written != WINDOW_FRAGMENTS * FRAGMENT_WORDS)
      error($sformatf("%s: spy wrote %0d words of %0d, %0.2f MB/s", name, spy_words_written,
                      WINDOW_FRAGMENTS * FRAGMENT_WORDS, spy_rate));
    if (readback_rate < READBACK_RATE)
      error($sformatf("%s: readback %0.2f MB/s below %0.1f MB/s", name, readback_rate, READBACK_RATE));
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
    while (status[SDRAM_READY] !== 1'b1) @(negedge system_clock);

    // capture into the whole sdram, as after power-on
    write_register(SPY_START, 32'(spy_start_address));
    write_register(SPY_END, 32'h800000);
    write_register(SPY_MODE, 32'd0);
    @(negedge system_clock);
    spy_enable = 1'b1;
    #200;
    traffic = 1'b1;

    // near: the host reads each fragment once it is in, starting two fragments behind
    pointer_seen = 32'(spy_start_address);
    restart_address = spy_start_address;
    restart = 1'b1;
    reading = 1'b1;
    #(2 * TRIGGER_SPACING);
    consuming = 1'b1;
    #(3 * TRIGGER_SPACING);
    measure("near");

    // far: the host reads the capture again from its start while it runs on,
    // or from far_lag words below SPY_POINTER
    consuming = 1'b0;
    restart_address = spy_start_address;
    if ($value$plusargs("far_lag=%d", far_lag)) begin
      access(1'b0, SPY_POINTER, 32'd0, pointer_seen);
      restart_address = 23'(pointer_seen) - 23'(far_lag);
      $display("far: from %06x, %0d words below the pointer %06x", restart_address, far_lag, pointer_seen);
    end
    restart = 1'b1;
    wait (!restart);
    consuming = 1'b1;
    #(5 * TRIGGER_SPACING);
    measure("far");

    // past: the host reads across SPY_POINTER, 16 words beyond it
    consuming = 1'b0;
    access(1'b0, SPY_POINTER, 32'd0, pointer_seen);
    ahead_words = 24;
    restart_address = 23'(pointer_seen) - 23'd64;
    restart = 1'b1;
    wait (!restart);
    consuming = 1'b1;
    #(20 * TRIGGER_SPACING);
    $display("window past: %0d words read at or past the pointer, %0d of them from before the capture",
             words_past, words_old);
    if (words_past == 0 || words_old == 0) error("past: no word read beyond the pointer");

    traffic = 1'b0;
    $display("readback: %0d words differ from the capture, %0d read-ahead restarts after spy writes",
             readback_errors, overwrites);
    if (readback_errors != 0) error($sformatf("%0d readback words differ from the capture", readback_errors));
    if (status[SPY_OVERFLOW] !== 1'b0) error("spy overflow");
    part.final_check();
    if (part.errors != 0) error($sformatf("%0d sdram timing errors", part.errors));
    $display("sdram mix: %0d errors", errors);
    if (errors != 0) $fatal(1, "sdram mix: failed");
    $finish;
  end

  initial begin
    #(3.0e6);
    $fatal(1, "sdram mix: time limit");
  end

endmodule
