#!/bin/bash
# usage: [CLOCK_ODB=FILE] [CLOCK_SPEF_SLOW=FILE ...] [CLOCK_OUT=DIR] [CLOCK_JOBS=N] scripts/clock_report.sh
# Runs scripts/clock_report.tcl in one openroad session for each mode and
# corner, from the project's root, and fails on any miss.
set -u
cd "$(dirname "$0")/.."

modes=${CLOCK_MODES:-"full hold shift"}
corners=${CLOCK_CORNERS:-"slow typical fast"}
out=${CLOCK_OUT:-build/clock_report}
jobs=${CLOCK_JOBS:-4}
export CLOCK_ODB=${CLOCK_ODB:-build/flow/results/ihp-sg13g2/crocus_dre/base/6_final.odb}
export CLOCK_OUT=$out

if [ ! -f "$CLOCK_ODB" ]; then
  echo "FAIL  clock_report: missing database $CLOCK_ODB"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log

run() {
  local mode=$1 corner=$2
  local variable=CLOCK_SPEF_${corner^^}
  CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SPEF=${!variable:-} \
    openroad -exit -no_splash -threads 1 scripts/clock_report.tcl >"$out/${mode}_$corner.log" 2>&1
}

# sessions, at most CLOCK_JOBS at a time
started=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$mode" "$corner" &
  done
done
wait

# every session must close with its own count
failed=0
sessions=0
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    sessions=$((sessions + 1))
    grep -E '^(PASS|FAIL|INFO) ' "$log"
    if ! grep -q "^clock_report $mode/$corner: [0-9]* passed, 0 failed" "$log"; then
      grep -q "^clock_report $mode/$corner: " "$log" ||
        echo "FAIL  $mode/$corner session: ended without a result, see $log"
      failed=$((failed + 1))
    fi
  done
done >"$out/summary.txt"

cat "$out/summary.txt"
passes=$(grep -c '^PASS' "$out/summary.txt")
misses=$(grep -c '^FAIL' "$out/summary.txt")
echo "clock_report: $sessions sessions in $(($(date +%s) - started)) s, $failed with a failure"
echo "$passes passed, $misses failed"
[ "$failed" -eq 0 ] && [ "$misses" -eq 0 ]
