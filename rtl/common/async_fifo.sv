module async_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 8
) (
  input  logic                 write_clock,
  input  logic                 write_reset,
  output logic                 write_ready,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic [ADDR_BITS:0]   write_count,

  input  logic                 read_clock,
  input  logic                 read_reset,
  output logic                 read_ready,
  input  logic                 read_enable,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_valid,
  output logic [ADDR_BITS:0]   read_count
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic                 write_accept, fetch;
  logic [ADDR_BITS-1:0] write_address, read_address;

  async_fifo_pointers #(.ADDR_BITS(ADDR_BITS)) pointers (
    .write_clock   (write_clock),
    .write_reset   (write_reset),
    .write_ready   (write_ready),
    .write_enable  (write_enable),
    .write_full    (write_full),
    .write_count   (write_count),
    .write_accept  (write_accept),
    .write_address (write_address),
    .read_clock    (read_clock),
    .read_reset    (read_reset),
    .read_ready    (read_ready),
    .read_enable   (read_enable),
    .read_valid    (read_valid),
    .read_count    (read_count),
    .fetch         (fetch),
    .read_address  (read_address)
  );

  // storage
  logic [WIDTH-1:0] memory [0:DEPTH-1];

  always_ff @(posedge write_clock) begin
    if (write_accept)
      memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    if (fetch)
      read_data <= memory[read_address];
  end

endmodule
