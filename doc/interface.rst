====================================
Crocus-DRE interface specification
====================================

Crocus-DRE is seen from outside through four streams on the core clock, a register bus on the half-rate register
clock, a clock switch request, three resets, a fabric pass-through and the scan ports. Host descriptors and
reconstructed sectors use the west streams, member read commands and their completions use the east streams, and
firmware sets up the engine through AXI4-Lite. This document gives everything that can be observed at those ports,
including the outcome wherever two requests meet on one address or resource. The design behind it is described in the
Crocus-DRE specification.


Conventions
===========

Ports marked clk_core are sampled and driven on the rising edge of the core clock. Neighbours run from
``clk_core_out``, which is the core clock taken from the block's clock tree. Ports marked clk_cfg change and are
sampled only on clk_cfg rising edges, which are the clk_core rising edges that end a cycle in which ``cfg_phase`` is 1.

A transfer on a valid/ready pair takes place at a rising edge at which both are high. A sender keeps valid high and
its data stable from the cycle in which it raises valid until the transfer, as in AXI4-Stream. The block follows this
rule on its outputs and expects it on its inputs. Only a reset may drop a valid without a transfer. The block's ready
outputs never depend combinationally on the valid inputs.

Bit i of a field is written [i]. Byte i of a 128-bit data word is bits [8i+7:8i].


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_full
     - in
     - 1
     -
     - main clock, 117.5 MHz (8.51 ns)
   * - clk_hold
     - in
     - 1
     -
     - hold-up clock, 50 MHz (20 ns), asynchronous to clk_full
   * - clk_fab
     - in
     - 1
     -
     - fabric clock, 100 MHz (10 ns), asynchronous
   * - clk_scan
     - in
     - 1
     -
     - scan shift clock, 25 MHz (40 ns)
   * - clk_core_out
     - out
     - 1
     -
     - the core clock, for the west and east neighbours
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - register block reset, active low
   * - rst_fab_n
     - in
     - 1
     - async
     - fabric stage reset, active low
   * - hold_req
     - in
     - 1
     - async
     - 1 asks for clk_hold as the core clock
   * - hold_ack
     - out
     - 1
     - clk_core
     - 1 while the core clock runs from clk_hold
   * - cfg_phase
     - out
     - 1
     - clk_core
     - 1 in the clk_core cycle that ends on a clk_cfg rising edge
   * - desc_valid
     - in
     - 1
     - clk_core
     - descriptor valid
   * - desc_ready
     - out
     - 1
     - clk_core
     - descriptor ready
   * - desc_data
     - in
     - 64
     - clk_core
     - descriptor
   * - recon_tvalid
     - out
     - 1
     - clk_core
     - reconstructed word valid
   * - recon_tready
     - in
     - 1
     - clk_core
     - reconstructed word ready
   * - recon_tdata
     - out
     - 128
     - clk_core
     - reconstructed word
   * - recon_tlast
     - out
     - 1
     - clk_core
     - 1 on word 31 of a sector
   * - recon_tuser
     - out
     - 9
     - clk_core
     - [7:0] host tag, [8] sector error
   * - cmd_valid
     - out
     - 1
     - clk_core
     - member command valid
   * - cmd_ready
     - in
     - 1
     - clk_core
     - member command ready
   * - cmd_data
     - out
     - 64
     - clk_core
     - member command
   * - cmd_flush
     - out
     - 1
     - clk_core
     - flush request to the drive-port switch
   * - cpl_flush_done
     - in
     - 1
     - clk_core
     - flush acknowledge from the drive-port switch
   * - cpl_tvalid
     - in
     - 1
     - clk_core
     - completion beat valid
   * - cpl_tready
     - out
     - 1
     - clk_core
     - completion beat ready
   * - cpl_tdata
     - in
     - 128
     - clk_core
     - completion data
   * - cpl_tid
     - in
     - 4
     - clk_core
     - slot
   * - cpl_tdest
     - in
     - 3
     - clk_core
     - member
   * - cpl_tlast
     - in
     - 1
     - clk_core
     - 1 on beat 31 of a member read
   * - axil_awvalid, axil_awready
     - in, out
     - 1
     - clk_cfg
     - write address handshake
   * - axil_awaddr
     - in
     - 12
     - clk_cfg
     - write byte address
   * - axil_wvalid, axil_wready
     - in, out
     - 1
     - clk_cfg
     - write data handshake
   * - axil_wdata
     - in
     - 32
     - clk_cfg
     - write data
   * - axil_wstrb
     - in
     - 4
     - clk_cfg
     - write byte strobes
   * - axil_bvalid, axil_bready
     - out, in
     - 1
     - clk_cfg
     - write response handshake
   * - axil_bresp
     - out
     - 2
     - clk_cfg
     - write response
   * - axil_arvalid, axil_arready
     - in, out
     - 1
     - clk_cfg
     - read address handshake
   * - axil_araddr
     - in
     - 12
     - clk_cfg
     - read byte address
   * - axil_rvalid, axil_rready
     - out, in
     - 1
     - clk_cfg
     - read data handshake
   * - axil_rdata
     - out
     - 32
     - clk_cfg
     - read data
   * - axil_rresp
     - out
     - 2
     - clk_cfg
     - read response
   * - cfg_irq
     - out
     - 1
     - clk_cfg
     - interrupt, active high
   * - fab_in_data
     - in
     - 144
     - clk_fab
     - fabric write-path bus, north edge
   * - fab_out_data
     - out
     - 144
     - clk_fab
     - fabric write-path bus, south edge
   * - test_mode
     - in
     - 1
     -
     - 1 selects clk_scan for every clock tree, 0 in functional operation
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 8
     - clk_scan
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_scan
     - scan chain outputs, 0 until scan insertion

