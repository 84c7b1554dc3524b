#!/usr/bin/env bash
# Partition capacitance under the top's straps

# Run with the settings of make's layout checks (ROUTER, SLOW_LIBS,
# FAST_LIBS, LAYOUT_DIR_*, STAGE_*), on either release's layouts. OpenROAD's
# extractor is the one that sign-off runs on the partition, so it extracts
# here too, and the router times the result.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${STRAPS_BUILD:-$root/build/checks/straps/last}
copies=${STRAPS_COPIES:-u_part0 u_part1 u_part2 u_part3}
jobs_at_once=${STRAPS_JOBS:-2}
extractor=${EXTRACTOR:-openroad}

fail() {
  echo "straps: $1"
  echo "FAIL"
  exit 1
}

for name in ROUTER SLOW_LIBS FAST_LIBS LAYOUT_DIR_PART LAYOUT_DIR_TOP STAGE_PART STAGE_TOP; do
  if [ -z "${!name:-}" ]; then
    fail "$name is not set"
  fi
done
command -v "$extractor" > /dev/null || fail "$extractor is not installed"
command -v "$ROUTER" > /dev/null || fail "the router ($ROUTER) is not installed"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
rules=$platform/rcx_patterns.rules
part_def=$LAYOUT_DIR_PART/$STAGE_PART.def
top_def=$LAYOUT_DIR_TOP/$STAGE_TOP.def
part_lef=$LAYOUT_DIR_PART/sfe_part.lef
for file in "$rules" "$part_def" "$top_def" "$part_lef"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Take the top's M7 straps over each copy into the partition's coordinates
echo "straps: M7 straps of $top_def"
STRAPS_TOP_DEF=$top_def STRAPS_PART_LEF=$part_lef STRAPS_LAYER=M7 STRAPS_SHAPES=$build/straps.tsv \
  "$extractor" -threads 1 -exit -no_splash checks/straps/strap_shapes.tcl > "$build/shapes.log" 2>&1
status=$?
grep -E '^(straps:|FAIL )' "$build/shapes.log"
[ "$status" -eq 0 ] && [ -s "$build/straps.tsv" ] || fail "the straps were not read (log $build/shapes.log)"

# Extract the partition alone and under each copy's straps, a few at once
extract() {
  local copy=$1
  STRAPS_PART_DEF=$part_def STRAPS_COPY=$copy STRAPS_LAYER=M7 STRAPS_SHAPES=$build/straps.tsv \
    STRAPS_RULES=$rules STRAPS_SPEF=$build/$copy.spef \
    "$extractor" -threads 1 -exit -no_splash checks/straps/strap_extract.tcl > "$build/$copy.log" 2>&1
  echo $? > "$build/$copy.status"
}

start=$SECONDS
for copy in none $copies; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs_at_once" ]; do
    sleep 1
  done
  echo "straps: extracting the partition under the straps of $copy"
  extract "$copy" &
done
wait
echo "straps: $(( SECONDS - start )) s of extraction"
for copy in none $copies; do
  status=$(cat "$build/$copy.status" 2>/dev/null || echo missing)
  grep -E '^(straps:|FAIL )' "$build/$copy.log"
  if [ "$status" != 0 ] || [ ! -s "$build/$copy.spef" ]; then
    tail -n 5 "$build/$copy.log"
    fail "the extraction under $copy ended with status $status"
  fi
done

# Compare each copy's extraction with the partition's own
over=0
for copy in $copies; do
  python3 checks/straps/strap_compare.py --def "$part_def" --shapes "$build/straps.tsv" --copy "$copy" \
    --base "$build/none.spef" --strapped "$build/$copy.spef" --report "$build/$copy.tsv" \
    > "$build/$copy.compare" || { cat "$build/$copy.compare"; exit 1; }
  cat "$build/$copy.compare"
  if grep -q "must be taken into" "$build/$copy.compare"; then
    over=$((over + 1))
  fi
done
echo "straps: $over of $(echo $copies | wc -w) copies have a net over the limit, reports in $build"

# Time the partition in its own mode with each extraction
# Setup is read at the slow corner and hold at the fast one, both on the
# same extraction, as sign-off reads them.
slow_libs=$(checks/liberty_copies.sh "$build/liberty" $SLOW_LIBS) || fail "no slow libraries"
fast_libs=$(checks/liberty_copies.sh "$build/liberty" $FAST_LIBS) || fail "no fast libraries"
memory_lib=$platform/lib/NLDM/fakeram7_64x256.lib
for copy in none $copies; do
  for corner in slow fast; do
    libs=$slow_libs
    [ "$corner" = fast ] && libs=$fast_libs
    STRAPS_LIBS="$libs $memory_lib" STRAPS_PART_DEF=$part_def STRAPS_SPEF=$build/$copy.spef \
      STRAPS_MODE=func STRAPS_SDC=constraints/sfe_part.sdc STRAPS_LABEL="$copy $corner" \
      "$ROUTER" -threads "$jobs_at_once" -exit -no_splash checks/straps/strap_timing.tcl \
      > "$build/$copy-$corner.timing.log" 2>&1
    status=$?
    grep -E '^(straps:|FAIL )' "$build/$copy-$corner.timing.log"
    [ "$status" -eq 0 ] || fail "the timing of $copy at the $corner corner ended with status $status"
  done
done
echo "PASS"
