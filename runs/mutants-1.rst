Surviving mutants: side-by-side comparison on the bench's stimuli
==================================================================

``signoff run --only bench,coverage,mutants`` on commit cf2c612's sources (bench unchanged since the freeze):
bench 18 of 18 items, coverage 3 of 3, mutants pass (all 29 of 30 caught, bar 26; control 17 of 20, bar 14).
The twelve bench runs take about 4.1 s of simulation together. The four survivors are those of the earlier whole
runs:

- 19 (all): rtl/dre_cpl_in.v line 285, u_cpl_in.r_valid stuck at 1
- 90 (control): rtl/dre_sequencer.v line 154, '~cfg_hold' stuck at 1 in the logic of u_sequencer.core_member_c
- 105 (control): rtl/dre_slice.v line 179, u_slice3.w_write not reset
- 106 (control): rtl/dre_cpl_in.v line 245, u_cpl_in.slot[11].member[4].count not reset

What was run
------------

A scratch comparison bench (not kept in the repository) ran two copies of signoff's mutant netlist side by side on
the stimuli of all twelve bench runs, one with no mutant on and one with the survivor on, and compared every output
on every falling edge of clk_full, clk_hold and clk_fab, valid or not. With no mutant on it found no difference in
any run; caught mutants 1 and 97 differed on recon_tdata and cpl_tready, as expected. Each survivor's register does
take a different value in some run (19 in every run, 90 in the resets run for 203 cycles, 105 in resets_together and
switch, 106 in resets_together for 4,259 cycles), and none changed any output in any cycle.

Why no output changes (reasoning, not a proof; signoff's own proof of each stopped undecided at 8 steps)
-------------------------------------------------------------------------------------------------------

- 19: r_valid feeds only r_seen, which changes the old-data selects of empty pipeline slots. In the slices this
  reaches only the write stage of an empty slot, whose SRAM write enable is low and whose values the output buffer
  does not load; forwarding never selects an empty slot, since each hit term needs a real ingest write.
- 90: with the mutant the member-table copy loads from the registers only while cfg_hold is 1 and no slot is taken.
  No slot is allocated while cfg_hold is 1, so in the first cycle after cfg_hold falls the unmutated design reloads
  the copy too, and both agree from then on; the copy is read only for beats of allocated slots.
- 105: if a write is in the write stage when core reset asserts, w_write holds for one edge while w_addr, w_p and
  w_q are cleared, so slice 3 writes zero to word 0 of slot 0 once. The same reset clears every word-arrival bit,
  and the specification treats a word that has not arrived as zero, so the stored word is never read.
- 106: a stale count survives reset only while slot 11 is unallocated; every use of it needs the slot allocated,
  and allocation clears it on the same edge.

No bench test was added: the bench already has twelve runs, and a test cannot make an output differ where the
outputs are the same under the design's reachable states. The four stay listed as survivors.
