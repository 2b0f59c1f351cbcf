module engine_bist (
  input logic clk,
  input logic rst_n,
  input logic start,
  output logic running,
  output logic done,
  output logic pass,
  output logic bist_enable,
  output logic bist_write,
  output logic bist_read,
  output logic [7:0] bist_address,
  output logic [63:0] bist_data,
  input logic [31:0] node_bank0_data,
  input logic [31:0] node_bank1_data,
  input logic [31:0] node_bank2_data,
  input logic [31:0] run_store_data,
  input logic [63:0] line_data
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int LAST_ELEMENT = 5;

  // A read issued on edge t is in the wrappers' read_data after t + 2 and
  // compared on t + 3, and done follows the last compare by one edge.
  localparam int DRAIN_CYCLES = 4;

  logic [2:0] element;
  logic [7:0] address;
  logic second_operation;
  logic sweeping;
  logic [2:0] drain_count;
  logic last_address;
  logic two_operations;
  logic descending;
  logic operation_write;
  logic operation_value;
  logic data_value;
  logic [2:0] check_valid;
  logic [2:0] check_value;
  logic mismatch;

  // element table
  always_comb begin
    two_operations = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
    descending = (element == 3'd3) || (element == 3'd4);
    operation_write = (element == 3'd0) || second_operation;
    unique case (element)
      3'd0: operation_value = 1'b0;
      3'd1: operation_value = second_operation;
      3'd2: operation_value = !second_operation;
      3'd3: operation_value = second_operation;
      3'd4: operation_value = !second_operation;
      default: operation_value = 1'b0;
    endcase
    last_address = descending ? (address == 8'd0) : (address == 8'hFF);
  end

  assign bist_data = {64{data_value}};

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sweeping <= 1'b0;
      done <= 1'b0;
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
      drain_count <= '0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      data_value <= 1'b0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        sweeping <= 1'b1;
        done <= 1'b0;
        element <= '0;
        address <= '0;
        second_operation <= 1'b0;
        drain_count <= '0;
        bist_enable <= 1'b1;
      end
    end else if (sweeping) begin
      bist_write <= operation_write;
      bist_read <= !operation_write;
      bist_address <= address;
      data_value <= operation_value;
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'(LAST_ELEMENT)) begin
          sweeping <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
        end
      end
    end else begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      drain_count <= drain_count + 3'd1;
      if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
        running <= 1'b0;
        bist_enable <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // compare pipeline
  always_comb begin
    mismatch = (node_bank0_data != {32{check_value[2]}})
      || (node_bank1_data != {32{check_value[2]}})
      || (node_bank2_data != {32{check_value[2]}})
      || (run_store_data != {32{check_value[2]}})
      || (line_data != {64{check_value[2]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
      pass <= 1'b0;
    end else begin
      check_valid <= {check_valid[1:0], running && sweeping && !operation_write};
      check_value <= {check_value[1:0], operation_value};
      if (start && !running) begin
        pass <= 1'b1;
      end else if (check_valid[2] && mismatch) begin
        pass <= 1'b0;
      end
    end
  end

endmodule
