Ninth signoff run: release 1.2
==============================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` in a clean clone, build/ linked to an empty scratch folder, 8 threads.
The clone's flow ran at 4e018af for synthesis and floorplan and at c9b9f5a from placement on (the clock switch that
completes every switch, the resets asserted at clock edges, the port reset branch, the switch enables kept after the
tree); the clone then moved to 0a9e4b7, which changes no input of the flow, so ``make signoff`` redid no stage of it
(the stage hashes matched) and ran the views, the signoff run and the own checks at 0a9e4b7. Times from the logs: the
flow from placement to GDS 61 minutes (the tree stage 18, detailed routing with the routed repair about 35), synthesis
and floorplan 2, the views 4, the signoff run 97 minutes (the kit's DRC deck 5728 s) and the own checks 14. The own
checks were also run once while the signoff run was going, on the same build, with the same results.

Verdict
-------

::

    SIGNOFF PASS crocus_dre: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

    PASS  drc          3 of 3 items passed, 5728 s (862 KLayout rules, 0 markers)
    PASS  lvs          10 of 10 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       24 figures were written to runs/signoff.csv, not compared

Every group passed, among them slack (75 of 75), electrical (28 of 28), mutants (the same four survivors as before,
now numbered 19, 90, 108 and 109), goals (6 of 6) and faults, which planted the old clock switch and the old reset
synchronizer back and saw the bench fail on each. record wrote the clone's runs/signoff.csv, committed with this
record. The own checks (scripts/own_checks.sh) all passed: the clock report with 102 of 102 items, and the reset paths at
three corners in modes full and hold.

Slack by mode and corner (ns)
-----------------------------

From the whole run's slack group.

======  =========================  =========================  =========================
mode    slow setup / hold          typical setup / hold       fast setup / hold
======  =========================  =========================  =========================
full    +0.271 / +0.214            +1.949 / +0.109            +2.612 / +0.054
hold    +0.789 / +0.214            +1.959 / +0.109            +2.601 / +0.054
shift   +0.936 / +0.143            +2.056 / +0.069            +2.666 / +0.037
======  =========================  =========================  =========================

TNS 0 everywhere. In modes full and hold the worst hold is the clock gating check of the switch's full side
(u_switch.en_full to u_switch.full_nand); on data paths hold is +0.230, +0.137 and +0.074 ns (u_slice0.w_p[28] to the
SRAM's A_DIN[28] at slow, the second stage of u_switch.u_hold_turn at typical and fast). The gating hold of the hold
side, which was the worst in signoff-8 (+0.036 ns at fast), is +0.238 ns at slow. Worst setup in mode full at slow:
u_cpl_in.head_last to u_sequencer.head_valid.

Reset paths through the clear pins (own check)
----------------------------------------------

scripts/reset_paths.tcl on the final layout with the views' SPEF, clear arcs on, worst slack in ns:

=========================================  =================  =================  =================
path, mode full                            slow               typical            fast
=========================================  =================  =================  =================
core reset to the outputs, setup / hold    +0.762 / +1.805    +2.079 / +1.077    +2.743 / +0.674
core reset to clk_cfg registers            +1.491 / +3.260    +3.980 / +1.941    +5.344 / +1.216
fabric reset to fab_out_data               +0.910 / +1.362    +2.440 / +0.778    +3.253 / +0.464
=========================================  =================  =================  =================

In mode hold the setup slack is larger and hold the same. Worst endpoints at slow: cmd_data[36],
u_regs.axil_rdata[2] and fab_out_data[118]. 338 registers are on the port reset branch (73 buffers in three levels).

Correlation
-----------

Mode full, worst figures; the tree and global-route rows are the own checks slack_tree and slack_global_route on the
flow's own estimates, the routed rows are the routed repair's reports on its extracted wires.

==========================================  ======================  ==============
stage                                       slow setup / TNS        fast hold
==========================================  ======================  ==============
after the tree, placement estimates         +0.157 / 0              +0.045
after global route, its estimates           +0.103 / 0              +0.072
routed and extracted, before routed repair  +0.216 / 0              +0.006
after routed repair, round 1 of 3           +0.271 / 0              +0.054
after the last round                        +0.271 / 0              +0.054
signoff                                     +0.271 / 0              +0.054 (gating), +0.074 (data)
==========================================  ======================  ==============

The routed database met setup before the routed repair for the first time in a whole run (signoff-8: -0.098 ns on
one endpoint). The repair added 40, 5 and 0 cells: 24 hold buffers, 18 buffers on nets that antenna diodes had taken
over the fanout limit, and 3 buffers after SRAM outputs.

Clock report (own check)
------------------------

==================================  ==========================  =========================
item                                slow                        fast
==================================  ==========================  =========================
insertion clk_core, max / mean      2.415 / 2.134 ns            1.026 / 0.965 ns
skew, core and clk_cfg registers    0.410 ns                    0.108 ns
skew, fabric stages                 0.088 ns                    0.094 ns
SRAM advance on the register mean   0.726 to 0.738 ns           0.325 to 0.335 ns
delay chain clk_cfg (2 cells)       0.543 / 0.536 ns            0.211 / 0.211 ns
delay chain clk_fab (3 cells)       1.105 / 1.118 ns            0.448 / 0.453 ns
delay chain clk_sram (1 cell)       0.179 / 0.168 ns            0.079 / 0.074 ns
==================================  ==========================  =========================

Mode full; delay chains rise / fall, input to output. In mode hold clk_core's insertion is 2.443 ns at slow. 15 of
15 synchronizers have both stages on one clock net.

Clock switch
------------

Netlist simulation of the clock switch (scripts/sim_switch.sh), without delays and with SDF from the views' SPEF at
each corner, hold_req pulses of 1 to 150 ns at random times and ten steady switches each way under the workload:

===================================  ===========================  ===========================  ===========================
figure                               slow                         typical                      fast
===================================  ===========================  ===========================  ===========================
switch to clk_hold / to clk_full     108.4 / 92.8 ns              98.4 / 93.7 ns               98.4 / 93.7 ns
shortest switched phase, high / low  4.259 / 4.251 ns             4.255 / 4.255 ns             4.256 / 4.254 ns
core test multiplexer                4.307 / 4.203 ns             4.287 / 4.223 ns             4.278 / 4.232 ns
core registers (27 sampled)          4.344 / 4.155 ns             4.322 / 4.178 ns             4.297 / 4.207 ns
clk_core_out                         4.317 / 4.193 ns             4.300 / 4.210 ns             4.286 / 4.224 ns
===================================  ===========================  ===========================  ===========================

Without delays the longest switches were 94.9 ns to clk_hold and 91.9 ns to clk_full (80.0 and 73.6 ns in signoff-8).
Each switch is counted from the last edge of hold_req toward its source. A pulse that has started a switch to clk_hold
now ends with a clk_hold cycle and a switch back, and these account for the longer figures: the switch to clk_hold is
counted from the pulse's rise and the switch back from its fall, which can come before the first switch completes. All
stay within the 120 ns limit. The bench on the RTL (signoff's bench group) gives 79.9 ns for the longest switch under
the workload, 101.4 ns for the shortest return to clk_hold after a core reset (limit 100 to 140 ns), 120.0 ns for a
switch asked with a core reset's release, counted from hold_req, and 64.12 ns for the longest interval between
clk_core_out rising edges while hold_req was turned back.

Figures
-------

==============================  ===================================================================
die, core                       2304 x 1536 um; core 2283.84 x 1512.00 um
cells                           45,803 placed; 0.823 mm2 of cells, 58.7% of the core with the macros;
                                42,010 synthesized, 6,790 registers; five read-address copies of nine
                                bits each (own check)
wire                            3.164 m, 326,707 vias; router violations 0
power                           142.5 mW (clock 30.4, macros 62.3), workload at typical
static IR drop                  0.196% (2.35 mV, VSS), 0.16% (1.94 mV, VDD); limit 3%
DRC, LVS                        0 markers of 862 rules; LVS 10 of 10 (SRAM as a black box in both)
mutants                         29 of 30 (all), 17 of 20 (control)
coverage                        lines 100%, branches 99.5%
==============================  ===================================================================

runs/layout-signoff-9.png is the routed layout of this build (scripts/layout_picture.tcl).
