module counters
  import daq_pkg::*;
(
  input  logic                system_clock,
  input  logic                system_reset,
  input  logic                oscillator_reset,

  // receiver and checker strobes, links 0 to 15 on the left clock
  input  logic                track_clock_left,
  input  logic                track_clock_right,
  input  logic [LINKS-1:0]    count_repaired,
  input  logic [LINKS-1:0]    count_parity,
  input  logic [LINKS-1:0]    count_framing,
  input  logic [LINKS-1:0][1:0] count_erratic,   // erratic bits per cycle
  input  logic [LINKS-1:0]    count_unlock,
  input  logic [LINKS-1:0]    count_format,
  input  logic [LINKS-1:0]    count_max_words,
  input  logic [LINKS-1:0]    count_fifo_full,
  input  logic [LINKS-1:0]    count_unlock_cut,
  input  logic [LINKS-1:0]    count_resync_cut,

  // builder strobes
  input  logic [LINKS-1:0]    count_timeout,
  input  logic [LINKS-1:0]    count_misaligned,
  input  logic [LINKS-1:0]    count_beyond,
  input  logic [LINKS-1:0]    count_slow,

  // global counter sources
  input  logic                machine_clock,
  input  logic                trigger_written,
  input  logic                trigger_lost,
  input  logic                command_error,
  input  logic                fragment_written,
  input  logic [31:0]         ethernet_status,

  input  logic [LINKS*11-1:0] link_count,

  input  logic                counter_clear,
  output logic                counter_clear_running,

  // register access
  input  logic                counter_request,
  input  logic [15:0]         forward_address,
  output logic                counter_reply,
  output logic [31:0]         counter_read_data
);

  localparam int SIDE_LINKS = LINKS / 2;
  localparam int BUILDER_SLOTS = 128;

  // power-on resets
  // the scanners, crossings and counters take only these, so a reset of one
  // domain alone never adds or drops counts
  logic system_power_reset, left_power_reset, right_power_reset, machine_power_reset;

  reset_sync system_power_sync (.clock(system_clock), .reset_in(oscillator_reset), .reset_out(system_power_reset));
  reset_sync left_power_sync (.clock(track_clock_left), .reset_in(oscillator_reset), .reset_out(left_power_reset));
  reset_sync right_power_sync (.clock(track_clock_right), .reset_in(oscillator_reset), .reset_out(right_power_reset));
  reset_sync machine_power_sync (.clock(machine_clock), .reset_in(oscillator_reset), .reset_out(machine_power_reset));

  // receiver and checker strobes by link and kind
  // kinds 13 and 14 take the second and third erratic bit of a trk cycle,
  // and the builder kinds 9 to 12 stay zero here
  logic [LINKS-1:0][15:0] track_strobe;

  for (genvar link = 0; link < LINKS; link++) begin : track_strobes
    assign track_strobe[link] = {count_resync_cut[link], count_erratic[link] == 2'd3, count_erratic[link][1], 4'd0,
                                 count_unlock_cut[link], count_fifo_full[link], count_max_words[link],
                                 count_format[link], count_unlock[link], count_erratic[link] != 2'd0,
                                 count_framing[link], count_parity[link], count_repaired[link]};
  end

  // side scanners and crossings
  logic        clear_toggle;
  logic        left_write, right_write, left_ready, right_ready;
  logic [26:0] left_record, right_record, left_head, right_head;
  logic [4:0]  left_used, right_used;
  logic        left_valid, right_valid, left_take, right_take;

  side_scanner left_scanner (
    .clock(track_clock_left), .reset(left_power_reset), .strobe(track_strobe[SIDE_LINKS-1:0]),
    .clear_toggle(clear_toggle), .write_ready(left_ready), .write_count(left_used),
    .record_write(left_write), .record(left_record));

  side_scanner right_scanner (
    .clock(track_clock_right), .reset(right_power_reset), .strobe(track_strobe[LINKS-1:SIDE_LINKS]),
    .clear_toggle(clear_toggle), .write_ready(right_ready), .write_count(right_used),
    .record_write(right_write), .record(right_record));

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(27), .ADDR_BITS(4)) left_fifo (
    .write_clock(track_clock_left), .write_reset(left_power_reset), .write_ready(left_ready),
    .write_enable(left_write), .write_data(left_record), .write_full(), .write_count(left_used),
    .read_clock(system_clock), .read_reset(system_power_reset), .read_ready(),
    .read_enable(left_take), .read_data(left_head), .read_valid(left_valid), .read_count());

  async_fifo #(.WIDTH(27), .ADDR_BITS(4)) right_fifo (
    .write_clock(track_clock_right), .write_reset(right_power_reset), .write_ready(right_ready),
    .write_enable(right_write), .write_data(right_record), .write_full(), .write_count(right_used),
    .read_clock(system_clock), .read_reset(system_power_reset), .read_ready(),
    .read_enable(right_take), .read_data(right_head), .read_valid(right_valid), .read_count());
  /* verilator lint_on PINCONNECTEMPTY */

  // builder strobes
  // the builder writes one error word per cycle, so at most one strobe is set
  // and the slot is the or of the indices
  logic [LINKS-1:0] builder_any;
  logic             builder_valid;
  logic [6:0]       builder_address;

  assign builder_any = count_timeout | count_misaligned | count_beyond | count_slow;

  function automatic logic [4:0] link_of(input logic [LINKS-1:0] strobes);
    link_of = '0;
    for (int i = 0; i < LINKS; i++)
      if (strobes[i])
        link_of = link_of | 5'(i);
  endfunction

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) begin
      builder_valid   <= 1'b0;
      builder_address <= '0;
    end else begin
      builder_valid   <= |builder_any;
      builder_address <= {link_of(builder_any), |(count_beyond | count_slow), |(count_misaligned | count_slow)};
    end
  end

  // builder pre-counters, 4 x link + kind - 9
  // a read that meets a write of its own address takes the written value,
  // because the block ram leaves that case undefined
  logic [6:0] builder_slot;
  logic [8:0] builder_read, builder_scan_read, builder_next, builder_written, builder_forward, builder_value;
  logic       builder_pending, builder_bypass, builder_collision;
  logic [6:0] builder_pending_address;

  (* no_rw_check *) logic [8:0] builder_count [BUILDER_SLOTS];

  initial
    for (int i = 0; i < BUILDER_SLOTS; i++)
      builder_count[i] = '0;

  always_ff @(posedge system_clock) begin
    builder_read      <= builder_count[builder_address];
    builder_scan_read <= builder_count[builder_slot];
    if (builder_pending)
      builder_count[builder_pending_address] <= builder_next;
  end

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) begin
      builder_pending         <= 1'b0;
      builder_pending_address <= '0;
      builder_bypass          <= 1'b0;
      builder_written         <= '0;
      builder_collision       <= 1'b0;
      builder_forward         <= '0;
      builder_value           <= '0;
    end else begin
      builder_pending         <= builder_valid;
      builder_pending_address <= builder_address;
      builder_bypass          <= builder_pending && builder_valid && builder_pending_address == builder_address;
      builder_written         <= builder_next;
      builder_collision       <= builder_pending && builder_pending_address == builder_slot;
      builder_forward         <= builder_next;
      builder_value           <= builder_collision ? builder_forward : builder_scan_read;
    end
  end

  assign builder_next = (builder_bypass ? builder_written : builder_read) + 9'd1;

  // merger turns
  // turn 0 takes a left record, turn 1 a right one and turn 2 visits a
  // builder slot, whose pre-counter and copy were read in turn 0
  // both block ram outputs are registered once more before the difference,
  // which takes the ram clock-to-output delay off the path into the merge
  // and makes a builder strobe reach its visit one sys cycle later
  logic [1:0] turn;
  logic [8:0] builder_copy_read, builder_copy_value, builder_difference;
  logic [7:0] builder_clear_left;
  logic       builder_clearing;

  (* no_rw_check *) logic [8:0] builder_copy [BUILDER_SLOTS];

  initial
    for (int i = 0; i < BUILDER_SLOTS; i++)
      builder_copy[i] = '0;

  assign builder_difference = builder_value - builder_copy_value;
  assign builder_clearing   = builder_clear_left != '0;
  assign left_take          = turn == 2'd0;
  assign right_take         = turn == 2'd1;

  always_ff @(posedge system_clock) begin
    builder_copy_read  <= builder_copy[builder_slot];
    builder_copy_value <= builder_copy_read;
    if (turn == 2'd2)
      builder_copy[builder_slot] <= builder_value;
  end

  // builder kinds 9 to 12 lie in pairs 4 to 6
  logic [2:0] builder_pair;

  always_comb
    case (builder_slot[1:0])
      2'd0:    builder_pair = 3'd4;
      2'd3:    builder_pair = 3'd6;
      default: builder_pair = 3'd5;
    endcase

  // record of this turn
  // a record carries the even and the odd kind of one pair, and each
  // source writes only the halves it owns, so the side and the builder
  // never update one counter
  logic       select_valid, select_clear, select_last, select_even_owned, select_odd_owned;
  logic [1:0] select_source;
  logic [7:0] select_word;
  logic [8:0] select_even, select_odd;

  always_comb begin
    select_source = turn;
    case (turn)
      2'd0: begin
        select_valid = left_valid;
        {select_clear, select_last} = left_head[26:25];
        select_word  = {1'b0, left_head[24:18]};
        select_odd   = left_head[17:9];
        select_even  = left_head[8:0];
      end
      2'd1: begin
        select_valid = right_valid;
        {select_clear, select_last} = right_head[26:25];
        select_word  = {1'b1, right_head[24:18]};
        select_odd   = right_head[17:9];
        select_even  = right_head[8:0];
      end
      default: begin
        select_valid = builder_difference != '0 || builder_clearing;
        select_clear = builder_clearing;
        select_last  = builder_clear_left == 8'd1;
        select_word  = {builder_slot[6:2], builder_pair};
        select_odd   = builder_slot[0] ? 9'd0 : builder_difference;
        select_even  = builder_slot[0] ? builder_difference : 9'd0;
      end
    endcase

    if (turn == 2'd2) begin
      select_even_owned = builder_slot[0];
      select_odd_owned  = !builder_slot[0];
    end else begin
      select_even_owned = select_word[2:0] != 3'd6;
      select_odd_owned  = select_word[2:0] != 3'd4;
    end
  end

  // update of the counter blocks, even kinds in one and odd kinds in the other
  // records of one counter are at least 112 records apart, so the read,
  // add and write need no forwarding
  (* no_rw_check *) logic [31:0] count_even [256];
  (* no_rw_check *) logic [31:0] count_odd [256];

  initial
    for (int i = 0; i < 256; i++) begin
      count_even[i] = '0;
      count_odd[i]  = '0;
    end

  logic        merge_valid, merge_clear, merge_last, read_valid, read_clear, read_last;
  logic        update_valid, update_clear, update_last;
  logic [1:0]  merge_source, read_source, update_source;
  logic [1:0]  merge_owned, read_owned, update_owned;
  logic [7:0]  merge_word, read_word, update_word;
  logic [8:0]  merge_even, merge_odd, read_even, read_odd, update_even, update_odd;
  logic [31:0] even_read, odd_read, host_even, host_odd;
  logic [31:0] update_even_count, update_odd_count, updated_even, updated_odd;

  always_ff @(posedge system_clock) begin
    even_read <= count_even[merge_word];
    odd_read  <= count_odd[merge_word];
    host_even <= count_even[forward_address[8:1]];
    host_odd  <= count_odd[forward_address[8:1]];
    if (update_valid && update_owned[0])
      count_even[update_word] <= updated_even;
    if (update_valid && update_owned[1])
      count_odd[update_word] <= updated_odd;
  end

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) begin
      merge_valid       <= 1'b0;
      merge_clear       <= 1'b0;
      merge_last        <= 1'b0;
      merge_source      <= '0;
      merge_owned       <= '0;
      merge_word        <= '0;
      merge_even        <= '0;
      merge_odd         <= '0;
      read_valid        <= 1'b0;
      read_clear        <= 1'b0;
      read_last         <= 1'b0;
      read_source       <= '0;
      read_owned        <= '0;
      read_word         <= '0;
      read_even         <= '0;
      read_odd          <= '0;
      update_valid      <= 1'b0;
      update_clear      <= 1'b0;
      update_last       <= 1'b0;
      update_source     <= '0;
      update_owned      <= '0;
      update_word       <= '0;
      update_even       <= '0;
      update_odd        <= '0;
      update_even_count <= '0;
      update_odd_count  <= '0;
    end else begin
      merge_valid       <= select_valid;
      merge_clear       <= select_clear;
      merge_last        <= select_last;
      merge_source      <= select_source;
      merge_owned       <= {select_odd_owned, select_even_owned};
      merge_word        <= select_word;
      merge_even        <= select_even;
      merge_odd         <= select_odd;

      read_valid        <= merge_valid;
      read_clear        <= merge_clear;
      read_last         <= merge_last;
      read_source       <= merge_source;
      read_owned        <= merge_owned;
      read_word         <= merge_word;
      read_even         <= merge_even;
      read_odd          <= merge_odd;

      update_valid      <= read_valid;
      update_clear      <= read_clear;
      update_last       <= read_last;
      update_source     <= read_source;
      update_owned      <= read_owned;
      update_word       <= read_word;
      update_even       <= read_even;
      update_odd        <= read_odd;
      update_even_count <= even_read;
      update_odd_count  <= odd_read;
    end
  end

  function automatic logic [31:0] counted(input logic [31:0] count, input logic [8:0] difference, input logic clear);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(difference);
    if (clear)
      counted = '0;
    else if (sum[32])
      counted = '1;
    else
      counted = sum[31:0];
  endfunction

  assign updated_even = counted(update_even_count, update_even, update_clear);
  assign updated_odd  = counted(update_odd_count, update_odd, update_clear);

  // turns, builder visits and clear passes
  // a clear during a pass starts another pass when this one ends, so a
  // side never sees the toggle change while its pass runs
  logic [2:0] clear_pending;
  logic       clear_again;

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) begin
      turn               <= '0;
      builder_slot       <= '0;
      builder_clear_left <= '0;
      clear_toggle       <= 1'b0;
      clear_pending      <= '0;
      clear_again        <= 1'b0;
    end else begin
      turn <= turn == 2'd2 ? 2'd0 : turn + 2'd1;

      if (turn == 2'd2) begin
        builder_slot <= builder_slot + 7'd1;
        if (builder_clearing)
          builder_clear_left <= builder_clear_left - 8'd1;
      end

      if (update_valid && update_last)
        clear_pending[update_source] <= 1'b0;

      if ((counter_clear || clear_again) && clear_pending == '0) begin
        clear_toggle       <= !clear_toggle;
        clear_pending      <= '1;
        clear_again        <= 1'b0;
        builder_clear_left <= 8'(BUILDER_SLOTS);
      end else if (counter_clear)
        clear_again <= 1'b1;
    end
  end

  assign counter_clear_running = clear_pending != '0 || clear_again;

  // trigger counts from mach
  logic [2:0][3:0] machine_gray, machine_seen, machine_value;

  gray_precounter #(.WIDTH(4)) triggers_precounter (
    .clock(machine_clock), .reset(machine_power_reset), .strobe(trigger_written), .gray(machine_gray[0]));
  gray_precounter #(.WIDTH(4)) lost_precounter (
    .clock(machine_clock), .reset(machine_power_reset), .strobe(trigger_lost), .gray(machine_gray[1]));
  gray_precounter #(.WIDTH(4)) command_precounter (
    .clock(machine_clock), .reset(machine_power_reset), .strobe(command_error), .gray(machine_gray[2]));

  sync_bits #(.WIDTH(12)) machine_sync (
    .clock(system_clock), .reset(system_power_reset), .d(machine_gray), .q(machine_seen));

  for (genvar i = 0; i < 3; i++) begin : machine_counts
    gray_to_binary #(.WIDTH(4)) decode (.gray(machine_seen[i]), .binary(machine_value[i]));
  end

  // global sources
  // every source runs freely, the ethernet counts included, which only the
  // power-on reset clears in the ethernet unit
  logic [3:0]      fragment_total;
  logic [7:0][7:0] source_value, source_copy;

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset)
      fragment_total <= '0;
    else
      fragment_total <= fragment_total + 4'(fragment_written);
  end

  always_comb begin
    for (int i = 0; i < 3; i++)
      source_value[i] = {4'd0, machine_value[i]};
    source_value[3] = {4'd0, fragment_total};
    for (int i = 0; i < 4; i++)
      source_value[4+i] = ethernet_status[8*i +: 8];
  end

  // global counters
  // one counter per sys cycle adds the change of its source since its
  // previous turn, and the change is taken a cycle ahead of the addition
  // a clear marks every counter fresh, takes new copies of the sources and
  // drops the change in flight, and a fresh counter reads zero until its turn
  logic [2:0]  step_index, global_index;
  logic [7:0]  global_fresh;
  logic [7:0]  step_value, global_step;
  logic [32:0] global_sum;
  logic [31:0] global_next;
  logic        global_clear;

  (* no_rw_check *) logic [31:0] global_memory [8];

  initial
    for (int i = 0; i < 8; i++)
      global_memory[i] = '0;

  assign global_clear = system_power_reset || counter_clear;

  always_comb begin
    step_value = source_value[step_index] - source_copy[step_index];
    if (step_index < 3'd4)
      step_value[7:4] = '0;
    global_sum = (global_fresh[global_index] ? 33'd0 : {1'b0, global_memory[global_index]}) + 33'(global_step);
    global_next = global_sum[32] ? '1 : global_sum[31:0];
  end

  always_ff @(posedge system_clock) begin
    global_memory[global_index] <= global_next;

    if (global_clear) begin
      global_fresh <= '1;
      source_copy  <= source_value;
      global_step  <= '0;
    end else begin
      global_fresh[global_index] <= 1'b0;
      source_copy[step_index]    <= source_value[step_index];
      global_step                <= step_value;
    end
  end

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) begin
      step_index   <= '0;
      global_index <= 3'd7;
    end else begin
      step_index   <= step_index + 3'd1;
      global_index <= step_index;
    end
  end

  // occupancy peaks
  // the power-on reset is taken synchronously here, so that it shares the
  // flip-flop reset with the clear and a peak needs no logic beyond the
  // carry chain of its comparison
  logic [LINKS-1:0][10:0] occupancy, peak;
  logic                   peak_clear;

  assign occupancy  = link_count;
  assign peak_clear = system_power_reset || counter_clear;

  for (genvar link = 0; link < LINKS; link++) begin : peaks
    logic        below;
    logic [10:0] highest;

    assign below = 1'(({1'b0, highest} - {1'b0, occupancy[link]}) >> 11);

    always_ff @(posedge system_clock) begin
      if (peak_clear)
        highest <= '0;
      else if (below)
        highest <= occupancy[link];
    end

    assign peak[link] = highest;
  end

  // register reads
  // the reply follows the request by two cycles, and a read that meets the
  // merger's write of its counter returns the new value
  logic        request_taken, host_collision;
  logic [31:0] host_forward, global_selected;
  logic [10:0] occupancy_selected;
  logic [31:0] read_value;

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) begin
      host_collision     <= 1'b0;
      host_forward       <= '0;
      global_selected    <= '0;
      occupancy_selected <= '0;
    end else begin
      host_collision     <= update_valid && update_owned[forward_address[0]] && update_word == forward_address[8:1];
      host_forward       <= forward_address[0] ? updated_odd : updated_even;
      global_selected    <= forward_address[3] || global_fresh[forward_address[2:0]] ? 32'd0
                                                                          : global_memory[forward_address[2:0]];
      occupancy_selected <= forward_address[5] ? peak[forward_address[4:0]] : occupancy[forward_address[4:0]];
    end
  end

  logic host_odd_selected;

  always_ff @(posedge system_clock)
    host_odd_selected <= forward_address[0];

  always_comb begin
    if (forward_address[15:9] == 7'h08)
      read_value = host_collision ? host_forward : host_odd_selected ? host_odd : host_even;
    else if (forward_address[15:6] == 10'h008)
      read_value = {21'd0, occupancy_selected};
    else if (forward_address[15:4] == 12'h005)
      read_value = global_selected;
    else
      read_value = '0;
  end

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      request_taken     <= 1'b0;
      counter_reply     <= 1'b0;
      counter_read_data <= '0;
    end else begin
      request_taken <= counter_request;
      counter_reply <= request_taken;
      if (request_taken)
        counter_read_data <= read_value;
    end
  end

endmodule
