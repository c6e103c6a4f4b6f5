#!/bin/sh
set -e
cd "$(dirname "$0")/.."

BUILD=build/bench
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
RUNS=${*:-"workload boundary backpressure lanes registers"}
PERIOD=${PERIOD_NS:-8.474}

mkdir -p $BUILD/log
verilator --binary --timing -Wno-fatal -j 2 -DFUNCTIONAL \
  --top-module clearwing_tb -Mdir $BUILD/obj \
  tb/clearwing_tb.sv \
  rtl/common/*.v rtl/shank/*.v rtl/top/*.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  > $BUILD/log/build.log 2>&1 || { grep -A3 "^%Error" $BUILD/log/build.log; exit 1; }

status=0
for run in $RUNS; do
  start=$(date +%s.%N)
  $BUILD/obj/Vclearwing_tb +test=$run +period_ns=$PERIOD > $BUILD/log/$run.log 2>&1 || true
  end=$(date +%s.%N)
  result=$(grep -E "^BENCH (PASS|FAIL)" $BUILD/log/$run.log | tail -1)
  printf "%-13s %6.1f s  %s\n" "$run" "$(echo "$end - $start" | bc)" "${result:-no result}"
  grep "^FIGURE" $BUILD/log/$run.log || true
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
