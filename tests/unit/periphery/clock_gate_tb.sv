`timescale 1ns/1ps
module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;
  int errors = 0;

  clock_gate dut (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always #5 clk = !clk;

  always @(posedge gated_clk) gated_edges++;

  task automatic expect_edges(input int count, input string what);
    if (gated_edges != count) begin
      $display("FAIL %s: %0d gated edges, expected %0d", what, gated_edges, count);
      errors++;
    end
    gated_edges = 0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    gated_edges = 0;
    repeat (10) @(negedge clk);
    expect_edges(0, "disabled");
    enable = 1'b1;
    repeat (10) @(negedge clk);
    enable = 1'b0;
    expect_edges(10, "enabled");
    repeat (10) @(negedge clk);
    expect_edges(0, "disabled again");
    test_enable = 1'b1;
    repeat (10) @(negedge clk);
    test_enable = 1'b0;
    expect_edges(10, "test enable");

    // enable changing while clk is high must neither start nor clip a pulse
    @(posedge clk);
    #1 enable = 1'b1;
    #1;
    if (gated_clk !== 1'b0) begin
      $display("FAIL gated clock rose on an enable change in the high phase");
      errors++;
    end
    @(posedge clk);
    #1 enable = 1'b0;
    #1;
    if (gated_clk !== 1'b1) begin
      $display("FAIL gated pulse clipped by a late enable change");
      errors++;
    end
    @(negedge clk);
    if (errors == 0) $display("PASS clock_gate");
    else $fatal(1, "clock_gate: %0d errors", errors);
    $finish;
  end

endmodule
