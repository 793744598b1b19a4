-- SIZES
const
  PORTS: 2;                  -- a port feeds the lane of the same number
  BEARERS: 2;
  GQ_DEPTH: 2;
  JOBS: 1;
  SPAN: 3;                   -- virtual bytes of one SDU
  MAX_QUEUED: 2 * SPAN;
  SLACK: 3;
  MAX_BUDGET: 5;
  NUM_MOD: 8;
  AGE_MOD: 8;
  FILL_CYCLES: 2;            -- write back, then fill
  GRANTS: 2;
  SDUS: 2;

  -- Rule switches. All are true in the design, and the variant and negative runs clear some.
  SERVE_BY_NUMBER: true;
  PIN_IN_FLIGHT: true;       -- a request between lookup and loop pins its entry
  RESTORE_NUMBERS: true;     -- a fill of a parked bearer takes the slot's numbers
  FLUSH_COMMANDS: true;      -- the flush input reaches bearer 0
  PARK_FLUSH: true;          -- a flush that waits for reservations does not pin its entry
  START_FROM_RESET: true;    -- start states: the swept table
  START_HELD_LANE: true;     -- start states: a held lane with a parked bearer

-- TYPES
type
  port_t: 0..PORTS-1;
  bearer_t: 0..BEARERS-1;
  queued_t: 0..MAX_QUEUED;
  budget_t: 0..MAX_BUDGET;
  num_t: 0..NUM_MOD-1;
  age_t: 0..AGE_MOD-1;

  row_rec: record             -- the context row
    avail: queued_t;
    queued: queued_t;         -- virtual bytes from the cursor to the tail
    flush: boolean;
  end;

  counters_rec: record        -- kept only in the entry or a parking slot
    resv_next: num_t;
    serve_next: num_t;
    with_data: 0..2 * GQ_DEPTH;
    lanes: array [port_t] of 0..GQ_DEPTH;   -- unserved reservations a lane, the lane mask
  end;

  request_rec: record
    valid: boolean;
    port: port_t;
    bearer: bearer_t;
    budget: budget_t;
  end;

  resv_rec: record
    bearer: bearer_t;
    len: queued_t;
    budget: budget_t;
    num: num_t;
    age: age_t;
    ahead: 0..2 * GQ_DEPTH;   -- ghost: earlier reservations of the bearer still queued
  end;

  queue_rec: record
    entries: array [0..GQ_DEPTH-1] of resv_rec;
    count: 0..GQ_DEPTH;
  end;

  world_rec: record           -- a copy of every state variable
    ports: array [port_t] of request_rec;
    pointer: port_t;
    lookup: array [0..1] of request_rec;
    loop: array [0..1] of request_rec;
    abt_valid: boolean;
    abt_bearer: bearer_t;
    abt: row_rec;
    abt_counters: counters_rec;
    context: array [bearer_t] of row_rec;
    slot_valid: boolean;
    slot_bearer: bearer_t;
    slot: counters_rec;
    fill_count: 0..FILL_CYCLES;
    fill_bearer: bearer_t;
    fill_counters: counters_rec;
    queues: array [port_t] of queue_rec;
    outstanding: array [port_t] of 0..JOBS;
    age_counter: age_t;
    ingress_open: boolean;
    ingress_bearer: bearer_t;
    grants_left: 0..GRANTS;
    sdus_left: 0..SDUS;
    pending_len: array [bearer_t] of queued_t;
  end;

-- STATE
var
  ports: array [port_t] of request_rec;
  pointer: port_t;
  lookup: array [0..1] of request_rec;
  loop: array [0..1] of request_rec;
  abt_valid: boolean;
  abt_bearer: bearer_t;
  abt: row_rec;
  abt_counters: counters_rec;
  context: array [bearer_t] of row_rec;
  slot_valid: boolean;
  slot_bearer: bearer_t;
  slot: counters_rec;
  fill_count: 0..FILL_CYCLES;
  fill_bearer: bearer_t;
  fill_counters: counters_rec;  -- taken from the slot when the fill starts
  queues: array [port_t] of queue_rec;
  outstanding: array [port_t] of 0..JOBS;
  age_counter: age_t;
  ingress_open: boolean;
  ingress_bearer: bearer_t;
  grants_left: 0..GRANTS;
  sdus_left: 0..SDUS;
  pending_len: array [bearer_t] of queued_t;   -- ghost: bytes reserved and not served

