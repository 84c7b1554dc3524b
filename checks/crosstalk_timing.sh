#!/usr/bin/env bash
# Crosstalk-aware timing of both levels and flat

# Run by make check-crosstalk, which passes the router, the timer that
# sign-off runs, the libraries, the partition's views and each level's
# sign-off folder, whose layout and coupled parasitics are timed.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "crosstalk: $1"
  echo "FAIL"
  exit 1
}

for name in ROUTER TIMER SLOW_LIBS FAST_LIBS PLATFORM_DIR LAYOUT_DIR_PART LAYOUT_DIR_TOP STAGE_PART STAGE_TOP \
  SIGNOFF_DIR_PART SIGNOFF_DIR_TOP MEMORIES_PART MEMORIES_TOP FLAT_DIR CROSSTALK_DIR; do
  if [ -z "${!name:-}" ]; then
    fail "$name is not set"
  fi
done
for tool in "$ROUTER" "$TIMER"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
build=$CROSSTALK_DIR
jobs_at_once=${CROSSTALK_JOBS:-4}
session_limit=${CROSSTALK_TIME_LIMIT:-1800}
screen_list=${CROSSTALK_SCREEN_LIST:-checks/crosstalk_screen.tsv}
rm -rf "$build"
mkdir -p "$build/constraints" "$build/runs"

# List the sign-off modes of a level: name, constraint files, variables
modes_of() {
  python3 - "$1" <<'EOF'
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for mode in config.get("mode", []):
    variables = " ".join(f"{name}={value}" for name, value in mode.get("vars", {}).items())
    print(mode["name"], " ".join(mode["sdc"]), variables, sep="\t")
EOF
}

declare -A signoff_dir=([part]=$SIGNOFF_DIR_PART [top]=$SIGNOFF_DIR_TOP)
declare -A mode_sdc mode_vars
declare -A modes_of_level
for level in part top; do
  listed=$(modes_of "signoff/sfe_$level.toml") || fail "can't read signoff/sfe_$level.toml"
  [ -n "$listed" ] || fail "signoff/sfe_$level.toml lists no mode"
  while IFS=$'\t' read -r mode sdc variables; do
    modes_of_level[$level]="${modes_of_level[$level]:-} $mode"
    mode_sdc[$level-$mode]=$sdc
    mode_vars[$level-$mode]=$variables
  done <<< "$listed"
done
modes_of_level[flat]=${modes_of_level[top]}
for mode in ${modes_of_level[flat]}; do
  mode_sdc[flat-$mode]=${mode_sdc[top-$mode]}
  mode_vars[flat-$mode]=${mode_vars[top-$mode]}
done

# Check the inputs before any session starts
missing=0
need() {
  if [ ! -s "$1" ]; then
    echo "crosstalk: missing $1"
    missing=$((missing + 1))
  fi
}
for level in part top; do
  dir=${signoff_dir[$level]}
  need "$dir/layout/final.def"
  need "$dir/layout/final.v"
  for corner in SS FF; do
    need "$dir/parasitics/$corner.spef"
    for mode in ${modes_of_level[$level]}; do
      need "$dir/timing/$mode/$corner/sta.tsv"
    done
  done
done
for file in sfe_part.lef sfe_part_slow.lib sfe_part_fast.lib; do
  need "$LAYOUT_DIR_PART/$file"
done
for mode in ${modes_of_level[flat]}; do
  for corner in slow fast; do
    need "$FLAT_DIR/$mode-$corner.log"
  done
done
need "$screen_list"
if [ "$missing" -ne 0 ]; then
  fail "$missing inputs are missing"
fi

# A sign-off run older than its level's newest layout judged another layout
for level in PART TOP; do
  layout_dir_name=LAYOUT_DIR_$level
  stage_name=STAGE_$level
  database=${!layout_dir_name}/${!stage_name}.odb
  spef=${signoff_dir[${level,,}]}/parasitics/SS.spef
  if [ -f "$database" ] && [ "$database" -nt "$spef" ]; then
    fail "$database is newer than the sign-off run's $spef"
  fi
done
echo "crosstalk: partition from $SIGNOFF_DIR_PART, top from $SIGNOFF_DIR_TOP, partition views from $LAYOUT_DIR_PART"
echo "crosstalk: flat control held to the flat check's logs in $FLAT_DIR"

# Copy the flop libraries so that clock gates pass their edges, as in sign-off
slow_libs=$(checks/liberty_copies.sh "$build/liberty" $SLOW_LIBS) || fail "no slow libraries"
fast_libs=$(checks/liberty_copies.sh "$build/liberty" $FAST_LIBS) || fail "no fast libraries"

