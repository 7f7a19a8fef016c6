-- ============================================================================
-- fill_protocol.m  Fill request, fill return and credit messages
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  TAGS    : 2;
  SLOTS   : 2;
  NODES   : 2;
  RESETS  : 2;

  -- A fill is checked for a stale entry again when it is given a leaf bank.
  -- Without it a fill that arrived before an invalidate is written after it.
  STALE_CHECK_AT_BANK   : true;

  -- The fabric is out of reset when the block returns its first credit.
  FABRIC_READY_IN_SWEEP : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Tag    : 0..TAGS-1;
  Slot   : 0..SLOTS-1;
  Node   : 0..NODES-1;
  Count  : 0..SLOTS;

  EntryPhase : enum { Queued, Taken, Buffered };
  FillPhase  : enum { Waiting, Assigned };
  BlockPhase : enum { BlockRun, BlockReset, BlockSweep };
  FabPhase   : enum { FabRun, FabReset };

  Entry : record
    used  : boolean;
    node  : Node;
    stale : boolean;
    phase : EntryPhase;
  end;

  -- old: the word was read from memory before the last invalidate
  Fill : record
    used     : boolean;
    tag      : Tag;
    old      : boolean;
    word     : Node;
    phase    : FillPhase;
    waited   : boolean;
    rank     : 0..SLOTS-1;
  end;

  Row : record
    valid : boolean;
    fresh : boolean;
    node  : Node;
    word  : Node;
    old   : boolean;
  end;

  Request : record
    held : boolean;
    node : Node;
    old  : boolean;
  end;

  Lookup : record
    busy : boolean;
    node : Node;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  block_phase : BlockPhase;
  pending     : array [Tag] of Entry;
  buffer      : array [Slot] of Fill;
  row         : Row;
  missed      : Lookup;
  owed        : Count;

  fabric_phase : FabPhase;
  credits      : Count;
  outstanding  : array [Tag] of Request;

  rst_low     : boolean;
  resets_left : 0..RESETS;

-- ============================================================================
-- Helpers
-- ============================================================================

function used_slots() : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if buffer[s].used then n := n + 1; endif;
  endfor;
  return n;
end;

function node_pending(n : Node) : boolean;
begin
  return exists t : Tag do pending[t].used & pending[t].node = n endexists;
end;

-- A second fill of the node that the row holds waits like any other.
function blocked(s : Slot) : boolean;
begin
  return row.valid & row.fresh;
end;

function may_write(s : Slot) : boolean;
begin
  return buffer[s].used & buffer[s].phase = Waiting
         & (!blocked(s) | buffer[s].waited);
end;

function oldest_writer(s : Slot) : boolean;
begin
  return may_write(s)
         & forall o : Slot do
             (o != s & may_write(o)) -> buffer[o].rank > buffer[s].rank
           endforall;
end;

procedure clear_entry(t : Tag);
begin
  pending[t].used := false;
  undefine pending[t].node;
  undefine pending[t].stale;
  undefine pending[t].phase;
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

procedure reset_block();
begin
  for t : Tag do clear_entry(t); endfor;
  for s : Slot do undefine buffer[s]; buffer[s].used := false; endfor;
  clear_row();
  undefine missed;
  missed.busy := false;
  owed := 0;
end;

procedure reset_fabric();
begin
  credits := 0;
  for t : Tag do
    undefine outstanding[t];
    outstanding[t].held := false;
  endfor;
end;

procedure return_credit();
begin
  assert owed < SLOTS "more credits owed than slots";
  owed := owed + 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset sweep"
begin
  reset_block();
  reset_fabric();
  block_phase  := BlockRun;
  fabric_phase := FabRun;
  owed         := SLOTS;
  rst_low      := false;
  resets_left  := RESETS;
end;

-- ============================================================================
-- Lookups
-- ============================================================================

ruleset n : Node do
  rule "lookup"
    block_phase = BlockRun & !missed.busy
  ==>
  begin
    if row.valid & row.node = n then
      assert !row.old "hit returns a word read before the last invalidate";
      assert row.word = n "hit returns the word of another node";
      row.fresh := false;
    else
      missed.busy := true;
      missed.node := n;
    endif;
  end;
end;

-- A miss is classified a few cycles after its read, so a fill of the same
-- node can be written in between and the node be requested a second time.
rule "classify miss"
  block_phase = BlockRun & missed.busy
==>
var placed : boolean;
begin
  placed := node_pending(missed.node);
  for t : Tag do
    if !placed & !pending[t].used then
      placed := true;
      pending[t].used  := true;
      pending[t].node  := missed.node;
      pending[t].stale := false;
      pending[t].phase := Queued;
    endif;
  endfor;
  undefine missed;
  missed.busy := false;
end;

-- ============================================================================
-- Request channel
-- ============================================================================

ruleset t : Tag do
  rule "fabric takes request"
    block_phase = BlockRun & pending[t].used & pending[t].phase = Queued
  ==>
  begin
    pending[t].phase := Taken;
    if !rst_low & fabric_phase = FabRun then
      if outstanding[t].held then
        error "fabric holds two requests with one tag";
      endif;
      outstanding[t].held := true;
      outstanding[t].node := pending[t].node;
      outstanding[t].old  := false;
    endif;
  end;
end;

-- ============================================================================
-- Fill channel
-- ============================================================================