The top module has one parameter, ``RECON_COLUMNS``, whose legal values are 8 and 16. Any other value stops
elaboration. The delivered block uses 16. The port timing budgets are given in the Crocus-DRE specification, section
Timing budgets.


Formats
=======

Descriptor
----------

=======  =================  ===========================================================
Bits     Field              Meaning
=======  =================  ===========================================================
[31:0]   sector             stripe sector address, passed to every member command
[39:32]  mask               survivor mask, bit m set means member m is read
[43:40]  set                coefficient set, 0 to 15
[51:44]  tag                host tag, returned with every word of the sector
[63:52]  reserved           must be zero
=======  =================  ===========================================================

A descriptor with a non-zero reserved field or a zero survivor mask is in error (see Errors).

Member command
--------------

=======  =================  ===========================================================
Bits     Field              Meaning
=======  =================  ===========================================================
[31:0]   sector             the descriptor's sector address
[34:32]  member             member to read
[38:35]  slot               slot that the completion beats must carry in cpl_tid
[63:39]  zero               always 0
=======  =================  ===========================================================

Completion beat
---------------

Each member read returns 32 beats in order. Beat k carries bytes 16k to 16k+15 of the member's 512-byte sector, with
byte 16k+i in byte i of cpl_tdata. cpl_tid carries the slot, cpl_tdest the member, and cpl_tlast is 1 on beat 31
only. Beats of different reads can interleave in any order, beat by beat.

Reconstructed word
------------------

A sector leaves as 32 words. Word k carries bytes 16k to 16k+15 of the rebuilt sector, with byte 16k+i in byte i of
recon_tdata. recon_tlast is 1 on word 31 only. recon_tuser[7:0] is the descriptor's tag and recon_tuser[8] is the
sector error flag, both the same on every word of the sector.


Arithmetic
==========

All arithmetic is in GF(2\ :sup:`8`) with the polynomial x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1
(0x11D). gfmul(x, y) is the product in that field and ^ is bitwise XOR.

For a sector with survivor mask M, let D\ :sub:`m`\ [k][i] be byte i of beat k of member m. With (C\ :sub:`m`,
P\ :sub:`m`) the core's member table (see Member table) and (A, B) the descriptor's coefficient set, the block computes
for every word k and byte i:

* P[k][i] = XOR over the members m in M of (P\ :sub:`m` ? D\ :sub:`m`\ [k][i] : 0)
* Q[k][i] = XOR over the members m in M of gfmul(C\ :sub:`m`, D\ :sub:`m`\ [k][i])
* output byte i of word k = gfmul(A, P[k][i]) ^ gfmul(B, Q[k][i])

