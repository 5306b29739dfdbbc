First clock trees
=================

The tree builder first stopped at once::

    [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_switch.en_hold$_DFF_N_
    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_switch.full_inv0

The clock switch's registers and matched cells are dont_touch, and the builder also tried to buffer the clock port
nets in front of them. The trees are now built only below the switch and the test muxes (clock_tree_synthesis
-clk_nets on the core, clk_cfg and fabric roots), and the registers and the cells hanging on a tree lose their
dont_touch mark while it is built (flow/cts_pre.tcl, flow/cts_post.tcl).

On the placement of placement-1, with buffers 100 um apart, the core tree reached registers at up to 3.86 ns at the
slow corner, against the 2.7 ns limit, and the SRAM clock pins at 1.60 ns. With buffers 250 um apart the latest
register arrival fell to 3.25 ns. The expanded clock path showed where the rest went::

    0.083  clk_full (in)
    0.151  u_switch.full_inv0/Y   (sg13g2_inv_2)
    0.195  u_switch.full_inv1/Y   (sg13g2_inv_2)
    0.263  u_switch.full_nand/Y   (sg13g2_nand2_2)
    0.564  u_switch.out_nand/Y    (sg13g2_nand2_2)   load 0.135 pF
    1.172  u_core_mux.mux/X       (sg13g2_mux2_2)    input slew 0.418 ns
    1.347  clkbuf_regs_0_/X       (sg13g2_buf_16)
    ...    ten buffer levels of about 0.15 ns
    2.861  u_slice2.x_use_w/CLK

The placer had put 135 fF of wire between the switch output and the core test mux, which cost about 0.9 ns. The
clock cells are now placed by script beside the clock pins (flow/fixed_cells.tcl), and the buffer distance is 250 um.
The tree builder put the SRAM clock pins on their own branch, 1.4 to 1.7 ns ahead of the registers, which is more than
the planned 0.8 ns. That lead is inside the budgets: the SRAM address and data registers sit beside the macros, and
the read data gains the lead.
