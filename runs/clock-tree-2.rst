Clock tree after the timing fixes
=================================

The RTL of commit afd3609 shortened the paths of placement-1. On it, with the clock cells placed by script beside the
clock pins, the tree builder's report after the constraints were read again gave::

    Clock clk_core
      3.135 source latency u_slice3.w_p[30]/CLK ^
     -1.358 target latency u_slice3.bank_p.memory/A_CLK ^

and timing repair after the tree ended at::

    setup  final  WNS  0.011
    hold   final  WNS -0.526   u_regs.irq_clear[0]/SCD

Setup was met after the tree. The remaining hold miss is a scan shift path between a clk_cfg register and a clk_core
register, which the flow times with test_mode free; the clk_cfg tree hangs behind its gate and reaches its registers
about 1 ns after the core registers.

The expanded clock path showed that the tree builder had moved the core root buffer to the middle of the sinks, so
that the small test mux drove 0.13 pF over 700 um::

    0.277  u_switch.out_nand/Y   (sg13g2_nand2_2)
    0.697  u_core_mux.mux/X      (sg13g2_mux2_2)   load 0.131 pF, slew 0.406 ns
    1.110  clk_core_root_buffer/X (sg13g2_buf_16)

A fixed sg13g2_buf_16 beside the mux (flow/cts_pre.tcl) brought the latest register arrival from 3.19 to 2.94 ns on
the same placement, and to 2.86 ns on the 52% floorplan of commit da1825e (clock-tree-3). The tree is ten buffer
levels deep, one level for each halving of about 770 leaf clusters of eight registers, at about 0.14 ns a level at the
slow corner, and that depth is what is left above the 2.7 ns limit.

Two further settings were tried on the placement of da1825e and did not help::

    buffers 250 um apart, clusters at most 60 um across, balanced levels   clk_core latest 2.857 ns
    buffers 150 um apart, clusters at most 40 um across, balanced levels   clk_core latest 3.635 ns

Both left the clk_cfg registers at 3.9 ns, spread over 1.6 ns, because the clk_cfg gate sits at the root beside the
clock pins and its own tree starts there. Insertion delay and skew stay open (signoff/pending), with these three
attempts: buffer distance (3.86 to 3.25 ns), placement of the clock cells (to 3.13 ns) and the fixed root buffer (to
2.86 ns).