# Views of each level at a corner
lef_dir=$PLATFORM_DIR/lef
lib_dir=$PLATFORM_DIR/lib/NLDM
memory_lefs() {
  for memory in "$@"; do
    echo -n "$lef_dir/$memory.lef "
  done
}
memory_libs() {
  for memory in "$@"; do
    echo -n "$lib_dir/$memory.lib "
  done
}
level_lefs() {
  case $1 in
    part) memory_lefs $MEMORIES_PART ;;
    top) echo "$(memory_lefs $MEMORIES_TOP)$LAYOUT_DIR_PART/sfe_part.lef" ;;
    flat) memory_lefs $MEMORIES_PART $MEMORIES_TOP ;;
  esac
}
level_libs() {
  local libs=$slow_libs
  local views=slow
  if [ "$2" = FF ]; then
    libs=$fast_libs
    views=fast
  fi
  case $1 in
    part) echo "$libs $(memory_libs $MEMORIES_PART)" ;;
    top) echo "$libs $(memory_libs $MEMORIES_TOP)$LAYOUT_DIR_PART/sfe_part_$views.lib" ;;
    flat) echo "$libs $(memory_libs $MEMORIES_PART $MEMORIES_TOP)" ;;
  esac
}

# Run one session in the background, a few at once, under a time limit
run_session() {
  local name=$1
  shift
  while [ "$(jobs -r | wc -l)" -ge "$jobs_at_once" ]; do
    sleep 1
  done
  echo "crosstalk: starting $name"
  (
    env "$@" > "$build/runs/$name.log" 2>&1
    status=$?
    echo $status > "$build/runs/$name.status"
    echo "crosstalk: $name ended with status $status"
  ) &
}

# Write each level's constraints as sign-off's timer resolves them, and
# time flat on the top's own constraints beside them
for mode in ${modes_of_level[flat]}; do
  for corner in SS FF; do
    run_session "flat-$mode-$corner" ${mode_vars[flat-$mode]} \
      CROSSTALK_LEVEL=flat CROSSTALK_MODE=$mode CROSSTALK_CORNER=$corner \
      CROSSTALK_LEFS="$(level_lefs flat)" CROSSTALK_LIBS="$(level_libs flat $corner)" \
      CROSSTALK_TOP_NETLIST=$SIGNOFF_DIR_TOP/layout/final.v CROSSTALK_PART_NETLIST=$SIGNOFF_DIR_PART/layout/final.v \
      CROSSTALK_TOP_DEF=$SIGNOFF_DIR_TOP/layout/final.def CROSSTALK_PART_DEF=$SIGNOFF_DIR_PART/layout/final.def \
      CROSSTALK_TOP_SPEF=$SIGNOFF_DIR_TOP/parasitics/$corner.spef CROSSTALK_PART_SPEF=$SIGNOFF_DIR_PART/parasitics/$corner.spef \
      CROSSTALK_SDC="${mode_sdc[flat-$mode]}" CROSSTALK_ENDS=10 CROSSTALK_VICTIMS=10 \
      CROSSTALK_REPORT=$build/flat-$mode-$corner.rpt CROSSTALK_FACTS=$build/runs/flat-$mode-$corner.tsv \
      CROSSTALK_RUN_DIR=$build/runs/flat-$mode-$corner \
      timeout "$session_limit" "$ROUTER" -threads 1 -exit -no_splash checks/crosstalk_timing.tcl
  done
done
for level in part top; do
  for mode in ${modes_of_level[$level]}; do
    for corner in SS FF; do
      run_session "constraints-$level-$mode-$corner" ${mode_vars[$level-$mode]} \
        CROSSTALK_DESIGN=sfe_$level CROSSTALK_MODE=$mode \
        CROSSTALK_LEFS="$(level_lefs $level)" CROSSTALK_LIBS="$(level_libs $level $corner)" \
        CROSSTALK_DEF=${signoff_dir[$level]}/layout/final.def \
        CROSSTALK_SPEF=${signoff_dir[$level]}/parasitics/$corner.spef \
        CROSSTALK_SDC="${mode_sdc[$level-$mode]}" CROSSTALK_OUT=$build/constraints/$level-$mode-$corner.sdc \
        timeout "$session_limit" "$TIMER" -threads 1 -no_splash -exit checks/crosstalk_constraints.tcl
    done
  done
done
wait

