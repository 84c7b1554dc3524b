#!/usr/bin/env python3
"""Write the top's bump feed points into its sign-off configuration.

The grid stage of the top's layout writes one row a feed point (net, layer,
x and y in um) under each bump. This writes them as sources.NET lists into
the [power] table of the top's configuration, between two marker lines, and
leaves the rest of the table (the power window) as it is.

With --check it writes nothing: it fails when the committed block differs
from the one that the table gives, so that the committed configuration
always matches the grid it was derived from.
"""

import csv
import difflib
import sys

BEGIN = "# power sources: written by signoff/power_sources.py from the top's power grid"
END = "# end of power sources"


def block_from(table):
    points = {}
    with open(table, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            point = '["%s", %s, %s]' % (row["layer"], float(row["x_um"]), float(row["y_um"]))
            points.setdefault(row["net"], []).append(point)
    for net in ("VDD", "VSS"):
        if not points.get(net):
            sys.exit(f"power_sources: {table} has no feed point on {net}")
    print("power_sources: " + ", ".join(f"{len(found)} points on {net}" for net, found in sorted(points.items())))
    lines = []
    for net, found in sorted(points.items()):
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in found)
        lines.append("]")
    return "\n".join([BEGIN] + lines + [END])


def main():
    args = sys.argv[1:]
    check = "--check" in args
    args = [arg for arg in args if arg != "--check"]
    if len(args) != 2:
        sys.exit("usage: power_sources.py [--check] POWER_SOURCES_TSV CONFIG_TOML")
    table, config = args
    block = block_from(table)
    text = open(config).read()
    if BEGIN not in text or END not in text or "\n[power]\n" not in text[: text.index(BEGIN) + 1]:
        sys.exit(f"power_sources: {config} has no [power] table with the feed-point markers")
    start = text.index(BEGIN)
    stop = text.index(END, start) + len(END)
    if check:
        committed = text[start:stop]
        if committed != block:
            diff = difflib.unified_diff(committed.splitlines(), block.splitlines(), config, table, lineterm="", n=0)
            print("\n".join(list(diff)[:40]))
            sys.exit(f"power_sources: FAIL: the feed points in {config} differ from the grid's {table}; run make power-sources and commit")
        print(f"power_sources: PASS: {config} holds the grid's feed points")
        return
    with open(config, "w") as target:
        target.write(text[:start] + block + text[stop:])
    print(f"power_sources: wrote {config}")


if __name__ == "__main__":
    main()
