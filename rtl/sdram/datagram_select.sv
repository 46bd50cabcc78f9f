module datagram_select (
  input  logic        clock,
  input  logic        reset,
  input  logic        builder_reset,
  input  logic        want_playback,

  // fragment buffer: a read pulse follows the cycle a value is taken
  input  logic        builder_datagram_valid,
  input  logic [8:0]  builder_datagram_words,
  input  logic        builder_datagram_first,
  input  logic        builder_datagram_last,
  output logic        builder_datagram_read,
  input  logic [31:0] builder_word_data,
  input  logic        builder_word_valid,
  output logic        builder_word_read,

  // playback buffer: a value is removed by a take in the cycle after it is used
  input  logic        playback_ready,
  input  logic        playback_descriptor_valid,
  input  logic [8:0]  playback_descriptor_words,
  input  logic        playback_descriptor_first,
  input  logic        playback_descriptor_last,
  output logic        playback_descriptor_take,
  input  logic        playback_word_valid,
  input  logic [31:0] playback_word_data,
  output logic        playback_word_take,

  // ethernet unit, same protocol as the fragment buffer
  output logic        datagram_valid,
  output logic [8:0]  datagram_words,
  output logic        datagram_first,
  output logic        datagram_last,
  input  logic        datagram_read,
  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_read
);

  logic        playback_selected, in_fragment;
  logic [10:0] owed;
  logic        descriptor_load, word_load, source_lost;
  logic [31:0] builder_word, playback_word;
  logic        descriptor_taken, word_taken;
  logic [8:0]  taken_words;

  // A sys reset makes the sender give up every datagram it holds. The fragment
  // buffer empties with the reset, but a played datagram leaves its untaken
  // words in the playback buffer. They are taken and dropped here, with the
  // rest of their fragment, so the next played datagram starts on its header.
  logic        builder_reset_before, cut, builder_cut, discarding, skipping;
  logic        discard_descriptor, discard_word;

  assign cut = builder_reset && !builder_reset_before && playback_selected;

  // The descriptor and word shown for the fragment buffer belong to the
  // datagrams that the reset empties. They are dropped, because the sender
  // would otherwise select that datagram again after its rollback and send
  // it with its words missing.
  assign builder_cut = builder_reset && !builder_reset_before && !playback_selected;

  assign discard_descriptor = discarding && skipping && !descriptor_taken && playback_descriptor_valid;
  assign discard_word       = discarding && owed != '0 && !word_taken && playback_word_valid;

  assign descriptor_taken = builder_datagram_read || playback_descriptor_take;
  assign word_taken       = builder_word_read || playback_word_take;

  // a source is changed only between fragments, once its words are all out
  assign source_lost = playback_selected ? !playback_ready : builder_reset;

  // both sources are told a value was taken in the next cycle, which keeps
  // their fifo enables off the decision path
  assign descriptor_load = !discarding && !cut && !builder_cut && !datagram_valid && !descriptor_taken &&
                           (playback_selected ? playback_descriptor_valid : builder_datagram_valid);
  assign word_load = !discarding && !cut && !builder_cut && owed != '0 && (!word_valid || word_read) && !word_taken &&
                     (playback_selected ? playback_word_valid : builder_word_valid);

  // each source has its own word register, so no multiplexer sits behind a block ram
  assign word_data = playback_selected ? playback_word : builder_word;

  always_ff @(posedge clock) begin
    if (word_load && !playback_selected)
      builder_word <= builder_word_data;
    if (word_load && playback_selected)
      playback_word <= playback_word_data;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      playback_selected     <= 1'b0;
      in_fragment                <= 1'b0;
      owed                  <= '0;
      datagram_valid        <= 1'b0;
      datagram_words        <= '0;
      datagram_first        <= 1'b0;
      datagram_last         <= 1'b0;
      word_valid            <= 1'b0;
      taken_words           <= '0;
      builder_reset_before  <= 1'b0;
      discarding            <= 1'b0;
      skipping              <= 1'b0;
      builder_datagram_read    <= 1'b0;
      builder_word_read        <= 1'b0;
      playback_descriptor_take <= 1'b0;
      playback_word_take       <= 1'b0;
    end else begin
      builder_datagram_read    <= descriptor_load && !playback_selected;
      builder_word_read        <= word_load && !playback_selected;
      playback_descriptor_take <= (descriptor_load && playback_selected) || discard_descriptor;
      playback_word_take       <= (word_load && playback_selected) || discard_word;
      builder_reset_before     <= builder_reset;

      if (descriptor_load)
        taken_words <= playback_selected ? playback_descriptor_words : builder_datagram_words;
      else if (discard_descriptor)
        taken_words <= playback_descriptor_words;

      // the cut drops what was shown, then every word owed and the fragment's
      // later datagrams, and ends once no take is on its way
      if (cut) begin
        discarding <= 1'b1;
        skipping   <= in_fragment;
      end else if (discarding && !skipping && owed == '0 && !descriptor_taken && !word_taken)
        discarding <= 1'b0;
      if (discard_descriptor && playback_descriptor_last)
        skipping <= 1'b0;

      if (cut || builder_cut) begin
        datagram_valid <= 1'b0;
      end else if (descriptor_load) begin
        datagram_valid <= 1'b1;
        datagram_words <= playback_selected ? playback_descriptor_words : builder_datagram_words;
        datagram_first <= playback_selected ? playback_descriptor_first : builder_datagram_first;
        datagram_last  <= playback_selected ? playback_descriptor_last  : builder_datagram_last;
        in_fragment         <= !(playback_selected ? playback_descriptor_last : builder_datagram_last);
      end else if (datagram_read)
        datagram_valid <= 1'b0;

      if (word_load)
        word_valid <= 1'b1;
      else if (word_read || cut || builder_cut)
        word_valid <= 1'b0;

      // words owed for descriptors already shown, counted from the take
      // pulses; two loads are never in successive cycles, so the late count
      // never lets one word too many through, and up to three datagrams of
      // 366 words can be owed at once
      if (source_lost) begin
        owed        <= '0;
        in_fragment <= 1'b0;
        discarding  <= 1'b0;
        skipping    <= 1'b0;
      end else begin
        owed <= owed + (descriptor_taken ? {2'b0, taken_words} : 11'd0) - {10'd0, word_taken};
        if (cut)
          in_fragment <= 1'b0;
      end

      if (!in_fragment && owed == '0 && !descriptor_load && !descriptor_taken && !word_taken &&
          !word_valid && !discarding && !cut && want_playback != playback_selected)
        playback_selected <= want_playback;
    end
  end

endmodule
