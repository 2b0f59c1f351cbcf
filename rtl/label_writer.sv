module label_writer (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic commit_valid,
  input logic [9:0] commit_x_start,
  input logic [9:0] commit_x_end,
  input logic [7:0] commit_label,
  input logic [7:0] commit_gray,
  input logic commit_row_end,
  output logic idle,
  output logic ready,
  output logic write_request,
  output logic [7:0] write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic active;
  logic flushing;
  logic [9:0] x_start;
  logic [9:0] x_end;
  logic [7:0] word;
  logic [7:0] last_word;
  logic [15:0] lane_value;
  logic row_end;
  logic buffer_valid;
  logic [7:0] buffer_word;
  logic [63:0] buffer_data;
  logic [63:0] buffer_mask;
  logic [63:0] lane_mask;
  logic buffer_hit;

  // one commit waits here while the previous run is written
  logic pending_valid;
  logic [9:0] pending_x_start;
  logic [9:0] pending_x_end;
  logic [15:0] pending_value;
  logic pending_row_end;
  logic start;

  assign ready = !pending_valid;
  assign idle = !active && !flushing && !pending_valid;
  assign start = !active && !flushing && (pending_valid || commit_valid);

  // a commit comes only while ready, so none arrives as the waiting one starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_x_start <= '0;
      pending_x_end <= '0;
      pending_value <= 16'd0;
      pending_row_end <= 1'b0;
    end else if (clear) begin
      pending_valid <= 1'b0;
    end else if (start) begin
      pending_valid <= 1'b0;
    end else if (commit_valid) begin
      pending_valid <= 1'b1;
      pending_x_start <= commit_x_start;
      pending_x_end <= commit_x_end;
      pending_value <= {commit_label, commit_gray};
      pending_row_end <= commit_row_end;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!commit_valid || ready)
        else $error("label writer: a commit arrived with one waiting");
    end
  end
`endif

  always_comb begin
    lane_mask = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if ({word, 2'(lane)} >= x_start && {word, 2'(lane)} <= x_end) begin
        lane_mask[lane*16 +: 16] = 16'hFFFF;
      end
    end
  end

  // The word holding the end of the last run stays here until the row
  // moves past it, so each word is written once per row.
  assign buffer_hit = buffer_valid && (buffer_word == word);
  assign write_request = flushing || (active && buffer_valid && !buffer_hit);
  assign write_address = buffer_word;
  assign write_data = buffer_data;
  assign write_mask = buffer_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      flushing <= 1'b0;
      x_start <= '0;
      x_end <= '0;
      word <= 8'd0;
      last_word <= 8'd0;
      lane_value <= 16'd0;
      row_end <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_word <= 8'd0;
      buffer_data <= '0;
      buffer_mask <= '0;
    end else if (clear) begin
      active <= 1'b0;
      flushing <= 1'b0;
      buffer_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      if (pending_valid) begin
        x_start <= pending_x_start;
        x_end <= pending_x_end;
        word <= pending_x_start[9:2];
        last_word <= pending_x_end[9:2];
        lane_value <= pending_value;
        row_end <= pending_row_end;
      end else begin
        x_start <= commit_x_start;
        x_end <= commit_x_end;
        word <= commit_x_start[9:2];
        last_word <= commit_x_end[9:2];
        lane_value <= {commit_label, commit_gray};
        row_end <= commit_row_end;
      end
    end else if (flushing) begin
      flushing <= 1'b0;
      buffer_valid <= 1'b0;
    end else if (active) begin
      buffer_valid <= 1'b1;
      buffer_word <= word;
      if (buffer_hit) begin
        buffer_data <= (buffer_data & ~lane_mask) | ({4{lane_value}} & lane_mask);
        buffer_mask <= buffer_mask | lane_mask;
      end else begin
        buffer_data <= {4{lane_value}} & lane_mask;
        buffer_mask <= lane_mask;
      end
      if (word == last_word) begin
        active <= 1'b0;
        flushing <= row_end;
      end else begin
        word <= word + 8'd1;
      end
    end
  end

endmodule
