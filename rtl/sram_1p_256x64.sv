module sram_1p_256x64 (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [7:0] address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask,
  output logic [63:0] read_data,
  input logic bist_enable,
  input logic bist_write,
  input logic bist_read,
  input logic [7:0] bist_address,
  input logic [63:0] bist_data
);

  logic [63:0] macro_read_data;

  // REN follows MEN, so a write also returns the written word
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({64{1'b1}})
  );

  // clock to DOUT leaves no room for logic ahead of this register
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
