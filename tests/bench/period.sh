#!/usr/bin/env bash
# Core clock period of the bench runs

# Prints the period of the design file's first clock in ns, as sign-off
# passes it to every bench run.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
python3 - "$root/designs/sfe_top.json" <<'PYTHON'
import json
import sys

clocks = json.load(open(sys.argv[1])).get("clocks", [])
if not clocks or "period_ns" not in clocks[0]:
    sys.exit(f"period: no clock period in {sys.argv[1]}")
print(f"{clocks[0]['period_ns']:g}")
PYTHON
