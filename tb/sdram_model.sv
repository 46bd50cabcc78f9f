`timescale 1ns / 1ps

// The default delays are 3.0 ns of FPGA output delay and 0.5 ns of trace to
// the part, and 0.5 ns of trace back. A delay of half the clock period or
// more swallows the clock, because the delayed assigns are inertial.
module sdram_model #(
  parameter bit  STOP_ON_ERROR = 1'b1,
  parameter real BOARD_DELAY   = 3.5,
  parameter real RETURN_DELAY  = 0.5
) (
  input  logic        clock,
  input  logic        clock_enable,
  input  logic        chip_select_n,
  input  logic        row_strobe_n,
  input  logic        column_strobe_n,
  input  logic        write_enable_n,
  input  logic [11:0] address,
  input  logic [1:0]  bank,
  input  logic [3:0]  mask,
  inout  wire  [31:0] data
);

  // pins as the part sees them, after the FPGA output delay and the trace
  wire        clock_in, enable_in, select_in, row_in, column_in, write_in;
  wire [11:0] address_in;
  wire [1:0]  bank_in;
  wire [3:0]  mask_in;
  wire [31:0] data_in;

  assign #(BOARD_DELAY) clock_in = clock;
  assign #(BOARD_DELAY) {enable_in, select_in, row_in, column_in, write_in} =
    {clock_enable, chip_select_n, row_strobe_n, column_strobe_n, write_enable_n};
  assign #(BOARD_DELAY) address_in = address;
  assign #(BOARD_DELAY) bank_in = bank;
  assign #(BOARD_DELAY) mask_in = mask;
  assign #(BOARD_DELAY) data_in = data;

  // assumed part figures of a -7 grade 256 Mb x32 SDR SDRAM at 100 MHz, in ns
  // unless named otherwise. The interface specification's SDRAM timing budget
  // gives all of them but tRRD (BANK_TO_BANK) and the tRAS maximum.
  localparam real POWER_UP         = 200000.0;
  localparam int  INIT_REFRESHES   = 2;
  localparam int  MODE_CYCLES      = 2;
  localparam real ROW_TO_COLUMN    = 20.0;
  localparam real PRECHARGE_TIME   = 20.0;
  localparam real ACTIVE_MIN       = 42.0;
  localparam real ACTIVE_MAX       = 100000.0;
  localparam real ROW_CYCLE        = 63.0;
  localparam real BANK_TO_BANK     = 15.0;
  localparam real WRITE_RECOVERY   = 15.0;
  localparam real REFRESH_TIME     = 70.0;
  localparam real REFRESH_INTERVAL = 64.0e6 / 8192.0;
  localparam real ACCESS_TIME      = 6.0;
  localparam real OUTPUT_HOLD      = 2.7;
  localparam real INPUT_SETUP      = 1.5;
  localparam real INPUT_HOLD       = 0.8;

  localparam real SLACK = 0.01;

  localparam logic [2:0] ACTIVATE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000, TERMINATE = 3'b110, NOP = 3'b111;

  logic [31:0] memory [0:(1<<23)-1];

  // mode register
  int latency = 2;
  int burst = 8;
  bit interleaved = 1'b0;
  bit single_writes = 1'b0;

  // results seen by the benches
  int      errors = 0;
  int      refreshes = 0;
  realtime longest_refresh_gap = 0.0;
  bit      ready = 1'b0;

  // bank state
  bit          row_open [0:3];
  logic [11:0] open_row [0:3];
  realtime     activated [0:3];
  realtime     precharged [0:3];
  realtime     written [0:3];
  bit          auto_pending [0:3];
  realtime     auto_start [0:3];
  bit          long_reported [0:3];

  // command history
  longint  cycle = 0;
  realtime first_edge = -1.0;
  realtime refreshed = -1.0e9;
  longint  mode_cycle = -100;
  realtime last_refresh = -1.0;
  bit      late_reported = 1'b0;
  bit      powered = 1'b0;
  bit      precharged_all = 1'b0;
  int      init_refreshes = 0;
  bit      mode_loaded = 1'b0;
  bit      suspend_reported = 1'b0;
  realtime control_changed = -1.0e9;
  realtime data_changed = -1.0e9;
  realtime last_edge = -1.0e9;
  bit      write_edge = 1'b0;

  // burst in progress
  bit          reading = 1'b0;
  bit          writing = 1'b0;
  logic [1:0]  burst_bank;
  logic [22:0] burst_start;
  int          burst_beat = 0;
  int          burst_length = 0;
  bit          burst_auto = 1'b0;

  // read pipeline, slot n holds the word taken at the edge n cycles ahead
  logic [31:0] slot_word [0:7];
  bit          slot_valid [0:7];
  logic [3:0]  mask_history [0:2];

  logic [31:0] drive_word = 32'd0;
  logic [3:0]  drive_lanes = 4'd0;

  // efficiency counts, taken while measuring is set
  bit      measuring = 1'b0;
  longint  measured_cycles = 0;
  longint  data_cycles = 0;
  longint  busy_cycles = 0;
  longint  measured_refreshes = 0;
  longint  measured_activates = 0;
  realtime busy_until = 0.0;

  for (genvar lane = 0; lane < 4; lane++)
    assign data[8*lane +: 8] = drive_lanes[lane] ? drive_word[8*lane +: 8] : 8'bz;

  initial begin
    for (int index = 0; index < 4; index++) begin
      row_open[index] = 1'b0;
      open_row[index] = 12'd0;
      activated[index] = -1.0e9;
      precharged[index] = -1.0e9;
      written[index] = -1.0e9;
      auto_pending[index] = 1'b0;
      auto_start[index] = -1.0e9;
      long_reported[index] = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      slot_word[index] = 32'd0;
      slot_valid[index] = 1'b0;
    end
    for (int index = 0; index < 3; index++) mask_history[index] = 4'hf;
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("sdram: error at %0.3f us: %s", $realtime / 1000.0, text);
    if (STOP_ON_ERROR) $fatal(1, "sdram: timing violation");
  endtask

  task automatic final_check();
    if (mode_loaded && $realtime - last_refresh > REFRESH_INTERVAL)
      error("no refresh at the end of the run");
  endtask

  task automatic start_measure();
    measuring = 1'b1;
    measured_cycles = 0;
    data_cycles = 0;
    busy_cycles = 0;
    measured_refreshes = 0;
    measured_activates = 0;
  endtask

  function automatic bit since(input realtime start, input real minimum);
    return $realtime - start >= minimum - SLACK;
  endfunction

  function automatic logic [22:0] beat_address(input logic [22:0] start, input int beat);
    logic [8:0] column, offset;

    offset = 9'(beat);
    if (burst >= 512) column = start[8:0] + offset;
    else if (interleaved) column = (start[8:0] & ~9'(burst - 1)) | ((start[8:0] ^ offset) & 9'(burst - 1));
    else column = (start[8:0] & ~9'(burst - 1)) | ((start[8:0] + offset) & 9'(burst - 1));
    return {start[22:9], column};
  endfunction

  // internal precharge of an auto precharge burst
  task automatic start_auto(input int target, input realtime start);
    if (start - activated[target] < ACTIVE_MIN - SLACK)
      error($sformatf("auto precharge of bank %0d %0.1f ns after its activate", target, start - activated[target]));
    row_open[target] = 1'b0;
    auto_pending[target] = 1'b1;
    auto_start[target] = start;
    precharged[target] = start;
    if (busy_until < start + PRECHARGE_TIME) busy_until = start + PRECHARGE_TIME;
  endtask

  task automatic end_burst(input realtime last_beat);
    if (writing) written[burst_bank] = last_beat;
    if (burst_auto) begin
      if (writing) start_auto(burst_bank, last_beat + WRITE_RECOVERY);
      else start_auto(burst_bank, last_beat + 10.0);
    end
    reading = 1'b0;
    writing = 1'b0;
    burst_auto = 1'b0;
  endtask

  task automatic check_idle(input string what);
    for (int index = 0; index < 4; index++) begin
      if (row_open[index]) error($sformatf("%s with bank %0d open", what, index));
      else if (!since(precharged[index], PRECHARGE_TIME))
        error($sformatf("%s %0.1f ns after the precharge of bank %0d", what, $realtime - precharged[index], index));
    end
    if (reading || writing) error($sformatf("%s during a burst", what));
  endtask

  task automatic close_bank(input int target);
    if (!since(activated[target], ACTIVE_MIN))
      error($sformatf("precharge of bank %0d %0.1f ns after its activate", target, $realtime - activated[target]));
    if (!since(written[target], WRITE_RECOVERY))
      error($sformatf("precharge of bank %0d %0.1f ns after write data", target, $realtime - written[target]));
    row_open[target] = 1'b0;
    precharged[target] = $realtime;
  endtask

  task automatic command(input logic [2:0] code);
    if (!powered) begin
      if ($realtime - first_edge < POWER_UP - SLACK)
        error($sformatf("command %b %0.3f us after the first clock, before the power-up wait", code,
                        ($realtime - first_edge) / 1000.0));
      powered = 1'b1;
    end
    if (!precharged_all && !(code == PRECHARGE && address_in[10]))
      error($sformatf("command %b before the precharge of all banks that starts the initialisation", code));
    if (cycle - mode_cycle < MODE_CYCLES)
      error($sformatf("command %b %0d cycles after the mode register load", code, cycle - mode_cycle));
    if (code != TERMINATE && !since(refreshed, REFRESH_TIME))
      error($sformatf("command %b %0.1f ns after a refresh", code, $realtime - refreshed));
    if (code != PRECHARGE && code != REFRESH && code != MODE && code != TERMINATE && !ready)
      error($sformatf("command %b before the initialisation has finished", code));

    case (code)
      ACTIVATE: begin
        if (auto_pending[bank_in] && !since(auto_start[bank_in], PRECHARGE_TIME))
          error($sformatf("activate of bank %0d during its auto precharge", bank_in));
        if (row_open[bank_in]) error($sformatf("activate of bank %0d with a row open", bank_in));
        if (!since(precharged[bank_in], PRECHARGE_TIME))
          error($sformatf("activate of bank %0d %0.1f ns after its precharge", bank_in, $realtime - precharged[bank_in]));
        if (!since(activated[bank_in], ROW_CYCLE))
          error($sformatf("activate of bank %0d %0.1f ns after its last activate", bank_in, $realtime - activated[bank_in]));
        for (int index = 0; index < 4; index++)
          if (index != bank_in && !since(activated[index], BANK_TO_BANK))
            error($sformatf("activate of bank %0d %0.1f ns after the activate of bank %0d", bank_in,
                            $realtime - activated[index], index));
        row_open[bank_in] = 1'b1;
        open_row[bank_in] = address_in;
        activated[bank_in] = $realtime;
        written[bank_in] = -1.0e9;
        auto_pending[bank_in] = 1'b0;
        long_reported[bank_in] = 1'b0;
        if (measuring) measured_activates++;
        if (busy_until < $realtime + ROW_TO_COLUMN) busy_until = $realtime + ROW_TO_COLUMN;
      end

      READ, WRITE: begin
        if (!row_open[bank_in]) error($sformatf("access to bank %0d without an open row", bank_in));
        else if (!since(activated[bank_in], ROW_TO_COLUMN))
          error($sformatf("access to bank %0d %0.1f ns after its activate", bank_in, $realtime - activated[bank_in]));
        if ((reading || writing) && burst_auto)
          error("burst with auto precharge interrupted");
        if (reading || writing) end_burst($realtime - 10.0);
        burst_bank = bank_in;
        burst_start = {bank_in, open_row[bank_in], address_in[8:0]};
        burst_beat = 0;
        burst_length = code == WRITE && single_writes ? 1 : burst;
        burst_auto = address_in[10];
        reading = code == READ;
        writing = code == WRITE;
        if (code == READ && busy_until < $realtime + 10.0 * latency) busy_until = $realtime + 10.0 * latency;
      end

      PRECHARGE: begin
        if (address_in[10]) precharged_all = 1'b1;
        if ((reading || writing) && (address_in[10] || bank_in == burst_bank)) begin
          if (burst_auto) error("precharge during a burst with auto precharge");
          end_burst($realtime - 10.0);
        end
        // bank states are unknown until the initialisation ends, so every
        // precharge then starts its tRP
        for (int index = 0; index < 4; index++)
          if ((address_in[10] || bank_in == index) && row_open[index]) close_bank(index);
          else if ((address_in[10] || bank_in == index) && !ready) precharged[index] = $realtime;
        if (busy_until < $realtime + PRECHARGE_TIME) busy_until = $realtime + PRECHARGE_TIME;
      end

      REFRESH: begin
        check_idle("refresh");
        if (last_refresh >= 0.0 && ready) begin
          if ($realtime - last_refresh > longest_refresh_gap) longest_refresh_gap = $realtime - last_refresh;
          if ($realtime - last_refresh > REFRESH_INTERVAL + SLACK && !late_reported)
            error($sformatf("%0.3f us between refreshes", ($realtime - last_refresh) / 1000.0));
        end
        late_reported = 1'b0;
        last_refresh = $realtime;
        refreshed = $realtime;
        refreshes++;
        if (!ready) init_refreshes++;
        if (measuring) measured_refreshes++;
        if (busy_until < $realtime + REFRESH_TIME) busy_until = $realtime + REFRESH_TIME;
      end

      MODE: begin
        check_idle("mode register load");
        if (address_in[11:10] != 2'b00 || address_in[8:7] != 2'b00)
          error($sformatf("reserved mode register bits set in %h", address_in));
        if (address_in[6:4] != 3'd2 && address_in[6:4] != 3'd3)
          error($sformatf("cas latency %0d", address_in[6:4]));
        if (address_in[2:0] == 3'd4 || address_in[2:0] == 3'd5 || address_in[2:0] == 3'd6)
          error($sformatf("reserved burst length code %0d", address_in[2:0]));
        if (address_in[2:0] == 3'd7 && address_in[3])
          error("full page burst with interleaved order");
        latency = address_in[6:4];
        burst = address_in[2:0] == 3'd7 ? 512 : 1 << address_in[2:0];
        interleaved = address_in[3];
        single_writes = address_in[9];
        mode_loaded = 1'b1;
        mode_cycle = cycle;
        if (busy_until < $realtime + 10.0 * MODE_CYCLES) busy_until = $realtime + 10.0 * MODE_CYCLES;
      end

      TERMINATE: begin
        if (burst_auto && (reading || writing)) error("burst terminate of a burst with auto precharge");
        if (reading || writing) end_burst($realtime - 10.0);
      end

      default: ;
    endcase

    if (!ready && mode_loaded && init_refreshes >= INIT_REFRESHES) ready = 1'b1;
  endtask

  always @(posedge clock_in) begin
    logic [2:0]  code;
    logic [22:0] location;
    logic [31:0] word;
    logic [3:0]  pins;
    logic [13:0] selection;
    bit          write_beat, masked;

    if (first_edge < 0.0) first_edge = $realtime;
    cycle++;
    if (powered && $realtime - control_changed < INPUT_SETUP - SLACK)
      error($sformatf("command or address changed %0.2f ns before the clock edge", $realtime - control_changed));
    mask_history[2] = mask_history[1];
    mask_history[1] = mask_history[0];
    mask_history[0] = mask_in;
    for (int index = 0; index < 7; index++) begin
      slot_word[index] = slot_word[index+1];
      slot_valid[index] = slot_valid[index+1];
    end
    slot_valid[7] = 1'b0;

    // refresh interval and longest row, checked on every edge
    if (ready && last_refresh >= 0.0 && $realtime - last_refresh > REFRESH_INTERVAL + SLACK && !late_reported) begin
      late_reported = 1'b1;
      error($sformatf("no refresh for %0.3f us", ($realtime - last_refresh) / 1000.0));
    end
    for (int index = 0; index < 4; index++)
      if (row_open[index] && !long_reported[index] && $realtime - activated[index] > ACTIVE_MAX) begin
        long_reported[index] = 1'b1;
        error($sformatf("row of bank %0d open for more than %0.1f us", index, ACTIVE_MAX / 1000.0));
      end
    for (int index = 0; index < 4; index++)
      if (auto_pending[index] && $realtime >= auto_start[index]) auto_pending[index] = 1'b0;

    code = NOP;
    if (enable_in !== 1'b1) begin
      if (powered && $isunknown(enable_in) && !suspend_reported) begin
        suspend_reported = 1'b1;
        error("unknown clock enable");
      end
    end else if (select_in !== 1'b1) begin
      // icarus reports any concatenation as unknown, so the pins are copied first
      pins = {select_in, row_in, column_in, write_in};
      selection = {address_in, bank_in};
      if ($isunknown(pins))
        error("unknown command");
      else
        code = pins[2:0];
      if (code != NOP && code != TERMINATE && code != REFRESH && $isunknown(selection))
        error($sformatf("unknown address with command %b", code));
    end

    // a new command ends the burst before its own first beat
    if (code != NOP) command(code);

    // burst beat of this edge
    write_beat = 1'b0;
    masked = 1'b1;
    if ((reading || writing) && enable_in === 1'b1) begin
      write_beat = writing;
      location = beat_address(burst_start, burst_beat);
      if (writing) begin
        if ($isunknown(mask_in)) error("unknown byte mask in a write burst");
        if ($realtime - data_changed < INPUT_SETUP - SLACK)
          error($sformatf("write data changed %0.2f ns before the clock edge", $realtime - data_changed));
        word = memory[location];
        for (int lane = 0; lane < 4; lane++)
          if (mask_in[lane] === 1'b0) begin
            if ($isunknown(data_in[8*lane +: 8])) error($sformatf("write data lane %0d not driven", lane));
            word[8*lane +: 8] = data_in[8*lane +: 8];
            masked = 1'b0;
          end
        memory[location] = word;
        written[burst_bank] = $realtime;
      end else begin
        slot_word[latency] = memory[location];
        slot_valid[latency] = 1'b1;
      end
      burst_beat++;
      if (burst_beat == burst_length) end_burst($realtime);
    end

    last_edge = $realtime;
    write_edge = write_beat;

    // efficiency counts
    if (measuring) begin
      measured_cycles++;
      if ((write_beat && !masked) || (slot_valid[0] && mask_history[2] != 4'hf)) data_cycles++;
      if (code != NOP || write_beat || slot_valid[0] || $realtime < busy_until - SLACK) busy_cycles++;
    end
    if (write_beat && !masked && busy_until < $realtime + WRITE_RECOVERY) busy_until = $realtime + WRITE_RECOVERY;

    // read data for the next edge, masked by the byte masks of two edges before it
    #(OUTPUT_HOLD + RETURN_DELAY);
    drive_lanes = 4'd0;
    #(ACCESS_TIME - OUTPUT_HOLD);
    if (slot_valid[1]) begin
      drive_word = slot_word[1];
      drive_lanes = ~mask_history[1];
      #0.1;
      check_bus();
    end
  end

  // input setup and hold
  always @(enable_in, select_in, row_in, column_in, write_in, address_in, bank_in, mask_in) begin
    if (powered && $realtime - last_edge < INPUT_HOLD - SLACK)
      error($sformatf("command or address changed %0.2f ns after the clock edge", $realtime - last_edge));
    control_changed = $realtime;
  end

  always @(data_in) begin
    if (write_edge && $realtime - last_edge < INPUT_HOLD - SLACK)
      error($sformatf("write data changed %0.2f ns after the clock edge", $realtime - last_edge));
    data_changed = $realtime;
  end

  // bus turnaround, the controller must not drive while the part does
  task automatic check_bus();
    for (int lane = 0; lane < 4; lane++)
      if (drive_lanes[lane] && data[8*lane +: 8] !== drive_word[8*lane +: 8])
        error($sformatf("data lane %0d driven by the controller during read data", lane));
  endtask

  always @(data) begin
    #0.05;
    if (drive_lanes != 4'd0) check_bus();
  end

endmodule
