#!/usr/bin/env bash
# Hand-off check

# Run by make handoff once the views are collected. It reads each level in
# every sign-off mode at every corner, in fresh timer sessions that get
# only the kit's Liberty and the hand-off's files, and holds the worst
# setup and hold slack to the sign-off run's.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "handoff check: $1"
  echo "FAIL"
  exit 1
}

for name in TIMER HANDOFF_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MEMORY_LIBS_PART MEMORY_LIBS_TOP \
  SIGNOFF_DIR_PART SIGNOFF_DIR_TOP SIGNOFF_CONFIG_PART SIGNOFF_CONFIG_TOP; do
  if [ -z "${!name:-}" ]; then
    fail "$name is not set"
  fi
done
jobs_at_once=${HANDOFF_JOBS:-4}
tolerance_ps=${HANDOFF_TOLERANCE_PS:-5}
logs=${HANDOFF_CHECK_LOGS:-$HANDOFF_DIR-logs/check}
rm -rf "$logs"
mkdir -p "$logs"
failed=0

# Print a failed item and count it
miss() {
  echo "FAIL  $1"
  failed=$((failed + 1))
}

# List the sign-off modes of a configuration
modes_of() {
  python3 - "$1" <<'EOF'
import sys, tomllib
for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", []):
    print(mode["name"])
EOF
}

# Check the file set of each level
# Every file must be there and not empty, and each mode's constraints must
# stand alone: no file is sourced or read and no variable of the
# environment is used.
declare -A modes
for level in PART TOP; do
  design=sfe_${level,,}
  config_name=SIGNOFF_CONFIG_$level
  modes[$level]=$(modes_of "${!config_name}") || fail "can't read ${!config_name}"
  if [ -z "${modes[$level]}" ]; then
    fail "${!config_name} lists no mode"
  fi
  files="$design.gds $design.lef $design.v $design.def"
  if [ "$design" = sfe_top ]; then
    files="$files sfe_top_bumps.tsv"
  fi
  for corner in slow typical fast; do
    files="$files ${design}_$corner.lib ${design}_$corner.spef"
  done
  for mode in ${modes[$level]}; do
    for corner in slow typical fast; do
      files="$files ${design}_${mode}_$corner.sdc"
    done
  done
  count=0
  for file in $files; do
    if [ ! -s "$HANDOFF_DIR/$design/$file" ]; then
      miss "files $design: $file is missing or empty"
    else
      count=$((count + 1))
    fi
  done
  echo "handoff check: $design has $count of $(echo $files | wc -w) files"
  for sdc in "$HANDOFF_DIR/$design/${design}"_*.sdc; do
    if [ -s "$sdc" ]; then
      name=$(basename "$sdc" .sdc)
      outside=$(grep -nE '^\s*(source|read_sdc|include|exec|open|load|package)\b|env\(|\$::?env|(^|[[:space:]{"])/[A-Za-z]' "$sdc" | head -n 3)
      if [ -n "$outside" ]; then
        miss "constraints $name: reach outside the hand-off: $outside"
      else
        echo "PASS  constraints $name: $(grep -cvE '^\s*(#|$)' "$sdc") commands, none reaches outside the hand-off"
      fi
    fi
  done
done

# Copy the flop libraries so that clock gates pass their edges, as in sign-off
declare -A kit_libs
for corner in slow typical fast; do
  libs_name=${corner^^}_LIBS
  kit_libs[$corner]=$(checks/liberty_copies.sh "$logs/liberty" ${!libs_name}) || fail "no $corner libraries"
done

