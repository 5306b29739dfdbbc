Fourth signoff run: SIGNOFF PASS
================================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` on the content of commit cf2c612: the flow of commit c6ae370 (its
ECO stage) and an empty signoff/pending; the commits between them change only runs/. The flow was redone from the floorplan (the
synthesis of commit d421505 was fresh by content), 8 threads: floorplan to GDS in 63 minutes (global route to the
end of the ECO 51 of them), views 3 minutes, the whole signoff run about 104 minutes (6,266 s of it the kit's DRC
deck), the project's own checks about 15 minutes. The detailed route repeated the flow of commit 99b407d iteration
by iteration (19,199 violations after the first iteration, 0 at the end).

Verdict
-------

::

    SIGNOFF PASS crocus_dre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

frozen, rebuilt and faults have nothing listed; levels has no hardened block (the design is flat, the only level);
record wrote 22 figures to runs/signoff.csv. The project's own checks (scripts/own_checks.sh): all passed.

ECO stage
---------

Before repair: setup -0.582 ns, TNS -8.548 ns, hold +0.029 ns, 3 slew and 9 capacitance violations. Round 1
buffered 28 SRAM outputs and resized 8 drivers for capacitance, 55 cells added; extracted setup -0.077 ns (the ECO
run alone on the same router database, runs/eco-1.rst, read -0.010 ns after its round 1, so the stage does not
repeat exactly between a run inside the flow and one from the written database). Round 2 buffered 2 more outputs
and resized 1 driver, 5 cells added; extracted setup +0.078 ns, hold +0.052 ns, 0 slew and 0 capacitance
violations, detailed route 0 violations.

Slack by mode and corner (ns)
-----------------------------

======  =========================  =========================  =========================
mode    slow setup / hold          typical setup / hold       fast setup / hold
======  =========================  =========================  =========================
full    +0.078 / +0.057            +1.774 / +0.052            +2.507 / +0.031
hold    +0.443 / +0.057            +1.775 / +0.052            +2.509 / +0.031
shift   +0.560 / +0.057            +1.850 / +0.052            +2.557 / +0.052
======  =========================  =========================  =========================

TNS 0 everywhere. Worst setup: u_cpl_in.head_member[0] to u_readout.ro_a[6] (full, slow). Worst hold:
u_slice2.w_p[3] to u_slice2.bank_p.memory/A_DIN[3] (+0.057 ns at slow) and +0.031 ns at fast. Recovery +0.771 ns
and removal +0.574 ns at slow in mode full; clock gating setup +3.609 ns and hold +0.262 ns.

Electrical: no pin over a limit in any mode or corner. Worst SRAM output capacitance 47.07 fF against 64
(u_slice1.bank_p.memory/B_DOUT[10], slow); worst slew 0.581 ns against 0.595 ns (u_slice0.bank_p.memory/A_DIN[20],
slow); fanout at most 8 of 8; port_buffers passes.

Figures
-------

==============================  ===================================================================
die, core                       2304 x 1536 um; core 2283.84 x 1512.00 um (3.453 mm2)
cells                           45,222 placed; 0.807 mm2 of cells and 1.205 mm2 of macros, 58.3% of the core
wire                            3.07 m, 321,282 vias; router violations 0, 0 shorts, 0 opens in 45,320 nets
power                           140.4 mW (macros 62.3, clock 29.0, leakage 0.013)
static IR drop                  VSS 0.166% (1.99 mV), VDD 0.158% (1.89 mV), limit 3%
clock (signoff)                 latency 2.122 ns, skew 0.302 ns, port skew 0.211 ns, clock slew 87.3 ps
DRC                             0 markers, 862 rules of the kit's deck (SRAM as a black box; density not checked)
LVS                             clean: 411,508 instances, 45,668 nets, 838 ports compared
antenna                         0 nets
function                        bench 18 of 18, gate-level bench 24 of 24, lines 100%, branches 99.5%,
                                mutants 96.7% (29 of 30) and 85% (17 of 20)
==============================  ===================================================================

Own checks on this layout
-------------------------

- clock report, 87 of 87: insertion at slow clk_core 2.211 ns (mean 2.119), clk_cfg 2.124 ns, clk_fab 1.712 ns;
  skew over 6,424 core and clk_cfg registers 0.302 ns, over 290 fabric registers 0.023 ns (limits 2.7, 0.6 and
  0.5 ns); SRAM clock pins 0.782 to 0.879 ns ahead of the register mean at slow (0.846 on average).
- clock switch without delays and with SDF at slow, typical and fast: pass; the muxed clock's shortest phase at
  slow is 4.251 ns low and 4.259 ns high; clk_core_out's shortest low phase at slow is 4.166 ns (reported only).
- scan shift through every chain, 914/915/915/915/915/915/915/288 registers; four-state after the resets; 60
  core resets; check_floorplan (52.0% at the floorplan, eight macros placed as planned, corridors 170 um).

runs/signoff.csv is this run's record.
