-- one rule is one edge of clk_hold or clk_full, or one change of hold_req or
-- rst_core_n. The clocks interleave in the orders that a 20 ns clk_hold and an
-- 8.51 ns clk_full with 50 % duty give at any phase: every clk_hold half
-- period holds two or three clk_full edges, and every two consecutive ones hold
-- four or five. A synchronizer whose input has changed since its last rising
-- edge may take either value at that edge, so its first stage takes a change at
-- the first or second rising edge, and two synchronizers on one source clock
-- can disagree for an edge. A change of a register is at least half a period
-- old at its own clock's next edge, so it can no longer meet a sampling edge
-- then.

const
  -- rounds, each with a rising edge of both clocks, after which the switch
  -- must have settled on the requested source
  ROUNDS: 11;
  -- 1: the clocks keep the ratio of 20 ns to 8.51 ns, 0: they interleave freely
  RATIO: 1;
  -- 1: the hold side stays forced for two cycles after hold_force_req falls
  TAIL: 1;
  -- most rounds between two rising edges at the switch output, while neither
  -- side is forced and with a core reset in between
  GAP: 3;
  RESET_GAP: 5;

type
  round_t: 0..ROUNDS;
  gap_t: 0..RESET_GAP + 1;
  -- clk_full edges in one clk_hold half period, 0 where not known
  edges_t: 0..3;

  sync_t: record
    first: boolean;
    second: boolean;
    changed: boolean;
  end;

var
  -- inputs
  hold_req: boolean;
  rst_core_n: boolean;

  -- clock levels
  hold_clk: boolean;
  full_clk: boolean;

  -- clk_full edges since the last clk_hold edge, and in the half period before
  full_edges: edges_t;
  last_edges: edges_t;

  -- hold side
  hold_reset: sync_t;
  hold_req_sync: sync_t;
  hold_turn: sync_t;
  hold_full_seen: sync_t;
  hold_ack: sync_t;
  hold_force_req: boolean;
  hold_force_tail0: boolean;
  hold_force_tail1: boolean;
  hold_token: boolean;
  en_hold: boolean;

  -- full side
  full_req_sync: sync_t;
  full_force: sync_t;
  full_turn: sync_t;
  full_hold_seen: sync_t;
  full_force_ack: boolean;
  full_token: boolean;
  en_full: boolean;

  -- progress since the inputs last changed
  rounds: round_t;
  hold_rose: boolean;
  full_rose: boolean;

  -- rounds since the last rising edge at the switch output, and whether a side
  -- has been forced since
  gap: gap_t;
  gap_hold_rose: boolean;
  gap_full_rose: boolean;
  gap_forced: boolean;

procedure sample(var s: sync_t; d: boolean; pick: boolean);
begin
  s.second := s.first;
  if s.changed then
    s.first := pick;
  else
    s.first := d;
  end;
  s.changed := false;
end;

procedure drive(var r: boolean; d: boolean; var s: sync_t);
begin
  if r != d then
    r := d;
    s.changed := true;
  end;
end;

procedure restart_rounds();
begin
  rounds := 0;
  hold_rose := false;
  full_rose := false;
end;

procedure count_round();
begin
  if hold_rose & full_rose then
    rounds := rounds + 1;
    hold_rose := false;
    full_rose := false;
    if rounds = ROUNDS then
      undefine hold_rose;
      undefine full_rose;
    end;
  end;
end;

function switch_forced(): boolean;
begin
  return !hold_reset.second | hold_force_req | hold_force_tail0 | hold_force_tail1 | hold_ack.second
       | full_force.second | full_force_ack;
end;

procedure output_edge();
begin
  gap := 0;
  gap_hold_rose := false;
  gap_full_rose := false;
  gap_forced := switch_forced();
end;

procedure count_gap();
begin
  gap_forced := gap_forced | switch_forced();
  if gap_hold_rose & gap_full_rose & gap <= RESET_GAP then
    gap := gap + 1;
    gap_hold_rose := false;
    gap_full_rose := false;
  end;
