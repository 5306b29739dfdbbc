=============================
Crocus-DRE integration notes
=============================

Crocus-DRE is a hard block of 2,279.04 x 1,519.36 um with eight SRAM macros, routed on Metal1 to TopMetal1. It sits
between the host DMA on its west side and the drive-port switch on its east side, and the fabric write-path bus passes
through it from north to south. These notes list what the chip must provide and what it gets. Port behaviour is
specified in the Crocus-DRE interface specification, and the budgets in the Crocus-DRE specification.


Clocks
======

=========  =========  =======================================================================================
Port       Frequency  Requirement
=========  =========  =======================================================================================
clk_full   117.5 MHz  main oscillator. High and low phases of at least 4.255 ns at the pin.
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
through every switch.

clk_core_out leaves the block after the core clock tree and an output buffer. Its delay from the switch output is
given in the hand-off timing models for each mode and corner, and the chip closes the neighbours' paths with those
models. The hand-off constraints define clk_core_out as a generated clock on its port, from the core clock (from
clk_scan in shift). During a switch clk_core_out pauses for up to about 85 ns. In shift mode it carries clk_scan.

The register bus runs on clk_cfg, which is half the core clock and is not brought out. The register bus master runs
from clk_core_out and uses ``cfg_phase``, which is high in the core cycle that ends on a clk_cfg edge. The master
changes its outputs only after such an edge and samples the block's outputs only at such an edge.

Power-fail sequence
-------------------

The power monitor raises hold_req when the main supply fails. The switch to clk_hold starts at that edge and
completes within six clk_hold cycles (120 ns) of it, also when synchronizer stages go metastable; without
metastability it takes 53 to 82 ns, and the way back 47 to 76 ns. hold_ack reports it three core cycles later. Reconstructions in
flight go on at 50 MHz, and the neighbours follow on clk_core_out. When hold_req falls, the block returns to clk_full
in the same way.


Resets
======

==========  =========  ===================================================================================
Reset       Minimum    Use
==========  =========  ===================================================================================
rst_core_n  200 ns     core, slots, counters and interrupt causes. Forces the clock switch to clk_full.
rst_cfg_n   200 ns     register block. Clears CTRL.ENABLE.
rst_fab_n   30 ns      the fabric stages
==========  =========  ===================================================================================

All three are active low, asserted asynchronously and released through synchronizers inside the block, so the chip
needs no synchronizer of its own. The minimum lengths hold with clk_full and clk_hold running.

Power-up order:

#. Start clk_full, clk_hold and clk_fab, and hold rst_core_n, rst_cfg_n and rst_fab_n low.
#. Keep them low for at least 200 ns after both oscillators are stable. rst_fab_n needs 30 ns of clk_fab. Until the
   core reset has moved the clock switch to clk_full, clk_core_out can carry short pulses, so the neighbours that run
   from it must be held in reset for this time too.
#. Release the resets in any order.
#. The drive-port switch answers the flush request (see Flush). With no reads outstanding it can raise
   cpl_flush_done at once.
#. Firmware loads MEMBER[], COEF[] and IRQ_ENABLE, then sets CTRL.ENABLE.

Each reset can also be used alone. rst_core_n alone recovers from a fault on the drive-port side, for example a member
read that never returns. The host must then discard a sector that was cut off without recon_tlast. rst_cfg_n alone
restores the registers while slots in flight finish. The register bus master must be reset at the same time, and
firmware then reloads the tables and sets CTRL.ENABLE. rst_fab_n alone clears the fabric stages and touches nothing
else.


Flush
=====

After every core reset the block raises ``cmd_flush``. While it is high the block sends no command and accepts and
discards every completion beat. The drive-port switch must:

* raise ``cpl_flush_done`` once every read that it took from the block before cmd_flush rose has been returned or
  dropped,
* hold cpl_flush_done high until cmd_flush falls, then lower it at the first rising edge at which it samples
  cmd_flush low, before the block can send its next command,
* keep returning or dropping beats while cmd_flush is high, without waiting for the flush to end.

cmd_flush falls one cycle after the block samples cpl_flush_done high, and normal operation resumes. A switch that
raises cpl_flush_done too early lets beats of old reads reach new slots.


Power
=====

The block's supply pins are TopMetal1 stripes running north-south over the whole core height. They are 3.2 um wide
and come in VDD and VSS pairs, 4.0 um apart, at a pitch of 151.2 um. The SRAM array supply is joined to VDD inside the
block. The block uses no TopMetal2.

The chip is assumed to run TopMetal2 straps east-west over the block at a pitch of 100 um. The crossings of those
straps with the TopMetal1 supply pins are the feed points, and the block's static drop is signed off from them. The
block keeps its own drop within 3% of the supply on each rail at the power of the sustained workload (about 100 mW,
estimate). The chip's drop down to the feed points adds to it, so the chip must budget its own share and supply the
feed points within it. A wider strap pitch than 100 um would need the block's drop to be checked again.

Other chip nets may be routed on TopMetal2 over the block between the straps.


Pins
====

=====  =========  ===========================================================================================
Edge   Layer      Ports
=====  =========  ===========================================================================================
west   Metal3     desc_*, axil_*, cfg_irq and cfg_phase in the north part, then recon_tdata[63:0] and
                  recon_tdata[127:64] level with the two datapath corridors, with the other recon_* ports
                  between the corridors
east   Metal3     cmd_* in the north part, then cpl_tdata[63:0] and cpl_tdata[127:64] level with the two
                  corridors, with the other cpl_* ports and cpl_flush_done between the corridors
north  Metal2     fab_in_data[143:0] in a region of 150 um centred on the spine between the macro columns
south  Metal2     fab_out_data[143:0] in the matching region, with clk_full, clk_hold, clk_fab, clk_scan,
                  clk_core_out, the resets, hold_req and hold_ack in 60 um west of it, and test_mode,
                  scan_en, scan_in and scan_out in 60 um east of it
=====  =========  ===========================================================================================

The exact order is delivered as the pin order file. The fabric bus must reach fab_in_data within 5.0 ns of its
clk_fab edge and is passed on in exactly two clk_fab cycles, since the block is its only route.

Every input is characterized for a drive of sg13g2_buf_4 and every output for a load of 10 fF. Port budgets are
shares of the clock period, so they scale with the core clock in the hold mode.


Scan
====

The block has eight scan chains from scan_in[i] to scan_out[i]. Chain 7 holds the 288 fabric registers, and chains 0
to 6 hold the core and register block flip-flops in seven strips of nearly equal length. The chain lengths and the
registers left off the chains are given in the Crocus-DRE specification, section Scan. With test_mode at 1 every
tree runs from clk_scan at 25 MHz, and with scan_en at 1 the chains shift. In functional operation test_mode and
scan_en must be 0.


Hand-off views
==============

The Makefile builds every view from a clean checkout of the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - full layout of crocus_dre, with the SRAM macros
   * - LEF
     - abstract with pins, blockages up to TopMetal1 and the TopMetal1 supply pins
   * - netlist
     - routed Verilog netlist
   * - Liberty
     - timing models for the full, hold and shift modes at the slow, typical and fast corners
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the full, hold and shift modes, with test_mode and scan_en set by case analysis
   * - pin order
     - the side, layer and order of every pin
