#!/bin/sh
# usage: [VIEWS_ODB=FILE] [VIEWS_GDS=FILE] [VIEWS_OUT=DIR] [VIEWS_JOBS=N] sh scripts/write_views.sh
# Writes the hand-off views from the final database, one openroad session
# for each step, mode and corner, and fails on any view that is missing.
set -u
cd "$(dirname "$0")/.."

design=crocus_dre
modes="full hold shift"
corners="slow typical fast"
export VIEWS_ODB=${VIEWS_ODB:-build/flow/results/ihp-sg13g2/crocus_dre/base/6_final.odb}
export VIEWS_OUT=${VIEWS_OUT:-build/views}
gds=${VIEWS_GDS:-${VIEWS_ODB%.odb}.gds}
jobs=${VIEWS_JOBS:-4}
out=$VIEWS_OUT
logs=$out/logs

# one session, as started below
if [ "${1:-}" = "--session" ]; then
  name=$2
  shift 2
  env "$@" openroad -exit -no_splash -threads 1 scripts/write_views.tcl >"$logs/$name.log" 2>&1 ||
    echo "FAIL  session $name, see $logs/$name.log"
  exit 0
fi

if [ ! -f "$VIEWS_ODB" ]; then
  echo "FAIL  views: missing database $VIEWS_ODB"
  exit 1
fi
rm -rf "$logs" "$out/spef" "$out/sdc" "$out/lib" "$out/$design".* "$out/$design"_*
mkdir -p "$logs"

# sessions, at most VIEWS_JOBS at a time
started=$(date +%s)
{
  # layout views and parasitics first, since the models read the SPEF
  {
    echo "layout VIEWS_STEP=layout"
    for corner in $corners; do
      echo "spef_$corner VIEWS_STEP=spef VIEWS_CORNER=$corner"
    done
  } | xargs -L 1 -P "$jobs" sh scripts/write_views.sh --session

  for mode in $modes; do
    for corner in $corners; do
      echo "model_${mode}_$corner VIEWS_STEP=model VIEWS_MODE=$mode VIEWS_CORNER=$corner"
      echo "sdc_${mode}_$corner VIEWS_STEP=sdc VIEWS_MODE=$mode VIEWS_CORNER=$corner"
    done
  done | xargs -L 1 -P "$jobs" sh scripts/write_views.sh --session

  if [ -f "$gds" ]; then
    cp "$gds" "$out/$design.gds"
  else
    echo "FAIL  no GDS at $gds"
  fi
} >"$logs/sessions.txt"

# every view must be there
expected="$design.gds $design.lef $design.v ${design}_logic.v ${design}_pins.csv"
for corner in $corners; do
  expected="$expected spef/${design}_$corner.spef"
done
for mode in $modes; do
  for corner in $corners; do
    expected="$expected sdc/${design}_${mode}_$corner.sdc lib/${design}_${mode}_$corner.lib"
  done
done

missing=0
present=0
for view in $expected; do
  if [ -s "$out/$view" ]; then
    echo "PASS  $view: $(du -h "$out/$view" | cut -f1)"
    present=$((present + 1))
  else
    echo "FAIL  $view: missing"
    missing=$((missing + 1))
  fi
done
cat "$logs/sessions.txt"
grep -h "^write_views: " "$logs"/*.log | sort -u
echo "views: written to $out in $(($(date +%s) - started)) s"
echo "$present passed, $missing failed"
[ "$missing" -eq 0 ] && [ ! -s "$logs/sessions.txt" ]
