#!/usr/bin/env bash
# Test logic unit benches

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/test_logic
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

mkdir -p "$build"

# kit cell models, read in place
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the kit's cell models can't be found"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "missing kit cell models: $cells"
  exit 1
fi

rtl_files=(
  "$root/rtl/sfe_pkg.sv"
  "$root/rtl/wrappers/sfe_sync.sv"
  "$root/rtl/wrappers/sfe_reset_sync.sv"
  "$root/rtl/wrappers/sfe_clock_gate.sv"
  "$root/rtl/wrappers/sfe_pipe.sv"
  "$root/rtl/wrappers/sfe_bist_collar.sv"
  "$root/rtl/wrappers/sfe_sram_64x256.sv"
  "$root/rtl/wrappers/sfe_sram_256x128.sv"
  "$root/rtl/wrappers/sfe_sram_64x64.sv"
  "$root/rtl/test/sfe_mbist.sv"
  "$root/rtl/test/sfe_tap.sv"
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
CELLS
for file in "${rtl_files[@]:1}" "${model_files[@]}"; do
  top=$(basename "$file")
  top=${top%.*}
  if verilator --lint-only -Wall "$here/lint.vlt" "${rtl_files[@]}" "${model_files[@]}" \
       "$build/lint/cells.v" --top-module "$top" > "$build/lint/$top.log" 2>&1; then
    pass "lint $top"
  else
    fail "lint $top (see $build/lint/$top.log)"
  fi
done

# Runs: bench, name, outcome, plusargs. A run whose outcome is "fail" must
# end in BENCH FAIL, to show that the bench's checks can fail.
runs=(
  "tb_wrappers|default|pass|"
  "tb_mbist|clean|pass|"
  "tb_mbist|page_stuck_1|pass|+fault_macro=u_page.u_macro +fault_word=17 +fault_bit=200 +fault_value=1 +expect_map=0001"
  "tb_mbist|summary_stuck_0|pass|+fault_macro=u_summary.u_macro +fault_word=255 +fault_bit=127 +fault_value=0 +expect_map=0100"
  "tb_mbist|align_stuck_1|pass|+fault_macro=u_align.u_macro +fault_word=63 +fault_bit=0 +fault_value=1 +expect_map=0400"
  "tb_mbist|late_fail|pass|+late_fail +expect_map=2000"
  "tb_mbist|fault_then_clean|pass|+fault_macro=u_page.u_macro +fault_word=40 +fault_bit=31 +fault_value=0 +expect_map=0001 +heal_after_first"
  "tb_mbist|unexpected_fault|fail|+fault_macro=u_page.u_macro +fault_word=3"
  "tb_tap|clean|pass|"
  "tb_tap|summary_stuck_1|pass|+fault_macro=u_summary.u_macro +fault_word=100 +fault_bit=5 +fault_value=1 +expect_map=0100"
  "tb_tap|unexpected_fault|fail|+fault_macro=u_align.u_macro +fault_word=9"
)

# judge one log against its expected outcome
judge() {
  local log=$1
  local outcome=$2
  local label=$3
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$outcome" = pass ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    pass "$label"
  elif [ "$outcome" = fail ] && [[ "$last" == "BENCH FAIL"* ]]; then
    pass "$label (fails as it must)"
  else
    fail "$label (see $log)"
  fi
}

# Build each bench once in Verilator and run it.
echo "== Verilator"
declare -A built
for run in "${runs[@]}"; do
  IFS='|' read -r bench name outcome plusargs <<< "$run"
  dir=$build/verilator/$bench
  if [ -z "${built[$bench]:-}" ]; then
    mkdir -p "$dir"
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         -Mdir "$dir/obj" --top-module "$bench" "$here/$bench.sv" \
         "${rtl_files[@]}" "${model_files[@]}" "$cells" -j 4 > "$dir/build.log" 2>&1; then
      built[$bench]=yes
    else
      built[$bench]=no
    fi
  fi
  if [ "${built[$bench]}" = yes ]; then
    # shellcheck disable=SC2086
    timeout 120 "$dir/obj/V$bench" $plusargs > "$dir/$name.log" 2>&1
    judge "$dir/$name.log" "$outcome" "verilator $bench $name"
  else
    fail "verilator $bench $name (build failed, see $dir/build.log)"
  fi
done

# The four-state simulator is reached through a hook command, given as
# FOUR_STATE_SIM, which is called as: HOOK FILELIST TOP SEED PLUSARGS...
echo "== four-state simulator"
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  fail "four-state runs: FOUR_STATE_SIM is not set"
else
  for run in "${runs[@]}"; do
    IFS='|' read -r bench name outcome plusargs <<< "$run"
    dir=$build/four_state/$bench
    mkdir -p "$dir"
    printf '%s\n' "$here/$bench.sv" "${rtl_files[@]}" "${model_files[@]}" "$cells" > "$dir/files.f"
    # shellcheck disable=SC2086
    timeout 300 $FOUR_STATE_SIM "$dir/files.f" "$bench" 1 $plusargs > "$dir/$name.log" 2>&1
    judge "$dir/$name.log" "$outcome" "four-state $bench $name"
  done
fi

echo "== $passes passed, $failures failed"
[ "$failures" -eq 0 ]
