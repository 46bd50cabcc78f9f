`ifndef SYNTHESIS

// synthesis must not see this module, because an empty module is read as a
// black box; every instance is guarded as well
module static_hold_check #(
  parameter int  WIDTH   = 1,
  parameter real HOLD_NS = 50.0
) (
  input logic [WIDTH-1:0] value
);

  // the benches leave the rtl without a timescale, and the hold is a time
  timeunit 1ns;
  timeprecision 1ps;

  /* verilator coverage_off */
  logic [WIDTH-1:0] previous;
  realtime          changed_at;
  logic             known;

  // a quasi-static source changes while its destination may be sampling, so
  // a second change within two destination cycles can be taken as a mixture
  // of three values that two samples agree on
  initial begin
    known = 1'b0;
    forever begin
      @(value);
      if (value !== previous) begin
        if (known && !$isunknown(value) && $realtime != changed_at && $realtime - changed_at < HOLD_NS)
          $fatal(1, "%m: quasi-static value went from %h to %h %0.1f ns after its last change, under %0.1f ns",
                 previous, value, $realtime - changed_at, HOLD_NS);
        known      = !$isunknown(value);
        previous   = value;
        changed_at = $realtime;
      end
    end
  end
  /* verilator coverage_on */

endmodule

`endif
