-- SIZES
const
  LANES: 2;
  BEARERS: 2;
  SDUS: 3;
  BLOCKS: 4;
  SLOTS: 2;                  -- usable descriptor slots a bearer
  GQ_DEPTH: 1;               -- grant queue entries a lane
  JOBS: 2;                   -- job entries a lane
  UNITS_PER_BLOCK: 1;        -- payload units a block
  MAX_LEN: 2;                -- payload units an SDU
  HEADER: 2;                 -- H, the subheader and RLC header without SO
  SO_BYTES: 1;
  SLACK: HEADER + SO_BYTES;  -- stands for the 8 bytes of the array
  MAX_BUDGET: 7;
  MAX_SPAN: MAX_LEN + 2;
  MAX_AVAIL: SLOTS * MAX_SPAN;
  GRANTS: 4;                 -- grants in one run
  FLUSHES: 1;                -- flush commands in one run
  NUM_MOD: 4;                -- reservation numbers, wider than the pending count

  -- Rule switches. Both are true in the design; the negative runs clear one.
  SERVE_BY_NUMBER: true;
  RETIRE_IN_ORDER: true;

-- TYPES
type
  lane_t: scalarset(LANES);
  bearer_t: scalarset(BEARERS);
  sdu_t: scalarset(SDUS);
  block_t: scalarset(BLOCKS);
  num_t: 0..NUM_MOD-1;
  len_t: 0..MAX_LEN;
  span_t: 0..MAX_SPAN;
  budget_t: 0..MAX_BUDGET;
  avail_t: 0..MAX_AVAIL;
  jobs_t: 0..JOBS;
  index_t: 0..(MAX_LEN + UNITS_PER_BLOCK - 1) / UNITS_PER_BLOCK;

  sdu_state_t: enum { SDU_IDLE, SDU_RECEIVING, SDU_QUEUED, SDU_RETIRING, SDU_FREEING, SDU_DONE };
  block_state_t: enum { BLOCK_FREE, BLOCK_OWNED, BLOCK_FREEING };

  sdu_rec: record
    state: sdu_state_t;
    bearer: bearer_t;
    len: len_t;
    first: block_t;
    last: block_t;
    blocks: index_t;          -- blocks allocated so far
    sent: array [lane_t] of boolean;
    wait: array [lane_t] of jobs_t;
  end;

  block_rec: record
    state: block_state_t;
    owner: sdu_t;
    link: block_t;
  end;

  bearer_rec: record
    queue: array [0..SLOTS-1] of sdu_t;
    count: 0..SLOTS;
    offset: span_t;           -- cursor offset in the head SDU's span
    current: block_t;         -- block of the cursor's next payload byte
    current_index: index_t;
    walk_to: index_t;
    avail: avail_t;
    resv_next: num_t;
    serve_next: num_t;
    flush: boolean;
    open: boolean;
    resv_pos: num_t;          -- ghost: virtual bytes reserved, modulo NUM_MOD
    serve_pos: num_t;         -- ghost: virtual bytes served, modulo NUM_MOD
  end;

  resv_rec: record
    bearer: bearer_t;
    len: avail_t;
    budget: budget_t;
    num: num_t;
    pos: num_t;               -- ghost
  end;

  piece_rec: record
    sdu: sdu_t;
    block: block_t;
    blocks: index_t;          -- blocks still to read
    payload: boolean;
    retired: boolean;
  end;

  lane_rec: record
    grants: array [0..GQ_DEPTH-1] of resv_rec;
    grant_count: 0..GQ_DEPTH;
    jobs: array [0..JOBS-1] of piece_rec;
    job_count: jobs_t;
    outstanding: jobs_t;      -- spine's count of pieces sent and not retired
  end;

  segmenter_rec: record
    active: boolean;
    lane: lane_t;
    bearer: bearer_t;
    remaining: avail_t;
    budget: budget_t;
    used: 0..MAX_BUDGET + MAX_SPAN + SO_BYTES;
    pieces: boolean;          -- the grant has sent a piece
    len: avail_t;
  end;

-- STATE
var
  sdus: array [sdu_t] of sdu_rec;
  blocks: array [block_t] of block_rec;
  bearers: array [bearer_t] of bearer_rec;
  lanes: array [lane_t] of lane_rec;
  segmenter: segmenter_rec;
  ingress_busy: boolean;
  ingress_sdu: sdu_t;
  ingress_needed: index_t;
  free_queue: array [0..SDUS-1] of sdu_t;
  free_queue_count: 0..SDUS;
  grants_left: 0..GRANTS;
  flushes_left: 0..FLUSHES;

