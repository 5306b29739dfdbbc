#!/bin/sh
# usage: [SDF_WORKLOAD=1] scripts/sim_switch.sh [NETLIST|rtl] [SDF CORNER]...
# SDF from scripts/write_sdf.tcl, CORNER slow, typ or fast
check=sim_switch
. "$(dirname "$0")/sim_common.sh"

target=${1:-$results/6_final.v}
[ $# -gt 0 ] && shift
[ $(($# % 2)) -eq 0 ] || fail "an SDF needs its corner"
design_files "$target"
bench=$root/tests/switch_tb.v

# The RTL and a hierarchical netlist keep the switch module. A flat netlist
# is regrouped for Icarus (scripts/group_netlist.tcl), and the probes then
# follow the new paths of the enable registers and the output NAND.
hierarchical=0
if grep -q '^[[:space:]]*module[[:space:]][[:space:]]*dre_clock_switch\b' $design; then
  hierarchical=1
else
  need_tools tclsh
fi

# the new path of one cell: variable, old name pattern, cell pattern, pin
cell_path() {
  paths=$(awk -v name="^u_switch[.]$2\$" -v cell="^$3\$" '$1 ~ name && $3 ~ cell { print $2 }' "$work/cells.map")
  [ "$(printf '%s\n' "$paths" | grep -c .)" -eq 1 ] || fail "no single cell u_switch.$2 in $target"
  path="dut.$(echo "$paths" | tr / .).$4"
  eval "$1=\$path"
}

# one run: label, SDF or nothing
run() {
  label=$1
  sdf=$2
  if [ $hierarchical -eq 1 ]; then
    [ -z "$sdf" ] || fail "SDF needs a flat netlist"
    probe_out=dut.u_switch.clk_out
    probe_en_full=dut.u_switch.en_full
    probe_en_hold=dut.u_switch.en_hold
  else
    rm -f "$work/netlist.v" "$work/cells.map" "$work/annotate.sdf"
    tclsh "$root/scripts/group_netlist.tcl" "$target" "$work/netlist.v" "$work/cells.map" \
      ${sdf:+"$sdf" "$work/annotate.sdf"} > "$work/$label.group.log" 2>&1 \
      || fail "cannot regroup the netlist, see $work/$label.group.log"
    cat "$work/$label.group.log"
    design=$work/netlist.v
    register='sg13g2_s?df[a-z0-9_]*'
    cell_path probe_out out_nand 'sg13g2_nand2_[0-9]+' Y
    cell_path probe_en_full 'en_full([$].*)?' "$register" Q
    cell_path probe_en_hold 'en_hold([$].*)?' "$register" Q
  fi

  {
    echo "\`define SWITCH_OUT $probe_out"
    echo "\`define SWITCH_EN_FULL $probe_en_full"
    echo "\`define SWITCH_EN_HOLD $probe_en_hold"
    [ -n "$sdf" ] && echo "\`define SDF_FILE \"$work/annotate.sdf\""
  } > "$work/switch_probes.vh"

  # Delays take the maximum of each SDF triple, and the SRAM its access time.
  if [ -n "$sdf" ]; then
    access=$(sed -n 's/^group_netlist: macro clock to output \([0-9.]*\) ns$/\1/p' "$work/$label.group.log")
    [ -n "$access" ] && [ "$access" != 0.0 ] || fail "no SRAM access time in $sdf"
    prepare_cells plain "$access"
    compile -gspecify -Tmax -DFUNCTIONAL -I "$work" -s switch_tb "$bench"
  elif [ "$target" = rtl ]; then
    prepare_cells plain
    compile -DFUNCTIONAL -I "$work" -s switch_tb "$bench"
  else
    prepare_cells register_delay
    compile -DFUNCTIONAL -I "$work" -s switch_tb "$bench"
  fi
  grep -q 'Omitting \$sdf_annotate' "$work/compile.log" && fail "SDF left out at compile, see $work/compile.log"

  # The workload triples the time of a delay run, so there it is optional.
  workload=1
  [ -n "$sdf" ] && workload=${SDF_WORKLOAD:-0}
  echo "$check: $label, workload $workload"
  (
    check="$check $label"
    simulate "$label" +seed="${SEED:-1}" +workload="$workload"
    if [ -n "$sdf" ]; then
      grep -E -m5 'SDF (ERROR|WARNING)|Unable to|Cannot find|Could not' "$work/$label.log" \
        && fail "SDF not fully applied, see $work/$label.log"
    fi
    echo "$check: pass"
  ) || failed="$failed $label"
}

failed=""
run zero_delay ""
corners=""
while [ $# -ge 2 ]; do
  case $2 in
    slow|typ|fast) ;;
    *) fail "corner $2 is not slow, typ or fast" ;;
  esac
  need_file "$1"
  run "sdf_$2" "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
  corners="$corners $2"
  shift 2
done

[ -z "$failed" ] || fail "in$failed"
echo "$check: PASS $target, without delays${corners:+ and with SDF at$corners} ($(elapsed))"
