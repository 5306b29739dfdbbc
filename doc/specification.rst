========================
Crocus-DRE specification
========================

Crocus-DRE rebuilds the sectors of a lost RAID-6 member from the surviving members of its stripe. It is the
degraded-read engine of a flight-recorder array controller and is built as one flat block, ``crocus_dre``, in IHP
SG13G2 at 117.5 MHz. Host read descriptors enter on the west edge and member read commands leave on the east edge.
The returned member data is accumulated into P and Q syndromes held in eight two-port SRAM macros, and the rebuilt
sector leaves on the west edge in host order. The block keeps running at 50 MHz from a hold-up oscillator after a
power failure, so that reconstructions in flight can finish on the hold-up capacitors.

Every port, register and data format is specified in the Crocus-DRE interface specification. This document gives the
design behind them, with its floorplan, clocking and budgets.


Function
========

Stripes and syndromes
---------------------

A stripe has up to eight members, numbered 0 to 7. Each member m has a Q coefficient c\ :sub:`m` and a P enable
p\ :sub:`m` in the member table. The reset values describe the usual layout, in which members 0 to 5 hold data with
c\ :sub:`m` = g\ :sup:`m` and p\ :sub:`m` = 1, member 6 holds P and member 7 holds Q. Here g = 0x02 in GF(2\ :sup:`8`)
with the polynomial 0x11D. Firmware can load any other table.

Each data byte D returned by member m adds p\ :sub:`m`\ ·D to the P syndrome and c\ :sub:`m`\ ·D to the Q syndrome of
the same byte position. Once every surviving member has been read, each output byte is a·P xor b·Q. The pair (a, b)
comes from one of 16 coefficient sets, which firmware loads for each pattern of lost members. The exact arithmetic is
given in the interface specification, section Arithmetic.

Data flow
---------

A host descriptor names a stripe sector, the members to read, a coefficient set and a host tag. The sequencer
allocates one of 16 sector slots to it, takes a snapshot of the set's a and b and of the tag, and sends one member
read command for each surviving member in ascending member order. The drive-port switch returns each member read as
32 beats of 128 bits on the completion stream, tagged by slot and member. Beats of different reads interleave in any
order.

Each beat is scaled by its member's coefficient and added into the P and Q banks by read-modify-write. Each bank is
four macros wide, so one bank word holds one 16-byte beat. The word for beat k of slot s is {s, k}, which gives each
slot exactly 32 words and each bank exactly 512. Flop bitmaps record which members have finished and which words have
been written.

A slot is complete when every surviving member has finished. The readout takes complete slots in allocation order,
which is host order, and reads the 32 words of each from both banks. It rebuilds each byte as a·P xor b·Q and passes
the words to a six-entry output buffer in front of the reconstructed stream. The slot is freed when its last word
enters the buffer.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 48 12

   * - Unit
     - Module
     - Work
     - Cells (estimate)
   * - register block
     - ``dre_regs``
     - AXI4-Lite slave on clk_cfg, control, status, member table, 16 coefficient sets, interrupt enables
     - 1,600
   * - event counters
     - ``dre_events``
     - sector, error and stall counters and interrupt causes, kept on clk_core
     - 400
   * - descriptor input
     - ``dre_desc_in``
     - input register, four-entry queue, descriptor checks
     - 800
   * - sequencer
     - ``dre_sequencer``
     - slot allocation, member commands, retire queue with a, b and tag, flush, core copy of the member table
     - 2,300
   * - completion front
     - ``dre_cpl_in``
     - skid buffer, T stage, 128 beat counters, 16 x 8 member-done bitmap, 16 x 32 word-arrival bitmap, protocol
       checks, forwarding selects, read-port arbitration
     - 5,100
   * - bank slice (four)
     - ``dre_slice``
     - 32 bits of the P and Q read-modify-write with forwarding, four ingest multipliers, four reconstruct columns with
       their own copy of a, b and the half select, two SRAM wrappers
     - 4 x 2,300
   * - readout
     - ``dre_readout``
     - head-slot selection, word counter, issue registers, output credits, tag and flags carried to W
     - 600
   * - output buffer
     - ``dre_out_buf``
     - six-entry shift register whose head drives recon_*
     - 1,200
   * - fabric stages
     - ``dre_fabric_stage``
     - two 144-bit stages on clk_fab
     - 300
   * - clocks and resets
     - ``dre_clock_switch``, ``dre_clock_mux``, ``dre_clock_gate``, ``dre_clock_buf``, ``dre_sync``,
       ``dre_reset_sync``
     - clock switch, test clock muxes, clk_cfg gate, forwarded clock, synchronizers
     - 100

The estimates add up to about 21,600 synthesized cells, of which about 6,400 are flip-flops, and placement repair,
hold buffers at the SRAM inputs, tie cells and the clock tree were to bring this to about 30,000 placed cells. The
estimate was low; Size from synthesis gives the corrected plan. The GF(2\ :sup:`8`)
multiplier (``dre_gf_mul``) and the SRAM wrapper (``dre_sram_2p``) are used inside the slices.

The SRAM is RM_IHPSG13_2P_512x32_c2_bm_bist. Macro k of a bank holds bits [32k+31:32k] of every word, that is bytes
4k to 4k+3. Port A writes and port B reads. The bit masks are tied high, the BIST inputs are tied low, and A_DLY and
B_DLY are tied high as the macro's datasheet requires.

Each slice holds two SRAM wrappers, ``bank_p`` and ``bank_q``, and each wrapper holds one macro named ``memory``. The
eight macros are therefore ``u_slice0/bank_p/memory`` to ``u_slice3/bank_q/memory``. The wrapper ports are clk,
write_enable, write_address, write_data, read_enable, read_address and read_data. Both macro ports take the core clock.
Port A is enabled only for a write (A_MEN and A_WEN from write_enable, A_REN low) and port B only for a read (B_MEN and
B_REN from read_enable, B_WEN low).

Size from synthesis
-------------------

The estimate in the table of units was low. Synthesis of the full-size RTL gives about twice the estimated number of
cells, and the layout about one and a half times the planned 30,000 placed cells. The estimate is corrected here from
the synthesis report by unit in runs record synthesis-units-1, which also holds a synthesis at RECON_COLUMNS = 8. The
outline was sized from the synthesized netlist (see Outline), but the cell counts of the slices and the regions in
Macro field rest on the estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - Unit
     - Estimate
     - Synthesized, 16 columns
     - Synthesized, 8 columns
     - Where the estimate was low
   * - register block
     - 1,600
     - 2,401
     - 2,385
     - 16 coefficient sets and the member table as flip-flops with their write enables
   * - event counters
     - 400
     - 523
     - 513
     -
   * - descriptor input
     - 800
     - 1,289
     - 1,289
     - four 64-bit queue entries
   * - sequencer
     - 2,300
     - 3,661
     - 3,665
     - retire queue with a, b and tag per slot
   * - completion front
     - 5,100
     - 13,329
     - 13,274
     - 128 beat counters and the two bitmaps with their update and select logic, about 2.6 times the estimate
   * - bank slice, each of four
     - 2,300
     - 3,396 to 3,459
     - 2,677 to 2,751
     - read-modify-write forwarding muxes on 2 x 32 bits
   * - readout
     - 600
     - 331
     - 353
     -
   * - output buffer
     - 1,200
     - 5,616
     - 5,616
     - six 138-bit entries with a shift-or-hold mux each, about 4.7 times the estimate
   * - fabric stages
     - 300
     - 288
     - 288
     -
   * - clocks and resets
     - 100
     - 66
     - 66
     -

The per-unit figures come from the flat synthesis with ABC run once per unit (41,184 cells in all at 16 columns,
38,290 at 8); the flow's flat synthesis of the same RTL gives 42,261 cells, of which 6,734 are flip-flops and 8,928
are buffers that ABC inserts and the floorplan removes, and 39,851 at 8 columns. Going from 16 to 8 columns takes
2,410 cells out of the flat synthesis, about 6% of the block, almost all from the four slices, and raises the cycles
per sector from 224 to 256 (bench run workload with the parameter set to 8). These figures are of the RTL before the
clock switch was changed to count from hold_req, which changed a few dozen cells. The corrected plan is therefore
about 42,300 synthesized cells and, with placement repair, hold buffers, tie cells, scan and the clock tree, about
45,000 placed cells.

Unit connections
----------------

All unit connections are on the core clock except irq_clear, which comes from a clk_cfg register.

.. list-table::
   :header-rows: 1
   :widths: 32 16 18 34

   * - Signals
     - From
     - To
     - Meaning and timing
   * - dq_valid, dq_sector, dq_mask, dq_set, dq_tag
     - descriptor input
     - sequencer
     - head of the descriptor queue
   * - dq_pop
     - sequencer
     - descriptor input
     - the head is allocated a slot in this cycle
   * - desc_error
     - descriptor input
     - event counters
     - pulse in the cycle after the descriptor check
   * - alloc_valid, alloc_slot, alloc_mask
     - sequencer
     - completion front
     - one cycle after dq_pop, clear the slot's state and load its survivor mask
   * - core_member_c, core_member_p
     - sequencer
     - completion front
     - core copy of the member table
   * - flush_busy
     - sequencer
     - completion front
     - equal to cmd_flush
   * - head_valid, head_slot, head_a, head_b, head_tag
     - sequencer
     - readout
     - head of the retire queue
   * - head_pop
     - readout
     - sequencer
     - the readout starts on the head slot in this cycle
   * - ro_issue, ro_slot, ro_word
     - readout
     - completion front
     - issue registers, a readout read in T
   * - slot_complete
     - completion front
     - readout
     - slot completion flags, registered
   * - slot_completing
     - completion front
     - readout
     - the slot whose last beat is in T, whether or not T fires, combinational from the T registers
   * - slot_error
     - completion front
     - readout
     - sector error flags, set at the end of T
   * - cpl_error
     - completion front
     - event counters
     - pulse in the cycle after the T stage of a beat in error
   * - op_valid, op_write, op_addr, op_c, op_p, op_data
     - completion front
     - slices
     - the operation in T, sampled into the R registers
   * - op_use_old, op_use_w, op_use_w2, op_use_w3
     - completion front
     - slices
     - old-value selects of the operation in A, registered at the end of R, sampled into the X registers
   * - ro_a, ro_b, ro_half
     - readout
     - slices
     - coefficients and, at 8 columns, the half of the word, sampled into the R registers with the operation
   * - recon_data
     - slices
     - output buffer
     - rebuilt word, combinational from the W registers
   * - ob_valid, ob_tag, ob_last, ob_err
     - readout
     - output buffer
     - the rebuilt word in W is written into the buffer at the end of the cycle
   * - recon_pop
     - output buffer
     - readout
     - handshake on recon_*, returns a credit
   * - free_valid, free_slot, sector_done
     - readout
     - sequencer, completion front, event counters
     - in the cycle in which word 31 of the slot is in W
   * - irq_clear
     - register block
     - event counters
     - one clk_cfg cycle, applied in the core cycle in which cfg_phase is 0
   * - cfg_hold
     - clock and reset logic
     - sequencer
     - rst_cfg_n synchronized, stops allocation and the member-table copy

