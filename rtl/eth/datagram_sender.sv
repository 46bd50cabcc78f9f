module datagram_sender #(
  parameter logic [31:0] FIRST_SEQUENCE = 32'd0
) (
  input  logic        ethernet_clock,
  input  logic        ethernet_reset,

  input  logic        datagram_valid,
  input  logic [8:0]  datagram_words,
  input  logic        datagram_first,
  input  logic        datagram_last,
  output logic        datagram_read,
  input  logic [31:0] word_data,
  input  logic        word_valid,
  output logic        word_read,
  input  logic        buffer_cut,

  input  logic        acknowledge,
  input  logic        resend,
  input  logic [31:0] number,
  input  logic [31:0] resend_timeout,
  input  logic [31:0] sequence_start,

  input  logic        arp_request,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  input  logic        reply_ready,
  input  logic        reply_read,
  input  logic        block_ready,
  input  logic        block_read,

  output logic        pending_valid,
  output logic [2:0]  pending_kind,
  output logic [8:0]  pending_words,
  output logic [1:0]  pending_flags,
  output logic [31:0] pending_sequence,
  output logic [47:0] pending_mac,
  output logic [31:0] pending_ip,
  input  logic        take,

  input  logic        data_next,
  input  logic        data_missing,
  output logic [31:0] data_word,
  output logic        data_valid,
  output logic        data_cut,

  output logic [1:0]  count_ignored,
  output logic        count_retransmit,

  output logic [31:0] window_base,
  output logic [31:0] window_next
);

  import ethernet_pkg::*;

  localparam int RING_WORDS = 16384;
  localparam int QUEUE      = 4;

  // a block read reply that waits this long goes ahead of new data
  localparam int BLOCK_AGE = 12500;

  // window state
  logic [31:0] base, next;
  logic        restart;
  logic [9:0]  outstanding;
  logic [13:0] write, tail;
  logic [14:0] room;

  // pending frame register
  logic        occupied, loaded;
  logic [2:0]  load_delay;
  logic [13:0] pending_start;
  logic        pending_free;

  // fragment buffer cut
  logic        pending_cut, new_blocked, stream_unresolved;
  logic        spoiled_valid, rollback;
  logic [9:0]  rollback_outstanding;
  logic [14:0] rollback_words;
  logic [31:0] spoiled_sequence, stream_sequence, last_sequence;
  logic [13:0] spoiled_start, stream_start, last_start;
  logic [8:0]  last_words;
  logic        taken;
  logic        streaming, stream_new, stream_cut;

  // loaded is set only with occupied or while it is held, and both clear on
  // take, so loaded alone is the valid flag and take stays one gate from it
  assign pending_valid = loaded;

  // control arrival
  // the offset from base is formed over the cycles before the message
  // arrives; the number settles well before its frame ends, and at most one
  // control message comes per frame, so base holds still meanwhile
  logic [31:0] number_offset;
  logic [9:0]  number_offset_less_one;
  logic        offset_far, offset_zero;
  logic        ack_valid, request_valid;
  logic [31:0] ack_number, request_number;
  logic [9:0]  ack_offset, ack_offset_less_one, request_offset;
  logic        ack_taken, ack_taken_after;
  logic        ack_inside, ack_inside_after, ack_inside_rollback, rolled_back;
  logic        request_inside, request_inside_after;
  logic        allocated;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      number_offset        <= '0;
      number_offset_less_one <= '0;
      offset_far           <= 1'b0;
      offset_zero          <= 1'b0;
      ack_valid            <= 1'b0;
      ack_number           <= '0;
      ack_offset           <= '0;
      ack_offset_less_one  <= '0;
      ack_taken            <= 1'b0;
      ack_taken_after      <= 1'b0;
      ack_inside           <= 1'b0;
      ack_inside_after     <= 1'b0;
      ack_inside_rollback  <= 1'b0;
      rolled_back          <= 1'b0;
      request_valid        <= 1'b0;
      request_number       <= '0;
      request_offset       <= '0;
      request_inside       <= 1'b0;
      request_inside_after <= 1'b0;
    end else begin
      number_offset   <= number - base;
      number_offset_less_one <= number[9:0] + ~base[9:0];
      offset_far      <= number_offset[31:10] != '0;
      offset_zero     <= number_offset[9:0] == '0;

      ack_valid       <= acknowledge;
      request_valid   <= resend;
      ack_number      <= number;
      request_number  <= number;
      ack_offset      <= number_offset[9:0];
      request_offset  <= number_offset[9:0];

      ack_offset_less_one <= number_offset_less_one;

      // against next and next + 1
      // the pulse is folded in, so that acceptance is only a choice between
      // two registers; the zero, far and range flags are a cycle older than
      // the offset, which is the same while the number holds before its
      // pulse, and outstanding can only have grown by one allocation or been
      // set by a rollback since the range was compared, so the flag for that
      // case is picked
      ack_inside          <= number_offset[9:0] <= outstanding;
      // offset <= outstanding + 1 without an adder ahead of the compare
      ack_inside_after    <= number_offset[9:0] == '0 || number_offset_less_one <= outstanding;
      ack_inside_rollback <= number_offset[9:0] <= rollback_outstanding;
      rolled_back         <= rollback;
      ack_taken       <= acknowledge && !offset_far && !offset_zero &&
                         (rolled_back ? ack_inside_rollback : allocated ? ack_inside_after : ack_inside);
      ack_taken_after <= acknowledge && !offset_far && !offset_zero && ack_inside_after;
      request_inside       <= !offset_far && number_offset[9:0] < outstanding;
      request_inside_after <= !offset_far && number_offset[9:0] <= outstanding;
    end
  end

  // acknowledgement stage 1
  logic       ack_accept;
  logic [9:0] outstanding_released, outstanding_released_after;

  assign outstanding_released       = outstanding - ack_offset;
  assign outstanding_released_after = outstanding - ack_offset_less_one;

  assign ack_accept = allocated ? ack_taken_after : ack_taken;

  // resend queue, head first
  // whether a request lies in the window is settled when it is queued, since
  // nothing is allocated while the queue holds a request and base only
  // leaves a request behind
  // the numbers stay in their slots behind head and tail pointers, which
  // keeps the pop off their enables
  logic [31:0] queue_number [QUEUE];
  logic [1:0]  queue_head, queue_tail;
  logic [9:0]  queue_offset [QUEUE];
  logic        queue_inside [QUEUE];
  logic [2:0]  queued;
  logic        head_current;

  assign head_current = queue_inside[0];

  // retransmit timer
  logic [31:0] timer;
  logic        expired, restarted;

  // select stage
  // a frame is chosen from registers alone while the pending register is
  // empty, and the choice is registered and applied in the next cycle, since
  // it fans out to some 300 registers; the reply and request turns are
  // registered from the next values of the flags ahead
  logic arp_pending, reply_reserved, block_reserved, offer_fits;
  logic block_available, reply_popped, block_popped;
  logic arp_pending_next, reply_available_next, block_available_next, queue_busy_next;
  logic reply_turn, request_turn, later_turn;
  logic new_ready;
  logic timeout_first, new_first, block_first;
  logic chosen_arp, chosen_reply, chosen_request, chosen_timeout, chosen_new, chosen_block, chosen;
  logic select_arp, select_reply, select_request, select_timeout, select_new, select_block;
  logic allocate, timer_restart;
  logic [13:0] block_age;
  logic        block_aged;

  assign pending_free = !occupied && !chosen;

  assign new_ready = offer_fits && !outstanding[9] && !request_valid;

  assign timeout_first = later_turn && expired;
  assign new_first     = later_turn && !expired && new_ready;
  assign block_first   = later_turn && !expired && !new_ready && block_available;

  // a chosen timeout is dropped when base has advanced or the window is
  // blocked since the choice, and a chosen datagram when a resend request
  // arrives or the window is blocked; the stage chooses again a cycle later
  assign select_arp     = chosen_arp;
  assign select_reply   = chosen_reply;
  assign select_request = chosen_request;
  assign select_timeout = chosen_timeout && !restarted && !new_blocked;
  assign select_new     = chosen_new && !request_valid && !new_blocked;
  assign select_block   = chosen_block;

  assign allocate      = select_new;
  assign timer_restart = ack_accept || select_timeout;

  // a newer arp request replaces one not yet answered, and a reply header is
  // seen a cycle late, so a reserved reply stays reserved until its pop has
  // shown
  assign arp_pending_next     = arp_request || (arp_pending && !select_arp);
  assign reply_available_next = reply_ready && !select_reply && !(reply_reserved && !reply_popped);
  assign block_available_next = block_ready && !select_block && !(block_reserved && !block_popped);
  assign queue_busy_next      = request_valid || (select_request ? queued > 3'd1 : queued != '0);

  // descriptor table
  logic        table_write, table_read, start_read;
  logic [8:0]  table_address, start_address;
  logic [24:0] table_data, table_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] start_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  descriptor_table descriptors (
    .clock(ethernet_clock),
    .select_write(table_write), .select_read(table_read), .select_address(table_address),
    .select_data(table_data), .select_entry(table_entry),
    .release_read(start_read), .release_address(start_address), .release_entry(start_entry));

  // acknowledgement stages 2 and 3
  logic [2:0]  release_delay;
  logic        tail_from_write, release_ready, release_valid;
  logic [13:0] saved_write, new_tail;
  logic [14:0] release_words;

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      base             <= FIRST_SEQUENCE;
      next             <= FIRST_SEQUENCE;
      restart          <= 1'b1;
      block_age        <= '0;
      block_aged       <= 1'b0;
      outstanding      <= '0;
      write            <= '0;
      tail             <= '0;
      room             <= 15'(RING_WORDS);
      occupied         <= 1'b0;
      loaded           <= 1'b0;
      load_delay       <= '0;
      pending_kind     <= '0;
      pending_words    <= '0;
      pending_flags    <= '0;
      pending_sequence <= '0;
      pending_start    <= '0;
      arp_pending      <= 1'b0;
      pending_mac      <= '0;
      pending_ip       <= '0;
      reply_reserved   <= 1'b0;
      block_reserved   <= 1'b0;
      block_available  <= 1'b0;
      reply_turn       <= 1'b0;
      request_turn     <= 1'b0;
      later_turn       <= 1'b1;
      chosen_arp       <= 1'b0;
      chosen_reply     <= 1'b0;
      chosen_request   <= 1'b0;
      chosen_timeout   <= 1'b0;
      chosen_new       <= 1'b0;
      chosen_block     <= 1'b0;
      chosen           <= 1'b0;
      reply_popped     <= 1'b0;
      block_popped     <= 1'b0;
      offer_fits       <= 1'b0;
      allocated        <= 1'b0;
      datagram_read    <= 1'b0;
      table_write      <= 1'b0;
      table_read       <= 1'b0;
      table_address    <= '0;
      table_data       <= '0;
      start_read       <= 1'b0;
      start_address    <= '0;
      release_delay    <= '0;
      tail_from_write  <= 1'b0;
      saved_write      <= '0;
      new_tail         <= '0;
      release_words    <= '0;
      release_ready    <= 1'b0;
      release_valid    <= 1'b0;
      timer            <= '0;
      expired          <= 1'b0;
      restarted        <= 1'b0;
      queued           <= '0;
      queue_head       <= '0;
      queue_tail       <= '0;
      count_ignored    <= '0;
      count_retransmit <= 1'b0;
      pending_cut      <= 1'b0;
      new_blocked      <= 1'b0;
      spoiled_valid    <= 1'b0;
      rollback         <= 1'b0;
      spoiled_sequence <= '0;
      rollback_outstanding <= '0;
      rollback_words       <= '0;
      spoiled_start    <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        queue_number[i] <= '0;
        queue_offset[i] <= '0;
        queue_inside[i] <= 1'b0;
      end
    end else begin
      table_write      <= 1'b0;
      table_read       <= 1'b0;
      start_read       <= 1'b0;
      count_retransmit <= 1'b0;

      // sequence start
      // taken in the first cycle out of reset, before any choice can be made
      restart <= 1'b0;
      if (restart) begin
        base <= sequence_start;
        next <= sequence_start;
      end

      // aged block read reply
      // an aged reply only clears the offer flag, so the choice itself gains
      // no input; the age starts again with each reply, and the next one
      // shows only after this one has been sent, which spaces aged choices
      if (!block_available)
        block_age <= '0;
      else if (!block_aged)
        block_age <= block_age + 1'b1;
      block_aged <= block_available && !select_block && block_age >= 14'(BLOCK_AGE - 1);

      // offered datagram
      // the room is judged a cycle ahead, which only understates it; the
      // builder shows its next descriptor two cycles after a pop
      datagram_read <= allocate;
      allocated     <= allocate;
      offer_fits    <= datagram_valid && !allocate && !allocated && !new_blocked && !block_aged &&
                       {6'd0, datagram_words} <= room;

      // arp, reply and block offers
      if (arp_request) begin
        pending_mac <= arp_mac;
        pending_ip  <= arp_ip;
      end

      arp_pending     <= arp_pending_next;
      block_available <= block_available_next;
      reply_popped    <= reply_read;
      block_popped <= block_read;
      if (reply_popped)
        reply_reserved <= 1'b0;
      if (block_popped)
        block_reserved <= 1'b0;

      // pending frame
      // the cut mark is set only on an occupied register and cleared when it
      // is taken, so a selection always finds it clear
      if (buffer_cut && occupied && (pending_kind == FRAME_NEW || pending_kind == FRAME_RESEND))
        pending_cut <= 1'b1;
      if (take) begin
        occupied    <= 1'b0;
        loaded      <= 1'b0;
        pending_cut <= 1'b0;
      end

      // the fields are taken whenever the register is empty, so only the
      // kind and the strobes wait for the selection
      if (!occupied) begin
        pending_sequence <= chosen_request ? queue_number[queue_head] : chosen_timeout ? base : next;
        pending_words    <= datagram_words;
        pending_flags    <= {datagram_last, datagram_first};
        pending_start    <= write;
        table_address    <= chosen_request ? queue_number[queue_head][8:0] : chosen_timeout ? base[8:0] : next[8:0];
        table_data       <= {datagram_last, datagram_first, datagram_words, write};
      end

      // choice
      chosen_arp     <= pending_free && arp_pending;
      chosen_reply   <= pending_free && reply_turn;
      chosen_request <= pending_free && request_turn;
      chosen_timeout <= pending_free && timeout_first;
      chosen_new     <= pending_free && new_first;
      chosen_block   <= pending_free && block_first;
      chosen         <= pending_free && (arp_pending || reply_turn || request_turn || timeout_first || new_first ||
                                         block_first);

      if (load_delay != '0) begin
        load_delay <= load_delay - 1'b1;
        if (load_delay == 3'd1) begin
          loaded        <= 1'b1;
          pending_start <= table_entry[13:0];
          pending_words <= table_entry[22:14];
          pending_flags <= table_entry[24:23];
        end
      end

      reply_turn   <= !arp_pending_next && reply_available_next;
      request_turn <= !arp_pending_next && !reply_available_next && queue_busy_next;
      later_turn   <= !arp_pending_next && !reply_available_next && !queue_busy_next;

      if (select_arp) begin
        occupied     <= 1'b1;
        loaded       <= 1'b1;
        pending_kind <= FRAME_ARP;
      end

      if (select_reply) begin
        reply_reserved <= 1'b1;
        occupied       <= 1'b1;
        loaded         <= 1'b1;
        pending_kind   <= FRAME_REPLY;
      end

      // a request outside the window takes the cycle and is dropped
      if ((select_request && head_current) || select_timeout) begin
        occupied         <= 1'b1;
        loaded           <= 1'b0;
        load_delay       <= 3'd3;
        pending_kind     <= FRAME_RESEND;
        table_read       <= 1'b1;
        count_retransmit <= 1'b1;
      end

      if (select_new) begin
        occupied     <= 1'b1;
        loaded       <= 1'b1;
        pending_kind <= FRAME_NEW;
        table_write  <= 1'b1;
        next         <= next + 1'b1;
        write        <= write + {5'd0, datagram_words};
      end

      if (select_block) begin
        block_reserved <= 1'b1;
        occupied       <= 1'b1;
        loaded         <= 1'b1;
        pending_kind   <= FRAME_BLOCK;
      end

      // acknowledgement stage 1
      if (ack_accept) begin
        base            <= ack_number;
        release_delay   <= 3'd3;
        tail_from_write <= ack_offset == outstanding;
        saved_write     <= write;
        start_read      <= ack_offset != outstanding;
        start_address   <= ack_number[8:0];
      end
      if (ack_accept)
        outstanding <= allocate ? outstanding_released_after : outstanding_released;
      else if (allocate)
        outstanding <= outstanding + 10'd1;

      // acknowledgement stage 2
      if (release_delay != '0)
        release_delay <= release_delay - 1'b1;
      if (release_delay == 3'd1) begin
        new_tail      <= tail_from_write ? saved_write : start_entry[13:0];
        release_ready <= 1'b1;
      end

      // a release frees at least one word, so no difference is the whole ring
      if (release_ready) begin
        release_ready <= 1'b0;
        release_valid <= 1'b1;
        release_words <= new_tail == tail ? 15'(RING_WORDS) : {1'b0, new_tail - tail};
      end

      // acknowledgement stage 3
      // a release that meets an allocation waits a cycle
      if (allocate)
        room <= room - {6'd0, datagram_words};
      else if (release_valid) begin
        room          <= room + release_words;
        tail          <= new_tail;
        release_valid <= 1'b0;
      end

      // retransmit timer
      // a timeout of zero turns it off; the count restarts a cycle after base
      // advances or the timer fires, and stays quiet in both cycles
      restarted <= timer_restart;
      if (restarted || outstanding == '0)
        timer <= '0;
      else
        timer <= timer + 1'b1;
      expired <= !timer_restart && !restarted && !new_blocked && outstanding != '0 && resend_timeout != '0 &&
                 timer >= resend_timeout;

      // fragment buffer cut
      // a sys reset empties the fragment buffer under the datagram being
      // sent, so every data frame then pending or streaming is spoiled and no
      // new datagram or timeout is selected until those frames have gone out
      // the window is then rolled back to the first datagram that missed a
      // word, and no number is left to a datagram the host cannot receive
      new_blocked <= buffer_cut || pending_cut || stream_unresolved || spoiled_valid;

      if (data_missing && stream_new && !spoiled_valid) begin
        spoiled_valid    <= 1'b1;
        spoiled_sequence <= stream_sequence;
        spoiled_start    <= stream_start;
      end

      // the rollback is decided a cycle ahead, when no acknowledgement,
      // release or allocation can reach the cycle in which it is applied, so
      // its values can be formed in that cycle; the words go back to the
      // free room through the release stage, which is idle then
      rollback <= spoiled_valid && new_blocked && !rollback && !pending_cut && !stream_unresolved && !buffer_cut &&
                  !offer_fits && !acknowledge && !ack_valid && release_delay == '0 && !release_ready &&
                  !release_valid;
      rollback_outstanding <= outstanding - (next[9:0] - spoiled_sequence[9:0]);
      rollback_words       <= {1'b0, write - spoiled_start};

      if (rollback) begin
        spoiled_valid <= 1'b0;
        next          <= spoiled_sequence;
        write         <= spoiled_start;
        outstanding   <= rollback_outstanding;
        release_words <= rollback_words;
        new_tail      <= tail;
        release_valid <= 1'b1;
      end

      // resend queue
      begin : queue_update
        logic [9:0] moved [QUEUE];
        logic       kept  [QUEUE];
        logic [9:0] held_offset [QUEUE];
        logic [9:0] shifted_offset [QUEUE];
        logic       held_inside [QUEUE];
        logic       shifted_inside [QUEUE];
        logic       arrived_inside;
        logic       pop, stored;

        for (int i = 0; i < QUEUE; i++) begin
          moved[i] = ack_accept ? queue_offset[i] - ack_offset : queue_offset[i];
          kept[i]  = queue_inside[i] && !(ack_accept && queue_offset[i] < ack_offset);
        end

        // nothing is allocated while a request arrives, so next can only
        // have moved in the cycle before
        arrived_inside = allocated ? request_inside_after : request_inside;

        pop    = select_request;
        stored = request_valid && (pop || queued != 3'(QUEUE));

        // a full queue takes a request only in the cycle of a pop
        for (int i = 0; i < QUEUE; i++)
          if ((request_valid && queue_tail == 2'(i) && queued != 3'(QUEUE)) ||
              (pop && request_valid && queue_tail == 2'(i)))
            queue_number[i] <= request_number;
        if (stored)
          queue_tail <= queue_tail + 1'b1;
        if (pop)
          queue_head <= queue_head + 1'b1;

        // both outcomes of a pop are formed beforehand, and the pop only
        // picks one
        for (int i = 0; i < QUEUE; i++) begin
          held_offset[i] = moved[i];
          held_inside[i] = kept[i];
          if (request_valid && queued == 3'(i)) begin
            held_offset[i] = request_offset;
            held_inside[i] = arrived_inside;
          end

          shifted_offset[i] = moved[i];
          shifted_inside[i] = kept[i];
          if (request_valid && queued == 3'(i + 1)) begin
            shifted_offset[i] = request_offset;
            shifted_inside[i] = arrived_inside;
          end else if (i < QUEUE - 1) begin
            shifted_offset[i] = moved[i+1];
            shifted_inside[i] = kept[i+1];
          end

          queue_offset[i] <= pop ? shifted_offset[i] : held_offset[i];
          queue_inside[i] <= pop ? shifted_inside[i] : held_inside[i];
        end

        if (pop)
          queued <= request_valid ? queued : queued - 1'b1;
        else if (request_valid && queued != 3'(QUEUE))
          queued <= queued + 1'b1;
      end

      // ignored control messages
      count_ignored <= select_request ? 2'(ack_valid && !ack_accept) + 2'(!head_current) :
                                        2'(ack_valid && !ack_accept) + 2'(request_valid && queued == 3'(QUEUE));
    end
  end

  assign window_base = base;
  assign window_next = next;

  // stream side
  // a new datagram is copied into the ring as it is sent, never earlier
  logic [13:0] stream_address;
  logic [8:0]  fetch_left, stream_left;
  logic        incoming_valid, word_pending;
  logic [31:0] incoming;
  logic        ring_read;
  logic [1:0]  ring_wait;
  logic [31:0] ring_data;
  logic        fetch;

  assign fetch = streaming && stream_new && !stream_cut && fetch_left != '0 && word_valid && !word_pending &&
                 (!incoming_valid || data_next);

  assign stream_unresolved = stream_cut && (stream_left != '0 || taken);

  always_ff @(posedge ethernet_clock) begin
    if (fetch)
      incoming <= word_data;
  end

  always_ff @(posedge ethernet_clock or posedge ethernet_reset) begin
    if (ethernet_reset) begin
      streaming      <= 1'b0;
      stream_new     <= 1'b0;
      stream_address <= '0;
      fetch_left     <= '0;
      incoming_valid <= 1'b0;
      word_pending   <= 1'b0;
      word_read      <= 1'b0;
      ring_read      <= 1'b0;
      ring_wait      <= '0;
      stream_cut      <= 1'b0;
      stream_left     <= '0;
      stream_sequence <= '0;
      stream_start    <= '0;
      last_sequence   <= '0;
      last_start      <= '0;
      last_words      <= '0;
      taken           <= 1'b0;
    end else begin
      word_read    <= fetch;
      word_pending <= fetch;

      // the taken frame's number, start and length are copied a cycle late,
      // which keeps take off these registers; no word of the frame is
      // loaded by the framer in that cycle
      taken         <= take;
      last_sequence <= pending_sequence;
      last_start    <= pending_start;
      last_words    <= pending_words;

      ring_read    <= 1'b0;
      if (ring_wait != '0)
        ring_wait <= ring_wait - 1'b1;

      if (take) begin
        streaming      <= pending_kind == FRAME_NEW || pending_kind == FRAME_RESEND;
        stream_new     <= pending_kind == FRAME_NEW;
        stream_address <= pending_start;
        fetch_left     <= pending_words;
        incoming_valid <= 1'b0;
        stream_cut      <= pending_cut || buffer_cut;
        if (pending_kind == FRAME_RESEND) begin
          ring_read <= 1'b1;
          ring_wait <= 2'd2;
        end
      end else begin
        if (buffer_cut)
          stream_cut <= 1'b1;
        if (taken) begin
          stream_left     <= streaming ? last_words : '0;
          stream_sequence <= last_sequence;
          stream_start    <= last_start;
        end else if (data_next && stream_left != '0)
          stream_left <= stream_left - 1'b1;

        if (fetch) begin
          incoming_valid <= 1'b1;
          fetch_left     <= fetch_left - 1'b1;
        end else if (data_next)
          incoming_valid <= 1'b0;

        if (data_next) begin
          stream_address <= stream_address + 1'b1;
          if (!stream_new) begin
            ring_read <= 1'b1;
            ring_wait <= 2'd2;
          end
        end
      end
    end
  end

  resend_ring ring (
    .clock(ethernet_clock),
    .write(streaming && stream_new && data_next), .write_address(stream_address), .write_data(incoming),
    .read(ring_read), .read_address(stream_address), .read_data(ring_data));

  assign data_word  = stream_new ? incoming : ring_data;
  assign data_valid = stream_new ? incoming_valid : ring_wait == '0;
  assign data_cut   = stream_cut;

endmodule
