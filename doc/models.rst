=============
Murphi models
=============

Three Murphi models check the parts of Crocus-DRE where requests meet: the slot protocol between descriptors, member
commands, completions and the output, the read-modify-write pipeline that folds completion beats into the banks, and
the clock switch between clk_full and clk_hold.
All three are written at the smallest size at which requests collide and are checked by explicit state enumeration with
rumur. They are not part of CI. ``make model`` runs ``models/run.sh``, which generates the verifier of each model,
compiles it with ``cc -O2 -mcx16 -lpthread``, runs it on two threads and prints one verdict line per model. The
script fails if rumur is missing, if a verifier does not build, if a model fails a check, or if a model gives no
verdict within five minutes.

Idle fields are undefined in the first two models (a free slot, an empty stage, a read that has ended), so that states which
differ only in dead values are counted once.


Slot protocol model
===================

``models/slot_protocol.m`` holds the host, the descriptor FIFO, the sequencer, the slot table, the completion front,
the readout and output buffer, and the drive-port switch. Every rule is one transfer or one internal step, so that
every order of arrival is explored. The switch returns the beats of each member read in order and interleaves reads
freely. A core reset may come in any state.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - model
     - design
   * - slots
     - 2
     - 16
   * - members
     - 2
     - 8
   * - beats per member read, words per sector
     - 2
     - 32
   * - descriptor FIFO entries
     - 1
     - 4
   * - output buffer entries
     - 2
     - 6
   * - core resets per run
     - 1
     -
   * - faulty beats per run
     - 1
     -

The model contains:

* descriptors with every non-empty survivor mask,
* allocation of the lowest free slot, held while CTRL.ENABLE is 0 or the register block is in reset,
* one command per survivor in ascending member order, all commands of one descriptor before the next,
* beat counting per slot and member, member done at the last beat or at cpl_tlast, slot completion,
* the completion errors a to e of the interface specification (section Formats),
* the retire queue in allocation order, readout word by word with the slot's context carried by each word, and slot
  free when the last word leaves reconstruct,
* the core reset, which discards every descriptor in flight, and the flush handshake on cmd_flush and
  cpl_flush_done with stale reads still held by the switch.

Each bank word is reduced to the descriptor that wrote it, the set of members folded into it, and a flag for a
contribution from elsewhere or twice. A completion beat that a state does not expect fails the model, except where
the interface specification drops and counts it.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - how
   * - ownership
     - no two allocated slots hold one descriptor; a beat is folded only into the slot of the descriptor whose
       command asked for it; no beat of a read sent before a core reset reaches the slot logic after the flush;
       no live read is held by the switch while the flush runs
   * - data
     - every word read out holds exactly the survivors of its own descriptor, each once, or a subset of them when
       the sector error is set; a word that no member wrote occurs only with the sector error; the beat counter
       matches the beat number of the read
   * - order
     - commands in ascending member order without interleaving descriptors; retire queue in allocation order;
       words and sectors reach the host in descriptor order
   * - deadlock
     - from every state after the last core reset the engine can deliver every accepted descriptor (rumur
       liveness); these states reach every configuration that the earlier states reach, because a reset in the
       start state is allowed

Errors a, b and c are produced by an unrequested beat that the switch sends only where the slot does not expect
that member, errors d and e by a read that ends early with cpl_tlast or that ends without it.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - model
     - states
     - rules fired
     - time
     - memory
   * - slot_protocol
     - 484,688
     - 3,160,965
     - 14 s
     - 34 MB

No error is found. With three members the model reached 13.6 million states and did not finish its liveness pass
within five minutes, so it was cut down to two. Survivor masks with a gap, such as members 0 and 2, are therefore
not enumerated.

Faulty variants
---------------

Each check was shown to fail on a variant of the model with one fault, and each trace is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - test case
     - fault
     - shortest trace
   * - flush_done_still_high
     - slot allocated while cpl_flush_done is still high
     - descriptor, flush ends, slot 0 allocated, command (slot 0, member 0) sent before the switch lowers
       cpl_flush_done, core reset, the flush ends at once on the old cpl_flush_done, the stale beat reaches the
       slot logic
   * - reset_without_flush
     - cmd_flush not set by the core reset
     - descriptor, slot 0 allocated, command sent, core reset, the stale beat of slot 0 member 0 is taken as new
       data
   * - slot_reuse_after_reset
     - arrival bits not cleared at allocation
     - slot 0 receives both beats of member 0, core reset, flush, a new descriptor gets slot 0 and its member 0
       read ends with cpl_tlast on beat 0; the first beat is folded into the old word instead of replacing it
   * - single_survivor
     - slot completion waits for every member, not every survivor
     - a descriptor with one survivor never completes and the engine stops (liveness violated)

