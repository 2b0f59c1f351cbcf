#!/usr/bin/env bash
# Builds the engine testbench in Verilator and runs it on case files.
# Usage: run.sh [CASE.memh ...], with GAP, STALL and SEED as percentages and seed.
# Rate survey: make_cases.py --scenes N --seed S --out FILE (or --stripes) and run.sh FILE
# print each frame's pixels a run and pixels a kilocycle.
# rate_survey.py runs the binary built here on natural-scene frames, one frame at a time.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/engine
build=${BUILD_DIR:-$root/build/engine}
rtl=$root/rtl
jobs=4

: "${PDK_ROOT:?PDK_ROOT must point to the process kits}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

engine=($rtl/mser_pkg.sv $rtl/clock_gate.sv $rtl/sram_2p_256x32.sv $rtl/sram_1p_256x64.sv
  $rtl/engine_bist.sv $rtl/pixel_input.sv $rtl/output_stream.sv
  $rtl/run_detector.sv $rtl/line_buffer.sv $rtl/priority_index.sv $rtl/upper_scan.sv $rtl/label_writer.sv $rtl/merge_unit.sv
  $rtl/node_table.sv $rtl/closure_scan.sv $rtl/region_filter.sv $rtl/mser_engine.sv)
kit=($cells/sg13g2_stdcell.v $cells/sg13g2_udp.v -DFUNCTIONAL
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

mkdir -p $build/obj
# the kit models have specify blocks and timescales that the RTL lacks
verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-DECLFILENAME \
  --timescale 1ns/1ps --assert --Mdir $build/obj --top-module engine_tb \
  "${engine[@]}" "${kit[@]}" $here/engine_tb.sv >$build/build.log 2>&1 \
  || { grep -E "%Error" $build/build.log | head -20; echo "BUILD FAILED"; exit 1; }

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  python3 $here/make_cases.py --out $build/directed.memh >$build/directed.txt
  cases=($build/directed.memh)
fi

status=0
for case in "${cases[@]}"; do
  log=$build/$(basename $case .memh).log
  if $build/obj/Vengine_tb +case=$case +gap=${GAP:-0} +stall=${STALL:-0} +seed=${SEED:-1} \
      +engine=${ENGINE:-0} \
      >$log 2>&1 && grep -q "^ENGINE PASS" $log; then
    grep -E "pixels (per|a) kilocycle|ENGINE PASS" $log
  else
    grep -E "FAILED|FAIL|unexpected|missing|end beat|Error|fatal" $log | head -20
    echo "FAILED $case (see $log)"
    status=1
  fi
done
exit $status
