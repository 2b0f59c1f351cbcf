package mser_pkg;

  // engine count, one camera each
  localparam int unsigned ENGINE_COUNT = 4;

  // scan chains of one engine and of the block
  localparam int unsigned ENGINE_SCAN_CHAINS = 3;
  localparam int unsigned SCAN_CHAINS = 16;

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

  // engine core
  localparam int unsigned RUN_QUEUE_DEPTH = 32;
  localparam int unsigned RUN_STORE_ENTRIES = 256;

  typedef struct packed {
    logic [9:0] row;
    logic [9:0] x_start;
    logic [9:0] x_end;
    logic [7:0] gray;
    logic row_end;
    logic frame_start;
    logic frame_end;
    logic framing_error;
  } run_t;

  typedef enum logic [2:0] {
    NODE_ADD_RUN = 3'd0,
    NODE_FOLD_ALIAS = 3'd1,
    NODE_FOLD_CLOSE = 3'd2,
    NODE_COUNT = 3'd3,
    NODE_JUDGE = 3'd4,
    NODE_SUM_READ = 3'd5,
    NODE_SUM_ADD = 3'd6
  } node_operation_t;

  typedef struct packed {
    node_operation_t operation;
    logic [7:0] source;
    logic [7:0] target;
    logic fresh;
    logic count_down;
    logic [9:0] x_start;
    logic [9:0] x_end;
    logic [9:0] row;
    logic [10:0] length;
    logic [7:0] level;
    logic [7:0] parent_level;
    logic root;
  } node_command_t;

  typedef struct packed {
    logic [AREA_BITS-1:0] area;
    logic [AREA_BITS-1:0] creation;
    logic [9:0] x_min;
    logic [9:0] x_max;
    logic [9:0] y_min;
    logic [7:0] pending;
    logic [12:0] sum_low;
  } node_entry_t;

  typedef struct packed {
    logic [7:0] level;
    logic [7:0] parent_level;
    logic root;
    logic [9:0] y_max;
    node_entry_t entry;
  } judge_t;

endpackage