Only beats that the block uses enter the sums (see Errors). A word that no member wrote has P = Q = 0, so its output
is zero. XOR is commutative, so the order in which beats arrive never changes the result.

With the reset member table and one lost data member, coefficient set (A, B) = (1, 0) rebuilds it from P.


Normal operation
================

Descriptors
-----------

A descriptor is taken at a transfer on desc_valid and desc_ready. The block holds at most four descriptors that have
not been allocated a slot, counting one that has just been taken and is being checked. desc_ready is high in a cycle
exactly when the block holds fewer than four, except that it is low while the core is in reset and in the first cycle
after the core leaves reset. A descriptor in error is taken, counted and dropped one cycle later. It gets no slot, no
command and no output.

The queued descriptors are allocated slots in order. A descriptor is allocated a slot when all of these hold:

* CTRL.ENABLE is 1 and the register block is out of reset,
* cmd_flush is 0,
* a slot is free,
* every command of the previous descriptor has been transferred and cmd_valid is low.

The descriptor gets the lowest-numbered free slot. At allocation the block takes a snapshot of the coefficient set's A
and B and of the tag, and clears the slot's arrival state.

Member commands
---------------

The block sends one command for each member in the survivor mask, in ascending member order, and every command of
one descriptor before any command of the next. cmd_valid is low for at least one cycle between the last command of one
descriptor and the first command of the next, because a slot is allocated only in a cycle with cmd_valid low.
cmd_valid is low while cmd_flush is 1 or the core is in reset. Up to 16 slots, and so up to 128 member reads, can be
outstanding.

Completions
-----------

The drive-port switch returns each member read as described in Formats. cpl_tready is a register, and the block
takes the beat offered in every cycle in which it is high. cpl_tready can be low in any cycle, because the readout
takes the shared read port ahead of ingest. No accepted beat is ever lost. cpl_tready is low while the core is in
reset and in the first cycle after the core leaves reset, and high from then on throughout a flush.

The block counts beats per slot and member. A member's read is finished at its beat 31 or at its first beat with
cpl_tlast, whichever comes first. A slot is complete when every member in its survivor mask has finished. The block
does not check that a beat's command was already transferred. A beat for a surviving, unfinished member of an
allocated slot is used as data.

Reconstructed sectors
---------------------

Complete slots are read out in allocation order, which is descriptor order with dropped descriptors left out. A
slot is freed when its word 31 has entered the output buffer, and it can be allocated again from the next cycle.

recon_tvalid can fall between words of a sector, and words wait in a six-entry buffer while recon_tready is low.
Backpressure never drops a word.

Latency and throughput
----------------------

Take cycle 0 as the cycle of the transfer of the beat that completes a slot. If the slot is then the oldest allocated
slot, no readout is in progress and the output buffer is empty, recon_tvalid is high with word 0 of the sector in
cycle 7. With recon_tready high, the 32 words leave in cycles 7 to 38, one per cycle.

With six survivors, completions offered whenever cpl_tready is high and recon_tready held high, the engine delivers one
sector per 224 clk_core cycles in steady state. This figure is the mean number of cycles between the recon_tlast
transfers of consecutive sectors. In general a sector with s survivors takes 32·(s + 1) cycles.

These figures hold for RECON_COLUMNS = 16. With RECON_COLUMNS = 8, word 0 is valid in cycle 8 and, with recon_tready
high, word k in cycle 8 + 2k, and a sector with s survivors takes 32·(s + 2) cycles.


Registers
=========

The registers are 32 bits wide at byte addresses on the AXI4-Lite bus. Address bits [1:0] are ignored. Reserved bits
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 16 36

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - rw
     - 0x00000000
     - allocation enable
   * - 0x004
     - STATUS
     - ro
     - state
     - engine state
   * - 0x008
     - IRQ_STATUS
     - w1c
     - 0x00000000
     - interrupt causes
   * - 0x00C
     - IRQ_ENABLE
     - rw
     - 0x00000000
     - interrupt enables
   * - 0x010
     - SECTOR_COUNT
     - ro
     - 0x00000000
     - sectors delivered
   * - 0x014
     - CPL_ERROR_COUNT
     - ro
     - 0x00000000
     - completion errors
   * - 0x018
     - DESC_ERROR_COUNT
     - ro
     - 0x00000000
     - descriptor errors
   * - 0x01C
     - STALL_COUNT
     - ro
     - 0x00000000
     - output stall cycles
   * - 0x040 + 4m, m = 0 to 7
     - MEMBER[m]
     - rw
     - see MEMBER
     - member table
   * - 0x080 + 4s, s = 0 to 15
     - COEF[s]
     - rw
     - 0x00000001
     - coefficient set

