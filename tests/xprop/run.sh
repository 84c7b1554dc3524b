#!/usr/bin/env bash
# Four-state reset run

# Usage: tests/xprop/run.sh NAME [NETLIST...]
# Without netlists, the run takes the RTL of designs/sfe_top.json. With
# them, it takes the top's netlist and the partition's. Every register
# starts unknown, the inputs are known, and no control output may be unknown
# from the end of the minimum reset on.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:-}
shift || true
netlists=("$@")
build=$root/build/checks/xprop-$name

fail() {
  echo "xprop: $1"
  echo "FAIL"
  exit 1
}

if [ -z "$name" ]; then
  fail "no run name given"
fi
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    fail "no netlist $netlist"
  fi
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Cell models and file list
checks/cell_models.sh "$build/cells.v" || fail "no cell models"
{
  echo "$build/cells.v"
  for macro in fakeram7_64x256 fakeram_256x128 fakeregfile_64x64; do
    echo "$root/tb/models/$macro.v"
  done
  if [ "${#netlists[@]}" -eq 0 ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/sfe_top.json \
      | sed "s|^|$root/|" || exit 1
  else
    for netlist in "${netlists[@]}"; do
      echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
    done
  fi
  echo "$root/tests/xprop/xprop_tb.sv"
} > "$build/files.f" || fail "no file list"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$build/files.f"

# Reset from an unknown state
if [ "${#netlists[@]}" -eq 0 ]; then
  echo "xprop: $name, RTL of designs/sfe_top.json, log in $build/sim.log"
else
  echo "xprop: $name, ${netlists[*]}, log in $build/sim.log"
fi
start=$SECONDS
tools/bench_sim.sh "$build/files.f" xprop_tb 1 - > "$build/sim.log" 2>&1
status=$?
grep -E '^(xprop:|PASS|FAIL)' "$build/sim.log"
echo "xprop: simulation took $((SECONDS - start)) s"
last=$(grep -v '^- ' "$build/sim.log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "XPROP PASS" ]; then
  if [ "$last" != "XPROP FAIL" ]; then
    tail -n 20 "$build/sim.log"
  fi
  fail "$name failed (exit $status, log $build/sim.log)"
fi
echo "PASS"
