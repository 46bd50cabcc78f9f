`timescale 1ns/1ps

module trigger_decoder_tb;
  import daq_pkg::*;

  logic machine_clock = 1'b0;

  always #12.5 machine_clock = ~machine_clock;

  logic        machine_reset = 1'b1;
  logic [1:0]  command_bits = 2'b10;
  logic        trigger_write;
  logic [35:0] trigger_entry;
  logic        bunch_reset_seen, event_reset_seen, resync_seen, command_error;
  logic [23:0] event_counter;
  logic [11:0] bunch_counter;

  trigger_decoder dut (
    .machine_clock, .machine_reset, .command_bits, .command_falling(1'b0),
    .trigger_write, .trigger_entry,
    .bunch_reset_seen, .event_reset_seen, .resync_seen, .command_error,
    .event_counter, .bunch_counter);

  int errors = 0;
  int case_errors = 0;

  // expected state: the bunch of the next crossing and the last event number
  int model_bunch = 0;
  int model_event = 0;

  task automatic fail(input string message);
    $display("  error at %0t: %s", $time, message);
    case_errors++;
    errors++;
  endtask

  task automatic start_case(input string name);
    $display("case %s", name);
    case_errors = 0;
  endtask

  task automatic end_case();
    $display("  %s", case_errors == 0 ? "pass" : "FAIL");
  endtask

  // one crossing with its expected strobes
  task automatic crossing(input logic accept, input logic broadcast, input logic [3:0] strobes = 4'b0000,
                          input bit check = 1'b1);
    command_bits <= {broadcast, accept};
    @(posedge machine_clock);
    #1;
    if (check) begin
      if (trigger_write !== accept)
        fail($sformatf("trigger_write %b for accept %b", trigger_write, accept));
      else if (accept && trigger_entry !== {24'(model_event + 1), 12'(model_bunch)})
        fail($sformatf("entry %09h, expected event %0d bunch %0d", trigger_entry, model_event + 1, model_bunch));
      if ({bunch_reset_seen, event_reset_seen, resync_seen, command_error} !== strobes)
        fail($sformatf("strobes %b, expected %b", {bunch_reset_seen, event_reset_seen, resync_seen, command_error},
                       strobes));
    end
    if (accept)
      model_event = (model_event + 1) % (1 << 24);
    model_bunch = strobes[3] ? 0 : (model_bunch + 1) % BUNCHES;
    if (strobes[2])
      model_event = 0;
    if (check && (bunch_counter !== 12'(model_bunch) || event_counter !== 24'(model_event)))
      fail($sformatf("counters bunch %0d event %0d, expected %0d and %0d", bunch_counter, event_counter,
                     model_bunch, model_event));
  endtask

  // start, four command bits, odd parity, stop
  task automatic frame(input logic [3:0] command, input logic parity_good = 1'b1, input logic stop = 1'b1,
                       input logic [6:0] accepts = 7'd0);
    logic       parity;
    logic [3:0] strobes;
    parity = ~^command ^ !parity_good;
    strobes = 4'b0000;
    if (!parity_good || !stop)
      strobes[0] = 1'b1;
    else if (command == COMMAND_BUNCH_RESET)
      strobes[3] = 1'b1;
    else if (command == COMMAND_EVENT_RESET)
      strobes[2] = 1'b1;
    else if (command == COMMAND_RESYNC)
      strobes[1] = 1'b1;
    crossing(accepts[0], 1'b0);
    for (int i = 0; i < 4; i++)
      crossing(accepts[i+1], command[i]);
    crossing(accepts[5], parity);
    crossing(accepts[6], stop, strobes);
  endtask

  task automatic idle(input int crossings, input int trigger_every = 0);
    for (int i = 0; i < crossings; i++)
      crossing(trigger_every != 0 && i % trigger_every == 0, 1'b1);
  endtask

  initial begin
    #2s;
    $fatal(1, "trigger_decoder_tb: timeout");
  end

  initial begin
    repeat (3) @(posedge machine_clock);
    #1;
    machine_reset = 1'b0;

    start_case("triggers and bunch counter wrap");
    idle(3 * BUNCHES + 100, 7);
    crossing(1'b1, 1'b1);
    crossing(1'b1, 1'b1);
    crossing(1'b1, 1'b1);
    end_case();

    start_case("bunch counter reset");
    idle(17);
    frame(COMMAND_BUNCH_RESET, 1'b1, 1'b1, 7'b1000000);
    crossing(1'b1, 1'b1);
    if (trigger_entry[11:0] !== 12'd0)
      fail("trigger after the bunch reset is not in bunch 0");
    idle(BUNCHES + 10, 13);
    end_case();

    start_case("event counter reset");
    idle(5, 2);
    frame(COMMAND_EVENT_RESET, 1'b1, 1'b1, 7'b1000001);
    idle(3);
    crossing(1'b1, 1'b1);
    if (trigger_entry[35:12] !== 24'd1)
      fail("first trigger after the event reset is not event 1");
    idle(20, 3);
    end_case();

    start_case("resync and other commands");
    frame(COMMAND_RESYNC);
    idle(4);
    frame(4'd0);
    frame(4'd7);
    frame(4'd15, 1'b1, 1'b1, 7'b0101010);
    idle(2);
    end_case();

    start_case("bad frames");
    frame(COMMAND_BUNCH_RESET, 1'b0);
    idle(3);
    frame(COMMAND_EVENT_RESET, 1'b1, 1'b0, 7'b0010000);
    idle(1);
    frame(COMMAND_RESYNC, 1'b0, 1'b0);
    idle(5, 2);
    end_case();

    start_case("frames back to back");
    frame(COMMAND_BUNCH_RESET);
    frame(COMMAND_EVENT_RESET, 1'b1, 1'b1, 7'b1111111);
    frame(COMMAND_RESYNC);
    frame(COMMAND_BUNCH_RESET, 1'b0);
    frame(COMMAND_BUNCH_RESET);
    idle(10, 1);
    end_case();

    start_case("event counter wrap");
    command_bits <= 2'b11;
    repeat ((1 << 24) - 60) @(posedge machine_clock);
    #1;
    model_event = (model_event + (1 << 24) - 60) % (1 << 24);
    model_bunch = (model_bunch + (1 << 24) - 60) % BUNCHES;
    if (bunch_counter !== 12'(model_bunch) || event_counter !== 24'(model_event))
      fail($sformatf("counters bunch %0d event %0d before the wrap, expected %0d and %0d", bunch_counter,
                     event_counter, model_bunch, model_event));
    idle(100, 1);
    if (event_counter > 24'd100)
      fail($sformatf("event counter %0d after wrapping", event_counter));
    end_case();

    start_case("reset in traffic");
    idle(10, 2);
    machine_reset = 1'b1;
    @(posedge machine_clock);
    #1;
    if (event_counter !== 24'd0 || bunch_counter !== 12'd0 || trigger_write !== 1'b0)
      fail("counters not cleared by the reset");
    machine_reset = 1'b0;
    model_bunch = 0;
    model_event = 0;
    crossing(1'b1, 1'b1);
    if (trigger_entry !== {24'd1, 12'd0})
      fail("first trigger after the reset is not event 1 in bunch 0");
    frame(COMMAND_RESYNC, 1'b1, 1'b1, 7'b0000001);
    end_case();

    if (errors == 0) begin
      $display("trigger_decoder_tb: all cases pass");
      $finish;
    end else
      $fatal(1, "trigger_decoder_tb: %0d errors", errors);
  end

endmodule
