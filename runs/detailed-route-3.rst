Detailed route with the scan chains in band order
==================================================

Diagnosis
---------

The global-route guides of commit 285dc78 (runs record detailed-route-2) held 8.56 m of wire in 45,814 nets, of
which 2,659 nets over 1 mm made 4.98 m. The longest nets were register outputs whose one distant load was the scan
input (SCD) of the next register in its chain: for instance u_cpl_in.slot[3].arrived[5] at (1505, 87) um drove the
scan input of u_cpl_in.slot[0].mask[7] at (1507, 1134) um. On that clock-tree database the bounding boxes of all
signal nets summed to 6.22 m, and to 3.70 m without the SCD pins; 500 of the 807 nets over 1 mm were long only
because of their scan load (an OpenROAD script over 4_cts.odb, run here, not committed).

The cause was in flow/scan_stitch.tcl: each half-strip of a chain was meant to be ordered by 20 um band and then along
the band, but the two sorts were applied in the wrong order. Tcl's lsort is stable, so the sort applied last is the
primary key, and each half-strip was ordered by x, with every hop crossing the strip's full height. The fix (commit
68cc6f1) swaps the two sorts.

This also explains why neither cell padding (runs record signoff-1) nor the density screens (runs records
global-route-5 and detailed-route-2) changed the router's count: the wire came from the chain order, not from cell
density.

Flow of commit 68cc6f1
----------------------

The whole flow from the floorplan, 8 threads (synthesis reused):

- Global placement, scan stitching, clock tree: setup +0.018 ns after the tree's repair (slow, mode full), 445 hold
  buffers against 862 before (the short scan hops need fewer).
- Global routing: no overflow on any layer after the first round, 3.92 m of wire against 10.14 m, usage 26.6% of
  Metal2, 31.3% of Metal3 and about 5% of Metal4, Metal5 and TopMetal1; the routing ran 7 seconds against 492.
- Detailed routing:

::

    iteration   violations   time
    0           19,066       3 min 57 s
    1           7,278        3 min 39 s
    2           6,214        3 min 25 s
    3           154          1 min 9 s
    4           49
    5 to 7      3, 3, 0

  Antenna repair then inserted 516 diodes for 260 violations, routed again to 0 violations, found 16 more and
  inserted 22 diodes, and the third route ended at 0 violations with no antenna violation left (3.07 m of wire,
  322,166 vias).

The first run of this flow stopped in the ECO stage (flow/eco.tcl) with a segmentation fault inside OpenSTA's fanout
check (sta::max_fanout_violation_count, called by the stage's report) just after extraction; no routed database was
written. The report no longer counts fanout (commit 123fdf1), and the flow was run again from the floorplan, where
the route stage repeated the same counts.

The second run of the route stage stopped at the ECO's repair_timing, which read ::env(HOLD_SLACK_MARGIN), a
variable that the flow erases before routing; the ECO now sets its own 0.05 ns margin and first writes the router's
database (5_2_route_drt.odb, commit 841217b). The third run (commit 841217b, from the route stage) reached GDS:

- ECO stage on the extracted routes: 4 slew and 2 capacitance violations before; three synchronizer first stages moved
  onto their second stage's clock leaf; repair_design inserted 74 buffers in 63 nets (8 slew, 39 fanout, 18
  capacitance), repair_timing resized 4 cells for 11 setup endpoints and inserted 36 hold buffers for 31 hold
  endpoints (margins 0.03 ns setup, 0.05 ns hold); 110 cells added.
- The ECO's detailed route: 2,702, 393, 326, 13, 0 violations; antenna repair 13 nets, 21 diodes; route again 513,
  25, 11, 0; no antenna violation left. After the ECO the stage's report read 1 slew and 3 capacitance violations
  (OpenROAD's own extraction, both corners on one SPEF).
- 3.08 m of wire, 323,016 vias; the route stage reported a design area of 2,013,066 um2 (58% of the core, macros
  included). The route stage took 25 minutes of detailed routing and about 10 minutes of ECO.
- Fill cells, the GDS merge and the final stage ran without error.

runs/layout.png is this layout (scripts/layout_picture.tcl). The whole signoff run on it is the runs record
signoff-2.
