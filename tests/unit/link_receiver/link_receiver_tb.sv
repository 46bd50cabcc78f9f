`timescale 1ns/1ps

module link_receiver_tb;

  logic       sample_clock = 1'b0;
  logic       track_clock = 1'b0;
  logic       sample_reset = 1'b1;
  logic       track_reset = 1'b1;
  logic [3:0] samples = 4'hf;
  logic [3:0] lock_limit;

  logic       frame_valid, frame_flag, frame_parity_error, locked;
  logic [7:0] frame_byte;
  logic       count_repaired, count_parity, count_framing, count_unlock;
  logic [1:0] count_erratic;

  link_receiver dut (
    .sample_clock       (sample_clock),
    .sample_reset       (sample_reset),
    .samples            (samples),
    .track_clock        (track_clock),
    .track_reset        (track_reset),
    .lock_limit         (lock_limit),
    .frame_valid        (frame_valid),
    .frame_byte         (frame_byte),
    .frame_flag         (frame_flag),
    .frame_parity_error (frame_parity_error),
    .locked             (locked),
    .count_repaired     (count_repaired),
    .count_parity       (count_parity),
    .count_framing      (count_framing),
    .count_erratic      (count_erratic),
    .count_unlock       (count_unlock)
  );

  // settings
  int    seed, frames, offset_ppm, jitter_cent, step_permille, step_size, back_permille, gap_bits;
  int    weak_permille, bad_permille, double_permille, glitch_permille, noise_permille, random_stream, run_limit;
  int    track_phase_ps, limit_value;
  string expect_kind;

  // transmitted line
  bit        levels[$];
  real       bounds[$];
  bit [8:0]  sent[$];
  int        frame_first_bit[$];
  bit        line[$];

  // received
  bit        stream[$];
  bit [17:0] dut_words[$];
  bit [17:0] golden_words[$];
  int        decisions_per_word[$];
  int        golden_votes[$];
  bit        golden_values[$];
  string     line_file, dump_file;
  int        stop_start_words;

  // word record: frame_valid, byte, flag, parity_error, locked, repaired, parity, framing, erratic[2], unlock
  function automatic bit [17:0] pack(bit fv, bit [7:0] b, bit f, bit pe, bit lk, bit rp, bit pa, bit fr, bit [1:0] er, bit ul);
    return {fv, b, f, pe, lk, rp, pa, fr, er, ul};
  endfunction

  function automatic int chance(int permille);
    return ($urandom_range(999) < permille) ? 1 : 0;
  endfunction

  // line generator
  task automatic add_bit(bit level);
    levels.push_back(level);
  endtask

  task automatic add_frame(bit [7:0] data, bit flag);
    bit parity;
    parity = ~(^{data, flag});
    frame_first_bit.push_back(levels.size());
    sent.push_back({flag, data});
    add_bit(1'b0);
    for (int i = 0; i < 8; i++)
      add_bit(data[i]);
    add_bit(flag);
    add_bit(parity);
    add_bit(1'b1);
  endtask

  task automatic build_line();
    real period, phase, edge_time;
    int  total, prefix, k, bit_number, last_step;

    for (int i = 0; i < 20; i++)
      add_bit(1'b1);
    for (int f = 0; f < frames; f++) begin
      if (!chance(back_permille)) begin
        int gap;
        gap = 1 + $urandom_range(gap_bits - 1);
        for (int i = 0; i < gap; i++)
          add_bit(1'b1);
      end
      add_frame(8'($urandom), chance(250) == 1);
    end
    for (int i = 0; i < 40; i++)
      add_bit(1'b1);

    // bit boundaries with offset, jitter and phase steps
    prefix = 400 + $urandom_range(7);
    period = 5.0 * (1.0 + real'(offset_ppm) / 1.0e6);
    phase  = real'(prefix) + real'($urandom_range(99)) / 100.0;
    bounds.push_back(phase);
    last_step = 0;
    for (int i = 1; i <= levels.size(); i++) begin
      // steps at least three frames apart, so each one settles first
      if (i > 30 && i < levels.size() - 30 && i - last_step > 36 && chance(step_permille)) begin
        phase = phase + real'(chance(500) ? step_size : -step_size);
        last_step = i;
      end
      edge_time = phase + real'(i) * period;
      if (jitter_cent > 0)
        edge_time = edge_time + real'(int'($urandom_range(2 * jitter_cent)) - jitter_cent) / 100.0;
      bounds.push_back(edge_time);
    end

    // sample the line at integer instants
    total = int'(bounds[levels.size()]) + 8;
    bit_number = 0;
    for (k = 0; k < total; k++) begin
      while (bit_number < levels.size() && real'(k) >= bounds[bit_number + 1])
        bit_number++;
      if (real'(k) < bounds[0] || bit_number >= levels.size())
        line.push_back(1'b1);
      else
        line.push_back(levels[bit_number]);
    end

    // sample faults inside frames
    for (int f = 0; f < frames; f++) begin
      int first;
      first = frame_first_bit[f];
      for (int b = 1; b <= 10; b++)
        if (chance(weak_permille))
          flip_samples(first + b, 3, 2);
      if (chance(bad_permille))
        flip_samples(first + 1 + $urandom_range(9), 1, 3);
      if (chance(double_permille)) begin
        int one, two;
        one = 1 + $urandom_range(9);
        two = 1 + (one + $urandom_range(8)) % 10;
        flip_samples(first + one, 1, 3);
        flip_samples(first + two, 3, 2);
      end
      if (f + 1 < frames && chance(glitch_permille)) begin
        int gap_start, gap_end, middle;
        gap_start = int'(bounds[first + 12]) + 1;
        gap_end   = int'(bounds[frame_first_bit[f + 1]]) - 1;
        if (gap_end - gap_start >= 12) begin
          middle = gap_start + 4 + $urandom_range(gap_end - gap_start - 10);
          line[middle]     = 1'b0;
          line[middle + 1] = 1'b0;
        end
      end
    end

    for (k = prefix; k < total; k++)
      if (chance(noise_permille) && noise_permille > 0)
        line[k] = ~line[k];

    if (random_stream != 0) begin
      bit level;
      level = 1'b1;
      for (k = prefix; k < total; k++) begin
        if ($urandom_range(99) < random_stream)
          level = ~level;
        line[k] = level;
      end
    end

    // runs of one to run_limit equal samples
    if (run_limit != 0) begin
      bit level;
      level = 1'b1;
      k = prefix;
      while (k < total) begin
        int length;
        length = 1 + $urandom_range(run_limit - 1);
        for (int i = 0; i < length && k < total; i++) begin
          line[k] = level;
          k++;
        end
        level = ~level;
      end
    end
  endtask

  // samples from a file, 32 a line in hexadecimal, oldest in bit 0
  task automatic load_line();
    int        file;
    bit [31:0] value;
    file = $fopen(line_file, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", line_file);
    while ($fscanf(file, "%h", value) == 1)
      for (int i = 0; i < 32; i++)
        line.push_back(value[i]);
    $fclose(file);
    if (line.size() == 0)
      $fatal(1, "no samples in %s", line_file);
  endtask

  // golden decisions and delivered frames, by sample of the loaded line
  task automatic write_dump(int mismatches);
    int        file, offset, line_zero, stream_zero;
    bit [17:0] record;
    line_zero = 0;
    while (line_zero < line.size() && line[line_zero] != 1'b0)
      line_zero++;
    stream_zero = 0;
    while (stream_zero < stream.size() && stream[stream_zero] != 1'b0)
      stream_zero++;
    offset = line_zero - stream_zero;
    for (int k = 0; k < stream.size(); k++)
      if (k + offset < 0 || stream[k] != (k + offset < line.size() ? line[k + offset] : 1'b1))
        $fatal(1, "receiver stream differs from the line at sample %0d", k);
    file = $fopen(dump_file, "w");
    if (file == 0)
      $fatal(1, "cannot open %s", dump_file);
    $fdisplay(file, "offset %0d", offset);
    foreach (golden_votes[i])
      $fdisplay(file, "d %0d %0d", golden_votes[i], golden_values[i]);
    foreach (dut_words[w]) begin
      record = dut_words[w];
      if (record[17])
        $fdisplay(file, "f %0d %h %0d %0d", 8 * w + 7, record[16:9], record[8], record[7]);
    end
    $fdisplay(file, "end %0d", mismatches);
    $fclose(file);
  endtask

  task automatic flip_samples(int bit_number, int from, int count);
    int first;
    first = int'($ceil(bounds[bit_number]));
    for (int k = first + from; k < first + from + count; k++)
      if (k >= 0 && k < line.size())
        line[k] = ~line[k];
  endtask

  // golden decoder, sample by sample
  function automatic bit sample_at(int i);
    return (i < 0) ? 1'b1 : stream[i];
  endfunction

  task automatic run_golden();
    int        words, hunting, search, centre, index, level, ones, edge_count, edge_offset, earliest, next_centre, word;
    int        vote;
    bit        is_locked, value, marginal, wild, frame_wild;
    bit [10:1] frame_value, frame_suspect;
    bit        fv, fl, pe, rp, pa, fr, ul;
    bit [7:0]  by;
    int        er, decided, stop_decided;

    words     = stream.size() / 8;
    hunting   = 1;
    search    = 0;
    centre    = 0;
    index     = 0;
    level     = 0;
    is_locked = 1'b0;
    frame_wild = 1'b0;
    frame_value = '0;
    frame_suspect = '0;

    for (word = 0; word < words; word++) begin
      {fv, by, fl, pe, rp, pa, fr, ul} = '0;
      er = 0;
      decided = 0;
      stop_decided = 0;
      for (int m = 8 * word; m < 8 * word + 8; m++) begin
        forever begin
          if (hunting != 0) begin
            while (search <= m && hunting != 0) begin
              if (sample_at(search - 1) == 1'b1 && sample_at(search) == 1'b0) begin
                centre  = search + 2;
                hunting = 0;
              end
              search++;
            end
            if (hunting != 0)
              break;
          end
          if (centre > m)
            break;

          // edges before the bit, then its vote position
          edge_count  = 0;
          edge_offset = 0;
          earliest    = 3;
          for (int d = -2; d <= 2; d++)
            if (sample_at(centre - 3 + d) != sample_at(centre - 2 + d)) begin
              edge_count++;
              edge_offset = d;
              if (earliest == 3)
                earliest = d;
            end
          if (edge_count == 2 && edge_offset - earliest >= 3) begin
            edge_count  = 1;
            edge_offset = earliest;
          end
          vote = (edge_count == 1 && edge_offset < 0) ? centre + edge_offset : centre;
          if (vote + 2 != m)
            break;

          // decide the bit at vote
          decided++;
          ones = 0;
          for (int i = -2; i <= 2; i++)
            ones += sample_at(vote + i);
          value = ones >= 3;
          marginal  = ones == 2 || ones == 3;
          wild = edge_count >= 2;
          next_centre = (edge_count == 1) ? centre + 5 + edge_offset : centre + 5;
          golden_votes.push_back(vote);
          golden_values.push_back(value);

          if (wild) begin
            er++;
            level = (level < 15) ? level + 1 : 15;
            if (is_locked && level >= lock_limit) begin
              is_locked = 1'b0;
              ul = 1'b1;
            end
          end

          if (index == 0) begin
            if (stop_decided == 1) begin
              stop_start_words++;
              stop_decided = 2;
            end
            if (value) begin
              hunting = 1;
              search  = vote + 1;
            end else begin
              frame_wild = wild;
              index  = 1;
              centre = next_centre;
            end
          end else if (index <= 10) begin
            frame_value[index]   = value;
            frame_suspect[index] = marginal;
            frame_wild = frame_wild | wild;
            index++;
            centre = next_centre;
          end else begin
            frame_wild = frame_wild | wild;
            hunting = 1;
            search  = vote + 1;
            index   = 0;
            stop_decided = 1;
            if (!value) begin
              fr = 1'b1;
              level = (level < 15) ? level + 1 : 15;
              if (is_locked && level >= lock_limit) begin
                is_locked = 1'b0;
                ul = 1'b1;
              end
            end else begin
              bit [10:1] fixed;
              bit        holds, clean;
              int        suspects;
              fixed = frame_value;
              holds = ^frame_value;
              suspects = $countones(frame_suspect);
              if (!holds) begin
                if (suspects == 1) begin
                  fixed = frame_value ^ frame_suspect;
                  rp = 1'b1;
                end else begin
                  pa = 1'b1;
                end
              end
              clean = !pa && !frame_wild;
              if (clean || is_locked) begin
                fv = 1'b1;
                by = fixed[8:1];
                fl = fixed[9];
                pe = pa;
              end
              if (clean) begin
                level = 0;
                is_locked = 1'b1;
              end
            end
          end
        end
      end
      if (er > 3)
        $display("golden: %0d erratic bits in word %0d", er, word);
      golden_words.push_back(pack(fv, by, fl, pe, is_locked, rp, pa, fr, 2'(er), ul));
      decisions_per_word.push_back(decided);
    end
  endtask

  // clocks
  initial forever #5 sample_clock = ~sample_clock;
  initial begin
    #(real'(track_phase_ps) / 1000.0);
    forever #10 track_clock = ~track_clock;
  end

  // drive four samples per sample clock
  int line_position = 0;
  always @(posedge sample_clock) begin
    for (int i = 0; i < 4; i++)
      samples[i] <= (line_position + i < line.size()) ? line[line_position + i] : 1'b1;
    line_position <= line_position + 4;
  end

  // accepted words and per-word results
  always @(negedge track_clock) begin
    if (dut.tracker.word_valid && !dut.tracker.reset)
      for (int i = 0; i < 8; i++)
        stream.push_back(dut.tracker.word[i]);
    if (dut.framer.result_valid)
      dut_words.push_back(pack(frame_valid, frame_valid ? frame_byte : 8'd0, frame_valid & frame_flag,
                               frame_valid & frame_parity_error, locked,
                               count_repaired, count_parity, count_framing, dut.framer.erratic_bits, count_unlock));
  end

  // strobe width check
  always @(negedge track_clock)
    if (count_erratic != dut.framer.erratic_bits)
      $display("error: count_erratic is not the number of erratic bits");

  initial begin
    int  mismatches, compared, delivered_total, repaired_total, parity_total, framing_total, erratic_total, unlock_total;
    int  three_total, lost_total, wrong_total, failed;
    bit  [8:0] delivered[$];
    bit  [17:0] record;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 2000;
    if (!$value$plusargs("offset=%d", offset_ppm)) offset_ppm = 0;
    if (!$value$plusargs("jitter=%d", jitter_cent)) jitter_cent = 0;
    if (!$value$plusargs("steps=%d", step_permille)) step_permille = 0;
    if (!$value$plusargs("step_size=%d", step_size)) step_size = 1;
    if (!$value$plusargs("back=%d", back_permille)) back_permille = 300;
    if (!$value$plusargs("gap=%d", gap_bits)) gap_bits = 12;
    if (!$value$plusargs("marginal=%d", weak_permille)) weak_permille = 0;
    if (!$value$plusargs("bad=%d", bad_permille)) bad_permille = 0;
    if (!$value$plusargs("double=%d", double_permille)) double_permille = 0;
    if (!$value$plusargs("glitch=%d", glitch_permille)) glitch_permille = 0;
    if (!$value$plusargs("noise=%d", noise_permille)) noise_permille = 0;
    if (!$value$plusargs("random=%d", random_stream)) random_stream = 0;
    if (!$value$plusargs("runs=%d", run_limit)) run_limit = 0;
    if (!$value$plusargs("phase=%d", track_phase_ps)) track_phase_ps = 0;
    if (!$value$plusargs("limit=%d", limit_value)) limit_value = 4;
    if (!$value$plusargs("expect=%s", expect_kind)) expect_kind = "any";
    lock_limit = 4'(limit_value);
    stop_start_words = 0;
    void'($urandom(seed));

    if ($value$plusargs("line=%s", line_file))
      load_line();
    else
      build_line();

    #(95 + $urandom_range(20));
    sample_reset = 1'b0;
    #($urandom_range(40));
    track_reset = 1'b0;

    wait (line_position >= line.size() + 64);
    repeat (20) @(posedge track_clock);

    run_golden();

    // per-word comparison
    mismatches = 0;
    compared = 0;
    for (int w = 0; w < dut_words.size() && w < golden_words.size(); w++) begin
      compared++;
      if (dut_words[w] != golden_words[w]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("mismatch word %0d: receiver %b golden %b", w, dut_words[w], golden_words[w]);
      end
    end

    delivered_total = 0; repaired_total = 0; parity_total = 0; framing_total = 0;
    erratic_total = 0; unlock_total = 0; three_total = 0;
    foreach (dut_words[w]) begin
      record = dut_words[w];
      if (record[17]) begin
        delivered_total++;
        delivered.push_back({record[8], record[16:9]});
      end
      repaired_total += record[5];
      parity_total   += record[4];
      framing_total  += record[3];
      erratic_total  += record[2:1];
      unlock_total   += record[0];
    end
    foreach (decisions_per_word[w])
      if (decisions_per_word[w] == 3)
        three_total++;

    // against the transmitted frames
    lost_total = 0;
    wrong_total = 0;
    if (delivered.size() != sent.size())
      lost_total = sent.size() - delivered.size();
    for (int i = 0; i < sent.size() && i < delivered.size(); i++)
      if (delivered[i] != sent[i])
        wrong_total++;

    if ($value$plusargs("dump=%s", dump_file))
      write_dump(mismatches);

    $display("words %0d compared %0d mismatches %0d", stream.size() / 8, compared, mismatches);
    $display("frames sent %0d delivered %0d lost %0d wrong %0d", sent.size(), delivered_total, lost_total, wrong_total);
    $display("repaired %0d parity %0d framing %0d erratic %0d unlock %0d words with three bits %0d, with stop and start %0d",
             repaired_total, parity_total, framing_total, erratic_total, unlock_total, three_total, stop_start_words);

    failed = 0;
    if (compared < stream.size() / 8 - 8 || compared < 100) begin
      $display("error: only %0d of %0d words compared", compared, stream.size() / 8);
      failed = 1;
    end
    if (mismatches != 0)
      failed = 1;
    if (expect_kind == "lossless" && (lost_total != 0 || wrong_total != 0 || framing_total != 0 || parity_total != 0))
      failed = 1;
    if (expect_kind == "errors" && lost_total == 0 && wrong_total == 0 && framing_total == 0 && parity_total == 0 && erratic_total == 0)
      failed = 1;
    if (expect_kind == "repair" && repaired_total == 0)
      failed = 1;
    if (expect_kind == "parity" && parity_total == 0)
      failed = 1;

    if (failed != 0) begin
      $display("FAIL");
      $fatal(1, "link receiver check failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
