module sram_2p_256x32 (
  input logic clk,
  input logic read_enable,
  input logic [7:0] read_address,
  output logic [31:0] read_data,
  input logic write_enable,
  input logic [7:0] write_address,
  input logic [31:0] write_data,
  input logic [31:0] write_mask,
  input logic bist_enable,
  input logic bist_write,
  input logic bist_read,
  input logic [7:0] bist_address,
  input logic [31:0] bist_data
);

  logic [31:0] macro_read_data;

  // port A reads and port B writes, BIST clocks on the functional net
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(read_enable),
    .A_ADDR(read_address),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM(32'd0),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(1'b0),
    .B_ADDR(write_address),
    .B_DIN(write_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(write_mask),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // clock to DOUT leaves no room for logic ahead of this register
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
