module side_scanner #(
  parameter int LINKS      = 16,
  parameter int FIFO_DEPTH = 16
) (
  input  logic                            clock,
  input  logic                            reset,
  input  logic [LINKS-1:0][15:0]          strobe,

  input  logic                            clear_toggle,

  input  logic                            write_ready,
  input  logic [$clog2(FIFO_DEPTH):0]     write_count,
  output logic                            record_write,
  output logic [26:0]                     record
);

  localparam int ROW_BITS = $clog2(LINKS);
  localparam int PAIRS    = 7;
  localparam int SLOTS    = LINKS * PAIRS;

  function automatic bit side_kind(input int kind);
    return kind <= 8 || kind >= 13;
  endfunction

  function automatic bit erratic_kind(input int kind);
    return kind == 3 || kind == 13 || kind == 14;
  endfunction

  // row sequence
  logic [ROW_BITS-1:0] row, visit_row;
  logic [LINKS-1:0]    row_select;
  logic                visit_valid;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      row         <= '0;
      row_select  <= LINKS'(1);
      visit_row   <= '0;
      visit_valid <= 1'b0;
    end else begin
      row         <= row + ROW_BITS'(1);
      row_select  <= {row_select[LINKS-2:0], row_select[LINKS-1]};
      visit_row   <= row;
      visit_valid <= 1'b1;
    end
  end

  // drain position and clear pass
  logic [ROW_BITS-1:0] drain_link;
  logic [2:0]          drain_pair;
  logic                drain_here, wanted, room, take, advance;
  logic [8:0]          even_count, odd_count;
  logic                clear_seen, clear_taken, clearing;
  logic [7:0]          clear_left;

  assign drain_here = visit_valid && drain_link == visit_row;
  assign clearing   = clear_left != '0;
  assign wanted     = drain_here && (even_count != '0 || odd_count != '0 || clearing);
  assign take       = wanted && room;
  assign advance    = drain_here && (take || !wanted);

  sync_bits clear_sync (.clock(clock), .reset(reset), .d(clear_toggle), .q(clear_seen));

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      drain_link  <= '0;
      drain_pair  <= '0;
      room        <= 1'b0;
      clear_taken <= 1'b0;
      clear_left  <= '0;
    end else begin
      if (advance) begin
        drain_link <= drain_link + ROW_BITS'(1);
        if (drain_link == ROW_BITS'(LINKS - 1))
          drain_pair <= drain_pair == 3'd7 ? 3'd0 : drain_pair == 3'd4 ? 3'd6 : drain_pair + 3'd1;
      end

      // room is seen a cycle late, so it keeps a place for the record written meanwhile
      room <= write_ready && write_count <= ($clog2(FIFO_DEPTH) + 1)'(FIFO_DEPTH - 2);

      if (take && clearing)
        clear_left <= clear_left - 8'd1;
      else if (!clearing && clear_seen != clear_taken) begin
        clear_taken <= clear_seen;
        clear_left  <= 8'(SLOTS);
      end
    end
  end

  // pre-counters and accumulators by kind
  // neither level takes a reset and both start at zero from the
  // configuration, so no reset can add or drop counts
  logic [15:0][8:0] total;

  for (genvar kind = 0; kind < 16; kind++) begin : kinds
    if (side_kind(kind)) begin : counted
      localparam int EARLY_WIDTH = erratic_kind(kind) ? 4 : 2;
      localparam int WIDTH       = erratic_kind(kind) ? 9 : 7;

      logic [LINKS-1:0][EARLY_WIDTH-1:0] early;
      logic [LINKS-1:0]                  kind_strobe;
      logic [EARLY_WIDTH-1:0]            early_row;
      logic                              strobe_row;
      logic [EARLY_WIDTH:0]              gathered;
      logic [WIDTH-1:0]                  held [LINKS];
      logic [WIDTH-1:0]                  sum;

      for (genvar link = 0; link < LINKS; link++) begin : links
        logic [EARLY_WIDTH-1:0] value;

        initial value = '0;

        always_ff @(posedge clock) begin
          if (row_select[link])
            value <= '0;
          else if (strobe[link][kind])
            value <= value + EARLY_WIDTH'(1);
        end

        assign early[link]       = value;
        assign kind_strobe[link] = strobe[link][kind];
      end

      assign early_row  = early[row];
      assign strobe_row = kind_strobe[row];

      initial
        for (int i = 0; i < LINKS; i++)
          held[i] = '0;

      // a row visit takes the pre-counter with the strobe of its cycle
      always_ff @(posedge clock or posedge reset) begin
        if (reset)
          gathered <= '0;
        else
          gathered <= (EARLY_WIDTH + 1)'(early_row) + (EARLY_WIDTH + 1)'(strobe_row);
      end

      assign sum = held[visit_row] + WIDTH'(gathered);

      always_ff @(posedge clock) begin
        if (visit_valid)
          held[visit_row] <= take && drain_pair == 3'(kind / 2) ? '0 : sum;
      end

      assign total[kind] = 9'(sum);
    end else begin : builder
      assign total[kind] = '0;
    end
  end

  // record
  assign even_count   = total[{drain_pair, 1'b0}];
  assign odd_count    = total[{drain_pair, 1'b1}];
  assign record_write = take;
  assign record       = {clearing, clear_left == 8'd1, visit_row, drain_pair, odd_count, even_count};

endmodule