Every other address is unmapped. A read of an unmapped address returns 0 with SLVERR, and a write to one is ignored
with SLVERR. A write to a read-only register is ignored with OKAY.

CTRL, IRQ_ENABLE, MEMBER[] and COEF[] are in the register block and are reset by rst_cfg_n. IRQ_STATUS and the four
counters are kept in the core and are reset by rst_core_n only.

CTRL
----

=====  ======  ======  =====  ========================================================================
Bits   Field   Access  Reset  Meaning
=====  ======  ======  =====  ========================================================================
[0]    ENABLE  rw      0      1 lets the sequencer allocate slots. 0 stops allocation, and slots in
                              flight still complete.
=====  ======  ======  =====  ========================================================================

STATUS
------

======  ==========  ======  ========================================================================
Bits    Field       Access  Meaning
======  ==========  ======  ========================================================================
[0]     BUSY        ro      1 while at least one slot is allocated
[1]     FLUSH       ro      the value of cmd_flush
[2]     HOLD        ro      the value of hold_ack
[3]     CORE_RESET  ro      1 while the core is in reset
[8:4]   SLOTS       ro      number of allocated slots, 0 to 16
======  ==========  ======  ========================================================================

IRQ_STATUS and IRQ_ENABLE
-------------------------

=====  ===========  ==============================================================================
Bit    Cause        Set by
=====  ===========  ==============================================================================
[0]    SECTOR_DONE  word 31 of a sector entering the output buffer
[1]    CPL_ERROR    a completion error
[2]    DESC_ERROR   a descriptor error
=====  ===========  ==============================================================================

The causes in IRQ_STATUS are sticky and reset to 0. Writing 1 to a bit clears it, and writing 0 has no effect.
IRQ_ENABLE has the same layout, is rw and resets to 0. cfg_irq is a clk_cfg register holding the OR of the causes
that are set and enabled.

Counters
--------

==================  =================================================================================
Register            Counts
==================  =================================================================================
SECTOR_COUNT        sectors whose word 31 has entered the output buffer
CPL_ERROR_COUNT     completion beats in error, one per beat
DESC_ERROR_COUNT    descriptors in error
STALL_COUNT         clk_core cycles with recon_tvalid = 1 and recon_tready = 0
==================  =================================================================================

The counters are 32 bits wide, wrap to 0, and are read-only. They keep counting during a register reset. The cycle
in which each event is counted is given in Register bus.

MEMBER
------

=====  =====  ======  ========================================================================
Bits   Field  Access  Meaning
=====  =====  ======  ========================================================================
[7:0]  C      rw      Q coefficient c\ :sub:`m`
[8]    P      rw      P enable p\ :sub:`m`
=====  =====  ======  ========================================================================

======  =========  =====  =====  ================
Member  C          P      Reset  Role
======  =========  =====  =====  ================
0       0x01       1      0x101  data
1       0x02       1      0x102  data
2       0x04       1      0x104  data
3       0x08       1      0x108  data
4       0x10       1      0x110  data
5       0x20       1      0x120  data
6       0x00       1      0x100  P parity
7       0x01       0      0x001  Q parity
======  =========  =====  =====  ================

Member table
~~~~~~~~~~~~

The core computes with its own copy of MEMBER[]. The copy is loaded from the registers in every clk_core cycle in
which no slot is allocated and the register block is out of reset, and it is held otherwise. A write to MEMBER[]
therefore applies to the slots allocated after the engine has next been idle for a cycle, and never to a slot that is
allocated at the time of the write. rst_cfg_n does not reset the copy. rst_core_n resets it to the reset values of
MEMBER[], and it is loaded from MEMBER[] again in the first cycle after the core leaves reset unless the register
block is in reset. To change the table, firmware clears CTRL.ENABLE, waits for STATUS.BUSY to read 0, writes the table
and sets CTRL.ENABLE again.