-- HELPERS
procedure save(var w: world_rec);
begin
  w.ports := ports;
  w.pointer := pointer;
  w.lookup := lookup;
  w.loop := loop;
  w.abt_valid := abt_valid;
  if isundefined(abt_bearer) then undefine w.abt_bearer; else w.abt_bearer := abt_bearer; endif;
  w.abt := abt;
  w.abt_counters := abt_counters;
  w.context := context;
  w.slot_valid := slot_valid;
  if isundefined(slot_bearer) then undefine w.slot_bearer; else w.slot_bearer := slot_bearer; endif;
  w.slot := slot;
  w.fill_count := fill_count;
  if isundefined(fill_bearer) then undefine w.fill_bearer; else w.fill_bearer := fill_bearer; endif;
  w.fill_counters := fill_counters;
  w.queues := queues;
  w.outstanding := outstanding;
  w.age_counter := age_counter;
  w.ingress_open := ingress_open;
  if isundefined(ingress_bearer) then undefine w.ingress_bearer; else w.ingress_bearer := ingress_bearer; endif;
  w.grants_left := grants_left;
  w.sdus_left := sdus_left;
  w.pending_len := pending_len;
end;

procedure restore(w: world_rec);
begin
  ports := w.ports;
  pointer := w.pointer;
  lookup := w.lookup;
  loop := w.loop;
  abt_valid := w.abt_valid;
  if isundefined(w.abt_bearer) then undefine abt_bearer; else abt_bearer := w.abt_bearer; endif;
  abt := w.abt;
  abt_counters := w.abt_counters;
  context := w.context;
  slot_valid := w.slot_valid;
  if isundefined(w.slot_bearer) then undefine slot_bearer; else slot_bearer := w.slot_bearer; endif;
  slot := w.slot;
  fill_count := w.fill_count;
  if isundefined(w.fill_bearer) then undefine fill_bearer; else fill_bearer := w.fill_bearer; endif;
  fill_counters := w.fill_counters;
  queues := w.queues;
  outstanding := w.outstanding;
  age_counter := w.age_counter;
  ingress_open := w.ingress_open;
  if isundefined(w.ingress_bearer) then undefine ingress_bearer; else ingress_bearer := w.ingress_bearer; endif;
  grants_left := w.grants_left;
  sdus_left := w.sdus_left;
  pending_len := w.pending_len;
end;

function same(w: world_rec): boolean;
begin
  return w.ports = ports
    & w.pointer = pointer
    & w.lookup = lookup
    & w.loop = loop
    & w.abt_valid = abt_valid
    & (isundefined(w.abt_bearer) & isundefined(abt_bearer) | !isundefined(w.abt_bearer) & !isundefined(abt_bearer) & w.abt_bearer = abt_bearer)
    & w.abt = abt
    & w.abt_counters = abt_counters
    & w.context = context
    & w.slot_valid = slot_valid
    & (isundefined(w.slot_bearer) & isundefined(slot_bearer) | !isundefined(w.slot_bearer) & !isundefined(slot_bearer) & w.slot_bearer = slot_bearer)
    & w.slot = slot
    & w.fill_count = fill_count
    & (isundefined(w.fill_bearer) & isundefined(fill_bearer) | !isundefined(w.fill_bearer) & !isundefined(fill_bearer) & w.fill_bearer = fill_bearer)
    & w.fill_counters = fill_counters
    & w.queues = queues
    & w.outstanding = outstanding
    & w.age_counter = age_counter
    & w.ingress_open = ingress_open
    & (isundefined(w.ingress_bearer) & isundefined(ingress_bearer) | !isundefined(w.ingress_bearer) & !isundefined(ingress_bearer) & w.ingress_bearer = ingress_bearer)
    & w.grants_left = grants_left
    & w.sdus_left = sdus_left
    & w.pending_len = pending_len;
end;

function resident(b: bearer_t): boolean;
begin
  return abt_valid & abt_bearer = b;
end;

function parked(b: bearer_t): boolean;
begin
  return slot_valid & slot_bearer = b;
end;

function pending(): num_t;
begin
  return (abt_counters.resv_next + NUM_MOD - abt_counters.serve_next) % NUM_MOD;
end;

function in_flight(b: bearer_t): boolean;
begin
  return exists i: 0..1 do
    (lookup[i].valid & lookup[i].bearer = b) | (loop[i].valid & loop[i].bearer = b)
  end;
end;

function at_head(b: bearer_t): boolean;
begin
  return exists q: port_t do
    queues[q].count > 0 & queues[q].entries[0].bearer = b
  end;
end;

