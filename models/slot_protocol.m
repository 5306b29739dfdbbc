-- each rule is one transfer or one internal step, so rules interleave in
-- every order

const
  SLOTS: 2;
  MEMBERS: 2;
  BEATS: 2;
  QUEUE: 1;
  OUTPUT: 2;
  RESETS: 1;
  FAULTS: 1;

  -- descriptors alive at once: queue, slots and sectors in the output buffer
  LIVE: QUEUE + SLOTS + OUTPUT;
  MASKS: (1 << MEMBERS) - 1;

type
  slot_t: 0..SLOTS - 1;
  member_t: 0..MEMBERS - 1;
  beat_t: 0..BEATS - 1;
  count_t: 0..BEATS;
  copy_t: 0..1;
  queue_t: 0..QUEUE - 1;
  output_t: 0..OUTPUT - 1;
  mask_t: 1..MASKS;

  -- host order of an accepted descriptor, counted from the next one the host
  -- expects; -1 marks one that has left or was discarded by a core reset
  order_t: -1..LIVE;

  members_t: array [member_t] of boolean;

  kind_t: enum { requested, cut_short, unterminated, unrequested };

  descriptor_t: record
    order: order_t;
    survivors: members_t;
  end;

  slot_state_t: record
    allocated: boolean;
    order: order_t;
    survivors: members_t;
    done: members_t;
    count: array [member_t] of count_t;
    sector_error: boolean;
    arrived: array [beat_t] of boolean;
  end;

  -- bank word, reduced to where its contributions came from
  word_t: record
    order: order_t;
    members: members_t;
    corrupt: boolean;
  end;

  -- a member read held by the drive-port switch
  read_t: record
    order: order_t;
    next: beat_t;
  end;

  readout_t: record
    active: boolean;
    slot: slot_t;
    word: beat_t;
    order: order_t;
    sector_error: boolean;
  end;

  output_word_t: record
    slot: slot_t;
    order: order_t;
    word: beat_t;
    last: boolean;
    sector_error: boolean;
  end;

var
  -- CTRL.ENABLE low or the register block in reset
  held: boolean;

  -- host
  next_order: 0..LIVE;
  host_word: beat_t;

  -- descriptor FIFO
  queue: array [queue_t] of descriptor_t;
  queue_count: 0..QUEUE;

  -- sequencer
  flush: boolean;
  issuing: boolean;
  issue_slot: slot_t;
  issue_left: members_t;
  retire: array [slot_t] of slot_t;
  retire_count: 0..SLOTS;

  -- completion front and banks
  slots: array [slot_t] of slot_state_t;
  bank: array [slot_t] of array [beat_t] of word_t;

  -- readout, reconstruct stage, output buffer
  readout: readout_t;
  pipe: output_word_t;
  pipe_valid: boolean;
  output: array [output_t] of output_word_t;
  output_count: 0..OUTPUT;

  -- drive-port switch
  flush_done: boolean;
  reads: array [slot_t] of array [member_t] of array [copy_t] of read_t;
  command_order: order_t;
  command_left: members_t;

  -- environment budget
  resets_left: 0..RESETS;
  faults_left: 0..FAULTS;

-- functions

function mask_members(mask: mask_t): members_t;
var result: members_t;
begin
  for m: member_t do
    result[m] := ((mask >> m) % 2) = 1;
  end;
  return result;
end;

function none(set: members_t): boolean;
begin
  return forall m: member_t do !set[m] end;
end;

function lowest(set: members_t): member_t;
begin
  for m: member_t do
    if set[m] then
      return m;
    end;
  end;
  error "lowest member of an empty set";
end;

function slot_complete(s: slot_t): boolean;
begin
  return slots[s].allocated
    & forall m: member_t do slots[s].survivors[m] -> slots[s].done[m] end;
end;

function read_pending(s: slot_t; m: member_t): boolean;
begin
  return exists c: copy_t do !isundefined(reads[s][m][c].order) end;
end;

function reads_empty(): boolean;
begin
  return forall s: slot_t do forall m: member_t do !read_pending(s, m) end end;
end;

function shifted(order: order_t; amount: 0..LIVE + 1): order_t;
begin
  if order < amount then
    return -1;
  end;
  return order - amount;
end;

