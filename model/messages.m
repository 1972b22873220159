-- =============================================================================
-- messages.m  Invalidate, fill and lookup messages of mkr
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Size and rules
-- -----------------------------------------------------------------------------

const
  KEY_COUNT      : 2;    -- all keys in one context set of two ways
  LINE_COUNT     : 2;    -- both lines on list cache index 0
  WALK_COUNT     : 2;
  SLOT_COUNT     : 1;    -- list read slots
  ENTRY_READS    : 2;    -- list reads per request
  VERSION_MAX    : 1;    -- host rewrites per key
  CONTEXT_READS  : 1;    -- context reads for one lookup
  LINE_MISSES    : 2;    -- line misses in a row for one walk

  RELEASE_ON_MISS     : true;
  SOFTWARE_RANGE_SENT : true;
  FILL_HOLD           : true;
  LINE_MARKS          : true;
  KEPT_REQUEST_FIRST  : true;

type
  Key          : 0..KEY_COUNT-1;
  Line         : 0..LINE_COUNT-1;
  Walk         : 0..WALK_COUNT-1;
  Way          : 0..1;
  WaySearch    : 0..2;    -- 2 when no way holds the key
  Version      : 0..VERSION_MAX;
  Reads        : 0..ENTRY_READS;
  SlotCount    : 0..SLOT_COUNT;
  ContextReads : 0..CONTEXT_READS;
  LineMisses   : 0..LINE_MISSES;

  Kind : enum {
    Lookup, Retry, LookupHit, LookupMiss, FillDone,
    LineRead, LineHit, LineMiss, LineReady,
    ContextFetch, LineFetch, ContextFill, LineFill,
    InvalidateKey, InvalidateAllKeys, InvalidateRange, InvalidateAllLines,
    ContextWrite, ConfigDone
  };

  Message : record
    kind    : Kind;
    key     : Key;
    line    : Line;
    version : Version;
  end;

  WalkState : enum {
    WalkIdle, WalkLookup, WalkContextMiss, WalkSlotWait, WalkLineRead, WalkLineWait
  };

  WalkContext : record
    state         : WalkState;
    key           : Key;
    context       : Version;
    reads         : Reads;
    slot          : boolean;
    context_reads : ContextReads;
    line_misses   : LineMisses;
  end;

  ContextWay : record
    valid   : boolean;
    key     : Key;
    version : Version;
  end;

  LineHalf : record
    line    : Line;
    version : Version;
  end;

  -- the two halves stand for the first and last fill beats
  ListLine : record
    valid : boolean;
    tag   : Line;
    half  : array [0..1] of LineHalf;
  end;

  FillPhase : enum { FillIdle, FillFetching, FillArrived, FillFirstBeat };

  LineFillState : record
    phase   : FillPhase;
    line    : Line;
    version : Version;
    waiter  : array [Walk] of boolean;
  end;

  FetchState : record
    busy    : boolean;
    read    : boolean;   -- host memory already read
    message : Message;
  end;

  SoftwareState : enum { SoftwareIdle, SoftwareRange, SoftwareKey };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  context_version : array [Key] of Version;    -- host memory
  line_version    : array [Line] of Version;
  context_floor   : array [Key] of Version;    -- newest version a walk may see
  line_floor      : array [Line] of Version;

  ways            : array [Way] of ContextWay;
  replace         : Way;
  context_hold    : Walk;    -- walk whose retry comes before any context fill
  list_line       : ListLine;
  line_fill       : LineFillState;
  line_mark       : array [Walk] of boolean;    -- woken, no slot taken yet
  launch_wait     : array [Walk] of boolean;    -- fetch request kept back
  slots_held      : SlotCount;

  walks           : array [Walk] of WalkContext;
  to_context      : array [Walk] of Message;
  to_list         : array [Walk] of Message;
  to_walk         : array [Walk] of Message;
  fetch           : array [Walk] of FetchState;
  fills           : array [Walk] of Message;

  fence           : Message;
  fence_sent      : boolean;
  to_cache        : Message;
  to_parser       : Message;

  software        : SoftwareState;
  software_key    : Key;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function ListOf(k : Key) : Line;
begin
  return k % LINE_COUNT;
end;

function Empty(m : Message) : boolean;
begin
  return isundefined(m.kind);
end;

procedure Send(var channel : Message; m : Message);
begin
  assert Empty(channel) "channel already holds a message";
  channel := m;
