`timescale 1ns/1ps

module counters_tb;

  localparam int LINKS = 32;

  logic system_clock = 0, track_clock_left = 0, track_clock_right = 0, machine_clock = 0;
  logic oscillator_reset = 1, system_reset = 1, ethernet_reset = 1;

  always #8.333 system_clock = !system_clock;
  always #10 track_clock_left = !track_clock_left;
  initial begin
    #7;
    forever #10 track_clock_right = !track_clock_right;
  end
  always #12.5 machine_clock = !machine_clock;

  logic [LINKS-1:0] count_repaired, count_parity, count_framing, count_unlock;
  logic [LINKS-1:0][1:0] erratic_amount;
  logic [LINKS-1:0] count_format, count_max_words, count_fifo_full, count_unlock_cut, count_resync_cut;
  logic [LINKS-1:0] count_timeout = '0, count_misaligned = '0, count_beyond = '0, count_slow = '0;
  logic             trigger_written, trigger_lost, command_error, fragment_written;
  logic [31:0]      ethernet_status = '0;
  logic [LINKS-1:0][10:0] link_count = '0;
  logic             counter_clear, counter_clear_running;
  logic             counter_request, counter_reply;
  logic [15:0]      forward_address;
  logic [31:0]      counter_read_data;

  counters dut (
    .system_clock          (system_clock),
    .system_reset          (system_reset),
    .oscillator_reset      (oscillator_reset),
    .track_clock_left      (track_clock_left),
    .track_clock_right     (track_clock_right),
    .count_repaired        (count_repaired),
    .count_parity          (count_parity),
    .count_framing         (count_framing),
    .count_erratic         (erratic_amount),
    .count_unlock          (count_unlock),
    .count_format          (count_format),
    .count_max_words       (count_max_words),
    .count_fifo_full       (count_fifo_full),
    .count_unlock_cut      (count_unlock_cut),
    .count_resync_cut      (count_resync_cut),
    .count_timeout         (count_timeout),
    .count_misaligned      (count_misaligned),
    .count_beyond          (count_beyond),
    .count_slow            (count_slow),
    .machine_clock         (machine_clock),
    .trigger_written       (trigger_written),
    .trigger_lost          (trigger_lost),
    .command_error         (command_error),
    .fragment_written      (fragment_written),
    .ethernet_status       (ethernet_status),
    .link_count            (link_count),
    .counter_clear         (counter_clear),
    .counter_clear_running (counter_clear_running),
    .counter_request       (counter_request),
    .forward_address       (forward_address),
    .counter_reply         (counter_reply),
    .counter_read_data     (counter_read_data)
  );

  // a clear pass takes at least the 128 builder visits of 3 sys cycles, and
  // at most the bound of the old single-kind records
  localparam int CLEAR_LEAST = 3 * 128;
  localparam int CLEAR_MOST  = 3 * (176 + 16) + 16;

  // bookkeeping
  int errors = 0, case_errors = 0;
  longint expected [512];
  longint global_expected [8];

  task automatic start_case(input string name);
    $display("case %s", name);
    case_errors = 0;
  endtask

  task automatic end_case;
    $display("  %s", case_errors == 0 ? "pass" : "FAIL");
    errors += case_errors;
  endtask

  task automatic fail(input string text);
    $display("  error: %s", text);
    case_errors++;
  endtask

  // traffic controls
  bit track_traffic = 0, left_held = 0, builder_traffic = 0, global_traffic = 0, occupancy_traffic = 0;
  int builder_mode = 0;

  // receiver and checker strobes
  // repaired, parity, framing and format strobes come twice in 9 cycles, a
  // frame every 36 samples on a link toggling every three samples, the
  // other kinds other than erratic once per 7 cycles, and resync cuts once
  // per 11; erratic mode 0 gives one
  // erratic bit per cycle, mode 1 three, the highest rate, and mode 2 walks
  // 0 to 3 per link
  int left_cycle = 0, right_cycle = 0;
  int erratic_mode = 1;

  function automatic int erratic_bits(input int cycle, input int link);
    case (erratic_mode)
      0: return 1;
      1: return 3;
      default: return (cycle + link + cycle / 5) % 4;
    endcase
  endfunction

  task automatic drive_side(input bit left, input int cycle);
    for (int link = (left ? 0 : 16); link < (left ? 16 : 32); link++) begin
      bit active;
      int bits;
      active = track_traffic && !(left && left_held);
      for (int kind = 0; kind < 9; kind++) begin
        bit fire;
        if (kind <= 2 || kind == 5)
          fire = active && (2 * (cycle + link + 3 * kind)) % 9 < 2;
        else
          fire = active && kind != 3 && (cycle + link + 3 * kind) % 7 == 0;
        case (kind)
          0: count_repaired[link]   <= fire;
          1: count_parity[link]     <= fire;
          2: count_framing[link]    <= fire;
          4: count_unlock[link]     <= fire;
          5: count_format[link]     <= fire;
          6: count_max_words[link]  <= fire;
          7: count_fifo_full[link]  <= fire;
          8: count_unlock_cut[link] <= fire;
          default: ;
        endcase
        if (fire)
          expected[16 * link + kind]++;
      end
      count_resync_cut[link] <= active && (cycle + 2 * link) % 11 == 0;
      expected[16 * link + 15] += longint'(active && (cycle + 2 * link) % 11 == 0);
      bits = active ? erratic_bits(cycle, link) : 0;
      erratic_amount[link] <= 2'(bits);
      expected[16 * link + 3]  += longint'(bits >= 1);
      expected[16 * link + 13] += longint'(bits >= 2);
      expected[16 * link + 14] += longint'(bits >= 3);
    end
  endtask

  always @(posedge track_clock_left) begin
    drive_side(1'b1, left_cycle);
    left_cycle++;
  end

  always @(posedge track_clock_right) begin
    drive_side(1'b0, right_cycle);
    right_cycle++;
  end

  // builder strobes, one per sys cycle
  // mode 0 alternates two slots of link 5, each at the limit of once per two
  // cycles, mode 1 walks all 128 slots, mode 2 repeats one slot every cycle
  int builder_step = 0;

  always @(posedge system_clock) begin
    int link, kind;
    count_timeout    <= '0;
    count_misaligned <= '0;
    count_beyond     <= '0;
    count_slow       <= '0;
    if (builder_traffic && !system_reset) begin
      link = 0;
      kind = 9;
      case (builder_mode)
        0: begin link = 5; kind = builder_step % 2 == 0 ? 9 : 12; end
        1: begin link = (builder_step / 4) % 32; kind = 9 + builder_step % 4; end
        3: begin link = $urandom % 32; kind = 9 + $urandom % 4; end
        2: begin link = 20; kind = 11; end
      endcase
      case (kind)
        9:  count_timeout[link]    <= 1'b1;
        10: count_misaligned[link] <= 1'b1;
        11: count_beyond[link]     <= 1'b1;
        default: count_slow[link]  <= 1'b1;
      endcase
      expected[16 * link + kind]++;
      builder_step++;
    end
  end

  // trigger sources on mach
  always @(posedge machine_clock) begin
    bit written, lost, bad;
    written = global_traffic && $urandom % 3 == 0;
    lost    = global_traffic && !written && $urandom % 7 == 0;
    bad     = global_traffic && $urandom % 11 == 0;
    trigger_written <= written;
    trigger_lost    <= lost;
    command_error   <= bad;
    global_expected[0] += longint'(written);
    global_expected[1] += longint'(lost);
    global_expected[2] += longint'(bad);
  end

  // fragments and ethernet counts on sys
  // the ethernet counts wrap at 256, stop during an eth reset and keep
  // their value through it and through a sys reset, and reach sys as a
  // snapshot every 8 cycles
  logic [31:0] ethernet_source = '0;
  int snapshot_cycle = 0, sys_cycle = 0;

  always @(posedge system_clock) begin
    bit fragment;
    logic [31:0] next_source;
    bit          bump;
    sys_cycle++;
    fragment = global_traffic && !system_reset && $urandom % 5 == 0;
    fragment_written <= fragment;
    global_expected[3] += longint'(fragment);

    for (int i = 0; i < 4; i++) begin
      bump = global_traffic && !ethernet_reset && $urandom % 8 < 1 + i;
      next_source[8*i +: 8] = ethernet_source[8*i +: 8] + 8'(bump);
      global_expected[4 + i] += longint'(bump);
    end
    ethernet_source <= next_source;

    snapshot_cycle++;
    if (snapshot_cycle % 8 == 0)
      ethernet_status <= ethernet_source;
  end

  // input fifo occupancy and its peak as the unit should see it
  logic [LINKS-1:0][10:0] peak_expected;

  always @(posedge system_clock) begin
    for (int link = 0; link < LINKS; link++) begin
      if (counter_clear)
        peak_expected[link] <= '0;
      else if (link_count[link] > peak_expected[link])
        peak_expected[link] <= link_count[link];
      if (occupancy_traffic && $urandom % 4 == 0)
        link_count[link] <= 11'($urandom % 1025);
    end
  end

  // register reads as the register file makes them
  int read_latency;

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(posedge system_clock);
    #1;
    counter_request = 1'b1;
    forward_address = address;
    read_latency = 0;
    do begin
      @(posedge system_clock);
      #1;
      read_latency++;
      counter_request = 1'b0;
    end while (!counter_reply && read_latency < 10);
    if (read_latency != 2)
      fail($sformatf("read of %h answered after %0d cycles", address, read_latency));
    data = counter_read_data;
  endtask

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(posedge system_clock);
  endtask

  // every counter against the expected counts, up to an allowed shortfall
  longint early [512], late [512];
  longint global_early [8], global_late [8];
  bit bounded = 0;

  task automatic check_all(input string what);
    logic [31:0] value;
    for (int slot = 0; slot < 512; slot++) begin
      read_register(16'h1000 + 16'(slot), value);
      if (bounded) begin
        if (longint'(value) < expected[slot] - late[slot] || longint'(value) > expected[slot] - early[slot])
          fail($sformatf("%s: slot %0d reads %0d, allowed %0d to %0d", what, slot, value,
                         expected[slot] - late[slot], expected[slot] - early[slot]));
      end else if (longint'(value) != expected[slot])
        fail($sformatf("%s: slot %0d reads %0d, expected %0d", what, slot, value, expected[slot]));
    end
    for (int i = 0; i < 16; i++) begin
      read_register(16'h0050 + 16'(i), value);
      if (i >= 8) begin
        if (value != 0)
          fail($sformatf("%s: unassigned global %0d reads %0d", what, i, value));
      end else if (bounded) begin
        if (longint'(value) < global_expected[i] - global_late[i] || longint'(value) > global_expected[i] - global_early[i])
          fail($sformatf("%s: global %0d reads %0d, allowed %0d to %0d", what, i, value,
                         global_expected[i] - global_late[i], global_expected[i] - global_early[i]));
      end else if (longint'(value) != global_expected[i])
        fail($sformatf("%s: global %0d reads %0d, expected %0d", what, i, value, global_expected[i]));
    end
    for (int link = 0; link < LINKS; link++) begin
      read_register(16'h0200 + 16'(link), value);
      if (value != 32'(link_count[link]))
        fail($sformatf("%s: occupancy %0d reads %0d, expected %0d", what, link, value, link_count[link]));
      read_register(16'h0220 + 16'(link), value);
      if (value != 32'(peak_expected[link]))
        fail($sformatf("%s: peak %0d reads %0d, expected %0d", what, link, value, peak_expected[link]));
    end
  endtask

  task automatic run_traffic(input int microseconds);
    track_traffic = 1;
    builder_traffic = 1;
    global_traffic = 1;
    occupancy_traffic = 1;
    #(microseconds * 1000);
  endtask

  task automatic stop_traffic;
    track_traffic = 0;
    builder_traffic = 0;
    global_traffic = 0;
    occupancy_traffic = 0;
    // two visits of every slot at the slowest and the crossings
    #20000;
  endtask

  // a read that meets the scanner's write of its slot must return the
  // written value; the reads repeat every 13 sys cycles, which is prime to
  // the 336 cycles between two updates of one counter at the highest rate
  bit collision_watch = 0;
  int collisions_odd = 0, collisions_even = 0;
  logic [31:0] collision_value;
  bit collision_pending = 0, collision_odd = 0;

  // the monitors look at the falling edge, where the values that the next
  // rising edge takes are settled
  always @(negedge system_clock) begin
    if (collision_watch && counter_request && dut.update_valid && dut.update_owned[forward_address[0]]
        && dut.update_word == forward_address[8:1]) begin
      collision_pending = 1'b1;
      collision_odd     = forward_address[0];
      collision_value   = forward_address[0] ? dut.updated_odd : dut.updated_even;
    end
    if (counter_reply && collision_pending) begin
      collision_pending = 1'b0;
      if (collision_odd)
        collisions_odd++;
      else
        collisions_even++;
      if (counter_read_data != collision_value)
        fail($sformatf("read meeting the update returned %0d, written %0d", counter_read_data, collision_value));
    end
  end

  // a visit of a builder pre-counter whose read meets its write
  // the read is made in turn 0 and taken two cycles later in turn 2
  int builder_collisions = 0;
  bit [1:0] builder_check = '0;
  logic [1:0][8:0] builder_value;

  always @(negedge system_clock) begin
    if (builder_check[1]) begin
      builder_collisions++;
      if (dut.builder_value != builder_value[1])
        fail($sformatf("visit took builder pre-counter %0d, written %0d", dut.builder_value, builder_value[1]));
    end
    builder_check = {builder_check[0],
                     dut.turn == 2'd0 && dut.builder_pending && dut.builder_pending_address == dut.builder_slot};
    builder_value = {builder_value[0], dut.builder_next};
  end

  // builder strobe latency
  // a visit takes every builder strobe presented at least BUILDER_LATENCY
  // sys cycles before it and none later
  localparam int BUILDER_LATENCY = 4;

  int builder_seen [128];
  int builder_history [BUILDER_LATENCY];
  int builder_visits = 0;

  initial begin
    for (int i = 0; i < 128; i++) builder_seen[i] = 0;
    for (int i = 0; i < BUILDER_LATENCY; i++) builder_history[i] = -1;
  end

  always @(negedge system_clock) begin
    int slot;
    if (builder_history[BUILDER_LATENCY-1] >= 0)
      builder_seen[builder_history[BUILDER_LATENCY-1]]++;

    if (dut.turn == 2'd2 && !dut.system_power_reset) begin
      builder_visits++;
      if (int'(dut.builder_value) != builder_seen[dut.builder_slot] % 512)
        fail($sformatf("visit of builder slot %0d took %0d, strobes up to %0d cycles before it %0d", dut.builder_slot,
                       dut.builder_value, BUILDER_LATENCY, builder_seen[dut.builder_slot] % 512));
    end

    slot = -1;
    for (int link = 0; link < LINKS; link++)
      if (count_timeout[link] || count_misaligned[link] || count_beyond[link] || count_slow[link])
        slot = 4 * link + (count_misaligned[link] || count_slow[link]) + 2 * (count_beyond[link] || count_slow[link]);
    for (int i = BUILDER_LATENCY - 1; i > 0; i--)
      builder_history[i] = builder_history[i-1];
    builder_history[0] = slot;
  end

  // largest count that a side record carries, against the pre-counter width
  int largest_erratic = 0, largest_other = 0;

  always @(posedge track_clock_left) begin
    if (dut.left_write && !dut.left_record[26]) begin
      for (int half = 0; half < 2; half++) begin
        int kind, difference;
        kind = 2 * int'(dut.left_record[20:18]) + half;
        difference = int'(half == 1 ? dut.left_record[17:9] : dut.left_record[8:0]);
        if (kind == 3 || kind == 13 || kind == 14) begin
          if (difference > largest_erratic) largest_erratic = difference;
        end else if (difference > largest_other)
          largest_other = difference;
      end
    end
  end

  initial begin
    logic [31:0] value, previous, previous_even;
    int clear_cycles;

    counter_request = 0;
    forward_address = 0;
    counter_clear = 0;
    for (int i = 0; i < 512; i++) expected[i] = 0;
    for (int i = 0; i < 8; i++) global_expected[i] = 0;

    #100 oscillator_reset = 0;
    #300 system_reset = 0;
    ethernet_reset = 0;
    #2000;

    start_case("power-on reads zero");
    check_all("power-on");
    end_case;

    start_case("highest rate on all links");
    run_traffic(40);
    stop_traffic;
    check_all("highest rate");
    $display("  largest record %0d erratic, %0d other", largest_erratic, largest_other);
    if (largest_erratic <= 256)
      fail($sformatf("largest erratic record %0d leaves the top pre-counter bit unused", largest_erratic));
    end_case;

    start_case("erratic bits 2 and 3 per cycle");
    erratic_mode = 2;
    run_traffic(20);
    erratic_mode = 0;
    run_traffic(5);
    erratic_mode = 2;
    run_traffic(5);
    stop_traffic;
    erratic_mode = 1;
    check_all("erratic mix");
    end_case;

    start_case("trk reset alone in mid-traffic");
    run_traffic(10);
    left_held = 1;
`ifdef FAULT_TRACK_RESET
    force dut.left_power_reset = 1'b1;
