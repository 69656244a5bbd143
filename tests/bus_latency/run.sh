#!/usr/bin/env bash
# Bus latency check
set -u
cd "$(dirname "$0")/../.."

usage() {
  cat <<'EOF'
usage: tests/bus_latency/run.sh [--rtl DIR] [--sources FILE] [--netlist FILE --block FILE]
                                [--define NAME=VALUE]... [--expected-broadcast N] [--expected-partial N]
                                [--build DIR]
  --rtl DIR       take the design's RTL files from DIR in place of rtl/
  --sources FILE  take the design's sources from FILE, one a line: netlists and their cell models
  --netlist FILE  run the top's netlist with the kit's cell models, probed at its flops
  --block FILE    the partition's netlist, which the top's netlist instantiates
  --define        a macro for the bench
  --expected-*    latency in cycles that every position must show (default 3, as planned; 0 checks only the limit)
EOF
}

rtl_dir=rtl
sources=
netlist=
block=
defines=()
expected_broadcast=3
expected_partial=3
build=build/checks/bus_latency
timing=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --sources) sources=$2; timing=(--no-timing); shift 2 ;;
    --netlist) netlist=$2; timing=(--no-timing); shift 2 ;;
    --block) block=$2; shift 2 ;;
    --define) defines+=(--define "$2"); shift 2 ;;
    --expected-broadcast) expected_broadcast=$2; shift 2 ;;
    --expected-partial) expected_partial=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "bus latency FAIL: unknown argument $1"; exit 2 ;;
  esac
done

SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# List a netlist run's sources and probe its flops
if [ -n "$netlist" ]; then
  if [ -n "$sources" ] || [ -z "$block" ]; then
    echo "bus latency FAIL: --netlist needs --block and excludes --sources"
    exit 2
  fi
  if ! python3 tests/bus_latency/netlist_probes.py --netlist "$netlist" --out "$build/netlist_probes.svh"; then
    echo "bus latency FAIL: no probes in $netlist"
    exit 1
  fi
  sources=$build/sources.f
  {
    echo "+incdir+$build"
    echo "-DNETLIST_PROBES"
    echo "rtl/rossano_pkg.sv"
    echo "$block"
    echo "$netlist"
    echo "$CELLS/sg13g2_udp.v"
    echo "$CELLS/sg13g2_stdcell.v"
  } > "$sources"
fi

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
  echo "tests/bus_latency/bus_latency_tb.sv"
} > "$list"
missing=0
while read -r name; do
  case "$name" in -*|+*) continue ;; esac
  if [ ! -f "$name" ]; then
    echo "missing source $name"
    missing=1
  fi
done < "$list"
if [ $missing -ne 0 ]; then
  echo "bus latency FAIL: sources missing"
  exit 1
fi

# Run the bench in the simulator
log=$build/bus_latency.log
echo "bus latency: simulating $(grep -c -v '^[-+]' "$list") files from $list, log in $log"
start=$(date +%s.%N)
timeout 1800 tools/four_state.sh "${timing[@]}" "${defines[@]}" "$list" bus_latency_tb \
  +expected_broadcast="$expected_broadcast" +expected_partial="$expected_partial" > "$log" 2>&1
status=$?
seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")
grep -E "^(bus latency|cycle|partition|bus |broadcast |partial |ERROR|BUS LATENCY)" "$log"

# Pass only on the bench's own pass line and a clean exit
if [ $status -eq 0 ] && grep -q "^BUS LATENCY PASS" "$log" && ! grep -q "^ERROR" "$log"; then
  echo "bus latency PASS in $seconds s"
  exit 0
fi
if [ $status -eq 124 ]; then
  echo "simulation timed out"
fi
grep -i -E "error|fatal" "$log" | grep -v -E "^(ERROR|BUS LATENCY)" | head -10
echo "bus latency FAIL (exit $status) in $seconds s, see $log"
exit 1
