-- ============================================================================
-- ipb_tag_pipeline.m
-- Tag pipeline and line tables, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One set with both ways in one way-pair, so every lookup, claim, fill and
-- invalidation meets the others on the tag port and the data bank. Two lines
-- never evict each other from two ways, so a second start state allocates
-- way 0 alone. Only one line is invalidated, since the sequencer does not
-- depend on the line.
const
  LINE_COUNT       : 2;
  WAY_COUNT        : 2;
  ENTRY_COUNT      : 2;
  FILL_DEPTH       : 2;
  PROM_SLOTS       : 2;
  INVALIDATED_LINE : 0;

type
  Line       : 0..LINE_COUNT - 1;
  LineIn     : 0..LINE_COUNT;
  WayIndex   : 0..WAY_COUNT - 1;
  WayIn      : 0..WAY_COUNT;
  EntryId    : 0..ENTRY_COUNT - 1;
  EntryIn    : 0..ENTRY_COUNT;
  EntryCount : 0..ENTRY_COUNT;
  FillIndex  : 0..FILL_DEPTH - 1;
  PromIndex  : 0..PROM_SLOTS - 1;
  PromCount  : 0..PROM_SLOTS;

  SlotState  : enum { SLOT_FREE, SLOT_WAIT, SLOT_READ, SLOT_FULL };
  ReadState  : enum { READ_NONE, READ_DATA, READ_DONE };

  -- Line data is followed by the line it belongs to, and stays fresh until
  -- a store to that line completes
  Data : record
    line  : Line;
    fresh : boolean;
  end;

  EntryRecord : record
    active      : boolean;
    sent        : boolean;
    demanded    : boolean;
    victim_busy : boolean;
    line        : Line;
    way         : WayIndex;
  end;

  CandRecord : record
    valid     : boolean;
    killed    : boolean;
    line      : Line;
    tag_state : ReadState;
    present   : boolean;
  end;

  FillRecord : record
    valid  : boolean;
    id     : EntryId;
    way    : WayIndex;
    victim : boolean;
    data   : Data;
  end;

  -- A hit from its line register to its promotion
  PromRecord : record
    line     : Line;
    data     : Data;
    prom_err : boolean;
    copied   : boolean;
  end;

  SlotRecord : record
    state   : SlotState;
    dropped : boolean;
    line    : Line;
    way     : WayIndex;
    id      : EntryId;
    data    : Data;
  end;

  RequestRecord : record
    valid : boolean;
    data  : Data;
  end;

  -- Registers of the block. A tag of LINE_COUNT is a way that holds no line.
  Block : record
    -- Tag array
    tag            : array [WayIndex] of LineIn;
    valid          : array [WayIndex] of boolean;
    pending        : array [WayIndex] of boolean;
    referenced     : array [WayIndex] of boolean;
    pinned         : array [WayIndex] of boolean;
    pointer        : WayIndex;
    rd_lookup      : boolean;
    rd_clear       : boolean;
    rd_alloc       : boolean;
    rd_line        : Line;
    hit_valid      : boolean;
    hit_line       : Line;
    hit_way        : WayIndex;

    -- Demand port and promotion slots
    dmd_ready      : boolean;
    dmd_port_valid : boolean;
    dmd_line       : Line;
    prom_free      : PromCount;

    -- Candidate port and allocation queue head
    cand_valid     : boolean;
    cand_line      : Line;
    head           : CandRecord;

    -- Outstanding table and request port
    entry          : array [EntryId] of EntryRecord;
    order          : array [EntryId] of EntryId;
    order_count    : EntryCount;
    preq_valid     : boolean;
    preq_id        : EntryId;
    preq_line      : Line;

    -- Fill buffer
    fill           : array [FillIndex] of FillRecord;
    write_ptr      : FillIndex;
    read_ptr       : FillIndex;
    fill_ready     : boolean;
    head_select    : WayIn;

    -- Data banks, read stage and line register
    bank           : array [WayIndex] of Data;
    read_valid     : boolean;
    read_prom      : boolean;
    read_line      : Line;
    read_way       : WayIndex;
    read_data      : Data;
    line_valid     : boolean;
    line_prom      : boolean;
    line_line      : Line;
    line_way       : WayIndex;
    line_data      : Data;

    -- Promotions in hit order, the victim slot and the cascade port
    prom           : array [PromIndex] of PromRecord;
    prom_count     : PromCount;
    slot           : SlotRecord;
    casc_valid     : boolean;
    casc_prio      : boolean;
    casc_line      : Line;
    casc_data      : Data;

    -- Line invalidation sequencer
    inv_port_valid : boolean;
    inv_line       : Line;
    drain          : boolean;
    read           : boolean;
    decide         : boolean;
  end;

  -- The L2 around the block. Copies counts the normal-priority cascades of
  -- a line that the L2 has taken ahead of their promotions, and dropped how
  -- many of those it has back-invalidated since.
  Neighbours : record
    inv_pin      : boolean;
    inv_pin_line : Line;
    request      : array [EntryId] of RequestRecord;
    copies       : array [Line] of PromCount;
    dropped      : array [Line] of PromCount;
  end;

