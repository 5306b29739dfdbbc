Second signoff run: the first finished layout
=============================================

``make signoff SIGNOFF_ARGS=--record`` (8 threads) on the layout of runs record detailed-route-3 (flow of commit
841217b: chains in band order, one ECO round with in-process extraction). The whole signoff run finished in 6,169 s
of its DRC check; the project's own checks did not run on this layout, because the next flow run had already
replaced build/flow's results when they started (each failed on a missing 6_final file, which is the intended
failure of a check that cannot run).

Verdict and classes
-------------------

::

    SIGNOFF FAIL crocus_dre (not signed off): 22 passed; failed: antenna, lvs, clocks, record;
    open: routing, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

antenna, lvs, clocks and record failed only on their pending rows, under which nothing failed any more: the
antenna check, LVS (10 of 11 items, the kit's SRAM as a black box) and every clock item passed. They are removed
from signoff/pending.

- slack: 74 of 75 items passed. Setup in mode full at slow: -3.147 ns, 768 of 13,853 endpoints, TNS -410 ns
  (u_cpl_in.head_member[1] to u_slice2.r_c[7]), through buf_1 buffers that the ECO's repair_design had inserted for
  fanout (fanout23221 driving 210 fF at 1.08 ns of slew, fanout23174 292 fF at 1.84 ns). Setup at typical +1.675 ns
  and fast +2.633 ns. Modes hold and shift met setup at every corner. Hold met everywhere: worst +0.048 ns (mode
  shift, fast), +0.050 ns (full, fast), +0.064 ns (typical), +0.080 ns (slow). Recovery and removal met (worst
  removal +0.182 ns at fast).
- electrical: 9 of 28 items passed. At slow, 10 slew pins (worst u_slice1.bank_q.memory/A_DIN[26] 1.144 ns
  against the SRAM's 0.595 ns) and 11 capacitance pins (worst fanout23224/X 420 fF against 300 fF; the SRAM output
  u_slice1.bank_p.memory/B_DOUT[9] 65.95 fF against 64 fF at typical), the same in modes full and hold. signoff
  notes that antenna diodes count as capacitance and not as fanout.
- routing (signoff's router check): Metal2 min area 9,336, Metal3 507, Metal4 54, Metal2 spacing 16, one Metal2
  non-sufficient metal overlap; the detailed router had ended at 0 violations. signoff notes that no wire has a patch:
  extract_parasitics, which the ECO stage ran in the stage's own process, drops the router's min-area patches.
- drc (the kit's deck, 6,169 s): 3 of 8 items passed; M2.d (Metal2 area 0.144 um2) 33,572, M3.d 2,802, M4.d 793,
  M2.b (spacing) 8, M2.a (width) 4. The M2.d markers read are 0.21 x 0.29 um via landing pads, the shapes that the
  router's patches would have grown. Density was not checked.
- Passing: lock, design, size, structure, placement, equiv, bench, crossings, coverage, grid, parasitics, macros,
  corners, gatesim, power, exceptions, constrained, sdc, rtl, ir, mutants, goals.

Figures
-------

From report.json of this run:

==============================  ===================================================================
die, core                       2304 x 1536 um (3.539 mm2); core 3.453 mm2
cell area                       0.808 mm2 without fill
wire                            3.08 m
power                           140.2 mW (signoff's power check)
static IR drop                  VDD 0.159% (1.91 mV), VSS 0.157% (1.88 mV), limit 3%
clock slew                      94.5 ps at typical, limit 150 ps, 0 of 6,730 pins over
port registers from the mean    clk_core 0.105 ns, clk_fab 0.020 ns, clk_cfg 0.017 ns (slow, mode full)
timed endpoints                 61,078
==============================  ===================================================================

runs/signoff.csv was written by this run's --record; it holds setup -3.147 ns and is replaced by the next whole
run.

What followed
-------------

The ECO stage now extracts in a process of its own on a written copy (commit 13b956e), keeps nets that exceed the
fanout limit only by their antenna diodes from repair_design (all 39 such nets, commit d421505), and repairs twice.
