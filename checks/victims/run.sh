#!/usr/bin/env bash
# Circuit simulation of the worst coupled victims

# Run with the settings of make's layout checks (ROUTER, SLOW_LIBS,
# LAYOUT_DIR_*, STAGE_*, SIGNOFF_DIR_*), on either release's layouts.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
count=${VICTIM_COUNT:-3}
paths=${VICTIM_PATHS:-1}
build=${VICTIM_BUILD:-$root/build/checks/victims/paths-$paths}
mode=${VICTIM_MODE:-func}
jobs_at_once=${VICTIM_JOBS:-2}
kit=${PDK_ROOT:-/opt/pdk}/asap7

fail() {
  echo "victims: $1"
  echo "FAIL"
  exit 1
}

for name in ROUTER SLOW_LIBS LAYOUT_DIR_PART LAYOUT_DIR_TOP STAGE_PART STAGE_TOP SIGNOFF_DIR_PART SIGNOFF_DIR_TOP; do
  if [ -z "${!name:-}" ]; then
    fail "$name is not set"
  fi
done
command -v ngspice > /dev/null || fail "ngspice is not installed"
command -v "$ROUTER" > /dev/null || fail "the router ($ROUTER) is not installed"
for file in "$kit/netlist/asap7sc7p5t_28_R.sp" "$kit/models/ngspice/7nm_SS.pm" "$kit/models/osdi/bsimcmg.osdi"; do
  [ -f "$file" ] || fail "no kit file $file"
done
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
for file in "$LAYOUT_DIR_PART/$STAGE_PART.def" "$LAYOUT_DIR_TOP/$STAGE_TOP.def" \
  "$SIGNOFF_DIR_PART/parasitics/SS.spef" "$SIGNOFF_DIR_TOP/parasitics/SS.spef" \
  "$LAYOUT_DIR_PART/sfe_part.lef" "$LAYOUT_DIR_PART/sfe_part_slow.lib"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$build"
mkdir -p "$build/decks"
cd "$root"

# Copy the flop libraries so that clock gates pass their edges
slow_libs=$(checks/liberty_copies.sh "$build/liberty" $SLOW_LIBS) || fail "no slow libraries"
memory_libs="$platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib"

# Time each level's worst paths with the coupling term on and off
for level in part top; do
  design=sfe_$level
  upper=$(echo "$level" | tr 'a-z' 'A-Z')
  layout_dir_name=LAYOUT_DIR_$upper
  stage_name=STAGE_$upper
  signoff_dir_name=SIGNOFF_DIR_$upper
  def=${!layout_dir_name}/${!stage_name}.def
  spef=${!signoff_dir_name}/parasitics/SS.spef
  if [ "$level" = part ]; then
    libs="$slow_libs $memory_libs"
    lefs="$platform/lef/fakeram7_64x256.lef"
  else
    libs="$slow_libs $memory_libs $LAYOUT_DIR_PART/sfe_part_slow.lib"
    lefs="$platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef $LAYOUT_DIR_PART/sfe_part.lef"
  fi
  echo "victims: timing $design $mode at SS with the coupling term on and off"
  VICTIM_LEVEL=$design VICTIM_MODE=$mode VICTIM_PATHS=$paths VICTIM_LIBS="$libs" VICTIM_LEFS="$lefs" \
    VICTIM_DEF=$def VICTIM_SPEF=$spef VICTIM_SDC=constraints/$design.sdc \
    VICTIM_STAGES=$build/$design.stages.tsv VICTIM_AGGRESSORS=$build/$design.aggressors.tsv \
    "$ROUTER" -threads "$jobs_at_once" -exit -no_splash checks/victims/stage_delays.tcl > "$build/$design.log" 2>&1
  status=$?
  grep -E '^(victims:|FAIL )' "$build/$design.log"
  if [ "$status" -ne 0 ] || [ ! -s "$build/$design.stages.tsv" ]; then
    tail -n 5 "$build/$design.log"
    fail "the timing of $design ended with status $status"
  fi
done

# Pick the stages with the largest coupling delay over both levels
tail -q -n +2 "$build/sfe_part.stages.tsv" "$build/sfe_top.stages.tsv" \
  | sort -t $'\t' -k19,19gr \
  | awk -F '\t' '!seen[$1 FS $5]++' \
  | head -n "$count" > "$build/picked.tsv"
picked=$(wc -l < "$build/picked.tsv")
[ "$picked" -eq "$count" ] || fail "only $picked stages to pick from"

# Write one deck per victim
decks=()
number=0
while IFS=$'\t' read -r level endpoint _ _ victim _; do
  number=$((number + 1))
  folder=$build/decks/$number-$level-$(echo "$victim" | tr -c 'A-Za-z0-9_\n' '_')
  echo "victims: deck $number, $victim of $level"
  if [ "$level" = sfe_part ]; then
    spef=$SIGNOFF_DIR_PART/parasitics/SS.spef
  else
    spef=$SIGNOFF_DIR_TOP/parasitics/SS.spef
  fi
  python3 checks/victims/victim_deck.py --stages "$build/$level.stages.tsv" \
    --aggressors "$build/$level.aggressors.tsv" --victim "$victim" --endpoint "$endpoint" \
    --spef "$spef" \
    --libs $slow_libs $memory_libs "$LAYOUT_DIR_PART/sfe_part_slow.lib" \
    --cells "$kit/netlist" --models "$kit/models/ngspice" --osdi "$kit/models/osdi/bsimcmg.osdi" \
    --corner SS --out "$folder" || fail "no deck for $victim"
  decks+=("$folder")
done < "$build/picked.tsv"

# Simulate the decks, one thread each
start=$SECONDS
for folder in "${decks[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs_at_once" ]; do
    sleep 1
  done
  echo "victims: simulating $(basename "$folder")"
  ( cd "$folder" && ngspice -b victim.cir > run.log 2> run.err; echo $? > status ) &
done
wait
echo "victims: $(( SECONDS - start )) s of simulation"
for folder in "${decks[@]}"; do
  status=$(cat "$folder/status" 2>/dev/null || echo missing)
  [ "$status" = 0 ] || fail "ngspice ended with status $status in $folder"
done

# Set the simulations beside the router's coupling delay
python3 checks/victims/victim_table.py "$build/victims.tsv" "${decks[@]}" || exit 1
column -t -s $'\t' "$build/victims.tsv"
echo "PASS"
