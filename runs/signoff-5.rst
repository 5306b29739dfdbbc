Fifth signoff run: SIGNOFF FAIL (electrical)
============================================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 84ae7e4 (the clock switch counted from
hold_req, commits 868b039 and dbf4733; slew repaired to half the Liberty limit and setup to 0.2 ns at the clock tree),
with build/ linked to an empty scratch folder, 8 threads: the flow from synthesis to GDS in about 62 minutes, views
and their read-back about 4 minutes, the whole signoff run about 88 minutes (5,263 s of it the kit's DRC deck), the
project's own checks about 7 minutes.

Verdict
-------

::

    SIGNOFF FAIL crocus_dre (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

electrical failed on fanout in every mode and corner: clk_hold_sync_buffer/X drives 10 clock pins against the
Liberty limit of 8, since the new hold side has five synchronizers where the old one had four. lock is not
applicable in a clone without the locked folder; record wrote 22 figures to runs/signoff.csv (this run's, committed
with this record). Goals 6 of 6: die area 3,538,944 um2 (at most 3,539,000), bench_switch_max_ns 80.0 (at most
120), bench_clk_core_min_high_ns and _low_ns 4.255 (at least 4.25).

The project's own checks: all pass but fourstate, which fails on scan_out[2] unknown at 221 ns: scan chain 2 ends on
u_slice2.x_old_q[10], a register with a reset that loads the SRAM's read data every cycle, and the SRAM content is
unknown in the four-state simulation.

ECO stage
---------

Before repair setup -0.598 ns at slow, TNS -6.772 ns, hold +0.032 ns at fast, 10 capacitance violations. Round 1
added 90 cells (+0.045 ns, hold +0.060 ns at fast, 12 slew violations), round 2 20 cells (+0.007 ns, 0 slew and
capacitance violations), round 3 (hold alone, since hold at fast was under 0.07 ns) none. 44,990 placed cells.

Slack by mode and corner (ns)
-----------------------------

======  =========================  =========================  =========================
mode    slow setup / hold          typical setup / hold       fast setup / hold
======  =========================  =========================  =========================
full    +0.007 / +0.149            +2.052 / +0.070            +2.671 / +0.019
hold    +0.905 / +0.149            +2.035 / +0.070            +2.661 / +0.019
shift   +1.073 / +0.158            +2.141 / +0.108            +2.729 / +0.070
======  =========================  =========================  =========================

TNS 0 everywhere. Worst setup: u_cpl_in.head_member[1] to u_readout.ro_b[6] (+0.0068 ns, full, slow), then ro_b[1]
(+0.038 ns). Worst hold +0.019 ns at fast in modes full and hold.

Figures
-------

==============================  ===================================================================
die, core                       2304 x 1536 um; core 2283.84 x 1512.00 um
cells                           44,990 placed; 0.811 mm2 of cells and 1.205 mm2 of macros, 58.4% of the core;
                                41,711 synthesized, 6,733 registers
wire                            3.05 m, 318,686 vias; router violations 0
power                           140.8 mW (macros 62.3, clock 29.3, leakage 0.013)
static IR drop                  0.165% (1.99 mV), limit 3%
DRC                             0 markers (SRAM as a black box; density not checked)
LVS                             clean (SRAM as a black box)
antenna, routing, crossings     pass
function                        bench 18 of 18, gate-level bench 24 of 24, lines 100%, branches 99.5%,
                                mutants 96.7% and 85% (the same four survivors as mutants-1)
==============================  ===================================================================

Own checks on this layout
-------------------------

- clock report, 87 of 87: insertion at slow clk_core 2.240 ns (mean 2.146), clk_cfg 2.118 ns, clk_fab 1.737 ns;
  skew over 6,417 core and clk_cfg registers 0.220 ns, over 290 fabric registers 0.049 ns (limits 2.7, 0.6 and
  0.5 ns); port registers within -0.071 to +0.091 ns of the clk_core mean; SRAM clock pins 0.771 to 0.875 ns
  ahead of the register mean at slow (0.839 on average).
- clock switch, netlist without delays and with SDF (wires from the views' SPEF) at slow, typical and fast: pass.
  From the edge of hold_req, at most 80.8 ns to clk_hold and 74.8 ns to clk_full (slow), 80.7 / 74.7 (typical),
  79.3 / 72.0 (fast). Shortest switched-clock phase high / low: 4.259 / 4.251 ns (slow), 4.258 / 4.252 (typical),
  4.256 / 4.254 (fast). clk_core_out high / low: 4.308 / 4.202 ns (slow), 4.296 / 4.214 (typical), 4.285 / 4.225
  (fast), reported only (runs/core-out-phase-1.rst).
- core resets (60, and 200 short second resets), scan shift through every chain (914/915 x 6/288), floorplan check:
  pass. fourstate: fails, as above.

What followed
-------------

The fanout is fixed in commit 04062bb (synchronizer clocks on buffers of at most 8 pins); the flow of that commit
meets fanout but misses setup by 0.179 ns and one SRAM input's slew limit (runs/flow-04062bb.rst). The four-state
miss is open.
