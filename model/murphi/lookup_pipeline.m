-- ============================================================================
-- lookup_pipeline.m  Leaf lookup pipeline and fill writes, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  W          : 2;
  K          : 2;
  LANES      : 3;
  RAYS       : 2;
  TAGS       : 2;
  SLOTS      : 2;
  BANK_WAIT  : 4;
  QLOW_MAX   : W + 2;

  -- 64 in the design, scaled to the model's shorter retry round trip
  FRESH_WAIT : 3;

  -- (W + 1) x K - LANES
  P_MAX      : 3;

  -- Nodes 0 and 1 share the leaf row. Node 2 lies in another row of the
  -- same bank, is looked up only by the last lane and only holds the bank.
  NODE_OTHER : 2;
  OTHER_LANE : LANES - 1;

-- ============================================================================
-- Rule switches
-- ============================================================================

const
  STALE_CHECK_AT_BANK    : true;
  KILL_IN_CLEAR_CYCLE    : true;
  ONE_FILL_PER_ROW       : true;
  WAIT_RESTARTS_ON_WRITE : true;
  HIT_CLEAR_CHECKS_WRITE : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Lane      : 0..LANES-1;
  Ray       : 0..RAYS-1;
  RowNode   : 0..1;
  Node      : 0..NODE_OTHER;
  Age       : 0..W;
  Stage     : 1..5;
  Tag       : 0..TAGS-1;
  Slot      : 0..SLOTS-1;
  Count     : 0..SLOTS;

  -- TAGS means no fill this cycle
  TagChoice : 0..TAGS;

  -- 0 idle, 1 leaf invalidate, 2 and up the lane mask plus 1
  Send      : 0..(1 << LANES);

  Scenario   : enum { TwoRays, Crowded };
  EntryPhase : enum { Queued, Taken, Buffered };
  RayPhase   : enum { Idle, Flight, Retry };

  -- old: an invalidate was accepted after the beat
  Beat : record
    valid  : boolean;
    config : boolean;
    pend   : array [Lane] of boolean;
    old    : boolean;
  end;

  Group : record
    valid     : boolean;
    config    : boolean;
    node      : Node;
    rays      : array [Ray] of boolean;
    old       : boolean;
    hit       : boolean;
    overtaken : boolean;
  end;

  InFlight : record
    valid : boolean;
    slot  : Slot;
  end;

  -- old: an invalidate was accepted after the fabric read the word
  Fill : record
    used       : boolean;
    tag        : Tag;
    word       : RowNode;
    old        : boolean;
    assigned   : boolean;
    bank_wait  : 0..BANK_WAIT;
    fresh_wait : 0..FRESH_WAIT;
    rank       : 0..SLOTS-1;
  end;

  Entry : record
    used  : boolean;
    node  : RowNode;
    stale : boolean;
    phase : EntryPhase;
  end;

  Request : record
    held : boolean;
    node : RowNode;
    old  : boolean;
  end;

  -- seen and age have no flops behind them
  Row : record
    valid : boolean;
    fresh : boolean;
    node  : RowNode;
    word  : RowNode;
    old   : boolean;
    seen  : boolean;
    age   : 0..FRESH_WAIT;
  end;

  RayState : record
    phase : RayPhase;
    node  : RowNode;
    want  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  scenario : Scenario;
  window   : array [Age] of Beat;
  stage    : array [Stage] of Group;
  pointer  : Lane;
  q_ready  : boolean;
  low_run  : 0..QLOW_MAX;

  fill_pipe : array [1..2] of InFlight;
  buffer    : array [Slot] of Fill;
  pending   : array [Tag] of Entry;
  row       : Row;
  owed      : Count;

  credits     : Count;
  outstanding : array [Tag] of Request;

  ray : array [Ray] of RayState;

-- ============================================================================
-- Helpers
-- ============================================================================

function lane_node(l : Lane) : Node;
begin
  if l < RAYS then
    return ray[l].node;
  endif;
  return NODE_OTHER;
end;

function lane_sent(send : Send; l : Lane) : boolean;
begin
  return send >= 2 & (((send - 1) >> l) & 1) = 1;
