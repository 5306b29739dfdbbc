=============================
Crocus-DRE integration notes
=============================

Crocus-DRE is a hard block with a die of 2,304 x 1,536 um and eight SRAM macros, routed on Metal1 to TopMetal1. It
sits between the host DMA on its west side and the drive-port switch on its east side, and the fabric write-path bus
passes through it from north to south. Port behaviour is specified in the Crocus-DRE interface specification, and the
design and its budgets in the Crocus-DRE specification.


Hand-off views
==============

``make views`` builds every view from the final database of the flow into build/views, from a clean checkout of the
repository. scripts/write_views.sh runs one OpenROAD session for each step, and the timing views get one session for
each mode and corner, so that every view sees the Liberty and parasitics of its own corner only. The script fails when
a view is missing.

The corners are those of the kit: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, with the SRAM
at -55 C). Standard-cell timing comes from the kit's own Liberty, revision 0.1.4, in the views as in the flow and
sign-off, and the chip must time the block with the same revision. Release 1.0 was closed with the ORFS platform's
older copy (0.1.3).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - How it is made
   * - GDS
     - crocus_dre.gds
     - the flow's final layout, merged with the kit's GDS of the standard cells and of the SRAM macro. It holds
       filler cells but no metal fill.
   * - LEF
     - crocus_dre.lef
     - abstract of the final database (write_abstract_lef -bloat_occupied_layers): the signal pins, the TopMetal1
       supply pins and an obstruction over the whole block on every layer from Metal1 to TopMetal1
   * - netlist
     - crocus_dre.v, crocus_dre_logic.v
     - the routed netlist with every cell, for LVS, and the same without the physical-only cells (fillers, well
       taps, antenna diodes and other cells without timing or signal pins), for simulation and timing
   * - SPEF
     - spef/crocus_dre_CORNER.spef
     - OpenRCX on the final routing with the kit's one extraction model. The slow and fast files are that
       extraction with every capacitance scaled by 1.12 and 0.88 through the C_UNIT line of the header.
   * - Liberty
     - lib/crocus_dre_MODE_CORNER.lib
     - timing model (write_timing_model) for the full, hold and shift modes at each corner, from the corner's
       Liberty and SPEF and the mode's constraints without the port budgets. The clocks inside the block give way to
       the port clock that the mode selects, so the arcs refer to clk_full (full), clk_hold (hold) or clk_scan
       (shift), and to clk_fab. The clock ports carry no driving cell. Each output arc holds the latest
       clock-to-output time only: flat timing with the kit's pin capacitance ranges gives the earliest output times
       up to 85 ps earlier at slow and 49 ps at fast (runs record views-3), so hold on paths from the block's
       outputs is closed with the netlist and SPEF, or with that much margin, not with the model alone.
   * - SDC
     - sdc/crocus_dre_MODE_CORNER.sdc
     - the constraints of each mode, read on the final database with the corner's Liberty and SPEF and written
       with write_sdc. Each port budget refers to the register nearest the mean clock arrival at that corner, so
       there is one file for each mode and corner. test_mode and scan_en are set by case analysis.
   * - pin order
     - crocus_dre_pins.csv
     - pin, side, layer and centre of every signal pin, along each edge from its south or west end

The hand-off constraints are those of sign-off. The flow itself reads the full-mode constraints with test_mode and
scan_en left free, which no hand-off file does.


Clocks
======

=========  =========  =======================================================================================
Port       Frequency  Requirement
=========  =========  =======================================================================================
clk_full   117.5 MHz  main oscillator. High and low phases of at least 4.255 ns at the pin. May stop while
                      the core clock runs from clk_hold and hold_req and rst_core_n stay high. It must run
                      again before either falls.
clk_hold   50 MHz     hold-up oscillator, asynchronous to clk_full. Runs whenever hold_req can change and
                      whenever rst_core_n is low.
clk_fab    100 MHz    fabric clock, asynchronous to the others. Used only by the two fabric stages.
clk_scan   25 MHz     test clock, used only while test_mode is 1.
=========  =========  =======================================================================================

The block's own path from clk_full to the switch output may distort the duty cycle by at most 5 ps. Any distortion
before the pin comes out of the same 4.25 ns limit on a core clock phase, so the chip must deliver clk_full with
phases of at least 4.255 ns.

Forwarded core clock
--------------------

