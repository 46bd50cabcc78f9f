`timescale 1ns / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter INIT_DATA = "STATIC",
  parameter INITVAL_00 = 320'h0, parameter INITVAL_01 = 320'h0, parameter INITVAL_02 = 320'h0, parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0, parameter INITVAL_05 = 320'h0, parameter INITVAL_06 = 320'h0, parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0, parameter INITVAL_09 = 320'h0, parameter INITVAL_0A = 320'h0, parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0, parameter INITVAL_0D = 320'h0, parameter INITVAL_0E = 320'h0, parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0, parameter INITVAL_11 = 320'h0, parameter INITVAL_12 = 320'h0, parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0, parameter INITVAL_15 = 320'h0, parameter INITVAL_16 = 320'h0, parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0, parameter INITVAL_19 = 320'h0, parameter INITVAL_1A = 320'h0, parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0, parameter INITVAL_1D = 320'h0, parameter INITVAL_1E = 320'h0, parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0, parameter INITVAL_21 = 320'h0, parameter INITVAL_22 = 320'h0, parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0, parameter INITVAL_25 = 320'h0, parameter INITVAL_26 = 320'h0, parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0, parameter INITVAL_29 = 320'h0, parameter INITVAL_2A = 320'h0, parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0, parameter INITVAL_2D = 320'h0, parameter INITVAL_2E = 320'h0, parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0, parameter INITVAL_31 = 320'h0, parameter INITVAL_32 = 320'h0, parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0, parameter INITVAL_35 = 320'h0, parameter INITVAL_36 = 320'h0, parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0, parameter INITVAL_39 = 320'h0, parameter INITVAL_3A = 320'h0, parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0, parameter INITVAL_3D = 320'h0, parameter INITVAL_3E = 320'h0, parameter INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Ports of one width up to 18 bits keep one word per address. Mixed
  // widths of 9, 18 and 36 bits and the 36-bit mode (write on port A, read
  // on port B, data on DIB:DIA and DOB:DOA) keep 9-bit lanes instead. Chip
  // selects, asynchronous resets, initial contents and the parity lanes of
  // the narrow widths are not modelled. The address counts bits of the
  // 16-bit data lane, so a word of width w is addressed by ADx13 down to bit
  // log2(w), and at widths 18 and 36 the low address bits are the lane
  // write enables.
  localparam SHIFT = DATA_WIDTH_A == 1 ? 0 : DATA_WIDTH_A == 2 ? 1 : DATA_WIDTH_A == 4 ? 2 :
                     DATA_WIDTH_A == 9 ? 3 : 4;
  localparam WORDS = 16384 >> SHIFT;
  localparam LANE_MODE = DATA_WIDTH_A != DATA_WIDTH_B || DATA_WIDTH_A == 36;
  localparam LOG_A = DATA_WIDTH_A == 36 ? 2 : DATA_WIDTH_A == 18 ? 1 : 0;
  localparam LOG_B = DATA_WIDTH_B == 36 ? 2 : DATA_WIDTH_B == 18 ? 1 : 0;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire [13:0] word_a = ada >> SHIFT;
  wire [13:0] word_b = adb >> SHIFT;
  wire [1:0]  lanes_a = DATA_WIDTH_A == 18 ? {ADA1, ADA0} : 2'b11;
  wire [1:0]  lanes_b = DATA_WIDTH_B == 18 ? {ADB1, ADB0} : 2'b11;

  reg [17:0] memory [0:WORDS-1];
  reg [17:0] latch_a, latch_b, output_a, output_b;
  integer i;

  // lane mode
  wire [35:0] wide_a = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};
  wire [35:0] wide_b = {18'd0, dib};
  wire [10:0] lane_a = (ada >> (3 + LOG_A)) << LOG_A;
  wire [10:0] lane_b = (adb >> (3 + LOG_B)) << LOG_B;
  wire [3:0]  enables_a = DATA_WIDTH_A == 36 ? {ADA3, ADA2, ADA1, ADA0} : DATA_WIDTH_A == 18 ? {2'b00, ADA1, ADA0} : 4'b0001;
  wire [3:0]  enables_b = DATA_WIDTH_B == 18 ? {2'b00, ADB1, ADB0} : 4'b0001;

  reg [8:0]  lane_memory [0:2047];
  reg [35:0] wide_latch_a, wide_latch_b, wide_output_a, wide_output_b;

  initial begin
    if (LANE_MODE && (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9))
      $fatal(1, "DP16KD: mixed widths below 9 bits are not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD: inverted clocks are not modelled");
    if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
         INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
         INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
         INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
         INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
         INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
         INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
         INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0)
      $fatal(1, "DP16KD: initial contents are not modelled");
    for (i = 0; i < WORDS; i = i + 1)
      memory[i] = 18'd0;
    for (i = 0; i < 2048; i = i + 1)
      lane_memory[i] = 9'd0;
    latch_a = 18'd0;
    latch_b = 18'd0;
    output_a = 18'd0;
    output_b = 18'd0;
    wide_latch_a = 36'd0;
    wide_latch_b = 36'd0;
    wide_output_a = 36'd0;
    wide_output_b = 36'd0;
  end

  function [17:0] merged(input [17:0] old, input [17:0] data, input [1:0] lanes);
    merged = {lanes[1] ? data[17:9] : old[17:9], lanes[0] ? data[8:0] : old[8:0]};
  endfunction

  function [17:0] narrow(input [17:0] data, input integer width);
    narrow = width == 18 ? data : data & ((18'd1 << width) - 18'd1);
  endfunction

  function [35:0] narrow_wide(input [35:0] data, input integer width);
    narrow_wide = width == 36 ? data : data & ((36'd1 << width) - 36'd1);
  endfunction

  function [35:0] gathered(input [10:0] first, input integer width);
    integer lane;
    gathered = 36'd0;
    for (lane = 0; lane < width / 9; lane = lane + 1)
      gathered[9 * lane +: 9] = lane_memory[first + lane];
  endfunction

  generate
    if (!LANE_MODE) begin : word_mode

      // port a
      always @(posedge CLKA) begin
        if (RSTA)
          latch_a <= 18'd0;
        else if (CEA) begin
          if (WEA) begin
            memory[word_a] <= merged(memory[word_a], narrow(dia, DATA_WIDTH_A), lanes_a);
            if (WRITEMODE_A == "WRITETHROUGH")
              latch_a <= narrow(dia, DATA_WIDTH_A);
            else if (WRITEMODE_A == "READBEFOREWRITE")
              latch_a <= memory[word_a];
          end else
            latch_a <= memory[word_a];
        end
        if (RSTA)
          output_a <= 18'd0;
        else if (OCEA)
          output_a <= latch_a;
      end

      // port b
      always @(posedge CLKB) begin
        if (RSTB)
          latch_b <= 18'd0;
        else if (CEB) begin
          if (WEB) begin
            memory[word_b] <= merged(memory[word_b], narrow(dib, DATA_WIDTH_B), lanes_b);
            if (WRITEMODE_B == "WRITETHROUGH")
              latch_b <= narrow(dib, DATA_WIDTH_B);
            else if (WRITEMODE_B == "READBEFOREWRITE")
              latch_b <= memory[word_b];
          end else
            latch_b <= memory[word_b];
        end
        if (RSTB)
          output_b <= 18'd0;
        else if (OCEB)
          output_b <= latch_b;
      end

    end else begin : lane_mode

      // port a
      always @(posedge CLKA) begin
        if (RSTA)
          wide_latch_a <= 36'd0;
        else if (CEA) begin
          if (WEA) begin
            for (int lane = 0; lane < DATA_WIDTH_A / 9; lane++)
              if (enables_a[lane])
                lane_memory[lane_a + lane] <= wide_a[9 * lane +: 9];
            if (WRITEMODE_A == "WRITETHROUGH")
              wide_latch_a <= narrow_wide(wide_a, DATA_WIDTH_A);
            else if (WRITEMODE_A == "READBEFOREWRITE")
              wide_latch_a <= gathered(lane_a, DATA_WIDTH_A);
          end else
            wide_latch_a <= gathered(lane_a, DATA_WIDTH_A);
        end
        if (RSTA)
          wide_output_a <= 36'd0;
        else if (OCEA)
          wide_output_a <= wide_latch_a;
      end

      // port b
      always @(posedge CLKB) begin
        if (RSTB)
          wide_latch_b <= 36'd0;
        else if (CEB) begin
          if (WEB && DATA_WIDTH_B != 36) begin
            for (int lane = 0; lane < DATA_WIDTH_B / 9; lane++)
              if (enables_b[lane])
                lane_memory[lane_b + lane] <= wide_b[9 * lane +: 9];
            if (WRITEMODE_B == "WRITETHROUGH")
              wide_latch_b <= narrow_wide(wide_b, DATA_WIDTH_B);
            else if (WRITEMODE_B == "READBEFOREWRITE")
              wide_latch_b <= gathered(lane_b, DATA_WIDTH_B);
          end else
            wide_latch_b <= gathered(lane_b, DATA_WIDTH_B);
        end
        if (RSTB)
          wide_output_b <= 36'd0;
        else if (OCEB)
          wide_output_b <= wide_latch_b;
      end

    end
  endgenerate

  wire [35:0] wide_doa = REGMODE_A == "OUTREG" ? wide_output_a : wide_latch_a;
  wire [35:0] wide_dob = REGMODE_B == "OUTREG" ? wide_output_b : wide_latch_b;
  wire [17:0] doa = !LANE_MODE ? (REGMODE_A == "OUTREG" ? output_a : latch_a) :
                    DATA_WIDTH_B == 36 ? wide_dob[17:0] : wide_doa[17:0];
  wire [17:0] dob = !LANE_MODE ? (REGMODE_B == "OUTREG" ? output_b : latch_b) :
                    DATA_WIDTH_B == 36 ? wide_dob[35:18] : wide_dob[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
