Sixth signoff run: SIGNOFF PASS
===============================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean clone, with build/ linked to an empty scratch folder, 8
threads. The clone was made at commit 56d4b19; during the flow it was moved to commit 9a22e9e, which changes only
scripts/check_floorplan.tcl (the floorplan check's scan chain tracer, not an input of the flow), so the views, the
signoff run and the own checks ran on the files of 9a22e9e and the flow's stages on identical inputs. The flow from
synthesis to GDS took about 95 minutes (other runs shared the machine), the views and their read-back about
4 minutes, the signoff run 6,563 s (the kit's DRC deck is most of it), the own checks about 16 minutes.

Changes since signoff-5 (commit 84ae7e4): the switch's synchronizer clocks on buffers of at most eight pins (04062bb);
the completion head's slot and member held decoded (558f578, design review fault 17); each scan chain's end gated
onto scan_out by test_mode, and the false path from test_mode to scan_out in the flow's free-scan constraints
(ff9d071, a151380, 56d4b19); the ECO upsizes drivers of nets over the slew limit on extracted wires (ff9d071).

Verdict
-------

::

    SIGNOFF PASS crocus_dre: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

lock is not applicable in a clone without the locked folder; record wrote 22 figures to runs/signoff.csv (this run's,
committed). Goals 6 of 6: die area 3,538,944 um2 (at most 3,539,000), bench_switch_max_ns 80 (at most 120),
bench_clk_core_min_high_ns and _low_ns 4.255 (at least 4.25). ``make signoff`` ended with "own checks passed".

ECO stage
---------

Before repair setup -1.118 ns at slow (TNS -14.310 ns), hold +0.005 ns at fast, 5 capacitance violations. Round 1
added 116 cells (+0.073 ns, hold +0.057 ns at fast, 6 slew violations, whose drivers round 2 upsized), round 2 26 cells
(+0.070 ns, 2 slew violations), round 3 (hold below 0.07 ns and slew left) upsized the 2 drivers and added no cell
(+0.070 ns, hold +0.057 ns, 0 slew and capacitance violations).

Slack by mode and corner (ns)
-----------------------------

======  =========================  =========================  =========================
mode    slow setup / hold          typical setup / hold       fast setup / hold
======  =========================  =========================  =========================
full    +0.070 / +0.215            +1.976 / +0.112            +2.641 / +0.057
hold    +0.719 / +0.215            +1.948 / +0.112            +2.625 / +0.057
shift   +0.909 / +0.215            +2.068 / +0.134            +2.701 / +0.061
======  =========================  =========================  =========================

TNS 0 everywhere (read from signoff's timing reports). Worst setup: u_slice3.r_addr[8] to u_cpl_in.op_use_old
(+0.0699 ns, full, slow): synthesis merged the equal read-address registers of the completion front and the four
slices into one, placed in slice 3, so the completion front's forwarding compare reads it across the macro field. The
paths from u_cpl_in.head_member of signoff-5 no longer lead. Worst hold: u_switch.en_hold to u_switch.hold_nand
(+0.057 ns, fast), the switch's own gate.

Figures
-------

==============================  ===================================================================
die, core                       2304 x 1536 um; core 2283.84 x 1512.00 um
cells                           45,169 placed; 0.809 mm2 of cells and 1.205 mm2 of macros, 58.3% of the core;
                                41,956 synthesized, 32,954 without buffers and ties, 6,754 registers
wire                            3.21 m, 326,270 vias; router violations 0
power                           140.4 mW (clock 29.2, leakage 0.013), workload at typical
static IR drop                  VSS 0.188% (2.26 mV), VDD 0.160% (1.92 mV), limit 3%
DRC                             0 markers, 862 rules (SRAM as a black box; density not checked)
LVS                             10 of 10 items (SRAM as a black box)
function                        bench 18 of 18, gate-level bench 24 of 24, lines 100%, branches 99.5%,
                                mutants 96.7% and 85% (the same four survivors as mutants-1)
==============================  ===================================================================

Own checks on this layout
-------------------------

- clock report, 87 of 87: insertion at slow clk_core 2.389 ns (mean 2.153), clk_cfg 2.081 ns, clk_fab 1.786 ns;
  skew over 6,438 core and clk_cfg registers 0.395 ns, over 290 fabric registers 0.051 ns (limits 2.7, 0.6 and
  0.5 ns); port registers of clk_core within -0.059 to +0.185 ns of the mean; SRAM clock pins 0.783 to 0.870 ns
  ahead of the register mean at slow (0.834 on average).
- clock switch, netlist without delays and with SDF (wires from the views' SPEF) at slow, typical and fast: pass.
  From the edge of hold_req: without delays at most 80.0 ns to clk_hold and 73.6 ns to clk_full; with SDF 80.8 /
  74.8 ns (slow), 80.7 / 74.7 (typical), 79.3 / 72.0 (fast). Shortest switched-clock phase high / low: 4.260 / 4.250
  ns (slow), 4.258 / 4.252 (typical), 4.257 / 4.253 (fast). clk_core_out high / low: 4.313 / 4.197 ns (slow), 4.297
  / 4.213 (typical), 4.285 / 4.225 (fast), reported only (runs/core-out-phase-1.rst).
- four-state reset simulation: pass (no unknown control output after the resets; scan_out is now held low outside
  test mode). Core resets (60), scan shift through every chain (917/918 x 6/288), floorplan check: pass.
- hand-off views: 79 passed, 0 failed (runs/views-2.rst).

runs/layout-signoff-6.png is the routed layout and runs/floorplan.png the placed one, both of this build.

Weaknesses read from this run
-----------------------------

- Setup at slow is +0.070 ns, on a path that the merged read-address register makes: one register serves five units
  across the die. Keeping the copies apart (a keep attribute) would shorten it; not done.
- Hold at fast is +0.057 ns, inside the switch; the hold-only ECO round added no cell.
- The shortest switched-clock low phase with SDF at slow is 4.250 ns, at the limit as printed to 1 ps.
