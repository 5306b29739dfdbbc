#!/bin/sh
# Make's date checks are replaced here by content hashes, so that a stage of the
# flow is redone exactly when the content of its inputs changes.
#   freshness.sh prepare   drop stale stages, and date the fresh ones in order
#   freshness.sh record    stamp every finished stage with its input hash
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS_DIR:-$root/build/flow/results/ihp-sg13g2/crocus_dre/base}
stamps=$results/.stamps

# stage, its last result, and its own inputs
stages="synth floorplan place cts route finish"
last_synth=1_synth.odb
last_floorplan=2_floorplan.odb
last_place=3_place.odb
last_cts=4_cts.odb
last_route=5_route.odb
last_finish=6_final.odb
inputs_synth="rtl/*.v flow/config.mk flow/synth*.tcl flow/sdc/*"
inputs_floorplan="flow/set_rc.tcl flow/dont_touch.tcl flow/floorplan*.tcl flow/macros.tcl flow/rows.tcl flow/tracks.tcl flow/pdn.tcl flow/scan_replace.tcl flow/pins.tcl flow/global_route.tcl"
inputs_place="flow/fixed_cells.tcl flow/scan_stitch.tcl flow/place*.tcl"
inputs_cts="flow/cts*.tcl"
inputs_route="flow/global_route_pre.tcl flow/route*.tcl flow/antenna*.tcl flow/eco.tcl"
inputs_finish="flow/final*.tcl"

stage_hash() {
    upstream=$1
    eval "patterns=\$inputs_$2"
    (
        cd "$root"
        echo "$upstream"
        for file in $(ls -d $patterns 2>/dev/null | sort); do
            sha256sum "$file"
        done
    ) | sha256sum | cut -d' ' -f1
}

prefix_of() {
    case $1 in
        synth) echo 1_ ;;
        floorplan) echo 2_ ;;
        place) echo 3_ ;;
        cts) echo 4_ ;;
        route) echo 5_ ;;
        finish) echo 6_ ;;
    esac
}

mode=${1:-prepare}
mkdir -p "$stamps"
upstream=""
stale=0
for stage in $stages; do
    hash=$(stage_hash "$upstream" "$stage")
    upstream=$hash
    eval "last=\$last_$stage"
    prefix=$(prefix_of "$stage")

    case $mode in
        prepare)
            if [ $stale -eq 0 ] && [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$hash" ] && [ -f "$results/$last" ]; then
                # fresh: date its results after every input, in stage order
                sleep 1
                touch "$results"/"$prefix"* 2>/dev/null || true
            else
                if [ $stale -eq 0 ]; then
                    echo "freshness: $stage and later stages are redone"
                fi
                stale=1
                rm -f "$results"/"$prefix"* "$stamps/$stage"
            fi
            ;;
        record)
            if [ -f "$results/$last" ]; then
                echo "$hash" > "$stamps/$stage"
            fi
            ;;
        *)
            echo "freshness: unknown mode $mode"
            exit 2
            ;;
    esac
done
