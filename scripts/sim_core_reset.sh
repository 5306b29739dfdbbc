#!/bin/sh
# usage: scripts/sim_core_reset.sh [NETLIST|rtl]
check=sim_core_reset
. "$(dirname "$0")/sim_common.sh"

target=${1:-$results/6_final.v}
design_files "$target"

if [ "$target" = rtl ]; then
  prepare_cells plain
else
  prepare_cells register_delay
fi

compile -DFUNCTIONAL -s core_reset_tb "$root/tests/core_reset_tb.v"
simulate run +seed="${SEED:-1}"

echo "$check: PASS $target, 60 core resets ($(elapsed))"