COEF
----

=======  =====  ======  =====  ====================================================================
Bits     Field  Access  Reset  Meaning
=======  =====  ======  =====  ====================================================================
[7:0]    A      rw      0x01   coefficient of P
[15:8]   B      rw      0x00   coefficient of Q
=======  =====  ======  =====  ====================================================================

A slot takes A and B of its set at allocation and keeps them until its last word has left the reconstruct stage.


Register bus
============

The register bus is an AXI4-Lite slave on clk_cfg, which runs at half the core clock rate. The master must run from
clk_core_out and use cfg_phase to find the clk_cfg edges. It changes its outputs only after a clk_cfg edge.

* Write address and write data are taken independently, in either order or in the same cycle. Once one half of a write
  has been taken, its ready stays low until the write is performed.
* The write is performed at the first clk_cfg edge at which the block holds both halves and no earlier write response
  is waiting, and bvalid rises after that edge.
* The block holds one read address at a time. The read is performed at the first clk_cfg edge at which no earlier read
  data is waiting and no complete write is held, and rvalid rises after that edge. arready stays low from the read
  address transfer until the read is performed.
* A half taken at a clk_cfg edge counts as held from the next edge, and a response that transfers at an edge still
  counts as waiting at that edge.
* axil_wstrb is honoured per byte. A field is written under the strobe of the byte that holds it: CTRL.ENABLE,
  IRQ_ENABLE, the IRQ_STATUS bits, MEMBER.C and COEF.A under axil_wstrb[0], and MEMBER.P and COEF.B under
  axil_wstrb[1]. A field whose strobe is 0 keeps its value, and a write to IRQ_STATUS with axil_wstrb[0] at 0 clears
  nothing. The response does not depend on the strobes.
* bresp and rresp are OKAY (0) or SLVERR (2) as given in Registers. No other response is used.
* The block can take any number of clk_cfg cycles to respond. A testbench must wait for the handshakes.

A read of a core-side register (STATUS, IRQ_STATUS or a counter) returns its value at the clk_cfg edge that captures
the read data, that is the value after the clk_core edge before it. The counters and causes take an event at the end
of its event cycle:

* a sector: the cycle at whose end its word 31 enters the output buffer,
* a completion error: the cycle after the beat's check, which is at the earliest the second cycle after the beat's
  transfer,
* a descriptor error: the second cycle after the descriptor's transfer,
* a stall: the cycle after a cycle with recon_tvalid = 1 and recon_tready = 0.

A read therefore includes every event whose event cycle ends before the last clk_core cycle ahead of the first cycle
with rvalid high, and no event of that last cycle.

A write of 1 to a bit of IRQ_STATUS clears the cause in exactly one clk_core cycle, the first cycle after the edge
that performs the write, which is the first cycle with bvalid high. An event of the same cause in that cycle or later
leaves the cause set. An event in an earlier cycle is cleared.

cfg_irq is updated at every clk_cfg edge. After an enabled event in clk_core cycle n, cfg_irq is high from cycle n + 2
or n + 3. It falls at the first clk_cfg edge after the edge that performs a write clearing the last enabled cause or
its enable.


Clock switch
============

hold_req is asynchronous and can change at any time. It is synchronized into clk_full and into clk_hold, and a
switch starts at its edge. A switch completes within six clk_hold cycles (120 ns) of the edge of hold_req, at the
first rising edge of the new source at the switch output: without metastable synchronizer stages, clk_full to
clk_hold takes 53 to 82 ns and clk_hold to clk_full 47 to 76 ns. The core clock then stops for up to about 85 ns
(clk_full to clk_hold) or 45 ns (clk_hold to clk_full), and clk_core_out shows the same gap. No high or low phase of
the core clock is shorter than 4.25 ns. Both oscillators must run while a switch can take place.

hold_ack changes at the third clk_core rising edge from the new source. While hold_req stays at one level, hold_ack
reaches that level within 500 ns of the last change of hold_req. Transfers on every clk_core port simply pause during
the gap, because the neighbours run from clk_core_out, so a switch loses or repeats no transfer. clk_cfg keeps its
relation to clk_core through a switch, so cfg_phase goes on alternating across the gap.

