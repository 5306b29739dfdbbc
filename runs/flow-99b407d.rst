Flow of commit 99b407d, partial signoff
=======================================

The whole flow of commit 99b407d (ECO on slow and fast parasitics scaled as signoff takes them, port buffers for the
scan ports and clk_scan), 8 threads, in a scratch work folder, from the synthesis of commit d421505 (unchanged
inputs). ``signoff run --only slack,electrical,routing`` on its 6_final database; DRC, LVS and the other checks were
not run on this layout.

- routing: passes (0 violations, shorts and opens). Global route 3.92 m of wire.
- slack: 74 of 75 items pass. Setup in mode full at slow -0.057 ns on 20 of 13,854 endpoints, TNS -0.617 ns
  (recon_tready to u_out_buf.entry[1].above[84]); at typical +1.773 ns, at fast +2.506 ns; modes hold and shift meet
  setup (worst +0.440 ns, hold mode at slow). Hold met everywhere, worst +0.032 ns (full and hold modes, fast).
- electrical: port_buffers passes. SRAM outputs over their 64 fF limit: 9 pins at slow (worst
  u_slice1.bank_p.memory/B_DOUT[5] 83.93 fF), 2 at typical, 1 at fast (67.21 fF).

Against signoff-3 (flow of d421505): setup at slow from -0.480 to -0.057 ns and from 74 to 20 endpoints; the SRAM
output capacitance grew from 6 to 9 pins over. This layout has had no whole run.
