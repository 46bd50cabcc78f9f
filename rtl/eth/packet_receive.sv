module packet_receive (
  input  logic        ethernet_clock,
  input  logic        ethernet_reset,

  input  logic [8:0]  entry,
  input  logic        entry_valid,
  output logic        entry_read,
  input  logic        entry_cut,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] device_port,

  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic        acknowledge,
  output logic        resend,
  output logic [31:0] number,

  input  logic        stage_room,
  output logic        stage_start,
  output logic        stage_write,
  output logic [31:0] stage_data,
  output logic        stage_commit,
  output logic        stage_abort,
  output logic [15:0] stage_tag,
  output logic [6:0]  stage_count,

  output logic        count_bad_frame,
  output logic        count_malformed,
  output logic        count_request_dropped
);

  import daq_pkg::*;

  assign entry_read = entry_valid;

  // byte history
  logic        byte_valid, end_valid, end_good;
  logic [10:0] position, byte_position;
  logic [63:0] history;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      byte_valid    <= 1'b0;
      end_valid     <= 1'b0;
      end_good      <= 1'b0;
      position      <= '0;
      byte_position <= '0;
      history       <= '0;
    end else begin
      byte_valid <= entry_valid && !entry[8];
      end_valid  <= entry_valid && entry[8];
      end_good   <= entry[0];
      if (entry_valid && !entry[8]) begin
        history       <= {history[55:0], entry[7:0]};
        byte_position <= position;
        if (position != '1)
          position <= position + 1'b1;
      end
      if (entry_valid && entry[8])
        position <= '0;

      if (entry_cut) begin
        byte_valid <= 1'b0;
        end_valid  <= 1'b0;
        position   <= '0;
      end
    end
  end

  // field compares
  // the position decodes are registered beside the field compares
  logic        check_valid, check_end, check_good;
  logic [10:0] check_position;
  // only the positions the checks name are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] at;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        header_word, in_operations;
  logic        type_ack, type_resend, type_request;
  logic [47:0] field;
  logic        is_broadcast, is_device_mac, is_type_arp, is_type_ip, is_arp_request, is_device_ip;
  logic        is_version, is_whole, is_udp, is_device_port;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      check_valid    <= 1'b0;
      check_end      <= 1'b0;
      check_good     <= 1'b0;
      check_position <= '0;
      at             <= '0;
      header_word    <= 1'b0;
      in_operations  <= 1'b0;
    end else begin
      check_valid    <= byte_valid && !entry_cut;
      check_end      <= end_valid && !entry_cut;
      check_good     <= end_good;
      check_position <= byte_position;
      at             <= byte_position < 11'd64 ? 64'd1 << byte_position[5:0] : '0;
      header_word    <= byte_position[0] && byte_position > 11'd15 && byte_position <= 11'd33;
      in_operations  <= byte_position >= 11'd50;
    end
  end

  always_ff @(posedge ethernet_clock) begin
    type_ack       <= history[63:56] == DGRAM_ACK;
    type_resend    <= history[63:56] == DGRAM_RESEND;
    type_request   <= history[63:56] == DGRAM_REQUEST;
    field          <= history[47:0];
    is_broadcast   <= &history[47:0];
    is_device_mac  <= history[47:0] == device_mac;
    is_type_arp    <= history[15:0] == ethernet_pkg::ETHERTYPE_ARP;
    is_type_ip     <= history[15:0] == ethernet_pkg::ETHERTYPE_IPV4;
    is_arp_request <= history == 64'h0001_0800_0604_0001;
    is_device_ip   <= history[31:0] == device_ip;
    is_version     <= history[7:0] == 8'h45;
    is_whole       <= history[13:0] == '0;
    is_udp         <= history[7:0] == ethernet_pkg::PROTOCOL_UDP;
    is_device_port <= history[15:0] == device_port;
  end

  // frame decision
  typedef enum logic [2:0] {KIND_NONE, KIND_ARP, KIND_IP, KIND_ACK, KIND_RESEND, KIND_REQUEST} kind_t;

  kind_t       kind;
  logic        rejected, malformed, started;
  logic [15:0] ip_length, udp_length;
  logic [19:0] checksum;
  logic [16:0] checksum_fold;
  logic [9:0]  op_bytes;
  logic        op_left;
  logic [10:0] frame_bytes;

  logic        mac_device;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] udp_payload, frame_needed, udp_expected;
  logic        lengths_match, request_shape, frame_complete;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      kind                  <= KIND_NONE;
      rejected              <= 1'b0;
      malformed             <= 1'b0;
      started               <= 1'b0;
      ip_length             <= '0;
      udp_length            <= '0;
      checksum              <= '0;
      checksum_fold         <= '0;
      op_bytes              <= '0;
      op_left               <= 1'b0;
      mac_device            <= 1'b0;
      source_mac            <= '0;
      source_ip             <= '0;
      source_port           <= '0;
      udp_payload           <= '0;
      frame_needed          <= '0;
      udp_expected          <= '0;
      lengths_match         <= 1'b0;
      request_shape         <= 1'b0;
      frame_complete        <= 1'b0;
      frame_bytes           <= '0;
      arp_request           <= 1'b0;
      arp_mac               <= '0;
      arp_ip                <= '0;
      acknowledge           <= 1'b0;
      resend                <= 1'b0;
      number                <= '0;
      stage_start           <= 1'b0;
      stage_write           <= 1'b0;
      stage_data            <= '0;
      stage_commit          <= 1'b0;
      stage_abort           <= 1'b0;
      stage_tag             <= '0;
      stage_count           <= '0;
      count_bad_frame       <= 1'b0;
      count_malformed       <= 1'b0;
      count_request_dropped <= 1'b0;
    end else begin
      arp_request           <= 1'b0;
      acknowledge           <= 1'b0;
      resend                <= 1'b0;
      stage_start           <= 1'b0;
      stage_write           <= 1'b0;
      stage_commit          <= 1'b0;
      stage_abort           <= 1'b0;
      count_bad_frame       <= 1'b0;
      count_malformed       <= 1'b0;
      count_request_dropped <= 1'b0;

      if (check_valid) begin
        frame_bytes <= check_position + 1'b1;

        // ethernet header
        if (at[5]) begin
          mac_device <= is_device_mac;
          if (!is_broadcast && !is_device_mac)
            rejected <= 1'b1;
        end
        if (at[11])
          source_mac <= field[47:0];
        if (at[13]) begin
          if (is_type_arp)
            kind <= KIND_ARP;
          else if (is_type_ip && mac_device)
            kind <= KIND_IP;
          else
            rejected <= 1'b1;
        end

        // arp request for the device address
        if (kind == KIND_ARP) begin
          if (at[21] && !is_arp_request)
            rejected <= 1'b1;
          if (at[27])
            arp_mac <= field[47:0];
          if (at[31])
            arp_ip <= field[31:0];
          if (at[41] && !is_device_ip)
            rejected <= 1'b1;
        end

        // ipv4 header, without options or fragments
        if (kind == KIND_IP) begin
          if (at[14] && !is_version)
            rejected <= 1'b1;
          if (at[17])
            ip_length <= field[15:0];
          if (at[21] && !is_whole)
            rejected <= 1'b1;
          if (at[23] && !is_udp)
            rejected <= 1'b1;
          if (at[29])
            source_ip <= field[31:0];
          if (at[33] && !is_device_ip)
            rejected <= 1'b1;
        end

        if (at[15])
          checksum <= {4'd0, field[15:0]};
        else if (header_word)
          checksum <= checksum + {4'd0, field[15:0]};
        if (at[34])
          checksum_fold <= {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};

        // a fold with a carry is at most 1000e, so the end-around carry never
        // makes ffff and only a fold of exactly ffff passes
        if (kind == KIND_IP && at[35] && checksum_fold != 17'h0ffff)
          rejected <= 1'b1;

        // udp header
        if (kind == KIND_IP) begin
          if (at[35])
            source_port <= field[15:0];
          if (at[37] && !is_device_port)
            rejected <= 1'b1;
          if (at[39])
            udp_length <= field[15:0];
        end

        // length checks, spread over the bytes before the datagram header
        if (at[20]) begin
          frame_needed <= ip_length + 16'd13;
          udp_expected <= ip_length - 16'd20;
        end
        frame_complete <= {5'd0, check_position} >= frame_needed;
        if (at[41]) begin
          lengths_match <= udp_length == udp_expected && udp_length >= 16'd16;
          udp_payload   <= udp_length - 16'd16;
        end
        if (at[43])
          request_shape <= udp_payload[2:0] == '0 && udp_payload != '0 && udp_payload <= 16'd512;

        // datagram header
        if (kind == KIND_IP && !rejected && at[49]) begin
          number      <= field[31:0];
          stage_tag   <= field[47:32];
          stage_count <= udp_payload[9:3];
          if (!lengths_match) begin
            rejected  <= 1'b1;
            malformed <= 1'b1;
          end else begin
            if (type_ack)
              kind <= KIND_ACK;
            else if (type_resend)
              kind <= KIND_RESEND;
            else if (!type_request) begin
              rejected  <= 1'b1;
              malformed <= 1'b1;
            end else if (!request_shape) begin
              rejected  <= 1'b1;
              malformed <= 1'b1;
            end else if (!stage_room) begin
              rejected              <= 1'b1;
              count_request_dropped <= 1'b1;
            end else begin
              kind        <= KIND_REQUEST;
              started     <= 1'b1;
              stage_start <= 1'b1;
              op_bytes    <= udp_payload[9:0];
              op_left     <= 1'b1;
            end
          end
        end

        // source of the request, three words ahead of the operations
        // the bytes of the first operation word end at 53, so these writes
        // never meet an operation write
        if (kind == KIND_REQUEST && (at[50] || at[51] || at[52])) begin
          stage_write <= 1'b1;
          stage_data  <= at[50] ? source_mac[47:16] : at[51] ? {source_mac[15:0], source_port} : source_ip;
        end

        // register operations, two words each
        // op_left stands for a nonzero op_bytes, which keeps the count's
        // compare off the stage data select
        if (kind == KIND_REQUEST && in_operations && op_left) begin
          op_bytes <= op_bytes - 1'b1;
          op_left  <= op_bytes != 10'd1;
          if (op_bytes[1:0] == 2'd1) begin
            stage_write <= 1'b1;
            stage_data  <= field[31:0];
          end
        end
      end

      // frame end
      if (check_end) begin
        kind      <= KIND_NONE;
        rejected  <= 1'b0;
        malformed <= 1'b0;
        started   <= 1'b0;

        if (!check_good)
          count_bad_frame <= 1'b1;
        else if (malformed || (kind == KIND_IP && !rejected && frame_bytes >= 11'd38))
          count_malformed <= 1'b1;

        if (check_good && !rejected && frame_complete) begin
          case (kind)
            KIND_ACK:     acknowledge  <= 1'b1;
            KIND_RESEND:  resend       <= 1'b1;
            KIND_REQUEST: stage_commit <= 1'b1;
            default: ;
          endcase
        end else if (started)
          stage_abort <= 1'b1;

        if (check_good && !rejected && kind == KIND_ARP && frame_bytes >= 11'd42)
          arp_request <= 1'b1;
      end

      // frame cut by an rx reset, dropped without a count
      if (entry_cut && !check_end) begin
        kind         <= KIND_NONE;
        rejected     <= 1'b0;
        malformed    <= 1'b0;
        started      <= 1'b0;
        stage_start  <= 1'b0;
        stage_write  <= 1'b0;
        stage_abort  <= started;
      end
    end
  end

endmodule