-- A flush pins its entry only once it can run. While it waits, its flag
-- is written back with the row and comes back with the next fill.
function pinned(): boolean;
begin
  return abt_valid
    & ((ingress_open & ingress_bearer = abt_bearer)
       | (abt.flush & (!PARK_FLUSH | pending() = 0))
       | (PIN_IN_FLIGHT & in_flight(abt_bearer)));
end;

-- An entry held only by reservations may be evicted when its counters can park
function victim_ready(b: bearer_t): boolean;
begin
  if !abt_valid then return true; endif;
  if pinned() then return false; endif;
  if pending() = 0 then return true; endif;
  return !at_head(abt_bearer) & (!slot_valid | slot_bearer = b);
end;

function older(x: age_t; y: age_t): boolean;
begin
  return (y + AGE_MOD - x) % AGE_MOD < AGE_MOD / 2 & x != y;
end;

function space(p: port_t): 0..GQ_DEPTH;
var used: 0..GQ_DEPTH + 4;
begin
  used := queues[p].count;
  if ports[p].valid then used := used + 1; endif;
  for i := 0 to 1 do
    if lookup[i].valid & lookup[i].port = p then used := used + 1; endif;
    if loop[i].valid & loop[i].port = p then used := used + 1; endif;
  end;
  if used >= GQ_DEPTH then return 0; else return GQ_DEPTH - used; endif;
end;

function queued_with_data(b: bearer_t): 0..2 * GQ_DEPTH;
var n: 0..2 * GQ_DEPTH;
begin
  n := 0;
  for q: port_t do
    for i := 0 to GQ_DEPTH - 1 do
      if i < queues[q].count & queues[q].entries[i].bearer = b & queues[q].entries[i].len > 0 then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

function queued_in(b: bearer_t; q: port_t): 0..GQ_DEPTH;
var n: 0..GQ_DEPTH;
begin
  n := 0;
  for i := 0 to GQ_DEPTH - 1 do
    if i < queues[q].count & queues[q].entries[i].bearer = b then n := n + 1; endif;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return grants_left = 0 & !ingress_open & fill_count = 0
    & (forall q: port_t do !ports[q].valid & queues[q].count = 0 & outstanding[q] = 0 end)
    & (forall i: 0..1 do !lookup[i].valid & !loop[i].valid end)
    & !(abt_valid & abt.flush)
    & (forall b: bearer_t do resident(b) | !context[b].flush end);
end;

procedure clear_request(var r: request_rec);
begin
  r.valid := false;
  undefine r.port;
  undefine r.bearer;
  undefine r.budget;
end;

procedure clear_row(var r: row_rec);
begin
  r.avail := 0;
  r.queued := 0;
  r.flush := false;
end;

procedure clear_counters(var c: counters_rec);
begin
  c.resv_next := 0;
  c.serve_next := 0;
  c.with_data := 0;
  for q: port_t do c.lanes[q] := 0; end;
end;

procedure start_fill(b: bearer_t);
begin
  fill_count := FILL_CYCLES;
  fill_bearer := b;
  clear_counters(fill_counters);
  if parked(b) then
    fill_counters := slot;
    if !RESTORE_NUMBERS then
      fill_counters.resv_next := 0;
      fill_counters.serve_next := 0;
    endif;
    slot_valid := false;
    undefine slot_bearer;
    undefine slot;
  endif;
end;

-- START
procedure reset_state();
begin
  for p: port_t do
    clear_request(ports[p]);
    for i := 0 to GQ_DEPTH - 1 do undefine queues[p].entries[i]; end;
    queues[p].count := 0;
    outstanding[p] := 0;
  end;
  pointer := 0;
  for i := 0 to 1 do clear_request(lookup[i]); clear_request(loop[i]); end;
  abt_valid := false;
  undefine abt_bearer;
  clear_row(abt);
  clear_counters(abt_counters);
  for b: bearer_t do clear_row(context[b]); pending_len[b] := 0; end;
  slot_valid := false;
  undefine slot_bearer;
  undefine slot;
  fill_count := 0;
  undefine fill_bearer;
  undefine fill_counters;
  age_counter := 0;
  ingress_open := false;
  undefine ingress_bearer;
  grants_left := GRANTS;
  sdus_left := SDUS;
end;

-- From reset one entry never parks, because every queued reservation is then the
-- resident bearer's own and one of them stands at a head. These states are where a
-- table of two entries arrives when an SDU of a third bearer parks bearer 1: lane 0
-- has no job credit and holds a reservation of bearer 0 ahead of one of bearer 1.
procedure held_lane(budget0: 0..1; budget1: 0..1);
var budget: budget_t;
    take: queued_t;
