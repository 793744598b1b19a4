-- SIZES
const
  LANES: 2;                  -- a port feeds the lane of the same number
  BEARERS: 7;
  ENTRIES: 4;
  SLOTS: 2;
  GQ_DEPTH: 3;
  GUARANTEE: 1;
  POOL: ENTRIES + SLOTS - 1; -- bound on the sum over lanes of max(GUARANTEE, holdings)

  -- Rule switch. It is true in the design, and the negative run clears it.
  SHARE_RULE: true;          -- the arbiter checks the lane's share before it takes a grant

-- TYPES
type
  lane_t: 0..LANES-1;
  bearer_t: scalarset(BEARERS);
  place_t: enum { NOWHERE, ENTRY, SLOT };
  count_t: 0..2 * BEARERS + LANES;

  resv_rec: record
    valid: boolean;
    bearer: bearer_t;
  end;

  queue_rec: record
    entries: array [0..GQ_DEPTH-1] of resv_rec;
    count: 0..GQ_DEPTH;
  end;

-- STATE
var
  place: array [bearer_t] of place_t;
  queues: array [lane_t] of queue_rec;
  lookup: array [lane_t] of resv_rec;     -- grants taken and not yet reserved
  sdu: resv_rec;                          -- the SDU in flight pins its bearer's entry

-- FUNCTIONS
function queued_in(l: lane_t; b: bearer_t): boolean;
begin
  return exists i: 0..GQ_DEPTH-1 do
    i < queues[l].count & queues[l].entries[i].bearer = b
  end;
end;

function reserved(b: bearer_t): boolean;
begin
  return exists l: lane_t do queued_in(l, b) end;
end;

function at_head(b: bearer_t): boolean;
begin
  return exists l: lane_t do
    queues[l].count > 0 & queues[l].entries[0].bearer = b
  end;
end;

function pinned(b: bearer_t): boolean;
begin
  return sdu.valid & sdu.bearer = b;
end;

function entries_used(): count_t;
var n: count_t;
begin
  n := 0;
  for b: bearer_t do
    if place[b] = ENTRY then n := n + 1; endif;
  end;
  return n;
end;

function slots_used(): count_t;
var n: count_t;
begin
  n := 0;
  for b: bearer_t do
    if place[b] = SLOT then n := n + 1; endif;
  end;
  return n;
end;