Decisions
---------

The model needed these decisions, which the interface specification should state.

* The interface specification lets a flush end at once if cpl_flush_done is still high when the core leaves
  reset, and it does not bound how late the switch lowers cpl_flush_done after cmd_flush falls. A command sent in
  that window and a core reset after it let stale beats in (case flush_done_still_high). The model therefore
  allocates no slot while cpl_flush_done is 1, so no command leaves before the switch has lowered it. The alternative
  is to require the switch to lower cpl_flush_done in the cycle after it samples cmd_flush low.
* A beat for a slot and member that the slot still expects, but whose command has not yet been sent, cannot be told
  from real data. The model lets the switch send unrequested beats only where errors a, b or c catch them.
* After a read ends without cpl_tlast the switch sends nothing more for it. A 33rd beat would be caught by error c
  only while the slot is still held, and would be taken as data once the slot is reused.
* CTRL.ENABLE and the register reset hold are one input, because both only stop allocation.
* A core reset is one step. No transfer is taken in the reset, so the model does not cover a reset in the middle
  of a handshake, which the testbench does.
* The deadlock check asks that the engine can drain, not that it must, because the host and the switch may wait
  for ever.


Read-modify-write pipeline model
================================

``models/rmw_pipeline.m`` is the completion front and one bank slice, cycle by cycle. One rule is one core clock
edge, with the inputs of that cycle (a completion beat or none, recon_tready, a descriptor or none) as the rule's
parameters, and every register loads from the values before the edge. One bank stands for P and Q, since both share
every control.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - model
     - design
   * - slots
     - 2
     - 16
   * - words per slot
     - 1
     - 32
   * - beats per word (survivors)
     - 3
     - up to 8
   * - bits per word
     - 1
     - 128 in P and in Q
   * - skid entries
     - 2
     - 2
   * - output credits and buffer entries
     - 6
     - 6

The model contains:

* the skid buffer with cpl_tready registered as not full,
* the T stage with the beat counters, word-arrival bits, completion (registered and its next value), forwarding
  compares against R, A and X, nearest first, with only ingest writes as sources,
* the read port sampled at the end of R, DOUT into the old-value register at the end of A, X computing the new value
  as (first arrival ? 0 : forwarded or old value) xor contribution, the write port sampled at the end of W, and the
  W2 and W3 copies,
* a readout issue register that takes the T stage ahead of ingest, the head slot of the retire queue started on
  its completion next value, one credit taken per readout read and returned per output handshake,
* slot free when the last readout word leaves W, and allocation of the lowest free slot.

A read and a write on one address at one edge give POISON, a value outside the data range that stays POISON when
folded. Words of a free slot and the bank at power-up also hold POISON, so any use of stale data fails a check.
No stall or bypass is modelled beyond those that the specification states.

The model decides forwarding in T, against the ingest writes in R, A and X. The RTL decides it one stage later, in R,
against the ingest writes in A, X and W, and registers the selects for the slices. An operation always passes from T
to R in the next cycle, so the RTL decides from the same information one cycle on, with the same distances and the
same priority, and the model is not changed for it. The same holds for the word-arrival bit, which the RTL reads and
sets in R. The completion next value that the model's readout uses is, in the RTL, slot_complete together with
slot_completing gated by the readout's own issue register.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - how
   * - data
     - the old value used in X equals the architectural value, the xor of every earlier beat to the word since the
       slot was allocated; a readout read sees the word's final value
   * - ownership
     - stale or colliding data shows as POISON and fails the data check
   * - credits
     - the credits, the readout reads in flight and the buffered words always add up to six; the buffer never takes
       a seventh word
   * - deadlock
     - from every state the engine can free every slot and empty its buffer (rumur liveness)

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - model
     - states
     - rules fired
     - time
     - memory
   * - rmw_pipeline
     - 1,834,393
     - 8,083,936
     - 113 s
     - 115 MB

