-- Read protocol of one sharing group: messages between slices, top and fabric

-- A page has 2 requests of 2 beats here (16 of 16 in the design), so a half holds 4 rows.
-- One model row stands for 64 rows of the design, which is what lets the grp_half_free
-- timing assumption below hold at this size.
const
  REQUESTS: 2;
  BEATS: 2;
  ROWS: REQUESTS * BEATS;
  PAGE_IDS: 4;
  DESC_SLOTS: 4;
  REQUEST_SLOTS: 2;
  QUIET: 2;
  LEADER: 0;
  FOLLOWER: 1;
  -- 0 is the design; the Makefile sets 1 to 4 for the runs that must fail
  MUTATION: 0;

type
  member_t: 0..1;
  half_t: 0..1;
  request_t: 0..REQUESTS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  row_t: 0..ROWS-1;
  page_t: 0..PAGE_IDS-1;
  quiet_t: 0..QUIET;
  half_state_t: enum { FREE, FILLING, FULL, DRAINING };

  request_msg: record
    page: page_t;
    half: half_t;
    request: request_t;
  end;

  -- page and stale are checker fields, not wires
  beat_msg: record
    page: page_t;
    half: half_t;
    request: request_t;
    beat: beat_t;
    stale: boolean;
  end;

  outstanding_rec: record
    valid: boolean;
    page: page_t;
    beat: beat_t;
    stale: boolean;
  end;

  slice_rec: record
    queued: 0..DESC_SLOTS;
    head: page_t;
    state: array [half_t] of half_state_t;
    counter: array [half_t] of array [request_t] of count_t;
    drain_half: half_t;
    drain_row: row_t;
    stage_valid: boolean;
    stage: beat_msg;
    owner: array [half_t] of page_t;
    next_out: page_t;
  end;

var
  slice: array [member_t] of slice_rec;

  -- leader fetch
  fill_half: half_t;
  issuing: boolean;
  issue: request_msg;

  -- top
  next_page: page_t;
  queue_count: 0..REQUEST_SLOTS;
  queue: array [0..REQUEST_SLOTS-1] of request_msg;
  fab_req_valid: boolean;
  fab_req: request_msg;
  grp_half_free: array [half_t] of boolean;
  root_valid: boolean;
  root: beat_msg;
  window: boolean;
  quiet: quiet_t;

  -- fabric
  outstanding: array [half_t] of array [request_t] of outstanding_rec;
  gap: quiet_t;

function next_id(page: page_t; step: 0..2): page_t;
begin
  return (page + step) % PAGE_IDS;
end;

function landed(m: member_t; h: half_t): 0..ROWS;
var sum: 0..ROWS;
begin
  sum := 0;
  for r: request_t do
    sum := sum + slice[m].counter[h][r];
  end;
  return sum;
end;

function group_free(h: half_t): boolean;
begin
  return slice[LEADER].state[h] = FREE & slice[FOLLOWER].state[h] = FREE;
end;

function fabric_busy(): boolean;
begin
  return exists h: half_t do exists r: request_t do outstanding[h][r].valid end end;
end;

procedure clear_slice(m: member_t);
begin
  slice[m].queued := 0;
  undefine slice[m].head;
  for h: half_t do
    slice[m].state[h] := FREE;
    for r: request_t do
      slice[m].counter[h][r] := 0;
    end;
  end;
  slice[m].drain_half := 0;
  undefine slice[m].drain_row;
  slice[m].stage_valid := false;
  undefine slice[m].stage;
  slice[m].owner[0] := next_page;
  slice[m].owner[1] := next_id(next_page, 1);
  slice[m].next_out := next_page;
end;

-- Core reset: every slice and the top start over, the fabric keeps its requests.
procedure core_reset();
begin
  for m: member_t do
    clear_slice(m);
  end;
  fill_half := 0;
  issuing := false;
  undefine issue;
  queue_count := 0;
  undefine queue;
  fab_req_valid := false;
  undefine fab_req;
  grp_half_free[0] := true;
  grp_half_free[1] := true;
  root_valid := false;
  undefine root;
  window := true;
  quiet := 0;
  for h: half_t do
    for r: request_t do
      if outstanding[h][r].valid then
        outstanding[h][r].stale := true;
      end;
    end;
  end;
  gap := 0;
end;

startstate "power up"
  next_page := 0;
  for h: half_t do
    for r: request_t do
      outstanding[h][r].valid := false;
      undefine outstanding[h][r].page;
      undefine outstanding[h][r].beat;
      undefine outstanding[h][r].stale;
    end;
  end;
  core_reset();
end;

-- descriptor ingress
rule "ingress delivers a page to the group"
  slice[LEADER].queued < DESC_SLOTS & slice[FOLLOWER].queued < DESC_SLOTS
==>
begin
  for m: member_t do
    if slice[m].queued = 0 then
      slice[m].head := next_page;
    end;
    slice[m].queued := slice[m].queued + 1;
  end;
  next_page := next_id(next_page, 1);
end;

-- follower looks the page up and drops it
rule "follower takes a page"
  slice[FOLLOWER].queued > 0
==>
begin
  slice[FOLLOWER].queued := slice[FOLLOWER].queued - 1;
  if slice[FOLLOWER].queued = 0 then
    undefine slice[FOLLOWER].head;
  else
    slice[FOLLOWER].head := next_id(slice[FOLLOWER].head, 1);
  end;
end;

-- leader claims a half
rule "leader takes a page"
  !issuing & slice[LEADER].queued > 0 & slice[LEADER].state[fill_half] = FREE
  & (grp_half_free[fill_half] | MUTATION = 1)
