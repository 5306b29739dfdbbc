Release 1.0 read with the kit's standard-cell views
==================================================

Release 1.0 (commit 9a22e9e, run record signoff-6) was laid out, repaired and signed off with the ORFS platform's copy
of the standard-cell Liberty, revision 0.1.3 (June 2025). The kit's own views under ``$PDK_ROOT`` are revision 0.1.4
(November 2025), a new characterization. This run reads the same routed database, 6_final.odb of signoff-6's
clean-checkout build, with signoff's timing group and the kit's views: ``signoff run --only timing`` with a
``[[corner]]`` for each of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C whose ``lib`` is the kit's file (the
configuration of the commit that adds this record). Parasitics are signoff's own extraction, as in signoff-6.

Verdict: SIGNOFF FAIL, 7 of 8 groups passed; ``slack`` failed on one item, setup at slow in mode full.

Worst slack in ns per mode and corner (setup / hold), against signoff-6 with the platform's views:

=====  ==============================  ==============================  ==============================
mode   slow 0.1.4 (0.1.3)              typical 0.1.4 (0.1.3)           fast 0.1.4 (0.1.3)
=====  ==============================  ==============================  ==============================
full   -0.049 / +0.183 (+0.070/+0.215)  +1.930 / +0.121 (+1.976/+0.112)  +2.613 / +0.048 (+2.641/+0.057)
hold   +0.671 / +0.183 (+0.719/+0.215)  +1.910 / +0.121 (+1.948/+0.112)  +2.596 / +0.048 (+2.625/+0.057)
shift  +0.874 / +0.183 (+0.909/+0.215)  +2.042 / +0.109 (+2.068/+0.134)  +2.681 / +0.035 (+2.701/+0.061)
=====  ==============================  ==============================  ==============================

Excerpt of the report::

    FAIL  slack        74 of 75 items passed
            fail setup/full/slow_1p08V_125C: -0.04866 ns (at least 0), u_slice3.r_addr[8]$_DFF_PN0_/Q to
                 u_cpl_in.op_use_old$_DFF_PN0_/D; 2 of 13899 endpoints miss, by 0.06973 ns in all
    PASS  corners      15 of 15 items passed
    figures: period_ns=8.51 setup_slack_ns=-0.04866 hold_slack_ns=0.03536 timed_endpoints=61263

Worst hold with the kit's views moves from the switch's gate to cpl_tdata[41] into u_cpl_in.skid_data[41] at fast
(+0.048 ns in full and hold, +0.035 ns in shift). The setup miss is the path that release 1.0 already led with, the
completion front's forwarding compare reading slice 3's read-address register across the macro field. The layout of
release 1.0 therefore does not sign off with the kit's current views; release 1.1 times every stage with them.
