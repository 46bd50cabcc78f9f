module gray_precounter #(
  parameter int WIDTH = 7
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             strobe,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary, following;

  assign following = binary + WIDTH'(1);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      binary <= '0;
      gray   <= '0;
    end else if (strobe) begin
      binary <= following;
      gray   <= following ^ (following >> 1);
    end
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(WIDTH)) step_check (.clock(clock), .reset(reset), .value(gray));
`endif

endmodule
