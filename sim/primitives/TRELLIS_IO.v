`timescale 1ns / 1ps

module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  // T is compared with 0 and 1 only, because Verilator rejects a pad cell
  // whose T input is tested for z
  generate
    if (DIR == "INPUT") begin : input_pad
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : bidirectional_pad
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
