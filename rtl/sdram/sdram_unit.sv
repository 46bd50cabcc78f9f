module sdram_unit (
  input  logic        oscillator_reset,

  input  logic        system_clock,
  input  logic        system_reset,
  input  logic        fragment_write,
  input  logic [31:0] fragment_word,
  input  logic        spy_enable,
  input  logic        playback_enable,
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  input  logic [7:0]  register_length,
  output logic        register_reply,
  output logic [31:0] register_read_data,
  output logic [4:0]  status,

  input  logic        ethernet_clock,
  input  logic        ethernet_reset,
  input  logic        builder_datagram_cut,
  input  logic        builder_datagram_valid,
  input  logic [8:0]  builder_datagram_words,
  input  logic        builder_datagram_first,
  input  logic        builder_datagram_last,
  output logic        builder_datagram_read,
  input  logic [31:0] builder_word_data,
  input  logic        builder_word_valid,
  output logic        builder_word_read,
  output logic        datagram_valid,
  output logic [8:0]  datagram_words,
  output logic        datagram_first,
  output logic        datagram_last,
  input  logic        datagram_read,
  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_read,

  input  logic        sdram_clock,
  input  logic        sdram_clock_shifted,
  input  logic        sdram_reset,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // register addresses
  localparam logic [15:0] SPY_START          = 16'h0040;
  localparam logic [15:0] SPY_END            = 16'h0041;
  localparam logic [15:0] SPY_MODE           = 16'h0042;
  localparam logic [15:0] SPY_COUNT          = 16'h0043;
  localparam logic [15:0] SPY_POINTER        = 16'h0044;
  localparam logic [15:0] SPY_FRAGMENTS      = 16'h0045;
  localparam logic [15:0] SDRAM_ADDRESS      = 16'h0046;
  localparam logic [15:0] PLAYBACK_START     = 16'h0048;
  localparam logic [15:0] PLAYBACK_END       = 16'h0049;
  localparam logic [15:0] PLAYBACK_PERIOD    = 16'h004a;
  localparam logic [15:0] PLAYBACK_REPEAT    = 16'h004b;
  localparam logic [15:0] PLAYBACK_FRAGMENTS = 16'h004c;

  // power-on resets of the sys and sdr sides
  logic system_power_reset, sdram_power_reset;

  reset_sync system_power_sync (.clock(system_clock), .reset_in(oscillator_reset), .reset_out(system_power_reset));
  reset_sync sdram_power_sync (.clock(sdram_clock), .reset_in(oscillator_reset), .reset_out(sdram_power_reset));

  // register values, cleared by power-on only
  logic [22:0] spy_start, sdram_address, playback_start;
  logic [23:0] spy_end, spy_count, playback_end, playback_period;
  logic [1:0]  spy_mode;
  logic [15:0] playback_repeat;
  logic        address_step;

  logic        bus_idle, local_write, aperture;

  assign aperture    = register_address[15:8] == 8'h01;
  assign local_write = register_request && register_write && bus_idle && !aperture && !system_reset;

  always_ff @(posedge system_clock or posedge system_power_reset) begin
    if (system_power_reset) begin
      spy_start       <= '0;
      spy_end         <= 24'h800000;
      spy_mode        <= '0;
      spy_count       <= 24'd1024;
      sdram_address   <= '0;
      playback_start  <= '0;
      playback_end    <= '0;
      playback_period <= 24'd1000;
      playback_repeat <= '0;
    end else begin
      if (local_write) begin
        case (register_address)
          SPY_START:       spy_start       <= register_write_data[22:0];
          SPY_END:         spy_end         <= register_write_data[23:0];
          SPY_MODE:        spy_mode        <= register_write_data[1:0];
          SPY_COUNT:       spy_count       <= register_write_data[23:0];
          SDRAM_ADDRESS:   sdram_address   <= register_write_data[22:0];
          PLAYBACK_START:  playback_start  <= register_write_data[22:0];
          PLAYBACK_END:    playback_end    <= register_write_data[23:0];
          PLAYBACK_PERIOD: playback_period <= register_write_data[23:0];
          PLAYBACK_REPEAT: playback_repeat <= register_write_data[15:0];
          default: ;
        endcase
      end
      if (address_step)
        sdram_address <= sdram_address + 1'b1;
    end
  end

  // values counted on sdr, read from copies
  // SPY_POINTER is the writer's written pointer held a cycle, so that a copy
  // never shows a write before the read-ahead overwrite count that it caused
  logic [22:0] spy_written, spy_written_held, spy_pointer_copy;
  logic [31:0] spy_fragments, spy_fragments_copy, playback_fragments, playback_fragments_copy;
  logic [3:0]  overwrites, overwrites_copy;

  // The sdr reset asserts at any time, so it enters the unit through two
  // flip-flops, and every sdr register here is cleared from that copy on one
  // edge. The snapshot sources and the logic that feeds them therefore change
  // together, and the snapshot loads no copy while the clear is high. The
  // handshake itself runs on through an sdr reset, so a copy is the old
  // counts or the cleared ones and never a mixture. The copy is a register
  // of sdr, so the cores that take an asynchronous reset take it as well.
  // verilator lint_off SYNCASYNCNET
  logic sdram_clear;
  // verilator lint_on SYNCASYNCNET

  sync_bits #(.RESET_VALUE(1'b1)) sdram_clear_sync (
    .clock(sdram_clock), .reset(sdram_power_reset), .d(sdram_reset), .q(sdram_clear));

  always_ff @(posedge sdram_clock) begin
    if (sdram_clear) spy_written_held <= '0;
    else             spy_written_held <= spy_written;
  end

  snapshot_bridge #(.WIDTH(91)) counts_copy (
    .source_clock(sdram_clock), .source_reset(sdram_power_reset),
    .source_data({spy_written_held, overwrites, spy_fragments, playback_fragments}),
    .source_hold(sdram_clear),
    .destination_clock(system_clock), .destination_reset(system_reset),
    .destination_data({spy_pointer_copy, overwrites_copy, spy_fragments_copy, playback_fragments_copy}));

  // read-ahead fifo from sdr and command fifo to sdr
  logic        command_ready, command_full, command_write_enable;
  logic [59:0] command_entry;
  logic        ahead_valid, ahead_take;
  logic [35:0] ahead_head;

  logic        command_valid, command_take;
  logic [59:0] command_head;
  logic        ahead_ready, ahead_write;
  logic [35:0] ahead_entry;
  logic [5:0]  ahead_used;

  /* verilator lint_off UNUSEDSIGNAL */
  logic       ahead_sys_ready, command_read_ready;
  logic [2:0] command_count, command_available;
  logic [5:0] ahead_available;
  logic       ahead_full;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(60), .ADDR_BITS(2)) command_fifo (
    .write_clock(system_clock), .write_reset(system_reset), .write_ready(command_ready),
    .write_enable(command_write_enable), .write_data(command_entry), .write_full(command_full),
    .write_count(command_count),
    .read_clock(sdram_clock), .read_reset(sdram_clear), .read_ready(command_read_ready),
    .read_enable(command_take), .read_data(command_head), .read_valid(command_valid),
    .read_count(command_available));

  async_fifo #(.WIDTH(36), .ADDR_BITS(5)) ahead_fifo (
    .write_clock(sdram_clock), .write_reset(sdram_clear), .write_ready(ahead_ready),
    .write_enable(ahead_write), .write_data(ahead_entry), .write_full(ahead_full),
    .write_count(ahead_used),
    .read_clock(system_clock), .read_reset(system_reset), .read_ready(ahead_sys_ready),
    .read_enable(ahead_take), .read_data(ahead_head), .read_valid(ahead_valid),
    .read_count(ahead_available));

  // register bus
  // a read-ahead word is current only when it carries the present epoch;
  // older words are dropped as they reach the head. An aperture read returns
  // register_length + 1 words, one reply each.
  typedef enum logic [1:0] {BUS_IDLE, BUS_READ, BUS_WRITE} bus_state_type;

  bus_state_type bus_state;
  logic [3:0]    epoch, overwrites_seen;
  logic [7:0]    words_left;
  logic          fetch_needed, command_ready_before, write_sent;
  logic          current, stale, command_free, send_write, send_fetch;
  logic          refetch_wanted, refetch;

  // A spy write into the read-ahead discards it like an address write. While
  // an aperture write waits for its word it is held back, because that word
  // carries the write's own epoch. The count comes in the snapshot that
  // carries SPY_POINTER, and the epoch moves on the edge on which the reply
  // to a SPY_POINTER read in that cycle leaves, so a later read never takes
  // a word from before a write that the value shows.
  assign refetch = (refetch_wanted || overwrites_copy != overwrites_seen) && bus_state != BUS_WRITE;

  assign bus_idle     = bus_state == BUS_IDLE;
  assign current      = ahead_valid && ahead_head[35:32] == epoch;
  assign stale        = ahead_valid && ahead_head[35:32] != epoch;
  assign command_free = command_ready && command_ready_before && !command_full && !command_write_enable;
  assign send_write   = bus_state == BUS_WRITE && !write_sent && command_free;
  assign send_fetch   = !send_write && !refetch && fetch_needed && command_free &&
                        (bus_state == BUS_READ || (bus_idle && !register_request));

  assign address_step = (bus_state == BUS_READ && current) || send_write;
  assign ahead_take   = stale || (bus_state == BUS_READ && current);

  logic [31:0] local_data;

  always_comb begin
    case (register_address)
      SPY_START:          local_data = {9'd0, spy_start};
      SPY_END:            local_data = {8'd0, spy_end};
      SPY_MODE:           local_data = {30'd0, spy_mode};
      SPY_COUNT:          local_data = {8'd0, spy_count};
      SPY_POINTER:        local_data = {9'd0, spy_pointer_copy};
      SPY_FRAGMENTS:      local_data = spy_fragments_copy;
      SDRAM_ADDRESS:      local_data = {9'd0, sdram_address};
      PLAYBACK_START:     local_data = {9'd0, playback_start};
      PLAYBACK_END:       local_data = {8'd0, playback_end};
      PLAYBACK_PERIOD:    local_data = {8'd0, playback_period};
      PLAYBACK_REPEAT:    local_data = {16'd0, playback_repeat};
      PLAYBACK_FRAGMENTS: local_data = playback_fragments_copy;
      default:            local_data = '0;
    endcase
  end

  // A read that finds no word lets the read-ahead past the spy's block, and
  // so does a write, which needs the word after it to finish.
  logic reader_waiting, reader_waiting_sdram;

  sync_bits reader_waiting_sync (
    .clock(sdram_clock), .reset(sdram_clear), .d(reader_waiting), .q(reader_waiting_sdram));

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) reader_waiting <= 1'b0;
    else              reader_waiting <= (bus_state == BUS_READ && !current) || bus_state == BUS_WRITE;
  end

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      bus_state            <= BUS_IDLE;
      register_reply       <= 1'b0;
      register_read_data   <= '0;
      epoch                <= '0;
      overwrites_seen      <= '0;
      refetch_wanted       <= 1'b0;
      fetch_needed         <= 1'b1;
      command_ready_before <= 1'b0;
      write_sent           <= 1'b0;
      words_left           <= '0;
      command_write_enable <= 1'b0;
      command_entry        <= '0;
    end else begin
      register_reply       <= 1'b0;
      command_write_enable <= 1'b0;
      command_ready_before <= command_ready;

      // after a reset on either side the read-ahead starts again
      if ((command_ready && !command_ready_before) || refetch) begin
        fetch_needed <= 1'b1;
        epoch        <= epoch + 1'b1;
      end

      overwrites_seen <= overwrites_copy;
      if (overwrites_copy != overwrites_seen || refetch_wanted)
        refetch_wanted <= !refetch;

      if (send_write) begin
        command_write_enable <= 1'b1;
        command_entry        <= {1'b1, sdram_address, register_write_data, epoch + 1'b1};
        epoch                <= epoch + 1'b1;
        write_sent           <= 1'b1;
      end else if (send_fetch) begin
        command_write_enable <= 1'b1;
        command_entry        <= {1'b0, sdram_address, 32'd0, epoch};
        fetch_needed         <= 1'b0;
      end

      case (bus_state)
        BUS_IDLE: begin
          if (register_request && aperture) begin
            write_sent <= 1'b0;
            words_left <= register_write ? 8'd0 : register_length;
            if (register_write)
              bus_state <= BUS_WRITE;
            else
              bus_state <= BUS_READ;
          end else if (register_request) begin
            register_reply     <= 1'b1;
            register_read_data <= register_write ? register_write_data : local_data;
            if (register_write && register_address == SDRAM_ADDRESS) begin
              fetch_needed <= 1'b1;
              epoch        <= epoch + 1'b1;
            end
          end
        end

        BUS_READ: begin
          if (current) begin
            register_reply     <= 1'b1;
            register_read_data <= ahead_head[31:0];
            words_left         <= words_left - 1'b1;
            if (words_left == '0)
              bus_state <= BUS_IDLE;
          end
        end

        // a write is done once a word of its epoch comes back
        BUS_WRITE: begin
          if (write_sent && current) begin
            register_reply     <= 1'b1;
            register_read_data <= register_write_data;
            bus_state          <= BUS_IDLE;
          end
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // spy tap and fifo
  logic [4:0]  sdram_status;
  logic        spy_capturing, spy_overflow;
  logic        spy_fifo_ready, spy_fifo_full, spy_fifo_write;
  logic [32:0] spy_fifo_entry, spy_fifo_head;
  logic        spy_entry_valid, spy_entry_read;
  logic [9:0]  spy_fifo_used;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] spy_pointer;
  logic       spy_fifo_read_ready;
  logic [9:0] spy_fifo_available;
  /* verilator lint_on UNUSEDSIGNAL */

  spy_tap tap (
    .clock           (system_clock),
    .reset           (system_reset),
    .fragment_write  (fragment_write),
    .fragment_word   (fragment_word),
    .spy_enable      (spy_enable),
    .playback_enable (playback_enable),
    .spy_mode        (spy_mode),
    .spy_count       (spy_count),
    .ring_full       (sdram_status[3]),
    .fifo_ready      (spy_fifo_ready),
    .fifo_full       (spy_fifo_full),
    .fifo_write      (spy_fifo_write),
    .fifo_entry      (spy_fifo_entry),
    .capturing       (spy_capturing),
    .overflow        (spy_overflow)
  );

  async_fifo #(.WIDTH(33), .ADDR_BITS(9)) spy_fifo (
    .write_clock(system_clock), .write_reset(system_reset), .write_ready(spy_fifo_ready),
    .write_enable(spy_fifo_write), .write_data(spy_fifo_entry), .write_full(spy_fifo_full),
    .write_count(spy_fifo_used),
    .read_clock(sdram_clock), .read_reset(sdram_clear), .read_ready(spy_fifo_read_ready),
    .read_enable(spy_entry_read), .read_data(spy_fifo_head), .read_valid(spy_entry_valid),
    .read_count(spy_fifo_available));

  // settings on sdr
  logic [22:0] spy_start_sdram, playback_start_sdram;
  logic [23:0] spy_end_sdram, playback_end_sdram, playback_period_sdram;
  logic [1:0]  spy_mode_sdram;
  logic [15:0] playback_repeat_sdram;
  logic        playback_enable_sdram;

  // one copy per register keeps each agreement compare short
  sync_static #(.WIDTH(23)) spy_start_copy (
    .clock(sdram_clock), .reset(sdram_clear), .d(spy_start), .q(spy_start_sdram));
  sync_static #(.WIDTH(24), .RESET_VALUE(24'h800000)) spy_end_copy (
    .clock(sdram_clock), .reset(sdram_clear), .d(spy_end), .q(spy_end_sdram));
  sync_static #(.WIDTH(2)) spy_mode_copy (
    .clock(sdram_clock), .reset(sdram_clear), .d(spy_mode), .q(spy_mode_sdram));
  sync_static #(.WIDTH(23)) playback_start_copy (
    .clock(sdram_clock), .reset(sdram_clear), .d(playback_start), .q(playback_start_sdram));
  sync_static #(.WIDTH(24)) playback_end_copy (
    .clock(sdram_clock), .reset(sdram_clear), .d(playback_end), .q(playback_end_sdram));
  sync_static #(.WIDTH(24), .RESET_VALUE(24'd1000)) playback_period_copy (
    .clock(sdram_clock), .reset(sdram_clear), .d(playback_period), .q(playback_period_sdram));
  sync_static #(.WIDTH(16)) playback_repeat_copy (
    .clock(sdram_clock), .reset(sdram_clear), .d(playback_repeat), .q(playback_repeat_sdram));

  // the enable is held back until settings written just before it have
  // passed their own synchronizers, which take three cycles more
  logic       playback_enable_synced;
  logic [3:0] playback_enable_delay;

  // The enable path resets high, as the reader's edge detector does, so an
  // enable held through an sdr reset is no new start. Playback then waits
  // for the enable to be cleared and set again.
  sync_bits #(.RESET_VALUE(1'b1)) playback_enable_sync (
    .clock(sdram_clock), .reset(sdram_clear), .d(playback_enable), .q(playback_enable_synced));

  always_ff @(posedge sdram_clock) begin
    if (sdram_clear) playback_enable_delay <= '1;
    else             playback_enable_delay <= {playback_enable_delay[2:0], playback_enable_synced};
  end

  assign playback_enable_sdram = playback_enable_delay[3];

  // controller ports
  logic         ready;
  logic         spy_request, spy_grant, playback_request, playback_grant, access_request, access_write, access_grant;
  logic [19:0]  spy_block, playback_block, access_block;
  logic [7:0]   spy_mask, access_mask;
  logic [255:0] spy_data;
  logic [31:0]  access_word;
  logic         read_valid, read_for_playback;
  logic [2:0]   read_index;
  logic [31:0]  read_word;
  logic         spy_wrapped, spy_ring_full, spy_busy, playback_running;

  spy_writer writer (
    .clock         (sdram_clock),
    .reset         (sdram_clear),
    .spy_start     (spy_start_sdram),
    .spy_end       (spy_end_sdram),
    .spy_mode      (spy_mode_sdram),
    .fifo_valid    (spy_entry_valid),
    .fifo_entry    (spy_fifo_head),
    .fifo_read     (spy_entry_read),
    .burst_request (spy_request),
    .burst_block   (spy_block),
    .burst_mask    (spy_mask),
    .burst_data    (spy_data),
    .burst_grant   (spy_grant),
    .pointer       (spy_pointer),
    .written       (spy_written),
    .fragments     (spy_fragments),
    .wrapped       (spy_wrapped),
    .ring_full     (spy_ring_full),
    .busy          (spy_busy)
  );

  aperture_port access (
    .clock           (sdram_clock),
    .reset           (sdram_clear),
    .command_valid   (command_valid),
    .command_write   (command_head[59]),
    .command_address (command_head[58:36]),
    .command_data    (command_head[35:4]),
    .command_epoch   (command_head[3:0]),
    .command_take    (command_take),
    .ahead_ready     (ahead_ready),
    .ahead_used      (ahead_used),
    .ahead_write     (ahead_write),
    .ahead_entry     (ahead_entry),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_block    (access_block),
    .access_mask     (access_mask),
    .access_word     (access_word),
    .access_grant    (access_grant),
    .read_valid      (read_valid && !read_for_playback),
    .read_index      (read_index),
    .read_word       (read_word),
    .spy_grant       (spy_grant),
    .spy_block       (spy_block),
    .writer_block    (spy_written[22:3]),
    .reader_waiting  (reader_waiting_sdram),
    .spy_busy        (spy_busy),
    .overwrites      (overwrites)
  );

  // playback
  logic        buffer_ready, buffer_room, buffer_empty, buffer_write, buffer_end;
  logic [31:0] buffer_word;

  playback_reader reader (
    .clock         (sdram_clock),
    .reset         (sdram_clear),
    .enable        (playback_enable_sdram),
    .region_start  (playback_start_sdram),
    .region_end    (playback_end_sdram),
    .period        (playback_period_sdram),
    .repeat_passes (playback_repeat_sdram),
    .burst_request (playback_request),
    .burst_block   (playback_block),
    .burst_grant   (playback_grant),
    .read_valid    (read_valid && read_for_playback),
    .read_index    (read_index),
    .read_word     (read_word),
    .buffer_ready  (buffer_ready),
    .buffer_room   (buffer_room),
    .buffer_empty  (buffer_empty),
    .buffer_write  (buffer_write),
    .buffer_word   (buffer_word),
    .buffer_end    (buffer_end),
    .running       (playback_running),
    .fragments     (playback_fragments)
  );

  logic        playback_read_ready, descriptor_valid, descriptor_first, descriptor_last, descriptor_take;
  logic [8:0]  descriptor_words;
  logic        playback_word_valid, playback_word_take;
  logic [31:0] playback_word;

  playback_buffer buffer (
    .sdram_clock      (sdram_clock),
    .sdram_reset      (sdram_clear),
    .write_enable     (buffer_write),
    .write_word       (buffer_word),
    .write_end        (buffer_end),
    .write_ready      (buffer_ready),
    .room             (buffer_room),
    .empty            (buffer_empty),
    .ethernet_clock   (ethernet_clock),
    .ethernet_reset   (ethernet_reset),
    .descriptor_valid (descriptor_valid),
    .descriptor_words (descriptor_words),
    .descriptor_first (descriptor_first),
    .descriptor_last  (descriptor_last),
    .descriptor_take  (descriptor_take),
    .word_valid       (playback_word_valid),
    .word_data        (playback_word),
    .word_take        (playback_word_take),
    .read_ready       (playback_read_ready)
  );

  // selection on eth
  logic builder_reset, playback_wanted;

  assign builder_reset = builder_datagram_cut;
  sync_bits playback_running_sync (.clock(ethernet_clock), .reset(ethernet_reset), .d(playback_running), .q(playback_wanted));

  datagram_select select (
    .clock                     (ethernet_clock),
    .reset                     (ethernet_reset),
    .builder_reset             (builder_reset),
    .want_playback             (playback_wanted),
    .builder_datagram_valid    (builder_datagram_valid),
    .builder_datagram_words    (builder_datagram_words),
    .builder_datagram_first    (builder_datagram_first),
    .builder_datagram_last     (builder_datagram_last),
    .builder_datagram_read     (builder_datagram_read),
    .builder_word_data         (builder_word_data),
    .builder_word_valid        (builder_word_valid),
    .builder_word_read         (builder_word_read),
    .playback_ready            (playback_read_ready),
    .playback_descriptor_valid (descriptor_valid),
    .playback_descriptor_words (descriptor_words),
    .playback_descriptor_first (descriptor_first),
    .playback_descriptor_last  (descriptor_last),
    .playback_descriptor_take  (descriptor_take),
    .playback_word_valid       (playback_word_valid),
    .playback_word_data        (playback_word),
    .playback_word_take        (playback_word_take),
    .datagram_valid            (datagram_valid),
    .datagram_words            (datagram_words),
    .datagram_first            (datagram_first),
    .datagram_last             (datagram_last),
    .datagram_read             (datagram_read),
    .word_data                 (word_data),
    .word_valid                (word_valid),
    .word_read                 (word_read)
  );

  // controller and pins
  logic        pin_clock_enable, pin_drive;
  logic [3:0]  pin_command, pin_mask;
  logic [1:0]  pin_bank;
  logic [11:0] pin_address;
  logic [31:0] pin_write_data, pin_read_data;

  sdram_controller controller (
    .clock             (sdram_clock),
    .reset             (sdram_clear),
    .power_reset       (sdram_power_reset),
    .ready             (ready),
    .spy_request       (spy_request),
    .spy_block         (spy_block),
    .spy_mask          (spy_mask),
    .spy_data          (spy_data),
    .spy_grant         (spy_grant),
    .playback_request  (playback_request),
    .playback_block    (playback_block),
    .playback_grant    (playback_grant),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_block      (access_block),
    .access_mask       (access_mask),
    .access_word       (access_word),
    .access_grant      (access_grant),
    .read_valid        (read_valid),
    .read_for_playback (read_for_playback),
    .read_index        (read_index),
    .read_word         (read_word),
    .pin_clock_enable  (pin_clock_enable),
    .pin_command       (pin_command),
    .pin_bank          (pin_bank),
    .pin_address       (pin_address),
    .pin_mask          (pin_mask),
    .pin_write_data    (pin_write_data),
    .pin_drive         (pin_drive),
    .pin_read_data     (pin_read_data)
  );

  sdram_pins pins (
    .sdram_clock         (sdram_clock),
    .sdram_clock_shifted (sdram_clock_shifted),
    .clock_enable        (pin_clock_enable),
    .command             (pin_command),
    .bank                (pin_bank),
    .address             (pin_address),
    .mask                (pin_mask),
    .write_data          (pin_write_data),
    .drive               (pin_drive),
    .read_data           (pin_read_data),
    .sdram_clk           (sdram_clk),
    .sdram_cke           (sdram_cke),
    .sdram_cs_n          (sdram_cs_n),
    .sdram_ras_n         (sdram_ras_n),
    .sdram_cas_n         (sdram_cas_n),
    .sdram_we_n          (sdram_we_n),
    .sdram_ba            (sdram_ba),
    .sdram_a             (sdram_a),
    .sdram_dqm           (sdram_dqm),
    .sdram_dq            (sdram_dq)
  );

  // status on sys
  // The spy runs from its start until its last word is in the sdram. The
  // writer's busy flag is registered before it crosses, because its terms
  // change on one edge at a flush and their OR can pass through low. The
  // register is set on the edge on which the writer takes a word from the
  // fifo, so sys sees it no later than the fifo count that drops with that
  // word.
  logic spy_busy_held;

  always_ff @(posedge sdram_clock) begin
    if (sdram_clear) spy_busy_held <= 1'b0;
    else             spy_busy_held <= spy_busy || spy_entry_read;
  end

  sync_bits #(.WIDTH(5)) status_sync (
    .clock(system_clock), .reset(system_reset),
    .d({playback_running, spy_ring_full, spy_wrapped, spy_busy_held, ready}),
    .q(sdram_status));

  assign status = {sdram_status[4], spy_overflow, sdram_status[2],
                   spy_capturing || spy_fifo_used != '0 || sdram_status[1],
                   sdram_status[0]};

endmodule
