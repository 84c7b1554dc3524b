#!/usr/bin/env python3
# Victim simulations against the router

import json
import os
import re
import sys

NUMBER = r"(-?[0-9.]+(?:[eE][+-]?[0-9]+)?)"


def fail(message):
    print(f"victims: {message}")
    print("FAIL")
    sys.exit(1)


# Read one deck's results, failing on any missing or unparsed value
def read_results(folder):
    facts_path = os.path.join(folder, "victim.json")
    log_path = os.path.join(folder, "run.log")
    for path in (facts_path, log_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(facts_path) as handle:
        facts = json.load(handle)
    quiet = None
    delays = {}
    coupled = {}
    edges = {}
    with open(log_path) as handle:
        for line in handle:
            if not line.startswith("RESULT "):
                continue
            words = line.split()
            if words[1] == "quiet":
                values = dict(word.split("=", 1) for word in words[2:])
                quiet = values
            elif words[1] == "aggressor":
                delays[words[2]] = words[3].split("=", 1)[1]
            elif words[1] in ("windows", "aligned"):
                coupled[(words[1], int(words[2]))] = dict(word.split("=", 1) for word in words[3:])
            elif words[1] == "edges":
                edges[(words[2], int(words[3]))] = dict(word.split("=", 1) for word in words[4:])
            else:
                fail(f"unparsed line in {log_path}: {line.strip()}")
    if quiet is None:
        fail(f"no quiet run in {log_path}")

    def value(values, key, where):
        text = values.get(key, "")
        if not re.fullmatch(NUMBER, text):
            fail(f"{where}: no value of {key} in {log_path}")
        return float(text) * 1e12

    quiet_delay = value(quiet, "trcv", "quiet run") - value(quiet, "tin", "quiet run")
    aggressors = facts["aggressors"]
    for index in range(1, len(aggressors) + 1):
        if not re.fullmatch(NUMBER, delays.get(f"a{index}", "")):
            fail(f"no delay of aggressor a{index} ({aggressors[index - 1]['net']}) in {log_path}")

    # Take the latest receiver edge of each sweep
    stop = facts["stop_ps"]
    earliest = facts["earliest_ps"]
    for alignment in ("windows", "aligned"):
        runs = {point: values for (kind, point), values in coupled.items() if kind == alignment}
        if len(runs) != facts["runs_per_sweep"]:
            fail(f"{len(runs)} of {facts['runs_per_sweep']} {alignment} runs in {log_path}")
        worst = None
        for point, values in sorted(runs.items()):
            where = f"{alignment} run {point}"
            delay = value(values, "trcv", where) - value(values, "tin", where)
            if worst is None or delay > worst[1]:
                worst = (point, delay, value(values, "tau", where))
        point, delay, tau = worst

        # Check that every aggressor switched where it was aimed
        misses = 0
        offset = 0.0
        for index, aggressor in enumerate(aggressors, start=1):
            low, high = aggressor["window_ps"]
            aim = max(tau if alignment == "aligned" else min(max(tau, low), high), earliest)
            if aim > stop - 50.0:
                continue
            measured = edges.get((alignment, point), {}).get(f"a{index}", "")
            if not re.fullmatch(NUMBER, measured):
                misses += 1
                continue
            offset = max(offset, abs(float(measured) * 1e12 - aim))
        if misses:
            fail(f"{misses} aggressors of {facts['victim']} did not switch in its worst {alignment} run ({log_path})")
        facts[alignment] = {"delay": delay, "point": point, "tau": tau, "offset": offset}
    facts["quiet_delay"] = quiet_delay
    return facts


def main():
    if len(sys.argv) < 3:
        fail("usage: victim_table.py TABLE DECK_FOLDER...")
    table = sys.argv[1]
    rows = [read_results(folder) for folder in sys.argv[2:]]
    columns = ["level", "victim", "driver", "receiver", "length_um", "coupling_ff", "total_ff", "aggressors",
               "router_quiet_ps", "router_coupling_ps", "simulated_quiet_ps", "simulated_windows_ps",
               "simulated_aligned_ps", "ratio_windows", "ratio_aligned", "aim_offset_ps"]
    lines = ["\t".join(columns)]

    def ratio(router, simulated):
        return f"{router / simulated:.2f}" if simulated >= 1.0 else "-"

    for row in rows:
        windows = row["windows"]["delay"] - row["quiet_delay"]
        aligned = row["aligned"]["delay"] - row["quiet_delay"]
        named = sorted(row["aggressors"], key=lambda aggressor: -aggressor["coupling_ff"])[:3]
        aggressors = f"{len(row['aggressors'])}: " + ", ".join(
            f"{aggressor['net']} {aggressor['coupling_ff']:.2f}" for aggressor in named)
        offset = max(row["windows"]["offset"], row["aligned"]["offset"])
        lines.append("\t".join([
            row["level"], row["victim"], f"{row['driver']} ({row['cell']})",
            f"{row['receiver']} ({row['receiver_cell']})", f"{row['length_um']:.1f}",
            f"{row['coupling_ff']:.2f}", f"{row['total_ff']:.2f}", aggressors,
            f"{row['delay_off_ps']:.1f}", f"{row['coupling_delay_ps']:.1f}", f"{row['quiet_delay']:.1f}",
            f"{windows:.1f}", f"{aligned:.1f}", ratio(row["coupling_delay_ps"], windows),
            ratio(row["coupling_delay_ps"], aligned), f"{offset:.1f}"]))
        print(f"victims: {row['victim']}: router {row['delay_off_ps']:.1f} ps quiet and {row['coupling_delay_ps']:.1f} ps "
              f"of coupling, ngspice {row['quiet_delay']:.1f} ps quiet and {windows:.1f} ps of coupling within the "
              f"windows, {aligned:.1f} ps with every aggressor aligned")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"victims: table in {table}")


if __name__ == "__main__":
    main()