Descriptor input and sequencer
------------------------------

The descriptor input takes a descriptor into an input register and checks it in the next cycle. A good descriptor
moves into a four-entry queue, and a descriptor in error is dropped. desc_ready is a register that is high while the
input register and the queue together hold fewer than four descriptors, so the block never holds more than four.

The sequencer allocates a slot to the head of the queue only while the command stream is idle, that is while
cmd_valid is low, so one cycle without a command separates the commands of two descriptors. It takes the
lowest-numbered free slot. The slot number, A and B of the descriptor's coefficient set and the tag go into the retire
queue, a ring of 16 entries with a read and a write pointer. A pop by the readout moves only the read pointer, because
head_pop comes late in the cycle from the readout's issue decision.

The core copy of the member table is loaded from the registers in every cycle in which no slot is allocated and
cfg_hold is low. rst_core_n resets the copy to the reset table given in Stripes and syndromes, and it is loaded again
in the first cycle after the release unless the register block is in reset.

Register block and event counters
---------------------------------

The register block decodes address bits [11:2]. It holds one write address, one write data word and one read
address. A write is performed once its address and data are both held and no write response is pending. A read waits
only for a write that has both halves held, so it never overtakes such a write.

The event counters and the interrupt causes are core registers. A write of 1 to IRQ_STATUS gives irq_clear, a pulse
of one clk_cfg cycle, which spans two core cycles. The event counters apply it only in the core cycle in which
cfg_phase is 0, the first after the clk_cfg edge that launched it, so each clear acts exactly once, and an event in
that cycle keeps its cause set. The stall condition (recon_tvalid high and recon_tready low) is registered before it
is counted, because recon_tready is a port with an input delay of 3.4 ns. STALL_COUNT therefore counts a stall one
cycle later than the other counters count their events.


Read-modify-write pipeline
==========================

Stages
------

Completion beats (ingest) and readout words share one pipeline of five stages. One operation enters the T stage per
cycle, and the readout has priority over ingest, so the T stage is the resource that sets the throughput. Each slice
keeps its own copy of the data registers, and the controls are broadcast from the completion front one stage ahead of
use.

For an ingest beat accepted on the completion stream in cycle 0, the stages fall in these cycles:

=====  =====  ==========================================================================================
Cycle  Stage  Work
=====  =====  ==========================================================================================
1      T      tag decode, beat counter, member coefficient, address into the register beside each macro
2      R      read port samples the address at the end of the cycle, data scaled by c\ :sub:`m`, word-arrival
              bit read and set, forwarding compares
3      A      SRAM access, DOUT into the old-value register
4      X      new value = (first arrival ? 0 : forwarded or old value) xor contribution, into W
5      W      write port samples W at the end of the cycle, copies kept in W2 and W3
=====  =====  ==========================================================================================

The read address is sampled at the end of R and the write at the end of W, so the read-modify-write turn is exactly
three cycles. Every operation reads both banks, and only ingest operations write.

Completion front
----------------

The completion port feeds a head register, which holds the beat in T, and one skid entry behind it. The head fires
in every cycle in which the readout does not issue. cpl_tready is a register that is high when the skid entry will be
empty in the next cycle. While the head waits for a readout read, one more beat is taken into the skid entry and
cpl_tready then falls. cpl_tready is low in reset and in the first cycle after the core leaves reset. During a flush
every beat is taken and dropped at the port, so it never reaches the head register.

A beat in T is checked in this order:

#. the slot is allocated,
#. the member is in the slot's survivor mask,
#. the member's read has not finished.

A beat that fails a check is dropped and does not reach the banks. A beat that passes all three is used and written,
even when its cpl_tlast comes early or is missing on beat 31. Each beat in error gives one cpl_error pulse, in the
cycle after its T stage, however many rules it breaks. A used beat with an early cpl_tlast sets the slot's sector
error flag at the end of its T stage. The flag is final from the cycle after the T stage of the beat that completes
the slot until the slot is freed, and the readout samples it with each word in T.

Each of the 128 beat counters increments in place when a beat of its slot and member is used. The only lookup through
all of them in T is the count of the beat in T, which gives the word address. The head holds its slot both as a number
and decoded, and its member decoded only, so that this lookup, each slot's member state and the member's coefficient are
AND-OR selections with no decoder and fan-out tree between the head registers and the paths that cross the macro field
(design review fault 17). The checks for an early and a missing
cpl_tlast are made in each slot from its own eight counters, and cpl_error is formed from the result of the slot that
the beat names.

Each slot has a register, last_member, that marks the one member still outstanding. It is loaded at allocation when
the survivor mask has a single member, and otherwise when a member's read ends and leaves exactly one other member
unfinished. A slot completes when the beat that ends its last member fires in T, so completion needs no count of the
finished members. The completion front gives the readout two views of this. slot_complete is the registered
completion flag, and slot_completing marks the slot whose last beat is in T, whether or not T fires in that cycle.

Forwarding
----------

A beat that reaches the same word within three cycles of an earlier beat would read a stale value from the macro. The
X stage therefore takes the newest value from the write register or its delayed copies. With d the number of cycles
between the two beats' T stages, the younger beat in X finds the older value as follows.

==========  ==========================================================================  ======
Distance    Older value when the younger beat is in X                                   Source
==========  ==========================================================================  ======
1           in W, not yet written                                                       W
2           written at the end of the previous cycle, read too early to see it          W2
3           written in the same cycle as the read, which the macro leaves undefined     W3
4 or more   written before the read is sampled                                          SRAM
==========  ==========================================================================  ======

The selects are decoded in R, from the addresses of the operations in R, A, X and W. A write in A, X or W is one, two
or three cycles ahead of the operation in R, so it is in W, W2 or W3 when that operation reaches X, and the nearest
source wins when several match. The completion front registers the selects (op_use_old, op_use_w, op_use_w2 and
op_use_w3) at the end of R, and they reach the slices while the operation is in A, one stage ahead of use. The path in
X is then one multiplexer and one XOR per bit, local to each slice. Decoding in R keeps the beat counter lookup of T
apart from the long wires to the corridors. Only ingest writes are forwarding sources. Readout reads take forwarded
values too, but write nothing.

The selects are gated by the valid flag of the operation in R, so a slice takes the read port's old value only for a
valid operation. The macro's read data is unknown until its first read, and without the gate a four-state simulation
of the scan-stitched netlist showed scan_out unknown for one cycle after reset.

Word-arrival bit
----------------

The banks are never cleared. Instead, a word's arrival bit is set when the first beat for it passes R, and that first
beat treats the old value as zero, because none of its selects is set. The bit is read and set in the same stage, so
a beat to the same word one cycle behind already finds it set. A readout read of a word whose bit is still clear
returns zero for P and Q. The bitmaps and beat counters of a slot are cleared when the slot is allocated.

Readout
-------

The readout starts on the head slot of the retire queue as soon as that slot is complete and a credit is free. A slot
counts as complete when its slot_complete flag is set, or when slot_completing is set and the readout's own issue
register is low. T does not fire for ingest in a cycle in which the readout issues, so the beat in T completes the
slot only when the issue register is low, and applying that gate in the readout keeps the path from the issue
register out of the completion front. The readout therefore decides to issue word 0 in the cycle in which the slot's
last beat passes T, and its issue register is high with word 0 one cycle later.

At the start of a slot the readout copies the slot's a, b and tag into its issue registers. Each slice samples a, b and the
half select (ro_a, ro_b and ro_half) with the operation and carries its own copy through R, A and X to W, so the
reconstruct columns read only registers in their own corridor. The readout carries the tag, the last-word flag and the
sector error flag, sampled when the word is in T, through the same stages. The reconstruct columns work
combinationally on the W registers, and the output buffer stores the tag, the last-word flag and the sector error flag
beside the data. Back-to-back readouts of two slots therefore never mix coefficients or tags. The slot returns to the
free list when its word 31 enters the output buffer.

Output credits
--------------

The readout holds one credit for each of the six output buffer entries. A readout read takes a credit and a handshake
on the reconstructed stream returns one. A word whose read is in T in cycle n appears at the buffer head in cycle
n + 5, so the loop from one issue decision to the next use of the same credit is six cycles long. A credit returned in
a cycle is spent by the issue decision of that same cycle. Six credits then sustain one word per cycle, whereas a
credit usable only in the next cycle would give six words in seven cycles. recon_tready therefore runs through the
issue decision into the issue registers within the cycle, after its input delay of 3.4 ns at full rate, and that path
is timed like any other.

When no credit is left, the readout leaves the read port to ingest until a credit returns. Output backpressure
therefore never drops a word and never stops ingest.

Output buffer
-------------

The output buffer is a shift register of six entries, each holding a word, its tag, its last-word flag and its sector
error flag. Entry 0 is the head. It drives recon_tdata, recon_tlast and recon_tuser straight from its flip-flops, and
recon_tvalid is its occupancy flag. A handshake on the reconstructed stream moves every entry down by one, and a word
from W is written into the lowest entry that is free after that move. A word written at the end of cycle n into an
empty buffer is on recon_* in cycle n + 1, without a combinational path from the reconstruct columns to the ports.

Latency
-------

The latency is counted from the handshake of a slot's last completion beat (cycle 0) to the first cycle in which its
word 0 is valid on the reconstructed stream. The slot is assumed to be at the head of the retire queue, with the read
port and credits free.