ruleset t : Tag do
  rule "fabric sends fill"
    fabric_phase = FabRun & outstanding[t].held & credits > 0
  ==>
  var free : boolean;
  begin
    credits := credits - 1;

    -- void while rst_n is low
    if !rst_low then
      if block_phase != BlockRun then
        error "fill while the block is in reset";
      endif;
      if !(pending[t].used & pending[t].phase = Taken) then
        error "fill for a tag with no outstanding request";
      endif;

      if pending[t].stale then
        clear_entry(t);
        return_credit();
      else
        free := false;
        for s : Slot do
          if !buffer[s].used & !free then
            free := true;
            buffer[s].used   := true;
            buffer[s].tag    := t;
            buffer[s].old    := outstanding[t].old;
            buffer[s].word   := outstanding[t].node;
            buffer[s].phase  := Waiting;
            buffer[s].waited := false;
            buffer[s].rank   := used_slots() - 1;
          endif;
        endfor;
        if !free then
          error "fill without a free slot";
        endif;
        pending[t].phase := Buffered;
      endif;
    endif;

    undefine outstanding[t];
    outstanding[t].held := false;
  end;
end;

rule "credit pulse"
  block_phase = BlockRun & owed > 0
==>
begin
  owed := owed - 1;
  if !rst_low then
    if fabric_phase != FabRun then
      error "credit pulse while the fabric is in reset";
    endif;
    if credits = SLOTS then
      error "fabric credits exceed the fill slots";
    endif;
    credits := credits + 1;
  endif;
end;

-- ============================================================================
-- Fill buffer
-- ============================================================================

ruleset s : Slot do
  rule "fresh wait ends"
    block_phase = BlockRun & buffer[s].used & buffer[s].phase = Waiting
    & blocked(s) & !buffer[s].waited
  ==>
  begin
    buffer[s].waited := true;
  end;

  rule "fill given a bank"
    block_phase = BlockRun & oldest_writer(s)
  ==>
  var t : Tag;
  begin
    t := buffer[s].tag;
    if STALE_CHECK_AT_BANK & pending[t].stale then
      clear_entry(t);
      clear_slot(s);
      return_credit();
    else
      buffer[s].phase := Assigned;
    endif;
  end;

  rule "fill written"
    block_phase = BlockRun & buffer[s].used & buffer[s].phase = Assigned
  ==>
  var t : Tag;
  begin
    t := buffer[s].tag;
    assert pending[t].node = buffer[s].word "fill word of another node";
    row.valid := true;
    row.fresh := true;
    row.node  := pending[t].node;
    row.word  := buffer[s].word;
    row.old   := buffer[s].old;
    clear_entry(t);
    clear_slot(s);
    return_credit();

    -- the wait restarts on the new word
    for o : Slot do
      if buffer[o].used then buffer[o].waited := false; endif;
    endfor;
  end;
end;

-- ============================================================================
-- Leaf invalidate
-- ============================================================================

-- Memory is updated before the packet is sent, so every word already read
-- by the fabric is old from here on.
rule "leaf invalidate"
  block_phase = BlockRun
==>
begin
  for t : Tag do
    if outstanding[t].held then outstanding[t].old := true; endif;
  endfor;

  clear_row();
  for t : Tag do
    if pending[t].used then pending[t].stale := true; endif;
  endfor;

  for s : Slot do
    if buffer[s].used then
      buffer[s].old := true;
      if buffer[s].phase = Assigned then
        clear_entry(buffer[s].tag);
        clear_slot(s);
        return_credit();
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Reset
-- ============================================================================

rule "rst_n falls"
  !rst_low & resets_left > 0
==>
begin
  rst_low := true;
  resets_left := resets_left - 1;
end;

rule "block enters reset"
  rst_low & block_phase != BlockReset
==>
begin
  reset_block();
  block_phase := BlockReset;
end;

rule "fabric enters reset"
  rst_low & fabric_phase = FabRun
==>
begin
  reset_fabric();
  fabric_phase := FabReset;
end;

rule "rst_n rises"
  rst_low & block_phase = BlockReset & fabric_phase = FabReset
==>
begin
  rst_low := false;
end;

rule "block leaves reset"
  !rst_low & block_phase = BlockReset
==>
begin
  block_phase := BlockSweep;
end;

rule "fabric leaves reset"
  !rst_low & fabric_phase = FabReset
==>
begin
  fabric_phase := FabRun;
end;

rule "sweep ends"
  block_phase = BlockSweep & (FABRIC_READY_IN_SWEEP -> fabric_phase = FabRun)
==>
begin
  block_phase := BlockRun;
  owed := SLOTS;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits, owed credits and used slots add up to the slots"
  (!rst_low & block_phase = BlockRun & fabric_phase = FabRun)
  -> credits + owed + used_slots() = SLOTS;

invariant "fabric holds a request exactly when the block waits for its fill"
  (!rst_low & block_phase = BlockRun & fabric_phase = FabRun)
  -> forall t : Tag do
       outstanding[t].held = (pending[t].used & pending[t].phase = Taken)
     endforall;

invariant "every buffered fill has its own pending entry"
  forall s : Slot do
    buffer[s].used -> (pending[buffer[s].tag].used
                       & pending[buffer[s].tag].phase = Buffered
                       & forall o : Slot do
                           (o != s & buffer[o].used) -> buffer[o].tag != buffer[s].tag
                         endforall)
  endforall;

invariant "at most one entry per node"
  forall t : Tag do forall u : Tag do
    (t != u & pending[t].used & pending[u].used) -> pending[t].node != pending[u].node
  endforall endforall;

liveness "node 0 can be hit with current data"
  resets_left > 0 | (row.valid & row.node = 0 & !row.old);

liveness "node 1 can be hit with current data"
  resets_left > 0 | (row.valid & row.node = 1 & !row.old);

liveness "block can settle with every credit at the fabric"
  resets_left > 0
  | (credits = SLOTS & used_slots() = 0
     & forall t : Tag do !pending[t].used endforall);