The core clock is made inside the block by a glitch-free switch between clk_full and clk_hold, selected by hold_req.
Every west and east port is timed on it. The block drives it out on ``clk_core_out``, and the host DMA, the register
bus master and the drive-port switch must all run from it. They then stay synchronous to the block at both rates and
through every switch. In shift mode clk_core_out carries clk_scan.

clk_core_out leaves the block after the core clock tree and an output buffer. Its delay from the clock port is the
arc to clk_core_out in the timing model of each mode and corner, and the chip closes the neighbours' paths with those
models. The hand-off constraints define clk_core_out as a generated clock on its port, from the core clock (from
clk_scan in shift). The switch netlist simulation with delays from the routed layout reports the shortest phases at
the switch output, at the core test multiplexer's output, at 27 core registers sampled across the slices, the
completion front, the readout, the output buffer, the sequencer, the descriptor input, the event counters and the
switch, at 3 registers of the register block on clk_cfg, and at clk_core_out. On the layout of release 1.2 (runs
record signoff-9), shortest high / low phase in ns:

===========================  =================  =================  =================
Point                        Slow               Typical            Fast
===========================  =================  =================  =================
full rate
switch output (limit 4.25)   4.259 / 4.251      4.255 / 4.255      4.256 / 4.254
core test mux output         4.307 / 4.203      4.287 / 4.223      4.278 / 4.232
core registers               4.344 / 4.155      4.322 / 4.178      4.297 / 4.207
register block (clk_cfg)     4.271 / 12.748     4.263 / 12.757     4.270 / 12.750
clk_core_out                 4.317 / 4.193      4.300 / 4.210      4.286 / 4.224
hold rate
switch output                9.995 / 10.005     9.997 / 10.003     9.996 / 10.004
core registers               10.080 / 9.909     10.064 / 9.926     10.037 / 9.957
clk_core_out                 10.053 / 9.947     10.042 / 9.958     10.026 / 9.974
===========================  =================  =================  =================

On release 1.0's layout (runs record signoff-6) the falling edge reached the core registers 77 to 90 ps later than
the rising edge at slow, 66 to 73 ps at typical and 40 to 45 ps at fast, about 47 ps of it in the core test
multiplexer (runs record core-out-phase-1) and the rest in the tree. The per-register spread was not computed for
releases 1.1 and 1.2; the table above gives a like difference between the shortest high and low phases (4.344 and
4.155 ns at slow, against 4.337 and 4.160 ns). The 4.25 ns limit is checked at the switch output, which meets it. Behind the multiplexer the core
registers see a low phase down to 4.155 ns at slow, and this is an open item of the design review (fault 23). The
register pins and clk_core_out are reported without a limit, so the neighbours' minimum pulse widths must be checked against them. During a switch clk_core_out pauses with the
core clock, for up to about 85 ns.

The register bus runs on clk_cfg, which is half the core clock and is not brought out. The register bus master runs
from clk_core_out and uses ``cfg_phase``, which is high in the core cycle that ends on a clk_cfg edge. The master
changes its outputs only after such an edge and samples the block's outputs only at such an edge.

Clock switch
------------

The power monitor raises hold_req when the main supply fails, and the block moves the core clock to clk_hold.
Reconstructions in flight go on at 50 MHz, and the neighbours follow on clk_core_out. When hold_req falls, the block
returns to clk_full in the same way. hold_req is asynchronous and needs no synchronizer on the chip.

A switch is counted from the edge of hold_req to the first rising edge of the new source at the switch output.
During a switch clk_core_out pauses: it carries no edge for the gap given below. The first figure holds when no
synchronizer stage goes metastable, and the figure in parentheses allows one more period for each synchronizer.

=========================  ===================  ======================
Direction                  Switch time          Longest clock gap
=========================  ===================  ======================
clk_full to clk_hold       52.8 to 81.3 ns      64 ns (85 ns)
                           (109.8 ns)
clk_hold to clk_full       47 to 75.5 ns        36 ns (45 ns)
                           (104 ns)
=========================  ===================  ======================

Both directions complete within six clk_hold cycles (120 ns) of the edge of hold_req. A switch that has started
always completes, whatever hold_req does, with at least one rising edge of the new source. If hold_req returns
before a switch to clk_hold has completed, the core clock gives one clk_hold cycle and the switch back to clk_full
completes at most 116.8 ns after the return (153.8 ns with metastability). For any waveform of hold_req,
clk_core_out has no gap longer than 64 ns (85 ns), and two consecutive intervals between its rising edges together
last at most 100 ns (130 ns). hold_ack changes at the third rising
edge of the core clock from the new source. Both oscillators must run during a switch. A core reset forces the switch
to clk_full, and with hold_req high it returns to clk_hold 100 to 140 ns after the release of rst_core_n without
metastability.

