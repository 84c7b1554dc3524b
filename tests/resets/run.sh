#!/usr/bin/env bash
# Reset tests against planted faults

# Each fault of tests/cases/reset_faults is applied to a copy of rtl/, and
# the bench tests named beside it must fail there. The same tests must pass
# on an unchanged copy. Every test runs at the design's clock period and at
# 1 ns. THREADS runs that many simulations side by side (default 4). Logs go
# to build/resets/faults.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/reset_faults
work=$root/build/resets/faults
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

# Misses at the design's period, which must occur as listed
# The bench places its start and drain cuts by times that suit a 1 ns
# clock. At 833.333 ps its trst_n cut at cycle 0 of the start transfer comes
# before the first clk edge after the start bit, so no run starts where the
# bench expects one, and its rst_n cut in the drain no longer finds the
# planted fault (design review, V1). Every test also runs on a 1 ns clock,
# where these hold.
listed=(
  "clean|design|+test=start_cuts"
  "drain_reset_missed|design|+test=bist_cuts"
)

# Each test runs at the design's period and at 1 ns
checks=()
for test in "${tests[@]}"; do
  checks+=("${test%%|*}|design|${test#*|}" "${test%%|*}|1|${test#*|}")
done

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
  local rest=${checks[$index]#*|}
  local run_period=${rest%%|*}
  local plusargs=${rest#*|}
  local log=$work/check_$index.log
  local start=$EPOCHREALTIME
  read -r -a arguments <<< "$plusargs"
  if [ "$run_period" = design ]; then
    run_period=$period
  fi
  tools/bench_sim.sh "$work/$fault/files.f" sfe_tb 1 sfe_top "${arguments[@]}" +period_ns=$run_period > "$log" 2>&1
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

# Judge: the clean copy passes every test, and every fault fails its test,
# but for the listed misses, which must still miss.
failures=0
for index in "${!checks[@]}"; do
  fault=${checks[$index]%%|*}
  rest=${checks[$index]#*|}
  label=${rest%%|*}
  plusargs=${rest#*|}
  at="at $period ns"
  if [ "$label" != design ]; then
    at="at $label ns"
  fi
  read -r verdict errors seconds < "$work/check_$index.verdict" 2>/dev/null || verdict=missing
  first=$(grep -m 1 '^ERROR' "$work/check_$index.log" | cut -c1-160)
  held=no
  if [ "$fault" = clean ] && [ "$verdict" = pass ]; then
    held=yes
  elif [ "$fault" != clean ] && [ "$verdict" = fail ] && [ "$errors" -gt 0 ]; then
    held=yes
  fi
  is_listed=no
  for entry in "${listed[@]}"; do
    if [ "$entry" = "${checks[$index]}" ]; then
      is_listed=yes
    fi
  done
  if [ "$verdict" = missing ]; then
    failures=$((failures + 1))
    echo "resets: FAIL $fault with ${plusargs%% *} $at: no verdict (log $work/check_$index.log)"
  elif [ "$is_listed" = yes ] && [ "$held" = no ]; then
    echo "resets: LISTED MISS $fault with ${plusargs%% *} $at: $verdict, $errors errors in $seconds s ${first:+: $first}"
  elif [ "$is_listed" = yes ]; then
    failures=$((failures + 1))
    echo "resets: FAIL $fault with ${plusargs%% *} $at is listed as a miss but held; take it off the list"
  elif [ "$held" = yes ] && [ "$fault" = clean ]; then
    echo "resets: PASS clean copy passes ${plusargs%% *} $at in $seconds s"
  elif [ "$held" = yes ]; then
    echo "resets: PASS $fault caught by ${plusargs%% *} $at with $errors errors in $seconds s: $first"
  else
    failures=$((failures + 1))
    echo "resets: FAIL $fault with ${plusargs%% *} $at: $verdict (log $work/check_$index.log)"
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "resets: ${#listed[@]} listed misses at $period ns"
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