-- HELPERS
function header_bytes(b: bearer_t): span_t;
begin
  return HEADER;
end;

function pending(b: bearer_t): num_t;
begin
  return (bearers[b].resv_next + NUM_MOD - bearers[b].serve_next) % NUM_MOD;
end;

function walk_done(b: bearer_t): boolean;
begin
  return bearers[b].current_index = bearers[b].walk_to;
end;

function unretired(l: lane_t): jobs_t;
var count: jobs_t;
begin
  count := 0;
  for i := 0 to JOBS - 1 do
    if i < lanes[l].job_count & !lanes[l].jobs[i].retired then count := count + 1; endif;
  end;
  return count;
end;

function min(x: avail_t; y: avail_t): avail_t;
begin
  if x < y then return x; else return y; endif;
end;

procedure clear_piece(var p: piece_rec);
begin
  undefine p.sdu;
  undefine p.block;
  p.blocks := 0;
  p.payload := false;
  p.retired := false;
end;

procedure clear_resv(var r: resv_rec);
begin
  undefine r.bearer;
  r.len := 0;
  r.budget := 0;
  r.num := 0;
  r.pos := 0;
end;

procedure send_piece(l: lane_t; s: sdu_t; first: block_t; count: index_t; payload: boolean);
begin
  assert lanes[l].job_count < JOBS "piece sent to a full job table";
  assert lanes[l].outstanding < JOBS "job credit below zero";
  lanes[l].jobs[lanes[l].job_count].sdu := s;
  lanes[l].jobs[lanes[l].job_count].block := first;
  lanes[l].jobs[lanes[l].job_count].blocks := count;
  lanes[l].jobs[lanes[l].job_count].payload := payload;
  lanes[l].jobs[lanes[l].job_count].retired := false;
  lanes[l].job_count := lanes[l].job_count + 1;
  lanes[l].outstanding := lanes[l].outstanding + 1;
end;

procedure send_empty_piece(l: lane_t);
begin
  assert lanes[l].job_count < JOBS "piece sent to a full job table";
  assert lanes[l].outstanding < JOBS "job credit below zero";
  clear_piece(lanes[l].jobs[lanes[l].job_count]);
  lanes[l].job_count := lanes[l].job_count + 1;
  lanes[l].outstanding := lanes[l].outstanding + 1;
end;

-- Cursor has passed the SDU: it waits for the pieces each of its lanes holds.
procedure enter_retire_table(s: sdu_t);
begin
  assert sdus[s].state = SDU_QUEUED "retire entry for an SDU not queued";
  sdus[s].state := SDU_RETIRING;
  for l: lane_t do
    if sdus[s].sent[l] then
      sdus[s].wait[l] := lanes[l].outstanding;
    else
      sdus[s].wait[l] := 0;
    endif;
  end;
end;

procedure pop_cursor_sdu(b: bearer_t);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < bearers[b].count then
      bearers[b].queue[i] := bearers[b].queue[i + 1];
    else
      undefine bearers[b].queue[i];
    endif;
  end;
  undefine bearers[b].queue[SLOTS - 1];
  bearers[b].count := bearers[b].count - 1;
  bearers[b].offset := 0;
  bearers[b].current_index := 0;
  bearers[b].walk_to := 0;
  if bearers[b].count > 0 then
    bearers[b].current := sdus[bearers[b].queue[0]].first;
  else
    undefine bearers[b].current;
  endif;
end;

procedure check_block(blk: block_t; s: sdu_t);
begin
  assert blocks[blk].state = BLOCK_OWNED "lane reads a block that is not owned";
  assert blocks[blk].owner = s "lane reads a block of another SDU";
end;

