-- ============================================================================
-- ipb_messages.m
-- Line protocol of the buffer, L1I and L2
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINE_COUNT   : 2;
  WAY_COUNT    : 2;
  ENTRY_COUNT  : 2;
  CREDIT_COUNT : 2;
  PROM_SLOTS   : 2;
  RSP_SLOTS    : 2;

type
  Line       : scalarset(LINE_COUNT);
  Way        : scalarset(WAY_COUNT);
  Entry      : scalarset(ENTRY_COUNT);
  PromIndex  : 0..PROM_SLOTS - 1;
  PromCount  : 0..PROM_SLOTS;
  RspIndex   : 0..RSP_SLOTS - 1;
  RspCount   : 0..RSP_SLOTS;
  Credits    : 0..CREDIT_COUNT;
  OrderCount : 0..ENTRY_COUNT;

  WayState   : enum { WAY_INVALID, WAY_PENDING, WAY_VALID };
  EntryState : enum { ENTRY_FREE, ENTRY_CLAIMED, ENTRY_SENT };
  StoreState : enum { STORE_NONE, STORE_WAITING, STORE_ACKED };

  -- A copy of a line is fresh until a store to its line completes
  WayRecord : record
    state      : WayState;
    line       : Line;
    fresh      : boolean;
    referenced : boolean;
  end;

  EntryRecord : record
    state  : EntryState;
    line   : Line;
    way    : Way;
    marked : boolean;
  end;

  -- A hit waiting for its promotion. Dropped means that the L2 has
  -- back-invalidated the line since its copy, so the L1I discards it.
  PromRecord : record
    line     : Line;
    fresh    : boolean;
    prom_err : boolean;
    copied   : boolean;
    answered : boolean;
    dropped  : boolean;
  end;

  ResponseRecord : record
    line : Line;
    hit  : boolean;
  end;

  VictimRecord : record
    valid : boolean;
    line  : Line;
    fresh : boolean;
  end;

  RequestRecord : record
    valid : boolean;
    fresh : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Two lines never evict each other from two ways, so a second start
  -- state allocates one way alone
  usable       : array [Way] of boolean;
  way          : array [Way] of WayRecord;
  entry        : array [Entry] of EntryRecord;
  order        : array [0..ENTRY_COUNT - 1] of Entry;
  order_count  : OrderCount;
  queue_valid  : boolean;
  queue_line   : Line;
  prom         : array [PromIndex] of PromRecord;
  prom_count   : PromCount;
  response     : array [RspIndex] of ResponseRecord;
  rsp_count    : RspCount;
  victim       : VictimRecord;
  credits      : Credits;
  claims       : PromCount;
  inv_valid    : boolean;
  inv_line     : Line;

  -- L2
  l2_present   : array [Line] of boolean;
  l2_fresh     : array [Line] of boolean;
  shared       : array [Line] of boolean;
  store        : array [Line] of StoreState;
  request      : array [Entry] of RequestRecord;
  owed         : Credits;
  copies       : array [Line] of PromCount;

  -- L1I
  l1_present   : array [Line] of boolean;
  l1_fresh     : array [Line] of boolean;
  expected     : array [PromIndex] of Line;
  expect_count : PromCount;

-- ----------------------------------------------------------------------------
-- Buffer queries
-- ----------------------------------------------------------------------------

function present(x : Line) : boolean;
begin
  return exists w : Way do
    way[w].state != WAY_INVALID & way[w].line = x
  end;
end;

function outstanding(x : Line) : boolean;
begin
  return exists e : Entry do
    entry[e].state != ENTRY_FREE & entry[e].line = x
  end;
end;

function holds(x : Line) : boolean;
begin
  return exists w : Way do
    way[w].state = WAY_VALID & way[w].line = x
  end;
end;

function lookup_open() : boolean;
begin
  return rsp_count < RSP_SLOTS & prom_count < PROM_SLOTS & claims < PROM_SLOTS;
end;

-- Victim preference: an invalid way, then a referenced way, then an
-- unreferenced way. Pending ways are never taken.
function way_rank(w : Way) : 0..3;
begin
  if !usable[w] | way[w].state = WAY_PENDING then
    return 0;
  elsif way[w].state = WAY_INVALID then
    return 3;
  elsif way[w].referenced then
    return 2;
  else
    return 1;
  end;
end;

function best_victim(w : Way) : boolean;
begin
  return way_rank(w) > 0 & forall v : Way do way_rank(v) <= way_rank(w) end;
end;

-- ----------------------------------------------------------------------------
-- Updates
-- ----------------------------------------------------------------------------

