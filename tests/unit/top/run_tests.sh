#!/usr/bin/env bash
# Top-level unit benches

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/top

# UNIT_RTL replaces rtl/ with a copy, such as a mutant in the build folder
rtl=${UNIT_RTL:-$root/rtl}
jobs=${UNIT_JOBS:-4}
# shellcheck source=tests/unit/jobs.sh
source "$here/../jobs.sh"

# Compile the Verilator models without optimization, because each run lasts
# seconds and the compile takes minutes at the default level.
compile_flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

failures=0
passes=0
only=${1:-}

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
# The reset synchronizer instantiates an inverter and an AND-OR cell of the
# kit, so the combinational models are read beside the sequential ones.
if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME is not set, so the kit's cell models can't be found"
  finish
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=(
  "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    fail "missing kit cell models: $file"
    finish
  fi
done

wrappers=(
  "$rtl/wrappers/sfe_sync.sv"
  "$rtl/wrappers/sfe_reset_sync.sv"
  "$rtl/wrappers/sfe_clock_gate.sv"
  "$rtl/wrappers/sfe_memory_clock_gate.sv"
  "$rtl/wrappers/sfe_pipe.sv"
  "$rtl/wrappers/sfe_bist_collar.sv"
  "$rtl/wrappers/sfe_sram_64x256.sv"
  "$rtl/wrappers/sfe_sram_256x128.sv"
  "$rtl/wrappers/sfe_sram_64x64.sv"
  "$rtl/wrappers/sfe_select.sv"
)
models=(
  "$root/tb/models/fakeram7_64x256.v"
  "$root/tb/models/fakeram_256x128.v"
  "$root/tb/models/fakeregfile_64x64.v"
)
top_units=(
  "$rtl/top/sfe_out_queue.sv"
  "$rtl/top/sfe_ingest.sv"
  "$rtl/top/sfe_zone.sv"
  "$rtl/top/sfe_sched.sv"
  "$rtl/top/sfe_align.sv"
  "$rtl/top/sfe_combine.sv"
  "$rtl/top/sfe_top.sv"
)
test_logic=(
  "$rtl/test/sfe_mbist.sv"
  "$rtl/test/sfe_tap.sv"
)

# The package at the lane count of a run. LANES=4 runs get a copy with the
# count changed, written into the build folder.
package_for() {
  local lanes=$1
  if [ "$lanes" = default ]; then
    echo "$rtl/sfe_pkg.sv"
  else
    mkdir -p "$build/lanes$lanes"
    sed -E "s/parameter int LANES = [0-9]+;/parameter int LANES = $lanes;/" \
      "$rtl/sfe_pkg.sv" > "$build/lanes$lanes/sfe_pkg.sv"
    echo "$build/lanes$lanes/sfe_pkg.sv"
  fi
}

# Partition: the behavioural model, or the RTL with PARTITION=rtl. Runs
# whose plusargs hold +sync_last need the model, which alone can present
# the last words of all partitions together.
partition_files() {
  if [ "$(partition_kind "$1")" = rtl ]; then
    ls "$rtl"/part/*.sv
  else
    echo "$here/models/sfe_part.sv"
  fi
}

partition_kind() {
  if [ "${PARTITION:-model}" = rtl ] && [[ "$1" != *+sync_last* ]]; then
    echo rtl
  else
    echo model
  fi
}

# Sources of a bench, one a line.
sources() {
  local bench=$1
  local lanes=$2
  local plusargs=$3
  package_for "$lanes"
  printf '%s\n' "${wrappers[@]}" "${models[@]}"
  case $bench in
    tb_ingest|tb_zone)
      printf '%s\n' "${top_units[@]}" | grep -E "sfe_(ingest|zone|out_queue)"
      ;;
    tb_out_queue)
      printf '%s\n' "${top_units[@]}" | grep -E "sfe_out_queue"
      ;;
    tb_top)
      printf '%s\n' "${test_logic[@]}" "${top_units[@]}"
      partition_files "$plusargs"
      ;;
  esac
  echo "$here/$bench.sv"
  printf '%s\n' "${cells[@]}"
}

# Lint the top's own modules.
echo "== lint"
mkdir -p "$build/lint"
cat > "$build/lint/cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
module ICGx8DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
module INVx1_ASAP7_75t_R (input A, output Y);
endmodule
module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
endmodule
CELLS
for file in "${top_units[@]}"; do
  top=$(basename "$file" .sv)
  spawn "$build/lint/$top.log" verilator --lint-only -Wall "$here/lint.vlt" "$rtl/sfe_pkg.sv" \
    "${wrappers[@]}" "${models[@]}" "${test_logic[@]}" "${top_units[@]}" "$here/models/sfe_part.sv" \
    "$build/lint/cells.v" --top-module "$top"
done
wait
for file in "${top_units[@]}"; do
  top=$(basename "$file" .sv)
  if [ "$(exit_of "$build/lint/$top.log")" -eq 0 ]; then
    pass "lint $top"
  else
    fail "lint $top (see $build/lint/$top.log)"
  fi
done

# Runs: bench, lanes, name, outcome, plusargs, reason. A run whose outcome
# is "fail" must fail, with a line that matches its reason, to show that the
# bench's checks can fail and fail for the fault that the run plants.
runs=(
  "tb_ingest|default|default|pass|"
  "tb_zone|default|default|pass|"
  "tb_out_queue|default|out_queue|pass|+seed=1"
  "tb_out_queue|default|out_queue_seed2|pass|+seed=2"
  "tb_out_queue|default|out_queue_bad_head|fail|+seed=1 +corrupt_reference|ERROR cycle [0-9]+: fetch data [0-9a-f]+, expected"
  "tb_top|default|workload|pass|+test=workload"
  "tb_top|4|workload_lanes4|pass|+test=workload"
  "tb_top|default|mixed|pass|+test=mixed +seed=1"
  "tb_top|default|mixed_stalls|pass|+test=mixed +seed=2 +stalls"
  "tb_top|4|mixed_lanes4|pass|+test=mixed +seed=3 +stalls"
  "tb_top|4|contention_lanes4|pass|+test=contention +sync_last +stalls +seed=7"
  "tb_top|default|batches|pass|+test=batches +seed=4 +stalls"
  "tb_top|default|short_circuit|pass|+test=short_circuit +seed=6 +stalls"
  "tb_top|default|contention|pass|+test=contention +sync_last"
  "tb_top|default|contention_stalls|pass|+test=contention +sync_last +stalls +seed=7"
  "tb_top|default|contention_bursts|pass|+test=contention +sync_last +stall_burst=16 +seed=8"
  "tb_top|default|contention_port_stall|pass|+test=contention +sync_last +stall_at_last=8 +seed=8"
  "tb_top|default|mixed_bursts|pass|+test=mixed +seed=12 +stall_burst=16"
  "tb_top|default|full_slots|pass|+test=full_slots +seed=5"
  "tb_top|default|bist|pass|+test=bist"
  "tb_top|default|bist_align_fault|pass|+test=bist +fault_macro=u_align.g_memory[2] +fault_word=9 +fault_bit=5 +fault_value=1 +expect_map=1000"
  "tb_top|default|bist_summary_fault|pass|+test=bist +fault_macro=u_zone.g_memory[1] +fault_word=200 +fault_bit=100 +fault_value=0 +expect_map=0200"
  "tb_top|default|bist_missed_fault|fail|+test=bist +fault_macro=u_align.g_memory[0] +fault_word=3 +fault_bit=1 +fault_value=1|fail map 00010000000000, expected 00000000000000"
  "tb_top|default|bad_bitmap|fail|+test=mixed +seed=1 +corrupt_reference|ERROR cycle [0-9]+: group [0-9]+ word [0-9]+ is"
  "tb_top|default|tight_loop|fail|+test=contention +sync_last +loop_limit=6|loop of group [0-9]+ took 7 cycles"
)

# Judge one log against its expected outcome. A failed assertion, an error
# message or an exit code other than 0 fails a run as BENCH FAIL does.
judge() {
  local log=$1
  local status=$2
  local outcome=$3
  local label=$4
  local reason=$5
  local last
  local failed=no
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if grep -qE '^BENCH FAIL|Assertion failed|%Error|^Error|^ERROR' "$log" || [ "$last" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
    failed=yes
  fi
  if [ "$outcome" = pass ] && [ "$failed" = no ]; then
    pass "$label"
  elif [ "$outcome" = fail ] && [ "$failed" = yes ] && [ -n "$reason" ] && grep -qE "$reason" "$log"; then
    pass "$label (fails as it must)"
  else
    fail "$label (exit $status, see $log)"
  fi
  grep -E '^FIGURE' "$log" | sed "s/^/      $label: /"
}

# Runs of the four-state simulator, in the same form
four_state_runs=(
  "tb_ingest|default|default|pass|"
  "tb_zone|default|default|pass|"
  "tb_out_queue|default|out_queue|pass|+seed=3"
  "tb_top|default|mixed|pass|+test=mixed +seed=1 +short"
  "tb_top|default|mixed_stalls|pass|+test=mixed +seed=2 +stalls"
  "tb_top|default|workload|pass|+test=workload"
  "tb_top|default|short_circuit|pass|+test=short_circuit +seed=6 +stalls"
  "tb_top|default|contention|pass|+test=contention +sync_last"
  "tb_top|default|contention_stalls|pass|+test=contention +sync_last +stalls +seed=7"
  "tb_top|default|contention_bursts|pass|+test=contention +sync_last +stall_burst=16 +seed=8"
  "tb_top|default|contention_port_stall|pass|+test=contention +sync_last +stall_at_last=8 +seed=8"
  "tb_top|default|mixed_bursts|pass|+test=mixed +seed=12 +stall_burst=16"
  "tb_top|4|contention_lanes4|pass|+test=contention +sync_last +stalls +seed=7"
  "tb_top|default|bist|pass|+test=bist"
)

selected() {
  [ -z "$only" ] || [ "$only" = "$1" ] || [ "$only" = "$2" ]
}

# Write the file list of every Verilator model and every four-state bench
# before any job starts, because a list can rewrite a package copy.
keys=()
for run in "${runs[@]}"; do
  IFS='|' read -r bench lanes name outcome plusargs reason <<< "$run"
  selected "$bench" "$name" || continue
  key=$bench-$lanes-$(partition_kind "$plusargs")
  if [[ " ${keys[*]} " != *" $key "* ]]; then
    keys+=("$key")
    mkdir -p "$build/verilator/$key"
    sources "$bench" "$lanes" "$plusargs" > "$build/verilator/$key/files.f"
  fi
done
for run in "${four_state_runs[@]}"; do
  IFS='|' read -r bench lanes name outcome plusargs reason <<< "$run"
  selected "$bench" "$name" || continue
  dir=$build/four_state/$bench-$lanes-$(partition_kind "$plusargs")
  mkdir -p "$dir"
  sources "$bench" "$lanes" "$plusargs" > "$dir/files.f"
done

# Build the Verilator models side by side, and start the four-state runs
# beside them. The four-state simulator is reached through a hook command,
# given as FOUR_STATE_SIM, which is called as: HOOK FILELIST TOP SEED
# PLUSARGS...
for key in "${keys[@]}"; do
  dir=$build/verilator/$key
  bench=${key%%-*}
  mapfile -t files < "$dir/files.f"
  echo "build $key"
  spawn "$dir/build.log" verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$dir/obj" --top-module "$bench" "${files[@]}" -j 1 "${compile_flags[@]}"
done
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  for run in "${four_state_runs[@]}"; do
    IFS='|' read -r bench lanes name outcome plusargs reason <<< "$run"
    selected "$bench" "$name" || continue
    dir=$build/four_state/$bench-$lanes-$(partition_kind "$plusargs")
    echo "run   four-state $name"
    # shellcheck disable=SC2086
    spawn "$dir/$name.log" timeout 900 $FOUR_STATE_SIM "$dir/files.f" "$bench" 1 $plusargs
  done
fi
wait

# Run the Verilator models.
for run in "${runs[@]}"; do
  IFS='|' read -r bench lanes name outcome plusargs reason <<< "$run"
  selected "$bench" "$name" || continue
  dir=$build/verilator/$bench-$lanes-$(partition_kind "$plusargs")
  if [ "$(exit_of "$dir/build.log")" -eq 0 ]; then
    echo "run   Verilator $name"
    # shellcheck disable=SC2086
    spawn "$dir/$name.log" timeout 600 "$dir/obj/V$bench" $plusargs
  fi
done
wait

# Judge the runs in their order.
echo "== Verilator"
for run in "${runs[@]}"; do
  IFS='|' read -r bench lanes name outcome plusargs reason <<< "$run"
  selected "$bench" "$name" || continue
  dir=$build/verilator/$bench-$lanes-$(partition_kind "$plusargs")
  if [ "$(exit_of "$dir/build.log")" -eq 0 ]; then
    judge "$dir/$name.log" "$(exit_of "$dir/$name.log")" "$outcome" "verilator $name" "$reason"
  else
    fail "verilator $name (build failed, see $dir/build.log)"
  fi
done

echo "== four-state simulator"
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  fail "four-state runs: FOUR_STATE_SIM is not set"
else
  for run in "${four_state_runs[@]}"; do
    IFS='|' read -r bench lanes name outcome plusargs reason <<< "$run"
    selected "$bench" "$name" || continue
    dir=$build/four_state/$bench-$lanes-$(partition_kind "$plusargs")
    judge "$dir/$name.log" "$(exit_of "$dir/$name.log")" "$outcome" "four-state $name" "$reason"
  done
fi

finish