end;

-- a clk_hold edge ends a half period with two or three clk_full edges, and
-- with the half period before it holds four or five
function hold_edge_allowed(): boolean;
begin
  return RATIO = 0
       | (full_edges >= 2 & (last_edges = 0 | full_edges + last_edges >= 4));
end;

function full_edge_allowed(): boolean;
begin
  return RATIO = 0
       | (full_edges < 3 & (last_edges = 0 | full_edges + 1 + last_edges <= 5));
end;

procedure hold_edge();
begin
  if RATIO = 1 then
    last_edges := full_edges;
    full_edges := 0;
  end;
end;

procedure full_edge();
begin
  if RATIO = 1 then
    full_edges := full_edges + 1;
  end;
end;

function requested_hold(): boolean;
begin
  return hold_req & rst_core_n;
end;

-- the state that a power-up reset leaves once both clocks have run through it
startstate
begin
  rst_core_n := false;
  hold_req := false;
  hold_clk := false;
  full_clk := false;
  -- clk_hold has just fallen; the edges before are not known
  full_edges := 0;
  last_edges := 0;

  hold_reset.first := false;
  hold_reset.second := false;
  hold_reset.changed := false;
  hold_req_sync.first := false;
  hold_req_sync.second := false;
  hold_req_sync.changed := false;
  hold_turn.first := false;
  hold_turn.second := false;
  hold_turn.changed := false;
  hold_full_seen.first := true;
  hold_full_seen.second := true;
  hold_full_seen.changed := false;
  hold_ack.first := true;
  hold_ack.second := true;
  hold_ack.changed := false;
  hold_force_req := true;
  hold_force_tail0 := true;
  hold_force_tail1 := true;
  hold_token := false;
  en_hold := false;

  full_req_sync.first := false;
  full_req_sync.second := false;
  full_req_sync.changed := false;
  full_force.first := true;
  full_force.second := true;
  full_force.changed := false;
  full_turn.first := false;
  full_turn.second := false;
  full_turn.changed := false;
  full_hold_seen.first := false;
  full_hold_seen.second := false;
  full_hold_seen.changed := false;
  full_force_ack := true;
  full_token := false;
  en_full := true;

  restart_rounds();
  output_edge();
end;

-- inputs
rule "hold_req changes"
  true
==>
begin
  hold_req := !hold_req;
  hold_req_sync.changed := true;
  full_req_sync.changed := true;
  restart_rounds();
end;

rule "rst_core_n changes"
  true
==>
begin
  rst_core_n := !rst_core_n;
  hold_reset.changed := true;
  restart_rounds();
end;

-- hold side
ruleset p_reset: boolean; p_req: boolean; p_turn: boolean; p_full: boolean; p_ack: boolean do
  rule "clk_hold rises"
    !hold_clk
    & hold_edge_allowed()
    & (!p_reset | hold_reset.changed)
    & (!p_req | hold_req_sync.changed)
    & (!p_turn | hold_turn.changed)
    & (!p_full | hold_full_seen.changed)
    & (!p_ack | hold_ack.changed)
  ==>
  begin
    sample(hold_reset, rst_core_n, p_reset);
    sample(hold_req_sync, hold_req, p_req);
    sample(hold_turn, full_token, p_turn);
    sample(hold_full_seen, en_full, p_full);
    sample(hold_ack, full_force_ack, p_ack);
    hold_clk := true;
    hold_edge();

    full_force.changed := false;
    full_turn.changed := false;
    full_hold_seen.changed := false;

    if rounds < ROUNDS then
      hold_rose := true;
      count_round();
    end;

    if en_hold then
      output_edge();
    else
      gap_hold_rose := true;
      count_gap();
    end;
  end;
end;

rule "clk_hold falls"
  hold_clk
  & hold_edge_allowed()
