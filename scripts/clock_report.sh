#!/bin/sh
# usage: [CLOCK_ODB=FILE] [CLOCK_SPEF_SLOW=FILE ...] [CLOCK_OUT=DIR] [CLOCK_JOBS=N] sh scripts/clock_report.sh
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

# one session, as started below
if [ $# -eq 2 ]; then
  eval "spef=\${CLOCK_SPEF_$(echo "$2" | tr a-z A-Z):-}"
  CLOCK_MODE=$1 CLOCK_CORNER=$2 CLOCK_SPEF=$spef \
    openroad -exit -no_splash -threads 1 scripts/clock_report.tcl >"$out/${1}_$2.log" 2>&1
  exit 0
fi

if [ ! -f "$CLOCK_ODB" ]; then
  echo "FAIL  clock_report: missing database $CLOCK_ODB"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log

# sessions, at most CLOCK_JOBS at a time
started=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -n 2 -P "$jobs" sh scripts/clock_report.sh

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
