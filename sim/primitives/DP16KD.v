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
  parameter GSR = "ENABLED"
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

  // Both ports must use one width, and chip selects, resets other than
  // SYNC and the parity lanes of the narrow widths are not modelled. The
  // address counts bits of the 16-bit data lane, so a word of width w is
  // addressed by ADx13 down to bit log2(w); at width 18 ADx1 and ADx0 are
  // the write enables of the upper and lower nine bits.
  localparam SHIFT = DATA_WIDTH_A == 1 ? 0 : DATA_WIDTH_A == 2 ? 1 : DATA_WIDTH_A == 4 ? 2 :
                     DATA_WIDTH_A == 9 ? 3 : 4;
  localparam WORDS = 16384 >> SHIFT;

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

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $display("DP16KD: ports of different widths are not modelled");
    for (i = 0; i < WORDS; i = i + 1)
      memory[i] = 18'd0;
    latch_a = 18'd0;
    latch_b = 18'd0;
    output_a = 18'd0;
    output_b = 18'd0;
  end

  function [17:0] merged(input [17:0] old, input [17:0] data, input [1:0] lanes);
    merged = {lanes[1] ? data[17:9] : old[17:9], lanes[0] ? data[8:0] : old[8:0]};
  endfunction

  function [17:0] narrow(input [17:0] data, input integer width);
    narrow = width == 18 ? data : data & ((18'd1 << width) - 18'd1);
  endfunction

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

  wire [17:0] doa = REGMODE_A == "OUTREG" ? output_a : latch_a;
  wire [17:0] dob = REGMODE_B == "OUTREG" ? output_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