begin
  reset_state();
  outstanding[0] := 1;
  queues[0].count := 2;
  for b: bearer_t do
    if (b = 0 & budget0 = 0) | (b = 1 & budget1 = 0) then budget := SLACK; else budget := MAX_BUDGET; endif;
    take := budget - SLACK;
    alias e: queues[0].entries[b] do
      e.bearer := b;
      e.len := take;
      e.budget := budget;
      e.num := 0;
      e.age := b;
      e.ahead := 0;
    end;
    pending_len[b] := take;
    context[b].queued := SPAN;
    context[b].avail := SPAN - take;
  end;
  age_counter := 2;
  abt_valid := true;
  abt_bearer := 0;
  abt := context[0];
  abt_counters.resv_next := 1;
  abt_counters.with_data := queued_with_data(0);
  for q: port_t do abt_counters.lanes[q] := queued_in(0, q); end;
  slot_valid := true;
  slot_bearer := 1;
  slot.resv_next := 1;
  slot.serve_next := 0;
  slot.with_data := queued_with_data(1);
  for q: port_t do slot.lanes[q] := queued_in(1, q); end;
  grants_left := 1;
  sdus_left := 1;
end;

-- A run with one set of start states cleared starts its states from the other.
startstate "sweep done"
begin
  if START_FROM_RESET then reset_state(); else held_lane(0, 0); endif;
end;

ruleset budget0: 0..1; budget1: 0..1 do
startstate "held lane"
begin
  if START_HELD_LANE then held_lane(budget0, budget1); else reset_state(); endif;
end;
end;

-- ONE CYCLE
-- Inputs of the cycle: a new grant on each port (0 none, else bearer and budget), an ingress
-- event (0 none, 1 first beat on bearer 0, 2 on bearer 1, 3 last beat written), a retire
-- pulse from one lane (0 none) and a flush command for bearer 0.
procedure step(g0: 0..2 * BEARERS; g1: 0..2 * BEARERS; event: 0..3; retire: 0..PORTS; flush: 0..1);
var taken: 0..2;
    p: port_t;
    first: port_t;
    take: queued_t;
    moved: boolean;
    wanted: 0..BEARERS;
    best: 0..PORTS;
    head: resv_rec;
    grant_in: array [port_t] of 0..2 * BEARERS;
    retire_in: array [port_t] of boolean;
    minimum: age_t;
