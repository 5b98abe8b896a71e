-- Fetch pipeline of a leader (slice 0) and a follower (slice 1), one rule per clock edge

-- Sizes cut for the state space: 2 requests a page and 2 beats a request (16 and 16 in the
-- design), a 2-entry descriptor queue (4), one block-table entry (256) and a 2-cycle sweep,
-- and a fabric that holds at most 2 requests.
const
  REQUESTS: 2;
  BEATS: 2;
  ROWS: REQUESTS * BEATS;
  DESC_SLOTS: 2;
  REQUEST_SLOTS: 2;
  WRITE_SLOTS: 2;
  FABRIC_SLOTS: 2;
  SWEEP: 2;
  SEQ_IDS: 4;
  DESCRIPTORS: 4;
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
  landed_t: 0..ROWS;
  row_t: 0..ROWS-1;
  seq_t: 0..SEQ_IDS-1;
  op_t: enum { PAGE, TABLE };
  half_state_t: enum { FREE, FILLING, FULL, DRAINING };

  -- TABLE: value is the new entry (1 valid). PAGE: value is the entry the lookup must see and
  -- seq numbers the valid pages; both are checker fields.
  desc_rec: record
    op: op_t;
    value: 0..1;
    seq: seq_t;
  end;

  request_rec: record
    half: half_t;
    request: request_t;
    seq: seq_t;
  end;

  beat_rec: record
    half: half_t;
    request: request_t;
    beat: beat_t;
    seq: seq_t;
  end;

  fabric_rec: record
    half: half_t;
    request: request_t;
    beat: beat_t;
    seq: seq_t;
  end;

  slice_rec: record
    -- descriptors and table
    desc_valid: boolean;
    desc: desc_rec;
    queued: 0..DESC_SLOTS;
    queue: array [0..DESC_SLOTS-1] of desc_rec;
    desc_credit: boolean;
    table: 0..1;
    sweep: 0..SWEEP;
    read_valid: boolean;
    read: desc_rec;
    read_data: 0..1;
    entry_valid: boolean;
    entry_desc: desc_rec;
    entry: 0..1;

    -- landing
    rsp_valid: boolean;
    rsp: beat_rec;
    counter: array [half_t] of array [request_t] of count_t;
    landed: array [half_t] of landed_t;
    state: array [half_t] of half_state_t;

    -- write-out
    drain_half: half_t;
    drain_row: row_t;
    wr_credits: 0..WRITE_SLOTS;
    wr_credit: boolean;
    wr_used: 0..WRITE_SLOTS;

    -- group free halves
    stat_half_free: array [half_t] of boolean;
    grp_half_free: array [half_t] of boolean;

    -- checker
    owner: array [half_t] of seq_t;
    next_out: seq_t;
  end;

  state_rec: record
    slice: array [member_t] of slice_rec;

    -- leader request side
    fill_half: half_t;
    issuing: boolean;
    issue: request_rec;
    req_valid: boolean;
    req: request_rec;
    req_credits: 0..REQUEST_SLOTS;
    req_credit: boolean;

    -- top
    desc_credits: array [member_t] of 0..DESC_SLOTS;
    column_valid: boolean;
    column: request_rec;
    queued: 0..REQUEST_SLOTS;
    queue: array [0..REQUEST_SLOTS-1] of request_rec;
    credit_out: boolean;
    fab_req_valid: boolean;
    fab_req: request_rec;
    half_free: array [half_t] of boolean;
    root_valid: boolean;
    root: beat_rec;
    stage_valid: array [member_t] of boolean;
    stage: array [member_t] of beat_rec;

    -- fabric
    outstanding: 0..FABRIC_SLOTS;
    fabric: array [0..FABRIC_SLOTS-1] of fabric_rec;

    -- checker
    sent: 0..DESCRIPTORS;
    next_seq: seq_t;
    table: 0..1;
  end;

var
  s: state_rec;

function next_seq(seq: seq_t; step: 0..2): seq_t;
begin
  return (seq + step) % SEQ_IDS;
end;

procedure pop_desc(var sl: slice_rec);
begin
  for i: 0..DESC_SLOTS-2 do
    sl.queue[i] := sl.queue[i + 1];
  end;
  sl.queued := sl.queued - 1;
  undefine sl.queue[sl.queued];
end;

procedure push_desc(var sl: slice_rec; d: desc_rec);
begin
  assert sl.queued < DESC_SLOTS "descriptor queue overflows";
  sl.queue[sl.queued] := d;
  sl.queued := sl.queued + 1;
