#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/periphery
build=${BUILD_DIR:-$root/build/periphery}
rtl=${RTL_DIR:-$root/rtl}
jobs=4

: "${PDK_ROOT:?PDK_ROOT must point to the process kits}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

kit_cells=($cells/sg13g2_stdcell.v $cells/sg13g2_udp.v)
kit_srams=(-DFUNCTIONAL
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
periphery=($rtl/mser_pkg.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/clock_gate.sv
  $rtl/sram_2p_256x32.sv $rtl/sram_1p_256x64.sv $rtl/engine_bist.sv
  $rtl/pixel_input.sv $rtl/output_stream.sv
  $rtl/config_ring.sv $rtl/config_sync.sv $rtl/jtag_tap.sv $rtl/siderite_mser.sv
  $here/mser_engine_stub.sv)

sources() {
  case $1 in
    clock_gate) echo $rtl/clock_gate.sv ${kit_cells[@]} ;;
    sram) echo $rtl/sram_2p_256x32.sv $rtl/sram_1p_256x64.sv ${kit_srams[@]} ;;
    output_stream) echo $rtl/mser_pkg.sv $rtl/output_stream.sv ;;
    pixel_input) echo $rtl/mser_pkg.sv $rtl/pixel_input.sv ;;
    config|tap_bist) echo ${periphery[@]} ${kit_cells[@]} ${kit_srams[@]} ;;
    tap_bist_engine) echo -DENGINE_CORE $rtl/mser_pkg.sv $(ls $rtl/*.sv | grep -v mser_pkg.sv) ${kit_cells[@]} ${kit_srams[@]} ;;
    *) echo "unknown test $1" >&2; return 1 ;;
  esac
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(clock_gate sram output_stream pixel_input config tap_bist tap_bist_engine)
fi

failed=()
for test in "${tests[@]}"; do
  files=$(sources $test)
  mdir=$build/$test
  bench=${test%_engine}
  mkdir -p $mdir
  # the kit models have specify blocks and timescales that the RTL lacks
  if ! verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal \
      -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-DECLFILENAME \
      --timescale 1ns/1ps ${ENGINES:+-GENGINES=$ENGINES} --Mdir $mdir --top-module ${bench}_tb \
      $files $here/${bench}_tb.sv >$mdir/build.log 2>&1; then
    echo "BUILD FAILED $test (see $mdir/build.log)"
    failed+=($test)
    continue
  fi
  seed=${SEED:-1}
  if timeout ${RUN_TIMEOUT:-300} $mdir/V${bench}_tb +verilator+seed+$seed >$mdir/run.log 2>&1 && grep -q "^PASS $bench" $mdir/run.log; then
    grep -E "^(PASS|clean|corrupted|random|window)" $mdir/run.log
  else
    grep -E "FAIL|Error|fatal" $mdir/run.log | head -20
    echo "FAILED $test (see $mdir/run.log)"
    failed+=($test)
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
