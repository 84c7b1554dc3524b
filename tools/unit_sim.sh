#!/usr/bin/env bash
# Four-state simulator hook of the unit benches

# Usage: tools/unit_sim.sh FILELIST TOP SEED [PLUSARG...]
# UNIT_SIM_THREADS caps the threads of one run and of its build (default 1),
# because the unit scripts run several benches side by side.
set -eu

list=$1
top=$2
seed=$3
shift 3

threads=${UNIT_SIM_THREADS:-1}

# Keep the compiled design beside the file list, so that the runs of one
# list build it once. The cache is keyed by the design's text and options.
cache=$(dirname "$list")/cache

# Half a 1 ns clock period must be representable, so set a 1 ps precision
# where a file sets none.
exec poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --cache "$cache" "$@"
