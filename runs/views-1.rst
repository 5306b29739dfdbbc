Hand-off views read back
========================

The views were written by ``scripts/write_views.sh`` (4 sessions at a time) from a copy of the final database of the
build of commit c6ae370 (6_final.odb, the same file as the one signed off in signoff-4), into a build folder of their
own, and read back by ``sh scripts/check_views.sh DIR``. The final release redoes this on the new layout.

Each Liberty model and each SDC is written in an OpenROAD session of its own with one corner's Liberty and SPEF loaded:
one model and one SDC for each mode and corner (``lib/crocus_dre_full_slow.lib``, ``sdc/crocus_dre_full_slow.sdc``
and so on, 9 of each). A port budget refers to the register nearest the mean clock arrival at the corners loaded, so a
hand-off SDC holds the reference registers of its own corner, as sign-off chooses them when it reads the flow's
constraints one corner at a time. The hand-off SDC sources no file and calls no helper.

Check
-----

``VIEWS_JOBS=4 sh scripts/check_views.sh`` ran 28 sessions in 135 s and ended with 79 passed, 0 failed. Every
file is present, the LEF, pin order file and netlist agree on all 836 signal pins (side, layer and place), every
Liberty file reads without a message and holds VDD and VSS as power and ground pins, and each mode's netlist, SPEF and
hand-off SDC read without a message at every corner. The netlist with every cell is timed, since the SPEF also names the
500 antenna diodes that the logic netlist leaves out.

The hand-off SDC of each mode and corner is read in OpenSTA, as an integrator reads it. The flow's constraints are read
at the same single corner in OpenROAD with the kit's LEF, as sign-off reads them: the port budgets leave macros out of
the mean clock arrival, and only OpenROAD knows the SRAM as a macro. Read in OpenSTA alone they count the SRAM clock
pins too and choose other registers (at full and fast the clk_core budgets then refer to
``u_cpl_in.skid_slot[0]$_DFFE_PN0P_/CLK`` instead of ``u_cpl_in.slot[4].arrived[29]$_DFFE_PN0P_/CLK``), which made
the 1 to 2.4 ps misses that remained once the SDC was split by corner. Both sides read the SPEF again after the
constraints, so that the port loads reach the nets. Worst slacks must agree within 1 ps, and the budgets of the
hand-off SDC must refer to the same registers as the flow's:

=====  =======  ====================  ===================  =====================================================
mode   corner   setup, hand-off/flow  hold, hand-off/flow  reference registers (clk_core, clk_cfg, clk_fab)
=====  =======  ====================  ===================  =====================================================
full   slow     +0.0783 / +0.0783     +0.0572 / +0.0572    u_slice0.w_q[1], u_regs.coef[6].a[7],
                                                           u_fab_stage1.q[22]
full   typical  +1.7744 / +1.7744     +0.0525 / +0.0525    u_sequencer.cmd_sector[30], u_regs.coef[1].a[6],
                                                           u_fab_stage1.q[96]
full   fast     +2.5075 / +2.5075     +0.0315 / +0.0315    u_cpl_in.slot[4].arrived[29], u_regs.coef[13].b[0],
                                                           u_fab_stage1.q[61]
hold   slow     +0.4430 / +0.4430     +0.0572 / +0.0572    as full slow
hold   typical  +1.7749 / +1.7749     +0.0525 / +0.0525    as full typical
hold   fast     +2.5088 / +2.5088     +0.0315 / +0.0315    as full fast
shift  slow     +0.5603 / +0.5603     +0.0571 / +0.0571    u_regs.coef[0].a[6] (clk_scan)
shift  typical  +1.8499 / +1.8499     +0.0524 / +0.0524    u_regs.coef[6].b[1] (clk_scan)
shift  fast     +2.5571 / +2.5571     +0.0517 / +0.0517    u_cpl_in.slot[15].error (clk_scan)
=====  =======  ====================  ===================  =====================================================

Slacks are in ns; every difference is 0.0 ps. The registers are named without their cell suffix and clock pin.

The check was seen to fail on bad inputs in a folder of its own (76 passed, 3 failed): with the full typical SDC in
place of the full fast one, ``FAIL timing full fast: worst setup +2.5035 ns against +2.5075 ns, hold +0.0311 ns against
+0.0315 ns (flow SDC), differences -4.0 ps and -0.4 ps, more than 1 ps`` and ``FAIL timing full fast: budgets refer to
u_fab_stage1.q[96]$_DFF_PN0_/CLK ...``, the typical corner's registers; with VDD written as a signal input in the full
slow model, ``FAIL lib/crocus_dre_full_slow.lib: check_views: error supply VDD is a signal pin``. Earlier, a LEF without
the pin desc_valid gave ``FAIL pin order pins in the LEF: desc_valid``, and an SDC naming a port desc_readyx gave
``Warning 366``, which the script fails as a message.

