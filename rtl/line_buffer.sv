module line_buffer (
  input logic clk,
  input logic rst_n,
  input logic request_valid,
  input logic request_write,
  input logic [7:0] request_address,
  input logic [63:0] request_data,
  input logic [63:0] request_mask,
  output logic read_valid,
  output logic [63:0] read_data,

  input logic bist_enable,
  input logic bist_write,
  input logic bist_read,
  input logic [7:0] bist_address,
  input logic [63:0] bist_data
);

  logic enable;
  logic write;
  logic [7:0] address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic read_issued;
  logic read_sampled;
  logic read_returned;

  // the macro enables must leave flops with no logic behind them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      address <= 8'd0;
      write_data <= '0;
      write_mask <= '0;
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      enable <= request_valid;
      write <= request_valid && request_write;
      address <= request_address;
      write_data <= request_data;
      write_mask <= request_mask;
      read_issued <= request_valid && !request_write;
      read_sampled <= read_issued;
      read_returned <= read_sampled;
    end
  end

  assign read_valid = read_returned;

  sram_1p_256x64 u_line_ram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

endmodule
