#!/usr/bin/env bash
# Partition testbench runs

set -u
cd "$(dirname "$0")/.."

# Build at the package's lane count unless LANES names another.
defines=()
if [ -n "${LANES:-}" ]; then
  lanes=$LANES
  defines=(-DROSSANO_LANES="$lanes")
else
  lanes=$(python3 -c 'from model import rossano_pkg; print(rossano_pkg.LANES)')
fi

# case folder, build folder and runs from the caller
cases=${CASES:-tests/cases}
build=${BUILD:-build/tb_part/lanes$lanes}
runs=(workload strobe_min tables reset_mid pass grid_half overrun full_scale)
[ $# -gt 0 ] && runs=("$@")
period_ns=7.2338
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# take the partition sources from its design description
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/beam_partition.json"))["files"]))')
if [ ${#rtl[@]} -eq 0 ]; then
  echo "no sources found in designs/beam_partition.json"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# build the bench with the kit's SRAM and clock-gate models
mkdir -p "$build"
rm -f "$build/obj/Vbeam_partition_tb"
echo "building the partition testbench at $lanes lanes in $build/obj"
start=$(date +%s%N)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    "${defines[@]}" \
    --top-module beam_partition_tb -Mdir "$build/obj" \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v \
    "${rtl[@]}" tb/beam_partition_tb.sv >"$build/build.log" 2>&1 \
    || [ ! -x "$build/obj/Vbeam_partition_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $((($(date +%s%N) - start) / 1000000)) ms"

# run each case from the project root
passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s%N)
  "$build/obj/Vbeam_partition_tb" +test="$run" +cases="$cases" +period_ns=$period_ns >"$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  verdict=$(grep -v '^- \|^%\|^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-10s pass  %6d ms  %s\n' "$run" "$milliseconds" "$(grep -m 1 '^partials:' "$log")"
  else
    failed=$((failed + 1))
    printf '%-10s FAIL  %6d ms  see %s\n' "$run" "$milliseconds" "$log"
    grep -m 5 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done
echo "all runs took $((($(date +%s%N) - total_start) / 1000000)) ms"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
