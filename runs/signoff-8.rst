Eighth signoff run: release 1.1
===============================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 9bf0ee5 (signoff-7's files with the clock
wire resistance of the estimates calibrated and the tree balance's choice of delay cell corrected), build/ linked
to an empty scratch folder, 8 threads. Times from the build's logs and files: the flow from synthesis to GDS took 95
minutes (the tree stage 21, detailed routing with the routed repair 65), the views 4, the signoff run 82 (the kit's
DRC deck 4897 s) and the own checks about 12; 3 hours 12 minutes from the clone to the end. The own checks were also run once while the signoff run was going,
on the same build, with the same results.

Verdict
-------

::

    SIGNOFF PASS crocus_dre: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed, 4897 s (862 KLayout rules, 0 markers)
    PASS  lvs          10 of 10 items passed
    N/A   record       23 figures were written to runs/signoff.csv, not compared

Every group passed, among them slack (75 of 75), electrical (28 of 28), mutants (the same four survivors: 19, 90, 107
and 108) and goals (6 of 6). record wrote the clone's runs/signoff.csv, committed with this record. The own checks
(scripts/own_checks.sh) all passed, the clock report with 102 of 102 items.

Slack by mode and corner (ns)
-----------------------------

From the whole run's slack group (the same figures as ``signoff run --only timing`` on this build).

======  =========================  =========================  =========================
mode    slow setup / hold          typical setup / hold       fast setup / hold
======  =========================  =========================  =========================
full    +0.228 / +0.184            +2.060 / +0.116            +2.666 / +0.073
hold    +0.950 / +0.184            +2.047 / +0.116            +2.658 / +0.073
shift   +1.125 / +0.184            +2.162 / +0.116            +2.733 / +0.073
======  =========================  =========================  =========================

The table gives the setup and hold checks of data paths. TNS 0 everywhere. With the clock-gating checks, hold is
+0.161, +0.079 and +0.036 ns at slow, typical and fast in modes full and hold (u_switch.en_hold to
u_switch.hold_nand, the switch's own gate), which is the run's recorded hold figure (0.035587 ns). Worst setup in mode
full at slow: u_cpl_in.slot[8].member[4].count[0] to u_sequencer.queue_read[2]. At typical and fast, and in modes hold
and shift at slow, the worst setup is rst_core_n to u_core_status.stage1 under its set_max_delay. Worst hold on a data
path: u_slice1.w_q[22] to the SRAM's A_DIN[22] at slow, u_switch.u_hold_turn.stage1 to u_switch.u_hold_turn.q at fast.

Correlation
-----------

Mode full, worst figures; the tree and global-route rows are the own checks slack_tree and slack_global_route on the
flow's own estimates, the routed rows are the routed repair's reports on its extracted wires.

==========================================  ======================  ==============
stage                                       slow setup / TNS        fast hold
==========================================  ======================  ==============
after the tree, placement estimates         +0.202 / 0              +0.042
after global route, its estimates           +0.205 / 0              +0.041
routed and extracted, before routed repair  -0.098 / -0.409         -0.024
after routed repair, round 1 of 3           +0.225 / 0              +0.036
after the last round and antenna buffers    +0.228 / 0              +0.036
signoff                                     +0.228 / 0              +0.036 (gating), +0.073 (data)
==========================================  ======================  ==============

Before the routed repair one endpoint, u_sequencer.queue_read[2], read -0.098 ns; the repair's first step resized
one cell on that path and the slack went to +0.228 ns, so the rest of the design was within the global route's
figure. The routed repair added 78, 8 and 1 cells (signoff-7: 32, 8 and 3). Round 1 added 53 hold buffers (fast
hold -0.024 to +0.036 ns), 13 slew buffers and 12 buffers after SRAM outputs whose routed load (48.4 to 61.8 fF)
passed 0.75 of the 64 fF limit; rounds 2 and 3 added 7 slew and 2 hold buffers. Three
input ports (fab_in_data[50], [57] and [65]) kept an antenna violation after the diodes and got a buffer beside
their pin (the fix of commit 51879bb, here in a whole run for the first time); signoff's antenna check passed.

Clock report (own check)
------------------------

==================================  ==========================  =========================  =========================
item                                slow                        typical                    fast
==================================  ==========================  =========================  =========================
insertion clk_core, max / mean      2.417 / 2.141 ns            1.549 / 1.389 ns           1.067 / 0.968 ns
skew, core and clk_cfg registers    0.437 ns                    0.262 ns                   0.184 ns
skew, fabric stages                 0.074 ns                    0.028 ns                   0.036 ns
SRAM advance on the register mean   0.729 to 0.746 ns           0.465 to 0.477 ns          0.326 to 0.336 ns
delay chain clk_cfg (3 cells)       0.608 / 0.605 ns            0.375 / 0.372 ns           0.243 / 0.243 ns
delay chain clk_fab (4 cells)       1.070 / 1.105 ns            0.671 / 0.690 ns           0.452 / 0.461 ns
delay chain clk_sram (1 cell)       0.177 / 0.167 ns            0.115 / 0.107 ns           0.078 / 0.074 ns
==================================  ==========================  =========================  =========================

Mode full; delay chains rise / fall, input to output, the drive buffer counted in the chain. The SRAM advance limit
is 0.70 to 0.95 ns at slow and 0.30 to 0.45 ns at fast; the balance set 0.790 ns on the tree's estimates, and routed
it read 0.05 ns lower (signoff-7: 0.770 ns and 0.14 ns lower). 15 of 15 synchronizers have both stages on one clock
net; the tree stage put 19 delay cells after the six synchronizer leaf buffers, and on its estimates every pair ended
within 0.043 ns of its tree's mean. In shift mode the SRAM advance on the clk_scan mean is 0.739 to 0.755 ns.

Figures
-------

==============================  ===================================================================
die, core                       2304 x 1536 um; core 2283.84 x 1512.00 um
cells                           45,759 placed; 0.823 mm2 of cells, 58.7% of the core with the macros;
                                41,921 synthesized, 6,790 registers; five read-address copies of nine
                                bits each (own check)
wire                            3.155 m, 326,251 vias; router violations 0
power                           142.6 mW (clock 30.4, macros 62.3), workload at typical
static IR drop                  0.252% (3.03 mV, VSS), 0.161% (1.93 mV, VDD); limit 3%
DRC, LVS                        0 markers of 862 rules; LVS 10 of 10 (SRAM as a black box in both)
switch from hold_req, SDF       80.8 / 80.7 / 79.3 ns to clk_hold, 74.9 / 74.7 / 72.0 ns to clk_full
                                (slow / typical / fast)
switch after a core reset       119.999 ns from hold_req (bench, RTL), against six clk_hold cycles
                                (120 ns); a known limitation, see the specification
shortest switched phase, SDF    4.259 / 4.251 ns slow, 4.258 / 4.252 typical, 4.256 / 4.254 fast
                                (high / low; limit 4.25 ns)
core test multiplexer, SDF      4.305 / 4.205 ns slow, 4.291 / 4.219 typical, 4.277 / 4.233 fast
clk_core_out, SDF               4.309 / 4.201 ns slow, 4.300 / 4.210 typical, 4.283 / 4.227 fast
core registers, SDF             low phase down to 4.158 ns at slow, 4.174 typical, 4.210 fast
                                (30 sampled registers)
mutants                         29 of 30 (all), 17 of 20 (control); survivors 19, 90, 107, 108
coverage                        lines 623 of 623, branches 220 of 221
==============================  ===================================================================

runs/layout-signoff-8.png is the routed layout of this build (scripts/layout_picture.tcl).
