========================
Crocus-DRE design review
========================

The plan was reviewed against the block specification before any design work, by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. The review recomputed and confirmed the
reconstruction for single and double loss with the reset member table, forwarding at distances 1 to 4, 224 read-port
cycles per sector, the drain latency of 7 cycles, about 1.9 ns of slack on the SRAM read at the slow corner with the
early SRAM clock, and a static drop well under 3% at about 100 mW. It found faults 1 to 9. A second review of the
revised plan found faults 10 to 13. A review of the signed-off layout found fault 14, and a review and a Murphi model of the clock switch
that fixes it found faults 15 and 16. The worst paths of two layouts of that design gave fault 17. A review of release 1.0's hand-off found faults 18 to 23.
Faults 25 to 27 were found in release 1.1.
Every fault below except faults 16, 21 and 23 is fixed in the Crocus-DRE specification. Fault 16 is kept as a stated
limitation, and faults 21 and 23 stay open.

Tests named in the last column are runs of the top-level testbench (bench runs) or the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A change of hold_req during a switch turns both enables on. With hold_req high from 1 to 26 ns, the full side
       enables again at 46.8 ns while the hold side enables at 55 ns, and the switched clock has a low phase of
       1.175 ns.
     - serious
     - The sides pass a turn: a side enables only while it has the turn and sees the other side's enable off, and
       gives up the turn in the same edge that drops its enable, so a started switch always completes (see row 14
       for the select register that this first fix used).
     - switch netlist simulation with hold_req pulses of 1 to 150 ns at random phases, asserting that both enables
       are never on together and no phase is under 4.25 ns. Bench run switch. Murphi model clock_switch.
   * - 2
     - The 4.25 ns pulse limit is only 5 ps below half a clk_full period (4.255 ns). Unequal rise and fall delays of
       the port buffer (35 ps on sg13g2_buf_4 at slow) or of an AND-OR or mux2 (18 to 82 ps) shorten one phase in
       every full-rate cycle of a delay-annotated simulation.
     - serious
     - The paths from the clock ports to the switch output are matched inverting stages with equal loads, kept
       dont_touch and sized for at most 5 ps of distortion at every corner.
     - switch netlist simulation without delays and with SDF at slow, typical and fast, reporting the shortest
       high and low phase: on the routed layout of runs record signoff-6, with the wires' delays from the views'
       SPEF, 4.260 / 4.250 ns at slow, 4.258 / 4.252 ns at typical and 4.257 / 4.253 ns at fast.
   * - 3
     - rst_core_n released through a clk_core synchronizer deadlocks, because resetting the switch stops clk_core
       and the synchronizer gets no edge. Applied directly to the enable registers instead, a reset 1 ns after a
       clk_full rising edge cuts a 1.5 ns pulse.
     - serious
     - Each side of the switch is reset through its own synchronizer in clk_full or clk_hold, at its own edges, and
       the switch is forced to clk_full. clk_core and clk_cfg run on through a core reset.
     - four-state reset simulation with rst_core_n at its minimum length in each phase of clk_full, checking that
       clk_core restarts, no pulse is short and a register read during the core reset completes. Bench run resets.
   * - 4
     - The readout checked for buffer room once and then sent 32 reads. With recon_tready low from cycle 7, words
       0 to 5 fill the six entries by cycle 12 and words 6 to 31 are lost.
     - serious
     - One credit per buffer entry, taken by each readout read and returned by each transfer on recon_*. Without a
       credit the read port goes back to ingest.
     - bench run backpressure, with recon_tready low for 40 cycles from a sector's first word and random
       backpressure after, and an assertion that the buffer never overflows.
   * - 5
     - rst_cfg_n changes the member table under a slot in flight. With c\ :sub:`2` loaded as 0x1D, beats 0 to 15 of
       member 2 are scaled by 0x1D and beats 16 to 31 by the reset value 0x04, and half the sector is wrong with no
       error.
     - serious
     - The core works from its own copy of the member table, loaded only while no slot is allocated and the
       register block is out of reset. No slot is allocated while the register block is in reset.
     - bench run resets, with a non-default table and rst_cfg_n at its minimum length in every cycle of one slot's
       ingest. Bench run backtoback, with the table rewritten mid-slot. Both are checked against the model with the
       old table.
   * - 6
     - The slot context was reused before the last words were rebuilt. Freed when the read of word 31 is sampled and
       allocated again one cycle later, slot 3 takes the next descriptor's a, b and tag while words 30 and 31 are
       still in A, X and reconstruct. Two complete slots read back to back mix coefficients the same way.
     - serious
     - The readout copies a, b and the tag and carries them with every word, the output buffer stores the tag and
       last flag beside the data, and the slot is freed when its last word enters the output buffer.
     - bench run backtoback, with the descriptor queue kept full, a different coefficient set and tag on every
       descriptor and completions spread over all 16 slots, every word and recon_tuser checked. Bench run workload.
   * - 7
     - Macro rows 2 and 3 cannot abut. The macro has 906 Metal2 shapes ending 0.03 um inside its pinless edge, so a
       mirrored neighbour puts them 0.06 um apart against the 0.21 um Metal2 spacing, and NWell shapes reach that edge
       too.
     - serious
     - A 5 um gap between rows 2 and 3 under a placement blockage.
     - kit DRC on the GDS of the placed macros at the first floorplan. Floorplan check of the smallest
       macro-to-macro distance.
   * - 8
     - One-cycle core events are lost at registers on clk_cfg, which sees every other clk_core edge. Sectors retire
       every 224 cycles, an even number, so a sector counter sees every sector or none.
     - moderate
     - Events are counted and latched on clk_core, and the register block reads them over the timed 2:1 paths. A
       clear from the register block is applied in exactly one clk_core cycle.
     - bench run events, with two retirements and two errors an odd number of cycles apart, counters and causes
       checked against the model.
   * - 9
     - The 144 fabric pins do not fit the 70 um spine. At two Metal2 tracks (0.96 um) each they need 138 um, and the
       south edge carries 27 more pins beside them.
     - moderate
     - Each fabric bus has a pin region of about 150 um centred on the spine, and the north and south margins fan
       the bits into the spine.
     - pin placement on the first floorplan. Floorplan check of pin sides. Bench run fabric.
   * - 10
     - After a core reset, completions of reads sent before the reset were taken as data for new slots. A slot
       with reads outstanding is reset, the next descriptor gets the same slot number, and the old beats are added
       into its banks.
     - serious
     - Flush handshake. rst_core_n sets cmd_flush, which stops allocation and discards every beat, until the
       drive-port switch answers with cpl_flush_done once every earlier read has returned or been dropped.
     - bench run resets, with rst_core_n in mid-traffic, reads outstanding and their beats returned after the
       release. Bench run resets_together. Four-state reset simulation.
   * - 11
     - The west and east neighbours must be synchronous to clk_core at both rates and through every switch, but the
       block did not output clk_core. A neighbour on clk_full loses every transfer timing in the hold mode and during
       a switch.
     - serious
     - Output port clk_core_out, taken from the core clock tree through a clock buffer.
     - bench run switch, with every stream driven and sampled on clk_core_out. Pin placement.
   * - 12
     - Descriptors queued during a register reset were rebuilt with the reset coefficients. A descriptor for set 3
       waiting in the queue is allocated right after rst_cfg_n rises and gets A = 1, B = 0 instead of the values that
       firmware had loaded, with no error.
     - serious
     - CTRL.ENABLE, cleared by rst_cfg_n. The sequencer allocates only while it is 1, so queued descriptors wait
       until firmware has reloaded the tables and set it.
     - bench run resets, with descriptors queued during rst_cfg_n and a check that no slot is allocated before
       CTRL.ENABLE is set again.
   * - 13
     - An asynchronous rst_cfg_n could reset the coefficient sets in the cycle in which the sequencer copied them
       into a slot being allocated, leaving a mix of old and reset values or an unsettled value in the slot.
     - serious
     - rst_cfg_n is synchronized into clk_core. Allocation and the member-table copy stop first, and the register
       block is reset one clk_core cycle later, with clk_cfg stopped.
     - bench run resets, with rst_cfg_n at its minimum length in every cycle of an allocation. Bench run
       resets_together. Four-state reset simulation.
   * - 14
     - A switch counted from the select register missed six clk_hold cycles from hold_req. With the core on
       clk_hold, hold_req falls: two core cycles of the hold_req synchronizer, one of the select register, two
       clk_hold cycles for the hold side to see it and half a cycle to drop its enable, then the full side's
       synchronizer and enable. Bench run switch measured 132.9 ns from hold_req; its limit, six clk_hold cycles
       plus six cycles of the old source, passed it.
     - serious
     - The select register is removed. Each side synchronizes hold_req in its own clock, and the sides pass a turn
       (row 1). A core reset forces the switch to clk_full by a four-phase handshake between the sides, which keeps
       fault 3's hand-over and brings the tokens to a known state. Without metastability a switch takes at most
       81.3 ns to clk_hold and 75.5 ns to clk_full from hold_req, and 109.8 and 104 ns with one more period for
       each synchronizer.
     - bench run switch, with a limit of 120 ns from the edge of hold_req for every switch that a core reset did
       not start; switch netlist simulation counted from hold_req, without delays and with SDF at slow, typical
       and fast, with hold_req pulses of 1 to 150 ns; core reset and four-state simulations; Murphi model
       clock_switch.
   * - 15
     - A core reset released and asserted again within a few tens of nanoseconds turns both enables on. hold_req is
       high; rst_core_n is low from 1000 to 1300 ns and again from 1310 to 1325 ns. The hold side lowers
       hold_force_req at 1330 ns, raises it again at 1350 ns while the full side's acknowledge of the first reset is
       still high, takes that acknowledge for the answer and lowers it at 1370 ns; at 1390 ns it sees the
       acknowledge low between the two requests and turns en_hold on, while the full side, forced by the second
       request, has en_full on: a low phase of 1.1 ns.
     - serious against fault 1's guarantee, although the second reset is shorter than the minimum length
     - The hold side stays forced for two of its cycles after it lowers hold_force_req, so that the acknowledge it
       then reads was sampled after the full side had seen the fall and any pulse before it.
     - core reset simulation with 200 short second resets (released for 1 to 40 ns, then low for 4 to 40 ns), which
       failed before the fix; Murphi model clock_switch with the clocks' ratio.
   * - 16
     - A switch to clk_hold asked right after a core reset waits for the forcing handshake. hold_req rises at the
       release of a 200 ns reset. With the release just before a clk_hold rising edge the switch completes 100.1 ns
       later without metastability and 160.1 ns later with every synchronizer one period late. With the release just
       after one it completes 120 and 180 ns later, up to nine clk_hold cycles from hold_req against six.
     - medium
     - Open. The design is kept, since the handshake must end before the hold side may run. The specification states
       the case as a known limitation against the limit of six clk_hold cycles from hold_req. A switch asked up to
       about 120 ns after the release, without metastability, is counted from it with a limit of ten clk_hold cycles,
       and a later one is an ordinary switch.
     - bench run switch, which raises hold_req with the release of four core resets, the first 1 ps after a clk_hold
       rising edge, and prints FIGURE switch_after_reset_from_hold_req_max_ns (119.999 ns on the RTL of release
       1.0); the figure with metastability is counted, not simulated. Bench runs switch and resets count the switch
       from the release with the limit of ten clk_hold cycles.
   * - 17
     - The completion head's member select crosses the macro field through a decoder and its fan-out tree. In the
       layout of runs record signoff-5, u_cpl_in.head_member[1] to u_readout.ro_b[6] met setup by 0.007 ns at slow
       (the readout start through slot_completing); in the flow of commit 04062bb, u_cpl_in.head_member[0] to
       u_slice3.r_addr[3] missed by 0.179 ns: a 2-to-8 decoder and six buffers (3.4 ns) ahead of the 128-way beat
       counter lookup and the op address mux (3.5 ns), then the wire to the slice.
     - serious (setup at slow)
     - The head's slot and member are also held decoded, in registers loaded with them, and every lookup by the
       head (beat counter, member state of each slot, the member's coefficient and parity flag) is an AND-OR of
       these. No cycle or function changes: the drain latency stays 7 cycles.
     - bench (every run), coverage and mutants; whole flow and signoff of the change.
   * - 18
     - The flow, sign-off, the views and the clock report timed with the ORFS platform's copy of the standard-cell
       Liberty (revision 0.1.3), while the kit's current views are revision 0.1.4, a new characterization. Release
       1.0's layout, +0.070 ns of setup at slow with 0.1.3, reads -0.049 ns with 0.1.4 (runs record kit-views-1).
     - serious
     - Every reader of standard-cell timing uses the kit's 0.1.4 files: synthesis, the flow's corners, a
       [[corner]] with the kit's lib for each of sign-off's three corners, the views and their checks, the clock
       report and the delay files.
     - runs record kit-views-1 (release 1.0 read with 0.1.4); the whole flow and sign-off of release 1.1.
   * - 19
     - Timing was closed by the repair on the routed database. The estimates before routing took the platform's
       wire parasitics, about 1.18 times less capacitance than sign-off extracts at slow, and nothing was repaired
       after global routing: release 1.0's routed database read -1.118 ns (TNS -14.31 ns) at slow before that
       repair, which added 142 cells and buffered SRAM outputs for capacitance.
     - serious
     - Every estimate takes wire parasitics scaled to sign-off's slow extraction (measured on release 1.0's layout),
       slew, capacitance, setup and hold are repaired after global routing, and repair before routing buffers every
       net from 75% of its capacitance limit, which covers the SRAM outputs' 64 fF. Not all of it holds: the
       routed repair still buffered SRAM outputs whose routed load passed that bar (12 in runs record signoff-8,
       3 in signoff-9) and added hold buffers at fast (55 in signoff-8, 24 in signoff-9).
     - slack on the tree and global-route estimates (own checks), against the routed figures before and after the
       repair on the routed database and sign-off's (runs records signoff-7 to signoff-9). signoff-8 at slow:
       +0.202 ns after the tree, +0.205 ns after global route, -0.098 ns routed before the repair (one endpoint,
       mended by one resize), +0.228 ns at sign-off; signoff-9: +0.157, +0.103, +0.216 ns routed before the
       repair, +0.271 ns after it.
   * - 20
     - The repair on the routed database moved a synchronizer's first stage onto its second stage's clock leaf and
       hung another register where the first stage had been, without a check of that register's new arrival. It
       hid a hold miss that the tree made: -0.208 ns at fast between the stages of u_cfg_reset (runs record
       detailed-route-1), which the tree had put on opposite halves of the die.
     - serious
     - Each synchronizer on a tree gets its own leaf buffer before the tree is built, placed with both stages, and
       the post-route move is deleted. No clock net changes after routing. The tree builder hangs those buffers high
       on the tree (0.6 to 0.8 ns early in runs record signoff-7), so the balancing step adds delay cells after each
       to its tree's register mean.
     - the tree stage stops on a pair on two nets; the clock report checks every synchronizer on the final layout
       (seen to fail on release 1.0's tree stage, four pairs apart) and the core skew. In runs record signoff-8
       (commit 9bf0ee5) the clock report passed 102 of 102 items: 15 of 15 synchronizers on one net, core skew
       0.437 ns at slow (0.961 ns in signoff-7); in signoff-9, 102 of 102 and 0.410 ns.
   * - 21
     - The SRAM clock advance, which the read path and the DIN hold rely on, was set by nothing: the tree builder's
       macro clustering gave 1.4 to 1.7 ns in one tree (runs record clock-tree-1) and 0.78 to 0.87 ns in
       release 1.0, and the clock report gave it no limit.
     - medium
     - The SRAM clock pins have their own branch, whose root the balancing step puts on the trunk with delay cells
       for 0.8 ns ahead of the core register mean. The tree stage stops outside 0.70 to 0.95 ns at slow. The
       estimates that the balance works on take clock wires at 0.6 times the signal wires' resistance, measured on
       signoff-7's routed layout (the register mean had read 0.25 ns and the advance 0.13 ns high).
     - clock report, every mode, limits 0.70 to 0.95 ns at slow and 0.30 to 0.45 ns at fast (seen to fail with
       tightened bands). In runs record signoff-7 the branch set to 0.770 ns on the tree's estimates read 0.63 ns
       routed (0.29 ns at fast), and the report failed; with the clock wire calibration, runs record signoff-8 set
       0.790 ns on estimates and read 0.729 to 0.746 ns routed at slow, 0.326 to 0.336 ns at fast; signoff-9 read
       0.726 to 0.738 ns and 0.325 to 0.335 ns.
   * - 22
     - Synthesis merged the completion front's read-address register into slice 3's equal copy, so the forwarding
       compare read the address across the macro field: the worst setup path of release 1.0, u_slice3.r_addr[8] to
       u_cpl_in.op_use_old, +0.070 ns at slow.
     - serious (setup at slow)
     - The completion front's register is kept in synthesis, as the slices' copies already were.
     - own check of the synthesized netlist for all five copies (seen to fail on release 1.0's netlist).
   * - 23
     - The core test multiplexer (sg13g2_mux2_2) behind the switch adds 47.6 ps of rise and fall difference at slow,
       so the core registers see a shortest low phase of 4.160 ns at slow and clk_core_out 4.197 ns, while the
       switch output gives 4.250 ns (switch netlist simulation with SDF on release 1.0's layout).
     - medium
     - Open. A NOR-NOR stage in place of the multiplexer was estimated, from the kit's Liberty and release 1.0's
       wires, to remove the multiplexer's part at the root buffer (-7.7 ps against +54.2 ps at slow), for about
       4.222 ns at the registers and 4.251 / 4.259 ns at clk_core_out; it was not built. The tree itself adds 22 to
       35 ps at slow, so no stage in place of the multiplexer brings the register pins to 4.25 ns.
     - switch netlist simulation with SDF, which reports the shortest phases at the switch output, the multiplexer,
       30 sampled registers and clk_core_out at three corners.
   * - 24
     - The hand-off Liberty models give each output one clock-to-output time, the latest. With the kit's Liberty
       0.1.4, whose input pins carry real capacitance ranges, flat timing gives earliest output times 40 to 85 ps
       earlier at slow and 25 to 49 ps at fast than the model (runs record views-3; within 2.5 ps with 0.1.3 in
       runs record views-2). A chip closing hold on paths from the block's outputs with the model would read that
       much hold margin that is not there.
     - medium (hold at the chip level)
     - Open. Not fixed in release 1.1: the models would need the earliest times as their own arcs or tables, or
       the integration notes a hold margin on the block's outputs.
     - scripts/check_views_arcs.tcl with scripts/views_arcs_table.py, Liberty against flat timing at three
       corners.
   * - 25
     - A side of the clock switch that received the turn while its synchronized hold_req asked for the other source
       passed it straight back without turning its enable on. While hold_req changed faster than the turn crossed,
       neither enable came on: with hold_req toggling every 30 ns the core clock had no edge for 870 ns, and a 210 ns
       rst_cfg_n inside that time never reached the register block. A pulse and a new rise 37 ns later stopped it for
       111 ns.
     - serious
     - A side that has the turn and sees the other enable off turns its enable on whatever hold_req says, and passes
       the turn only at a falling edge at which its enable is on, so every started switch ends with a rising edge of
       the new source and every gap of the core clock is one switch's. Two consecutive intervals between core clock
       edges can then last 130 ns with metastability (a switch each way), so rst_cfg_n's minimum, four clk_core
       edges, is 260 ns.
     - bench run switch: a pulse and a new rise, 264 pulse and rise combinations, a 30 ns toggle train and the
       train with rst_cfg_n low for 260 ns; no interval between clk_core_out edges over 85 ns in any run (failed on
       the RTL of release 1.1). Murphi model clock_switch, invariants "switch completes" and "forced switch
       completes".
   * - 26
     - The core reset was asserted without a clock and cleared the registers that drive recon_*, cmd_*, desc_ready
       and cpl_tready, and the STATUS, IRQ_STATUS and counter registers that clk_cfg samples, at an arbitrary time
       through its buffer tree. A neighbour sampling at that moment could take recon_tvalid and recon_tlast with a
       partly cleared word, or cmd_valid with cmd_flush, and a read could return a mix of old and reset bits.
       rst_fab_n did the same to fab_out_data.
     - serious
     - Both resets are asserted and released through two-stage synchronizers without an asynchronous clear, so
       every cleared register changes after an edge of its own clock. The registers that reach an output or a
       clk_cfg register get their own reset branch from the synchronizer, so that the paths through their clear
       pins fit in the cycle.
     - bench runs resets and fabric (every output on clk_core, clk_cfg and clk_fab changes only at a rising edge of
       its clock; reads whose data is taken at the first clk_cfg edge after the fall; failed on the RTL of release
       1.1); own check scripts/reset_paths.tcl at three corners in the full and hold modes, with clear arcs on.
   * - 27
     - The tree stage lifted the dont_touch mark from every register and gave it back only to the clk_cfg gate and
       the clk_core_out buffer, so the switch's enable registers stayed unmarked after the tree.
     - low
     - The tree stage marks the registers that drive the switch's gating NANDs again.
     - the tree stage stops if either NAND is not driven by one register.
