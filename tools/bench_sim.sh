#!/usr/bin/env bash
# Simulator hook of the bench scripts

# Usage: tools/bench_sim.sh FILELIST TOP SEED RANDOM_MODULE [PLUSARG...]
# A RANDOM_MODULE other than "-" starts that module from a random two-state
# state drawn from SEED; the rest of the design starts unknown. SIM_THREADS,
# where set, caps the threads of the run.
set -eu

list=$1
top=$2
seed=$3
module=$4
shift 4

# Half a 1 ns clock period must be representable, so set a 1 ps precision
# where a file sets none.
options=(sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps)
if [ -n "${SIM_THREADS:-}" ]; then
  options+=(--threads "$SIM_THREADS" --build-threads "$SIM_THREADS")
fi
if [ "$module" != "-" ]; then
  options+=(--two-state=random:"$seed" --two-state-module "$module")
fi

exec poppy "${options[@]}" "$@"
