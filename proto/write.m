-- Write path of two slices to the wr_ port, one rule per clock edge

-- The slices sit in columns 0 and 1 and the spine ends at column 1. Column 0's beat then
-- passes column 1's stage, where the two slices can meet, and the loop is as short as it
-- gets: grant register at G, beat in the port buffer at G + 6 (G + 8 with four columns).
-- A steady stream holds LOOP + 1 places, so the buffer has LOOP + 2 entries (10 in the
-- design) and a lone slice still gets a grant every edge. Pages have 4 rows (256), a flush
-- has 2 beats, and the slices stay in reset for one edge. Each slice gets one page and one
-- flush at free times and the core reset comes at most once, because with unbounded
-- arrivals the state space passed 12 million states without finishing in 300 s.
const
  ROWS: 4;
  FLUSH_BEATS: 2;
  LOOP: 6;
  DEPTH: LOOP + 2;
  PAGES: 1;
  FLUSHES: 1;
  WAITING: ROWS + 2;
  SEQ_IDS: 4;
  -- 0 is the design; the Makefile sets 1 to 4 for the runs that must fail
  MUTATION: 0;

type
  slice_t: 0..1;
  half_t: 0..1;
  row_t: 0..ROWS-1;
  seq_t: 0..SEQ_IDS-1;
  half_state_t: enum { FREE, FULL, DRAINING };

  -- the half is meaningful with frees only, seq is a checker field
  entry_rec: record
    frees: boolean;
    half: half_t;
    seq: seq_t;
  end;

  beat_rec: record
    valid: boolean;
    slice: slice_t;
    seq: seq_t;
  end;

  grant_rec: record
    valid: boolean;
    slice: slice_t;
  end;

  slice_rec: record
    -- fetch side and merge unit
    state: array [half_t] of half_state_t;
    fill_half: half_t;
    merge_left: 0..FLUSH_BEATS;
    pages_left: 0..PAGES;
    flushes_left: 0..FLUSHES;

    -- write-out
    page_active: boolean;
    flush_active: boolean;
    drain_half: half_t;
    row: row_t;
    inflight: boolean;
    inflight_entry: entry_rec;
    count: 0..2;
    queue: array [0..1] of entry_rec;
    page_turn_taken: boolean;
    page_requests: 0..ROWS-1;

    -- boundary flops
    wr_request_q: boolean;
    wr_grant_q: boolean;
    wr_valid: boolean;
    wr_seq: seq_t;

    -- checker
    next_seq: seq_t;
  end;

  state_rec: record
    slice: array [slice_t] of slice_rec;

    -- column registers
    column_request: array [slice_t] of boolean;
    column_grant: array [slice_t] of boolean;
    stage: array [slice_t] of beat_rec;

    -- port
    waiting: array [slice_t] of 0..WAITING;
    pointer: slice_t;
    grant: grant_rec;
    delay: grant_rec;
    slot: array [0..LOOP-2] of boolean;
    promised: 0..DEPTH+1;
    buffered: 0..DEPTH;
    buffer: array [0..DEPTH-1] of beat_rec;
    wr_valid: boolean;
    wr_slice: slice_t;
    wr_seq: seq_t;

    -- reset sequence: 5 is the slices' reset edge, 4 to 1 hold the top alone
    reset_count: 0..5;
    reset_done: boolean;

    -- checker
    expected: array [slice_t] of seq_t;
  end;

var
  s: state_rec;

function next_seq(seq: seq_t): seq_t;
begin
  return (seq + 1) % SEQ_IDS;
end;

procedure clear_slice(var sl: slice_rec);
begin
  for h: half_t do
    sl.state[h] := FREE;
  end;
  sl.fill_half := 0;
  sl.merge_left := 0;
  sl.page_active := false;
  sl.flush_active := false;
  sl.drain_half := 0;
  sl.row := 0;
  sl.inflight := false;
  undefine sl.inflight_entry;
  sl.count := 0;
  undefine sl.queue;
  sl.page_turn_taken := false;
  sl.page_requests := 0;
  sl.wr_request_q := false;
  sl.wr_grant_q := false;
  sl.wr_valid := false;
  undefine sl.wr_seq;
  sl.next_seq := 0;
