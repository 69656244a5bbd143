#!/usr/bin/env bash
# Four-state simulator run
set -u

usage() {
  cat >&2 <<'EOF'
usage: tools/four_state.sh [options] FILES.f TOP [+plusarg ...]
  --seed N           seed of the run (default 1)
  --random-start S   start the registers of --random-module from random two-state values, seed S
  --random-module M  module whose instances, with everything below them, start at random
  --no-timing        leave out the cells' timing paths and checks (netlists)
  --threads N        threads for building and running (default 2)
  --define NAME[=V]  define a macro
The exit code is the simulator's, non-zero on $error, a failed assertion or a build error.
EOF
}

# options
seed=1
threads=2
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --random-start) extra+=("--two-state=random:$2"); shift 2 ;;
    --random-module) extra+=(--two-state-module "$2"); shift 2 ;;
    --no-timing) extra+=(-nospecify); shift ;;
    --threads) threads=$2; shift 2 ;;
    --define) extra+=("-D$2"); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "four_state.sh: unknown option $1" >&2; usage; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  usage
  exit 2
fi
files=$1
top=$2
shift 2

# Hold the run to two processors, since the simulator starts more threads than it is given.
# SIM_CPUS names others; the default takes the last two that this shell may use.
cpus=${SIM_CPUS:-$(python3 -c 'import os; print(",".join(str(c) for c in sorted(os.sched_getaffinity(0))[-2:]))')}

# Compile and run at once
exec taskset -c "$cpus" poppy sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" \
  "${extra[@]}" "$@"