A switch to clk_hold asked by a rise of hold_req up to about 120 ns after the release of rst_core_n, without
metastability, can wait for the switch's forcing handshake, and this is a known limitation of the design. Such a
switch completes within ten clk_hold cycles (200 ns) of the release, but counted from hold_req it can take longer than
six clk_hold cycles. A later rise is an ordinary switch, within six clk_hold cycles of hold_req. Its
longest time from hold_req, for hold_req rising with the release, is 120 ns (six clk_hold cycles) without
metastability and 180 ns (nine clk_hold cycles) with every synchronizer one period late. A power monitor that can
raise hold_req right after a core reset must allow for this. The derivation and the bench figure are given in the
Crocus-DRE specification, section Switch after a core reset.


Resets
======

==========  =========  ===================================================================================
Reset       Minimum    Use
==========  =========  ===================================================================================
rst_core_n  200 ns     core, slots, counters and interrupt causes. Forces the clock switch to clk_full.
rst_cfg_n   260 ns     register block. Clears CTRL.ENABLE.
rst_fab_n   30 ns      the fabric stages
==========  =========  ===================================================================================

All three are active low and asynchronous. Inside the block each is asserted and released through a two-stage
synchronizer in the clock that it resets, so the chip needs no synchronizer of its own, and the block's outputs
change under a reset only at rising edges of their own clock: clk_core_out for the core and the register bus,
clk_fab for fab_out_data. A reset takes effect at the second rising edge of that clock after it falls, or the third
if the first stage goes metastable, and a neighbour can rely on every transfer up to that edge. The minimum lengths hold with clk_full and clk_hold running, and their derivation is
given in the Crocus-DRE specification, section Minimum lengths.

Power-up order:

#. Start clk_full, clk_hold and clk_fab, and hold rst_core_n, rst_cfg_n and rst_fab_n low.
#. Keep them low for at least 260 ns after both oscillators are stable. rst_fab_n needs 30 ns of clk_fab. Until the
   core reset has moved the clock switch to clk_full, clk_core_out can carry short pulses, so the neighbours that run
   from it must be held in reset for this time too.
#. Release the resets in any order.
#. The drive-port switch answers the flush request that follows every core reset (interface specification, section
   Flush). With no reads outstanding it can raise cpl_flush_done at once.
#. Firmware loads MEMBER[], COEF[] and IRQ_ENABLE, then sets CTRL.ENABLE.

Each reset can also be used alone. rst_core_n alone recovers from a fault on the drive-port side, for example a member
read that never returns. rst_cfg_n alone restores the registers while slots in flight finish, and the register bus
master must be reset at the same time. rst_fab_n alone clears the fabric stages and touches nothing else.


Port budgets
============

Each budget is the external delay allowed outside the block, as a share of the period of the clock that times the
port, so the hold mode keeps the same fractions. It counts from the mean arrival of the clock at the block's
registers, because the neighbours run from the same tree through clk_core_out. The minimum external delay is 0 on
every budgeted port.

.. list-table::
   :header-rows: 1
   :widths: 38 14 16 16 16

   * - Ports
     - Clock
     - Share
     - Full rate
     - Hold rate
   * - desc_*, recon_*, cfg_phase, hold_ack
     - clk_core
     - 39.953%
     - 3.4 ns
     - 7.99 ns
   * - cmd_*, cpl_*
     - clk_core
     - 50.529%
     - 4.3 ns
     - 10.11 ns
   * - axil_*, cfg_irq
     - clk_cfg
     - 45.241%
     - 7.7 ns
     - 18.10 ns
   * - fab_in_data, fab_out_data
     - clk_fab
     - 50%
     - 5.0 ns
     - 5.0 ns
   * - scan_in[6:0], scan_out[6:0], scan_en, test_mode, outside shift
     - clk_core
     - 50%
     - 4.255 ns
     - 10 ns
   * - scan_in[7], scan_out[7], outside shift
     - clk_fab
     - 50%
     - 5.0 ns
     - 5.0 ns
   * - every port in shift except the clocks, clk_core_out and the asynchronous inputs
     - clk_scan
     - 50%
     - 20 ns
     - 20 ns