No error is found. The safety checks alone take 23 s, and the liveness pass the rest. A first version with two words
per slot and a beat counter per member did not finish within five minutes. Members are interchangeable in the
pipeline, so the counters were reduced to the count of beats per word, with the word chosen by the switch, and each
slot was cut to one word. Three beats per word are the fewest that put two writes ahead of a third, so forwarding
priority is checked for each pair of W, W2 and W3.

Faulty variants
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - test case
     - fault
     - shortest trace
   * - same_word_gap_three
     - no forward from W3
     - slot 0 allocated, two beats to word 0 handshaken three cycles apart; the second beat's read meets the first
       beat's write and X takes POISON
   * - same_word_gap_one_two
     - forwarding priority reversed (W3 first)
     - three beats to word 0 with data 0, 1, 0 on consecutive cycles; the third takes the first beat's value
       from W2 instead of the second beat's value from W
   * - drain_forward
     - readout reads not forwarded
     - three beats to word 0 on consecutive cycles; the readout read is issued in the cycle after the last beat's
       T and reads the bank before the last write lands
   * - seven_sectors_stalled
     - readout ignores the credits
     - seven sectors complete one after the other with recon_tready low throughout; the seventh word overflows the
       buffer

Decisions
---------

* The readout of a slot starts in the cycle after its last beat passes T, so its read of that word always needs the
  forward from W (case drain_forward). The latency of 8 cycles depends on this forward.
* A word never written reads as zero through its arrival bit, not through the bank, which is never cleared.
* The model allocates a slot at the same edge that frees it, one cycle earlier than the sequencer can, and lets the
  switch return a beat in the cycle after allocation. Both are earlier than the design, so hazards are not hidden.
* Readout reads write nothing, so a readout op in W is not copied into W2 and W3.
* The GF(2^8) scaling, the reconstruct arithmetic, the member table and completion errors are left out. The slot
  protocol model covers errors and words that are never written.


Clock switch model
==================

``models/clock_switch.m`` holds the two sides of the clock switch in ``rtl/dre_clock_switch.v``. The hold side has
the synchronizers of rst_core_n, hold_req, full_token, en_full and full_force_ack and the registers hold_force_req,
hold_force_tail[1:0], hold_token and en_hold. The full side has the synchronizers of hold_req, hold_force_req,
hold_token and en_hold and the registers full_force_ack, full_token and en_full. Each rule is one edge of clk_hold or
clk_full, or one change of hold_req or rst_core_n. Rising edges load the synchronizers and falling edges load the
registers, with the expressions of the RTL. hold_force_tail shifts hold_force_req on the clk_hold falling edge, and
both of its bits enter hold_forced and the hold-token write, as in the RTL.

hold_req and rst_core_n can change between any two edges, so resets of every length are covered, glitches too.
A synchronizer whose input has changed since its last rising edge may take either value at that edge. Its first
stage therefore takes a change at the first or second rising edge, and two synchronizers fed from one clock can
disagree for one edge. A register change can no longer meet a sampling edge once its own clock has had another edge.

Clock orders
------------

Each clock alternates rising and falling edges. The orders of the edges follow from a clk_hold period of 20 ns and a
clk_full period of 8.51 ns, both with 50 % duty, at any phase. A clk_hold half period of 10 ns holds two or three
clk_full edges (10 / 4.255 = 2.35), and two consecutive half periods, 20 ns, hold four or five. From one clk_hold
rising edge (R) to the next, with F the clk_hold falling edge and r and f the clk_full edges, this leaves six orders:

=================  ======================  ========================
order              clk_full edges (R-F,    clk_full rising edges
                   F-R)                    (R-F, F-R, R-R)
=================  ======================  ========================
R f r F f r R      2, 2                    1, 1, 2
R f r F f r f R    2, 3                    1, 1, 2
R f r f F r f R    3, 2                    1, 1, 2
R r f F r f R      2, 2                    1, 1, 2
R r f F r f r R    2, 3                    1, 2, 3
R r f r F f r R    3, 2                    2, 1, 3
=================  ======================  ========================

