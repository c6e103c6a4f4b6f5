#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

NAME=register_port
RTL=${RTL:-rtl}
SEED=${1:-${SEED:-1}}
case "$RTL" in
  rtl) BUILD=build/unit/$NAME ;;
  build/unit/*) BUILD=$(dirname "$RTL") ;;
  *) echo "RTL must be rtl or a copy under build/unit"; exit 1 ;;
esac

# BUILD
mkdir -p $BUILD
start=$(date +%s)
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module ${NAME}_tb -Mdir $BUILD/obj \
  $RTL/common/cw_reset_sync.v $RTL/common/cw_sync2.v $RTL/top/reset_control.v \
  $RTL/top/reg_port_reg.v $RTL/top/reg_port_core.v $RTL/top/register_block.v \
  $RTL/shank/shank_counter.v $RTL/shank/shank_config.v \
  tb/unit/$NAME/${NAME}_tb.sv \
  > $BUILD/build.log 2>&1 || { grep -A3 "%Error" $BUILD/build.log; exit 1; }
built=$(date +%s)

# RUN
# Every register starts from a random value drawn from the seed.
timeout 300 $BUILD/obj/V${NAME}_tb +seed=$SEED +verilator+seed+$SEED +verilator+rand+reset+2 \
  > $BUILD/run.log 2>&1 || true
finish=$(date +%s)
grep -v "^- " $BUILD/run.log || true
echo "build $((built - start)) s, run $((finish - built)) s"
last=$(grep -v "^- " $BUILD/run.log | tail -1)
[ "$last" = "UNIT PASS $NAME" ]
