#!/bin/sh
# Usage: run_regression.sh STEP BUILD ROOT JOBS RUN[:KEY:COMMAND]...
# Runs the bench built in BUILD on each RUN, JOBS at a time, from ROOT, whose
# tests/cases holds the case files. A run that fails at command COMMAND of its
# case, while KEY is a row of signoff/pending, counts as a listed miss.
set -u
cd "$(dirname "$0")/.."
STEP=$1
BUILD=$2
ROOT=$3
JOBS=$4
shift 4
PENDING=$(pwd)/signoff/pending
case $BUILD in /*) ;; *) BUILD=$(pwd)/$BUILD;; esac
BIN=$BUILD/obj/Vclearwing_tb
LOGS=${REGRESSION_LOGS:-$BUILD/log}
PERIOD=${PERIOD_NS:-8.474}
LIMIT=${REGRESSION_TIMEOUT:-600}

if [ ! -x "$BIN" ]; then
  echo "$STEP: FAIL, no bench at $BIN"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "$STEP: FAIL, no run given"
  exit 1
fi
mkdir -p "$LOGS"

# CASE FILES
# A run with a case file missing is not started, since the bench would read an empty memory.
missing=""
for spec in "$@"; do
  name=${spec%%:*}
  rm -f "$LOGS/$name.log" "$LOGS/$name.status"
  for suffix in cmd smp evt; do
    [ -f "$ROOT/tests/cases/$name.$suffix" ] || missing="$missing $name.$suffix"
  done
done

# RUNS
# Each run leaves its log and a line of exit status and seconds.
export BIN LOGS PERIOD LIMIT ROOT
for spec in "$@"; do
  name=${spec%%:*}
  case " $missing " in *" $name."*) ;; *) echo "$name";; esac
done | xargs -P "$JOBS" -I NAME sh -c '
  cd "$ROOT"; start=$(date +%s)
  timeout "$LIMIT" "$BIN" +verilator+seed+1 +test=NAME +period_ns="$PERIOD" > "$LOGS/NAME.log" 2>&1
  echo "$? $(($(date +%s) - start))" > "$LOGS/NAME.status"'

# VERDICTS
passed=0
listed=0
failed=0
listed_runs=""
for spec in "$@"; do
  name=${spec%%:*}
  key=$name
  check=""
  case "$spec" in *:*)
    key=${spec#*:}
    case "$key" in *:*) check=${key#*:}; key=${key%%:*};; esac;;
  esac
  status=1
  seconds=0
  [ -f "$LOGS/$name.status" ] && read status seconds < "$LOGS/$name.status"
  result=$(grep -E "^BENCH (PASS|FAIL)" "$LOGS/$name.log" 2>/dev/null | tail -n 1)
  rows=$(grep -c "^$key " "$PENDING")
  files=$(for file in $missing; do case $file in "$name".*) printf ' %s' "$file";; esac; done)
  if [ -n "$files" ]; then
    verdict="failed, not run, no case file$files in $ROOT/tests/cases"
  else
    case "$result" in
      "BENCH PASS")
        if [ "$rows" -gt 0 ]; then
          verdict="failed, it passes but signoff/pending still lists $key"
        else
          verdict=passed
        fi;;
      "BENCH FAIL $name: command $check: "*)
        if [ "$rows" -gt 0 ] && [ -n "$check" ]; then
          verdict="listed miss ($key, command $check)"
        else
          verdict=failed
        fi;;
      "BENCH FAIL"*)
        if [ "$rows" -gt 0 ] && [ -n "$check" ]; then
          verdict="failed, not at its listed check, command $check ($key)"
        elif [ "$rows" -gt 0 ]; then
          verdict="failed, $key names no check for a listed miss"
        else
          verdict=failed
        fi;;
      *)
        verdict="failed, no BENCH PASS or FAIL line (exit status $status)";;
    esac
  fi
  case "$verdict" in
    passed) passed=$((passed + 1));;
    listed*) listed=$((listed + 1)); listed_runs="$listed_runs $name ($key)";;
    *) failed=$((failed + 1));;
  esac
  echo "$STEP: $name $verdict, $seconds s"
  [ -z "$result" ] || [ "$result" = "BENCH PASS" ] || echo "    $result"
  grep "^FIGURE" "$LOGS/$name.log" 2>/dev/null | sed 's/^/    /'
done

echo "$STEP: $passed passed, $listed listed misses (signoff/pending), $failed failed"
if [ $failed -gt 0 ]; then
  exit 1
fi
if [ $listed -gt 0 ]; then
  echo "$STEP: LISTED MISS,$listed_runs"
fi
exit 0
