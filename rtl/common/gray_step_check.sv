`ifndef SYNTHESIS

// synthesis must not see this module, because an empty module is read as a
// black box; every instance is guarded as well
module gray_step_check #(
  parameter int WIDTH = 4
) (
  input logic             clock,
  input logic             reset,
  input logic [WIDTH-1:0] value
);

  /* verilator coverage_off */
  logic [WIDTH-1:0] previous, changed;
  logic             armed;

  assign changed = value ^ previous;

  // a value synchronized bit by bit may change in one bit per edge, or the
  // far side can capture a mixture of old and new bits
  always @(posedge clock or posedge reset) begin
    if (reset) begin
      armed <= 1'b0;
    end else begin
      if (armed && (changed & (changed - 1'b1)) != '0)
        $fatal(1, "%m: gray value went from %h to %h in one clock edge", previous, value);
      previous <= value;
      armed    <= 1'b1;
    end
  end
  /* verilator coverage_on */

endmodule

`endif