end;

procedure clear_top();
begin
  for k: slice_t do
    s.column_request[k] := false;
    s.column_grant[k] := false;
    s.stage[k].valid := false;
    undefine s.stage[k].slice;
    undefine s.stage[k].seq;
    s.waiting[k] := 0;
  end;
  s.pointer := 0;
  s.grant.valid := false;
  undefine s.grant.slice;
  s.delay.valid := false;
  undefine s.delay.slice;
  for i: 0..LOOP-2 do
    s.slot[i] := false;
  end;
  s.promised := 0;
  s.buffered := 0;
  undefine s.buffer;
  s.wr_valid := false;
  undefine s.wr_slice;
  undefine s.wr_seq;
end;

startstate "reset released"
  for k: slice_t do
    clear_slice(s.slice[k]);
    s.slice[k].pages_left := PAGES;
    s.slice[k].flushes_left := FLUSHES;
    s.expected[k] := 0;
  end;
  clear_top();
  s.reset_count := 0;
  s.reset_done := false;
end;

-- One clock edge. Every register's next value is computed from the old state o, the inputs
-- are the rule's parameters. Pages and flushes arrive only while the top runs, since their
-- descriptors come through the top.
ruleset
  fill_0: boolean;
  fill_1: boolean;
  offer_0: boolean;
  offer_1: boolean;
  wr_ready: boolean;
  reset: boolean
