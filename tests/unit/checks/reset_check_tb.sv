`timescale 1ns/1ps

module reset_check_tb;

  localparam int ENGINES = mser_pkg::ENGINE_COUNT;
  localparam real CLK_PERIOD_NS = 6.25;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [8*ENGINES-1:0] pix_tdata = '0;
  logic [ENGINES-1:0] pix_tvalid = '0;
  logic [ENGINES-1:0] pix_tlast = '0;
  logic [ENGINES-1:0] pix_tuser = '0;
  logic [ENGINES-1:0] pix_tready;
  logic [64*ENGINES-1:0] out_tdata;
  logic [ENGINES-1:0] out_tvalid;
  logic [ENGINES-1:0] out_tlast;
  logic [ENGINES-1:0] out_tready = '1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_din = '0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [7:0] ring_dout;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  siderite_mser dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .pix_tready  (pix_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_dout   (ring_dout),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // three free-running clocks, off each other's edges
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.1;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // control outputs, judged from the moment all three resets are asserted
  bit checking = 1'b0;
  int unknown_count = 0;

  function automatic void judge(string when);
    string names [5] = '{"pix_tready", "out_tvalid", "out_tlast", "ring_dout", "tdo"};
    logic unknown [5];
    unknown[0] = $isunknown(pix_tready);
    unknown[1] = $isunknown(out_tvalid);
    unknown[2] = $isunknown(out_tlast);
    unknown[3] = $isunknown(ring_dout);
    unknown[4] = $isunknown(tdo);
    for (int i = 0; i < 5; i++)
      if (unknown[i]) begin
        if (unknown_count < 10)
          $display("%0.1f ns, %s: %s is unknown", $realtime, when, names[i]);
        unknown_count++;
      end
  endfunction

  always @(negedge clk)
    if (checking)
      judge("clk");

  always @(negedge ring_clk)
    if (checking)
      judge("ring_clk");

  always @(negedge tck or posedge tck)
    if (checking)
      #1 judge("tck");

  // The resets fall before the first clock edge, since the RTL's assertions judge
  // registers from power-up, and rise in the order the testbench uses: ring and
  // TAP first, rst_n last.
  initial begin
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    judge("reset asserted");

    repeat (4) @(posedge ring_clk);
    #9.0;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b1;

    // TAP to Run-Test/Idle, and the engines see a sink that is ready
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    @(negedge tck);
    tms = 1'b0;
    repeat (CHECK_CYCLES / 2) @(posedge clk);

    if (unknown_count > 0) begin
      $error("%0d unknown control outputs after reset", unknown_count);
      $display("RESET FAIL");
    end else begin
      $display("control outputs known for %0d clk cycles after reset", CHECK_CYCLES);
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
