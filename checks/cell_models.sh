#!/usr/bin/env bash
# Cell models for netlist simulation

# Usage: checks/cell_models.sh FILE
# Writes one file with the kit's Verilog models of every cell in the R, L and
# SL flavors. The kit ships the R models only, so the L and SL modules are
# renamed copies, which is sound because the flavors share their logic.
set -eu

target=$1
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

# Find the kit's files
sources=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | sort | tail -n 1)
  if [ -z "$found" ]; then
    echo "cell models: no $group models in $kit"
    exit 1
  fi
  sources+=("$found")
done
if [ ! -f "$kit/empty.v" ]; then
  echo "cell models: no $kit/empty.v for the tap and filler cells"
  exit 1
fi

# Delay every flop and latch output by 10 ps
# The models have no delays, so a clock that reaches one flop through more
# buffers than another would let the data race through in the same time
# step. The delay keeps each flop's new value out of the edge that made it.
mkdir -p "$(dirname "$target")"
rm -f "$target.new"
for flavor in R L SL; do
  for source in "${sources[@]}" "$kit/empty.v"; do
    if [ "$flavor" = R ]; then
      sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$source"
    else
      # Keep one copy of the shared primitives, in the R pass
      awk '/^primitive /{skip = 1} !skip {print} /^endprimitive/{skip = 0}' "$source" \
        | sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" \
                 -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/'
    fi
  done
done > "$target.new"

# Check the delay went onto every sequential output
delayed=$(grep -c 'buf #(0.01)' "$target.new" || true)
if [ "$delayed" -lt 60 ]; then
  echo "cell models: only $delayed flop and latch outputs delayed"
  rm -f "$target.new"
  exit 1
fi
mv "$target.new" "$target"
echo "cell models: $(grep -c '^module' "$target") modules, $delayed delayed outputs in $target"
