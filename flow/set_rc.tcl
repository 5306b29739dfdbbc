# wire parasitics for estimates, at signoff's slow corner
# Signoff extracts the slow corner with the kit's nominal rules and 1.12 times
# their capacitance. On release 1.0's layout the platform's figures gave, for
# nets of 20 fF and more, 1.18 times less capacitance on placement estimates and
# 1.16 times less on global routes than that extraction, and resistance 1.4 and
# 1.15 times too high. The platform's values are scaled by those ratios, so
# that placement, the tree and global routing repair against the wires that
# signoff will time.
source $::env(PLATFORM_DIR)/setRC.tcl

set layer_c_scale 1.16
set layer_r_scale 0.87
foreach {layer resistance capacitance} {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance [expr {$resistance * $layer_r_scale}] \
    -capacitance [expr {$capacitance * $layer_c_scale}]
}

set wire_c_scale 1.18
set wire_r_scale 0.70
set_wire_rc -signal -resistance [expr {2.07259E-03 * $wire_r_scale}] -capacitance [expr {1.73072E-04 * $wire_c_scale}]

# Clock wires run long on the upper metals, whose resistance is a quarter of
# Metal2's, and the platform's clock figure is about Metal2's. On the routed
# layout of run signoff-7 (slow corner, full mode), the estimates with the
# signal scales above put the core register mean at 2.463 ns and the SRAM
# clock pins 0.759 ns ahead of it, where the extracted wires gave 2.212 ns and
# 0.632 ns; the tree balance, which works on estimates, then left the SRAM
# advance 0.13 ns short. With 0.6 times that resistance the estimates gave
# 2.229 ns and 0.646 ns (0.4 times: 2.111 ns and 0.594 ns).
set clock_r_scale [expr {$wire_r_scale * 0.6}]
set_wire_rc -clock -resistance [expr {2.48603E-03 * $clock_r_scale}] -capacitance [expr {1.44812E-04 * $wire_c_scale}]
