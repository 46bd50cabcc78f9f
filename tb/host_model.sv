`timescale 1ns / 1ps

module host_model (
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl,
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl
);

  import frame_pkg::*;
`ifdef TB_HOST_CORES
  import host_cores_pkg::*;
`endif

  rgmii_port phy (
    .receive_clock(rgmii_txc), .receive_data(rgmii_txd), .receive_control(rgmii_tx_ctl),
    .transmit_clock(rgmii_rxc), .transmit_data(rgmii_rxd), .transmit_control(rgmii_rx_ctl)
  );

  // addresses
  logic [47:0] host_mac    = 48'h02_00_00_00_00_01;
  logic [31:0] host_ip     = 32'h0a_00_00_01;
  logic [15:0] host_port   = 16'd50001;
  logic [47:0] device_mac  = 48'h02_48_44_41_51_00;
  logic [31:0] device_ip   = 32'h0a_00_00_02;
  logic [15:0] device_port = 16'd50000;


  // a second host that only makes register requests
  logic [47:0] second_mac  = 48'h02_00_00_00_00_02;
  logic [31:0] second_ip   = 32'h0a_00_00_03;
  logic [15:0] second_port = 16'd50003;
  bit          from_second = 1'b0;

  // options
  int  ack_every = 8;
  real ack_delay = 10000.0;
  real resend_wait = 30000.0;
  real request_timeout = 500000.0;
  int  drop_data = -1;
  int  drop_session = -1;
  int  drop_count = 1;
  int  drop_ack = -1;
  int  duplicate = -1;
  int  corrupt_request = 0;
  real ack_hold_from = -1.0;
  real ack_hold_until = -1.0;
  bit  beyond_bound = 1'b0;
  int  attempts = 4;

  // the product's receiver and register cores run the data stream and the register requests
  bit  host_cores = 1'b0;

  // release 1.1's rule: datagram zero is a restart whenever zero is not expected, whatever its tag
  bit  restart_at_zero = 1'b0;

  // A sys or eth reset can cut a frame on the wire or spoil its FCS. Such frames are counted inside the window
  // that the testbench opens around the reset, and each one may have used an IPv4 identification.
  real spoil_from = -1.0;
  real spoil_until = -1.0;
  int  spoiled = 0;
  int  identification_slack = 0;

  // a sys reset may cut a fragment of several datagrams after any of them
  int  fragments_cut_allowed = 0;
  int  fragments_cut = 0;

  // datagrams lost on purpose around a sys reset and asked for while it runs, with the time to recover them
  real         hold_from = -1.0;
  real         hold_until = -1.0;
  logic [31:0] held_back [$];
  real         held_asked [$];
  real         resend_bound = 0.0;
  real         resend_slowest = 0.0;
  int          resends_recovered = 0;

  // the testbench keeps the line free while it places a frame on a chosen edge
  bit  hold_messages = 1'b0;

  // a request whose block read replies a reset may cut is done with its register reply
  bit  blocks_optional = 1'b0;

  // timed read
  int          timed_tag = -1;
  logic [15:0] timed_address;
  logic [31:0] timed_value;
  bit          timed_seen = 1'b0;
  realtime     timed_reply = 0.0;
  realtime     timed_request = 0.0;

  // results
  int errors = 0;
  int frames_received = 0;
  int delivered = 0;
  int fragments = 0;
  int duplicates = 0;
  int restarts = 0;
  int stale = 0;
  int joins = 0;
  int redelivered = 0;
  int resend_requests = 0;
  int acks_sent = 0;
  int acks_dropped = 0;
  int data_dropped = 0;
  int register_replies = 0;
  int block_replies = 0;
  int arp_replies = 0;

  integer datagram_log = 0;
  integer time_log = 0;
  integer register_log = 0;

  initial begin
    string path;
    real value;
    int  number;

    if ($value$plusargs("ack_every=%d", number)) ack_every = number;
    if ($value$plusargs("ack_delay_us=%f", value)) ack_delay = value * 1000.0;
    if ($value$plusargs("resend_wait_us=%f", value)) resend_wait = value * 1000.0;
    if ($value$plusargs("drop_data=%d", number)) drop_data = number;
    else drop_count = 0;
    if ($value$plusargs("drop_session=%d", number)) drop_session = number;
    if ($value$plusargs("drop_count=%d", number) && drop_count > 0) drop_count = number;
    if ($value$plusargs("drop_ack=%d", number)) drop_ack = number;
    if ($value$plusargs("duplicate=%d", number)) duplicate = number;
    if ($value$plusargs("rx_clock_ppm=%f", value)) phy.period = 8.0 / (1.0 + value * 1.0e-6);
    beyond_bound = $test$plusargs("beyond_bound");
    restart_at_zero = $test$plusargs("restart_at_zero");

    // a slow host acknowledges at the interface bound
    if ($test$plusargs("slow_host")) begin
      ack_every = 32;
      ack_delay = 380000.0;
    end

    if ($value$plusargs("datagram_log=%s", path)) begin
      datagram_log = $fopen(path, "w");
      if (datagram_log == 0) fail({"cannot write ", path});
    end
    if ($value$plusargs("datagram_times=%s", path)) begin
      time_log = $fopen(path, "w");
      if (time_log == 0) fail({"cannot write ", path});
    end
    if ($value$plusargs("register_log=%s", path)) begin
      register_log = $fopen(path, "w");
      if (register_log == 0) fail({"cannot write ", path});
    end
  end

  // the stream start, from which the register log times are taken
  task automatic mark_origin(input realtime at);
    if (register_log != 0) $fwrite(register_log, "origin %0.1f\n", at);
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("host: error at %0.3f us: %s", $realtime / 1000.0, text);
    if (errors == 21) $display("host: further errors are counted only");
  endtask

  task automatic fail(input string text);
    $display("host: fatal: %s", text);
    $fatal(1, "host model stopped");
  endtask

  function automatic logic [15:0] get16(input int at);
    return {phy.frame[at], phy.frame[at+1]};
  endfunction

  function automatic logic [31:0] get32(input int at);
    return {phy.frame[at], phy.frame[at+1], phy.frame[at+2], phy.frame[at+3]};
  endfunction

  function automatic logic [47:0] get48(input int at);
    return {get16(at), get32(at + 2)};
  endfunction

  // frame assembly
  localparam int ETHERNET = 8;
  localparam int IP = ETHERNET + 14;
  localparam int UDP = IP + 20;
  localparam int DATAGRAM = UDP + 8;
  localparam int PAYLOAD = DATAGRAM + 8;

  logic [7:0] out [0:2047];
  int         out_length = 0;
  logic [15:0] identification = 16'd0;
  int          frames_sent = 0;

  task automatic put8(input logic [7:0] value);
    out[out_length] = value;
    out_length++;
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  task automatic set16(input int at, input logic [15:0] value);
    out[at] = value[15:8];
    out[at+1] = value[7:0];
  endtask

  task automatic begin_frame(input logic [47:0] destination, input logic [15:0] ethertype);
    out_length = 0;
    repeat (7) put8(8'h55);
    put8(8'hd5);
    put48(destination);
    put48(from_second ? second_mac : host_mac);
    put16(ethertype);
  endtask

  // pad, append the fcs and queue
  // corrupt_request spoils the fcs of that many frames, which the device must count
  task automatic end_frame();
    logic [31:0] crc;

    while (out_length < ETHERNET + 60) put8(8'h00);
    crc = 32'hffffffff;
    for (int index = ETHERNET; index < out_length; index++) crc = crc_byte(crc, out[index]);
    crc = ~crc;
    if (corrupt_request > 0) begin
      crc = crc ^ 32'h00000100;
      corrupt_request--;
    end
    put8(crc[7:0]);
    put8(crc[15:8]);
    put8(crc[23:16]);
    put8(crc[31:24]);
    for (int index = 0; index < out_length; index++) phy.send_byte(out[index]);
    phy.send_frame();
    frames_sent++;
  endtask

  task automatic begin_datagram(input logic [7:0] kind, input logic [15:0] tag, input logic [31:0] number);
    begin_udp();
    put8(kind);
    put8(8'd0);
    put16(tag);
    put32(number);
  endtask

  task automatic begin_udp();
    begin_frame(device_mac, ETHERTYPE_IPV4);
    put16(16'h4500);
    put16(16'd0);
    put16(identification);
    put16(16'h4000);
    put16(16'h4011);
    put16(16'd0);
    put32(from_second ? second_ip : host_ip);
    put32(device_ip);
    put16(from_second ? second_port : host_port);
    put16(device_port);
    put16(16'd0);
    put16(16'd0);
    identification++;
  endtask

  task automatic end_datagram();
    logic [31:0] sum;

    set16(IP + 2, 16'(out_length - IP));
    set16(UDP + 4, 16'(out_length - UDP));
    sum = 0;
    for (int index = IP; index < UDP; index += 2) sum += {16'd0, out[index], out[index+1]};
    set16(IP + 10, ~fold_checksum(sum));
    end_frame();
  endtask

  task automatic send_message(input logic [7:0] kind, input logic [31:0] number);
    begin_datagram(kind, 16'd0, number);
    end_datagram();
  endtask

  // received frames
  logic [15:0] expected_identification = 16'd0;

  initial begin : receive
    forever begin
      phy.take();
      receive_frame();
    end
  end

  function automatic bit spoil_window();
    return $realtime >= spoil_from && $realtime <= spoil_until;
  endfunction

  task automatic spoil(input string text);
    spoiled++;
    identification_slack++;
    $display("host: %s at %0.3f us, taken as cut by the reset", text, $realtime / 1000.0);
  endtask

  task automatic receive_frame();
    int          length;
    logic [31:0] crc;
    logic [15:0] ethertype;

    length = phy.frame_length;
    frames_received++;
    if (spoil_window() && (length < ETHERNET + 64 || phy.frame_faults != 0)) begin
      spoil($sformatf("frame of %0d bytes with faults %0d", length, phy.frame_faults));
      return;
    end
    if (phy.frame_faults[0]) error("transmit error signalled inside a frame");
    if (phy.frame_faults[1]) error("unknown value on the transmit data inside a frame");
    if (phy.frame_gap < 12) error($sformatf("inter-frame gap of %0d bytes", phy.frame_gap));
    if (length > ETHERNET + 1518) begin
      error($sformatf("frame of %0d bytes is too long", length - ETHERNET));
      return;
    end
    if (length < ETHERNET + 64) begin
      error($sformatf("frame of %0d bytes after the start delimiter is too short", length - ETHERNET));
      return;
    end
    for (int index = 0; index < 7; index++)
      if (phy.frame[index] !== 8'h55) begin
        error($sformatf("preamble byte %0d is %02x", index, phy.frame[index]));
        return;
      end
    if (phy.frame[7] !== 8'hd5) begin
      error($sformatf("start delimiter is %02x", phy.frame[7]));
      return;
    end

    // frame check sequence
    crc = 32'hffffffff;
    for (int index = ETHERNET; index < length - 4; index++) crc = crc_byte(crc, phy.frame[index]);
    crc = ~crc;
    if ({phy.frame[length-1], phy.frame[length-2], phy.frame[length-3], phy.frame[length-4]} !== crc) begin
      if (spoil_window()) begin
        spoil("frame with a bad frame check sequence");
        return;
      end
      error($sformatf("bad frame check sequence, expected %08x", crc));
      return;
    end

    if (get48(ETHERNET + 6) !== device_mac)
      error($sformatf("source address %012x", get48(ETHERNET + 6)));
    ethertype = get16(ETHERNET + 12);
    if (ethertype == ETHERTYPE_ARP) receive_arp(length - 4);
    else if (ethertype == ETHERTYPE_IPV4) receive_ip(length - 4);
    else error($sformatf("ethertype %04x", ethertype));
  endtask

  task automatic receive_arp(input int end_of_data);
    int at;

    at = ETHERNET + 14;
    if (end_of_data - ETHERNET != 60) error($sformatf("arp frame of %0d bytes before the fcs", end_of_data - ETHERNET));
    if (get16(at) != 16'd1 || get16(at + 2) != ETHERTYPE_IPV4 || phy.frame[at+4] != 8'd6 || phy.frame[at+5] != 8'd4) begin
      error("arp hardware or protocol fields");
      return;
    end
    for (int index = at + 28; index < end_of_data; index++)
      if (phy.frame[index] != 8'h00) error("arp padding is not zero");

    if (get16(at + 6) == 16'd1) begin
      // the concentrator never asks, but an answer keeps the run going
      error("the device sent an arp request");
      if (get32(at + 24) == host_ip) begin
        begin_frame(get48(at + 8), ETHERTYPE_ARP);
        put16(16'd1);
        put16(ETHERTYPE_IPV4);
        put16(16'h0604);
        put16(16'd2);
        put48(host_mac);
        put32(host_ip);
        put48(get48(at + 8));
        put32(get32(at + 14));
        end_frame();
      end
      return;
    end

    if (get16(at + 6) != 16'd2) error($sformatf("arp operation %0d", get16(at + 6)));
    if (get48(ETHERNET) !== host_mac) error("arp reply not addressed to the host");
    if (get48(at + 8) !== device_mac) error($sformatf("arp reply gives %012x", get48(at + 8)));
    if (get32(at + 14) !== device_ip) error("arp reply sender address");
    if (get48(at + 18) !== host_mac || get32(at + 24) !== host_ip) error("arp reply target fields");
    arp_replies++;
  endtask

  task automatic receive_ip(input int end_of_data);
    int          total;
    int          udp_length;
    logic [31:0] sum;
    logic [15:0] id;
    logic [7:0]  kind;
    bit          to_second;

    if (phy.frame[IP] != 8'h45) begin
      error($sformatf("ip version and header length %02x", phy.frame[IP]));
      return;
    end
    total = get16(IP + 2);
    if (total < 36 || ETHERNET + 14 + total > end_of_data) begin
      error($sformatf("ip total length %0d in a frame of %0d bytes", total, end_of_data - ETHERNET));
      return;
    end
    if (14 + total >= 60 && ETHERNET + 14 + total != end_of_data)
      error($sformatf("ip total length %0d leaves %0d bytes over", total, end_of_data - ETHERNET - 14 - total));
    for (int index = ETHERNET + 14 + total; index < end_of_data; index++)
      if (phy.frame[index] != 8'h00) error("padding is not zero");

    sum = 0;
    for (int index = IP; index < UDP; index += 2) sum += {16'd0, get16(index)};
    if (fold_checksum(sum) != 16'hffff) error($sformatf("bad ip header checksum %04x", get16(IP + 10)));
    id = get16(IP + 4);
    if (id != expected_identification) begin
      if (id == 16'd0) $display("host: ip identification restarts at zero at %0.3f us", $realtime / 1000.0);
      else if (16'(id - expected_identification) <= 16'(identification_slack)) identification_slack -= int'(16'(id - expected_identification));
      else error($sformatf("ip identification %0d, expected %0d", id, expected_identification));
    end
    expected_identification = id + 16'd1;
    if (get16(IP + 6) != 16'h4000) error($sformatf("ip flags and offset %04x", get16(IP + 6)));
    if (phy.frame[IP+8] != 8'd64) error($sformatf("time to live %0d", phy.frame[IP+8]));
    if (phy.frame[IP+9] != 8'd17) begin
      error($sformatf("ip protocol %0d", phy.frame[IP+9]));
      return;
    end
    if (get32(IP + 12) !== device_ip) error($sformatf("source ip %08x", get32(IP + 12)));
    to_second = get48(ETHERNET) === second_mac;
    if (get32(IP + 16) !== (to_second ? second_ip : host_ip)) error($sformatf("destination ip %08x", get32(IP + 16)));
    if (!to_second && get48(ETHERNET) !== host_mac) error($sformatf("destination address %012x", get48(ETHERNET)));

    udp_length = get16(UDP + 4);
    if (udp_length != total - 20) begin
      error($sformatf("udp length %0d with ip total length %0d", udp_length, total));
      return;
    end
    if (udp_length < 16) begin
      error($sformatf("udp length %0d is shorter than a datagram header", udp_length));
      return;
    end
    if (get16(UDP) != device_port) error($sformatf("udp source port %0d", get16(UDP)));
    if (get16(UDP + 2) != (to_second ? second_port : host_port))
      error($sformatf("udp destination port %0d", get16(UDP + 2)));
    if (get16(UDP + 6) != 16'd0) error("udp checksum is not zero");

    kind = phy.frame[DATAGRAM];
    if (to_second) begin
      if (kind == DATAGRAM_REPLY) receive_second_reply(udp_length - 16);
      else error($sformatf("datagram type %0d sent to the second host", kind));
      return;
    end
    if (kind == DATAGRAM_DATA) receive_data(udp_length - 16);
    else if (kind == DATAGRAM_REPLY) receive_reply(udp_length - 16);
    else if (kind == DATAGRAM_BLOCK) receive_block(udp_length - 16);
    else error($sformatf("datagram type %0d from the device", kind));
  endtask

  // data stream
  logic [31:0] stored_words [0:WINDOW_SLOTS-1][0:DATAGRAM_WORDS-1];
  int          stored_count [0:WINDOW_SLOTS-1];
  logic [7:0]  stored_flags [0:WINDOW_SLOTS-1];
  logic [31:0] stored_sequence [0:WINDOW_SLOTS-1];
  bit          stored_valid [0:WINDOW_SLOTS-1];
  bit          stored_delivered [0:WINDOW_SLOTS-1];
  real         requested_at [0:WINDOW_SLOTS-1];

  logic [31:0] expected = 32'd0;
  logic [15:0] session = 16'd0;
  logic [31:0] sequence_start = 32'd0;
  bit          away = 1'b0;
  int          unacked = 0;
  real         first_unacked = 0.0;
  bit          ack_wanted = 1'b0;
  int          buffered = 0;
  bit [31:0]   dropped_once = 32'd0;
  bit          fragment_open = 1'b0;
  int          fragment_words = 0;
  real         last_data = 0.0;
  real         last_ack = 0.0;

  initial begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      stored_valid[slot] = 1'b0;
      stored_delivered[slot] = 1'b0;
      requested_at[slot] = -1.0e12;
    end
  end

  function automatic bit same_as_stored(input int slot, input int count, input logic [7:0] flags);
    if (stored_count[slot] != count / 4 || stored_flags[slot] != flags) return 1'b0;
    for (int index = 0; index < count / 4; index++)
      if (stored_words[slot][index] !== get32(PAYLOAD + 4 * index)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic store(input int slot, input int count, input logic [7:0] flags, input logic [31:0] sequence_number);
    stored_count[slot] = count / 4;
    stored_flags[slot] = flags;
    stored_sequence[slot] = sequence_number;
    stored_valid[slot] = 1'b1;
    stored_delivered[slot] = 1'b0;
    for (int index = 0; index < count / 4; index++) stored_words[slot][index] = get32(PAYLOAD + 4 * index);
  endtask

  task automatic request_resend(input logic [31:0] sequence_number);
    send_message(DATAGRAM_RESEND, sequence_number);
    requested_at[sequence_number % WINDOW_SLOTS] = $realtime;
    resend_requests++;
  endtask

  task automatic receive_data(input int count);
    logic [15:0] tag;
    logic [7:0]  flags;
    logic [31:0] sequence_number;
    int          distance;
    int          slot;

    flags = phy.frame[DATAGRAM+1];
    sequence_number = get32(DATAGRAM + 4);
    tag = get16(DATAGRAM + 2);
    last_data = $realtime;
    if (flags[7:2] != 0) error($sformatf("data datagram %0d has flags %02x", sequence_number, flags));
    if (count % 4 != 0 || count == 0 || count > 4 * DATAGRAM_WORDS) begin
      error($sformatf("data datagram %0d carries %0d bytes", sequence_number, count));
      return;
    end
    if (away) return;
    if ($realtime >= hold_from && $realtime < hold_until && !is_held(sequence_number) &&
        $signed(sequence_number - expected) >= 0) begin
      held_back.push_back(sequence_number);
      $display("host: data datagram %0d held back at %0.3f us", sequence_number, $realtime / 1000.0);
      return;
    end
    if (sequence_number - 32'(drop_data) < 32'(drop_count) && !dropped_once[sequence_number - 32'(drop_data)] &&
        (drop_session < 0 || tag == drop_session)) begin
      dropped_once[sequence_number - 32'(drop_data)] = 1'b1;
      data_dropped++;
      $display("host: data datagram %0d dropped at %0.3f us", sequence_number, $realtime / 1000.0);
      return;
    end
`ifdef TB_HOST_CORES
    if (host_cores) begin
      // every copy is written, and the spacing check keeps the first of each number
      if (time_log != 0)
        $fwrite(time_log, "%0d %0.1f %0.1f\n", sequence_number, $realtime - 8.0 * phy.frame_length, $realtime);
      for (int index = 0; index < count + 8; index++) cores_byte(phy.frame[DATAGRAM + index]);
      cores_receive_data(longint'($realtime));
      if (sequence_number == duplicate && !duplicated) begin
        duplicated = 1'b1;
        send_message(DATAGRAM_RESEND, sequence_number);
        resend_requests++;
      end
      take_fragments();
      return;
    end
`endif

    slot = sequence_number % WINDOW_SLOTS;
    distance = $signed(sequence_number - expected);

    // A later session is a restart of the device, which numbers its datagrams from SEQUENCE_START again. An
    // earlier one is left over from before a restart and is neither taken nor acknowledged.
    if (restart_at_zero) begin
      if (sequence_number == 0 && expected != 0) begin
        restart(tag, 32'd0);
        distance = 0;
      end
    end else if (tag != session) begin
      if (16'(tag - session) < 16'h8000) begin
        restart(tag, sequence_start);
        distance = $signed(sequence_number - expected);
      end else begin
        stale++;
        $display("host: datagram %0d of session %0d taken as stale in session %0d at %0.3f us", sequence_number, tag,
                 session, $realtime / 1000.0);
        return;
      end
    end

    if (distance < 0) begin
      duplicates++;
      ack_wanted = 1'b1;
      if (distance > -WINDOW_SLOTS && stored_valid[slot] && stored_sequence[slot] == sequence_number) begin
        if (!same_as_stored(slot, count, flags)) error($sformatf("resent datagram %0d differs from the first copy", sequence_number));
      end
      return;
    end
    if (distance >= WINDOW_SLOTS) begin
      error($sformatf("data datagram %0d is far ahead of %0d", sequence_number, expected));
      return;
    end

    if (stored_valid[slot] && stored_sequence[slot] == sequence_number) begin
      duplicates++;
      if (!same_as_stored(slot, count, flags)) error($sformatf("resent datagram %0d differs from the first copy", sequence_number));
      return;
    end
    store(slot, count, flags, sequence_number);

    // first copy on the pins, from the preamble to the end of the frame
    if (time_log != 0)
      $fwrite(time_log, "%0d %0.1f %0.1f\n", sequence_number, $realtime - 8.0 * phy.frame_length, $realtime);

    if (distance > 0) begin
      buffered++;
      for (logic [31:0] missing = expected; missing != sequence_number; missing++) begin
        if (stored_valid[missing % WINDOW_SLOTS] && stored_sequence[missing % WINDOW_SLOTS] == missing) continue;
        if ($realtime - requested_at[missing % WINDOW_SLOTS] >= resend_wait) request_resend(missing);
      end
      return;
    end

    deliver();
  endtask

  task automatic restart(input logic [15:0] tag, input logic [31:0] start);
    restarts++;
    $display("host: session %0d starts at %0d at %0.3f us, %0d datagrams were expected", tag, start, $realtime / 1000.0,
             expected);
    for (int index = 0; index < WINDOW_SLOTS; index++) stored_valid[index] = 1'b0;
    buffered = 0;
    session = tag;
    expected = start;
    fragment_open = 1'b0;
  endtask

  task automatic deliver();
    int slot;

    slot = expected % WINDOW_SLOTS;
    while (stored_valid[slot] && stored_sequence[slot] == expected && !stored_delivered[slot]) begin
      if (logged_before(expected)) begin
        check_logged(slot);
        fragment_open = !stored_flags[slot][1];
      end else begin
        check_fragment(slot);
        log_datagram(slot);
      end
      for (int index = 0; index < held_asked.size(); index++)
        if (held_back[index] == expected) begin
          resends_recovered++;
          if ($realtime - held_asked[index] > resend_slowest) resend_slowest = $realtime - held_asked[index];
          if (resend_bound > 0.0 && $realtime - held_asked[index] > resend_bound)
            error($sformatf("datagram %0d asked for during a sys reset came %0.1f us after the request", expected,
                            ($realtime - held_asked[index]) / 1000.0));
        end
      stored_delivered[slot] = 1'b1;
      if (unacked == 0) first_unacked = $realtime;
      unacked++;
      delivered++;
      if (expected == duplicate) request_resend(expected);
      expected++;
      slot = expected % WINDOW_SLOTS;
    end
    buffered = 0;
    for (int index = 0; index < WINDOW_SLOTS; index++)
      if (stored_valid[index] && !stored_delivered[index]) buffered++;
  endtask

  // The log keeps every datagram once. A host that joins is sent again what its earlier self delivered
  // without acknowledging, and such a copy must equal the logged one.
  logic [31:0] logged_words [0:WINDOW_SLOTS-1][0:DATAGRAM_WORDS-1];
  int          logged_count [0:WINDOW_SLOTS-1];
  logic [7:0]  logged_flags [0:WINDOW_SLOTS-1];
  logic [31:0] logged_sequence [0:WINDOW_SLOTS-1];
  logic [15:0] logged_session = 16'd0;
  logic [31:0] logged_next = 32'd0;
  bit          logged_any = 1'b0;

  function automatic bit logged_before(input logic [31:0] sequence_number);
    return joins > 0 && logged_any && session == logged_session && $signed(sequence_number - logged_next) < 0;
  endfunction

  task automatic check_logged(input int slot);
    int at;

    at = stored_sequence[slot] % WINDOW_SLOTS;
    redelivered++;
    if (logged_sequence[at] !== stored_sequence[slot] || logged_count[at] != stored_count[slot] ||
        logged_flags[at] != stored_flags[slot]) begin
      error($sformatf("datagram %0d delivered again after the join is no longer kept or differs", stored_sequence[slot]));
      return;
    end
    for (int index = 0; index < stored_count[slot]; index++)
      if (logged_words[at][index] !== stored_words[slot][index]) begin
        error($sformatf("datagram %0d delivered again after the join differs from the logged copy", stored_sequence[slot]));
        return;
      end
  endtask

  task automatic log_datagram(input int slot);
    int at;

    at = stored_sequence[slot] % WINDOW_SLOTS;
    logged_sequence[at] = stored_sequence[slot];
    logged_count[at] = stored_count[slot];
    logged_flags[at] = stored_flags[slot];
    for (int index = 0; index < stored_count[slot]; index++) logged_words[at][index] = stored_words[slot][index];
    if (datagram_log != 0) begin
      if (session != logged_session) $fwrite(datagram_log, "session %0d\n", session);
      $fwrite(datagram_log, "%0d %0d", stored_sequence[slot], stored_flags[slot]);
      for (int index = 0; index < stored_count[slot]; index++) $fwrite(datagram_log, " %08x", stored_words[slot][index]);
      $fwrite(datagram_log, "\n");
    end
    logged_session = session;
    logged_next = stored_sequence[slot] + 32'd1;
    logged_any = 1'b1;
  endtask

  task automatic check_fragment(input int slot);
    int          count;
    logic [31:0] last;

    count = stored_count[slot];
    if (stored_flags[slot][0]) begin
      if (fragment_open && fragments_cut_allowed > 0) begin
      fragments_cut_allowed--;
      fragments_cut++;
      $display("host: datagram %0d starts a fragment after one that a sys reset cut", expected);
    end else if (fragment_open) begin
      error($sformatf("datagram %0d starts a fragment inside another", expected));
    end
      if (stored_words[slot][0][31:24] != 8'he0 || (count > 1 && stored_words[slot][1][31:24] != 8'he1))
        error($sformatf("datagram %0d does not start with the fragment headers", expected));
      fragment_open = 1'b1;
      fragment_words = 0;
    end else if (!fragment_open) begin
      error($sformatf("datagram %0d continues no fragment", expected));
    end
    fragment_words += count;
    if (stored_flags[slot][1]) begin
      last = stored_words[slot][count-1];
      if (last[31:28] != 4'hf) error($sformatf("datagram %0d does not end with a fragment trailer", expected));
      else if (last[19:0] != 20'(fragment_words))
        error($sformatf("fragment trailer counts %0d words, the fragment has %0d", last[19:0], fragment_words));
      fragment_open = 1'b0;
      fragments++;
    end
  endtask

  // acknowledgement and resend timers
  int acks_made = 0;

  initial begin : acknowledge
    forever begin
      #200;
      if (($realtime >= ack_hold_from && $realtime < ack_hold_until) || hold_messages || away || host_cores) continue;
      // a host beyond the bound answers a duplicate only on its own schedule
      if ((ack_wanted && !beyond_bound) || (unacked > 0 && (unacked >= ack_every || $realtime - first_unacked >= ack_delay))) begin
        if ($realtime - first_unacked > 400000.0 && unacked > 0 && !beyond_bound && ack_hold_from < 0.0)
          error("the host kept a datagram unacknowledged for more than 0.4 ms");
        acks_made++;
        if (acks_made == drop_ack) begin
          acks_dropped++;
          $display("host: acknowledgement of %0d dropped at %0.3f us", expected, $realtime / 1000.0);
        end else begin
          send_message(DATAGRAM_ACK, expected);
          acks_sent++;
          last_ack = $realtime;
        end
        unacked = 0;
        ack_wanted = 1'b0;
      end
      if (buffered > 0 && $realtime - requested_at[expected % WINDOW_SLOTS] >= resend_wait)
        request_resend(expected);
      else if (held_asked.size() > 0 && held_asked.size() == held_back.size() && is_held(expected) &&
               $realtime - requested_at[expected % WINDOW_SLOTS] >= resend_wait)
        request_resend(expected);
    end
  end

  // register access
  logic [7:0]  operation_code [0:63];
  logic [7:0]  operation_length [0:63];
  logic [15:0] operation_address [0:63];
  logic [31:0] operation_data [0:63];
  logic [31:0] operation_result [0:63];
  int          operation_block [0:63];
  int          operation_count = 0;
  logic [31:0] block_words [0:16383];

  int          pending_tag = -1;
  bit          reply_seen = 1'b0;
  int          blocks_expected = 0;
  int          blocks_seen = 0;

  // when the last request left, when its reply came and how many of its block replies had come by then
  realtime     request_at = 0.0;
  realtime     reply_at = 0.0;
  int          blocks_at_reply = 0;
  logic [15:0] next_tag = 16'd1;
  bit          busy = 1'b0;

  task automatic clear_operations();
    operation_count = 0;
  endtask

  task automatic add_operation(input logic [7:0] code, input logic [7:0] length, input logic [15:0] address,
                               input logic [31:0] data);
    if (operation_count == 64) fail("more than 64 operations in one request");
    operation_code[operation_count] = code;
    operation_length[operation_count] = length;
    operation_address[operation_count] = address;
    operation_data[operation_count] = data;
    operation_count++;
  endtask

  task automatic transact(output bit done);
    int  fill;
    real waited;

`ifdef TB_HOST_CORES
    if (host_cores) begin
      transact_cores(done);
      return;
    end
`endif
    wait (!busy);
    busy = 1'b1;
    done = 1'b0;
    fill = 0;
    blocks_expected = 0;
    for (int index = 0; index < operation_count; index++) begin
      operation_block[index] = fill;
      if (operation_code[index] == OPERATION_BLOCK) begin
        fill += operation_length[index] + 1;
        blocks_expected++;
      end
    end

    // a request lost while sys is in reset gets no reply, so it is sent again
    for (int attempt = 0; attempt < attempts && !done; attempt++) begin
      pending_tag = next_tag;
      next_tag++;
      reply_seen = 1'b0;
      blocks_seen = 0;
      request_at = $realtime;
      begin_datagram(DATAGRAM_REQUEST, 16'(pending_tag), 32'd0);
      for (int index = 0; index < operation_count; index++) begin
        put8(operation_code[index]);
        put8(operation_length[index]);
        put16(operation_address[index]);
        put32(operation_data[index]);
      end
      end_datagram();
      waited = 0.0;
      while (!(reply_seen && (blocks_seen == blocks_expected || blocks_optional)) && waited < request_timeout) begin
        #100;
        waited += 100.0;
      end
      done = reply_seen && (blocks_seen == blocks_expected || blocks_optional);
      if (!done) $display("host: request %0d got no complete reply at %0.3f us", pending_tag, $realtime / 1000.0);
    end
    if (!done && attempts == 4) error("register request failed four times");
    pending_tag = -1;
    busy = 1'b0;
  endtask

  task automatic receive_reply(input int count);
    int tag;

    tag = get16(DATAGRAM + 2);
    register_replies++;
    if (phy.frame[DATAGRAM+1] != 8'd0 || get32(DATAGRAM + 4) != 32'd0) error("register reply flags or number are not zero");
    if (tag >= 16'h8000) error($sformatf("reply to the second host's request %0d sent to the first host", tag));
    if (tag == timed_tag && !timed_seen) begin
      if (count != 8 || phy.frame[PAYLOAD] != OPERATION_READ || get16(PAYLOAD + 2) != timed_address)
        error($sformatf("reply to the timed read %0d does not echo its request", tag));
      timed_value = get32(PAYLOAD + 4);
      timed_seen = 1'b1;
      timed_reply = $realtime;
      if (register_log != 0)
        $fwrite(register_log, "reply %0d %0d %04x %08x %0.1f %0.1f\n", tag, OPERATION_READ, timed_address, timed_value,
                timed_request, $realtime);
      return;
    end
`ifdef TB_HOST_CORES
    if (host_cores) begin
      pass_to_register_core(count);
      return;
    end
`endif
    if (tag != pending_tag || reply_seen) begin
      $display("host: register reply with tag %0d is not awaited at %0.3f us", tag, $realtime / 1000.0);
      return;
    end
    if (count != 8 * operation_count) begin
      error($sformatf("register reply carries %0d bytes for %0d operations", count, operation_count));
      return;
    end
    for (int index = 0; index < operation_count; index++) begin
      int at;
      logic [31:0] data;

      at = PAYLOAD + 8 * index;
      data = get32(at + 4);
      if (phy.frame[at] != operation_code[index] || phy.frame[at+1] != operation_length[index] ||
          get16(at + 2) != operation_address[index])
        error($sformatf("register reply operation %0d does not echo the request", index));
      if (operation_code[index] != OPERATION_READ && data != operation_data[index])
        error($sformatf("register reply operation %0d returns %08x for %08x", index, data, operation_data[index]));
      operation_result[index] = data;
      if (operation_code[index] == OPERATION_WRITE && operation_address[index] == 16'h002c) sequence_start = data;
      if (register_log != 0)
        $fwrite(register_log, "reply %0d %0d %04x %08x %0.1f %0.1f\n", tag, operation_code[index], operation_address[index],
                data, request_at, $realtime);
    end
    reply_seen = 1'b1;
    reply_at = $realtime;
    blocks_at_reply = blocks_seen;
  endtask

  task automatic receive_block(input int count);
    int tag;
    int index;
    int words;

    tag = get16(DATAGRAM + 2);
    block_replies++;
    if (phy.frame[DATAGRAM+1] != 8'd0 || get32(DATAGRAM + 4) != 32'd0) error("block read reply flags or number are not zero");
`ifdef TB_HOST_CORES
    if (host_cores) begin
      pass_to_register_core(count);
      return;
    end
`endif
    if (tag != pending_tag) begin
      $display("host: block read reply with tag %0d is not awaited at %0.3f us", tag, $realtime / 1000.0);
      return;
    end

    // the n-th block reply of a request answers its n-th block read
    index = 0;
    for (int seen = -1; index < operation_count; index++) begin
      if (operation_code[index] == OPERATION_BLOCK) seen++;
      if (seen == blocks_seen) break;
    end
    if (index >= operation_count) begin
      error($sformatf("block read reply with tag %0d has no block read left", tag));
      return;
    end
    words = operation_length[index] + 1;
    if (count != 4 * words) begin
      error($sformatf("block read reply carries %0d bytes for %0d words", count, words));
      return;
    end
    for (int word = 0; word < words; word++) block_words[operation_block[index] + word] = get32(PAYLOAD + 4 * word);
    if (register_log != 0) begin
      $fwrite(register_log, "block %0d %04x %0d %0.1f %0.1f", tag, operation_address[index], words, request_at, $realtime);
      for (int word = 0; word < words; word++) $fwrite(register_log, " %08x", get32(PAYLOAD + 4 * word));
      $fwrite(register_log, "\n");
    end
    blocks_seen++;
  endtask

  // one read outside the request sequence, sent while the port is held so that it can leave on a chosen edge
  task automatic queue_timed_read(input logic [15:0] address);
    timed_tag = next_tag;
    next_tag++;
    timed_address = address;
    timed_seen = 1'b0;
    timed_request = $realtime;
    begin_datagram(DATAGRAM_REQUEST, 16'(timed_tag), 32'd0);
    put8(OPERATION_READ);
    put8(8'd0);
    put16(address);
    put32(32'd0);
    end_datagram();
  endtask

  // a request whose replies nobody awaits, to have a frame on the wire at a chosen time
  task automatic send_unawaited(input logic [7:0] code, input logic [7:0] length, input logic [15:0] address,
                                input int count);
    begin_datagram(DATAGRAM_REQUEST, next_tag, 32'd0);
    next_tag++;
    for (int index = 0; index < count; index++) begin
      put8(code);
      put8(length);
      put16(address + 16'(index * (length + 1)));
      put32(32'd0);
    end
    end_datagram();
  endtask

  // a request that must not be repeated, such as one with a reset write, is sent once
  task automatic transact_once(output bit done);
    wait (!busy);
    attempts = 1;
    transact(done);
    attempts = 4;
  endtask

  // a write that must not be repeated, such as a reset, is sent once
  task automatic write_once(input logic [15:0] address, input logic [31:0] value, output bit done);
    wait (!busy);
    attempts = 1;
    clear_operations();
    add_operation(OPERATION_WRITE, 8'd0, address, value);
    transact(done);
    attempts = 4;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    bit done;

    clear_operations();
    add_operation(OPERATION_WRITE, 8'd0, address, value);
    transact(done);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit done;

    clear_operations();
    add_operation(OPERATION_READ, 8'd0, address, 32'd0);
    transact(done);
    value = done ? operation_result[0] : 32'hxxxxxxxx;
  endtask

  // the device address is taken from the arp reply
  task automatic resolve(output bit done);
    int  replies_before;
    real waited;

    done = 1'b0;
    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
      replies_before = arp_replies;
      begin_frame(48'hffffffffffff, ETHERTYPE_ARP);
      put16(16'd1);
      put16(ETHERTYPE_IPV4);
      put16(16'h0604);
      put16(16'd1);
      put48(host_mac);
      put32(host_ip);
      put48(48'd0);
      put32(device_ip);
      end_frame();
      waited = 0.0;
      while (arp_replies == replies_before && waited < request_timeout) begin
        #100;
        waited += 100.0;
      end
      done = arp_replies != replies_before;
    end
    if (!done) error("no arp reply");
  endtask

  // frames the device must drop and count, a request with a bad fcs or with a payload of 12 bytes
  task automatic send_bad_frame();
    begin_datagram(DATAGRAM_REQUEST, 16'hffff, 32'd0);
    put32({OPERATION_READ, 8'd0, 16'h0000});
    put32(32'd0);
    corrupt_request = 1;
    end_datagram();
  endtask

  task automatic send_malformed_request();
    begin_datagram(DATAGRAM_REQUEST, 16'hfffe, 32'd0);
    put32({OPERATION_READ, 8'd0, 16'h0000});
    put32(32'd0);
    put32(32'd0);
    end_datagram();
  endtask

  task automatic configure();
    bit done;

    clear_operations();
    add_operation(OPERATION_WRITE, 8'd0, 16'h0020, {16'd0, host_mac[47:32]});
    add_operation(OPERATION_WRITE, 8'd0, 16'h0021, host_mac[31:0]);
    add_operation(OPERATION_WRITE, 8'd0, 16'h0022, host_ip);
    add_operation(OPERATION_WRITE, 8'd0, 16'h0023, {16'd0, host_port});
    transact(done);
  endtask

  // second host requests, with tags of their own
  logic [15:0] second_tag = 16'h8000;
  int          second_pending = -1;
  logic [15:0] second_address;
  logic [31:0] second_value;
  bit          second_seen = 1'b0;
  int          second_replies = 0;
  realtime     second_request = 0.0;

  task automatic second_read(input logic [15:0] address, output logic [31:0] value, output bit done);
    real waited;

    done = 1'b0;
    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
      second_pending = second_tag;
      second_tag++;
      second_address = address;
      second_seen = 1'b0;
      second_request = $realtime;
      from_second = 1'b1;
      begin_datagram(DATAGRAM_REQUEST, 16'(second_pending), 32'd0);
      put8(OPERATION_READ);
      put8(8'd0);
      put16(address);
      put32(32'd0);
      end_datagram();
      from_second = 1'b0;
      waited = 0.0;
      while (!second_seen && waited < request_timeout) begin
        #100;
        waited += 100.0;
      end
      done = second_seen;
    end
    value = second_value;
    second_pending = -1;
  endtask

  // a reply for the second host must answer its own pending read
  task automatic receive_second_reply(input int count);
    int tag;

    tag = get16(DATAGRAM + 2);
    second_replies++;
    if (tag != second_pending || second_seen) begin
      error($sformatf("reply with tag %0d sent to the second host, which awaits %0d", tag, second_pending));
      return;
    end
    if (count != 8 || phy.frame[PAYLOAD] != OPERATION_READ || get16(PAYLOAD + 2) != second_address) begin
      error($sformatf("reply to the second host's read %0d does not echo its request", tag));
      return;
    end
    second_value = get32(PAYLOAD + 4);
    second_seen = 1'b1;
    if (register_log != 0)
      $fwrite(register_log, "reply %0d %0d %04x %08x %0.1f %0.1f\n", tag, OPERATION_READ, second_address, second_value,
              second_request, $realtime);
  endtask

  // A host program restarted while the device runs. It is away for the given time, forgets what it held and
  // joins from SESSION, WINDOW_BASE and WINDOW_NEXT read in one request. It then asks at once for what the
  // device has sent up to WINDOW_NEXT, and data must resume within RESEND_TIMEOUT.
  realtime joined_at = 0.0;

  task automatic rejoin(input real down);
    bit          done;
    logic [31:0] next;
    int          delivered_before;

    away = 1'b1;
`ifdef TB_HOST_CORES
    if (host_cores) cores_restart(longint'($realtime));
`endif
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      stored_valid[slot] = 1'b0;
      requested_at[slot] = -1.0e12;
    end
    buffered = 0;
    unacked = 0;
    ack_wanted = 1'b0;
    fragment_open = 1'b0;
    expected = 32'd0;
    session = 16'd0;
    $display("host: restarted at %0.3f us, away for %0.3f us", $realtime / 1000.0, down / 1000.0);
    #(down);

    clear_operations();
    add_operation(OPERATION_READ, 8'd0, 16'h0029, 32'd0);
    add_operation(OPERATION_READ, 8'd0, 16'h002a, 32'd0);
    add_operation(OPERATION_READ, 8'd0, 16'h002b, 32'd0);
    transact(done);
    if (!done) begin
      error("the join read got no reply");
      away = 1'b0;
      return;
    end
    session = operation_result[0][15:0];
    expected = operation_result[1];
    next = operation_result[2];
    joins++;
    joined_at = $realtime;
`ifdef TB_HOST_CORES
    if (host_cores) cores_join(int'(session), int'(expected), longint'($realtime));
`endif
    away = 1'b0;
    $display("host: joins session %0d at base %0d, next %0d, at %0.3f us", session, expected, next, $realtime / 1000.0);
    if (!host_cores) begin
      if (next - expected > 32'(WINDOW_SLOTS)) error($sformatf("window from %0d to %0d is wider than the host holds", expected, next));
      else for (logic [31:0] missing = expected; missing != next; missing++) request_resend(missing);
    end

    if (next != expected) begin
      delivered_before = delivered;
      while (delivered == delivered_before && $realtime - joined_at < 500000.0) #100;
      if (delivered == delivered_before) error("no datagram delivered within RESEND_TIMEOUT of the join");
      else $display("host: delivers again %0.3f us after the join", ($realtime - joined_at) / 1000.0);
    end
  endtask

`ifdef TB_HOST_CORES
  bit duplicated = 1'b0;
  int messages_made = 0;

  initial begin : cores
    int number;
    longint acknowledge_delay;
    longint reask_time;

    host_cores = $test$plusargs("host_cores");
    if (host_cores) begin
      // the cores keep their own defaults unless the case sets the bench's
      number = 16;
      acknowledge_delay = 100000;
      reask_time = 200000;
      if ($value$plusargs("ack_every=%d", number)) ;
      if ($test$plusargs("ack_delay_us")) acknowledge_delay = longint'(ack_delay);
      if ($test$plusargs("resend_wait_us")) reask_time = longint'(resend_wait);
      next_tag = 16'h4000;
      cores_start(number, acknowledge_delay, reask_time, 2000000, 0, 0);
      if ($test$plusargs("run_file") && $value$plusargs("output=%s", output_path)) begin
        run_path = {output_path, "/run.daq"};
        if (cores_run_file(run_path) == 0) fail({"cannot write ", run_path});
      end
      forever begin
        #200;
        cores_tick(longint'($realtime));
        // a restarted receiver core has nothing to send while away, and the join read must leave
        if (!(($realtime >= ack_hold_from && $realtime < ack_hold_until) || hold_messages))
          send_core_messages();
        take_fragments();
        buffered = cores_held();
      end
    end
  end

  string run_path = "";
  string output_path = "";

  task automatic send_core_messages();
    int length;

    forever begin
      length = cores_message();
      if (length == 0) break;
      if (cores_message_byte(0) == int'(DATAGRAM_ACK)) begin
        acks_made++;
        if (acks_made == drop_ack) begin
          acks_dropped++;
          $display("host: acknowledgement %0d dropped at %0.3f us", acks_made, $realtime / 1000.0);
          continue;
        end
        acks_sent++;
        last_ack = $realtime;
      end
      if (cores_message_byte(0) == int'(DATAGRAM_RESEND)) resend_requests++;
      begin_udp();
      for (int index = 0; index < length; index++) put8(8'(cores_message_byte(index)));
      end_datagram();
    end
  endtask

  // each delivered fragment goes to the log once, split into datagrams as the sender splits it
  task automatic take_fragments();
    int          words;
    int          first;
    int          tag;
    int          again;
    int          parts;
    logic [31:0] head;
    logic [31:0] word;

    forever begin
      words = cores_fragment(first, tag, again);
      if (words < 0) break;
      parts = (words + DATAGRAM_WORDS - 1) / DATAGRAM_WORDS;
      delivered += parts;
      if (again == 1) begin
        redelivered += parts;
        continue;
      end
      if (again == 2) begin
        error($sformatf("fragment at %0d delivered again after the join differs from the logged one", first));
        continue;
      end
      head = cores_fragment_word(0);
      word = words > 1 ? cores_fragment_word(1) : 32'd0;
      if (words < 3 || head[31:24] != 8'he0 || word[31:24] != 8'he1)
        error($sformatf("fragment at %0d does not start with the fragment headers", first));
      word = cores_fragment_word(words - 1);
      if (word[31:28] != 4'hf || word[19:0] != 20'(words))
        error($sformatf("fragment at %0d does not end with a trailer counting its %0d words", first, words));
      fragments++;
      if (datagram_log == 0) continue;
      if (16'(tag) != logged_session) $fwrite(datagram_log, "session %0d\n", tag);
      logged_session = 16'(tag);
      for (int part = 0; part < parts; part++) begin
        $fwrite(datagram_log, "%0d %0d", 32'(first) + 32'(part), {part + 1 == parts, part == 0});
        for (int index = part * DATAGRAM_WORDS; index < words && index < (part + 1) * DATAGRAM_WORDS; index++)
          $fwrite(datagram_log, " %08x", cores_fragment_word(index));
        $fwrite(datagram_log, "\n");
      end
    end
  endtask

  task automatic pass_to_register_core(input int count);
    for (int index = 0; index < count + 8; index++) cores_byte(phy.frame[DATAGRAM + index]);
    cores_receive_reply(longint'($realtime));
  endtask

  task automatic transact_cores(output bit done);
    int  tag;
    int  found;
    int  state;
    int  tries;
    int  fill;
    int  block;
    real waited;

    wait (!busy);
    busy = 1'b1;
    for (int index = 0; index < operation_count; index++)
      cores_operation(int'(operation_code[index]), int'(operation_length[index]), int'(operation_address[index]),
                      int'(operation_data[index]));
    request_at = $realtime;
    tag = cores_submit(longint'($realtime));
    pending_tag = tag;
    found = -1;
    waited = 0.0;
    while (found != tag && waited < 10.0e6) begin
      #100;
      waited += 100.0;
      found = cores_result(state, tries);
      if (found >= 0 && found != tag) $display("host: register core finished request %0d, awaiting %0d", found, tag);
    end
    done = found == tag && state == 0;
    if (!done) begin
      if (found != tag) error($sformatf("register core gave no result for request %0d", tag));
      else if (state == 1) error($sformatf("register core request %0d timed out after %0d attempts", tag, tries));
      else $display("host: register core did not repeat request %0d after a lost reply", tag);
    end else if (cores_result_operations() != operation_count) begin
      error($sformatf("register core returned %0d operations for %0d", cores_result_operations(), operation_count));
      done = 1'b0;
    end
    if (done) begin
      reply_at = $realtime;
      fill = 0;
      block = 0;
      for (int index = 0; index < operation_count; index++) begin
        operation_result[index] = cores_result_data(index);
        if (operation_code[index] != OPERATION_READ && operation_result[index] != operation_data[index])
          error($sformatf("register reply operation %0d returns %08x for %08x", index, operation_result[index],
                          operation_data[index]));
        if (operation_code[index] == OPERATION_WRITE && operation_address[index] == 16'h002c)
          sequence_start = operation_result[index];
        if (register_log != 0)
          $fwrite(register_log, "reply %0d %0d %04x %08x %0.1f %0.1f\n", tag, operation_code[index],
                  operation_address[index], operation_result[index], request_at, $realtime);
        if (operation_code[index] != OPERATION_BLOCK) continue;
        if (cores_block_words(block) != int'(operation_length[index]) + 1)
          error($sformatf("block read %0d returned %0d words", block, cores_block_words(block)));
        for (int word = 0; word < int'(operation_length[index]) + 1 && word < cores_block_words(block); word++)
          block_words[fill + word] = cores_block_word(block, word);
        if (register_log != 0) begin
          $fwrite(register_log, "block %0d %04x %0d %0.1f %0.1f", tag, operation_address[index],
                  int'(operation_length[index]) + 1, request_at, $realtime);
          for (int word = 0; word <= int'(operation_length[index]); word++) $fwrite(register_log, " %08x", block_words[fill + word]);
          $fwrite(register_log, "\n");
        end
        fill += int'(operation_length[index]) + 1;
        block++;
      end
      blocks_at_reply = block;
    end
    pending_tag = -1;
    busy = 1'b0;
  endtask

  task automatic report_cores();
    string path;
    int    count;

    $display("host: cores took %0d datagrams, %0d duplicates, %0d stale, %0d restarts, %0d broken fragments, %0d malformed",
             cores_counter("datagrams"), cores_counter("duplicates"), cores_counter("stale_session"),
             cores_counter("restarts"), cores_counter("broken_fragments"), cores_counter("malformed"));
    $display("host: cores sent %0d acknowledgements, %0d resend requests, longest acknowledgement %0.1f us",
             cores_counter("acknowledgements"), cores_counter("resend_requests"),
             real'(cores_counter("acknowledge_latency_max")) / 1000.0);
    $display("host: register core %0d retries, %0d timeouts, %0d unmatched replies", cores_counter("register_retries"),
             cores_counter("register_timeouts"), cores_counter("register_unmatched"));
    if (cores_counter("acknowledge_latency_max") > 400000 && !beyond_bound)
      error("the receiver core kept a datagram unacknowledged for more than 0.4 ms");
    if (cores_counter("malformed") != 0) error("the receiver core took datagrams as malformed");
    if (run_path != "") begin
      path = {output_path, "/run_file.log"};
      count = cores_run_file_log(run_path, path);
      if (count < 0) error({"the run file ", run_path, " does not read back"});
      else $display("host: run file read back with %0d fragments", count);
    end
  endtask
`endif

  // Icarus has no inside operator on a queue
  function automatic bit is_held(input logic [31:0] number);
    foreach (held_back[index])
      if (held_back[index] == number) return 1'b1;
    return 1'b0;
  endfunction

  // the datagrams held back are asked for at once, while the reset runs
  task automatic ask_held_back();
    hold_until = $realtime;
    foreach (held_back[index]) begin
      held_asked.push_back($realtime);
      request_resend(held_back[index]);
    end
  endtask

  task automatic report();
`ifdef TB_HOST_CORES
    if (host_cores) report_cores();
`else
    if ($test$plusargs("host_cores")) error("this testbench was built without the host cores");
`endif
    $display("host: %0d frames, %0d data datagrams delivered in %0d fragments, %0d duplicates discarded",
             frames_received, delivered, fragments, duplicates);
    $display("host: %0d acknowledgements sent, %0d dropped, %0d resend requests, %0d data datagrams dropped, %0d restarts",
             acks_sent, acks_dropped, resend_requests, data_dropped, restarts);
    $display("host: %0d stale datagrams, %0d joins, %0d datagrams delivered again after a join", stale, joins, redelivered);
    $display("host: %0d register replies, %0d block read replies, %0d arp replies, %0d frames cut by resets, %0d errors",
             register_replies, block_replies, arp_replies, spoiled, errors);
    if (second_replies > 0) $display("host: %0d register replies to the second host", second_replies);
    if (phy.unknown_control > 0) $display("host: transmit control was unknown at %0d clock edges", phy.unknown_control);
    if (fragments_cut > 0) $display("host: %0d fragments cut by sys resets", fragments_cut);
    if (resends_recovered > 0)
      $display("host: %0d datagrams asked for during a sys reset, recovered within %0.1f us", resends_recovered,
               resend_slowest / 1000.0);
    if (held_asked.size() > resends_recovered) error("a datagram asked for during a sys reset never came");
    if (fragment_open) error("the last fragment was not completed");
    if (datagram_log != 0) $fflush(datagram_log);
    if (register_log != 0) $fflush(register_log);
    if (time_log != 0) $fflush(time_log);
  endtask

endmodule
