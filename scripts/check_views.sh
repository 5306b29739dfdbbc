#!/bin/sh
# usage: [VIEWS_JOBS=N] sh scripts/check_views.sh [VIEWS_DIR]
# Reads the hand-off views back as chip integration reads them and prints one
# PASS or FAIL line for each item. Exits nonzero on any FAIL.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

design=crocus_dre
modes="full hold shift"
corners="slow typical fast"
jobs=${VIEWS_JOBS:-4}
seconds=${CHECK_VIEWS_SECONDS:-1800}
views=${1:-build/views}

# one tool session, as started below
if [ "${1:-}" = "--session" ]; then
  logs=$2
  name=$3
  tool=$4
  script=$5
  shift 5
  case $tool in
    openroad) command="openroad -exit -no_splash -threads 1" ;;
    *) command="sta -no_init -no_splash -exit" ;;
  esac

  # the hand-off constraints are read in an empty folder, so that nothing
  # outside the hand-off can be found by a relative path
  cd "$logs/empty"
  env "$@" timeout "$seconds" $command "$root/scripts/$script" >"$logs/$name.log" 2>&1
  echo $? >"$logs/$name.rc"
  exit 0
fi

if [ ! -d "$views" ]; then
  echo "FAIL  views: no folder $views"
  echo "0 passed, 1 failed"
  exit 1
fi
views=$(cd "$views" && pwd)
logs=$views/logs/check
rm -rf "$logs"
mkdir -p "$logs/empty"
results=$logs/results.txt
: >"$results"

pass() {
  echo "PASS  $*" >>"$results"
}
fail() {
  echo "FAIL  $*" >>"$results"
}

# every view is there
expected="$design.gds $design.lef $design.v ${design}_logic.v ${design}_pins.csv"
for corner in $corners; do
  expected="$expected spef/${design}_$corner.spef"
done
for mode in $modes; do
  for corner in $corners; do
    expected="$expected sdc/${design}_${mode}_$corner.sdc lib/${design}_${mode}_$corner.lib"
  done
done
for view in $expected; do
  if [ -s "$views/$view" ]; then
    pass "file $view"
  else
    fail "file $view: missing or empty"
  fi
done

# the constraints source nothing and call no helper from the flow
for mode in $modes; do
  for corner in $corners; do
    item=sdc/${design}_${mode}_$corner.sdc
    [ -s "$views/$item" ] || continue
    outside=$(grep -n -E '^[[:space:]]*(source|package require|load)[[:space:]]|at_mean_arrival|mean_clock_arrival|clock_arrival::' "$views/$item" | head -3)
    if [ -z "$outside" ]; then
      pass "$item stands alone"
    else
      fail "$item reaches outside the hand-off: $outside"
    fi
  done
done

# sessions, at most VIEWS_JOBS at a time
supplies=$(awk '$1 == "PIN" { pin = $2 } /USE (POWER|GROUND)/ { print pin }' "$views/$design.lef" 2>/dev/null | sort -u | tr '\n' ' ')
{
  echo "pins openroad check_views_pins.tcl CHECK_VIEWS=$views"
  for mode in $modes; do
    for corner in $corners; do
      echo "liberty_${mode}_$corner sta check_views.tcl CHECK_STEP=liberty CHECK_LIBERTY=$views/lib/${design}_${mode}_$corner.lib CHECK_PINS=$views/${design}_pins.csv CHECK_SUPPLIES='$supplies'"
      # the hand-off SDC as an integrator reads it, the flow's as sign-off does
      for sdc in "handoff sta" "flow openroad"; do
        set -- $sdc
        echo "timing_${mode}_${corner}_$1 $2 check_views.tcl CHECK_STEP=timing CHECK_VIEWS=$views CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=$1 CHECK_ROOT=$root"
      done
    done
  done
} | xargs -L 1 -P "$jobs" sh "$root/scripts/check_views.sh" --session "$logs"