procedure stale_word(s: slot_t; k: beat_t);
begin
  bank[s][k].order := -1;
  bank[s][k].corrupt := false;
  for m: member_t do
    bank[s][k].members[m] := false;
  end;
end;

-- words left in the bank of a free slot are kept only as stale
procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].allocated := false;
  for k: beat_t do
    if !isundefined(bank[s][k].order) then
      stale_word(s, k);
    end;
  end;
end;

-- renumber host order after a sector leaves or a core reset
procedure forget(amount: 0..LIVE + 1);
begin
  for q: queue_t do
    if !isundefined(queue[q].order) then
      queue[q].order := shifted(queue[q].order, amount);
    end;
  end;

  for s: slot_t do
    if slots[s].allocated then
      slots[s].order := shifted(slots[s].order, amount);
    end;
    for k: beat_t do
      if !isundefined(bank[s][k].order) then
        bank[s][k].order := shifted(bank[s][k].order, amount);
      end;
    end;
    for m: member_t do
      for c: copy_t do
        if !isundefined(reads[s][m][c].order) then
          reads[s][m][c].order := shifted(reads[s][m][c].order, amount);
        end;
      end;
    end;
  end;

  if readout.active then
    readout.order := shifted(readout.order, amount);
  end;
  if pipe_valid then
    pipe.order := shifted(pipe.order, amount);
  end;
  for o: output_t do
    if !isundefined(output[o].order) then
      output[o].order := shifted(output[o].order, amount);
    end;
  end;

  command_order := shifted(command_order, amount);
end;

-- completion front: one beat on cpl_*
procedure receive(s: slot_t; m: member_t; last: boolean; order: order_t;
                  beat: beat_t; kind: kind_t);
var k: beat_t;
begin
  -- flush: accepted and discarded, not counted
  if flush then
    return;
  end;

  assert (kind = unrequested | order != -1)
    "completion from before a core reset reached the slot logic";

  -- errors a, b, c: dropped and counted
  if !slots[s].allocated | !slots[s].survivors[m] | slots[s].done[m] then
    assert kind = unrequested "requested completion beat dropped";
    return;
  end;

  assert kind != unrequested "unrequested completion beat folded into a slot";
  assert slots[s].order = order
    "completion folded into a slot that did not request it";
  assert slots[s].count[m] = beat "beat counter out of step with the read";

  -- fold into word k, the first arrival treating the old value as zero
  k := slots[s].count[m];
  if !slots[s].arrived[k] then
    slots[s].arrived[k] := true;
    bank[s][k].order := order;
    bank[s][k].corrupt := false;
    for n: member_t do
      bank[s][k].members[n] := false;
    end;
  end;
  if bank[s][k].order != order | bank[s][k].members[m] then
    bank[s][k].corrupt := true;
  end;
  bank[s][k].members[m] := true;
  slots[s].count[m] := slots[s].count[m] + 1;

  -- error d: early tlast sets the sector error; error e: missing tlast on the last beat
  if last then
    slots[s].done[m] := true;
    if k < BEATS - 1 then
      slots[s].sector_error := true;
    end;
  elsif k = BEATS - 1 then
    slots[s].done[m] := true;
  end;

  if kind = cut_short then
    assert slots[s].sector_error "cut-short read left no sector error";
  end;
end;

-- drive-port switch: take one command
procedure take_command(s: slot_t; m: member_t; order: order_t;
                       survivors: members_t);
var placed: boolean;
begin
  -- one command per survivor, ascending, one descriptor after another
  if none(command_left) then
    assert order > command_order "commands out of descriptor order";
    assert m = lowest(survivors) "first command is not the lowest survivor";
    command_order := order;
    command_left := survivors;
  else
    assert order = command_order "commands of two descriptors interleave";
    assert m = lowest(command_left) "commands not in ascending member order";
  end;
  command_left[m] := false;

  for c: copy_t do
    if !isundefined(reads[s][m][c].order) then
      assert reads[s][m][c].order = -1 "two live reads for one slot and member";
    end;
  end;

  placed := false;
  for c: copy_t do
    if !placed & isundefined(reads[s][m][c].order) then
      reads[s][m][c].order := order;
      reads[s][m][c].next := 0;
      placed := true;
    end;
  end;
  assert placed "switch holds more than two reads for one slot and member";
end;

procedure end_read(s: slot_t; m: member_t; c: copy_t);
begin
  undefine reads[s][m][c];
end;

