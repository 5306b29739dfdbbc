Route stage with the two-round ECO
==================================

The flow of commit d421505 from the route stage (synthesis to clock tree reused from commit 841217b, whose stage
inputs are unchanged), 8 threads. Detailed routing and its antenna repair repeated the counts of runs record
detailed-route-3 (19,066 violations after iteration 0, 0 at the end).

The ECO stage, with extraction in a process of its own (the router's patches stay in the database) and the nets over
the fanout limit only by their antenna diodes kept from repair_design (39 nets in each round):

::

    eco routed: setup WNS -0.483 ns, TNS -1.762 ns, hold WNS 0.005 ns, 4 slew, 2 capacitance violations
    eco: 3 synchronizer stages moved
    eco round 1: 46 cells added        (10 buffers in 24 nets, 3 cells resized, 36 hold buffers)
    detailed route 664, 146, 124, 8, 0; 3 diodes; 30, 0
    eco round1: setup WNS 0.061 ns, TNS 0.000 ns, hold WNS 0.047 ns, 0 slew, 2 capacitance violations
    eco round 2: 2 cells added         (1 buffer, 1 hold buffer)
    detailed route 36, 3, 3, 0
    eco round2: setup WNS 0.061 ns, TNS 0.000 ns, hold WNS 0.050 ns, 0 slew, 2 capacitance violations

These are OpenROAD's figures on its own extraction, with one SPEF read for both the slow and the fast corner and the
flow's constraints (mode full with scan_en and test_mode free); signoff's figures per mode and corner are in the
next signoff record. The two capacitance violations left are SRAM outputs over their 64 fF limit (signoff-2 named
u_slice1.bank_p.memory/B_DOUT[9]); repair_design does not buffer them.

The same ECO without the diode rule (commit 13b956e, run separately on this router database at 6 threads) ended its
first round at -2.279 ns and its second at -0.977 ns: in the second round repair_design again put a buf_1 on such a
net, which then drove 337 fF at 2.1 ns of slew.

Route stage 5_2_route.log: design area 2,012,526 um2, 58% of the core with the macros. runs/layout.png is this layout.
