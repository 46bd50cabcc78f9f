`timescale 1ns / 1ps

module link_driver #(
  parameter int FIRST = 0,
  parameter int COUNT = 16
) (
  input  logic               edge_clock,
  output logic [COUNT-1:0]   link,
  input  logic               sample_clock,
  input  logic               sample_reset,
  input  logic [4*COUNT-1:0] samples
);

  // a sample is set this long after the edge before the one that takes it
  localparam real SETUP = 0.625;

  realtime     start_time = -1.0;
  bit          check_samples = 1'b0;
  longint      driven = 0;
  bit          running = 1'b0;
  bit          finished = 1'b0;
  int          mismatches = 0;

  integer      files [0:COUNT-1];
  logic [31:0] word [0:COUNT-1];
  int          bits_left [0:COUNT-1];
  longint      idle_left [0:COUNT-1];
  longint      length [0:COUNT-1];
  bit          ended [0:COUNT-1];
  logic [7:0]  history [0:COUNT-1];
  logic [255:0] recent [0:COUNT-1];

  initial begin
    string directory;

    link = '1;
    for (int index = 0; index < COUNT; index++) begin
      bits_left[index] = 0;
      idle_left[index] = 0;
      length[index] = 0;
      ended[index] = 1'b0;
      history[index] = 8'hff;
      recent[index] = '1;
      files[index] = 0;
    end
    if ($value$plusargs("case=%s", directory)) begin
      for (int index = 0; index < COUNT; index++) begin
        files[index] = $fopen($sformatf("%s/link%02d.samples", directory, FIRST + index), "r");
        if (files[index] == 0) begin
          $display("link driver: cannot read %s/link%02d.samples", directory, FIRST + index);
          $fatal(1, "missing sample file");
        end
      end
    end
  end

  // next sample of a link
  // a file holds 32-sample words, oldest in bit 0, and "i N" for N idle words
  function automatic logic next_sample(input int index);
    logic value;
    string token;
    longint count;
    int fields;

    if (bits_left[index] == 0 && !ended[index]) begin
      if (idle_left[index] > 0) begin
        idle_left[index]--;
        word[index] = 32'hffffffff;
        bits_left[index] = 32;
      end else begin
        fields = files[index] == 0 ? 0 : $fscanf(files[index], "%s", token);
        if (fields != 1) begin
          ended[index] = 1'b1;
        end else if (token == "i") begin
          fields = $fscanf(files[index], "%d", count);
          idle_left[index] = count - 1;
          word[index] = 32'hffffffff;
          bits_left[index] = 32;
        end else begin
          fields = $sscanf(token, "%h", word[index]);
          bits_left[index] = 32;
        end
      end
    end
    if (ended[index]) return 1'b1;
    value = word[index][0];
    word[index] = word[index] >> 1;
    bits_left[index]--;
    length[index]++;
    return value;
  endfunction

  task automatic drive();
    for (int index = 0; index < COUNT; index++) begin
      link[index] = running ? next_sample(index) : 1'b1;
      history[index] = {history[index][6:0], link[index]};
      if (running) recent[index][driven[7:0]] = link[index];
    end
    if (running && !finished) begin
      driven++;
      finished = 1'b1;
      for (int index = 0; index < COUNT; index++) finished &= ended[index];
    end
  endtask

  // sample n of a link, while it is among the last 256 driven; before the stream the line is idle
  function automatic logic sample_at(input int index, input longint n);
    if (n < 0 || (running && n < driven - 256)) return n < 0 ? 1'b1 : 1'bx;
    if (!running || n >= driven) return 1'bx;
    return recent[index][n[7:0]];
  endfunction

  // edge 0 is the first edge at or after start_time - 1.25 ns, and sample k is set after the edge before edge k
  always @(edge_clock) begin
    if (!running && start_time >= 0.0 && $realtime >= start_time - 3.75 && $realtime < start_time - 1.25)
      running = 1'b1;
    #(SETUP);
    drive();
  end

  // the gearbox word at a sample clock edge holds the four samples before the one on the pin
  int words_out_of_reset = 0;

  always @(posedge sample_clock) begin
    #(0.3);
    words_out_of_reset = sample_reset === 1'b0 ? words_out_of_reset + 1 : 0;
    if (check_samples && words_out_of_reset > 2) begin
      for (int index = 0; index < COUNT; index++) begin
        if (samples[4*index +: 4] !== {history[index][1], history[index][2], history[index][3], history[index][4]}) begin
          mismatches++;
          if (mismatches <= 10)
            $display("link driver: link %0d gearbox word %b at %0.3f us, driven %b", FIRST + index,
                     samples[4*index +: 4], $realtime / 1000.0,
                     {history[index][1], history[index][2], history[index][3], history[index][4]});
        end
      end
    end
  end

endmodule
