#!/usr/bin/env python3
# Worst endpoints by unit

# Reads one or more endpoint reports (report_checks -format end) and counts
# the endpoints of each unit, with the worst slack of each.
import collections
import re
import sys

LINE = re.compile(r"^(\S+)\s+(?:\([^)]*\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def unit(endpoint):
    parts = endpoint.replace("\\", "").split("/")[0].split(".")
    if parts[0].startswith("u_part") and "/" in endpoint:
        inner = endpoint.split("/", 1)[1].split(".")
        return f"{parts[0]}/{inner[0]}" if len(inner) > 1 else parts[0]
    if len(parts) > 1:
        return parts[0] if not parts[0].startswith("g_") else ".".join(parts[:2])
    if endpoint.startswith(("scan_", "fetch_", "page_", "bitmap_", "tdo")):
        return "port " + re.sub(r"\[.*", "", endpoint)
    return re.sub(r"\[.*", "", parts[0])


def main():
    if len(sys.argv) < 2:
        print("usage: path_units.py REPORT...")
        return 2
    for path in sys.argv[1:]:
        units = collections.OrderedDict()
        count = 0
        with open(path) as report:
            for line in report:
                match = LINE.match(line.strip())
                if not match:
                    continue
                count += 1
                name = unit(match.group(1))
                slack = float(match.group(4))
                worst, number = units.get(name, (slack, 0))
                units[name] = (min(worst, slack), number + 1)
        if count == 0:
            print(f"{path}: no endpoint read")
            return 1
        print(f"{path}: {count} endpoints")
        for name, (worst, number) in sorted(units.items(), key=lambda item: item[1][0]):
            print(f"  {name:40s} {number:3d}  worst {worst:8.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
