#!/usr/bin/env bash
# Bench runs in the four-state simulator

# Every run of the bench, as designs/sfe_top.json lists them, starts sfe_top
# from a random two-state state. BENCH_SEED sets the first seed (default 1),
# and BENCH_RUNS, a list of plusargs entries separated by ';', replaces the
# runs of the design file.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bench/sim
seed=${BENCH_SEED:-1}
passes=0
failures=0

mkdir -p "$build"
cd "$root"

# clock period of the design file, as sign-off runs the bench
if ! period=$(tests/bench/period.sh); then
  echo "FAIL"
  exit 1
fi

# file list
if ! tests/bench/files.sh "$build/files.f"; then
  echo "FAIL"
  exit 1
fi

# runs, each with the clock period that sign-off adds
runs=()
if [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sfe_top.json"))["bench"]["plusargs"]))')
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "bench: no runs listed"
  echo "FAIL"
  exit 1
fi

for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g')
  log=$build/$name.log
  read -r -a plusargs <<< "$run"
  echo "bench: $run, seed $seed"
  start=$EPOCHREALTIME
  tools/bench_sim.sh "$build/files.f" sfe_tb "$seed" sfe_top "${plusargs[@]}" +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { print end - start }')
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passes=$((passes + 1))
    printf 'bench: PASS %s in %.1f s %s\n' "$run" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failures=$((failures + 1))
    echo "bench: FAIL $run (exit $status, log $log)"
    grep -E 'ERROR|Error|error' "$log" | head -n 5
  fi
  seed=$((seed + 1))
done

echo "bench: $passes passed, $failures failed"
if [ "$failures" -eq 0 ] && [ "$passes" -gt 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