A switch that has started always completes, whatever hold_req does meanwhile, with at least one rising edge of the
new source, and the switch then follows the level that hold_req has. A pulse of hold_req can therefore cause no
switch, or a switch and a switch back with at least one cycle of the new source between them, but never an
incomplete switch or a short clock phase. If hold_req returns before a switch to clk_hold has completed, the switch
back to clk_full completes within 116.8 ns of the return without metastability, and hold_ack can then be 1 for one
clk_core cycle. For any waveform of hold_req the core clock has no gap longer than about 85 ns, and any two
consecutive intervals between its rising edges last at most 130 ns together.

A core reset moves the core clock to clk_full (see Resets). After rst_core_n rises, the switch stays on clk_full until
the forcing handshake inside the switch has ended, and only then follows hold_req. With hold_req high through a core
reset, the core clock returns to clk_hold 100 to 140 ns after rst_core_n rises when no synchronizer
stage goes metastable. The steps and the bound with metastable stages are given in the Crocus-DRE specification,
section Switch after a core reset.

At power-up the switch starts in an unknown state, and clk_core_out can carry short pulses until the first core reset
has moved the switch to clk_full. Both oscillators must run throughout the power-up reset, and the neighbours that run
from clk_core_out must be held in reset for that time too.


Resets
======

Each reset is asynchronous and is taken through a two-stage synchronizer in the clock that it resets, at both edges.
Every port and register that a reset clears changes only at a rising edge of its own clock. A reset shorter than its
minimum low time is not allowed. While the logic behind a port is in reset, the port is held as listed below and
takes no transfer.

=============  =========  =============================================================================
Reset          Minimum    Clears
=============  =========  =============================================================================
rst_core_n     200 ns     sequencer, slots, descriptor queue, output buffer, counters, IRQ_STATUS,
                          core copy of the member table, clock switch (forced to clk_full)
rst_cfg_n      260 ns     CTRL, IRQ_ENABLE, MEMBER[], COEF[], the AXI4-Lite slave, cfg_irq
rst_fab_n      30 ns      the two fabric stages
=============  =========  =============================================================================

The minimum lengths apply with clk_full and clk_hold running. Their derivation is in the Crocus-DRE specification,
section Resets.

rst_core_n alone
----------------

The core is reset at the second clk_core rising edge after rst_core_n falls, or the third if the synchronizer's first
stage goes metastable. Up to that edge the core works as usual, and every transfer at that edge or before it is
performed. Right after it, desc_ready, cmd_valid, cpl_tready and recon_tvalid are 0 and cmd_flush is 1, and they
stay so while the core is in reset. At the same edge STATUS.BUSY, FLUSH and SLOTS, IRQ_STATUS and the counters take
their reset values, so a read whose data is taken at an earlier clk_cfg edge returns the values from before the
reset. STATUS reads CORE_RESET = 1 from the second or third clk_core rising edge after rst_core_n falls until the
second or third after it rises. The clock switch moves to clk_full, so clk_core_out, clk_cfg and the register bus
keep running, and hold_ack falls at the third clk_core rising edge from clk_full if the core clock was on clk_hold. A
sector that was leaving on recon_* is cut off without recon_tlast, and the receiver discards it. Commands and beats
that were not transferred are dropped.

The core leaves reset at the second or third clk_core rising edge after rst_core_n rises. desc_ready and cpl_tready
rise within four clk_core cycles of the release. A descriptor held valid from the first cycle after the release is
taken exactly once and queued. The flush then runs (see Flush), and slots are allocated after it if CTRL.ENABLE is 1.
After the release the clock switch follows hold_req again once its forcing handshake has ended (see Clock switch).

rst_cfg_n alone
---------------

rst_cfg_n is sampled into clk_core. From the third clk_core rising edge after it falls, no slot is allocated, the core
copy of the member table is frozen and cfg_phase is 0, and that edge is the last clk_cfg edge at the latest. The
register block is reset at the next clk_core rising edge, the fourth. A register-bus transfer can still complete at a
clk_cfg edge before clk_cfg stops. From the reset on, all AXI4-Lite ready and valid outputs are 0 and cfg_irq is 0. A
transaction in progress is abandoned, and the master must be reset with the block. If the synchronizer's first stage
goes metastable, each of these steps comes one clk_core edge later.