=====  =====================================================================
Cycle  Event
=====  =====================================================================
0      last beat accepted
1      T stage, member done, slot completion visible to the readout
2      issue registers hold word 0 (T of the readout)
3      R
4      A
5      X
6      W, reconstruct, word 0 written into the output buffer
7      recon_tvalid high with word 0
=====  =====================================================================

The latency is 7 cycles against the limit of 8. The spare cycle is small, so the output buffer presents its head
entry directly, without a further register stage.

Throughput
----------

A sector with s survivors needs 32·s ingest operations and 32 readout operations in the T stage, so with 16 reconstruct
columns it takes 32·(s + 1) cycles. With six survivors this is 224 cycles, which is the target. The read port is then
never idle while either side has work, which assumes that the drive-port switch offers a beat whenever cpl_tready is
high and that recon_tready stays high. At 117.5 MHz a sector takes 1.91 us, which is about 269 MB/s of rebuilt data and
1.61 GB/s of completion data (86% of the completion port).

With 16 slots, the engine keeps its full rate as long as the drive-port switch returns all reads of a sector within
about 15 sector times (3,360 cycles, or 28.6 us at full rate), because one slot is always being read out.

Reconstruct columns
-------------------

The top-level parameter ``RECON_COLUMNS`` sets the number of byte columns in the reconstruct path. Only 8 and 16 are
implemented, and any other value stops elaboration. The block is built with 16.

With 16 columns each slice rebuilds its four bytes in W in one cycle, so a readout word takes one read-port cycle.
With 8 columns the readout issues every word twice, in back-to-back cycles, once for each half, and the second issue
takes no credit. The half select that each slice carries to W chooses the half. In the first of the two cycles each
slice rebuilds its bytes 0 and 1 and holds them in a register for one cycle. In the second it rebuilds bytes 2 and 3,
and the whole word enters the output buffer. Only the second issue counts as a word for the output buffer and for
freeing the slot.

.. list-table::
   :header-rows: 1
   :widths: 25 25 30 20

   * - RECON_COLUMNS
     - Read-port cycles per word
     - Cycles per sector, six survivors
     - Drain latency
   * - 16
     - 1
     - 224
     - 7 cycles
   * - 8
     - 2
     - 256
     - 8 cycles

RECON_COLUMNS is 16 because of the throughput goal. At most 224 cycles per sector with six survivors leaves exactly
one read-port cycle for each readout word, since the 192 ingest beats and the 32 readout words take 224 cycles
between them. At 8 columns the readout words take 64 cycles and a sector takes 256. A column is two
GF(2\ :sup:`8`) multipliers of about 150 cells each and an 8-bit XOR, about 300 cells (estimate), so the eight columns
that 16 adds cost about 2,400 cells; synthesis measured 2,410, about 6% of the block. The cells of a synthesis at each setting
are given in runs record synthesis-units-1.

Clocks and modes
================

Clocks
------

==========  =================================  ===============  ============================================
Clock       Source                             Period           Use
==========  =================================  ===============  ============================================
clk_full    port ``clk_full``                  8.51 ns          main oscillator, full-rate mode
clk_hold    port ``clk_hold``                  20 ns            hold-up oscillator, asynchronous to clk_full
clk_core    clock switch output                8.51 or 20 ns    every core register and the SRAM macros
clk_cfg     clock gate on clk_core             17.02 or 40 ns   register block and AXI4-Lite
clk_fab     port ``clk_fab``                   10 ns            the two fabric stages only
clk_scan    port ``clk_scan``                  40 ns            scan shift only
==========  =================================  ===============  ============================================

The three modes close on one layout and one clock tree.

=====  ================  =========  =======  =====================================================
Mode   Switch selects    test_mode  scan_en  Clocks in use
=====  ================  =========  =======  =====================================================
full   clk_full          0          0        clk_core at 8.51 ns, clk_cfg, clk_fab
hold   clk_hold          0          0        clk_core at 20 ns, clk_cfg, clk_fab
shift  either            1          1        clk_scan on every tree
=====  ================  =========  =======  =====================================================

Full is the main mode. Each mode has its own constraint file and its own sign-off mode of the same name.

Clock switch
------------

The clock switch (``dre_clock_switch``) is a glitch-free two-input multiplexer. It has a full side clocked by
clk_full and a hold side clocked by clk_hold. Each side synchronizes hold_req with two flip-flops on its own rising
edge, and sees the other side's registers through two-flop synchronizers of its own. Each side updates its registers
on its own falling edge.

The sides pass a turn between them. The full side has the turn while its register full_token equals the hold side's
hold_token, and the hold side while they differ; each side compares its own token with its synchronized copy of the
other's. A side that has the turn and sees the other side's enable off turns its own enable on, whatever its
synchronized hold_req says. A side whose enable is on and whose synchronized hold_req asks for the other source drops
its enable and, on the same falling edge, passes the turn by changing its token. A passed turn is never taken back,
and a side passes it only at a falling edge at which its enable is already on, so every switch that starts completes
with at least one rising edge of the new source, however hold_req moves meanwhile. A hold_req pulse that only the side
with the clock saw therefore gives a switch and a switch back, with one cycle of the other clock between them. Since
a side gives up the turn in the same edge that drops its enable, and the other side sees the turn only through two of
its own stages, the two enables are never on together once the first core reset has ended.

A core reset forces the hold side off and the full side on by a four-phase handshake (see Switch after a core
reset). hold_ack is a clk_core register that is 1 when the core side sees, through two synchronizers of its own, the
hold enable on and the full enable off, so it changes at the third clk_core rising edge from the new source.

The output stage is built from kit cells with fixed instance names, kept dont_touch.

==============================  ===============  ===============================================
Instance                        Cell             Function
==============================  ===============  ===============================================
``full_inv0``                   sg13g2_inv_2     clk_full inverted
``full_inv1``                   sg13g2_inv_4     clk_full delayed
``full_nand``                   sg13g2_nand2_2   clk_full gated by the full enable, inverted
``hold_inv0``                   sg13g2_inv_2     clk_hold inverted
``hold_inv1``                   sg13g2_inv_4     clk_hold delayed
``hold_nand``                   sg13g2_nand2_2   clk_hold gated by the hold enable, inverted
``out_nand``                    sg13g2_nand2_1   switch output, full side on input B
==============================  ===============  ===============================================

Half a clk_full period is 4.255 ns, and no pulse of the switched clock may be shorter than 4.25 ns. This leaves 5 ps
for duty-cycle distortion on the whole path from the port to the switch output. The port driver rises about 5 ps
slower than it falls, and a NAND falls slower than it rises, which with equal cells took about 16 ps from the high
phase. The larger second inverter and the small output NAND, with the full side on its slower input, give that back:
static timing of the placed stage leaves about 1 ps of distortion at each corner, and the switch netlist simulation
with delays from the routed layout gives shortest phases of 4.251 ns or more at slow, typical and fast (runs record
signoff-9). The hold side uses the same cells.

The enable registers drive their NANDs directly. An enable changes one clock-to-output delay after the falling edge of
its clock, which must be later than the same falling edge reaches the NAND through the two inverters. The clock gating
check on each NAND covers this.

The switch registers have no reset. A core reset reaches them only through their synchronizers, which keeps clk_core
running. At power-up the enables and tokens start in an unknown state, and both enables can be on until the first
core reset has ended, so the core clock can carry short pulses during the power-up reset. Both oscillators must run
throughout it.

Switch time
-----------

A switch starts at the edge of hold_req and ends at the first rising edge of the new source at the switch output.
The old side sees hold_req after two of its periods and drops its enable half a period later, passing the turn. The
new side then needs two of its periods to see the turn, half a period to raise its own enable and half a period to its
first rising edge. In the table, the first figure holds when no synchronizer stage goes metastable, as in a
simulation without delays. The figure in parentheses allows one more period for each synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 22 24 16 18

   * - Direction
     - Old side stops
     - New side starts
     - Total
     - Longest clock gap
   * - clk_full to clk_hold
     - 8.51 to 17.02 + 4.26 = 12.8 to 21.3 ns (29.8 ns)
     - 20 to 40 + 10 + 10 = 40 to 60 ns (80 ns)
     - 52.8 to 81.3 ns (109.8 ns)
     - 64 ns (85 ns)
   * - clk_hold to clk_full
     - 20 to 40 + 10 = 30 to 50 ns (70 ns)
     - 8.51 to 17.02 + 4.26 + 4.26 = 17 to 25.5 ns (34 ns)
     - 47 to 75.5 ns (104 ns)
     - 36 ns (45 ns)

Both directions complete within the limit of six clk_hold cycles (120 ns), counted from the edge of hold_req, also
with one more period for each synchronizer. The extra period is counted for each synchronizer from its own sampling
edge: a synchronizer resolves a change that came before one of its edges by the second edge after it. A synchronizer
that missed a change long before its edge would let the hold side take the turn before it sees hold_req, give one
clk_hold cycle and hand the turn back until it sees hold_req. This needs a resolution time of a whole clock period
and is not counted. Both oscillators must run during a switch.

A change of hold_req during a switch does not stop it: the switch in progress completes, and the side that now has
the turn sees the new level of hold_req through a synchronizer that has been following hold_req all the while. When
hold_req returns to its old level before a switch to clk_hold has completed, the hold side gives one clk_hold cycle
and passes the turn at the next falling edge, and the switch back to clk_full completes at most 116.8 ns after the
edge of hold_req that asked for it (153.8 ns with one more period for each synchronizer). Every gap in the core clock
is the gap of one switch, so for any waveform of hold_req the core clock has no gap longer than 64 ns (85 ns), and
two consecutive intervals between its rising edges together last at most 100 ns (130 ns): a switch to clk_hold and a
switch back. A core reset that the hold side sees just before it would turn its enable on turns that switch into the
forced switch to clk_full, whose gap is then at most 80 ns (108 ns). hold_ack follows each switch, so a switch to
clk_hold with one clk_hold cycle before the switch back can raise hold_ack for one clk_core cycle.

Switch after a core reset
-------------------------

A core reset moves the switch to clk_full by a four-phase handshake between the sides, which works for a reset of
any length:

#. The hold side sees rst_core_n low through a synchronizer of its own, drops its enable and raises
   hold_force_req on its next falling edge. From the edge after, it sets hold_token to 0.
#. The full side sees hold_force_req through a synchronizer and is forced: it raises full_force_ack, copies the
   hold token into its own, which gives it the turn, and turns its enable on once it sees the hold enable off.
#. Once rst_core_n has risen and the hold side sees full_force_ack high, it lowers hold_force_req.
#. The full side sees hold_force_req low, lowers full_force_ack and is no longer forced. It has the turn, since both
   tokens are 0, and passes it at once if hold_req is high.
#. The hold side stays forced off until it sees full_force_ack low, and for at least two of its cycles after it
   lowered hold_force_req, so it is forced over the whole time in which the full side is. After that it takes the
   turn that the full side passed, if any.

The two cycles after the request falls matter for a core reset released and asserted again within a few tens of
nanoseconds, shorter than the minimum length. The hold side can then raise hold_force_req again while the
acknowledge of the first reset is still high, take that old acknowledge for the answer and lower the request at
once, while the full side still has the short second request in its synchronizer. Without the two cycles, the hold
side saw the acknowledge low between the two requests and turned its enable on while the full side, forced by the
second one, turned its own on. The acknowledge that the hold side reads after the two cycles was sampled at least
30 ns after the request fell, when the full side, with two or three of its rising edges in each clk_hold cycle, has
seen the fall and any pulse before it.

The forcing also brings the tokens to a known value, so the first core reset after power-up ends with the switch in
a known state, in four-state simulation too.

With hold_req high through a core reset, the core clock returns to clk_hold after the release of rst_core_n in these
steps, when no synchronizer stage goes metastable.

=====  ==========================================================================  =================
Step   Work                                                                        Time
=====  ==========================================================================  =================
1      the hold side sees the release, two clk_hold stages, and lowers             30 to 50 ns
       hold_force_req on its next falling edge
2      the full side sees that, two clk_full stages, lowers full_force_ack on      21.3 to 29.8 ns
       its next falling edge and passes the turn one period later
3      the hold side sees full_force_ack low and the turn, two clk_hold stages,    40 to 60 ns
       turns its enable on and reaches its first rising edge
=====  ==========================================================================  =================

The switch therefore completes 100 to 140 ns after the release of rst_core_n; each synchronizer stage that goes
metastable can add one period of its clock, which bounds the time from the release at about 190 ns. A switch to
clk_full forced by the assertion of a core reset takes at most 76 ns from the assertion without metastability (104 ns
with it), as a switch from clk_hold to clk_full does from hold_req.

A switch to clk_hold asked by a rise of hold_req up to about 120 ns after the release, without metastability, can
wait for the forcing handshake and is counted from the release: it completes within ten clk_hold cycles (200 ns) of
the release, with one more period for each synchronizer. A later rise is an ordinary switch, within six clk_hold
cycles of hold_req like every other switch.

Counted from the rise of hold_req, a switch that waits for the handshake can take longer than six clk_hold cycles.
The design is kept as it is, and this is a known limitation against the limit of six clk_hold cycles from hold_req.
The longest case is a rise of hold_req together with a release that comes just after a clk_hold rising edge, and the
times below are counted from that edge. The hold side's reset
synchronizer takes the release at 20 and 40 ns, and hold_force_req falls at 50 ns. The full side passes the turn 21.3
to 29.8 ns later, before the rising edge at 80 ns. The hold side's synchronizer takes the turn at 80 and 100 ns, the
hold side turns its enable on at 110 ns, and its first edge reaches the switch output at 120 ns. With every
synchronizer one period late, hold_force_req falls at 70 ns and the turn passes up to 38.3 ns later, after the rising
edge at 100 ns. The hold side then takes it at 140 and 160 ns, and the first clk_hold edge comes at 180 ns.

====================================  ===============  ==============================
From the rise of hold_req             Longest switch   clk_hold cycles of 20 ns
====================================  ===============  ==============================
without metastability                 120 ns           6, at the limit
every synchronizer one period late    180 ns           9, three over the limit
====================================  ===============  ==============================

Bench run switch raises hold_req with the release of four core resets, the first 1 ps after a clk_hold rising edge,
and prints the longest of these switches from hold_req as ``FIGURE switch_after_reset_from_hold_req_max_ns``. On the
RTL of release 1.0 (commit 9a22e9e) it printed 119.999 ns. The bench's synchronizers never go metastable, so the
figure of 180 ns is counted from the steps above and is not simulated by the project's benches.

Test clock multiplexers and clk_cfg
-----------------------------------

A test clock multiplexer (``dre_clock_mux``, around sg13g2_mux2_2) after the switch selects clk_scan for the core tree
while test_mode is 1, and a second one does the same in front of the clk_fab tree.

clk_cfg is made by a kit clock gate (``dre_clock_gate``, around sg13g2_slgcp_1) on the core tree. Its enable is the
core register cfg_toggle. In every cycle cfg_toggle is loaded with 1 if cfg_req_n is 1, cfg_hold is 0 and cfg_toggle
is 0, and with 0 otherwise. cfg_req_n is rst_cfg_n synchronized into clk_core, and cfg_hold is its inverse delayed by
one cycle. Outside a register reset the toggle alternates, so clk_cfg rises on every other clk_core rising edge. In a
register reset, clk_cfg stops before the register block reset asserts and starts again one core cycle after it
releases (see Resets). cfg_toggle has no reset and rst_core_n does not touch it, so clk_cfg keeps running through a
core reset. In test mode the gate is held open by its test enable. Paths between clk_core and clk_cfg are synchronous
and are timed in one clk_core period. Paths within clk_cfg have the full clk_cfg period.

The port ``cfg_phase`` carries the toggle. It is high in the clk_core cycle that ends on a clk_cfg rising edge, so a
register-bus master running on the core clock can find the clk_cfg edges.

The port ``clk_core_out`` is the core tree clock, taken from the tree and driven out through a clock buffer
(``dre_clock_buf``, around sg13g2_buf_8). The neighbours on the west and east edges run from it, so that they stay
synchronous to clk_core at both rates and through every switch. In shift mode it carries clk_scan.

Uncertainty and derates
-----------------------

Setup uncertainty is 3% of each clock's period and hold uncertainty is 50 ps.

==========  ====================  ====================
Clock       Setup uncertainty     Hold uncertainty
==========  ====================  ====================
clk_core    0.255 ns (full),      0.05 ns
            0.6 ns (hold)
clk_cfg     0.51 ns (full),       0.05 ns
            1.2 ns (hold)
clk_fab     0.3 ns                0.05 ns
clk_scan    1.2 ns                0.05 ns
==========  ====================  ====================

Timing applies 5% on-chip variation derates. Setup is checked at the slow corner (1.08 V, 125 C), and hold at the slow
and fast corners, in every mode.

Clock-domain crossings
----------------------

Data never crosses between clk_fab and the other clocks. The only asynchronous crossings are these, and each goes
through a two-stage synchronizer (``dre_sync`` or ``dre_reset_sync``):

* hold_req, into each side of the clock switch,
* both edges of rst_core_n into the core, into STATUS.CORE_RESET and into the hold side of the clock switch,
* both edges of rst_fab_n into the fabric stages,
* both edges of rst_cfg_n into clk_core,
* the enables, the turn tokens and the forcing handshake between the sides of the clock switch, and the enables
  into the core side, which drives hold_ack.

The timing exceptions on these crossings are given in Constraints.


Resets
======

Reset behaviour
---------------

Each reset comes from an asynchronous input and is both asserted and released through a two-stage synchronizer in
the clock domain that it clears, so every register that it clears changes only after an edge of its own clock, and
the ports and the registers that other clocks sample never change between edges. No port accepts a transfer while
the logic behind it is in reset.

rst_core_n clears the core, the sequencer, the slots, the output buffer and the event counters, and resets the core
copy of the member table to the reset table. The core reset is asserted at the second clk_core rising edge after
rst_core_n falls and released at the second after it rises. rst_core_n also forces the clock switch to clk_full
through the switch's own synchronizers in clk_hold and clk_full, so clk_core and clk_cfg keep running through a core
reset. After the release the switch follows hold_req again once the forcing handshake has ended (see Switch after a
core reset). The core leaves reset with the flush request raised, as described below.

rst_cfg_n restores the registers to their reset values and clears CTRL.ENABLE. It is not applied to the register
block directly. It is synchronized into clk_core as cfg_req_n, which falls at the second clk_core rising edge after
rst_cfg_n falls. At the next edge cfg_hold rises, which stops slot allocation and freezes the core copy of the member
table, and cfg_toggle is cleared, so clk_cfg rises for the last time at that edge at the latest. At the edge after
that, cfg_rst_n_int resets the register block while clk_cfg is stopped. Slots in flight keep their a, b and the core
copy of the member table, and run to completion.

After rst_cfg_n rises, cfg_req_n rises at the second clk_core rising edge and cfg_hold falls at the third. At the
fourth, cfg_rst_n_int releases the register block and cfg_toggle is set, so clk_cfg rises again at the fifth. No
clk_cfg edge meets either edge of the register block reset.

In each of these sequences, a first synchronizer stage that goes metastable moves the later steps one clk_core edge
later.

rst_fab_n clears the two fabric stages, which then hold zero, from the second clk_fab rising edge after it falls until
the second after it rises.

Registers without reset
-----------------------

Every register of the slices, the readout, the output buffer, the sequencer, the event counters and the fabric stages
has an asynchronous reset, and so has every control register of the descriptor input, the completion front and the
register block. Every flip-flop of the kit has a reset pin, so these resets cost no area. These registers have none:

* the registers of the clock switch, which a core reset reaches through their synchronizers,
* cfg_hold, cfg_rst_n_int and cfg_toggle, which follow the synchronized rst_cfg_n and must not depend on rst_core_n,
* the stages of the ``dre_sync`` and ``dre_reset_sync`` synchronizers,
* data registers that are read only under a valid flag: the descriptor input register and queue, the data of the
  completion head and skid entry, and the address and data holding registers of the register block.

Minimum lengths
---------------