hold_req, rst_core_n, rst_cfg_n and rst_fab_n are asynchronous and have no budget. The fabric bus must reach
fab_in_data within 5.0 ns of its clk_fab edge and is passed on in exactly two clk_fab cycles, since the block is its
only route.

Every input is characterized for a drive of sg13g2_buf_4 and every output for a load of 10 fF. A stronger load or a
weaker driver on the chip takes time from the block's share, so such a port must be timed again with the chip's own
drive and load.


Power
=====

The block's supply pins are TopMetal1 stripes running north-south over the whole core height, 15 for VDD and 15 for
VSS. They are 3.2 um wide and come in VDD and VSS pairs, 4.0 um apart, at a pitch of 151.2 um, with one pair in the
middle of the spine between the macro columns. Inside the block, Metal5 stripes and the Metal1 rails join them, and
the SRAM array supply is joined to VDD.

The chip is assumed to run TopMetal2 straps east-west over the block at a pitch of 100 um, a VDD and a VSS strap on
each of the lines y = 50 + 100k um. The crossings of those straps with the supply pins are the feed points,
225 for each net, listed in signoff/crocus_dre.sources.toml, and the block's static drop is signed off from them at
the power of the sustained workload (runs records signoff-6 and signoff-8). The block keeps its own drop within 3% of the supply on
each rail. The chip's drop down to the feed points adds to it, so the chip must budget its own share and supply the
feed points within it.

A wider strap pitch, or straps on other lines, gives fewer or other feed points and longer TopMetal1 paths to the
cells. The block's drop must then be checked again: the feed points are written for the chip's straps by
scripts/power_sources.tcl (its strap pitch and offset, ``make sources``) and the static drop is measured again by
sign-off.


Layers
======

The block uses Metal1 to TopMetal1. Signals are routed on Metal2 to TopMetal1, the power grid uses Metal1, Metal5 and
TopMetal1, and the macros use Metal1 to Metal4. The abstract obstructs each of these layers over the whole block.
TopMetal2 is left to the chip: the block has no shape on it, and the chip's power straps and other nets can cross
the block there.


Pins
====

=====  =====  =========  ======================================================================================
Edge   Pins   Layer      Ports
=====  =====  =========  ======================================================================================
west   314    Metal3     desc_*, axil_*, cfg_irq and cfg_phase in the north part, then recon_tdata[63:0] and
                         recon_tdata[127:64] level with the two datapath corridors, with the other recon_*
                         ports between the corridors
east   206    Metal3     cmd_* in the north part, then cpl_tdata[63:0] and cpl_tdata[127:64] level with the two
                         corridors, with the other cpl_* ports and cpl_flush_done between the corridors
north  144    Metal2     fab_in_data[143:0] in a region of 150 um centred on the spine between the macro columns
south  172    Metal2     fab_out_data[143:0] in the matching region, with clk_full, clk_hold, clk_fab, clk_scan,
                         clk_core_out, the resets, hold_req and hold_ack in 60 um west of it, and test_mode,
                         scan_en, scan_in and scan_out in 60 um east of it
=====  =====  =========  ======================================================================================

The exact order and position of every pin are in the pin order file.


Scan
====

The block has eight scan chains from scan_in[i] to scan_out[i], on the rising edge of clk_scan. Chain 7 holds the 288
fabric registers, and chains 0 to 6 hold the core and register block registers in seven strips from west to east.
On the layout of runs record signoff-4 chain 0 has 914 registers and chains 1 to 6 have 915 each, so a full load
takes 915 shifts, 36.6 us at 25 MHz. The registers of the clock switch, the synchronizer stages and the registers on
a reset-release path are on no chain. The order of each chain is written by the flow to its scan chain report and is
not one of the hand-off views.

With test_mode at 1 every tree runs from clk_scan, and with scan_en at 1 the chains shift. The scan shift simulation
of the final netlist shifts a pattern through every chain with the resets released, hold_req low and the functional
clocks running, and the chip should keep them so while it shifts. Only shift is constrained (mode shift). Capture,
with test_mode at 1 and scan_en at 0, is not timed. In functional operation test_mode and scan_en must be 0.


Not checked on the block
========================

* Density and metal fill. The GDS holds no metal fill, and the kit's density rules were not run. Both are left to
  the chip.
* The inside of the SRAM macro. DRC and LVS treat the kit's macro as a black box.
* Scan capture timing (see Scan).
