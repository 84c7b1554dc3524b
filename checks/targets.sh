#!/usr/bin/env bash
# Targets that the sign-off command does not measure

# Run by make check-targets, which passes the router, the libraries and each
# level's layout folder, newest stage and sign-off folder.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/checks/targets
corners=(slow typical fast)
failed=0

fail() {
  echo "targets: $1"
  echo "FAIL"
  exit 1
}

for name in ROUTER SLOW_LIBS TYPICAL_LIBS FAST_LIBS LAYOUT_DIR_PART LAYOUT_DIR_TOP STAGE_PART STAGE_TOP SIGNOFF_DIR_PART SIGNOFF_DIR_TOP; do
  if [ -z "${!name:-}" ]; then
    fail "$name is not set"
  fi
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

level_setting() {
  local name=${1}_$2
  echo "${!name}"
}

for level in PART TOP; do
  design=sfe_$(echo "$level" | tr 'A-Z' 'a-z')
  layout_dir=$(level_setting LAYOUT_DIR $level)
  stage=$(level_setting STAGE $level)
  if [ ! -f "$layout_dir/$stage.odb" ] || [ ! -f "$layout_dir/$stage.def" ]; then
    fail "no layout of $design: $layout_dir/$stage.odb and .def are missing"
  fi
done

# Run the floorplan and scan check on each level's newest layout
for level in PART TOP; do
  design=sfe_$(echo "$level" | tr 'A-Z' 'a-z')
  layout_dir=$(level_setting LAYOUT_DIR $level)
  stage=$(level_setting STAGE $level)
  echo "targets: floorplan and scan check of $design $stage"
  CHECK_LEVEL=$design CHECK_DEF=$layout_dir/$stage.def RESULTS_DIR=$layout_dir PART_VIEWS=$LAYOUT_DIR_PART \
    $ROUTER -exit -no_splash checks/floorplan.tcl > "$build/floorplan-$design.log" 2>&1
  status=$?
  grep -E '^(FAIL|PASS)|^      ' "$build/floorplan-$design.log"
  if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/floorplan-$design.log"; then
    failed=$((failed + 1))
    grep -q '^check: ' "$build/floorplan-$design.log" || tail -n 5 "$build/floorplan-$design.log"
  fi
done

# Count the cells of each level
total_cells=0
total_slvt=0
for level in PART TOP; do
  design=sfe_$(echo "$level" | tr 'A-Z' 'a-z')
  layout_dir=$(level_setting LAYOUT_DIR $level)
  stage=$(level_setting STAGE $level)
  echo "targets: cells of $design $stage"
  CHECK_LEVEL=$design CHECK_STAGE=$stage RESULTS_DIR=$layout_dir PART_VIEWS=$LAYOUT_DIR_PART \
    $ROUTER -exit -no_splash checks/cell_targets.tcl > "$build/cells-$design.log" 2>&1
  status=$?
  grep -E '^(FAIL|PASS)|^      spare' "$build/cells-$design.log"
  figure=$(grep "^FIGURE $design " "$build/cells-$design.log")
  if [ -z "$figure" ]; then
    tail -n 5 "$build/cells-$design.log"
    echo "FAIL  cells of $design could not be counted"
    failed=$((failed + 1))
    continue
  fi
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
  read -r _ _ _ cells _ slvt _ _ _ _ _ _ _ spares _ <<< "$figure"
  copies=1
  if [ "$level" = PART ]; then
    copies=4
  fi
  echo "      $design: $slvt SLVT of $cells cells, $spares spare cells apart, placed $copies times"
  total_cells=$((total_cells + copies * cells))
  total_slvt=$((total_slvt + copies * slvt))
done

# Judge the SLVT share of the whole die
if [ "$total_cells" -gt 0 ]; then
  verdict=$(awk -v slvt="$total_slvt" -v cells="$total_cells" 'BEGIN { share = 100 * slvt / cells; printf "%s %.2f", (share <= 25 ? "PASS" : "FAIL"), share }')
  read -r word share <<< "$verdict"
  printf '%-4s  %-30s %-40s %s\n' "$word" "SLVT share" "$total_slvt of $total_cells cells, $share %" "25 % at most"
  if [ "$word" != PASS ]; then
    failed=$((failed + 1))
  fi
else
  echo "FAIL  SLVT share: no cells counted"
  failed=$((failed + 1))
fi