Each reset must stay low long enough to clear every clock, pipeline and handshake behind it, taken at the slowest
clock that it must clear. Each synchronizer term counts two periods of its clock.

rst_core_n must reach the switch through its clk_hold synchronizer, let the forced switch to clk_full complete, and
let the core reset synchronizer and STATUS.CORE_RESET take the reset on clk_full before the release. Once the hold
side sees the reset, hold_req no longer moves the switch, so the terms hold for any waveform of hold_req. The
switch's forcing handshake itself completes for a reset of any length.

====================================================================  ==========================  =======
Step                                                                  Clock                       Time
====================================================================  ==========================  =======
hold side of the switch sees the reset, 2 stages                      clk_hold, 20 ns             40 ns
forced switch to clk_full completes, at most 6 clk_hold cycles        clk_hold, 20 ns             120 ns
core reset synchronizers take the reset, 2 stages                     clk_core, slowest 20 ns     40 ns
minimum low time of rst_core_n                                                                    200 ns
====================================================================  ==========================  =======

rst_cfg_n is sampled by clk_core, which pauses in every clock switch, and hold_req can start a switch at any time.
The register block is reset at the fourth clk_core rising edge after rst_cfg_n falls, and must be in reset before
rst_cfg_n rises, so that a master that starts an access right after the release never meets a block that has yet to
be reset. Two consecutive intervals between clk_core rising edges last at most 130 ns under any waveform of hold_req,
a switch to clk_hold and one back with one more period for each synchronizer (see Switch time).

====================================================================  ==========================  =======
Step                                                                  Clock                       Time
====================================================================  ==========================  =======
synchronizer into clk_core, 2 stages, a switch each way               clk_core                    130 ns
hand-off to the register block, 2 cycles, a switch each way           clk_core                    130 ns
minimum low time of rst_cfg_n                                                                     260 ns
====================================================================  ==========================  =======

rst_fab_n is asserted and released through a two-stage synchronizer on clk_fab. No switch term applies, so one more
clk_fab period is added for the arbitrary phase of the pulse against the clock.

====================================================================  ==========================  =======
Step                                                                  Clock                       Time
====================================================================  ==========================  =======
synchronizer, 2 stages                                                clk_fab, 10 ns              20 ns
phase of the pulse against clk_fab                                    clk_fab, 10 ns              10 ns
minimum low time of rst_fab_n                                                                     30 ns
====================================================================  ==========================  =======

For rst_core_n, the bound of six clk_hold cycles on the forced switch is almost two periods longer than the longest
gap without a clk_core edge (85 ns), which covers the phase of the pulse there. For rst_cfg_n, the phase of the pulse
is part of the first interval. The minimum lengths hold in the full and hold modes, with clk_full and clk_hold both
running.

Flush handshake
---------------

After a core reset, reads sent before the reset may still return. Without a flush, their beats would be taken as
data for new slots with the same numbers. The output ``cmd_flush`` is a core register that rst_core_n sets to 1.
While it is 1, no slot is allocated, no command is sent, and every completion beat is accepted and discarded without
being counted. The drive-port switch raises ``cpl_flush_done`` once every read sent before cmd_flush rose has
returned or been dropped, and holds it until cmd_flush falls. cmd_flush falls in the cycle after cpl_flush_done is
sampled high, and normal operation resumes.

Allocation enable
-----------------

The sequencer allocates a slot only when all of these hold:

* CTRL.ENABLE is 1 and cfg_hold is 0, that is the register block is out of reset,
* cmd_flush is 0,
* a slot is free and a descriptor is queued,
* cmd_valid is 0, that is the commands of the previous descriptor have all been sent.

rst_cfg_n clears CTRL.ENABLE, so descriptors that arrive during or after a register reset wait in the queue until
firmware has reloaded the member table and coefficient sets and set ENABLE again. They are never rebuilt with the
reset values by mistake. The core copy of the member table is loaded only while no slot is allocated (see Descriptor
input and sequencer), so a write to the member table takes effect when the engine is next idle, and slots in flight
never see it.


Synthesis
=========

The block is synthesized flat against the slow-corner views, with the full-rate period of 8.51 ns, and the buffers
that ABC inserts are removed afterwards. Every reader of standard-cell timing, from synthesis through each corner of
the flow, sign-off, the hand-off views and the clock report to the delay files of the netlist simulations, uses the
kit's own Liberty, revision 0.1.4. The ORFS platform carries an older characterization (0.1.3), with which release
1.0 was closed; on that layout the kit's views read 0.119 ns less setup slack at slow (runs record kit-views-1). Synthesis keeps the clock switch, the test clock multiplexers, the clk_cfg
gate, the clk_core_out buffer and every synchronizer as written. Without this, two synchronizers of one signal on one
clock are merged into one.

Each slice also keeps its own copy of the registers that are the same in every slice, such as the operation's
valid, write and address bits, its old-value selects, and a, b and the half select at each stage. Flat synthesis
would otherwise merge them into one copy that drives all four corridors across the die. The completion front keeps
its own read-address register beside its forwarding compare in the same way. Merged into slice 3's copy, it made the
compare read the address across the macro field, the worst setup path of release 1.0. The project's own checks count
the nine bits of all five copies in the synthesized netlist.

From the floorplan on, the cells from the clock ports to the switch output, the switch's enable registers, the test
multiplexers, the clk_cfg gate and the clk_core_out buffer are dont_touch, and so is the net from the first stage of
each synchronizer to its second.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with its long side east-west, sized for 52% utilization of the core at the floorplan
from the synthesis of the timing-fixed RTL. The first full-size synthesis, with 0.554 mm\ :sup:`2` of standard cells,
gave a core about 1% smaller.

==================================================================  ==========================
Item                                                                Value
==================================================================  ==========================
standard cells and tie cells at the floorplan                       0.592 mm\ :sup:`2`
macros, 8 x 685.49 x 219.77 um                                      1.205 mm\ :sup:`2`
core area, (0.592 + 1.205) / 0.52                                   3.456 mm\ :sup:`2`
core, 4,758 sites of 0.48 um by 400 rows of 3.78 um                 2,283.84 x 1,512.00 um
core origin in the die                                              (10.08, 11.34) um
die, exactly 3:2                                                    2,304 x 1,536 um
==================================================================  ==========================

The core starts and ends on whole sites and rows, which gives 3.453 mm\ :sup:`2` and 52.0% at the floorplan. The
margin between die and core is 10.08 um on the west and east edges, 11.34 um on the south edge and 12.66 um on the
north edge. The floorplan check reads the utilization that each netlist reaches at the floorplan and holds it within
two points of 52%, in CI and in every sign-off run.

::

                        north edge, fab_in_data[143:0] at the spine
    +--------------------------------------------------------------------+
    | west   | P0   pins down          | s | P1   pins down        | east |
    |        |=== corridor A, slice 0 =| p |= slice 1 =============|      |
    |        | Q0   pins up            | i | Q1   pins up          |      |
    |        |- - - - - 5 um gap - - - | n |- - - - - - - - - - - -|      |
    |        | P2   pins down          | e | P3   pins down        |      |
    |        |=== corridor B, slice 2 =|   |= slice 3 =============|      |
    |        | Q2   pins up            |   | Q3   pins up          |      |
    +--------------------------------------------------------------------+
       south edge, fab_out_data[143:0] at the spine, clock, reset and switch ports west of it, test ports east

Macro field
-----------

The eight macros stand in two columns of four rows. Each P macro faces its Q partner across a corridor, and the slice
for bytes 4k to 4k+3 is placed in the corridor between the two macros whose pins it drives. Both orientations keep x,
so the pins of a P macro and its Q partner line up bit for bit. The corridors run east-west across both columns.
Completion data enters them from the east edge and rebuilt data leaves them at the west edge, so no data bit crosses
the macro field. Over the macros, Metal5 and TopMetal1 carry only the power grid and a few control nets.

The corridors are planned at about 170 um. A slice of about 3,400 synthesized cells at an average of 16 um\ :sup:`2`
per cell needs about 0.054 mm\ :sup:`2`, which is 46% of its 685 x 170 um half of a corridor. Scan flip-flops and repair
buffers add about a fifth, which brings the slice placement density to about 55%.

Rows 2 and 3 (Q0 and Q1 above, P2 and P3 below) stand back to back with a 5 um gap under a placement blockage. The
macro's Metal2 and NWell shapes reach to within 0.03 um of its pinless edge, so two abutted macros would put them 0.06
um apart, against a Metal2 spacing of 0.21 um.

The macros are found by a query on their master name and placed as a field in the middle of the core. The columns
start on the 0.48 um site grid and the field's lower edge on the manufacturing grid, which makes the spine 70.03 um
wide. Each macro has a halo of 10 um, and the rows stop a halo short of it. A channel between two macros that leaves
less than 10 um of rows once the halos are taken off gets a hard placement blockage, which covers the 5 um gap. The
spine gets a soft placement blockage, so that it stays free of logic as far as the placer allows.

==============================================  ============
Vertical stack                                  Height
==============================================  ============
four macro rows, 4 x 219.77 um                  879.08 um
two corridors, 2 x 170 um                       340 um
gap between rows 2 and 3                        5 um
north and south margins, 143.96 um each         287.92 um
core height                                     1,512.00 um
==============================================  ============

==============================================  ============
Horizontal stack                                Width
==============================================  ============
two macro columns, 2 x 685.49 um                1,370.98 um
spine                                           70.03 um
west region                                     421.44 um
east region                                     421.39 um
core width                                      2,283.84 um
==============================================  ============

The field is centred in the core, so the 842.83 um beside it is split evenly between the west region (registers,
descriptor input, sequencer, readout, output buffer and event counters, about 6,900 cells estimated) and the east
region (completion front and command port, about 5,100 cells estimated).

Spine and fabric bus
--------------------

The 70.03 um spine between the macro columns carries the fabric bus from north to south. At two tracks per wire on
Metal2 and Metal4 (0.96 um), the 144 bits need 69 um of it. Each fabric bus has a pin region of 150 um centred on the
spine, because 144 pins at two Metal2 tracks each need 138 um, and the margins fan the bits into the spine.

