Duty cycle of clk_core_out and output stages that could restore it
==================================================================

Static timing of the path from the port clk_full to the port clk_core_out on the finished layout of the flow of
commit c6ae370 (6_final.odb, the database that signoff-4 and release-1 read; the copy used here has the same
checksum as the release run's layout/final.odb), with the SPEF that the release-1 run extracted from it for each
corner. Then candidate output stages in place of u_core_out.buffer, on copies of that database. Nothing in the
repository was changed; no flow, signoff or netlist simulation was run on a candidate.

Where clk_core_out is taken from
--------------------------------

u_core_out.buffer (dre_clock_buf, sg13g2_buf_8) is placed by flow/fixed_cells.tcl in the clock-cell row beside the
clock pins, kept dont_touch by flow/dont_touch.tcl and flow/cts_post.tcl, and its input is left to the tree builder
(flow/cts_pre.tcl lifts its dont_touch). In this database it hangs on the third level of the core tree:

``u_switch.out_nand/Y`` -> ``u_core_mux.mux`` (sg13g2_mux2_2, A0) -> ``clk_core_root_buffer`` (sg13g2_buf_16,
placed by flow/cts_pre.tcl) -> ``clkbuf_0_clk_core`` -> ``clkbuf_1_0_0_clk_core`` -> ``clkbuf_leaf_3_clk_core``
(all sg13g2_buf_16) -> ``u_core_out.buffer`` -> port clk_core_out.

Method
------

One OpenROAD session per corner: read_liberty with the kit's cell and SRAM Liberty of the corner (slow 1.08 V
125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), read_db, read_spef of that corner. No project constraints and so no
derates: a virtual clock, ``set_input_delay 0`` on clk_full and ``set_output_delay 0`` on clk_core_out,
``set_load -pin_load 0.010`` on clk_core_out (as in flow/sdc/common.tcl), ``set_case_analysis 0`` on test_mode, and
for each edge::

    report_checks -path_delay max -rise_from|-fall_from [get_ports clk_full] \
      -through [get_pins u_switch.out_nand/Y] -to [get_ports clk_core_out] \
      -fields {slew cap input_pins fanout} -digits 4

A first set of runs gives clk_full an ideal edge. A second set gives the port the constraints' driver
(``set_driving_cell -lib_cell sg13g2_buf_4 -pin X``), the reference that the specification's matching of the switch
stage uses. It is also the reference of the switch netlist simulation: scripts/write_sdf.tcl reads the constraints,
so the SDF delays of u_switch.full_inv0 carry the driver's slew although the bench drives an ideal edge. The
distortion is the fall-edge arrival minus the rise-edge arrival at clk_core_out; with clk_full at 8.51 ns the high
phase is 4.255 ns plus the distortion and the low phase 4.255 ns minus it.

Per cell, ideal clk_full edge (SPEF)
------------------------------------

Delay of each stage (the wire into the cell and the cell) for the path from the rising and from the falling
clk_full edge, in ps; diff is falling minus rising, sum the running total.

========================  ==============  ======================  ====================  ===================
output pin                cell            slow rise / fall, diff  typical               fast
========================  ==============  ======================  ====================  ===================
u_switch.full_inv0/Y      sg13g2_inv_2    39.8 / 44.3, +4.5       27.5 / 31.6, +4.1     21.4 / 23.0, +1.6
u_switch.full_inv1/Y      sg13g2_inv_4    33.7 / 35.5, +1.8       22.0 / 22.8, +0.8     15.3 / 16.0, +0.7
u_switch.full_nand/Y      sg13g2_nand2_2  50.3 / 34.9, -15.4      32.6 / 23.5, -9.1     23.9 / 17.0, -6.9
u_switch.out_nand/Y       sg13g2_nand2_1  72.1 / 95.9, +23.8      43.9 / 56.9, +13.0    28.4 / 37.8, +9.4
u_switch.out_nand/Y, sum  all above       +14.8                   +8.7                  +4.7
u_core_mux.mux/X          sg13g2_mux2_2   208.4 / 256.0, +47.6    131.0 / 163.5, +32.5  86.1 / 107.5, +21.4
clk_core_root_buffer/X    sg13g2_buf_16   156.4 / 162.7, +6.3     92.6 / 97.3, +4.7     58.8 / 61.7, +2.9
clkbuf_0_clk_core/X       sg13g2_buf_16   275.3 / 277.5, +2.2     199.7 / 201.0, +1.3   150.6 / 151.1, +0.5
clkbuf_1_0_0_clk_core/X   sg13g2_buf_16   184.2 / 180.0, -4.2     109.5 / 108.2, -1.3   69.9 / 70.3, +0.4
clkbuf_leaf_3_clk_core/X  sg13g2_buf_16   241.9 / 239.6, -2.3     162.0 / 162.7, +0.7   115.3 / 116.1, +0.8
u_core_out.buffer/X       sg13g2_buf_8    163.6 / 165.6, +2.0     106.5 / 109.7, +3.2   73.4 / 75.7, +2.3
clk_core_out              port wire       1.1 / 1.1, 0.0          1.1 / 1.1, 0.0        1.0 / 1.0, 0.0
========================  ==============  ======================  ====================  ===================