# Judge the placed cells against the specification's planned size
# The plan is four partitions and the top, spare cells apart, within 2 %
# either way.
planned_cells=97312
planned_tolerance=2
part_cells=$(awk '/^FIGURE sfe_part /{print $4}' "$build/cells-sfe_part.log" 2>/dev/null)
top_cells=$(awk '/^FIGURE sfe_top /{print $4}' "$build/cells-sfe_top.log" 2>/dev/null)
if [ -n "$part_cells" ] && [ -n "$top_cells" ]; then
  verdict=$(awk -v cells="$total_cells" -v plan="$planned_cells" -v tolerance="$planned_tolerance" \
    'BEGIN { off = 100 * (cells - plan) / plan; printf "%s %+.2f", (off >= -tolerance && off <= tolerance ? "PASS" : "FAIL"), off }')
  read -r word off <<< "$verdict"
  printf '%-4s  %-30s %-40s %s\n' "$word" "placed cells" "4 x $part_cells + $top_cells = $total_cells, $off %" \
    "$planned_cells within $planned_tolerance %"
  if [ "$word" != PASS ]; then
    failed=$((failed + 1))
  fi
else
  echo "FAIL  placed cells: a level's cells were not counted"
  failed=$((failed + 1))
fi

# Copy the flop libraries so that clock gates pass their edges
for corner in "${corners[@]}"; do
  variable=$(echo "$corner" | tr 'a-z' 'A-Z')_LIBS
  libs=$(checks/liberty_copies.sh "$build/liberty" ${!variable}) || fail "no $corner libraries"
  eval "libs_$corner=\$libs"
done

# Hold the clock pin slew of each level in every mode and corner
# Extracted parasitics of a sign-off run are used with its database where
# they are newer than the layout, and the wires are estimated otherwise.
sessions=()
for level in PART TOP; do
  design=sfe_$(echo "$level" | tr 'A-Z' 'a-z')
  layout_dir=$(level_setting LAYOUT_DIR $level)
  stage=$(level_setting STAGE $level)
  signoff_dir=$(level_setting SIGNOFF_DIR $level)
  modes="func shift capture mbist"
  if [ "$level" = TOP ]; then
    modes="$modes tap"
  fi
  database=$layout_dir/$stage.odb
  extracted=1
  for file in layout/final.odb parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do
    if [ ! -f "$signoff_dir/$file" ] || [ "$database" -nt "$signoff_dir/$file" ]; then
      extracted=0
    fi
  done
  clock_tree=1
  if [ "$extracted" -eq 1 ]; then
    # The sign-off's own database is written in another schema that the
    # router can't read, so the layout's database takes the sign-off's SPEF.
    echo "targets: clock pins of $design from $database with the sign-off's extracted wires"
  else
    case $stage in
      floorplan|pdn|place) clock_tree=0 ;;
    esac
    echo "targets: clock pins of $design from $database with wires estimated from placement"
  fi
  for mode in $modes; do
    for corner in "${corners[@]}"; do
      spef=""
      if [ "$extracted" -eq 1 ]; then
        spef=$signoff_dir/parasitics/$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac).spef
      fi
      libs_name=libs_$corner
      session=$design-$mode-$corner
      sessions+=("$session")
      while [ "$(jobs -r | wc -l)" -ge "${THREADS:-8}" ]; do
        sleep 1
      done
      (
        CHECK_LEVEL=$design CHECK_DB=$database CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIBS="${!libs_name}" \
          CHECK_SPEF=$spef CHECK_CLOCK_TREE=$clock_tree CHECK_FOLDER=$build RESULTS_DIR=$layout_dir PART_VIEWS=$LAYOUT_DIR_PART \
          $ROUTER -threads 1 -exit -no_splash checks/clock_slew.tcl > "$build/slew-$session.log" 2>&1
        echo $? > "$build/slew-$session.status"
      ) &
    done
  done
done
wait
notes_shown=""
for session in "${sessions[@]}"; do
  log=$build/slew-$session.log
  status=$(cat "$build/slew-$session.status" 2>/dev/null || echo missing)
  grep -E '^(FAIL|PASS|N/A) |^      over' "$log"
  if [ "$status" != 0 ] || ! grep -qE '^(PASS|N/A) ' "$log"; then
    failed=$((failed + 1))
    grep -qE '^FAIL ' "$log" || { echo "FAIL  clock pin slew $session: the session ended with status $status (log $log)"; tail -n 5 "$log"; }
  fi
  design=${session%%-*}
  if [ "$notes_shown" != "$design" ]; then
    grep '^      note' "$log"
    notes_shown=$design
  fi
done

echo "targets: $failed failed, logs in $build"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