# Time each level on its resolved constraints
for level in part top; do
  for mode in ${modes_of_level[$level]}; do
    for corner in SS FF; do
      if [ "$(cat "$build/runs/constraints-$level-$mode-$corner.status" 2>/dev/null)" != 0 ]; then
        echo "crosstalk: no constraints for $level $mode $corner, so it is not timed"
        continue
      fi
      run_session "$level-$mode-$corner" ${mode_vars[$level-$mode]} \
        CROSSTALK_LEVEL=$level CROSSTALK_MODE=$mode CROSSTALK_CORNER=$corner \
        CROSSTALK_LEFS="$(level_lefs $level)" CROSSTALK_LIBS="$(level_libs $level $corner)" \
        CROSSTALK_DEF=${signoff_dir[$level]}/layout/final.def \
        CROSSTALK_SPEF=${signoff_dir[$level]}/parasitics/$corner.spef \
        CROSSTALK_SDC=$build/constraints/$level-$mode-$corner.sdc CROSSTALK_ENDS=10 CROSSTALK_VICTIMS=10 \
        CROSSTALK_REPORT=$build/$level-$mode-$corner.rpt CROSSTALK_FACTS=$build/runs/$level-$mode-$corner.tsv \
        CROSSTALK_RUN_DIR=$build/runs/$level-$mode-$corner \
        timeout "$session_limit" "$ROUTER" -threads 1 -exit -no_splash checks/crosstalk_timing.tcl
    done
  done
done
wait

# Judge every run against sign-off, the flat check and the screen's list
runs=()
for level in part top flat; do
  for mode in ${modes_of_level[$level]}; do
    for corner in SS FF; do
      runs+=("$level $mode $corner ${signoff_dir[$level]:--}")
    done
  done
done
printf '%s\n' "${runs[@]}" > "$build/runs.list"
python3 - "$build" "$FLAT_DIR" "$screen_list" "${#runs[@]}" <<'EOF'
import fnmatch, os, re, sys

build, flat_dir, screen_list, expected = sys.argv[1:5]
failed = []
names = {"part": "sfe_part", "top": "sfe_top", "flat": "flat"}
checks = {"SS": ("max", "setup"), "FF": ("min", "hold")}


def item(verdict, text):
    print(f"{verdict}  {text}")
    if verdict == "FAIL":
        failed.append(text)


