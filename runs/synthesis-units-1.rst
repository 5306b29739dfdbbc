Synthesis by unit at 16 and 8 reconstruct columns
=================================================

Cells and area of each unit from synthesis, at RECON_COLUMNS = 16 and 8, beside the flat synthesis of the flow, and
cycles per sector at both column counts from the bench. Synthesis only: no floorplan, placement or timing was run on
these netlists.

Sources
-------

- RTL: rtl/ as committed at 4aa1a20 (rtl/ last changed at 8e40684), exported into the build folder and read from
  there. The working tree differed from it in rtl/dre_clock_switch.v only (an edit in progress, 99 lines added and 77
  removed); that edit was not synthesized. The clock switch is 30 cells in the hierarchical run below.
- Flow: flow/config.mk as it stands (ABC_AREA = 1, REMOVE_ABC_BUFFERS = 1, SYNTH_CANONICALIZE_TCL =
  flow/synth_keep.tcl, ABC_CLOCK_PERIOD_IN_PS = 8510), ORFS in /opt/orfs/flow, Yosys 0.69, slow Liberty
  (sg13g2_stdcell_slow_1p08V_125C and the SRAM's slow view), one thread per run.
- Cell counts below leave out the eight SRAM macros; areas are standard-cell area, the macros' 8 x 150,650 um2 taken
  off.

Runs
----

All in the build folder /var/cache/crocus/synth_units, ``V`` being the exported ``rtl/*.v``.

1. Flat, the flow's own synthesis: ``make -C flow WORK_HOME=<build>/flat16 NUM_CORES=1 VERILOG_FILES="$V" synth``.
   At 8 columns the same with ``VERILOG_TOP_PARAMS="RECON_COLUMNS 8"`` (``flat8``): ORFS applies it with
   ``chparam -set RECON_COLUMNS 8 crocus_dre`` when it reads the sources, so rtl/ is not edited. The 16-column
   result is the flow's: 42,269 cells with the macros and 1,844,317 um2, the same figures as the last flat
   synthesis of the flow (build/flow, 42,261 cells without the macros).
2. Hierarchical, ORFS: the same with ``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0`` (``hier16``, ``hier8``).
   Every module keeps its boundary, and Yosys and ABC optimize each module alone. The synthesis ends; the step after
   it that writes 1_synth.odb fails, because flow/sdc/full.sdc names the switch's output cell by its flat name
   (``u_switch.out_nand/Y`` not found).
3. Flat with units traced (``units/units.tcl``, a copy of the ORFS flat synthesis script run by
   ``yosys -c units.tcl`` on the design that run 1 canonicalized, at 8 columns on that of ``hier8``): before
   flattening, each cell's source attribute is replaced by the name of its unit (the slices get private copies of
   dre_gf_mul and dre_sram_2p); coarse synthesis, flattening and optimization then run design-wide as in the flat
   flow, and only the two ABC calls run once per unit on that unit's cells. A cell takes the unit of the instance in
   its register name where it has one (the flip-flops), else the first unit in its source attribute; cells made
   without either (about 4,300 before the generic mapping, about 4,000 flip-flop and multiplexer cells before the
   Liberty mapping, 37 ties and buffers at the end) take the unit of the cells they drive, failing that of the cells
   that drive them. 22 cells found no unit before the generic mapping and went through it unmapped; all had one by
   the Liberty mapping. No cell is left without a unit (``stat_nounit``). Outputs: ``units/u16.*`` and ``units/u8.*``.

Run 3 is the per-unit figure: its total is 2.5% under the flat cell count and 1.3% over the flat area, against 10%
and 9% over for the hierarchical run.

Totals
------

=====================================  ==============  ================  ==============  ================
Synthesis                              cells, 16 col.  area um2, 16      cells, 8 col.   area um2, 8
=====================================  ==============  ================  ==============  ================
flat (the flow)                        42,261          639,116           39,851          616,863
flat with units traced (run 3)         41,184          647,270           38,290          621,231
hierarchical, ORFS (run 2)             46,673          699,292           42,280          658,551
=====================================  ==============  ================  ==============  ================

Flip-flops: flat 6,730 at 16 and 6,808 at 8; run 3 6,734 and 6,812; run 2 6,763 and 6,836. Buffers that ABC
inserted (sg13g2_buf_*): flat 8,928 at 16 and 8,436 at 8, run 3 3,296 and 3,029, run 2 5,496 and 5,426. The flow
removes the ABC buffers at the floorplan (REMOVE_ABC_BUFFERS); without them the flat netlist has 33,333 cells at 16
columns and run 3 has 37,888. The counts here include them. Cut at the unit boundaries, ABC maps with fewer
buffers and more logic cells than on the whole design, so the per-unit counts lean a little towards logic.

By unit
-------

Run 3 (flat with units traced). Planned is the unit table of the specification (Units, cells estimate).

====================  =======  ===========  =========  ==========  =============  ==========  ========
Unit                  planned  cells, 16    area, 16   flip-flops  cells, 8       area, 8     change
====================  =======  ===========  =========  ==========  =============  ==========  ========
dre_slice, slice 0    2,300    3,459        54,644     534         2,751          48,771      -708
dre_slice, slice 1    2,300    3,403        53,908     534         2,677          47,673      -726
dre_slice, slice 2    2,300    3,396        53,897     534         2,677          47,673      -719
dre_slice, slice 3    2,300    3,408        54,265     534         2,722          48,205      -686
dre_cpl_in            5,100    13,329       195,011    1,868       13,274         193,078     -55
dre_sequencer         2,300    3,661        57,080     630         3,665          56,974      +4
dre_regs              1,600    2,401        38,176     416         2,385          38,494      -16
dre_out_buf           1,200    5,616        83,455     834         5,616          83,455      0
dre_desc_in           800      1,289        22,649     282         1,289          22,634      0
dre_events            400      523          10,288     132         513            10,279      -10
dre_readout           600      331          7,468      109         353            7,564       +22
dre_fabric_stage x 2  300      288          14,109     288         288            14,109      0
clocks and resets     100      66           2,088      36          66             2,088       0
top level             n/a      14           232        3           14             232         0
total                 21,600   41,184       647,270    6,734       38,290         621,231     -2,894
====================  =======  ===========  =========  ==========  =============  ==========  ========

Areas in um2. At 8 columns each slice has 554 flip-flops (the held half word adds 20) and the readout 107.
Clocks and resets are dre_clock_switch, dre_clock_mux x 2, dre_clock_gate, dre_clock_buf, dre_sync x 2 and
dre_reset_sync x 2 at the top, with the switch's own synchronizers.

In run 2 (hierarchical) the units are, at 16 columns: slice 4,676 each (1,214 of its own, twelve dre_gf_mul of 288
and two SRAM wrappers of 3 cells with their ties), dre_cpl_in 13,755, dre_out_buf 5,616, dre_sequencer 3,634,
dre_regs 2,427, dre_desc_in 1,289, dre_events 534, dre_readout 349, dre_fabric_stage 2 x 144, clock switch 30.
At 8 columns a slice is 3,562 (1,252 of its own and eight multipliers) and the readout 358. A multiplier mapped
alone is 288 cells, twelve of them 3,456 of a slice's 4,676; flattened into the slice (run 3) the whole slice is
about 3,400.

Cycles per sector
-----------------

The bench instantiates ``crocus_dre dut (...)`` with no parameter, and Verilator's ``-G`` reaches only the bench's
top. The 8-column run therefore used a copy of the bench in the build folder, ``sim/crocus_dre_tb_recon8.sv``,
whose only change is ``crocus_dre #(.RECON_COLUMNS(8)) dut (``. Build: Verilator 5.046 with ``--timing
--timescale 1ns/1ps -DFUNCTIONAL``, the kit's cell models (sg13g2_stdcell.v, sg13g2_udp.v) and SRAM models
(RM_IHPSG13_2P_512x32_c2_bm_bist.v, RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) read in place from the kit
(``sim/build.sh 16|8``); run from the project root with ``+test=workload +period_ns=8.51``. The bench's
workload run fails any figure over 224, so at 8 columns it ends BENCH FAIL with that one error; 256 is the figure
that the specification gives for 8 columns.

=============  ======================  ============================================================
RECON_COLUMNS  FIGURE sector_cycles    Bench verdict
=============  ======================  ============================================================
16             224                     BENCH PASS
8              256                     BENCH FAIL, on the bench's 224-cycle limit alone (1 error)
=============  ======================  ============================================================

What the planned estimate got wrong
-----------------------------------

The specification planned about 21,600 synthesized cells with about 6,400 flip-flops. The flat synthesis has 42,261
cells and 6,730 flip-flops: the flip-flops were planned within 5%, the logic around them at about half. By unit
(run 3, 16 columns):

- dre_cpl_in: planned 5,100, 13,329. Its 1,868 flip-flops (the 128 beat counters, the 16 x 8 and 16 x 32 bitmaps
  and the pipeline) carry 11,461 logic and buffer cells, about six a flip-flop: the per-slot decode and update of
  the counters and bitmaps and the forwarding compares.
- dre_out_buf: planned 1,200, 5,616. The six entries of 128 data bits and their flags are 834 flip-flops, and each
  bit has its own load-or-shift selection, about six cells a bit.
- dre_slice: planned 2,300 each, 3,396 to 3,459 each (13,666 for four). The area, about 54,000 um2 a slice, is the
  0.054 mm2 planned for a corridor, because the cells average 16 um2 instead of the 23 um2 assumed.
- dre_sequencer: planned 2,300, 3,661. dre_regs: planned 1,600, 2,401. dre_desc_in: planned 800, 1,289 (282
  flip-flops, the four 64-bit queue entries among them). dre_events: planned 400, 523.
- dre_readout: planned 600, 331. dre_fabric_stage: planned 300, 288 (its 288 flip-flops). Clocks and resets:
  planned 100, 66.
- Column count: planned, eight columns of about 300 cells, 2,400 cells, about a tenth of the block. Measured, going
  from 16 to 8 columns takes 2,410 cells and 22,253 um2 out of the flat synthesis (6% of its cells) and 2,894 cells
  and 26,038 um2 out in run 3, of which 2,839 come out of the slices (686 to 726 each); the other units change by
  55 cells together.
