`timescale 1ns/1ps

module scan_shift_tb;

  localparam int ENGINES = mser_pkg::ENGINE_COUNT;
  localparam real SHIFT_PERIOD_NS = 50.0;

  // CHAINS, LONGEST, LENGTH, ON_RING and chain_q (each register's Q, scan input first), and the module under test
  `include "scan_chains.svh"

  localparam int CODE_PLANES = $clog2(LONGEST + 1);
  localparam int PLANES = CODE_PLANES + 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [8*ENGINES-1:0] pix_tdata = '0;
  logic [ENGINES-1:0] pix_tvalid = '0;
  logic [ENGINES-1:0] pix_tlast = '0;
  logic [ENGINES-1:0] pix_tuser = '0;
  logic [ENGINES-1:0] pix_tready;
  logic [64*ENGINES-1:0] out_tdata;
  logic [ENGINES-1:0] out_tvalid;
  logic [ENGINES-1:0] out_tlast;
  logic [ENGINES-1:0] out_tready = '0;
  logic [7:0] ring_din = '0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [7:0] ring_dout;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

`ifdef SCAN_DUT_MSER_ENGINE
  // the engine alone: its three chains on scan_in[2:0], the stream and configuration ports left open
  mser_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2:0]),
    .scan_out  (scan_out[2:0])
  );
`else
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
`endif

  int errors = 0;

  // Plane p gives the register at position k bit p of k + 1, so every register
  // carries its own code, and a last plane inverts bit 0.
  function automatic logic plane_bit(int plane, int position);
    if (plane < CODE_PLANES)
      return 1'((position + 1) >> plane);
    if (plane == CODE_PLANES)
      return ~1'(position + 1);
    return 1'b0;
  endfunction

  function automatic void report(int chain, string what);
    if (errors < 20)
      $display("chain %0d: %s", chain, what);
    errors++;
  endfunction

  // one clock domain at a time, the other clock held still
  task automatic shift_domain(bit ring);
    logic [LONGEST-1:0] expected [CHAINS];
    int cycles;
    int plane;
    int step;
    int length;
    int mismatches;

    cycles = 0;
    for (int c = 0; c < CHAINS; c++)
      if (ON_RING[c] == ring && LENGTH[c] * (PLANES + 1) > cycles)
        cycles = LENGTH[c] * (PLANES + 1);
    for (int c = 0; c < CHAINS; c++)
      expected[c] = 'x;

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        if (ON_RING[c] == ring) begin
          length = LENGTH[c];
          plane = t / length;
          step = t % length;
          scan_in[c] = plane_bit(plane, length - 1 - step);
        end

      #(SHIFT_PERIOD_NS / 2.0);
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      for (int c = 0; c < CHAINS; c++)
        if (ON_RING[c] == ring)
          expected[c] = {expected[c][LONGEST-2:0], scan_in[c]};
      #(SHIFT_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      clk = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        if (ON_RING[c] != ring)
          continue;
        length = LENGTH[c];
        if (t >= length - 1 && scan_out[c] !== expected[c][length-1])
          report(c, $sformatf("scan_out %b after %0d shifts, expected %b", scan_out[c], t + 1, expected[c][length-1]));
        if ((t + 1) % length == 0 && (t + 1) / length <= PLANES) begin
          mismatches = 0;
          for (int k = 0; k < length; k++)
            if (chain_q[c][k] !== expected[c][k]) begin
              if (mismatches < 4)
                report(c, $sformatf("register %0d holds %b after plane %0d, expected %b", k, chain_q[c][k],
                                    (t + 1) / length - 1, expected[c][k]));
              mismatches++;
            end
          if (mismatches > 0)
            report(c, $sformatf("%0d of %0d registers wrong after plane %0d", mismatches, length, (t + 1) / length - 1));
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      if (ON_RING[c] == ring)
        $display("chain %0d on %s: %0d registers, %0d planes shifted in %0d cycles", c, ring ? "ring_clk" : "clk",
                 LENGTH[c], PLANES, cycles);
  endtask

  initial begin
    #(SHIFT_PERIOD_NS);
    shift_domain(1'b0);
    shift_domain(1'b1);
    if (errors > 0) begin
      $error("scan shift: %0d mismatches", errors);
      $display("SCAN FAIL");
    end else
      $display("SCAN PASS");
    $finish;
  end

endmodule
