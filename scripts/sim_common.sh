# sourced by scripts/sim_*.sh once they have set $check

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/crocus_dre/base
work=${SIM_BUILD:-$root/build/sim}/$check
started=$(date +%s)

fail() {
  echo "$check: FAIL $* ($(elapsed))"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - started )) s"
}

need_tools() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
  done
}

need_file() {
  [ -f "$1" ] || fail "missing file $1"
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram=RM_IHPSG13_2P_512x32_c2_bm_bist

need_tools iverilog vvp timeout
mkdir -p "$work" || fail "cannot create $work"

# kit models: plain or register_delay, and an SRAM access time if any
# Icarus rejects ifnone on edge-sensitive paths, so the build copy drops the
# keyword and keeps the path. It also resolves delays to 1 ps, because 10 ps
# would hide the few picoseconds that the switch may lose. Without SDF every
# cell switches in zero time, and a register behind a deeper clock buffer
# would take its neighbour's new value, so for those runs the copy gives
# register and latch outputs 100 ps.
prepare_cells() {
  need_file "$cells/sg13g2_stdcell.v"
  need_file "$cells/sg13g2_udp.v"
  need_file "$srams/$sram.v"
  need_file "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  sed -e 's/^[[:space:]]*ifnone[[:space:]]*$//' -e 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v" \
    || fail "cannot copy the cell models"
  if [ "$1" = register_delay ]; then
    sed -i -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' "$work/sg13g2_stdcell.v"
    grep -q 'buf #(0.1) (Q, int_fwire_IQ)' "$work/sg13g2_stdcell.v" \
      || fail "register outputs not found in the cell models"
  fi
  core=$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  if [ -n "${2:-}" ]; then
    # the SRAM's read data appears its access time after the clock
    sed -E "s/^assign (A|B)_DOUT *= *(dr_[ab]_r);/assign #($2) \1_DOUT = \2;/" "$core" > "$work/sram_core.v"
    [ "$(grep -c "assign #($2)" "$work/sram_core.v")" -eq 2 ] || fail "SRAM outputs not found in its model"
    core=$work/sram_core.v
  fi
  model_files="$work/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/$sram.v $core"
}

# design under test: the RTL, or one Verilog file
design_files() {
  if [ "$1" = rtl ]; then
    ls "$root"/rtl/*.v 2>/dev/null | grep -q . || fail "no RTL in $root/rtl"
    design="$root/rtl/*.v"
  else
    need_file "$1"
    design=$1
  fi
}

# compile into $work/sim.vvp
compile() {
  rm -f "$work/sim.vvp"
  # shellcheck disable=SC2086
  iverilog -g2012 -o "$work/sim.vvp" "$@" $design $model_files \
    > "$work/compile.log" 2>&1 || fail "compile error, see $work/compile.log"
}

# run with a time limit and read the bench's own verdict
simulate() {
  log=$work/$1.log
  shift
  # vvp ignores the terminate signal, so the kill follows
  timeout -k 5 "${SIM_TIMEOUT:-300}" vvp -n "$work/sim.vvp" "$@" > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] || [ $status -eq 137 ] && fail "timed out, see $log"
  [ $status -eq 0 ] || fail "vvp exit status $status, see $log"
  grep -E '^(ERROR|FIGURE)' "$log" | head -40
  grep -q '^FAIL' "$log" && fail "$(grep -m1 '^FAIL' "$log" | sed 's/^FAIL //'), see $log"
  grep -q '^PASS' "$log" || fail "no verdict in $log"
}
