#!/usr/bin/env python3
"""Write the top's bump feed points into its sign-off configuration."""

import csv
import sys

BEGIN = "# power sources: written by signoff/power_sources.py from the top's power grid"
END = "# end of power sources"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py POWER_SOURCES_TSV CONFIG_TOML")
    table, config = sys.argv[1:]

    # Read the feed points
    points = {}
    with open(table, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            point = '["%s", %s, %s]' % (row["layer"], float(row["x_um"]), float(row["y_um"]))
            points.setdefault(row["net"], []).append(point)
    for net in ("VDD", "VSS"):
        if not points.get(net):
            sys.exit(f"power_sources: {table} has no feed point on {net}")
    print("power_sources: " + ", ".join(f"{len(found)} points on {net}" for net, found in sorted(points.items())))

    # Replace the block between the markers
    lines = ["[power]"]
    for net, found in sorted(points.items()):
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in found)
        lines.append("]")
    block = "\n".join([BEGIN] + lines + [END])
    text = open(config).read()
    if BEGIN in text:
        start = text.index(BEGIN)
        stop = text.index(END, start) + len(END)
        text = text[:start] + block + text[stop:]
    else:
        text = text.rstrip("\n") + "\n\n" + block + "\n"
    with open(config, "w") as target:
        target.write(text)
    print(f"power_sources: wrote {config}")


if __name__ == "__main__":
    main()
