module priority_index (
  input logic [255:0] vector,
  output logic found,
  output logic [7:0] index,
  output logic [255:0] first
);

  logic [255:0] any [9];
  logic [255:0] chosen [9];
  logic [7:0] position [256];

  // pairwise tree, eight levels deep, lowest index first
  always_comb begin
    any[0] = vector;
    for (int i = 0; i < 256; i++) begin
      position[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      any[level+1] = '0;
      for (int j = 0; j < (128 >> level); j++) begin
        if (any[level][2*j]) begin
          position[j] = position[2*j];
        end else begin
          position[j] = position[2*j+1] | (8'd1 << level);
        end
        any[level+1][j] = any[level][2*j] || any[level][2*j+1];
      end
    end
    found = any[8][0];
    index = position[0];
  end

  // the same choice as a one-hot vector, from the root down
  always_comb begin
    for (int level = 0; level < 9; level++) begin
      chosen[level] = '0;
    end
    chosen[8][0] = any[8][0];
    for (int level = 7; level >= 0; level--) begin
      for (int j = 0; j < (128 >> level); j++) begin
        chosen[level][2*j] = chosen[level+1][j] && any[level][2*j];
        chosen[level][2*j+1] = chosen[level+1][j] && !any[level][2*j];
      end
    end
    first = chosen[0];
  end

endmodule
