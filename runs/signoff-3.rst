Third signoff run: clean DRC and LVS
====================================

``make signoff SIGNOFF_ARGS=--record`` (8 threads) on the layout of runs record detailed-route-4 (flow of commit
d421505, two-round ECO on nominal parasitics). The whole signoff run took about two hours, 5,997 s of it in the
kit's DRC deck.

Verdict and classes
-------------------

::

    SIGNOFF FAIL crocus_dre (not signed off): 25 passed; failed: routing, drc, record;
    open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

routing, drc and record failed only on their pending rows, under which nothing failed: signoff's router check found
0 violations, 0 shorts and 0 opens in 45,320 signal nets; the kit's deck ran 862 rules with no marker (density not
checked, the SRAM as a black box); the record was written. Those rows are removed from signoff/pending.

- slack: 74 of 75 items passed. Setup in mode full at slow -0.480 ns, 74 of 13,853 endpoints, TNS -7.75 ns
  (u_cpl_in.head_member[1] to u_slice1.r_c[3]); the ECO had read +0.061 ns on nominal parasitics at both corners,
  where signoff takes the slow corner at 1.12 times the capacitance.
- electrical: capacitance on SRAM outputs over their 64 fF limit, 6 pins at slow (worst
  u_slice1.bank_p.memory/B_DOUT[9] 73.14 fF, u_slice1.bank_q.memory/B_DOUT[21] 70.86 fF) and 1 at typical, in every
  mode; port_buffers on 8 ports (clk_scan, scan_in[0], scan_in[1], scan_out[1] to [5]). Slew and fanout pass
  everywhere (worst slew u_slice0.bank_q.memory/A_DIN[8] 0.555 ns against 0.595 ns at slow).

Slack by mode and corner (ns)
-----------------------------

======  =========================  =========================  =========================
mode    slow setup / hold          typical setup / hold       fast setup / hold
======  =========================  =========================  =========================
full    -0.480 / +0.073            +1.878 / +0.065            +2.633 / +0.050
hold    +0.836 / +0.073            +1.998 / +0.065            +2.637 / +0.050
shift   +1.084 / +0.073            +2.155 / +0.065            +2.740 / +0.048
======  =========================  =========================  =========================

TNS: -7.75 ns in mode full at slow, 0 elsewhere. Recovery and removal met everywhere (worst removal +0.181 ns at
fast).

Figures
-------

==============================  ===================================================================
die, core                       2304 x 1536 um; core 2283.84 x 1512.00 um (3.453 mm2)
cells                           45,257 placed; 0.807 mm2 of cells and 1.205 mm2 of macros, 58.3% of the core
wire                            3.07 m, 322,523 vias; router violations 0
power                           140.2 mW (macros 62.4, clock 29.0)
static IR drop                  VDD 0.159% (1.91 mV), VSS 0.157% (1.89 mV), limit 3%
clock                           latency 2.215 ns, skew 0.269 ns, slew 94.5 ps (signoff's figures)
DRC, LVS, antenna               0, clean, 0
==============================  ===================================================================

The project's own checks (scripts/own_checks.sh) on this layout, run beside the whole run: all pass. Scan shift
914/6 x 915/288, four-state after reset, 60 core resets, the clock switch without delays and with SDF at slow,
typical and fast (muxed clock's shortest phase 4.251 ns at slow against 4.25 ns), the clock report 87 of 87
(insertion 2.220 ns, core and clk_cfg skew 0.261 ns, fabric skew 0.036 ns at slow; SRAM clock pins 0.80 to 0.88 ns
ahead of the register mean), and check_floorplan.

runs/signoff.csv is this run's record.

What followed
-------------

The ECO scales the slow and fast parasitics as signoff does (commit 6496426): on the same router database, in a
scratch run at 6 threads, signoff --only slack,electrical met every slack item (setup +0.062 ns, hold +0.047 ns)
and left only the SRAM capacitance and port_buffers. Every scan port and clk_scan now has a buffer (commits
4fe8175, 99b407d). Neither is in a whole run yet.
