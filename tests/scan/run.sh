#!/usr/bin/env bash
# Scan shift run

# Usage: tests/scan/run.sh LEVEL CHAIN_FILE NETLIST...
# LEVEL is part or top. The chain file is the stitch's scan_chains.tsv of
# that level, and the netlists are the level's own and, for the top, the
# partition's. The chain lengths are measured in the netlist and compared
# with the file's.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-}
chain_file=${2:-}
shift 2 || true
netlists=("$@")
build=$root/build/checks/scan-$level

fail() {
  echo "scan: $1"
  echo "FAIL"
  exit 1
}

case $level in
  part) chain_count=6 ;;
  top) chain_count=24 ;;
  *) fail "level must be part or top, not '$level'" ;;
esac
if [ ! -f "$chain_file" ]; then
  fail "no chain file '$chain_file': the level has not been stitched yet"
fi
if [ "${#netlists[@]}" -eq 0 ]; then
  fail "no netlist given"
fi
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    fail "no netlist $netlist: the level's layout has not been run yet"
  fi
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Sum each chain's length and take its parity from the chain file
# A lockup latch shifts no bit, so it adds no length.
echo "scan: $level, chains from $chain_file"
awk -F'\t' -v count="$chain_count" -v out="$build/expect.txt" '
  NR == 1 {
    if ($0 != "chain\tposition\tinstance\tkind\tlength\tx_um\ty_um\tinverted") {
      print "scan: unexpected header in the chain file: " $0
      bad = 1
      exit
    }
    next
  }
  NF != 8 || $1 !~ /^[0-9]+$/ || $5 !~ /^[0-9]+$/ || $8 !~ /^[01]$/ || $4 !~ /^(scan|lockup|partition|end)$/ {
    print "scan: line " NR " not understood: " $0
    bad = 1
    exit
  }
  {
    if ($1 != chain && $1 != chain + 1) {
      print "scan: line " NR " starts chain " $1 " after chain " chain
      bad = 1
      exit
    }
    chain = $1
    seen[chain] = 1
    if ($4 != "lockup") {
      length_of[chain] += $5
    }
    parity[chain] = $8
  }
  END {
    if (bad) {
      exit 1
    }
    chains = 0
    for (k in seen) {
      chains++
    }
    if (chains != count) {
      print "scan: the chain file has " chains " chains, not " count
      exit 1
    }
    for (k = 0; k < count; k++) {
      if (!(k in seen)) {
        print "scan: chain " k " is missing from the chain file"
        exit 1
      }
      printf "%d %d %d\n", k, length_of[k], parity[k] > out
    }
  }
' chain="0" "$chain_file" || fail "the chain file could not be read"

# Cell models and file list
checks/cell_models.sh "$build/cells.v" || fail "no cell models"
{
  echo "$build/cells.v"
  for macro in fakeram7_64x256 fakeram_256x128 fakeregfile_64x64; do
    echo "$root/tb/models/$macro.v"
  done
  for netlist in "${netlists[@]}"; do
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
  done
  echo "$root/tests/scan/scan_dut_$level.sv"
  echo "$root/tests/scan/scan_tb.sv"
} > "$build/files.f"

# Shift every chain
echo "scan: simulating ${netlists[*]}, log in $build/sim.log"
start=$SECONDS
tools/bench_sim.sh "$build/files.f" scan_tb 1 - +expect="$build/expect.txt" > "$build/sim.log" 2>&1
status=$?
grep -E '^(scan:|PASS|FAIL)' "$build/sim.log"
echo "scan: simulation took $((SECONDS - start)) s"
last=$(grep -v '^- ' "$build/sim.log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  if [ "$last" != "SCAN FAIL" ]; then
    tail -n 20 "$build/sim.log"
  fi
  fail "$level shift failed (exit $status, log $build/sim.log)"
fi
echo "PASS"
