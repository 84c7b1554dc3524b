#!/usr/bin/env bash
# Workload run at four lanes

# The bench's workload run on a copy of the RTL whose package sets LANES to
# 4, the lowest lane count that the plan accepts. The page interval must stay
# at 32 cycles or less.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bench/lanes4
limit=32.0

mkdir -p "$build"
cd "$root"

# clock period of the design file, as sign-off runs the bench
if ! period=$(tests/bench/period.sh); then
  echo "FAIL"
  exit 1
fi

fail() {
  echo "lanes4: $1"
  echo "FAIL"
  exit 1
}

# package copy with four lanes
echo "lanes4: package with LANES = 4 in $build"
sed -E 's/parameter int LANES = [0-9]+;/parameter int LANES = 4;/' rtl/sfe_pkg.sv > "$build/sfe_pkg.sv"
grep -q 'parameter int LANES = 4;' "$build/sfe_pkg.sv" || fail "no LANES parameter found in rtl/sfe_pkg.sv"
tests/bench/files.sh "$build/files.f" "$build/sfe_pkg.sv" || fail "no file list"

# workload from an idle start
echo "lanes4: workload run"
tools/bench_sim.sh "$build/files.f" sfe_tb 1 - +test=workload +period_ns=$period > "$build/workload.log" 2>&1
status=$?
last=$(grep -v '^- ' "$build/workload.log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/workload.log"; then
  grep -E 'ERROR' "$build/workload.log" | head -n 5
  fail "workload run failed (exit $status, log $build/workload.log)"
fi

# the figure against its limit
interval=$(awk '$1 == "FIGURE" && $2 == "page_interval_cycles" { print $3 }' "$build/workload.log" | tail -n 1)
[ -n "$interval" ] || fail "the run printed no page interval"
echo "lanes4: page interval $interval cycles, limit $limit"
if awk -v value="$interval" -v limit="$limit" 'BEGIN { exit !(value + 0 <= limit + 0) }'; then
  echo "PASS"
  exit 0
fi
fail "page interval $interval is over $limit cycles"