end;

procedure power_up(table: 0..1);
begin
  for m: member_t do
    alias sl: s.slice[m] do
      sl.desc_valid := false;
      undefine sl.desc;
      sl.queued := 0;
      undefine sl.queue;
      sl.desc_credit := false;
      sl.table := table;
      sl.sweep := SWEEP;
      sl.read_valid := false;
      undefine sl.read;
      undefine sl.read_data;
      sl.entry_valid := false;
      undefine sl.entry_desc;
      undefine sl.entry;
      sl.rsp_valid := false;
      undefine sl.rsp;
      for h: half_t do
        sl.state[h] := FREE;
        sl.landed[h] := 0;
        for r: request_t do
          sl.counter[h][r] := 0;
        end;
        sl.stat_half_free[h] := true;
        sl.grp_half_free[h] := true;
        sl.owner[h] := h;
      end;
      sl.drain_half := 0;
      undefine sl.drain_row;
      sl.wr_credits := WRITE_SLOTS;
      sl.wr_credit := false;
      sl.wr_used := 0;
      sl.next_out := 0;
    end;
    s.desc_credits[m] := DESC_SLOTS;
    s.stage_valid[m] := false;
    undefine s.stage[m];
  end;
  s.fill_half := 0;
  s.issuing := false;
  undefine s.issue;
  s.req_valid := false;
  undefine s.req;
  s.req_credits := REQUEST_SLOTS;
  s.req_credit := false;
  s.column_valid := false;
  undefine s.column;
  s.queued := 0;
  undefine s.queue;
  s.credit_out := false;
  s.fab_req_valid := false;
  undefine s.fab_req;
  s.half_free[0] := true;
  s.half_free[1] := true;
  s.root_valid := false;
  undefine s.root;
  s.outstanding := 0;
  undefine s.fabric;
  s.sent := 0;
  s.next_seq := 0;
  s.table := 0;
end;

-- SRAM contents are random after power-up
ruleset table: 0..1 do
  startstate "reset released"
    power_up(table);
  end;
end;

-- One clock edge. Every register's next value is computed from the old state o, the inputs
-- are the rule's parameters.
ruleset
  desc_in: 0..2;
  fab_req_ready: boolean;
  response: 0..FABRIC_SLOTS;
  wr_free_follower: boolean