Fabric stage 1 is placed by script in the rows under the north pins and stage 2 in the rows above the south pins,
each in bit order in a block 150 um wide centred on its pins. The placer alone does not do this, because it sees a
chain of two-pin nets whose length is the same wherever stage 1 lies.

The cells of the clock switch, the two test clock multiplexers, the clk_cfg gate and the clk_core_out buffer are also
placed by script, in the first rows of the core beside the clk_full and clk_hold pins on the south edge. The paths
from the clock ports to the roots of the trees then stay short and matched. Without this, the placer put 135 fF of
wire between the switch output and the core test multiplexer, which cost about 0.9 ns of insertion delay.

Pins
----

Pins follow the data. On the west edge, recon_tdata[63:0] faces corridor A and recon_tdata[127:64] faces corridor B,
with the other recon_* ports between the two corridors and desc_*, axil_*, cfg_irq and cfg_phase north of corridor A.
On the east edge, cpl_tdata[63:0] faces corridor A and cpl_tdata[127:64] faces corridor B, with the other cpl_* ports
and cpl_flush_done between the two corridors and cmd_* north of corridor A. On the south edge, the clock, reset and
switch ports and clk_core_out lie in a 60 um region west of the fabric pin region, and test_mode, scan_en, scan_in and
scan_out in a 60 um region east of it. Pins on the west and east edges use Metal3, and pins on the north and south
edges use Metal2.

======  ======  ============================================================================
Edge    Pins    Ports
======  ======  ============================================================================
west    314     desc_*, recon_*, axil_*, cfg_irq, cfg_phase
east    206     cmd_*, cmd_flush, cpl_*, cpl_flush_done
north   144     fab_in_data
south   172     fab_out_data, clocks, resets, hold_req, hold_ack, clk_core_out, test_mode,
                scan_en, scan_in, scan_out
======  ======  ============================================================================


Timing budgets
==============

Port budgets
------------

Each port budget is a share of the period of the clock that times the port, so the hold mode keeps the same fractions.
Every input is driven by sg13g2_buf_4 and every output is loaded with 10 fF. The external delay counts from the mean
arrival of the clock at the block's registers, through a reference pin on the register nearest that mean, because the
neighbours run from the same tree through clk_core_out. The internal share is what remains for the block after the
external delay and the setup uncertainty, and it does not contain the insertion delay. Before the clock tree exists
the budgets count from the ideal clock edge, and the constraints are read again once the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 12 16 16

   * - Ports
     - Clock
     - External delay
     - Share
     - Period, full rate
     - Internal share, full rate
   * - desc_*, recon_*, cfg_phase, hold_ack
     - clk_core
     - 3.4 ns
     - 39.953%
     - 8.51 ns
     - 4.855 ns
   * - cmd_*, cpl_*
     - clk_core
     - 4.3 ns
     - 50.529%
     - 8.51 ns
     - 3.955 ns
   * - axil_*, cfg_irq
     - clk_cfg
     - 7.7 ns
     - 45.241%
     - 17.02 ns
     - 8.81 ns
   * - fab_*
     - clk_fab
     - 5.0 ns
     - 50%
     - 10 ns
     - 4.7 ns
   * - scan_in[6:0], scan_out[6:0], scan_en, test_mode, outside shift
     - clk_core
     - 4.255 ns
     - 50%
     - 8.51 ns
     - 4.0 ns
   * - scan_in[7], scan_out[7], outside shift
     - clk_fab
     - 5.0 ns
     - 50%
     - 10 ns
     - 4.7 ns
   * - every port in shift except the clocks and the asynchronous inputs
     - clk_scan
     - 20 ns
     - 50%
     - 40 ns
     - 18.8 ns
   * - hold_req, rst_core_n, rst_cfg_n, rst_fab_n
     - see text
     - 0
     -
     -
     - 4.0 ns bound

In the hold mode the same shares give 7.99 ns west, 10.11 ns east and 18.10 ns on the register bus. The fabric bus
keeps 5.0 ns in every functional mode because clk_fab does not change. The asynchronous inputs have no budget. They
get an input delay of zero against clk_core (rst_fab_n against clk_fab, and every one against clk_scan in shift),
and their paths are bounded as given in Constraints.

The east outputs are the tightest, with 3.955 ns for the clock-to-output delay of the port register and its wire, so
the cmd_* and cpl_tready registers are placed beside their pins. Port registers must lie within 500 ps of the mean
clock arrival, because the budgets count from that mean.

SRAM timing and the early SRAM clock
------------------------------------

The SRAM clock pins hang on their own branch of the core tree, ahead of the register mean. The planned advance is
0.8 ns at slow. The branch is built as its own tree and set to that advance by the balancing step (see Clock tree).
The clock report checks the advance of every SRAM clock pin on the final layout, in every mode, against 0.70 to
0.95 ns at slow and 0.30 to 0.45 ns at fast, and reports it at typical. The fast band is the slow band scaled by the
ratio of the tree's delays between the two corners, about 0.44. At the slow
corner the read access is 6.56 ns (2.39 ns fast), and DIN must hold for 1.0 ns after the clock (0.40 ns fast) while its
setup time is negative.

==========================================================  ==============
Read path, DOUT into the old-value register, slow corner     Planned
==========================================================  ==============
clk_core period                                              8.51 ns
setup uncertainty                                            -0.255 ns
SRAM clock advance on the register mean                     +0.8 ns
read access, CLK to DOUT                                     -6.56 ns
left for setup, derates and DOUT wiring                      2.495 ns
setup, 5% derates and wiring (estimate)                      about -0.6 ns
slack (estimate)                                             about 1.9 ns
==========================================================  ==============

On the write side, the W register clock arrives one advance after the SRAM clock. With 0.8 ns, the DIN hold of 1.0 ns
and the 50 ps of uncertainty leave 0.25 ns that each DIN path must provide by its own delay, and the register's
clock-to-output delay gives most of it. An advance of more than 1.05 ns would cover the hold alone. Without any
advance, all 256 DIN bits would need about 1 ns of hold buffering each. The advance is taken from the address and DIN
setup paths, which are short because their registers sit beside the macros, so even an advance of 1.7 ns, as the
first clock trees gave (runs record clock-tree-1, superseded), leaves them about 6.5 ns at full rate.

Clock tree
----------

One tree behind the switch serves both rates. The trees are built below the clock switch and the test clock
multiplexers, whose matched cells stay as they are, from three roots: the output of the core test multiplexer (core
tree), the output of the clk_cfg gate (clk_cfg tree) and the output of the fabric test multiplexer (fabric tree). The
tree builder inserts buffers 250 um apart on long wires and clusters the sinks in groups of 8, which is also the
fanout limit of the kit's Liberty, no more than 100 um across. The SRAM clock pins form their own branch (see SRAM
timing and the early SRAM clock). Before the tree is built, a sg13g2_buf_16 beside the root buffer takes them off
the trunk onto the net clk_sram, and the tree builder builds that net's tree from the buffer. Left on the core tree,
the SRAM pins were hung wherever the builder's macro clustering fell, 0.8 to 1.7 ns ahead of the registers from one
placement to the next.

Both stages of each synchronizer on a tree (the core, clk_cfg and fabric reset synchronizers and the switch's two
clk_core synchronizers, six in all) hang on a leaf buffer of their own, a sg13g2_buf_2 placed beside them, whose
input the tree builder takes for one sink. The net between the stages is kept, so hold repair cannot pad a skew
between two leaves, and the tree once put the two stages of u_cfg_reset on opposite halves of the die. Placed side by
side without the buffer, the builder's clustering still split two of the six pairs, and placed on one spot it left
one stage of each pair without a clock. The builder takes each leaf buffer's input for a macro-like sink and hangs
it high on the tree, so the balancing step adds delay cells after each leaf buffer until the pair lies within half a
cell of its tree's register mean. Without them the pairs arrived 0.6 to 0.8 ns ahead of the mean in the layout of
runs record signoff-7, for 0.961 ns of core skew at slow. The tree stage stops if any synchronizer's stages are on different nets, and the clock report checks
the same on the final layout. While the tree is built the switch's enable registers, the clk_cfg gate and the
clk_core_out buffer lose their dont_touch mark, and they get it back afterwards.

A fixed sg13g2_buf_16 beside the core test multiplexer drives the core trunk. Without it the tree builder moved the
root buffer to the middle of the sinks and left the small multiplexer driving 0.13 pF over 700 um, which cost about
0.25 ns of insertion delay. The trees carry no spacing rule, because with overflow left the global router drops those
rules one net at a time and routes again, about 12 minutes a round.

The tree builder lays an H-tree over the whole core, and most of its branch points fall on the SRAM macros. Moving
them around the macros bent the tree into level-7 nets up to 1,470 um long, with clock slews above 1 ns, 3.1 ns of
insertion delay and 1.0 ns of skew. The tree is therefore built over the macros, and detailed placement moves the few
buffers that land on a macro to the nearest row. On the placement estimate this gives 2.58 ns of insertion delay and
0.36 ns of skew at the slow corner. The builder's wire unit is set to 25 um; values of 20 to 30 um gave the same tree,
and about 0.05 ns of the insertion delay depends on where that rounding puts buffers beside the macros, so a change of
floorplan must be measured again.

The tree builder balances each tree on its own, and it takes the clk_cfg gate and the SRAM branch's root buffer for
register sinks at the end of a core branch. Left so, the clk_cfg registers arrived about 1.2 ns after the core
registers, and the fabric tree was about 1.2 ns shorter than the core tree, which put the fabric registers early
against the clk_scan mean in shift mode. A balancing step after the tree moves the gate's clock input and the SRAM
branch's input onto the core trunk beside the root buffer, puts a strong buffer after the gate and after the fabric
multiplexer, and adds delay cells ahead of the clk_cfg tree, the fabric tree and the SRAM branch. Cells are added
one at a time: of a delay gate, a smaller delay gate and a buffer, the one that brings its tree closest to the
target without passing it by more than half the buffer's delay, and none once no cell brings it closer. Each mean
so ends within half the delay of the finest cell (a sg13g2_buf_1) of its target: the core register mean for the clk_cfg registers, the core
registers' clk_scan mean for the fabric registers, and 0.8 ns ahead of the core register mean for the SRAM clock
pins. The tree stage stops if the SRAM advance lies outside 0.70 to 0.95 ns at slow. The chains stay because the
three trees start at different points (the gate, the fabric multiplexer and the trunk) and the builder balances no
tree against another; their delays at each corner are in the clock report. The means are read from the late arrivals at the slow corner, because
with both corners loaded OpenSTA gives a generated clock's early and fast latencies from the slow corner's source
path.