# Reasons for ends that fail the screen alone: level, end pattern, reason
reasons = []
with open(screen_list) as listing:
    for number, line in enumerate(listing, 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#") or line.startswith("level\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].strip():
            item("FAIL", f"screen list {screen_list}:{number}: unparsed line: {line}")
            continue
        reasons.append(fields)


def signoff_worst(folder, mode, corner, side):
    path = f"{folder}/timing/{mode}/{corner}/sta.tsv"
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst" and fields[1] == side:
            return float(fields[2]) * 1000.0, path
    raise ValueError(f"{path} has no worst {side} line")


def flat_worst(mode, corner, check):
    path = f"{flat_dir}/{mode}-{dict(SS='slow', FF='fast')[corner]}.log"
    label = f"{check} {mode} {dict(SS='slow', FF='fast')[corner]}"
    for line in open(path):
        found = re.match(r"^(PASS|FAIL)\s+(\S+ \S+ \S+)\s+WNS\s+(-?[\d.]+) ps", line)
        if found and found.group(2) == label:
            return float(found.group(3)), path
    raise ValueError(f"{path} has no {label} line")


def read_facts(path):
    facts = {"victim": [], "end": []}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind in ("control", "coupled", "screen") and len(fields) == 6:
            facts[kind] = (float(fields[2]), float(fields[3]), int(fields[4]), float(fields[5]))
        elif kind == "term_off" and len(fields) == 3:
            facts[kind] = float(fields[2])
        elif kind == "annotation" and len(fields) == 3:
            facts[kind] = (int(fields[1]), int(fields[2]))
        elif kind == "screen_load" and len(fields) == 7:
            pass
        elif kind == "victim" and len(fields) == 15:
            facts["victim"].append(fields[1:])
        elif kind == "end" and len(fields) == 5:
            facts["end"].append(fields[1:])
        elif kind in ("done", "error"):
            facts[kind] = fields[1:]
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return facts


def failing_ends(path):
    ends = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        ends[fields[0]] = float(fields[1])
    return ends


rows = []
victims = []
screen_only_file = open(f"{build}/screen_only.tsv", "w")
screen_only_file.write("level\tmode\tcorner\tend\tscreen slack ps\treason\n")
listed = open(f"{build}/runs.list").read().split("\n")[:-1]
if len(listed) != int(expected) or not listed:
    item("FAIL", f"{len(listed)} runs listed for judging against {expected} started")
for line in listed:
    level, mode, corner, folder = line.split()
    side, check = checks[corner]
    run = f"{level}-{mode}-{corner}"
    label = f"{names[level]} {mode} {corner} {check}"
    status_path = f"{build}/runs/{run}.status"
    facts_path = f"{build}/runs/{run}.tsv"
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    try:
        facts = read_facts(facts_path)
    except (OSError, ValueError) as error:
        item("FAIL", f"{label}: no facts ({error}), session status {status}, log {build}/runs/{run}.log")
        rows.append([names[level], mode, corner, check] + ["-"] * 7)
        continue
    if status != "0" or "done" not in facts:
        reason = " ".join(facts.get("error", [])) or "the session ended early"
        item("FAIL", f"{label}: session status {status}: {reason} (log {build}/runs/{run}.log)")
        rows.append([names[level], mode, corner, check] + ["-"] * 7)
        continue

    # Control against sign-off, or the flat check
    control, control_total, control_count, _ = facts["control"]
    try:
        if level == "flat":
            reference, source = flat_worst(mode, corner, check)
            against = "the flat check"
        else:
            reference, source = signoff_worst(folder, mode, corner, side)
            against = "sign-off"
    except (OSError, ValueError) as error:
        item("FAIL", f"{label}: {error}")
        rows.append([names[level], mode, corner, check] + ["-"] * 7)
        continue
    difference = control - reference
    item("PASS" if abs(difference) <= 1.0 else "FAIL",
         f"control {label}: {control:.2f} ps against {against}'s {reference:.2f} ps ({difference:+.2f})")

    # Crosstalk-aware timing: no end may fail
    worst, total, count, _ = facts["coupled"]
    item("PASS" if count == 0 else "FAIL",
         f"crosstalk {label}: WNS {worst:.2f} ps, TNS {total:.1f} ps, {count} failing ends")

    # Screen: ends that fail it alone need a listed reason
    screen_worst, screen_total, screen_count, _ = facts["screen"]
    try:
        coupled_failing = failing_ends(f"{build}/runs/{run}/coupled.failing")
        screen_failing = failing_ends(f"{build}/runs/{run}/screen.failing")
    except (OSError, ValueError) as error:
        item("FAIL", f"{label}: {error}")
        continue
    alone = sorted((slack, end) for end, slack in screen_failing.items() if end not in coupled_failing)
    unlisted = []
    for slack, end in alone:
        reason = next((r for l, pattern, r in reasons if l == names[level] and fnmatch.fnmatchcase(end, pattern)), "")
        screen_only_file.write(f"{names[level]}\t{mode}\t{corner}\t{end}\t{slack:.2f}\t{reason}\n")
        if reason:
            item("LISTED", f"screen {label}: {end} at {slack:.2f} ps: {reason}")
        else:
            unlisted.append((slack, end))
    for slack, end in unlisted[:10]:
        item("LISTED", f"screen {label}: {end} at {slack:.2f} ps needs a reason in {screen_list}")
    if unlisted:
        item("FAIL", f"screen {label}: {len(unlisted)} ends fail the screen alone without a listed reason "
             f"(WNS {screen_worst:.2f} ps, all in {build}/screen_only.tsv)")
    else:
        item("PASS", f"screen {label}: WNS {screen_worst:.2f} ps, {len(alone)} ends fail it alone, each listed")

    rows.append([names[level], mode, corner, check, f"{control:.2f}", f"{reference:.2f}", f"{difference:+.2f}",
                 f"{worst:.2f}", f"{total:.1f}", str(count), f"{screen_worst:.2f}"])
    for victim in facts["victim"]:
        if victim[0] == "coupled":
            victims.append([names[level], mode, corner] + victim[1:])
screen_only_file.close()

# Summary table
header = ["level", "mode", "corner", "check", "control", "reference", "diff", "coupled WNS", "coupled TNS",
          "failing", "screen WNS"]
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
with open(f"{build}/summary.txt", "w") as summary:
    summary.write("Slack in ps. The reference is sign-off's worst slack at each level and the flat check's flat.\n\n")
    for row in [header] + rows:
        summary.write("  ".join(str(cell).rjust(width) if index > 3 else str(cell).ljust(width)
                                for index, (cell, width) in enumerate(zip(row, widths))) + "\n")
with open(f"{build}/summary.tsv", "w") as summary:
    for row in [header] + rows:
        summary.write("\t".join(row) + "\n")

# Victims of the crosstalk-aware timing over all runs, worst first
victims.sort(key=lambda victim: -float(victim[4]))
with open(f"{build}/victims.tsv", "w") as listing:
    listing.write("level\tmode\tcorner\tnet\tadded ps\tcontrol stage ps\tcoupled stage ps\twire um\tcoupling fF\t"
                  "total fF\tdriver\tdriver cell\tload\tload cell\taggressors fF\tend\n")
    for victim in victims:
        listing.write("\t".join(victim) + "\n")
judged = len(rows) - sum(1 for row in rows if row[4] == "-")
if judged != len(listed):
    item("FAIL", f"{judged} of {len(listed)} runs gave figures")
print(open(f"{build}/summary.txt").read())
print(f"crosstalk: {len(failed)} items failed, reports in {build}")
sys.exit(1 if failed else 0)
EOF
status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
