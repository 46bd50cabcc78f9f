`timescale 1ns / 1ps

module sender_lockstep #(
  parameter logic [31:0] FIRST_SEQUENCE = 32'd0,
  parameter int          CYCLES         = 200000
) (
  output logic done,
  output int   mismatches
);

  logic clock = 1'b0, reset = 1'b1;

  always #4 clock = ~clock;

  // inputs, changed on the falling edge
  logic        datagram_valid = 1'b0, datagram_first = 1'b0, datagram_last = 1'b0;
  logic [8:0]  datagram_words = 9'd1;
  logic [31:0] word_data = '0;
  logic        word_valid = 1'b0;
  logic        acknowledge = 1'b0, resend = 1'b0;
  logic [31:0] number = '0, resend_timeout = 32'd40;
  logic        arp_request = 1'b0;
  logic [47:0] arp_mac = '0;
  logic [31:0] arp_ip = '0;
  logic        reply_ready = 1'b0, reply_read = 1'b0, block_ready = 1'b0, block_read = 1'b0;
  logic        data_next = 1'b0;
  logic        framer_idle = 1'b1;
  logic        take;

  typedef struct packed {
    logic        datagram_read;
    logic        word_read;
    logic        pending_valid;
    logic [2:0]  pending_kind;
    logic [8:0]  pending_words;
    logic [1:0]  pending_flags;
    logic [31:0] pending_sequence;
    logic [47:0] pending_mac;
    logic [31:0] pending_ip;
    logic [31:0] data_word;
    logic        data_valid;
    logic [1:0]  count_ignored;
    logic        count_retransmit;
  } ports_t;

  ports_t candidate_ports, reference_ports;

  datagram_sender #(.FIRST_SEQUENCE(FIRST_SEQUENCE)) candidate (
    .ethernet_clock(clock), .ethernet_reset(reset),
    .datagram_valid(datagram_valid), .datagram_words(datagram_words),
    .datagram_first(datagram_first), .datagram_last(datagram_last), .datagram_read(candidate_ports.datagram_read),
    .word_data(word_data), .word_valid(word_valid), .word_read(candidate_ports.word_read), .buffer_cut(1'b0),
    .acknowledge(acknowledge), .resend(resend), .number(number), .resend_timeout(resend_timeout),
    .sequence_start(FIRST_SEQUENCE),
    .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .reply_ready(reply_ready), .reply_read(reply_read), .block_ready(block_ready), .block_read(block_read),
    .pending_valid(candidate_ports.pending_valid), .pending_kind(candidate_ports.pending_kind),
    .pending_words(candidate_ports.pending_words), .pending_flags(candidate_ports.pending_flags),
    .pending_sequence(candidate_ports.pending_sequence), .pending_mac(candidate_ports.pending_mac),
    .pending_ip(candidate_ports.pending_ip), .take(take),
    .data_next(data_next), .data_missing(1'b0), .data_word(candidate_ports.data_word), .data_valid(candidate_ports.data_valid),
    .count_ignored(candidate_ports.count_ignored), .count_retransmit(candidate_ports.count_retransmit),
    .window_base(), .window_next());

  datagram_sender_reference #(.FIRST_SEQUENCE(FIRST_SEQUENCE)) reference (
    .ethernet_clock(clock), .ethernet_reset(reset),
    .datagram_valid(datagram_valid), .datagram_words(datagram_words),
    .datagram_first(datagram_first), .datagram_last(datagram_last), .datagram_read(reference_ports.datagram_read),
    .word_data(word_data), .word_valid(word_valid), .word_read(reference_ports.word_read),
    .acknowledge(acknowledge), .resend(resend), .number(number), .resend_timeout(resend_timeout),
    .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .reply_ready(reply_ready), .reply_read(reply_read), .block_ready(block_ready), .block_read(block_read),
    .pending_valid(reference_ports.pending_valid), .pending_kind(reference_ports.pending_kind),
    .pending_words(reference_ports.pending_words), .pending_flags(reference_ports.pending_flags),
    .pending_sequence(reference_ports.pending_sequence), .pending_mac(reference_ports.pending_mac),
    .pending_ip(reference_ports.pending_ip), .take(take),
    .data_next(data_next), .data_word(reference_ports.data_word), .data_valid(reference_ports.data_valid),
    .count_ignored(reference_ports.count_ignored), .count_retransmit(reference_ports.count_retransmit));

  // the framer takes a frame only when idle
  assign take = framer_idle && reference_ports.pending_valid;

  // window state of both
  typedef struct packed {
    logic [31:0] base, next;
    logic [9:0]  outstanding;
    logic [13:0] write, tail;
    logic [14:0] room;
    logic        occupied, loaded;
    logic [2:0]  queued;
    logic [127:0] queue_numbers;
    logic [3:0]  queue_inside;
    logic        expired, restarted;
    logic [31:0] timer;
    logic        release_valid;
    logic [13:0] new_tail;
    logic [14:0] release_words;
    logic        arp_pending, reply_reserved, block_reserved, offer_fits, allocated;
  } window_t;

  window_t candidate_window, reference_window;

  // queued numbers in order, blank past the last
  logic [127:0] candidate_queue, reference_queue;

  always_comb
    for (int k = 0; k < 4; k++) begin
      candidate_queue[32*k +: 32] = k < int'(candidate.queued) ? candidate.queue_number[2'(candidate.queue_head + 2'(k))] : '0;
      reference_queue[32*k +: 32] = k < int'(reference.queued) ? reference.queue_number[2'(reference.queue_head + 2'(k))] : '0;
    end

  always_comb begin
    candidate_window = '{candidate.base, candidate.next, candidate.outstanding, candidate.write, candidate.tail, candidate.room,
                      candidate.occupied, candidate.loaded, candidate.queued, candidate_queue,
                      {candidate.queue_inside[3], candidate.queue_inside[2], candidate.queue_inside[1], candidate.queue_inside[0]},
                      candidate.expired, candidate.restarted, candidate.timer, candidate.release_valid, candidate.new_tail,
                      candidate.release_words, candidate.arp_pending, candidate.reply_reserved, candidate.block_reserved,
                      candidate.offer_fits, candidate.allocated};
    reference_window = '{reference.base, reference.next, reference.outstanding, reference.write, reference.tail,
                         reference.room, reference.occupied, reference.loaded, reference.queued,
                         reference_queue,
                         {reference.queue_inside[3], reference.queue_inside[2], reference.queue_inside[1],
                          reference.queue_inside[0]},
                         reference.expired, reference.restarted, reference.timer, reference.release_valid,
                         reference.new_tail, reference.release_words, reference.arp_pending,
                         reference.reply_reserved, reference.block_reserved, reference.offer_fits,
                         reference.allocated};
  end

  // stimulus phases, so that each regime gets its share
  int cycle = 0;
  int phase;
  int control_gap = 20, control_hold = 0, control_kind = 0;
  logic [31:0] control_number;
  int offer_gap = 0, framer_busy = 0;
  int accepted_acks = 0, accepted_requests = 0, resends = 0, timeouts = 0, full_cycles = 0, news = 0;
  int ignored = 0, wraps = 0, queue_full = 0, release_meets_allocation = 0;

  function automatic logic [31:0] pick_number(int kind);
    logic [31:0] base = reference.base;
    logic [9:0]  outstanding = reference.outstanding;
    int choice = $urandom_range(0, 19);
    if (choice < 10 && outstanding != '0)
      return base + 32'($urandom_range(kind == 0 ? 1 : 0, kind == 0 ? int'(outstanding) : int'(outstanding) - 1));
    case (choice)
      10: return base;
      11: return base + 32'(outstanding);
      12: return base + 32'(outstanding) + 32'd1;
      13: return base - 32'd1;
      14: return base + 32'($urandom_range(0, 1023));
      15: return base - 32'($urandom_range(0, 1023));
      16: return base + 32'd1024 + 32'($urandom_range(0, 3));
      17: return $urandom;
      default: return base + 32'($urandom_range(0, 2));
    endcase
  endfunction

  always @(negedge clock) begin
    if (cycle == 20)
      reset <= 1'b0;
    cycle <= cycle + 1;
    phase = (cycle / 5000) % 6;

    // compare before the inputs move
    if (!reset && (candidate_ports !== reference_ports || candidate_window !== reference_window)) begin
      mismatches <= mismatches + 1;
      if (mismatches < 10)
        $display("lockstep %h: cycle %0d mismatch ports %h / %h window %h / %h", FIRST_SEQUENCE, cycle,
                 candidate_ports, reference_ports, candidate_window, reference_window);
    end

    // counts of what was covered
    if (reference.ack_valid && reference.ack_accept) accepted_acks++;
    if (reference.ack_valid && !reference.ack_accept) ignored++;
    if (reference.select_request && reference.head_current) accepted_requests++;
    if (reference.select_timeout) timeouts++;
    if (reference.select_new) news++;
    if (reference.count_retransmit) resends++;
    if (reference.outstanding[9] || (reference.datagram_valid && !reference.offer_fits && reference.room < 15'd400))
      full_cycles++;
    if (reference.next == 32'd0 && reference.allocated) wraps++;
    if (reference.request_valid && reference.queued == 3'd4) queue_full++;
    if (reference.release_valid && reference.allocate) release_meets_allocation++;

    // fragment buffer
    // the head stays until popped, and the next shows two cycles later at the earliest
    if (reference_ports.datagram_read) begin
      datagram_valid <= 1'b0;
      offer_gap      <= phase == 3 ? $urandom_range(1, 3) : $urandom_range(1, 40);
    end else if (!datagram_valid) begin
      if (offer_gap > 0)
        offer_gap <= offer_gap - 1;
      else if (phase != 5 || $urandom_range(0, 99) == 0) begin
        datagram_valid <= 1'b1;
        datagram_first <= 1'($urandom);
        datagram_last  <= 1'($urandom);
        case ($urandom_range(0, 7))
          0: datagram_words <= 9'd1;
          1: datagram_words <= 9'd366;
          2: datagram_words <= 9'd511;
          3: datagram_words <= phase == 3 ? 9'd1 : 9'($urandom_range(1, 16));
          default: datagram_words <= 9'($urandom_range(1, 511));
        endcase
      end
    end
    word_valid <= $urandom_range(0, 9) != 0;
    word_data  <= $urandom;

    // control messages
    // the number is stable for at least three cycles before its pulse, and
    // the pulses are at least seven cycles apart
    acknowledge <= 1'b0;
    resend      <= 1'b0;
    if (control_hold > 0) begin
      control_hold <= control_hold - 1;
      if (control_hold == 1) begin
        if (control_kind == 0)
          acknowledge <= 1'b1;
        else
          resend <= 1'b1;
      end
    end else if (control_gap > 0) begin
      control_gap <= control_gap - 1;
      if ($urandom_range(0, 3) == 0)
        number <= $urandom;
    end else begin
      control_kind   = phase == 2 ? int'($urandom_range(0, 3) != 0) : int'($urandom_range(0, 2) == 0);
      control_number = pick_number(control_kind);
      number         <= control_number;
      control_hold   <= $urandom_range(3, 5);
      control_gap    <= phase == 3 ? $urandom_range(200, 2000) : $urandom_range(0, 60);
    end

    // timeout, changed now and then
    if (cycle % 7919 == 0)
      case ($urandom_range(0, 5))
        0: resend_timeout <= '0;
        1: resend_timeout <= 32'd1;
        2: resend_timeout <= 32'd2;
        3: resend_timeout <= 32'($urandom_range(3, 30));
        4: resend_timeout <= 32'($urandom_range(30, 300));
        default: resend_timeout <= 32'($urandom_range(300, 3000));
      endcase

    // arp, reply and block offers
    arp_request <= $urandom_range(0, phase == 4 ? 20 : 400) == 0;
    arp_mac     <= {$urandom, $urandom};
    arp_ip      <= $urandom;
    if ($urandom_range(0, 7) == 0)
      reply_ready <= phase == 4 ? 1'($urandom) : $urandom_range(0, 9) == 0;
    if ($urandom_range(0, 7) == 0)
      block_ready <= phase == 4 ? 1'($urandom) : $urandom_range(0, 9) == 0;
    reply_read <= reference.reply_reserved && $urandom_range(0, 15) == 0;
    block_read <= reference.block_reserved && $urandom_range(0, 15) == 0;

    // framer
    if (take) begin
      framer_idle <= 1'b0;
      framer_busy <= phase == 1 ? $urandom_range(1, 3) : $urandom_range(2, 80);
    end else if (!framer_idle) begin
      if (framer_busy > 0)
        framer_busy <= framer_busy - 1;
      else
        framer_idle <= 1'b1;
    end
    data_next <= !framer_idle && framer_busy > 1 && reference_ports.data_valid && $urandom_range(0, 3) != 0;

    if (cycle == CYCLES) begin
      $display("lockstep %h: %0d cycles, %0d acknowledgements taken, %0d ignored messages, %0d requests resent, %0d timeouts, %0d retransmissions, %0d new, %0d full cycles, %0d wraps, %0d requests at a full queue, %0d releases meeting an allocation, %0d mismatches",
               FIRST_SEQUENCE, cycle, accepted_acks, ignored, accepted_requests, timeouts, resends, news,
               full_cycles, wraps, queue_full, release_meets_allocation, mismatches);
      done <= 1'b1;
    end
  end

  initial begin
    done       = 1'b0;
    mismatches = 0;
  end

endmodule

module sender_lockstep_tb;

  localparam int CYCLES = 1000000;

  logic done_low, done_high;
  int   mismatches_low, mismatches_high;

  sender_lockstep #(.FIRST_SEQUENCE(32'd0), .CYCLES(CYCLES)) low (.done(done_low), .mismatches(mismatches_low));
  sender_lockstep #(.FIRST_SEQUENCE(32'hffff_fe00), .CYCLES(CYCLES)) high (.done(done_high), .mismatches(mismatches_high));

  initial begin
    wait (done_low && done_high);
    $display("lockstep: %0d mismatches", mismatches_low + mismatches_high);
    $finish;
  end

endmodule