After the tree the constraints are read again, so that the port budgets count from the mean arrival of the built
tree, and timing is repaired at the slow and fast corners.

The targets are listed here and measured on the final layout at every corner and mode by the project's own scripts.

================================================  ==========================================
Item                                              Target
================================================  ==========================================
insertion delay, core tree, both rates            at most 2.7 ns
skew over core and clk_cfg registers              at most 0.6 ns
skew over the fabric stages                       at most 0.5 ns
SRAM clock pins ahead of the register mean        0.70 to 0.95 ns at slow, 0.30 to 0.45 ns at fast
synchronizer stages                               both on one leaf
port registers from the mean arrival              within 0.5 ns
================================================  ==========================================


Reset trees
-----------

The core reset reaches about 5,200 registers through the tree that the repair after placement builds. About 340
registers reach an output port or a register on clk_cfg, and they change through their clear pins in the cycle after
the synchronizer's edge, which static timing follows only on request. After global placement they move to a branch of
their own: the sinks are halved along the wider side of their spread down to eight a buffer, in three levels of
sg13g2_buf_4, sg13g2_buf_8 and an sg13g2_buf_16 beside the synchronizer, whose last stage is sg13g2_dfrbpq_2. The
project's own checks time these paths, and those from the fabric reset to fab_out_data, with clear arcs on at three
corners in the full and hold modes.


Constraints
===========

The three modes share one set of constraints, in flow/sdc/common.tcl, which flow/sdc/full.sdc, hold.sdc and shift.sdc
read with their mode name. The port budgets and the uncertainty are given in Port budgets and in Uncertainty and
derates. clk_core_out has the uncertainty of the clock that it forwards, and the 5% derates apply to cell and net
delays alike.

Clocks by mode
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Clock
     - Defined on
     - full
     - hold
     - shift
   * - clk_full
     - port clk_full
     - 8.51 ns
     - 8.51 ns
     - 8.51 ns
   * - clk_hold
     - port clk_hold
     - 20 ns
     - 20 ns
     - 20 ns
   * - clk_fab
     - port clk_fab
     - 10 ns
     - 10 ns
     - 10 ns
   * - clk_scan
     - port clk_scan
     - 40 ns
     - 40 ns
     - 40 ns
   * - clk_core
     - u_switch.out_nand/Y, combinational generated clock
     - from clk_full, 8.51 ns
     - from clk_hold, 20 ns
     - not defined
   * - clk_cfg
     - u_cfg_gate.gate/GCLK, generated clock, edges 1, 2 and 5 of clk_core
     - 17.02 ns
     - 40 ns
     - not defined
   * - clk_core_out
     - port clk_core_out, combinational generated clock from the core test multiplexer output
     - from clk_core
     - from clk_core
     - from clk_scan

clk_core takes as its master the source that the mode selects. The switch output is a NAND of both gated port clocks,
so both port clocks would otherwise reach the core tree beside clk_core. clk_full and clk_hold are therefore stopped
at the functional input of the core test multiplexer (set_sense -stop_propagation), and each mode times the core tree
from its own source only. They still time the registers of the switch.

clk_cfg is high for half a core period in every second core period, and its rising edges are clk_core rising edges.
Paths between clk_core and clk_cfg are therefore timed in one core period, with no exception. In shift, clk_scan
reaches every tree through the test multiplexers, and the clk_cfg gate is held open by its test enable, so clk_scan
times every register on a tree.

Mode selection
--------------

In full and hold, test_mode and scan_en are set to 0 by case analysis, and in shift to 1. The clock network search
ignores case analysis, so the input of each test multiplexer that the mode does not use is disabled as well (A1 in
full and hold, A0 in shift).

Exceptions
----------

These are the only exceptions. No path has a multicycle, and no other path is cut.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Exception
     - Where
     - Reason
   * - set_max_delay 4.0 -ignore_clock_latency, and set_false_path -hold
     - from hold_req, rst_core_n, rst_cfg_n and rst_fab_n
     - The inputs are asynchronous to every clock and enter through two-stage synchronizers or as asynchronous
       resets, so hold has no meaning for them. The bound, a little under half a clk_full period (4.255 ns), keeps
       each crossing within the cycles that the reset and switch sequences count for it.
   * - set_max_delay 4.0 -ignore_clock_latency, and set_false_path -hold
     - to the first stage of every synchronizer in the clock switch
     - hold_req, the two enables, the turn tokens and the forcing handshake cross between clk_full, clk_hold and
       clk_core through these synchronizers. The bound keeps a switch within the cycles counted in Switch time.
   * - set_sense -stop_propagation for clk_full and clk_hold
     - functional input of the core test multiplexer, full and hold
     - Each mode times the core tree from clk_core alone, as described above.
   * - set_disable_timing
     - unused input of each test multiplexer
     - The clock network search ignores case analysis.
   * - set_clock_groups -logically_exclusive
     - clk_scan against clk_full, clk_hold, clk_core, clk_cfg, clk_core_out and clk_fab, in the flow only
     - The test multiplexers never pass clk_scan and a functional clock together (see Constraints in the flow).

Constraints in the flow
-----------------------

The flow reads the full-mode constraints with SDC_SCAN_FREE set, from synthesis on. test_mode and scan_en are then
left free and no test multiplexer input is disabled, so clk_scan shares every tree with the functional clocks and forms
a logically exclusive group with them. scan_in, scan_out, scan_en and test_mode are budgeted against clk_scan at 50%.
Repair then sees the shift paths beside the full-rate paths. The one path that no mode has, from test_mode through the
gate that holds scan_out low outside test mode to scan_out, is declared false there, since test_mode is constant in
every mode (the table above) and each sign-off mode sets it by case analysis. The hand-off constraints are the three sign-off files,
with their case analysis.


Power grid
==========

Metal1 rails 0.44 um wide follow the standard cell rows. Metal5 stripes 2 um wide run east-west across the core, over
the macros too, in VDD and VSS pairs at a pitch of 75.6 um (20 rows). Each lies between two rails, where it blocks
none of the rails' via stacks. Over the macros they join the macros' Metal4 VDD!, VDDARRAY! and VSS! pins.
VDDARRAY! is joined to VDD. TopMetal1 stripes 3.2 um wide run north-south in VDD and VSS pairs, 4.0 um apart, at a
pitch of 151.2 um (40 rows), and one pair runs up the middle of the spine. The wider pitch leaves TopMetal1 tracks
for the north-south signals that cross the middle pair of macro rows. Pairs are used because the rows in the spine are too
short to reach two stripes 37.8 um apart. The Metal1 rails and the Metal5 stripes join the TopMetal1 stripes through
via stacks where they cross, and the TopMetal1 stripes are the block's supply pins. TopMetal2 is left to the chip.

The chip is assumed to run TopMetal2 straps east-west at a pitch of 100 um over the block. Their crossings with the
TopMetal1 supply pins are the feed points, and the static drop is measured from them at the power of the sustained
workload. The limit is 3% of the 1.2 V supply on each rail, that is 36 mV on VDD and 36 mV on VSS. It covers the
block's grid only, because the chip's own drop down to the feed points adds to it.

The block draws about 100 mW (estimate), or about 85 mA. With a TopMetal1 pair every 151.2 um, a Metal1 rail
(0.44 um at 0.135 ohm per square) carries about 0.2 uA per um and drops a few millivolts at most between two
stripes, and a
TopMetal1 stripe drops less than that between two feed points. The drop is therefore set by the via stacks and by the
current peaks in the slice corridors, and it is expected to stay well under the limit.


Routing
=======

Signals are routed on Metal2 to TopMetal1, and TopMetal2 is left to the chip. North-south wires can cross the
middle pair of macro rows only in the west and east regions, in the spine, on TopMetal1 over the macros, or on
Metal4 between the macros' own Metal4 straps, so every track there is needed. The global router derates Metal2,
which carries most of the pin access, by 0.20 and Metal3 by 0.15, and leaves Metal4 to TopMetal1 whole. On one
placement, derating of 0.45, 0.35 and 0.10 left 14,437 overflow after global routing, and 0.20, 0.15 and 0.05 left
393. A lower placement density makes the band worse, because the west and east regions grow taller and more of their
nets cross the wall (run record "Placement density against the overflow band"). With the TopMetal1 pairs at
151.2 um, 15 rounds of global routing leave a few tens of overflow, which detailed routing clears, so the incremental
routes that end the global routing stage allow that overflow too.