end;

function used_slots() : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if buffer[s].used then n := n + 1; endif;
  endfor;
  return n;
end;

function node_pending(n : RowNode) : boolean;
begin
  return exists t : Tag do pending[t].used & pending[t].node = n endexists;
end;

function may_write(s : Slot) : boolean;
begin
  if !buffer[s].used then return false; endif;
  if buffer[s].assigned then return false; endif;
  if ONE_FILL_PER_ROW & (fill_pipe[1].valid | fill_pipe[2].valid) then
    return false;
  endif;
  return !(row.valid & row.fresh) | buffer[s].fresh_wait = FRESH_WAIT;
end;

function fresh_blocked(s : Slot) : boolean;
begin
  return buffer[s].used & !buffer[s].assigned
         & row.valid & row.fresh & buffer[s].fresh_wait < FRESH_WAIT;
end;

function pending_lanes() : 0..(W + 1) * LANES;
var n : 0..(W + 1) * LANES;
begin
  n := 0;
  for a : Age do
    if window[a].valid & !window[a].config then
      for l : Lane do
        if window[a].pend[l] then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function next_q_ready() : boolean;
begin
  if pending_lanes() > P_MAX then
    return false;
  endif;
  return !exists s : Slot do
            may_write(s) & buffer[s].bank_wait = BANK_WAIT
          endexists;
end;

function row_lookup(g : Group) : boolean;
begin
  return g.valid & !g.config & g.node != NODE_OTHER;
end;

procedure clear_beat(a : Age);
begin
  undefine window[a];
  window[a].valid := false;
end;

procedure clear_group(var g : Group);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_entry(t : Tag);
begin
  undefine pending[t];
  pending[t].used := false;
end;

procedure clear_slot(s : Slot);
var r : 0..SLOTS-1;
begin
  r := buffer[s].rank;
  for o : Slot do
    if buffer[o].used & buffer[o].rank > r then
      buffer[o].rank := buffer[o].rank - 1;
    endif;
  endfor;
  undefine buffer[s];
  buffer[s].used := false;
end;

procedure clear_row();
begin
  undefine row;
  row.valid := false;
  row.fresh := false;
end;

procedure return_credit();
begin
  assert owed < SLOTS "more credits owed than slots";
  owed := owed + 1;
end;

-- slot and credit now, entry at the end of the cycle
procedure release_fill(s : Slot; var freed : array [Tag] of boolean);
begin
  freed[buffer[s].tag] := true;
  clear_slot(s);
  return_credit();
end;

procedure reset_all();
begin
  for a : Age do clear_beat(a); endfor;
  for i : Stage do clear_group(stage[i]); endfor;
  pointer := 0;
  q_ready := true;
  low_run := 0;

  for i : 1..2 do undefine fill_pipe[i]; fill_pipe[i].valid := false; endfor;
  for s : Slot do undefine buffer[s]; buffer[s].used := false; endfor;
  for t : Tag do clear_entry(t); endfor;
  clear_row();
  owed := SLOTS;

  credits := 0;
  for t : Tag do undefine outstanding[t]; outstanding[t].held := false; endfor;

  for r : Ray do
    ray[r].phase := Idle;
    ray[r].node  := r;
    ray[r].want  := false;
  endfor;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(send : Send; arrive_on : boolean; arrive : Tag);
var
  group       : Group;
  bank_set    : boolean;
  bank_node   : Node;
  granted     : 0..K;
  config_seen : boolean;
  from_beat   : array [1..W] of boolean;
  oldest      : 0..W;
  found       : boolean;
  l           : Lane;
  moved       : boolean;
  new_fill    : InFlight;
  chosen      : boolean;
  stale_then  : array [Tag] of boolean;
  freed       : array [Tag] of boolean;
  s           : Slot;
  t           : Tag;
  n           : RowNode;
  placed      : boolean;
