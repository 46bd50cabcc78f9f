module aperture_port (
  input  logic         clock,
  input  logic         reset,

  // commands from sys: a fetch start or a write, each with a new epoch
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [22:0]  command_address,
  input  logic [31:0]  command_data,
  input  logic [3:0]   command_epoch,
  output logic         command_take,

  // read-ahead words to sys
  input  logic         ahead_ready,
  input  logic [5:0]   ahead_used,
  output logic         ahead_write,
  output logic [35:0]  ahead_entry,

  output logic         access_request,
  output logic         access_write,
  output logic [19:0]  access_block,
  output logic [7:0]   access_mask,
  output logic [31:0]  access_word,
  input  logic         access_grant,
  input  logic         read_valid,
  input  logic [2:0]   read_index,
  input  logic [31:0]  read_word,

  // spy writer bursts and position
  input  logic         spy_grant,
  input  logic [19:0]  spy_block,
  input  logic [19:0]  writer_block,
  input  logic         reader_waiting,
  input  logic         spy_busy,
  output logic [3:0]   overwrites
);

  localparam int AHEAD_DEPTH = 32;

  logic        fetching, writing;
  logic [19:0] fetch_block;
  logic [2:0]  skip;
  logic [3:0]  epoch;
  logic [1:0]  bursts_in_flight;
  logic [6:0]  reserved;
  logic        burst_done, burst_granted, fetch_room, spy_active;

  // Spy writes into the blocks that the read-ahead holds are counted, and sys
  // starts the read-ahead again on each count. The five blocks below
  // fetch_block cover every word of the epoch in flight, in the fifo and at
  // its sys output, which take at most four: the room check lets 23 words,
  // the sys output word included, stand in the fifo when a fetch is asked
  // for, and a burst's last word, which is counted neither as in flight nor
  // in the fifo for one cycle, adds one. The distance is taken in the grant
  // cycle from the spy's held burst block and compared a cycle later.
  logic [2:0]  held_blocks, check_held;
  logic        check_valid, overwritten;
  logic [19:0] check_distance;

  assign overwritten = check_valid && check_distance[19:3] == '0 && check_distance[2:0] != '0 &&
                       check_distance[2:0] <= check_held;

  // The read-ahead waits at the block of the spy's next unwritten word until
  // sys waits for a word, so words past SPY_POINTER are fetched only when the
  // host asks for them and not again after every spy burst.
  logic at_writer, writer_hold;

  assign writer_hold = at_writer && !reader_waiting;

  // A second burst is asked for as soon as the first is granted, so the
  // controller can put the two column commands eight cycles apart. The room
  // check counts the words of both, and it keeps one entry spare because the
  // last word of a burst reaches the fifo count a cycle after the burst is
  // no longer counted here.
  assign burst_done    = read_valid && read_index == 3'd7;
  assign burst_granted = access_grant && !access_write;
  assign reserved      = {1'b0, ahead_used} + {1'b0, bursts_in_flight, 3'b000};

  // A fetch with no burst in flight waits for room for two bursts, so a pair
  // shares one request and one CAS latency. While the spy fills a block one
  // burst is enough, which puts reads into the gaps between spy bursts.
  assign fetch_room    = bursts_in_flight == '0 && reserved <= 7'(AHEAD_DEPTH - 16) ||
                         bursts_in_flight != 2'd2 && reserved < 7'(AHEAD_DEPTH - 8) &&
                         (bursts_in_flight == 2'd1 || spy_active);
  assign command_take  = command_valid && !access_request && !writing && bursts_in_flight == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      fetching         <= 1'b0;
      writing          <= 1'b0;
      fetch_block      <= '0;
      skip             <= '0;
      epoch            <= '0;
      bursts_in_flight <= '0;
      access_request   <= 1'b0;
      access_write     <= 1'b0;
      access_block     <= '0;
      access_mask      <= '0;
      access_word      <= '0;
      ahead_write      <= 1'b0;
      ahead_entry      <= '0;
      held_blocks      <= '0;
      check_valid      <= 1'b0;
      check_distance   <= '0;
      check_held       <= '0;
      at_writer        <= 1'b0;
      spy_active       <= 1'b0;
    end else begin
      ahead_write <= 1'b0;

      check_valid    <= spy_grant;
      check_distance <= fetch_block - spy_block;
      check_held     <= held_blocks;
      at_writer      <= fetch_block == writer_block;
      spy_active     <= spy_busy;

      // an overwritten read-ahead stops until sys sends a new start
      if (overwritten)
        fetching <= 1'b0;

      if (access_grant) begin
        access_request <= 1'b0;
        writing        <= 1'b0;
      end

      if (burst_granted && !burst_done)
        bursts_in_flight <= bursts_in_flight + 1'b1;
      else if (burst_done && !burst_granted)
        bursts_in_flight <= bursts_in_flight - 1'b1;

      // a command waits until no burst is open; a write is one masked word
      if (command_take) begin
        epoch         <= command_epoch;
        fetch_block   <= command_address[22:3] + {19'd0, command_write && command_address[2:0] == 3'd7};
        skip          <= command_address[2:0] + {2'd0, command_write};
        fetching      <= 1'b1;
        held_blocks   <= '0;
        if (command_write) begin
          access_request <= 1'b1;
          access_write   <= 1'b1;
          writing        <= 1'b1;
          access_block   <= command_address[22:3];
          access_mask    <= 8'd1 << command_address[2:0];
          access_word    <= command_data;
        end
      end else if (fetching && ahead_ready && !access_request && !writing && !command_valid &&
                   fetch_room && !writer_hold &&
                   !overwritten) begin
        access_request <= 1'b1;
        access_write   <= 1'b0;
        access_block   <= fetch_block;
        fetch_block    <= fetch_block + 1'b1;
        if (held_blocks != 3'd5)
          held_blocks <= held_blocks + 1'b1;
      end

      // words from the start offset on are passed up with the epoch
      if (read_valid && bursts_in_flight != '0) begin
        if (read_index >= skip) begin
          ahead_write <= 1'b1;
          ahead_entry <= {epoch, read_word};
        end
        if (burst_done)
          skip <= '0;
      end

      // a reset of the read-ahead fifo leaves nothing to continue from
      if (!ahead_ready)
        fetching <= 1'b0;
    end
  end

  // count for the sys snapshot
  always_ff @(posedge clock) begin
    if (reset)
      overwrites <= '0;
    else if (overwritten)
      overwrites <= overwrites + 1'b1;
  end

endmodule
