module packet_transmit (
  input  logic        ethernet_clock,
  input  logic        ethernet_reset,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] device_port,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [15:0] session,

  input  logic        pending_valid,
  input  logic [2:0]  pending_kind,
  input  logic [8:0]  pending_words,
  input  logic [1:0]  pending_flags,
  input  logic [31:0] pending_sequence,
  input  logic [47:0] pending_mac,
  input  logic [31:0] pending_ip,
  output logic        take,

  output logic        reply_read,
  input  logic [32:0] reply_data,
  input  logic        reply_valid,
  input  logic        reply_open,

  output logic        data_next,
  output logic        data_missing,
  input  logic [31:0] data_word,
  input  logic        data_valid,
  input  logic        data_cut,

  output logic        block_read,
  input  logic [32:0] block_data,
  input  logic        block_valid,
  input  logic        block_open,

  output logic        frame_request,
  output logic [7:0]  frame_byte,
  output logic        frame_last,
  output logic        frame_abort,
  output logic        frame_reply,
  input  logic        byte_next
);

  import daq_pkg::*;
  import ethernet_pkg::*;

  typedef enum logic [2:0] {IDLE, COLLECT, PREPARE, SEND} state_t;
  typedef enum logic [1:0] {SOURCE_ARP, SOURCE_REPLY, SOURCE_DATA, SOURCE_BLOCK} source_t;

  state_t      state;
  logic        idle;
  source_t     source;
  logic [2:0]  step;

  // destination MAC, UDP port and IP, in the order a reply carries them
  logic [95:0] target;
  logic [47:0] target_mac;
  logic [15:0] target_port;
  logic [31:0] target_ip;

  assign {target_mac, target_port, target_ip} = target;

  logic [8:0]  payload_words;
  logic [7:0]  datagram_type, datagram_flags;
  logic [15:0] datagram_tag;
  logic [31:0] datagram_number;
  logic [15:0] ip_length, udp_length, identification;
  logic [17:0] sum_fixed, sum_address;
  logic [18:0] sum;
  logic [16:0] fold;
  logic [15:0] checksum;

  logic [399:0] header;
  logic [5:0]   group_left;
  logic         in_header, group_ending, more_words, last_byte;
  logic [31:0]  payload;
  logic [8:0]   words_left;
  logic [10:0]  remaining;

  logic        source_valid, source_open, collect_valid, collect_header, popped;
  logic [31:0] source_word;
  logic        load_word;
  logic        target_shift;
  logic [31:0] target_word;

  // idle follows state == IDLE as a register of its own, since take
  // reaches far into the sender's select stage
  assign take = idle && pending_valid;

  always_comb begin
    case (source)
      SOURCE_REPLY: source_valid = reply_valid;
      SOURCE_BLOCK: source_valid = block_valid;
      default:      source_valid = data_valid;
    endcase
  end

  always_comb begin
    case (source)
      SOURCE_REPLY: source_word = reply_data[31:0];
      SOURCE_BLOCK: source_word = block_data[31:0];
      default:      source_word = data_word;
    endcase
  end

  // the source words of a reply are judged from the reply fifos alone, to
  // keep the data stream out of these paths
  assign collect_valid  = source == SOURCE_REPLY ? reply_valid && !reply_data[32] : block_valid && !block_data[32];
  assign collect_header = source == SOURCE_REPLY ? reply_valid && reply_data[32] : block_valid && block_data[32];
  assign source_open    = source == SOURCE_REPLY ? reply_open : block_open;
  assign popped         = reply_read || block_read;
  assign frame_reply    = source == SOURCE_REPLY && !idle;

  // bytes go out in groups, the header and then one group per payload word;
  // the flags for a group's last byte and the frame's last byte are kept
  // ahead in registers, as the mac asks for every byte without a pause
  assign frame_byte = in_header ? header[399:392] : payload[31:24];
  assign frame_last = last_byte;

  assign load_word = byte_next && group_ending && more_words;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      state           <= IDLE;
      idle            <= 1'b1;
      source          <= SOURCE_ARP;
      step            <= '0;
      target          <= '0;
      target_shift    <= 1'b0;
      target_word     <= '0;
      payload_words   <= '0;
      datagram_type   <= '0;
      datagram_flags  <= '0;
      datagram_tag    <= '0;
      datagram_number <= '0;
      ip_length       <= '0;
      udp_length      <= '0;
      identification  <= '0;
      sum_fixed       <= '0;
      sum_address     <= '0;
      sum             <= '0;
      fold            <= '0;
      checksum        <= '0;
      header          <= '0;
      group_left      <= '0;
      in_header       <= 1'b0;
      group_ending    <= 1'b0;
      more_words      <= 1'b0;
      last_byte       <= 1'b0;
      payload         <= '0;
      words_left      <= '0;
      remaining       <= '0;
      frame_request   <= 1'b0;
      frame_abort     <= 1'b0;
      reply_read      <= 1'b0;
      block_read      <= 1'b0;
      data_next       <= 1'b0;
      data_missing    <= 1'b0;
    end else begin
      reply_read   <= 1'b0;
      block_read   <= 1'b0;
      data_next    <= 1'b0;
      data_missing <= 1'b0;

      case (state)
        // the frame chosen by the select stage
        IDLE: begin
          step <= '0;
          if (pending_valid) begin
            state           <= PREPARE;
            idle            <= 1'b0;
            datagram_flags  <= '0;
            datagram_tag    <= '0;
            datagram_number <= '0;
            target          <= {host_mac, host_port, host_ip};
            case (pending_kind)
              FRAME_ARP: begin
                source <= SOURCE_ARP;
                target <= {pending_mac, host_port, pending_ip};
              end
              FRAME_REPLY: begin
                state         <= COLLECT;
                source        <= SOURCE_REPLY;
                reply_read    <= 1'b1;
                payload_words <= {1'b0, reply_data[22:16], 1'b0};
                datagram_type <= DGRAM_REPLY;
                datagram_tag  <= reply_data[15:0];
              end
              FRAME_BLOCK: begin
                state         <= COLLECT;
                source        <= SOURCE_BLOCK;
                block_read    <= 1'b1;
                payload_words <= {1'b0, block_data[23:16]} + 9'd1;
                datagram_type <= DGRAM_BLOCK;
                datagram_tag  <= block_data[15:0];
              end
              default: begin
                source          <= SOURCE_DATA;
                payload_words   <= pending_words;
                datagram_type   <= DGRAM_DATA;
                datagram_flags  <= {6'd0, pending_flags};
                datagram_tag    <= session;
                datagram_number <= pending_sequence;
              end
            endcase
          end else begin
            // a stray word at a fifo head is dropped
            if (reply_valid && !reply_data[32] && !reply_read)
              reply_read <= 1'b1;
            if (block_valid && !block_data[32] && !block_read)
              block_read <= 1'b1;
          end
        end

        // reply destination
        // a sys reset empties the fifo, and the frame is then dropped before
        // it starts, as it is when a header shows where a word was due
        COLLECT:
          if (!source_open || (collect_header && !popped)) begin
            state <= IDLE;
            idle  <= 1'b1;
          end else if (collect_valid && !popped) begin
            step <= step + 1'b1;
            if (step == 3'd2) begin
              step  <= '0;
              state <= PREPARE;
            end
            if (source == SOURCE_REPLY)
              reply_read <= 1'b1;
            else
              block_read <= 1'b1;
          end

        // lengths and header checksum
        PREPARE: begin
          step <= step + 1'b1;
          case (step)
            3'd0: begin
              udp_length <= 16'd16 + {5'd0, payload_words, 2'd0};
              ip_length  <= 16'd36 + {5'd0, payload_words, 2'd0};
            end
            3'd1: begin
              sum_fixed   <= 18'h0c511 + {2'd0, ip_length} + {2'd0, identification};
              sum_address <= {2'd0, device_ip[31:16]} + {2'd0, device_ip[15:0]} + {2'd0, target_ip[31:16]} + {2'd0, target_ip[15:0]};
            end
            3'd2: sum      <= {1'b0, sum_fixed} + {1'b0, sum_address};
            3'd3: fold     <= {1'b0, sum[15:0]} + {14'd0, sum[18:16]};
            3'd4: checksum <= ~(fold[15:0] + {15'd0, fold[16]});
            default: begin
              if (source == SOURCE_ARP) begin
                header <= {target_mac, device_mac, ethernet_pkg::ETHERTYPE_ARP,
                           16'h0001, ethernet_pkg::ETHERTYPE_IPV4, 8'd6, 8'd4, 16'h0002,
                           device_mac, device_ip, target_mac, target_ip, 64'd0};
                group_left  <= 6'd42;
                remaining   <= 11'd42;
                words_left  <= '0;
                more_words  <= 1'b0;
              end else begin
                header <= {target_mac, device_mac, ethernet_pkg::ETHERTYPE_IPV4,
                           8'h45, 8'h00, ip_length, identification, 16'h4000, 8'h40, ethernet_pkg::PROTOCOL_UDP,
                           checksum, device_ip, target_ip,
                           device_port, target_port, udp_length, 16'h0000,
                           datagram_type, datagram_flags, datagram_tag, datagram_number};
                group_left     <= 6'd50;
                remaining      <= 11'd50 + {payload_words, 2'd0};
                words_left     <= payload_words;
                more_words     <= payload_words != '0;
                identification <= identification + 1'b1;
              end
              in_header     <= 1'b1;
              group_ending  <= 1'b0;
              last_byte     <= 1'b0;
              frame_abort   <= 1'b0;
              frame_request <= 1'b1;
              state         <= SEND;
            end
          endcase
        end

        // a data frame cut by a reset of the fragment buffer is spoiled whole
        SEND: begin
          if (source == SOURCE_DATA && data_cut)
            frame_abort <= 1'b1;
          if (byte_next) begin
            remaining    <= remaining - 1'b1;
            last_byte    <= remaining == 11'd2;
            header       <= {header[391:0], 8'd0};
            group_ending <= group_left == 6'd2;
            if (group_ending) begin
              in_header  <= 1'b0;
              group_left <= 6'd4;
            end else begin
              group_left <= group_left - 1'b1;
              if (!in_header)
                payload <= {payload[23:0], 8'd0};
            end
            if (last_byte) begin
              frame_request <= 1'b0;
              state         <= IDLE;
              idle          <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
          idle  <= 1'b1;
        end
      endcase

      // destination words
      // each word is shifted in a cycle after it is taken, which keeps the
      // fifo flags off the enables of the 96 target bits; the address is
      // first read in the second preparing cycle
      target_shift <= state == COLLECT && source_open && collect_valid && !popped;
      target_word  <= source == SOURCE_REPLY ? reply_data[31:0] : block_data[31:0];
      if (target_shift)
        target <= {target[63:0], target_word};

      // next payload word
      // a word missing after a reset of the system side is sent as zero, and
      // the frame is marked so that its check sequence is spoiled
      if (load_word) begin
        payload    <= source_valid ? source_word : 32'd0;
        words_left <= words_left - 1'b1;
        more_words <= words_left != 9'd1;
        if (!source_valid)
          frame_abort <= 1'b1;
        case (source)
          SOURCE_REPLY: reply_read <= source_valid;
          SOURCE_BLOCK: block_read <= source_valid;
          default: begin
            data_next    <= 1'b1;
            data_missing <= !source_valid;
          end
        endcase
      end
    end
  end

endmodule
