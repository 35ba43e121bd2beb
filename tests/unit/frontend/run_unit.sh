#!/bin/sh
# builds and runs the front end unit benches; BUILD sets the build folder, CASES the case folder
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-/tmp/teq_frontend_unit}
CASES=${CASES:-tests/cases/frontend_unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS="rtl/clk_gate.sv tests/netlist/sequential_cells.v"
MODELS="$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
VFLAGS="--binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"
mkdir -p "$BUILD"
cd "$ROOT"

build() {
  top=$1
  shift
  verilator $VFLAGS --top-module "$top" -Mdir "$BUILD/obj_$top" -o "$top" "$@" > "$BUILD/build_$top.log" 2>&1 \
    || { tail -20 "$BUILD/build_$top.log"; exit 1; }
}

build tb_adc_top $CELLS rtl/clk_sync.sv rtl/adc_capture.sv rtl/adc_receive.sv rtl/adc_top.sv tests/unit/frontend/tb_adc_top.sv
build tb_samp_top $CELLS rtl/teq_pkg.sv rtl/mem_sp.sv rtl/samp_top.sv $MODELS tests/unit/frontend/tb_samp_top.sv
build tb_fe_top $CELLS rtl/teq_pkg.sv rtl/clk_sync.sv rtl/mem_sp.sv rtl/mem_dp.sv rtl/samp_top.sv rtl/fe_*.sv $MODELS \
  tests/unit/frontend/tb_fe_top.sv

python3 tests/unit/frontend/make_cases.py "$CASES"
python3 tests/unit/frontend/check_adc.py "$BUILD"
"$BUILD/obj_tb_samp_top/tb_samp_top" +case="$CASES/samp" +log="$BUILD/samp.log" > /dev/null
python3 tests/unit/frontend/check_samp.py "$BUILD/samp.log"
# every case runs, and the script fails at the end if any of them failed
status=0
for case in doppler drift pullin first_order; do
  "$BUILD/obj_tb_fe_top/tb_fe_top" +case="$CASES/$case" +log="$BUILD/fe_$case.log" > /dev/null
  python3 tests/unit/frontend/check_fe.py "$CASES/$case" "$BUILD/fe_$case.log" || { echo "FAIL fe case $case"; status=1; }
done
exit $status