var
  q         : Block;
  env       : Neighbours;
  ways_used : 1..WAY_COUNT;

-- ----------------------------------------------------------------------------
-- Queries on the current registers
-- ----------------------------------------------------------------------------

function next_way(w : WayIndex) : WayIndex;
begin
  if w = WAY_COUNT - 1 then
    return 0;
  else
    return w + 1;
  end;
end;

function next_fill(i : FillIndex) : FillIndex;
begin
  if i = FILL_DEPTH - 1 then
    return 0;
  else
    return i + 1;
  end;
end;

-- Candidates are offered for lines that the block does not already hold
function held(x : Line) : boolean;
begin
  return (exists w : WayIndex do (q.valid[w] | q.pending[w]) & q.tag[w] = x end)
    | (exists e : EntryId do q.entry[e].active & q.entry[e].line = x end);
end;

-- Copy or victim waiting for a credit
function cascade_waits() : boolean;
begin
  return (exists i : PromIndex do i < q.prom_count & !q.prom[i].copied & !q.prom[i].prom_err end)
    | (q.slot.state = SLOT_FULL & !q.slot.dropped);
end;

-- Oldest promotion ready for the grant
function promotion_waits() : boolean;
begin
  return q.prom_count != 0 & (q.prom[0].copied | q.prom[0].prom_err);
end;

-- Fill that a cooperating L2 returns
function first_request() : EntryIn;
var first : EntryIn;
begin
  first := ENTRY_COUNT;
  for e : EntryId do
    if env.request[e].valid & first = ENTRY_COUNT then
      first := e;
    end;
  end;
  return first;
end;

-- Anything in flight through the block
function in_flight() : boolean;
begin
  return q.dmd_port_valid | q.rd_lookup | q.rd_clear | q.rd_alloc | q.hit_valid
    | q.read_valid | q.line_valid | q.prom_count != 0 | q.casc_valid
    | q.cand_valid | q.head.valid | q.preq_valid | q.slot.state != SLOT_FREE
    | q.inv_port_valid | q.drain | q.read | q.decide | env.inv_pin
    | (exists e : EntryId do q.entry[e].active end)
    | (exists i : FillIndex do q.fill[i].valid end);
end;

-- ----------------------------------------------------------------------------
-- Updates outside the clock edge
-- ----------------------------------------------------------------------------

procedure make_stale(var d : Data; x : Line);
begin
  if !isundefined(d.line) then
    if d.line = x then
      d.fresh := false;
    end;
  end;
end;

-- The L2 removes a line and back-invalidates the L1I, which then discards
-- the promotions whose copies the L2 has taken so far. A promotion that the
-- L1I installs therefore finds its line in the L2.
procedure l2_remove(x : Line);
begin
  env.dropped[x] := env.copies[x];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset used : 1..WAY_COUNT do
startstate "reset"
begin
  ways_used := used;
  undefine q;
  for w : WayIndex do
    q.tag[w]        := LINE_COUNT;
    q.valid[w]      := false;
    q.pending[w]    := false;
    q.referenced[w] := false;
    q.pinned[w]     := false;
  end;
  q.pointer        := 0;
  q.rd_lookup      := false;
  q.rd_clear       := false;
  q.rd_alloc       := false;
  q.hit_valid      := false;
  q.dmd_ready      := true;
  q.dmd_port_valid := false;
  q.prom_free      := PROM_SLOTS;
  q.cand_valid     := false;
  q.head.valid     := false;
  q.head.killed    := false;
  q.head.tag_state := READ_NONE;
  for e : EntryId do
    q.entry[e].active      := false;
    q.entry[e].sent        := false;
    q.entry[e].demanded    := false;
    q.entry[e].victim_busy := false;
  end;
  q.order_count    := 0;
  q.preq_valid     := false;
  for i : FillIndex do
    q.fill[i].valid  := false;
    q.fill[i].victim := false;
  end;
  q.write_ptr      := 0;
  q.read_ptr       := 0;
  q.fill_ready     := true;
  q.head_select    := WAY_COUNT;
  q.read_valid     := false;
  q.line_valid     := false;
  q.prom_count     := 0;
  q.slot.state     := SLOT_FREE;
  q.slot.dropped   := false;
  q.casc_valid     := false;
  q.inv_port_valid := false;
  q.drain          := false;
  q.read           := false;
  q.decide         := false;

  undefine env;
  env.inv_pin := false;
  for x : Line do
    env.copies[x]  := 0;
    env.dropped[x] := 0;
  end;
  for e : EntryId do
    env.request[e].valid := false;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- One clk_l2 cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a lookup and a candidate (LINE_COUNT for none), a
