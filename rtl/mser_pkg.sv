package mser_pkg;

  // frame geometry
  localparam int unsigned MAX_WIDTH = 1024;
  localparam int unsigned MAX_HEIGHT = 1024;
  localparam int unsigned COORD_BITS = 10;
  localparam int unsigned AREA_BITS = 21;
  localparam int unsigned LABEL_BITS = 8;

  // ring layout
  localparam int unsigned CFG_BYTES = 17;

  // output beat types
  localparam logic [3:0] BEAT_RUN = 4'h1;
  localparam logic [3:0] BEAT_REGION = 4'h2;
  localparam logic [3:0] BEAT_BOX = 4'h3;
  localparam logic [3:0] BEAT_END = 4'hF;

  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [AREA_BITS-1:0] area_min;
    logic [AREA_BITS-1:0] area_max;
    logic [AREA_BITS-1:0] area_open;
    logic [7:0] level_min;
    logic [7:0] level_max;
    logic [7:0] stability_step;
    logic [7:0] growth_max;
  } config_t;

  // reset values of the held configuration
  localparam config_t CONFIG_RESET = '{
    width: 11'd1024,
    height: 11'd1024,
    area_min: 21'd32,
    area_max: 21'd1048576,
    area_open: 21'd0,
    level_min: 8'd0,
    level_max: 8'd255,
    stability_step: 8'd4,
    growth_max: 8'd64
  };

endpackage