-- START
startstate "reset"
begin
  for s: sdu_t do
    sdus[s].state := SDU_IDLE;
    undefine sdus[s].bearer;
    sdus[s].len := 0;
    undefine sdus[s].first;
    undefine sdus[s].last;
    sdus[s].blocks := 0;
    for l: lane_t do
      sdus[s].sent[l] := false;
      sdus[s].wait[l] := 0;
    end;
  end;

  for blk: block_t do
    blocks[blk].state := BLOCK_FREE;
    undefine blocks[blk].owner;
    undefine blocks[blk].link;
  end;

  for b: bearer_t do
    for i := 0 to SLOTS - 1 do undefine bearers[b].queue[i]; end;
    bearers[b].count := 0;
    bearers[b].offset := 0;
    undefine bearers[b].current;
    bearers[b].current_index := 0;
    bearers[b].walk_to := 0;
    bearers[b].avail := 0;
    bearers[b].resv_next := 0;
    bearers[b].serve_next := 0;
    bearers[b].flush := false;
    bearers[b].open := false;
    bearers[b].resv_pos := 0;
    bearers[b].serve_pos := 0;
  end;

  for l: lane_t do
    for i := 0 to GQ_DEPTH - 1 do clear_resv(lanes[l].grants[i]); end;
    lanes[l].grant_count := 0;
    for i := 0 to JOBS - 1 do clear_piece(lanes[l].jobs[i]); end;
    lanes[l].job_count := 0;
    lanes[l].outstanding := 0;
  end;

  segmenter.active := false;
  undefine segmenter.lane;
  undefine segmenter.bearer;
  segmenter.remaining := 0;
  segmenter.budget := 0;
  segmenter.used := 0;
  segmenter.pieces := false;
  segmenter.len := 0;

  ingress_busy := false;
  undefine ingress_sdu;
  ingress_needed := 0;
  for i := 0 to SDUS - 1 do undefine free_queue[i]; end;
  free_queue_count := 0;
  grants_left := GRANTS;
  flushes_left := FLUSHES;
end;

-- RESERVATION
-- Budgets that give an empty range and a range of up to two pieces. Shorter ranges come from
-- the second budget when avail is low.
function budget_of(k: 0..1): budget_t;
begin
  if k = 0 then return SLACK; else return MAX_BUDGET; endif;
end;

ruleset l: lane_t; b: bearer_t; k: 0..1 do
  rule "grant"
    lanes[l].grant_count < GQ_DEPTH & grants_left > 0
  ==>
  var take: avail_t;
      budget: budget_t;
  begin
    budget := budget_of(k);
    grants_left := grants_left - 1;
    if bearers[b].flush | budget <= SLACK then
      take := 0;
    else
      take := min(budget - SLACK, bearers[b].avail);
    endif;
    bearers[b].avail := bearers[b].avail - take;

    alias r: lanes[l].grants[lanes[l].grant_count] do
      r.bearer := b;
      r.len := take;
      r.budget := budget;
      r.num := bearers[b].resv_next;
      r.pos := bearers[b].resv_pos;
    end;
    lanes[l].grant_count := lanes[l].grant_count + 1;
    bearers[b].resv_next := (bearers[b].resv_next + 1) % NUM_MOD;
    bearers[b].resv_pos := (bearers[b].resv_pos + take) % NUM_MOD;
  end;
end;

-- SEGMENTER HEAD SELECTION
ruleset l: lane_t do
  rule "serve head"
    !segmenter.active
    & lanes[l].grant_count > 0
    & lanes[l].outstanding < JOBS
    & (!SERVE_BY_NUMBER
       | lanes[l].grants[0].num = bearers[lanes[l].grants[0].bearer].serve_next)
    & walk_done(lanes[l].grants[0].bearer)
  ==>
  var b: bearer_t;
      i: 0..GQ_DEPTH;
  begin
    b := lanes[l].grants[0].bearer;
    assert lanes[l].grants[0].pos = bearers[b].serve_pos "range served out of reservation order";

    segmenter.active := true;
    segmenter.lane := l;
    segmenter.bearer := b;
    segmenter.remaining := lanes[l].grants[0].len;
    segmenter.len := lanes[l].grants[0].len;
    segmenter.budget := lanes[l].grants[0].budget;
    segmenter.used := 0;
    segmenter.pieces := false;

    i := 0;
    while i + 1 < GQ_DEPTH do
      lanes[l].grants[i] := lanes[l].grants[i + 1];
      i := i + 1;
    end;
    clear_resv(lanes[l].grants[GQ_DEPTH - 1]);
    lanes[l].grant_count := lanes[l].grant_count - 1;
  end;
end;

