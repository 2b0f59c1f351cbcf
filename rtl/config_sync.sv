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
  logic [2:0] first_wait;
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

  // The first load waits until the synchronizer holds a sample of the
  // toggle, so that a change of the held data at or after it is seen as a
  // toggle change and loaded again before config_loaded rises.
  assign first_load = first_wait[2];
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
      first_wait <= 3'b001;
      toggle_seen <= 1'b0;
      stable_count <= '0;
      config_loaded <= 1'b0;
    end else begin
      first_wait <= {first_wait[1:0], 1'b0};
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

`ifndef SYNTHESIS
  // held data at the previous edge, and whether the last load took data
  // that changed in the clk period before it
  config_t [ENGINES-1:0] held_before;
  logic load_unstable;

  always_ff @(posedge clk) begin
    held_before <= held_config;
    if (load) begin
      load_unstable <= (held_config != held_before);
    end
  end

  // the held data has no reset, so the checks wait until it holds a value
  always_ff @(posedge clk) begin
    if (rst_n && config_loaded && load && !$isunknown(held_before)) begin
      assert (held_config == held_before)
        else $error("configuration crossing: a load takes held data that changed in the clk period before it");
    end
    if (rst_n && !config_loaded && stable_count == 3'(STABLE_CYCLES) && !$isunknown(held_before)) begin
      assert (!load_unstable)
        else $error("configuration crossing: the configuration is released from a load of held data that was changing");
    end
  end
`endif

endmodule
