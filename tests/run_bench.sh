#!/usr/bin/env bash
# Top testbench runs under Verilator
set -u
cd "$(dirname "$0")/.."

# Build at the package's lane count unless LANES names another.
DEFINES=()
if [ -n "${LANES:-}" ]; then
  DEFINES=(-DROSSANO_LANES="$LANES")
else
  LANES=$(python3 -c 'from model import rossano_pkg; print(rossano_pkg.LANES)')
fi

# case folders and build folder
CASES=${CASES:-tests/cases}
BUILD=${BUILD:-build/tb_top/lanes$LANES}
PERIOD_NS=7.2338

# runs named on the command line, else all
RUNS=("$@")
if [ ${#RUNS[@]} -eq 0 ]; then
  RUNS=(workload strobe_min strobe_below reset_mid backpressure resteer srp tables rounding cancel reset_mid:test_mode reset_stop:test_mode)
fi

SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# take the RTL and bench file lists from the design description
mapfile -t SOURCES < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
if [ ${#SOURCES[@]} -eq 0 ]; then
  echo "no sources found in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# build once
mkdir -p "$BUILD/logs"
rm -f "$BUILD/obj/rossano_bf_tb"
echo "building the bench at $LANES lanes in $BUILD"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL "${DEFINES[@]}" \
    --top-module rossano_bf_tb -Mdir "$BUILD/obj" -o rossano_bf_tb \
    "${SOURCES[@]}" \
    "$SRAM"/RM_IHPSG13_1P_{256x64,64x64,256x32,256x48}_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$CELLS"/sg13g2_udp.v "$CELLS"/sg13g2_stdcell.v \
    > "$BUILD/logs/build.log" 2>&1; then
  grep -E "^%Error" "$BUILD/logs/build.log" | head -20
  echo "build failed, see $BUILD/logs/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# run each case
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  # A run named case:flag adds +flag, as in reset_mid:test_mode.
  case_name=${run%%:*}
  extra=()
  if [ "$case_name" != "$run" ]; then
    extra=("+${run#*:}")
  fi
  log="$BUILD/logs/${run/:/_}.log"
  start=$(date +%s.%N)
  "$BUILD/obj/rossano_bf_tb" +test="$case_name" +cases="$CASES/top_$case_name" "${extra[@]}" \
    +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E "^- |^FIGURE " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-20s PASS  %6.2f s  %s\n" "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "%-20s FAIL  %6.2f s  see %s\n" "$run" "$seconds" "$log"
    grep -E "^ERROR" "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
