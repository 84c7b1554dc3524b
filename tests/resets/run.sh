#!/usr/bin/env bash
# Reset tests against planted faults

# Each fault of tests/cases/reset_faults is applied to a copy of rtl/, and
# the bench tests named beside it must fail there. The same tests must pass
# on an unchanged copy. Every test runs at the design's clock period.
# THREADS runs that many simulations side by side (default 4). Logs go to
# build/resets/faults, or to RESETS_BUILD.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/reset_faults
work=${RESETS_BUILD:-$root/build/resets/faults}
threads=${THREADS:-4}
stuck="+fault_macro=u_zone.g_memory[1] +fault_word=100 +fault_bit=77 +fault_value=1"

# fault, then the plusargs of the test that must catch it
tests=(
  "clean|+test=bist_cuts"
  "clean|+test=start_cuts"
  "clean|+test=map_resets,status_cuts $stuck"
  "clean|+test=reset_access"
  "tap_map_edge|+test=map_resets $stuck"
  "tap_map_edge|+test=status_cuts $stuck"
  "tap_map_open|+test=map_resets $stuck"
  "drain_reset_missed|+test=bist_cuts"
  "start_sync_resets_low|+test=start_cuts"
  "trst_into_ingest|+test=reset_access"
)

checks=("${tests[@]}")

rm -rf "$work"
mkdir -p "$work"
cd "$root"

# clock period of the design file, as sign-off runs the bench
if ! period=$(tests/bench/period.sh); then
  echo "FAIL"
  exit 1
fi

# Copy the RTL for each fault, plant it and write its file list.
if ! tests/bench/files.sh "$work/files.f"; then
  echo "FAIL"
  exit 1
fi
for fault in $(printf '%s\n' "${tests[@]}" | cut -d'|' -f1 | sort -u); do
  mkdir -p "$work/$fault"
  cp -r rtl "$work/$fault/rtl"
  if [ "$fault" != clean ]; then
    if ! patch -p1 -s -d "$work/$fault" < "$cases/$fault.patch"; then
      echo "resets: $fault does not apply to rtl/"
      echo "FAIL"
      exit 1
    fi
    echo "resets: planted $fault ($(head -n 1 "$cases/$fault.patch"))"
  fi
  sed "s#^$root/rtl/#$work/$fault/rtl/#" "$work/files.f" > "$work/$fault/files.f"
done

# Run one check and leave its verdict in a file.
run_check() {
  local index=$1
  local fault=${checks[$index]%%|*}
  local plusargs=${checks[$index]#*|}
  local log=$work/check_$index.log
  local start=$EPOCHREALTIME
  read -r -a arguments <<< "$plusargs"
  tools/bench_sim.sh "$work/$fault/files.f" sfe_tb 1 sfe_top "${arguments[@]}" +period_ns=$period > "$log" 2>&1
  local seconds
  seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  local errors
  errors=$(grep -c '^ERROR' "$log")
  local verdict=fail
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  fi
  echo "$verdict $errors $seconds" > "$work/check_$index.verdict"
}

# Run the checks, THREADS at a time.
for index in "${!checks[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  echo "resets: starting ${checks[$index]}"
  SIM_THREADS=1 run_check "$index" &
done
wait

# Judge: the clean copy passes every test, and every fault fails its test.
failures=0
missed=()
for index in "${!checks[@]}"; do
  fault=${checks[$index]%%|*}
  plusargs=${checks[$index]#*|}
  at="at $period ns"
  read -r verdict errors seconds < "$work/check_$index.verdict" 2>/dev/null || verdict=missing
  first=$(grep -m 1 '^ERROR' "$work/check_$index.log" | cut -c1-160)
  held=no
  if [ "$fault" = clean ] && [ "$verdict" = pass ]; then
    held=yes
  elif [ "$fault" != clean ] && [ "$verdict" = fail ] && [ "$errors" -gt 0 ]; then
    held=yes
  fi
  if [ "$fault" != clean ] && [ "$held" = no ]; then
    missed+=("$fault")
  fi
  if [ "$verdict" = missing ]; then
    failures=$((failures + 1))
    echo "resets: FAIL $fault with ${plusargs%% *} $at: no verdict (log $work/check_$index.log)"
  elif [ "$held" = yes ] && [ "$fault" = clean ]; then
    echo "resets: PASS clean copy passes ${plusargs%% *} $at in $seconds s"
  elif [ "$held" = yes ]; then
    echo "resets: PASS $fault caught by ${plusargs%% *} $at with $errors errors in $seconds s: $first"
  else
    failures=$((failures + 1))
    echo "resets: FAIL $fault with ${plusargs%% *} $at: $verdict (log $work/check_$index.log)"
  fi
done

# A fault counts as caught when every test beside it fails.
faults=$(printf '%s\n' "${tests[@]}" | cut -d'|' -f1 | grep -vx clean | sort -u | wc -l)
uncaught=$(printf '%s\n' "${missed[@]}" | grep -v '^$' | sort -u | wc -l)
echo "resets: $((faults - uncaught)) of $faults planted faults caught at $period ns"
if [ "$failures" -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
