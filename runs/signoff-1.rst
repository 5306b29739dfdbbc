First whole signoff run, on an unfinished layout
================================================

The layout is that of detailed-route-1 (commit 5fc39ac for the flow, 8e40684 for the RTL), with detailed routing
stopped after iteration 1 (98,208 router violations), no antenna repair and no repair on the routed database, so that
every check of the whole run has a layout to read. It was made with 7 threads and the settings
DETAILED_ROUTE_END_ITERATION = 1, SKIP_ANTENNA_REPAIR_POST_DRT = 1 and an empty POST_DETAIL_ROUTE_TCL given on the
command line, and its filler cells were placed by hand because the fill stage's placement check stopped on the
overlap listed below. It is a first look at every check, not a candidate for sign-off.

``signoff run signoff/crocus_dre.toml`` gave, in the order printed::

    PASS  lock, design, size, structure, equiv, bench, grid, crossings, coverage, macros, parasitics,
          gatesim (24 of 24), corners, power, exceptions, constrained, sdc, ir, mutants, rtl
    FAIL  placement    2 of 3 items passed
          fail legal: check_placement: overlap (1): u_fab_mux.mux (sg13g2_mux2_2) overlaps clk_core_root_buffer
    FAIL  antenna      0 of 1 items passed
          fail nets: 1646 nets break an antenna rule ... (ratio 666.11, at most 200.00)
    FAIL  electrical   0 of 28 items passed
          fail slew/full/slow_1p08V_125C: 3668 pins over; worst ... 9.408 ns (at most 2.507)
          fail capacitance/full/slow_1p08V_125C: 1388 pins over; worst ... 1337 fF (at most 300)
          fail fanout/full/slow_1p08V_125C: 1 pins over; worst clk_hold 10 (at most 8)
    FAIL  slack        54 of 75 items passed
    FAIL  routing      4 of 20 items passed
          fail rules/Metal_Spacing/Metal2: 8721 ... VDD and _00201_ at 249.970 1028.160 um ...
          fail rules/Short/Metal2: 6630 ... VDD and _03525_ at 98.400 831.600 um ...
    FAIL  lvs          8 of 10 items passed
          fail shorts: 946 shorts
          fail macro/RM_IHPSG13_2P_512x32_c2_bm_bist: 2 faults at the macro's edge

The run was stopped after 65 minutes while the kit's DRC deck was still running on this layout, so drc, clocks,
goals, faults, levels and record gave no result and no verdict line was printed.

Slack from signoff's extraction, worst and total negative, in ns:

=====  ========  ================  ================  ================  ================
mode   corner    setup             hold              recovery          output
=====  ========  ================  ================  ================  ================
full   slow      -9.430 / -4993.0  -0.705 / -5.6     -0.798 / -1.6     -2.290 / -20.1
full   typical   -1.850 / -47.8    -0.819 / -25.8    +0.932            +0.409
full   fast      +1.774            -0.808 / -40.1    +1.899            +1.920
hold   slow      -1.083 / -2.2     -0.705 / -5.6     -0.797 / -1.6     -0.231 / -0.2
hold   typical   +0.749            -0.819 / -25.8    +0.933            +1.386
hold   fast      +1.775            -0.808 / -40.1    +1.900            +2.389
shift  slow      -0.727 / -1.1     -0.705 / -5.6     -0.441 / -0.9     hold -0.166 / -12.2
shift  typical   +0.969            -0.819 / -8.7     +1.152            hold -0.206 / -21.8
shift  fast      +1.922            -0.808 / -12.7    +2.047            hold -0.221 / -26.0
=====  ========  ================  ================  ================  ================

Power on the sustained workload is 155 mW, and the static drop from the 225 strap crossings of each rail is 3.36 mV
on VDD (0.28%) and 3.31 mV on VSS, against 36 mV.

Cause. Signoff's own router check finds 18,088 markers (Metal2 spacing 8,721, Metal2 shorts 6,630, Metal3 shorts
909). Binned by 144 x 128 um, about 15,000 of them lie in the west region (x below 432 um) between y = 512 and
1152 um, spread across its whole width, with 3,392 and 4,105 in the two bins at the west edge between y = 768 and
1024 um. That is where the output buffer, the sequencer's slot table and the register block stand at 70 to 80% cell
area. Only 645 markers involve a supply net, and 872 lie within 3 um of a TopMetal1 stripe, so the supply via stacks
are not the cause. Padding every cell by a site did not lower the count after iteration 0 (120,901), so the west
region needs fewer cells per area, for example a taller west region or units moved into the empty south-west corner. The setup
miss at slow (-9.43 ns, u_sequencer.alloc_valid to the completion slot bitmaps) and the slew and capacitance misses
come from the same unfinished wires: detoured and shorted nets with loads of over 1 pF, which the repair on the routed
database would have buffered had the routing converged. The hold misses (worst u_slice3.w_p[2] to w2_p[2], -0.82 ns
at typical) follow from the clock tree on these wires: the project's clock report gives 4.27 ns insertion and 1.77 ns
skew at slow here, against 2.57 ns and 0.43 ns on the clock-tree database.

The project's own checks on this layout: core reset, scan shift through every chain (914, 6 x 915 and 288
registers), and the switch simulation without delays and with SDF at slow, typical and fast pass. The clock report
fails 28 of 87 items, the four-state simulation finds scan_out[2] unknown after reset, and check_floorplan's chain
tracing stops at hold buffers on the scan paths (8 items).
