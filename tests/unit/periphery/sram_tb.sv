`timescale 1ns/1ps
module sram_tb;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic read_enable = 1'b0;
  logic [7:0] read_address = '0;
  logic [31:0] read_data;
  logic write_enable = 1'b0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] write_mask = '0;

  logic line_enable = 1'b0;
  logic line_write = 1'b0;
  logic [7:0] line_address = '0;
  logic [63:0] line_write_data = '0;
  logic [63:0] line_write_mask = '0;
  logic [63:0] line_read_data;

  logic bist_enable = 1'b0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic [7:0] bist_address = '0;
  logic [63:0] bist_data = '0;

  sram_2p_256x32 dut_2p (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0])
  );

  sram_1p_256x64 dut_1p (
    .clk(clk),
    .enable(line_enable),
    .write(line_write),
    .address(line_address),
    .write_data(line_write_data),
    .write_mask(line_write_mask),
    .read_data(line_read_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  int errors = 0;
  logic [31:0] model_2p [256];
  logic [63:0] model_1p [256];

  // expected read data, two edges after the request is driven
  logic [2:0] pending_2p = '0;
  logic [31:0] expected_2p [3];
  logic [2:0] pending_1p = '0;
  logic [63:0] expected_1p [3];
  int reads_checked = 0;

  always @(posedge clk) begin
    if (pending_2p[1] && read_data !== expected_2p[1]) begin
      $display("FAIL 2P read: %h, expected %h", read_data, expected_2p[1]);
      errors++;
    end
    if (pending_1p[1] && line_read_data !== expected_1p[1]) begin
      $display("FAIL 1P read: %h, expected %h", line_read_data, expected_1p[1]);
      errors++;
    end
    reads_checked += int'(pending_2p[1]) + int'(pending_1p[1]);
    pending_2p <= {pending_2p[1:0], read_enable && !bist_enable};
    expected_2p[1] <= expected_2p[0];
    pending_1p <= {pending_1p[1:0], line_enable && !bist_enable};
    expected_1p[1] <= expected_1p[0];
    if (!bist_enable) begin
      // a read and a write of one address on one edge read the old word
      if (read_enable) expected_2p[0] <= model_2p[read_address];
      if (write_enable) model_2p[write_address] <= (model_2p[write_address] & ~write_mask) | (write_data & write_mask);
      if (line_enable) begin
        if (line_write) begin
          model_1p[line_address] <= (model_1p[line_address] & ~line_write_mask) | (line_write_data & line_write_mask);
          expected_1p[0] <= (model_1p[line_address] & ~line_write_mask) | (line_write_data & line_write_mask);
        end else begin
          expected_1p[0] <= model_1p[line_address];
        end
      end
    end
  end

  task automatic random_cycle(input logic reads, input logic writes);
    @(negedge clk);
    read_enable = reads && $urandom_range(1);
    read_address = 8'($urandom_range(15));
    write_enable = writes && $urandom_range(1);
    write_address = 8'($urandom_range(15));
    write_data = $urandom;
    write_mask = $urandom_range(3) == 0 ? 32'hFFFF_FFFF : $urandom;
    line_enable = $urandom_range(1);
    line_write = writes && $urandom_range(1);
    line_address = 8'($urandom_range(15));
    line_write_data = {$urandom, $urandom};
    line_write_mask = $urandom_range(3) == 0 ? '1 : {$urandom, $urandom};
    if (!writes) line_write = 1'b0;
  endtask

  initial begin
    // fill every word
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = 8'(a);
      write_data = $urandom;
      write_mask = '1;
      line_enable = 1'b1;
      line_write = 1'b1;
      line_address = 8'(a);
      line_write_data = {$urandom, $urandom};
      line_write_mask = '1;
    end
    @(negedge clk);
    write_enable = 1'b0;
    line_enable = 1'b0;
    line_write = 1'b0;

    repeat (4000) random_cycle(1'b1, 1'b1);
    repeat (200) random_cycle(1'b1, 1'b0);

    // functional ports are ignored while bist_enable is high
    @(negedge clk);
    read_enable = 1'b0;
    line_enable = 1'b0;
    bist_enable = 1'b1;
    repeat (50) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = 8'($urandom_range(15));
      write_data = $urandom;
      write_mask = '1;
      line_enable = 1'b1;
      line_write = 1'b1;
      line_address = 8'($urandom_range(15));
    end
    @(negedge clk);
    write_enable = 1'b0;
    line_enable = 1'b0;
    line_write = 1'b0;
    bist_enable = 1'b0;
    repeat (300) random_cycle(1'b1, 1'b0);
    repeat (3) @(negedge clk);

    $display("random access: %0d reads checked", reads_checked);
    if (reads_checked < 2000) begin
      $display("FAIL too few reads checked");
      errors++;
    end
    if (errors == 0) $display("PASS sram");
    else $fatal(1, "sram: %0d errors", errors);
    $finish;
  end

endmodule
