Global route after the clock tree
=================================

The first whole flow on commit da1825e reached global routing and stopped there. With overflow left after 30
iterations, the router dropped the spacing rule of one clock net and routed again::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_clk_core_regs

Each round took about 12 minutes on 12 threads, and the run was stopped after three rounds. The trees are now built
without spacing rules (clock_tree_synthesis -apply_ndr none), and global routing allows the overflow that is left
after 15 iterations, for detailed routing to clear.

On the 52% floorplan with the clock tree built, that route gave::

    Metal2    52.00%    528
    Metal3    57.16%    105
    Metal4    38.72%   1874
    Metal5    29.72%    411
    TopMetal1 31.84%   1260
    Total     42.04%   4178
    Total wirelength: 9649353 um

against 393 on the placement of global-route-1 with 30 iterations and no clock tree. Most of the overflow is
vertical, on Metal4 and TopMetal1, in the band level with the middle pair of macro rows, where vertical wires can pass
only beside the macros, in the spine or on TopMetal1 over them. Detailed routing was not reached in this session, so
whether it clears this overflow is not known.

After that route the flow repaired the design on global-route parasitics::

    [INFO RSZ-0034] Found 330 slew violations.
    [INFO RSZ-0036] Found 436 capacitance violations.
    [INFO RSZ-0039] Resized 196 instances.
    [INFO RSZ-0038] Inserted 630 buffers in 618 nets.

The incremental global route that follows this repair had run for more than 20 minutes without finishing when the
session stopped, so no timing after global routing and no detailed routing were reached.
