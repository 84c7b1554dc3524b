#!/usr/bin/env bash
# Hand-off views of the signed levels

# Run by make handoff, which passes the router, the libraries and each
# level's layout folder, signed stage, sign-off folder and configuration.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "handoff: $1"
  echo "FAIL"
  exit 1
}

for name in ROUTER TIMER HANDOFF_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MEMORY_LIBS_PART MEMORY_LIBS_TOP \
  LAYOUT_DIR_PART LAYOUT_DIR_TOP STAGE_PART STAGE_TOP \
  SIGNOFF_DIR_PART SIGNOFF_DIR_TOP SIGNOFF_CONFIG_PART SIGNOFF_CONFIG_TOP; do
  if [ -z "${!name:-}" ]; then
    fail "$name is not set"
  fi
done
jobs_at_once=${HANDOFF_JOBS:-4}
logs=${HANDOFF_LOGS:-$HANDOFF_DIR-logs/views}
rm -rf "$HANDOFF_DIR" "$logs"
mkdir -p "$HANDOFF_DIR" "$logs"

# Print the digests that a sign-off run recorded for files of this name
recorded_digests() {
  python3 - "$1" "$2" <<'EOF'
import json, os, sys
report, path = sys.argv[1:]
for name, digest in json.load(open(report))["inputs"].items():
    if os.path.basename(name) == os.path.basename(path):
        print(digest)
EOF
}

# Fail unless the file is the one that the sign-off run read
check_signed() {
  local report=$1
  local file=$2
  local recorded
  recorded=$(recorded_digests "$report" "$file") || fail "can't read $report"
  if [ -z "$recorded" ]; then
    fail "the sign-off run of $report read no $(basename "$file")"
  fi
  if ! grep -qx "$(sha256sum "$file" | cut -d' ' -f1)" <<< "$recorded"; then
    fail "$file differs from the $(basename "$file") that the sign-off run of $report read"
  fi
  echo "handoff: $file is the one signed off"
}

# List the sign-off modes: name, constraint files, variables
modes_of() {
  python3 - "$1" <<'EOF'
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for mode in config.get("mode", []):
    variables = " ".join(f"{name}={value}" for name, value in mode.get("vars", {}).items())
    print(mode["name"], " ".join(mode["sdc"]), variables, sep="\t")
EOF
}

# Collect the signed files of a level
# The layout folder gives the GDS, DEF and netlist of the signed stage,
# and the sign-off folder the parasitics that it extracted from that DEF
# and the report whose figures the hand-off is held to.
collect_level() {
  local design=$1
  local layout=$2
  local stage=$3
  local signoff=$4
  local out=$HANDOFF_DIR/$design
  local report=$signoff/report.json
  mkdir -p "$out"
  echo "handoff: $design from $layout/$stage, signed off in $signoff"
  if [ ! -f "$report" ]; then
    fail "no sign-off report $report"
  fi
  echo "handoff: $design sign-off verdict $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report")"
  for file in "$layout/$stage.odb" "$layout/$stage.def" "$layout/$stage.v" "$layout/$stage.gds"; do
    if [ ! -s "$file" ]; then
      fail "$file is missing"
    fi
  done
  check_signed "$report" "$layout/$stage.def"
  check_signed "$report" "$layout/$stage.gds"
  mkdir -p "$HANDOFF_DIR/signoff/$design"
  cp "$report" "$HANDOFF_DIR/signoff/$design/report.json"
  cp "$layout/$stage.gds" "$out/$design.gds"
  cp "$layout/$stage.def" "$out/$design.def"
  cp "$layout/$stage.v" "$out/$design.v"
  for pair in slow:SS typical:TT fast:FF; do
    local spef=$signoff/parasitics/${pair#*:}.spef
    if [ ! -s "$spef" ]; then
      fail "$spef is missing"
    fi
    cp "$spef" "$out/${design}_${pair%:*}.spef"
    # Count the coupling capacitances, which chip integration's crosstalk
    # analysis needs: a line of a *CAP section with two nodes
    local couplings
    couplings=$(awk '/^\*CAP/ {cap = 1; next} /^\*(RES|END)/ {cap = 0} cap && NF == 4 {count++} END {print count + 0}' "$spef")
    if [ "$couplings" -eq 0 ]; then
      fail "$spef holds no coupling capacitance"
    fi
    echo "handoff: ${design}_${pair%:*}.spef with $couplings coupling capacitances"
  done
}

collect_level sfe_part "$LAYOUT_DIR_PART" "$STAGE_PART" "$SIGNOFF_DIR_PART"
collect_level sfe_top "$LAYOUT_DIR_TOP" "$STAGE_TOP" "$SIGNOFF_DIR_TOP"