Per corner
----------

===========================  ===========  ===========  ===========
figure                       slow         typical      fast
===========================  ===========  ===========  ===========
rise arrival, ideal edge     1.4266 ns    0.9287 ns    0.6441 ns
fall arrival, ideal edge     1.4930 ns    0.9783 ns    0.6771 ns
distortion, ideal edge       +66.4 ps     +49.6 ps     +33.0 ps
high / low phase             4.321/4.189  4.305/4.205  4.288/4.222
switch output, ideal edge    +14.8 ps     +8.7 ps      +4.7 ps
distortion, buf_4 driver     +54.4 ps     +41.9 ps     +29.0 ps
high / low phase             4.309/4.201  4.297/4.213  4.284/4.226
switch output, buf_4 driver  +2.9 ps      +1.0 ps      +0.7 ps
===========================  ===========  ===========  ===========

Falling edges reach clk_core_out later than rising ones at every corner, so the low phase is the short one. The
core test mux alone gives 47.6, 32.5 and 21.4 ps, more than the whole budget of 5 ps; the tree and the output buffer
add 4.1, 8.4 and 7.0 ps after it. No tree level is a better place to take the port from: the running sum is
62 to 71 ps at slow at every level from the mux output to the leaf, before the output stage.

The switch netlist simulation of the project's own checks before release-1 (scripts/own_checks.sh, SDF from
scripts/write_sdf.tcl without a SPEF) gave clk_core_out phases of 4.344 and 4.166 ns at slow, 89 ps. In that SDF
108,532 of the 109,060 INTERCONNECT entries are 0.0000, every net of this path among them (the SPEF above gives 78 ps
on the wire into clkbuf_0_clk_core/A), and each tree buffer falls 7 to 10 ps slower than it rises; summing its IOPATH
maxima along the path gives +4.8 ps at the switch output, +44.9 ps in the mux and +40.2 ps in the five buffers after
it, 89.9 ps in all. With an SDF written by scripts/write_sdf.tcl from the same database and the slow SPEF used here
(``SPEF=`` given), the same simulation (scripts/sim_switch.sh on the final netlist, slow) gives clk_core_out phases
of 4.308 and 4.202 ns and switch phases of at least 4.253 ns, against 4.309 and 4.201 ns from the driver runs above.
So the 4.166 ns figure comes from the SDF without wire resistance, not from the stage. (The bench of that simulation
is the one in the working tree at the time of this run; its switch-time checks fail on this netlist, 67 errors, and
only its phase figures are used here.)

Candidate output stages
-----------------------

Each candidate was built in a copy of the database loaded in memory in place of u_core_out.buffer, between the leaf
net and the port net, with its cells at the buffer's location (tied inputs from sg13g2_tielo or sg13g2_tiehi), and
parasitics were estimated from placement (platform setRC.tcl, ``estimate_parasitics -placement``). The reference
buf_8 measured the same way gives +73.2, +51.8 and +29.8 ps, against +66.4, +49.6 and +33.0 with the SPEF; each
candidate's figure below is the SPEF distortion plus the candidate's change against that reference. Phases in ns,
high/low; a row passes when both phases are at least 4.25 ns at all three corners.

Ideal clk_full edge:

========================================  =============  =============  =============  ====
stage, leaf to port                       slow           typical        fast           pass
========================================  =============  =============  =============  ====
buf_8 (as built)                          4.3214/4.1886  4.3046/4.2054  4.2880/4.2220  no
buf_16                                    4.3219/4.1881  4.3047/4.2053  4.2881/4.2219  no
buf_2                                     4.3152/4.1948  4.3001/4.2099  4.2855/4.2245  no
inv_8, inv_1 (best of 16 inverter pairs)  4.3078/4.2022  4.2916/4.2184  4.2816/4.2284  no
nand2_2, nor2_2, both inputs joined       4.2180/4.2920  4.2400/4.2700  4.2489/4.2611  no
inv_4, nor2_2                             4.2571/4.2529  4.2609/4.2491  4.2622/4.2478  no
inv_16, nor2_2                            4.2531/4.2569  4.2584/4.2516  4.2606/4.2494  no
inv_4, nor2_2 with B tied low             4.2542/4.2558  4.2584/4.2516  4.2604/4.2496  no
inv_2, mux2_2, buf_16, inv_8              4.2647/4.2453  4.2638/4.2462  4.2631/4.2469  no
inv_2, mux2_2, buf_16, inv_1              4.2541/4.2559  4.2548/4.2552  4.2589/4.2511  yes
same, 20 fF on the port                   4.2475/4.2625  4.2492/4.2608  4.2562/4.2538  no
inv_2, mux2_2, buf_16, inv_1, buf_8       4.2578/4.2522  4.2593/4.2507  4.2613/4.2487  no
inv_2, mux2_2, buf_16, inv_2, buf_4       4.2416/4.2684  4.2507/4.2593  4.2542/4.2558  no
inv_2, mux2_2, buf_16, inv_1, buf_16      4.2448/4.2652  4.2470/4.2630  4.2561/4.2539  no
core mux as three nand2_2, buf_8 kept     4.3171/4.1929  4.2976/4.2124  4.2882/4.2218  no
========================================  =============  =============  =============  ====