end;

function Plain(k : Kind) : Message;
var m : Message;
begin
  undefine m;
  m.kind := k;
  return m;
end;

function WithKey(k : Kind; key : Key) : Message;
var m : Message;
begin
  m := Plain(k);
  m.key := key;
  return m;
end;

function WithLine(k : Kind; line : Line) : Message;
var m : Message;
begin
  m := Plain(k);
  m.line := line;
  return m;
end;

function KeyVersion(k : Kind; key : Key; version : Version) : Message;
var m : Message;
begin
  m := WithKey(k, key);
  m.version := version;
  return m;
end;

function LineVersion(k : Kind; line : Line; version : Version) : Message;
var m : Message;
begin
  m := WithLine(k, line);
  m.version := version;
  return m;
end;

function HolderCount() : SlotCount;
var count : 0..WALK_COUNT;
begin
  count := 0;
  for w : Walk do
    if walks[w].slot then count := count + 1; endif;
  endfor;
  return count;
end;

function FindWay(k : Key) : WaySearch;
var found : WaySearch;
begin
  found := 2;
  for w : Way do
    if ways[w].valid & ways[w].key = k then
      found := w;
    endif;
  endfor;
  return found;
end;

-- Rewrite the way that holds the key, else an empty way, else the victim.
procedure ContextInstall(k : Key; v : Version);
var target : WaySearch;
begin
  target := FindWay(k);
  if target = 2 then
    if !ways[0].valid then
      target := 0;
    elsif !ways[1].valid then
      target := 1;
    else
      target := replace;
    endif;
  endif;
  ways[target].valid := true;
  ways[target].key := k;
  ways[target].version := v;
  replace := 1 - target;
end;

procedure ContextDrop(w : Way);
begin
  ways[w].valid := false;
  undefine ways[w].key;
  undefine ways[w].version;
end;

procedure LineDrop();
begin
  list_line.valid := false;
  undefine list_line.tag;
  undefine list_line.half;
end;

function AllIdle() : boolean;
begin
  return forall w : Walk do walks[w].state = WalkIdle end;
end;

function Quiet() : boolean;
begin
  return forall w : Walk do
           Empty(to_context[w]) & Empty(to_list[w]) & Empty(to_walk[w])
           & !fetch[w].busy & Empty(fills[w])
           & !line_mark[w] & !launch_wait[w]
         end
         & line_fill.phase = FillIdle & isundefined(context_hold);
end;

function Marked() : boolean;
begin
  return exists w : Walk do line_mark[w] end;
end;

-- A miss on the line being filled merges, and a miss on another line of the
-- index waits for that fill and then reads again. With no fill in flight the
-- miss starts a fill, unless a walk woken by the last fill has yet to read.
procedure LineMissed(w : Walk; line : Line);
begin
  if line_fill.phase != FillIdle then
    line_fill.waiter[w] := true;
  elsif LINE_MARKS & Marked() then
    launch_wait[w] := true;
  else
    line_fill.waiter[w] := true;
    line_fill.phase := FillFetching;
    line_fill.line := line;
    assert !fetch[w].busy "walk already has a read in flight";
    fetch[w].busy := true;
    fetch[w].read := false;
    fetch[w].message := WithLine(LineFetch, line);
  endif;
end;

-- A kept fetch request asks again in every cycle, so it is sent as soon as
-- the last mark is cleared, ahead of any later miss at the index.
procedure MarkCleared(w : Walk);
begin
  line_mark[w] := false;
  if KEPT_REQUEST_FIRST & !Marked() then
    for v : Walk do
      if launch_wait[v] then
        launch_wait[v] := false;
        LineMissed(v, ListOf(walks[v].key));
      endif;
    endfor;
  endif;
end;

procedure WalkRelease(w : Walk);
begin
  if walks[w].slot then
    walks[w].slot := false;
    slots_held := slots_held - 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine context_version;
  for k : Key do context_version[k] := 0; context_floor[k] := 0; endfor;
  for l : Line do line_version[l] := 0; line_floor[l] := 0; endfor;

  undefine ways;
  for w : Way do ways[w].valid := false; endfor;
  replace := 0;
  undefine context_hold;
  undefine list_line;
  list_line.valid := false;
  undefine line_fill;
  line_fill.phase := FillIdle;
  for w : Walk do
    line_fill.waiter[w] := false;
    line_mark[w] := false;
    launch_wait[w] := false;
  endfor;
  slots_held := 0;

  undefine walks;
  undefine to_context;
  undefine to_list;
  undefine to_walk;
  undefine fetch;
  undefine fills;
  for w : Walk do
    walks[w].state := WalkIdle;
    walks[w].slot := false;
    fetch[w].busy := false;
  endfor;

  undefine fence;
  fence_sent := false;
  undefine to_cache;
  undefine to_parser;
  software := SoftwareIdle;
  undefine software_key;