Slots in flight complete with their own A, B and tag and with the frozen member table, and their sectors leave on
recon_* as usual. The counters and IRQ_STATUS are not affected. Descriptors are still queued but get no slot.

The register block leaves reset at the fourth clk_core rising edge after rst_cfg_n rises (the fifth after a metastable
first stage). cfg_phase is 1 in the next cycle, and the first clk_cfg edge ends that cycle. The AXI4-Lite ready outputs
rise at that edge. A transaction presented from the first clk_cfg edge after the release is taken when its ready rises
and is performed once. CTRL.ENABLE is 0, so no slot is allocated until firmware sets it, and the member table and
coefficient sets hold their reset values until firmware writes them.

rst_fab_n alone
---------------

fab_out_data is 0 right after the second clk_fab rising edge after rst_fab_n falls, or the third if the
synchronizer's first stage goes metastable. Up to that edge the stages pass words on as usual. The first fab_in_data word captured
after the release is the one present at the third or fourth clk_fab rising edge after rst_fab_n rises. It appears on
fab_out_data after the next clk_fab edge. No other port is affected.

Resets together
---------------

The resets are independent, and any of them can overlap the others. Each has the effect given above, and the order in
which they are released is free. After rst_core_n and rst_cfg_n together, the flush runs and the engine then waits for
CTRL.ENABLE. While the core is in reset the register bus works if rst_cfg_n is high. While the register block is in
reset the core finishes its slots if rst_core_n is high.


Flush
=====

cmd_flush is set to 1 by the core reset, at the edge at which cmd_valid falls. While it is 1, no slot is allocated and cmd_valid is 0. cpl_tready is 1 from the
second cycle after the core leaves reset. Every beat taken during the flush is discarded. It is not counted, not
checked, and never written to the banks.

The drive-port switch raises cpl_flush_done once every read that was transferred before cmd_flush rose has been
returned or dropped, and holds it high until cmd_flush falls. cmd_flush falls in the cycle after the first rising edge
at which the core is out of reset and samples cpl_flush_done high. The switch must then lower cpl_flush_done at the
first rising edge at which it samples cmd_flush low, so that cpl_flush_done is low from the second cycle in which
cmd_flush is low, and it must not raise it again before cmd_flush rises again. cmd_valid rises at the earliest in that
second cycle. The block also allocates no slot, and so sends no command, in any cycle that follows a cycle in which
it sampled cpl_flush_done high. A later core reset therefore never finds cpl_flush_done still high from this flush
once a command has been sent, even from a switch that lowers it late; such a switch only delays the first command.

If cpl_flush_done is already high when the core leaves reset, cmd_flush falls at the next clk_core rising edge.
A new rst_core_n during a flush restarts it.


Errors
======

Every error is handled at once. None leaves a slot waiting.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Error
     - Outcome
     - Counted
   * - descriptor with reserved bits [63:52] not zero
     - taken, dropped, no slot, no command, no output
     - DESC_ERROR_COUNT, cause DESC_ERROR
   * - descriptor with survivor mask zero
     - taken, dropped, no slot, no command, no output
     - DESC_ERROR_COUNT, cause DESC_ERROR
   * - beat for a slot that is not allocated
     - taken, dropped
     - CPL_ERROR_COUNT, cause CPL_ERROR
   * - beat for a member that is not in the slot's survivor mask
     - taken, dropped
     - CPL_ERROR_COUNT, cause CPL_ERROR
   * - beat for a member whose read has finished
     - taken, dropped
     - CPL_ERROR_COUNT, cause CPL_ERROR
   * - cpl_tlast on beat k < 31
     - beat used, the member's read finishes, sector error flag set, so recon_tuser[8] = 1 on every word of the
       sector. Words k+1 to 31 get nothing from this member.
     - CPL_ERROR_COUNT, cause CPL_ERROR
   * - cpl_tlast missing on beat 31
     - beat used, the member's read finishes, no sector error flag
     - CPL_ERROR_COUNT, cause CPL_ERROR