In the mux2_2 stages the mux has A1 and S tied low, so that it is the core mux's cell passing the inverted clock:
its slow fall then comes on the rising clock edge and follows the core mux from corner to corner more closely than a
NAND or NOR stack does. The last row replaces u_core_mux.mux itself (nand of A0 with test_mode inverted, nand of A1
with test_mode, nand of both) and keeps the buffer; as placed it removes 4 ps.

Buffer-4 driver on clk_full (same candidate runs, against the driver's SPEF figures):

===================================  =============  =============  =============  ====
stage, leaf to port                  slow           typical        fast           pass
===================================  =============  =============  =============  ====
buf_8 (as built)                     4.3094/4.2006  4.2969/4.2131  4.2840/4.2260  no
inv_2, mux2_2, buf_16, inv_8         4.2527/4.2573  4.2561/4.2539  4.2591/4.2509  yes
inv_2, mux2_2, buf_16, inv_4         4.2508/4.2592  4.2546/4.2554  4.2584/4.2516  yes
inv_2, mux2_2, buf_16, inv_2, buf_8  4.2539/4.2561  4.2571/4.2529  4.2598/4.2502  yes
inv_2, mux2_2, buf_16, inv_1         4.2421/4.2679  4.2471/4.2629  4.2549/4.2551  no
===================================  =============  =============  =============  ====

Legalized
---------

The passing stages were then built for good in copies of the database (u_core_out.buffer removed; u_core_out.inv_in,
u_core_out.mirror, u_core_out.drive, u_core_out.inv_out and one u_core_out.tie for A1 and S), fill cells removed,
``detailed_placement`` and ``check_placement`` run (no failure; the cells land within 22 um of the old buffer, the
buf_16 two rows up), and each copy measured per corner as above with placement parasitics:

====================================  =============  =============  =============  ====
stage (reference)                     slow           typical        fast           pass
====================================  =============  =============  =============  ====
inv_2, mux2_2, buf_16, inv_1 (ideal)  4.2589/4.2511  4.2589/4.2511  4.2608/4.2492  no
same, buf_4 driver                    4.2469/4.2631  4.2512/4.2588  4.2568/4.2532  no
inv_2, mux2_2, buf_16, inv_8 (ideal)  4.2672/4.2428  4.2655/4.2445  4.2638/4.2462  no
same, buf_4 driver                    4.2552/4.2548  4.2578/4.2522  4.2598/4.2502  yes
====================================  =============  =============  =============  ====

Legal placement takes about 5 ps of correction from the inv_1 stage at slow, against the cells stacked at one point.

Conclusion
----------

No output stage was found that keeps both phases of clk_core_out at 4.25 ns or more at slow, typical and fast with a
margin that this analysis can resolve. The distortion to be cancelled falls from slow to fast by a factor of 2.0
(ideal edge; 1.9 with the driver), and every stage tried falls by 2.2 to 2.5, so even the stage strength that suits
all three corners best leaves only about 1 to 2 ps to spare at fast. The best legalized stage, inverter (inv_2), the
kit's mux2_2 with A1 and S tied low, buf_16, inverter (inv_8), meets 4.25 ns at all three corners against the buf_4
driver, the reference that agrees with the netlist simulation, with 0.2 ps to spare at fast (4.2502 ns), and misses
by up to 7.2 ps with an ideal edge; the inv_1 ending meets slow and typical with the ideal edge and misses fast by
0.8 ps, and moves by 0.66 ps per fF of port load at slow. Placement estimate against SPEF differs by 6.8, 2.2 and 3.2
ps on the as-built path, larger than these margins, and the routed stage was not extracted. Against the driver
reference the inv_8 ending brings the shorter phase at slow from 4.201 ns to 4.2548 ns.

What such a stage would take: rtl/dre_clock_buf.v with four kit cells and a tie cell in place of the buffer
(inv_2, mux2_2 with A1 and S on a sg13g2_tielo, buf_16, inv_8), their names in flow/fixed_cells.tcl's clock-cell list
(the block of 70 sites then wraps into the row above, where flow/cts_pre.tcl puts the root buffer, so the two
placements have to be arranged together), all of them dont_touch in flow/dont_touch.tcl,
flow/cts_pre.tcl and flow/cts_post.tcl as the buffer is now, and the constraint that clk_core_out is a
combinational clock from the core mux unchanged (the stage is non-inverting). Its delay adds about 0.33 ns at slow to
the forwarded clock. Most of the distortion is in u_core_mux.mux (47.6 ps at slow), which the core registers see
as well.

Not run: the switch netlist simulation of a candidate, routing and extraction of a candidate, the netlist simulation
at typical and fast with the SPEF-based SDF, and the whole flow with any change. Apart from the 4.344 and 4.166 ns
of the own checks, the figures in this record come from this run.
