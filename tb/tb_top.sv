`timescale 1ns / 1ps

`ifndef TB_CLOCKS
`define TB_CLOCKS dut.clock_generation
`endif
`ifndef TB_INPUTS
`define TB_INPUTS dut.input_cells
`endif
`ifndef TB_PORTS
`define TB_PORTS dut
`endif
`ifndef TB_NETWORK
`define TB_NETWORK dut.network
`endif
`ifndef TB_THROTTLE
`define TB_THROTTLE dut.trigger_throttle
`endif
`ifndef TB_BUILDER
`define TB_BUILDER dut.builder
`endif
`ifndef TB_SDRAM
`define TB_SDRAM dut.sdram
`endif

module tb_top;

  import frame_pkg::*;

  logic [31:0] link_in;
  logic        machine_clock_in;
  logic        trigger_in;
  logic        osc_25m = 1'b0;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         rgmii_rxc;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_rx_ctl;
  wire         mdc;
  wire         mdio;
  wire         phy_reset_n;
  wire         tts_ready;
  wire         tts_warning;
  wire         tts_busy;
  wire         tts_out_of_sync;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [11:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  pullup (mdio);

  concentrator_top dut (
    .link_in, .machine_clock_in, .trigger_in, .osc_25m,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .mdc, .mdio, .phy_reset_n,
    .tts_ready, .tts_warning, .tts_busy, .tts_out_of_sync,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_a, .sdram_ba, .sdram_dqm, .sdram_dq
  );

  // local oscillator
  always #20 osc_25m = ~osc_25m;

  // front ends and the trigger, with the gearbox outputs taken from inside the design for the sampling check
`ifdef TB_NO_PROBES
  // a netlist keeps no names, so the edge clock comes from a copy of the side pll
  wire mirror_feedback, mirror_edge_clock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED")
  ) mirror_pll (
    .CLKI(osc_25m), .CLKFB(mirror_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mirror_feedback), .CLKOS(mirror_edge_clock), .CLKOS2(), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  link_driver #(.FIRST(0), .COUNT(16)) left_links (
    .edge_clock(mirror_edge_clock), .link(link_in[15:0]),
    .sample_clock(1'b0), .sample_reset(1'b1), .samples({64{1'b1}})
  );

  link_driver #(.FIRST(16), .COUNT(16)) right_links (
    .edge_clock(mirror_edge_clock), .link(link_in[31:16]),
    .sample_clock(1'b0), .sample_reset(1'b1), .samples({64{1'b1}})
  );

  command_driver commands (
    .machine_clock_in, .trigger_in, .machine_clock(1'b0), .machine_reset(1'b1), .command_bits(2'b10)
  );
`else
  link_driver #(.FIRST(0), .COUNT(16)) left_links (
    .edge_clock(`TB_CLOCKS.edge_clock_left), .link(link_in[15:0]),
    .sample_clock(`TB_CLOCKS.sample_clock_left), .sample_reset(`TB_CLOCKS.gearing_reset_left),
    .samples(`TB_INPUTS.link_samples[63:0])
  );

  link_driver #(.FIRST(16), .COUNT(16)) right_links (
    .edge_clock(`TB_CLOCKS.edge_clock_right), .link(link_in[31:16]),
    .sample_clock(`TB_CLOCKS.sample_clock_right), .sample_reset(`TB_CLOCKS.gearing_reset_right),
    .samples(`TB_INPUTS.link_samples[127:64])
  );

  command_driver commands (
    .machine_clock_in, .trigger_in,
    .machine_clock(`TB_CLOCKS.machine_clock), .machine_reset(`TB_CLOCKS.machine_reset),
    .command_bits({`TB_PORTS.commands.broadcast, `TB_PORTS.commands.accept})
  );
`endif

  // throttle timing against the inputs the throttle sees and the settings written to it
`ifdef TB_NO_PROBES
  throttle_monitor throttle_timing (
    .clock(osc_25m), .system_reset(1'b0), .occupancy(9'd0), .arrival_pointer(9'd0), .arrival_reset(1'b1),
    .link_count('0), .link_blocked('0), .flushing(1'b0), .register_request(1'b0), .register_write(1'b0),
    .register_address(16'd0), .register_write_data(32'd0), .tts_ready, .tts_warning, .tts_busy, .tts_out_of_sync
  );
`else
  throttle_monitor throttle_timing (
    .clock(`TB_PORTS.system_clock), .system_reset(`TB_THROTTLE.system_reset),
    .occupancy(`TB_THROTTLE.trigger_count), .arrival_pointer(`TB_PORTS.trigger_fifo.write_pointer_sync),
    .arrival_reset(!`TB_PORTS.trigger_fifo.read_ready), .link_count(`TB_THROTTLE.link_count),
    .link_blocked(`TB_THROTTLE.link_blocked), .flushing(`TB_PORTS.flush_in_progress || `TB_PORTS.flush_end),
    .register_request(`TB_PORTS.register_request), .register_write(`TB_PORTS.register_write),
    .register_address(`TB_PORTS.register_address), .register_write_data(`TB_PORTS.register_write_data),
    .tts_ready, .tts_warning, .tts_busy, .tts_out_of_sync
  );
`endif

  host_model host (
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl
  );

  sdram_model sdram (
    .clock(sdram_clk), .clock_enable(sdram_cke), .chip_select_n(sdram_cs_n), .row_strobe_n(sdram_ras_n),
    .column_strobe_n(sdram_cas_n), .write_enable_n(sdram_we_n), .address(sdram_a), .bank(sdram_ba),
    .mask(sdram_dqm), .data(sdram_dq)
  );

  // run state
  int     errors = 0;
  string  case_directory = "";
  string  output_directory = "";
  real    quiet = 100000.0;
  bit     ready = 1'b0;
  int     bad_frames = 0;
  int     bad_requests = 0;
  logic [31:0] frames_bad;
  logic [31:0] requests_dropped;
  logic [31:0] triggers_lost;
  bit          left_ready = 1'b0;

  always @(negedge tts_ready) if (commands.start_time >= 0.0 && $realtime > commands.start_time) left_ready = 1'b1;

  initial begin
    wait (commands.start_time >= 0.0);
    host.mark_origin(commands.start_time);
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("tb: error at %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  // throttle lines, one high at a time once defined
  integer throttle_log = 0;
  bit     throttle_defined = 1'b0;

  logic [3:0] throttle_lines;

  assign throttle_lines = {tts_ready, tts_warning, tts_busy, tts_out_of_sync};

  // with +stay_ready the throttle must show Ready from the first trigger on
  bit stay_ready = 1'b0;

  initial stay_ready = $test$plusargs("stay_ready");

  always @(throttle_lines) begin
    #(0.5);
    if (stay_ready && commands.start_time >= 0.0 && $realtime > commands.start_time && !tts_ready)
      error($sformatf("throttle left Ready at %0.3f us", $realtime / 1000.0));
    if (!throttle_defined && $onehot(throttle_lines) && !$isunknown(throttle_lines)) throttle_defined = 1'b1;
    if (throttle_defined) begin
      if ($isunknown(throttle_lines) || !$onehot(throttle_lines))
        error($sformatf("throttle lines ready %b warning %b busy %b out of sync %b",
                        tts_ready, tts_warning, tts_busy, tts_out_of_sync));
      if (throttle_log != 0) begin
        string state;

        if (tts_ready) state = "ready";
        else if (tts_warning) state = "warning";
        else if (tts_busy) state = "busy";
        else state = "out_of_sync";
        $fwrite(throttle_log, "%0.3f %s\n", $realtime / 1000.0, state);
      end
    end
  end

  // control outputs carry no unknown value once the design answers
  always begin
    #1000;
    if (ready && $isunknown({tts_ready, tts_warning, tts_busy, tts_out_of_sync, phy_reset_n, rgmii_tx_ctl, mdc,
                             sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}))
      error("unknown value on a control output");
  end

  always @(posedge phy_reset_n) $display("tb: phy_reset_n rises at %0.3f us", $realtime / 1000.0);

  // the last disturbance of the event numbering and the resync after it
  realtime disturbed_at = -1.0;
  realtime resynced_at = -1.0;

  // after a machine clock stop the mach domain needs a resync once it is back
  initial begin
    wait (commands.stopped);
    if ($test$plusargs("resync_after_stop")) begin
      #(commands.stop_length);
      wait_status(32'h00000030, 32'h00000030, 2.0e6, "the machine clock after the stop");
      host.write_register(16'h0002, 32'h00000001);
      resynced_at = $realtime;
      $display("tb: resync written at %0.3f us", $realtime / 1000.0);
    end
  end

  // the enables of CONTROL are held as written, so a reset write carries them along
  logic [31:0] control_held = 32'd0;

  // domain resets as the design probes show them
  function automatic logic reset_level(input string domain);
`ifdef TB_NO_PROBES
    return 1'bx;
`else
    case (domain)
      "sclk_l": return `TB_CLOCKS.sample_reset_left;
      "sclk_r": return `TB_CLOCKS.sample_reset_right;
      "trk_l":  return `TB_CLOCKS.track_reset_left;
      "trk_r":  return `TB_CLOCKS.track_reset_right;
      "sys":    return `TB_CLOCKS.system_reset;
      "mach":   return `TB_CLOCKS.machine_reset;
      "eth":    return `TB_CLOCKS.ethernet_reset;
      "rx":     return `TB_NETWORK.receive_reset;
      "sdr":    return `TB_CLOCKS.sdram_reset;
      default:  return 1'bx;
    endcase