begin
  grant_in[0] := g0;
  grant_in[1] := g1;
  retire_in[0] := retire = 1;
  retire_in[1] := retire = 2;

  -- Lane retire pulses
  for q: port_t do
    if retire_in[q] & outstanding[q] > 0 then outstanding[q] := outstanding[q] - 1; endif;
  end;

  -- Segmenter: oldest head whose lane has job space and whose number is next
  best := PORTS;
  for q: port_t do
    if queues[q].count > 0 & outstanding[q] < JOBS then
      head := queues[q].entries[0];
      if resident(head.bearer)
         & (!SERVE_BY_NUMBER | head.num = abt_counters.serve_next) then
        if best = PORTS then
          best := q;
        elsif older(head.age, queues[best].entries[0].age) then
          best := q;
        endif;
      endif;
    endif;
  end;
  if best != PORTS then
    head := queues[best].entries[0];
    assert head.num = abt_counters.serve_next "range served out of reservation order";
    assert head.ahead = 0 "range served ahead of an earlier reservation";
    assert head.len <= abt.queued "range beyond the queue";
    assert head.len + SLACK <= head.budget | head.len = 0 "grant bytes above budget";
    abt.queued := abt.queued - head.len;
    abt_counters.serve_next := (abt_counters.serve_next + 1) % NUM_MOD;
    if head.len > 0 then abt_counters.with_data := abt_counters.with_data - 1; endif;
    abt_counters.lanes[best] := abt_counters.lanes[best] - 1;
    pending_len[head.bearer] := pending_len[head.bearer] - head.len;
    for q: port_t do
      for i := 0 to GQ_DEPTH - 1 do
        if i < queues[q].count & queues[q].entries[i].bearer = head.bearer
           & !(q = best & i = 0) then
          queues[q].entries[i].ahead := queues[q].entries[i].ahead - 1;
        endif;
      end;
    end;
    outstanding[best] := outstanding[best] + 1;
    for i := 0 to GQ_DEPTH - 2 do queues[best].entries[i] := queues[best].entries[i + 1]; end;
    undefine queues[best].entries[GQ_DEPTH - 1];
    queues[best].count := queues[best].count - 1;
  endif;

  -- Reservation loop, in arbiter order, on avail before this cycle's credit
  for i := 0 to 1 do
    if loop[i].valid then
      assert resident(loop[i].bearer) "loop request lost its entry";
      if abt.flush | loop[i].budget <= SLACK then
        take := 0;
      elsif loop[i].budget - SLACK < abt.avail then
        take := loop[i].budget - SLACK;
      else
        take := abt.avail;
      endif;
      abt.avail := abt.avail - take;
      pending_len[loop[i].bearer] := pending_len[loop[i].bearer] + take;
      p := loop[i].port;
      assert queues[p].count < GQ_DEPTH "grant queue overflow";
      alias e: queues[p].entries[queues[p].count] do
        e.bearer := loop[i].bearer;
        e.len := take;
        e.budget := loop[i].budget;
        e.num := abt_counters.resv_next;
        e.age := age_counter;
        e.ahead := 0;
        for q: port_t do
          for j := 0 to GQ_DEPTH - 1 do
            if j < queues[q].count & queues[q].entries[j].bearer = loop[i].bearer then
              e.ahead := e.ahead + 1;
            endif;
          end;
        end;
      end;
      queues[p].count := queues[p].count + 1;
      abt_counters.resv_next := (abt_counters.resv_next + 1) % NUM_MOD;
      if take > 0 then abt_counters.with_data := abt_counters.with_data + 1; endif;
      abt_counters.lanes[p] := abt_counters.lanes[p] + 1;
      age_counter := (age_counter + 1) % AGE_MOD;
      clear_request(loop[i]);
    endif;
  end;

  -- Ingress: the first beat needs the entry, the credit lands after the reservations.
  -- A first beat is refused while a fill runs, because the fill may evict the entry it pins.
  if event = 3 & ingress_open then
    assert resident(ingress_bearer) "credit without its entry";
    abt.avail := abt.avail + SPAN;
    abt.queued := abt.queued + SPAN;
    ingress_open := false;
    undefine ingress_bearer;
  elsif event = 1 | event = 2 then
    if !ingress_open & sdus_left > 0 & fill_count = 0 & resident(event - 1)
       & abt.queued + SPAN <= MAX_QUEUED then
      ingress_open := true;
      ingress_bearer := event - 1;
      sdus_left := sdus_left - 1;
    endif;
  endif;

  -- Flush runs once nothing is pending
  if abt_valid & abt.flush & pending() = 0 & !in_flight(abt_bearer) then
    abt.queued := 0;
    abt.avail := 0;
    abt.flush := false;
  endif;
  if FLUSH_COMMANDS & flush = 1 & resident(0) then
    abt.flush := true;
  endif;

  -- Fill engine: write back the victim, park its counters if reservations hold it, then read the row
  if fill_count > 0 then
    fill_count := fill_count - 1;
    if fill_count = 0 then
      if abt_valid then
        context[abt_bearer] := abt;
        if pending() > 0 then
          assert !slot_valid "parking slot taken";
          assert !at_head(abt_bearer) "bearer parked at a queue head";
          slot_valid := true;
          slot_bearer := abt_bearer;
          slot := abt_counters;
        else
          assert abt_counters.with_data = 0 "idle entry dropped reservations with data";
        endif;
      endif;
      abt_valid := true;
      abt_bearer := fill_bearer;
      abt := context[fill_bearer];
      abt_counters := fill_counters;
      undefine fill_bearer;
      undefine fill_counters;
    endif;
  endif;

  -- Lookup to loop: both requests move together once both bearers are resident
  moved := false;
  if (lookup[0].valid | lookup[1].valid)
     & (!lookup[0].valid | resident(lookup[0].bearer))
     & (!lookup[1].valid | resident(lookup[1].bearer))
     & fill_count = 0 then
    loop[0] := lookup[0];
    loop[1] := lookup[1];
    clear_request(lookup[0]);
    clear_request(lookup[1]);
    moved := true;
  endif;

  -- Fill requests: a parked head with job credit first, then a lookup miss, then ingress
  if !moved & fill_count = 0 then
    wanted := BEARERS;
    for q: port_t do
      if wanted = BEARERS & queues[q].count > 0 & outstanding[q] < JOBS
         & parked(queues[q].entries[0].bearer) then
        wanted := queues[q].entries[0].bearer;
      endif;
    end;
    for i := 0 to 1 do
      if wanted = BEARERS & lookup[i].valid & !resident(lookup[i].bearer) then
        wanted := lookup[i].bearer;
      endif;
    end;
    if wanted = BEARERS & (event = 1 | event = 2) & !ingress_open & !resident(event - 1)
       & !lookup[0].valid & !lookup[1].valid then
      wanted := event - 1;
    endif;
    if wanted != BEARERS & victim_ready(wanted) then
      start_fill(wanted);
    endif;
  endif;

  -- Arbiter: up to two port registers into lookup, rotating from the pointer.
  -- One entry never holds two bearers, so a second grant is taken only for the first's bearer.
  if !lookup[0].valid & !lookup[1].valid then
    taken := 0;
    first := pointer;
    for k := 0 to PORTS - 1 do
      p := (first + k) % PORTS;
      if ports[p].valid & (taken = 0 | (taken = 1 & ports[p].bearer = lookup[0].bearer)) then
        lookup[taken] := ports[p];
        clear_request(ports[p]);
        taken := taken + 1;
        pointer := (p + 1) % PORTS;
      endif;
    end;
  endif;

  -- Grant ports: ready from a flop, low while the lane's queue is full or a fill runs
  for q: port_t do
    if grant_in[q] > 0 & !ports[q].valid & grants_left > 0 & space(q) > 0 & fill_count = 0 then
      ports[q].valid := true;
      ports[q].port := q;
      ports[q].bearer := (grant_in[q] - 1) / 2;
      if (grant_in[q] - 1) % 2 = 0 then ports[q].budget := SLACK; else ports[q].budget := MAX_BUDGET; endif;
      grants_left := grants_left - 1;
    endif;
  end;

  -- Ages kept relative to the oldest queued reservation
  minimum := age_counter;
  for q: port_t do
    for i := 0 to GQ_DEPTH - 1 do
      if i < queues[q].count & older(queues[q].entries[i].age, minimum) then
        minimum := queues[q].entries[i].age;
      endif;
    end;
  end;
  for q: port_t do
    for i := 0 to GQ_DEPTH - 1 do
      if i < queues[q].count then
        queues[q].entries[i].age := (queues[q].entries[i].age + AGE_MOD - minimum) % AGE_MOD;
      endif;
    end;
  end;
  age_counter := (age_counter + AGE_MOD - minimum) % AGE_MOD;
