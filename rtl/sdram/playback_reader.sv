module playback_reader (
  input  logic        clock,
  input  logic        reset,

  input  logic        enable,
  input  logic [22:0] region_start,
  input  logic [23:0] region_end,
  input  logic [23:0] period,
  input  logic [15:0] repeat_passes,

  output logic        burst_request,
  output logic [19:0] burst_block,
  input  logic        burst_grant,
  input  logic        read_valid,
  input  logic [2:0]  read_index,
  input  logic [31:0] read_word,

  // playback buffer write side
  input  logic        buffer_ready,
  input  logic        buffer_room,
  input  logic        buffer_empty,
  output logic        buffer_write,
  output logic [31:0] buffer_word,
  output logic        buffer_end,

  output logic        running,
  output logic [31:0] fragments
);

  typedef enum logic [1:0] {IDLE, SCAN, PLAY, DRAIN} state_type;

  state_type   state;
  logic        enable_before, start_pending;
  logic [22:0] address, scan_last, last_trailer;
  logic        address_inside;
  logic [19:0] fetch_block, scan_low;
  logic [1:0]  outstanding;
  logic [15:0] passes;
  logic [23:0] period_timer;
  logic        in_fragment, scan_found;
  logic        header_held;
  logic [31:0] held_word;

  // blocks in flight, oldest first
  logic [19:0] flight_first, flight_second;
  logic [22:0] word_address;
  logic        burst_done, expected, header, trailer, period_elapsed, scan_hit, want_read;

  // Words are judged one cycle after they arrive. Their address is compared
  // then with the address and the one after it, and the choice follows
  // whether the address has stepped since; after a jump the word is dropped
  // and read again.
  logic        taken_valid, taken_done, taken_header, taken_trailer, taken_in_region;
  logic        match_same, match_next, stepped, jumped, scan_busy;
  logic [31:0] taken_word;
  logic [22:0] taken_address;

  always_ff @(posedge clock) begin
    taken_word      <= read_word;
    taken_address   <= word_address;
    taken_header    <= header;
    taken_trailer   <= trailer;
    taken_in_region <= word_address >= region_start && {1'b0, word_address} < region_end;
    match_same      <= word_address == address;
    match_next      <= word_address == address + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      taken_valid <= 1'b0;
      taken_done  <= 1'b0;
    end else begin
      taken_valid <= read_valid;
      taken_done  <= burst_done;
    end
  end

  assign scan_hit = taken_valid && taken_trailer && taken_in_region;

  assign expected = taken_valid && !jumped && (stepped ? match_next : match_same) && address_inside;

  // judged a cycle late; a burst asked for in that cycle is only read in vain
  logic fetch_inside, last_pass;

  always_ff @(posedge clock) begin
    if (reset) begin
      want_read    <= 1'b0;
      fetch_inside <= 1'b0;
      last_pass    <= 1'b0;
    end else begin
      want_read    <= state == PLAY && buffer_room && (in_fragment || !header_held) && address_inside;
      fetch_inside <= fetch_block <= last_trailer[22:3];
      last_pass    <= repeat_passes != '0 && passes + 1'b1 == repeat_passes;
    end
  end

  assign burst_done     = read_valid && read_index == 3'd7;
  assign word_address   = {flight_first, read_index};
  assign header         = read_word[31:24] == 8'he0;
  assign trailer        = read_word[31:28] == 4'hf;

  // count for the sys snapshot
  logic count_start, count_trailer;

  assign count_start   = state == IDLE && start_pending;
  assign count_trailer = state == PLAY && expected && !header_held && in_fragment && taken_trailer;

  always_ff @(posedge clock) begin
    if (reset || count_start)
      fragments <= '0;
    else if (count_trailer)
      fragments <= fragments + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state         <= IDLE;
      enable_before <= 1'b1;
      stepped       <= 1'b0;
      jumped        <= 1'b0;
      start_pending <= 1'b0;
      address       <= '0;
      address_inside <= 1'b0;
      last_trailer  <= '0;
      fetch_block   <= '0;
      scan_low      <= '0;
      outstanding   <= '0;
      flight_first  <= '0;
      flight_second <= '0;
      passes        <= '0;
      period_timer  <= '0;
      period_elapsed <= 1'b0;
      in_fragment   <= 1'b0;
      header_held   <= 1'b0;
      held_word     <= '0;
      scan_found    <= 1'b0;
      scan_busy     <= 1'b0;
      scan_last     <= '0;
      burst_request <= 1'b0;
      burst_block   <= '0;
      buffer_write  <= 1'b0;
      buffer_word   <= '0;
      buffer_end    <= 1'b0;
      running       <= 1'b0;
    end else begin
      enable_before <= enable;
      stepped       <= 1'b0;
      jumped        <= 1'b0;
      buffer_write  <= 1'b0;
      buffer_end    <= 1'b0;
      if (enable && !enable_before)
        start_pending <= 1'b1;
      else if (!enable)
        start_pending <= 1'b0;
      // the period compare is registered; a start clears it directly
      if (!period_elapsed)
        period_timer <= period_timer + 1'b1;
      period_elapsed <= period_timer >= period;

      // bursts in flight
      if (burst_grant)
        burst_request <= 1'b0;
      case ({burst_grant, burst_done})
        2'b10: begin
          if (outstanding == 2'd0) flight_first <= burst_block;
          else                     flight_second <= burst_block;
        end
        2'b01: flight_first <= flight_second;
        2'b11: begin
          if (outstanding == 2'd1) flight_first <= burst_block;
          else begin
            flight_first  <= flight_second;
            flight_second <= burst_block;
          end
        end
        default: ;
      endcase
      outstanding <= outstanding + 2'(burst_grant) - 2'(burst_done);

      case (state)
        IDLE: begin
          if (start_pending) begin
            start_pending <= 1'b0;
            running       <= 1'b1;
            passes        <= '0;
            header_held   <= 1'b0;
            period_timer  <= period;
            period_elapsed <= 1'b1;
            scan_found    <= 1'b0;
            if ({1'b0, region_start} < region_end) begin
              fetch_block <= 20'((region_end - 1'b1) >> 3);
              scan_low    <= region_start[22:3];
              state       <= SCAN;
            end else
              state <= DRAIN;
          end
        end

        // search down from the end for the last trailer, which ends every pass
        SCAN: begin
          if (!burst_request && !scan_busy) begin
            burst_request <= 1'b1;
            burst_block   <= fetch_block;
            scan_busy     <= 1'b1;
          end
          if (scan_hit) begin
            scan_found <= 1'b1;
            scan_last  <= taken_address;
          end
          if (taken_done) begin
            scan_busy <= 1'b0;
            if (scan_found || scan_hit) begin
              last_trailer   <= scan_hit ? taken_address : scan_last;
              address        <= region_start;
              address_inside <= 1'b1;
              jumped         <= 1'b1;
              state          <= PLAY;
            end else if (taken_address[22:3] == scan_low)
              state <= DRAIN;
            else
              fetch_block <= taken_address[22:3] - 1'b1;
          end
        end

        // one burst at the word wanted next, and one more behind it
        PLAY: begin
          if (want_read && !burst_request && outstanding == 2'd0) begin
            burst_request <= 1'b1;
            burst_block   <= address[22:3];
            fetch_block   <= address[22:3] + 1'b1;
          end else if (want_read && !burst_request && outstanding == 2'd1 && fetch_inside) begin
            burst_request <= 1'b1;
            burst_block   <= fetch_block;
            fetch_block   <= fetch_block + 1'b1;
          end

          // Every header is read ahead and held until the period has passed
          // and no burst is in flight, and the words after it are read again
          // from there, so each start is followed by the same read latency.
          // The timer restarts at 2 because a start comes two cycles after the
          // count passes the period, which puts starts exactly PLAYBACK_PERIOD
          // cycles apart.
          if (header_held && period_elapsed && enable && outstanding == 2'd0 && !burst_request) begin
            buffer_write   <= 1'b1;
            buffer_word    <= held_word;
            address        <= address + 1'b1;
            stepped        <= 1'b1;
            in_fragment    <= 1'b1;
            header_held    <= 1'b0;
            period_timer   <= 24'd2;
            period_elapsed <= 1'b0;
          end

          // words are taken in address order, and any other word is dropped
          if (expected && !header_held) begin
            // the region ends after its last trailer
            address_inside <= address != last_trailer;
            if (in_fragment) begin
              buffer_write <= 1'b1;
              buffer_word  <= taken_word;
              buffer_end   <= taken_trailer;
              address      <= address + 1'b1;
              stepped      <= 1'b1;
              if (taken_trailer)
                in_fragment <= 1'b0;
            end else if (taken_header && enable) begin
              header_held    <= 1'b1;
              held_word      <= taken_word;
              address_inside <= 1'b1;
            end else if (!taken_header) begin
              address <= address + 1'b1;
              stepped <= 1'b1;
            end else
              address_inside <= 1'b1;
          end

          // a fragment cut by a reset of the buffer is given up, and its rest skipped
          if (!buffer_ready)
            in_fragment <= 1'b0;

          if (!in_fragment && !enable) begin
            header_held <= 1'b0;
            state       <= DRAIN;
          end
          else if (!address_inside && !in_fragment) begin
            address        <= region_start;
            address_inside <= 1'b1;
            jumped         <= 1'b1;
            passes         <= passes + 1'b1;
            if (last_pass)
              state <= DRAIN;
          end
        end

        // running stays set until the eth side has taken every word
        DRAIN: begin
          if (outstanding == 2'd0 && !burst_request && buffer_empty) begin
            running <= 1'b0;
            state   <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