-- SEGMENTATION
procedure finish_grant();
begin
  -- Only differences of numbers and positions matter, so both are kept relative to the
  -- next range to serve. This keeps serve_next and serve_pos at zero and the state space small.
  alias b: segmenter.bearer do
    bearers[b].resv_next := (bearers[b].resv_next + NUM_MOD - 1) % NUM_MOD;
    bearers[b].resv_pos := (bearers[b].resv_pos + NUM_MOD - segmenter.len % NUM_MOD) % NUM_MOD;
    for l: lane_t do
      for i := 0 to GQ_DEPTH - 1 do
        if i < lanes[l].grant_count & lanes[l].grants[i].bearer = b then
          lanes[l].grants[i].num := (lanes[l].grants[i].num + NUM_MOD - 1) % NUM_MOD;
          lanes[l].grants[i].pos := (lanes[l].grants[i].pos + NUM_MOD - segmenter.len % NUM_MOD) % NUM_MOD;
        endif;
      end;
    end;
  end;
  segmenter.active := false;
  undefine segmenter.lane;
  undefine segmenter.bearer;
  segmenter.remaining := 0;
  segmenter.budget := 0;
  segmenter.used := 0;
  segmenter.pieces := false;
  segmenter.len := 0;
end;

rule "cut piece"
  segmenter.active & lanes[segmenter.lane].outstanding < JOBS
==>
var b: bearer_t;
    l: lane_t;
    s: sdu_t;
    h: span_t;
    span: span_t;
    start: span_t;
    stop: 0..MAX_SPAN + MAX_AVAIL;
    rest: avail_t;
    payload_start: len_t;
    payload_stop: len_t;
    first_index: index_t;
    last_index: index_t;
    bytes: 0..MAX_SPAN + SO_BYTES;
    ends_grant: boolean;
begin
  b := segmenter.bearer;
  l := segmenter.lane;
  h := header_bytes(b);

  if segmenter.remaining = 0 then
    -- Empty reservation gives one empty piece.
    send_empty_piece(l);
    assert segmenter.budget <= MAX_BUDGET "pad below zero";
    finish_grant();
  else
    assert bearers[b].count > 0 "range beyond the queue";
    s := bearers[b].queue[0];
    span := sdus[s].len + h;
    start := bearers[b].offset;
    stop := start + segmenter.remaining;
    if stop > span then stop := span; endif;
    rest := segmenter.remaining - (stop - start);

    if stop <= h then
      -- Range ends in the header bytes: they become padding.
      assert rest = 0 "range ends in a header but has bytes left";
      bearers[b].offset := stop;
      if !segmenter.pieces then
        send_empty_piece(l);
      endif;
      assert segmenter.used <= segmenter.budget "grant bytes above budget";
      finish_grant();
    else
      if start <= h then
        payload_start := 0;
        bytes := h;
      else
        payload_start := start - h;
        bytes := h + SO_BYTES;
      endif;
      payload_stop := stop - h;
      assert payload_stop > payload_start "subPDU without payload";
      bytes := bytes + payload_stop - payload_start;

      first_index := payload_start / UNITS_PER_BLOCK;
      last_index := (payload_stop - 1) / UNITS_PER_BLOCK;
      assert bearers[b].current_index = first_index "current block is not the cursor's block";

      send_piece(l, s, bearers[b].current, last_index - first_index + 1, true);
      sdus[s].sent[l] := true;
      segmenter.used := segmenter.used + bytes;
      segmenter.pieces := true;

      -- Look ahead: a rest that fits in the next header is padding, so this piece ends the grant.
      ends_grant := rest <= h;
      if ends_grant then
        assert segmenter.used <= segmenter.budget "grant bytes above budget";
      endif;

      if stop = span then
        enter_retire_table(s);
        pop_cursor_sdu(b);
        if ends_grant & rest > 0 then
          assert bearers[b].count > 0 "padding beyond the queue";
          bearers[b].offset := rest;
        endif;
      else
        bearers[b].offset := stop;
        bearers[b].walk_to := payload_stop / UNITS_PER_BLOCK;
      endif;

      if ends_grant then
        finish_grant();
      else
        segmenter.remaining := rest;
      endif;
    endif;
  endif;
end;

-- CURRENT BLOCK WALK
ruleset b: bearer_t do
  rule "walk link"
    bearers[b].current_index < bearers[b].walk_to
  ==>
  begin
    assert bearers[b].count > 0 "walk without a cursor SDU";
    check_block(bearers[b].current, bearers[b].queue[0]);
    bearers[b].current := blocks[bearers[b].current].link;
    bearers[b].current_index := bearers[b].current_index + 1;
  end;
end;