The timing models
-----------------

Besides the port budgets, which write_timing_model replaces by its own zero arrival, the model session of
``scripts/write_views.tcl`` differs from the flow's constraints in these points, each read from the model or its
session:

- The core clocks clk_core, clk_cfg and clk_core_out are deleted, so that the port clock of the mode (clk_full in
  full) reaches the core tree through the switch. Every arc of the full model refers to clk_full, clk_fab or, for
  rst_core_n, clk_hold, whose synchronizer on the hold side of the switch runs in every mode.
- The switch gate of the other port clock and the enable inputs of both switch gates are cut. Before, the full model
  had arcs from clk_hold to clk_core_out, and its falling_edge arcs from clk_full were the paths from the enable
  registers (1.871 ns at slow), not the clock's falling edge. The enables change while their clock is low and the
  other port clock passes only while the switch changes source, so neither moves clk_core_out within a mode; the hold
  model covers clk_hold. A false path does not keep these paths out of write_timing_model. Cutting the arcs also
  leaves the slower enable transition out of the slew of the core tree, which the flow's timing counts: at full and
  slow the clk_full arcs that were compared moved by 11.8 ps, the clock reaching the core registers that much earlier.
- write_timing_model gives a clock-to-output arc the output transition that no path makes with an unset value: the
  rising_edge arc from clk_full to clk_core_out had a fall of 3.607 ns and the one from clk_hold a fall of
  -0.002 ns, although the session finds no fall of clk_core_out after a rise of either clock. clk_core_out is
  therefore written as one combinational positive unate arc from the port clock, the rise taken from the rising_edge
  arc and the fall from the falling_edge arc; the session stops if it finds a path that inverts.
- The flow's port load is left out. write_timing_model sets the port loads aside, but the SPEF nets were reduced with
  them, so the arrival at each output held the 0.010 pF and the table added it once more (46 ps at slow for
  fab_out_data[0], driven by a sg13g2_buf_1). The tables now take the load at the top level.
- VDD and VSS are written as pg_pin with a voltage_map at the corner's nominal voltage instead of signal inputs
  without arcs.

Liberty against flat timing
---------------------------

``scripts/check_views_arcs.tcl`` times mode full one corner per session, both sides alike: a zero port delay against
the port clock, no clock uncertainty and no derating (write_timing_model sets derating aside), 0.010 pF on the outputs,
clocks propagated. The Liberty side is the model in a top level of its own in OpenSTA, without a driving cell, since the
model's setup and hold already hold the flow's sg13g2_buf_4 into the port. The flat side is the model's own session
(``VIEWS_STEP=session`` of ``scripts/write_views.tcl``: database, the corner's SPEF, the model's constraints), with the
port delays and the load set again and the SPEF read again. Inputs: setup as the time before and hold as the time after
the capturing edge (from the slack, with the launch at the rise of the port clock); outputs: the latest and earliest
change after the launching edge; clk_core_out: the arrival of each edge of clk_full. Every Liberty arc of these pins is
rising (setup_rising and hold_rising, rising_edge, and combinational positive unate for clk_core_out), and neither side
has a path from a falling edge or to a falling capture edge. Figures in ns:

===============  ================  =======================  ======================  ======================  ======================
pin              figure            Liberty arc              slow                    typical                 fast
===============  ================  =======================  ======================  ======================  ======================
desc_valid       setup, data rise  setup_rising, clk_full   -0.6892 -0.6892 +0.0    -0.5195 -0.5196 +0.1    -0.4285 -0.4285 +0.0
desc_valid       hold, data rise   hold_rising, clk_full    1.0707 1.0707 +0.0      0.7752 0.7752 +0.0      0.5967 0.5967 +0.0
desc_data[0]     setup, data rise  setup_rising, clk_full   -0.2555 -0.2555 +0.0    -0.3007 -0.3007 +0.0    -0.2945 -0.2945 +0.0
desc_data[0]     hold, data rise   hold_rising, clk_full    0.3504 0.3504 +0.0      0.3527 0.3527 +0.0      0.3287 0.3287 +0.0
fab_in_data[0]   setup, data rise  setup_rising, clk_fab    -0.4134 -0.4134 +0.0    -0.3175 -0.3174 -0.1    -0.2462 -0.2462 +0.0
fab_in_data[0]   hold, data rise   hold_rising, clk_fab     0.4916 0.4916 +0.0      0.3616 0.3616 +0.0      0.2758 0.2758 +0.0
axil_wdata[0]    setup, data rise  setup_rising, clk_full   -1.3317 -1.3317 +0.0    -0.8985 -0.8985 +0.0    -0.6296 -0.6296 +0.0
axil_wdata[0]    hold, data rise   hold_rising, clk_full    1.4589 1.4589 +0.0      0.9673 0.9673 +0.0      0.6719 0.6719 +0.0
cmd_data[0]      latest rise       rising_edge, clk_full    3.1716 3.1734 -1.8      2.0046 2.0052 -0.6      1.3511 1.3534 -2.3
cmd_data[0]      earliest rise     rising_edge, clk_full    3.1716 3.1700 +1.6      2.0046 2.0032 +1.4      1.3511 1.3519 -0.8
fab_out_data[0]  latest rise       rising_edge, clk_fab     2.1685 2.1689 -0.4      1.3803 1.3806 -0.3      0.9375 0.9377 -0.2
fab_out_data[0]  earliest rise     rising_edge, clk_fab     2.1685 2.1687 -0.2      1.3803 1.3804 -0.1      0.9375 0.9373 +0.2
axil_rdata[0]    latest rise       rising_edge, clk_full    2.7375 2.7381 -0.6      1.7411 1.7416 -0.5      1.1702 1.1707 -0.5
axil_rdata[0]    earliest rise     rising_edge, clk_full    2.7375 2.7348 +2.7      1.7411 1.7395 +1.6      1.1702 1.1692 +1.0
clk_core_out     latest rise       combinational, clk_full  1.3954 1.3959 -0.5      0.9063 0.9069 -0.6      0.6282 0.6289 -0.7
clk_core_out     earliest rise     combinational, clk_full  1.3954 1.3926 +2.8      0.9063 0.9049 +1.4      0.6282 0.6274 +0.8
clk_core_out     latest fall       combinational, clk_full  1.4582 1.4588 -0.6      0.9565 0.9572 -0.7      0.6612 0.6618 -0.6
clk_core_out     earliest fall     combinational, clk_full  1.4582 1.4512 +7.0      0.9565 0.9526 +3.9      0.6612 0.6594 +1.8
===============  ================  =======================  ======================  ======================  ======================

Each cell gives Liberty, flat and the difference in ps. The rows give a rising data input and a rising output; the
falling ones agree as closely (inputs within 0.1 ps, outputs within 2.3 ps latest and 2.7 ps earliest). The Liberty
values at slow are setup_rising -0.689 ns and hold_rising 1.071 ns for a rising desc_valid, -0.797 ns and 1.199 ns for
a falling one, read from the arc text, and the figures above equal them. A Liberty output table is looked up at the
model pin's own capacitance plus the 0.010 pF load (cmd_data[0]: 0.2007 + 0.010 pF on the axis 0.001, 0.1872,
0.312 pF gives 3.172 ns).

No difference is over 20 ps. The input figures agree exactly, since a setup or hold arc is a constant taken from the
same timing. The latest output change agrees within 2.3 ps; the model has a single table for both, so its earliest
change is its latest, up to 7.0 ps later than the flat earliest (clk_core_out fall at slow), which an integrator's hold
check at the receiving side does not see. The earlier table compared the model with ideal clocks at its top level, so
its clock tree path arcs were subtracted and the Liberty figures differed by about the tree latency; the earlier "flat
clk_full to clk_core_out not read" came from reading it as a generated clock, where the model's session has none.

The register bus runs on clk_cfg, the gated clk_core that opens every other cycle. The model cannot refer to clk_cfg,
so axil_wdata[0] and axil_rdata[0] are modelled against the clk_full edge that the gate passes, within one clk_full
period; the flow gives the register bus two (its budget is 0.45241 of the 17.02 ns clk_cfg period). Against the
model, an integrator times the register bus over the two clk_full cycles that end on a clk_cfg edge, which cfg_phase
marks (Crocus-DRE integration notes, Clocks).

Open
----

The flow's timing counts the slower transition of the switch enables into the slew of the core clock tree, 11.8 ps of
latency at full and slow that the model leaves out. The models were read back as listed, but were not yet timed at the
top level of the chip.
