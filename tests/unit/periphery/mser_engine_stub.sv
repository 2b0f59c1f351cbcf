module mser_engine (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic [7:0] pix_tdata,
  input logic pix_tvalid,
  input logic pix_tlast,
  input logic pix_tuser,
  output logic pix_tready,
  output logic [63:0] out_tdata,
  output logic out_tvalid,
  output logic out_tlast,
  input logic out_tready,
  input mser_pkg::config_t config_held,
  input logic config_loaded,
  input logic bist_start,
  output logic bist_done,
  output logic bist_pass
);
  assign pix_tready = 1'b0;
  assign out_tdata = '0;
  assign out_tvalid = 1'b0;
  assign out_tlast = 1'b0;
  assign bist_done = 1'b0;
  assign bist_pass = 1'b0;
endmodule
