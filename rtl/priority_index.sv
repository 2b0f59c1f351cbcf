module priority_index (
  input logic [255:0] vector,
  output logic found,
  output logic [7:0] index
);

  logic [255:0] valid;
  logic [7:0] position [256];

  // pairwise tree, eight levels deep, lowest index first
  always_comb begin
    valid = vector;
    for (int i = 0; i < 256; i++) begin
      position[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int j = 0; j < (128 >> level); j++) begin
        if (valid[2*j]) begin
          position[j] = position[2*j];
        end else begin
          position[j] = position[2*j+1] | (8'd1 << level);
        end
        valid[j] = valid[2*j] || valid[2*j+1];
      end
    end
    found = valid[0];
    index = position[0];
  end

endmodule
