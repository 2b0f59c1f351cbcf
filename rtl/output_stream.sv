module output_stream
  import mser_pkg::BEAT_REGION;
(
  input logic clk,
  input logic rst_n,
  input logic flush,
  input logic [63:0] beat_data,
  input logic beat_last,
  input logic beat_valid,
  output logic beat_ready,
  output logic end_dropped,
  output logic [63:0] out_tdata,
  output logic out_tvalid,
  output logic out_tlast,
  input logic out_tready
);

  logic [63:0] skid_data;
  logic skid_last;
  logic skid_valid;
  logic beat_taken;
  logic out_free;
  logic pair_open;
  logic skid_dropped;
  logic beat_dropped;

  assign beat_taken = beat_valid && beat_ready;
  assign out_free = !out_tvalid || out_tready;

  // beat_ready is the registered complement of the skid flag, so the beat
  // source never sees out_tready combinationally
  assign beat_ready = !skid_valid;

  // During a flush the output register keeps the beat it offers, and the
  // only beat let through behind it is the type 3 beat of a type 2 beat that
  // has been offered. pair_open marks that type 3 beat as owed, and the
  // order of the stream makes it the next beat.
  assign skid_dropped = flush && skid_valid && !pair_open;
  assign beat_dropped = flush && beat_taken && !pair_open;
  assign end_dropped = (skid_dropped && skid_last) || (beat_dropped && beat_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tdata <= '0;
      out_tlast <= 1'b0;
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      pair_open <= 1'b0;
    end else if (flush) begin
      if (out_free) begin
        out_tvalid <= 1'b0;
        if (skid_valid && pair_open) begin
          out_tdata <= skid_data;
          out_tlast <= skid_last;
          out_tvalid <= 1'b1;
          pair_open <= 1'b0;
        end else if (beat_taken && pair_open) begin
          out_tdata <= beat_data;
          out_tlast <= beat_last;
          out_tvalid <= 1'b1;
          pair_open <= 1'b0;
        end
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= (skid_valid || beat_taken) && pair_open;
      end
    end else if (out_free) begin
      if (skid_valid) begin
        out_tdata <= skid_data;
        out_tlast <= skid_last;
        out_tvalid <= 1'b1;
        skid_valid <= 1'b0;
        pair_open <= (skid_data[63:60] == BEAT_REGION);
      end else begin
        out_tdata <= beat_data;
        out_tlast <= beat_last;
        out_tvalid <= beat_taken;
        if (beat_taken) begin
          pair_open <= (beat_data[63:60] == BEAT_REGION);
        end
      end
    end else if (beat_taken) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register follows every beat offered while it is empty, so
  // out_tready drives only the output register and the skid flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (beat_ready) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule
