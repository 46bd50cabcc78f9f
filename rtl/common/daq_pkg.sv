package daq_pkg;

  localparam int LINKS = 32;

  // front-end word types, bits 31-29
  localparam logic [2:0] TYPE_HEADER      = 3'b001;
  localparam logic [2:0] TYPE_MEASUREMENT = 3'b010;
  localparam logic [2:0] TYPE_FE_ERROR    = 3'b011;
  localparam logic [2:0] TYPE_TRAILER     = 3'b100;
  localparam logic [2:0] TYPE_ERROR       = 3'b101;

  // concentrator words, bits 31-28
  localparam logic [3:0] NIBBLE_SUMMARY   = 4'hc;
  localparam logic [3:0] NIBBLE_WARNING   = 4'hd;
  localparam logic [3:0] NIBBLE_FRAGMENT  = 4'he;
  localparam logic [3:0] NIBBLE_TRAILER   = 4'hf;

  // error codes
  localparam logic [3:0] ERR_TIMEOUT      = 4'd1;
  localparam logic [3:0] ERR_MISALIGNED   = 4'd2;
  localparam logic [3:0] ERR_FIFO_FULL    = 4'd3;
  localparam logic [3:0] ERR_MAX_WORDS    = 4'd4;
  localparam logic [3:0] ERR_UNLOCK       = 4'd5;
  localparam logic [3:0] ERR_PARITY       = 4'd6;
  localparam logic [3:0] ERR_FORMAT       = 4'd7;
  localparam logic [3:0] ERR_BEYOND       = 4'd8;
  localparam logic [3:0] ERR_SLOW_LINK    = 4'd9;
  localparam logic [3:0] ERR_RESYNC_CUT   = 4'd10;
  localparam logic [3:0] ERR_DROPPED      = 4'd11;

  // format causes
  localparam logic [7:0] FORMAT_ASSEMBLY  = 8'd1;
  localparam logic [7:0] FORMAT_TYPE      = 8'd2;
  localparam logic [7:0] FORMAT_ORDER     = 8'd3;
  localparam logic [7:0] FORMAT_HEADER    = 8'd4;
  localparam logic [7:0] FORMAT_EVENT     = 8'd5;
  localparam logic [7:0] FORMAT_COUNT     = 8'd6;

  // warning kinds
  localparam logic [3:0] WARN_ALMOST_FULL = 4'd1;
  localparam logic [3:0] WARN_TRIGGER     = 4'd2;

  // input fifo entry flags
  localparam int FLAG_LAST  = 32;
  localparam int FLAG_ERROR = 33;
  localparam int FLAG_BLOCK = 34;

  // read side status
  localparam logic [1:0] STATUS_EMPTY  = 2'd0;
  localparam logic [1:0] STATUS_MATCH  = 2'd1;
  localparam logic [1:0] STATUS_AHEAD  = 2'd2;
  localparam logic [1:0] STATUS_BEYOND = 2'd3;

  // broadcast commands
  localparam logic [3:0] COMMAND_BUNCH_RESET = 4'd1;
  localparam logic [3:0] COMMAND_EVENT_RESET = 4'd2;
  localparam logic [3:0] COMMAND_RESYNC      = 4'd3;

  localparam int BUNCHES = 3564;
  localparam int STALE_LIMIT = 256;

  // datagram types
  localparam logic [7:0] DGRAM_DATA       = 8'd1;
  localparam logic [7:0] DGRAM_ACK        = 8'd2;
  localparam logic [7:0] DGRAM_RESEND     = 8'd3;
  localparam logic [7:0] DGRAM_REQUEST    = 8'd4;
  localparam logic [7:0] DGRAM_REPLY      = 8'd5;
  localparam logic [7:0] DGRAM_BLOCK      = 8'd6;

  localparam int DATAGRAM_WORDS = 366;
  localparam logic [15:0] UDP_PORT_DEFAULT = 16'd50000;

  // register opcodes
  localparam logic [7:0] OP_READ  = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_BLOCK = 8'd3;

  // register map
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_CONTROL       = 16'h0002;
  localparam logic [15:0] REG_STATUS        = 16'h0003;
  localparam logic [15:0] REG_LINK_LOCKED   = 16'h0004;
  localparam logic [15:0] REG_LINK_BLOCKED  = 16'h0005;
  localparam logic [15:0] REG_LINK_ENABLE   = 16'h0006;
  localparam logic [15:0] REG_LINK_TIMEOUT  = 16'h0010;
  localparam logic [15:0] REG_MAX_WORDS     = 16'h0011;
  localparam logic [15:0] REG_ALMOST_FULL   = 16'h0012;
  localparam logic [15:0] REG_LOCK_LIMIT    = 16'h0013;
  localparam logic [15:0] REG_WAIT_CREDIT   = 16'h0014;
  localparam logic [15:0] REG_WAIT_BURST    = 16'h0015;
  localparam logic [15:0] REG_REJOIN_MARGIN = 16'h0016;
  localparam logic [15:0] REG_TRIGGER_WARN  = 16'h0017;
  localparam logic [15:0] REG_HOST_MAC_HIGH = 16'h0020;
  localparam logic [15:0] REG_HOST_MAC_LOW  = 16'h0021;
  localparam logic [15:0] REG_HOST_IP       = 16'h0022;
  localparam logic [15:0] REG_HOST_PORT     = 16'h0023;
  localparam logic [15:0] REG_DEVICE_IP     = 16'h0024;
  localparam logic [15:0] REG_DEVICE_MAC_HIGH = 16'h0025;
  localparam logic [15:0] REG_DEVICE_MAC_LOW  = 16'h0026;
  localparam logic [15:0] REG_RESEND_TIMEOUT  = 16'h0028;

  localparam logic [31:0] ID_VALUE = 32'h48444151;

  // register defaults
  localparam logic [19:0] LINK_TIMEOUT_DEFAULT  = 20'd780;
  localparam logic [11:0] MAX_WORDS_DEFAULT     = 12'd256;
  localparam logic [10:0] ALMOST_FULL_DEFAULT   = 11'd768;
  localparam logic [3:0]  LOCK_LIMIT_DEFAULT    = 4'd4;
  localparam logic [19:0] WAIT_CREDIT_DEFAULT   = 20'd600;
  localparam logic [19:0] WAIT_BURST_DEFAULT    = 20'd12000;
  localparam logic [11:0] REJOIN_MARGIN_DEFAULT = 12'd8;
  localparam logic [8:0]  TRIGGER_WARN_DEFAULT  = 9'd48;

endpackage
