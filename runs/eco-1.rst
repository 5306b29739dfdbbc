ECO stage alone on the detailed routes of commit 99b407d
========================================================

The ECO stage of commit c6ae370 (flow/eco.tcl) run alone, 8 threads, on 5_2_route_drt.odb of the flow of commit
99b407d (runs/flow-99b407d.rst), then ``signoff run --only slack,electrical`` on its result (5_2_route.odb, before
fill). DRC, LVS and the other checks were not run on this database.

Cause of the setup difference between the ECO and signoff
---------------------------------------------------------

On the 6_final database of the flow of commit 99b407d, one OpenROAD session with the slow Liberty, the ECO's last
slow SPEF and flow/sdc/full.sdc read the worst setup slack as +0.031 ns when the constraints were read before the
SPEF, and -0.057 ns when they were read after it; signoff's own SPEF gave -0.057 ns too. The port budgets count from
a register that the constraints choose near the mean clock arrival when they are read, so the ECO, which read them
before its first extraction, repaired recon_tready's input paths against the wrong reference. The stage now reads
the constraints again after each extraction.

ECO log
-------

- routed (before repair): setup -0.582 ns, TNS -8.548 ns, hold +0.029 ns, 3 slew and 9 capacitance violations.
- round 1: 28 SRAM B_DOUT outputs above 48 fF (75% of the 64 fF limit) buffered, worst 83.9 fF before;
  8 standard-cell drivers resized (five buf_1 to buf_2, three scan flops to sdfrbpq_2); u_cpl_in.op_use_w2 at
  277.2 fF against 300 fF left as it is (dont_touch). 55 cells added. Extracted: setup -0.010 ns, hold +0.048 ns,
  0 slew, 0 capacitance violations.
- round 2: one more B_DOUT (60.5 fF) buffered, one buf_1 resized, 5 cells added. Extracted: setup +0.074 ns,
  hold +0.053 ns, 0 slew, 0 capacitance violations. Detailed route 0 violations.
- The stage took 16 minutes.

signoff --only slack,electrical
-------------------------------

- With the pending rows for slack and electrical still listed: both checks failed only because nothing failed under
  those rows (slack 75 of 76 items, electrical 28 of 29, the one failing item in each being the stale row).
- Setup / hold in ns: full slow +0.074 / +0.058, typical +1.771 / +0.053, fast +2.506 / +0.031; hold mode slow
  +0.437 / +0.058, typical +1.772 / +0.053, fast +2.507 / +0.031; shift slow +0.554 / +0.058, typical +1.847 /
  +0.053, fast +2.555 / +0.052.
- With the pending list emptied: slack passes (75 of 75 items) and electrical passes (28 of 28 items);
  SIGNOFF PARTIAL, 2 passed.

This database has had no whole run; the whole flow of commit c6ae370 repeats these steps (the flow runs at a fixed
8 threads, and its detailed route matched the flow of commit 99b407d iteration by iteration).
