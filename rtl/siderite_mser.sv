module siderite_mser
  import mser_pkg::*;
#(
  parameter int ENGINES = mser_pkg::ENGINE_COUNT
) (
  input logic clk,
  input logic rst_n,
  input logic [8*ENGINES-1:0] pix_tdata,
  input logic [ENGINES-1:0] pix_tvalid,
  input logic [ENGINES-1:0] pix_tlast,
  input logic [ENGINES-1:0] pix_tuser,
  output logic [ENGINES-1:0] pix_tready,
  output logic [64*ENGINES-1:0] out_tdata,
  output logic [ENGINES-1:0] out_tvalid,
  output logic [ENGINES-1:0] out_tlast,
  input logic [ENGINES-1:0] out_tready,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic [7:0] ring_din,
  input logic ring_shift,
  input logic ring_update,
  output logic [7:0] ring_dout,
  input logic tck,
  input logic tms,
  input logic tdi,
  input logic trst_n,
  output logic tdo,
  input logic test_mode,
  input logic scan_en,
  input logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic engine_rst_n;
  logic ring_synced_rst_n;
  config_t [ENGINES-1:0] ring_held_config;
  logic ring_held_toggle;
  config_t [ENGINES-1:0] config_held;
  logic config_loaded;
  logic bist_start;
  logic [ENGINES-1:0] bist_done;
  logic [ENGINES-1:0] bist_pass;

  // resets
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .synced_rst_n(engine_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .synced_rst_n(ring_synced_rst_n)
  );

  // configuration ring and its crossing
  config_ring #(
    .ENGINES(ENGINES)
  ) u_config_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_synced_rst_n),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .held_config(ring_held_config),
    .held_toggle(ring_held_toggle)
  );

  config_sync #(
    .ENGINES(ENGINES)
  ) u_config_sync (
    .clk(clk),
    .rst_n(engine_rst_n),
    .held_config(ring_held_config),
    .held_toggle(ring_held_toggle),
    .config_held(config_held),
    .config_loaded(config_loaded)
  );

  // test access port
  jtag_tap #(
    .ENGINES(ENGINES)
  ) u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .clk(clk),
    .rst_n(engine_rst_n),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

  // engines
  for (genvar n = 0; n < ENGINES; n++) begin : g_engine
    mser_engine u_engine (
      .clk(clk),
      .rst_n(engine_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[ENGINE_SCAN_CHAINS*n +: ENGINE_SCAN_CHAINS]),
      .scan_out(scan_out[ENGINE_SCAN_CHAINS*n +: ENGINE_SCAN_CHAINS]),
      .pix_tdata(pix_tdata[8*n +: 8]),
      .pix_tvalid(pix_tvalid[n]),
      .pix_tlast(pix_tlast[n]),
      .pix_tuser(pix_tuser[n]),
      .pix_tready(pix_tready[n]),
      .out_tdata(out_tdata[64*n +: 64]),
      .out_tvalid(out_tvalid[n]),
      .out_tlast(out_tlast[n]),
      .out_tready(out_tready[n]),
      .config_held(config_held[n]),
      .config_loaded(config_loaded),
      .bist_start(bist_start),
      .bist_done(bist_done[n]),
      .bist_pass(bist_pass[n])
    );
  end

  // The top's own chains follow the engines' and are stitched after
  // placement, which drives these scan_out bits and reads their scan_in.
  assign scan_out[SCAN_CHAINS-1:ENGINE_SCAN_CHAINS*ENGINES] = '0;

endmodule