==>
var
  reset_n: boolean;
  forced: boolean;
  turn: boolean;
  force_next: boolean;
  tail: boolean;
  token_next: boolean;
  enable_next: boolean;
begin
  reset_n := hold_reset.second;
  tail := hold_force_tail0 | hold_force_tail1;
  forced := !reset_n | hold_force_req | tail | hold_ack.second;
  turn := hold_token != hold_turn.second;

  force_next := !reset_n | (hold_force_req & !hold_ack.second);

  token_next := hold_token;
  if hold_force_req | tail | hold_ack.second then
    token_next := false;
  elsif !forced & turn & !hold_req_sync.second & en_hold then
    token_next := hold_turn.second;
  end;

  enable_next := !forced & turn & !hold_full_seen.second & (hold_req_sync.second | !en_hold);

  hold_force_tail1 := hold_force_tail0;
  hold_force_tail0 := (TAIL = 1) & hold_force_req;
  drive(hold_force_req, force_next, full_force);
  drive(hold_token, token_next, full_turn);
  drive(en_hold, enable_next, full_hold_seen);
  hold_clk := false;
  hold_edge();
  gap_forced := gap_forced | switch_forced();
end;

-- full side
ruleset p_req: boolean; p_force: boolean; p_turn: boolean; p_hold: boolean do
  rule "clk_full rises"
    !full_clk
    & full_edge_allowed()
    & (!p_req | full_req_sync.changed)
    & (!p_force | full_force.changed)
    & (!p_turn | full_turn.changed)
    & (!p_hold | full_hold_seen.changed)
  ==>
  begin
    sample(full_req_sync, hold_req, p_req);
    sample(full_force, hold_force_req, p_force);
    sample(full_turn, hold_token, p_turn);
    sample(full_hold_seen, en_hold, p_hold);
    full_clk := true;
    full_edge();

    hold_turn.changed := false;
    hold_full_seen.changed := false;
    hold_ack.changed := false;

    if rounds < ROUNDS then
      full_rose := true;
      count_round();
    end;

    if en_full then
      output_edge();
    else
      gap_full_rose := true;
      count_gap();
    end;
  end;
end;

rule "clk_full falls"
  full_clk
  & full_edge_allowed()
==>
var
  forced: boolean;
  turn: boolean;
  token_next: boolean;
  enable_next: boolean;
begin
  forced := full_force.second | full_force_ack;
  turn := full_token = full_turn.second;

  token_next := full_token;
  if forced then
    token_next := full_turn.second;
  elsif turn & full_req_sync.second & en_full then
    token_next := !full_turn.second;
  end;

  enable_next := !full_hold_seen.second & (forced | (turn & (!full_req_sync.second | !en_full)));

  drive(full_force_ack, full_force.second, hold_ack);
  drive(full_token, token_next, hold_turn);
  drive(en_full, enable_next, hold_full_seen);
  full_clk := false;
  full_edge();
  gap_forced := gap_forced | switch_forced();
end;

invariant "clocks keep running"
  hold_edge_allowed() | full_edge_allowed();

invariant "never both enables"
  !(en_hold & en_full);

-- inputs held for ROUNDS rounds: the requested source runs alone
invariant "request served"
  rounds = ROUNDS
  -> (requested_hold() -> en_hold & !en_full)
   & (!requested_hold() -> en_full & !en_hold);

-- the old side drops its enable and passes the turn half a period after its
-- last edge at the output. The new side's synchronizers hold the turn from its
-- second or third rising edge after that, and its enable and first edge follow
-- half a period apart. This leaves three rounds without an edge from clk_full
-- to clk_hold and two the other way, however hold_req moves.
invariant "switch completes"
  !gap_forced -> gap <= GAP;

-- a core reset that stops the hold side just before it turns its enable on
-- adds the forced switch back to clk_full, two rounds more
invariant "forced switch completes"
  gap <= RESET_GAP;
