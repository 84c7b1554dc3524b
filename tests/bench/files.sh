#!/usr/bin/env bash
# File list of the top-level bench

# Writes the design's files, the macro models, the bench's files and the
# kit's cell models, one a line, to the file named by $1. A
# second argument replaces the package rtl/sfe_pkg.sv. BENCH_RTL, where set,
# names a folder that stands in for rtl/ (a copy with one change, say).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
list=$1
package=${2:-}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "files: FLOW_HOME is not set, so the kit's cell models can't be found"
  exit 1
fi
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $cells; do
  if [ ! -f "$file" ]; then
    echo "files: missing kit cell models $file"
    exit 1
  fi
done

python3 - "$root" "$list" "$package" "$cells" "${BENCH_RTL:-}" <<'PY'
import json
import os
import sys

root, target, package, cells, sources = sys.argv[1:6]
design = json.load(open(os.path.join(root, "designs/sfe_top.json")))
lines = []
for name in design["files"]:
    if package and name == "rtl/sfe_pkg.sv":
        lines.append(package)
    elif sources and name.startswith("rtl/"):
        lines.append(os.path.join(os.path.abspath(sources), name[len("rtl/"):]))
    else:
        lines.append(os.path.join(root, name))
# a hardened block among the macros is simulated as its RTL, which the
# design's files already hold
rtl_modules = {os.path.splitext(os.path.basename(name))[0] for name in design["files"]}
for macro in design["macros"]:
    if macro in rtl_modules:
        continue
    lines.append(os.path.join(root, "tb/models", macro + ".v"))
for name in design["bench"]["files"]:
    lines.append(os.path.join(root, name))
# The kit's models set a 10 ps precision, which would carry on into the
# files after them and round the clock's half period.
lines.extend(cells.split())
missing = [line for line in lines if not os.path.isfile(line)]
if missing:
    sys.exit("files: missing " + " ".join(missing))
with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
PY
