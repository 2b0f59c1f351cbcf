module upper_scan (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic stop,
  input logic invalidate,
  input logic [9:0] x_start,
  input logic [9:0] x_end,
  input logic [9:0] last_column,
  input logic carry_valid,
  input logic [7:0] carry_label,
  output logic label_valid,
  output logic [7:0] label,
  input logic label_take,
  output logic done,
  output logic [7:0] end_label,
  output logic read_request,
  output logic [7:0] read_address,
  input logic read_valid,
  input logic [63:0] read_data
);

  logic active;
  logic [10:0] column;
  logic [9:0] column_end;
  logic [9:0] column_x_end;
  logic [7:0] last_label;
  logic emit_valid;
  logic [7:0] emit_label;
  logic word_valid;
  logic [7:0] word_index;
  logic [63:0] word_data;
  logic in_flight;
  logic [7:0] flight_index;
  logic word_hit;
  logic [7:0] column_label;
  logic advance;
  logic emit_free;

  assign label_valid = emit_valid;
  assign label = emit_label;
  assign done = !active && !emit_valid;

  assign emit_free = !emit_valid || label_take;
  assign word_hit = word_valid && (word_index == column[9:2]);
  assign column_label = word_data[{column[1:0], 4'd8} +: 8];
  assign advance = active && emit_free && word_hit && (column <= {1'b0, column_end});

  assign read_request = active && !word_hit && !in_flight && (column <= {1'b0, column_end});
  assign read_address = column[9:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      column <= '0;
      column_end <= '0;
      column_x_end <= '0;
      last_label <= 8'd0;
      emit_valid <= 1'b0;
      emit_label <= 8'd0;
      end_label <= 8'd0;
    end else if (stop) begin
      active <= 1'b0;
      emit_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      column <= {1'b0, x_start};
      column_end <= last_column;
      column_x_end <= x_end;
      last_label <= carry_valid ? carry_label : 8'd0;
      emit_valid <= carry_valid;
      emit_label <= carry_label;
    end else begin
      if (label_take) begin
        emit_valid <= 1'b0;
      end
      if (advance) begin
        column <= column + 11'd1;
        if (column[9:0] == column_x_end) begin
          end_label <= column_label;
        end
        if (column_label != last_label) begin
          emit_valid <= 1'b1;
          emit_label <= column_label;
          last_label <= column_label;
        end
      end else if (active && emit_free && column > {1'b0, column_end}) begin
        active <= 1'b0;
      end
    end
  end

  // word cache
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 8'd0;
      word_data <= '0;
      in_flight <= 1'b0;
      flight_index <= 8'd0;
    end else begin
      if (read_request) begin
        in_flight <= 1'b1;
        flight_index <= column[9:2];
      end else if (read_valid) begin
        in_flight <= 1'b0;
      end
      if (read_valid) begin
        word_valid <= !invalidate;
        word_index <= flight_index;
        word_data <= read_data;
      end else if (invalidate) begin
        word_valid <= 1'b0;
      end
    end
  end

endmodule
