`timescale 1ns / 1ps

module ethernet_tb;

  import daq_pkg::*;

  localparam logic [47:0] DEVICE_MAC = 48'h02_00_5e_10_20_30;
  localparam logic [31:0] DEVICE_IP  = {8'd192, 8'd168, 8'd10, 8'd20};
  localparam logic [15:0] DEVICE_PORT = UDP_PORT_DEFAULT;
  localparam logic [47:0] HOST_MAC   = 48'h02_00_5e_aa_bb_cc;
  localparam logic [31:0] HOST_IP    = {8'd192, 8'd168, 8'd10, 8'd1};
  localparam logic [15:0] HOST_PORT  = 16'd40000;

  // a second host on the same network, which makes register accesses only
  localparam logic [47:0] CONTROL_MAC  = 48'h02_00_5e_dd_ee_01;
  localparam logic [31:0] CONTROL_IP   = {8'd192, 8'd168, 8'd10, 8'd77};
  localparam logic [15:0] CONTROL_PORT = 16'd51234;

  // writes to these addresses ask for a sys or an eth reset, which the
  // register model defers while replies are outstanding
  localparam logic [15:0] SYSTEM_RESET_ADDRESS   = 16'h00f0;
  localparam logic [15:0] ETHERNET_RESET_ADDRESS = 16'h00f1;

  // window registers
  localparam logic [15:0] SESSION_ADDRESS        = 16'h0029;
  localparam logic [15:0] WINDOW_BASE_ADDRESS    = 16'h002a;
  localparam logic [15:0] WINDOW_NEXT_ADDRESS    = 16'h002b;
  localparam logic [15:0] SEQUENCE_START_ADDRESS = 16'h002c;
  localparam int BLOCK_AGE = 12500;
  localparam int WINDOW_WORDS = 16384;
  localparam int DESCRIPTORS = 512;

  // sequence numbers start close to the wrap, so every data step crosses it
  localparam logic [31:0] FIRST = 32'hffff_fff0;

  // faults planted in the checks themselves
  string fault;
  initial if (!$value$plusargs("fault=%s", fault)) fault = "";

  // clocks
  logic ethernet_clock = 1'b0, ethernet_clock_shifted = 1'b0, system_clock = 1'b0, receive_clock = 1'b0;
  logic ethernet_reset = 1'b1, system_reset = 1'b1, power_reset = 1'b1;
  logic receive_reset_request = 1'b0;

  always #4 ethernet_clock = ~ethernet_clock;
  initial begin
    #2;
    forever #4 ethernet_clock_shifted = ~ethernet_clock_shifted;
  end
  always #8.333 system_clock = ~system_clock;

  // the receive clock runs 100 ppm slow against the local oscillator
  always #4.0004 receive_clock = ~receive_clock;

  // device
  wire        rgmii_txc, rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_rx_ctl = 1'b0;
  wire        mdc, mdio;

  logic        datagram_valid, datagram_first, datagram_last, datagram_read;
  logic [8:0]  datagram_words;
  logic [31:0] word_data;
  logic        word_valid, word_read;

  logic        register_request, register_write, register_reply;
  logic [15:0] register_address;
  logic [31:0] register_write_data, register_read_data;
  logic [7:0]  register_length;
  logic [31:0] resend_timeout;
  logic [31:0] status_counts;
  logic        replies_outstanding;
  logic [15:0] session_count = '0, window_session;
  logic [31:0] sequence_start, window_base, window_next;

  // the fragment buffer's cut reaches eth through two flip-flops
  logic [1:0] builder_cut_stages = '0;

  always @(posedge ethernet_clock)
    builder_cut_stages <= {builder_cut_stages[0], system_reset};

  ethernet device (
    .ethernet_clock(ethernet_clock), .ethernet_clock_shifted(ethernet_clock_shifted), .ethernet_reset(ethernet_reset),
    .receive_reset_request(receive_reset_request),
    .power_reset(power_reset), .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(receive_clock), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .mdc(mdc), .mdio(mdio),
    .datagram_valid(datagram_valid), .datagram_words(datagram_words), .datagram_first(datagram_first),
    .datagram_last(datagram_last), .datagram_read(datagram_read),
    .word_data(word_data), .word_valid(word_valid), .word_read(word_read),
    .builder_cut(builder_cut_stages[1]),
    .system_clock(system_clock), .system_reset(system_reset),
    .register_request(register_request), .register_write(register_write), .register_address(register_address),
    .register_write_data(register_write_data), .register_length(register_length),
    .register_reply(register_reply), .register_read_data(register_read_data),
    .replies_outstanding(replies_outstanding),
    .device_mac(DEVICE_MAC), .device_ip(DEVICE_IP), .device_port(DEVICE_PORT),
    .host_mac(HOST_MAC), .host_ip(HOST_IP), .host_port(HOST_PORT),
    .resend_timeout(resend_timeout), .session(session_count), .sequence_start(sequence_start),
    .status_counts(status_counts), .window_session(window_session), .window_base(window_base),
    .window_next(window_next));

  // results
  int errors = 0;
  int passed = 0, failed = 0;

  task automatic error(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endtask

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hedb88320 : 32'h0);
    return next;
  endfunction

  typedef byte unsigned bytes_t[$];

  // fragment source
  function automatic int datagram_size(input int index);
    if (index % 7 == 3)
      return DATAGRAM_WORDS;
    return 1 + (index * 37) % DATAGRAM_WORDS;
  endfunction

  function automatic logic [31:0] payload_word(input int index, input int offset);
    return (32'(index) * 32'h9e3779b1) ^ (32'(offset) * 32'h85ebca77) ^ 32'h0102_0304;
  endfunction

  int big_from = 1 << 30;
  int small_from = 1 << 30;

  function automatic int words_of(input int index);
    if (index >= small_from)
      return 1;
    if (index >= big_from)
      return DATAGRAM_WORDS;
    return datagram_size(index);
  endfunction

  // ring position of a datagram, as the sender allocates it
  function automatic int ring_start(input int index);
    int total = 0;
    for (int i = 0; i < index; i++)
      total += words_of(i);
    return total % WINDOW_WORDS;
  endfunction

  int offer_limit = 0;
  int descriptor_index = 0;
  int stream_index = 0, stream_offset = 0;
  int bubble = 0;

  // like the fragment buffer, the source loses every datagram whose
  // descriptor was taken but not all of its words when sys is reset, and
  // offers nothing until a few cycles after the reset
  int  dropped[$];
  bit  source_held = 0;
  int  source_release = 0;

  always_comb begin
    datagram_valid = descriptor_index < offer_limit && !system_reset && !source_held;
    datagram_words = 9'(words_of(descriptor_index));
    datagram_first = descriptor_index % 3 == 0;
    datagram_last  = descriptor_index % 3 == 2;
    word_valid     = stream_index < offer_limit && bubble == 0 && !system_reset && !source_held;
    word_data      = word_valid ? payload_word(stream_index, stream_offset) : 32'hx;
  end

  always @(posedge ethernet_clock) begin
    if (datagram_read) begin
      if (!datagram_valid && !system_reset && !source_held)
        error("descriptor read while empty");
      descriptor_index <= descriptor_index + 1;
    end
    if (word_read) begin
      if (!word_valid && !system_reset)
        error("word read while empty");
      if (stream_offset + 1 == words_of(stream_index)) begin
        stream_index  <= stream_index + 1;
        stream_offset <= 0;
      end else
        stream_offset <= stream_offset + 1;
      bubble <= $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0;
    end else if (bubble != 0)
      bubble <= bubble - 1;
  end

  always @(negedge ethernet_clock) begin
    if (system_reset || source_held) begin
      for (int i = stream_index; i < descriptor_index; i++)
        dropped.push_back(i);
      stream_index   = descriptor_index;
      stream_offset  = 0;
      source_held    = 1;
      source_release = system_reset ? 16 : source_release - 1;
      if (source_release == 0)
        source_held = 0;
    end
  end

  // the source index that a sequence number carries
  function automatic int index_of(input int number);
    int index = number;
    int order[$];
    order = dropped;
    order.sort();
    foreach (order[i])
      if (order[i] <= index)
        index++;
    return index;
  endfunction

  // register file
  // an aperture read with a length streams consecutive words, one reply each,
  // with gaps as an empty read-ahead leaves them
  logic [31:0] registers [0:65535];
  int register_latency_max = 6;
  int stream_gap_max = 2;
  int streamed_words = 0, streamed_bursts = 0, longest_burst = 0;

  initial begin
    logic [31:0] value;
    logic [15:0] address;
    int length;
    register_reply     = 1'b0;
    register_read_data = '0;
    for (int i = 0; i < 65536; i++)
      registers[i] = 32'(i) * 32'h0001_0001 ^ 32'hc0de_0000;
    registers[SEQUENCE_START_ADDRESS] = FIRST;
    forever begin
      @(posedge system_clock);
      if (register_request) begin
        address = register_address;
        length = 0;
        if (!register_write && address[15:8] == 8'h01)
          length = int'(register_length);
        else if (register_length != 8'd0)
          error($sformatf("length %0d on an access to %h", register_length, address));
        if (address[15:8] == 8'h01 && int'(address[7:0]) + length > 255)
          error($sformatf("streamed read of %0d words from %h leaves the aperture", length + 1, address));
        if (length != 0) begin
          streamed_bursts++;
          streamed_words += length + 1;
          if (length + 1 > longest_burst)
            longest_burst = length + 1;
        end
        value = registers[address];
        if (register_write)
          registers[address] = register_write_data;
        if (register_write && (address == SYSTEM_RESET_ADDRESS || address == ETHERNET_RESET_ADDRESS)) begin
          reset_wanted = address == SYSTEM_RESET_ADDRESS ? 1 : 2;
          outstanding_at_write = replies_outstanding;
        end
        repeat ($urandom_range(0, register_latency_max)) begin
          @(posedge system_clock);
          if (register_request)
            error("register request while one is outstanding");
        end
        for (int word = 0; word <= length; word++) begin
          if (word != 0)
            repeat ($urandom_range(0, stream_gap_max)) begin
              #1 register_reply = 1'b0;
              register_read_data = 32'hx;
              @(posedge system_clock);
              if (register_request)
                error("register request while a stream is outstanding");
            end
          #1 register_reply = 1'b1;
          case (16'(address + word))
            SESSION_ADDRESS:     register_read_data = {16'd0, window_session};
            WINDOW_BASE_ADDRESS: register_read_data = window_base;
            WINDOW_NEXT_ADDRESS: register_read_data = window_next;
            default:             register_read_data = registers[16'(address + word)];
          endcase
          @(posedge system_clock);
          if (register_request)
            error("register request while a stream is outstanding");
        end
        #1 register_reply = 1'b0;
        register_read_data = 32'hx;
      end
    end
  end

  assign sequence_start = registers[SEQUENCE_START_ADDRESS];

  // the status counts only ever step forward, by a few events at a time,
  // which is what the counters take from them
  logic [31:0] counts_seen = '0;

  always @(posedge system_clock) begin
    if (!power_reset) begin
      for (int i = 0; i < 4; i++)
        if (8'(status_counts[8*i +: 8] - counts_seen[8*i +: 8]) > 8'd4)
          error($sformatf("status count %0d stepped from %0d to %0d", i, counts_seen[8*i +: 8], status_counts[8*i +: 8]));
      counts_seen <= status_counts;
    end
  end

  // resets written by register start at the first sys cycle without a reply
  // outstanding, as the register file does it
  int      reset_wanted = 0;
  bit      outstanding_at_write = 0;
  realtime reset_started = 0, reset_ended = 0;

  initial forever begin
    @(posedge system_clock);
    if (reset_wanted != 0 && !replies_outstanding) begin
      reset_started = $realtime;
      if (reset_wanted == 1) begin
        #1 system_reset = 1'b1;
        repeat (150) @(posedge system_clock);
        #1 system_reset = 1'b0;
      end else begin
        session_count = session_count + 1'b1;
        repeat (12) @(posedge system_clock);
        #1 ethernet_reset = 1'b1;
        repeat (320) @(posedge ethernet_clock);
        #1 ethernet_reset = 1'b0;
      end
      reset_ended  = $realtime;
      reset_wanted = 0;
    end
  end

  // host side transmit, through the phy
  // frames are queued and driven by one process
  bytes_t transmit_queue[$];
  bit     transmit_damaged[$];
  int     transmit_issued = 0, transmit_done = 0;

  task automatic phy_send(input bytes_t frame, input bit bad_crc = 0);
    int ticket;
    transmit_queue.push_back(frame);
    transmit_damaged.push_back(bad_crc);
    transmit_issued++;
    ticket = transmit_issued;
    wait (transmit_done >= ticket);
  endtask

  task automatic phy_queue(input bytes_t frame);
    transmit_queue.push_back(frame);
    transmit_damaged.push_back(1'b0);
    transmit_issued++;
  endtask

  initial forever begin
    wait (transmit_queue.size() != 0);
    phy_drive(transmit_queue.pop_front(), transmit_damaged.pop_front());
    transmit_done++;
  end

  task automatic phy_drive(input bytes_t frame, input bit bad_crc);
    bytes_t line;
    logic [31:0] crc;
    while (frame.size() < 60)
      frame.push_back(8'h00);
    crc = '1;
    foreach (frame[i])
      crc = crc_update(crc, frame[i]);
    crc = ~crc;
    if (bad_crc)
      crc[5] = ~crc[5];
    for (int i = 0; i < 7; i++)
      line.push_back(8'h55);
    line.push_back(8'hd5);
    foreach (frame[i])
      line.push_back(frame[i]);
    for (int i = 0; i < 4; i++)
      line.push_back(crc[8*i +: 8]);

    // each nibble settles a quarter period before the edge that captures it, as
    // the clock insertion delay makes it at the capture registers
    foreach (line[i]) begin
      @(negedge receive_clock);
      #2 rgmii_rxd = line[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge receive_clock);
      #2 rgmii_rxd = line[i][7:4];
    end
    @(negedge receive_clock);
    #2 rgmii_rx_ctl = 1'b0;
    rgmii_rxd = '0;
    repeat (12) @(posedge receive_clock);
  endtask

  function automatic bytes_t put16(input bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
    return data;
  endfunction

  function automatic bytes_t put32(input bytes_t data, input logic [31:0] value);
    data = put16(data, value[31:16]);
    return put16(data, value[15:0]);
  endfunction

  function automatic bytes_t put48(input bytes_t data, input logic [47:0] value);
    data = put16(data, value[47:32]);
    return put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t data, input int start);
    logic [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {16'd0, data[start + i], data[start + i + 1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  typedef struct {
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [15:0] destination_port;
    logic [7:0]  first_ip_byte;
    logic [15:0] fragment;
    bit          bad_checksum;
    int          length_skew;
  } udp_options_t;

  function automatic udp_options_t control_options();
    udp_options_t options = normal_options();
    options.source_mac  = CONTROL_MAC;
    options.source_ip   = CONTROL_IP;
    options.source_port = CONTROL_PORT;
    return options;
  endfunction

  function automatic udp_options_t normal_options();
    udp_options_t options;
    options.source_mac       = HOST_MAC;
    options.source_ip        = HOST_IP;
    options.source_port      = HOST_PORT;
    options.destination_mac  = DEVICE_MAC;
    options.destination_ip   = DEVICE_IP;
    options.destination_port = DEVICE_PORT;
    options.first_ip_byte    = 8'h45;
    options.fragment         = 16'h4000;
    options.bad_checksum     = 0;
    options.length_skew      = 0;
    return options;
  endfunction

  function automatic bytes_t udp_frame(input bytes_t payload, input udp_options_t options);
    bytes_t frame;
    int ip_length;
    logic [15:0] checksum;
    ip_length = 28 + payload.size() + options.length_skew;
    frame = put48(frame, options.destination_mac);
    frame = put48(frame, options.source_mac);
    frame = put16(frame, 16'h0800);
    frame.push_back(options.first_ip_byte);
    frame.push_back(8'h00);
    frame = put16(frame, 16'(ip_length));
    frame = put16(frame, 16'h1234);
    frame = put16(frame, options.fragment);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    frame = put16(frame, 16'h0000);
    frame = put32(frame, options.source_ip);
    frame = put32(frame, options.destination_ip);
    checksum = ip_checksum(frame, 14);
    if (options.bad_checksum)
      checksum ^= 16'h0100;
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    frame = put16(frame, options.source_port);
    frame = put16(frame, options.destination_port);
    frame = put16(frame, 16'(8 + payload.size() + options.length_skew));
    frame = put16(frame, 16'h0000);
    foreach (payload[i])
      frame.push_back(payload[i]);
    return frame;
  endfunction

  function automatic bytes_t datagram_header(input logic [7:0] kind, input logic [15:0] tag, input logic [31:0] number);
    bytes_t data;
    data.push_back(kind);
    data.push_back(8'd0);
    data = put16(data, tag);
    return put32(data, number);
  endfunction

  task automatic send_number(input logic [7:0] kind, input logic [31:0] number);
    phy_send(udp_frame(datagram_header(kind, 16'd0, number), normal_options()));
  endtask

  task automatic queue_number(input logic [7:0] kind, input logic [31:0] number);
    phy_queue(udp_frame(datagram_header(kind, 16'd0, number), normal_options()));
  endtask

  // register operations
  typedef struct {
    logic [7:0]  opcode;
    logic [7:0]  length;
    logic [15:0] address;
    logic [31:0] data;
  } operation_t;

  typedef operation_t operations_t[$];

  function automatic bytes_t request_payload(input logic [15:0] tag, input operations_t operations);
    bytes_t data;
    data = datagram_header(DGRAM_REQUEST, tag, 32'd0);
    foreach (operations[i]) begin
      data.push_back(operations[i].opcode);
      data.push_back(operations[i].length);
      data = put16(data, operations[i].address);
      data = put32(data, operations[i].data);
    end
    return data;
  endfunction

  // host side receive, from the phy
  typedef struct {
    bytes_t data;
    realtime at;
  } frame_t;

  frame_t received[$];
  bit     spoiled_allowed = 0;
  int     spoiled_frames = 0;
  logic [3:0] low_nibble;
  logic       low_enable;
  bytes_t     line_bytes;
  int         idle_cycles = 100;
  int         frames_received = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_enable != rgmii_tx_ctl)
      error("transmit error signalled");
    if (low_enable) begin
      if (line_bytes.size() == 0 && idle_cycles < 12)
        error($sformatf("inter-frame gap of %0d bytes", idle_cycles));
      line_bytes.push_back({rgmii_txd, low_nibble});
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (line_bytes.size() != 0) begin
        take_line(line_bytes);
        line_bytes.delete();
      end
    end
  end

  task automatic take_line(input bytes_t line);
    frame_t frame;
    logic [31:0] crc;
    if (fault == "crc")
      line[20] ^= 8'h10;
    for (int i = 0; i < 7; i++)
      if (line[i] != 8'h55)
        error("preamble");
    if (line[7] != 8'hd5)
      error("start delimiter");
    frame.data = line[8:$];
    crc = '1;
    foreach (frame.data[i])
      crc = crc_update(crc, frame.data[i]);
    if (crc != 32'hdebb20e3) begin
      if (spoiled_allowed) begin
        spoiled_frames++;
        return;
      end
      error($sformatf("frame check sequence, residue %h", crc));
    end
    if (frame.data.size() < 64)
      error($sformatf("short frame of %0d bytes", frame.data.size()));
    repeat (4) void'(frame.data.pop_back());
    frame.at = $realtime;
    frames_received++;
    received.push_back(frame);
  endtask

  // host protocol
  typedef struct {
    logic [7:0]  kind;
    logic [7:0]  flags;
    logic [15:0] tag;
    logic [31:0] number;
    bytes_t      body;
    realtime     at;
  } datagram_t;

  datagram_t replies[$], blocks[$];
  logic [95:0] reply_source [logic [15:0]];
  realtime     reply_arrival [logic [15:0]];
  int arp_replies = 0;
  logic [31:0] arp_answer_ip;

  typedef struct {
    logic [7:0] kind;
    logic [31:0] number;
  } log_t;
  log_t traffic[$];

  // data stream
  // numbers are counted from the first datagram of the bench, and an eth
  // reset moves the wire number that the next one has
  logic [31:0] origin = FIRST;
  int  origin_offset = 0;
  logic [15:0] session_expected = '0;
  bytes_t first_copy[int];
  int  expected = 0;
  bit  held[int];
  int  first_seen[int];
  int  sent_count[int];
  int  highest_sent = -1;
  bit  acknowledge_enabled = 1;
  int  acknowledge_every = 1;
  int  since_acknowledge = 0;
  int  drop_once[int];
  int  requested[int];
  int  duplicates = 0;
  int  outstanding_max = 0;
  int  outstanding_words_max = 0;
  int  acknowledged = 0;
  bit  host_hold = 0;

  function automatic int outstanding_words();
    int total = 0;
    for (int i = acknowledged; i <= highest_sent; i++)
      total += words_of(index_of(i));
    return total;
  endfunction

  task automatic check_frame(input frame_t frame);
    bytes_t data = frame.data;
    datagram_t datagram;
    int ip_length, udp_length;
    logic [15:0] checksum;
    logic [95:0] target;

    if ({data[6], data[7], data[8], data[9], data[10], data[11]} != DEVICE_MAC)
      error("source address");

    // arp reply
    if (data[12] == 8'h08 && data[13] == 8'h06) begin
      if (data.size() < 42)
        error("arp reply too short");
      if ({data[14], data[15], data[16], data[17], data[18], data[19], data[20], data[21]} != 64'h0001_0800_0604_0002)
        error("arp reply fields");
      if ({data[22], data[23], data[24], data[25], data[26], data[27]} != DEVICE_MAC ||
          {data[28], data[29], data[30], data[31]} != DEVICE_IP)
        error("arp sender");
      if ({data[0], data[1], data[2], data[3], data[4], data[5]} != {data[32], data[33], data[34], data[35], data[36], data[37]})
        error("arp target address");
      arp_answer_ip = {data[38], data[39], data[40], data[41]};
      if (fault == "arp")
        arp_answer_ip ^= 32'h1;
      arp_replies++;
      return;
    end

    // ipv4 and udp
    // data goes to the configured host, and a reply to the source of its request
    target = {HOST_MAC, HOST_IP, HOST_PORT};
    if (data[42] == DGRAM_REPLY || data[42] == DGRAM_BLOCK) begin
      if (reply_source.exists({data[44], data[45]}))
        target = reply_source[{data[44], data[45]}];
      else
        error($sformatf("reply with unknown tag %h", {data[44], data[45]}));
    end
    if (fault == "destination")
      target[0] ^= 1'b1;
    if ({data[0], data[1], data[2], data[3], data[4], data[5]} != target[95:48])
      error("destination address");
    if (data[12] != 8'h08 || data[13] != 8'h00)
      error("ethertype");
    if (data[14] != 8'h45)
      error("ip version and header length");
    ip_length = {data[16], data[17]};
    udp_length = {data[38], data[39]};
    checksum = ip_checksum(data, 14);
    if (fault == "ip_checksum")
      checksum ^= 16'h0001;
    if (checksum != 16'h0000)
      error("ip header checksum");
    if ({data[20], data[21]} != 16'h4000 || data[23] != 8'd17)
      error("ip flags or protocol");
    if ({data[26], data[27], data[28], data[29]} != DEVICE_IP || {data[30], data[31], data[32], data[33]} != target[47:16])
      error("ip addresses");
    if ({data[34], data[35]} != DEVICE_PORT || {data[36], data[37]} != target[15:0])
      error("udp ports");
    if (fault == "length")
      udp_length++;
    if (udp_length != ip_length - 20 || data.size() < 14 + ip_length || (data.size() > 60 && data.size() != 14 + ip_length))
      error($sformatf("lengths: frame %0d ip %0d udp %0d", data.size(), ip_length, udp_length));
    if (udp_length > 1480)
      error("udp payload above 1472 bytes");
    if ({data[40], data[41]} != 16'h0000)
      error("udp checksum");

    datagram.kind   = data[42];
    datagram.flags  = data[43];
    datagram.tag    = {data[44], data[45]};
    datagram.number = {data[46], data[47], data[48], data[49]};
    datagram.at     = frame.at;
    for (int i = 50; i < 14 + ip_length; i++)
      datagram.body.push_back(data[i]);
    traffic.push_back('{datagram.kind, datagram.number});

    case (datagram.kind)
      DGRAM_DATA:  take_data(datagram);
      DGRAM_REPLY: begin
        replies.push_back(datagram);
        reply_arrival[datagram.tag] = datagram.at;
      end
      DGRAM_BLOCK: blocks.push_back(datagram);
      default:     error($sformatf("datagram type %0d", datagram.kind));
    endcase
  endtask

  function automatic logic [31:0] wire_number(input int number);
    return origin + 32'(number - origin_offset);
  endfunction

  task automatic take_data(input datagram_t datagram);
    int number = int'(datagram.number - origin) + origin_offset;
    bytes_t copy;
    int index = index_of(number);
    int words = words_of(index);
    if (datagram.body.size() != 4 * words)
      error($sformatf("datagram %0d has %0d bytes, expected %0d", number, datagram.body.size(), 4 * words));
    else
      for (int k = 0; k < words; k++) begin
        logic [31:0] word = {datagram.body[4*k], datagram.body[4*k+1], datagram.body[4*k+2], datagram.body[4*k+3]};
        logic [31:0] reference = payload_word(index, k);
        if (fault == "payload" && number == 5 && k == 1)
          reference ^= 32'h100;
        if (word != reference) begin
          error($sformatf("datagram %0d word %0d is %h, expected %h", number, k, word, reference));
          break;
        end
      end
    if (datagram.flags != {6'd0, index % 3 == 2, index % 3 == 0})
      error($sformatf("datagram %0d flags %h", number, datagram.flags));
    if (datagram.tag != session_expected)
      error($sformatf("datagram %0d carries session %0d, expected %0d", number, datagram.tag, session_expected));

    // a resend is the first copy byte for byte
    copy = datagram.body;
    copy.push_front(datagram.tag[7:0]);
    copy.push_front(datagram.tag[15:8]);
    copy.push_front(datagram.flags);
    if (first_copy.exists(number)) begin
      if (copy != first_copy[number])
        error($sformatf("datagram %0d sent again with other bytes", number));
    end else
      first_copy[number] = copy;
    if (number > highest_sent + 1)
      error($sformatf("datagram %0d sent before %0d", number, highest_sent + 1));
    if (number > highest_sent)
      highest_sent = number;
    if (sent_count.exists(number))
      sent_count[number]++;
    else
      sent_count[number] = 1;
    if (highest_sent + 1 - acknowledged > outstanding_max)
      outstanding_max = highest_sent + 1 - acknowledged;
    if (outstanding_words() > outstanding_words_max)
      outstanding_words_max = outstanding_words();

    if (drop_once.exists(number)) begin
      drop_once.delete(number);
      return;
    end

    if (number == expected) begin
      expected++;
      while (held.exists(expected)) begin
        held.delete(expected);
        expected++;
      end
      since_acknowledge++;
    end else if (number > expected) begin
      held[number] = 1;
      if (!requested.exists(expected)) begin
        requested[expected] = 1;
        queue_number(DGRAM_RESEND, wire_number(expected));
      end
    end else
      duplicates++;

    if (acknowledge_enabled && since_acknowledge >= acknowledge_every) begin
      since_acknowledge = 0;
      queue_number(DGRAM_ACK, wire_number(expected));
      acknowledged = expected;
    end
  endtask

  initial begin
    frame_t frame;
    forever begin
      wait (received.size() != 0);
      frame = received.pop_front();
      check_frame(frame);
    end
  end

  // the cycle in which the parser decides on a request, and the most entries
  // held back for the request fifo
  realtime decision_at = 0;
  int      waiting_most = 0;

  always @(negedge ethernet_clock) begin
    if (device.parser.check_valid && device.parser.at[49] && device.parser.kind == 3'd2)
      decision_at = $realtime + 4.0;
    if (int'(device.registers.waiting_count) > waiting_most)
      waiting_most = int'(device.registers.waiting_count);
  end

  // window pairs that eth held, and block read replies as the select stage
  // sees them
  bit          pairs_seen[logic [63:0]];
  bit          pairs_recording = 0;
  longint      cycle = 0;
  longint      block_ready_at = -1;
  longint      block_ready_times[$], block_select_times[$];
  bit          block_data_waiting[$];

  always @(posedge ethernet_clock) begin
    cycle++;
    if (pairs_recording)
      pairs_seen[{device.sender.base, device.sender.next}] = 1;
    if (device.sender.block_available && block_ready_at < 0)
      block_ready_at = cycle;
    if (device.sender.select_block) begin
      block_ready_times.push_back(block_ready_at);
      block_select_times.push_back(cycle);
      block_data_waiting.push_back(datagram_valid);
      block_ready_at = -1;
    end
  end

  // test steps
  task automatic ethernet_cycles(input int count);
    repeat (count) @(posedge ethernet_clock);
  endtask

  task automatic settle(input int count = 2000);
    ethernet_cycles(count);
  endtask

  task automatic step_result(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("%t PASS %s", $realtime, name);
    end else begin
      failed++;
      $display("%t FAIL %s", $realtime, name);
    end
  endtask

  task automatic wait_reply(input logic [15:0] tag, output datagram_t datagram, input int timeout = 20000);
    int waited = 0;
    while (waited < timeout) begin
      foreach (replies[i])
        if (replies[i].tag == tag) begin
          datagram = replies[i];
          replies.delete(i);
          return;
        end
      ethernet_cycles(1);
      waited++;
    end
    error($sformatf("no register reply for tag %h", tag));
    datagram.body.delete();
  endtask

  task automatic wait_block(input logic [15:0] tag, output datagram_t datagram, input int timeout = 40000);
    int waited = 0;
    while (waited < timeout) begin
      foreach (blocks[i])
        if (blocks[i].tag == tag) begin
          datagram = blocks[i];
          blocks.delete(i);
          return;
        end
      ethernet_cycles(1);
      waited++;
    end
    error($sformatf("no block read reply for tag %h", tag));
    datagram.body.delete();
  endtask

  function automatic logic [31:0] body_word(input datagram_t datagram, input int index);
    return {datagram.body[4*index], datagram.body[4*index+1], datagram.body[4*index+2], datagram.body[4*index+3]};
  endfunction

  // the host's view of the register file
  logic [31:0] shadow [0:65535];

  task automatic check_reply(input datagram_t reply, input operations_t operations, input logic [15:0] tag);
    if (reply.body.size() != 8 * operations.size()) begin
      error($sformatf("register reply of %0d bytes for %0d operations", reply.body.size(), operations.size()));
      return;
    end
    if (reply.number != 0 || reply.flags != 0)
      error("register reply header");
    foreach (operations[i]) begin
      logic [31:0] command = body_word(reply, 2 * i);
      logic [31:0] value = body_word(reply, 2 * i + 1);
      logic [31:0] wanted = operations[i].data;
      if (command != {operations[i].opcode, operations[i].length, operations[i].address})
        error($sformatf("reply operation %0d echoes %h", i, command));
      if (operations[i].opcode == OP_READ)
        wanted = shadow[operations[i].address];
      if (operations[i].opcode == OP_WRITE)
        shadow[operations[i].address] = operations[i].data;
      if (fault == "register" && i == 0)
        wanted ^= 32'h8000_0000;
      if (value != wanted)
        error($sformatf("reply operation %0d value %h, expected %h", i, value, wanted));
    end
  endtask

  task automatic register_exchange(input logic [15:0] tag, input operations_t operations, input bit from_control = 0);
    datagram_t reply;
    udp_options_t options;
    options = from_control ? control_options() : normal_options();
    reply_source[tag] = {options.source_mac, options.source_ip, options.source_port};
    phy_send(udp_frame(request_payload(tag, operations), options));
    wait_reply(tag, reply);
    if (reply.body.size() != 0)
      check_reply(reply, operations, tag);
    foreach (operations[i])
      if (operations[i].opcode == OP_BLOCK) begin
        datagram_t block;
        wait_block(tag, block);
        if (block.body.size() != 4 * (operations[i].length + 1))
          error($sformatf("block reply of %0d bytes", block.body.size()));
        else
          for (int k = 0; k <= int'(operations[i].length); k++) begin
            logic [31:0] wanted = shadow[16'(operations[i].address + k)];
            if (fault == "block" && k == 3)
              wanted ^= 32'h1;
            if (body_word(block, k) != wanted) begin
              error($sformatf("block word %0d is %h, expected %h", k, body_word(block, k), wanted));
              break;
            end
          end
      end
  endtask

  task automatic wait_delivered(input int count, input int timeout = 400000);
    int waited = 0;
    while (expected < count && waited < timeout) begin
      ethernet_cycles(16);
      waited += 16;
    end
    if (expected < count)
      error($sformatf("only %0d of %0d datagrams delivered", expected, count));
  endtask

  task automatic wait_sent(input int number);
    for (int waited = 0; waited < 100000 && highest_sent < number; waited += 16)
      ethernet_cycles(16);
    if (highest_sent < number)
      error($sformatf("datagram %0d not sent: highest %0d, expected %0d, offered %0d of %0d, base %h next %h",
                      number, highest_sent, expected, descriptor_index, offer_limit, device.sender.base,
                      device.sender.next));
  endtask

  task automatic flush_acknowledge();
    send_number(DGRAM_ACK, wire_number(expected));
    acknowledged = expected;
    since_acknowledge = 0;
  endtask

  initial begin
    int errors_before;
    operations_t operations;
    datagram_t reply;
    int counts_before;

    for (int i = 0; i < 65536; i++)
      shadow[i] = 32'(i) * 32'h0001_0001 ^ 32'hc0de_0000;
    resend_timeout = 32'd40000;

    shadow[SEQUENCE_START_ADDRESS] = FIRST;
    #100;
    power_reset = 1'b0;
    ethernet_cycles(20);
    #1 ethernet_reset = 1'b0;
    @(posedge system_clock);
    #1 system_reset = 1'b0;
    settle(200);

    // pins after reset
    errors_before = errors;
    if (mdc !== 1'b0 || mdio !== 1'bz)
      error("management pins after reset");
    step_result("management pins", errors_before);

    // address resolution
    errors_before = errors;
    begin
      bytes_t frame;
      frame = put48(frame, 48'hffff_ffff_ffff);
      frame = put48(frame, 48'h02_00_5e_aa_bb_cd);
      frame = put16(frame, 16'h0806);
      frame = put16(frame, 16'h0001);
      frame = put16(frame, 16'h0800);
      frame.push_back(8'd6);
      frame.push_back(8'd4);
      frame = put16(frame, 16'h0001);
      frame = put48(frame, 48'h02_00_5e_aa_bb_cd);
      frame = put32(frame, HOST_IP);
      frame = put48(frame, 48'h0);
      frame = put32(frame, DEVICE_IP);
      phy_send(frame);
      settle(400);
      if (arp_replies != 1 || arp_answer_ip != HOST_IP)
        error($sformatf("arp replies %0d", arp_replies));
      frame[41] ^= 8'h01;
      phy_send(frame);
      settle(400);
      if (arp_replies != 1)
        error("arp reply for another address");
    end
    step_result("arp", errors_before);

    // register write, read and block read
    errors_before = errors;
    operations = {};
    operations.push_back('{OP_WRITE, 8'd0, 16'h0100, 32'hdead_beef});
    operations.push_back('{OP_READ,  8'd0, 16'h0100, 32'h0});
    operations.push_back('{OP_READ,  8'd0, REG_ID,   32'h0});
    operations.push_back('{OP_WRITE, 8'd0, 16'h0103, 32'h1234_5678});
    register_exchange(16'h0a01, operations, 1);
    operations = {};
    operations.push_back('{OP_BLOCK, 8'd15, 16'h0100, 32'h0});
    operations.push_back('{OP_READ,  8'd0,  16'h0103, 32'h0});
    register_exchange(16'h0a02, operations);
    operations = {};
    for (int i = 0; i < 64; i++)
      operations.push_back('{i % 2 == 0 ? OP_WRITE : OP_READ, 8'd0, 16'(16'h0200 + i / 2), 32'(i * 1000)});
    register_exchange(16'h0a03, operations);
    operations = {};
    operations.push_back('{OP_BLOCK, 8'd255, 16'h0180, 32'h0});
    register_exchange(16'h0a04, operations, 1);
    step_result("register access", errors_before);

    // block reads of the aperture stream their words, split at the end of the
    // aperture, and fill the line with block read replies
    errors_before = errors;
    begin
      int bursts_before, words_before;
      realtime sent, last;
      bursts_before = streamed_bursts;
      words_before = streamed_words;
      operations = {};
      operations.push_back('{OP_BLOCK, 8'd255, 16'h0100, 32'h0});
      operations.push_back('{OP_BLOCK, 8'd31,  16'h01f0, 32'h0});
      operations.push_back('{OP_READ,  8'd0,   16'h0101, 32'h0});
      operations.push_back('{OP_BLOCK, 8'd127, 16'h01c0, 32'h0});
      operations.push_back('{OP_BLOCK, 8'd0,   16'h01ff, 32'h0});
      register_exchange(16'h0a05, operations);
      if (streamed_bursts - bursts_before != 3 || streamed_words - words_before != 256 + 16 + 64)
        error($sformatf("%0d streamed accesses of %0d words", streamed_bursts - bursts_before,
                        streamed_words - words_before));

      // four replies of 256 words with a target that answers every cycle
      stream_gap_max = 0;
      register_latency_max = 0;
      settle(2000);
      operations = {};
      for (int i = 0; i < 4; i++)
        operations.push_back('{OP_BLOCK, 8'd255, 16'h0100, 32'h0});
      reply_source[16'h0a06] = {HOST_MAC, HOST_IP, HOST_PORT};
      sent = $realtime;
      phy_send(udp_frame(request_payload(16'h0a06, operations), normal_options()));
      last = sent;
      for (int i = 0; i < 4; i++) begin
        datagram_t block;
        wait_block(16'h0a06, block);
        if (block.body.size() != 1024)
          error($sformatf("block reply of %0d bytes", block.body.size()));
        if (block.at > last)
          last = block.at;
      end
      wait_reply(16'h0a06, reply);
      $display("%t four streamed block reads: 4096 bytes in %0.2f us, %0.1f MB/s", $realtime,
               (last - sent) / 1000.0, 4096.0 * 1000.0 / (last - sent));
      if (4096.0 * 1000.0 / (last - sent) < 90.0)
        error("streamed block reads below 90 MB/s");
      stream_gap_max = 2;
      register_latency_max = 6;
    end
    step_result("streamed block read", errors_before);

    // damaged and foreign frames are dropped
    errors_before = errors;
    counts_before = status_counts[7:0];
    operations = {};
    operations.push_back('{OP_WRITE, 8'd0, 16'h0300, 32'h5555_0000});
    phy_send(udp_frame(request_payload(16'h0b01, operations), normal_options()), 1);
    begin
      udp_options_t options;
      options = normal_options();
      options.bad_checksum = 1;
      phy_send(udp_frame(request_payload(16'h0b02, operations), options));
      options = normal_options();
      options.first_ip_byte = 8'h46;
      phy_send(udp_frame(request_payload(16'h0b03, operations), options));
      options = normal_options();
      options.fragment = 16'h2000;
      phy_send(udp_frame(request_payload(16'h0b04, operations), options));
      options = normal_options();
      options.destination_port = DEVICE_PORT + 1;
      phy_send(udp_frame(request_payload(16'h0b05, operations), options));
      options = normal_options();
      options.destination_ip = DEVICE_IP + 1;
      phy_send(udp_frame(request_payload(16'h0b06, operations), options));
      options = normal_options();
      options.destination_mac = DEVICE_MAC + 1;
      phy_send(udp_frame(request_payload(16'h0b07, operations), options));
      options = normal_options();
      options.length_skew = 4;
      phy_send(udp_frame(request_payload(16'h0b08, operations), options));
    end
    settle(3000);
    if (registers[16'h0300] == 32'h5555_0000 || replies.size() != 0)
      error("a dropped request was executed");
    if (8'(status_counts[7:0] - 8'(counts_before)) != 8'd1)
      error($sformatf("bad frame count moved by %0d", 8'(status_counts[7:0] - 8'(counts_before))));
    step_result("dropped frames", errors_before);

    // data with acknowledgements
    errors_before = errors;
    acknowledge_every = 1;
    offer_limit = 30;
    wait_delivered(30);
    settle(2000);
    if (outstanding_words_max > WINDOW_WORDS)
      error("window exceeded");
    step_result("data and acknowledgements", errors_before);

    // lost datagrams recovered by resend requests
    errors_before = errors;
    drop_once[32] = 1;
    drop_once[35] = 1;
    acknowledge_every = 3;
    offer_limit = 45;
    wait_delivered(45);
    flush_acknowledge();
    settle(2000);
    if (sent_count[32] < 2 || sent_count[35] < 2)
      error("a dropped datagram was not resent");
    step_result("resend requests", errors_before);

    // retransmission after the timeout
    errors_before = errors;
    begin
      acknowledge_enabled = 0;
      offer_limit = 47;
      wait_delivered(47);
      ethernet_cycles(int'(resend_timeout) / 2);
      if (sent_count[45] != 1)
        error("base resent before the timeout");
      ethernet_cycles(int'(resend_timeout) / 2 + 4000);
      if (fault == "timeout")
        sent_count[45] = 1;
      if (sent_count[45] < 2)
        error("base not resent after the timeout");
      acknowledge_enabled = 1;
      flush_acknowledge();
      settle(4000);
    end
    step_result("timeout retransmission", errors_before);

    // window full, the sender stops until acknowledged
    errors_before = errors;
    begin
      int sent_before;
      acknowledge_enabled = 0;
      big_from = 47;
      offer_limit = 47 + 100;
      ethernet_cycles(100000);
      sent_before = highest_sent;
      if (highest_sent + 1 - acknowledged > 44 || outstanding_words_max > WINDOW_WORDS)
        error($sformatf("%0d datagrams outstanding", highest_sent + 1 - acknowledged));
      if (highest_sent + 1 - acknowledged < 40)
        error($sformatf("window filled to only %0d datagrams", highest_sent + 1 - acknowledged));
      ethernet_cycles(20000);
      if (highest_sent != sent_before)
        error("new data sent while the window was full");

      // a datagram whose words wrap around the ring end, sent again
      begin
        int wrapped;
        wrapped = -1;
        for (int i = acknowledged; i <= highest_sent; i++)
          if (ring_start(i) + words_of(i) > WINDOW_WORDS)
            wrapped = i;
        if (wrapped < 0)
          error("no outstanding datagram wraps the ring");
        else begin
          int resent_before;
          resent_before = sent_count[wrapped];
          send_number(DGRAM_RESEND, FIRST + 32'(wrapped));
          ethernet_cycles(6000);
          if (sent_count[wrapped] != resent_before + 1)
            error($sformatf("datagram %0d across the ring end not resent", wrapped));
        end
      end
      acknowledge_enabled = 1;
      acknowledge_every = 4;
      flush_acknowledge();
      wait_delivered(147, 2000000);
      flush_acknowledge();
      settle(4000);
    end
    step_result("window full", errors_before);

    // control outside the window is ignored and counted, a number from before the wrap included
    errors_before = errors;
    begin
      int ignored_before, frames_before;
      ignored_before = status_counts[23:16];
      frames_before = frames_received;
      send_number(DGRAM_ACK, FIRST + 32'(expected));
      send_number(DGRAM_ACK, FIRST + 32'(expected + 5));
      send_number(DGRAM_ACK, FIRST + 32'd3);
      send_number(DGRAM_RESEND, FIRST + 32'(expected - 1));
      send_number(DGRAM_RESEND, FIRST + 32'(expected));
      settle(3000);
      if (8'(status_counts[23:16] - 8'(ignored_before)) != 8'd5)
        error($sformatf("ignored count moved by %0d", 8'(status_counts[23:16] - 8'(ignored_before))));
      if (frames_received != frames_before)
        error("a frame was sent for control outside the window");
    end
    step_result("control outside the window", errors_before);

    // two requests for one number are both served
    errors_before = errors;
    begin
      int first_count;
      acknowledge_enabled = 0;
      offer_limit = 147 + 3;
      wait_delivered(150);
      first_count = sent_count[148];
      send_number(DGRAM_RESEND, FIRST + 32'd148);
      send_number(DGRAM_RESEND, FIRST + 32'd148);
      ethernet_cycles(8000);
      if (sent_count[148] != first_count + 2)
        error($sformatf("datagram 148 sent %0d more times", sent_count[148] - first_count));
      acknowledge_enabled = 1;
      flush_acknowledge();
      settle(2000);
    end
    step_result("duplicate resend requests", errors_before);

    // one-word datagrams fill every descriptor
    errors_before = errors;
    begin
      int sent_before;
      acknowledge_enabled = 0;
      small_from = 150;
      offer_limit = 150 + 600;
      ethernet_cycles(60000);
      sent_before = highest_sent;
      if (highest_sent + 1 - acknowledged != DESCRIPTORS)
        error($sformatf("%0d datagrams outstanding, descriptors %0d", highest_sent + 1 - acknowledged, DESCRIPTORS));
      ethernet_cycles(5000);
      if (highest_sent != sent_before)
        error("new data sent with every descriptor in use");
      acknowledge_enabled = 1;
      acknowledge_every = 16;
      flush_acknowledge();
      wait_delivered(750, 2000000);
      flush_acknowledge();
      settle(4000);
      small_from = 1 << 30;
    end
    step_result("window full by descriptors", errors_before);

    // priority: register replies before data, block reads after data
    errors_before = errors;
    begin
      int mark, reply_at, block_at, data_after_block;
      acknowledge_every = 1;
      traffic.delete();
      offer_limit = 750 + 12;
      ethernet_cycles(3000);
      operations = {};
      operations.push_back('{OP_BLOCK, 8'd63, 16'h0400, 32'h0});
      operations.push_back('{OP_READ,  8'd0,  16'h0401, 32'h0});
      mark = traffic.size();
      register_exchange(16'h0c01, operations);
      wait_delivered(762, 2000000);
      reply_at = -1;
      block_at = -1;
      data_after_block = 0;
      foreach (traffic[i]) begin
        if (traffic[i].kind == DGRAM_REPLY && reply_at < 0)
          reply_at = i;
        if (traffic[i].kind == DGRAM_BLOCK && block_at < 0)
          block_at = i;
        if (block_at >= 0 && i > block_at && traffic[i].kind == DGRAM_DATA && int'(traffic[i].number - FIRST) >= 750)
          data_after_block++;
      end
      if (fault == "priority")
        reply_at += 4;
      if (reply_at < 0 || reply_at > mark + 3)
        error($sformatf("register reply at frame %0d after request at %0d", reply_at, mark));
      if (block_at < 0 || data_after_block > 1)
        error($sformatf("block read reply overtook %0d data datagrams", data_after_block));
      flush_acknowledge();
      settle(4000);
    end
    step_result("priority", errors_before);

    // a sys reset in mid-datagram: the cut datagram is spoiled, its number is
    // used again by the next datagram and no word of it is ever sent again
    errors_before = errors;
    begin
      int first, counts;
      logic [31:0] counts_before;
      first = offer_limit;
      counts_before = status_counts;
      spoiled_allowed = 1;
      acknowledge_every = 1;
      big_from = first;
      offer_limit = first + 24;
      wait (highest_sent >= first + 3);
      @(posedge word_read);
      @(posedge system_clock);
      #1 system_reset = 1'b1;
      repeat (150) @(posedge system_clock);
      #1 system_reset = 1'b0;
      wait_delivered(offer_limit - dropped.size(), 2000000);
      flush_acknowledge();
      settle(4000);
      if (dropped.size() == 0 || spoiled_frames == 0)
        error($sformatf("%0d datagrams cut, %0d spoiled frames", dropped.size(), spoiled_frames));
      if (status_counts[7:0] != counts_before[7:0] || status_counts[15:8] != counts_before[15:8])
        error($sformatf("counts moved across the sys reset: %h, before %h", status_counts, counts_before));
      spoiled_allowed = 0;
      $display("%t cut %0d datagrams, %0d spoiled frames", $realtime, dropped.size(), spoiled_frames);
    end
    step_result("sys reset in mid-datagram", errors_before);

    // an rx reset in mid-request and mid-traffic: the cut request is dropped,
    // the next one is served, and data goes on without a restart
    errors_before = errors;
    begin
      int first;
      logic [31:0] counts_before;
      operations_t long_operations;
      settle(2000);
      first = offer_limit;
      counts_before = status_counts;
      acknowledge_every = 1;
      offer_limit = first + 40;
      wait (highest_sent >= first + 3);
      for (int i = 0; i < 48; i++)
        long_operations.push_back('{OP_READ, 8'd0, 16'(16'h0400 + i), 32'h0});
      reply_source[16'h0e01] = {HOST_MAC, HOST_IP, HOST_PORT};
      phy_queue(udp_frame(request_payload(16'h0e01, long_operations), normal_options()));
      @(posedge device.parser.stage_start);
      ethernet_cycles(40);
      #1 receive_reset_request = 1'b1;
      ethernet_cycles(320);
      #1 receive_reset_request = 1'b0;
      operations = {};
      operations.push_back('{OP_READ, 8'd0, 16'h0302, 32'h0});
      operations.push_back('{OP_WRITE, 8'd0, 16'h0303, 32'h5a5a_0e02});
      register_exchange(16'h0e02, operations);
      wait_delivered(offer_limit - dropped.size(), 2000000);
      flush_acknowledge();
      settle(4000);
      foreach (replies[i])
        if (replies[i].tag == 16'h0e01)
          error("reply to the request cut by the rx reset");
      if (status_counts[15:0] != counts_before[15:0])
        error($sformatf("counts moved across the rx reset: %h, before %h", status_counts, counts_before));
    end
    step_result("rx reset in mid-request", errors_before);

    // a request reaching the staging in the first cycles after a sys reset
    // ends waits for the request fifo and is then served, and one well inside
    // the reset is dropped
    errors_before = errors;
    begin
      int latency, decided;
      realtime queued, released;
      operations = {};
      operations.push_back('{OP_READ,  8'd0, 16'h0304, 32'h0});
      operations.push_back('{OP_WRITE, 8'd0, 16'h0305, 32'h0});
      reply_source[16'h0e20] = {HOST_MAC, HOST_IP, HOST_PORT};
      settle(2000);
      @(posedge ethernet_clock);
      queued = $realtime;
      phy_queue(udp_frame(request_payload(16'h0e20, operations), normal_options()));
      wait (decision_at > queued);
      latency = int'((decision_at - queued) / 8.0);
      wait_reply(16'h0e20, reply);
      for (int target = -24; target <= 16; target++) begin
        logic [15:0] tag = 16'h0e40 + 16'(target);
        reply_source[tag] = {HOST_MAC, HOST_IP, HOST_PORT};
        operations[1].data = 32'h0e00_0000 + 32'(target);
        settle(400);
        @(posedge system_clock);
        #1 system_reset = 1'b1;
        @(posedge ethernet_clock);
        queued = $realtime;
        phy_queue(udp_frame(request_payload(tag, operations), normal_options()));
        ethernet_cycles(latency - target);
        #1 system_reset = 1'b0;
        released = $realtime;
        wait (decision_at > queued);
        decided = int'((decision_at - released + 1.0) / 8.0);
        reply.body.delete();
        for (int waited = 0; waited < 6000 && reply.body.size() == 0; waited++) begin
          foreach (replies[i])
            if (replies[i].tag == tag) begin
              reply = replies[i];
              replies.delete(i);
              break;
            end
          ethernet_cycles(1);
        end
        if (reply.body.size() != 0) begin
          check_reply(reply, operations, tag);
        end else if (decided >= 1)
          error($sformatf("request checked %0d eth cycles after the sys reset was dropped", decided));
        if (decided <= -12 && (reply.body.size() != 0 || registers[16'h0305] == operations[1].data))
          error($sformatf("request checked %0d eth cycles before the end of the sys reset was served", -decided));
        $display("%t request checked %0d eth cycles after the sys reset: %s", $realtime, decided,
                 reply.body.size() != 0 ? "served" : "dropped");
      end
      $display("%t at most %0d request entries held", $realtime, waiting_most);
      if (waiting_most >= 8)
        error("the held request entries reached the limit");
    end
    step_result("request at the end of a sys reset", errors_before);

    // a reset written by register starts only after its reply has been sent,
    // and neither reset changes a status count
    for (int kind = 1; kind <= 2; kind++) begin
      logic [15:0] tag;
      logic [31:0] counts_before;
      int waited;
      errors_before = errors;
      tag = 16'h0d00 + 16'(kind);
      settle(2000);
      counts_before = status_counts;
      reset_started = 0;
      reset_ended = 0;
      operations = {};
      operations.push_back('{OP_READ,  8'd0, 16'h0300, 32'h0});
      operations.push_back('{OP_WRITE, 8'd0, kind == 1 ? SYSTEM_RESET_ADDRESS : ETHERNET_RESET_ADDRESS, 32'h1});
      register_exchange(tag, operations, 1);
      waited = 0;
      while (reset_ended <= reset_started && waited < 100000) begin
        ethernet_cycles(1);
        waited++;
      end
      if (!outstanding_at_write)
        error("no reply outstanding at the write of the reset");
      if (reset_started == 0 || reset_ended <= reset_started)
        error("the reset did not take place");
      else if (!reply_arrival.exists(tag) || reply_arrival[tag] >= reset_started)
        error("the reset started before its reply was received");
      if (status_counts != counts_before)
        error($sformatf("counts moved across the reset: %h, before %h", status_counts, counts_before));

      // an access right after the reset, then a damaged frame counted once
      operations = {};
      operations.push_back('{OP_READ, 8'd0, 16'h0301, 32'h0});
      register_exchange(tag + 16'h0010, operations);
      phy_send(udp_frame(request_payload(tag + 16'h0020, operations), normal_options()), 1);
      settle(2000);
      if (status_counts != counts_before + 32'd1)
        error($sformatf("counts after a damaged frame %h, before %h", status_counts, counts_before));
      step_result(kind == 1 ? "sys reset written by register" : "eth reset written by register", errors_before);
    end

    // an eth reset in the middle of a slow streamed block read drops that
    // request, the executor takes the rest of the stream, and the next
    // request is served
    errors_before = errors;
    begin
      int words_before;
      stream_gap_max = 8;
      settle(2000);
      operations = {};
      operations.push_back('{OP_BLOCK, 8'd255, 16'h0100, 32'h0});
      reply_source[16'h0f01] = {HOST_MAC, HOST_IP, HOST_PORT};
      words_before = streamed_words;
      phy_queue(udp_frame(request_payload(16'h0f01, operations), normal_options()));
      wait (streamed_words != words_before);
      repeat (60) @(posedge system_clock);
      if (device.registers.state != device.registers.WAIT || device.registers.burst_left < 8'd100)
        error("the eth reset met no stream in progress");
      @(posedge ethernet_clock);
      #1 ethernet_reset = 1'b1;
      repeat (320) @(posedge ethernet_clock);
      #1 ethernet_reset = 1'b0;
      if (device.registers.state != device.registers.WAIT)
        error("the stream ended within the eth reset");
      wait (device.registers.state == device.registers.IDLE);
      stream_gap_max = 2;
      settle(2000);
      operations = {};
      operations.push_back('{OP_BLOCK, 8'd15,  16'h0120, 32'h0});
      operations.push_back('{OP_READ,  8'd0,   16'h0101, 32'h0});
      register_exchange(16'h0f02, operations);
      settle(4000);
      foreach (replies[i])
        if (replies[i].tag == 16'h0f01)
          error("reply to the request cut by the eth reset");
      foreach (blocks[i])
        if (blocks[i].tag == 16'h0f01)
          error("block reply to the request cut by the eth reset");
    end
    step_result("eth reset in a streamed block read", errors_before);

    // data after an eth reset carries the session of the register file, which
    // the reset does not clear, and starts again at SEQUENCE_START; the reset
    // of the step before came from outside the register file and left the
    // session as it was
    errors_before = errors;
    begin
      settle(2000);
      session_expected = session_count;
      origin = sequence_start;
      origin_offset = expected;
      acknowledge_enabled = 1;
      acknowledge_every = 2;
      small_from = offer_limit;
      offer_limit = offer_limit + 20;
      wait_delivered(offer_limit - dropped.size(), 2000000);
      flush_acknowledge();
      settle(2000);
      if (session_count != 16'd1)
        error($sformatf("session %0d after one eth reset by register", session_count));

      // a new start near the wrap and a second eth reset by register
      operations = {};
      operations.push_back('{OP_WRITE, 8'd0, SEQUENCE_START_ADDRESS, 32'hffff_ff40});
      operations.push_back('{OP_WRITE, 8'd0, ETHERNET_RESET_ADDRESS, 32'h1});
      reset_started = 0;
      reset_ended = 0;
      register_exchange(16'h1001, operations);
      wait (reset_ended > reset_started && reset_started > 0);
      settle(2000);
      session_expected = session_count;
      origin = 32'hffff_ff40;
      origin_offset = expected;
      shadow[SESSION_ADDRESS] = {16'd0, session_count};
      shadow[WINDOW_BASE_ADDRESS] = 32'hffff_ff40;
      shadow[WINDOW_NEXT_ADDRESS] = 32'hffff_ff40;
      operations = {};
      operations.push_back('{OP_BLOCK, 8'd2, SESSION_ADDRESS, 32'h0});
      register_exchange(16'h1002, operations);
      if (session_count != 16'd2)
        error($sformatf("session %0d after two eth resets by register", session_count));
    end
    step_result("session across eth resets", errors_before);

    // acknowledgements and resends across the wrap from a start near 2^32,
    // with a datagram on each side of it lost once
    errors_before = errors;
    begin
      int wrap;
      wrap = origin_offset + 192;
      drop_once[wrap - 2] = 1;
      drop_once[wrap] = 1;
      drop_once[wrap + 1] = 1;
      acknowledge_every = 3;
      offer_limit = offer_limit + 240;
      wait_delivered(offer_limit - dropped.size(), 4000000);
      flush_acknowledge();
      settle(4000);
      if (wire_number(wrap) != 32'd0)
        error($sformatf("datagram %0d has wire number %h", wrap, wire_number(wrap)));
      if (sent_count[wrap - 2] < 2 || sent_count[wrap] < 2 || sent_count[wrap + 1] < 2)
        error("a datagram lost at the wrap was not sent again");
      shadow[SESSION_ADDRESS] = {16'd0, session_count};
      shadow[WINDOW_BASE_ADDRESS] = wire_number(expected);
      shadow[WINDOW_NEXT_ADDRESS] = wire_number(expected);
      operations = {};
      operations.push_back('{OP_READ, 8'd0, SESSION_ADDRESS, 32'h0});
      operations.push_back('{OP_READ, 8'd0, WINDOW_BASE_ADDRESS, 32'h0});
      operations.push_back('{OP_READ, 8'd0, WINDOW_NEXT_ADDRESS, 32'h0});
      register_exchange(16'h1003, operations);
    end
    step_result("sequence start near the wrap", errors_before);

    // window registers read while data moves: one snapshot per SESSION read,
    // a pair that eth held at one time, kept until the next SESSION read
    errors_before = errors;
    begin
      logic [31:0] base_read, next_read;
      datagram_t answer;
      pairs_seen.delete();
      pairs_recording = 1;
      acknowledge_every = 1;
      offer_limit = offer_limit + 1500;
      wait_sent(highest_sent + 3);
      for (int round = 0; round < 12; round++) begin
        logic [15:0] tag = 16'h1100 + 16'(round);
        operations = {};
        operations.push_back('{OP_READ, 8'd0, SESSION_ADDRESS, 32'h0});
        operations.push_back('{OP_READ, 8'd0, WINDOW_BASE_ADDRESS, 32'h0});
        for (int k = 0; k < 20; k++)
          operations.push_back('{OP_READ, 8'd0, 16'h0500, 32'h0});
        operations.push_back('{OP_READ, 8'd0, WINDOW_NEXT_ADDRESS, 32'h0});
        operations.push_back('{OP_READ, 8'd0, WINDOW_BASE_ADDRESS, 32'h0});
        reply_source[tag] = {HOST_MAC, HOST_IP, HOST_PORT};
        phy_send(udp_frame(request_payload(tag, operations), normal_options()));
        wait_reply(tag, answer);
        if (answer.body.size() != 8 * operations.size())
          continue;
        base_read = body_word(answer, 3);
        next_read = body_word(answer, 45);
        if (body_word(answer, 1) != {16'd0, session_count})
          error($sformatf("SESSION read %h", body_word(answer, 1)));
        if (body_word(answer, 47) != base_read)
          error($sformatf("WINDOW_BASE read %h and then %h in one request", base_read, body_word(answer, 47)));
        if (!pairs_seen.exists({base_read, next_read}))
          error($sformatf("base %h and next %h were never held together", base_read, next_read));

        // without a SESSION read the copy stays
        tag = tag + 16'h0080;
        operations = {};
        operations.push_back('{OP_READ, 8'd0, WINDOW_BASE_ADDRESS, 32'h0});
        operations.push_back('{OP_READ, 8'd0, WINDOW_NEXT_ADDRESS, 32'h0});
        reply_source[tag] = {HOST_MAC, HOST_IP, HOST_PORT};
        ethernet_cycles(500);
        phy_send(udp_frame(request_payload(tag, operations), normal_options()));
        wait_reply(tag, answer);
        if (answer.body.size() == 16 && (body_word(answer, 1) != base_read || body_word(answer, 3) != next_read))
          error($sformatf("window %h %h read again as %h %h", base_read, next_read, body_word(answer, 1),
                          body_word(answer, 3)));
        if (round == 11 && next_read == base_read)
          error("the window was empty at every read");
      end
      pairs_recording = 0;
      wait_delivered(offer_limit - dropped.size(), 4000000);
      flush_acknowledge();
      settle(4000);
      $display("%t %0d window pairs held by eth", $realtime, pairs_seen.size());
    end
    step_result("window snapshot", errors_before);

    // block read replies behind a line full of data go once they have aged,
    // and not more often
    errors_before = errors;
    begin
      realtime queued;
      longint waited, spacing;
      int aged;
      small_from = 1 << 30;
      stream_gap_max = 0;
      register_latency_max = 0;
      acknowledge_every = 1;
      offer_limit = offer_limit + 260;
      wait_sent(highest_sent + 3);
      block_ready_times.delete();
      block_select_times.delete();
      block_data_waiting.delete();
      operations = {};
      for (int i = 0; i < 4; i++)
        operations.push_back('{OP_BLOCK, 8'd255, 16'h0100, 32'h0});
      reply_source[16'h1201] = {HOST_MAC, HOST_IP, HOST_PORT};
      phy_queue(udp_frame(request_payload(16'h1201, operations), normal_options()));
      operations = {};
      operations.push_back('{OP_READ, 8'd0, 16'h0300, 32'h0});
      reply_source[16'h1202] = {HOST_MAC, HOST_IP, HOST_PORT};
      queued = $realtime;
      phy_queue(udp_frame(request_payload(16'h1202, operations), normal_options()));
      for (int waited_cycles = 0; waited_cycles < 80000 && block_select_times.size() < 4; waited_cycles += 100)
        ethernet_cycles(100);
      if (block_select_times.size() < 4)
        error($sformatf("%0d of 4 block read replies selected behind the data", block_select_times.size()));
      aged = 0;
      foreach (block_select_times[i]) begin
        waited = block_select_times[i] - block_ready_times[i];
        $display("%t block read reply %0d selected %0d cycles after it was ready, data %s", $realtime, i, waited,
                 block_data_waiting[i] ? "waiting" : "not waiting");
        if (block_data_waiting[i])
          aged++;
        if (waited > BLOCK_AGE + 1538 + 64)
          error($sformatf("block read reply waited %0d cycles", waited));
        if (i > 0) begin
          spacing = block_select_times[i] - block_select_times[i - 1];
          if (block_data_waiting[i] && spacing < BLOCK_AGE)
            error($sformatf("aged block read replies %0d cycles apart", spacing));
        end
      end
      if (aged < 3)
        error($sformatf("only %0d block read replies went ahead of waiting data", aged));
      wait_reply(16'h1202, reply, 200000);
      if (reply.body.size() != 0)
        $display("%t register request behind four block reads answered after %0.1f us", $realtime,
                 (reply.at - queued) / 1000.0);
      for (int i = 0; i < 4; i++) begin
        datagram_t block;
        wait_block(16'h1201, block, 200000);
      end
      wait_reply(16'h1201, reply, 200000);
      wait_delivered(offer_limit - dropped.size(), 4000000);
      flush_acknowledge();
      settle(4000);
      stream_gap_max = 2;
      register_latency_max = 6;
    end
    step_result("aged block read", errors_before);

    if (errors != 0 && failed == 0)
      failed++;
    $display("ethernet: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #80ms;
    $display("ethernet: timeout");
    $display("ethernet: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
