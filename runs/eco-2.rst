ECO stage repeated in the flow and alone
========================================

The ECO stage (flow/eco.tcl) of commit c6ae370 read worst setup -0.077 ns after round 1 inside the flow, and
-0.010 ns when the same ECO ran alone on the database that the flow wrote at its start (run record eco-1). Both met
after round 2. The two runs started from the same file: the 5_2_route_drt.odb of the flow of commit c6ae370 and the
one that the run alone read are identical byte for byte.

Cause
-----

The two logs agree line for line up to the end of round 1's repair (the same 55 cells, resizes and hold buffers)
and part at the incremental routes that follow:

==========================================  ================  ================
round 1, after the repair                   in the flow       alone
==========================================  ================  ================
guides read by the detailed router          389,436           375,453
violations after the first iteration        2,160             1,421
antenna diodes inserted, by round           20, 5, 2          12, 3
detailed router reads the design again      no                yes
setup at slow after extraction              -0.077 ns         -0.010 ns
==========================================  ================  ================

The detailed route step of ORFS calls ``grt::have_routes`` before routing. That call loads the global router's
routes of every net from the guides of 5_1_grt.odb, and they stay in the step's session. When the ECO ends its
incremental global route (``global_route -end_incremental``), the router writes guides for every net that it holds
a route for. In the flow that is every net, from the routes read before detailed routing, so 14,000 more guides go
to the detailed router, the unchanged nets among them, and it reroutes more of the design than the ECO touched.
Run alone, the router holds routes only for the nets that the ECO changed, and only those get new guides. The
detailed router in the flow also keeps the design that it read for its first run and takes the ECO's changes
incrementally, where a new process reads it whole. OpenROAD has no command that drops either router's state.

Fix
---

The ECO now runs in an OpenROAD process of its own in both cases. As the step's hook, flow/eco.tcl writes
5_2_route_drt.odb, starts ``openroad -threads NUM_CORES flow/eco.tcl``, waits for it and ends the step's session.
That process sets up the step's state itself, as ORFS's detailed route step does it (``load_design
5_2_route_drt.odb 5_1_grt.sdc`` reads the Liberty views by corner, the database, the constraints and setRC.tcl;
then the step's variables, propagated clocks and FASTROUTE_TCL's layer settings), runs the ECO and then the rest of
the step (antenna report, routed check, area report, 5_2_route.odb). Run alone, the same file is given to
OpenROAD without a database loaded. Neither case now depends on what the session before it held. The per-round
report gives setup, TNS and hold at each corner and the number of cells.

Hold margin
-----------

With a hold margin of 0.05 ns the flow of commit c6ae370 ended at +0.052 ns on the ECO's own extraction, and
signoff found +0.031 ns at fast, so 0.021 ns of the margin went to the later rounds, the reroutes and signoff's
extraction. The ECO now repairs hold to 0.08 ns, which leaves 0.05 ns after the same loss. After round 2 the
extracted hold is checked again at every corner, and below 0.07 ns a third round repairs hold alone, reroutes and
extracts again.

Runs
----

Both runs started from the same database, the 5_2_route_drt.odb of the flow of commit c6ae370 (copied from
build/flow), at 4 threads.

- In the flow's manner: a session set up as ORFS's detailed route step does it, with the global routes loaded
  (``grt::have_routes`` returned 1), then ``source_step_tcl POST DETAIL_ROUTE``. Command: ``make -C flow
  WORK_HOME=build/eco_repeat/a NUM_CORES=4 run RUN_SCRIPT=build/eco_repeat/a/flow_session.tcl``. The hook wrote
  5_2_route_drt.odb again, byte for byte the same as the flow's.
- Alone: ``make -C flow WORK_HOME=build/eco_repeat/b NUM_CORES=4 run RUN_SCRIPT=$PWD/flow/eco.tcl``, on the
  database that the first run's hook wrote.

Both runs were stopped after round 1 to end in time (round 1 takes 25 minutes at 4 threads), so round 2, the
hold check after it and the step's last lines (antenna report, routed check, 5_2_route.odb) were not run here.

====================================  ==========================  ==========================
figure                                in the flow's manner        alone
====================================  ==========================  ==========================
routed: setup / TNS at slow           -0.582 / -8.548 ns          -0.582 / -8.548 ns
routed: hold at slow / fast           +0.059 / +0.029 ns          +0.059 / +0.029 ns
round 1 repair_design                 24 buffers, 1 resize        24 buffers, 1 resize
round 1 capacitance repair            28 buffers, 8 resizes       28 buffers, 8 resizes
round 1 repair_timing                 15 resizes, 32 hold bufs    15 resizes, 32 hold bufs
round 1 cells added                   84                          84
guides at the first reroute           375,663                     375,663
antenna diodes, by round              13, 7, 2                    13, 7, 2
round 1: setup / TNS at slow          -0.043 / -0.067 ns          -0.043 / -0.067 ns
round 1: hold at slow / fast          +0.143 / +0.072 ns          +0.143 / +0.072 ns
round 1: setup at fast                +2.347 ns                   +2.347 ns
round 1: slew / capacitance           0 / 0                       0 / 0
cells after round 1                   45,248                      45,248
====================================  ==========================  ==========================

The two logs from the routed report to the round 1 report are the same, 1,477 lines once run times, memory and
folder names are left out, and the extracted SPEF files of both rounds match apart from their date lines. The
guides that round 1 writes are now those of the changed nets only (375,663 against 389,436 in the flow of commit
c6ae370), as in the earlier run alone.

With the hold margin at 0.08 ns round 1 repaired 59 hold endpoints with 32 buffers, where 0.05 ns gave 3, and it
ended at -0.043 ns of setup at slow against -0.010 ns with 0.05 ns alone. Round 2 was not run, so whether it
recovers that setup is open. Whether the results depend on the thread count (the flow passes NUM_CORES=8) was not
tested.
