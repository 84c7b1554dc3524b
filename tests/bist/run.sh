#!/usr/bin/env bash
# Final-netlist BIST run

# Usage: tests/bist/run.sh TOP_NETLIST PART_NETLIST
# The top's netlist is simulated with the partition's netlist in its four
# copies, the kit's cell models and the memory models of tb/models (or of
# BIST_MODELS), under the top-level testbench and a TAP monitor. IDCODE
# must read BIST_IDCODE, by default release 1.6's 0x35fe0001 (0x25fe0001
# for release 1.5, 0x15fe0001 up to release 1.4). At most THREADS runs go
# side by side. BIST_RUNS, a list of run names, limits the runs, but the
# check passes only with the pattern runs among them. BIST_UPDATE=1 copies
# the fresh tester's pattern over the committed one once it passes.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
top_netlist=${1:-}
part_netlist=${2:-}
models=${BIST_MODELS:-$root/tb/models}
build=${BIST_BUILD:-$root/build/checks/bist}

fail() {
  echo "bist: $1"
  echo "FAIL"
  exit 1
}

# Check the inputs
for netlist in "$top_netlist" "$part_netlist"; do
  if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
    fail "no netlist '$netlist': the level's layout has not saved one"
  fi
done
grep -q '^module sfe_top\b' "$top_netlist" || fail "$top_netlist holds no module sfe_top"
grep -q '^module sfe_part\b' "$part_netlist" || fail "$part_netlist holds no module sfe_part"
# The TAP's output enable must be a port of the top, which the monitor
# checks at every TCK edge
if ! awk '/^module sfe_top[ (]/,/^endmodule/' "$top_netlist" | grep -qE '^\s*output\s+(wire\s+)?tdo_en\s*;'; then
  fail "$top_netlist has no output tdo_en, so the TAP's output enable can't be checked"
fi
parts=$(grep -cE '^\s*sfe_part\s' "$top_netlist")
if [ "$parts" -ne 4 ]; then
  fail "$top_netlist places sfe_part $parts times, not 4"
fi
for macro in fakeram7_64x256 fakeram_256x128 fakeregfile_64x64; do
  if [ ! -f "$models/$macro.v" ]; then
    fail "no model $models/$macro.v"
  fi
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# clock period of the design file, as sign-off runs the bench
if ! period=$(tests/bench/period.sh); then
  echo "FAIL"
  exit 1
fi

# Expected IDCODE
idcode=${BIST_IDCODE:-0x35fe0001}
if [[ ! "$idcode" =~ ^(0[xX])?[0-9a-fA-F]{8}$ ]]; then
  fail "BIST_IDCODE '$idcode' is not 8 hex digits"
fi
idcode=$(printf '0x%08x' "0x${idcode#0[xX]}")
echo "bist: IDCODE must read $idcode"

# Cell models and file list, with no RTL of the design
checks/cell_models.sh "$build/cells.v" || fail "no cell models"
{
  echo "$build/cells.v"
  for macro in fakeram7_64x256 fakeram_256x128 fakeregfile_64x64; do
    echo "$(cd "$models" && pwd)/$macro.v"
  done
  for netlist in "$top_netlist" "$part_netlist"; do
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
  done
  python3 -c 'import json; print("\n".join(json.load(open("designs/sfe_top.json"))["bench"]["files"]))' \
    | sed "s|^|$root/|"
  echo "$root/tests/bist/bist_watch.sv"
  echo "$root/tests/bist/bist_macro_watch.sv"
  echo "$root/tests/bist/bist_tap_monitor.sv"
  echo "$root/tests/bist/bist_tb.sv"
  echo "$root/tests/bist/bist_pattern_tb.sv"
} > "$build/files.f"
if grep -q "^$root/rtl/" "$build/files.f"; then
  fail "the file list holds RTL: $(grep "^$root/rtl/" "$build/files.f" | head -n 1)"
fi
echo "bist: top $top_netlist, partition $part_netlist, models in $models"

