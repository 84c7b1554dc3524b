#!/usr/bin/env bash
# Unit benches of every unit

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
export UNIT_BUILD=$build

# The four-state runs go through the simulator hook of tools/ unless
# FOUR_STATE_SIM names another.
export FOUR_STATE_SIM=${FOUR_STATE_SIM:-$root/tools/unit_sim.sh}

# Share the threads among the three scripts, which run side by side. A
# script starts as many builds and runs at once as its share, each on one
# thread. The top's builds are the longest, so it gets half.
threads=${THREADS:-4}
scripts=(test_logic/run_tests.sh part/run.sh top/run_tests.sh)
declare -A shares=([test_logic]=$((threads / 4)) [part]=$((threads / 4)) [top]=$((threads / 2)))

mkdir -p "$build"
echo "unit: $threads threads, logs in $build"

# Fail at once where Verilator is missing
if ! command -v verilator > /dev/null; then
  echo "unit: verilator is not installed"
  echo "unit: FAIL"
  exit 1
fi
echo "unit: $(verilator --version)"

# Start every script
declare -A pids
for script in "${scripts[@]}"; do
  name=${script%%/*}
  log=$build/$name.log
  if [ ! -x "$here/$script" ]; then
    echo "missing or not executable: tests/unit/$script" > "$log"
    continue
  fi
  jobs=${shares[$name]}
  if [ "$jobs" -lt 1 ]; then
    jobs=1
  fi
  echo "unit: start $name, $jobs jobs at once"
  UNIT_JOBS=$jobs "$here/$script" > "$log" 2>&1 &
  pids[$name]=$!
done

# Judge each by its exit code and its last line
failed=""
for script in "${scripts[@]}"; do
  name=${script%%/*}
  log=$build/$name.log
  status=1
  if [ -n "${pids[$name]:-}" ]; then
    wait "${pids[$name]}"
    status=$?
  fi
  grep -E '^(PASS|FAIL)  |FIGURE' "$log" | sed "s/^/unit: $name: /"
  last=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ] && [ "$last" = PASS ]; then
    echo "unit: $name PASS"
  else
    echo "unit: $name FAIL (exit $status, see $log)"
    tail -n 2 "$log" | sed "s/^/unit: $name: /"
    failed="$failed $name"
  fi
done

if [ -n "$failed" ]; then
  echo "unit: FAIL at$failed"
  exit 1
fi
echo "unit: PASS"