startstate
begin
  held := false;
  next_order := 0;
  host_word := 0;
  undefine queue;
  queue_count := 0;

  -- cmd_flush resets to 1
  flush := true;
  issuing := false;
  undefine issue_slot;
  undefine issue_left;
  undefine retire;
  retire_count := 0;

  for s: slot_t do
    free_slot(s);
  end;
  undefine bank;

  undefine readout;
  readout.active := false;
  undefine pipe;
  pipe_valid := false;
  undefine output;
  output_count := 0;

  flush_done := false;
  undefine reads;
  command_order := -1;
  for m: member_t do
    command_left[m] := false;
  end;

  resets_left := RESETS;
  faults_left := FAULTS;
end;

-- host and register block

ruleset mask: mask_t do
  rule "host sends a descriptor"
    queue_count < QUEUE & next_order < LIVE
  ==>
  begin
    queue[queue_count].order := next_order;
    queue[queue_count].survivors := mask_members(mask);
    queue_count := queue_count + 1;
    next_order := next_order + 1;
  end;
end;

-- both stop allocation and nothing else in this protocol
rule "ENABLE or register reset hold changes"
  true
==>
begin
  held := !held;
end;

-- sequencer

-- cpl_flush_done still high from the last flush would end the next one at
-- once, so no slot is allocated until the switch has lowered it
rule "allocate lowest free slot"
  !held & !flush & !flush_done & !issuing & queue_count > 0
  & exists s: slot_t do !slots[s].allocated end
==>
var s: slot_t;
var found: boolean;
begin
  found := false;
  for t: slot_t do
    if !found & !slots[t].allocated then
      s := t;
      found := true;
    end;
  end;

  slots[s].allocated := true;
  slots[s].order := queue[0].order;
  slots[s].survivors := queue[0].survivors;
  slots[s].sector_error := false;
  for m: member_t do
    slots[s].done[m] := false;
    slots[s].count[m] := 0;
  end;
  for k: beat_t do
    slots[s].arrived[k] := false;
  end;

  retire[retire_count] := s;
  retire_count := retire_count + 1;

  issuing := true;
  issue_slot := s;
  issue_left := queue[0].survivors;

  for q: queue_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "issue member command"
  issuing & !flush
==>
var m: member_t;
begin
  m := lowest(issue_left);
  take_command(issue_slot, m, slots[issue_slot].order,
               slots[issue_slot].survivors);
  issue_left[m] := false;
  if none(issue_left) then
    issuing := false;
    undefine issue_slot;
    undefine issue_left;
  end;
end;

rule "flush ends"
  flush & flush_done
==>
begin
  flush := false;
end;

-- drive-port switch

rule "switch raises cpl_flush_done"
  flush & !flush_done & reads_empty()
==>
begin
  flush_done := true;
end;

rule "switch lowers cpl_flush_done"
  !flush & flush_done
==>
begin
  flush_done := false;
end;

ruleset s: slot_t; m: member_t; c: copy_t do
  rule "completion beat"
    !isundefined(reads[s][m][c].order)
  ==>
  var beat: beat_t;
  var order: order_t;
  begin
    beat := reads[s][m][c].next;
    order := reads[s][m][c].order;
    if beat = BEATS - 1 then
      end_read(s, m, c);
    else
      reads[s][m][c].next := beat + 1;
    end;
    receive(s, m, beat = BEATS - 1, order, beat, requested);
  end;

  rule "completion cut short by tlast"
    faults_left > 0 & !isundefined(reads[s][m][c].order)
    & reads[s][m][c].next < BEATS - 1
  ==>
  var beat: beat_t;
  var order: order_t;
  begin
    faults_left := faults_left - 1;
    beat := reads[s][m][c].next;
    order := reads[s][m][c].order;
    end_read(s, m, c);
    receive(s, m, true, order, beat, cut_short);
  end;

  rule "completion without tlast on the last beat"
    faults_left > 0 & !isundefined(reads[s][m][c].order)
    & reads[s][m][c].next = BEATS - 1
  ==>
  var order: order_t;
  begin
    faults_left := faults_left - 1;
    order := reads[s][m][c].order;
    end_read(s, m, c);
    receive(s, m, false, order, BEATS - 1, unterminated);
  end;

  rule "switch drops a read during the flush"
    flush & !isundefined(reads[s][m][c].order)
  ==>
  begin
    end_read(s, m, c);
  end;
