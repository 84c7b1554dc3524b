#!/usr/bin/env bash
# Bench run from an unknown start

# Runs +test=unknown_start in the four-state simulator at the design's clock
# period, with every register of the design and of the memory models
# unknown at time zero. From +known_from_ns on, no output and no memory
# clock or command may read unknown, and the first bitmap and the first
# BIST result must read as expected. With a patch of tests/cases/ as its
# argument, the script plants it in a copy of rtl/ and requires the run to
# fail there. BENCH_RTL names another folder for rtl/, and
# UNKNOWN_START_BUILD moves the logs (default build/bench/unknown_start).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNKNOWN_START_BUILD:-$root/build/bench/unknown_start}
patch_file=${1:-}
known_from=120

rm -rf "$build"
mkdir -p "$build"
cd "$root"

# clock period of the design file, as sign-off runs the bench
if ! period=$(tests/bench/period.sh); then
  echo "FAIL"
  exit 1
fi

# Plant the patch in a copy of the RTL.
sources=${BENCH_RTL:-$root/rtl}
if [ -n "$patch_file" ]; then
  if [ ! -f "$patch_file" ]; then
    echo "unknown_start: no patch $patch_file"
    echo "FAIL"
    exit 1
  fi
  mkdir -p "$build/planted"
  cp -r "$sources" "$build/planted/rtl"
  if ! patch -p1 -s -d "$build/planted" < "$patch_file"; then
    echo "unknown_start: $patch_file does not apply"
    echo "FAIL"
    exit 1
  fi
  echo "unknown_start: planted $(head -n 1 "$patch_file")"
  sources=$build/planted/rtl
fi
if ! BENCH_RTL=$sources tests/bench/files.sh "$build/files.f"; then
  echo "FAIL"
  exit 1
fi

# Run from all unknown, with no random start.
log=$build/sim.log
echo "unknown_start: RTL in $sources, clk period $period ns, log $log"
start=$EPOCHREALTIME
tools/bench_sim.sh "$build/files.f" sfe_tb 1 - +test=unknown_start +known_from_ns=$known_from +period_ns=$period > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
grep -E '^\[[0-9]+\] (unknown start|first BIST run|tap monitor)' "$log"
passed=no
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  passed=yes
fi

# Judge: the RTL passes, a planted fault fails.
if [ -z "$patch_file" ] && [ "$passed" = yes ]; then
  echo "unknown_start: passed in $seconds s"
  echo "PASS"
  exit 0
fi
if [ -n "$patch_file" ] && [ "$passed" = no ]; then
  echo "unknown_start: planted fault caught in $seconds s (exit $status), first errors:"
  grep -E '^ERROR' "$log" | head -n 3
  echo "PASS"
  exit 0
fi
if [ -z "$patch_file" ]; then
  echo "unknown_start: failed in $seconds s (exit $status), first errors:"
  grep -E '^ERROR' "$log" | head -n 5
else
  echo "unknown_start: the planted fault was not caught"
fi
echo "FAIL"
exit 1