end;

-- -----------------------------------------------------------------------------
-- Requests
-- -----------------------------------------------------------------------------

-- Both keys are indirect, and key k keeps its list in line k.
ruleset w : Walk; k : Key do
  rule "request accepted"
    walks[w].state = WalkIdle & Empty(fence)
  ==>
  begin
    walks[w].state := WalkLookup;
    walks[w].key := k;
    walks[w].reads := ENTRY_READS;
    walks[w].context_reads := 0;
    Send(to_context[w], WithKey(Lookup, k));
  end;
end;

-- -----------------------------------------------------------------------------
-- Walk contexts
-- -----------------------------------------------------------------------------

ruleset w : Walk do
  rule "walk receives"
    !Empty(to_walk[w])
  ==>
  var m : Message;
  begin
    m := to_walk[w];
    undefine to_walk[w];
    alias walk : walks[w] do

    switch walk.state
    case WalkLookup:
      switch m.kind
      case LookupHit:
        assert m.version >= context_floor[walk.key] "walk used a stale context";
        walk.context := m.version;
        walk.state := WalkSlotWait;
        undefine walk.context_reads;
        walk.line_misses := 0;
      case LookupMiss:
        if walk.context_reads = CONTEXT_READS then
          error "walk read its context too many times";
        endif;
        walk.context_reads := walk.context_reads + 1;
        walk.state := WalkContextMiss;
        fetch[w].busy := true;
        fetch[w].read := false;
        fetch[w].message := WithKey(ContextFetch, walk.key);
      else
        error "walk in lookup got an unexpected message";
      endswitch;

    case WalkContextMiss:
      if m.kind = FillDone then
        walk.state := WalkLookup;
        Send(to_context[w], WithKey(Retry, walk.key));
      else
        error "walk waiting for a context fill got an unexpected message";
      endif;

    case WalkLineRead:
      switch m.kind
      case LineHit:
        assert m.version >= line_floor[ListOf(walk.key)] "walk used a stale list line";
        assert walk.context >= context_floor[walk.key] "walk used a stale context";
        walk.line_misses := 0;
        walk.reads := walk.reads - 1;
        if walk.reads = 0 then
          WalkRelease(w);
          undefine walk;
          walk.state := WalkIdle;
          walk.slot := false;
        else
          Send(to_list[w], WithLine(LineRead, ListOf(walk.key)));
        endif;
      case LineMiss:
        if walk.line_misses = LINE_MISSES then
          error "walk missed its line too many times";
        endif;
        walk.line_misses := walk.line_misses + 1;
        if RELEASE_ON_MISS then
          WalkRelease(w);
        endif;
        walk.state := WalkLineWait;
      else
        error "walk reading its line got an unexpected message";
      endswitch;

    case WalkLineWait:
      if m.kind = LineReady then
        if walk.slot then
          MarkCleared(w);
          walk.state := WalkLineRead;
          Send(to_list[w], WithLine(LineRead, ListOf(walk.key)));
        else
          walk.state := WalkSlotWait;
        endif;
      else
        error "walk waiting for a line fill got an unexpected message";
      endif;

    else
      error "idle walk got a message";
    endswitch;

    endalias;
  end;

  -- Fill beats have priority for the next free slot.
  rule "walk takes a list slot"
    walks[w].state = WalkSlotWait & slots_held < SLOT_COUNT
    & (line_fill.phase != FillArrived & line_fill.phase != FillFirstBeat)
  ==>
  begin
    slots_held := slots_held + 1;
    MarkCleared(w);
    walks[w].slot := true;
    walks[w].state := WalkLineRead;
    Send(to_list[w], WithLine(LineRead, ListOf(walks[w].key)));
  end;
end;

-- -----------------------------------------------------------------------------
-- Key-context cache
-- -----------------------------------------------------------------------------