`endif
  endfunction

  function automatic real domain_period(input string domain);
    case (domain)
      "sclk_l", "sclk_r": return 10.0;
      "trk_l", "trk_r":   return 20.0;
      "mach":             return 25.0;
      "eth", "rx":        return 8.0;
      "sdr":              return 10.0;
      default:            return 1000.0 / 60.0;
    endcase
  endfunction

  function automatic int domain_bit(input string domain);
    case (domain)
      "sclk_l": return 2;
      "sclk_r": return 3;
      "trk_l":  return 4;
      "trk_r":  return 5;
      "sys":    return 6;
      "mach":   return 7;
      "eth":    return 8;
      "rx":     return 9;
      "sdr":    return 10;
      default:  return -1;
    endcase
  endfunction

  // domain resets after t0, what each one met and what its first cycle carried
  integer resets_file = 0;
  bit     first_pass = 1'b0;
  int     first_resets_left = 0;

  // per domain, in the order of the CONTROL reset bits (sclk_l first)
  bit      want_inflight [0:8];
  bit      want_first [0:8];
  realtime reset_asserted [0:8];
  string   inflight_lines [0:8];
  bit      inflight_met [0:8];

  initial
    for (int index = 0; index < 9; index++) begin
      want_inflight[index] = 1'b0;
      want_first[index] = 1'b0;
      reset_asserted[index] = -1.0;
    end

`ifndef TB_NO_PROBES
  // links of each side with a frame being received or an event open, as of the last trk edge
  logic [31:0] frame_open, event_open, frames_seen, events_seen;

  for (genvar link = 0; link < 32; link++) begin : link_state
    assign frame_open[link] = `TB_PORTS.links[link].receiver.tracker.hunting === 1'b0;
    assign event_open[link] = `TB_PORTS.links[link].check.state == 3'd2 || `TB_PORTS.links[link].check.state == 3'd3;
  end

  always @(posedge `TB_CLOCKS.track_clock_left) begin
    #0.1;
    frames_seen[15:0] = frame_open[15:0];
    events_seen[15:0] = event_open[15:0];
  end

  always @(posedge `TB_CLOCKS.track_clock_right) begin
    #0.1;
    frames_seen[31:16] = frame_open[31:16];
    events_seen[31:16] = event_open[31:16];
  end

  // Frames each receiver has handed to its checker, also as of its last restart, and the first sample it takes
  // after a reset. The oldest sample of a word was taken 40 ns before the sclk edge that writes it, because the
  // IDDRX2F and the gearbox each add a cycle.
  longint frames_delivered [32];
  realtime frame_counted_at [32];
  longint frames_at_restart [32];
  longint restart_sample [32];
  bit     restart_watching [32];

  for (genvar link = 0; link < 32; link++) begin : link_restart
    longint words [$];
    bit     sample_reset_met;
    wire    sample_clock = link < 16 ? `TB_CLOCKS.sample_clock_left : `TB_CLOCKS.sample_clock_right;
    wire    track_clock = link < 16 ? `TB_CLOCKS.track_clock_left : `TB_CLOCKS.track_clock_right;

    initial begin
      frames_delivered[link] = 0;
      restart_sample[link] = -1;
      restart_watching[link] = 1'b0;
    end

    // the words written before the write side closes for the reset are emptied with it
    always @(posedge sample_clock)
      if (restart_watching[link] && `TB_PORTS.links[link].receiver.sample_fifo.write_ready !== 1'b1)
        words.delete();
      else if (restart_watching[link] && `TB_PORTS.links[link].receiver.sample_fifo.write_accept === 1'b1)
        words.push_back(longint'(($realtime - 40.0 - commands.start_time) / 2.5));

    always @(posedge track_clock) begin
      if (`TB_PORTS.links[link].receiver.frame_valid === 1'b1) begin
        frames_delivered[link]++;
        frame_counted_at[link] = $realtime;
      end
      // a word read in reset while the queue is empty was written before the write side closed, so it is not
      // in the queue
      if (restart_watching[link] && `TB_PORTS.links[link].receiver.read_valid === 1'b1 &&
          !(`TB_PORTS.links[link].receiver.receiver_reset === 1'b1 && words.size() == 0)) begin
        if (words.size() == 0) begin
          restart_sample[link] = -2;
          restart_watching[link] = 1'b0;
        end else if (`TB_PORTS.links[link].receiver.receiver_reset === 1'b0) begin
          logic [7:0] driven;

          restart_sample[link] = words.pop_front();
          restart_watching[link] = 1'b0;

          // The word taken must hold the samples the queue names. The first word after a sclk reset holds
          // the gearbox's idle reset value in its older half.
          for (int k = 0; k < 8; k++)
            driven[k] = link < 16 ? left_links.sample_at(link, restart_sample[link] + k)
                                  : right_links.sample_at(link - 16, restart_sample[link] + k);
          if (`TB_PORTS.links[link].receiver.read_data[7:4] !== driven[7:4] ||
              (`TB_PORTS.links[link].receiver.read_data[3:0] !== driven[3:0] &&
               !(sample_reset_met && `TB_PORTS.links[link].receiver.read_data[3:0] === 4'hf)))
            error($sformatf("link %0d restarts on word %b, but the samples from %0d are %b", link,
                            `TB_PORTS.links[link].receiver.read_data, restart_sample[link], driven));
        end else begin
          void'(words.pop_front());
        end
      end
    end

    always @(posedge `TB_PORTS.links[link].receiver.receiver_reset) begin
      // A trk reset rises on a trk edge and clears the frame that the checker takes on that edge. A sclk reset
      // leaves the checker running, so that frame stays.
      frames_at_restart[link] = frames_delivered[link] -
        longint'(frame_counted_at[link] == $realtime &&
                 (link < 16 ? `TB_CLOCKS.track_reset_left : `TB_CLOCKS.track_reset_right) === 1'b1);
      sample_reset_met = (link < 16 ? `TB_CLOCKS.sample_reset_left : `TB_CLOCKS.sample_reset_right) === 1'b1;
      words.delete();
      restart_sample[link] = -1;
      restart_watching[link] = commands.start_time >= 0.0;
    end
  end

  // +frame_trace=N logs what the receiver of link N hands on, by the sample number of the trk edge
  int     trace_link = -1;
  integer trace_file = 0;
  wire    trace_clock = trace_link < 16 ? `TB_CLOCKS.track_clock_left : `TB_CLOCKS.track_clock_right;

  initial begin
    string directory;

    if ($value$plusargs("frame_trace=%d", trace_link) && $value$plusargs("output=%s", directory))
      trace_file = $fopen($sformatf("%s/link%02d_frames.txt", directory, trace_link), "w");
  end

  always @(posedge trace_clock)
    if (trace_file != 0 && commands.start_time >= 0.0) begin
      longint at;

      at = longint'(($realtime - commands.start_time) / 2.5);
      if (`TB_PORTS.frame_valid[trace_link] === 1'b1)
        $fwrite(trace_file, "%0d frame %02x flag %0d parity %0d\n", at, `TB_PORTS.frame_byte[trace_link],
                `TB_PORTS.frame_flag[trace_link], `TB_PORTS.frame_parity_error[trace_link]);
      if (`TB_PORTS.count_framing[trace_link] === 1'b1) $fwrite(trace_file, "%0d framing\n", at);
      if (`TB_PORTS.count_parity[trace_link] === 1'b1) $fwrite(trace_file, "%0d parity\n", at);
      if (`TB_PORTS.count_repaired[trace_link] === 1'b1) $fwrite(trace_file, "%0d repaired\n", at);
      if (`TB_PORTS.count_erratic[trace_link] != 2'd0)
        $fwrite(trace_file, "%0d erratic %0d\n", at, `TB_PORTS.count_erratic[trace_link]);
    end

  // commands and triggers held on mach, as of the last mach edge
  logic       command_seen;
  logic [9:0] triggers_seen;

  always @(posedge `TB_CLOCKS.machine_clock) begin
    #0.1;
    command_seen = `TB_PORTS.commands.position != 3'd0;
    triggers_seen = 10'(`TB_PORTS.trigger_write_count) + 10'(`TB_PORTS.trigger_write);
  end

  always @(posedge `TB_CLOCKS.sample_reset_left)  reset_rose("sclk_l");
  always @(negedge `TB_CLOCKS.sample_reset_left)  reset_fell("sclk_l");
  always @(posedge `TB_CLOCKS.sample_reset_right) reset_rose("sclk_r");
  always @(negedge `TB_CLOCKS.sample_reset_right) reset_fell("sclk_r");
  always @(posedge `TB_CLOCKS.track_reset_left)   reset_rose("trk_l");
  always @(negedge `TB_CLOCKS.track_reset_left)   reset_fell("trk_l");
  always @(posedge `TB_CLOCKS.track_reset_right)  reset_rose("trk_r");
  always @(negedge `TB_CLOCKS.track_reset_right)  reset_fell("trk_r");
  always @(posedge `TB_CLOCKS.machine_reset)      reset_rose("mach");
  always @(negedge `TB_CLOCKS.machine_reset)      reset_fell("mach");
  always @(posedge `TB_CLOCKS.system_reset)       reset_rose("sys");
  always @(negedge `TB_CLOCKS.system_reset)       reset_fell("sys");
  always @(posedge `TB_CLOCKS.ethernet_reset)     reset_rose("eth");
  always @(negedge `TB_CLOCKS.ethernet_reset)     reset_fell("eth");
  always @(posedge `TB_NETWORK.receive_reset)     reset_rose("rx");
  always @(negedge `TB_NETWORK.receive_reset)     reset_fell("rx");
  always @(posedge `TB_CLOCKS.sdram_reset)        reset_rose("sdr");
  always @(negedge `TB_CLOCKS.sdram_reset)        reset_fell("sdr");
`endif

  function automatic real stream_time(input realtime at);
    return at - commands.start_time;
  endfunction

  function automatic string inflight_line(input string domain, input string item, input int count);
    return $sformatf("inflight %s %s %0d\n", domain, item, count);
  endfunction

  // what the sclk, trk and mach logic held when its reset rose
  task automatic link_inflight(input string domain, output string lines, output bit met);
    int    first;
    int    frames;
    int    events;

    lines = "";
    met = 1'b0;
`ifndef TB_NO_PROBES
    first = (domain == "sclk_l" || domain == "trk_l") ? 0 : 16;
    if (domain == "mach") begin
      lines = {inflight_line(domain, "triggers_pending", int'(triggers_seen)),
               inflight_line(domain, "command_mid_frame", int'(command_seen))};
      met = triggers_seen > 0 && command_seen;
    end else begin
      frames = $countones(frames_seen[first +: 16]);
      events = $countones(events_seen[first +: 16]);
      lines = inflight_line(domain, "frames_mid_receive", frames);
      met = frames > 8;
      if (domain == "trk_l" || domain == "trk_r") begin
        lines = {lines, inflight_line(domain, "events_open", events)};
        met &= events > 8;
      end
    end
`endif
  endtask

  // fragment trailers written by the builder, which FRAGMENTS counts, up to the last sys edge
  int trailers_now = 0;

  // what the sys, eth, rx and sdr logic held when its reset rose, one line per item
  task automatic system_inflight(input string domain, output string lines, output bit met);
    string items;
    string item;

    items = {inflight_items(domain), " "};
    lines = "";
    item = "";
    for (int index = 1; index < items.len(); index++) begin
      if (items[index] == " ") begin
        lines = {lines, inflight_line(domain, item, 1)};
        item = "";
      end else begin
        item = {item, string'(items[index])};
      end
    end
    met = lines != "";
  endtask

  task automatic reset_rose(input string domain);
    bit    met;
    string lines;

    if (commands.start_time < 0.0 || $realtime < commands.start_time) return;
    if (domain == "sclk_l" || domain == "sclk_r" || domain == "trk_l" || domain == "trk_r" || domain == "mach")
      link_inflight(domain, lines, met);
    else
      system_inflight(domain, lines, met);
`ifndef TB_NO_PROBES
    if (domain == "sys") lines = {lines, $sformatf("trailers sys %0d\n", trailers_now)};
`endif
    reset_asserted[domain_bit(domain) - 2] = $realtime;
    inflight_lines[domain_bit(domain) - 2] = lines;
    inflight_met[domain_bit(domain) - 2] = met;
  endtask

  task automatic reset_fell(input string domain);
    realtime released;
    bit      inflight;
    bit      first;

    int      index;

    released = $realtime;
    index = domain_bit(domain) - 2;
    if (reset_asserted[index] < 0.0) return;
    inflight = want_inflight[index];
    first = want_first[index];
    want_inflight[index] = 1'b0;
    want_first[index] = 1'b0;

    // A sclk reset reaches the receivers through the sample FIFOs' handshake a few trk cycles after it rises,
    // so each receiver's cut is the frames it had handed on when it restarted.
`ifndef TB_NO_PROBES
    if (domain == "sclk_l" || domain == "sclk_r" || domain == "trk_l" || domain == "trk_r") begin
      int first;

      first = (domain == "sclk_l" || domain == "trk_l") ? 0 : 16;
      for (int link = first; link < first + 16; link++)
        inflight_lines[index] = {inflight_lines[index],
                                 $sformatf("cut %s %0d %0d\n", domain, link, frames_at_restart[link])};
    end
`endif
    if (resets_file != 0) begin
      $fwrite(resets_file, "reset %s %0.3f %0.3f\n%s", domain, stream_time(reset_asserted[index]),
              stream_time(released), inflight_lines[index]);
      if (domain == "mach") $fwrite(resets_file, "period mach %0.6f\n", commands.period);
      $fflush(resets_file);
    end
    if (inflight && !inflight_met[index])
      error($sformatf("the %s reset at %0.3f us met too little in flight", domain, reset_asserted[index] / 1000.0));
    reset_asserted[index] = -1.0;
`ifndef TB_NO_PROBES
    if (domain == "sclk_l" || domain == "sclk_r" || domain == "trk_l" || domain == "trk_r")
      fork
        report_restart(domain, released);
      join_none
    if (domain == "mach")
      fork
        report_trigger_ready(released);
      join_none
`endif
    if (first) check_first(domain, released);
  endtask

  // transfer in the first sclk, trk or mach cycle, placed by the stimulus
  task automatic check_first(input string domain, input realtime released);
    string   what;
    realtime presented;

    what = "";
    presented = released;
`ifndef TB_NO_PROBES
    if (domain == "mach") begin
      longint crossing;

      #1;
      crossing = longint'((released - commands.start_time) / commands.period);
      if (commands.current == crossing && commands.current_accept) what = "trigger";
    end else if (domain == "sclk_l" || domain == "sclk_r" || domain == "trk_l" || domain == "trk_r") begin
      longint first_sample;
      int     span;
      int     starts;
      bit     left;

      left = domain == "sclk_l" || domain == "trk_l";
      span = (domain == "sclk_l" || domain == "sclk_r") ? 4 : 8;
      first_sample = longint'((released - commands.start_time) / 2.5);
      #(2.5 * span + 1.0);
      starts = 0;
      for (int index = 0; index < 16; index++)
        for (longint n = first_sample; n < first_sample + span; n++) begin
          bit idle;

          idle = 1'b1;
          for (longint k = n - 5; k < n; k++)
            idle &= (left ? left_links.sample_at(index, k) : right_links.sample_at(index, k)) === 1'b1;
          if (idle && (left ? left_links.sample_at(index, n) : right_links.sample_at(index, n)) === 1'b0) begin
            if (starts == 0 || commands.start_time + 2.5 * n < presented) presented = commands.start_time + 2.5 * n;
            starts++;
          end
        end
      if (starts > 0) what = $sformatf("start_bit:%0d", starts);
    end else begin
      system_first(domain, released, what, presented);
    end
`endif
    if (resets_file != 0 && what != "") begin
      $fwrite(resets_file, "first %s %s %0.3f\n", domain, what, stream_time(presented));
      $fflush(resets_file);
    end
    if (first_pass) begin
      if (domain == "sclk_l" || domain == "sclk_r" || domain == "trk_l" || domain == "trk_r" || domain == "mach") begin
        first_resets_left--;
        if (first_resets_left == 0) begin
          // the restart and ready lines of the last reset follow within 2 us
          #3000;
          $display("tb: first pass ends after the release of %s at %0.3f us", domain, released / 1000.0);
          $fclose(resets_file);
          $display("tb: PASS");
          $finish;
        end
      end
    end else if (what == "") begin
      error($sformatf("nothing was presented to %s in its first cycle after the release at %0.3f us",
                      domain, released / 1000.0));
    end else begin
      $display("tb: %s first cycle after the release at %0.3f us carried %s", domain, released / 1000.0, what);
    end
  endtask

`ifndef TB_NO_PROBES
  // when the sample fifo of the first link of the side takes words again, when its receiver leaves reset,
  // and the first sample each receiver of the side takes
  task automatic report_restart(input string domain, input realtime released);
    realtime ready;
    realtime running;
    bit      left;
    int      first;
    bit      found;

    left = domain == "sclk_l" || domain == "trk_l";
    first = left ? 0 : 16;
    ready = -1.0;
    running = -1.0;
    found = 1'b0;
    for (int step = 0; step < 4000 && !found; step++) begin
      if (ready < 0.0 && (left ? `TB_PORTS.links[0].receiver.write_ready : `TB_PORTS.links[16].receiver.write_ready) === 1'b1)
        ready = $realtime;
      if (running < 0.0 && (left ? `TB_PORTS.links[0].receiver.receiver_reset : `TB_PORTS.links[16].receiver.receiver_reset) === 1'b0)
        running = $realtime;
      found = 1'b1;
      for (int link = first; link < first + 16; link++) found &= restart_sample[link] >= 0 && !restart_watching[link];
      #0.5;
    end
    $display("tb: %s released at %0.3f us, sample fifo writes from %0.1f ns and receiver running from %0.1f ns after it, first sample %0d after the release sample",
             domain, released / 1000.0, ready - released, running - released,
             restart_sample[first] - longint'(stream_time(released) / 2.5));
    for (int link = first; link < first + 16; link++) begin
      if (restart_sample[link] < 0)
        error($sformatf("no restart of the receiver of link %0d seen after the %s reset", link, domain));
      if (resets_file != 0) $fwrite(resets_file, "restart %s %0d %0d\n", domain, link, restart_sample[link]);
    end
    if (resets_file != 0) $fflush(resets_file);
  endtask
`endif

`ifndef TB_NO_PROBES
  // the first mach edge after a mach reset at which the trigger fifo takes a trigger
  task automatic report_trigger_ready(input realtime released);
    int cycles;

    cycles = 0;
    while (cycles < 40) begin
      @(posedge `TB_CLOCKS.machine_clock);
      cycles++;
      if (`TB_PORTS.trigger_write_ready === 1'b1) break;
    end
    $display("tb: mach released at %0.3f us, trigger fifo ready at mach edge %0d after it", released / 1000.0, cycles);
    if (`TB_PORTS.trigger_write_ready !== 1'b1) error("the trigger fifo was not ready 40 mach cycles after the mach reset");
    if (resets_file != 0) begin
      $fwrite(resets_file, "ready mach %0.3f\n", stream_time($realtime));
      $fflush(resets_file);
    end
  endtask
`endif

  bit      strobe_armed = 1'b0;
  bit      stage_armed = 1'b0;
  realtime timed_strobe = -1.0;
  realtime timed_stage = -1.0;
  realtime last_stage = 0.0;
  real     stage_latency = 0.0;

`ifndef TB_NO_PROBES
  // clock edges, for the release that the synchronizers will give
  realtime system_edge = -1.0, ethernet_edge = -1.0, sdram_edge = -1.0, receive_edge = -1.0;
  real     system_period = 1000.0 / 60.0, ethernet_period = 8.0, sdram_period = 10.0, receive_period = 8.0;

  realtime system_release = -1.0, sdram_release = -1.0, receive_release = -1.0;
  bit      frame_at_release = 1'b0, aperture_at_release = 1'b0;
  real     receive_latency = 26.0;
`endif

  // Transfer in the first sys, eth, rx or sdr cycle, placed by the bench itself. The cycle begins where the
  // synchronizer output falls and ends at the next edge, at which the domain's registers take the transfer. The
  // first cycle of an eth reset is that of the receive side, whose synchronizer follows the eth reset.
  task automatic system_first(input string domain, input realtime released, output string what,
                              output realtime presented);
    what = "";
    presented = released;
`ifndef TB_NO_PROBES
    case (domain)
      "sys": begin
        while (system_release <= released) #1;
        #1;
        if (timed_stage > released + 0.01 && timed_stage <= system_release + 0.01) begin
          what = "register_request";
          presented = timed_stage;
        end
      end
      "sdr": begin
        while (sdram_release <= released) #1;
        if (aperture_at_release) begin
          what = "aperture_read";
          presented = sdram_release - sdram_period;
        end
      end
      default: begin
        while (receive_release <= released) #1;
        if (frame_at_release) begin
          what = "frame_start";
          presented = receive_release - receive_period;
        end
      end
    endcase
`endif
  endtask

  // latency from the first byte of a request at the pins to its strobe on sys, taken from the ID read
  real     request_latency = 0.0;
  realtime last_request = 0.0;
  int      timed_accesses = 0;
  int      first_cycle_accesses = 0;

  // the first request strobe after the timed read has left the PHY, on sys and where the eth side stages it

`ifndef TB_NO_PROBES
  always @(posedge `TB_NETWORK.ethernet_clock)
    if (`TB_NETWORK.stage_start === 1'b1) begin
      last_stage = $realtime;
      if (stage_armed) begin
        timed_stage = $realtime;
        stage_armed = 1'b0;
      end
    end

  always @(posedge `TB_PORTS.system_clock)
    if (`TB_PORTS.register_request === 1'b1) begin
      last_request = $realtime;
      if (strobe_armed) begin
        timed_strobe = $realtime;
        strobe_armed = 1'b0;
      end
    end
`endif

  task automatic wait_reset(input string domain, input logic level, input real limit, output bit seen);
    real waited;

    waited = 0.0;
    while (reset_level(domain) !== level && waited < limit) begin
      #0.5;
      waited += 0.5;
    end
    seen = reset_level(domain) === level;
  endtask

  // A reset of one domain, then a STATUS read that the eth side stages for the register port in the first
  // eth cycle after the reset ends. The bench holds the read at the PHY and lets it go one measured staging
  // latency before the predicted release, which the reset synchronizer places three cycles of the domain
  // after the 64 osc cycles of the request. rx and eth take the read on the pins
  // in their own first cycle instead, because their reset sits in front of the register port.
  task automatic reset_domain(input string domain);
    bit          seen;
    bit          done;
    bit          answered;
    realtime     asserted;
    realtime     released;
    realtime     start;
    real         period;
    real         offset;
    logic [31:0] status;

    period = domain_period(domain);
    disturbed_at = (domain == "sys" || domain == "mach") ? $realtime : disturbed_at;
    fork
      begin
        host.write_once(16'h0002, (32'd1 << domain_bit(domain)) | control_held, done);
        if (!done) error($sformatf("the reset write of %s got no reply", domain));
      end
      begin
`ifdef TB_NO_PROBES
        #20000;
        host.read_register(16'h0003, status);
`else
        wait_reset(domain, 1'b1, 100000.0, seen);
        asserted = $realtime;
        if (!seen) error($sformatf("the %s reset did not start within 100 us of its write", domain));
        host.phy.hold = 1'b1;
        wait (host.phy.remaining == 0 && host.phy.frames_queued == host.phy.frames_sent &&
              host.phy.idle >= host.phy.minimum_gap);
        host.queue_timed_read(16'h0003);
        if (domain == "rx" || domain == "eth") begin
          wait_reset(domain, 1'b0, 10000.0, seen);
          released = $realtime;
          @(posedge rgmii_rxc);
          timed_strobe = -1.0;
          timed_stage = -1.0;
          strobe_armed = 1'b1;
          stage_armed = 1'b1;
          host.phy.hold = 1'b0;
        end else begin
          // The sdr release comes 1 ns before the synchronizer's prediction, and with the 4 ns margin the read
          // was staged 9.5 ns after it, in the second eth cycle. sdr therefore takes the margin one eth cycle lower.
          offset = domain == "sdr" ? -4.0 : 4.0;
          #(asserted + 2560.0 + 3.0 * period + offset - stage_latency - $realtime);
          timed_strobe = -1.0;
          timed_stage = -1.0;
          strobe_armed = 1'b1;
          stage_armed = 1'b1;
          host.phy.hold = 1'b0;
          wait_reset(domain, 1'b0, 10000.0, seen);
          released = $realtime;
        end
        start = $realtime;
        if (!seen) error($sformatf("the %s reset did not end within 10 us", domain));
        while (!host.timed_seen && $realtime - start < 500000.0) #100;
        timed_accesses++;
        if (timed_strobe < 0.0) $display("tb: the STATUS read after the %s reset gave no request strobe on sys", domain);
        if (domain == "rx" || domain == "eth") begin
          $display("tb: %s reset from %0.3f to %0.3f us, STATUS read on the pins %0.1f ns after the release",
                   domain, asserted / 1000.0, released / 1000.0, host.phy.last_start - released);
          if (host.phy.last_start - released <= 8.0 + 6.0) first_cycle_accesses++;
        end else begin
          $display("tb: %s reset from %0.3f to %0.3f us, STATUS read staged on eth %0.1f ns and strobed on sys %0.1f ns after the release",
                   domain, asserted / 1000.0, released / 1000.0, timed_stage - released, timed_strobe - released);
          if (timed_stage >= released && timed_stage - released <= 8.0) first_cycle_accesses++;
        end
        strobe_armed = 1'b0;
        stage_armed = 1'b0;
        if (!host.timed_seen) begin
          error($sformatf("the STATUS read after the %s reset got no reply", domain));
        end else begin
          status = host.timed_value;
          $display("tb: STATUS %08x after the %s reset", status, domain);
          if ((domain == "sys" || domain == "mach") && status[10:9] != 2'b11)
            error($sformatf("STATUS %08x after the %s reset does not ask for a resync and an event counter reset", status, domain));
          if (domain != "sys" && domain != "mach" && disturbed_at < 0.0 && status[10:9] != 2'b00)
            error($sformatf("STATUS %08x after the %s reset asks for a resync or an event counter reset", status, domain));
          if (domain == "sdr" && (status[14] || status[17]))
            error($sformatf("STATUS %08x after the sdr reset shows the spy or playback running", status));
          if (domain == "sdr") begin
            host.clear_operations();
            host.add_operation(OPERATION_WRITE, 8'd0, 16'h0046, 32'd0);
            host.add_operation(OPERATION_READ, 8'd0, 16'h0100, 32'd0);
            host.transact(answered);
            if (!answered) error("the aperture read after the sdr reset got no reply");
            else $display("tb: aperture read after the sdr reset answered at %0.3f us", $realtime / 1000.0);
          end
        end
        host.timed_tag = -1;
`endif
      end
    join
  endtask

  // sys, eth, rx and sdr resets with work in flight and a transfer in the first cycle after the release
  int      local_resets = 0;
  int      resets_in_flight = 0;
  int      first_cycle_transfers = 0;
  string   items_wanted = "";
  string   items_met = " ";

`ifndef TB_NO_PROBES
  function automatic realtime release_of(input string domain);
    return domain == "sys" ? system_release : domain == "sdr" ? sdram_release : receive_release;
  endfunction

  // the first edge of each domain at which its reset is low, and what its port held at that edge
  bit system_reset_before = 1'b1, sdram_reset_before = 1'b1, receive_reset_before = 1'b1, receive_valid_before = 1'b0;

  always @(posedge `TB_PORTS.system_clock) begin
    if (system_reset_before && `TB_CLOCKS.system_reset === 1'b0) system_release = $realtime;
    system_reset_before = `TB_CLOCKS.system_reset !== 1'b0;
  end

  always @(posedge `TB_SDRAM.sdram_clock) begin
    if (sdram_reset_before && `TB_CLOCKS.sdram_reset === 1'b0) begin
      sdram_release = $realtime;
      aperture_at_release = `TB_SDRAM.bus_state == 2'd1;
    end
    sdram_reset_before = `TB_CLOCKS.sdram_reset !== 1'b0;
  end

  // a frame's first byte reaches the receive mac this long after it starts on the pins
  always @(posedge rgmii_rxc) begin
    if (receive_reset_before && `TB_NETWORK.receive_reset === 1'b0) begin
      receive_release = $realtime;
      frame_at_release = `TB_NETWORK.receive_valid === 1'b1 && `TB_NETWORK.receive_byte == 8'h55 && !receive_valid_before;
    end
    if (`TB_NETWORK.receive_valid === 1'b1 && !receive_valid_before && $realtime - host.phy.last_start < 100.0)
      receive_latency = $realtime - host.phy.last_start;
    receive_reset_before = `TB_NETWORK.receive_reset !== 1'b0;
    receive_valid_before = `TB_NETWORK.receive_valid === 1'b1;
  end

  // work in flight, taken at every edge of its domain while it is out of reset, so that a reset finds the
  // state of the last cycle before it
  bit link_copy_now = 1'b0, fragment_open_now = 1'b0, datagrams_waiting_now = 1'b0;
  bit handoff_now = 1'b0, data_wire_now = 1'b0, reply_wire_now = 1'b0, block_wire_now = 1'b0;
  bit request_receive_now = 1'b0;
  bit spy_burst_now = 1'b0, aperture_burst_now = 1'b0;
  int wire_kind = 0;
  int spy_grant_age = 100, aperture_grant_age = 100;

  always @(posedge `TB_PORTS.system_clock) begin
    system_edge = $realtime;
    if (`TB_CLOCKS.system_reset === 1'b0) begin
      if (`TB_PORTS.fragment_write === 1'b1 && `TB_PORTS.fragment_word[31:28] == 4'hf) trailers_now++;
      link_copy_now = `TB_BUILDER.copying === 1'b1;
      fragment_open_now = `TB_BUILDER.state >= 4'd2 && `TB_BUILDER.state <= 4'd8;
      datagrams_waiting_now = `TB_BUILDER.buffer.descriptor_count != 0;
    end
  end

  always @(posedge `TB_NETWORK.ethernet_clock) begin
    ethernet_edge = $realtime;
    if (`TB_CLOCKS.ethernet_reset === 1'b0) begin
      handoff_now = `TB_NETWORK.sender.streaming === 1'b1 && `TB_NETWORK.sender.stream_new === 1'b1 &&
                    `TB_NETWORK.sender.fetch_left != 0;
      if (`TB_NETWORK.transmitter.state == 1 && wire_kind < 0) wire_kind = int'(`TB_NETWORK.framer.source);
      if (`TB_NETWORK.transmitter.state == 0 || `TB_NETWORK.transmitter.state == 5) wire_kind = -1;
      data_wire_now = wire_kind == 2;
      reply_wire_now = wire_kind == 1;
      block_wire_now = wire_kind == 3;
    end
  end

  always @(posedge rgmii_rxc) begin
    receive_edge = $realtime;
    if (`TB_NETWORK.receive_reset === 1'b0)
      request_receive_now = `TB_NETWORK.receiver.state == 1 || `TB_NETWORK.receiver.state == 2;
  end

  // A spy burst counts as in progress from its request until 12 sdr cycles after its grant, and an aperture
  // fetch from its command at the sdr side until the last word of its read burst.
  bit aperture_reading = 1'b0;

  always @(posedge `TB_SDRAM.sdram_clock) begin
    sdram_edge = $realtime;
    if (`TB_CLOCKS.sdram_reset === 1'b0) begin
      spy_grant_age = `TB_SDRAM.spy_grant === 1'b1 ? 0 : spy_grant_age < 100 ? spy_grant_age + 1 : 100;
      spy_burst_now = `TB_SDRAM.spy_request === 1'b1 || spy_grant_age < 12;
      if (`TB_SDRAM.access_grant === 1'b1 && `TB_SDRAM.access_write === 1'b0) aperture_reading = 1'b1;
      else if (`TB_SDRAM.read_valid === 1'b1 && `TB_SDRAM.read_for_playback === 1'b0 && `TB_SDRAM.read_index == 3'd7)
        aperture_reading = 1'b0;
      aperture_burst_now = aperture_reading || `TB_SDRAM.access.bursts_in_flight === 2'd1 ||
                           `TB_SDRAM.access.bursts_in_flight === 2'd2 ||
                           (`TB_SDRAM.access_request === 1'b1 && `TB_SDRAM.access_write === 1'b0) ||
                           (`TB_SDRAM.command_valid === 1'b1 && `TB_SDRAM.command_head[59] === 1'b0);
    end else begin
      aperture_reading = 1'b0;
    end
  end

  // the count-th rising edge strictly after time, for a clock seen last at edge with the given period
  function automatic realtime edge_after(input realtime last_edge, input real period, input realtime time_point,
                                         input int count);
    realtime candidate;

    candidate = last_edge;
    while (candidate <= time_point + 0.01) candidate += period;
    return candidate + (count - 1) * period;
  endfunction

  // the osc edge of each domain's request register, as the reset synchronizer samples it
  realtime system_request_rose, ethernet_request_rose, sdram_request_rose, receive_request_rose;

  always @(posedge `TB_CLOCKS.system_request)        system_request_rose = $realtime;
  always @(posedge `TB_CLOCKS.ethernet_request)      ethernet_request_rose = $realtime;
  always @(posedge `TB_CLOCKS.sdram_request)         sdram_request_rose = $realtime;
  always @(posedge `TB_NETWORK.receive_reset_request) receive_request_rose = $realtime;

  function automatic realtime request_rise(input string domain);
    case (domain)
      "sys": return system_request_rose;
      "sdr": return sdram_request_rose;
      "rx":  return receive_request_rose;
      default: return ethernet_request_rose;
    endcase
  endfunction

  // The request register of a domain reset falls 2.56 us after the osc edge that raised it. A three-stage
  // synchronizer then lets the domain see its reset low at its fourth edge after that, and rx one edge later
  // through the register that merges its two requests.
  function automatic realtime release_edge(input string domain, input realtime asserted);
    realtime request_end;
    realtime ethernet_release;

    request_end = 20.0 + 40.0 * $floor((asserted - 20.0) / 40.0 + 1.0e-6) + 2560.0;
    case (domain)
      "sys": return edge_after(system_edge, system_period, request_end, 4);
      "sdr": return edge_after(sdram_edge, sdram_period, request_end, 4);
      "rx":  return edge_after(receive_edge, receive_period, request_end, 5);
      default: begin
        ethernet_release = edge_after(ethernet_edge, ethernet_period, request_end, 4);
        return edge_after(receive_edge, receive_period, ethernet_release - ethernet_period, 5);
      end
    endcase
  endfunction
`endif

  // what was in flight in the last cycle before the reset
  function automatic string inflight_items(input string domain);
    string items;

    items = "";
`ifndef TB_NO_PROBES
    case (domain)
      "sys": begin
        if (link_copy_now) items = {items, " link_copy"};
        if (fragment_open_now && !link_copy_now) items = {items, " fragment_open"};
        if (handoff_now) items = {items, " datagram_handoff"};
        if (datagrams_waiting_now) items = {items, " datagrams_waiting"};
      end
      "eth": begin
        if (data_wire_now) items = {items, " data_frame_on_wire"};
        if (reply_wire_now) items = {items, " reply_on_wire"};
        if (block_wire_now) items = {items, " block_reply_on_wire"};
        if (handoff_now) items = {items, " datagram_handoff"};
        if (datagrams_waiting_now) items = {items, " datagrams_waiting"};
      end
      "rx": if (request_receive_now) items = {items, " request_mid_receive"};
      default: begin
        if (spy_burst_now) items = {items, " spy_burst"};
        if (aperture_burst_now) items = {items, " aperture_burst"};
      end
    endcase
`endif
    return items;
  endfunction

  // The host sends a register request that is still arriving when the rx reset starts. The reset starts a
  // fixed time after the reply to its write begins on the mac, so the request goes out a little earlier.
  real rx_request_lead = 500.0;

  // moves the read after a reset off its edge, to see the first-cycle check fail
  real placement_shift = 0.0;

  task automatic request_in_flight();
`ifndef TB_NO_PROBES
    realtime reply_start;

    wait (`TB_NETWORK.reply_on_line === 1'b1);
    reply_start = $realtime;
    host.hold_messages = 1'b1;
    #(rx_request_lead);
    wait (host.phy.remaining == 0 && host.phy.frames_queued == host.phy.frames_sent);
    host.send_unawaited(OPERATION_READ, 8'd0, 16'h0000, 20);
    wait (host.phy.frames_queued == host.phy.frames_sent);
    $display("tb: request sent %0.1f ns after the reply to the rx reset write began on the mac",
             host.phy.last_start - reply_start);
`endif
  endtask

  // The reset write request ends with block reads of 256 and 32 words. The second block read reply and the register
  // reply are ready while the first block read reply is on the wire, so the register reply goes next, and the second
  // block read reply follows it and meets the reset. No data datagram may be waiting, because data goes before block
  // read replies.
  task automatic reset_with_replies(input string domain, output bit done);
    wait (!host.busy);
    host.clear_operations();
    host.add_operation(OPERATION_WRITE, 8'd0, 16'h0002, (32'd1 << domain_bit(domain)) | control_held);
    host.add_operation(OPERATION_BLOCK, 8'd255, 16'h1000, 32'd0);
    host.add_operation(OPERATION_BLOCK, 8'd31, 16'h1100, 32'd0);
    host.blocks_optional = 1'b1;
    host.transact_once(done);
    host.blocks_optional = 1'b0;
  endtask

  // The sdr reset write carries an aperture read of the capture, which waits through the reset and is answered
  // after it. Its words are compared with the SDRAM model.
  logic [22:0] aperture_address = 23'd0;
  int          aperture_words = 64;
  int          sdr_reset_blocks = 0;
  bit          sdr_reset_counts = 1'b0;

  initial begin
    void'($value$plusargs("sdr_reset_blocks=%d", sdr_reset_blocks));
    sdr_reset_counts = $test$plusargs("sdr_reset_counts");
  end

  task automatic sdr_reset_request(output bit done);
    int mismatches;

    // during a capture the request is sent as the builder starts to copy a link, so that the reset meets its spy writes
`ifndef TB_NO_PROBES
    if (control_held[16]) begin
      realtime waited;

      waited = 0.0;
      while (`TB_BUILDER.copying !== 1'b1 && waited < 50000.0) begin
        @(posedge `TB_PORTS.system_clock);
        waited += system_period;
      end
    end
`endif
    wait (!host.busy);
    host.clear_operations();
    host.add_operation(OPERATION_WRITE, 8'd0, 16'h0046, {9'd0, aperture_address});

    // A reset wanted in flight must meet the fetch for the new address, which starts only once the read-ahead
    // has dropped half of the words it holds for the old one, so the address is read back before the reset.
    if (want_inflight[domain_bit("sdr") - 2] && !sdr_reset_counts)
      host.add_operation(OPERATION_READ, 8'd0, 16'h0046, 32'd0);
    if (sdr_reset_counts) begin
      host.add_operation(OPERATION_READ, 8'd0, 16'h0044, 32'd0);
      host.add_operation(OPERATION_READ, 8'd0, 16'h0045, 32'd0);
    end
    host.add_operation(OPERATION_WRITE, 8'd0, 16'h0002, (32'd1 << 10) | control_held);
    if (sdr_reset_counts) begin
      host.add_operation(OPERATION_READ, 8'd0, 16'h0044, 32'd0);
      host.add_operation(OPERATION_READ, 8'd0, 16'h0045, 32'd0);
    end
    if (sdr_reset_blocks > 0) begin
      aperture_words = 256 * sdr_reset_blocks;
      for (int block = 0; block < sdr_reset_blocks; block++)
        host.add_operation(OPERATION_BLOCK, 8'd255, 16'h0100, 32'd0);
    end else begin
      host.add_operation(OPERATION_BLOCK, 8'(aperture_words - 1), 16'h0100, 32'd0);
    end
    host.transact_once(done);
    if (!done) return;

    // a count read across the reset is the value before it or zero, never a partly cleared one
    if (sdr_reset_counts)
      for (int index = 0; index < 2; index++) begin
        logic [31:0] earlier;
        logic [31:0] later;

        earlier = host.operation_result[1 + index];
        later = host.operation_result[4 + index];
        $display("tb: %s %08x before the sdr reset and %08x across it", index == 0 ? "SPY_POINTER" : "SPY_FRAGMENTS",
                 earlier, later);
        if (later != 32'd0 && (later < earlier || later - earlier > 32'd4096))
          error($sformatf("%s read %08x across the sdr reset after %08x before it",
                          index == 0 ? "SPY_POINTER" : "SPY_FRAGMENTS", later, earlier));
      end
    // the controller takes the bank from word address bits 10-9, the model keeps words by bank, row and column
    mismatches = 0;
    for (int index = 0; index < aperture_words; index++) begin
      logic [22:0] word_address;

      word_address = 23'(aperture_address + index);
      if (host.block_words[index] !== sdram.memory[{word_address[10:9], word_address[22:11], word_address[8:0]}])
        mismatches++;
    end
    if (mismatches > 0)
      error($sformatf("%0d aperture words across the sdr reset differ from the SDRAM", mismatches));
    else
      $display("tb: %0d aperture words from %06x across the sdr reset match the SDRAM", aperture_words,
               aperture_address);
    aperture_address += 23'(aperture_words);
  endtask

  // every item that the case names must have been met by at least one reset
  task automatic check_items_met();
    string item;

    item = "";
    for (int index = 0; index <= items_wanted.len(); index++) begin
      if (index == items_wanted.len() || items_wanted[index] == ",") begin
        if (item != "" && !contains(items_met, {" ", item, " "})) error({"no reset met ", item});
        item = "";
      end else begin
        item = {item, string'(items_wanted[index])};
      end
    end
  endtask

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // A sys reset spoils the data frames pending or being sent when the sender sees it, at most two, and a datagram
  // that the sender was taking from the fragment buffer is one of them. An eth reset cuts only the frame on the wire.
  // A sys reset may cut a fragment of several datagrams. With resend_in_sys_reset the host holds back the
  // data datagrams that arrive from the reset write to the reset and asks for them as the reset starts.
  bit sys_reset_cuts = 1'b0;
  bit resend_in_sys_reset = 1'b0;

  task automatic reset_local(input string domain);
    bit          seen;
    bit          done;
    realtime     asserted;
    realtime     released;
    realtime     predicted;
    realtime     target;
    realtime     start;
    string       items;
    string       items_shown;
    string       first;
    bit          inflight_wanted;
    bit          replies;
    int          spoiled_before;
    logic [31:0] status;

    inflight_wanted = want_inflight[domain_bit(domain) - 2];
    local_resets++;
    disturbed_at = domain == "sys" ? $realtime : disturbed_at;
    spoiled_before = host.spoiled;
    items = "";
    if (domain == "sys" || domain == "eth") begin
      host.spoil_from = $realtime;
      host.spoil_until = 1.0e15;
    end
    if (domain == "sys" && sys_reset_cuts) host.fragments_cut_allowed++;
    if (domain == "sys" && resend_in_sys_reset) begin
      host.hold_from = $realtime;
      host.hold_until = 1.0e15;
    end
    replies = 1'b0;
`ifndef TB_NO_PROBES
    replies = domain == "eth" && inflight_wanted && !datagrams_waiting_now && !handoff_now;
`endif
    fork
      begin
        if (domain == "sdr") sdr_reset_request(done);
        else if (replies) reset_with_replies(domain, done);
        else host.write_once(16'h0002, (32'd1 << domain_bit(domain)) | control_held, done);
        if (!done) error($sformatf("the reset write of %s got no reply", domain));
        else $display("tb: reply to the %s reset write at %0.3f us", domain, $realtime / 1000.0);
      end
      begin
        if (domain == "rx" && inflight_wanted) request_in_flight();
      end
      begin
`ifdef TB_NO_PROBES
        #20000;
        host.read_register(16'h0003, status);
`else
        // the reset rises some cycles of its own clock after the osc edge
        // that raises its request register
        wait_reset(domain, 1'b1, 100000.0, seen);
        asserted = request_rise(domain);
        items = inflight_items(domain);
        if (!seen) error($sformatf("the %s reset did not start within 100 us of its write", domain));
        if (domain == "sys" && resend_in_sys_reset) begin
          if (host.held_back.size() == 0) error("no data datagram arrived between the sys reset write and the reset");
          host.ask_held_back();
        end
        if (items != "") resets_in_flight++;
        items_met = {items_met, items, " "};
        predicted = release_edge(domain, asserted);

        // the transfer of the first cycle
        first = "none";
        if (domain != "sdr") begin
          host.hold_messages = 1'b1;
          wait (host.phy.remaining == 0 && host.phy.frames_queued == host.phy.frames_sent);
          host.phy.hold = 1'b1;
          host.queue_timed_read(16'h0003);
          target = placement_shift + (domain == "sys" ?
                   edge_after(ethernet_edge, ethernet_period, predicted - system_period, 1) - stage_latency :
                   predicted - receive_latency);
          if (target - 1.0 < $realtime) error($sformatf("the read after the %s reset cannot leave in time", domain));
          else #(target - 1.0 - $realtime);
          timed_strobe = -1.0;
          timed_stage = -1.0;
          strobe_armed = 1'b1;
          stage_armed = 1'b1;
          host.phy.hold = 1'b0;
        end
        if (domain == "eth") wait_reset("rx", 1'b0, 10000.0, seen);
        else wait_reset(domain, 1'b0, 10000.0, seen);
        if (!seen) error($sformatf("the %s reset did not end within 10 us", domain));
        while (release_of(domain) <= asserted) #1;
        released = release_of(domain);
        #20;
        host.hold_messages = 1'b0;
        case (domain)
          "sys":   if (timed_stage > released - system_period + 0.01 && timed_stage <= released + 0.01) first = "register_request";
          "sdr":   if (aperture_at_release) first = "aperture_read";
          default: if (frame_at_release) first = "frame_start";
        endcase
        if (first != "none") first_cycle_transfers++;
        if (items == "") items_shown = " none";
        else items_shown = items;
        $display("tb: %s reset from %0.3f us, registers released at %0.3f us (predicted %0.3f), in flight:%s, first cycle: %s",
                 domain, asserted / 1000.0, released / 1000.0, predicted / 1000.0, items_shown, first);

        // a register access right after the reset
        if (domain != "sdr") begin
          start = $realtime;
          while (!host.timed_seen && $realtime - start < 500000.0) #100;
          strobe_armed = 1'b0;
          stage_armed = 1'b0;
          if (!host.timed_seen) begin
            error($sformatf("the STATUS read after the %s reset got no reply", domain));
            host.timed_tag = -1;
          end else begin
            status = host.timed_value;
            host.timed_tag = -1;
            $display("tb: STATUS %08x after the %s reset", status, domain);
            if (domain == "sys" && status[10:9] != 2'b11)
              error($sformatf("STATUS %08x after the sys reset does not ask for a resync and an event counter reset", status));
            if (domain != "sys" && disturbed_at < 0.0 && status[10:9] != 2'b00)
              error($sformatf("STATUS %08x after the %s reset asks for a resync or an event counter reset", status, domain));
          end
        end
`endif
      end
    join
    if (domain == "sdr") begin
      host.read_register(16'h0003, status);
      if (status[14] || status[17]) error($sformatf("STATUS %08x after the sdr reset shows the spy or playback running", status));
    end
    host.spoil_until = $realtime + 20000.0;
    if (domain == "sys" || domain == "eth") check_spoiled(domain, spoiled_before, items, host.spoil_until);
  endtask

  initial begin
    real bound;

    sys_reset_cuts = $test$plusargs("sys_reset_cuts");
    resend_in_sys_reset = $test$plusargs("resend_in_sys_reset");
    if ($value$plusargs("resend_bound_us=%f", bound)) host.resend_bound = bound * 1000.0;
  end

  task automatic check_spoiled(input string domain, input int earlier, input string items, input realtime closes);
    fork
      begin
        int count;
        int most;
        bit owed;

        #(closes - $realtime + 1.0);
        count = host.spoiled - earlier;
        // a resend asked for while the reset runs is spoiled as well
        most = domain == "sys" ? 2 + host.held_back.size() : 1;
        owed = domain == "sys" ? contains(items, "datagram_handoff") :
               contains(items, "data_frame_on_wire") || contains(items, "block_reply_on_wire");
        $display("tb: %0d frames spoiled or cut by the %s reset, %0d to %0d allowed", count, domain, owed, most);
        if (count > most || count < int'(owed))
          error($sformatf("%0d frames spoiled or cut by the %s reset, %0d to %0d allowed", count, domain, owed, most));
      end
    join_none
  endtask

  // spy readback over the aperture, in requests of one SDRAM_ADDRESS write and up to four block reads
  // A demand in MB/s spaces the requests to that rate, and a host that has fallen behind it sends each
  // request as soon as the one before is answered.
  integer spy_log = 0;
  string  spy_path = "";
  real    data_rate = 0.0;
  real    readback_demand = 0.0;
  real    readback_minimum = 0.0;
  bit     readback_in_capture = 1'b0;
  bit     readback_follow = 1'b0;
  int     readback_past = -1;

  // Each register reply is timed from the cycle its header reaches the sender until the host has it,
  // which shows the wait behind the frame on the line. Replies leave the reply fifo in order.
  realtime reply_ready_at [$];
  real     reply_wait_most = 0.0;
  int      replies_timed = 0;
  bit      readback_active = 1'b0;

`ifndef TB_NO_PROBES
  logic reply_header_before = 1'b0;

  always @(posedge `TB_NETWORK.ethernet_clock) begin
    logic header;

    header = `TB_NETWORK.reply_valid === 1'b1 && `TB_NETWORK.reply_data[32] === 1'b1;
    if (header && !reply_header_before) reply_ready_at.push_back($realtime);
    reply_header_before <= header;
  end

  // a reply that meets an eth reset is never sent
  always @(posedge `TB_CLOCKS.ethernet_reset) reply_ready_at.delete();

  int replies_before = 0;

  always @(host.register_replies) begin
    while (replies_before < host.register_replies) begin
      if (reply_ready_at.size() != 0) begin
        if (readback_active) begin
          if ($realtime - reply_ready_at[0] > reply_wait_most) reply_wait_most = $realtime - reply_ready_at[0];
          replies_timed++;
        end
        void'(reply_ready_at.pop_front());
      end
      replies_before++;
    end
  end
`endif

  // spy fifo level on sys from the start of the stream, and read-ahead restarts
  int spy_fifo_peak = -1;
  int spy_fifo_bound = -1;
  int ahead_restarts = 0;

`ifndef TB_NO_PROBES
  always @(posedge `TB_SDRAM.sdram_clock)
    if (`TB_SDRAM.access.overwritten === 1'b1) ahead_restarts++;

  always @(posedge `TB_PORTS.system_clock)
    if (commands.start_time >= 0.0 && int'(`TB_SDRAM.spy_fifo_used) > spy_fifo_peak)
      spy_fifo_peak = int'(`TB_SDRAM.spy_fifo_used);
`endif

  // A STATUS read sent right behind each readback request must be answered within the bound, whatever
  // the block read replies still owe. It leaves on its own tag, so the host's retries of the readback do
  // not delay it.
  real status_behind_readback = 0.0;
  real status_behind_most = 0.0;
  int  status_behind_reads = 0;

  task automatic status_behind(input int blocks);
    realtime sent;

    wait (host.pending_tag >= 0);
    #1;
    sent = $realtime;
    host.queue_timed_read(16'h0003);
    while (!host.timed_seen && $realtime - sent < 4.0 * status_behind_readback) #100;
    status_behind_reads++;
    if (!host.timed_seen) begin
      error($sformatf("the STATUS read sent at %0.3f us behind a readback of %0d block reads got no reply within %0.0f us",
                      sent / 1000.0, blocks, 4.0 * status_behind_readback / 1000.0));
      return;
    end
    if (host.timed_reply - sent > status_behind_most) status_behind_most = host.timed_reply - sent;
    if (host.timed_reply - sent > status_behind_readback)
      error($sformatf("the STATUS read sent at %0.3f us behind a readback of %0d block reads was answered after %0.1f us, more than %0.0f us",
                      sent / 1000.0, blocks, (host.timed_reply - sent) / 1000.0, status_behind_readback / 1000.0));
  endtask

  task automatic spy_read(input logic [22:0] first, input longint count);
    logic [31:0] status;
    logic [22:0] address;
    longint      left;
    int          blocks;
    int          words;
    int          delivered;
    bit          done;
    realtime     start;
    real         elapsed;
    int          expected;
    realtime     due;
    real         behind;
    real         latency;
    real         latency_most;
    real         latency_sum;
    int          requests;
    int          overtaken;
    logic [31:0] pointer;
    logic [22:0] distance;
    int          room;
    int          pointer_reads;
    int          near_words;
    real         follow_waited;
    logic [31:0] ring_start;
    logic [31:0] ring_end;
    logic [22:0] ring;
    logic [22:0] last_pointer;
    longint      captured;
    longint      read_total;
    int          turnovers;
    int          past_words;
    bit          set_address;

    if (readback_in_capture || readback_follow) wait_status(32'h00002000, 32'h00002000, 2.0e6, "a ready SDRAM");
    else wait_status(32'h00006000, 32'h00002000, 2.0e6, "the end of the capture and a ready SDRAM");
    start = $realtime;
    delivered = host.delivered;
    address = first;
    left = count;
    behind = 0.0;
    reply_wait_most = 0.0;
    replies_timed = 0;
    readback_active = 1'b1;
    latency_most = 0.0;
    latency_sum = 0.0;
    requests = 0;
    overtaken = 0;
    pointer_reads = 0;
    near_words = 0;
    follow_waited = 0.0;

    // ring readback
    // The host keeps the capture's word count from the pointer's steps, which is exact while the capture
    // writes less than a ring between two pointer reads.
    if (readback_past >= 0) begin
      host.read_register(16'h0040, ring_start);
      host.read_register(16'h0041, ring_end);
      ring = ring_end[22:0] - ring_start[22:0];
      address = ring_start[22:0];
    end
    last_pointer = address;
    captured = 0;
    read_total = 0;
    turnovers = 0;
    past_words = 0;
    set_address = 1'b1;
    while (left > 0) begin
      if (readback_demand > 0.0) begin
        due = start + 4.0e3 * (count - left) / readback_demand;
        if ($realtime < due) #(due - $realtime);
        if ($realtime - due > behind) behind = $realtime - due;
      end

      // A following host reads SPY_POINTER before each request and asks for
      // the words below it only. SDRAM_ADDRESS is written once, so the
      // read-ahead carries over from one request to the next.
      room = 1024;
      if (readback_follow) begin
        host.read_register(16'h0044, pointer);
        pointer_reads++;
        distance = pointer[22:0] - address;
        room = distance[22] ? 0 : distance > 23'd1024 ? 1024 : int'(distance);
        if (room == 0) begin
          if (follow_waited > 5.0e6) begin
            error($sformatf("spy readback at word %06x: SPY_POINTER stayed at %06x", address, pointer));
            return;
          end
          #2000;
          follow_waited += 2000.0;
          continue;
        end
        if (distance <= 23'd1024) near_words += room > 8 ? 8 : room;
      end

      // The ring readback reads up to readback_past words beyond the pointer, which may be old or new, and
      // leaves the read-ahead to carry over except at the end of the ring.
      if (readback_past >= 0) begin
        longint ahead;

        host.read_register(16'h0044, pointer);
        pointer_reads++;
        if (pointer[22:0] < last_pointer) turnovers++;
        captured += pointer[22:0] >= last_pointer ? longint'(pointer[22:0] - last_pointer)
                                                  : longint'(pointer[22:0] + ring - last_pointer);
        last_pointer = pointer[22:0];
        if (spy_log != 0) $fwrite(spy_log, "pointer %06x\n", pointer[22:0]);
        ahead = captured + readback_past - read_total;
        room = ahead <= 0 ? 0 : ahead > 1024 ? 1024 : int'(ahead);
        if (longint'(room) > longint'(ring_end[22:0] - address)) room = int'(ring_end[22:0] - address);
        if (room == 0) begin
          if (follow_waited > 5.0e6) begin
            error($sformatf("spy readback at word %06x: SPY_POINTER stayed at %06x", address, pointer));
            return;
          end
          #2000;
          follow_waited += 2000.0;
          continue;
        end
        ahead = read_total + room - captured;
        if (ahead > 0) past_words += ahead > room ? room : int'(ahead);
      end

      host.clear_operations();
      if ((!readback_follow && readback_past < 0) || requests == 0 || (readback_past >= 0 && set_address))
        host.add_operation(OPERATION_WRITE, 8'd0, 16'h0046, {9'd0, address});
      set_address = 1'b0;
      blocks = 0;
      words = 0;
      while (blocks < 4 && left - words > 0 && words < room) begin
        int length;

        length = left - words > 256 ? 256 : int'(left - words);
        if (length > room - words) length = room - words;
        host.add_operation(OPERATION_BLOCK, 8'(length - 1), 16'h0100, 32'd0);
        words += length;
        blocks++;
      end
      if (status_behind_readback > 0.0) begin
        fork
          host.transact(done);
          status_behind(blocks);
        join
      end else begin
        host.transact(done);
      end
      if (!done) begin
        error($sformatf("spy readback at word %06x got no complete reply", address));
        return;
      end

      // the register reply of each request, against the block replies still to come
      latency = host.reply_at - host.request_at;
      latency_sum += latency;
      if (latency > latency_most) latency_most = latency;
      if (host.blocks_at_reply < blocks) overtaken++;
      requests++;
      if (spy_log != 0)
        for (int index = 0; index < words; index++) $fwrite(spy_log, "%06x %08x\n", 23'(address + index), host.block_words[index]);
      address += 23'(words);
      left -= words;
      read_total += words;
      if (readback_past >= 0 && address == ring_end[22:0]) begin
        address = ring_start[22:0];
        set_address = 1'b1;
      end
    end
    elapsed = $realtime - start;
    delivered = host.delivered - delivered;
    readback_active = 1'b0;
    $display("tb: spy readback of %0d words from %06x in %0.1f us, %0.1f MB/s, %0d data datagrams delivered meanwhile",
             count, first, elapsed / 1000.0, 4.0 * count * 1000.0 / elapsed, delivered);
    $display("tb: %0d readback requests, register reply after %0.1f us on average and %0.1f us at most, %0d of them before the last block reply of their request",
             requests, latency_sum / 1000.0 / requests, latency_most / 1000.0, overtaken);
    if (replies_timed > 0)
      $display("tb: %0d register replies during the readback reached the host at most %0.2f us after their header reached the sender",
               replies_timed, reply_wait_most / 1000.0);
    if (readback_demand > 0.0)
      $display("tb: readback asked for at %0.1f MB/s, the host fell behind that by up to %0.1f us", readback_demand,
               behind / 1000.0);
    if (status_behind_reads > 0)
      $display("tb: %0d STATUS reads behind readback requests answered within %0.1f us at most", status_behind_reads,
               status_behind_most / 1000.0);
    if (readback_past >= 0) begin
      $display("tb: ring readback with %0d pointer reads saw %0d turnovers of the %0d-word ring, %0d words read at or past the pointer",
               pointer_reads, turnovers, ring, past_words);
`ifndef TB_NO_PROBES
      $display("tb: the read-ahead was restarted %0d times by a spy write into it", ahead_restarts);
`endif
      if (turnovers == 0 || past_words == 0) error("the ring readback never read past the pointer across a turnover");
    end
    if (readback_follow) begin
      $display("tb: readback followed SPY_POINTER with %0d pointer reads, waited %0.1f us for it, %0d words read within 8 words below the pointer read before their request",
               pointer_reads, follow_waited / 1000.0, near_words);
`ifndef TB_NO_PROBES
      $display("tb: the read-ahead was restarted %0d times by a spy write into it", ahead_restarts);
`endif
      if (near_words == 0) error("the readback never came within 8 words of SPY_POINTER");
    end
    if (readback_minimum > 0.0 && 4.0 * count * 1000.0 / elapsed < readback_minimum)
      error($sformatf("spy readback at %0.1f MB/s, at least %0.1f MB/s required", 4.0 * count * 1000.0 / elapsed,
                      readback_minimum));

    // data datagrams must keep the trigger rate while the readback runs
    if (data_rate > 0.0) begin
      expected = int'(elapsed * data_rate * 1.0e-6) - 2;
      if (delivered < expected)
        error($sformatf("%0d data datagrams during the spy readback, at least %0d expected at %0.0f kHz",
                        delivered, expected, data_rate));
    end
    if (spy_log != 0) $fflush(spy_log);
  endtask

  // the host actions and the aperture writes take turns at the host
  bit action_running = 1'b0;
  bit load_in_request = 1'b0;

  // Aperture writes load the SDRAM from aperture_load_from after t0 to the
  // end of the stream, 63 words to a request, each word its own address. They
  // go round the first 504 words from the address, so they stay in its row.
  int  aperture_load_address = -1;
  real aperture_load_from = 0.0;

  task automatic aperture_load();
    logic [22:0] address;
    int          requests;
    realtime     start;
    bit          done;

    requests = 0;
    start = $realtime;
    forever begin
      address = 23'(aperture_load_address + 63 * (requests % 8));
      wait (!action_running);
      if (commands.finished) break;
      load_in_request = 1'b1;
      host.clear_operations();
      host.add_operation(OPERATION_WRITE, 8'd0, 16'h0046, {9'd0, address});
      for (int index = 0; index < 63; index++)
        host.add_operation(OPERATION_WRITE, 8'd0, 16'h0100, {9'd0, 23'(address + index)});
      host.transact(done);
      load_in_request = 1'b0;
      if (!done) begin
        error($sformatf("aperture writes at %06x got no reply", address));
        return;
      end
      requests++;
      #1;
    end
    $display("tb: %0d aperture writes from %06x in %0.1f us, %0.2f million a second", 63 * requests,
             aperture_load_address, ($realtime - start) / 1000.0, 63.0 * requests * 1000.0 / ($realtime - start));
  endtask

  bit actions_done = 1'b0;

  function automatic bit has_word(input string line, input string word);
    for (int index = 0; index + word.len() <= line.len(); index++)
      if (line.substr(index, index + word.len() - 1) == word) return 1'b1;
    return 1'b0;
  endfunction

  // settings written twice back to back in one request, by hexadecimal address
  string write_twice = "";

  initial void'($value$plusargs("write_twice=%s", write_twice));

  // host actions during the stream, one "CROSSING ACTION ..." a line
  task automatic run_actions();
    integer      file;
    longint      crossing;
    string       kind;
    string       name;
    logic [31:0] address;
    logic [31:0] value;
    longint      length;
    int          fields;
    realtime     due;
    string       flags;

    file = $fopen({case_directory, "/actions.txt"}, "r");
    if (file == 0) begin
      actions_done = 1'b1;
      return;
    end

    // the host withholds its acknowledgements during a stall
    while ($fscanf(file, "%d %s", crossing, kind) == 2) begin
      if (kind == "second_read") fields = $fscanf(file, "%h %s", address, name);
      else if (kind == "write") fields = $fscanf(file, "%h %h %s", address, value, name);
      else if (kind == "read") fields = $fscanf(file, "%h %s", address, name);
      else if (kind == "reset") fields = $fscanf(file, "%s", name) + $fgets(flags, file);
      else if (kind == "spy_read") fields = $fscanf(file, "%h %d", address, length);
      else fields = $fscanf(file, "%d", length);
      if (kind == "reset" && has_word(flags, "first") &&
          (name == "sclk_l" || name == "sclk_r" || name == "trk_l" || name == "trk_r" || name == "mach"))
        first_resets_left++;
      if (kind == "stall") begin
        host.ack_hold_from = commands.start_time + crossing * 25.0;
        host.ack_hold_until = host.ack_hold_from + length * 25.0;
      end
    end
    $fclose(file);

    file = $fopen({case_directory, "/actions.txt"}, "r");
    while ($fscanf(file, "%d %s", crossing, kind) == 2) begin
      if (kind == "second_read") fields = $fscanf(file, "%h %s", address, name);
      else if (kind == "write") fields = $fscanf(file, "%h %h %s", address, value, name);
      else if (kind == "read") fields = $fscanf(file, "%h %s", address, name);
      else if (kind == "reset") fields = $fscanf(file, "%s", name) + $fgets(flags, file);
      else if (kind == "spy_read") fields = $fscanf(file, "%h %d", address, length);
      else fields = $fscanf(file, "%d", length);
      if (kind == "stop" || kind == "stall") continue;
      due = commands.start_time + crossing * 25.0;
      if ($realtime > due + 5000.0)
        $display("tb: %s %s due at %0.3f us starts late at %0.3f us", kind, name, due / 1000.0, $realtime / 1000.0);
      if ($realtime < due) #(due - $realtime);
      action_running = 1'b1;
      wait (!load_in_request);
      if (kind == "reset" && name == "sys" && control_held[17]) wait_played_frame();
      if (kind == "write") begin
        if (address == 32'h0002 && value[0]) resynced_at = $realtime;
        if (address == 32'h0002) control_held = value & 32'h00030000;
        if (has_word(write_twice, $sformatf("%04x", address[15:0]))) begin
          bit done;

          // bit 0 flipped first, so the setting changes twice within one request
          host.clear_operations();
          host.add_operation(OPERATION_WRITE, 8'd0, address[15:0], value ^ 32'd1);
          host.add_operation(OPERATION_WRITE, 8'd0, address[15:0], value);
          host.transact(done);
          if (!done) error($sformatf("the double write of %s got no reply", name));
        end else begin
          host.write_register(address[15:0], value);
        end
        $display("tb: %s written with %08x at %0.3f us", name, value, $realtime / 1000.0);
      end else if (kind == "read") begin
        host.read_register(address[15:0], value);
        $display("tb: %s reads %08x at %0.3f us", name, value, $realtime / 1000.0);
      end else if (kind == "reset") begin
        want_inflight[domain_bit(name) - 2] = has_word(flags, "inflight");
        want_first[domain_bit(name) - 2] = has_word(flags, "first");
        if (name == "sys" || name == "eth" || name == "rx" || name == "sdr") reset_local(name);
        else reset_domain(name);
      end else if (kind == "spy_read") begin
        spy_read(address[22:0], length);
      end else if (kind == "second_read") begin
        second_host_read(address[15:0], name);
      end else if (kind == "join") begin
        host.rejoin(length * 25.0);
      end else begin
        error({"unknown action ", kind});
      end
      action_running = 1'b0;
    end
    $fclose(file);
    actions_done = 1'b1;
  endtask

  // Out of Sync from 1 us after a machine clock stop until the resync and the event counter reset after it
  initial begin
    realtime ended;

    wait (commands.stopped);
    #(commands.stop_time + 1000.0 - $realtime);
    if (tts_out_of_sync !== 1'b1) error("throttle not in Out of Sync 1 us after the machine clock stopped");
    disturbed_at = commands.stop_time;
    fork
      begin
        wait (commands.restarted && commands.last_event_reset > commands.restart_time && resynced_at > commands.restart_time);
        ended = $realtime;
      end
      begin
        forever begin
          @(tts_out_of_sync);
          if (!(commands.restarted && commands.last_event_reset > commands.restart_time &&
                resynced_at > commands.restart_time) && tts_out_of_sync !== 1'b1)
            error($sformatf("throttle left Out of Sync at %0.3f us before the resync and the event counter reset",
                            $realtime / 1000.0));
        end
      end
    join_any
  end

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit, input string what);
    logic [31:0] status;
    real         waited;

    waited = 0.0;
    host.read_register(16'h0003, status);
    while ((status & mask) !== value && waited < limit) begin
      #10000;
      waited += 10000.0;
      host.read_register(16'h0003, status);
    end
    if ((status & mask) !== value) error($sformatf("status %08x while waiting for %s", status, what));
  endtask

  // A register read from a second host, sent back to back with an ID read of the first, so that the two
  // requests meet in the register bridge. Each reply must reach its own source.
  task automatic second_host_read(input logic [15:0] address, input string name);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] again;
    bit          done;

    fork
      host.read_register(16'h0000, first_value);
      host.second_read(address, second_value, done);
    join
    if (first_value !== 32'h48444151) error($sformatf("ID reads %08x beside the second host's read", first_value));
    if (!done) begin
      error($sformatf("the second host's read of %s got no reply", name));
      return;
    end
    host.read_register(address, again);
    $display("tb: second host reads %s = %08x at %0.3f us, first host %08x", name, second_value, $realtime / 1000.0, again);
    if (second_value !== again) error($sformatf("the second host read %s as %08x, the first host as %08x", name, second_value, again));
  endtask

  // A sys reset spoils every data frame that the sender has pending, played ones included. During a playback
  // the reset write therefore leaves right after a data frame ends, so that the reset falls between frames.
  task automatic wait_played_frame();
    realtime seen;
    realtime waited;

    // a case whose reset must meet a played frame lets the host take spoiled frames for 100 us
    if ($test$plusargs("spoil_at_sys_reset")) begin
      host.spoil_from = $realtime;
      host.spoil_until = $realtime + 100000.0;
    end
    seen = host.last_data;
    waited = $realtime;
    while (host.last_data == seen && $realtime - waited < 200000.0) #100;
    if (host.last_data == seen) error("no data frame before the sys reset during the playback");
    else $display("tb: sys reset write leaves after the data frame that ended at %0.3f us", host.last_data / 1000.0);
  endtask

  // the spy and playback counts and the overflow flag, compared with the model with the counters
  task automatic save_spy_registers();
    logic [31:0] pointer;
    logic [31:0] captured;
    logic [31:0] played;
    logic [31:0] status;
    integer      file;

    host.read_register(16'h0044, pointer);
    host.read_register(16'h0045, captured);
    host.read_register(16'h004c, played);
    host.read_register(16'h0003, status);
    $display("tb: SPY_POINTER %06x, SPY_FRAGMENTS %0d, PLAYBACK_FRAGMENTS %0d, SPY_OVERFLOW %0d",
             pointer, captured, played, status[16]);
    if (output_directory == "") return;
    file = $fopen({output_directory, "/counters.txt"}, "a");
    $fwrite(file, "register spy_pointer %0d\nregister spy_fragments %0d\n", pointer, captured);
    $fwrite(file, "register playback_fragments %0d\nregister spy_overflow %0d\n", played, status[16]);
    $fclose(file);
  endtask

  // register writes a scenario needs, one "write ADDRESS VALUE NAME" a line
  task automatic apply_host_file();
    integer      file;
    string       action;
    string       name;
    logic [31:0] address;
    logic [31:0] value;

    file = $fopen({case_directory, "/host.txt"}, "r");
    if (file == 0) begin
      error({"cannot read ", case_directory, "/host.txt"});
      return;
    end
    while ($fscanf(file, "%s %h %h %s", action, address, value, name) == 4) begin
      if (action != "write") error({"host file action ", action});
      else host.write_register(address[15:0], value);
    end
    $fclose(file);
  endtask

  task automatic save_counters();
    string  names [0:13];
    string  global_names [0:7];
    integer file;
    bit     done;

    names = '{"repaired", "parity", "framing", "erratic", "unlock", "format", "max_words", "fifo_full",
              "unlock_in_event", "timeout", "misaligned", "beyond", "slow", "resync_cut"};
    global_names = '{"triggers", "triggers_lost", "command_errors", "fragments", "frames_bad", "requests_dropped",
                     "messages_ignored", "retransmits"};
    host.clear_operations();
    host.add_operation(OPERATION_BLOCK, 8'd255, 16'h1000, 32'd0);
    host.add_operation(OPERATION_BLOCK, 8'd255, 16'h1100, 32'd0);
    host.add_operation(OPERATION_BLOCK, 8'd7, 16'h0050, 32'd0);
    host.add_operation(OPERATION_BLOCK, 8'd31, 16'h0220, 32'd0);
    host.transact(done);
    if (!done) return;
    if (output_directory == "") return;
    file = $fopen({output_directory, "/counters.txt"}, "w");
    for (int link = 0; link < 32; link++)
      // the erratic count is split over kinds 3, 13 and 14
      for (int kind = 0; kind < 14; kind++)
        $fwrite(file, "%0d %s %0d\n", link, names[kind], kind == 3 ?
                host.block_words[16 * link + 3] + host.block_words[16 * link + 13] + host.block_words[16 * link + 14] :
                kind == 13 ? host.block_words[16 * link + 15] : host.block_words[16 * link + kind]);

    // global counters from 0x0050, then the input fifo peaks
    foreach (global_names[index]) $fwrite(file, "global %s %0d\n", global_names[index], host.block_words[512 + index]);
    for (int link = 0; link < 32; link++) $fwrite(file, "peak %0d %0d\n", link, host.block_words[520 + link]);
    $fclose(file);
  endtask

  initial begin
    logic [31:0] value;
    bit          done;
    real         limit;
    real         waited;
    int          number;

    if (!$value$plusargs("case=%s", case_directory)) $fatal(1, "tb: no +case= directory");
    void'($value$plusargs("output=%s", output_directory));
    if ($value$plusargs("quiet_us=%f", limit)) quiet = limit * 1000.0;
    void'($value$plusargs("bad_frames=%d", bad_frames));
    void'($value$plusargs("bad_requests=%d", bad_requests));
    if (output_directory != "") throttle_log = $fopen({output_directory, "/throttle.log"}, "w");
    if (output_directory != "") resets_file = $fopen({output_directory, "/resets.txt"}, "w");
    first_pass = $test$plusargs("first_pass");
    if ($value$plusargs("spy_log=%s", spy_path)) spy_log = $fopen(spy_path, "w");
    void'($value$plusargs("data_rate_khz=%f", data_rate));
    void'($value$plusargs("inflight_items=%s", items_wanted));
    if ($value$plusargs("aperture_from=%h", aperture_address)) $display("tb: aperture reads from %06x", aperture_address);
    void'($value$plusargs("placement_shift_ns=%f", placement_shift));
    void'($value$plusargs("rx_request_lead_ns=%f", rx_request_lead));
    void'($value$plusargs("readback_mbs=%f", readback_demand));
    void'($value$plusargs("readback_min_mbs=%f", readback_minimum));
    if ($value$plusargs("status_behind_readback_us=%f", limit)) status_behind_readback = limit * 1000.0;
    readback_in_capture = $test$plusargs("readback_in_capture");
    readback_follow = $test$plusargs("readback_follow");
    void'($value$plusargs("readback_past=%d", readback_past));
    if ($value$plusargs("aperture_load=%h", aperture_load_address))
      $display("tb: aperture writes from %06x during the stream", aperture_load_address);
    if ($value$plusargs("aperture_load_from_us=%f", limit)) aperture_load_from = limit * 1000.0;
    void'($value$plusargs("spy_fifo_bound=%d", spy_fifo_bound));
    left_links.check_samples = !$test$plusargs("no_probes");
    right_links.check_samples = !$test$plusargs("no_probes");
    commands.check_commands = !$test$plusargs("no_probes");

    // bring-up, with the phy out of reset when the case asks for it
    #2000;
    if ($test$plusargs("wait_phy_reset")) wait (phy_reset_n === 1'b1);
    host.resolve(done);
    if (!done) finish_run();
    ready = 1'b1;
    host.configure();
    host.read_register(16'h0000, value);
    if (value !== 32'h48444151) error($sformatf("ID reads %08x", value));
    request_latency = last_request - host.phy.last_start;
    stage_latency = last_stage - host.phy.last_start;
    $display("tb: register request latency %0.1f ns from the pins to the eth stage, %0.1f ns to the sys strobe",
             stage_latency, request_latency);
    host.read_register(16'h0001, value);
    $display("tb: version %08x at %0.3f us", value, $realtime / 1000.0);

    // settings that the mach domain must have from its first cycle
    if (commands.held) begin
      apply_host_file();
      commands.held = 1'b0;
      $display("tb: machine clock starts at %0.3f us, after the register writes", $realtime / 1000.0);
      wait_status(32'h000001f0, 32'h000001f0, 2.0e6, "the plls and the machine clock");
    end else begin
      wait_status(32'h000001f0, 32'h000001f0, 2.0e6, "the plls and the machine clock");
      apply_host_file();
    end
    host.write_register(16'h0002, 32'h00000001);
    wait_status(32'h00000a00, 32'h00000000, 1.0e5, "the end of the resync");

    // receive path drops
    host.read_register(16'h0054, frames_bad);
    host.read_register(16'h0055, requests_dropped);
    repeat (bad_frames) host.send_bad_frame();
    repeat (bad_requests) host.send_malformed_request();

    // stream
    commands.start_requested = 1'b1;
    wait (commands.start_time >= 0.0);
    left_links.start_time = commands.start_time;
    right_links.start_time = commands.start_time;
    $display("tb: stream of %0d crossings and %0d triggers starts at %0.3f us",
             commands.crossings, commands.triggers, commands.start_time / 1000.0);
`ifndef TB_NO_PROBES
    throttle_timing.enabled = 1'b1;
`endif
    host.read_register(16'h0051, triggers_lost);
    fork
      run_actions();
      if (aperture_load_address >= 0) begin
        #(commands.start_time + aperture_load_from - $realtime);
        aperture_load();
      end
    join_none
    limit = commands.crossings * 25.0 + commands.stop_length + 1.0e6;
    waited = 0.0;
    while (!(commands.finished && left_links.finished && right_links.finished) && waited < limit) begin
      #1000;
      waited += 1000.0;
    end
    if (!(commands.finished && left_links.finished && right_links.finished)) error("the stream did not end");
    if (!left_links.running || !right_links.running) error("an edge clock never started the link stream");
    for (int index = 0; index < 16; index++) begin
      if (left_links.length[index] != commands.crossings * 10)
        error($sformatf("link %0d has %0d samples for %0d crossings", index, left_links.length[index], commands.crossings));
      if (right_links.length[index] != commands.crossings * 10)
        error($sformatf("link %0d has %0d samples for %0d crossings", 16 + index, right_links.length[index], commands.crossings));
    end

    // a readback can outlast the stream
    waited = 0.0;
    while (!actions_done && waited < 1.0e7) begin
      #1000;
      waited += 1000.0;
    end
    if (!actions_done) error("the host actions did not end within 10 ms of the stream");
    wait (!load_in_request);

    // drain
    // The quiet time runs from the last acknowledgement as well, because a device whose window is full sends
    // again only once it is acknowledged. A late host holds the window for its whole delay, twice at most.
    limit = 3.0e6 + 2.0 * host.ack_delay;
    waited = 0.0;
    while (!drained() && waited < limit) begin
      #1000;
      waited += 1000.0;
    end
    if (!drained())
      error($sformatf("the drain did not end within %0.1f ms: %0d datagrams unacknowledged, %0d waiting for a missing one, last data %0.1f us and last acknowledgement %0.1f us ago",
                      limit / 1.0e6, host.unacked, host.buffered, ($realtime - host.last_data) / 1000.0,
                      ($realtime - host.last_ack) / 1000.0));
    $display("tb: drained at %0.3f us, last data at %0.3f us, last acknowledgement at %0.3f us", $realtime / 1000.0,
             host.last_data / 1000.0, host.last_ack / 1000.0);

    host.read_register(16'h0003, value);
    $display("tb: status %08x at the end", value);
    if (spy_fifo_bound >= 0) begin
      if (spy_fifo_peak < 0) error("the spy fifo level was not observed");
      else $display("tb: spy fifo peak %0d words, bound %0d", spy_fifo_peak, spy_fifo_bound);
      if (spy_fifo_peak > spy_fifo_bound)
        error($sformatf("spy fifo peak %0d words above the bound of %0d", spy_fifo_peak, spy_fifo_bound));
    end
    if (commands.event_resets > 0 && (disturbed_at < 0.0 || (commands.last_event_reset > disturbed_at &&
        (resynced_at > disturbed_at || commands.last_resync > disturbed_at))) && (value[3] || value[11:9] != 0))
      error($sformatf("status %08x shows the event numbering out of step after %0d event counter resets",
                      value, commands.event_resets));
    if ($test$plusargs("leave_ready") && !left_ready) error("the throttle never left Ready");
    if (sys_reset_cuts && host.fragments_cut == 0) error("no sys reset cut a fragment of several datagrams");
    if ($value$plusargs("triggers_lost=%d", number)) begin
      host.read_register(16'h0051, value);
      if (value - triggers_lost != number) error($sformatf("%0d triggers lost, %0d expected", value - triggers_lost, number));
    end
    throttle_timing.check_situations();
    if (throttle_timing.errors > 0)
      error($sformatf("%0d throttle changes late and %0d early on the pins, %0d situations missing",
                      throttle_timing.late, throttle_timing.early,
                      throttle_timing.errors - throttle_timing.late - throttle_timing.early));
    $display("tb: %0d throttle state changes from %0d trigger arrivals, longest %0.0f ns to the pins",
             throttle_timing.crossings, throttle_timing.events, throttle_timing.longest);
    if (timed_accesses > 0)
      $display("tb: %0d of %0d accesses after a reset in the first cycle", first_cycle_accesses, timed_accesses);
    if (local_resets > 0) begin
      $display("tb: %0d of %0d sys, eth, rx and sdr resets met work in flight, %0d had a transfer in the first cycle",
               resets_in_flight, local_resets, first_cycle_transfers);
    end
    check_items_met();
    host.read_register(16'h0054, value);
    if (value - frames_bad != bad_frames) error($sformatf("FRAMES_BAD rose by %0d for %0d bad frames", value - frames_bad, bad_frames));
    host.read_register(16'h0055, value);
    if (value - requests_dropped != bad_requests)
      error($sformatf("REQUESTS_DROPPED rose by %0d for %0d malformed requests", value - requests_dropped, bad_requests));
    save_counters();
    save_spy_registers();
    finish_run();
  end

  function automatic bit drained();
    return $realtime - host.last_data > quiet && $realtime - host.last_ack > quiet && host.unacked == 0 &&
           host.buffered == 0;
  endfunction

  task automatic finish_run();
    host.report();
    if (left_links.mismatches + right_links.mismatches > 0)
      error($sformatf("%0d gearbox words differ from the driven samples", left_links.mismatches + right_links.mismatches));
    if (commands.mismatches > 0) error($sformatf("%0d command words differ from the driven bits", commands.mismatches));
    if (host.delivered == 0) error("no data datagram was delivered");
    sdram.final_check();
    errors += host.errors + sdram.errors;
    if (sdram.refreshes > 0)
      $display("sdram: %0d refreshes, longest gap %0.3f us", sdram.refreshes, sdram.longest_refresh_gap / 1000.0);
    $display("tb: %0d data datagrams delivered, %0d errors, %0.3f us simulated", host.delivered, errors, $realtime / 1000.0);
    if (throttle_log != 0) $fclose(throttle_log);
    if (resets_file != 0) $fclose(resets_file);
    if (errors > 0) $fatal(1, "tb: FAIL");
    $display("tb: PASS");
    $finish;
  endtask

  initial begin
    real limit;

    if ($value$plusargs("timeout_us=%f", limit)) begin
      #(limit * 1000.0);
      $display("tb: time-out after %0.3f us", limit);
      host.report();
      $fatal(1, "tb: FAIL");
    end
  end

endmodule