-- LANE READ AND RETIRE
ruleset l: lane_t do
  rule "read block"
    exists i: 0..JOBS-1 do i < lanes[l].job_count & lanes[l].jobs[i].blocks > 0 end
  ==>
  var i: 0..JOBS;
  begin
    i := 0;
    while lanes[l].jobs[i].blocks = 0 do i := i + 1; end;
    alias p: lanes[l].jobs[i] do
      check_block(p.block, p.sdu);
      p.blocks := p.blocks - 1;
      if p.blocks > 0 then
        p.block := blocks[p.block].link;
      endif;
    end;
  end;

  rule "retire"
    exists i: 0..JOBS-1 do
      i < lanes[l].job_count
      & !lanes[l].jobs[i].retired
      & lanes[l].jobs[i].blocks = 0
      & (i = 0 | (!RETIRE_IN_ORDER & !lanes[l].jobs[i].payload))
    end
  ==>
  var i: 0..JOBS;
  begin
    i := 0;
    while !(!lanes[l].jobs[i].retired
            & lanes[l].jobs[i].blocks = 0
            & (i = 0 | (!RETIRE_IN_ORDER & !lanes[l].jobs[i].payload))) do
      i := i + 1;
    end;
    lanes[l].jobs[i].retired := true;

    -- Spine side of the pulse
    assert lanes[l].outstanding > 0 "retire with no piece outstanding";
    lanes[l].outstanding := lanes[l].outstanding - 1;
    for s: sdu_t do
      if sdus[s].state = SDU_RETIRING & sdus[s].wait[l] > 0 then
        sdus[s].wait[l] := sdus[s].wait[l] - 1;
      endif;
    end;

    -- Drop retired entries from the front
    while lanes[l].job_count > 0 & lanes[l].jobs[0].retired do
      for k := 0 to JOBS - 2 do
        lanes[l].jobs[k] := lanes[l].jobs[k + 1];
      end;
      clear_piece(lanes[l].jobs[JOBS - 1]);
      lanes[l].job_count := lanes[l].job_count - 1;
    end;
  end;
end;

-- RETIRE TABLE AND BLOCK FREE
ruleset s: sdu_t do
  rule "retire entry done"
    sdus[s].state = SDU_RETIRING & forall l: lane_t do sdus[s].wait[l] = 0 end
  ==>
  var blk: block_t;
  begin
    sdus[s].state := SDU_FREEING;
    blk := sdus[s].first;
    for i := 1 to MAX_LEN do
      if i <= sdus[s].blocks then
        assert blocks[blk].state = BLOCK_OWNED & blocks[blk].owner = s "freeing a block not owned";
        blocks[blk].state := BLOCK_FREEING;
        if i < sdus[s].blocks then blk := blocks[blk].link; endif;
      endif;
    end;
    free_queue[free_queue_count] := s;
    free_queue_count := free_queue_count + 1;
  end;
end;

rule "free chain"
  free_queue_count > 0
==>
var s: sdu_t;
    blk: block_t;
    next: block_t;
begin
  s := free_queue[0];
  assert sdus[s].state = SDU_FREEING "free message for an SDU not being freed";
  for i := 0 to SDUS - 2 do
    if i + 1 < free_queue_count then
      free_queue[i] := free_queue[i + 1];
    else
      undefine free_queue[i];
    endif;
  end;
  undefine free_queue[SDUS - 1];
  free_queue_count := free_queue_count - 1;

  blk := sdus[s].first;
  for i := 1 to MAX_LEN do
    if i <= sdus[s].blocks then
      assert blocks[blk].state = BLOCK_FREEING & blocks[blk].owner = s "chain holds a block not being freed";
      if i < sdus[s].blocks then next := blocks[blk].link; endif;
      blocks[blk].state := BLOCK_FREE;
      undefine blocks[blk].owner;
      undefine blocks[blk].link;
      if i < sdus[s].blocks then blk := next; endif;
    endif;
  end;

  -- Records are not reused, so the run ends after SDUS SDUs and the state space stays finite.
  sdus[s].state := SDU_DONE;
  undefine sdus[s].bearer;
  sdus[s].len := 0;
  undefine sdus[s].first;
  undefine sdus[s].last;
  sdus[s].blocks := 0;
  for l: lane_t do
    sdus[s].sent[l] := false;
    sdus[s].wait[l] := 0;
  end;
end;

