#!/bin/sh
# Usage: four_state.sh WORK rtl [RTL_DIR]
#        four_state.sh WORK netlist TOP_NETLIST PARTITION_NETLIST
# Exits 1 when a control output is unknown and 2 when the check cannot run.

cd "$(dirname "$0")/../.."
WORK=$1
SOURCE=$2
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
STDCELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIMIT=${FOUR_STATE_TIMEOUT:-120}

cannot_run() {
  echo "four_state: FAIL, cannot run: $1"
  exit 2
}

[ -n "$WORK" ] || cannot_run "no work folder given"
command -v iverilog >/dev/null && command -v vvp >/dev/null || cannot_run "iverilog or vvp not found"
mkdir -p "$WORK" || cannot_run "cannot make $WORK"
SRAMS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
       $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
       $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# SOURCES
case "$SOURCE" in
  rtl)
    RTL_DIR=${3:-.}
    FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
      cannot_run "cannot read design.json"
    SOURCES=""
    for file in $FILES; do
      SOURCES="$SOURCES $RTL_DIR/$file"
    done
    MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    RUN_NS=10000
    ;;
  netlist)
    SOURCES="$3 $4"
    [ -n "$3" ] && [ -n "$4" ] || cannot_run "a netlist run needs the top's and the partition's netlist"
    # Cells from Liberty: the kit's flop primitives update Q without a delay,
    # so a flop behind a deeper clock tree would see its neighbour's new state.
    yosys -q -p "read_liberty -ignore_miss_func $STDCELL_LIB; write_verilog -noattr $WORK/cells.v" \
      > "$WORK/cells.log" 2>&1 || cannot_run "yosys could not read $STDCELL_LIB (log $WORK/cells.log)"
    MODELS="$WORK/cells.v checks/scan_flush/clock_gates.v"
    # A flat netlist runs about 100 times slower, so its run is shorter
    RUN_NS=2500
    ;;
  *)
    cannot_run "source must be rtl or netlist, not '$SOURCE'"
    ;;
esac
for file in $SOURCES $SRAMS; do
  [ -f "$file" ] || cannot_run "$file not found"
done

# BUILD
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$WORK/four_state.vvp" -s four_state_tb \
  checks/four_state/four_state_tb.v $SOURCES $MODELS $SRAMS > "$WORK/build.log" 2>&1 ||
  cannot_run "iverilog failed (log $WORK/build.log)"

# RUN
timeout "$LIMIT" vvp -n "$WORK/four_state.vvp" +run_ns=$RUN_NS > "$WORK/run.log" 2>&1
status=$?
end=$(date +%s)
grep -E "^(MISS|four_state)" "$WORK/run.log"
[ $status -eq 124 ] && cannot_run "vvp timed out after $LIMIT s (log $WORK/run.log)"
[ $status -eq 0 ] || cannot_run "vvp failed with status $status (log $WORK/run.log)"
echo "four_state: $SOURCE, build and run $((end - start)) s"
result=$(grep -E "^four_state: (PASS|FAIL)" "$WORK/run.log" | tail -1)
case "$result" in
  "four_state: PASS") exit 0 ;;
  "four_state: FAIL"*) exit 1 ;;
  *) cannot_run "no result in $WORK/run.log" ;;
esac
