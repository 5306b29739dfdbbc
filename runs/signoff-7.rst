Seventh signoff run: release 1.1 candidate, not signed off
==========================================================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 7f0649b (release 1.0's design with the
kit's Liberty 0.1.4, closure before routing, the scripted SRAM branch, synchronizer leaf buffers, the completion
front's own read-address register, and the routed repair without pin swaps), build/ linked to an empty scratch
folder, 8 threads. The flow from synthesis to GDS took 66 minutes and the views 4. The own checks were also run once
ahead of make's own pass, on the same build, to have their figures early; the figures below are from that pass.

Verdict
-------

::

    SIGNOFF FAIL crocus_dre (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: fab_in_data[64] on Metal4 at hold24064/A (ratio 202.71,
                 at most 200.00)
    PASS  drc          3 of 3 items passed, 4871 s (862 KLayout rules, 0 markers)

Every other group passed, among them slack (75 of 75), lvs, mutants (four survivors: 19, 90, 107 and 108) and goals (6
of 6). The signoff run took 81 minutes, most of it the kit's DRC deck. record wrote 23 figures to the clone's
runs/signoff.csv, which was not committed: runs/signoff.csv keeps release 1.0's figures. The own checks failed in the
clock report (below); all others passed. The run is therefore not signed off, and release 1.0 stays the signed-off
release.

Slack by mode and corner (ns)
-----------------------------

From ``signoff run --only timing`` on the same final database (the whole run's slack group passed with the same
figures).

======  =========================  =========================  =========================
mode    slow setup / hold          typical setup / hold       fast setup / hold
======  =========================  =========================  =========================
full    +0.266 / +0.205            +1.861 / +0.127            +2.517 / +0.073
hold    +0.658 / +0.205            +1.850 / +0.127            +2.510 / +0.073
shift   +0.832 / +0.205            +1.966 / +0.127            +2.587 / +0.072
======  =========================  =========================  =========================

The table gives the setup and hold checks of data paths. With the clock-gating and removal checks, hold is +0.165,
+0.081 and +0.037 ns at slow, typical and fast in modes full and hold, as the run's figures record it. TNS 0
everywhere. Worst setup: u_slice1.bank_q.memory/B_DOUT[1] to u_slice1.x_old_q[1] (SRAM read path). Worst hold
on a data path: u_switch.u_hold_turn.stage1 to u_switch.u_hold_turn.q at fast (+0.073 ns); the switch's clock gate
holds by +0.037 ns at fast (gating check, u_switch.en_hold to u_switch.hold_nand), against +0.057 ns in release 1.0.

Correlation
-----------

==========================================  ======================  ==============
stage                                       slow setup / TNS        fast hold
==========================================  ======================  ==============
after the tree, placement estimates          +0.107 / 0              +0.042
after global route, its estimates            +0.033 / 0              +0.041
routed and extracted, before routed repair  -0.027 / -0.073         +0.036
after routed repair, round 1 of 3           +0.266 / 0              +0.037
signoff                                     +0.266 / 0              +0.073
==========================================  ======================  ==============

The routed repair added 32, 8 and 3 cells (against 116, 26 and 0 in release 1.0) and recovered 0.29 ns, against
1.19 ns in release 1.0.

Failures and their causes
-------------------------

Antenna. fab_in_data[64] runs from its pin on the north edge to a hold buffer (hold24064, sg13g2_dlygate4sd3_1) in
the top row. The routed repair's three rounds of diodes put ten diodes on the net, all 27 to 46 um from the gate,
and the flow's own check still found the violation after each round. A buffer beside the pin, so that the long wire
hangs on its output, left no violation on this layout, and signoff's timing and antenna groups then passed (setup
+0.266 ns); the routed repair does this since commit 51879bb. Not run in a whole flow yet.

Clock report (own check), 84 failed items of the slow and fast sessions:

- Skew over core and clk_cfg registers 0.961 ns at slow (limit 0.6 ns), 0.629 ns at typical. The six synchronizer
  pairs on the trees arrive 1.42 to 1.63 ns at slow against a register mean of 2.21 ns: the tree builder took each
  leaf buffer's input for a macro-like sink and hung it high on the tree, as it does the SRAM pins. The balancing
  step does not yet add delay after those buffers.
- SRAM clock advance 0.627 to 0.637 ns at slow and 0.287 to 0.293 ns at fast, under the 0.70 and 0.30 ns bands. The
  balancing step set 0.770 ns on placement estimates. Routed and extracted, the core register mean came 0.34 ns
  earlier than estimated (2.212 against 2.551 ns) and the SRAM pins 0.20 ns earlier (1.580 against 1.781 ns). The
  estimates' clock wire resistance is scaled like signal wires (0.70), which was measured on signal nets only, and
  the estimates give the tree's upper nets about 1.6 times the resistance that signoff extracts
  (clknet_1_0_0_clk_core 2.94 against 1.81 kohm).

The synchronizer check passed: 15 of 15 pairs on one clock net.

Figures
-------

==============================  ===================================================================
die, core                       2304 x 1536 um; core 2283.84 x 1512.00 um
cells                           45,725 placed; 0.822 mm2 of cells, 58.7% of the core with the macros;
                                41,921 synthesized, 6,790 registers; five read-address copies of nine
                                bits each (own check)
wire                            3.15 m, 326,311 vias; router violations 0
power                           142.6 mW (clock 30.3, macros 62.3), workload at typical
static IR drop                  0.252% (3.03 mV), limit 3%
DRC, LVS                        0 markers of 862 rules; LVS 10 of 10 (SRAM as a black box in both)
insertion, slow                 clk_core 2.286 ns (mean 2.212), clk_cfg 2.278, clk_fab 1.969
delay chains, slow              clk_cfg 3 cells 0.616 ns, clk_fab 3 cells 1.082 / 1.144 ns, clk_sram 1 cell
                                0.294 / 0.310 ns (rise / fall)
switch from hold_req, SDF       80.8 / 80.7 / 79.3 ns to clk_hold, 74.9 / 74.7 / 72.0 ns to clk_full
                                (slow / typical / fast)
shortest switched phase, SDF    4.257 / 4.253 ns slow, 4.254 / 4.256 typical, 4.255 / 4.255 fast
                                (high / low; limit 4.25 ns)
clk_core_out, SDF               4.313 / 4.197 ns slow, 4.298 / 4.212 typical, 4.280 / 4.230 fast (high / low)
core registers, SDF             low phase down to 4.161 ns at slow (30 sampled registers)
==============================  ===================================================================

Not run: the release run (``--release``), since the whole run failed.

runs/layout-signoff-7.png is the routed layout of this build (scripts/layout_picture.tcl).