-- INGRESS
ruleset b: bearer_t; s: sdu_t; n: 1..MAX_LEN do
  rule "ingress first beat"
    !ingress_busy
    & sdus[s].state = SDU_IDLE
    & bearers[b].count < SLOTS
  ==>
  begin
    ingress_busy := true;
    ingress_sdu := s;
    ingress_needed := (n + UNITS_PER_BLOCK - 1) / UNITS_PER_BLOCK;
    bearers[b].open := true;
    sdus[s].state := SDU_RECEIVING;
    sdus[s].bearer := b;
    sdus[s].len := n;
    sdus[s].blocks := 0;
  end;
end;

ruleset blk: block_t do
  rule "ingress takes block"
    ingress_busy & sdus[ingress_sdu].blocks < ingress_needed & blocks[blk].state = BLOCK_FREE
  ==>
  begin
    blocks[blk].state := BLOCK_OWNED;
    blocks[blk].owner := ingress_sdu;
    undefine blocks[blk].link;
    alias d: sdus[ingress_sdu] do
      if d.blocks = 0 then
        d.first := blk;
      else
        blocks[d.last].link := blk;
      endif;
      d.last := blk;
      d.blocks := d.blocks + 1;
    end;
  end;
end;

-- Last beat written: descriptor and credit.
rule "ingress last beat"
  ingress_busy & sdus[ingress_sdu].blocks = ingress_needed
==>
var b: bearer_t;
begin
  b := sdus[ingress_sdu].bearer;
  assert bearers[b].count < SLOTS "descriptor ring overflow";
  bearers[b].queue[bearers[b].count] := ingress_sdu;
  if bearers[b].count = 0 then
    assert bearers[b].offset = 0 "empty bearer with a cursor offset";
    bearers[b].current := sdus[ingress_sdu].first;
    bearers[b].current_index := 0;
    bearers[b].walk_to := 0;
  endif;
  bearers[b].count := bearers[b].count + 1;
  bearers[b].avail := bearers[b].avail + sdus[ingress_sdu].len + header_bytes(b);
  bearers[b].open := false;
  sdus[ingress_sdu].state := SDU_QUEUED;

  ingress_busy := false;
  undefine ingress_sdu;
  ingress_needed := 0;
end;

-- RING COMMANDS
ruleset b: bearer_t do
  rule "flush command"
    !bearers[b].flush & flushes_left > 0
  ==>
  begin
    flushes_left := flushes_left - 1;
    bearers[b].flush := true;
  end;

  -- The walk must end first, or a late walk result overwrites the current block of the next SDU.
  rule "flush runs"
    bearers[b].flush & pending(b) = 0 & walk_done(b)
  ==>
  begin
    while bearers[b].count > 0 do
      enter_retire_table(bearers[b].queue[0]);
      pop_cursor_sdu(b);
    end;
    bearers[b].avail := 0;
    bearers[b].flush := false;
  end;

end;

-- PROPERTIES
invariant "avail within the queue"
  forall b: bearer_t do
    bearers[b].count = 0 -> bearers[b].avail = 0 & bearers[b].offset = 0
  end;

invariant "block owner is live"
  forall blk: block_t do
    blocks[blk].state = BLOCK_OWNED ->
      (sdus[blocks[blk].owner].state = SDU_RECEIVING
       | sdus[blocks[blk].owner].state = SDU_QUEUED
       | sdus[blocks[blk].owner].state = SDU_RETIRING)
  end;

invariant "queued piece names a live SDU"
  forall l: lane_t do
    forall i: 0..JOBS-1 do
      (i < lanes[l].job_count & lanes[l].jobs[i].blocks > 0) ->
        (sdus[lanes[l].jobs[i].sdu].state = SDU_QUEUED
         | sdus[lanes[l].jobs[i].sdu].state = SDU_RETIRING)
    end
  end;

invariant "job credit matches the lane"
  forall l: lane_t do lanes[l].outstanding = unretired(l) end;

-- Ingress may still wait for blocks here: it needs grants to free them, and the run may have
-- none left.
function quiescent(): boolean;
begin
  return !segmenter.active
    & free_queue_count = 0
    & (forall l: lane_t do lanes[l].grant_count = 0 & lanes[l].job_count = 0 end)
    & (forall b: bearer_t do !bearers[b].flush end)
    & (forall s: sdu_t do
         sdus[s].state != SDU_RETIRING & sdus[s].state != SDU_FREEING
       end);
end;

-- END OF RUN
-- Every run is finite, so with stuck-state detection this rule makes every end state quiescent.
rule "run ended"
  grants_left = 0 & quiescent()
==>
begin
end;
