module link_checker
  import daq_pkg::*;
(
  input  logic        track_clock,
  input  logic        track_reset,
  input  logic [4:0]  link_number,
  input  logic        frame_valid,
  input  logic [7:0]  frame_byte,
  input  logic        frame_flag,
  input  logic        frame_parity_error,
  input  logic        locked,
  input  logic [11:0] max_words,
  input  logic        flush,
  output logic        flush_done,
  output logic        count_format,
  output logic        count_max_words,
  output logic        count_fifo_full,
  output logic        count_unlock_cut,
  output logic        count_resync_cut,

  input  logic        system_clock,
  input  logic        system_reset,
  input  logic        read_enable,
  output logic [35:0] read_data,
  output logic        read_valid,
  output logic [10:0] read_count
);

  localparam int ADDR_BITS = 10;
  localparam int DEPTH = 1 << ADDR_BITS;

  // an open event keeps four entries free, enough for its format, parity
  // and cut error words and its truncated trailer
  localparam int RESERVE = 4;

  typedef enum logic [2:0] {
    DISCARD, IDLE, OPEN, CLOSE, FLUSH_RESET, FLUSH_WAIT, FLUSH_DONE
  } state_type;

  state_type state, close_next;
  logic      flushing;

  assign flushing = (state == FLUSH_RESET) || (state == FLUSH_WAIT) || (state == FLUSH_DONE);

  // word assembly
  logic        locked_previous, unlock_edge, unlock_item;
  logic [23:0] partial_word;
  logic [1:0]  byte_count;
  logic        partial_parity, stray;
  logic        byte_accepted, word_complete, assembly_error;

  assign unlock_edge    = locked_previous && !locked;
  // a frame delivered in the cycle lock falls was decided before the loss of
  // lock, so it is taken first and the unlock follows it
  assign byte_accepted  = frame_valid && !flushing;
  assign word_complete  = byte_accepted && !frame_flag && byte_count == 2'd3;
  assign assembly_error = byte_accepted && (frame_flag ? byte_count != 2'd0 : byte_count == 2'd0 && !stray);

  always_ff @(posedge track_clock or posedge track_reset) begin
    if (track_reset) begin
      locked_previous <= 1'b0;
      unlock_item     <= 1'b0;
      byte_count      <= '0;
      partial_parity  <= 1'b0;
      stray           <= 1'b0;
    end else begin
      locked_previous <= locked;
      unlock_item     <= unlock_edge && !flushing;

      if (unlock_edge || flushing) begin
        byte_count <= '0;
        stray      <= 1'b0;
      end else if (frame_valid) begin
        if (frame_flag) begin
          byte_count     <= 2'd1;
          partial_parity <= frame_parity_error;
          stray          <= 1'b0;
        end else if (byte_count == 2'd0) begin
          stray <= 1'b1;
        end else begin
          byte_count     <= byte_count + 2'd1;
          partial_parity <= partial_parity | frame_parity_error;
        end
      end
    end
  end

  always_ff @(posedge track_clock) begin
    if (byte_accepted && (frame_flag || byte_count != 2'd0))
      partial_word <= {partial_word[15:0], frame_byte};
  end

  // held word and ordered markers
  // an error or unlock seen while a word waits is newer than that word, so
  // it is kept apart until the word is taken
  logic        held_valid, held_parity;

  // bit 28 is reserved in every front-end word and is always rewritten
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] held_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        error_pending, error_after, unlock_pending, unlock_after;
  logic        take_word, take_error, take_unlock;

  always_ff @(posedge track_clock or posedge track_reset) begin
    if (track_reset) begin
      held_valid     <= 1'b0;
      error_pending  <= 1'b0;
      error_after    <= 1'b0;
      unlock_pending <= 1'b0;
      unlock_after   <= 1'b0;
    end else if (flushing) begin
      held_valid     <= 1'b0;
      error_pending  <= 1'b0;
      error_after    <= 1'b0;
      unlock_pending <= 1'b0;
      unlock_after   <= 1'b0;
    end else begin
      if (word_complete)
        held_valid <= 1'b1;
      else if (take_word)
        held_valid <= 1'b0;

      if (take_word) begin
        error_pending  <= error_after | assembly_error;
        error_after    <= 1'b0;
        unlock_pending <= unlock_after | unlock_item;
        unlock_after   <= 1'b0;
      end else begin
        if (take_error)
          error_pending <= 1'b0;
        if (take_unlock)
          unlock_pending <= 1'b0;
        if (assembly_error) begin
          if (held_valid) error_after   <= 1'b1;
          else            error_pending <= 1'b1;
        end
        if (unlock_item) begin
          if (held_valid) unlock_after   <= 1'b1;
          else            unlock_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge track_clock) begin
    if (word_complete) begin
      held_word   <= {partial_word, frame_byte};
      held_parity <= partial_parity | frame_parity_error;
    end
  end

  // input fifo
  logic               fifo_ready, fifo_write, fifo_clear;
  logic [35:0]        fifo_data;
  logic [ADDR_BITS:0] fifo_used;
  logic               room;

  input_fifo #(.WIDTH(36), .ADDR_BITS(ADDR_BITS), .LAST_BIT(FLAG_LAST)) fifo (
    .write_clock(track_clock), .write_reset(track_reset), .clear(fifo_clear),
    .write_ready(fifo_ready), .write_enable(fifo_write), .write_data(fifo_data), .write_count(fifo_used),
    .read_clock(system_clock), .read_reset(system_reset),
    .read_enable(read_enable), .read_data(read_data), .read_valid(read_valid), .read_count(read_count));

  // the word written last cycle is not yet in fifo_used, so it selects one
  // of two constant limits instead of being added before the compare
  assign room = fifo_write ? fifo_used < (ADDR_BITS + 1)'(DEPTH - RESERVE - 1)
                           : fifo_used < (ADDR_BITS + 1)'(DEPTH - RESERVE);

  // word decode
  logic [2:0] word_type;
  logic       is_header, is_trailer, is_data, is_known, runaway;
  logic       event_mismatch, count_mismatch;

  // word_number and written_number are the numbers that the next received
  // and the next written word of the event would get
  logic [11:0] event_number, word_number;
  logic [10:0] written_number;
  logic [7:0]  parity_count, parity_count_next;

  assign word_type  = held_word[31:29];
  assign is_header  = word_type == TYPE_HEADER;
  assign is_trailer = word_type == TYPE_TRAILER;
  assign is_data    = word_type == TYPE_MEASUREMENT || word_type == TYPE_FE_ERROR;
  assign is_known   = is_header || is_trailer || is_data;

  assign runaway = word_number >= max_words;

  assign event_mismatch = held_word[23:12] != event_number;
  assign count_mismatch = held_word[11:0] != word_number;

  assign parity_count_next = parity_count + {7'd0, held_parity && parity_count != 8'hff};

  // sequencer
  logic       format_recorded, format_owed, outside_pending, event_error;
  logic       resync_pending, resync_owed;
  logic [11:0] cut_event;
  logic [7:0] format_cause, outside_cause;
  logic       close_format, close_parity, close_truncated, close_block;
  logic [3:0] close_cut;
  logic       ready_state, abandon;

  assign ready_state = state == IDLE || state == DISCARD || (state == OPEN && !format_owed && !resync_owed);
  assign abandon = !fifo_ready && (state == IDLE || state == OPEN || state == CLOSE);

  always_comb begin
    take_unlock = 1'b0;
    take_error  = 1'b0;
    take_word   = 1'b0;
    if (ready_state && !flush && !abandon) begin
      if (unlock_pending)
        take_unlock = 1'b1;
      else if (error_pending)
        take_error = 1'b1;
      else if (held_valid && !(state == OPEN && (is_header || is_trailer)))
        take_word = 1'b1;
    end
    if (state == CLOSE && !abandon && !close_format && !close_parity && close_cut == 4'd0 && !close_truncated)
      take_word = 1'b1;
  end

  // entry written this cycle
  typedef enum logic [3:0] {
    NO_ENTRY, HEADER_ENTRY, DATA_ENTRY, FORMAT_ENTRY, PARITY_ENTRY, CUT_ENTRY, TRAILER_ENTRY, TRUNCATED_ENTRY,
    RESYNC_ENTRY
  } entry_type;

  entry_type   entry;
  logic [7:0]  format_detail;
  logic [35:0] entry_data;

  always_comb begin
    entry         = NO_ENTRY;
    format_detail = format_cause;
    if (!abandon && !flush) begin
      case (state)
        IDLE, DISCARD: begin
          if (take_word && is_header && room)
            entry = HEADER_ENTRY;
        end
        OPEN: begin
          if (resync_owed) begin
            entry = RESYNC_ENTRY;
          end else if (format_owed) begin
            entry = FORMAT_ENTRY;
          end else if (take_error) begin
            if (!format_recorded) begin
              entry         = FORMAT_ENTRY;
              format_detail = FORMAT_ASSEMBLY;
            end
          end else if (take_word && !runaway) begin
            if (!is_data) begin
              if (!format_recorded) begin
                entry         = FORMAT_ENTRY;
                format_detail = FORMAT_TYPE;
              end
            end else if (room) begin
              entry = DATA_ENTRY;
            end
          end
        end
        default: ;
      endcase
    end
    if (state == CLOSE && !abandon) begin
      if (close_format)
        entry = FORMAT_ENTRY;
      else if (close_parity)
        entry = PARITY_ENTRY;
      else if (close_cut != 4'd0)
        entry = CUT_ENTRY;
      else if (close_truncated)
        entry = TRUNCATED_ENTRY;
      else
        entry = TRAILER_ENTRY;
    end
  end

  always_comb begin
    case (entry)
      HEADER_ENTRY:    entry_data = {4'b0000, TYPE_HEADER, link_number, held_word[23:0]};
      DATA_ENTRY:      entry_data = {4'b0000, held_word[31:29], held_parity, held_word[27:0]};
      FORMAT_ENTRY:    entry_data = {4'b0000, TYPE_ERROR, link_number, ERR_FORMAT, format_detail, event_number};
      PARITY_ENTRY:    entry_data = {4'b0000, TYPE_ERROR, link_number, ERR_PARITY, parity_count, event_number};
      CUT_ENTRY:       entry_data = {4'b0000, TYPE_ERROR, link_number, close_cut, 8'd0, event_number};
      RESYNC_ENTRY:    entry_data = {4'b0000, TYPE_ERROR, link_number, ERR_RESYNC_CUT, 8'd0, cut_event};
      TRUNCATED_ENTRY: entry_data = {1'b0, close_block, 2'b11, TYPE_TRAILER, parity_count != 8'd0, 4'b1000,
                                     event_number, 1'b0, written_number};
      default:         entry_data = {2'b00, event_error, 1'b1, TYPE_TRAILER, parity_count != 8'd0, 4'b0000,
                                     held_word[23:0]};
    endcase
  end

  // fifo write
  always_ff @(posedge track_clock or posedge track_reset) begin
    if (track_reset) begin
      fifo_write     <= 1'b0;
      written_number <= '0;
      event_error    <= 1'b0;
    end else begin
      fifo_write <= entry != NO_ENTRY;
      if (entry == HEADER_ENTRY)
        written_number <= 11'd2;
      else if (entry != NO_ENTRY)
        written_number <= written_number + 11'd1;
      if (entry == HEADER_ENTRY)
        event_error <= 1'b0;
      else if (entry == FORMAT_ENTRY || entry == PARITY_ENTRY || entry == CUT_ENTRY || entry == RESYNC_ENTRY)
        event_error <= 1'b1;
    end
  end

  always_ff @(posedge track_clock) begin
    fifo_data <= entry_data;
  end

  // event state
  always_ff @(posedge track_clock or posedge track_reset) begin
    if (track_reset) begin
      state            <= DISCARD;
      close_next       <= IDLE;
      fifo_clear       <= 1'b0;
      flush_done       <= 1'b0;
      count_format     <= 1'b0;
      count_max_words  <= 1'b0;
      count_fifo_full  <= 1'b0;
      count_unlock_cut <= 1'b0;
      count_resync_cut <= 1'b0;
      resync_pending   <= 1'b0;
      resync_owed      <= 1'b0;
      cut_event        <= '0;
      outside_pending  <= 1'b0;
      outside_cause    <= '0;
      format_recorded  <= 1'b0;
      format_owed      <= 1'b0;
      format_cause     <= '0;
      event_number     <= '0;
      word_number      <= '0;
      parity_count     <= '0;
      close_format     <= 1'b0;
      close_parity     <= 1'b0;
      close_truncated  <= 1'b0;
      close_block      <= 1'b0;
      close_cut        <= '0;
    end else begin
      fifo_clear       <= 1'b0;
      count_format     <= 1'b0;
      count_max_words  <= 1'b0;
      count_fifo_full  <= 1'b0;
      count_unlock_cut <= 1'b0;
      count_resync_cut <= 1'b0;
      flush_done       <= state == FLUSH_DONE && flush;

      if (abandon) begin
        state <= DISCARD;
      end else begin
        case (state)

          DISCARD, IDLE: begin
            if (flush) begin
              outside_pending <= 1'b0;
              state           <= FLUSH_RESET;
            end else if (take_error) begin
              if (state == IDLE) begin
                count_format <= 1'b1;
                if (!outside_pending) begin
                  outside_pending <= 1'b1;
                  outside_cause   <= FORMAT_ASSEMBLY;
                end
              end
            end else if (take_word) begin
              if (is_header) begin
                if (!room) begin
                  count_fifo_full <= 1'b1;
                  state           <= DISCARD;
                end else begin
                  event_number    <= held_word[23:12];
                  word_number     <= 12'd2;
                  parity_count    <= {7'd0, held_parity};
                  format_recorded <= outside_pending;
                  format_owed     <= outside_pending;
                  format_cause    <= outside_cause;
                  outside_pending <= 1'b0;
                  resync_owed     <= resync_pending;
                  state           <= OPEN;
                end
              end else if (state == IDLE) begin
                count_format <= 1'b1;
                if (!outside_pending) begin
                  outside_pending <= 1'b1;
                  outside_cause   <= is_known ? FORMAT_ORDER : FORMAT_TYPE;
                end
              end
            end
          end

          OPEN: begin
            if (flush) begin
              // the cut is reported after the next header, because the fifo
              // reset below removes every word written for this event
              count_resync_cut <= 1'b1;
              resync_pending   <= 1'b1;
              if (!resync_pending)
                cut_event <= event_number;
              close_format    <= 1'b0;
              close_parity    <= parity_count != 8'd0;
              close_cut       <= '0;
              close_truncated <= 1'b1;
              close_block     <= 1'b0;
              close_next      <= FLUSH_RESET;
              state           <= CLOSE;
            end else if (resync_owed) begin
              resync_owed    <= 1'b0;
              resync_pending <= 1'b0;
            end else if (format_owed) begin
              format_owed <= 1'b0;
            end else if (take_unlock) begin
              count_unlock_cut <= 1'b1;
              close_format     <= 1'b0;
              close_parity     <= parity_count != 8'd0;
              close_cut        <= ERR_UNLOCK;
              close_truncated  <= 1'b1;
              close_block      <= 1'b1;
              close_next       <= DISCARD;
              state            <= CLOSE;
            end else if (take_error) begin
              count_format    <= 1'b1;
              format_recorded <= 1'b1;
            end else if (held_valid && is_header) begin
              // the header stays held and opens its own event from IDLE
              count_format    <= 1'b1;
              close_format    <= !format_recorded;
              format_recorded <= 1'b1;
              if (!format_recorded)
                format_cause <= FORMAT_HEADER;
              close_parity    <= parity_count != 8'd0;
              close_cut       <= '0;
              close_truncated <= 1'b1;
              close_block     <= 1'b0;
              close_next      <= IDLE;
              state           <= CLOSE;
            end else if (held_valid && is_trailer) begin
              // the trailer stays held until it is written
              parity_count    <= parity_count_next;
              count_format    <= event_mismatch || count_mismatch;
              close_format    <= (event_mismatch || count_mismatch) && !format_recorded;
              if (!format_recorded) begin
                format_recorded <= event_mismatch || count_mismatch;
                format_cause    <= event_mismatch ? FORMAT_EVENT : FORMAT_COUNT;
              end
              close_parity    <= parity_count_next != 8'd0;
              close_cut       <= '0;
              close_truncated <= 1'b0;
              close_block     <= 1'b0;
              close_next      <= IDLE;
              state           <= CLOSE;
            end else if (take_word) begin
              if (runaway) begin
                count_max_words <= 1'b1;
                close_format    <= 1'b0;
                close_parity    <= parity_count != 8'd0;
                close_cut       <= ERR_MAX_WORDS;
                close_truncated <= 1'b1;
                close_block     <= 1'b1;
                close_next      <= DISCARD;
                state           <= CLOSE;
              end else if (!is_data) begin
                word_number     <= word_number + 12'd1;
                parity_count    <= parity_count_next;
                count_format    <= 1'b1;
                format_recorded <= 1'b1;
              end else if (!room) begin
                count_fifo_full <= 1'b1;
                close_format    <= 1'b0;
                close_parity    <= parity_count != 8'd0;
                close_cut       <= ERR_FIFO_FULL;
                close_truncated <= 1'b1;
                close_block     <= 1'b1;
                close_next      <= DISCARD;
                state           <= CLOSE;
              end else begin
                word_number  <= word_number + 12'd1;
                parity_count <= parity_count_next;
              end
            end
          end

          CLOSE: begin
            if (close_format)
              close_format <= 1'b0;
            else if (close_parity)
              close_parity <= 1'b0;
            else if (close_cut != 4'd0)
              close_cut <= '0;
            else
              state <= close_next;
          end

          FLUSH_RESET: begin
            fifo_clear <= 1'b1;
            state      <= FLUSH_WAIT;
          end

          FLUSH_WAIT: begin
            if (fifo_ready)
              state <= FLUSH_DONE;
          end

          FLUSH_DONE: begin
            if (!flush)
              state <= DISCARD;
          end

          default: state <= DISCARD;

        endcase
      end
    end
  end

endmodule
