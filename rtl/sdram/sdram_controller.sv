module sdram_controller #(
  parameter int POWER_UP_CYCLES  = 20000,
  parameter int REFRESH_INTERVAL = 750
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

  // from the column command until a refresh may follow; a read closes its
  // bank after the burst and tRP, a write after tWR and tRP
  localparam logic [14:0] READ_RECOVERY  = 15'd8;
  localparam logic [14:0] WRITE_RECOVERY = 15'd9;

  // Read data reaches the input cell's output four cycles after the read
  // command register when the pins have no delay, and one cycle later on the
  // board (interface specification, SDRAM timing budget). A training burst
  // after power-on picks the delay, so both cases read correctly.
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

  always_ff @(posedge clock or posedge reset) begin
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

  always_ff @(posedge clock or posedge reset) begin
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
  typedef enum logic [3:0] {
    POWER_WAIT, PRECHARGE_ALL, INIT_REFRESH, MODE_LOAD, IDLE, OPEN, ACCESS, RECOVER, TRAIN_CHECK
  } state_type;

  state_type    state;
  logic [14:0]  wait_count;
  logic         wait_zero;
  logic         init_second;
  logic         burst_write, burst_playback, burst_training, burst_spy, training_wrote;
  logic [19:0]  burst_block;
  logic [255:0] burst_data;
  logic [31:0]  burst_word;
  logic [7:0]   burst_mask;
  logic [2:0]   data_left, data_index;
  logic [31:0]  next_word;

  // only the spy sends eight different words; a training or register write
  // word is formed as it goes out
  always_comb begin
    if (burst_spy)
      next_word = burst_data[31:0];
    else if (burst_training)
      next_word = training_word(data_index);
    else
      next_word = burst_word;
  end

  logic choose_refresh, choose_training, choose_spy, choose_playback, choose_access;
  logic load_burst, shift_burst;

  assign choose_refresh  = refresh_due;
  assign choose_training = !refresh_due && !ready;
  assign choose_spy      = !refresh_due && ready && spy_request;
  assign choose_playback = !refresh_due && ready && !spy_request && playback_request;
  assign choose_access   = !refresh_due && ready && !spy_request && !playback_request && access_request;

  // The spy's eight words are kept apart from the sequencer, so they need
  // only a load and a shift. They are loaded in the cycle of the grant, while
  // the spy writer still holds them.
  assign load_burst  = state == OPEN && burst_spy;
  assign shift_burst = data_left != '0 || (state == ACCESS && wait_zero && burst_write);

  always_ff @(posedge clock) begin
    if (load_burst)
      burst_data <= spy_data;
    else if (shift_burst)
      burst_data <= {burst_data[31:0], burst_data[255:32]};
  end

  always_ff @(posedge clock or posedge reset) begin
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
      burst_write     <= 1'b0;
      burst_playback  <= 1'b0;
      burst_training  <= 1'b0;
      burst_spy       <= 1'b0;
      burst_block     <= '0;
      burst_word      <= '0;
      burst_mask      <= '0;
      data_left       <= '0;
      data_index      <= '0;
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
      pin_write_data <= '0;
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
      // the zero flag is kept beside the count, so no compare sits in the sequencer's path
      if (!wait_zero) begin
        wait_count <= wait_count - 1'b1;
        wait_zero  <= wait_count == 15'd1;
      end

      // rest of a write burst
      if (data_left != '0) begin
        pin_drive      <= 1'b1;
        pin_write_data <= next_word;
        pin_mask       <= {4{!burst_mask[0]}};
        burst_mask     <= {1'b0, burst_mask[7:1]};
        data_left      <= data_left - 1'b1;
        data_index     <= data_index + 1'b1;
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

        // arbitration, once per burst
        IDLE: begin
          if (wait_zero) begin
            if (choose_refresh) begin
              pin_command   <= REFRESH;
              wait_count    <= REFRESH_WAIT;
              wait_zero     <= 1'b0;
              refresh_taken <= 1'b1;
            end else if (choose_training || choose_spy || choose_playback || choose_access) begin
              burst_training <= choose_training;
              burst_spy      <= choose_spy;
              burst_write    <= choose_spy || (choose_access && access_write) || (choose_training && !training_wrote);
              burst_playback <= choose_playback;
              spy_grant      <= choose_spy;
              playback_grant <= choose_playback;
              access_grant   <= choose_access;
              burst_word     <= access_word;
              data_index     <= '0;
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
              state <= OPEN;
            end
          end
        end

        // one burst with auto precharge
        OPEN: begin
          pin_command <= ACTIVATE;
          pin_bank    <= burst_block[19:18];
          pin_address <= burst_block[17:6];
          wait_count  <= ROW_TO_COLUMN;
          wait_zero   <= 1'b0;
          state       <= ACCESS;
        end

        ACCESS: begin
          if (wait_zero) begin
            pin_command <= burst_write ? WRITE : READ;
            pin_address <= {3'b010, burst_block[5:0], 3'b000};
            if (burst_write) begin
              pin_drive      <= 1'b1;
              pin_write_data <= next_word;
              pin_mask       <= {4{!burst_mask[0]}};
              burst_mask     <= {1'b0, burst_mask[7:1]};
              data_left      <= 3'd7;
              data_index     <= data_index + 1'b1;
            end
            issue_read     <= !burst_write;
            issue_playback <= !burst_write && burst_playback;
            issue_training <= !burst_write && burst_training;
            wait_count     <= burst_write ? WRITE_RECOVERY : READ_RECOVERY;
            wait_zero      <= 1'b0;
            state          <= RECOVER;
          end
        end

        RECOVER: begin
          if (wait_zero) begin
            if (burst_training && burst_write)
              training_wrote <= 1'b1;
            if (burst_training && !burst_write)
              state <= TRAIN_CHECK;
            else
              state <= IDLE;
          end
        end

        // a training read is judged once all its words are in; a delay that
        // fails moves on to the next one, and after the last the default is kept
        TRAIN_CHECK: begin
          if (!capture_busy) begin
            if (!training_mismatch || training_delay == 2'd3) begin
              training_done   <= 1'b1;
              training_failed <= training_mismatch;
              ready           <= 1'b1;
            end else
              training_delay <= training_delay + 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
