module spy_writer (
  input  logic         clock,
  input  logic         reset,

  input  logic [22:0]  spy_start,
  input  logic [23:0]  spy_end,
  input  logic [1:0]   spy_mode,

  // entries from the spy fifo: a word, or a restart mark
  input  logic         fifo_valid,
  input  logic [32:0]  fifo_entry,
  output logic         fifo_read,

  output logic         burst_request,
  output logic [19:0]  burst_block,
  output logic [7:0]   burst_mask,
  output logic [255:0] burst_data,
  input  logic         burst_grant,

  output logic [22:0]  pointer,
  output logic [22:0]  written,
  output logic [31:0]  fragments,
  output logic         wrapped,
  output logic         ring_full,
  output logic         busy
);

  localparam int FLUSH_IDLE = 15;

  // the fifo's block ram output goes straight into a register
  logic        entry_valid, entry_restart, entry_read;
  logic [31:0] entry_word;

  assign fifo_read = fifo_valid && (!entry_valid || entry_read);

  always_ff @(posedge clock) begin
    if (fifo_read)
      {entry_restart, entry_word} <= fifo_entry;
  end

  always_ff @(posedge clock) begin
    if (reset)
      entry_valid <= 1'b0;
    else if (fifo_read)
      entry_valid <= 1'b1;
    else if (entry_read)
      entry_valid <= 1'b0;
  end

  // block being filled
  logic [19:0] fill_block;
  logic [7:0]  fill_mask;
  logic        filling;
  logic [3:0]  idle_count;
  logic [22:0] next_pointer;
  logic        at_end, block_last, take, flush;

  // The ring end and the last word of a block are kept as flags beside the
  // pointer, so neither a compare nor the increment's carry sits between the
  // pointer and the burst decision. The settings only change while the spy
  // is stopped, and an idle cycle compares afresh.
  logic [23:0] ring_last;
  logic [22:0] ring_before_last;
  logic        start_at_end, before_end;

  always_ff @(posedge clock) begin
    ring_last        <= spy_end - 1'b1;
    ring_before_last <= 23'(spy_end - 2'd2);
    start_at_end     <= {1'b0, spy_start} == ring_last;
  end

  assign before_end   = !ring_last[23] && pointer == ring_before_last;
  assign next_pointer = at_end ? spy_start : pointer + 1'b1;

  // a word is taken while no burst waits; the block goes out when it is full,
  // when the next word belongs elsewhere, at a restart, or after a quiet spell
  // filling stands for fill_mask != 0, so the take into the fifo read is short
  assign take  = entry_valid && !burst_request && !(entry_restart && filling);
  assign flush = filling && !burst_request &&
                 ((entry_valid && entry_restart) || idle_count == 4'(FLUSH_IDLE));

  assign entry_read = take;
  assign busy       = filling || burst_request || entry_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      pointer         <= '0;
      at_end          <= 1'b0;
      block_last      <= 1'b0;
      wrapped         <= 1'b0;
      ring_full       <= 1'b0;
      fill_block      <= '0;
      fill_mask       <= '0;
      filling         <= 1'b0;
      idle_count      <= '0;
      burst_request   <= 1'b0;
      burst_block     <= '0;
      burst_mask      <= '0;
      burst_data      <= '0;
    end else begin
      if (burst_grant)
        burst_request <= 1'b0;

      if (entry_valid || !filling)
        idle_count <= '0;
      else if (idle_count != 4'(FLUSH_IDLE))
        idle_count <= idle_count + 1'b1;

      if (flush) begin
        burst_request <= 1'b1;
        burst_block   <= fill_block;
        burst_mask    <= fill_mask;
        fill_mask     <= '0;
        filling       <= 1'b0;
      end

      if (take && entry_restart) begin
        pointer    <= spy_start;
        at_end     <= start_at_end;
        block_last <= spy_start[2:0] == 3'd7;
        wrapped    <= 1'b0;
        ring_full  <= 1'b0;
      end else if (take && !ring_full) begin
        burst_data[32*pointer[2:0] +: 32] <= entry_word;
        fill_block <= pointer[22:3];
        pointer    <= next_pointer;
        at_end     <= at_end ? start_at_end : before_end;
        block_last <= at_end ? spy_start[2:0] == 3'd7 : pointer[2:0] == 3'd6;
        if (at_end) begin
          wrapped   <= spy_mode != 2'd1;
          ring_full <= spy_mode == 2'd1;
        end

        // the block leaves with this word when it completes or the ring turns
        if (block_last || at_end) begin
          burst_request <= 1'b1;
          burst_block   <= pointer[22:3];
          burst_mask    <= fill_mask | (8'd1 << pointer[2:0]);
          fill_mask     <= '0;
          filling       <= 1'b0;
        end else begin
          fill_mask <= fill_mask | (8'd1 << pointer[2:0]);
          filling   <= 1'b1;
        end
      end else begin
        at_end     <= {1'b0, pointer} == ring_last;
        block_last <= pointer[2:0] == 3'd7;
      end
    end
  end

  // written pointer and fragment count for the sys snapshot; a word counts
  // as written once its burst is granted, since the controller serves every
  // later burst after it
  always_ff @(posedge clock) begin
    if (reset) begin
      written   <= '0;
      fragments <= '0;
    end else if (take && entry_restart) begin
      written   <= spy_start;
      fragments <= '0;
    end else begin
      if (burst_grant)
        written <= pointer;
      if (take && !ring_full && entry_word[31:28] == 4'hf)
        fragments <= fragments + 1'b1;
    end
  end

endmodule
