#!/usr/bin/env bash
# Top testbench runs that look inside the design
set -u
cd "$(dirname "$0")/.."

# These runs add tb/activity_monitor.sv and tb/drop_preset.sv to the top
# testbench. Both reach inside the design, which the sign-off bench may not.
# The activity monitor also runs in the sign-off configuration as an extra
# bench, which counts for coverage and mutants but not at a release; the drop
# preset deposits into the RTL's counters by name, so it builds only here.
BUILD=${BUILD:-build/tb_inside}
PERIOD_NS=7.2338
RUNS=(
  "+test=workload"
  "+test=strobe_min"
  "+test=backpressure +drop_preset=fffffff5"
  "+test=backpressure +drop_preset=fffefffd"
)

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
  echo "INSIDE CHECKS FAIL"
  exit 1
fi

# build once
mkdir -p "$BUILD/logs"
rm -f "$BUILD/obj/rossano_bf_tb"
echo "building the bench with the activity monitor and the drop preset in $BUILD"
if ! tools/two_state_build.sh --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL -DROSSANO_ACTIVITY --x-initial unique --x-assign unique \
    --top-module rossano_bf_tb -Mdir "$BUILD/obj" -o rossano_bf_tb \
    "${SOURCES[@]}" tb/activity_monitor.sv tb/drop_preset.sv \
    "$SRAM"/RM_IHPSG13_1P_{256x64,64x64,256x32,256x48}_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$CELLS"/sg13g2_udp.v "$CELLS"/sg13g2_stdcell.v \
    > "$BUILD/logs/build.log" 2>&1; then
  grep -E "^%Error" "$BUILD/logs/build.log" | head -20
  echo "build failed, see $BUILD/logs/build.log"
  echo "INSIDE CHECKS FAIL"
  exit 1
fi

# Run each; a run passes with BENCH PASS and ACTIVITY PASS and no error.
passed=0
failed=0
for run in "${RUNS[@]}"; do
  read -r -a plusargs <<< "$run"
  name=$(echo "${run//+/}" | tr ' =' '_-')
  log="$BUILD/logs/$name.log"
  "$BUILD/obj/rossano_bf_tb" "${plusargs[@]}" +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && grep -q "^ACTIVITY PASS" "$log" \
      && ! grep -q -E "^BENCH FAIL|^ACTIVITY FAIL|^ERROR|%Error" "$log"; then
    passed=$((passed + 1))
    printf "%-45s PASS  %s\n" "$run" "$(grep -E '^ACTIVITY PASS|^drop counters' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "%-45s FAIL  see %s\n" "$run" "$log"
    grep -E "^ERROR|%Error|FAIL" "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "INSIDE CHECKS FAIL"
  exit 1
fi
echo "INSIDE CHECKS PASS"
