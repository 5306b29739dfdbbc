Hand-off views read back, layout of commit 9a22e9e
==================================================

The views were written by ``make views`` inside ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean clone (runs
record signoff-6; the clone was made at commit 56d4b19 and moved to 9a22e9e, which changes only the floorplan check's
scan chain tracer, before the views were written), and read back there by ``sh scripts/check_views.sh build/views``.
The method and the differences between the timing models and the flow's constraints are those of runs record views-1
(layout of commit c6ae370); this record repeats both measurements on the new layout.

Check
-----

``scripts/check_views.sh`` ended with 79 passed, 0 failed: every file present, the LEF, pin order file and netlist in
agreement on every signal pin (side, layer and place), every Liberty file read without a message with VDD and VSS as
supply pins, and each mode's netlist, SPEF and hand-off SDC read without a message at every corner. The hand-off SDC of
each mode and corner gives the same worst slacks as the flow's constraints at the same corner, every difference 0.0 ps,
with budgets that refer to the same registers:

=====  =======  ====================  ===================
mode   corner   setup, hand-off/flow  hold, hand-off/flow
=====  =======  ====================  ===================
full   slow     +0.0699 / +0.0699     +0.2151 / +0.2151
full   typical  +1.9760 / +1.9760     +0.1116 / +0.1116
full   fast     +2.6405 / +2.6405     +0.0569 / +0.0569
hold   slow     +0.7193 / +0.7193     +0.2151 / +0.2151
hold   typical  +1.9477 / +1.9477     +0.1116 / +0.1116
hold   fast     +2.6249 / +2.6249     +0.0569 / +0.0569
shift  slow     +0.9088 / +0.9088     +0.2150 / +0.2150
shift  typical  +2.0679 / +2.0679     +0.1336 / +0.1336
shift  fast     +2.7009 / +2.7009     +0.0609 / +0.0609
=====  =======  ====================  ===================

Slacks in ns. These are the flow's constraints read at one corner in OpenROAD; sign-off's own figures for the same
layout are in runs record signoff-6.

Liberty against flat timing
---------------------------

``scripts/check_views_arcs.tcl`` was run for mode full at each corner, once on the Liberty side (``ARCS_SIDE=liberty``,
the model in a top level of its own in OpenSTA) and once on the flat side (``ARCS_SIDE=flat VIEWS_STEP=session``, the
final database with the corner's SPEF and the model's constraints), on a copy of the views of this build, six sessions
side by side. ``python3 scripts/views_arcs_table.py DIR`` made the table below from the six logs. Both sides take a zero
port delay against the port clock, no clock uncertainty and no derating, 0.010 pF on the outputs and propagated clocks.
Inputs give setup as the time before and hold as the time after the capturing edge; outputs the latest and earliest
change after the launching edge; clk_core_out the arrival of each edge after the edge of clk_full. Each cell gives
Liberty, flat and the difference in ps (figures in ns):

