#!/usr/bin/env python3
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests/unit/periphery"
BUILD = ROOT / "build/periphery/mutants"

# name, test, file, text, replacement
FAULTS = [
    ("window_short", "config", "config_sync.sv",
     "localparam int STABLE_CYCLES = 6;", "localparam int STABLE_CYCLES = 2;"),
    ("no_width_clamp", "config", "config_sync.sv",
     "result.width = 11'd16;", "result.width = value.width;"),
    ("no_toggle_on_reset_exit", "config", "config_ring.sv",
     "if (update || !started) begin", "if (update) begin"),
    ("one_stage_reset_sync", "config", "reset_sync.sv",
     "test_mode ? rst_n : stage[1]", "test_mode ? rst_n : stage[0]"),
    ("config_at_pop", "pixel_input", "pixel_input.sv",
     "assign opening_config = start_pending ? start_config : config_held;",
     "assign opening_config = config_held;"),
    ("ready_ignores_skid", "pixel_input", "pixel_input.sv",
     "pix_tready <= enable && !skid_valid_next;", "pix_tready <= enable;"),
    ("tuser_error_missed", "pixel_input", "pixel_input.sv",
     "|| (frame_open && head_user)", ""),
    ("skid_dropped", "output_stream", "output_stream.sv",
     "skid_valid <= 1'b1;", "skid_valid <= 1'b0;"),
    ("tdo_on_rising_edge", "tap_bist", "jtag_tap.sv",
     "always_ff @(negedge tck or negedge trst_n) begin",
     "always_ff @(posedge tck or negedge trst_n) begin"),
    ("wrong_idcode", "tap_bist", "jtag_tap.sv", "32'h15D3_E001", "32'h15D3_E003"),
    ("bist_skips_descending", "tap_bist", "engine_bist.sv",
     "descending = (element == 3'd3) || (element == 3'd4);", "descending = 1'b0;"),
    ("no_read_enable", "sram", "sram_2p_256x32.sv",
     ".A_REN(read_enable),", ".A_REN(1'b0),"),
    ("gate_without_latch", "clock_gate", "clock_gate.sv",
     "  sg13g2_slgcp_1 u_cell (\n    .CLK(clk),\n    .GATE(enable),\n    .SCE(test_enable),\n    .GCLK(gated_clk)\n  );",
     "  assign gated_clk = clk && (enable || test_enable);"),
]


def main():
    selected = set(sys.argv[1:])
    unnoticed = []
    for name, test, file_name, text, replacement in FAULTS:
        if selected and name not in selected:
            continue
        rtl = BUILD / name / "rtl"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree(ROOT / "rtl", rtl)
        path = rtl / file_name
        source = path.read_text()
        if source.count(text) != 1:
            print(f"{name}: text to change not found once in {file_name}")
            unnoticed.append(name)
            continue
        path.write_text(source.replace(text, replacement))
        env = dict(os.environ, RTL_DIR=str(rtl), BUILD_DIR=str(BUILD / name), RUN_TIMEOUT="120")
        result = subprocess.run([str(HERE / "run.sh"), test], env=env,
                                capture_output=True, text=True)
        first_failure = next((line for line in result.stdout.splitlines() if "FAIL" in line), "")
        if result.returncode == 0:
            print(f"{name}: NOT NOTICED by {test}")
            unnoticed.append(name)
        else:
            print(f"{name}: {test} fails ({first_failure.strip()})")
    if unnoticed:
        print("unnoticed: " + " ".join(unnoticed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
