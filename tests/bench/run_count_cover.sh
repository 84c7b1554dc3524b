#!/usr/bin/env bash
# Count word cover of the bench runs

# Runs every bench run of designs/sfe_top.json on the RTL, with the seeds of
# run_sim.sh, and prints for each the values of u_align.count_word that it
# reached, and judges nothing. The bench checks the value through the
# column order of the order test, and run_count_faults.sh shows that an
# inverted bit of it fails that run. COVER_BUILD moves its files.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${COVER_BUILD:-$root/build/bench/count_cover}
seed=${BENCH_SEED:-1}
failures=0

mkdir -p "$build"
cd "$root"

# clock period of the design file, as sign-off runs the bench
if ! period=$(tests/bench/period.sh); then
  echo "FAIL"
  exit 1
fi

# file list with the cover bound in
if ! tests/bench/files.sh "$build/files.f"; then
  echo "FAIL"
  exit 1
fi
echo "$root/tests/bench/count_word_cover.sv" >> "$build/files.f"

# runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sfe_top.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "count_cover: no runs listed"
  echo "FAIL"
  exit 1
fi

for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g')
  log=$build/$name.log
  read -r -a plusargs <<< "$run"
  tools/bench_sim.sh "$build/files.f" sfe_tb "$seed" sfe_top "${plusargs[@]}" +period_ns=$period > "$log" 2>&1
  status=$?
  cover=$(grep -h '^COVER count_word [0-9]' "$log")
  last=$(grep -v '^- ' "$log" | grep -v '^COVER' | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$cover" ]; then
    failures=$((failures + 1))
    echo "count_cover: FAIL $run, seed $seed (exit $status, log $log)"
  else
    echo "count_cover: $run, seed $seed: ${cover#COVER count_word }"
  fi
  seed=$((seed + 1))
done

if [ "$failures" -ne 0 ]; then
  echo "count_cover: $failures runs failed"
  echo "FAIL"
  exit 1
fi
echo "PASS"
