First detailed route
====================

The first whole flow on the frozen RTL (commit 8e40684, flow settings of commit 5fc39ac, 8 threads) ran from
synthesis to detailed routing. Synthesis gave 42,261 cells (1.84 mm2 with the ABC buffers, which the flow removes).

Clock tree
----------

The balancing step moved the clk_cfg gate onto the core trunk and added one delay cell ahead of the clk_cfg tree and
one ahead of the fabric tree::

    clock balance balanced: late slow means core 2.538, clk_cfg 2.501, clk_scan core 2.247, clk_scan fabric 1.949 ns

Timing repair after the tree ended at +0.027 ns of setup slack (66 endpoints repaired) and inserted 985 hold buffers.
One hold miss of -0.208 ns at the fast corner stayed, between the two stages of u_cfg_reset, which hang on opposite
halves of the core tree and whose connecting net is kept; the routed-database repair now moves such stages onto one
leaf. scripts/clock_report.sh on this clock-tree database (placement parasitics) passed all 87 items:

===========================  ==========  ==========  ==========  =========
figure, mode full            slow        typical     fast        limit
===========================  ==========  ==========  ==========  =========
core insertion, max          2.570 ns    1.863 ns    1.455 ns    2.7 ns
skew, core and clk_cfg       0.428 ns    0.378 ns    0.343 ns    0.6 ns
skew, fabric stages          0.044 ns    0.042 ns    0.042 ns    0.5 ns
===========================  ==========  ==========  ==========  =========

Global routing
--------------

Fifteen rounds left 29 overflow (2 after 30 rounds in an earlier attempt on the same placement, which stopped in the
stage's last incremental route with GRT-0116; the incremental routes now allow the overflow). The antenna repair of
the stock stage inserted 996 diodes, and its incremental route, which runs 50 rounds against the overflow unless told
otherwise, was still running after 17 minutes, so antennas are now repaired after detailed routing.

Detailed routing
----------------

Detailed routing did not converge in the time available::

    iteration   violations   time
    0           115,237      28 min
    1           98,208       21 min
    2           over 98,000  stopped at 30% after 8 min

After iteration 0 most violations were shorts (Metal2 40,091, Metal5 16,373, Metal3 11,380, Metal4 8,921,
TopMetal1 4,465) and Metal2 spacing (9,685). The global router plans Metal2 with a derating of only 0.20, which the
band over the middle macro rows needed, but the cell-dense west region (70 to 80% local cell area) uses much of Metal2
for pin access, so the detailed router finds far less room there than the global router assumed. With Metal2 at 0.50,
Metal3 at 0.35 and the rest at 0.10, the same placement left 20,342 overflow after five rounds of global routing.

Two runs followed from this one: the same global route taken through one detailed-routing iteration without the
routed-database repair, to give a first complete (not clean) layout for the signoff run, and a placement with one
site of padding on each side of every cell, to give the pin access room that the detailed router lacked.
