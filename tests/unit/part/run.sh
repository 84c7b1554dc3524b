#!/usr/bin/env bash
# Partition unit bench

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/part

# UNIT_RTL replaces rtl/ with a copy, such as a mutant in the build folder
rtl=${UNIT_RTL:-$root/rtl}
jobs=${UNIT_JOBS:-4}
# shellcheck source=tests/unit/jobs.sh
source "$here/../jobs.sh"

# Compile the Verilator models without optimization, because each run lasts
# seconds and the compile takes minutes at the default level.
compile_flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

seeds=${PART_SEEDS:-1 2 3}
failures=0
passes=0

pass() {
  passes=$((passes + 1))
  echo "PASS  $1"
}

fail() {
  failures=$((failures + 1))
  echo "FAIL  $1"
}

finish() {
  echo "== $passes passed, $failures failed"
  if [ "$failures" -eq 0 ] && [ "$passes" -gt 0 ]; then
    echo "PASS"
    exit 0
  fi
  echo "FAIL"
  exit 1
}

mkdir -p "$build"

# kit cell models, read in place
if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME is not set, so the kit's cell models can't be found"
  finish
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  fail "missing kit cell models: $cells"
  finish
fi

design_files=(
  "$rtl/wrappers/sfe_clock_gate.sv"
  "$rtl/wrappers/sfe_memory_clock_gate.sv"
  "$rtl/wrappers/sfe_bist_collar.sv"
  "$rtl/wrappers/sfe_sram_64x256.sv"
  "$rtl/part/sfe_lane.sv"
  "$rtl/part/sfe_predicate.sv"
  "$rtl/part/sfe_sel_pack.sv"
  "$rtl/part/sfe_unpack.sv"
  "$rtl/part/sfe_page_buffer.sv"
  "$rtl/part/sfe_part.sv"
  "$root/tb/models/fakeram7_64x256.v"
  "$cells"
)

# Judge one log by its last bench line and the run's exit code. The
# simulators report a failed assertion in the design on their own, and exit
# with an error even where the bench then prints BENCH PASS.
judge() {
  local log=$1
  local status=$2
  local label=$3
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    pass "$label: $(grep -E 'steady page interval' "$log" | sed 's/part bench: //')"
  else
    fail "$label (exit $status, see $log)"
    grep -E 'ERROR' "$log" | head -n 5
  fi
}

# Write a copy of the package for each lane count. The package in rtl/
# keeps the chosen count.
for lanes in 4 5 6 7 8; do
  mkdir -p "$build/lanes$lanes"
  sed -E "s/parameter int LANES = [0-9]+;/parameter int LANES = $lanes;/" "$rtl/sfe_pkg.sv" \
    > "$build/lanes$lanes/sfe_pkg.sv"
  if ! grep -q "parameter int LANES = $lanes;" "$build/lanes$lanes/sfe_pkg.sv"; then
    fail "package copy for LANES = $lanes"
    finish
  fi
  printf '%s\n' "$build/lanes$lanes/sfe_pkg.sv" "${design_files[@]}" "$here/sfe_part_tb.sv" \
    > "$build/lanes$lanes/files.f"
done

# Build the two lane counts that the plan names in Verilator, and run every
# lane count in the four-state simulator beside the builds. The simulator
# is reached through a hook command, given as FOUR_STATE_SIM and called as
# HOOK FILELIST TOP SEED PLUSARGS...
verilator_lanes=(4 8)
for lanes in "${verilator_lanes[@]}"; do
  dir=$build/lanes$lanes/verilator
  mkdir -p "$dir"
  echo "build LANES $lanes"
  spawn "$dir/build.log" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 "${compile_flags[@]}" \
    -Mdir "$dir/obj" --top-module sfe_part_tb -f "$build/lanes$lanes/files.f"
done
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  for lanes in 4 5 6 7 8; do
    for seed in $seeds; do
      echo "run   four-state LANES $lanes seed $seed"
      spawn "$build/lanes$lanes/four_state_$seed.log" \
        timeout 600 $FOUR_STATE_SIM "$build/lanes$lanes/files.f" sfe_part_tb "$seed"
    done
  done
fi
wait

# Run the Verilator models.
for lanes in "${verilator_lanes[@]}"; do
  dir=$build/lanes$lanes/verilator
  if [ "$(exit_of "$dir/build.log")" -eq 0 ]; then
    for seed in $seeds; do
      echo "run   Verilator LANES $lanes seed $seed"
      spawn "$dir/run_$seed.log" timeout 600 "$dir/obj/Vsfe_part_tb" "+verilator+seed+$seed"
    done
  fi
done
wait

# Judge the runs in their order.
echo "== four-state simulator"
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  fail "four-state runs: FOUR_STATE_SIM is not set"
else
  for lanes in 4 5 6 7 8; do
    for seed in $seeds; do
      log=$build/lanes$lanes/four_state_$seed.log
      judge "$log" "$(exit_of "$log")" "four-state LANES $lanes seed $seed"
    done
  done
fi

echo "== Verilator"
for lanes in "${verilator_lanes[@]}"; do
  dir=$build/lanes$lanes/verilator
  if [ "$(exit_of "$dir/build.log")" -eq 0 ]; then
    for seed in $seeds; do
      judge "$dir/run_$seed.log" "$(exit_of "$dir/run_$seed.log")" "Verilator LANES $lanes seed $seed"
    done
  else
    fail "Verilator LANES $lanes (build failed, see $dir/build.log)"
  fi
done

finish
