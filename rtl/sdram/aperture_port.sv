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
  input  logic [4:0]   ahead_used,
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
  input  logic [31:0]  read_word
);

  localparam int AHEAD_DEPTH = 16;

  logic        fetching, reading;
  logic [22:0] fetch_address;
  logic [3:0]  epoch;
  logic        burst_done;

  assign burst_done   = read_valid && read_index == 3'd7;
  assign command_take = command_valid && !access_request && !reading;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      fetching       <= 1'b0;
      reading        <= 1'b0;
      fetch_address  <= '0;
      epoch          <= '0;
      access_request <= 1'b0;
      access_write   <= 1'b0;
      access_block   <= '0;
      access_mask    <= '0;
      access_word    <= '0;
      ahead_write    <= 1'b0;
      ahead_entry    <= '0;
    end else begin
      ahead_write <= 1'b0;

      if (access_grant) begin
        access_request <= 1'b0;
        reading        <= !access_write;
      end

      // a command waits until no burst is open; a write is one masked word
      if (command_take) begin
        epoch         <= command_epoch;
        fetch_address <= command_address + {22'd0, command_write};
        fetching      <= 1'b1;
        if (command_write) begin
          access_request <= 1'b1;
          access_write   <= 1'b1;
          access_block   <= command_address[22:3];
          access_mask    <= 8'd1 << command_address[2:0];
          access_word    <= command_data;
        end
      end else if (fetching && ahead_ready && !access_request && !reading && !command_valid &&
                   ahead_used <= 5'(AHEAD_DEPTH - 8)) begin
        access_request <= 1'b1;
        access_write   <= 1'b0;
        access_block   <= fetch_address[22:3];
      end

      // words from the start offset on are passed up with the epoch
      if (reading && read_valid) begin
        if (read_index >= fetch_address[2:0]) begin
          ahead_write <= 1'b1;
          ahead_entry <= {epoch, read_word};
        end
        if (burst_done) begin
          reading       <= 1'b0;
          fetch_address <= {fetch_address[22:3] + 1'b1, 3'b000};
        end
      end

      // a reset of the read-ahead fifo leaves nothing to continue from
      if (!ahead_ready)
        fetching <= 1'b0;
    end
  end

endmodule