A completion beat is checked for the first three completion errors in the order of the table, and the first that
applies decides its outcome. A dropped beat never reaches the banks. Each beat in error counts once, however many
rules it breaks, so the remaining beats of a read that ended early with cpl_tlast count one each as beats for a
finished member.

A read that never returns is not an error that the block can see. Its slot waits, and the later slots wait behind it
in host order. The recovery is rst_core_n and the flush.

Once a slot has been freed and allocated again, a late beat of a read from its previous use cannot be told apart from
a beat of the new use. The drive-port switch must return exactly the beats that it was asked for, and a switch that
may not is recovered by rst_core_n and the flush.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two beats for the same word of one slot (different members) taken 1, 2, 3 or 4 or more cycles apart
     - Both contributions are applied. The result is the XOR of all contributions, whatever the distance and order.
   * - Beats of different slots or members in any interleaving
     - Independent. The order is free.
   * - Readout and ingest want the read port in the same cycle
     - The readout goes first and the ingest beat waits in the completion buffer. cpl_tready may fall. No beat is lost
       and the data is unchanged.
   * - Readout of a slot and a beat for that slot
     - A complete slot has no unfinished member, so the beat is an error and is dropped.
   * - Two complete slots
     - Read out in allocation order, possibly back to back, each with its own A, B and tag.
   * - Output backpressure during ingest
     - The readout stops when its six credits are used and gives the read port to ingest. Ingest goes on.
   * - Descriptor queue full, or CTRL.ENABLE 0
     - desc_ready falls when the queue is full. No descriptor is lost.
   * - Write to MEMBER[] while slots are allocated
     - Slots allocated at the time are not affected. The new values apply from the first slot allocated after the
       engine has next been idle.
   * - Write to COEF[s] during traffic
     - Applies to every descriptor taken after bvalid has risen. Never applies to a descriptor whose first command
       was transferred before the write was performed. In between, either the old or the new set is used for the
       whole sector.
   * - Write to CTRL.ENABLE = 0 during traffic
     - Slots in flight complete. Queued descriptors wait.
   * - AXI4-Lite read and write pending together
     - When a read address and a write with both halves present are pending at the same clk_cfg edge, the write is
       performed first and the read returns the value after the write. A read whose address was taken before the
       write had both halves is performed first.
   * - W1C write to IRQ_STATUS and a new event of the same cause
     - The event wins when it falls in the clear cycle or later, and the cause stays set.
   * - Counter read and counter increment
     - As given in Register bus. An event whose event cycle is the last cycle before rvalid rises is not included.
   * - rst_cfg_n while a slot is being allocated
     - Allocation and the member-table copy stop before the register block is reset, so the slot is allocated either
       wholly before the reset with the old values or after ENABLE is set again.
   * - rst_core_n during a clock switch
     - The switch is forced to clk_full and completes. The core leaves reset on clk_full, and the switch follows
       hold_req once its forcing handshake has ended.
   * - hold_req change during a switch
     - The switch in progress completes; the switch then follows the new level within six clk_hold cycles of its
       edge.
   * - Completion beats after a core reset
     - Taken and discarded until the flush ends.
   * - cpl_flush_done high while cmd_flush is 0
     - No slot is allocated until it has been sampled low.


Fabric bus
==========

The fabric bus is a two-stage pipeline on clk_fab with no handshake. The fab_in_data value sampled at clk_fab rising
edge n is on fab_out_data from edge n + 1 to edge n + 2, so the next stage takes it at edge n + 2. No bit of the bus
is used by the engine, and the bus does not interact with any other port. During a fabric reset the stages hold 0, as
given in rst_fab_n alone.


Test ports
==========

In functional operation test_mode and scan_en are 0. With test_mode = 1 every clock tree runs from clk_scan, and clk_cfg
follows clk_scan too. With scan_en = 1 the eight chains shift from scan_in[i] to scan_out[i]. Chain 7 holds the 288
fabric registers, and chains 0 to 6 hold the core and clk_cfg registers. The registers of the clock switch, both
stages of every synchronizer and the registers on a reset-release path are on no chain. The chain lengths and order
are given in the Crocus-DRE specification, section Scan. Until scan insertion scan_out is 0.
