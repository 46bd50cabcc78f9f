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

  // shared reset
  // either side's reset clears both sides, and a side accepts transfers
  // only once it sees the other side released as well
  logic reset_any;
  logic write_domain_reset, read_domain_reset;
  logic write_released_seen, read_released_seen;

  assign reset_any = write_reset | read_reset;

  reset_sync write_reset_sync (.clock(write_clock), .reset_in(reset_any), .reset_out(write_domain_reset));
  reset_sync read_reset_sync  (.clock(read_clock),  .reset_in(reset_any), .reset_out(read_domain_reset));

  sync_bits write_sees_read (.clock(write_clock), .reset(write_domain_reset), .d(~read_domain_reset),  .q(read_released_seen));
  sync_bits read_sees_write (.clock(read_clock),  .reset(read_domain_reset),  .d(~write_domain_reset), .q(write_released_seen));

  assign write_ready = read_released_seen;
  assign read_ready  = write_released_seen;

  // storage
  logic [WIDTH-1:0] memory [0:DEPTH-1];

  logic [ADDR_BITS:0] write_pointer, write_gray, read_gray_sync, read_pointer_decoded, read_pointer_sync;
  logic [ADDR_BITS:0] read_pointer, read_gray, write_gray_sync, write_pointer_decoded, write_pointer_sync;

  // write side
  logic write_accept;

  assign write_accept = write_enable && write_ready && !write_full;

  always_ff @(posedge write_clock) begin
    if (write_accept)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clock or posedge write_domain_reset) begin
    if (write_domain_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(ADDR_BITS + 1)) write_gray_check (
    .clock(write_clock), .reset(write_domain_reset), .value(write_gray));
`endif

  sync_bits #(.WIDTH(ADDR_BITS + 1)) read_pointer_to_write (
    .clock(write_clock), .reset(write_domain_reset), .d(read_gray), .q(read_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) read_gray_decode (.gray(read_gray_sync), .binary(read_pointer_decoded));

  // the decoded pointer is registered to keep the decode out of the
  // full and count paths; the extra cycle only delays freed space
  always_ff @(posedge write_clock or posedge write_domain_reset) begin
    if (write_domain_reset) read_pointer_sync <= '0;
    else                    read_pointer_sync <= read_pointer_decoded;
  end

  assign write_count = write_pointer - read_pointer_sync;
  assign write_full  = !write_ready || write_count[ADDR_BITS];

  // read side, first word fall through
  logic fetch, stored_available;

  sync_bits #(.WIDTH(ADDR_BITS + 1)) write_pointer_to_read (
    .clock(read_clock), .reset(read_domain_reset), .d(write_gray), .q(write_gray_sync));

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) write_gray_decode (.gray(write_gray_sync), .binary(write_pointer_decoded));

  always_ff @(posedge read_clock or posedge read_domain_reset) begin
    if (read_domain_reset) write_pointer_sync <= '0;
    else                   write_pointer_sync <= write_pointer_decoded;
  end

  assign stored_available = read_ready && (write_pointer_sync != read_pointer);
  assign fetch = stored_available && (!read_valid || read_enable);

  always_ff @(posedge read_clock) begin
    if (fetch)
      read_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  always_ff @(posedge read_clock or posedge read_domain_reset) begin
    if (read_domain_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      if (fetch)
        read_valid <= 1'b1;
      else if (read_enable)
        read_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(ADDR_BITS + 1)) read_gray_check (
    .clock(read_clock), .reset(read_domain_reset), .value(read_gray));
`endif

  assign read_count = (write_pointer_sync - read_pointer) + {{ADDR_BITS{1'b0}}, read_valid};

endmodule
