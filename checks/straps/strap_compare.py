#!/usr/bin/env python3
# Capacitance that the top's straps add to partition wires

import argparse
import re
import statistics
import sys

LIMIT = 0.01


def fail(message):
    print(f"straps: {message}")
    print("FAIL")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Total capacitance of every net of a SPEF file, in fF
def spef_totals(path):
    names = {}
    totals = {}
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if unit is None:
                    fail(f"unknown capacitance unit in {path}: {line.strip()}")
                scale = float(words[1]) * unit
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale is None:
                    fail(f"unparsed line in {path}: {line.strip()}")
                name = unescape(names.get(words[1], words[1]))
                totals[name] = float(words[2]) * scale
            elif re.match(r"^\*\d+\s", line):
                number, name = line.split(None, 1)
                names[number] = name.strip()
    if not totals:
        fail(f"no nets in {path}")
    return totals


# Length of each net's wires on one layer, and of the part under the straps
def layer_lengths(path, layer, straps):
    lengths = {}
    covered = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    for block in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        net = unescape(match.group(1))
        for routed in re.finditer(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                                  r"\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", block):
            x1, y1 = int(routed.group(1)), int(routed.group(2))
            x2 = x1 if routed.group(3) == "*" else int(routed.group(3))
            y2 = y1 if routed.group(4) == "*" else int(routed.group(4))
            lengths[net] = lengths.get(net, 0) + abs(x2 - x1) + abs(y2 - y1)
            under = 0
            for sx1, sy1, sx2, sy2 in straps:
                if y1 == y2 and sy1 <= y1 <= sy2:
                    under += max(0, min(max(x1, x2), sx2) - max(min(x1, x2), sx1))
                elif x1 == x2 and sx1 <= x1 <= sx2:
                    under += max(0, min(max(y1, y2), sy2) - max(min(y1, y2), sy1))
            covered[net] = covered.get(net, 0) + under
    if not lengths:
        fail(f"no {layer} wires in {path}")
    return lengths, covered


def main():
    parser = argparse.ArgumentParser(description="Compare a partition's extraction with and without the top's straps")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--base", required=True)
    parser.add_argument("--strapped", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    straps = []
    with open(arguments.shapes) as handle:
        header = handle.readline().split()
        if header[:3] != ["copy", "orient", "net"]:
            fail(f"unparsed header in {arguments.shapes}")
        for line in handle:
            words = line.split("\t")
            if words[0] == arguments.copy:
                straps.append(tuple(int(word) for word in words[3:7]))
    if not straps:
        fail(f"no straps of {arguments.copy} in {arguments.shapes}")

    base = spef_totals(arguments.base)
    strapped = spef_totals(arguments.strapped)
    if set(base) != set(strapped):
        fail(f"the two extractions hold other nets ({len(base)} and {len(strapped)})")
    lengths, covered = layer_lengths(arguments.def_file, arguments.layer, straps)

    # Compare every net with wires on the layer, and every other net too
    rows = []
    for net, length in lengths.items():
        if net not in base:
            fail(f"net {net} of the layout is not in {arguments.base}")
        change = (strapped[net] - base[net]) / base[net] if base[net] > 0 else 0.0
        rows.append((change, net, base[net], strapped[net], length / arguments.units, covered[net] / arguments.units))
    rows.sort(reverse=True)
    others = [(strapped[net] - base[net]) / base[net] for net in base if net not in lengths and base[net] > 0]
    changes = [row[0] for row in rows]
    over = [row for row in rows if row[0] > LIMIT]
    lower = [row for row in rows if row[0] < -LIMIT]
    ninetieth = sorted(changes)[int(0.9 * (len(changes) - 1))]
    with open(arguments.report, "w") as handle:
        handle.write("net\tbase_ff\tstrapped_ff\tchange_pct\tlength_um\tunder_straps_um\n")
        for change, net, before, after, length, under in rows:
            handle.write(f"{net}\t{before:.4f}\t{after:.4f}\t{100 * change:.3f}\t{length:.2f}\t{under:.2f}\n")

    print(f"straps: {arguments.copy}, {len(straps)} straps, {len(rows)} nets with {arguments.layer} wires")
    print(f"straps: {arguments.layer} nets, change of total capacitance: max {100 * max(changes):.3f} %, "
          f"90th percentile {100 * ninetieth:.3f} %, median {100 * statistics.median(changes):.3f} %, "
          f"min {100 * min(changes):.3f} %, {len(over)} over {100 * LIMIT:.0f} %, {len(lower)} under -{100 * LIMIT:.0f} %")
    if others:
        print(f"straps: {len(others)} nets without {arguments.layer} wires, max {100 * max(others):.3f} %, "
              f"median {100 * statistics.median(others):.3f} %")
    for change, net, before, after, length, under in rows[:5]:
        print(f"straps:   {net} {before:.3f} -> {after:.3f} fF ({100 * change:+.3f} %), "
              f"{length:.1f} um on {arguments.layer}, {under:.1f} um under straps")
    verdict = "must be taken into" if over else "can stay out of"
    print(f"straps: the straps {verdict} the partition's extraction (limit {100 * LIMIT:.0f} % on any net)")


if __name__ == "__main__":
    main()