# Runs: name, expected failing-macro map, plusargs
# Every macro gets its own faulty word in the second run. The map's bits
# are the page buffers of u_part0 to u_part3 (0 to 7), the summary
# memories (8, 9) and the alignment stores (10 to 13). The bench sends
# traffic before and after the BIST, and a stuck bit that this traffic
# reads can change a bitmap and fail the run. The words are chosen so that
# it passes: the alignment stores and summary memories take words that the
# traffic leaves alone.
every_macro="u_part0.u_page_buffer.g_memory[0],u_part0.u_page_buffer.g_memory[1]"
every_macro+=",u_part1.u_page_buffer.g_memory[0],u_part1.u_page_buffer.g_memory[1]"
every_macro+=",u_part2.u_page_buffer.g_memory[0],u_part2.u_page_buffer.g_memory[1]"
every_macro+=",u_part3.u_page_buffer.g_memory[0],u_part3.u_page_buffer.g_memory[1]"
every_macro+=",u_zone.g_memory[0],u_zone.g_memory[1]"
every_macro+=",u_align.g_memory[0],u_align.g_memory[1],u_align.g_memory[2],u_align.g_memory[3]"
every_word="16,44,20,45,30,43,0,63,128,255,24,33,50,62"
# The first run is the tester's sequence alone, whose TAP trace gives the
# pattern. The second is the bench's from the same unknown start.
names=(pattern unknown clean every_macro one_macro)
tops=(bist_pattern_tb bist_tb bist_tb bist_tb bist_tb)
starts=(- - sfe_top sfe_top sfe_top)
maps=(0x0000 0x0000 0x0000 0x3fff 0x0020)
words=("" "" "" "$every_word" "44")
runs=(
  "+bist_count +tap_trace=$build/pattern.trace"
  "+test=bist +bist_count"
  "+test=bist +bist_count"
  "+test=bist_fault +bist_count +fault_macro=$every_macro +fault_words=$every_word +fault_bit=201 +fault_value=1"
  "+test=bist_fault +bist_count +fault_macro=u_part2.u_page_buffer.g_memory[1] +fault_word=44 +fault_bit=7 +fault_value=0"
)

# Repeat the tester's sequence at other phases of clk against tck
# The first run has clk's first rising edge half a period into each TCK
# cycle. The others put it at the other eighths of a period.
phases=$(python3 -c "print(' '.join(f'{eighth * $period * 125:.3f}' for eighth in (0, 1, 2, 3, 5, 6, 7)))")
for phase in $phases; do
  names+=("pattern_${phase}ps")
  tops+=(bist_pattern_tb)
  starts+=(-)
  maps+=(0x0000)
  words+=("")
  runs+=("+bist_count +tap_trace=$build/pattern_${phase}ps.trace +clk_rise_ps=$phase")
done

# Keep the runs that BIST_RUNS names, where it is set
if [ -n "${BIST_RUNS:-}" ]; then
  kept=()
  for index in "${!names[@]}"; do
    if [[ " $BIST_RUNS " == *" ${names[$index]%%_*ps} "* ]]; then
      kept+=("$index")
    fi
  done
  if [ "${#kept[@]}" -eq 0 ]; then
    fail "BIST_RUNS '$BIST_RUNS' names none of the runs: ${names[*]}"
  fi
  for list in names tops starts maps words runs; do
    declare -n values=$list
    picked=()
    for index in "${kept[@]}"; do
      picked+=("${values[$index]}")
    done
    values=("${picked[@]}")
    unset -n values
  done
fi

