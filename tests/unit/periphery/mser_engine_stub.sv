module mser_engine (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic [mser_pkg::ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [mser_pkg::ENGINE_SCAN_CHAINS-1:0] scan_out,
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

  logic bist_clk;
  logic bist_running;
  logic bist_enable;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_address;
  logic [63:0] bist_data;
  logic [31:0] node_bank0_data;
  logic [31:0] node_bank1_data;
  logic [31:0] node_bank2_data;
  logic [31:0] run_store_data;
  logic [63:0] line_data;

  clock_gate u_bist_clock_gate (
    .clk(clk),
    .enable(bist_start || bist_running),
    .test_enable(scan_en || test_mode),
    .gated_clk(bist_clk)
  );

  engine_bist u_engine_bist (
    .clk(bist_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .pass(bist_pass),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .node_bank0_data(node_bank0_data),
    .node_bank1_data(node_bank1_data),
    .node_bank2_data(node_bank2_data),
    .run_store_data(run_store_data),
    .line_data(line_data)
  );

  sram_2p_256x32 u_node_bank0 (
    .clk(clk), .read_enable(1'b0), .read_address(8'd0), .read_data(node_bank0_data),
    .write_enable(1'b0), .write_address(8'd0), .write_data(32'd0), .write_mask(32'd0),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_data(bist_data[31:0])
  );

  sram_2p_256x32 u_node_bank1 (
    .clk(clk), .read_enable(1'b0), .read_address(8'd0), .read_data(node_bank1_data),
    .write_enable(1'b0), .write_address(8'd0), .write_data(32'd0), .write_mask(32'd0),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_data(bist_data[31:0])
  );

  sram_2p_256x32 u_node_bank2 (
    .clk(clk), .read_enable(1'b0), .read_address(8'd0), .read_data(node_bank2_data),
    .write_enable(1'b0), .write_address(8'd0), .write_data(32'd0), .write_mask(32'd0),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_data(bist_data[31:0])
  );

  sram_2p_256x32 u_run_ram (
    .clk(clk), .read_enable(1'b0), .read_address(8'd0), .read_data(run_store_data),
    .write_enable(1'b0), .write_address(8'd0), .write_data(32'd0), .write_mask(32'd0),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_data(bist_data[31:0])
  );

  sram_1p_256x64 u_line_ram (
    .clk(clk), .enable(1'b0), .write(1'b0), .address(8'd0), .write_data(64'd0), .write_mask(64'd0),
    .read_data(line_data),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_data(bist_data)
  );

  // pixel loopback
  logic pixel_valid;
  logic pixel_ready;
  logic [7:0] pixel_gray;
  logic [9:0] pixel_x;
  logic [9:0] pixel_y;
  logic pixel_row_end;
  logic pixel_frame_start;
  logic pixel_frame_end;
  logic framing_error;
  mser_pkg::config_t frame_config;

  pixel_input u_pixel_input (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .enable(config_loaded && !bist_running && !bist_start),
    .config_held(config_held),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_gray(pixel_gray),
    .pixel_x(pixel_x),
    .pixel_y(pixel_y),
    .pixel_row_end(pixel_row_end),
    .pixel_frame_start(pixel_frame_start),
    .pixel_frame_end(pixel_frame_end),
    .framing_error(framing_error),
    .frame_config(frame_config)
  );

  // frame_config changes after the frame-start pixel, so only later beats
  // show the configuration of their own frame
  output_stream u_output_stream (
    .clk(clk),
    .rst_n(rst_n),
    .beat_data({pixel_frame_start, pixel_frame_end, framing_error, pixel_row_end, 2'b00,
                pixel_y, pixel_x, pixel_gray, frame_config.width, frame_config.height, 8'd0}),
    .beat_last(pixel_frame_end),
    .beat_valid(pixel_valid && !bist_running),
    .beat_ready(pixel_ready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready)
  );

  assign scan_out = '0;

endmodule