procedure clear_way(w : Way);
begin
  way[w].state      := WAY_INVALID;
  way[w].referenced := false;
  undefine way[w].line;
  undefine way[w].fresh;
end;

procedure free_entry(e : Entry);
begin
  entry[e].state  := ENTRY_FREE;
  entry[e].marked := false;
  undefine entry[e].line;
  undefine entry[e].way;
end;

procedure pop_prom();
begin
  for i : PromIndex do
    if i < prom_count - 1 then
      prom[i] := prom[i + 1];
    end;
  end;
  prom_count := prom_count - 1;
  undefine prom[prom_count];
end;

procedure pop_response();
begin
  for i : RspIndex do
    if i < rsp_count - 1 then
      response[i] := response[i + 1];
    end;
  end;
  rsp_count := rsp_count - 1;
  undefine response[rsp_count];
end;

procedure pop_expected();
begin
  for i : PromIndex do
    if i < expect_count - 1 then
      expected[i] := expected[i + 1];
    end;
  end;
  expect_count := expect_count - 1;
  undefine expected[expect_count];
end;

procedure pop_order();
begin
  for i : 0..ENTRY_COUNT - 1 do
    if i < order_count - 1 then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure push_response(x : Line; hit : boolean);
begin
  response[rsp_count].line := x;
  response[rsp_count].hit  := hit;
  rsp_count := rsp_count + 1;
end;

-- The L2 removes a line from itself and back-invalidates the L1I. A
-- promotion whose copy has already left is then discarded by the L1I.
procedure l2_remove(x : Line);
begin
  l2_present[x] := false;
  undefine l2_fresh[x];
  l1_present[x] := false;
  undefine l1_fresh[x];
  for i : PromIndex do
    if i < prom_count then
      if prom[i].line = x & prom[i].copied then
        prom[i].dropped := true;
      end;
    end;
  end;
end;

-- Every copy of the line still in the block or in a fill becomes stale
procedure complete_store(x : Line);
begin
  for w : Way do
    if way[w].state = WAY_VALID & way[w].line = x then
      way[w].fresh := false;
    end;
  end;
  for i : PromIndex do
    if i < prom_count then
      if prom[i].line = x then
        prom[i].fresh := false;
      end;
    end;
  end;
  if victim.valid then
    if victim.line = x then
      victim.fresh := false;
    end;
  end;
  for e : Entry do
    if request[e].valid & entry[e].line = x then
      request[e].fresh := false;
    end;
  end;
  l2_remove(x);
  store[x] := STORE_NONE;
end;

-- The L2 takes a cascade into itself, and counts the normal-priority ones
-- that have not yet met their promotions
procedure l2_cascade(x : Line; fresh : boolean; normal : boolean);
begin
  if !fresh then
    error "cascade of a line older than a completed store";
  end;
  if owed = CREDIT_COUNT then
    error "cascade with no credit";
  end;
  l2_present[x] := true;
  l2_fresh[x]   := true;
  credits       := credits - 1;
  owed          := owed + 1;
  if normal then
    copies[x] := copies[x] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset one_way : boolean do
startstate "reset"
var first : boolean;
begin
  first := true;
  for w : Way do
    clear_way(w);
    usable[w] := !(one_way & first);
    first     := false;
  end;
  for e : Entry do
    free_entry(e);
    request[e].valid := false;
    undefine request[e].fresh;
  end;
  for i : 0..ENTRY_COUNT - 1 do
    undefine order[i];
  end;
  order_count := 0;
  queue_valid := false;
  undefine queue_line;
  for i : PromIndex do
    undefine prom[i];
    undefine expected[i];
  end;
  prom_count   := 0;
  expect_count := 0;
  for i : RspIndex do
    undefine response[i];
  end;
  rsp_count    := 0;
  victim.valid := false;
  undefine victim.line;
  undefine victim.fresh;
  credits      := CREDIT_COUNT;
  owed         := 0;
  claims       := 0;
  inv_valid    := false;
  undefine inv_line;
  for x : Line do
    l2_present[x] := false;
    undefine l2_fresh[x];
    shared[x]     := false;
    store[x]      := STORE_NONE;
    copies[x]     := 0;
    l1_present[x] := false;
    undefine l1_fresh[x];
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Candidates and allocation
-- ----------------------------------------------------------------------------

-- The filter only decides whether a candidate arrives, so it is left out
ruleset x : Line do
  rule "candidate"
    !queue_valid & !present(x) & !outstanding(x)
  ==>
  begin
    queue_valid := true;
    queue_line  := x;
  end;
end;

rule "candidate dropped at its tag read"
  queue_valid & present(queue_line)
==>
begin
  queue_valid := false;
  undefine queue_line;
end;

