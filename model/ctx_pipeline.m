-- =============================================================================
-- ctx_pipeline.m  Key-context cache lookup and fill pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Size and rules
-- -----------------------------------------------------------------------------

const
  KEY_COUNT     : 3;    -- all keys in one set, so a fill can evict
  WALK_COUNT    : 2;
  QUEUE_DEPTH   : 3;    -- walk admission queue
  CONTEXT_READS : 1;    -- context reads for one lookup

  FILL_REREADS_TAGS : true;
  FILL_ASKS_AHEAD   : true;
  FILL_SPLIT_WRITE  : false;
  FILL_HOLD         : true;

type
  Key          : 0..KEY_COUNT-1;
  Offer        : 0..KEY_COUNT;     -- KEY_COUNT when no request is offered
  Way          : 0..1;
  WaySearch    : 0..2;             -- 2 when no way holds the key
  Walk         : 0..WALK_COUNT-1;
  Completion   : 0..WALK_COUNT;    -- WALK_COUNT when no fetch returns
  Count        : 0..QUEUE_DEPTH;
  Slot         : 0..QUEUE_DEPTH-1;
  ContextReads : 0..CONTEXT_READS;

  Owner : enum { PortFree, PortIngress, PortWalker, PortFillRead, PortFillTag };

  TagWay : record
    valid : boolean;
    key   : Key;
  end;

  Stage : record
    busy     : boolean;
    key      : Key;
    walker   : boolean;
    walk     : Walk;
    hit      : boolean;
    way      : Way;
    victim   : Way;
    data_key : Key;
  end;

  Entry : record
    key    : Key;
    victim : Way;
  end;

  WalkState : enum {
    WalkIdle, WalkFetch, WalkFill, WalkAsk, WalkGranted, WalkLookup
  };

  WalkContext : record
    state  : WalkState;
    key    : Key;
    victim : Way;
  end;

  FillPhase : enum { FillIdle, FillAsking, FillGranted, FillRead, FillDataWritten };

  FillState : record
    phase : FillPhase;
    walk  : Walk;
    key   : Key;
    way   : Way;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  tags        : array [Way] of TagWay;
  replace     : Way;
  data        : array [Way] of Key;    -- the key whose context the way holds

  port        : array [1..2] of Owner;  -- tag port owner one and two edges ahead
  port_walk   : array [1..2] of Walk;
  ingress_turn : boolean;
  req_ready   : boolean;

  ingress     : Stage;    -- input register
  data_stage  : Stage;    -- tags read, data read at the next edge
  capture     : Stage;    -- data captured

  queue       : array [Slot] of Entry;
  queue_count : Count;

  walks       : array [Walk] of WalkContext;
  fill        : FillState;
  last_fill   : Key;      -- key written at the previous edge, if any
  hold        : Walk;     -- walk whose retry must come before any fill

  reads       : array [Walk] of ContextReads;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function FindWay(k : Key) : WaySearch;
var found : WaySearch;
begin
  found := 2;
  for w : Way do
    if tags[w].valid & tags[w].key = k then found := w; endif;
  endfor;
  return found;
end;

function Victim() : Way;
begin
  if !tags[0].valid then return 0; endif;
  if !tags[1].valid then return 1; endif;
  return replace;
end;

function Idle() : Stage;
var s : Stage;
begin
  undefine s;
  s.busy := false;
  return s;
end;

function IngressInFlight() : Count;
var count : Count;
begin
  count := queue_count;
  if ingress.busy then count := count + 1; endif;
  if data_stage.busy & !data_stage.walker then count := count + 1; endif;
  if capture.busy & !capture.walker then count := count + 1; endif;
  return count;
end;

-- Tag read at this edge: the macro output holds these tags in the next cycle.
procedure TagRead(k : Key; from_walker : boolean; w : Walk);
var hit : WaySearch;
begin
  if !isundefined(last_fill) & last_fill = k then
    assert FindWay(k) != 2 "lookup after a fill missed the new tag";
  endif;
  data_stage.busy := true;
  data_stage.key := k;
  data_stage.walker := from_walker;
  if from_walker then data_stage.walk := w; endif;
  hit := FindWay(k);
  data_stage.hit := hit != 2;
  if hit != 2 then
    data_stage.way := hit;
  elsif !FILL_REREADS_TAGS then
    data_stage.victim := Victim();
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine tags;
  for w : Way do tags[w].valid := false; endfor;
  replace := 0;
  undefine data;

  port[1] := PortFree;
  port[2] := PortFree;
  undefine port_walk;
  ingress_turn := true;
  req_ready := false;

  ingress := Idle();
  data_stage := Idle();
  capture := Idle();
  undefine queue;
  queue_count := 0;

  undefine walks;
  for w : Walk do walks[w].state := WalkIdle; endfor;
  undefine fill;
  fill.phase := FillIdle;
  undefine last_fill;
  undefine hold;
  undefine reads;
end;

-- -----------------------------------------------------------------------------
-- One core clock edge
-- -----------------------------------------------------------------------------