===============  ==================  =======================  ======================  ======================  ======================
pin              figure              Liberty arc              slow                    typical                 fast                  
===============  ==================  =======================  ======================  ======================  ======================
desc_valid       setup, data rise    setup_rising, clk_full   -0.6742 -0.6742 +0.0    -0.5228 -0.5228 +0.0    -0.4419 -0.4419 +0.0
desc_valid       hold, data rise     hold_rising, clk_full    1.0304 1.0304 +0.0      0.7585 0.7585 +0.0      0.5897 0.5897 +0.0
desc_valid       setup, data fall    setup_rising, clk_full   -0.8038 -0.8038 +0.0    -0.6155 -0.6155 +0.0    -0.4845 -0.4845 +0.0
desc_valid       hold, data fall     hold_rising, clk_full    1.1746 1.1746 +0.0      0.8398 0.8398 +0.0      0.6389 0.6389 +0.0
desc_data[0]     setup, data rise    setup_rising, clk_full   -0.7871 -0.7871 +0.0    -0.6049 -0.6049 +0.0    -0.4858 -0.4858 +0.0
desc_data[0]     hold, data rise     hold_rising, clk_full    0.8996 0.8996 +0.0      0.6665 0.6665 +0.0      0.5242 0.5242 +0.0
desc_data[0]     setup, data fall    setup_rising, clk_full   -0.9241 -0.9241 +0.0    -0.6778 -0.6777 -0.1    -0.5325 -0.5325 +0.0
desc_data[0]     hold, data fall     hold_rising, clk_full    1.0541 1.0541 +0.0      0.7513 0.7513 +0.0      0.5761 0.5761 +0.0
fab_in_data[0]   setup, data rise    setup_rising, clk_fab    -0.4714 -0.4714 +0.0    -0.3595 -0.3595 +0.0    -0.2783 -0.2783 +0.0
fab_in_data[0]   hold, data rise     hold_rising, clk_fab     0.5496 0.5496 +0.0      0.4037 0.4037 +0.0      0.3079 0.3079 +0.0
fab_in_data[0]   setup, data fall    setup_rising, clk_fab    -0.4540 -0.4540 +0.0    -0.3446 -0.3446 +0.0    -0.2790 -0.2790 +0.0
fab_in_data[0]   hold, data fall     hold_rising, clk_fab     0.5634 0.5634 +0.0      0.4081 0.4081 +0.0      0.3160 0.3160 +0.0
axil_wdata[0]    setup, data rise    setup_rising, clk_full   -1.0410 -1.0410 +0.0    -0.7335 -0.7335 +0.0    -0.5226 -0.5226 +0.0
axil_wdata[0]    hold, data rise     hold_rising, clk_full    1.1421 1.1421 +0.0      0.7915 0.7914 +0.1      0.5605 0.5605 +0.0
axil_wdata[0]    setup, data fall    setup_rising, clk_full   -1.1621 -1.1621 +0.0    -0.7832 -0.7832 +0.0    -0.5671 -0.5671 +0.0
axil_wdata[0]    hold, data fall     hold_rising, clk_full    1.2842 1.2842 +0.0      0.8542 0.8542 +0.0      0.6097 0.6097 +0.0
cmd_data[0]      latest rise         rising_edge, clk_full    3.3089 3.3114 -2.5      2.0955 2.0977 -2.2      1.4187 1.4210 -2.3
cmd_data[0]      earliest rise       rising_edge, clk_full    3.3089 3.3087 +0.2      2.0955 2.0960 -0.5      1.4187 1.4195 -0.8
cmd_data[0]      latest fall         rising_edge, clk_full    3.2221 3.2245 -2.4      2.0355 2.0374 -1.9      1.3912 1.3938 -2.6
cmd_data[0]      earliest fall       rising_edge, clk_full    3.2221 3.2219 +0.2      2.0355 2.0357 -0.2      1.3912 1.3923 -1.1
fab_out_data[0]  latest rise         rising_edge, clk_fab     2.2717 2.2718 -0.1      1.4533 1.4537 -0.4      0.9932 0.9934 -0.2
fab_out_data[0]  earliest rise       rising_edge, clk_fab     2.2717 2.2716 +0.1      1.4533 1.4535 -0.2      0.9932 0.9931 +0.1
fab_out_data[0]  latest fall         rising_edge, clk_fab     2.2638 2.2639 -0.1      1.4493 1.4496 -0.3      0.9913 0.9915 -0.2
fab_out_data[0]  earliest fall       rising_edge, clk_fab     2.2638 2.2636 +0.2      1.4493 1.4494 -0.1      0.9913 0.9911 +0.2
axil_rdata[0]    latest rise         rising_edge, clk_full    2.7537 2.7539 -0.2      1.7401 1.7402 -0.1      1.1629 1.1632 -0.3
axil_rdata[0]    earliest rise       rising_edge, clk_full    2.7537 2.7513 +2.4      1.7401 1.7385 +1.6      1.1629 1.1616 +1.3
axil_rdata[0]    latest fall         rising_edge, clk_full    2.7167 2.7168 -0.1      1.7162 1.7163 -0.1      1.1516 1.1518 -0.2
axil_rdata[0]    earliest fall       rising_edge, clk_full    2.7167 2.7142 +2.5      1.7162 1.7146 +1.6      1.1516 1.1503 +1.3
clk_core_out     latest rise         combinational, clk_full  1.4318 1.4325 -0.7      0.9384 0.9391 -0.7      0.6550 0.6557 -0.7
clk_core_out     earliest rise       combinational, clk_full  1.4318 1.4298 +2.0      0.9384 0.9374 +1.0      0.6550 0.6542 +0.8
clk_core_out     latest fall         combinational, clk_full  1.4959 1.4966 -0.7      0.9897 0.9904 -0.7      0.6878 0.6886 -0.8
clk_core_out     earliest fall       combinational, clk_full  1.4959 1.4908 +5.1      0.9897 0.9867 +3.0      0.6878 0.6866 +1.2
===============  ==================  =======================  ======================  ======================  ======================

Largest differences: inputs 0.1 ps; latest output changes 2.6 ps; earliest output changes 5.1 ps (clk_core_out fall at
slow), where the model's single table gives the latest change and the flat block an earlier one. No figure differs by
more than 20 ps. Against runs record views-1 the figures moved with the new layout (for example desc_data[0] setup at
slow from -0.2555 to -0.7871 ns, clk_core_out rise at slow from 1.3954 to 1.4318 ns), while the agreement between
model and flat timing stayed within the same few picoseconds.

Not done
--------

The models were read back and compared as listed; they were not timed at the top level of a chip.
