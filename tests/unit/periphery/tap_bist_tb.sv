`timescale 1ns/1ps

// ENGINE_CORE runs the test on the engine core instead of the stand-in
`ifdef ENGINE_CORE
`define NODE_BANK1 u_node_table.u_node_bank1
`else
`define NODE_BANK1 u_node_bank1
`endif

module tap_bist_tb;

  parameter int ENGINES = 4;
  localparam int CORRUPTED = ENGINES - 1;
  localparam real CLK_HALF = 3.125;
  localparam real TCK_HALF = 25.0;
  localparam real RING_HALF = 25.0;
  localparam int BIST_CYCLES = 10 * 256 + 5;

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

  int errors = 0;

  siderite_mser #(
    .ENGINES(ENGINES)
  ) dut (.*);

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  // tdo may change only on a falling edge of tck
  realtime last_fall = 0;
  always @(negedge tck) last_fall = $realtime;
  always @(tdo) begin
    if (trst_n === 1'b1 && $realtime != last_fall) begin
      $display("FAIL tdo changed at %0t away from a falling tck edge", $realtime);
      errors++;
    end
  end

  // The BIST clock stays off unless a run starts or is under way. Edges
  // before the first reset come from unknown gate enables and are left out.
  logic counting = 1'b0;
  int idle_bist_edges = 0;
  int bist_clk_edges = 0;
  always @(posedge dut.g_engine[0].u_engine.bist_clk) begin
    if (counting) begin
      bist_clk_edges++;
      if (!dut.g_engine[0].u_engine.bist_running && !dut.g_engine[0].u_engine.bist_start) begin
        idle_bist_edges++;
      end
    end
  end

  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, value[i], captured[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, value[i], captured[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  function automatic logic [2*ENGINES-1:0] status_value(input logic [ENGINES-1:0] done, input logic [ENGINES-1:0] pass);
    logic [2*ENGINES-1:0] value;
    for (int n = 0; n < ENGINES; n++) begin
      value[2*n] = done[n];
      value[2*n+1] = pass[n];
    end
    return value;
  endfunction

  task automatic read_status(output logic [2*ENGINES-1:0] status);
    logic [3:0] captured;
    logic [63:0] data;
    shift_ir(4'b0101, captured);
    shift_dr(2 * ENGINES, '0, data);
    status = data[2*ENGINES-1:0];
  endtask

  task automatic start_bist(input logic request);
    logic [3:0] captured;
    logic [63:0] data;
    shift_ir(4'b0100, captured);
    shift_dr(1, 64'(request), data);
  endtask

  function automatic logic all_done(input logic [2*ENGINES-1:0] status);
    logic result;
    result = 1'b1;
    for (int n = 0; n < ENGINES; n++) begin
      result &= status[2*n];
    end
    return result;
  endfunction

  task automatic wait_bist_done(output int tck_cycles);
    logic [2*ENGINES-1:0] status;
    tck_cycles = 0;
    do begin
      tap_idle(20);
      tck_cycles += 20;
      read_status(status);
    end while (!all_done(status) && tck_cycles < 2000);
    check(all_done(status), "BIST done within 2000 tck cycles");
  endtask

  logic [3:0] captured_ir;
  logic [63:0] data;
  logic [2*ENGINES-1:0] status;
  int cycles;
  int clk_count = 0;
  always @(posedge clk) clk_count++;
  int run_start;

  // resets start high so that their falling edges reach the flops
  initial begin
    #5;
    trst_n = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    counting = 1'b1;
    #100;
    trst_n = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200;
    tap_idle(1);

    // IDCODE selected out of reset
    shift_dr(32, '0, data);
    check(data[31:0] == 32'h15D3_E001, $sformatf("IDCODE after trst_n: %h", data[31:0]));

    // IR capture pattern and BYPASS
    shift_ir(4'b1111, captured_ir);
    check(captured_ir == 4'b0001, $sformatf("IR capture %b", captured_ir));
    shift_dr(9, 64'h1AD, data);
    check(data[8:0] == 9'h15A, $sformatf("BYPASS delay %h", data[8:0]));

    // unused codes act as BYPASS
    shift_ir(4'b0110, captured_ir);
    shift_dr(5, 64'h1F, data);
    check(data[4:0] == 5'h1E, $sformatf("unused code as BYPASS %h", data[4:0]));

    // IDCODE by instruction, passes tdi on after 32 bits
    shift_ir(4'b0001, captured_ir);
    shift_dr(36, 64'hA_0000_0000, data);
    check(data[31:0] == 32'h15D3_E001 && data[35:32] == 4'h0, $sformatf("IDCODE scan %h", data[35:0]));

    // Test-Logic-Reset through tms alone selects IDCODE
    shift_ir(4'b1111, captured_ir);
    tap_reset();
    shift_dr(32, '0, data);
    check(data[31:0] == 32'h15D3_E001, "IDCODE after tms reset");

    // status after rst_n
    read_status(status);
    check(status == '0, $sformatf("status after reset %b", status));

    // a start request of 0 starts nothing
    start_bist(1'b0);
    tap_idle(10);
    read_status(status);
    check(status == '0, $sformatf("status after a zero request %b", status));
    check(idle_bist_edges == 0 && bist_clk_edges == 0, $sformatf("BIST clock ran while idle: %0d edges", bist_clk_edges));

    // passing run
    run_start = clk_count;
    start_bist(1'b1);
    wait_bist_done(cycles);
    read_status(status);
    check(status == status_value('1, '1), $sformatf("status after a clean run %b", status));
    $display("clean run: status %b after %0d tck cycles", status, cycles);
    check(bist_clk_edges == BIST_CYCLES,
      $sformatf("BIST clock edges %0d for one run", bist_clk_edges));
    check(idle_bist_edges == 0, "BIST clock ran while idle");

    // a second start while running is ignored, and done stays
    bist_clk_edges = 0;
    start_bist(1'b1);
    repeat (200) @(posedge clk);
    check(dut.g_engine[0].u_engine.bist_running, "second run under way");
    start_bist(1'b1);
    wait_bist_done(cycles);
    repeat (BIST_CYCLES) @(posedge clk);
    read_status(status);
    check(status == status_value('1, '1), $sformatf("status after an ignored start %b", status));
    check(bist_clk_edges == BIST_CYCLES, $sformatf("start during a run was taken: %0d edges", bist_clk_edges));

    // one corrupted word in the last engine, node bank 1, after the w0 element
    start_bist(1'b1);
    wait (dut.g_engine[CORRUPTED].u_engine.u_engine_bist.element == 3'd1);
    dut.g_engine[CORRUPTED].u_engine.`NODE_BANK1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77][13] = 1'b1;
    wait_bist_done(cycles);
    read_status(status);
    check(status == status_value('1, ~(ENGINES'(1) << CORRUPTED)), $sformatf("status after a corrupted word %b", status));
    $display("corrupted run: status %b", status);

    // trst_n alone in mid-run: the run completes and its result is readable
    start_bist(1'b1);
    repeat (500) @(posedge clk);
    trst_n = 1'b0;
    #(4 * TCK_HALF);
    trst_n = 1'b1;
    check(dut.g_engine[1].u_engine.bist_running, "run goes on through trst_n");
    tap_idle(1);
    shift_dr(32, '0, data);
    check(data[31:0] == 32'h15D3_E001, "IDCODE after trst_n in a run");
    wait_bist_done(cycles);
    read_status(status);
    check(status == status_value('1, '1), $sformatf("status after trst_n in a run %b", status));

    // rst_n clears the results
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    read_status(status);
    check(status == '0, $sformatf("status after rst_n %b", status));

    if (errors == 0) $display("PASS tap_bist");
    else $fatal(1, "tap_bist: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tap_bist: timeout");
  end

endmodule