rule "candidate dropped with every way pending"
  queue_valid & !present(queue_line)
  & forall w : Way do way_rank(w) = 0 end
==>
begin
  queue_valid := false;
  undefine queue_line;
end;

-- A victim with a data parity error is not cascaded
ruleset e : Entry; w : Way; bad : boolean do
  rule "claim"
    queue_valid & !present(queue_line)
    & entry[e].state = ENTRY_FREE
    & best_victim(w)
    & (way_rank(w) != 1 | !victim.valid)
    & (way_rank(w) = 1 | !bad)
  ==>
  begin
    if way_rank(w) = 1 & !bad then
      victim.valid := true;
      victim.line  := way[w].line;
      victim.fresh := way[w].fresh;
    end;
    way[w].state      := WAY_PENDING;
    way[w].line       := queue_line;
    way[w].referenced := false;
    undefine way[w].fresh;
    entry[e].state    := ENTRY_CLAIMED;
    entry[e].line     := queue_line;
    entry[e].way      := w;
    entry[e].marked   := false;
    order[order_count] := e;
    order_count        := order_count + 1;
    queue_valid := false;
    undefine queue_line;
  end;
end;

-- ----------------------------------------------------------------------------
-- Prefetch requests and fills
-- ----------------------------------------------------------------------------

-- Requests leave in claim order. The L2 reads the line when it takes the
-- request, and takes none for a line whose store it has acknowledged but
-- not yet completed.
rule "prefetch request"
  order_count > 0 & store[entry[order[0]].line] != STORE_ACKED
==>
begin
  alias e : order[0] do
    entry[e].state   := ENTRY_SENT;
    request[e].valid := true;
    request[e].fresh := true;
    shared[entry[e].line] := true;
  end;
  pop_order();
end;

ruleset e : Entry do
  rule "fill"
    request[e].valid
  ==>
  begin
    if entry[e].state != ENTRY_SENT then
      error "fill for an entry that is not waiting";
    end;
    alias w : entry[e].way do
      if way[w].state != WAY_PENDING | way[w].line != entry[e].line then
        error "fill for a way that is not pending for its line";
      end;
      if entry[e].marked then
        clear_way(w);
      else
        way[w].state := WAY_VALID;
        way[w].fresh := request[e].fresh;
      end;
    end;
    free_entry(e);
    request[e].valid := false;
    undefine request[e].fresh;
  end;
end;

-- ----------------------------------------------------------------------------
-- Demand lookups, promotions and cascades
-- ----------------------------------------------------------------------------

-- The L1I looks up a line that it does not hold. A promotion read with a
-- data parity error invalidates the line and cancels its copy.
ruleset x : Line; bad : boolean do
  rule "lookup"
    !l1_present[x] & lookup_open() & (holds(x) | !bad)
  ==>
  var hit : boolean;
  begin
    hit := false;
    for w : Way do
      if way[w].state = WAY_VALID & way[w].line = x then
        hit := true;
        prom[prom_count].line     := x;
        prom[prom_count].fresh    := way[w].fresh;
        prom[prom_count].prom_err := bad;
        prom[prom_count].copied   := false;
        prom[prom_count].answered := false;
        prom[prom_count].dropped  := false;
        prom_count := prom_count + 1;
        claims     := claims + 1;
        if bad then
          clear_way(w);
        else
          way[w].referenced := true;
        end;
      end;
    end;
    if !hit then
      for e : Entry do
        if entry[e].state != ENTRY_FREE & entry[e].line = x then
          entry[e].marked := true;
        end;
      end;
      if queue_valid then
        if queue_line = x then
          queue_valid := false;
          undefine queue_line;
        end;
      end;
    end;
    push_response(x, hit);
  end;
end;

-- A miss is fetched from the L2, which fetches it first if absent
rule "response"
  rsp_count > 0
==>
var done : boolean;
begin
  alias x : response[0].line do
    if response[0].hit then
      done := false;
      for i : PromIndex do
        if i < prom_count & !done then
          if !prom[i].answered then
            prom[i].answered := true;
            done := true;
          end;
        end;
      end;
      expected[expect_count] := x;
      expect_count := expect_count + 1;
    else
      l2_present[x] := true;
      l2_fresh[x]   := true;
      l1_present[x] := true;
      l1_fresh[x]   := true;
    end;
  end;
  pop_response();
end;

-- Copies leave in promotion order, each with a credit in hand
ruleset i : PromIndex do
  rule "normal cascade"
    i < prom_count & credits > 0
    & !prom[i].copied & !prom[i].prom_err
    & forall j : PromIndex do j >= i | prom[j].copied | prom[j].prom_err end
  ==>
  begin
    l2_cascade(prom[i].line, prom[i].fresh, true);
    prom[i].copied := true;
    claims := claims - 1;
  end;
