Flow of commit 726ca56: closure before routing
==============================================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 726ca56, the first flow with the kit's
standard-cell Liberty (0.1.4), estimates at signoff's slow wire parasitics, repair after global routing, the scripted
SRAM branch and the synchronizer leaf buffers. The flow from synthesis to GDS and the views took 73 minutes at 8
threads. The run stopped at the views' read-back, so signoff and the own checks did not run in it; signoff's timing
group was then run alone on the final database (``signoff run --only timing``, 4 threads).

Correlation
-----------

Worst slack in ns of mode full, on the flow's own estimates or extraction for each stage (scripts/stage_slack.tcl for
the tree and global route, the routed repair's report for the routed rows) and on signoff's extraction at the end.
Release 1.0 is signoff-6 (platform Liberty 0.1.3, platform wire parasitics, no repair after global routing).

==========================================  ======================  ======================  ======================
stage                                       slow setup / TNS        fast hold               release 1.0, slow setup
==========================================  ======================  ======================  ======================
after the tree, repaired, placement wires    +0.107 / 0              +0.042                  not recorded
after global route, repaired                +0.033 / 0              +0.041                  not recorded
routed and extracted, before routed repair  -0.027 / -0.073         +0.036                  -1.118 / -14.310
after three rounds of routed repair         -0.022 / -0.052         +0.037                  +0.070 / 0
signoff, extracted                          -0.022 / -0.052         +0.073                  +0.070 / 0
==========================================  ======================  ======================  ======================

The global route's estimate and the routed extraction now agree within 0.06 ns, against 1.2 ns in release 1.0, and
the routed repair had only three endpoints to mend. The step from the tree to global route still loses about 0.47 ns
before its repair (-0.365 ns at the start of the global-route repair), which that repair recovers. Hold at fast in
the flow's two-corner sessions reads lower than signoff, one corner at a time, finds (the switch's gate).

Failures
--------

The routed repair left setup at -0.022 ns at slow (u_cpl_in.slot[13].member[1].count[0] to u_readout.ro_b[6], three
endpoints, TNS -0.052 ns), and signoff's timing group failed with the same figure::

    fail setup/full/slow_1p08V_125C: -0.021673 ns (at least 0), u_cpl_in.slot[13].member[1].count[0]$_DFFE_PN0P_/Q
         to u_readout.ro_b[6]$_DFFE_PN0P_/D; 3 of 13972 endpoints miss, by 0.0520 ns in all

Each of its three rounds swapped the pins of two gates on that path and read +0.057 ns (round 1) and +0.072 ns
(round 2) on its own estimate, then -0.024 and -0.022 ns once the nets were routed and extracted again. A swapped
pin leaves its nets without extracted parasitics, and the timer then falls back on wire-load models without wires.
Run alone on the same routed database (5_2_route_drt.odb of this run, 4 threads) with pin swaps left out,
round 1 sized and buffered instead and read +0.266 ns after routing and extraction, and round 2 held it (commit
7f0649b).

The views' read-back failed all nine timing sessions, and signoff's parasitics check failed its three corners::

    FAIL  timing full slow: netlist, SPEF and hand-off SDC read with messages: Warning 1652:
          .../crocus_dre_slow.spef line 534532, pin clk_sync_leaf_1:10 not found.
    fail slow_1p08V_125C: 6 of 45984 loaded nets have no or partial parasitics (unrouted or open?):
          clk_sync_leaf_5, clk_sync_leaf_4, clk_sync_leaf_2, clk_sync_leaf_1, clk_sync_leaf_0 and 1 more

Each synchronizer leaf buffer had the same name as its net, and the SPEF readers took the net's nodes for the
buffer's pins. The buffers are named clk_sync_leaf_N_buffer since commit 7f0649b. The slack figures of this run's
signoff timing group therefore lack the wires of those six nets.

Clock tree
----------

The balancing step put clk_cfg 0.030 ns early and the fabric registers 0.018 ns early on their means, with two
delay cells each, and the SRAM clock pins 0.770 ns ahead of the core register mean with one delay cell (1.103 ns
before it). All 15 synchronizers had both stages on one clock net; six of them, on the trees, on their own leaf
buffers.