So there are two or three clk_full rising edges between two clk_hold rising edges, and one or two between a clk_hold
rising edge and its falling edge and between the falling edge and the next rising edge. The six orders were found by
placing both clocks at 24,000 random phases over 40 clk_hold half periods each; no other order and no other count
occurred. The model keeps the count of clk_full edges since the last clk_hold edge and the count of the half period
before, and allows a clk_hold edge only after two or three clk_full edges, with four or five over the two half
periods, and a clk_full edge only while these bounds can still be met. At the start the count of the half period
before is not known and not checked. The same sampling shows that the two rules still hold with clk_hold at 43 to
57 % duty and clk_full at 36 to 64 %.

The rules are a superset of the real orders: at 20 and 8.51 ns every three consecutive half periods (30 ns) hold seven
or eight clk_full edges, which the model does not require. It therefore also allows, for example, two clk_full edges
in every half period, which a 117.5 MHz clock cannot give. A variant of the model that requires seven or eight edges
in three half periods (used below for a trace with real times) holds only for duty cycles within about 1 % of 50 %,
so it is not the model that is checked.

The model starts where a power-up reset leaves the switch: rst_core_n low, every synchronizer equal to its input,
hold_force_req, both bits of hold_force_tail, full_force_ack and en_full at 1, en_hold and both tokens at 0, both
clocks low, clk_hold having just fallen. During a power-up reset held long enough with both clocks running, every
state flows to this one, because hold_force_req, hold_force_tail, hold_token and en_hold then depend only on the reset
synchronizer and the full side's registers depend only on these. From it the clocks can run through every phase
before rst_core_n first rises, since no register changes while the reset is held. The power-up states before that
point are not enumerated. Every later reset can start and end at any edge.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - how
   * - exclusion
     - en_hold and en_full are never 1 together, in every reachable state
   * - service
     - a round ends when each clock has had a rising edge since the last round; with the clock orders above, a round
       is one clk_hold cycle. Once hold_req and rst_core_n have been stable for 11 rounds, en_hold is 1 and en_full
       is 0 if hold_req is 1 and rst_core_n is 1, and en_full is 1 and en_hold is 0 otherwise. This holds in every
       later state, so the enable stays on
   * - switch completes
     - a rising edge at the switch output is a rising edge of clk_hold with en_hold 1 or of clk_full with en_full 1.
       From each such edge, rounds are counted to the next one, while hold_req can change at any rule. If neither
       side is forced during the gap (hold_forced and full_forced of the RTL), at most 3 rounds pass without an edge
   * - forced switch completes
     - the same count, with at most 5 rounds when a side is forced during the gap
   * - clocks keep running
     - in every reachable state a clk_hold or clk_full edge is allowed, so the clock-order rules never stop time.
       rumur's own deadlock check cannot fail, since hold_req and rst_core_n can always change. A switch that stops
       fails the switch checks

The bound of 11 rounds is the smallest at which the service check passes (10 fails, 11, 12 and 13 pass). In the
longest case the inputs are already stable while a short core reset is still in the hold side's reset synchronizer:
the hold side raises hold_force_req again a few rounds after the last input change, the forcing hand-over runs a
second time, the hold side stays forced for the two cycles of hold_force_tail after the request falls, and only then
takes the turn that the full side passed, turning en_hold on in the eleventh round. At 20 ns per round this is 220 ns
from the last change of rst_core_n, within the ten clk_hold cycles plus one period for each synchronizer that the
specification gives for a switch to clk_hold during the forcing hand-over (section Switch after a core reset).

The bound of 3 rounds follows from the structure of the switch. The old side drops its enable and passes the turn
at the falling edge after its last edge at the output. The new side's synchronizers hold the turn from its second or
third rising edge after that, since the first stage can miss the change at the first edge. The new side turns its
enable on at the next falling edge, whatever its synchronized hold_req says, and its first edge follows half a period
later. From clk_full to clk_hold this is the fourth clk_hold rising edge after the last clk_full edge at the output,
which leaves 3 rounds without an edge, and from clk_hold to clk_full it leaves 2. A core reset that the hold side sees
just before it would turn its enable on adds the forced switch back to clk_full, in which hold_force_req reaches the
full side through two stages as the turn does, so the bound with a forced side is 5 rounds. Both bounds are the
smallest that pass (2 and 4 fail).

