Global route with the kit's usual layer adjustments
===================================================

The clock-tree database of the flow of commit c6ae370 (build/flow 4_cts.odb), global route alone (ORFS do-5_1_grt,
8 threads), with Metal2 0.65, Metal3 0.50 and Metal4 to TopMetal1 0.15 set in a pre-route hook, against the stage's
own result with the adjustments that the floorplan stores from flow/global_route.tcl (Metal2 0.20, Metal3 0.15,
none above). The adjustments are stored in the database at the floorplan, so a FASTROUTE_TCL given to the route
stage alone changes nothing (a first attempt that way gave the same route to the micron).

==================  ==========  ==========  ========  =========
adjustments         wire m      vias        overflow  GRT time
==================  ==========  ==========  ========  =========
0.20 / 0.15 / 0     3.921       338,442     0         5 s
0.65 / 0.50 / 0.15  4.323       n/a         11        1 min 52 s
==================  ==========  ==========  ========  =========

With the kit's usual adjustments Metal2 carries 42% of its reduced resource (89,057 of 209,993) against 27% of
505,292, and the route is 10% longer with overflow left on Metal3 to Metal5. Judged at global route it is worse, so
detailed routing was not started and flow/global_route.tcl keeps its adjustments.
