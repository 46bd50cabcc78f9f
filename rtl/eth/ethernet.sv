module ethernet (
  input  logic        ethernet_clock,
  input  logic        ethernet_clock_shifted,
  input  logic        ethernet_reset,
  input  logic        receive_reset_request,
  input  logic        power_reset,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,

  input  logic        datagram_valid,
  input  logic [8:0]  datagram_words,
  input  logic        datagram_first,
  input  logic        datagram_last,
  output logic        datagram_read,
  input  logic [31:0] word_data,
  input  logic        word_valid,
  output logic        word_read,
  input  logic        builder_cut,

  input  logic        system_clock,
  input  logic        system_reset,
  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  output logic [7:0]  register_length,
  input  logic        register_reply,
  input  logic [31:0] register_read_data,
  output logic        replies_outstanding,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] device_port,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [31:0] resend_timeout,
  input  logic [15:0] session,
  input  logic [31:0] sequence_start,
  output logic [31:0] status_counts,
  output logic [15:0] window_session,
  output logic [31:0] window_base,
  output logic [31:0] window_next
);

  import register_map_pkg::REG_SESSION;

  // power-on resets
  logic ethernet_power_reset, system_power_reset;

  reset_sync ethernet_power_sync (.clock(ethernet_clock), .reset_in(power_reset), .reset_out(ethernet_power_reset));
  reset_sync system_power_sync (.clock(system_clock), .reset_in(power_reset), .reset_out(system_power_reset));

  // management pins
  assign mdc  = 1'b0;
  assign mdio = 1'bz;

  // configuration into the ethernet domain
  logic [47:0] local_mac, remote_mac;
  logic [31:0] local_ip, remote_ip, timeout;
  logic [15:0] local_port, remote_port;

  snapshot_bridge #(.WIDTH(224)) configuration (
    .source_clock(system_clock), .source_reset(system_reset),
    .source_data({device_mac, device_ip, device_port, host_mac, host_ip, host_port, resend_timeout}),
    .destination_clock(ethernet_clock), .destination_reset(ethernet_reset),
    .destination_data({local_mac, local_ip, local_port, remote_mac, remote_ip, remote_port, timeout}));

  // receive path
  // the fifo drains a byte every cycle, so room is judged a few entries early
  // from a register rather than from the full flag
  logic       receive_reset;
  logic [7:0] receive_byte;
  logic       receive_valid, receive_error;
  logic       receive_write, receive_ready, receive_room;
  logic [4:0] receive_used;
  logic [8:0] receive_entry;
  logic [8:0] entry;
  logic       entry_valid, entry_read, receive_open;

  // both requests come from other clocks and are taken on rxc, then merged
  // in one register
  logic receive_request_seen, receive_ethernet_seen;

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) receive_request_sync (
    .clock(rgmii_rxc), .reset_in(receive_reset_request), .reset_out(receive_request_seen));

  reset_sync #(.ASSERT_ON_CLOCK(1'b1)) receive_ethernet_sync (
    .clock(rgmii_rxc), .reset_in(ethernet_reset), .reset_out(receive_ethernet_seen));

  /* verilator lint_off PROCASSINIT */
  logic receive_reset_merged = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rgmii_rxc)
    receive_reset_merged <= receive_request_seen || receive_ethernet_seen;

  assign receive_reset = receive_reset_merged;

  always_ff @(posedge rgmii_rxc or posedge receive_reset) begin
    if (receive_reset) receive_room <= 1'b0;
    else               receive_room <= receive_ready && receive_used <= 5'd12;
  end

  rgmii_receive pins_in (
    .receive_clock(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .receive_byte(receive_byte), .receive_valid(receive_valid), .receive_error(receive_error));

  mac_receive receiver (
    .receive_clock(rgmii_rxc), .receive_reset(receive_reset),
    .receive_byte(receive_byte), .receive_valid(receive_valid), .receive_error(receive_error),
    .write_enable(receive_write), .write_data(receive_entry), .write_full(!receive_room));

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(9), .ADDR_BITS(4)) receive_fifo (
    .write_clock(rgmii_rxc), .write_reset(receive_reset), .write_ready(receive_ready),
    .write_enable(receive_write), .write_data(receive_entry), .write_full(), .write_count(receive_used),
    .read_clock(ethernet_clock), .read_reset(ethernet_reset), .read_ready(receive_open),
    .read_enable(entry_read), .read_data(entry), .read_valid(entry_valid), .read_count());
  /* verilator lint_on PINCONNECTEMPTY */

  // an rx reset closes the read side on eth a cycle before it is cleared,
  // so the parser drops the frame it holds while the side is closed and
  // reads again only after that
  logic        arp_request;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        acknowledge, resend;
  logic [31:0] number;
  logic        stage_room, stage_start, stage_write, stage_commit, stage_abort;
  logic [31:0] stage_data;
  logic [15:0] stage_tag;
  logic [6:0]  stage_count;
  logic        count_bad_frame, count_malformed, count_request_full, count_request_dropped;

  packet_receive parser (
    .ethernet_clock(ethernet_clock), .ethernet_reset(ethernet_reset),
    .entry(entry), .entry_valid(entry_valid && receive_open), .entry_read(entry_read),
    .entry_cut(!receive_open),
    .device_mac(local_mac), .device_ip(local_ip), .device_port(local_port),
    .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .acknowledge(acknowledge), .resend(resend), .number(number),
    .stage_room(stage_room), .stage_start(stage_start), .stage_write(stage_write), .stage_data(stage_data),
    .stage_commit(stage_commit), .stage_abort(stage_abort), .stage_tag(stage_tag), .stage_count(stage_count),
    .count_bad_frame(count_bad_frame), .count_malformed(count_malformed),
    .count_request_dropped(count_request_full));

  // register access
  logic        reply_read, reply_valid, block_read, block_valid, reply_open, block_open;
  logic [32:0] reply_data, block_data;
  logic        frame_reply, reply_on_line;

  register_bridge registers (
    .ethernet_clock(ethernet_clock), .ethernet_reset(ethernet_reset),
    .stage_room(stage_room), .stage_start(stage_start), .stage_write(stage_write), .stage_data(stage_data),
    .stage_commit(stage_commit), .stage_abort(stage_abort), .stage_tag(stage_tag), .stage_count(stage_count),
    .reply_read(reply_read), .reply_data(reply_data), .reply_valid(reply_valid),
    .block_read(block_read), .block_data(block_data), .block_valid(block_valid),
    .reply_open(reply_open), .block_open(block_open), .reply_sending(frame_reply || reply_on_line),
    .system_clock(system_clock), .system_reset(system_reset),
    .register_request(register_request), .register_write(register_write),
    .register_address(register_address), .register_write_data(register_write_data),
    .register_length(register_length), .register_reply(register_reply), .register_read_data(register_read_data),
    .replies_outstanding(replies_outstanding), .count_request_dropped(count_request_dropped));

  // select stage, resend window and data stream
  // a sys reset also resets the fragment buffer, which the sender must know
  // to cut the datagram it is taking from there
  logic        buffer_cut, data_missing, data_cut;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) buffer_cut <= 1'b0;
    else                buffer_cut <= builder_cut;
  end

  logic        pending_valid, take, data_next, data_valid;
  logic [2:0]  pending_kind;
  logic [8:0]  pending_words;
  logic [1:0]  pending_flags;
  logic [31:0] pending_sequence, pending_ip, data_word;
  logic [47:0] pending_mac;
  logic [1:0]  count_ignored;
  logic        count_retransmit;

  // session and sequence start
  // both change only before an eth reset, which no register request can
  // meet, and are taken from sys while eth is held in reset and in the
  // cycle after it; the session is then kept until the next reset
  logic [15:0] session_setting, session_active;
  logic [31:0] start_setting;
  logic        reset_level;

  sync_static #(.WIDTH(48)) start_sync (
    .clock(ethernet_clock), .reset(ethernet_power_reset),
    .d({session, sequence_start}), .q({session_setting, start_setting}));

  sync_bits #(.RESET_VALUE(1'b1)) reset_level_sync (
    .clock(ethernet_clock), .reset(ethernet_power_reset), .d(ethernet_reset), .q(reset_level));

  always_ff @(posedge ethernet_clock) begin
    if (reset_level)
      session_active <= session_setting;
  end

  logic [31:0] base, next;

  datagram_sender sender (
    .ethernet_clock(ethernet_clock), .ethernet_reset(ethernet_reset),
    .datagram_valid(datagram_valid), .datagram_words(datagram_words),
    .datagram_first(datagram_first), .datagram_last(datagram_last), .datagram_read(datagram_read),
    .word_data(word_data), .word_valid(word_valid), .word_read(word_read), .buffer_cut(buffer_cut),
    .acknowledge(acknowledge), .resend(resend), .number(number), .resend_timeout(timeout),
    .sequence_start(start_setting),
    .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .reply_ready(reply_valid && reply_data[32]), .reply_read(reply_read),
    .block_ready(block_valid && block_data[32]), .block_read(block_read),
    .pending_valid(pending_valid), .pending_kind(pending_kind), .pending_words(pending_words),
    .pending_flags(pending_flags), .pending_sequence(pending_sequence), .pending_mac(pending_mac),
    .pending_ip(pending_ip), .take(take),
    .data_next(data_next), .data_missing(data_missing), .data_word(data_word), .data_valid(data_valid),
    .data_cut(data_cut), .count_ignored(count_ignored), .count_retransmit(count_retransmit),
    .window_base(base), .window_next(next));

  // transmit path
  logic       frame_request, frame_last, frame_abort, byte_next;
  logic [7:0] frame_byte;
  logic [7:0] transmit_byte;
  logic       transmit_enable;

  packet_transmit framer (
    .ethernet_clock(ethernet_clock), .ethernet_reset(ethernet_reset),
    .device_mac(local_mac), .device_ip(local_ip), .device_port(local_port),
    .host_mac(remote_mac), .host_ip(remote_ip), .host_port(remote_port), .session(session_active),
    .pending_valid(pending_valid), .pending_kind(pending_kind), .pending_words(pending_words),
    .pending_flags(pending_flags), .pending_sequence(pending_sequence), .pending_mac(pending_mac),
    .pending_ip(pending_ip), .take(take),
    .reply_read(reply_read), .reply_data(reply_data), .reply_valid(reply_valid), .reply_open(reply_open),
    .data_next(data_next), .data_missing(data_missing), .data_word(data_word), .data_valid(data_valid),
    .data_cut(data_cut), .block_read(block_read), .block_data(block_data), .block_valid(block_valid), .block_open(block_open),
    .frame_request(frame_request), .frame_byte(frame_byte), .frame_last(frame_last), .frame_abort(frame_abort),
    .frame_reply(frame_reply), .byte_next(byte_next));

  mac_transmit transmitter (
    .ethernet_clock(ethernet_clock), .ethernet_reset(ethernet_reset),
    .frame_request(frame_request), .frame_byte(frame_byte), .frame_last(frame_last),
    .frame_abort(frame_abort), .frame_reply(frame_reply), .byte_next(byte_next), .reply_on_line(reply_on_line),
    .transmit_byte(transmit_byte), .transmit_enable(transmit_enable));

  rgmii_transmit pins_out (
    .ethernet_clock(ethernet_clock), .ethernet_clock_shifted(ethernet_clock_shifted),
    .transmit_byte(transmit_byte), .transmit_enable(transmit_enable),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl));

  // status counters
  // the counts and their crossing take only the power-on reset, so that a
  // reset of one domain neither clears a count nor shows the other side a
  // step, and each event is counted in the domain that detects it
  logic [7:0] bad_frames, malformed, ignored, retransmits;

  always_ff @(posedge ethernet_clock or posedge ethernet_power_reset) begin
    if (ethernet_power_reset) begin
      bad_frames  <= '0;
      malformed   <= '0;
      ignored     <= '0;
      retransmits <= '0;
    end else begin
      bad_frames  <= bad_frames + {7'd0, count_bad_frame};
      malformed   <= malformed + {7'd0, count_malformed || count_request_full};
      ignored     <= ignored + {6'd0, count_ignored};
      retransmits <= retransmits + {7'd0, count_retransmit};
    end
  end

  logic [31:0] ethernet_counts;
  logic [7:0]  dropped;

  snapshot_bridge #(.WIDTH(32)) status (
    .source_clock(ethernet_clock), .source_reset(ethernet_power_reset),
    .source_data({retransmits, ignored, malformed, bad_frames}),
    .destination_clock(system_clock), .destination_reset(system_power_reset),
    .destination_data(ethernet_counts));

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) dropped <= '0;
    else                    dropped <= dropped + {7'd0, count_request_dropped};
  end

  assign status_counts = {ethernet_counts[31:16], ethernet_counts[15:8] + dropped, ethernet_counts[7:0]};

  // window snapshot
  // session, base and next cross in one handshake on the power-on resets,
  // so an eth or sys reset neither clears the copy nor splits it; a read of
  // SESSION keeps the newest copy for the window registers that follow
  logic [79:0] window_seen;

  snapshot_bridge #(.WIDTH(80)) window (
    .source_clock(ethernet_clock), .source_reset(ethernet_power_reset),
    .source_data({session_active, base, next}),
    .destination_clock(system_clock), .destination_reset(system_power_reset),
    .destination_data(window_seen));

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset)
      {window_session, window_base, window_next} <= '0;
    else if (register_request && !register_write && register_address == REG_SESSION)
      {window_session, window_base, window_next} <= window_seen;
  end

endmodule
