Clock switch with hold_req turned back, and resets asserted at clock edges
==========================================================================

Two faults of release 1.1 (design review rows 25 and 26), their mends in commit 7dc4582, and the runs that show them.

Switch stalled while hold_req kept changing
-------------------------------------------

Cause. A side of the switch that received the turn while its synchronized hold_req asked for the other source passed
it straight back without turning its enable on. While hold_req changed faster than the turn crossed two synchronizer
stages of each clock, each side found the other level when the turn arrived, and neither enable came on. Mend: a side
that has the turn and sees the other enable off turns its enable on whatever hold_req says, and passes the turn only at
a falling edge at which its enable is on.

Bench run switch, RTL without delays, seed 1, cases from the first change of hold_req (clk_full 8.51 ns, clk_hold 20
ns, the core on clk_full):

=================================================  =================================  ===============================
case                                               release 1.1 RTL (7e5822f)          mended RTL (4e018af)
=================================================  =================================  ===============================
pulse 0 to 8.4 ns, new rise at 45.7 ns             no clk_core_out edge for 115.5 ns  pass, no interval over 85 ns
264 pulses of 1 to 24 ns, new rise 4 to 90 ns on   182 fail: 74 without an edge for   pass
                                                   104.6 to 124.2 ns, 108 stopped
                                                   and went on without a switch
toggle every 30 ns to 870 ns                       870.3 ns without an edge           pass
the same with rst_cfg_n low 375 to 635 ns          870.3 ns without an edge;          pass, 0x0 and 0x0001
(260 ns), then IRQ_ENABLE and COEF[1]              0x7 and 0x5A5A kept
longest interval between clk_core_out edges        n/a                                64.120 ns (FIGURE
                                                                                      switch_bounce_gap_max_ns)
=================================================  =================================  ===============================

On the release 1.1 RTL the run stops at its error limit before these cases, so they were run first in a scratch copy
of the bench with the limit lifted, with the same checks. Over seeds 1 to 20 the longest interval on the mended RTL was
64.06 to 64.26 ns.

The Murphi model of the switch (models/clock_switch.m) copies the new expressions and has two new invariants: at most
3 rounds between rising edges of the switch output while neither side is forced, and at most 5 over every gap with
core resets. With the old expressions the first fails after a hold_req pulse that only the full side saw (the hold
side passes the turn back without an enable), and with the bound raised to 12 rounds it still fails while the tokens
keep changing hands. With the new ones: PASS, 19,041,353 states in 48 s at 4 threads.

Two consecutive intervals between core clock edges can now be a switch to clk_hold and one back, at most 130 ns with
metastability, so rst_cfg_n, which needs four clk_core edges, has a minimum of 260 ns (it was 200 ns).

Resets asserted without a clock
-------------------------------

Cause. dre_reset_sync asserted its output at once, so rst_core_n cleared the registers behind recon_*, cmd_*,
desc_ready and cpl_tready, and the STATUS, IRQ_STATUS and counter registers that the register block samples on clk_cfg,
at an arbitrary time through the reset tree; rst_fab_n did the same to fab_out_data. Mend: both synchronizer stages
without an asynchronous clear, so the reset is asserted and released at the second edge of its clock.

Bench runs resets, resets_together and fabric, RTL without delays:

==========================================================  =============================  ==========================
check                                                       release 1.1 RTL (7e5822f)      mended RTL (4e018af)
==========================================================  =============================  ==========================
outputs on clk_core and clk_cfg change only at a            recon_*, cmd_*, cpl_tready     pass
clk_core_out rising edge                                    changed 6.4 to 7.7 ns after
                                                            the edge (when rst_core_n
                                                            fell)
fab_out_data changes only at a clk_fab rising edge          12 changes between edges       pass
STATUS read taken at the first clk_cfg edge after the fall  0x00000002                     0x31, 0x41 (before reset)
SECTOR_COUNT read taken at that edge                        0                              4 (before reset)
==========================================================  =============================  ==========================

signoff's faults check plants each old file back (tests/faults/ holds the two patches) and needs the bench to fail: 2 of 2 items
passed.

The cleared registers now change through their clear pins in the cycle after the reset synchronizer's edge, which
static timing follows only with clear arcs on. scripts/reset_paths.tcl times those paths. On the tree stage of
043844b (placement estimates, slow, mode full) the main reset tree, six buffer levels after a heavily loaded
synchronizer stage, made them miss:

==========================================  ===================  ====================  ===================  ===================
path, setup                                 main tree, 043844b,  main tree, 043844b,   first branch,        branch as a tree,
                                            tree stage           routed                af613ba, tree stage  c9b9f5a, tree stage
==========================================  ===================  ====================  ===================  ===================
reset to the core outputs                   -1.074 (cmd_data)    -0.525 (cmd_data)     -2.432 (cmd_data)    +0.216 (cmd_flush)
reset to the clk_cfg registers              -0.585 (axil_rdata)  +0.405                -2.359 (axil_rdata)  +0.285 (axil_rdata)
fabric reset to fab_out_data                +1.699               +0.872                n/a                  +1.756
==========================================  ===================  ====================  ===================  ===================

Slack in ns at slow in mode full; tree-stage figures on placement estimates, the routed one on the flow's own
extraction (the flow run of 043844b, which has no branch). The main tree put six buffer levels, mostly sg13g2_buf_1,
behind a synchronizer stage loaded with 0.15 pF: 3.2 ns of the 4.5 ns from the clock pin to cmd_data[30]. The first
branch (af613ba), one buffer left to the repair after placement, became a chain of sg13g2_buf_2 driving up to 0.3 pF,
worse than the main tree. Commit c9b9f5a builds the branch itself: the 338 sinks halved along the wider side of their
spread down to eight a buffer, three levels (sg13g2_buf_4, sg13g2_buf_8, an sg13g2_buf_16 beside the synchronizer),
and an sg13g2_dfrbpq_2 last stage. The figures on the final layout, at three corners in both functional modes, are in
runs record signoff-9.