The clk_core synchronizers and hold_ack are left out, and so is the gating of the enables onto clk_out. The model
checks the enable registers, not the pulse widths at clk_out.

Result
------

``MODEL_BUILD=build/model_switch2 sh models/run.sh clock_switch`` (also run by ``make model``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - model
     - states
     - rules fired
     - time
     - result
   * - clock_switch
     - 19,041,353
     - 82,087,699
     - 92 s
     - passes

All five checks pass on the RTL with hold_force_tail, from every reachable state, on two threads. On four threads
(``MODEL_THREADS=4``) the run takes 48 s.

Faulty variants
---------------

Each variant is the model with one constant changed (TAIL or RATIO) or with expressions changed, run with the same
script on four threads. A variant in which the hold side never turns its enable on
(``drive(en_hold, false, full_hold_seen)``) fails "forced switch completes" after 7,357,488 states in 17 s, and with
the two switch checks left out it fails "request served" after 10,542,348 states in 22 s.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - fault
     - result
     - shortest trace
   * - hold_force_tail always 0 (TAIL 0)
     - exclusion fails, 1,543,043 states, 3 s
     - the short-reset overlap, below
   * - no clock orders, the clocks interleave freely (RATIO 0), with hold_force_tail
     - exclusion fails, 5,217,911 states, 11 s
     - the same short reset, but clk_hold runs two cycles between two clk_full edges: the full side has not seen the
       second request when the hold side's two tail cycles end. The tail therefore depends on the ratio of the clocks
   * - a clk_hold edge needs six clk_full edges over two half periods
     - clocks keep running fails, 229 states, 0 s
     - after the first half period with two clk_full edges, neither clock may take an edge
   * - a side that receives the turn while its synchronized hold_req asks for the other source passes it back
       without turning its enable on (the enable and token expressions of the RTL before commit 7dc4582)
     - forced switch completes fails, 14,085,878 states, 32 s. With rst_core_n kept high after the first release
       and that check left out, switch completes fails, 154,218 states, 0 s
     - a hold_req pulse that only the full side sees: the full side passes the turn, and the hold side passes it
       straight back, so 4 rounds pass without an edge. While hold_req keeps changing the turn keeps moving. With
       the bound raised to 12 rounds the check fails after 13 rounds without an edge

The trace without hold_force_tail, from the variant that also requires seven or eight clk_full edges in three half
periods, fits a clk_full rising edge 3.62 ns after the clk_hold falling edge of the start; the times are from that
fit. hold_req is 1 throughout. The hold side's reset synchronizer samples rst_core_n as 1 at 10 ns, 0 at 30 ns and 1
from 50 ns on, which is rst_core_n released for about 20 ns, asserted again for about 20 ns and released.

#. 30 ns: the hold side sees the release. 40 ns, clk_hold falls: it sees full_force_ack 1 from the finished reset
   and lowers hold_force_req.
#. 46.17 and 54.68 ns: the full side sees the fall; 58.94 ns: it lowers full_force_ack.
#. 50 ns: the hold side sees the second reset; 60 ns: it raises hold_force_req again. Its acknowledge synchronizer
   still holds the 1 sampled at 50 ns.
#. 67.45 ns: the full side, no longer forced, with the turn and hold_req 1, passes the turn (full_token 1) and
   turns en_full off. 70 ns: the hold side sees the release again and takes full_token 1 at once.
#. 71.70 and 80.21 ns: the full side sees the second request. 80 ns: the hold side, with the old acknowledge
   still 1, takes it as the answer and lowers hold_force_req.
#. 84.47 ns: the full side is forced, raises full_force_ack, takes the turn back (full_token 0) and turns en_full on,
   since it has not seen en_hold rise.
#. 90 ns: the hold side sees the acknowledge 0 sampled at 70 ns, the turn and en_full 0 sampled at 70 ns.
   100 ns, clk_hold falls: not forced, it turns en_hold on. Both enables are 1.

With hold_force_tail, the hold side is still forced at 100 and 120 ns by the request it lowered at 80 ns.

The same variant without that extra rule fails on the same steps with two clk_full edges in every clk_hold half
period, an order that the clocks cannot give; the unchanged model passes with that order allowed.
