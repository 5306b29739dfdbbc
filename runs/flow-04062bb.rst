Flow of commit 04062bb, partial signoff
=======================================

The whole flow of commit 04062bb (the clock switch of dbf4733; slew repaired to half the Liberty limit and setup to
0.2 ns at the clock tree, commit 84ae7e4; the switch's synchronizer clocks split onto buffers of at most 8 pins),
8 threads, in build/flow of the working checkout, from synthesis. ``signoff run --only electrical,slack,clocks -j 4``
on its 6_final database; DRC, LVS and the other checks were not run on this layout.

The ECO stage (flow/eco.tcl, in its own process): before repair setup -0.872 ns at slow, TNS -9.396 ns, hold +0.029 ns
at fast; round 1 added 139 cells (-0.157 ns, hold +0.061 ns at fast, 14 slew violations); round 2 added 23 cells
(-0.179 ns, TNS -0.360 ns, 1 slew violation); round 3, hold alone since hold at fast was under 0.07 ns, added none.
repair_timing in round 2 judged the worst endpoint at +0.052 ns on its estimated wires; the extracted routes read
-0.179 ns.

- clocks: 27 of 27 items pass.
- electrical: fanout passes in every mode and corner (signoff-5 had clk_hold_sync_buffer/X at 10 of 8; here
  clk_hold_sync_buffer takes 8 pins and clk_hold_sync_buffer_1 2). Slew fails at slow in every mode on one pin,
  u_slice3.bank_q.memory/A_DIN[16], 0.6552 ns against 0.5952 ns.
- slack: 74 of 75 items pass. Setup in mode full at slow -0.1789 ns on 3 of 13,864 endpoints, TNS -0.360 ns
  (u_cpl_in.head_member[0] to u_slice3.r_addr[3]).

Against signoff-5 (flow of 84ae7e4, same RTL): the fanout miss is gone; the read-address paths from the completion
head to the slices, which signoff-5 met with +0.007 ns, now miss by 0.179 ns, and one SRAM data input breaks its
slew limit. The paths from u_cpl_in.head_member across the macro field to the slices' read address and the readout's
issue registers have missed or met by about 0.2 ns from one layout to the next (runs/signoff-4.rst,
runs/signoff-5.rst, this record); see the README's open items.