end;

-- a beat that no read asked for is caught only where the slot does not
-- expect that member, so the switch sends it only there
ruleset s: slot_t; m: member_t; last: boolean do
  rule "unrequested completion beat"
    faults_left > 0
    & !(slots[s].allocated & slots[s].survivors[m] & !slots[s].done[m])
  ==>
  begin
    faults_left := faults_left - 1;
    receive(s, m, last, -1, 0, unrequested);
  end;
end;

-- readout

rule "readout starts head slot"
  !readout.active & retire_count > 0 & slot_complete(retire[0])
==>
var s: slot_t;
begin
  s := retire[0];
  readout.active := true;
  readout.slot := s;
  readout.word := 0;
  readout.order := slots[s].order;
  readout.sector_error := slots[s].sector_error;

  for r: slot_t do
    if r + 1 < retire_count then
      retire[r] := retire[r + 1];
    end;
  end;
  retire_count := retire_count - 1;
  undefine retire[retire_count];
end;

-- a read takes an output credit; the word carries its own context
rule "readout reads a word"
  readout.active & !pipe_valid & output_count < OUTPUT
==>
var s: slot_t;
var k: beat_t;
begin
  s := readout.slot;
  k := readout.word;

  assert slots[s].allocated & slots[s].order = readout.order
    "readout of a slot that has been freed";
  if slots[s].arrived[k] then
    assert bank[s][k].order = readout.order & !bank[s][k].corrupt
      "slot result holds a beat of another descriptor";
    for m: member_t do
      assert bank[s][k].members[m] -> slots[s].survivors[m]
        "slot result holds a member that was not read";
      assert readout.sector_error | (slots[s].survivors[m] -> bank[s][k].members[m])
        "slot result misses a survivor";
    end;
  else
    assert readout.sector_error "word never written in a sector without error";
  end;

  pipe.slot := s;
  pipe.order := readout.order;
  pipe.word := k;
  pipe.last := k = BEATS - 1;
  pipe.sector_error := readout.sector_error;
  pipe_valid := true;

  if k = BEATS - 1 then
    undefine readout;
    readout.active := false;
  else
    readout.word := k + 1;
  end;
end;

-- the slot is freed when its last word leaves reconstruct
rule "reconstruct"
  pipe_valid
==>
begin
  assert output_count < OUTPUT "output buffer overflow";
  output[output_count] := pipe;
  output_count := output_count + 1;
  if pipe.last then
    free_slot(pipe.slot);
  end;
  undefine pipe;
  pipe_valid := false;
end;

rule "host takes a word"
  output_count > 0
==>
var word: output_word_t;
begin
  word := output[0];
  assert word.order = 0 "sector out of descriptor order";
  assert word.word = host_word "word out of order within a sector";

  for o: output_t do
    if o + 1 < output_count then
      output[o] := output[o + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];

  if word.last then
    host_word := 0;
    next_order := next_order - 1;
    forget(1);
  else
    host_word := host_word + 1;
  end;
end;

-- core reset

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  undefine queue;
  queue_count := 0;
  flush := true;
  issuing := false;
  undefine issue_slot;
  undefine issue_left;
  undefine retire;
  retire_count := 0;
  for s: slot_t do
    free_slot(s);
  end;
  undefine readout;
  readout.active := false;
  undefine pipe;
  pipe_valid := false;
  undefine output;
  output_count := 0;

  -- the host and the switch see every descriptor in flight discarded
  next_order := 0;
  host_word := 0;
  forget(LIVE + 1);
  for m: member_t do
    command_left[m] := false;
  end;
end;

-- properties

invariant "a slot is held by one descriptor"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].allocated & slots[t].allocated)
      -> slots[s].order != slots[t].order
  end end;

invariant "retire order is allocation order"
  forall r: slot_t do
    (r + 1 < retire_count)
      -> slots[retire[r]].order < slots[retire[r + 1]].order
  end;

invariant "no live read while the flush runs"
  flush -> forall s: slot_t do forall m: member_t do forall c: copy_t do
    isundefined(reads[s][m][c].order) | reads[s][m][c].order = -1
  end end end;

-- checked in the states after the last core reset, which reach every
-- configuration that the earlier states reach
liveness "every accepted descriptor leaves"
  resets_left > 0 | next_order = 0;
