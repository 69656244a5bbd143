#!/usr/bin/env bash
# Reset check from unknown and random start states
set -u
cd "$(dirname "$0")/../.."

usage() {
  cat <<'EOF'
usage: tests/reset_x/run.sh [--rtl DIR] [--sources FILE] [--seeds "1 2 3"] [--build DIR]
  --rtl DIR       take the design's RTL files from DIR in place of rtl/
  --sources FILE  take the design's sources from FILE, one a line: netlists and their cell models
  --seeds LIST    seeds of the random two-state starts
EOF
}

rtl_dir=rtl
sources=
seeds="1 2 3"
build=build/checks/reset_x
timing=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --sources) sources=$2; timing=(--no-timing); shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "reset X FAIL: unknown argument $1"; exit 2 ;;
  esac
done

SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# List the design, the kit's models and the bench
list=$build/files.f
{
  echo "--timescale 1ns/1ps"
  echo "-DFUNCTIONAL"
  if [ -n "$sources" ]; then
    cat "$sources"
  else
    python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl_dir"
  fi
  for size in 256x64 64x64 256x32 256x48; do
    echo "$SRAM/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  if [ -z "$sources" ]; then
    echo "$CELLS/sg13g2_udp.v"
    echo "$CELLS/sg13g2_stdcell.v"
  fi
  echo "tests/reset_x/reset_x_tb.sv"
} > "$list"
missing=0
while read -r name; do
  case "$name" in -*) continue ;; esac
  if [ ! -f "$name" ]; then
    echo "missing source $name"
    missing=1
  fi
done < "$list"
if [ $missing -ne 0 ]; then
  echo "reset X FAIL: sources missing"
  exit 1
fi

# Run from an unknown start, then from each random start
runs=(unknown)
for seed in $seeds; do
  runs+=("random$seed")
done
failed=0
reference=
reference_run=
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  options=("${timing[@]}")
  if [ "$run" != unknown ]; then
    options+=(--seed "${run#random}" --random-start "${run#random}" --random-module rossano_bf)
  fi
  start=$(date +%s.%N)
  timeout 1800 tools/four_state.sh "${options[@]}" "$list" reset_x_tb > "$log" 2>&1
  status=$?
  seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")
  if [ "$run" = unknown ]; then
    sed -n '/^reset from/,/^  partial_out tag while valid/p' "$log"
  fi
  signature=$(sed -n 's/^SIGNATURE \([0-9a-f]*\)$/\1/p' "$log")
  summary=$(grep -E "^checked [0-9]" "$log")

  # The first passing run's signature is the reference: every start must give the same outputs after reset
  verdict=FAIL
  reason=
  if [ $status -eq 0 ] && grep -q "^RESET X PASS" "$log" && ! grep -q "^ERROR" "$log" && [ -n "$signature" ]; then
    verdict=PASS
    if [ -z "$reference" ]; then
      reference=$signature
      reference_run=$run
    elif [ "$signature" != "$reference" ]; then
      verdict=FAIL
      reason="outputs after reset differ from run $reference_run (signature $reference)"
    fi
  fi
  printf "%-10s %s  %6s s  signature %s  %s\n" "$run" "$verdict" "$seconds" "${signature:--}" "$summary"
  if [ $verdict = FAIL ]; then
    failed=$((failed + 1))
    [ -n "$reason" ] && echo "    $reason"
    [ $status -eq 124 ] && echo "    simulation timed out"
    grep -E "^ERROR|error:" "$log" | head -8 | sed 's/^/    /'
    echo "    see $log"
  fi
done

seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $total_start" | bc)")
if [ $failed -eq 0 ]; then
  echo "reset X PASS: ${#runs[@]} runs in $seconds s"
  exit 0
fi
echo "reset X FAIL: $failed of ${#runs[@]} runs failed, $seconds s"
exit 1