-- fill of an entry (ENTRY_COUNT for none), a line invalidation raised by the
-- L2, the promotion grant, a credit for the next copy or victim, and a
-- promotion read in the other way-pair, which takes the read register from
-- a victim read. Responses are taken at once, the filter passes every
-- candidate with its tag read, and the L2 takes every request at once.
ruleset dmd_in : LineIn; cand_in : LineIn; fill_in : EntryIn; inv_in : LineIn;
        grant : boolean; credit : boolean; other : boolean do
rule "cycle"
  (dmd_in = LINE_COUNT | q.dmd_ready)
  & (cand_in = LINE_COUNT | !held(cand_in))
  & (fill_in = ENTRY_COUNT | (q.fill_ready & env.request[fill_in].valid))
  & (inv_in = LINE_COUNT | (inv_in = INVALIDATED_LINE & !env.inv_pin))
  & (!grant | promotion_waits())
  & (!credit | cascade_waits())
  & (!other | (q.slot.state = SLOT_WAIT & !q.hit_valid))
==>
var
  d              : Block;
  env_next       : Neighbours;

  inv_busy       : boolean;
  quiet          : boolean;
  transfer_open  : boolean;
  drop           : boolean;

  word           : array [WayIndex] of LineIn;
  match          : array [WayIndex] of boolean;
  clear_vector   : array [WayIndex] of boolean;
  look_hit       : boolean;
  hit_way        : WayIndex;
  rd_present     : boolean;
  miss           : boolean;

  opt_free_any   : boolean;
  free_id        : EntryId;
  dmd_hit        : array [EntryId] of boolean;
  cand_match     : boolean;

  kill_head      : boolean;
  kill_port      : boolean;
  head_live      : boolean;
  head_ready     : boolean;
  tag_req        : boolean;
  alloc_gnt      : boolean;
  queue_match    : boolean;
  push           : boolean;
  pop            : boolean;

  eligible       : array [WayIndex] of boolean;
  pool           : array [WayIndex] of boolean;
  any_free       : boolean;
  any_used       : boolean;
  victim_cascade : boolean;
  victim_way     : WayIndex;
  found          : boolean;
  set_busy       : boolean;
  claim          : boolean;

  fill_head      : FillIndex;
  head_valid     : boolean;
  head_waiting   : boolean;
  opt_discard    : boolean;
  head_victim    : boolean;
  install        : boolean;
  discard        : boolean;
  done           : boolean;
  keep           : boolean;
  take           : boolean;
  take_way       : WayIndex;
  take_victim    : boolean;
  valid_next     : array [FillIndex] of boolean;
  victim_next    : array [FillIndex] of boolean;
  held           : 0..FILL_DEPTH;
  room           : boolean;
  next_ptr       : FillIndex;
  select_way     : WayIndex;

  prom_read      : boolean;
  victim_req     : boolean;
  victim_gnt     : boolean;
  read_issue     : boolean;
  line_error     : boolean;
  line_release   : boolean;

  copy_index     : PromCount;
  send_copy      : boolean;
  send_low       : boolean;
  prom_done      : boolean;

  accept         : boolean;
  prom_base      : 0..PROM_SLOTS + 1;
  prom_ok        : boolean;

  preq_sent      : boolean;
  preq_load      : boolean;
  request_any    : boolean;
  order_push     : boolean;
  order_pop      : boolean;
  x              : Line;
