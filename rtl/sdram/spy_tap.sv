module spy_tap (
  input  logic        clock,
  input  logic        reset,

  input  logic        fragment_write,
  input  logic [31:0] fragment_word,

  input  logic        spy_enable,
  input  logic        playback_enable,
  input  logic [1:0]  spy_mode,
  input  logic [23:0] spy_count,

  // spy fifo write side
  input  logic        fifo_ready,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [32:0] fifo_entry,

  output logic        capturing,
  output logic        overflow
);

  typedef enum logic [1:0] {STOPPED, ARMED, CAPTURING} state_type;

  state_type   state;
  logic        enabled, enabled_before, restart_pending, stop_pending;
  logic        in_fragment, error_fragment, counting;
  logic [23:0] counted;
  logic        header, trailer, error_word, word_taken, last_fragment;

  assign enabled    = spy_enable && !playback_enable;
  assign header     = fragment_word[31:24] == 8'he0;
  assign trailer    = fragment_word[31:28] == 4'hf;
  assign error_word = fragment_word[31:29] == 3'b101;
  assign capturing  = state != STOPPED;

  // the fragment that ends the capture in modes 2 and 3
  assign last_fragment = (spy_mode == 2'd2 && counted + 1'b1 >= spy_count) ||
                         (spy_mode == 2'd3 && counting && counted + 1'b1 >= spy_count) ||
                         (spy_mode == 2'd3 && !counting && (error_fragment || error_word) && spy_count == '0);

  assign word_taken = fragment_write && (state == CAPTURING || (state == ARMED && header && !restart_pending));

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state           <= STOPPED;
      enabled_before  <= 1'b1;
      restart_pending <= 1'b0;
      stop_pending    <= 1'b0;
      in_fragment     <= 1'b0;
      error_fragment  <= 1'b0;
      counting        <= 1'b0;
      counted         <= '0;
      overflow        <= 1'b0;
      fifo_write      <= 1'b0;
      fifo_entry      <= '0;
    end else begin
      enabled_before <= enabled;
      fifo_write     <= 1'b0;

      if (fragment_write)
        in_fragment <= header || (in_fragment && !trailer);

      // a new capture waits for the end of a fragment in progress
      if (enabled && !enabled_before) begin
        restart_pending <= 1'b1;
        overflow        <= 1'b0;
      end

      if (restart_pending && !(state == CAPTURING && (in_fragment || (fragment_write && header))) &&
          fifo_ready && !fifo_full) begin
        fifo_write      <= 1'b1;
        fifo_entry      <= {1'b1, 32'd0};
        restart_pending <= 1'b0;
        stop_pending    <= 1'b0;
        error_fragment  <= 1'b0;
        counting        <= 1'b0;
        counted         <= '0;
        state           <= ARMED;
      end else if (state != STOPPED) begin
        if (!fifo_ready) begin
          // a fifo reset stops the capture at once
          state <= STOPPED;
        end else if (word_taken && fifo_full) begin
          state    <= STOPPED;
          overflow <= 1'b1;
        end else if (word_taken) begin
          fifo_write <= 1'b1;
          fifo_entry <= {1'b0, fragment_word};
          state      <= CAPTURING;
          if (error_word)
            error_fragment <= 1'b1;
          if (trailer) begin
            error_fragment <= 1'b0;
            if (counting || spy_mode == 2'd2)
              counted <= counted + 1'b1;
            if (spy_mode == 2'd3 && (error_fragment || error_word))
              counting <= 1'b1;
            if (!enabled || stop_pending || last_fragment)
              state <= STOPPED;
          end
        end else if (!enabled && !in_fragment) begin
          state <= STOPPED;
        end
        if (!enabled)
          stop_pending <= 1'b1;
      end
    end
  end

endmodule
