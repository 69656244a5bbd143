#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=${CI_OUT:-build/ci}
mkdir -p "$OUT"
# The sign-off configurations read the flow's results under build/
BUILD_ROOT=build
passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -n 20 "$OUT/$name.log" | sed 's/^/   | /'
  fi
}

# Demand a given verdict line from the sign-off command
signoff_step() {
  local log=$1
  shift
  signoff "$@" | tee "$log"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# The design's sources: the locked RTL, model and benches with the patches of eco/ applied
SOURCE=$BUILD_ROOT/rossano_bf/src
step source make source LEVEL=rossano_bf BUILD_ROOT=$BUILD_ROOT

# Model and benches, the top's extra benches among them
step model bash -c "cd $SOURCE && python3 -m pytest -q tests/test_model.py"
step partition_bench signoff_step "$OUT/partition_bench.verdict" run signoff/beam_partition.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_partition"
step top_bench signoff_step "$OUT/top_bench.verdict" run signoff/rossano_bf.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_top"
step lanes env BUILD_ROOT="$PWD/$BUILD_ROOT/lanes" bash "$SOURCE/tests/lanes_test.sh"
step inside_checks make inside-checks LEVEL=rossano_bf BUILD_ROOT=$BUILD_ROOT THREADS="$THREADS"
step figures python3 tests/figures/run.py --source "$SOURCE" --build "$BUILD_ROOT/figures"

# Partition flow to placement, equivalence and early sign-off
step check_selftest make check-selftest LEVEL=beam_partition BUILD_ROOT=$BUILD_ROOT THREADS="$THREADS"
step partition_flow make ci-flow LEVEL=beam_partition BUILD_ROOT=$BUILD_ROOT THREADS="$THREADS"

# Top constraints on its synthesized netlist, with the partition's views
# CI runs no sign-off of the partition's layout, so its views take the flow's nominal extraction here.
# make signoff, outside CI, times them on the sign-off run's extraction of each corner.
step partition_views make gds views LEVEL=beam_partition BUILD_ROOT=$BUILD_ROOT THREADS="$THREADS" VIEW_PARASITICS=flow
step top_synth make synth LEVEL=rossano_bf BUILD_ROOT=$BUILD_ROOT THREADS="$THREADS"
step top_early signoff_step "$OUT/top_early.verdict" run signoff/rossano_bf.toml \
  --early $BUILD_ROOT/rossano_bf/synth.v -j "$THREADS" --out "$OUT/signoff_top_early"

# The partition's final layout, its checks and its chains
# The top's flow to GDS and the checks of both final layouts run in make signoff.
step partition_final make hold-buffers check-final check-selftest-final LEVEL=beam_partition BUILD_ROOT=$BUILD_ROOT THREADS="$THREADS"
step partition_netlist make netlist-checks LEVEL=beam_partition BUILD_ROOT=$BUILD_ROOT THREADS="$THREADS"

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