do
  rule "clock edge"
    (!fill_0 | (s.reset_count = 0 & s.slice[0].pages_left > 0
                & s.slice[0].state[s.slice[0].fill_half] = FREE))
    & (!fill_1 | (s.reset_count = 0 & s.slice[1].pages_left > 0
                  & s.slice[1].state[s.slice[1].fill_half] = FREE))
    & (!offer_0 | (s.reset_count = 0 & s.slice[0].flushes_left > 0 & s.slice[0].merge_left = 0))
    & (!offer_1 | (s.reset_count = 0 & s.slice[1].flushes_left > 0 & s.slice[1].merge_left = 0))
    & (!reset | (s.reset_count = 0 & !s.reset_done))
  ==>
  var
    o: state_rec;
    pop: boolean;
    room: boolean;
    start_page: boolean;
    read_valid: boolean;
    merge_valid: boolean;
    merge_ready: boolean;
    take_merge: boolean;
    page_request: boolean;
    flush_request: boolean;
    head: entry_rec;
    entry: entry_rec;
    granted: boolean;
    winner: slice_t;
    arriving: beat_rec;
    leaving: boolean;
  begin
    o := s;

    -- slices
    for k: slice_t do
      alias sl: s.slice[k]; ol: o.slice[k] do

        -- write-out, popping on its registered grant
        pop := ol.wr_grant_q;
        if pop then
          assert ol.count > 0 "grant finds no beat";
        end;
        switch ol.count
          case 0: room := true;
          case 1: room := !ol.inflight | (pop & MUTATION != 4);
          else room := !ol.inflight & pop;
        end;
        merge_valid := ol.merge_left > 0;
        start_page := !ol.page_active & !ol.flush_active & ol.state[ol.drain_half] = FULL
                      & !(merge_valid & ol.page_turn_taken);
        read_valid := (ol.page_active | start_page) & room;
        merge_ready := !ol.page_active & !ol.inflight
                       & (ol.flush_active | ol.state[ol.drain_half] != FULL | ol.page_turn_taken)
                       & ol.count - (pop ? 1 : 0) <= 1;
        take_merge := merge_valid & merge_ready;

        -- page stream
        if read_valid then
          sl.inflight := true;
          sl.inflight_entry.frees := ol.row = ROWS - 1;
          if ol.row = ROWS - 1 then
            sl.inflight_entry.half := ol.drain_half;
            sl.row := 0;
            sl.page_active := false;
            sl.drain_half := 1 - ol.drain_half;
          else
            undefine sl.inflight_entry.half;
            sl.row := ol.row + 1;
            sl.page_active := true;
          end;
          if start_page then
            sl.state[ol.drain_half] := DRAINING;
          end;
        else
          sl.inflight := false;
          undefine sl.inflight_entry;
        end;

        -- flush stream
        if take_merge then
          sl.merge_left := ol.merge_left - 1;
          sl.flush_active := ol.merge_left > 1;
        end;

        -- turns
        if start_page & read_valid then
          sl.page_turn_taken := true;
        elsif take_merge then
          sl.page_turn_taken := false;
        end;

        -- queue, with a sequence number at the push
        if pop then
          head := ol.queue[0];
          sl.queue[0] := ol.queue[1];
          undefine sl.queue[1];
          sl.count := ol.count - 1;
          if head.frees then
            assert ol.state[head.half] = DRAINING "half freed while not draining";
            sl.state[head.half] := FREE;
          end;
        end;
        if ol.inflight | take_merge then
          assert !(ol.inflight & take_merge) "queue takes two pushes in one edge";
          if ol.inflight then
            entry := ol.inflight_entry;
          else
            entry.frees := false;
            undefine entry.half;
          end;
          entry.seq := ol.next_seq;
          sl.next_seq := next_seq(ol.next_seq);
          assert sl.count < 2 "slice queue overflows";
          sl.queue[sl.count] := entry;
          sl.count := sl.count + 1;
        end;

        -- requests, one a row from the start of a page, one a flush beat as it is taken
        page_request := (start_page & read_valid) | ol.page_requests > 0;
        if start_page & read_valid then
          assert ol.page_requests = 0 "page starts while its requests run";
          sl.page_requests := ROWS - 1;
        elsif ol.page_requests > 0 then
          sl.page_requests := ol.page_requests - 1;
        end;
        if MUTATION = 3 then
          flush_request := merge_valid & !ol.page_active & !start_page;
        else
          flush_request := take_merge;
        end;
        assert !(page_request & flush_request) "two requests in one cycle";
        sl.wr_request_q := page_request | flush_request;

        -- grant input flop and write output register
        sl.wr_grant_q := o.column_grant[k];
        sl.wr_valid := pop;
        if pop then
          sl.wr_seq := head.seq;
        else
          undefine sl.wr_seq;
        end;

        -- fetch side and merge unit
        if (k = 0 & fill_0) | (k = 1 & fill_1) then
          sl.state[ol.fill_half] := FULL;
          sl.fill_half := 1 - ol.fill_half;
          sl.pages_left := ol.pages_left - 1;
        end;
        if (k = 0 & offer_0) | (k = 1 & offer_1) then
          sl.merge_left := FLUSH_BEATS;
          sl.flushes_left := ol.flushes_left - 1;
        end;
      end;
    end;

    -- column request registers and waiting counts
    for k: slice_t do
      s.column_request[k] := o.slice[k].wr_request_q;
      s.waiting[k] := o.waiting[k] + (o.column_request[k] ? 1 : 0);
    end;

    -- round-robin arbiter, granting while places are left
    granted := false;
    if o.promised < DEPTH | (MUTATION = 1 & o.promised = DEPTH) then
      for i: slice_t do
        if !granted & o.waiting[(o.pointer + i) % 2] > 0 then
          granted := true;
          winner := (o.pointer + i) % 2;
        end;
      end;
    end;
    if granted then
      s.waiting[winner] := s.waiting[winner] - 1;
      s.pointer := 1 - winner;
      s.grant.valid := true;
      s.grant.slice := winner;
    else
      s.grant.valid := false;
      undefine s.grant.slice;
    end;

    -- grant delay line, stage c for column c
    s.delay := o.grant;
    s.column_grant[0] := o.grant.valid & o.grant.slice = 0;
    if MUTATION = 2 then
      s.column_grant[1] := o.grant.valid & o.grant.slice = 1;
    else
      s.column_grant[1] := o.delay.valid & o.delay.slice = 1;
    end;

    -- column stages, no back-pressure
    s.stage[0].valid := o.slice[0].wr_valid;
    if o.slice[0].wr_valid then
      s.stage[0].slice := 0;
      s.stage[0].seq := o.slice[0].wr_seq;
    else
      undefine s.stage[0].slice;
      undefine s.stage[0].seq;
    end;
    assert !(o.stage[0].valid & o.slice[1].wr_valid) "two beats meet in a spine stage";
    if o.stage[0].valid then
      s.stage[1] := o.stage[0];
    elsif o.slice[1].wr_valid then
      s.stage[1].valid := true;
      s.stage[1].slice := 1;
      s.stage[1].seq := o.slice[1].wr_seq;
    else
      s.stage[1].valid := false;
      undefine s.stage[1].slice;
      undefine s.stage[1].seq;
    end;

    -- copy of the grant valid, marking where each slot reaches the buffer
    s.slot[0] := o.grant.valid;
    for i: 1..LOOP-2 do
      s.slot[i] := o.slot[i - 1];
    end;

    -- output register, then the buffer and the promised count
    leaving := o.buffered > 0 & (!o.wr_valid | wr_ready);
    if o.wr_valid & wr_ready then
      assert o.wr_seq = o.expected[o.wr_slice] "beat lost, repeated or reordered within a slice";
      s.expected[o.wr_slice] := next_seq(o.expected[o.wr_slice]);
    end;
    if leaving then
      s.wr_valid := true;
      s.wr_slice := o.buffer[0].slice;
      s.wr_seq := o.buffer[0].seq;
      for i: 0..DEPTH-2 do
        s.buffer[i] := o.buffer[i + 1];
      end;
      s.buffered := o.buffered - 1;
      undefine s.buffer[s.buffered];
    elsif !o.wr_valid | wr_ready then
      s.wr_valid := false;
      undefine s.wr_slice;
      undefine s.wr_seq;
    end;
    arriving := o.stage[1];
    if arriving.valid then
      assert s.buffered < DEPTH "port buffer overflows";
      s.buffer[s.buffered] := arriving;
      s.buffered := s.buffered + 1;
    end;
    assert o.promised + (granted ? 1 : 0) >= (leaving ? 1 : 0)
                                              + (o.slot[LOOP-2] & !arriving.valid ? 1 : 0)
      "promised count underflows";
    s.promised := o.promised + (granted ? 1 : 0) - (leaving ? 1 : 0)
                  - (o.slot[LOOP-2] & !arriving.valid ? 1 : 0);

    -- core reset: the top one edge ahead of the slices, released four edges after them
    if o.reset_count = 5 then
      for k: slice_t do
        clear_slice(s.slice[k]);
        s.expected[k] := 0;
      end;
    end;
    if o.reset_count > 0 then
      if o.reset_count < 5 then
        for k: slice_t do
          assert !o.slice[k].wr_request_q "slice requests while the top is in reset";
        end;
      end;
      clear_top();
      s.reset_count := o.reset_count - 1;
    elsif reset then
      clear_top();
      s.reset_count := 5;
      s.reset_done := true;
    end;
  end;
end;

invariant "promised count covers every beat in the buffer"
  s.promised >= s.buffered;

liveness "the write path can always drain"
  s.reset_count = 0 & s.buffered = 0 & !s.wr_valid & s.promised = 0 & !s.grant.valid
  & forall k: slice_t do
      s.waiting[k] = 0 & !s.column_request[k] & !s.column_grant[k] & !s.stage[k].valid
      & s.slice[k].count = 0 & !s.slice[k].inflight & !s.slice[k].wr_valid
      & !s.slice[k].wr_request_q & !s.slice[k].wr_grant_q & s.slice[k].merge_left = 0
      & forall h: half_t do s.slice[k].state[h] = FREE end
    end;
