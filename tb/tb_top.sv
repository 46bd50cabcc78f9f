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
    .command_bits(`TB_INPUTS.command_bits)
  );
`endif

  // throttle timing against the occupancy the throttle sees
`ifdef TB_NO_PROBES
  throttle_monitor throttle_timing (
    .clock(osc_25m), .occupancy(9'd0), .tts_ready, .tts_warning, .tts_busy, .tts_out_of_sync
  );
`else
  throttle_monitor throttle_timing (
    .clock(`TB_PORTS.system_clock), .occupancy(`TB_THROTTLE.trigger_count),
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

  // latency from the first byte of a request at the pins to its strobe on sys, taken from the ID read
  real     request_latency = 0.0;
  realtime last_request = 0.0;
  int      timed_accesses = 0;
  int      first_cycle_accesses = 0;

  // the first request strobe after the timed read has left the PHY, on sys and where the eth side stages it
  bit      strobe_armed = 1'b0;
  bit      stage_armed = 1'b0;
  realtime timed_strobe = -1.0;
  realtime timed_stage = -1.0;
  realtime last_stage = 0.0;
  real     stage_latency = 0.0;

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

  // spy readback over the aperture, in requests of one SDRAM_ADDRESS write and up to four block reads
  // A demand in MB/s spaces the requests to that rate, and a host that has fallen behind it sends each
  // request as soon as the one before is answered.
  integer spy_log = 0;
  string  spy_path = "";
  real    data_rate = 0.0;
  real    readback_demand = 0.0;
  real    readback_minimum = 0.0;
  bit     readback_in_capture = 1'b0;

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

    if (readback_in_capture) wait_status(32'h00002000, 32'h00002000, 2.0e6, "a ready SDRAM");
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
    while (left > 0) begin
      if (readback_demand > 0.0) begin
        due = start + 4.0e3 * (count - left) / readback_demand;
        if ($realtime < due) #(due - $realtime);
        if ($realtime - due > behind) behind = $realtime - due;
      end
      host.clear_operations();
      host.add_operation(OPERATION_WRITE, 8'd0, 16'h0046, {9'd0, address});
      blocks = 0;
      words = 0;
      while (blocks < 4 && left - words > 0) begin
        int length;

        length = left - words > 256 ? 256 : int'(left - words);
        host.add_operation(OPERATION_BLOCK, 8'(length - 1), 16'h0100, 32'd0);
        words += length;
        blocks++;
      end
      host.transact(done);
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

  bit actions_done = 1'b0;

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

    file = $fopen({case_directory, "/actions.txt"}, "r");
    if (file == 0) begin
      actions_done = 1'b1;
      return;
    end

    // the host withholds its acknowledgements during a stall
    while ($fscanf(file, "%d %s", crossing, kind) == 2) begin
      if (kind == "write") fields = $fscanf(file, "%h %h %s", address, value, name);
      else if (kind == "read") fields = $fscanf(file, "%h %s", address, name);
      else if (kind == "reset") fields = $fscanf(file, "%s", name);
      else if (kind == "spy_read") fields = $fscanf(file, "%h %d", address, length);
      else fields = $fscanf(file, "%d", length);
      if (kind == "stall") begin
        host.ack_hold_from = commands.start_time + crossing * 25.0;
        host.ack_hold_until = host.ack_hold_from + length * 25.0;
      end
    end
    $fclose(file);

    file = $fopen({case_directory, "/actions.txt"}, "r");
    while ($fscanf(file, "%d %s", crossing, kind) == 2) begin
      if (kind == "write") fields = $fscanf(file, "%h %h %s", address, value, name);
      else if (kind == "read") fields = $fscanf(file, "%h %s", address, name);
      else if (kind == "reset") fields = $fscanf(file, "%s", name);
      else if (kind == "spy_read") fields = $fscanf(file, "%h %d", address, length);
      else fields = $fscanf(file, "%d", length);
      if (kind == "stop" || kind == "stall") continue;
      due = commands.start_time + crossing * 25.0;
      if ($realtime > due + 5000.0)
        $display("tb: %s %s due at %0.3f us starts late at %0.3f us", kind, name, due / 1000.0, $realtime / 1000.0);
      if ($realtime < due) #(due - $realtime);
      if (kind == "write") begin
        if (address == 32'h0002 && value[0]) resynced_at = $realtime;
        if (address == 32'h0002) control_held = value & 32'h00030000;
        host.write_register(address[15:0], value);
        $display("tb: %s written with %08x at %0.3f us", name, value, $realtime / 1000.0);
      end else if (kind == "read") begin
        host.read_register(address[15:0], value);
        $display("tb: %s reads %08x at %0.3f us", name, value, $realtime / 1000.0);
      end else if (kind == "reset") begin
        reset_domain(name);
      end else if (kind == "spy_read") begin
        spy_read(address[22:0], length);
      end else begin
        error({"unknown action ", kind});
      end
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
    if ($value$plusargs("spy_log=%s", spy_path)) spy_log = $fopen(spy_path, "w");
    void'($value$plusargs("data_rate_khz=%f", data_rate));
    void'($value$plusargs("readback_mbs=%f", readback_demand));
    void'($value$plusargs("readback_min_mbs=%f", readback_minimum));
    readback_in_capture = $test$plusargs("readback_in_capture");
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
    wait_status(32'h000001f0, 32'h000001f0, 2.0e6, "the plls and the machine clock");
    apply_host_file();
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
    throttle_timing.enabled = 1'b1;
    host.read_register(16'h0051, triggers_lost);
    fork
      run_actions();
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

    // drain
    waited = 0.0;
    while (!($realtime - host.last_data > quiet && host.unacked == 0 && host.buffered == 0) && waited < 3.0e6) begin
      #1000;
      waited += 1000.0;
    end
    if (host.buffered != 0) error($sformatf("%0d datagrams wait for a missing one", host.buffered));

    host.read_register(16'h0003, value);
    $display("tb: status %08x at the end", value);
    if (commands.event_resets > 0 && (disturbed_at < 0.0 || (commands.last_event_reset > disturbed_at &&
        (resynced_at > disturbed_at || commands.last_resync > disturbed_at))) && (value[3] || value[11:9] != 0))
      error($sformatf("status %08x shows the event numbering out of step after %0d event counter resets",
                      value, commands.event_resets));
    if ($test$plusargs("leave_ready") && !left_ready) error("the throttle never left Ready");
    if ($value$plusargs("triggers_lost=%d", number)) begin
      host.read_register(16'h0051, value);
      if (value - triggers_lost != number) error($sformatf("%0d triggers lost, %0d expected", value - triggers_lost, number));
    end
    if (throttle_timing.errors > 0) error($sformatf("%0d throttle changes late on the pins", throttle_timing.errors));
    $display("tb: %0d occupancy threshold crossings, longest %0.0f ns to the pins", throttle_timing.crossings,
             throttle_timing.longest);
    if (timed_accesses > 0)
      $display("tb: %0d of %0d accesses after a reset in the first cycle", first_cycle_accesses, timed_accesses);
    host.read_register(16'h0054, value);
    if (value - frames_bad != bad_frames) error($sformatf("FRAMES_BAD rose by %0d for %0d bad frames", value - frames_bad, bad_frames));
    host.read_register(16'h0055, value);
    if (value - requests_dropped != bad_requests)
      error($sformatf("REQUESTS_DROPPED rose by %0d for %0d malformed requests", value - requests_dropped, bad_requests));
    save_counters();
    finish_run();
  end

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
