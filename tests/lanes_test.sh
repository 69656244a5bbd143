#!/usr/bin/env bash
# Both testbenches at the other lane counts
set -u
cd "$(dirname "$0")/.."

# every accepted lane count but the package's own
default=$(python3 -c 'from model import rossano_pkg; print(rossano_pkg.LANES)')
root=${BUILD_ROOT:-build/lanes}
top_cases=(workload strobe_min strobe_below reset_mid backpressure resteer srp tables rounding cancel reset_stop queue_stop queue_hold)
top_runs=(workload strobe_min strobe_below reset_mid backpressure resteer srp tables rounding cancel reset_mid:test_mode reset_stop:test_mode queue_stop:first_reset=4 queue_hold)
partition_runs=(workload strobe_min tables reset_mid pass grid_half overrun full_scale)
expected=0
passed=0
failed=0

# Add the closing line of one bench script to the counts
count() {
  local log=$1
  local runs=$2
  local summary
  summary=$(tail -n 1 "$log")
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "no result in $log"
    failed=$((failed + runs))
  fi
}

for lanes in 3 4 5; do
  [ "$lanes" = "$default" ] && continue
  folder=$root/lanes$lanes
  mkdir -p "$folder"
  expected=$((expected + ${#top_runs[@]} + ${#partition_runs[@]}))

  # generate the model's cases at this lane count
  echo "lanes $lanes: generating cases in $folder/cases"
  if ! python3 tests/gen_top_cases.py --lanes "$lanes" --out "$folder/cases" "${top_cases[@]}" \
      || ! python3 tests/gen_partition_cases.py --lanes "$lanes" --out "$folder/cases"; then
    echo "lanes $lanes: case generation failed"
    failed=$((failed + ${#top_runs[@]} + ${#partition_runs[@]}))
    continue
  fi

  # build and run both benches at this lane count
  echo "lanes $lanes: top testbench"
  LANES=$lanes CASES=$folder/cases BUILD=$folder/top tests/run_bench.sh "${top_runs[@]}" \
    | tee "$folder/top.log"
  count "$folder/top.log" ${#top_runs[@]}
  echo "lanes $lanes: partition testbench"
  LANES=$lanes CASES=$folder/cases BUILD=$folder/partition tests/run_partition_bench.sh "${partition_runs[@]}" \
    | tee "$folder/partition.log"
  count "$folder/partition.log" ${#partition_runs[@]}
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq $expected ]
