#!/bin/sh
# usage: scripts/sim_scan.sh [NETLIST [CHAIN_REPORT|none]]
check=sim_scan
. "$(dirname "$0")/sim_common.sh"

target=${1:-$results/6_final.v}
report=${2:-$root/build/flow/reports/ihp-sg13g2/crocus_dre/base/3_scan_chains.rpt}
design_files "$target"
need_tools tclsh

# chains
if [ "$report" = none ]; then
  report=""
else
  need_file "$report"
fi
tclsh "$root/scripts/scan_chains.tcl" "$target" "$work/chains.txt" $report > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || fail "chains do not trace, see $work/chains.log"

awk '
  $1 == "chain" { length_of[$2] = $3; inversion = $4 inversion; count++ }
  END {
    print "function integer chain_length;"
    print "  input integer chain;"
    print "  case (chain)"
    for (chain = 0; chain < count; chain++) {
      print "    " chain ": chain_length = " length_of[chain] ";"
    }
    print "    default: chain_length = 0;"
    print "  endcase"
    print "endfunction"
    print "localparam [" count - 1 ":0] CHAIN_INVERSION = " count "\047b" inversion ";"
  }' "$work/chains.txt" > "$work/scan_chains.vh" || fail "cannot write $work/scan_chains.vh"

# shift
prepare_cells register_delay
compile -DFUNCTIONAL -I "$work" -s scan_tb "$root/tests/scan_tb.v"
simulate run +seed="${SEED:-1}"

echo "$check: PASS $target, $(awk '$1 == "chain" { printf "%s%s", separator, $3; separator = "/" }' "$work/chains.txt") registers${report:+, as the chain report lists} ($(elapsed))"