`endif
    #2560;
`ifdef FAULT_TRACK_RESET
    release dut.left_power_reset;
`endif
    left_held = 0;
    run_traffic(10);
    stop_traffic;
    check_all("trk reset");
    end_case;

    start_case("sys reset and eth reset alone in mid-traffic");
    run_traffic(5);
    system_reset = 1;
    #2560;
    @(posedge system_clock);
    system_reset = 0;
    run_traffic(5);
    ethernet_reset = 1;
    #2560;
    ethernet_reset = 0;
    run_traffic(5);
    stop_traffic;
    check_all("resets");
    end_case;

    start_case("builder slot every cycle");
    builder_mode = 2;
    builder_traffic = 1;
    wait_sys(40);
    builder_traffic = 0;
    builder_mode = 1;
    run_traffic(20);
    builder_mode = 3;
    run_traffic(60);
    builder_mode = 1;
    stop_traffic;
    check_all("builder bursts");
    if (builder_collisions == 0)
      fail("no scanner read met a builder pre-counter write");
    if (builder_visits < 1000)
      fail($sformatf("only %0d builder visits were checked for their latency", builder_visits));
    end_case;

    start_case("read meeting the scanner");
    track_traffic = 1;
    collision_watch = 1;
    // kinds 2 and 3 of link 3 share one record, so both banks are read
    previous = 0;
    previous_even = 0;
    for (int i = 0; i < 1500; i++) begin
      wait_sys(int'(i % 4 == 0));
      read_register(16'h1000 + 16'(16 * 3 + 2 + i % 2), value);
      if (i % 2 == 1) begin
        if (value < previous)
          fail($sformatf("odd counter went back from %0d to %0d", previous, value));
        previous = value;
      end else begin
        if (value < previous_even)
          fail($sformatf("even counter went back from %0d to %0d", previous_even, value));
        previous_even = value;
      end
    end
    collision_watch = 0;
    $display("  %0d odd and %0d even reads met an update", collisions_odd, collisions_even);
    if (collisions_odd == 0 || collisions_even == 0)
      fail($sformatf("reads met %0d odd and %0d even updates", collisions_odd, collisions_even));
    stop_traffic;
    check_all("collision reads");
    end_case;

    start_case("counter clear during counting");
    run_traffic(10);
    for (int i = 0; i < 512; i++) early[i] = expected[i];
    for (int i = 0; i < 8; i++) global_early[i] = global_expected[i];
    wait_sys(10);
    @(posedge system_clock);
    counter_clear <= 1'b1;
    @(posedge system_clock);
    counter_clear <= 1'b0;
    clear_cycles = 0;
    @(posedge system_clock);
    for (int i = 0; i < 8; i++) global_late[i] = global_expected[i];
    // a global counter read at once holds no count from before the clear
    read_register(16'h0050, value);
    if (longint'(value) > global_expected[0] - global_early[0])
      fail($sformatf("trigger counter reads %0d just after the clear, counted since %0d", value,
                     global_expected[0] - global_early[0]));
    clear_cycles = 3;
    while (counter_clear_running) begin
      @(posedge system_clock);
      clear_cycles++;
    end
    if (clear_cycles < CLEAR_LEAST || clear_cycles > CLEAR_MOST)
      fail($sformatf("clear pass took %0d cycles", clear_cycles));
    $display("  clear pass %0d cycles", clear_cycles);
    wait_sys(10);
    for (int i = 0; i < 512; i++) late[i] = expected[i];
    bounded = 1;
    #10000;
    stop_traffic;
    check_all("clear");
    bounded = 0;
    end_case;

    start_case("second clear during a pass");
    run_traffic(10);
    @(posedge system_clock);
    counter_clear <= 1'b1;
    @(posedge system_clock);
    counter_clear <= 1'b0;
    wait_sys(200);
    for (int i = 0; i < 512; i++) early[i] = expected[i];
    for (int i = 0; i < 8; i++) global_early[i] = global_expected[i];
    wait_sys(10);
    @(posedge system_clock);
    counter_clear <= 1'b1;
    @(posedge system_clock);
    counter_clear <= 1'b0;
    clear_cycles = 0;
    @(posedge system_clock);
    for (int i = 0; i < 8; i++) global_late[i] = global_expected[i];
    while (counter_clear_running) begin
      @(posedge system_clock);
      clear_cycles++;
    end
    if (clear_cycles < CLEAR_LEAST || clear_cycles > 2 * CLEAR_MOST - 210)
      fail($sformatf("two clear passes took %0d cycles after the second clear", clear_cycles));
    wait_sys(10);
    for (int i = 0; i < 512; i++) late[i] = expected[i];
    bounded = 1;
    #10000;
    stop_traffic;
    check_all("second clear");
    bounded = 0;
    end_case;

    start_case("saturation");
    for (int i = 0; i < 512; i++) expected[i] = 0;
    for (int i = 0; i < 8; i++) global_expected[i] = 0;
    counter_clear <= 1'b1;
    @(posedge system_clock);
    counter_clear <= 1'b0;
    wait (!counter_clear_running);
    #20000;
    dut.count_odd[8 * 7 + 1]   = 32'hffff_fff0;
    dut.count_even[8 * 20 + 7] = 32'hffff_ff80;
    dut.global_memory[0] = 32'hffff_fffe;
    run_traffic(3);
    stop_traffic;
    read_register(16'h1000 + 16'(16 * 7 + 3), value);
    if (value != 32'hffff_ffff)
      fail($sformatf("erratic counter of link 7 reads %h, expected ffffffff", value));
    read_register(16'h1000 + 16'(16 * 20 + 14), value);
    if (value != 32'hffff_ffff)
      fail($sformatf("third erratic counter of link 20 reads %h, expected ffffffff", value));
    read_register(16'h0050, value);
    if (value != 32'hffff_ffff)
      fail($sformatf("trigger counter reads %h, expected ffffffff", value));
    end_case;

    if (errors == 0) begin
      $display("counters_tb: all cases pass");
      $finish;
    end else
      $fatal(1, "counters_tb: %0d errors", errors);
  end

  initial begin
    #5ms;
    $fatal(1, "counters_tb: timeout");
  end

endmodule