# Simulate the runs side by side, one thread each
# The first two runs start with every register and memory unknown, and the
# kit's four-state cell models must bring the netlist out of it by reset
# alone. The others start from a random two-state state, as the chip
# powers up.
jobs=${THREADS:-4}
echo "bist: simulating ${#runs[@]} runs, at most $jobs at a time, logs in $build"
start=$SECONDS
pids=()
statuses=()
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  read -r -a plusargs <<< "${runs[$index]}"
  SIM_THREADS=1 tools/bench_sim.sh "$build/files.f" "${tops[$index]}" 1 "${starts[$index]}" "${plusargs[@]}" \
    +period_ns=$period +idcode=${idcode#0x} > "$build/${names[$index]}.log" 2>&1 &
  pids+=($!)
  echo "bist: ${names[$index]} started ($([ "${starts[$index]}" = - ] && echo four-state || echo two-state random) start)"
done
for index in "${!runs[@]}"; do
  wait "${pids[$index]}"
  statuses+=($?)
done
echo "bist: simulation took $((SECONDS - start)) s"

# Judge each run's log
failed=0
for index in "${!runs[@]}"; do
  python3 - "$build/${names[$index]}.log" "${names[$index]}" "${maps[$index]}" "${words[$index]}" "${statuses[$index]}" "$idcode" <<'PY' || failed=1
import re
import sys

log, name, expected, words, status, idcode = sys.argv[1:7]
expected = int(expected, 16)
lines = open(log, errors="replace").read().splitlines()
problems = []


def macro_bit(path):
    match = re.search(r"u_part([0-3])\b.*g_memory\[([01])\]", path)
    if match:
        return 2 * int(match.group(1)) + int(match.group(2))
    match = re.search(r"u_zone\b.*g_memory\[([01])\]", path)
    if match:
        return 8 + int(match.group(1))
    match = re.search(r"u_align\b.*g_memory\[([0-3])\]", path)
    if match:
        return 10 + int(match.group(1))
    return None


# bench verdict
last = [line for line in lines if line.strip() and not line.startswith(("- ", "bist count:", "bist monitor:", "bist watch:"))]
last = last[-1] if last else ""
if status != "0" or last != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
    problems.append(f"the bench did not pass (exit {status}, last line '{last}')")
    problems += [line for line in lines if "ERROR" in line][:5]
cycles = [int(m.group(1)) for m in (re.match(r"\[(\d+)\]", line) for line in lines) if m]

# planted faults, each at its listed word
planted = {}
for line in lines:
    match = re.match(r"(\S+): bit (\d+) of word (\d+) stuck at (\d)$", line)
    if match:
        bit = macro_bit(match.group(1))
        if bit is None:
            problems.append(f"fault in an unknown macro: {line}")
        else:
            planted[bit] = int(match.group(3))
planted_map = sum(1 << bit for bit in planted)
if planted_map != expected:
    problems.append(f"faults planted in map 0x{planted_map:04x}, expected 0x{expected:04x}")
if words:
    listed = [int(word) for word in words.split(",")]
    order = [bit for bit in range(14) if expected >> bit & 1]
    for bit, word in zip(order, listed):
        if planted.get(bit) != word:
            problems.append(f"map bit {bit} has its fault at word {planted.get(bit)}, not {word}")

# TAP reads through the monitor
idcodes = [line.split()[-1] for line in lines if "bist monitor: IDCODE" in line]
starts = [line for line in lines if "bist monitor: BIST_CTRL start 1" in line]
maps = [re.search(r"BIST_FAIL 0x([0-9a-fA-F]{4}) after (\d+) bits", line) for line in lines if "bist monitor: BIST_FAIL" in line]
if not idcodes or any(code != idcode for code in idcodes):
    problems.append(f"IDCODE reads {idcodes or 'nothing'}, expected {idcode}")
bypasses = [re.search(r"BYPASS as ([01]{4}), 0x([0-9a-f]{8}) in, 0x([0-9a-f]{8}) out, (\d+) bits", line) for line in lines if "bist monitor: BYPASS" in line]
if not any(match and match.group(1) == "1111" for match in bypasses):
    problems.append("BYPASS was never scanned")
for match in bypasses:
    if match is None or not 0 < int(match.group(4)) <= 32:
        problems.append(f"BYPASS scan not understood: {match.group(0) if match else 'unparsed'}")
        continue
    mask = (1 << int(match.group(4))) - 1
    if int(match.group(3), 16) != (int(match.group(2), 16) << 1) & mask:
        problems.append(f"BYPASS does not delay by one bit: {match.group(0)}")
if len(starts) != 1:
    problems.append(f"{len(starts)} BIST starts seen, expected 1")
if not maps:
    problems.append("the failing-macro map was never read")
for match in maps:
    if match is None or int(match.group(2)) != 14 or int(match.group(1), 16) != expected:
        problems.append(f"failing-macro map read {match.group(0) if match else 'unparsed'}, expected 0x{expected:04x}")

# tdo_en at every TCK edge
enables = [re.match(r"bist monitor: tdo_en checked at (\d+) TCK edges, (\d+) mismatches$", line) for line in lines if line.startswith("bist monitor: tdo_en checked")]
if len(enables) != 1 or enables[0] is None:
    problems.append("the monitor gave no count of tdo_en checks")
    enable_edges = 0
else:
    enable_edges = int(enables[0].group(1))
    if enable_edges == 0:
        problems.append("tdo_en was checked at no TCK edge")
    if int(enables[0].group(2)) != 0:
        problems.append(f"tdo_en disagreed with the TAP state at {enables[0].group(2)} of {enable_edges} TCK edges")
        problems += [line for line in lines if "bist monitor: tdo_en is" in line][:5]

# operations per word in every macro
counted = {}
for line in lines:
    match = re.match(r"bist count: (\S+): (\d+) of (\d+) words ran March C-, reads (\d+) to (\d+) and writes (\d+) to (\d+) a word, from ([\d.]+) to ([\d.]+) ns$", line)
    if match:
        bit = macro_bit(match.group(1))
        if bit is None or bit in counted:
            problems.append(f"count of an unknown or repeated macro: {line}")
            continue
        counted[bit] = match
        if match.group(2) != match.group(3):
            problems.append(f"map bit {bit}: {match.group(2)} of {match.group(3)} words ran March C-")
    elif line.startswith("bist count:"):
        problems.append(line)
missing = [bit for bit in range(14) if bit not in counted]
if missing:
    problems.append(f"no count from map bits {missing}")

# unknowns at the ports and macro pins after the first reset
watches = [re.match(r"bist watch: (\S+): clock unknown (\d+) times, command unknown at (\d+) edges$", line) for line in lines if line.startswith("bist watch: ") and "clock unknown" in line]
ports = [re.match(r"bist watch: ports: (\d+) of (\d+) samples unknown$", line) for line in lines if line.startswith("bist watch: ports:")]
if len(watches) != 18 or None in watches:
    problems.append(f"{len(watches)} macro port watches reported, expected 18 (14 macros, the 4 register files with two ports)")
if len(ports) != 1 or ports[0] is None or int(ports[0].group(2)) == 0:
    problems.append("the output watch gave no count")
unknown_pins = [match.group(1) for match in watches if match and (int(match.group(2)) or int(match.group(3)))]
unknown_samples = sum(int(match.group(1)) for match in ports if match)
if unknown_pins:
    problems.append(f"{len(unknown_pins)} macro ports saw unknowns after reset, first {unknown_pins[0]}")
    problems += [line for line in lines if "bist watch:" in line and "clock unknown" not in line and "armed" not in line][:5]
if unknown_samples:
    problems.append(f"an output was unknown in {unknown_samples} samples after reset")

march = [(float(match.group(8)), float(match.group(9))) for match in counted.values()]
print(f"bist: {name}: {max(cycles) if cycles else 'no'} cycles, IDCODE read {len(idcodes)} times, "
      f"{len(bypasses)} BYPASS scans, {unknown_samples} unknown output samples, {len(unknown_pins)} macro ports with unknowns, tdo_en checked at {enable_edges} TCK edges, map read {', '.join('0x' + m.group(1).lower() for m in maps if m) or 'never'}, "
      f"expected 0x{expected:04x}")
if march:
    print(f"bist: {name}: March C- in the 14 macros from {min(m[0] for m in march):.0f} to {max(m[1] for m in march):.0f} ns")
for bit in sorted(counted):
    match = counted[bit]
    print(f"bist: {name}: map bit {bit:2d} {match.group(2)}/{match.group(3)} words, "
          f"reads {match.group(4)}-{match.group(5)}, writes {match.group(6)}-{match.group(7)}, "
          f"March C- {float(match.group(8)):.0f} to {float(match.group(9)):.0f} ns")
for problem in problems:
    print(f"bist: {name}: {problem}")
print(f"bist: {name}: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
PY
done

# Tester's pattern from the pattern runs
# The pattern, in text and in STIL, comes from the first run. It must
# compare no unknown, read BIST_IDCODE, expect the same at every phase and
# be the one in tests/bist.
echo "bist: pattern of the four-state tester's sequence at $(( $(wc -w <<< "$phases") + 1 )) phases of clk"
traces=("$build/pattern.trace")
for phase in $phases; do
  traces+=("$build/pattern_${phase}ps.trace")
done
python3 tests/bist/write_pattern.py "${traces[@]}" --text "$build/bist_pattern.txt" --stil "$build/bist_pattern.stil" \
  --phase-dir "$build/phases" || failed=1
checks=(--stil "$build/bist_pattern.stil" --idcode "$idcode" --phase "$build"/phases/bist_pattern_*ps.txt)
if [ "${BIST_UPDATE:-0}" = 1 ]; then
  python3 tests/bist/check_pattern.py "$build/bist_pattern.txt" "${checks[@]}" || failed=1
  if [ "$failed" -eq 0 ]; then
    cp "$build/bist_pattern.txt" "$build/bist_pattern.stil" tests/bist/
    echo "bist: pattern copied to tests/bist/bist_pattern.txt and tests/bist/bist_pattern.stil"
  fi
elif ! python3 tests/bist/check_pattern.py "$build/bist_pattern.txt" "${checks[@]}" \
  --against tests/bist/bist_pattern.txt --against-stil tests/bist/bist_pattern.stil; then
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  fail "a run or the pattern failed, logs in $build"
fi
echo "PASS"
