#!/usr/bin/env bash
# Flat timing of both levels

# Run by make check-flat, which passes the router, the libraries and each
# level's layout folder, newest stage and sign-off folder.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/checks/flat
modes=(func shift capture mbist tap)
corners=(slow fast)

fail() {
  echo "flat: $1"
  echo "FAIL"
  exit 1
}

for name in ROUTER SLOW_LIBS FAST_LIBS LAYOUT_DIR_PART LAYOUT_DIR_TOP STAGE_PART STAGE_TOP SIGNOFF_DIR_PART SIGNOFF_DIR_TOP; do
  if [ -z "${!name:-}" ]; then
    fail "$name is not set"
  fi
done
jobs_at_once=${FLAT_JOBS:-4}
# FLAT_CHECKS limits the judged checks to setup or hold
checks_per_session=2
case "${FLAT_CHECKS:-}" in
  "") ;;
  setup|hold) checks_per_session=1 ;;
  *) fail "FLAT_CHECKS must be setup or hold, not '$FLAT_CHECKS'" ;;
esac
threads=$(( ${THREADS:-8} / jobs_at_once ))
if [ "$threads" -lt 1 ]; then
  threads=1
fi
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Copy the flop libraries so that clock gates pass their edges
slow_libs=$(checks/liberty_copies.sh "$build/liberty" $SLOW_LIBS) || fail "no slow libraries"
fast_libs=$(checks/liberty_copies.sh "$build/liberty" $FAST_LIBS) || fail "no fast libraries"

# Pick the netlists and parasitics
# The sign-off runs' netlists and extracted parasitics are taken where both
# levels have them and they are newer than the layout. Otherwise the newest
# stage's netlists are taken, with wires estimated from placement.
sources=extracted
for level in PART TOP; do
  signoff_dir_name=SIGNOFF_DIR_$level
  layout_dir_name=LAYOUT_DIR_$level
  stage_name=STAGE_$level
  signoff_dir=${!signoff_dir_name}
  database=${!layout_dir_name}/${!stage_name}.odb
  for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
    if [ ! -f "$signoff_dir/$file" ] || { [ -f "$database" ] && [ "$database" -nt "$signoff_dir/$file" ]; }; then
      sources=estimated
    fi
  done
done

if [ "$sources" = extracted ]; then
  echo "flat: netlists and extracted parasitics of $SIGNOFF_DIR_PART and $SIGNOFF_DIR_TOP"
  part_netlist=$SIGNOFF_DIR_PART/layout/final.v
  top_netlist=$SIGNOFF_DIR_TOP/layout/final.v
  clock_tree=1
else
  echo "flat: no extracted parasitics newer than the layout, so the wires are estimated from placement"
  part_netlist=$LAYOUT_DIR_PART/$STAGE_PART.v
  top_netlist=$LAYOUT_DIR_TOP/$STAGE_TOP.v
  for level in PART TOP; do
    layout_dir_name=LAYOUT_DIR_$level
    stage_name=STAGE_$level
    layout_dir=${!layout_dir_name}
    stage=${!stage_name}
    design=sfe_$(echo "$level" | tr 'A-Z' 'a-z')
    if [ ! -f "$layout_dir/$stage.odb" ] || [ ! -f "$layout_dir/$stage.v" ]; then
      fail "no layout of $design: $layout_dir/$stage.odb and .v are missing"
    fi
    echo "flat: estimating the parasitics of $design $stage"
    CHECK_LEVEL=$design CHECK_STAGE=$stage CHECK_SPEF="$build/$design.spef" RESULTS_DIR=$layout_dir \
      PART_VIEWS="$LAYOUT_DIR_PART" NUM_CORES="${THREADS:-8}" \
      $ROUTER -exit -no_splash checks/estimate_spef.tcl > "$build/$design.spef.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$build/$design.spef" ]; then
      tail -n 5 "$build/$design.spef.log"
      fail "no parasitics for $design"
    fi
  done
  # Take the clocks as ideal before the tree is built
  case $STAGE_TOP in
    floorplan|pdn|place) clock_tree=0 ;;
    *) clock_tree=1 ;;
  esac
fi

# Time every mode at both corners, a few sessions at once
run_session() {
  local mode=$1
  local corner=$2
  local libs=$slow_libs
  local spef_corner=SS
  if [ "$corner" = fast ]; then
    libs=$fast_libs
    spef_corner=FF
  fi
  local top_spef=$build/sfe_top.spef
  local part_spef=$build/sfe_part.spef
  if [ "$sources" = extracted ]; then
    top_spef=$SIGNOFF_DIR_TOP/parasitics/$spef_corner.spef
    part_spef=$SIGNOFF_DIR_PART/parasitics/$spef_corner.spef
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_SDC=constraints/sfe_top.sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
    FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef FLAT_CLOCK_TREE=$clock_tree \
    FLAT_WORST_REPORT="$build/$mode-$corner.worst" \
    $ROUTER -threads "$threads" -exit -no_splash checks/flat_timing.tcl > "$build/$mode-$corner.log" 2>&1
  echo $? > "$build/$mode-$corner.status"
}

start=$SECONDS
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs_at_once" ]; do
      sleep 1
    done
    echo "flat: timing $mode at the $corner corner"
    run_session "$mode" "$corner" &
  done
done
wait
echo "flat: $(( SECONDS - start )) s for ${#modes[@]} modes at ${#corners[@]} corners"

# Collect the verdicts
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log=$build/$mode-$corner.log
    status=$(cat "$build/$mode-$corner.status" 2>/dev/null || echo missing)
    lines=$(grep -E '^(PASS|FAIL) ' "$log")
    echo "$lines"
    if [ "$status" != 0 ] || [ "$(echo "$lines" | grep -c '^PASS ')" -ne "$checks_per_session" ]; then
      failed=$((failed + 1))
      if ! echo "$lines" | grep -q '^FAIL '; then
        echo "FAIL  $mode $corner: the session ended with status $status (log $log)"
        tail -n 5 "$log"
      fi
    fi
  done
done
echo "flat: $failed of $(( ${#modes[@]} * ${#corners[@]} )) sessions failed, logs in $build"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