end;

-- A cycle is enabled only when its inputs change the state. Stuck-state detection then
-- reports any state from which no input leads on, other than a quiescent end.
function moves(g0: 0..2 * BEARERS; g1: 0..2 * BEARERS; event: 0..3; retire: 0..PORTS; flush: 0..1): boolean;
var saved: world_rec;
    changed: boolean;
begin
  save(saved);
  step(g0, g1, event, retire, flush);
  changed := !same(saved);
  restore(saved);
  return changed;
end;

-- A flush command comes in a cycle without other inputs, which keeps a run
-- within its time limit.
ruleset g0: 0..2 * BEARERS; g1: 0..2 * BEARERS; event: 0..3; retire: 0..PORTS; flush: 0..1 do
rule "cycle"
  (flush = 0 | (g0 = 0 & g1 = 0 & event = 0 & retire = 0))
  & moves(g0, g1, event, retire, flush)
==>
begin
  step(g0, g1, event, retire, flush);
end;
end;

-- END OF RUN
rule "run ended"
  quiescent()
==>
begin
end;

-- PROPERTIES
invariant "avail equals unreserved bytes"
  forall b: bearer_t do
    (resident(b) -> abt.avail + pending_len[b] = abt.queued)
    & (!resident(b) -> context[b].avail + pending_len[b] = context[b].queued)
  end;

invariant "one copy of a bearer"
  (fill_count = 0 | !abt_valid | abt_bearer != fill_bearer)
  & (fill_count = 0 | !parked(fill_bearer));

invariant "bearer both resident and parked"
  !(abt_valid & parked(abt_bearer));

invariant "reservations with data match the queues"
  forall b: bearer_t do
    (resident(b) -> abt_counters.with_data = queued_with_data(b))
    & (parked(b) -> slot.with_data = queued_with_data(b))
  end;

invariant "lane counts match the queues"
  forall b: bearer_t do
    forall q: port_t do
      (resident(b) -> abt_counters.lanes[q] = queued_in(b, q))
      & (parked(b) -> slot.lanes[q] = queued_in(b, q))
    end
  end;
