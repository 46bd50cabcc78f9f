package register_map_pkg;

  // addresses beyond daq_pkg
  localparam logic [15:0] REG_COMMAND_PHASE    = 16'h0018;
  localparam logic [15:0] REG_UDP_PORT         = 16'h0027;
  localparam logic [15:0] REG_SESSION          = 16'h0029;
  localparam logic [15:0] REG_WINDOW_BASE      = 16'h002a;
  localparam logic [15:0] REG_WINDOW_NEXT      = 16'h002b;
  localparam logic [15:0] REG_SEQUENCE_START   = 16'h002c;
  localparam logic [15:0] REG_WARNING_SET      = 16'h0030;
  localparam logic [15:0] REG_WARNING_CLEAR    = 16'h0031;
  localparam logic [15:0] REG_BUSY_SET         = 16'h0032;
  localparam logic [15:0] REG_BUSY_CLEAR       = 16'h0033;
  localparam logic [15:0] REG_FULL_LINKS_SET   = 16'h0034;
  localparam logic [15:0] REG_FULL_LINKS_CLEAR = 16'h0035;
  localparam logic [15:0] REG_FULL_EVENTS      = 16'h0036;
  localparam logic [15:0] REG_FULL_EVENTS_ACTIVE = 16'h0037;
  localparam logic [15:0] REG_EVENT_NUMBER     = 16'h0038;
  localparam logic [15:0] REG_TRIGGER_PEAK     = 16'h0039;

  localparam logic [31:0] VERSION_VALUE = 32'h00010003;

  // CONTROL bits
  localparam int CONTROL_RESYNC           = 0;
  localparam int CONTROL_COUNTER_CLEAR    = 1;
  localparam int CONTROL_RESET_FIRST      = 2;
  localparam int CONTROL_SPY_ENABLE       = 16;
  localparam int CONTROL_PLAYBACK_ENABLE  = 17;

  // domain reset requests, CONTROL bits 2 to 10 in order
  localparam int DOMAINS = 9;
  localparam int DOMAIN_SAMPLE_LEFT  = 0;
  localparam int DOMAIN_SAMPLE_RIGHT = 1;
  localparam int DOMAIN_TRACK_LEFT   = 2;
  localparam int DOMAIN_TRACK_RIGHT  = 3;
  localparam int DOMAIN_SYSTEM       = 4;
  localparam int DOMAIN_MACHINE      = 5;
  localparam int DOMAIN_ETHERNET     = 6;
  localparam int DOMAIN_RECEIVE      = 7;
  localparam int DOMAIN_SDRAM        = 8;

  // these resets wait until the reply to the writing request has left
  localparam logic [DOMAINS-1:0] DEFERRED_DOMAINS = 9'b0_1101_0000;

  // other defaults
  localparam logic [47:0] HOST_MAC_DEFAULT         = 48'h0;
  localparam logic [31:0] HOST_IP_DEFAULT          = 32'h0;
  localparam logic [15:0] HOST_PORT_DEFAULT        = 16'h0;
  localparam logic [31:0] DEVICE_IP_DEFAULT        = 32'h0a000002;
  localparam logic [47:0] DEVICE_MAC_DEFAULT       = 48'h0248_44415100;
  localparam logic [31:0] RESEND_TIMEOUT_DEFAULT   = 32'd62500;
  localparam logic [31:0] LINK_ENABLE_DEFAULT      = 32'hffffffff;
  localparam logic [8:0]  WARNING_SET_DEFAULT      = 9'd49;
  localparam logic [8:0]  WARNING_CLEAR_DEFAULT    = 9'd32;
  localparam logic [8:0]  BUSY_SET_DEFAULT         = 9'd72;
  localparam logic [8:0]  BUSY_CLEAR_DEFAULT       = 9'd56;
  localparam logic [5:0]  FULL_LINKS_SET_DEFAULT   = 6'd1;
  localparam logic [5:0]  FULL_LINKS_CLEAR_DEFAULT = 6'd0;
  localparam logic [7:0]  FULL_EVENTS_DEFAULT      = 8'd0;
  localparam logic [7:0]  FULL_EVENTS_LIMIT        = 8'd14;

  // FULL_EVENTS bound: room above ALMOST_FULL in largest events, less the
  // events that arrive before the trigger stops
  localparam int RUN_ROOM      = 1007;
  localparam int LARGEST_EVENT = 13;
  localparam int LATE_EVENTS   = 4;

  // quasi-static setting groups, one per destination clock
  // two writes of a group are carried out at least this many sys cycles apart
  localparam int SETTING_SPACING = 4;
  localparam int GROUP_TRACK     = 0;
  localparam int GROUP_MACHINE   = 1;
  localparam int GROUP_SDRAM     = 2;

  // ranges served by other units
  // both take address bits 15 to 4
  function automatic logic counter_range(input logic [11:0] block);
    return block == 12'h005 || block[11:2] == 10'h008 || block[11:5] == 7'h08;
  endfunction

  function automatic logic sdram_range(input logic [11:0] block);
    return block == 12'h004 || block[11:4] == 8'h01;
  endfunction

  function automatic logic [2:0] setting_group(input logic [15:0] address);
    logic [2:0] group = '0;
    group[GROUP_TRACK]   = address == daq_pkg::REG_MAX_WORDS || address == daq_pkg::REG_LOCK_LIMIT;
    group[GROUP_MACHINE] = address == REG_COMMAND_PHASE;
    // SPY_START, SPY_END, SPY_MODE and PLAYBACK_START to PLAYBACK_REPEAT
    group[GROUP_SDRAM]   = (address[15:2] == 14'h0010 && address[1:0] != 2'd3) || address[15:2] == 14'h0012;
    return group;
  endfunction

endpackage
