`timescale 1ns / 1ps

// 1K x 18 with a read-write port and a read port, which synthesis maps onto
// one DP16KD at width 18
module narrow_memory (
  input  logic        clock,
  input  logic        write,
  input  logic        read_a,
  input  logic [9:0]  address_a,
  input  logic [17:0] data,
  output logic [17:0] out_a,
  input  logic        read_b,
  input  logic [9:0]  address_b,
  output logic [17:0] out_b
);

  logic [17:0] memory [0:1023];

  always_ff @(posedge clock) begin
    if (write)
      memory[address_a] <= data;
    else if (read_a)
      out_a <= memory[address_a];
  end

  always_ff @(posedge clock) begin
    if (read_b)
      out_b <= memory[address_b];
  end

endmodule

module memory_check_tb;

  logic clock = 1'b0;
  always #4 clock = ~clock;

  int mismatches = 0, compared = 0;

  // resend ring: the design, the inferred version and its netlist
  logic        ring_write, ring_read;
  logic [13:0] ring_write_address, ring_read_address;
  logic [31:0] ring_data, ring_design, ring_inferred, ring_netlist;

  resend_ring design_ring (
    .clock(clock), .write(ring_write), .write_address(ring_write_address), .write_data(ring_data),
    .read(ring_read), .read_address(ring_read_address), .read_data(ring_design));
  resend_ring_inferred inferred_ring (
    .clock(clock), .write(ring_write), .write_address(ring_write_address), .write_data(ring_data),
    .read(ring_read), .read_address(ring_read_address), .read_data(ring_inferred));
  resend_ring_netlist netlist_ring (
    .clock(clock), .write(ring_write), .write_address(ring_write_address), .write_data(ring_data),
    .read(ring_read), .read_address(ring_read_address), .read_data(ring_netlist));

  // descriptor table: the design and the inferred version
  logic        select_write, select_read, release_read;
  logic [8:0]  select_address, release_address;
  logic [24:0] select_data, select_design, select_inferred, release_design, release_inferred;

  descriptor_table design_table (
    .clock(clock), .select_write(select_write), .select_read(select_read), .select_address(select_address),
    .select_data(select_data), .select_entry(select_design),
    .release_read(release_read), .release_address(release_address), .release_entry(release_design));
  descriptor_table_inferred inferred_table (
    .clock(clock), .select_write(select_write), .select_read(select_read), .select_address(select_address),
    .select_data(select_data), .select_entry(select_inferred),
    .release_read(release_read), .release_address(release_address), .release_entry(release_inferred));

  // width 18 with byte lanes: the behaviour and its netlist
  logic        narrow_write, narrow_read_a, narrow_read_b;
  logic [9:0]  narrow_address_a, narrow_address_b;
  logic [17:0] narrow_data, narrow_a, narrow_b, netlist_a, netlist_b;

  narrow_memory narrow (
    .clock(clock), .write(narrow_write), .read_a(narrow_read_a), .address_a(narrow_address_a), .data(narrow_data),
    .out_a(narrow_a), .read_b(narrow_read_b), .address_b(narrow_address_b), .out_b(narrow_b));
  narrow_memory_netlist narrow_netlist (
    .clock(clock), .write(narrow_write), .read_a(narrow_read_a), .address_a(narrow_address_a), .data(narrow_data),
    .out_a(netlist_a), .read_b(narrow_read_b), .address_b(narrow_address_b), .out_b(netlist_b));

  task automatic compare(input string name, input logic [31:0] reference, input logic [31:0] other);
    if ($isunknown(reference))
      return;
    compared++;
    if (reference !== other) begin
      mismatches++;
      if (mismatches <= 10)
        $display("%t %s: %h, expected %h", $realtime, name, other, reference);
    end
  endtask

  // every address is written once before random traffic, and a read never
  // meets a write to its own address in one cycle
  int cycle = 0;

  always @(negedge clock) begin
    cycle++;
    if (cycle > 2) begin
      compare("ring design", ring_inferred, ring_design);
      compare("ring netlist", ring_inferred, ring_netlist);
      compare("select entry", {7'd0, select_inferred}, {7'd0, select_design});
      compare("release entry", {7'd0, release_inferred}, {7'd0, release_design});
      compare("narrow port a", {14'd0, narrow_a}, {14'd0, netlist_a});
      compare("narrow port b", {14'd0, narrow_b}, {14'd0, netlist_b});
    end

    if (cycle <= 16384) begin
      ring_write         <= 1'b1;
      ring_write_address <= 14'(cycle - 1);
      ring_read          <= 1'b0;
    end else begin
      logic [13:0] written, read;
      written = 14'($urandom);
      read    = 14'($urandom);
      if (read == written)
        read = ~read;
      ring_write         <= $urandom_range(0, 2) == 0;
      ring_write_address <= written;
      ring_read          <= $urandom_range(0, 1) == 0;
      ring_read_address  <= read;
    end
    ring_data <= $urandom;

    if (cycle <= 512) begin
      select_write   <= 1'b1;
      select_read    <= 1'b0;
      select_address <= 9'(cycle - 1);
      release_read   <= 1'b0;
    end else begin
      logic [8:0] selected, released;
      selected = 9'($urandom);
      released = 9'($urandom);
      if (released == selected)
        released = ~released;
      select_write    <= $urandom_range(0, 3) == 0;
      select_read     <= $urandom_range(0, 1) == 0;
      select_address  <= selected;
      release_read    <= $urandom_range(0, 1) == 0;
      release_address <= released;
    end
    select_data <= 25'($urandom);

    if (cycle <= 1024) begin
      narrow_write     <= 1'b1;
      narrow_address_a <= 10'(cycle - 1);
      narrow_read_a    <= 1'b0;
      narrow_read_b    <= 1'b0;
    end else begin
      logic [9:0] first, second;
      first  = 10'($urandom);
      second = 10'($urandom);
      if (second == first)
        second = ~second;
      narrow_write     <= $urandom_range(0, 3) == 0;
      narrow_read_a    <= $urandom_range(0, 1) == 0;
      narrow_address_a <= first;
      narrow_read_b    <= $urandom_range(0, 1) == 0;
      narrow_address_b <= second;
    end
    narrow_data <= 18'($urandom);

    if (cycle == 100000) begin
      $display("memories: %0d compared, %0d mismatches", compared, mismatches);
      $finish;
    end
  end

endmodule
