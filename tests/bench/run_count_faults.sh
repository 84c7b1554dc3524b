#!/usr/bin/env bash
# Match count faults against the bench

# Plants one inverted bit at a time in count_word, page_count or rate_count
# of a copy of rtl/top/sfe_align.sv, and runs on each copy the runs of
# designs/sfe_top.json that hold the order test. It passes when the clean
# copy passes them and every fault fails one. Arguments name the faults as
# SIGNAL:BIT (default: every bit of the three), and BIT "none" plants an
# edit that inverts nothing. COUNT_FAULTS_BUILD moves the files, and THREADS
# (default 4) sets how many copies run at once.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${COUNT_FAULTS_BUILD:-$root/build/bench/count_faults}
seed=${BENCH_SEED:-1}
threads=${THREADS:-4}

mkdir -p "$build"
cd "$root"

# clock period of the design file, as sign-off runs the bench
if ! period=$(tests/bench/period.sh); then
  echo "FAIL"
  exit 1
fi

# faults to plant
faults=("$@")
if [ "${#faults[@]}" -eq 0 ]; then
  for bit in 0 1 2 3 4 5 6; do
    faults+=("count_word:$bit")
  done
  for signal in page_count rate_count; do
    for bit in 0 1 2 3 4 5 6 7 8 9; do
      faults+=("$signal:$bit")
    done
  done
fi

# runs that hold the order test
mapfile -t runs < <(python3 - <<'PY'
import json
for run in json.load(open("designs/sfe_top.json"))["bench"]["plusargs"]:
    tests = run.split()[0].removeprefix("+test=").split(",")
    if "order" in tests:
        print(run)
PY
)
if [ "${#runs[@]}" -eq 0 ]; then
  echo "count_faults: no run of designs/sfe_top.json holds the order test"
  echo "FAIL"
  exit 1
fi
echo "count_faults: runs ${runs[*]}, seed $seed, ${#faults[@]} faults, $threads at once"

if ! tests/bench/files.sh "$build/files.f"; then
  echo "FAIL"
  exit 1
fi

# Plant one fault in a copy (none for "clean") and run the runs on it. The
# result file holds the verdict and the first error line.
trial() {
  local name=$1
  local fault=$2
  local dir=$build/$name
  local log
  local status
  local last
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/top/sfe_align.sv "$dir/sfe_align.sv"
  if [ "$fault" != clean ]; then
    if ! tclsh tests/faults/count_bit_inverted.tcl "${fault%%:*}" "${fault#*:}" "$dir/sfe_align.sv" > "$dir/plant.log" 2>&1; then
      echo "error|$(tail -n 1 "$dir/plant.log")" > "$dir/result"
      return
    fi
  fi
  sed "s|^$root/rtl/top/sfe_align.sv\$|$dir/sfe_align.sv|" "$build/files.f" > "$dir/files.f"
  if ! grep -qx "$dir/sfe_align.sv" "$dir/files.f"; then
    echo "error|the file list names no rtl/top/sfe_align.sv" > "$dir/result"
    return
  fi
  for index in "${!runs[@]}"; do
    log=$dir/run$index.log
    read -r -a plusargs <<< "${runs[$index]}"
    SIM_THREADS=1 tools/bench_sim.sh "$dir/files.f" sfe_tb "$seed" sfe_top "${plusargs[@]}" +period_ns=$period > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      echo "fail|$(grep -m 1 -E '^ERROR|error' "$log" | cut -c 1-150)" > "$dir/result"
      return
    fi
  done
  echo "pass|" > "$dir/result"
}

# report one trial as it ends
report() {
  local name=$1
  local verdict
  local detail
  IFS='|' read -r verdict detail < "$build/$name/result"
  if [ "$name" != clean ]; then
    case $verdict in
      fail) verdict=caught ;;
      pass) verdict=missed ;;
    esac
  fi
  printf 'count_faults: %-16s %-7s %s\n' "$name" "$verdict" "$detail"
}

# the clean copy first, then the faults, a few at a time
trial clean clean
report clean
names=()
for fault in "${faults[@]}"; do
  name=${fault/:/_}
  names+=("$name")
  (trial "$name" "$fault"; echo "count_faults: $name done") &
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
done
wait
for name in "${names[@]}"; do
  report "$name"
done

# verdict: the clean copy passes, and every fault fails a run
IFS='|' read -r clean_verdict _ < "$build/clean/result"
missed=0
for name in "${names[@]}"; do
  IFS='|' read -r verdict _ < "$build/$name/result"
  if [ "$verdict" != fail ]; then
    missed=$((missed + 1))
  fi
done
echo "count_faults: clean copy $clean_verdict, $((${#names[@]} - missed)) of ${#names[@]} faults caught"
if [ "$clean_verdict" = pass ] && [ "$missed" -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