# Write the top's bump plan from the feed points of its grid
# The grid stage lists several feed points under each bump. The sign-off
# configuration must hold the same points, or its drop was judged on
# other bumps.
sources=$LAYOUT_DIR_TOP/power_sources.tsv
if [ ! -s "$sources" ]; then
  fail "$sources is missing"
fi
python3 signoff/power_sources.py --check "$sources" "$SIGNOFF_CONFIG_TOP" || fail "the bumps of $sources are not those of $SIGNOFF_CONFIG_TOP"
{
  printf 'net\tx_um\ty_um\n'
  awk -F'\t' 'NR > 1 { print $1 "\t" $5 "\t" $6 }' "$sources" | sort -u | sort -t$'\t' -k3,3n -k2,2n
} > "$HANDOFF_DIR/sfe_top/sfe_top_bumps.tsv"
echo "handoff: $(( $(wc -l < "$HANDOFF_DIR/sfe_top/sfe_top_bumps.tsv") - 1 )) bump sites in sfe_top_bumps.tsv"

# Take the partition's abstract and timing models that the top was signed
# with, and hold its GDS to the one that the top's GDS holds
for file in sfe_part.lef sfe_part_slow.lib sfe_part_typical.lib sfe_part_fast.lib; do
  check_signed "$SIGNOFF_DIR_TOP/report.json" "$LAYOUT_DIR_PART/$file"
  cp "$LAYOUT_DIR_PART/$file" "$HANDOFF_DIR/sfe_part/"
done
check_signed "$SIGNOFF_DIR_TOP/report.json" "$LAYOUT_DIR_PART/$STAGE_PART.gds"

# Run one session in the background, a few at once
run_session() {
  local name=$1
  shift
  while [ "$(jobs -r | wc -l)" -ge "$jobs_at_once" ]; do
    sleep 1
  done
  echo "handoff: writing $name"
  (
    env "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.status"
  ) &
}

# Write the top's abstract and timing models, one corner a session
for corner in slow typical fast; do
  run_session "sfe_top-views-$corner" HANDOFF_CORNER=$corner HANDOFF_DB="$LAYOUT_DIR_TOP/$STAGE_TOP.odb" \
    HANDOFF_OUT="$HANDOFF_DIR/sfe_top" HANDOFF_SPEF="$HANDOFF_DIR/sfe_top/sfe_top_$corner.spef" \
    RESULTS_DIR="$logs" PART_VIEWS="$HANDOFF_DIR/sfe_part" NUM_CORES=1 \
    $ROUTER -exit -no_splash flow/handoff/top_views.tcl
done

# Copy the flop libraries so that clock gates pass their edges, as in sign-off
declare -A kit_libs
for corner in slow typical fast; do
  libs_name=${corner^^}_LIBS
  kit_libs[$corner]=$(checks/liberty_copies.sh "$logs/liberty" ${!libs_name}) || fail "no $corner libraries"
done

# Write the constraints of each sign-off mode at each corner from the
# hand-off's netlist and parasitics, in the timer that sign-off uses, so
# that the port budgets count from the register that sign-off picks
for level in PART TOP; do
  design=sfe_${level,,}
  config_name=SIGNOFF_CONFIG_$level
  memory_name=MEMORY_LIBS_$level
  modes=$(modes_of "${!config_name}") || fail "can't read ${!config_name}"
  if [ -z "$modes" ]; then
    fail "${!config_name} lists no mode"
  fi
  while IFS=$'\t' read -r mode sdc variables; do
    for corner in slow typical fast; do
      block_lib=
      if [ "$design" = sfe_top ]; then
        block_lib=$HANDOFF_DIR/sfe_part/sfe_part_$corner.lib
      fi
      run_session "$design-sdc-$mode-$corner" $variables HANDOFF_LEVEL=$design HANDOFF_SDC="$sdc" \
        HANDOFF_LIBS="${kit_libs[$corner]} ${!memory_name} $block_lib" \
        HANDOFF_SPEF="$HANDOFF_DIR/$design/${design}_$corner.spef" \
        HANDOFF_NETLIST="$HANDOFF_DIR/$design/$design.v" HANDOFF_OUT="$logs/${design}_${mode}_$corner.sdc" \
        $TIMER -no_init -no_splash -threads 1 -exit flow/handoff/constraints.tcl
    done
  done <<< "$modes"
done
wait

# Stop on any session that failed
failed=0
for status in "$logs"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" != 0 ]; then
    echo "handoff: $name failed, log $logs/$name.log"
    tail -n 5 "$logs/$name.log"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -ne 0 ]; then
  fail "$failed sessions failed"
fi

# Move the constraints into the hand-off
for sdc in "$logs"/sfe_*.sdc; do
  name=$(basename "$sdc")
  mv "$sdc" "$HANDOFF_DIR/$(echo "$name" | cut -d_ -f1-2)/"
done
echo "handoff: views of every level in $HANDOFF_DIR"
ls -l "$HANDOFF_DIR"/*
echo "PASS"
