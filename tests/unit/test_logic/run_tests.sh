#!/usr/bin/env bash
# Test logic unit benches

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/test_logic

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

echo "== RTL from $rtl"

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

rtl_files=(
  "$rtl/sfe_pkg.sv"
  "$rtl/wrappers/sfe_sync.sv"
  "$rtl/wrappers/sfe_reset_sync.sv"
  "$rtl/wrappers/sfe_clock_gate.sv"
  "$rtl/wrappers/sfe_memory_clock_gate.sv"
  "$rtl/wrappers/sfe_pipe.sv"
  "$rtl/wrappers/sfe_bist_collar.sv"
  "$rtl/wrappers/sfe_sram_64x256.sv"
  "$rtl/wrappers/sfe_sram_256x128.sv"
  "$rtl/wrappers/sfe_sram_64x64.sv"
  "$rtl/test/sfe_mbist.sv"
  "$rtl/test/sfe_tap.sv"
)
model_files=(
  "$root/tb/models/fakeram7_64x256.v"
  "$root/tb/models/fakeram_256x128.v"
  "$root/tb/models/fakeregfile_64x64.v"
)

# Lint every module at its default parameters. The clock gate cell is a
# black box here, written at run time.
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
lint_tops=()
for file in "${rtl_files[@]:1}" "${model_files[@]}"; do
  top=$(basename "$file")
  lint_tops+=("${top%.*}")
done
for top in "${lint_tops[@]}"; do
  spawn "$build/lint/$top.log" verilator --lint-only -Wall "$here/lint.vlt" "${rtl_files[@]}" "${model_files[@]}" \
    "$build/lint/cells.v" --top-module "$top"
done
wait
for top in "${lint_tops[@]}"; do
  if [ "$(exit_of "$build/lint/$top.log")" -eq 0 ]; then
    pass "lint $top"
  else
    fail "lint $top (see $build/lint/$top.log)"
  fi
done

# Runs: bench, name, outcome, plusargs, reason. A run whose outcome is
# "fail" must end in BENCH FAIL, with a line that matches its reason, to show
# that the bench's checks can fail and fail for the fault that the run plants.
runs=(
  "tb_wrappers|default|pass|"
  "tb_mbist|clean|pass|"
  "tb_mbist|page_stuck_1|pass|+fault_macro=u_page.u_macro +fault_word=17 +fault_bit=200 +fault_value=1 +expect_map=0001"
  "tb_mbist|summary_stuck_0|pass|+fault_macro=u_summary.u_macro +fault_word=255 +fault_bit=127 +fault_value=0 +expect_map=0100"
  "tb_mbist|align_stuck_1|pass|+fault_macro=u_align.u_macro +fault_word=63 +fault_bit=0 +fault_value=1 +expect_map=0400"
  "tb_mbist|late_fail|pass|+late_fail +expect_map=2000"
  "tb_mbist|fault_then_clean|pass|+fault_macro=u_page.u_macro +fault_word=40 +fault_bit=31 +fault_value=0 +expect_map=0001 +heal_after_first"
  "tb_mbist|unexpected_fault|fail|+fault_macro=u_page.u_macro +fault_word=3|fail map 00000000000001, expected 00000000000000"
  "tb_tap|clean|pass|"
  "tb_tap|summary_stuck_1|pass|+fault_macro=u_summary.u_macro +fault_word=100 +fault_bit=5 +fault_value=1 +expect_map=0100"
  "tb_tap|unexpected_fault|fail|+fault_macro=u_align.u_macro +fault_word=9|fail map 00010000000000, expected 00000000000000"
)

# Judge one log against its expected outcome. A run that passes must also
# exit with 0, because the simulators report a failed assertion in the design
# on their own, whatever the bench prints after it.
judge() {
  local log=$1
  local status=$2
  local outcome=$3
  local label=$4
  local reason=$5
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    pass "$label"
  elif [ "$outcome" = fail ] && [[ "$last" == "BENCH FAIL"* ]] && [ -n "$reason" ] && grep -qE "$reason" "$log"; then
    pass "$label (fails as it must)"
  else
    fail "$label (exit $status, see $log)"
  fi
}

# Build each bench once in Verilator, the benches side by side, and start
# the four-state runs beside the builds. The four-state simulator is
# reached through a hook command, given as FOUR_STATE_SIM, which is called
# as: HOOK FILELIST TOP SEED PLUSARGS...
benches=()
for run in "${runs[@]}"; do
  IFS='|' read -r bench name outcome plusargs reason <<< "$run"
  if [[ " ${benches[*]} " != *" $bench "* ]]; then
    benches+=("$bench")
  fi
done
for bench in "${benches[@]}"; do
  dir=$build/verilator/$bench
  mkdir -p "$dir"
  echo "build $bench"
  spawn "$dir/build.log" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$dir/obj" --top-module "$bench" "$here/$bench.sv" \
    "${rtl_files[@]}" "${model_files[@]}" "${cells[@]}" -j 1 "${compile_flags[@]}"
done
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  for bench in "${benches[@]}"; do
    mkdir -p "$build/four_state/$bench"
    printf '%s\n' "$here/$bench.sv" "${rtl_files[@]}" "${model_files[@]}" "${cells[@]}" \
      > "$build/four_state/$bench/files.f"
  done
  for run in "${runs[@]}"; do
    IFS='|' read -r bench name outcome plusargs reason <<< "$run"
    dir=$build/four_state/$bench
    echo "run   four-state $bench $name"
    # shellcheck disable=SC2086
    spawn "$dir/$name.log" timeout 300 $FOUR_STATE_SIM "$dir/files.f" "$bench" 1 $plusargs
  done
fi
wait

# Run every Verilator model.
for run in "${runs[@]}"; do
  IFS='|' read -r bench name outcome plusargs reason <<< "$run"
  dir=$build/verilator/$bench
  if [ "$(exit_of "$dir/build.log")" -eq 0 ]; then
    echo "run   Verilator $bench $name"
    # shellcheck disable=SC2086
    spawn "$dir/$name.log" timeout 120 "$dir/obj/V$bench" $plusargs
  fi
done
wait

# Judge the runs in their order.
echo "== Verilator"
for run in "${runs[@]}"; do
  IFS='|' read -r bench name outcome plusargs reason <<< "$run"
  dir=$build/verilator/$bench
  if [ "$(exit_of "$dir/build.log")" -eq 0 ]; then
    judge "$dir/$name.log" "$(exit_of "$dir/$name.log")" "$outcome" "verilator $bench $name" "$reason"
  else
    fail "verilator $bench $name (build failed, see $dir/build.log)"
  fi
done

echo "== four-state simulator"
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  fail "four-state runs: FOUR_STATE_SIM is not set"
else
  for run in "${runs[@]}"; do
    IFS='|' read -r bench name outcome plusargs reason <<< "$run"
    dir=$build/four_state/$bench
    judge "$dir/$name.log" "$(exit_of "$dir/$name.log")" "$outcome" "four-state $bench $name" "$reason"
  done
fi

finish
