{
  "top": "siderite_mser",
  "files": [
    "rtl/mser_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/closure_scan.sv",
    "rtl/config_ring.sv",
    "rtl/config_sync.sv",
    "rtl/engine_bist.sv",
    "rtl/jtag_tap.sv",
    "rtl/label_writer.sv",
    "rtl/line_buffer.sv",
    "rtl/merge_unit.sv",
    "rtl/mser_engine.sv",
    "rtl/node_table.sv",
    "rtl/output_stream.sv",
    "rtl/pixel_input.sv",
    "rtl/priority_index.sv",
    "rtl/region_filter.sv",
    "rtl/reset_sync.sv",
    "rtl/run_detector.sv",
    "rtl/siderite_mser.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/upper_scan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "siderite_mser_tb",
    "files": [
      "tb/sram_bench_pkg.sv",
      "tb/siderite_mser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 200,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scene",
      "+test=backpressure +seed=2",
      "+test=config",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=overflow",
      "+test=sizes",
      "+test=directed +seed=3",
      "+test=random +seed=4",
      "+test=tap",
      "+test=tap +sram_fault=stuck:0.u_line_ram:100:37:1,coupling:1.u_node_bank1:200:3:rise:17:30:0,stuck:2.u_run_ram:255:0:0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mser_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "mser_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/siderite_mser/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scene_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
