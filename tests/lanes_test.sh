#!/usr/bin/env bash
# Top testbench at 3 and 5 lanes
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
for lanes in 3 5; do
  cases=build/tb_top/lanes$lanes/cases

  # generate the expected vectors of the model at this lane count
  echo "lanes $lanes: generating cases"
  if ! python3 tests/gen_top_cases.py --lanes "$lanes" --out "$cases" workload tables; then
    echo "lanes $lanes: case generation failed"
    failed=$((failed + 2))
    continue
  fi

  # build and run the RTL at this lane count
  LANES=$lanes CASES=$cases tests/run_bench.sh workload tables | tee "build/tb_top/lanes$lanes.log"
  summary=$(tail -n 1 "build/tb_top/lanes$lanes.log")
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "lanes $lanes: no result"
    failed=$((failed + 2))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 4 ]
