module config_sync
  import mser_pkg::config_t, mser_pkg::CONFIG_RESET;
#(
  parameter int ENGINES = 4
) (
  input logic clk,
  input logic rst_n,
  input config_t [ENGINES-1:0] held_config,
  input logic held_toggle,
  output config_t [ENGINES-1:0] config_held,
  output logic config_loaded
);

  localparam int STABLE_CYCLES = 6;

  function automatic config_t clamp(config_t value);
    config_t result;
    result = value;
    if (value.width < 11'd16) begin
      result.width = 11'd16;
    end else if (value.width > 11'd1024) begin
      result.width = 11'd1024;
    end
    if (value.height == 11'd0) begin
      result.height = 11'd1;
    end else if (value.height > 11'd1024) begin
      result.height = 11'd1024;
    end
    return result;
  endfunction

  logic toggle_synced;
  logic toggle_seen;
  logic first_load;
  logic load;
  logic [2:0] stable_count;

  sync_2ff #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(held_toggle),
    .q(toggle_synced)
  );

  assign load = first_load || (toggle_synced != toggle_seen);

  // The held data has been stable for at least one clk period when the
  // synchronized toggle shows its change, so it is sampled without a
  // synchronizer of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_held <= {ENGINES{CONFIG_RESET}};
    end else if (load) begin
      for (int n = 0; n < ENGINES; n++) begin
        config_held[n] <= clamp(held_config[n]);
      end
    end
  end

  // first load and stable window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_load <= 1'b1;
      toggle_seen <= 1'b0;
      stable_count <= '0;
      config_loaded <= 1'b0;
    end else begin
      first_load <= 1'b0;
      toggle_seen <= toggle_synced;
      if (load) begin
        stable_count <= '0;
      end else if (stable_count != 3'(STABLE_CYCLES)) begin
        stable_count <= stable_count + 3'd1;
      end
      if (stable_count == 3'(STABLE_CYCLES)) begin
        config_loaded <= 1'b1;
      end
    end
  end

endmodule
