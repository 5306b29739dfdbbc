#!/bin/sh
# The project's own checks on the final layout, beside signoff's. Every check
# runs, and the script fails if any of them fails or cannot run.
cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/crocus_dre/base
netlist=$results/6_final.v
out=build/own
mkdir -p $out
failed=""

run() {
  name=$1
  shift
  if "$@" > $out/$name.log 2>&1; then
    echo "PASS  $name: $(tail -1 $out/$name.log)"
  else
    echo "FAIL  $name: $(tail -1 $out/$name.log)"
    failed="$failed $name"
  fi
}

# delay files from the routed layout, with the hand-off views' parasitics of
# each corner (make views writes them first), so that the wires' delays are in
views=${VIEWS_OUT:-build/views}
for corner in slow typ fast; do
  spef=$views/spef/crocus_dre_$(echo $corner | sed 's/^typ$/typical/').spef
  run sdf_$corner env CORNER=$corner SDF=$out/6_final_$corner.sdf ODB=$results/6_final.odb SPEF=$spef \
    openroad -exit -no_splash -threads 4 scripts/write_sdf.tcl
done

# paths from the reset synchronizers through the cleared registers
for corner in slow typ fast; do
  spef=$views/spef/crocus_dre_$(echo $corner | sed 's/^typ$/typical/').spef
  for mode in full hold; do
    run reset_paths_${corner}_$mode env CORNER=$corner MODE=$mode ODB=$results/6_final.odb SPEF=$spef \
      openroad -exit -no_splash -threads 4 scripts/reset_paths.tcl
  done
done

run copies sh scripts/check_copies.sh $results/1_2_yosys.v

# slack on the flow's own estimates after the tree and after global routing,
# for the correlation with the routed and extracted figures
run slack_tree env STAGE_ODB=$results/4_cts.odb STAGE_ESTIMATE=placement STAGE_LABEL=tree \
  openroad -exit -no_splash -threads 4 scripts/stage_slack.tcl
run slack_global_route env STAGE_ODB=$results/5_1_grt.odb STAGE_ESTIMATE=global_route STAGE_LABEL="global route" \
  openroad -exit -no_splash -threads 4 scripts/stage_slack.tcl

run fourstate sh scripts/sim_fourstate.sh $netlist
run core_reset sh scripts/sim_core_reset.sh $netlist
run scan_shift sh scripts/sim_scan.sh $netlist
run switch sh scripts/sim_switch.sh $netlist
for corner in slow typ fast; do
  run switch_$corner sh scripts/sim_switch.sh $netlist $out/6_final_$corner.sdf $corner
done
run clocks env CLOCK_ODB=$results/6_final.odb sh scripts/clock_report.sh
run floorplan env PLACED_ODB=$results/6_final.odb openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

if [ -n "$failed" ]; then
  echo "own checks failed:$failed"
  exit 1
fi
echo "own checks passed"