end;

-- The L1I checks what it installs
rule "promotion"
  prom_count > 0 & prom[0].answered & (prom[0].copied | prom[0].prom_err)
==>
begin
  alias p : prom[0]; x : prom[0].line do
    if expect_count = 0 then
      error "promotion with no hit answered";
    end;
    if expected[0] != x then
      error "promotion out of hit order";
    end;
    pop_expected();
    if !p.prom_err then
      if copies[x] = 0 then
        error "promotion before its normal-priority cascade";
      end;
      copies[x] := copies[x] - 1;
    end;
    if p.prom_err then
      claims := claims - 1;
    elsif !p.dropped then
      if !l2_present[x] then
        error "promoted line installed in the L1I but absent from the L2";
      end;
      if !p.fresh then
        error "promotion older than a completed store installed";
      end;
      l1_present[x] := true;
      l1_fresh[x]   := true;
    end;
  end;
  pop_prom();
end;

-- A low-priority line never takes the last credit, nor one that a claim needs
rule "low cascade"
  victim.valid & credits >= 2 & credits > claims
==>
begin
  l2_cascade(victim.line, victim.fresh, false);
  victim.valid := false;
  undefine victim.line;
  undefine victim.fresh;
end;

rule "credit"
  owed > 0
==>
begin
  owed    := owed - 1;
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------------
-- L2 and L1I
-- ----------------------------------------------------------------------------

ruleset x : Line do
  rule "L2 eviction"
    l2_present[x]
  ==>
  begin
    l2_remove(x);
  end;

  -- A line that the block may hold is invalidated before the store completes
  rule "store"
    store[x] = STORE_NONE & !inv_valid
  ==>
  begin
    if shared[x] then
      inv_valid := true;
      inv_line  := x;
      store[x]  := STORE_WAITING;
    else
      complete_store(x);
    end;
  end;

  rule "store completes"
    store[x] = STORE_ACKED
  ==>
  begin
    complete_store(x);
  end;
end;

-- ----------------------------------------------------------------------------
-- Line invalidation and invalidate-all
-- ----------------------------------------------------------------------------

-- The acknowledgement is the transfer, so everything happens at once
rule "line invalidation"
  inv_valid
==>
begin
  alias x : inv_line do
    if store[x] != STORE_WAITING then
      error "line invalidation with no store waiting";
    end;
    for w : Way do
      if way[w].state = WAY_VALID & way[w].line = x then
        clear_way(w);
      end;
    end;
    for e : Entry do
      if entry[e].state != ENTRY_FREE & entry[e].line = x then
        entry[e].marked := true;
      end;
    end;
    for i : PromIndex do
      if i < prom_count then
        if prom[i].line = x & !prom[i].copied then
          prom[i].prom_err := true;
        end;
      end;
    end;
    if victim.valid then
      if victim.line = x then
        victim.valid := false;
        undefine victim.line;
        undefine victim.fresh;
      end;
    end;
    store[x]  := STORE_ACKED;
    shared[x] := false;
  end;
  inv_valid := false;
  undefine inv_line;
end;

rule "invalidate-all"
  exists w : Way do way[w].state = WAY_VALID end
  | exists e : Entry do entry[e].state != ENTRY_FREE & !entry[e].marked end
==>
begin
  for w : Way do
    if way[w].state = WAY_VALID then
      clear_way(w);
    end;
  end;
  for e : Entry do
    if entry[e].state != ENTRY_FREE then
      entry[e].marked := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "inclusion"
  forall x : Line do l1_present[x] -> l2_present[x] end;

invariant "L1I holds no stale line"
  forall x : Line do l1_present[x] -> l1_fresh[x] end;

invariant "L2 holds no stale line"
  forall x : Line do l2_present[x] -> l2_fresh[x] end;

invariant "one way for each line"
  forall v : Way do forall w : Way do
    (v != w & way[v].state != WAY_INVALID & way[w].state != WAY_INVALID)
      -> way[v].line != way[w].line
  end end;

invariant "credits conserved"
  credits + owed = CREDIT_COUNT;

invariant "every hit has its promotion"
  expect_count <= prom_count;

liveness "line invalidation acknowledged"
  !inv_valid;

liveness "lookups answered and promoted"
  rsp_count = 0 & prom_count = 0;

liveness "outstanding table drains"
  forall e : Entry do entry[e].state = ENTRY_FREE end;

liveness "victim cascaded"
  !victim.valid;

liveness "credits return"
  credits = CREDIT_COUNT;
