module concentrator_top
  import daq_pkg::*;
(
  input  logic        osc_25m,
  input  logic        machine_clock_in,
  input  logic        trigger_in,
  input  logic [31:0] link_in,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  output logic        tts_ready,
  output logic        tts_warning,
  output logic        tts_busy,
  output logic        tts_out_of_sync,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clocks and resets
  logic oscillator_clock, oscillator_reset;
  logic edge_clock_left, edge_clock_right, gearing_reset_left, gearing_reset_right;
  logic sample_clock_left, sample_clock_right, sample_reset_left, sample_reset_right;
  logic track_clock_left, track_clock_right, track_reset_left, track_reset_right;
  logic system_clock, system_reset, machine_clock, machine_reset, machine_locked;
  logic ethernet_clock, ethernet_clock_shifted, ethernet_reset;
  logic sdram_clock, sdram_reset, local_clocks_ready;
  logic left_locked, right_locked, ethernet_locked;

  logic reset_request_sample_left, reset_request_sample_right;
  logic reset_request_track_left, reset_request_track_right, reset_request_system;
  logic reset_request_machine, machine_absent, reset_request_ethernet, reset_request_receive, reset_request_sdram;

  clocks clock_generation (
    .osc_25m                    (osc_25m),
    .machine_clock_in           (machine_clock_in),
    .sample_left_reset_request  (reset_request_sample_left),
    .sample_right_reset_request (reset_request_sample_right),
    .track_left_reset_request   (reset_request_track_left),
    .track_right_reset_request  (reset_request_track_right),
    .system_reset_request       (reset_request_system),
    .machine_reset_request      (reset_request_machine),
    .machine_absent             (machine_absent),
    .ethernet_reset_request     (reset_request_ethernet),
    .sdram_reset_request        (reset_request_sdram),
    .oscillator_clock           (oscillator_clock),
    .oscillator_reset           (oscillator_reset),
    .edge_clock_left            (edge_clock_left),
    .edge_clock_right           (edge_clock_right),
    .gearing_reset_left         (gearing_reset_left),
    .gearing_reset_right        (gearing_reset_right),
    .sample_clock_left          (sample_clock_left),
    .sample_clock_right         (sample_clock_right),
    .sample_reset_left          (sample_reset_left),
    .sample_reset_right         (sample_reset_right),
    .track_clock_left           (track_clock_left),
    .track_clock_right          (track_clock_right),
    .track_reset_left           (track_reset_left),
    .track_reset_right          (track_reset_right),
    .system_clock               (system_clock),
    .system_reset               (system_reset),
    .machine_clock              (machine_clock),
    .machine_reset              (machine_reset),
    .machine_locked             (machine_locked),
    .ethernet_clock             (ethernet_clock),
    .ethernet_clock_shifted     (ethernet_clock_shifted),
    .ethernet_reset             (ethernet_reset),
    .sdram_clock                (sdram_clock),
    .sdram_reset                (sdram_reset),
    .local_clocks_ready         (local_clocks_ready),
    .left_locked                (left_locked),
    .right_locked               (right_locked),
    .ethernet_locked            (ethernet_locked)
  );

  // input cells
  logic [127:0] link_samples;
  logic [1:0]   command_bits;

  link_inputs input_cells (
    .link_in             (link_in),
    .edge_clock_left     (edge_clock_left),
    .sample_clock_left   (sample_clock_left),
    .gearing_reset_left  (gearing_reset_left),
    .edge_clock_right    (edge_clock_right),
    .sample_clock_right  (sample_clock_right),
    .gearing_reset_right (gearing_reset_right),
    .link_samples        (link_samples),
    .trigger_in          (trigger_in),
    .machine_clock       (machine_clock),
    .command_bits        (command_bits)
  );

  // configuration from the register file, on sys
  logic [31:0] link_enable;
  logic [19:0] link_timeout, wait_credit, wait_burst;
  logic [11:0] max_words, rejoin_margin;
  logic [10:0] almost_full;
  logic [3:0]  lock_limit;
  logic [8:0]  trigger_warn;
  logic [47:0] device_mac, host_mac;
  logic [31:0] device_ip, host_ip, resend_timeout;
  logic [15:0] session, window_session;
  logic [31:0] sequence_start, window_base, window_next;
  logic [15:0] device_port, host_port;

  // resync flush
  logic        builder_flush, builder_flush_done;
  logic        checker_flush_left, checker_flush_right;
  logic [31:0] checker_flush_done;

  // links
  logic [31:0]        frame_valid, frame_flag, frame_parity_error, link_locked;
  logic [31:0][7:0]   frame_byte;
  logic [31:0]        count_repaired, count_parity, count_framing, count_unlock;
  logic [31:0][1:0]   count_erratic;
  logic [31:0]        count_format, count_max_words, count_fifo_full, count_unlock_cut;
  // counted as kind 15 once the counters take it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        count_resync_cut;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32*36-1:0]   link_data;
  logic [31:0]        link_valid, link_read;
  logic [32*11-1:0]   link_count;

  logic [3:0]  lock_limit_left, lock_limit_right;
  logic [11:0] max_words_left, max_words_right;

  sync_static #(.WIDTH(16), .RESET_VALUE({LOCK_LIMIT_DEFAULT, MAX_WORDS_DEFAULT})) left_settings (
    .clock(track_clock_left), .reset(track_reset_left),
    .d({lock_limit, max_words}), .q({lock_limit_left, max_words_left}));

  sync_static #(.WIDTH(16), .RESET_VALUE({LOCK_LIMIT_DEFAULT, MAX_WORDS_DEFAULT})) right_settings (
    .clock(track_clock_right), .reset(track_reset_right),
    .d({lock_limit, max_words}), .q({lock_limit_right, max_words_right}));

  for (genvar link = 0; link < LINKS; link++) begin : links
    localparam bit LEFT = link < 16;

    logic sample_clock, sample_reset, track_clock, track_reset;
    logic flush_track;

    assign sample_clock = LEFT ? sample_clock_left : sample_clock_right;
    assign sample_reset = LEFT ? sample_reset_left : sample_reset_right;
    assign track_clock  = LEFT ? track_clock_left  : track_clock_right;
    assign track_reset  = LEFT ? track_reset_left  : track_reset_right;
    assign flush_track  = LEFT ? checker_flush_left : checker_flush_right;

    link_receiver receiver (
      .sample_clock       (sample_clock),
      .sample_reset       (sample_reset),
      .samples            (link_samples[4*link +: 4]),
      .track_clock        (track_clock),
      .track_reset        (track_reset),
      .lock_limit         (LEFT ? lock_limit_left : lock_limit_right),
      .frame_valid        (frame_valid[link]),
      .frame_byte         (frame_byte[link]),
      .frame_flag         (frame_flag[link]),
      .frame_parity_error (frame_parity_error[link]),
      .locked             (link_locked[link]),
      .count_repaired     (count_repaired[link]),
      .count_parity       (count_parity[link]),
      .count_framing      (count_framing[link]),
      .count_erratic      (count_erratic[link]),
      .count_unlock       (count_unlock[link])
    );

    link_checker check (
      .track_clock        (track_clock),
      .track_reset        (track_reset),
      .link_number        (5'(link)),
      .frame_valid        (frame_valid[link]),
      .frame_byte         (frame_byte[link]),
      .frame_flag         (frame_flag[link]),
      .frame_parity_error (frame_parity_error[link]),
      .locked             (link_locked[link]),
      .max_words          (LEFT ? max_words_left : max_words_right),
      .flush              (flush_track),
      .flush_done         (checker_flush_done[link]),
      .count_format       (count_format[link]),
      .count_max_words    (count_max_words[link]),
      .count_fifo_full    (count_fifo_full[link]),
      .count_unlock_cut   (count_unlock_cut[link]),
      .count_resync_cut   (count_resync_cut[link]),
      .system_clock       (system_clock),
      .system_reset       (system_reset),
      .read_enable        (link_read[link]),
      .read_data          (link_data[36*link +: 36]),
      .read_valid         (link_valid[link]),
      .read_count         (link_count[11*link +: 11])
    );
  end

  // triggers
  logic        trigger_write;
  logic [35:0] trigger_entry;
  logic        bunch_reset_seen, event_reset_seen, resync_seen, command_error;
  logic [23:0] event_counter;
  logic [11:0] bunch_counter;
  logic        command_falling, command_falling_machine;

  // the phase copy takes no reset, so that the decoder never sees the
  // default phase for the first cycles after a mach reset
  sync_bits command_phase_sync (
    .clock(machine_clock), .reset(1'b0), .d(command_falling), .q(command_falling_machine));

`ifndef SYNTHESIS
  static_hold_check command_phase_check (.value(command_falling));
`endif

  trigger_decoder commands (
    .machine_clock    (machine_clock),
    .machine_reset    (machine_reset),
    .command_bits     (command_bits),
    .command_falling  (command_falling_machine),
    .trigger_write    (trigger_write),
    .trigger_entry    (trigger_entry),
    .bunch_reset_seen (bunch_reset_seen),
    .event_reset_seen (event_reset_seen),
    .resync_seen      (resync_seen),
    .command_error    (command_error),
    .event_counter    (event_counter),
    .bunch_counter    (bunch_counter)
  );

  logic        trigger_fifo_reset, trigger_write_ready, trigger_full, trigger_read_ready;
  logic [35:0] trigger_data;
  logic        trigger_valid, trigger_read;
  logic [8:0]  trigger_write_count, trigger_count;

  async_fifo #(.WIDTH(36), .ADDR_BITS(8)) trigger_fifo (
    .write_clock  (machine_clock),
    .write_reset  (machine_reset),
    .write_ready  (trigger_write_ready),
    .write_enable (trigger_write),
    .write_data   (trigger_entry),
    .write_full   (trigger_full),
    .write_count  (trigger_write_count),
    .read_clock   (system_clock),
    .read_reset   (trigger_fifo_reset),
    .read_ready   (trigger_read_ready),
    .read_enable  (trigger_read),
    .read_data    (trigger_data),
    .read_valid   (trigger_valid),
    .read_count   (trigger_count)
  );

  // event builder
  logic [31:0] link_blocked;
  logic [31:0] count_timeout, count_misaligned, count_beyond, count_slow;
  logic        fragment_write;
  logic [31:0] fragment_word;
  logic        builder_datagram_valid, builder_datagram_first, builder_datagram_last, builder_datagram_read;
  logic [8:0]  builder_datagram_words;
  logic [31:0] builder_word_data;
  logic        builder_word_valid, builder_word_read, builder_datagram_cut;
  logic        datagram_valid, datagram_first, datagram_last, datagram_read;
  logic [8:0]  datagram_words;
  logic [31:0] word_data;
  logic        word_valid, word_read;

  event_builder builder (
    .system_clock     (system_clock),
    .system_reset     (system_reset),
    .trigger_data     (trigger_data),
    .trigger_valid    (trigger_valid),
    .trigger_read     (trigger_read),
    .trigger_count    (trigger_count),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .link_read        (link_read),
    .link_count       (link_count),
    .link_enable      (link_enable),
    .link_timeout     (link_timeout),
    .wait_credit      (wait_credit),
    .wait_burst       (wait_burst),
    .rejoin_margin    (rejoin_margin),
    .almost_full      (almost_full),
    .trigger_warn     (trigger_warn),
    .flush            (builder_flush),
    .flush_done       (builder_flush_done),
    .link_blocked     (link_blocked),
    .count_timeout    (count_timeout),
    .count_misaligned (count_misaligned),
    .count_beyond     (count_beyond),
    .count_slow       (count_slow),
    .fragment_write   (fragment_write),
    .fragment_word    (fragment_word),
    .ethernet_clock   (ethernet_clock),
    .ethernet_reset   (ethernet_reset),
    .datagram_valid   (builder_datagram_valid),
    .datagram_words   (builder_datagram_words),
    .datagram_first   (builder_datagram_first),
    .datagram_last    (builder_datagram_last),
    .datagram_read    (builder_datagram_read),
    .word_data        (builder_word_data),
    .word_valid       (builder_word_valid),
    .word_read        (builder_word_read),
    .datagram_cut     (builder_datagram_cut)
  );

  // phy reset, from power-on to 2^18 osc cycles after the local plls lock
  // an eth reset by register leaves it alone, so the link stays up
  logic [18:0] phy_reset_count;

  always_ff @(posedge oscillator_clock or posedge oscillator_reset) begin
    if (oscillator_reset)         phy_reset_count <= '0;
    else if (phy_reset_count[18]) phy_reset_count <= phy_reset_count;
    else if (local_clocks_ready)  phy_reset_count <= phy_reset_count + 1'b1;
    else                          phy_reset_count <= '0;
  end

  assign phy_reset_n = phy_reset_count[18];

  // ethernet
  logic        register_request, register_write, register_reply;
  logic [15:0] register_address;
  logic [31:0] register_write_data, register_read_data;
  logic [7:0]  register_length;
  logic [31:0] ethernet_status;
  logic        replies_outstanding;

  ethernet network (
    .ethernet_clock         (ethernet_clock),
    .ethernet_clock_shifted (ethernet_clock_shifted),
    .ethernet_reset         (ethernet_reset),
    .receive_reset_request  (reset_request_receive),
    .power_reset            (oscillator_reset),
    .rgmii_txc              (rgmii_txc),
    .rgmii_txd              (rgmii_txd),
    .rgmii_tx_ctl           (rgmii_tx_ctl),
    .rgmii_rxc              (rgmii_rxc),
    .rgmii_rxd              (rgmii_rxd),
    .rgmii_rx_ctl           (rgmii_rx_ctl),
    .mdc                    (mdc),
    .mdio                   (mdio),
    .datagram_valid         (datagram_valid),
    .datagram_words         (datagram_words),
    .datagram_first         (datagram_first),
    .datagram_last          (datagram_last),
    .datagram_read          (datagram_read),
    .word_data              (word_data),
    .word_valid             (word_valid),
    .word_read              (word_read),
    .builder_cut            (builder_datagram_cut),
    .system_clock           (system_clock),
    .system_reset           (system_reset),
    .register_request       (register_request),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_write_data    (register_write_data),
    .register_length        (register_length),
    .register_reply         (register_reply),
    .register_read_data     (register_read_data),
    .replies_outstanding    (replies_outstanding),
    .device_mac             (device_mac),
    .device_ip              (device_ip),
    .device_port            (device_port),
    .host_mac               (host_mac),
    .host_ip                (host_ip),
    .host_port              (host_port),
    .resend_timeout         (resend_timeout),
    .session                (session),
    .sequence_start         (sequence_start),
    .status_counts          (ethernet_status),
    .window_session         (window_session),
    .window_base            (window_base),
    .window_next            (window_next)
  );

  // control
  logic        forward_write, counter_request, sdram_request;
  logic [15:0] forward_address;
  logic [31:0] forward_write_data;
  logic [7:0]  forward_length;
  logic [8:0]  warning_set, warning_clear, busy_set, busy_clear;
  logic [5:0]  full_links_set, full_links_clear, full_links;
  logic [3:0]  full_events_active;
  logic        spy_enable, playback_enable, resync_request, counter_clear;
  logic [8:0]  reset_toggle;
  logic        almost_full_flag, machine_present;
  logic        resync_needed, count_reset_needed, flush_in_progress, flush_end, in_step;
  logic [23:0] newest_event;
  logic        trigger_lost, trailer_written;
  logic        counter_reply, counter_clear_running;
  logic [31:0] counter_read_data;
  logic        sdram_reply;
  logic [31:0] sdram_read_data;
  logic [4:0]  sdram_status;

  registers register_file (
    .system_clock          (system_clock),
    .system_reset          (system_reset),
    .oscillator_reset      (oscillator_reset),
    .register_request      (register_request),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_length       (register_length),
    .register_reply        (register_reply),
    .register_read_data    (register_read_data),
    .replies_outstanding   (replies_outstanding),
    .forward_write         (forward_write),
    .forward_address       (forward_address),
    .forward_write_data    (forward_write_data),
    .forward_length        (forward_length),
    .counter_request       (counter_request),
    .counter_reply         (counter_reply),
    .counter_read_data     (counter_read_data),
    .sdram_request         (sdram_request),
    .sdram_reply           (sdram_reply),
    .sdram_read_data       (sdram_read_data),
    .link_enable           (link_enable),
    .link_timeout          (link_timeout),
    .max_words             (max_words),
    .almost_full           (almost_full),
    .lock_limit            (lock_limit),
    .wait_credit           (wait_credit),
    .wait_burst            (wait_burst),
    .rejoin_margin         (rejoin_margin),
    .trigger_warn          (trigger_warn),
    .host_mac              (host_mac),
    .host_ip               (host_ip),
    .host_port             (host_port),
    .device_mac            (device_mac),
    .device_ip             (device_ip),
    .device_port           (device_port),
    .resend_timeout        (resend_timeout),
    .session               (session),
    .sequence_start        (sequence_start),
    .warning_set           (warning_set),
    .warning_clear         (warning_clear),
    .busy_set              (busy_set),
    .busy_clear            (busy_clear),
    .full_links_set        (full_links_set),
    .full_links_clear      (full_links_clear),
    .full_events_active    (full_events_active),
    .spy_enable            (spy_enable),
    .playback_enable       (playback_enable),
    .command_falling       (command_falling),
    .resync_request        (resync_request),
    .counter_clear         (counter_clear),
    .reset_toggle          (reset_toggle),
    .throttle_state        ({tts_out_of_sync, tts_busy, tts_warning, tts_ready}),
    .almost_full_flag      (almost_full_flag),
    .machine_present       (machine_present),
    .machine_locked        (machine_locked),
    .left_locked           (left_locked),
    .right_locked          (right_locked),
    .ethernet_locked       (ethernet_locked),
    .resync_needed         (resync_needed),
    .count_reset_needed    (count_reset_needed),
    .flush_in_progress     (flush_in_progress),
    .counter_clear_running (counter_clear_running),
    .sdram_status          (sdram_status),
    .trigger_count         (trigger_count),
    .newest_event          (newest_event),
    .link_locked           (link_locked),
    .link_blocked          (link_blocked),
    .window_session        (window_session),
    .window_base           (window_base),
    .window_next           (window_next)
  );

  // sdram: spy, playback and the selection of datagrams for the sender
  sdram_unit sdram (
    .oscillator_reset       (oscillator_reset),
    .system_clock           (system_clock),
    .system_reset           (system_reset),
    .fragment_write         (fragment_write),
    .fragment_word          (fragment_word),
    .spy_enable             (spy_enable),
    .playback_enable        (playback_enable),
    .register_request       (sdram_request),
    .register_write         (forward_write),
    .register_address       (forward_address),
    .register_write_data    (forward_write_data),
    .register_length        (forward_length),
    .register_reply         (sdram_reply),
    .register_read_data     (sdram_read_data),
    .status                 (sdram_status),
    .ethernet_clock         (ethernet_clock),
    .ethernet_reset         (ethernet_reset),
    .builder_datagram_cut   (builder_datagram_cut),
    .builder_datagram_valid (builder_datagram_valid),
    .builder_datagram_words (builder_datagram_words),
    .builder_datagram_first (builder_datagram_first),
    .builder_datagram_last  (builder_datagram_last),
    .builder_datagram_read  (builder_datagram_read),
    .builder_word_data      (builder_word_data),
    .builder_word_valid     (builder_word_valid),
    .builder_word_read      (builder_word_read),
    .datagram_valid         (datagram_valid),
    .datagram_words         (datagram_words),
    .datagram_first         (datagram_first),
    .datagram_last          (datagram_last),
    .datagram_read          (datagram_read),
    .word_data              (word_data),
    .word_valid             (word_valid),
    .word_read              (word_read),
    .sdram_clock            (sdram_clock),
    .sdram_clock_shifted    (sdram_clock),
    .sdram_reset            (sdram_reset),
    .sdram_clk              (sdram_clk),
    .sdram_cke              (sdram_cke),
    .sdram_cs_n             (sdram_cs_n),
    .sdram_ras_n            (sdram_ras_n),
    .sdram_cas_n            (sdram_cas_n),
    .sdram_we_n             (sdram_we_n),
    .sdram_ba               (sdram_ba),
    .sdram_a                (sdram_a),
    .sdram_dqm              (sdram_dqm),
    .sdram_dq               (sdram_dq)
  );

  // newest built event
  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset)
      newest_event <= '0;
    else if (fragment_write && fragment_word[31:24] == {NIBBLE_FRAGMENT, 4'h0})
      newest_event <= fragment_word[23:0];
  end

  assign trailer_written = fragment_write && fragment_word[31:28] == NIBBLE_TRAILER;

  throttle trigger_throttle (
    .system_clock     (system_clock),
    .system_reset     (system_reset),
    .trigger_count    (trigger_count),
    .link_count       (link_count),
    .link_enable      (link_enable),
    .link_blocked     (link_blocked),
    .trigger_pop      (trigger_read && trigger_valid),
    .flushing         (flush_in_progress || flush_end),
    .in_step          (in_step),
    .almost_full      (almost_full),
    .warning_set      (warning_set),
    .warning_clear    (warning_clear),
    .busy_set         (busy_set),
    .busy_clear       (busy_clear),
    .full_links_set   (full_links_set),
    .full_links_clear (full_links_clear),
    .full_events_active (full_events_active),
    .tts_ready        (tts_ready),
    .tts_warning      (tts_warning),
    .tts_busy         (tts_busy),
    .tts_out_of_sync  (tts_out_of_sync),
    .almost_full_flag (almost_full_flag),
    .full_links       (full_links)
  );

  assign trigger_lost = trigger_write && (!trigger_write_ready || trigger_full);

  counters error_counters (
    .system_clock          (system_clock),
    .system_reset          (system_reset),
    .oscillator_reset      (oscillator_reset),
    .track_clock_left      (track_clock_left),
    .track_clock_right     (track_clock_right),
    .count_repaired        (count_repaired),
    .count_parity          (count_parity),
    .count_framing         (count_framing),
    .count_erratic         (count_erratic),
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
    .trigger_written       (trigger_write && trigger_write_ready && !trigger_full),
    .trigger_lost          (trigger_lost),
    .command_error         (command_error),
    .fragment_written      (trailer_written),
    .ethernet_status       (ethernet_status),
    .link_count            (link_count),
    .counter_clear         (counter_clear),
    .counter_clear_running (counter_clear_running),
    .counter_request       (counter_request),
    .forward_address       (forward_address),
    .counter_reply         (counter_reply),
    .counter_read_data     (counter_read_data)
  );

  resync_control resync_sequence (
    .system_clock        (system_clock),
    .system_reset        (system_reset),
    .machine_clock       (machine_clock),
    .machine_reset       (machine_reset),
    .resync_seen         (resync_seen),
    .event_reset_seen    (event_reset_seen),
    .trigger_lost        (trigger_lost),
    .resync_request      (resync_request),
    .builder_flush       (builder_flush),
    .builder_flush_done  (builder_flush_done),
    .trigger_fifo_reset  (trigger_fifo_reset),
    .trigger_read_ready  (trigger_read_ready),
    .trigger_write_ready (trigger_write_ready),
    .track_clock_left    (track_clock_left),
    .track_reset_left    (track_reset_left),
    .track_clock_right   (track_clock_right),
    .track_reset_right   (track_reset_right),
    .checker_flush_left  (checker_flush_left),
    .checker_flush_right (checker_flush_right),
    .checker_flush_done  (checker_flush_done),
    .resync_needed       (resync_needed),
    .count_reset_needed  (count_reset_needed),
    .flush_in_progress   (flush_in_progress),
    .flush_end           (flush_end),
    .in_step             (in_step)
  );

  machine_watchdog watchdog (
    .machine_clock    (machine_clock),
    .machine_locked   (machine_locked),
    .oscillator_clock (oscillator_clock),
    .oscillator_reset (oscillator_reset),
    .machine_present  (machine_present)
  );

  reset_requests domain_resets (
    .oscillator_clock           (oscillator_clock),
    .oscillator_reset           (oscillator_reset),
    .reset_toggle               (reset_toggle),
    .machine_present            (machine_present),
    .sample_left_reset_request  (reset_request_sample_left),
    .sample_right_reset_request (reset_request_sample_right),
    .track_left_reset_request   (reset_request_track_left),
    .track_right_reset_request  (reset_request_track_right),
    .system_reset_request       (reset_request_system),
    .machine_reset_request      (reset_request_machine),
    .machine_absent             (machine_absent),
    .ethernet_reset_request     (reset_request_ethernet),
    .receive_reset_request      (reset_request_receive),
    .sdram_reset_request        (reset_request_sdram)
  );

endmodule
