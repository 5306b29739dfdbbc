First placement at full size
============================

The first full-size netlist (commit ac0862d) was placed on the planned floorplan with the flow through detailed
placement. Synthesis gave 39,190 cells, of which 8,451 were buffers that ABC inserts and the flow removes, leaving
30,731 cells and 6,477 flip-flops in 0.605 mm2. The floorplan held 52.2% of the core at the start and 57.0% after
placement (41,158 cells).

Setup in mode full at the slow corner after global placement, before any repair::

    full   WNS -1.01 ns   TNS -104 ns   537 violating endpoints
    hold   met
    shift  met

The worst paths were all in the control logic:

======================================================================  ========
path                                                                    slack ns
======================================================================  ========
u_cpl_in T stage, head_member to the beat counter select to cpl_error   -1.01
u_cpl_in.head_slot to the readout's issue decision                      -0.71
u_readout.rc_b to the slice reconstruct columns to u_out_buf            -0.47
u_cpl_in.head_slot to u_sequencer                                       -0.41
u_cpl_in.head_member to u_slice*.r_first                                -0.26
======================================================================  ========

The reconstruct path crosses the die twice in one cycle, because the coefficients leave the readout in the west
region, meet the bank data in the corridors and return to the output buffer in the west region. The RTL was changed
for these paths (see the run table).

A trial global route on this placement left 14,437 overflow and 11.4 m of wire::

    Metal2   63.99%   1278
    Metal3   74.03%    121
    Metal4   50.91%   8438
    Metal5   46.54%   1301
    TopMetal1 48.06%  3299
    Total    55.81%  14437

The overflow lay in one band across the whole die, level with the middle pair of macro rows, where vertical wires
can pass only in the west and east regions, in the spine, or on TopMetal1 over the macros. It came from the router's
layer derating (0.45, 0.35 and 0.10), not from the placement: see global-route-1.
