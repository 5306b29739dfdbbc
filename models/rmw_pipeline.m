-- one rule is one core clock edge. One bank stands for P and Q, which share
-- every control. POISON is what a read gets when a write to its address lands
-- on the same edge, and what a word of a free slot holds.

const
  SLOTS: 2;
  MEMBERS: 3;
  BEATS: 1;
  SKID: 2;
  CREDITS: 6;
  BITS: 1;

  POISON: 1 << BITS;

type
  slot_t: 0..SLOTS - 1;
  beat_t: 0..BEATS - 1;
  count_t: 0..BEATS;
  data_t: 0..POISON - 1;
  value_t: 0..POISON;
  credit_t: 0..CREDITS;
  members_t: 0..MEMBERS;

  -- 0 none, 1 from W, 2 from W2, 3 from W3
  forward_t: 0..3;

  operation_t: record
    write: boolean;
    slot: slot_t;
    word: beat_t;
    first: boolean;
    forward: forward_t;
    data: data_t;
    old: value_t;
    value: value_t;
  end;

  stage_t: record
    valid: boolean;
    op: operation_t;
  end;

  beat_in_t: record
    slot: slot_t;
    word: beat_t;
    data: data_t;
  end;

var
  -- completion front
  skid: array [0..SKID - 1] of beat_in_t;
  skid_count: 0..SKID;
  cpl_ready: boolean;
  allocated: array [slot_t] of boolean;
  count: array [slot_t] of array [beat_t] of members_t;
  arrived: array [slot_t] of array [beat_t] of boolean;
  complete: array [slot_t] of boolean;

  -- sequencer retire FIFO
  retire: array [slot_t] of slot_t;
  retire_count: 0..SLOTS;

  -- readout
  reading: boolean;
  read_slot: slot_t;
  read_word: beat_t;
  issue: stage_t;
  credits: credit_t;
  buffered: 0..CREDITS;

  -- pipeline and bank
  r_stage: stage_t;
  a_stage: stage_t;
  x_stage: stage_t;
  w_stage: stage_t;
  w2_stage: stage_t;
  w3_stage: stage_t;
  bank: array [slot_t] of array [beat_t] of value_t;

  -- drive-port switch, and the architectural value of every word
  sent: array [slot_t] of array [beat_t] of members_t;
  architectural: array [slot_t] of array [beat_t] of data_t;

function fold(a: value_t; b: value_t): value_t;
begin
  if a = POISON | b = POISON then
    return POISON;
  end;
  return a ^ b;
end;

function same_word(stage: stage_t; s: slot_t; k: beat_t): boolean;
begin
  return stage.valid & stage.op.write & stage.op.slot = s & stage.op.word = k;
end;

