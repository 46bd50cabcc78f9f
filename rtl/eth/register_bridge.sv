module register_bridge (
  input  logic        ethernet_clock,
  input  logic        ethernet_reset,

  output logic        stage_room,
  input  logic        stage_start,
  input  logic        stage_write,
  input  logic [31:0] stage_data,
  input  logic        stage_commit,
  input  logic        stage_abort,
  input  logic [15:0] stage_tag,
  input  logic [6:0]  stage_count,

  input  logic        reply_read,
  output logic [32:0] reply_data,
  output logic        reply_valid,

  input  logic        block_read,
  output logic [32:0] block_data,
  output logic        block_valid,
  output logic        reply_open,
  output logic        block_open,
  input  logic        reply_sending,

  input  logic        system_clock,
  input  logic        system_reset,
  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  output logic [7:0]  register_length,
  input  logic        register_reply,
  input  logic [31:0] register_read_data,
  output logic        replies_outstanding,
  output logic        count_request_dropped
);

  import daq_pkg::*;

  localparam logic [1:0] ENTRY_WORD   = 2'd0;
  localparam logic [1:0] ENTRY_START  = 2'd1;
  localparam logic [1:0] ENTRY_COMMIT = 2'd2;
  localparam logic [1:0] ENTRY_ABORT  = 2'd3;

  // request entries to the system clock
  // a request is passed on as it arrives and is held on the system side
  // until its frame check passes, because a write must never reach the
  // register bus from a damaged frame
  logic        entry_write, request_ready;
  logic [33:0] entry_data;
  logic [4:0]  request_used;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      entry_write <= 1'b0;
      entry_data  <= '0;
      stage_room  <= 1'b0;
    end else begin
      entry_write <= stage_start || stage_write || stage_commit || stage_abort;
      if (stage_start)
        entry_data <= {ENTRY_START, 9'd0, stage_count, stage_tag};
      else if (stage_commit)
        entry_data <= {ENTRY_COMMIT, 32'd0};
      else if (stage_abort)
        entry_data <= {ENTRY_ABORT, 32'd0};
      else
        entry_data <= {ENTRY_WORD, stage_data};
      stage_room <= !request_ready || request_used <= 5'd8;
    end
  end

  // entries held while the request fifo is in reset
  // the end of a sys reset is seen here a few cycles late, so a request
  // started up to 8 cycles before that is kept and an older one is dropped.
  // A request that outgrows the 8 entries loses words and is refused on sys
  // by its word count.
  localparam logic [3:0] WAITING_AGE = 4'd8;

  logic        system_running, system_running_seen;
  logic [33:0] waiting [8];
  logic [3:0]  waiting_count, waiting_age;
  logic [8:0]  waiting_slot;
  logic        waiting_start, waiting_push, waiting_pop, request_write;
  logic [33:0] request_entry;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) system_running <= 1'b0;
    else              system_running <= 1'b1;
  end

  sync_bits system_running_sync (
    .clock(ethernet_clock), .reset(ethernet_reset), .d(system_running), .q(system_running_seen));

  // waiting_slot is a one-hot copy of the count, so that the empty and full
  // flags and the write position come straight from registers
  assign waiting_start = entry_write && !request_ready && entry_data[33:32] == ENTRY_START;
  assign waiting_pop   = request_ready && !waiting_slot[0];
  assign waiting_push  = entry_write && (request_ready ? !waiting_slot[0] : !waiting_slot[8]);
  assign request_write = waiting_pop || (entry_write && request_ready && waiting_slot[0]);
  assign request_entry = waiting_pop ? waiting[0] : entry_data;

  always_ff @(posedge ethernet_clock) begin
    for (int i = 0; i < 8; i++)
      if (waiting_start ? i == 0 : waiting_push && (waiting_pop ? waiting_slot[i + 1] : waiting_slot[i]))
        waiting[i] <= entry_data;
      else if (waiting_pop && i < 7)
        waiting[i] <= waiting[i + 1];
  end

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      waiting_count <= '0;
      waiting_slot  <= 9'd1;
      waiting_age   <= '0;
    end else begin
      if (waiting_start)
        waiting_age <= '0;
      else if (!system_running_seen && waiting_age != WAITING_AGE)
        waiting_age <= waiting_age + 1'b1;

      if (waiting_start) begin
        waiting_count <= 4'd1;
        waiting_slot  <= 9'd2;
      end else if (!system_running_seen && waiting_age == WAITING_AGE) begin
        waiting_count <= '0;
        waiting_slot  <= 9'd1;
      end else if (waiting_push && !waiting_pop) begin
        waiting_count <= waiting_count + 1'b1;
        waiting_slot  <= waiting_slot << 1;
      end else if (waiting_pop && !waiting_push) begin
        waiting_count <= waiting_count - 1'b1;
        waiting_slot  <= waiting_slot >> 1;
      end
    end
  end

  logic        request_available, request_valid;
  logic [33:0] request_data;
  logic        reply_ready, reply_push, reply_room;
  logic [32:0] reply_entry;
  logic [4:0]  reply_used, reply_count;
  logic        block_ready, block_push, block_room;
  logic [32:0] block_entry;
  logic [4:0]  block_used;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(34), .ADDR_BITS(4)) request_fifo (
    .write_clock(ethernet_clock), .write_reset(ethernet_reset), .write_ready(request_ready),
    .write_enable(request_write), .write_data(request_entry), .write_full(), .write_count(request_used),
    .read_clock(system_clock), .read_reset(system_reset), .read_ready(request_available),
    .read_enable(request_valid), .read_data(request_data), .read_valid(request_valid), .read_count());

  async_fifo #(.WIDTH(33), .ADDR_BITS(4)) reply_fifo (
    .write_clock(system_clock), .write_reset(system_reset), .write_ready(reply_ready),
    .write_enable(reply_push), .write_data(reply_entry), .write_full(), .write_count(reply_used),
    .read_clock(ethernet_clock), .read_reset(ethernet_reset), .read_ready(reply_open),
    .read_enable(reply_read), .read_data(reply_data), .read_valid(reply_valid), .read_count(reply_count));

  async_fifo #(.WIDTH(33), .ADDR_BITS(4)) block_fifo (
    .write_clock(system_clock), .write_reset(system_reset), .write_ready(block_ready),
    .write_enable(block_push), .write_data(block_entry), .write_full(), .write_count(block_used),
    .read_clock(ethernet_clock), .read_reset(ethernet_reset), .read_ready(block_open),
    .read_enable(block_read), .read_data(block_data), .read_valid(block_valid), .read_count());
  /* verilator lint_on PINCONNECTEMPTY */

  // an ethernet reset empties the system side buffers as well
  logic bridge_ready, bridge_clear;

  assign bridge_ready = request_available && reply_ready && block_ready;
  assign bridge_clear = !bridge_ready;

  // staging buffer
  logic        incoming_valid;
  logic [33:0] incoming;
  logic        accepting;
  logic [6:0]  expected_count;
  logic [7:0]  words;
  logic        stage_push, stage_accept, stage_drop, stage_read, stage_valid;
  logic [32:0] stage_entry, stage_head;
  logic [9:0]  stage_free;
  logic        stage_holding;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      incoming_valid        <= 1'b0;
      incoming              <= '0;
      accepting             <= 1'b0;
      expected_count        <= '0;
      words                 <= '0;
      stage_push            <= 1'b0;
      stage_entry           <= '0;
      stage_accept          <= 1'b0;
      stage_drop            <= 1'b0;
      count_request_dropped <= 1'b0;
    end else begin
      incoming_valid        <= request_valid;
      incoming              <= request_data;
      stage_push            <= 1'b0;
      stage_accept          <= 1'b0;
      stage_drop            <= 1'b0;
      count_request_dropped <= 1'b0;

      if (incoming_valid) begin
        case (incoming[33:32])
          ENTRY_START: begin
            stage_drop     <= accepting;
            expected_count <= incoming[22:16];
            words          <= '0;
            if (!accepting && stage_free >= {2'd0, incoming[22:16], 1'b0} + 10'd7) begin
              accepting   <= 1'b1;
              stage_push  <= 1'b1;
              stage_entry <= {1'b1, incoming[31:0]};
            end else begin
              accepting             <= 1'b0;
              count_request_dropped <= !accepting;
            end
          end
          ENTRY_WORD:
            if (accepting) begin
              stage_push  <= 1'b1;
              stage_entry <= {1'b0, incoming[31:0]};
              words       <= words + 1'b1;
            end
          ENTRY_COMMIT: begin
            accepting    <= 1'b0;
            stage_accept <= accepting && words == {expected_count, 1'b0} + 8'd3;
            stage_drop   <= accepting && words != {expected_count, 1'b0} + 8'd3;
          end
          default: begin
            accepting  <= 1'b0;
            stage_drop <= accepting;
          end
        endcase
      end

      if (bridge_clear)
        accepting <= 1'b0;
    end
  end

  commit_fifo #(.WIDTH(33), .ADDR_BITS(9)) staging (
    .clock(system_clock), .reset(system_reset), .clear(bridge_clear),
    .write(stage_push), .write_data(stage_entry), .commit(stage_accept), .abort(stage_drop), .free(stage_free),
    .read(stage_read), .read_data(stage_head), .read_valid(stage_valid), .holding(stage_holding));

  // operation executor
  typedef enum logic [3:0] {
    IDLE, FETCH_SOURCE, REPLY_ROOM, REPLY_SOURCE, FETCH_COMMAND, FETCH_DATA, DECODE, BLOCK_ROOM, BLOCK_SOURCE,
    ISSUE, WAIT, REPLY_COMMAND, REPLY_RESULT
  } state_t;

  state_t      state;
  logic [15:0] tag;
  logic [6:0]  ops_left;
  logic [31:0] command, operand, result;
  logic [7:0]  words_left, burst_left, burst_words;
  logic        in_block;
  logic [31:0] source [3];
  logic [1:0]  source_step;
  logic        answer_push, answer_commit, answer_valid, answer_read;
  logic [32:0] answer_entry, answer_head;
  logic [9:0]  answer_free;
  logic        answer_holding;
  logic        bulk_push, bulk_commit, bulk_valid, bulk_read;
  logic [32:0] bulk_entry, bulk_head;
  logic [9:0]  bulk_free;

  logic [7:0]  opcode;
  logic [7:0]  length;

  assign opcode = command[31:24];
  assign length = command[23:16];

  // a block read of the sdram aperture is one streamed access up to the
  // aperture's last address, and every other block read is a word at a time
  always_comb begin
    burst_words = '0;
    if (in_block && register_address[15:8] == 8'h01)
      burst_words = words_left < ~register_address[7:0] ? words_left : ~register_address[7:0];
  end

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      state               <= IDLE;
      tag                 <= '0;
      ops_left            <= '0;
      command             <= '0;
      operand             <= '0;
      result              <= '0;
      words_left          <= '0;
      burst_left          <= '0;
      in_block            <= 1'b0;
      for (int i = 0; i < 3; i++)
        source[i] <= '0;
      source_step         <= '0;
      stage_read          <= 1'b0;
      answer_push         <= 1'b0;
      answer_commit       <= 1'b0;
      answer_entry        <= '0;
      bulk_push           <= 1'b0;
      bulk_commit         <= 1'b0;
      bulk_entry          <= '0;
      register_request    <= 1'b0;
      register_write      <= 1'b0;
      register_address    <= '0;
      register_write_data <= '0;
      register_length     <= '0;
    end else begin
      stage_read       <= 1'b0;
      answer_push      <= 1'b0;
      answer_commit    <= 1'b0;
      bulk_push        <= 1'b0;
      bulk_commit      <= 1'b0;
      register_request <= 1'b0;

      case (state)
        // request header and source, started only when the whole reply fits
        IDLE:
          if (stage_valid && !stage_read) begin
            stage_read  <= 1'b1;
            tag         <= stage_head[15:0];
            ops_left    <= stage_head[22:16];
            source_step <= '0;
            if (stage_head[32])
              state <= FETCH_SOURCE;
          end

        FETCH_SOURCE:
          if (stage_valid && !stage_read) begin
            stage_read          <= 1'b1;
            source[source_step] <= stage_head[31:0];
            source_step         <= source_step + 1'b1;
            if (source_step == 2'd2)
              state <= REPLY_ROOM;
          end

        REPLY_ROOM:
          if (answer_free >= {2'd0, ops_left, 1'b0} + 10'd7) begin
            answer_push  <= 1'b1;
            answer_entry <= {1'b1, 9'd0, ops_left, tag};
            source_step  <= '0;
            state        <= REPLY_SOURCE;
          end

        // every reply header is followed by the source of its request
        REPLY_SOURCE: begin
          answer_push  <= 1'b1;
          answer_entry <= {1'b0, source[source_step]};
          source_step  <= source_step + 1'b1;
          if (source_step == 2'd2)
            state <= FETCH_COMMAND;
        end

        FETCH_COMMAND:
          if (stage_valid && !stage_read) begin
            stage_read <= 1'b1;
            command    <= stage_head[31:0];
            state      <= FETCH_DATA;
          end

        FETCH_DATA:
          if (stage_valid && !stage_read) begin
            stage_read <= 1'b1;
            operand    <= stage_head[31:0];
            result     <= stage_head[31:0];
            state      <= DECODE;
          end

        DECODE: begin
          register_address    <= command[15:0];
          register_write_data <= operand;
          register_write      <= opcode == OP_WRITE;
          in_block            <= opcode == OP_BLOCK;
          words_left          <= length;
          case (opcode)
            OP_READ, OP_WRITE: state <= ISSUE;
            OP_BLOCK:          state <= BLOCK_ROOM;
            default:           state <= REPLY_COMMAND;
          endcase
        end

        BLOCK_ROOM:
          if (bulk_free >= {2'd0, length} + 10'd7) begin
            bulk_push   <= 1'b1;
            bulk_entry  <= {1'b1, 8'd0, length, tag};
            source_step <= '0;
            state       <= BLOCK_SOURCE;
          end

        BLOCK_SOURCE: begin
          bulk_push   <= 1'b1;
          bulk_entry  <= {1'b0, source[source_step]};
          source_step <= source_step + 1'b1;
          if (source_step == 2'd2)
            state <= ISSUE;
        end

        ISSUE: begin
          register_request <= 1'b1;
          register_length  <= burst_words;
          burst_left       <= burst_words;
          state            <= WAIT;
        end

        // a started bus access is always completed, even across a bridge
        // reset, and a streamed one takes every word it asked for
        WAIT:
          if (register_reply) begin
            if (in_block) begin
              bulk_push   <= 1'b1;
              bulk_entry  <= {1'b0, register_read_data};
              bulk_commit <= words_left == '0;
              if (words_left == '0)
                state <= REPLY_COMMAND;
              else begin
                words_left       <= words_left - 1'b1;
                burst_left       <= burst_left - 1'b1;
                register_address <= register_address + 1'b1;
                if (burst_left == '0)
                  state <= ISSUE;
              end
            end else begin
              if (!register_write)
                result <= register_read_data;
              state <= REPLY_COMMAND;
            end
          end

        REPLY_COMMAND: begin
          answer_push  <= 1'b1;
          answer_entry <= {1'b0, command};
          state        <= REPLY_RESULT;
        end

        REPLY_RESULT: begin
          answer_push   <= 1'b1;
          answer_entry  <= {1'b0, result};
          answer_commit <= ops_left == 7'd1;
          ops_left      <= ops_left - 1'b1;
          if (ops_left == 7'd1)
            state <= IDLE;
          else
            state <= FETCH_COMMAND;
        end

        default:
          state <= IDLE;
      endcase

      // No access is started while the bridge is cleared. Its replies would
      // find the executor idle, and a stream still running would make the
      // register file drop the executor's next request.
      if (bridge_clear && state != WAIT) begin
        state            <= IDLE;
        answer_push      <= 1'b0;
        bulk_push        <= 1'b0;
        register_request <= 1'b0;
      end
    end
  end

  commit_fifo #(.WIDTH(33), .ADDR_BITS(9)) answers (
    .clock(system_clock), .reset(system_reset), .clear(bridge_clear),
    .write(answer_push), .write_data(answer_entry), .commit(answer_commit), .abort(1'b0), .free(answer_free),
    .read(answer_read), .read_data(answer_head), .read_valid(answer_valid), .holding(answer_holding));

  /* verilator lint_off PINCONNECTEMPTY */
  commit_fifo #(.WIDTH(33), .ADDR_BITS(9)) bulk (
    .clock(system_clock), .reset(system_reset), .clear(bridge_clear),
    .write(bulk_push), .write_data(bulk_entry), .commit(bulk_commit), .abort(1'b0), .free(bulk_free),
    .read(bulk_read), .read_data(bulk_head), .read_valid(bulk_valid), .holding());
  /* verilator lint_on PINCONNECTEMPTY */

  // forward committed replies
  // a reply header reaches the ethernet side only once the whole reply is
  // committed here, and the rest follows faster than the line drains it
  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      reply_room <= 1'b0;
      block_room <= 1'b0;
    end else begin
      reply_room <= reply_ready && reply_used <= 5'd11;
      block_room <= block_ready && block_used <= 5'd11;
    end
  end

  assign answer_read = answer_valid && reply_room;
  assign reply_push  = answer_read;
  assign reply_entry = answer_head;
  assign bulk_read   = bulk_valid && block_room;
  assign block_push  = bulk_read;
  assign block_entry = bulk_head;

  // replies in flight
  // the ethernet side is seen through two registers and a synchronizer up to
  // four cycles late, so a reply leaving the sys side is still counted here
  // for four cycles
  logic       reply_waiting, reply_busy, reply_busy_seen;
  logic [3:0] reply_recent;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      reply_waiting <= 1'b0;
      reply_busy    <= 1'b0;
    end else begin
      reply_waiting <= reply_count != '0;
      reply_busy    <= reply_waiting || reply_sending;
    end
  end

  sync_bits reply_busy_sync (.clock(system_clock), .reset(system_reset), .d(reply_busy), .q(reply_busy_seen));

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      reply_recent        <= '0;
      replies_outstanding <= 1'b0;
    end else begin
      reply_recent        <= {reply_recent[2:0], reply_used != '0};
      replies_outstanding <= stage_holding || state != IDLE || answer_commit || answer_holding ||
                             reply_used != '0 || reply_recent != '0 || reply_busy_seen;
    end
  end

endmodule
