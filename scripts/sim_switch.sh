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
  paths=$(awk -v name="^$2\$" -v cell="^$3\$" '$1 ~ name && $3 ~ cell { print $2 }' "$work/cells.map")
  [ "$(printf '%s\n' "$paths" | grep -c .)" -eq 1 ] || fail "no single cell $2 in $target"
  path="dut.$(echo "$paths" | tr / .).$4"
  eval "$1=\$path"
}

# Register clock pins sampled per region, with the registers nearest to, in
# the middle of and farthest from the root buffer of the release layout.
sampled_registers='
u_slice0.r_write$_DFF_PN0_
u_slice0.a_addr[3]$_DFF_PN0_
u_slice0.r_data[22]$_DFF_PN0_
u_slice1.r_b[5]$_DFF_PN0_
u_slice1.w3_p[17]$_DFF_PN0_
u_slice1.r_data[29]$_DFF_PN0_
u_slice2.x_old_q[31]$_DFF_PN0_
u_slice2.x_addr[4]$_DFF_PN0_
u_slice2.r_data[20]$_DFF_PN0_
u_slice3.r_addr[3]$_DFF_PN0_
u_slice3.w3_p[18]$_DFF_PN0_
u_slice3.r_data[8]$_DFF_PN0_
u_cpl_in.slot[15].arrived[7]$_DFFE_PN0P_
u_cpl_in.slot[1].member[4].count[4]$_DFFE_PN0P_
u_cpl_in.skid_data[14]$_DFFE_PP_
u_readout.ro_slot[1]$_DFFE_PN0P_
u_readout.r_final$_DFF_PN0_
u_readout.ro_tag[3]$_DFFE_PN0P_
u_regs.member[1].c[7]$_DFFE_PN0P_
u_regs.axil_rdata[7]$_DFFE_PN0P_
u_regs.axil_rdata[22]$_DFFE_PN0P_
u_out_buf.entry[4].above[107]$_DFFE_PN0P_
u_out_buf.recon_tdata[62]$_DFFE_PN0P_
u_sequencer.alloc_slot[2]$_DFF_PN0_
u_sequencer.cmd_flush$_DFFE_PN1P_
u_desc_in.queue[0][8]$_DFFE_PP_
u_desc_in.in_data[52]$_DFFE_PP_
u_events.sector_count[0]$_DFFE_PN0P_
u_events.cpl_error_count[20]$_DFFE_PN0P_
u_switch.hold_ack$_DFF_P_
'

# clock points: the switch output, the test mux, the sampled registers and the port
write_points() {
  echo "$sample" | awk -v mux="$probe_mux" -v count=0 '
    FILENAME != "-" { path[$1] = $2; cells[$1]++; next }
    NF == 0 { next }
    cells[$1] != 1 { print "no single register " $1 > "/dev/stderr"; missing = 1; next }
    { gsub("/", ".", path[$1]); name[count] = $1; pin[count] = "dut." path[$1] ".CLK"; count++ }
    END {
      if (missing) exit 1
      print "clock_point #(.NAME(\"switch output\"), .LIMITED(1)) point_switch (.clock(`SWITCH_OUT));"
      print "clock_point #(.NAME(\"core test mux\")) point_mux (.clock(" mux "));"
      for (i = 0; i < count; i++) {
        print "clock_point #(.NAME(\"" name[i] "\")) point_" i " (.clock(" pin[i] "));"
      }
      print "clock_point #(.NAME(\"clk_core_out\")) point_port (.clock(clk_core_out));"
      print "task report_points;"
      print "  begin"
      print "    point_switch.report;"
      print "    point_mux.report;"
      for (i = 0; i < count; i++) {
        print "    point_" i ".report;"
      }
      print "    point_port.report;"
      print "  end"
      print "endtask"
    }' "$map" - > "$work/switch_points.vh" 2> "$work/points.log" \
    || fail "$(cat "$work/points.log") in $target"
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
    probe_mux=dut.u_core_mux.clk_out
    sample=""
    map=/dev/null
  else
    rm -f "$work/netlist.v" "$work/cells.map" "$work/annotate.sdf"
    tclsh "$root/scripts/group_netlist.tcl" "$target" "$work/netlist.v" "$work/cells.map" \
      ${sdf:+"$sdf" "$work/annotate.sdf"} > "$work/$label.group.log" 2>&1 \
      || fail "cannot regroup the netlist, see $work/$label.group.log"
    cat "$work/$label.group.log"
    design=$work/netlist.v
    register='sg13g2_s?df[a-z0-9_]*'
    cell_path probe_out 'u_switch[.]out_nand' 'sg13g2_nand2_[0-9]+' Y
    cell_path probe_en_full 'u_switch[.]en_full([$].*)?' "$register" Q
    cell_path probe_en_hold 'u_switch[.]en_hold([$].*)?' "$register" Q
    cell_path probe_mux 'u_core_mux[.]mux' 'sg13g2_mux2_[0-9]+' X
    sample=$sampled_registers
    map=$work/cells.map
  fi

  {
    echo "\`define SWITCH_OUT $probe_out"
    echo "\`define SWITCH_EN_FULL $probe_en_full"
    echo "\`define SWITCH_EN_HOLD $probe_en_hold"
    [ -n "$sdf" ] && echo "\`define SDF_FILE \"$work/annotate.sdf\""
  } > "$work/switch_probes.vh"
  write_points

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
    grep '^PHASE' "$work/$label.log"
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
