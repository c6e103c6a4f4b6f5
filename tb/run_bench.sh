#!/bin/sh
set -e
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/bench}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
RUNS=${*:-"workload boundary backpressure lanes"}
PERIOD=${PERIOD_NS:-8.474}

# BUILD
# Options follow the sign-off bench build, so that run times compare.
mkdir -p $BUILD/log
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module clearwing_tb -Mdir $BUILD/obj \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  rtl/common/*.v rtl/shank/*.v rtl/top/*.v \
  tb/clearwing_tb.sv \
  > $BUILD/log/build.log 2>&1 || { grep -A3 "^%Error" $BUILD/log/build.log; exit 1; }
[ -z "${BENCH_BUILD_ONLY:-}" ] || exit 0

# RUNS
status=0
total=0
for run in $RUNS; do
  start=$(date +%s.%N)
  $BUILD/obj/Vclearwing_tb +verilator+seed+1 +test=$run +period_ns=$PERIOD > $BUILD/log/$run.log 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  result=$(grep -E "^BENCH (PASS|FAIL)" $BUILD/log/$run.log | tail -1)
  printf "%-13s %6.1f s  %s\n" "$run" "$seconds" "${result:-no result}"
  grep "^FIGURE" $BUILD/log/$run.log || true
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
printf "%-13s %6.1f s\n" "total" "$total"
exit $status