ruleset w : Walk do
  -- While a walk is held, the other walks' retries wait.
  rule "context cache lookup"
    !Empty(to_context[w])
    & (isundefined(context_hold) | context_hold = w | to_context[w].kind != Retry)
  ==>
  var m : Message;
  var hit : WaySearch;
  begin
    m := to_context[w];
    undefine to_context[w];
    if m.kind != Lookup & m.kind != Retry then
      error "context cache got an unexpected request";
    endif;
    if m.kind = Retry & !isundefined(context_hold) then
      undefine context_hold;
    endif;

    hit := FindWay(m.key);
    if hit = 2 then
      Send(to_walk[w], WithKey(LookupMiss, m.key));
    else
      Send(to_walk[w], KeyVersion(LookupHit, m.key, ways[hit].version));
    endif;
  end;

  rule "context cache fill"
    !Empty(fills[w]) & fills[w].kind = ContextFill & isundefined(context_hold)
  ==>
  begin
    if walks[w].state != WalkContextMiss then
      error "context fill for a walk that is not waiting";
    endif;
    ContextInstall(fills[w].key, fills[w].version);
    if FILL_HOLD then context_hold := w; endif;
    undefine fills[w];
    Send(to_walk[w], WithKey(FillDone, walks[w].key));
  end;
end;

-- -----------------------------------------------------------------------------
-- List-segment cache
-- -----------------------------------------------------------------------------

ruleset w : Walk do
  rule "list cache read"
    !Empty(to_list[w])
  ==>
  var m : Message;
  begin
    m := to_list[w];
    undefine to_list[w];
    if m.kind != LineRead then
      error "list cache got an unexpected request";
    endif;

    if list_line.valid & list_line.tag = m.line then
      Send(to_walk[w], LineVersion(LineHit, m.line, list_line.half[0].version));
    else
      LineMissed(w, m.line);
      Send(to_walk[w], WithLine(LineMiss, m.line));
    endif;
  end;

  rule "list cache retries a kept fetch request"
    !KEPT_REQUEST_FIRST & launch_wait[w] & (line_fill.phase != FillIdle | !Marked())
  ==>
  begin
    launch_wait[w] := false;
    LineMissed(w, ListOf(walks[w].key));
  end;

  rule "list fill arrives"
    !Empty(fills[w]) & fills[w].kind = LineFill
  ==>
  begin
    if line_fill.phase != FillFetching | line_fill.line != fills[w].line then
      error "line fill that the list cache did not ask for";
    endif;
    line_fill.phase := FillArrived;
    line_fill.version := fills[w].version;
    undefine fills[w];
  end;
end;

-- The first beat clears the valid bit, and the last sets it with the new tag.
rule "list fill first beat"
  line_fill.phase = FillArrived & slots_held < SLOT_COUNT
==>
begin
  list_line.valid := false;
  list_line.half[0].line := line_fill.line;
  list_line.half[0].version := line_fill.version;
  line_fill.phase := FillFirstBeat;
end;

rule "list fill last beat"
  line_fill.phase = FillFirstBeat & slots_held < SLOT_COUNT
==>
begin
  list_line.half[1].line := line_fill.line;
  list_line.half[1].version := line_fill.version;
  list_line.tag := line_fill.line;
  list_line.valid := true;

  for w : Walk do
    if line_fill.waiter[w] then
      Send(to_walk[w], WithLine(LineReady, line_fill.line));
      line_fill.waiter[w] := false;
      line_mark[w] := LINE_MARKS;
    endif;
  endfor;
  line_fill.phase := FillIdle;
  undefine line_fill.line;
  undefine line_fill.version;
end;

-- -----------------------------------------------------------------------------
-- Fetch engine and host memory
-- -----------------------------------------------------------------------------

ruleset w : Walk do
  rule "host memory read"
    fetch[w].busy & !fetch[w].read
  ==>
  begin
    fetch[w].read := true;
    if fetch[w].message.kind = ContextFetch then
      fetch[w].message.version := context_version[fetch[w].message.key];
    else
      fetch[w].message.version := line_version[fetch[w].message.line];
    endif;
  end;

  rule "fetch response"
    fetch[w].busy & fetch[w].read & Empty(fills[w])
  ==>
  var m : Message;
  begin
    m := fetch[w].message;
    if m.kind = ContextFetch then
      m.kind := ContextFill;
    else
      m.kind := LineFill;
    endif;
    Send(fills[w], m);
    fetch[w].busy := false;
    undefine fetch[w].read;
    undefine fetch[w].message;
  end;
