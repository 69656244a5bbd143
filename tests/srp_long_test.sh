#!/usr/bin/env bash
# Frame power over nominal and longest frames
set -u
cd "$(dirname "$0")/.."

# The case holds about 3,000 samples, so it is generated here and not kept.
root=${BUILD_ROOT:-build/tb_top}
cases=$root/long/cases
echo "generating srp_long"
if ! python3 tests/gen_top_cases.py --out "$cases" srp_long; then
  echo "case generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi
CASES=$cases BUILD=$root/long tests/run_bench.sh srp_long