begin
  d        := q;
  env_next := env;

  -- --------------------------------------------------------------------------
  -- Line invalidation sequencer
  -- --------------------------------------------------------------------------

  inv_busy   := q.inv_port_valid | q.drain | q.read | q.decide;
  drop       := q.decide;
  prom_read  := q.hit_valid;
  victim_req := q.slot.state = SLOT_WAIT;
  quiet      := !q.dmd_port_valid & !q.rd_lookup & !q.hit_valid
              & !q.read_valid & !q.line_valid & !victim_req
              & forall i : FillIndex do !q.fill[i].valid end;

  transfer_open := !inv_busy | q.decide;

  -- --------------------------------------------------------------------------
  -- Tag compare of the read issued in the last cycle
  -- --------------------------------------------------------------------------

  -- A claim in the read cycle is merged into the word that the macro
  -- returns, so the read sees the tags of this cycle. The line flops are
  -- taken now, a cycle after the read, and already show a claimed way
  -- pending.
  look_hit   := false;
  rd_present := false;
  hit_way    := 0;
  for w : WayIndex do
    if q.rd_lookup | q.rd_clear | q.rd_alloc then
      word[w]  := q.tag[w];
      match[w] := word[w] = q.rd_line;
    else
      word[w]  := LINE_COUNT;
      match[w] := false;
    end;
    rd_present      := rd_present | (match[w] & (q.valid[w] | q.pending[w]));
    clear_vector[w] := q.rd_clear & match[w] & q.valid[w];
    if q.rd_lookup & match[w] & q.valid[w] then
      if look_hit then
        error "lookup matched more than one way";
      end;
      look_hit := true;
      hit_way  := w;
    end;
  end;
  if exists v : WayIndex do exists w : WayIndex do
       v < w & clear_vector[v] & clear_vector[w] end end then
    error "line invalidation matched more than one way";
  end;
  miss := q.rd_lookup & !look_hit;

  -- --------------------------------------------------------------------------
  -- Outstanding table compares
  -- --------------------------------------------------------------------------

  opt_free_any := false;
  free_id      := 0;
  cand_match   := false;
  for e : EntryId do
    if !q.entry[e].active & !opt_free_any then
      opt_free_any := true;
      free_id      := e;
    end;
    dmd_hit[e] := (q.rd_lookup | q.rd_clear) & q.entry[e].active & q.entry[e].line = q.rd_line;
    if q.cand_valid & q.entry[e].active then
      if q.entry[e].line = q.cand_line then
        cand_match := true;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Fill buffer head
  -- --------------------------------------------------------------------------

  fill_head    := q.read_ptr;
  head_valid   := q.fill[fill_head].valid;
  head_waiting := false;
  opt_discard  := false;
  head_victim  := false;
  keep         := true;
  if head_valid then
    alias f : q.fill[fill_head]; e : q.entry[q.fill[fill_head].id] do
      head_waiting := e.active & e.sent;
      opt_discard  := e.demanded;
      head_victim  := f.victim;
      keep         := !dmd_hit[f.id];
    end;
    if !head_waiting then
      error "fill for an entry that is not waiting";
    end;
  end;
  discard := head_valid & opt_discard & !head_victim;
  install := head_valid & !opt_discard & !head_victim & !prom_read;
  done    := discard | install;
  if done then
    if !q.pending[q.fill[fill_head].way] then
      error "fill to a way that is not pending";
    end;
  end;
  if install & q.head_select != q.fill[fill_head].way then
    error "fill write port select does not match the fill";
  end;

  -- --------------------------------------------------------------------------
  -- Candidate port and queue head
  -- --------------------------------------------------------------------------

  kill_head  := q.head.valid & !q.head.killed & q.rd_lookup & q.head.line = q.rd_line;
  kill_port  := q.rd_lookup & q.cand_valid & q.cand_line = q.rd_line;
  head_live  := q.head.valid & !q.head.killed & !kill_head;
  tag_req    := head_live & q.head.tag_state = READ_NONE;
  head_ready := head_live & q.head.tag_state = READ_DONE & !q.head.present;

  -- --------------------------------------------------------------------------
  -- Tag read port: lookup, then invalidation, then allocation
  -- --------------------------------------------------------------------------

  if q.dmd_port_valid & q.read then
    error "line invalidation read in the cycle of a lookup read";
  end;
  alloc_gnt := tag_req & !q.dmd_port_valid & !q.read;

  -- --------------------------------------------------------------------------
  -- Victim choice and claim
  -- --------------------------------------------------------------------------

  -- Invalid way, else referenced way, else unreferenced way. The way whose
  -- write port the fill at the buffer head holds is passed over.
  any_free := false;
  any_used := false;
  set_busy := true;
  for w : WayIndex do
    eligible[w] := !q.pending[w] & !q.pinned[w] & w < ways_used;
    if eligible[w] then
      set_busy := false;
      if !q.valid[w] then
        any_free := true;
      elsif q.referenced[w] then
        any_used := true;
      end;
    end;
  end;
  victim_cascade := !any_free & !any_used;
  for w : WayIndex do
    if any_free then
      pool[w] := eligible[w] & !q.valid[w];
    elsif any_used then
      pool[w] := eligible[w] & q.valid[w] & q.referenced[w];
    else
      pool[w] := eligible[w] & q.valid[w] & !q.referenced[w];
    end;
    if q.head_select = w then
      pool[w] := false;
    end;
  end;
  victim_way := 0;
  found      := false;
  if victim_cascade then
    if pool[q.pointer] then
      victim_way := q.pointer;
      found      := true;
    elsif pool[next_way(q.pointer)] then
      victim_way := next_way(q.pointer);
      found      := true;
    end;
  else
    for w : WayIndex do
      if pool[w] & !found then
        victim_way := w;
        found      := true;
      end;
    end;
  end;

  -- A lookup deciding on this set holds the claim for a cycle. Claims stop
  -- from the cycle after a line invalidation is seen.
  claim := head_ready & opt_free_any & !inv_busy & found
         & (q.slot.state = SLOT_FREE | !victim_cascade) & !q.rd_lookup;

  if claim & install & q.fill[fill_head].way = victim_way then
    error "claim and fill write the same tag way";
  end;
  if claim & victim_cascade then
    if q.tag[victim_way] = LINE_COUNT then
      error "unused victim with no tag";
    end;
  end;

  pop := (q.head.valid & (q.head.killed | kill_head))
       | (head_live & q.head.tag_state = READ_DONE & q.head.present)
       | (head_ready & set_busy)
       | claim;

  -- --------------------------------------------------------------------------
  -- Data banks
  -- --------------------------------------------------------------------------

  -- One read a cycle. A victim read waits for the promotion reads and for
  -- the fill that holds the way-pair's write port.
  victim_gnt := victim_req & !prom_read & !other & q.head_select = WAY_COUNT;
  read_issue := prom_read | victim_gnt;
  line_error := false;

  line_release := q.line_valid & q.line_prom
    & !(q.read_valid & q.read_prom & q.read_way = q.line_way)
    & !(prom_read & q.hit_way = q.line_way);

  -- --------------------------------------------------------------------------
  -- Promotions and cascades
  -- --------------------------------------------------------------------------

  -- Copies enter the cascade port in hit order ahead of victims. A line
  -- invalidation's decision holds both, because the port transfers a cycle
  -- later, after the acknowledgement.
  copy_index := PROM_SLOTS;
  for i : PromIndex do
    if i < q.prom_count & copy_index = PROM_SLOTS then
      if !q.prom[i].copied & !q.prom[i].prom_err then
        copy_index := i;
      end;
    end;
  end;
  send_copy := credit & !drop & copy_index != PROM_SLOTS;
  send_low  := credit & !drop & !send_copy & q.slot.state = SLOT_FULL & !q.slot.dropped;
  prom_done := grant;

  if drop & (victim_req | q.line_valid) then
    error "victim read in flight at a line invalidation";
  end;

  -- --------------------------------------------------------------------------
  -- Lookup admission
  -- --------------------------------------------------------------------------

  accept    := dmd_in != LINE_COUNT;
  prom_base := q.prom_free - (q.dmd_port_valid ? 1 : 0) + (miss ? 1 : 0);
  if !accept & !prom_done then
    prom_ok := prom_base >= 1;
  elsif !accept then
    prom_ok := true;
  elsif !prom_done then
    prom_ok := prom_base >= 2;
  else
    prom_ok := prom_base >= 1;
  end;

  -- --------------------------------------------------------------------------
  -- Request port
  -- --------------------------------------------------------------------------

  preq_sent   := q.preq_valid;
  request_any := q.order_count != 0;
  preq_load   := request_any | claim;
  order_push  := claim & !(preq_load & !request_any);
  order_pop   := preq_load & request_any;

  -- --------------------------------------------------------------------------
  -- Fill port
  -- --------------------------------------------------------------------------

  take := fill_in != ENTRY_COUNT;
  if take then
    if !(q.entry[fill_in].active & q.entry[fill_in].sent) then
      error "fill for an entry that is not waiting";
    end;
    take_way    := q.entry[fill_in].way;
    take_victim := q.entry[fill_in].victim_busy & !(victim_gnt & q.slot.id = fill_in);
  else
    take_way    := 0;
    take_victim := false;
  end;

  held := 0;
  for i : FillIndex do
    valid_next[i] := (take & q.write_ptr = i) | (q.fill[i].valid & !(done & q.read_ptr = i));
    if take & q.write_ptr = i then
      victim_next[i] := take_victim;
    elsif q.fill[i].valid then
      victim_next[i] := q.fill[i].victim & !(victim_gnt & q.slot.id = q.fill[i].id);
    else
      victim_next[i] := false;
    end;
    if q.fill[i].valid then
      held := held + 1;
    end;
  end;
  if done then
    held := held - 1;
  end;
  room := held + (take ? 1 : 0) < FILL_DEPTH;

  -- ==========================================================================
  -- Register updates
  -- ==========================================================================

  -- Invalidation sequencer
  d.inv_port_valid := (env.inv_pin | inv_in != LINE_COUNT) & !inv_busy;
  if d.inv_port_valid then
    d.inv_line := inv_in != LINE_COUNT ? inv_in : env.inv_pin_line;
  end;
  d.drain  := q.inv_port_valid | (q.drain & !quiet);
  d.read   := q.drain & quiet;
  d.decide := q.read;
  if !(d.inv_port_valid | d.drain | d.read | d.decide) then
    undefine d.inv_line;
  end;

  -- Tag read stage
  d.rd_lookup := q.dmd_port_valid;
  d.rd_clear  := q.read;
  d.rd_alloc  := alloc_gnt;
  if q.dmd_port_valid then
    d.rd_line := q.dmd_line;
  elsif q.read then
    d.rd_line := q.inv_line;
  elsif alloc_gnt then
    d.rd_line := q.head.line;
  else
    undefine d.rd_line;
  end;
  if claim then
    d.tag[victim_way] := q.head.line;
  end;

  d.hit_valid := look_hit;
  if look_hit then
    d.hit_line := q.rd_line;
    d.hit_way  := hit_way;
  else
    undefine d.hit_line;
    undefine d.hit_way;
  end;

  -- Line flops
  for w : WayIndex do
    if claim & victim_way = w then
      d.valid[w]      := false;
      d.pending[w]    := true;
      d.referenced[w] := false;
    else
      if clear_vector[w] | (line_error & q.line_prom & q.line_way = w) then
        d.valid[w] := false;
      end;
      if done & q.fill[fill_head].way = w then
        d.pending[w]    := false;
        d.referenced[w] := false;
        if install & keep then
          d.valid[w] := true;
        end;
      end;
      if look_hit & hit_way = w then
        d.referenced[w] := true;
      end;
    end;
    if line_release & q.line_way = w then
      d.pinned[w] := false;
    end;
    if look_hit & hit_way = w then
      d.pinned[w] := true;
    end;
  end;
  if claim & victim_cascade then
    d.pointer := next_way(victim_way);
  end;

  -- An install writes its way-pair only through the registered select, and
  -- a pinned way keeps its line for the read in flight
  if install then
    if q.head_select = q.fill[fill_head].way then
      d.bank[q.fill[fill_head].way] := q.fill[fill_head].data;
    end;
  end;
  for w : WayIndex do
    if !d.valid[w] & !d.pending[w] & !d.pinned[w] then
      d.tag[w] := LINE_COUNT;
      undefine d.bank[w];
    end;
  end;

  -- Read stage and line register
  d.read_valid := read_issue;
  if read_issue then
    d.read_prom := prom_read;
    d.read_line := prom_read ? q.hit_line : q.slot.line;
    d.read_way  := prom_read ? q.hit_way : q.slot.way;
    if isundefined(q.bank[d.read_way].line) then
      error "bank read of a way that holds no line";
    end;
    d.read_data := q.bank[d.read_way];
  else
    undefine d.read_prom;
    undefine d.read_line;
    undefine d.read_way;
    undefine d.read_data;
  end;
  d.line_valid := q.read_valid;
  if q.read_valid then
    d.line_prom := q.read_prom;
    d.line_line := q.read_line;
    d.line_way  := q.read_way;
    d.line_data := q.read_data;
  else
    undefine d.line_prom;
    undefine d.line_line;
    undefine d.line_way;
    undefine d.line_data;
  end;

  -- A line whose copy has not left when a line invalidation of it decides
  -- is promoted with prom_err, as if its parity check had failed
  for i : PromIndex do
    if i < q.prom_count then
      if send_copy & copy_index = i then
        d.prom[i].copied := true;
      end;
      if drop & !q.prom[i].copied & q.prom[i].line = q.inv_line then
        d.prom[i].prom_err := true;
      end;
    end;
  end;
  if prom_done then
    for i : PromIndex do
      if i + 1 < q.prom_count then
        d.prom[i] := d.prom[i + 1];
      else
        undefine d.prom[i];
      end;
    end;
    d.prom_count := q.prom_count - 1;
  end;
  if q.line_valid & q.line_prom then
    if d.prom_count = PROM_SLOTS then
      error "promotion buffer overflow";
    end;
    d.prom[d.prom_count].line     := q.line_line;
    d.prom[d.prom_count].data     := q.line_data;
    d.prom[d.prom_count].prom_err := line_error;
    d.prom[d.prom_count].copied   := false;
    d.prom_count := d.prom_count + 1;
  end;

  -- Victim slot
  if claim & victim_cascade then
    d.slot.state   := SLOT_WAIT;
    d.slot.dropped := false;
    d.slot.line    := q.tag[victim_way];
    d.slot.way     := victim_way;
    d.slot.id      := free_id;
    undefine d.slot.data;
  elsif q.slot.state != SLOT_FREE then
    if victim_gnt then
      d.slot.state := SLOT_READ;
    end;
    if q.line_valid & !q.line_prom then
      if q.slot.state != SLOT_READ then
        error "victim read with no slot waiting for it";
      end;
      d.slot.state   := SLOT_FULL;
      d.slot.dropped := line_error;
      d.slot.data    := q.line_data;
    end;
    if send_low | (q.slot.state = SLOT_FULL & q.slot.dropped) then
      d.slot.state := SLOT_FREE;
    end;
    if drop & q.slot.line = q.inv_line then
      d.slot.dropped := true;
    end;
  end;
  if d.slot.state = SLOT_FREE then
    undefine d.slot;
    d.slot.state   := SLOT_FREE;
    d.slot.dropped := false;
  end;

  -- Cascade port
  d.casc_valid := send_copy | send_low;
  if send_copy then
    d.casc_prio := true;
    d.casc_line := q.prom[copy_index].line;
    d.casc_data := q.prom[copy_index].data;
  elsif send_low then
    d.casc_prio := false;
    d.casc_line := q.slot.line;
    d.casc_data := q.slot.data;
  else
    undefine d.casc_prio;
    undefine d.casc_line;
    undefine d.casc_data;
  end;

  -- Demand port and promotion slots
  d.dmd_port_valid := accept;
  if accept then
    d.dmd_line := dmd_in;
  else
    undefine d.dmd_line;
  end;
  d.prom_free := prom_base + (prom_done ? 1 : 0);
  d.dmd_ready := transfer_open & prom_ok;

  -- Candidate port and queue head. With one queue entry the head is the
  -- whole queue, and no other claim changes a tag between its read and its
  -- claim, so the victim's address is taken from the tag itself.
  d.cand_valid := cand_in != LINE_COUNT;
  if d.cand_valid then
    d.cand_line := cand_in;
  else
    undefine d.cand_line;
  end;
  queue_match := q.head.valid & !q.head.killed & q.cand_valid & q.head.line = q.cand_line;
  push := q.cand_valid & !(cand_match | queue_match | kill_port) & !q.head.valid;
  if push then
    d.head.valid     := true;
    d.head.killed    := false;
    d.head.line      := q.cand_line;
    d.head.tag_state := READ_NONE;
    undefine d.head.present;
  elsif pop | !q.head.valid then
    undefine d.head;
    d.head.valid     := false;
    d.head.killed    := false;
    d.head.tag_state := READ_NONE;
  else
    if kill_head then
      d.head.killed := true;
    end;
    if alloc_gnt then
      d.head.tag_state := READ_DATA;
    elsif q.head.tag_state = READ_DATA then
      d.head.tag_state := READ_DONE;
      d.head.present   := rd_present;
    end;
  end;

  -- Outstanding table and request port
  for e : EntryId do
    if claim & free_id = e then
      d.entry[e].active      := true;
      d.entry[e].sent        := false;
      d.entry[e].demanded    := false;
      d.entry[e].victim_busy := victim_cascade;
      d.entry[e].line        := q.head.line;
      d.entry[e].way         := victim_way;
    elsif q.entry[e].active then
      if done & q.fill[fill_head].id = e then
        d.entry[e].active := false;
      end;
      if preq_sent & q.preq_id = e then
        d.entry[e].sent := true;
      end;
      if dmd_hit[e] then
        d.entry[e].demanded := true;
      end;
      if victim_gnt & q.slot.id = e then
        d.entry[e].victim_busy := false;
      end;
    end;
    if !d.entry[e].active then
      undefine d.entry[e];
      d.entry[e].active      := false;
      d.entry[e].sent        := false;
      d.entry[e].demanded    := false;
      d.entry[e].victim_busy := false;
    end;
  end;

  if order_pop then
    for i : EntryId do
      if i + 1 < q.order_count then
        d.order[i] := q.order[i + 1];
      else
        undefine d.order[i];
      end;
    end;
  end;
  d.order_count := q.order_count - (order_pop ? 1 : 0);
  if order_push then
    d.order[d.order_count] := free_id;
    d.order_count := d.order_count + 1;
  end;

  d.preq_valid := preq_load;
  if preq_load then
    if request_any then
      d.preq_id   := q.order[0];
      d.preq_line := q.entry[q.order[0]].line;
    else
      d.preq_id   := free_id;
      d.preq_line := q.head.line;
    end;
  elsif !d.preq_valid then
    undefine d.preq_id;
    undefine d.preq_line;
  end;

  -- Fill buffer
  for i : FillIndex do
    if take & q.write_ptr = i then
      d.fill[i].id   := fill_in;
      d.fill[i].way  := take_way;
      d.fill[i].data := env.request[fill_in].data;
    end;
    d.fill[i].valid  := valid_next[i];
    d.fill[i].victim := victim_next[i];
    if !valid_next[i] then
      undefine d.fill[i];
      d.fill[i].valid  := false;
      d.fill[i].victim := false;
    end;
  end;
  if take then
    d.write_ptr := next_fill(q.write_ptr);
  end;
  if done then
    d.read_ptr := next_fill(q.read_ptr);
  end;
  d.fill_ready := transfer_open & room;

  -- The way of the next cycle's head, unless it waits for its victim read
  next_ptr := done ? next_fill(q.read_ptr) : q.read_ptr;
  if take & q.write_ptr = next_ptr then
    select_way := take_way;
  elsif q.fill[next_ptr].valid then
    select_way := q.fill[next_ptr].way;
  else
    select_way := 0;
  end;
  if valid_next[next_ptr] & !victim_next[next_ptr] then
    d.head_select := select_way;
  else
    d.head_select := WAY_COUNT;
  end;

  -- ==========================================================================
  -- L2 and L1I
  -- ==========================================================================

  -- Cascade, taken by the L2
  if q.casc_valid then
    x := q.casc_line;
    if q.casc_data.line != x then
      error "cascade carries another line's data";
    end;
    if !q.casc_data.fresh then
      error "cascade of a line older than a completed store";
    end;
    if q.casc_prio then
      env_next.copies[x] := env_next.copies[x] + 1;
    end;
  end;

  -- Promotion, installed by the L1I unless the L2 has back-invalidated the
  -- line since its copy
  if prom_done then
    alias p : q.prom[0] do
      x := p.line;
      if !p.prom_err then
        if p.data.line != x then
          error "promotion carries another line's data";
        end;
        if env_next.copies[x] = 0 then
          error "promotion before its normal-priority cascade";
        end;
        env_next.copies[x] := env_next.copies[x] - 1;
        if env_next.dropped[x] != 0 then
          env_next.dropped[x] := env_next.dropped[x] - 1;
        elsif !p.data.fresh then
          error "promotion older than a completed store installed";
        end;
      end;
    end;
  end;

  -- The L2 reads the line when it takes the request
  if preq_sent then
    if env.request[q.preq_id].valid then
      error "request for an entry whose fill is outstanding";
    end;
    env_next.request[q.preq_id].valid      := true;
    env_next.request[q.preq_id].data.line  := q.preq_line;
    env_next.request[q.preq_id].data.fresh := true;
  end;
  if take then
    env_next.request[fill_in].valid := false;
    undefine env_next.request[fill_in].data;
  end;

  -- Line invalidation, acknowledged by its transfer. The L2 completes its
  -- store at the end of that cycle, so every copy of the line still in the
  -- block or in a fill becomes stale, and the line leaves the L2 and the L1I.
  if q.decide then
    if !env.inv_pin | env.inv_pin_line != q.inv_line then
      error "invalidation acknowledged that the L2 did not send";
    end;
    x := q.inv_line;
    env_next.inv_pin := false;
    undefine env_next.inv_pin_line;
    for w : WayIndex do
      make_stale(d.bank[w], x);
    end;
    make_stale(d.read_data, x);
    make_stale(d.line_data, x);
    for i : PromIndex do
      make_stale(d.prom[i].data, x);
    end;
    make_stale(d.slot.data, x);
    make_stale(d.casc_data, x);
    for i : FillIndex do
      make_stale(d.fill[i].data, x);
    end;
    for e : EntryId do
      make_stale(env_next.request[e].data, x);
    end;
    env_next.dropped[x] := env_next.copies[x];
  end;
  if inv_in != LINE_COUNT then
    env_next.inv_pin      := true;
    env_next.inv_pin_line := inv_in;
  end;

  -- With no new work and every neighbour cooperating, a block with work in
  -- flight changes state. The cycle is a function of the state and inputs,
  -- so a cycle that changes nothing repeats for ever.
  if dmd_in = LINE_COUNT & cand_in = LINE_COUNT & inv_in = LINE_COUNT & !other
     & grant = promotion_waits() & credit = cascade_waits()
     & fill_in = (q.fill_ready ? first_request() : ENTRY_COUNT)
     & in_flight() & d = q & env_next = env then
    error "no progress with every neighbour cooperating";
  end;

  q   := d;
  env := env_next;
end;
end;

-- ----------------------------------------------------------------------------
-- L2 between cycles
-- ----------------------------------------------------------------------------

ruleset x : Line do
  rule "L2 eviction"
    env.copies[x] != env.dropped[x]
  ==>
  begin
    l2_remove(x);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one way for each line"
  forall v : WayIndex do forall w : WayIndex do
    (v < w & (q.valid[v] | q.pending[v]) & (q.valid[w] | q.pending[w]))
      -> q.tag[v] != q.tag[w]
  end end;

invariant "pinned line has its read in flight"
  forall w : WayIndex do
    q.pinned[w] -> (q.hit_valid | q.read_valid | q.line_valid)
  end;

invariant "pending way has its outstanding entry"
  forall w : WayIndex do
    q.pending[w] -> exists e : EntryId do q.entry[e].active & q.entry[e].way = w end
  end;