end;

-- -----------------------------------------------------------------------------
-- Software
-- -----------------------------------------------------------------------------

-- Key k is retired and registered again with a new context and a new list at
-- the same host address. Software writes host memory first, then sends the
-- list range invalidate, then the key operation.
ruleset k : Key do
  rule "software rewrites key in host memory"
    software = SoftwareIdle & context_version[k] < VERSION_MAX
    & line_version[ListOf(k)] < VERSION_MAX
  ==>
  begin
    context_version[k] := context_version[k] + 1;
    line_version[ListOf(k)] := line_version[ListOf(k)] + 1;
    software_key := k;
    if SOFTWARE_RANGE_SENT then
      software := SoftwareRange;
    else
      software := SoftwareKey;
    endif;
  end;
end;

ruleset all_lines : boolean do
  rule "software sends list invalidate"
    software = SoftwareRange & Empty(fence)
  ==>
  begin
    if all_lines then
      fence := Plain(InvalidateAllLines);
    else
      fence := WithLine(InvalidateRange, ListOf(software_key));
    endif;
    software := SoftwareKey;
  end;
end;

ruleset choice : 0..2 do
  rule "software sends key operation"
    software = SoftwareKey & Empty(fence)
  ==>
  begin
    switch choice
    case 0: fence := WithKey(InvalidateKey, software_key);
    case 1: fence := WithKey(InvalidateAllKeys, software_key);
    else    fence := KeyVersion(ContextWrite, software_key, context_version[software_key]);
    endswitch;
    software := SoftwareIdle;
    undefine software_key;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ingress parser fence
-- -----------------------------------------------------------------------------

rule "fence applied"
  !Empty(fence) & !fence_sent & AllIdle()
==>
begin
  fence_sent := true;
  Send(to_cache, fence);
end;

rule "cache applies configuration"
  !Empty(to_cache)
==>
var m : Message;
var hit : WaySearch;
begin
  m := to_cache;
  undefine to_cache;
  if !Quiet() then
    error "configuration reached a cache with traffic in flight";
  endif;

  switch m.kind
  case InvalidateKey:
    hit := FindWay(m.key);
    if hit != 2 then ContextDrop(hit); endif;
  case InvalidateAllKeys:
    for w : Way do ContextDrop(w); endfor;
  case ContextWrite:
    ContextInstall(m.key, m.version);
  case InvalidateRange:
    if list_line.valid & list_line.tag = m.line then LineDrop(); endif;
  case InvalidateAllLines:
    LineDrop();
  else
    error "cache got an unexpected configuration";
  endswitch;

  Send(to_parser, Plain(ConfigDone));
end;

-- From the answer on, a request must see what host memory held at that point.
-- The key operation also publishes the key's new list, which no list
-- invalidate of the cache has to have dropped.
rule "fence answered"
  !Empty(to_parser)
==>
begin
  if to_parser.kind != ConfigDone | !fence_sent then
    error "parser got an unexpected answer";
  endif;
  assert AllIdle() "answer left ahead of an earlier request";
  undefine to_parser;

  switch fence.kind
  case InvalidateKey, ContextWrite:
    context_floor[fence.key] := context_version[fence.key];
    line_floor[ListOf(fence.key)] := line_version[ListOf(fence.key)];
  case InvalidateAllKeys:
    for k : Key do
      context_floor[k] := context_version[k];
    endfor;
    line_floor[ListOf(fence.key)] := line_version[ListOf(fence.key)];
  case InvalidateRange:
    line_floor[fence.line] := line_version[fence.line];
  case InvalidateAllLines:
    for l : Line do line_floor[l] := line_version[l]; endfor;
  endswitch;

  undefine fence;
  fence_sent := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one key never in both ways"
  !(ways[0].valid & ways[1].valid & ways[0].key = ways[1].key);

invariant "line tag and data from one fill"
  list_line.valid ->
    (list_line.half[0].line = list_line.tag & list_line.half[1].line = list_line.tag
     & list_line.half[0].version = list_line.half[1].version);

invariant "slot count matches holders"
  slots_held = HolderCount();

liveness "every request completes"
  AllIdle() & Empty(fence);