function readout_in_flight(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  if issue.valid then n := n + 1; end;
  if r_stage.valid & !r_stage.op.write then n := n + 1; end;
  if a_stage.valid & !a_stage.op.write then n := n + 1; end;
  if x_stage.valid & !x_stage.op.write then n := n + 1; end;
  if w_stage.valid & !w_stage.op.write then n := n + 1; end;
  return n;
end;

-- the architectural value before the op in X passed T: the word's value now,
-- less the op itself and the writes to the same word behind it
function expected(stage: stage_t): data_t;
var value: data_t;
begin
  if stage.op.first then
    return 0;
  end;
  value := architectural[stage.op.slot][stage.op.word];
  if stage.op.write then
    value := value ^ stage.op.data;
  end;
  if same_word(a_stage, stage.op.slot, stage.op.word) then
    value := value ^ a_stage.op.data;
  end;
  if same_word(r_stage, stage.op.slot, stage.op.word) then
    value := value ^ r_stage.op.data;
  end;
  return value;
end;

procedure empty(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- one clock edge: every register loads from the values before the edge
procedure cycle(beat_valid: boolean; beat: beat_in_t; recon_ready: boolean;
                descriptor: boolean);
var op: operation_t;
var has_op: boolean;
var took_skid: boolean;
var complete_next: array [slot_t] of boolean;
var next_issue: stage_t;
var next_credits: credit_t;
var old: value_t;
var read_value: value_t;
var new_x: stage_t;
var new_a: stage_t;
var s: slot_t;
var k: beat_t;
var found: boolean;
var popped: boolean;
var free: boolean;
var free_slot: slot_t;
begin
  free := false;
  -- X: first arrival reads as zero, else the nearest forward, else the SRAM
  empty(new_x);
  if x_stage.valid then
    new_x := x_stage;
    if x_stage.op.first then
      old := 0;
    else
      switch x_stage.op.forward
        case 1: old := w_stage.op.value;
        case 2: old := w2_stage.op.value;
        case 3: old := w3_stage.op.value;
        else old := x_stage.op.old;
      end;
    end;
    assert old = expected(x_stage) "X-stage old value differs from the architectural value";
    if x_stage.op.write then
      new_x.op.value := fold(old, x_stage.op.data);
    else
      assert old = architectural[x_stage.op.slot][x_stage.op.word]
        "readout does not see the final value";
      undefine new_x.op.value;
    end;
    undefine new_x.op.first;
    undefine new_x.op.forward;
    undefine new_x.op.data;
    undefine new_x.op.old;
  end;

  -- T: the readout issue register wins the read port over ingest
  has_op := false;
  took_skid := false;
  if issue.valid then
    op := issue.op;
    has_op := true;
    s := op.slot;
    k := op.word;
    op.first := !arrived[s][k];
  elsif skid_count > 0 then
    s := skid[0].slot;
    k := skid[0].word;
    undefine op;
    op.write := true;
    op.slot := s;
    op.word := k;
    op.data := skid[0].data;
    op.first := !arrived[s][k];
    has_op := true;
    took_skid := true;
  end;

  if has_op then
    -- nearest write ahead on the same word: R now is W at this op's X
    if same_word(r_stage, s, k) then
      op.forward := 1;
    elsif same_word(a_stage, s, k) then
      op.forward := 2;
    elsif same_word(x_stage, s, k) then
      op.forward := 3;
    else
      op.forward := 0;
    end;
  end;

  -- T: beat counters, arrival bits, completion
  for t: slot_t do
    complete_next[t] := complete[t];
  end;
  if took_skid then
    arrived[s][k] := true;
    if op.first then
      architectural[s][k] := op.data;
    else
      architectural[s][k] := architectural[s][k] ^ op.data;
    end;
    count[s][k] := count[s][k] + 1;
    complete_next[s] := forall j: beat_t do count[s][j] = MEMBERS end;
    for i: 0..SKID - 1 do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;

  -- readout: head slot once complete, one credit per read
  next_credits := credits;
  empty(next_issue);
  if !reading & retire_count > 0 then
    if complete_next[retire[0]] then
      reading := true;
      read_slot := retire[0];
      read_word := 0;
      for i: slot_t do
        if i + 1 < retire_count then
          retire[i] := retire[i + 1];
        end;
      end;
      retire_count := retire_count - 1;
      undefine retire[retire_count];
    end;
  end;
  if reading & credits > 0 then
    next_issue.valid := true;
    undefine next_issue.op;
    next_issue.op.write := false;
    next_issue.op.slot := read_slot;
    next_issue.op.word := read_word;
    next_issue.op.data := 0;
    next_credits := next_credits - 1;
    if read_word = BEATS - 1 then
      reading := false;
      undefine read_slot;
      undefine read_word;
    else
      read_word := read_word + 1;
    end;
  end;

  -- R: the read port samples the address; a write on the same edge and
  -- address leaves the read data undefined
  empty(new_a);
  if r_stage.valid then
    new_a := r_stage;
    if same_word(w_stage, r_stage.op.slot, r_stage.op.word) then
      read_value := POISON;
    else
      read_value := bank[r_stage.op.slot][r_stage.op.word];
    end;
    -- kept only where X will use it
    if !r_stage.op.first & r_stage.op.forward = 0 then
      new_a.op.old := read_value;
    end;
  end;

  -- W: write port, output buffer, slot free after the last word
  if w_stage.valid then
    if w_stage.op.write then
      bank[w_stage.op.slot][w_stage.op.word] := w_stage.op.value;
    else
      assert buffered < CREDITS "output buffer overflow";
      buffered := buffered + 1;
      if w_stage.op.word = BEATS - 1 then
        free := true;
        free_slot := w_stage.op.slot;
      end;
    end;
  end;

  -- output handshake returns a credit
  popped := false;
  if recon_ready & buffered > 0 then
    popped := true;
  end;

  -- shift
  -- only writes are forwarding sources
  w3_stage := w2_stage;
  if w_stage.valid & w_stage.op.write then
    w2_stage := w_stage;
  else
    empty(w2_stage);
  end;
  w_stage := new_x;
  x_stage := a_stage;
  a_stage := new_a;
  empty(r_stage);
  if has_op then
    r_stage.valid := true;
    r_stage.op := op;
  end;
  issue := next_issue;
  credits := next_credits;
  complete := complete_next;

  if popped then
    buffered := buffered - 1;
    credits := credits + 1;
  end;

  -- free when the last word has left W
  if free then
    allocated[free_slot] := false;
    complete[free_slot] := false;
    undefine count[free_slot];
    undefine arrived[free_slot];
    undefine architectural[free_slot];
    undefine sent[free_slot];
    -- what the bank still holds for a free slot is stale
    for j: beat_t do
      bank[free_slot][j] := POISON;
    end;
  end;

  -- completion handshake into the skid, ready registered as not full
  if beat_valid then
    assert cpl_ready "beat taken while cpl_tready is low";
    skid[skid_count] := beat;
    skid_count := skid_count + 1;
    sent[beat.slot][beat.word] := sent[beat.slot][beat.word] + 1;
  end;
  cpl_ready := skid_count < SKID;

  -- allocation of the lowest free slot
  if descriptor then
    found := false;
    for t: slot_t do
      if !found & !allocated[t] then
        found := true;
        allocated[t] := true;
        complete[t] := false;
        for j: beat_t do
          count[t][j] := 0;
          sent[t][j] := 0;
        end;
        for j: beat_t do
          arrived[t][j] := false;
        end;
        retire[retire_count] := t;
        retire_count := retire_count + 1;
      end;
    end;
    assert found "allocation without a free slot";
  end;
end;

startstate
begin
  undefine skid;
  skid_count := 0;
  cpl_ready := true;
  for s: slot_t do
    allocated[s] := false;
    complete[s] := false;
    for k: beat_t do
      bank[s][k] := POISON;
    end;
  end;
  undefine count;
  undefine arrived;
  undefine retire;
  retire_count := 0;

  reading := false;
  undefine read_slot;
  undefine read_word;
  empty(issue);
  credits := CREDITS;
  buffered := 0;

  empty(r_stage);
  empty(a_stage);
  empty(x_stage);
  empty(w_stage);
  empty(w2_stage);
  empty(w3_stage);

  undefine sent;
  undefine architectural;
end;

ruleset recon_ready: boolean; descriptor: boolean do
  rule "cycle without a completion beat"
    !descriptor | exists s: slot_t do !allocated[s] end
  ==>
  var beat: beat_in_t;
  begin
    undefine beat;
    cycle(false, beat, recon_ready, descriptor);
  end;

  ruleset s: slot_t; k: beat_t; d: data_t do
    rule "cycle with a completion beat"
      cpl_ready & allocated[s] & sent[s][k] < MEMBERS
      & (!descriptor | exists t: slot_t do !allocated[t] end)
    ==>
    var beat: beat_in_t;
    begin
      beat.slot := s;
      beat.word := k;
      beat.data := d;
      cycle(true, beat, recon_ready, descriptor);
    end;
  end;
end;

invariant "every credit is held by a read or a buffered word, or is free"
  credits + readout_in_flight() + buffered = CREDITS;

invariant "buffer within its six entries"
  buffered <= CREDITS;

-- every allocated slot can still be read out and freed
liveness "the engine drains"
  forall s: slot_t do !allocated[s] end & buffered = 0;
