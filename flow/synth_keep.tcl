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

# The completion front keeps its own read-address register beside its
# forwarding compare. Its inputs equal the slices' kept copies, and merged
# into slice 3's copy it made the compare read the address across the macro
# field (the worst setup path of release 1.0 at slow).
yosys setattr -set keep 1 {*}{*dre_cpl_in*/w:r_addr %ci1:+$adff[Q] *dre_cpl_in*/t:$adff %i}
