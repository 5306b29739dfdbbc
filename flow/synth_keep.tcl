# Keep the clock structure and every synchronizer stage as written. Without
# this, two synchronizers of one signal on one clock are merged into one.
yosys proc

foreach module {dre_clock_switch dre_clock_mux dre_clock_gate dre_clock_buf dre_sync dre_reset_sync} {
  yosys setattr -set keep 1 "*${module}*/c:*"
}

# Each slice keeps its own copy of the registers that it shares with the
# other slices, so that every corridor has its own instead of one that
# drives all four across the die. FSM extraction crashes on a kept register,
# so the slices' registers are not recoded.
yosys setattr -set keep 1 {*dre_slice*/t:$*dff*}
yosys setattr -set fsm_encoding {"none"} {*dre_slice*/w:*}
