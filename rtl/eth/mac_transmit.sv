module mac_transmit
  import ethernet_pkg::*;
(
  input  logic       ethernet_clock,
  input  logic       ethernet_reset,

  input  logic       frame_request,
  input  logic [7:0] frame_byte,
  input  logic       frame_last,
  input  logic       frame_abort,
  input  logic       frame_reply,
  output logic       byte_next,
  output logic       reply_on_line,

  output logic [7:0] transmit_byte,
  output logic       transmit_enable
);

  localparam int MINIMUM_BYTES = 60;
  localparam int GAP_BYTES     = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, CHECK, GAP} state_t;

  state_t      state;
  logic [3:0]  step;
  logic [5:0]  length;
  logic [31:0] crc;

  assign byte_next = state == DATA;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      state           <= IDLE;
      step            <= '0;
      length          <= '0;
      crc             <= '1;
      transmit_byte   <= '0;
      transmit_enable <= 1'b0;
      reply_on_line   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          transmit_byte <= '0;
          if (frame_request) begin
            state           <= PREAMBLE;
            step            <= '0;
            transmit_enable <= 1'b1;
            transmit_byte   <= 8'h55;
            reply_on_line   <= frame_reply;
          end
        end

        // six more preamble bytes, then the start delimiter
        PREAMBLE: begin
          step          <= step + 1'b1;
          transmit_byte <= step == 4'd6 ? 8'hd5 : 8'h55;
          if (step == 4'd6) begin
            state  <= DATA;
            length <= '0;
            crc    <= '1;
          end
        end

        DATA: begin
          transmit_byte <= frame_byte;
          crc           <= crc32_byte(crc, frame_byte);
          if (length != '1)
            length <= length + 1'b1;
          if (frame_last) begin
            step  <= '0;
            if (length >= 6'(MINIMUM_BYTES - 1))
              state <= CHECK;
            else
              state <= PAD;
          end
        end

        PAD: begin
          transmit_byte <= '0;
          crc           <= crc32_byte(crc, 8'd0);
          length        <= length + 1'b1;
          if (length == 6'(MINIMUM_BYTES - 1))
            state <= CHECK;
        end

        CHECK: begin
          transmit_byte <= frame_abort ? crc[7:0] : ~crc[7:0];
          crc           <= {8'd0, crc[31:8]};
          step          <= step + 1'b1;
          if (step == 4'd3) begin
            state         <= GAP;
            step          <= '0;
            reply_on_line <= 1'b0;
          end
        end

        GAP: begin
          transmit_enable <= 1'b0;
          transmit_byte   <= '0;
          step            <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 1))
            state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
