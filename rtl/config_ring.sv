module config_ring
  import mser_pkg::config_t, mser_pkg::CONFIG_RESET, mser_pkg::CFG_BYTES, mser_pkg::AREA_BITS;
#(
  parameter int ENGINES = 4
) (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic [7:0] ring_din,
  input logic ring_shift,
  input logic ring_update,
  output logic [7:0] ring_dout,
  output config_t [ENGINES-1:0] held_config,
  output logic held_toggle
);

  localparam int STAGES = CFG_BYTES * ENGINES;
  localparam int ENGINE_BITS = CFG_BYTES * 8;

  function automatic logic [ENGINE_BITS-1:0] encode(config_t value);
    logic [ENGINE_BITS-1:0] bytes;
    bytes = '0;
    bytes[0 +: 11] = value.width;
    bytes[16 +: 11] = value.height;
    bytes[32 +: AREA_BITS] = value.area_min;
    bytes[56 +: AREA_BITS] = value.area_max;
    bytes[80 +: AREA_BITS] = value.area_open;
    bytes[104 +: 8] = value.level_min;
    bytes[112 +: 8] = value.level_max;
    bytes[120 +: 8] = value.stability_step;
    bytes[128 +: 8] = value.growth_max;
    return bytes;
  endfunction

  function automatic config_t decode(logic [ENGINE_BITS-1:0] bytes);
    config_t value;
    value.width = bytes[0 +: 11];
    value.height = bytes[16 +: 11];
    value.area_min = bytes[32 +: AREA_BITS];
    value.area_max = bytes[56 +: AREA_BITS];
    value.area_open = bytes[80 +: AREA_BITS];
    value.level_min = bytes[104 +: 8];
    value.level_max = bytes[112 +: 8];
    value.stability_step = bytes[120 +: 8];
    value.growth_max = bytes[128 +: 8];
    return value;
  endfunction

  logic [STAGES-1:0][7:0] stage;
  logic started;
  logic update;

  assign update = ring_update && !ring_shift;

  // byte stages
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage <= {ENGINES{encode(CONFIG_RESET)}};
    end else if (ring_shift) begin
      stage <= {stage[STAGES-2:0], ring_din};
    end
  end

  assign ring_dout = stage[STAGES-1];

  // held configuration
  // The clock side samples it when the toggle flips, so it changes only on
  // an edge that flips the toggle. A reset leaves it as it is, and the first
  // edge after the release loads the reset values.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (!started) begin
        held_config <= {ENGINES{CONFIG_RESET}};
      end else if (update) begin
        for (int n = 0; n < ENGINES; n++) begin
          held_config[n] <= decode(stage[n*CFG_BYTES +: CFG_BYTES]);
        end
      end
    end
  end

  // The toggle also flips on the first edge out of reset, so that the clock
  // side loads the reset values whatever the toggle held before.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      started <= 1'b0;
      held_toggle <= 1'b0;
    end else begin
      started <= 1'b1;
      if (update || !started) begin
        held_toggle <= !held_toggle;
      end
    end
  end

endmodule