# a session that did not run to its end fails
ended() {
  if [ ! -f "$logs/$1.rc" ]; then
    fail "$2: session did not start"
    return 1
  fi
  rc=$(cat "$logs/$1.rc")
  if [ "$rc" -eq 124 ]; then
    fail "$2: timed out after $seconds s, see $logs/$1.log"
    return 1
  fi
  if [ "$rc" -ne 0 ] || ! grep -q "^check_views: session ended" "$logs/$1.log"; then
    fail "$2: $(grep -m1 -E '^check_views: error|Error|ERROR' "$logs/$1.log" || echo "ended with code $rc"), see $logs/$1.log"
    return 1
  fi
  return 0
}

# messages that name no object and are allowed: 1010, the timer finds no
# common period for a crossing that set_max_delay bounds
warnings() {
  grep -E '^(Warning|Error)|^\[(WARNING|ERROR)' "$logs/$1.log" | grep -v -E '^Warning 1010:' | head -3
}

# LEF against pin order and netlist
if ended pins "lef, pin order and netlist"; then
  grep -E '^(PASS|FAIL) ' "$logs/pins.log" >>"$results"
  messages=$(warnings pins)
  if [ -n "$messages" ]; then
    fail "lef, pin order and netlist read with messages: $messages"
  fi
fi

# Liberty models
for mode in $modes; do
  for corner in $corners; do
    name=liberty_${mode}_$corner
    item="lib/${design}_${mode}_$corner.lib"
    ended $name "$item" || continue
    messages=$(warnings $name)
    if [ -n "$messages" ]; then
      fail "$item read with messages: $messages"
    else
      pass "$item read, $(sed -n 's/^check_views: //p' "$logs/$name.log" | head -1)"
    fi
  done
done

# hand-off constraints of each mode and corner against the flow's read at
# that corner alone, on the hand-off netlist and SPEF
for mode in $modes; do
  for corner in $corners; do
    item="timing $mode $corner"
    handoff=timing_${mode}_${corner}_handoff
    flow=timing_${mode}_${corner}_flow
    ended $handoff "$item, hand-off SDC" || continue
    messages=$(warnings $handoff)
    if [ -n "$messages" ]; then
      fail "$item: netlist, SPEF and hand-off SDC read with messages: $messages"
      continue
    fi
    pass "$item: netlist, SPEF and hand-off SDC read without a message"
    ended $flow "$item, flow SDC" || continue
    set -- $(sed -n 's/^check_views: worst setup \(.*\) hold \(.*\)$/\1 \2/p' "$logs/$handoff.log") \
      $(sed -n 's/^check_views: worst setup \(.*\) hold \(.*\)$/\1 \2/p' "$logs/$flow.log")
    if [ $# -ne 4 ]; then
      fail "$item: no worst slack in $logs/$handoff.log or $logs/$flow.log"
      continue
    fi
    line=$(awk -v hs="$1" -v hh="$2" -v fs="$3" -v fh="$4" 'BEGIN {
      ok = (hs - fs <= 0.001 && fs - hs <= 0.001 && hh - fh <= 0.001 && fh - hh <= 0.001)
      printf "%s worst setup %+.4f ns against %+.4f ns, hold %+.4f ns against %+.4f ns (flow SDC), differences %+.1f ps and %+.1f ps",
        ok ? "PASS" : "FAIL", hs, fs, hh, fh, (hs - fs) * 1000, (hh - fh) * 1000 }')
    if [ "${line%% *}" = PASS ]; then
      pass "$item: ${line#* }"
    else
      fail "$item: ${line#* }, more than 1 ps"
    fi

    # the port budgets refer to the registers that the flow chooses
    chosen=$(sed -n 's/^check_views: reference [^,]*,//p' "$logs/$flow.log" | sort -u)
    named=$(grep -o -E -e '-reference_pin \[get_pins (\{[^}]*\}|[^] ]*)\]' "$views/sdc/${design}_${mode}_$corner.sdc" |
      sed -e 's/^-reference_pin \[get_pins //' -e 's/\]$//' -e 's/^{//' -e 's/}$//' | sort -u)
    if [ -z "$chosen" ]; then
      fail "$item: no reference register in $logs/$flow.log"
    elif [ "$chosen" = "$named" ]; then
      pass "$item: budgets refer to the flow's registers $(echo $chosen)"
    else
      fail "$item: budgets refer to $(echo $named), the flow's to $(echo $chosen)"
    fi
  done
done

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "views checked: $views"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
