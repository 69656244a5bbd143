#!/usr/bin/env bash
# Frame power over nominal and longest frames
set -u
cd "$(dirname "$0")/.."

# The case holds about 3,000 samples, so it is generated here and not kept.
cases=build/tb_top/long/cases
echo "generating srp_long"
if ! python3 tests/gen_top_cases.py --out "$cases" srp_long; then
  echo "case generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi
CASES=$cases BUILD=build/tb_top/lanes4 tests/run_bench.sh srp_long
