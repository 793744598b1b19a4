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

  -- Rule switches. Both are true in the design; the negative run clears one.
  SERVE_BY_NUMBER: true;
  PIN_IN_FLIGHT: true;       -- a request between lookup and loop pins its entry

-- TYPES
type
  port_t: 0..PORTS-1;
  bearer_t: 0..BEARERS-1;
  queued_t: 0..MAX_QUEUED;
  budget_t: 0..MAX_BUDGET;
  num_t: 0..NUM_MOD-1;
  age_t: 0..AGE_MOD-1;

  state_rec: record           -- every per-bearer field that changes
    avail: queued_t;
    queued: queued_t;         -- virtual bytes from the cursor to the tail
    resv_next: num_t;
    serve_next: num_t;
    flush: boolean;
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
  end;

-- STATE
var
  ports: array [port_t] of request_rec;
  pointer: port_t;
  lookup: array [0..1] of request_rec;
  loop: array [0..1] of request_rec;
  abt_valid: boolean;
  abt_bearer: bearer_t;
  abt: state_rec;
  context: array [bearer_t] of state_rec;
  fill_count: 0..FILL_CYCLES;
  fill_bearer: bearer_t;
  queues: array [port_t] of record
    entries: array [0..GQ_DEPTH-1] of resv_rec;
    count: 0..GQ_DEPTH;
  end;
  outstanding: array [port_t] of 0..JOBS;
  age_counter: age_t;
  ingress_open: boolean;
  ingress_bearer: bearer_t;
  grants_left: 0..GRANTS;
  sdus_left: 0..SDUS;
  pending_len: array [bearer_t] of queued_t;   -- ghost: bytes reserved and not served

-- HELPERS
function resident(b: bearer_t): boolean;
begin
  return abt_valid & abt_bearer = b;
end;

function pending(b: bearer_t): num_t;
var s: state_rec;
begin
  if resident(b) then s := abt; else s := context[b]; endif;
  return (s.resv_next + NUM_MOD - s.serve_next) % NUM_MOD;
end;

function in_flight(b: bearer_t): boolean;
begin
  return exists i: 0..1 do
    (lookup[i].valid & lookup[i].bearer = b) | (loop[i].valid & loop[i].bearer = b)
  end;
end;

function pinned(): boolean;
begin
  return abt_valid
    & (pending(abt_bearer) > 0
       | (ingress_open & ingress_bearer = abt_bearer)
       | abt.flush
       | (PIN_IN_FLIGHT & in_flight(abt_bearer)));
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

procedure clear_request(var r: request_rec);
begin
  r.valid := false;
  undefine r.port;
  undefine r.bearer;
  undefine r.budget;
end;

procedure clear_state(var s: state_rec);
begin
  s.avail := 0;
  s.queued := 0;
  s.resv_next := 0;
  s.serve_next := 0;
  s.flush := false;
end;

-- START
startstate "sweep done"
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
  clear_state(abt);
  for b: bearer_t do clear_state(context[b]); pending_len[b] := 0; end;
  fill_count := 0;
  undefine fill_bearer;
  age_counter := 0;
  ingress_open := false;
  undefine ingress_bearer;
  grants_left := GRANTS;
  sdus_left := SDUS;
end;

-- ONE CYCLE
-- Inputs of the cycle: a new grant on each port (0 none, else bearer and budget), an ingress
-- event (0 none, 1 first beat on bearer 0, 2 on bearer 1, 3 last beat written), a retire
-- pulse from one lane (0 none) and a flush command for bearer 0.
ruleset g0: 0..2 * BEARERS; g1: 0..2 * BEARERS; event: 0..3; retire: 0..PORTS; flush: 0..1 do
rule "cycle"
  true
==>
var next_lookup: array [0..1] of request_rec;
    taken: 0..2;
    p: port_t;
    s: state_rec;
    take: queued_t;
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
         & (!SERVE_BY_NUMBER | head.num = abt.serve_next) then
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
    assert head.num = abt.serve_next "range served out of reservation order";
    assert head.len <= abt.queued "range beyond the queue";
    assert head.len + SLACK <= head.budget | head.len = 0 "grant bytes above budget";
    abt.queued := abt.queued - head.len;
    abt.serve_next := (abt.serve_next + 1) % NUM_MOD;
    pending_len[head.bearer] := pending_len[head.bearer] - head.len;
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
        e.num := abt.resv_next;
        e.age := age_counter;
      end;
      queues[p].count := queues[p].count + 1;
      abt.resv_next := (abt.resv_next + 1) % NUM_MOD;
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
  if abt_valid & abt.flush & pending(abt_bearer) = 0 & !in_flight(abt_bearer) then
    abt.queued := 0;
    abt.avail := 0;
    abt.flush := false;
  endif;
  if flush = 1 & resident(0) then
    abt.flush := true;
  endif;

  -- Fill engine: write back the victim, then read the row
  if fill_count > 0 then
    fill_count := fill_count - 1;
    if fill_count = 0 then
      if abt_valid then context[abt_bearer] := abt; endif;
      abt_valid := true;
      abt_bearer := fill_bearer;
      abt := context[fill_bearer];
      undefine fill_bearer;
    endif;
  endif;

  -- Lookup to loop: both requests move together once both bearers are resident
  if (!lookup[0].valid | resident(lookup[0].bearer))
     & (!lookup[1].valid | resident(lookup[1].bearer))
     & fill_count = 0 then
    loop[0] := lookup[0];
    loop[1] := lookup[1];
    clear_request(lookup[0]);
    clear_request(lookup[1]);
  elsif fill_count = 0 & !pinned() then
    for i := 0 to 1 do
      if fill_count = 0 & lookup[i].valid & !resident(lookup[i].bearer) then
        fill_count := FILL_CYCLES;
        fill_bearer := lookup[i].bearer;
      endif;
    end;
  endif;

  -- Ingress waiting for its entry requests a fill too
  if fill_count = 0 & !pinned() & (event = 1 | event = 2) & !ingress_open & !resident(event - 1)
     & !lookup[0].valid & !lookup[1].valid then
    fill_count := FILL_CYCLES;
    fill_bearer := event - 1;
  endif;

  -- Arbiter: up to two port registers into lookup, rotating from the pointer
  if !lookup[0].valid & !lookup[1].valid then
    taken := 0;
    for k := 0 to PORTS - 1 do
      p := (pointer + k) % PORTS;
      if ports[p].valid & taken < 2 then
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
end;

-- PROPERTIES
invariant "avail equals unreserved bytes"
  forall b: bearer_t do
    (resident(b) -> abt.avail + pending_len[b] = abt.queued)
    & (!resident(b) -> context[b].avail + pending_len[b] = context[b].queued)
  end;

invariant "one copy of a bearer"
  fill_count = 0 | !abt_valid | abt_bearer != fill_bearer;
