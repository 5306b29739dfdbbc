#!/bin/sh
# usage: scripts/sim_fourstate.sh [NETLIST|rtl]
check=sim_fourstate
. "$(dirname "$0")/sim_common.sh"

target=${1:-$results/6_final.v}
design_files "$target"

if [ "$target" = rtl ]; then
  prepare_cells plain
else
  prepare_cells register_delay
fi

compile -DFUNCTIONAL -s fourstate_tb "$root/tests/fourstate_tb.v"
simulate run +seed="${SEED:-1}"

echo "$check: PASS $target, no unknown control output after the resets ($(elapsed))"