begin
  for u : Tag do
    freed[u] := false;
    stale_then[u] := pending[u].used & pending[u].stale;
  endfor;

  -- --------------------------------------------------------------------------
  -- Credit pulse and request port
  -- --------------------------------------------------------------------------

  if owed > 0 then
    owed := owed - 1;
    if credits = SLOTS then
      error "fabric credits exceed the fill slots";
    endif;
    credits := credits + 1;
  endif;

  -- m_req_ready is held high, so a request is taken the cycle after it is queued
  for u : Tag do
    if pending[u].used & pending[u].phase = Queued then
      if outstanding[u].held then
        error "fabric holds two requests with one tag";
      endif;
      pending[u].phase := Taken;
      outstanding[u].held := true;
      outstanding[u].node := pending[u].node;
      outstanding[u].old  := false;
    endif;
  endfor;

  -- --------------------------------------------------------------------------
  -- Grant
  -- --------------------------------------------------------------------------

  clear_group(group);
  found := false;
  oldest := 0;
  for a := W to 1 by -1 do
    if !found & window[a].valid then
      found := true;
      oldest := a;
    endif;
  endfor;

  if found & window[oldest].config then
    group.valid  := true;
    group.config := true;
    clear_beat(oldest);
  else
    bank_set := false;
    granted := 0;
    config_seen := false;
    for a := 1 to W do from_beat[a] := false; endfor;

    for a := W to 1 by -1 do
      if window[a].valid & window[a].config then
        config_seen := true;
      elsif window[a].valid then
        for i : Lane do
          l := (pointer + i) % LANES;
          if window[a].pend[l] then
            if !bank_set then
              bank_set := true;
              bank_node := lane_node(l);
            endif;
            if lane_node(l) = bank_node & granted < K then
              if config_seen then
                error "lane granted ahead of an older configuration packet";
              endif;
              if group.valid then
                assert group.old = window[a].old "one group spans an invalidate";
              else
                group.valid  := true;
                group.config := false;
                group.node   := bank_node;
                group.old    := window[a].old;
                for r : Ray do group.rays[r] := false; endfor;
              endif;
              if l < RAYS then group.rays[l] := true; endif;
              window[a].pend[l] := false;
              from_beat[a] := true;
              granted := granted + 1;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- one node is read in acceptance order
    if group.valid then
      for a := 2 to W do
        for i : Lane do
          if window[a].valid & !window[a].config & window[a].pend[i]
             & lane_node(i) = group.node
             & exists b : 1..W do b < a & from_beat[b] endexists then
            error "younger lane of a node granted before an older one";
          endif;
        endfor;
      endfor;
    endif;
  endif;

  -- expiry at the end of the last grant cycle
  if window[W].valid then
    assert !window[W].config "configuration packet not executed in its window";
    moved := false;
    for i : Lane do
      l := (pointer + i) % LANES;
      if window[W].pend[l] then
        if !moved then
          moved := true;
          pointer := l;
        endif;
        if l < RAYS then
          ray[l].phase := Retry;
          ray[l].want  := true;
        endif;
      endif;
    endfor;
  endif;

  -- --------------------------------------------------------------------------
  -- Fill given a bank
  -- --------------------------------------------------------------------------

  if STALE_CHECK_AT_BANK then
    for u : Slot do
      if buffer[u].used & !buffer[u].assigned then
        if stale_then[buffer[u].tag] then
          release_fill(u, freed);
        endif;
      endif;
    endfor;
  endif;

  undefine new_fill;
  new_fill.valid := false;
  chosen := false;
  for r := 0 to SLOTS-1 do
    for u : Slot do
      if !chosen & may_write(u) & buffer[u].rank = r then
        chosen := true;
        if !group.valid | group.config then
          new_fill.valid := true;
          new_fill.slot  := u;
        endif;
      endif;
    endfor;
  endfor;

  for u : Slot do
    if buffer[u].used & !buffer[u].assigned
       & !(new_fill.valid & new_fill.slot = u) then
      if may_write(u) then
        if buffer[u].bank_wait < BANK_WAIT then
          buffer[u].bank_wait := buffer[u].bank_wait + 1;
        endif;
      elsif fresh_blocked(u) then
        buffer[u].fresh_wait := buffer[u].fresh_wait + 1;
      endif;
    endif;
  endfor;
  if new_fill.valid then
    buffer[new_fill.slot].assigned := true;
  endif;

  -- --------------------------------------------------------------------------
  -- Leaf access stage
  -- --------------------------------------------------------------------------

  if stage[2].valid & stage[2].config then
    clear_row();
    for u : Tag do
      if pending[u].used then pending[u].stale := true; endif;
    endfor;

    -- kill fills given a bank and not yet written, the clear wins over a write
    for i : 1..2 do
      if fill_pipe[i].valid then
        release_fill(fill_pipe[i].slot, freed);
        undefine fill_pipe[i];
        fill_pipe[i].valid := false;
      endif;
    endfor;
    if KILL_IN_CLEAR_CYCLE & new_fill.valid then
      release_fill(new_fill.slot, freed);
      undefine new_fill;
      new_fill.valid := false;
    endif;
  endif;

  if fill_pipe[2].valid then
    s := fill_pipe[2].slot;
    t := buffer[s].tag;
    n := pending[t].node;
    assert buffer[s].word = n "fill word of another node";

    if row.valid & row.node != n & !row.seen then
      if row.age < FRESH_WAIT then
        error "word replaced unseen before FRESH_WAIT";
      endif;
      for r : Ray do
        if scenario = TwoRays & ray[r].want & ray[r].node = row.node then
          error "retried ray lost its word unseen";
        endif;
      endfor;
    endif;

    row.valid := true;
    row.fresh := true;
    row.node  := n;
    row.word  := buffer[s].word;
    row.old   := buffer[s].old;
    row.seen  := false;
    row.age   := 0;

    for i := 3 to 5 do
      if row_lookup(stage[i]) then stage[i].overtaken := true; endif;
    endfor;
    if WAIT_RESTARTS_ON_WRITE then
      for u : Slot do
        if buffer[u].used & !buffer[u].assigned then buffer[u].fresh_wait := 0; endif;
      endfor;
    endif;

    release_fill(s, freed);
  endif;

  if row_lookup(stage[2]) then
    assert !fill_pipe[2].valid "lookup and fill write on one bank";
    n := stage[2].node;
    stage[2].hit := row.valid & row.node = n;
    stage[2].overtaken := false;
    if stage[2].hit then
      if row.old & !stage[2].old then
        error "hit returns a word read before an invalidate older than the beat";
      endif;
      assert row.word = n "hit returns the word of another node";
      row.seen := true;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Results and classification
  -- --------------------------------------------------------------------------

  -- The model hands the result to the ray one cycle after the leaf access.
  -- The rest of the fixed latency counts against FRESH_WAIT.
  if row_lookup(stage[3]) then
    for r : Ray do
      if stage[3].rays[r] then
        ray[r].want := !stage[3].hit;
        if stage[3].hit then
          ray[r].phase := Idle;
        else
          ray[r].phase := Retry;
        endif;
      endif;
    endfor;
  endif;

  if row_lookup(stage[5]) then
    n := stage[5].node;
    if stage[5].hit then
      if !(HIT_CLEAR_CHECKS_WRITE & stage[5].overtaken) then
        row.fresh := false;
      endif;
    elsif !node_pending(n) then
      placed := false;
      for u : Tag do
        if !placed & !pending[u].used then
          placed := true;
          pending[u].used  := true;
          pending[u].node  := n;
          pending[u].stale := false;
          pending[u].phase := Queued;
        endif;
      endfor;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Fill port
  -- --------------------------------------------------------------------------

  if arrive_on then
    credits := credits - 1;
    if !(pending[arrive].used & pending[arrive].phase = Taken) then
      error "fill for a tag with no outstanding request";
    endif;
    if stale_then[arrive] then
      freed[arrive] := true;
      return_credit();
    else
      placed := false;
      for u : Slot do
        if !placed & !buffer[u].used then
          placed := true;
          buffer[u].used       := true;
          buffer[u].tag        := arrive;
          buffer[u].word       := outstanding[arrive].node;
          buffer[u].old        := outstanding[arrive].old;
          buffer[u].assigned   := false;
          buffer[u].bank_wait  := 0;
          buffer[u].fresh_wait := 0;
          buffer[u].rank       := used_slots() - 1;
        endif;
      endfor;
      if !placed then
        error "fill without a free slot";
      endif;
      pending[arrive].phase := Buffered;
    endif;
    undefine outstanding[arrive];
    outstanding[arrive].held := false;
  endif;

  for u : Tag do
    if freed[u] then clear_entry(u); endif;
  endfor;

  -- --------------------------------------------------------------------------
  -- Shift
  -- --------------------------------------------------------------------------

  for i := 5 to 2 by -1 do
    stage[i] := stage[i - 1];
  endfor;
  stage[1] := group;
  if group.valid & !group.config & group.node = NODE_OTHER then
    clear_group(stage[1]);
  endif;
  if stage[3].valid & stage[3].config then
    clear_group(stage[3]);
  endif;
  for i := 3 to 5 do
    if stage[i].valid then
      undefine stage[i].old;
      if i > 3 then undefine stage[i].rays; endif;
    endif;
  endfor;

  fill_pipe[2] := fill_pipe[1];
  fill_pipe[1] := new_fill;

  for a := W to 1 by -1 do
    window[a] := window[a - 1];
    if window[a].valid & !window[a].config then
      if !exists i : Lane do window[a].pend[i] endexists then
        clear_beat(a);
      endif;
    endif;
  endfor;
  clear_beat(0);

  -- --------------------------------------------------------------------------
  -- Query port
  -- --------------------------------------------------------------------------

  if send = 1 then
    window[0].valid  := true;
    window[0].config := true;
    for i : Lane do window[0].pend[i] := false; endfor;

    -- memory was updated before the packet was sent
    for a := 1 to W do
      if window[a].valid & !window[a].config then window[a].old := true; endif;
    endfor;
    for i := 1 to 2 do
      if row_lookup(stage[i]) then stage[i].old := true; endif;
    endfor;
    if row.valid then row.old := true; endif;
    for u : Slot do
      if buffer[u].used then buffer[u].old := true; endif;
    endfor;
    for u : Tag do
      if outstanding[u].held then outstanding[u].old := true; endif;
    endfor;
  elsif send >= 2 then
    window[0].valid  := true;
    window[0].config := false;
    window[0].old    := false;
    for i : Lane do
      window[0].pend[i] := lane_sent(send, i);
    endfor;
    for r : Ray do
      if window[0].pend[r] then ray[r].phase := Flight; endif;
    endfor;
  endif;

  -- --------------------------------------------------------------------------
  -- Checker state
  -- --------------------------------------------------------------------------

  if row.valid & !row.seen then
    if row.age < FRESH_WAIT then row.age := row.age + 1; endif;
  elsif row.valid then
    undefine row.age;
  endif;

  q_ready := next_q_ready();
  if q_ready then
    low_run := 0;
  elsif low_run = QLOW_MAX then
    error "q_ready held low too long";
  else
    low_run := low_run + 1;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "two rays and invalidates"
begin
  reset_all();
  scenario := TwoRays;
end;

startstate "two rays and a lane of another node"
begin
  reset_all();
  scenario := Crowded;
end;

-- ============================================================================
-- Inputs
-- ============================================================================

-- A retried step is sent again in the first cycle that q_ready allows.
ruleset send : Send; fill : TagChoice do
rule "cycle"
  (fill = TAGS | (outstanding[fill].held & credits > 0))
  & (send = 0 | q_ready)
  & (scenario = TwoRays -> !lane_sent(send, OTHER_LANE))
  & (scenario = Crowded -> send != 1)
  & (forall r : Ray do
       (lane_sent(send, r) -> ray[r].phase != Flight)
       & ((q_ready & ray[r].phase = Retry) -> lane_sent(send, r))
     endforall)
==>
begin
  cycle(send, fill != TAGS, (fill = TAGS ? 0 : fill));
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits, owed credits and used slots add up to the slots"
  credits + owed + used_slots() = SLOTS;

invariant "fabric holds a request exactly when the block waits for its fill"
  forall t : Tag do
    outstanding[t].held = (pending[t].used & pending[t].phase = Taken)
  endforall;

invariant "valid row holds the word of its own node"
  row.valid -> row.word = row.node;