==>
begin
  assert group_free(fill_half) "half issued while a member holds it";
  assert slice[LEADER].head = slice[LEADER].owner[fill_half] "page issued out of descriptor order";
  slice[LEADER].state[fill_half] := FILLING;
  issuing := true;
  issue.page := slice[LEADER].head;
  issue.half := fill_half;
  issue.request := 0;
  fill_half := 1 - fill_half;
  slice[LEADER].queued := slice[LEADER].queued - 1;
  if slice[LEADER].queued = 0 then
    undefine slice[LEADER].head;
  else
    slice[LEADER].head := next_id(slice[LEADER].head, 1);
  end;
end;

rule "leader sends a request"
  issuing & queue_count < REQUEST_SLOTS
==>
begin
  queue[queue_count] := issue;
  queue_count := queue_count + 1;
  if issue.request = REQUESTS - 1 then
    issuing := false;
    undefine issue;
  else
    issue.request := issue.request + 1;
  end;
end;

-- top arbiter, held during the drop window
rule "arbiter grants"
  queue_count > 0 & !fab_req_valid & !window
==>
begin
  fab_req := queue[0];
  fab_req_valid := true;
  for i: 0..REQUEST_SLOTS-2 do
    queue[i] := queue[i + 1];
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "fabric accepts the request"
  fab_req_valid
==>
begin
  alias slot: outstanding[fab_req.half][fab_req.request] do
    assert !slot.valid "tag reused while its request is outstanding";
    slot.valid := true;
    slot.page := fab_req.page;
    slot.beat := 0;
    slot.stale := false;
  end;
  fab_req_valid := false;
  undefine fab_req;
end;

-- fabric returns any outstanding request's next beat
ruleset h: half_t; r: request_t do
  rule "fabric returns a beat"
    outstanding[h][r].valid & !root_valid
  ==>
  begin
    alias slot: outstanding[h][r] do
      if window then
        if MUTATION != 2 then
          quiet := 0;
        end;
      else
        root_valid := true;
        root.page := slot.page;
        root.half := h;
        root.request := r;
        root.beat := slot.beat;
        root.stale := slot.stale;
      end;
      gap := 0;
      if slot.beat = BEATS - 1 then
        slot.valid := false;
        undefine slot.page;
        undefine slot.beat;
        undefine slot.stale;
      else
        slot.beat := slot.beat + 1;
      end;
    end;
  end;
end;

-- Quiet time in the drop window. The fabric never lets QUIET ticks pass while it holds a
-- beat, which is the stated promise scaled to the model.
rule "quiet tick"
  window & quiet < QUIET
  & (!fabric_busy() | gap < QUIET - 1 | (MUTATION = 3 & gap < QUIET))
==>
begin
  quiet := quiet + 1;
  gap := gap + 1;
end;

rule "drop window ends"
  window & quiet = QUIET
==>
begin
  window := false;
  undefine quiet;
end;

-- multicast to both column stages
rule "router forwards"
  root_valid & !slice[LEADER].stage_valid & !slice[FOLLOWER].stage_valid
==>
begin
  for m: member_t do
    slice[m].stage_valid := true;
    slice[m].stage := root;
  end;
  root_valid := false;
  undefine root;
end;

ruleset m: member_t do
  rule "beat lands"
    slice[m].stage_valid
  ==>
  begin
    alias s: slice[m]; b: slice[m].stage do
      assert !b.stale "beat of a request from before the reset lands";
      if s.state[b.half] = FREE & m = FOLLOWER then
        s.state[b.half] := FILLING;
      end;
      assert s.state[b.half] = FILLING "beat lands in a half that is not filling";
      assert b.page = s.owner[b.half] "beat of another page lands";
      assert b.beat = s.counter[b.half][b.request] "beat lands out of order";
      s.counter[b.half][b.request] := s.counter[b.half][b.request] + 1;
      if landed(m, b.half) = ROWS then
        s.state[b.half] := FULL;
        for r: request_t do
          s.counter[b.half][r] := 0;
        end;
      end;
      s.stage_valid := false;
      undefine s.stage;
    end;
  end;

  rule "write-out starts a half"
    slice[m].state[slice[m].drain_half] = FULL
  ==>
  begin
    slice[m].state[slice[m].drain_half] := DRAINING;
    slice[m].drain_row := 0;
  end;

  -- Assumption: a member's half leaving FREE shows in grp_half_free before the leader can
  -- free the same half again (a few cycles against a whole page in the design).
  rule "write-out sends a row"
    slice[m].state[slice[m].drain_half] = DRAINING
    & (m = FOLLOWER | slice[m].drain_row < ROWS - 1 | MUTATION = 4
       | grp_half_free[slice[m].drain_half] = group_free(slice[m].drain_half))
  ==>
  begin
    alias s: slice[m] do
      if s.drain_row = ROWS - 1 then
        assert s.owner[s.drain_half] = s.next_out "page written out of descriptor order";
        s.next_out := next_id(s.next_out, 1);
        s.owner[s.drain_half] := next_id(s.owner[s.drain_half], 2);
        s.state[s.drain_half] := FREE;
        undefine s.drain_row;
        s.drain_half := 1 - s.drain_half;
      else
        s.drain_row := s.drain_row + 1;
      end;
    end;
  end;
end;

-- grp_half_free register, stale for an arbitrary time
ruleset h: half_t do
  rule "top samples the group's free halves"
    grp_half_free[h] != group_free(h)
  ==>
  begin
    grp_half_free[h] := group_free(h);
  end;
end;

-- core reset with requests outstanding
rule "core reset"
  fabric_busy()
==>
begin
  core_reset();
end;

liveness "the group can always return to idle"
  !window & !issuing & queue_count = 0 & !fab_req_valid & !fabric_busy() & !root_valid
  & forall m: member_t do
      slice[m].queued = 0 & !slice[m].stage_valid
      & forall h: half_t do slice[m].state[h] = FREE end
    end;
