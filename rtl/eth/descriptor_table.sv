module descriptor_table (
  input  logic        clock,

  input  logic        select_write,
  input  logic        select_read,
  input  logic [8:0]  select_address,
  input  logic [24:0] select_data,
  output logic [24:0] select_entry,    // two cycles after select_read

  input  logic        release_read,
  input  logic [8:0]  release_address,
  output logic [24:0] release_entry    // two cycles after release_read
);

  // two blocks of 1K x 18, of which 512 entries are used, each read through
  // its output register; port a is the select port and port b the release port
  logic [35:0] data_in;
  // the top eleven bits of each read are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] select_out, release_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] select_bits, release_bits;

  assign data_in      = {11'd0, select_data};
  assign select_bits  = {1'b0, select_address, 4'b0011};
  assign release_bits = {1'b0, release_address, 4'b0011};
  assign select_entry  = select_out[24:0];
  assign release_entry = release_out[24:0];

  for (genvar b = 0; b < 2; b++) begin : block
    logic [17:0] written, selected, released;

    assign written = data_in[18*b +: 18];
    assign select_out[18*b +: 18]  = selected;
    assign release_out[18*b +: 18] = released;

    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"), .GSR("AUTO")
    ) memory (
      .CLKA(clock), .CEA(select_write || select_read), .OCEA(1'b1), .WEA(select_write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(select_bits[13]), .ADA12(select_bits[12]), .ADA11(select_bits[11]), .ADA10(select_bits[10]),
      .ADA9(select_bits[9]), .ADA8(select_bits[8]), .ADA7(select_bits[7]), .ADA6(select_bits[6]),
      .ADA5(select_bits[5]), .ADA4(select_bits[4]), .ADA3(select_bits[3]), .ADA2(select_bits[2]),
      .ADA1(select_bits[1]), .ADA0(select_bits[0]),
      .DIA17(written[17]), .DIA16(written[16]), .DIA15(written[15]), .DIA14(written[14]), .DIA13(written[13]), .DIA12(written[12]),
      .DIA11(written[11]), .DIA10(written[10]), .DIA9(written[9]), .DIA8(written[8]), .DIA7(written[7]), .DIA6(written[6]),
      .DIA5(written[5]), .DIA4(written[4]), .DIA3(written[3]), .DIA2(written[2]), .DIA1(written[1]), .DIA0(written[0]),
      .DOA17(selected[17]), .DOA16(selected[16]), .DOA15(selected[15]), .DOA14(selected[14]), .DOA13(selected[13]), .DOA12(selected[12]),
      .DOA11(selected[11]), .DOA10(selected[10]), .DOA9(selected[9]), .DOA8(selected[8]), .DOA7(selected[7]), .DOA6(selected[6]),
      .DOA5(selected[5]), .DOA4(selected[4]), .DOA3(selected[3]), .DOA2(selected[2]), .DOA1(selected[1]), .DOA0(selected[0]),
      .CLKB(clock), .CEB(release_read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(release_bits[13]), .ADB12(release_bits[12]), .ADB11(release_bits[11]), .ADB10(release_bits[10]),
      .ADB9(release_bits[9]), .ADB8(release_bits[8]), .ADB7(release_bits[7]), .ADB6(release_bits[6]),
      .ADB5(release_bits[5]), .ADB4(release_bits[4]), .ADB3(release_bits[3]), .ADB2(release_bits[2]),
      .ADB1(release_bits[1]), .ADB0(release_bits[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(released[17]), .DOB16(released[16]), .DOB15(released[15]), .DOB14(released[14]), .DOB13(released[13]), .DOB12(released[12]),
      .DOB11(released[11]), .DOB10(released[10]), .DOB9(released[9]), .DOB8(released[8]), .DOB7(released[7]), .DOB6(released[6]),
      .DOB5(released[5]), .DOB4(released[4]), .DOB3(released[3]), .DOB2(released[2]), .DOB1(released[1]), .DOB0(released[0]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
