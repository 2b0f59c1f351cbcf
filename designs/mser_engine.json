{
  "top": "mser_engine",
  "files": [
    "rtl/mser_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/closure_scan.sv",
    "rtl/engine_bist.sv",
    "rtl/label_writer.sv",
    "rtl/line_buffer.sv",
    "rtl/merge_unit.sv",
    "rtl/mser_engine.sv",
    "rtl/node_table.sv",
    "rtl/output_stream.sv",
    "rtl/pixel_input.sv",
    "rtl/priority_index.sv",
    "rtl/region_filter.sv",
    "rtl/run_detector.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/upper_scan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "siderite_mser_tb",
    "files": [
      "rtl/config_ring.sv",
      "rtl/config_sync.sv",
      "rtl/jtag_tap.sv",
      "rtl/reset_sync.sv",
      "rtl/siderite_mser.sv",
      "rtl/sync_2ff.sv",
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
    ],
    "instance": "dut.g_engine[0].u_engine"
  },
  "spec": "doc/specification.rst",
  "model": "model/mser_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mser_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
