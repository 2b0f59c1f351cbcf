module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);

  localparam int WIDTH = 32;
  localparam int WORDS = 256;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(WIDTH),
    .P_ADDR_WIDTH(8)
  ) u_core (.*);

  int index;
  int hosted [$];
  logic aggressor_last [sram_bench_pkg::MOST_FAULTS];
  sram_bench_pkg::march_watch watch;
  bit bist_seen = 1'b0;

  initial begin
    sram_bench_pkg::read_plan();
    index = sram_bench_pkg::add_macro($sformatf("%m"));
    watch = new(index, WIDTH, WORDS);
    for (int f = 0; f < sram_bench_pkg::fault_count; f++) begin
      aggressor_last[f] = 1'bx;
      if (!sram_bench_pkg::hosts_fault(index, f))
        continue;
      if (sram_bench_pkg::fault_address[f] >= WORDS || sram_bench_pkg::fault_bit[f] >= WIDTH
          || sram_bench_pkg::fault_aggressor_address[f] >= WORDS || sram_bench_pkg::fault_aggressor_bit[f] >= WIDTH)
        sram_bench_pkg::plan_error = $sformatf("%s lies outside %0d words of %0d bits",
                                               sram_bench_pkg::fault_text(f), WORDS, WIDTH);
      else begin
        hosted.push_back(f);
        sram_bench_pkg::fault_hosts[f] += 1;
      end
    end
  end

  // faults
  // They act between the edges, so the next access sees the cell as the fault left it.
  function automatic void apply(int f);
    int address = sram_bench_pkg::fault_address[f];
    int position = sram_bench_pkg::fault_bit[f];
    int value = sram_bench_pkg::fault_value[f];
    logic aggressor;
    if (sram_bench_pkg::fault_kind[f] == sram_bench_pkg::FAULT_STUCK) begin
      if (u_core.mem_arr[address][position] === ~1'(value))
        sram_bench_pkg::fault_acts[f] += 1;
      u_core.mem_arr[address][position] = 1'(value);
      return;
    end
    aggressor = u_core.mem_arr[sram_bench_pkg::fault_aggressor_address[f]][sram_bench_pkg::fault_aggressor_bit[f]];
    if (aggressor_last[f] === !sram_bench_pkg::fault_rise[f] && aggressor === sram_bench_pkg::fault_rise[f]
        && (value == sram_bench_pkg::VALUE_FLIP || u_core.mem_arr[address][position] !== 1'(value))) begin
      u_core.mem_arr[address][position] = value == sram_bench_pkg::VALUE_FLIP ? ~u_core.mem_arr[address][position] : 1'(value);
      sram_bench_pkg::fault_acts[f] += 1;
    end
    aggressor_last[f] = aggressor;
  endfunction

  always @(negedge A_CLK or negedge A_BIST_CLK or negedge B_CLK or negedge B_BIST_CLK)
    foreach (hosted[k])
      apply(hosted[k]);

  // BIST port
  always @(posedge A_BIST_CLK)
    if (!sram_bench_pkg::watch_armed)
      bist_seen = 1'b0;
    else if (A_BIST_EN === 1'b1) begin
      bist_seen = 1'b1;
      if (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1))
        watch.access(A_BIST_WEN === 1'b1, A_BIST_ADDR, 64'(A_BIST_DIN));
    end else if (bist_seen) begin
      bist_seen = 1'b0;
      watch.stop();
    end

  always @(negedge A_BIST_CLK)
    if (sram_bench_pkg::watch_armed && A_BIST_EN === 1'b1)
      watch.read_back(64'(A_DOUT));

  // port B stays idle while port A runs BIST
  always @(posedge B_CLK or posedge B_BIST_CLK)
    if (A_BIST_EN === 1'b1 && (B_BIST_EN === 1'b1 ? B_BIST_MEN : B_MEN) !== 1'b0)
      watch.error("port B enabled during BIST");

endmodule
