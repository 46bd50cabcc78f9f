`timescale 1ns / 1ps

module primitives_tb;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // board clocks
  logic osc_25m = 1'b0;
  logic machine_clock_in = 1'b0;
  logic machine_running = 1'b1;

  always #20.0 osc_25m = ~osc_25m;
  always #12.5 if (machine_running) machine_clock_in = ~machine_clock_in;

  logic oscillator_clock, oscillator_reset;
  logic edge_clock_left, edge_clock_right, gearing_reset_left, gearing_reset_right;
  logic sample_clock_left, sample_clock_right, sample_reset_left, sample_reset_right;
  logic track_clock_left, track_clock_right, track_reset_left, track_reset_right;
  logic system_clock, system_reset, machine_clock, machine_reset, machine_locked;
  logic ethernet_clock, ethernet_clock_shifted, ethernet_reset, sdram_clock, sdram_reset;
  logic local_clocks_ready;
  logic system_reset_request = 1'b0;
  logic machine_absent = 1'b0;

  clocks clocks (
    .osc_25m, .machine_clock_in,
    .sample_left_reset_request(1'b0), .sample_right_reset_request(1'b0),
    .track_left_reset_request(1'b0), .track_right_reset_request(1'b0),
    .system_reset_request, .machine_reset_request(1'b0), .machine_absent,
    .ethernet_reset_request(1'b0), .sdram_reset_request(1'b0),
    .oscillator_clock, .oscillator_reset,
    .edge_clock_left, .edge_clock_right, .gearing_reset_left, .gearing_reset_right,
    .sample_clock_left, .sample_clock_right, .sample_reset_left, .sample_reset_right,
    .track_clock_left, .track_clock_right, .track_reset_left, .track_reset_right,
    .system_clock, .system_reset, .machine_clock, .machine_reset, .machine_locked,
    .ethernet_clock, .ethernet_clock_shifted, .ethernet_reset, .sdram_clock, .sdram_reset,
    .local_clocks_ready
  );

  logic [31:0]  link_in = '1;
  logic         trigger_in = 1'b1;
  logic [127:0] link_samples;
  logic [1:0]   command_bits;

  link_inputs link_inputs (
    .link_in,
    .edge_clock_left, .sample_clock_left, .gearing_reset_left,
    .edge_clock_right, .sample_clock_right, .gearing_reset_right,
    .link_samples,
    .trigger_in, .machine_clock, .command_bits
  );

  // period and phase measurement
  wire [11:0] clock_set = {osc_25m, edge_clock_left, edge_clock_right, sample_clock_left, sample_clock_right,
                           track_clock_left, track_clock_right, system_clock, machine_clock, ethernet_clock,
                           ethernet_clock_shifted, sdram_clock};

  localparam int OSC = 11, ECLK_L = 10, ECLK_R = 9, SCLK_L = 8, SCLK_R = 7, TRK_L = 6, TRK_R = 5;
  localparam int SYS = 4, MACH = 3, ETH = 2, ETH_SHIFTED = 1, SDR = 0;

  // a dynamic index in an event control is avoided for Icarus
  task automatic wait_rising(input int index);
    bit previous;
    previous = clock_set[index];
    @(clock_set);
    while (previous !== 1'b0 || clock_set[index] !== 1'b1) begin
      previous = clock_set[index];
      @(clock_set);
    end
  endtask

  task automatic measure(input int index, input real expected, input string name);
    realtime first, last;
    wait_rising(index);
    first = $realtime;
    repeat (50) wait_rising(index);
    last = $realtime;
    check((last - first) / 50.0 > expected - 0.002 && (last - first) / 50.0 < expected + 0.002,
          $sformatf("%s period %0.4f ns, expected %0.4f ns", name, (last - first) / 50.0, expected));
  endtask

  // edges that coincide with the reference are seen one period later
  task automatic measure_lag(input int reference, input int index, input real expected, input real period,
                             input string name);
    realtime start;
    real lag;
    wait_rising(reference);
    start = $realtime;
    wait_rising(index);
    lag = $realtime - start;
    if (lag > period - 0.002) lag = lag - period;
    check(lag > expected - 0.002 && lag < expected + 0.002,
          $sformatf("%s lags by %0.4f ns, expected %0.4f ns", name, lag, expected));
  endtask

  // link stimulus: one new level every 2.5 ns, a quarter sample after each edge clock edge
  localparam int STREAM = 4096;
  bit     stream [STREAM];
  integer driven = 0;
  bit     driving = 0;

  initial begin
    for (int i = 0; i < STREAM; i++) stream[i] = 1'($urandom_range(0, 1));
  end

  always @(edge_clock_left) begin
    if (driving && driven < STREAM) begin
      #0.625;
      link_in[3] = stream[driven];
      link_in[20] = stream[driven];
      driven++;
    end
  end

  // received samples, bit 0 first
  bit     received_left [STREAM + 64];
  bit     received_right [STREAM + 64];
  integer left_count = 0;
  integer right_count = 0;

  always @(posedge sample_clock_left) begin
    if (driving && !sample_reset_left && left_count < STREAM + 60) begin
      for (int b = 0; b < 4; b++) received_left[left_count + b] = link_samples[4*3+b];
      left_count = left_count + 4;
    end
  end

  always @(posedge sample_clock_right) begin
    if (driving && !sample_reset_right && right_count < STREAM + 60) begin
      for (int b = 0; b < 4; b++) received_right[right_count + b] = link_samples[4*20+b];
      right_count = right_count + 4;
    end
  end

  // the received copy must equal the driven stream from some offset on
  task automatic compare(input bit right, input string name);
    int shift;
    int errors;
    int size;
    shift = -1;
    size = right ? right_count : left_count;
    for (int offset = 0; offset < 64 && shift < 0; offset++) begin
      errors = 0;
      for (int i = 0; i < 256; i++)
        if ((right ? received_right[offset + i] : received_left[offset + i]) !== stream[i]) errors++;
      if (errors == 0) shift = offset;
    end
    check(shift >= 0, {name, " samples arrive in order, bit 0 oldest"});
    errors = 0;
    for (int i = 0; shift >= 0 && i + shift < size && i < driven; i++)
      if ((right ? received_right[shift + i] : received_left[shift + i]) !== stream[i]) errors++;
    check(shift >= 0 && errors == 0, {name, " sample stream intact"});
  endtask

  // trigger pair: rising-edge half and falling-edge half of each crossing
  bit [1:0] crossings [64];
  integer   crossing_count = 0;
  bit       commands_on = 0;

  initial for (int i = 0; i < 64; i++) crossings[i] = 2'($urandom_range(0, 3));

  // each half is set 6.25 ns before the edge that samples it
  bit first_half_sent = 0;

  always @(negedge machine_clock) begin
    if (commands_on && crossing_count < 64) begin
      #6.25 trigger_in = crossings[crossing_count][0];
      first_half_sent = 1;
    end
  end

  always @(posedge machine_clock) begin
    if (first_half_sent) begin
      #6.25 trigger_in = crossings[crossing_count][1];
      first_half_sent = 0;
      crossing_count++;
    end
  end

  // output and delay primitives alone
  logic forward_zero = 1'b0, forward_one = 1'b0, forward_clock;

  ODDRX1F forward (.SCLK(ethernet_clock_shifted), .RST(1'b0), .D0(forward_one), .D1(forward_zero), .Q(forward_clock));

  logic delay_in = 1'b0, delay_out;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) delay (.A(delay_in), .Z(delay_out));

  logic buffer_in = 1'b0, buffer_release = 1'b1, buffer_out;
  wire  buffer_pad;
  logic pad_driven = 1'b0;

  BB buffer (.I(buffer_in), .T(buffer_release), .O(buffer_out), .B(buffer_pad));

  assign buffer_pad = pad_driven ? 1'b1 : 1'bz;

  logic netlist_out;
  wire  netlist_pad;

  TRELLIS_IO #(.DIR("BIDIR")) netlist_buffer (.I(buffer_in), .T(buffer_release), .O(netlist_out), .B(netlist_pad));

  assign netlist_pad = pad_driven ? 1'b1 : 1'bz;

  initial begin
    realtime start;
    bit [1:0] seen [70];

    // lock and reset order
    wait (local_clocks_ready);
    check(gearing_reset_left && gearing_reset_right, "gearboxes held in reset at lock");
    @(negedge sample_reset_left);
    check(!gearing_reset_left && !gearing_reset_right, "gearboxes released before the sample domains");
    wait (!sample_reset_left && !sample_reset_right && !track_reset_left && !track_reset_right);
    wait (!system_reset && !ethernet_reset && !sdram_reset && !machine_reset);
    check(machine_locked, "machine pll locked");

    // frequencies and the rgmii clock phase
    measure(ECLK_L, 5.0, "eclk_l");
    measure(ECLK_R, 5.0, "eclk_r");
    measure(SCLK_L, 10.0, "sclk_l");
    measure(SCLK_R, 10.0, "sclk_r");
    measure(TRK_L, 20.0, "trk_l");
    measure(TRK_R, 20.0, "trk_r");
    measure(SYS, 50.0 / 3.0, "sys");
    measure(MACH, 25.0, "mach");
    measure(ETH, 8.0, "eth");
    measure(ETH_SHIFTED, 8.0, "eth shifted");
    measure(SDR, 10.0, "sdr");
    measure_lag(ETH, ETH_SHIFTED, 2.0, 8.0, "eth shifted");
    measure_lag(OSC, TRK_L, 0.0, 20.0, "trk_l against osc");
    measure_lag(ECLK_L, SCLK_L, 0.0, 5.0, "sclk_l against eclk_l");

    // sample order through IDDRX2F
    @(posedge sample_clock_left);
    driving = 1;
    wait (driven == STREAM);
    repeat (4) @(posedge sample_clock_left);
    driving = 0;
    compare(0, "left");
    compare(1, "right");

    // IDDRX1F halves
    @(posedge machine_clock);
    commands_on = 1;
    for (int i = 0; i < 70; i++) begin
      @(posedge machine_clock);
      #1.0 seen[i] = command_bits;
    end
    begin
      int found;
      found = -1;
      for (int s = 0; s < 4 && found < 0; s++) begin
        bit same;
        same = 1;
        for (int i = 0; i < 60; i++) if (seen[s+i] !== crossings[i]) same = 0;
        if (same) found = s;
      end
      check(found >= 0, "command bit 0 is the first half of the crossing");
    end

    // ODDRX1F: D0 in the high phase, D1 in the low phase
    forward_one = 1'b1;
    repeat (2) @(posedge ethernet_clock_shifted);
    #1.0 check(forward_clock === 1'b1, "ODDRX1F drives D0 after the rising edge");
    @(negedge ethernet_clock_shifted);
    #1.0 check(forward_clock === 1'b0, "ODDRX1F drives D1 after the falling edge");

    // DELAYG
    start = $realtime;
    delay_in = 1'b1;
    @(posedge delay_out);
    check($realtime - start > 0.999 && $realtime - start < 1.001, "DELAYG delays 40 taps by 1 ns");

    // BB and its netlist cell: T high releases the pad, and O follows the pad either way
    check(buffer_pad === 1'bz && netlist_pad === 1'bz, "BB leaves the pad floating with T high");
    pad_driven = 1'b1;
    #1.0 check(buffer_pad === 1'b1 && buffer_out === 1'b1, "BB released with T high");
    check(netlist_pad === 1'b1 && netlist_out === 1'b1, "TRELLIS_IO released with T high");
    pad_driven = 1'b0;
    buffer_release = 1'b0;
    #1.0 check(buffer_pad === 1'b0 && buffer_out === 1'b0, "BB drives I with T low");
    check(netlist_pad === 1'b0 && netlist_out === 1'b0, "TRELLIS_IO drives I with T low");

    // system reset alone, held as the request stretcher holds it
    system_reset_request = 1'b1;
    #200.0 check(system_reset && !ethernet_reset, "system reset request asserts only the system reset");
    system_reset_request = 1'b0;
    wait (!system_reset);

    // machine clock loss and relock
    // the watchdog raises machine_absent after eight osc cycles without an edge
    machine_running = 1'b0;
    #320.0 machine_absent = 1'b1;
    #200.0;
    check(!machine_locked && machine_reset, "machine reset follows the loss of the machine clock");
    check(!system_reset, "system domain runs on without the machine clock");
    machine_running = 1'b1;
    #320.0 machine_absent = 1'b0;
    wait (!machine_reset);
    measure(MACH, 25.0, "mach after relock");

    $display("primitives: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "primitive test failed");
    $finish;
  end

  initial begin
    #200_000;
    $display("primitives: timeout");
    $fatal(1, "primitive test timed out");
  end

endmodule
