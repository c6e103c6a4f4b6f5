#!/bin/sh
# Usage: tb/unit/parameters/run.sh [seed], with RTL=<folder holding common/ and shank/>.
set -e
cd "$(dirname "$0")/../../.."

NAME=parameters
RTL=${RTL:-rtl}
SEED=${1:-${SEED:-1}}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=build/unit/$NAME
OBJ=$BUILD/obj
if [ "$RTL" != rtl ]; then
  OBJ=$BUILD/obj-$(basename "$RTL")
fi

# BUILD
mkdir -p $OBJ
start=$(date +%s)
verilator --binary --timing -j 2 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O1" \
  --top-module ${NAME}_tb -Mdir $OBJ \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $RTL/common/*.v $RTL/shank/*.v \
  tb/unit/$NAME/${NAME}_tb.sv \
  > $OBJ/build.log 2>&1 || { grep -A3 "^%Error" $OBJ/build.log; echo "UNIT FAIL $NAME: build"; exit 1; }
built=$(date +%s)

# RUN
# Registers and memories start from random values drawn from the seed.
timeout 120 $OBJ/V${NAME}_tb +verilator+seed+$SEED +verilator+rand+reset+2 +verilator+quiet +seed=$SEED > $OBJ/run.log 2>&1 || true
grep -v "^- " $OBJ/run.log | grep -v "^UNIT " | tail -4
echo "build $((built - start)) s, run $(($(date +%s) - built)) s"
if [ "$(grep -v '^- ' $OBJ/run.log | tail -1)" != "UNIT PASS $NAME" ]; then
  echo "UNIT FAIL $NAME"
  exit 1
fi
echo "UNIT PASS $NAME"