# Time one level, mode and corner in a fresh session
run_session() {
  local design=$1
  local mode=$2
  local corner=$3
  local level=${design#sfe_}
  local memory_libs_name=MEMORY_LIBS_${level^^}
  CHECK_LEVEL=$design CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_HANDOFF=$HANDOFF_DIR \
    CHECK_LIBS="${kit_libs[$corner]} ${!memory_libs_name}" \
    $TIMER -no_init -no_splash -threads 1 -exit checks/handoff_check.tcl > "$logs/$design-$mode-$corner.log" 2>&1
  echo $? > "$logs/$design-$mode-$corner.status"
}

start=$SECONDS
for level in PART TOP; do
  for mode in ${modes[$level]}; do
    for corner in slow typical fast; do
      while [ "$(jobs -r | wc -l)" -ge "$jobs_at_once" ]; do
        sleep 1
      done
      echo "handoff check: timing sfe_${level,,} $mode at the $corner corner"
      run_session "sfe_${level,,}" "$mode" "$corner" &
    done
  done
done
wait
echo "handoff check: sessions took $(( SECONDS - start )) s"

# Judge each session and set its slack beside the sign-off's
table=$logs/comparison.txt
printf '%-9s %-8s %-8s %9s %9s %7s %9s %9s %7s\n' level mode corner \
  setup_ps signed_ps diff_ps hold_ps signed_ps diff_ps > "$table"
for level in PART TOP; do
  design=sfe_${level,,}
  signoff_name=SIGNOFF_DIR_$level
  report=${!signoff_name}/report.json
  if [ ! -f "$report" ]; then
    miss "slack $design: no sign-off report $report to compare with"
  elif ! python3 - "$report" "$(sha256sum "$HANDOFF_DIR/$design/$design.def" | cut -d' ' -f1)" <<'EOF'
import json, sys
report, digest = sys.argv[1:]
inputs = json.load(open(report))["inputs"]
sys.exit(0 if any(name.endswith(".def") and value == digest for name, value in inputs.items()) else 1)
EOF
  then
    miss "slack $design: the sign-off run of $report judged another layout than the hand-off's"
    report=
  fi
  for mode in ${modes[$level]}; do
    for pair in slow:SS typical:TT fast:FF; do
      corner=${pair%:*}
      tag=${pair#*:}
      log=$logs/$design-$mode-$corner.log
      status=$(cat "$logs/$design-$mode-$corner.status" 2>/dev/null || echo missing)
      grep -E '^(PASS|FAIL) ' "$log"
      if [ "$status" != 0 ]; then
        miss "session $design $mode $corner ended with status $status (log $log)"
        continue
      fi
      for step in parasitics constraints; do
        warnings=$(sed -n "/^check: reading $step/,/^check: $step read/p" "$log" | grep -E 'WARNING|ERROR|Error|Warning' | head -n 3)
        if [ -n "$warnings" ]; then
          miss "$step $design $mode $corner: read with messages: $warnings"
        fi
      done
      if [ ! -f "$report" ]; then
        continue
      fi
      line=$(python3 - "$report" "$log" "$mode" "$tag" "$tolerance_ps" <<'EOF'
import json, re, sys
report, log, mode, tag, tolerance = sys.argv[1:]
figures = json.load(open(report))["figures"]
slack = dict(re.findall(r"^slack \S+ \S+ \S+ (setup|hold) (\S+)$", open(log).read(), re.M))
cells, verdict = [], "PASS"
for check in ("setup", "hold"):
    signed = figures.get(f"{check}_slack_{mode}_{tag}_ns")
    if check not in slack or signed is None:
        cells += ["-", "-", "-"]
        verdict = "FAIL"
        continue
    ours, signed = float(slack[check]), signed * 1000
    cells += [f"{ours:.1f}", f"{signed:.1f}", f"{ours - signed:+.1f}"]
    if abs(ours - signed) > float(tolerance):
        verdict = "FAIL"
print(verdict, *cells)
EOF
)
      set -- $line
      verdict=$1
      shift
      printf '%-9s %-8s %-8s %9s %9s %7s %9s %9s %7s\n' "$design" "$mode" "$corner" "$@" >> "$table"
      if [ "$verdict" != PASS ]; then
        miss "slack $design $mode $corner: hand-off and sign-off differ by more than $tolerance_ps ps, or a figure is missing: $*"
      fi
    done
  done
done
echo "handoff check: worst slack of the hand-off beside the sign-off's, in ps"
cat "$table"
echo "handoff check: $failed items failed, logs in $logs"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
