module sdram_controller #(
  parameter int POWER_UP_CYCLES  = 20000,
  parameter int REFRESH_INTERVAL = 450
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         power_reset,
  output logic         ready,

  // spy writer, first after refresh
  input  logic         spy_request,
  input  logic [19:0]  spy_block,
  input  logic [7:0]   spy_mask,
  input  logic [255:0] spy_data,
  output logic         spy_grant,

  // playback reader
  input  logic         playback_request,
  input  logic [19:0]  playback_block,
  output logic         playback_grant,

  // register access
  input  logic         access_request,
  input  logic         access_write,
  input  logic [19:0]  access_block,
  input  logic [7:0]   access_mask,
  input  logic [31:0]  access_word,
  output logic         access_grant,

  // read bursts, eight words in consecutive cycles
  output logic         read_valid,
  output logic         read_for_playback,
  output logic [2:0]   read_index,
  output logic [31:0]  read_word,

  // pin cells
  output logic         pin_clock_enable,
  output logic [3:0]   pin_command,
  output logic [1:0]   pin_bank,
  output logic [11:0]  pin_address,
  output logic [3:0]   pin_mask,
  output logic [31:0]  pin_write_data,
  output logic         pin_drive,
  input  logic [31:0]  pin_read_data
);

  // commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] INHIBIT   = 4'b1111;
  localparam logic [3:0] ACTIVATE  = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;

  // cas latency 2, sequential bursts of eight for reads and writes
  localparam logic [11:0] MODE_VALUE = 12'h023;

  // wait counts, one less than the cycles from a command to the next
  localparam logic [14:0] ROW_TO_COLUMN  = 15'd1;
  localparam logic [14:0] PRECHARGE_WAIT = 15'd1;
  localparam logic [14:0] REFRESH_WAIT   = 15'd6;
  localparam logic [14:0] MODE_WAIT      = 15'd1;

  // With the board's pin and trace delays, read data reaches the input
  // cell's output five cycles after the read command register, a capture
  // delay of 1. A training burst after power-on picks the delay from 0 to 3
  // and keeps 1 when none reads back correctly.
  localparam logic [1:0]  CAPTURE_DEFAULT = 2'd1;
  localparam logic [19:0] TRAINING_BLOCK  = 20'hfffff;

  function automatic logic [31:0] training_word(input logic [2:0] index);
    return {8'ha5, 5'd0, index, 8'h3c, 5'h1f, ~index};
  endfunction

  // kept through an sdr reset
  logic       powered, trained, clock_enable_held, power_counting;
  logic [1:0] capture_delay;
  logic       power_done, training_done, training_failed;
  logic [1:0] training_delay;

  always_ff @(posedge clock or posedge power_reset) begin
    if (power_reset) begin
      powered           <= 1'b0;
      trained           <= 1'b0;
      capture_delay     <= CAPTURE_DEFAULT;
      clock_enable_held <= 1'b0;
    end else begin
      if (power_counting)
        clock_enable_held <= 1'b1;
      if (power_done)
        powered <= 1'b1;
      if (training_done) begin
        trained       <= 1'b1;
        capture_delay <= training_failed ? CAPTURE_DEFAULT : training_delay;
      end
    end
  end

  assign pin_clock_enable = clock_enable_held;

  // refresh timer
  logic [9:0] refresh_timer;
  logic       refresh_due, refresh_taken, initialized;

  always_ff @(posedge clock) begin
    if (reset) begin
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (!initialized || refresh_timer == 10'(REFRESH_INTERVAL - 1))
        refresh_timer <= '0;
      else
        refresh_timer <= refresh_timer + 1'b1;
      if (refresh_taken)
        refresh_due <= 1'b0;
      else if (initialized && refresh_timer == 10'(REFRESH_INTERVAL - 1))
        refresh_due <= 1'b1;
    end
  end

  // read capture
  logic [9:0] read_line, line_playback, line_training;
  logic [1:0] active_delay;
  logic       capture_start, capture_active, capture_playback, capture_training;
  logic [2:0] capture_index;
  logic       captured_training, issue_read, issue_playback, issue_training;
  logic       training_mismatch, capture_busy;

  assign active_delay  = trained ? capture_delay : training_delay;
  assign capture_start = read_line[3 + active_delay];
  assign capture_busy  = read_line != '0 || capture_active || captured_training;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_line         <= '0;
      line_playback     <= '0;
      line_training     <= '0;
      capture_active    <= 1'b0;
      capture_playback  <= 1'b0;
      capture_training  <= 1'b0;
      capture_index     <= '0;
      captured_training <= 1'b0;
      read_valid        <= 1'b0;
      read_for_playback <= 1'b0;
      read_index        <= '0;
      read_word         <= '0;
      training_mismatch <= 1'b0;
    end else begin
      read_line     <= {read_line[8:0], issue_read};
      line_playback <= {line_playback[8:0], issue_playback};
      line_training <= {line_training[8:0], issue_training};

      if (capture_start) begin
        capture_active   <= 1'b1;
        capture_playback <= line_playback[3 + active_delay];
        capture_training <= line_training[3 + active_delay];
        capture_index    <= 3'd1;
      end else if (capture_active) begin
        capture_index <= capture_index + 1'b1;
        if (capture_index == 3'd7)
          capture_active <= 1'b0;
      end

      read_word         <= pin_read_data;
      read_index        <= capture_start ? 3'd0 : capture_index;
      read_for_playback <= capture_start ? line_playback[3 + active_delay] : capture_playback;
      read_valid        <= capture_start ? !line_training[3 + active_delay] : capture_active && !capture_training;
      captured_training <= capture_start ? line_training[3 + active_delay] : capture_active && capture_training;

      // a word that does not match, an unknown one included, marks the delay bad
      if (issue_training)
        training_mismatch <= 1'b0;
      else if (captured_training) begin
        if (read_word == training_word(read_index))
          training_mismatch <= training_mismatch;
        else
          training_mismatch <= 1'b1;
      end
    end
  end

  // sequencer
  typedef enum logic [2:0] {POWER_WAIT, PRECHARGE_ALL, INIT_REFRESH, MODE_LOAD, IDLE} state_type;

  state_type    state;
  logic [14:0]  wait_count;
  logic         wait_zero;
  logic         init_second;
  logic         training_wrote, training_wait;

  // request taken from a port, waiting for its row and its column command
  logic         slot_valid, slot_fresh;
  logic         burst_write, burst_playback, burst_training, burst_spy;
  logic [19:0]  burst_block;
  logic [7:0]   burst_mask;
  logic [31:0]  burst_word;
  logic [255:0] burst_data;

  // write burst on the pins
  logic         beat_spy, beat_training;
  logic [31:0]  beat_word;
  logic [7:0]   beat_mask;
  logic [2:0]   data_left, data_index;
  logic [31:0]  first_word, next_word;

  // only the spy sends eight different words; a training or register write
  // word is formed as it goes out
  always_comb begin
    if (burst_spy)
      first_word = burst_data[31:0];
    else if (burst_training)
      first_word = training_word(3'd0);
    else
      first_word = burst_word;

    if (beat_spy)
      next_word = burst_data[63:32];
    else if (beat_training)
      next_word = training_word(data_index);
    else
      next_word = beat_word;
  end

  // bank state
  // counts are one less than the cycles until the command may be given
  localparam logic [3:0] ROW_ACTIVE_WAIT = 4'd4;
  localparam logic [3:0] READ_CLOSE_WAIT = 4'd7;
  localparam logic [3:0] WRITE_CLOSE_WAIT = 4'd8;
  localparam logic [3:0] COLUMN_GAP = 4'd7;

  // A write follows a read by twelve cycles. The two idle bus cycles let the
  // part release the data lines within tHZ before the pins drive them.
  localparam logic [3:0] TURN_GAP = 4'd11;

  // every count has a flag beside it that is set when the count is zero
  logic [3:0]        bank_open;
  logic [3:0][11:0]  open_row;
  logic [3:0][1:0]   column_wait, open_wait;
  logic [3:0][3:0]   close_wait;
  logic [3:0]        column_zero, open_zero, close_zero;
  logic [3:0]        column_gap, write_gap;
  logic              gap_zero, write_zero;
  logic              activate_wait;

  logic [1:0]  slot_bank;
  logic        slot_hit, column_now, close_now, open_now;
  logic        banks_closable, banks_rested;

  // Word address bits 10-9 select the bank, so consecutive rows of a stream
  // lie in turn in the four banks, and a readback one to three rows behind
  // the spy has a bank of its own unless the ring wraps between them.
  logic [11:0] slot_row;

  assign slot_bank = burst_block[7:6];
  assign slot_row  = burst_block[19:8];

  // The row compare is registered and lags the bank state by a cycle. A new
  // slot waits that cycle, the slot's own activate sets the hit at once so
  // that tRCD alone spaces the column command, and a precharge of all banks
  // holds the sequencer for tRP.
  logic open_go;

  assign open_go = state == IDLE && wait_zero && !refresh_due && open_now;

  always_ff @(posedge clock)
    slot_hit <= open_go || (bank_open[slot_bank] && open_row[slot_bank] == slot_row);

  assign column_now = state == IDLE && wait_zero && !refresh_due && slot_valid && !slot_fresh && slot_hit &&
                      column_zero[slot_bank] && gap_zero && (!burst_write || write_zero);
  assign close_now  = slot_valid && !slot_fresh && bank_open[slot_bank] && !slot_hit && close_zero[slot_bank];
  assign open_now   = slot_valid && !slot_fresh && !bank_open[slot_bank] && open_zero[slot_bank] && !activate_wait;

  always_comb begin
    banks_closable = 1'b1;
    banks_rested   = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_open[bank] && !close_zero[bank])
        banks_closable = 1'b0;
      if (!open_zero[bank])
        banks_rested = 1'b0;
    end
  end

  logic choose_training, choose_spy, choose_playback, choose_access, choose_any;
  logic load_burst, shift_burst;

  // A spy burst is taken only when the last beat of the one before leaves
  // the data register no later than the new words arrive. The ports below it
  // wait meanwhile, which keeps the order of priority.
  logic data_free;

  assign data_free       = data_left <= 3'd2;
  assign choose_training = !ready && !training_wait;
  assign choose_spy      = ready && spy_request && data_free;
  assign choose_playback = ready && !spy_request && playback_request;
  assign choose_access   = ready && !spy_request && !playback_request && access_request;
  assign choose_any      = state == IDLE && !slot_valid &&
                           (choose_training || choose_spy || choose_playback || choose_access);

  // The spy's eight words are kept apart from the sequencer, so they need
  // only a load and a shift. They are loaded in the cycle of the grant, while
  // the spy writer still holds them. The first word leaves from the bottom
  // and the others from the second place, so the shift enable comes from
  // registers and not from the column decision.
  assign load_burst  = spy_grant;
  assign shift_burst = data_left != '0 && beat_spy;

  always_ff @(posedge clock) begin
    if (load_burst)
      burst_data <= spy_data;
    else if (shift_burst)
      burst_data <= {burst_data[31:0], burst_data[255:32]};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state           <= POWER_WAIT;
      wait_count      <= '0;
      wait_zero       <= 1'b1;
      power_counting  <= 1'b0;
      init_second     <= 1'b0;
      initialized     <= 1'b0;
      ready           <= 1'b0;
      refresh_taken   <= 1'b0;
      power_done      <= 1'b0;
      training_done   <= 1'b0;
      training_failed <= 1'b0;
      training_delay  <= '0;
      training_wrote  <= 1'b0;
      training_wait   <= 1'b0;
      slot_valid      <= 1'b0;
      slot_fresh      <= 1'b0;
      burst_write     <= 1'b0;
      burst_playback  <= 1'b0;
      burst_training  <= 1'b0;
      burst_spy       <= 1'b0;
      burst_block     <= '0;
      burst_word      <= '0;
      burst_mask      <= '0;
      beat_spy        <= 1'b0;
      beat_training   <= 1'b0;
      beat_word       <= '0;
      beat_mask       <= '0;
      data_left       <= '0;
      data_index      <= '0;
      bank_open       <= '0;
      open_row        <= '0;
      column_wait     <= '0;
      open_wait       <= '0;
      close_wait      <= '0;
      column_zero     <= '1;
      open_zero       <= '1;
      close_zero      <= '1;
      column_gap      <= '0;
      write_gap       <= '0;
      gap_zero        <= 1'b1;
      write_zero      <= 1'b1;
      activate_wait   <= 1'b0;
      issue_read      <= 1'b0;
      issue_playback  <= 1'b0;
      issue_training  <= 1'b0;
      spy_grant       <= 1'b0;
      playback_grant  <= 1'b0;
      access_grant    <= 1'b0;
      pin_command     <= INHIBIT;
      pin_bank        <= '0;
      pin_address     <= '0;
      pin_mask        <= 4'hf;
      pin_write_data  <= '0;
      pin_drive       <= 1'b0;
    end else begin
      pin_command    <= INHIBIT;
      pin_drive      <= 1'b0;
      pin_mask       <= initialized ? 4'h0 : 4'hf;
      refresh_taken  <= 1'b0;
      power_done     <= 1'b0;
      training_done  <= 1'b0;
      issue_read     <= 1'b0;
      issue_playback <= 1'b0;
      issue_training <= 1'b0;
      spy_grant      <= 1'b0;
      playback_grant <= 1'b0;
      access_grant   <= 1'b0;
      slot_fresh     <= 1'b0;
      // the zero flag is kept beside the count, so no compare sits in the sequencer's path
      if (!wait_zero) begin
        wait_count <= wait_count - 1'b1;
        wait_zero  <= wait_count == 15'd1;
      end

      // bank and bus waits
      for (int bank = 0; bank < 4; bank++) begin
        if (!column_zero[bank]) begin
          column_wait[bank] <= column_wait[bank] - 1'b1;
          column_zero[bank] <= column_wait[bank] == 2'd1;
        end
        if (!open_zero[bank]) begin
          open_wait[bank] <= open_wait[bank] - 1'b1;
          open_zero[bank] <= open_wait[bank] == 2'd1;
        end
        if (!close_zero[bank]) begin
          close_wait[bank] <= close_wait[bank] - 1'b1;
          close_zero[bank] <= close_wait[bank] == 4'd1;
        end
      end
      if (!gap_zero) begin
        column_gap <= column_gap - 1'b1;
        gap_zero   <= column_gap == 4'd1;
      end
      if (!write_zero) begin
        write_gap  <= write_gap - 1'b1;
        write_zero <= write_gap == 4'd1;
      end
      activate_wait <= 1'b0;

      // Between bursts the data register and the beat state follow the slot,
      // so only the drive, the masks and the beat count wait for the column
      // decision. The data pins are released meanwhile.
      if (data_left != '0) begin
        pin_drive      <= 1'b1;
        pin_write_data <= next_word;
        pin_mask       <= {4{!beat_mask[0]}};
        beat_mask      <= {1'b0, beat_mask[7:1]};
        data_left      <= data_left - 1'b1;
        data_index     <= data_index + 1'b1;
      end else begin
        pin_write_data <= first_word;
        beat_mask      <= {1'b0, burst_mask[7:1]};
        beat_spy       <= burst_spy;
        beat_training  <= burst_training;
        beat_word      <= burst_word;
        data_index     <= 3'd1;
      end

      // requests are taken one at a time, each with its grant
      if (choose_any) begin
        slot_valid     <= 1'b1;
        slot_fresh     <= 1'b1;
        burst_training <= choose_training;
        burst_spy      <= choose_spy;
        burst_write    <= choose_spy || (choose_access && access_write) || (choose_training && !training_wrote);
        burst_playback <= choose_playback;
        spy_grant      <= choose_spy;
        playback_grant <= choose_playback;
        access_grant   <= choose_access;
        burst_word     <= access_word;
        if (choose_training) begin
          burst_block <= TRAINING_BLOCK;
          burst_mask  <= 8'hff;
        end else if (choose_spy) begin
          burst_block <= spy_block;
          burst_mask  <= spy_mask;
        end else if (choose_playback) begin
          burst_block <= playback_block;
          burst_mask  <= 8'hff;
        end else begin
          burst_block <= access_block;
          burst_mask  <= access_mask;
        end
      end

      case (state)
        // power-up wait, only after power-on
        POWER_WAIT: begin
          if (powered)
            state <= PRECHARGE_ALL;
          else if (!power_counting) begin
            power_counting <= 1'b1;
            wait_count     <= 15'(POWER_UP_CYCLES);
            wait_zero      <= 1'b0;
          end else if (wait_zero)
            power_done <= 1'b1;
        end

        // initialization
        PRECHARGE_ALL: begin
          pin_command     <= PRECHARGE;
          pin_address[10] <= 1'b1;
          wait_count      <= PRECHARGE_WAIT;
          wait_zero       <= 1'b0;
          state           <= INIT_REFRESH;
        end

        INIT_REFRESH: begin
          if (wait_zero) begin
            pin_command <= REFRESH;
            wait_count  <= REFRESH_WAIT;
            wait_zero   <= 1'b0;
            init_second <= 1'b1;
            if (init_second)
              state <= MODE_LOAD;
          end
        end

        MODE_LOAD: begin
          if (wait_zero) begin
            pin_command <= MODE;
            pin_bank    <= 2'b00;
            pin_address <= MODE_VALUE;
            wait_count  <= MODE_WAIT;
            wait_zero   <= 1'b0;
            initialized <= 1'b1;
            ready       <= trained;
            state       <= IDLE;
          end
        end

        // Rows stay open between bursts. A refresh first closes every bank,
        // and a burst to another row of an open bank closes that bank first.
        IDLE: begin
          if (wait_zero) begin
            if (refresh_due) begin
              if (bank_open != '0) begin
                if (banks_closable) begin
                  pin_command     <= PRECHARGE;
                  pin_address[10] <= 1'b1;
                  bank_open       <= '0;
                  wait_count <= PRECHARGE_WAIT;
                  wait_zero  <= 1'b0;
                end
              end else if (banks_rested) begin
                pin_command   <= REFRESH;
                wait_count    <= REFRESH_WAIT;
                wait_zero     <= 1'b0;
                refresh_taken <= 1'b1;
              end
            end else if (column_now) begin
              pin_command <= burst_write ? WRITE : READ;
              pin_bank    <= slot_bank;
              pin_address <= {3'b000, burst_block[5:0], 3'b000};
              if (burst_write) begin
                pin_drive <= 1'b1;
                pin_mask  <= {4{!burst_mask[0]}};
                data_left <= 3'd7;
              end
              close_wait[slot_bank] <= burst_write ? WRITE_CLOSE_WAIT : READ_CLOSE_WAIT;
              close_zero[slot_bank] <= 1'b0;
              column_gap <= COLUMN_GAP;
              gap_zero   <= 1'b0;
              if (!burst_write) begin
                write_gap  <= TURN_GAP;
                write_zero <= 1'b0;
              end
              issue_read     <= !burst_write;
              issue_playback <= !burst_write && burst_playback;
              issue_training <= !burst_write && burst_training;
              if (burst_training && burst_write)
                training_wrote <= 1'b1;
              if (burst_training && !burst_write)
                training_wait <= 1'b1;
              slot_valid <= 1'b0;
            end else if (close_now) begin
              pin_command     <= PRECHARGE;
              pin_bank        <= slot_bank;
              pin_address[10] <= 1'b0;
              bank_open[slot_bank] <= 1'b0;
              open_wait[slot_bank] <= 2'(PRECHARGE_WAIT);
              open_zero[slot_bank] <= 1'b0;
            end else if (open_now) begin
              pin_command <= ACTIVATE;
              pin_bank    <= slot_bank;
              pin_address <= slot_row;
              bank_open[slot_bank]   <= 1'b1;
              open_row[slot_bank]    <= slot_row;
              column_wait[slot_bank] <= 2'(ROW_TO_COLUMN);
              column_zero[slot_bank] <= 1'b0;
              close_wait[slot_bank]  <= ROW_ACTIVE_WAIT;
              close_zero[slot_bank]  <= 1'b0;
              activate_wait <= 1'b1;
            end
          end

          // a training read is judged once all its words are in; a delay that
          // fails moves on to the next one, and after the last the default is kept
          if (training_wait && !issue_read && !capture_busy) begin
            training_wait <= 1'b0;
            if (!training_mismatch || training_delay == 2'd3) begin
              training_done   <= 1'b1;
              training_failed <= training_mismatch;
              ready           <= 1'b1;
            end else
              training_delay <= training_delay + 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
