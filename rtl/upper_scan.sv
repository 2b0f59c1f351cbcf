module upper_scan (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic stop,
  input logic invalidate,
  input logic [9:0] x_start,
  input logic [9:0] x_end,
  input logic [9:0] last_column,
  input logic prefetch,
  input logic carry_valid,
  input logic [7:0] carry_label,
  output logic label_valid,
  output logic [7:0] label,
  input logic label_take,
  output logic done,
  output logic [7:0] end_label,
  output logic read_request,
  output logic [7:0] read_address,
  input logic read_grant,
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
  logic emit_free;
  logic in_range;

  assign label_valid = emit_valid;
  assign label = emit_label;
  assign done = !active && !emit_valid;
  assign emit_free = !emit_valid || label_take;
  assign in_range = (column <= {1'b0, column_end});

  // eight words of the row above, held by the low bits of their index, and
  // up to three reads in flight to cover the line buffer latency
  localparam int SLOTS = 8;

  logic [SLOTS-1:0] slot_valid;
  logic [7:0] slot_index [SLOTS];
  logic [63:0] slot_data [SLOTS];
  logic [2:0] flight_valid;
  logic [7:0] flight_index [3];
  logic [7:0] word;
  logic word_hit;
  logic [63:0] word_data;
  logic [SLOTS-1:0] ahead_missing;
  logic [7:0] ahead_word [SLOTS];
  logic request_found;
  logic [7:0] request_word;

  assign word = column[9:2];
  assign word_hit = slot_valid[word[2:0]] && (slot_index[word[2:0]] == word);
  assign word_data = slot_data[word[2:0]];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      ahead_word[k] = word + 8'(k);
      // Reads run ahead of the run into the row above. This is safe because
      // the labels of the current row are only written behind the scan.
      ahead_missing[k] = (ahead_word[k] >= word) && (active || k < SLOTS - 1)
        && !(slot_valid[ahead_word[k][2:0]] && slot_index[ahead_word[k][2:0]] == ahead_word[k]);
      for (int f = 0; f < 3; f++) begin
        if (flight_valid[f] && flight_index[f] == ahead_word[k]) begin
          ahead_missing[k] = 1'b0;
        end
      end
    end
    request_found = 1'b0;
    request_word = word;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (ahead_missing[k]) begin
        request_found = 1'b1;
        request_word = ahead_word[k];
      end
    end
  end

  // Between runs of a row the reads stop a word short of a full window, so
  // the slot of the next run's first word stays in place.
  assign read_request = request_found && (active ? in_range : prefetch);
  assign read_address = request_word;

  // next change of label in the current word
  logic [7:0] lane_label [4];
  logic [3:0] lane_live;
  logic [3:0] lane_change;
  logic found;
  logic [1:0] found_lane;
  logic word_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_label[lane] = word_data[lane*16+8 +: 8];
      lane_live[lane] = (2'(lane) >= column[1:0]) && ({word, 2'(lane)} <= column_end);
      lane_change[lane] = lane_live[lane] && (lane_label[lane] != last_label);
    end
    found = 1'b0;
    found_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_change[lane]) begin
        found = 1'b1;
        found_lane = 2'(lane);
      end
    end
  end

  assign word_last = ({word, 2'b11} >= column_end);

  // the word after, stepped through in the same cycle when the current word holds no change
  logic [7:0] after_word;
  logic after_hit;
  logic [63:0] after_data;
  logic [7:0] after_label [4];
  logic [3:0] after_change;
  logic after_found;
  logic [1:0] after_lane;
  logic after_last;

  assign after_word = word + 8'd1;
  assign after_hit = slot_valid[after_word[2:0]] && (slot_index[after_word[2:0]] == after_word);
  assign after_data = slot_data[after_word[2:0]];
  assign after_last = ({after_word, 2'b11} >= column_end);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      after_label[lane] = after_data[lane*16+8 +: 8];
      after_change[lane] = ({after_word, 2'(lane)} <= column_end) && (after_label[lane] != last_label);
    end
    after_found = 1'b0;
    after_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (after_change[lane]) begin
        after_found = 1'b1;
        after_lane = 2'(lane);
      end
    end
  end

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
      if (active && word_hit && word == column_x_end[9:2]) begin
        end_label <= lane_label[column_x_end[1:0]];
      end else if (active && after_hit && after_word == column_x_end[9:2]) begin
        end_label <= after_label[column_x_end[1:0]];
      end
      if (active && !in_range) begin
        if (emit_free) begin
          active <= 1'b0;
        end
      end else if (active && word_hit && emit_free) begin
        if (found) begin
          emit_valid <= 1'b1;
          emit_label <= lane_label[found_lane];
          last_label <= lane_label[found_lane];
          column <= {1'b0, word, found_lane} + 11'd1;
          if ({word, found_lane} == column_end) begin
            active <= 1'b0;
          end
        end else if (word_last) begin
          column <= {1'b0, column_end} + 11'd1;
          active <= 1'b0;
        end else if (!after_hit) begin
          column <= {1'b0, after_word, 2'b00};
        end else if (after_found) begin
          emit_valid <= 1'b1;
          emit_label <= after_label[after_lane];
          last_label <= after_label[after_lane];
          column <= {1'b0, after_word, after_lane} + 11'd1;
          if ({after_word, after_lane} == column_end) begin
            active <= 1'b0;
          end
        end else if (after_last) begin
          column <= {1'b0, column_end} + 11'd1;
          active <= 1'b0;
        end else begin
          column <= {1'b0, word + 8'd2, 2'b00};
        end
      end
    end
  end

  // word cache
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      flight_valid <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_index[k] <= 8'd0;
        slot_data[k] <= '0;
      end
      for (int f = 0; f < 3; f++) begin
        flight_index[f] <= 8'd0;
      end
    end else begin
      flight_valid <= {flight_valid[1:0], read_request && read_grant} & {3{!invalidate}};
      flight_index[0] <= read_address;
      flight_index[1] <= flight_index[0];
      flight_index[2] <= flight_index[1];
      if (read_valid && flight_valid[2]) begin
        slot_valid[flight_index[2][2:0]] <= 1'b1;
        slot_index[flight_index[2][2:0]] <= flight_index[2];
        slot_data[flight_index[2][2:0]] <= read_data;
      end
      if (invalidate) begin
        slot_valid <= '0;
      end
    end
  end

endmodule
