module commit_fifo #(
  parameter int WIDTH     = 33,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 clear,

  input  logic                 write,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 commit,
  input  logic                 abort,
  output logic [ADDR_BITS:0]   free,

  input  logic                 read,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_valid,
  output logic                 holding
);

  // entries become readable only when committed, and an abort drops every
  // entry written since the last commit; reads and writes never meet on one
  // address, so no bypass is built around the block ram
  (* no_rw_check *) logic [WIDTH-1:0] memory [0:(1 << ADDR_BITS)-1];
  logic [ADDR_BITS:0] write_pointer, committed, read_pointer;
  logic fetch;

  always_ff @(posedge clock) begin
    if (write)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  assign fetch   = committed != read_pointer && (!read_valid || read);
  assign holding = committed != read_pointer || read_valid;

  always_ff @(posedge clock) begin
    if (fetch)
      read_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      committed     <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
      free          <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      committed     <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
      free          <= '0;
    end else begin
      if (abort)
        write_pointer <= committed;
      else if (write)
        write_pointer <= write_pointer + 1'b1;
      if (commit)
        committed <= write ? write_pointer + 1'b1 : write_pointer;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      if (fetch)
        read_valid <= 1'b1;
      else if (read)
        read_valid <= 1'b0;
      free <= (ADDR_BITS+1)'(1 << ADDR_BITS) - (write_pointer - read_pointer) - (ADDR_BITS+1)'(write);
    end
  end

endmodule