ruleset offer : Offer; take : boolean; returned : Completion do
  rule "clock edge"
    true
  ==>
  var owner      : Owner;
  var owner_walk : Walk;
  var data_read  : boolean;
  var data_write : boolean;
  var wrote      : Key;
  begin
    owner := port[1];
    if owner = PortWalker then owner_walk := port_walk[1]; else undefine owner_walk; endif;
    port[1] := port[2];
    if port[2] = PortWalker then port_walk[1] := port_walk[2]; else undefine port_walk[1]; endif;
    port[2] := PortFree;
    undefine port_walk[2];
    undefine wrote;

    -- capture stage
    if capture.busy then
      if capture.hit then
        assert capture.data_key = capture.key "lookup took another key's context";
      endif;
      if capture.walker then
        if capture.hit then
          undefine walks[capture.walk];
          walks[capture.walk].state := WalkIdle;
          undefine reads[capture.walk];
        else
          -- the retry lost the context that its fill wrote
          if reads[capture.walk] = CONTEXT_READS then
            error "walk read its context too many times";
          endif;
          reads[capture.walk] := reads[capture.walk] + 1;
          walks[capture.walk].state := WalkFetch;
          if !FILL_REREADS_TAGS then walks[capture.walk].victim := capture.victim; endif;
        endif;
      elsif !capture.hit then
        assert queue_count < QUEUE_DEPTH "walk admission queue overflow";
        queue[queue_count].key := capture.key;
        if !FILL_REREADS_TAGS then queue[queue_count].victim := capture.victim; endif;
        queue_count := queue_count + 1;
      endif;
    endif;

    -- data read
    capture := data_stage;
    data_read := data_stage.busy & data_stage.hit;
    if data_read then
      capture.data_key := data[data_stage.way];
    endif;
    data_stage := Idle();

    -- fill writes
    data_write := false;
    if fill.phase = FillRead & FILL_SPLIT_WRITE then
      data[fill.way] := fill.key;
      data_write := true;
      fill.phase := FillDataWritten;
    endif;
    if owner = PortFillTag then
      assert fill.phase = FillRead | fill.phase = FillDataWritten "tag write without a re-read";
      if !FILL_SPLIT_WRITE then
        data[fill.way] := fill.key;
        data_write := true;
      endif;
      tags[fill.way].valid := true;
      tags[fill.way].key := fill.key;
      replace := 1 - fill.way;
      wrote := fill.key;
      walks[fill.walk].state := WalkAsk;
      if FILL_HOLD then hold := fill.walk; endif;
      undefine fill;
      fill.phase := FillIdle;
    endif;
    assert !(data_read & data_write) "data macros read and written at one edge";

    -- tag port
    if ingress.busy & owner != PortIngress then
      error "accepted request lost its tag read";
    endif;
    switch owner
    case PortIngress:
      if ingress.busy then TagRead(ingress.key, false, 0); endif;
    case PortWalker:
      walks[owner_walk].state := WalkLookup;
      TagRead(walks[owner_walk].key, true, owner_walk);
    case PortFillRead:
      assert fill.phase = FillGranted "re-read without a granted fill";
      if FILL_REREADS_TAGS then
        if FindWay(fill.key) != 2 then
          fill.way := FindWay(fill.key);
        else
          fill.way := Victim();
        endif;
      else
        fill.way := walks[fill.walk].victim;
      endif;
      fill.phase := FillRead;
      if FILL_SPLIT_WRITE then
        port[2] := PortFillTag;
      endif;
    else
    endswitch;
    if isundefined(wrote) then undefine last_fill; else last_fill := wrote; endif;

    -- request port
    ingress := Idle();
    if req_ready & offer != KEY_COUNT then
      ingress.busy := true;
      ingress.key := offer;
    endif;

    -- walk scheduler
    if take & queue_count > 0 then
      for w : Walk do
        if walks[w].state = WalkIdle & queue_count > 0 then
          walks[w].state := WalkFetch;
          walks[w].key := queue[0].key;
          reads[w] := 1;
          if !FILL_REREADS_TAGS then walks[w].victim := queue[0].victim; endif;
          for i : Slot do
            if i < QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; endif;
          endfor;
          undefine queue[QUEUE_DEPTH - 1];
          queue_count := queue_count - 1;
        endif;
      endfor;
    endif;
    if returned != WALK_COUNT then
      if walks[returned].state = WalkFetch then
        walks[returned].state := WalkFill;
      endif;
    endif;
    if fill.phase = FillIdle then
      for w : Walk do
        if fill.phase = FillIdle & walks[w].state = WalkFill then
          fill.phase := FillAsking;
          fill.walk := w;
          fill.key := walks[w].key;
        endif;
      endfor;
    endif;

    -- port reservations
    if port[1] = PortFillRead & !FILL_SPLIT_WRITE then
      port[2] := PortFillTag;
    elsif port[2] = PortFree & fill.phase = FillAsking & !FILL_ASKS_AHEAD & isundefined(hold)
          & port[1] != PortFillTag then
      -- the fill takes the next edge without the one-cycle notice
      port[1] := PortFillRead;
      undefine port_walk[1];
      fill.phase := FillGranted;
      if !FILL_SPLIT_WRITE then port[2] := PortFillTag; endif;
    elsif port[2] = PortFree then
      if fill.phase = FillAsking & FILL_ASKS_AHEAD & isundefined(hold) then
        port[2] := PortFillRead;
        fill.phase := FillGranted;
      else
        -- the held walk goes ahead of the other retries
        for w : Walk do
          if port[2] = PortFree & walks[w].state = WalkAsk & !ingress_turn
             & (isundefined(hold) | hold = w) then
            port[2] := PortWalker;
            port_walk[2] := w;
            walks[w].state := WalkGranted;
            undefine hold;
          endif;
        endfor;
        if port[2] = PortFree then
          port[2] := PortIngress;
        endif;
        if exists w : Walk do walks[w].state = WalkAsk end | port[2] = PortWalker then
          ingress_turn := !ingress_turn;
        endif;
      endif;
    endif;

    -- registered ready from the reservation and the queue credits
    req_ready := port[2] = PortIngress
                 & IngressInFlight() < QUEUE_DEPTH;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one key never in both ways"
  !(tags[0].valid & tags[1].valid & tags[0].key = tags[1].key);

liveness "every walk completes"
  forall w : Walk do walks[w].state = WalkIdle end & queue_count = 0;