The routing tracks follow the kit's pitches, 0.48 um for vertical and 0.42 um for horizontal layers on Metal1 to
Metal5, and 3.28 um on TopMetal1, the technology LEF's width plus spacing for wires 1.64 um wide and 1.64 um apart
(the LEF's own PITCH of 2.28 um leaves 0.64 um between such wires). The first
detailed route used the platform's 2.28 um TopMetal1 tracks, which overstate TopMetal1's capacity by 41% and gave
2,287 TopMetal1 spacing violations. A site of padding on each side of every cell did not lower the detailed router's
count after its first iteration (120,901 against 115,237), so cells are placed without padding.

Global placement sees partial blockages of 70% over the west and east regions, from the core's edge to the macro halo
over the full core height, which it removes afterwards. Without them the control units stand at 54 to 71% of the area
between the corridors and leave the regions' southern thirds empty; with them, at 40 to 53% over most of each region,
for 11% more global-route wire (run record global-route-5). Stronger screens of 45% and 35% spread the units further and
overflowed the corridors.

Timing is closed before detailed routing. Every estimate of the flow (placement, the clock tree and global
routing) takes the wire parasitics that sign-off extracts at the slow corner: the platform's per-layer and average
figures are scaled by the ratios that release 1.0's layout gave between those estimates and sign-off's extraction,
1.18 and 1.16 for capacitance on placement and global-route estimates and 0.70 and 0.87 for resistance. Clock
wires take 0.6 times that resistance again (0.42 of the platform's clock figure), since the tree's long nets route on
the upper metals: with the signal scale, the estimates on the routed layout of runs record signoff-7 put the core
register mean 0.25 ns and the SRAM advance 0.13 ns above the extracted figures (2.463 against 2.212 ns and 0.759
against 0.632 ns at slow), and with 0.6 within 17 and 14 ps. The tree balance works on these estimates. With the
platform's figures the routed database of release 1.0 read -1.118 ns of setup at slow before the routed repair. After
global routing, slew, capacitance, setup and hold are repaired on the global-route estimates with the margins of the
tree stage, and the incremental routes that follow allow the overflow that detailed routing clears. Antennas are
repaired on the detailed routes, in up to three rounds of diodes and rerouting. The repair on the routed database
then mends what the extracted wires leave (see Repair on the routed database).

Repair on the routed database
-----------------------------

After detailed routing the wires are extracted at both corners, and the flow reports slack and electrical
violations. No clock net is changed after routing. Slew and capacitance are then repaired, setup with a margin of
0.05 ns and hold with 0.08 ns, the cells are legalized, the touched nets are
routed again, antennas are repaired once more, and the wires are extracted and reported again. This is done twice,
and a third time when setup is still missed, or with hold repair alone when hold is under 0.07 ns or a slew
violation is left. Setup repair there sizes and buffers but swaps no pins, because a swapped pin leaves its nets
without extracted parasitics and the swap then looks better than it routes.
An antenna violation that three rounds of diodes leave on an input port's net gets a buffer beside the pin, whose
output then carries the long wire, and the touched nets are routed and extracted again. In the layout of runs record
signoff-7 the diodes for fab_in_data[64], whose hold buffer sat in the top row with no free site near its input,
all landed away from the gate.


Scan
====

There are eight scan chains. The registers are replaced by their scan versions just before the power grid is built,
and the chains are stitched by position after global placement. Chain 7 holds the 288 fabric registers, which have
their own tree. Chains 0 to 6 share the core and clk_cfg registers evenly, in seven strips from west to east, so
their lengths differ by at most one register. Each chain starts and ends at the south edge, where the scan ports are.
It climbs the west half of its strip in bands 20 um high and comes back down the east half. The scan shift simulation
counts the registers of every chain on the final netlist, and the integration notes, section Scan, give the lengths
and the shift time.

These registers are on no chain:

* the registers of the clock switch,
* both stages of every synchronizer,
* the registers on a reset-release path, that is each register that drives an asynchronous reset and each register
  behind it (cfg_hold and cfg_rst_n_int), because they would reset part of a chain while it shifts.

No chain therefore begins or ends on a synchronizer stage. In shift mode test_mode and scan_en are 1 and every scanned
register runs from clk_scan. The scan ports are declared in the RTL, with scan_out tied low until scan insertion.
Each chain's last register reaches its scan_out through an AND with test_mode, so that scan_out stays low outside test
mode, as in the RTL, whatever that register holds after the resets.


Verification
============

The reference model and this specification come before the RTL. The self-checking testbench is written from the
interface specification and compares every output word and tag with the model. It drives every clk_core port and
samples it at the falling edge of clk_core_out, half a core cycle away from the block's own edges. Its runs are:

=============== ====================================================================================================
Run             Checks
=============== ====================================================================================================
workload        sustained traffic with six survivors, prints ``FIGURE sector_cycles N`` and gives activity for power
latency         uncontended drain, prints ``FIGURE drain_latency_cycles N``
forwarding      random interleaving with same-word beats 1, 2, 3 and 4 cycles apart
backtoback      full descriptor queue, a new coefficient set and tag on every descriptor, back-to-back readouts
backpressure    backpressure on every stream, recon_tready low for 40 cycles in a readout
errors          every descriptor and completion protocol error
events          events an odd number of cycles apart, counters, causes and interrupt
resets          each reset alone in mid-traffic and at its minimum length, access in the first cycle after each,
                reads whose data is taken at the first clk_cfg edge after rst_core_n falls
resets_together the resets together at their minimum lengths from a random state, once with hold_req high, and the
                switch after the core reset
switch          ten clock switches each way under load, the longest switch and the shortest clk_core_out phases,
                hold_req raised with the release of a core reset, and hold_req turned back during a switch: a
                pulse and a new rise, a 30 ns toggle train, and the train across a register reset
fabric          the fabric stages, two clk_fab cycles, and their reset
known_answer    fixed vectors for single and double loss with the reset member table
=============== ====================================================================================================

In every run, each output changes only in the time step of a rising edge of its clock, and the core clock has no
interval over 85 ns between rising edges. The project's own scripts cover the scan shift through every chain, a
four-state reset simulation, the netlist simulation of the clock switch, the reset paths through the clear pins, the
floorplan check, pin placement, insertion, skew and clock slew.



Murphi models
=============

Two Murphi models check the slot protocol and the read-modify-write pipeline at the smallest sizes at which requests
collide. They are run with rumur, outside CI. Their contents, checks, faulty variants and results are given in the
Murphi models document.

.. list-table::
   :header-rows: 1
   :widths: 18 40 20 22

   * - Model
     - Covers
     - Size
     - Result
   * - slot protocol
     - descriptors, allocation, member commands, completions with every completion error, retire order, readout,
       core reset and flush
     - 2 slots, 2 members, 2 beats per read
     - no error, 485,168 states
   * - read-modify-write pipeline
     - skid entry, stages T to W with W2 and W3, forwarding, word-arrival bits, readout reads, output credits, slot
       free and reuse
     - 2 slots, 1 word per slot, 3 beats per word
     - no error, 1,834,393 states

The slot protocol model leaves out survivor masks with a gap, such as members 0 and 2, and a core reset in the middle
of a handshake, which the testbench covers. The pipeline model leaves out the GF(2\ :sup:`8`) arithmetic, the member
table and the completion errors, and has one word per slot.

The models led to these rules of the design:

* A core reset that finds cpl_flush_done still high from the previous flush ends the new flush at once. A command
  sent between the two flushes would then let stale beats into new slots. The block therefore allocates no slot
  while the registered cpl_flush_done is high, as the slot protocol model does, and the drive-port switch lowers
  cpl_flush_done at the first edge at which it samples cmd_flush low, as given in the interface specification,
  section Flush.
* A beat that a slot still expects cannot be told from data, even when its command has not been sent yet or its read
  has already ended without cpl_tlast. The drive-port switch must return exactly the beats that it was asked for.
* The first readout read of a slot can follow the slot's last beat to the same word by one cycle, so readout reads
  take forwarded values like ingest reads.
* Readout reads write nothing. W2 and W3 copy W in every cycle, and only ingest writes are selected as forwarding
  sources, which is equivalent to the model, where a readout operation is not copied into W2 and W3.

The shortest trace of each faulty variant in the Murphi models document is a testbench case.


Targets
=======

Each target below is measured by the check or run named beside it. The measured figures are given in the table of
targets and results in the README and in the run records: for the layout of release 1.2 in runs record
signoff-9, and for the outline, grid and pins, which the later changes left as they were, also in runs record
signoff-4. Figures from the testbench come from RTL simulation without delays, and sign-off records them with the
layout figures.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Figure
     - Target or plan
     - Measured by
   * - cycles per sector, six survivors
     - at most 224
     - bench run workload
   * - drain latency
     - at most 8 cycles (7 planned)
     - bench run latency
   * - synthesized cells
     - about 42,300 (corrected plan, see Size from synthesis; first estimate 21,600)
     - sign-off, size of the synthesized netlist; by unit in runs record synthesis-units-1
   * - placed cells
     - about 45,000 (corrected plan; first estimate 30,000), at most 60,000
     - sign-off, final layout
   * - outline and utilization at the floorplan
     - die 2,304 x 1,536 um (3:2), 52% within two points
     - floorplan check
   * - slice placement density
     - about 55% (estimate)
     - not measured
   * - setup WNS, full, hold and shift, slow corner
     - at least 0
     - sign-off, extracted parasitics
   * - hold WNS, slow and fast corners, every mode
     - at least 0
     - sign-off, extracted parasitics
   * - SRAM read slack, slow corner
     - about 1.9 ns (estimate)
     - not reported apart from the setup check of sign-off
   * - insertion delay, full and hold
     - at most 2.7 ns
     - clock report, modes full and hold, every corner
   * - skew, core and clk_cfg registers
     - at most 0.6 ns
     - clock report, every mode and corner
   * - skew, fabric stages
     - at most 0.5 ns
     - clock report, every mode and corner
   * - port registers from the mean clock arrival
     - within 0.5 ns
     - clock report and sign-off
   * - SRAM clock pins ahead of the register mean
     - 0.70 to 0.95 ns at slow, 0.30 to 0.45 ns at fast (0.8 ns planned at slow)
     - clock report, every mode at slow and fast, reported at typical
   * - synchronizer stages on one clock leaf
     - every synchronizer on a tree
     - tree stage of the flow, and clock report on the final layout
   * - clk_core_out delay from the switch output, and its shortest phases at slow, typical and fast
     - reported without a limit
     - hand-off timing models by mode and corner; runs record core-out-phase-1; switch netlist simulation in runs
       record signoff-9
   * - shortest switched clock phase, RTL
     - at least 4.25 ns
     - bench run switch
   * - longest switch, from the edge of hold_req, RTL
     - at most 6 clk_hold cycles (120 ns)
     - bench run switch
   * - switch to clk_hold after a core reset, from the release of rst_core_n, RTL
     - 100 to 140 ns without metastability
     - bench run resets_together
   * - shortest switched clock phase, slow, typical and fast
     - at least 4.25 ns
     - switch netlist simulation with SDF from the routed layout
   * - switch completion time, from the edge of hold_req, slow, typical and fast
     - at most 6 clk_hold cycles (120 ns)
     - switch netlist simulation with SDF from the routed layout
   * - power at the sustained workload
     - about 100 mW (estimate)
     - sign-off, activity of bench run workload
   * - static IR drop, VDD and VSS
     - at most 3% per rail
     - sign-off, from the feed points of the assumed TopMetal2 straps
   * - smallest macro-to-macro distance
     - 5 um
     - floorplan check
   * - DRC and LVS errors
     - 0
     - sign-off, with the kit's DRC deck and LVS