do
  rule "clock edge"
    (desc_in = 0 | (s.sent < DESCRIPTORS & s.desc_credits[LEADER] > 0 & s.desc_credits[FOLLOWER] > 0))
    & (!fab_req_ready | (s.fab_req_valid & s.outstanding < FABRIC_SLOTS))
    & response <= s.outstanding
    & (!wr_free_follower | s.slice[FOLLOWER].wr_used > 0)
  ==>
  var
    o: state_rec;
    d: desc_rec;
    wr_free: boolean;
    taken: boolean;
    table_used: boolean;
    lookup_ok: boolean;
    bypass_ok: boolean;
    pushed: boolean;
    granted: boolean;
    h: half_t;
    b: beat_rec;
  begin
    o := s;

    -- ingress broadcast to the group
    if desc_in != 0 then
      s.sent := o.sent + 1;
      undefine d;
      if desc_in = 1 then
        d.op := PAGE;
        d.value := o.table;
        if o.table = 1 then
          d.seq := o.next_seq;
          s.next_seq := next_seq(o.next_seq, 1);
        end;
      else
        d.op := TABLE;
        d.value := 1 - o.table;
        s.table := 1 - o.table;
      end;
    end;

    s.req_valid := false;
    undefine s.req;

    for m: member_t do
      alias sl: s.slice[m]; ol: o.slice[m] do
        wr_free := (m = LEADER & ol.wr_used > 0) | (m = FOLLOWER & wr_free_follower);

        -- descriptor credits
        s.desc_credits[m] := o.desc_credits[m] - (desc_in != 0 ? 1 : 0) + (ol.desc_credit ? 1 : 0);
        sl.desc_credit := false;

        -- fetch control takes the looked-up entry
        taken := false;
        if ol.entry_valid then
          assert ol.entry = ol.entry_desc.value "lookup sees the table out of descriptor order";
          if ol.entry = 0 then
            taken := true;
          elsif m = FOLLOWER then
            taken := true;
          elsif !o.issuing & ol.state[o.fill_half] = FREE & o.req_credits > 0
                & (ol.grp_half_free[o.fill_half] | MUTATION = 1) then
            taken := true;
            assert forall k: member_t do o.slice[k].state[o.fill_half] = FREE end
              "half issued while a member holds it";
            assert ol.owner[o.fill_half] = ol.entry_desc.seq "page issued out of descriptor order";
            sl.state[o.fill_half] := FILLING;
            s.req_valid := true;
            s.req.half := o.fill_half;
            s.req.request := 0;
            s.req.seq := ol.entry_desc.seq;
            s.req_credits := o.req_credits - 1;
            if REQUESTS > 1 then
              s.issuing := true;
              s.issue.half := o.fill_half;
              s.issue.request := 1;
              s.issue.seq := ol.entry_desc.seq;
            end;
            s.fill_half := 1 - o.fill_half;
          end;
        end;
        if taken then
          sl.entry_valid := false;
          undefine sl.entry_desc;
          undefine sl.entry;
        end;

        -- table read data to the entry register
        if ol.read_valid then
          assert !sl.entry_valid "entry register overwritten";
          sl.entry_valid := true;
          sl.entry_desc := ol.read;
          sl.entry := ol.read_data;
          sl.read_valid := false;
          undefine sl.read;
          undefine sl.read_data;
        end;

        -- one table access an edge: sweep, queue head, or the input register (bypass)
        table_used := false;
        lookup_ok := !ol.read_valid & (!ol.entry_valid | taken);
        if ol.sweep > 0 then
          sl.table := 0;
          sl.sweep := ol.sweep - 1;
          table_used := true;
        end;
        if ol.sweep = 0 & ol.queued > 0 then
          if ol.queue[0].op = TABLE | lookup_ok then
            if ol.queue[0].op = TABLE then
              sl.table := ol.queue[0].value;
            else
              sl.read_valid := true;
              sl.read := ol.queue[0];
              sl.read_data := ol.table;
            end;
            table_used := true;
            pop_desc(sl);
            sl.desc_credit := true;
          end;
        end;
        pushed := false;
        if ol.desc_valid then
          bypass_ok := (ol.queued = 0 | MUTATION = 2) & (ol.sweep = 0 | MUTATION = 4)
                       & (ol.desc.op = TABLE | lookup_ok);
          if bypass_ok then
            assert !table_used "table port used twice in one cycle";
            if ol.desc.op = TABLE then
              sl.table := ol.desc.value;
            else
              sl.read_valid := true;
              sl.read := ol.desc;
              sl.read_data := ol.table;
            end;
            sl.desc_credit := true;
          else
            push_desc(sl, ol.desc);
            pushed := true;
          end;
        end;
        if desc_in != 0 then
          sl.desc_valid := true;
          sl.desc := d;
        else
          sl.desc_valid := false;
          undefine sl.desc;
        end;

        -- beat lands
        if ol.rsp_valid then
          b := ol.rsp;
          assert ol.state[b.half] = FILLING | (m = FOLLOWER & ol.state[b.half] = FREE)
            "beat lands in a half that is not filling";
          assert b.seq = ol.owner[b.half] "beat of another page lands";
          assert b.beat = ol.counter[b.half][b.request] "beat lands out of order";
          sl.counter[b.half][b.request] := ol.counter[b.half][b.request] + 1;
          sl.state[b.half] := FILLING;
          sl.landed[b.half] := ol.landed[b.half] + 1;
          if sl.landed[b.half] = ROWS - (MUTATION = 3 ? 1 : 0) then
            sl.state[b.half] := FULL;
            sl.landed[b.half] := 0;
            for r: request_t do
              sl.counter[b.half][r] := 0;
            end;
          end;
        end;
        if o.stage_valid[m] then
          sl.rsp_valid := true;
          sl.rsp := o.stage[m];
        else
          sl.rsp_valid := false;
          undefine sl.rsp;
        end;

        -- write-out
        h := ol.drain_half;
        if ol.state[h] = FULL then
          sl.state[h] := DRAINING;
          sl.drain_row := 0;
        elsif ol.state[h] = DRAINING & ol.wr_credits > 0 then
          sl.wr_credits := ol.wr_credits - 1;
          sl.wr_used := ol.wr_used + 1;
          if ol.drain_row = ROWS - 1 then
            assert ol.owner[h] = ol.next_out "page written out of descriptor order";
            sl.next_out := next_seq(ol.next_out, 1);
            sl.owner[h] := next_seq(ol.owner[h], 2);
            sl.state[h] := FREE;
            undefine sl.drain_row;
            sl.drain_half := 1 - h;
          else
            sl.drain_row := ol.drain_row + 1;
          end;
        end;
        if wr_free then
          sl.wr_used := sl.wr_used - 1;
        end;
        if ol.wr_credit then
          sl.wr_credits := sl.wr_credits + 1;
        end;
        sl.wr_credit := wr_free;

        -- free halves, out and back through the top
        for k: half_t do
          sl.stat_half_free[k] := ol.state[k] = FREE;
          sl.grp_half_free[k] := o.half_free[k];
        end;
      end;
    end;

    -- leader sends the rest of the page's requests
    if o.issuing then
      if o.req_credits > 0 then
        s.req_valid := true;
        s.req := o.issue;
        s.req_credits := o.req_credits - 1;
        if o.issue.request = REQUESTS - 1 then
          s.issuing := false;
          undefine s.issue;
        else
          s.issue.request := o.issue.request + 1;
        end;
      end;
    end;
    if o.req_credit then
      assert s.req_credits < REQUEST_SLOTS "request credit overflows";
      s.req_credits := s.req_credits + 1;
    end;
    s.req_credit := o.credit_out;

    -- column stage and per-slice queue
    if o.req_valid then
      s.column_valid := true;
      s.column := o.req;
    else
      s.column_valid := false;
      undefine s.column;
    end;
    granted := o.queued > 0 & (!o.fab_req_valid | fab_req_ready);
    if granted then
      s.fab_req_valid := true;
      s.fab_req := o.queue[0];
      for i: 0..REQUEST_SLOTS-2 do
        s.queue[i] := o.queue[i + 1];
      end;
      s.queued := o.queued - 1;
      undefine s.queue[s.queued];
    elsif fab_req_ready then
      s.fab_req_valid := false;
      undefine s.fab_req;
    end;
    s.credit_out := granted;
    if o.column_valid then
      assert s.queued < REQUEST_SLOTS "request queue overflows";
      s.queue[s.queued] := o.column;
      s.queued := s.queued + 1;
    end;

    -- fabric returns a beat of any outstanding request, then takes the new one
    if response > 0 then
      s.root_valid := true;
      s.root.half := o.fabric[response - 1].half;
      s.root.request := o.fabric[response - 1].request;
      s.root.beat := o.fabric[response - 1].beat;
      s.root.seq := o.fabric[response - 1].seq;
      if o.fabric[response - 1].beat = BEATS - 1 then
        for i: 0..FABRIC_SLOTS-2 do
          if i >= response - 1 then
            s.fabric[i] := o.fabric[i + 1];
          end;
        end;
        s.outstanding := o.outstanding - 1;
        undefine s.fabric[s.outstanding];
      else
        s.fabric[response - 1].beat := o.fabric[response - 1].beat + 1;
      end;
    else
      s.root_valid := false;
      undefine s.root;
    end;
    if fab_req_ready then
      s.fabric[s.outstanding].half := o.fab_req.half;
      s.fabric[s.outstanding].request := o.fab_req.request;
      s.fabric[s.outstanding].seq := o.fab_req.seq;
      s.fabric[s.outstanding].beat := 0;
      s.outstanding := s.outstanding + 1;
    end;

    -- response router: root, then a stage per column
    for m: member_t do
      if m = 0 then
        s.stage_valid[m] := o.root_valid;
        s.stage[m] := o.root;
      else
        s.stage_valid[m] := o.stage_valid[m - 1];
        s.stage[m] := o.stage[m - 1];
      end;
      if !s.stage_valid[m] then
        undefine s.stage[m];
      end;
    end;

    -- group-wide free halves
    for k: half_t do
      s.half_free[k] := forall m: member_t do o.slice[m].stat_half_free[k] end;
    end;
  end;
end;

liveness "the group can always return to idle"
  !s.issuing & !s.req_valid & !s.column_valid & s.queued = 0 & !s.fab_req_valid
  & s.outstanding = 0 & !s.root_valid
  & forall m: member_t do
      !s.slice[m].desc_valid & s.slice[m].queued = 0 & !s.slice[m].read_valid
      & !s.slice[m].entry_valid & !s.slice[m].rsp_valid & !s.stage_valid[m]
      & forall h: half_t do s.slice[m].state[h] = FREE end
    end;