-- Holdings of a lane: places whose mask has the lane's bit, and every grant
-- in flight counted as a new one.
function holdings(l: lane_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: bearer_t do
    if place[b] != NOWHERE & queued_in(l, b) then n := n + 1; endif;
  end;
  if lookup[l].valid then n := n + 1; endif;
  return n;
end;

function charge(n: count_t): count_t;
begin
  if n < GUARANTEE then return GUARANTEE; else return n; endif;
end;

function share_sum(): count_t;
var n: count_t;
begin
  n := 0;
  for l: lane_t do n := n + charge(holdings(l)); end;
  return n;
end;

function share_ok(l: lane_t): boolean;
begin
  if !SHARE_RULE then return true; endif;
  if holdings(l) + 1 <= GUARANTEE then return true; endif;
  return share_sum() + 1 <= POOL;
end;

-- An entry can make room for bearer b: an idle entry is dropped, and an entry
-- held only by reservations is parked in an empty slot or in b's own slot,
-- which b's fill empties first.
function evictable(v: bearer_t; b: bearer_t): boolean;
begin
  if place[v] != ENTRY | v = b | pinned(v) then return false; endif;
  if !reserved(v) then return true; endif;
  if at_head(v) then return false; endif;
  return slots_used() < SLOTS | place[b] = SLOT;
end;

function placeable(b: bearer_t): boolean;
begin
  return place[b] = ENTRY
    | entries_used() < ENTRIES
    | exists v: bearer_t do evictable(v, b) end;
end;

procedure evict(v: bearer_t);
begin
  if reserved(v) then place[v] := SLOT; else place[v] := NOWHERE; endif;
end;

procedure append(l: lane_t; b: bearer_t);
begin
  assert queues[l].count < GQ_DEPTH "grant queue overflow";
  queues[l].entries[queues[l].count].valid := true;
  queues[l].entries[queues[l].count].bearer := b;
  queues[l].count := queues[l].count + 1;
end;

-- START
startstate "sweep done"
begin
  for b: bearer_t do place[b] := NOWHERE; end;
  for l: lane_t do
    for i := 0 to GQ_DEPTH - 1 do
      queues[l].entries[i].valid := false;
      undefine queues[l].entries[i].bearer;
    end;
    queues[l].count := 0;
    lookup[l].valid := false;
    undefine lookup[l].bearer;
  end;
  sdu.valid := false;
  undefine sdu.bearer;
end;

-- GRANTS
-- A port takes a grant when its lane's queue has room for it and the share allows it
ruleset l: lane_t; b: bearer_t do
rule "grant"
  !lookup[l].valid & queues[l].count < GQ_DEPTH & share_ok(l)
==>
begin
  lookup[l].valid := true;
  lookup[l].bearer := b;
end;
end;

-- The loop stage reserves for a resident bearer
ruleset l: lane_t do
rule "reserve"
  lookup[l].valid & place[lookup[l].bearer] = ENTRY
==>
begin
  append(l, lookup[l].bearer);
  lookup[l].valid := false;
  undefine lookup[l].bearer;
end;
end;

-- FILLS
-- A lookup miss, an SDU's first beat and a parked head each fill their bearer
-- into a free entry or in place of a victim. A fill of a parked bearer
-- empties its slot.
ruleset l: lane_t do
rule "fill for a grant, free entry"
  lookup[l].valid & place[lookup[l].bearer] != ENTRY & entries_used() < ENTRIES
==>
begin
  place[lookup[l].bearer] := ENTRY;
end;
end;

ruleset l: lane_t; v: bearer_t do
rule "fill for a grant, victim"
  lookup[l].valid & place[lookup[l].bearer] != ENTRY & entries_used() = ENTRIES
  & evictable(v, lookup[l].bearer)
==>
begin
  place[lookup[l].bearer] := NOWHERE;
  evict(v);
  place[lookup[l].bearer] := ENTRY;
end;
end;

ruleset l: lane_t do
rule "fill for a parked head, free entry"
  queues[l].count > 0 & place[queues[l].entries[0].bearer] = SLOT & entries_used() < ENTRIES
==>
begin
  place[queues[l].entries[0].bearer] := ENTRY;
end;
end;

ruleset l: lane_t; v: bearer_t do
rule "fill for a parked head, victim"
  queues[l].count > 0 & place[queues[l].entries[0].bearer] = SLOT & entries_used() = ENTRIES
  & evictable(v, queues[l].entries[0].bearer)
==>
begin
  place[queues[l].entries[0].bearer] := NOWHERE;
  evict(v);
  place[queues[l].entries[0].bearer] := ENTRY;
end;
end;

ruleset b: bearer_t do
rule "first beat, resident"
  !sdu.valid & place[b] = ENTRY
==>
begin
  sdu.valid := true;
  sdu.bearer := b;
end;
end;

ruleset b: bearer_t do
rule "first beat, free entry"
  !sdu.valid & place[b] != ENTRY & entries_used() < ENTRIES
==>
begin
  place[b] := ENTRY;
  sdu.valid := true;
  sdu.bearer := b;
end;
end;

ruleset b: bearer_t; v: bearer_t do
rule "first beat, victim"
  !sdu.valid & place[b] != ENTRY & entries_used() = ENTRIES & evictable(v, b)
==>
begin
  place[b] := NOWHERE;
  evict(v);
  place[b] := ENTRY;
  sdu.valid := true;
  sdu.bearer := b;
end;
end;

rule "last beat"
  sdu.valid
==>
begin
  sdu.valid := false;
  undefine sdu.bearer;
end;

-- SERVICE
-- Any lane may be served or held for ever. Reservation order between lanes
-- does not change the counts, so it is left out.
ruleset l: lane_t do
rule "serve head"
  queues[l].count > 0 & place[queues[l].entries[0].bearer] = ENTRY
==>
begin
  for i := 0 to GQ_DEPTH - 2 do queues[l].entries[i] := queues[l].entries[i + 1]; end;
  queues[l].entries[GQ_DEPTH - 1].valid := false;
  undefine queues[l].entries[GQ_DEPTH - 1].bearer;
  queues[l].count := queues[l].count - 1;
end;
end;

-- Idle entries are written back ahead of need
ruleset v: bearer_t do
rule "drop idle entry"
  place[v] = ENTRY & !reserved(v) & !pinned(v)
  & !(exists l: lane_t do lookup[l].valid & lookup[l].bearer = v end)
==>
begin
  place[v] := NOWHERE;
end;
end;

-- PROPERTIES
invariant "every reservation holds a place"
  forall b: bearer_t do reserved(b) -> place[b] != NOWHERE end;

invariant "parked bearers have reservations"
  forall b: bearer_t do place[b] = SLOT -> reserved(b) end;

invariant "places within the table"
  entries_used() <= ENTRIES & slots_used() <= SLOTS;

invariant "holdings within the pool"
  !SHARE_RULE | share_sum() <= POOL;

invariant "admitted grant finds a place"
  forall l: lane_t do lookup[l].valid -> placeable(lookup[l].bearer) end;

invariant "parked head finds a place"
  forall l: lane_t do
    (queues[l].count > 0 & place[queues[l].entries[0].bearer] = SLOT)
    -> placeable(queues[l].entries[0].bearer)
  end;

invariant "first beat finds a place"
  sdu.valid | forall b: bearer_t do placeable(b) end;

-- A lane below its guarantee is never stopped by the share, whatever the
-- other lanes hold, and the grant then finds a place.
invariant "lane under its guarantee is isolated"
  forall l: lane_t do
    (!lookup[l].valid & queues[l].count < GQ_DEPTH & holdings(l) < GUARANTEE)
    -> (share_ok(l) & forall b: bearer_t do placeable(b) end)
  end;
