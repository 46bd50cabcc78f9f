module probe #(parameter LATE_CAPTURE = 1) (input clk_in, input d, output q);
  wire [8:0] chain;
  assign chain[0] = clk_in;
  // The clock through eight LUTs keeps the pin as its only driver, so nextpnr
  // times the two registers as related clocks with the chain as their delay.
  genvar i;
  generate for (i = 0; i < 8; i = i + 1) begin : delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
  end endgenerate
  wire launch_clock = LATE_CAPTURE ? clk_in : chain[8];
  wire capture_clock = LATE_CAPTURE ? chain[8] : clk_in;
  reg first, second;
  always @(posedge launch_clock) first <= d;
  always @(posedge capture_clock) second <= first;
  assign q = second;
endmodule
