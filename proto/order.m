-- Order of FLUSH and CLEAR against the partials of two slices, one rule per clock edge

-- Sizes cut for the state space: a partial is a header and 1 data beat (16), a slice has 2
-- descriptor credits (4) and 2 partial slots (6), the top's command queue holds 3 (8) and
-- ready falls at 1 (6), which keeps the margin of three descriptors. The router sends a
-- header at least QUEUE + 1 cycles after the previous one, as the 16 data beats do in the
-- design. N and k are 4 bits wide and start one short of the wrap, and the count of headers
-- since the last placement is held at the largest c rather than at 15.
-- Slice 0 gets up to 3 commands, 2 partials and a PAGE, and slice 1 one partial, which
-- shares the partial link. Variant 3 sends one command more than the queue holds, and
-- variant 5 has 4 partial slots and no gap between headers.
const
  DATA_BEATS: 1;
  DESC_CREDITS: 2;
  -- 0 is the design, the Makefile sets 1 to 6 for the runs that must fail, and 7 is a trial
  -- that passes
  MUTATION: 0;
  PART_SLOTS: MUTATION = 5 ? 4 : 2;
  QUEUE: 3;
  QUEUE_STOP: QUEUE - 2;
  HEADER_GAP: MUTATION = 5 ? 1 : QUEUE + 1;
  STAMP_MOD: 16;
  STAMP_START: STAMP_MOD - 1;
  STAMP_RANGE: 12;
  MAX_COUNT: 2;
  ROUTED_MAX: 3;
  COMMANDS: MUTATION = 3 ? 4 : 3;
  PARTIALS: 2;
  PAGES: 1;
  COMMANDS_1: 0;
  PARTIALS_1: 1;
  PAGES_1: 0;

type
  slice_t: 0..1;
  flush_count_t: 0..MAX_COUNT;
  kind_t: enum { DESC_PAGE, DESC_FLUSH, DESC_CLEAR };
  command_t: 0..COMMANDS;
  partial_t: 0..PARTIALS;

  desc_rec: record
    kind: kind_t;
    slice: slice_t;
    count: flush_count_t;
  end;

  -- entry of a slice's command queue in the top
  queued_rec: record
    flush: boolean;
    count: flush_count_t;
    ahead: 0..ROUTED_MAX;
  end;

  beat_rec: record
    header: boolean;
    slice: slice_t;
    number: command_t;
  end;

  skid_rec: record
    ready: boolean;
    pin_valid: boolean;
    pin_new: boolean;
    held: 0..2;
  end;

  slice_rec: record
    -- descriptors
    desc_valid: boolean;
    desc: kind_t;
    pages: 0..DESC_CREDITS;
    commands: 0..DESC_CREDITS;
    command: array [0..DESC_CREDITS-1] of kind_t;
    desc_credit: boolean;
    desc_owed: 0..1;

    -- partials
    part_valid: boolean;
    part: beat_rec;
    buffered: 0..PART_SLOTS;
    buffer: array [0..PART_SLOTS-1] of beat_rec;
    part_credit: boolean;
    part_owed: 0..1;

    -- merge unit
    header_valid: boolean;
    header: beat_rec;
    next_valid: boolean;
    data_left: 0..DATA_BEATS;
    taken: partial_t;
    ended: command_t;
  end;

  -- what software has sent to a slice, and the pin order's sets
  script_rec: record
    commands: command_t;
    partials: partial_t;
    pages: 0..PAGES;
    owner: array [0..PARTIALS-1] of command_t;
    need: array [0..COMMANDS-1] of flush_count_t;
  end;

  state_rec: record
    -- descriptor link
    desc: skid_rec;
    desc_pin: desc_rec;
    desc_skid: array [0..1] of desc_rec;
    desc_credits: array [slice_t] of 0..DESC_CREDITS;
    pointer: slice_t;
    dispatch_valid: boolean;
    dispatch_slice: slice_t;
    dispatch: kind_t;
    desc_column_valid: array [slice_t] of boolean;
    desc_column: array [slice_t] of kind_t;

    -- command order
    queued: array [slice_t] of 0..QUEUE;
    placed: array [slice_t] of 0..QUEUE;
    queue: array [slice_t] of array [0..QUEUE-1] of queued_rec;
    routed: array [slice_t] of 0..ROUTED_MAX;
    since: array [slice_t] of flush_count_t;
    placed_total: array [slice_t] of command_t;

    -- partial link
    part: skid_rec;
    part_pin: beat_rec;
    part_skid: array [0..1] of beat_rec;
    part_credits: array [slice_t] of 0..PART_SLOTS;
    gap: 0..HEADER_GAP-1;
    part_column_valid: array [slice_t] of boolean;
    part_column: array [slice_t] of beat_rec;

    slice: array [slice_t] of slice_rec;

    -- software
    script: array [slice_t] of script_rec;
    part_slice: slice_t;
    part_data_left: 0..DATA_BEATS;
  end;

var
  s: state_rec;

-- The model keeps N and k exact. The design compares (STAMP_START + N) mod STAMP_MOD with the
-- same form of k, and the exact difference must lie in 0..STAMP_RANGE for that to be right.
function stamped(value: 0..COMMANDS): 0..STAMP_MOD-1;
begin
  return (STAMP_START + value) % STAMP_MOD;
end;

function in_place(number: command_t; ended: command_t): boolean;
begin
  assert number >= ended & number - ended <= STAMP_RANGE "count difference outside its stated range";
  return stamped(number) = stamped(ended);
end;

-- owner of a partial in the pin order, COMMANDS while the next command is still to come
function owner(sc: script_rec; i: 0..PARTIALS-1): command_t;
begin
  if sc.owner[i] = COMMANDS then
    return sc.commands;
  end;
  return sc.owner[i];
end;

function open_flushes(sc: script_rec): 0..COMMANDS*MAX_COUNT;
var
  total: 0..COMMANDS*MAX_COUNT;
begin
  total := 0;
  for j: 0..COMMANDS-1 do
    total := total + sc.need[j];
  end;
  return total;
end;

procedure skid_reset(var k: skid_rec);
begin
  k.ready := true;
  k.pin_valid := false;
  k.pin_new := false;
  k.held := 0;
end;

procedure power_up();
begin
  skid_reset(s.desc);
  undefine s.desc_pin;
  undefine s.desc_skid;
  skid_reset(s.part);
  undefine s.part_pin;
  undefine s.part_skid;
  s.pointer := 0;
  s.dispatch_valid := false;
  undefine s.dispatch_slice;
  undefine s.dispatch;
  undefine s.queue;
  undefine s.desc_column;
  undefine s.part_column;
  s.gap := 0;
  s.part_slice := 0;
  s.part_data_left := 0;
  for k: slice_t do
    s.desc_column_valid[k] := false;
    s.part_column_valid[k] := false;
    s.desc_credits[k] := DESC_CREDITS;
    s.part_credits[k] := PART_SLOTS;
    s.queued[k] := 0;
    s.placed[k] := 0;
    s.routed[k] := 0;
    s.since[k] := 0;
    s.placed_total[k] := 0;
    alias sl: s.slice[k] do
      sl.desc_valid := false;
      undefine sl.desc;
      sl.pages := 0;
      sl.commands := 0;
      undefine sl.command;
      sl.desc_credit := false;
      sl.desc_owed := 0;
      sl.part_valid := false;
      undefine sl.part;
      sl.buffered := 0;
      undefine sl.buffer;
      sl.part_credit := false;
      sl.part_owed := 0;
      sl.header_valid := false;
      undefine sl.header;
      sl.next_valid := false;
      sl.data_left := 0;
      sl.taken := 0;
      sl.ended := 0;
    end;
    alias sc: s.script[k] do
      sc.commands := 0;
      sc.partials := 0;
      sc.pages := 0;
      for i: 0..PARTIALS-1 do
        sc.owner[i] := COMMANDS;
      end;
      for j: 0..COMMANDS-1 do
        sc.need[j] := 0;
      end;
    end;
  end;
end;

startstate "reset released"
  power_up();
end;

function commands_of(k: slice_t): command_t;
begin
  return k = 0 ? COMMANDS : COMMANDS_1;
end;

function partials_of(k: slice_t): partial_t;
begin
  return k = 0 ? PARTIALS : PARTIALS_1;
end;

function pages_of(k: slice_t): 0..PAGES;
begin
  return k = 0 ? PAGES : PAGES_1;
end;

function pending(sc: script_rec): partial_t;
var
  total: partial_t;
begin
  total := 0;
  for i: 0..PARTIALS-1 do
    if i < sc.partials & sc.owner[i] = COMMANDS then
      total := total + 1;
    end;
  end;
  return total;
end;

-- software keeps to its script and sends no FLUSH(c) that its remaining partials cannot fill
function desc_allowed(desc_in: 0..5): boolean;
var
  kind: 0..4;
  extra: 0..MAX_COUNT;
  k: slice_t;
begin
  if desc_in = 0 then
    return true;
  end;
  k := (desc_in - 1) / 5;
  alias sc: s.script[k] do
    kind := (desc_in - 1) % 5;
    if kind = 0 then
      return sc.pages < pages_of(k);
    end;
    if sc.commands = commands_of(k) then
      return false;
    end;
    extra := 0;
    if kind >= 2 & kind - 2 > pending(sc) then
      extra := kind - 2 - pending(sc);
    end;
    return open_flushes(sc) + extra <= partials_of(k) - sc.partials;
  end;
end;

function part_allowed(part_in: 0..3): boolean;
begin
  if part_in = 0 then
    return true;
  elsif part_in = 3 then
    return s.part_data_left > 0;
  end;
  return s.part_data_left = 0 & s.script[part_in - 1].partials < partials_of(part_in - 1);
end;

function chosen_for(choice: boolean; k: slice_t): boolean;
begin
  return choice & k = 0;
end;

function buffer_headers(sl: slice_rec): 0..PART_SLOTS;
var
  total: 0..PART_SLOTS;
begin
  total := 0;
  for i: 0..PART_SLOTS-1 do
    if i < sl.buffered & sl.buffer[i].header then
      total := total + 1;
    end;
  end;
  return total;
end;

-- A header of the command's set can still be in the header register, the buffer or the port
-- register. Behind a header register that holds a later set's header, every header is later too.
function set_pending(sl: slice_rec): boolean;
begin
  if sl.header_valid then
    return in_place(sl.header.number, sl.ended);
  end;
  return (buffer_headers(sl) > 0 & MUTATION != 6) | (sl.part_valid & sl.part.header);
end;

function end_allowed(sl: slice_rec): boolean;
begin
  return sl.commands > 0 & !set_pending(sl) & !sl.next_valid & sl.data_left = 0;
end;

-- placement of the oldest command without a place, from the registered counts
function placing(k: slice_t): boolean;
begin
  if s.placed[k] = s.queued[k] then
    return false;
  end;
  alias q: s.queue[k][s.placed[k]] do
    return (q.ahead = 0 | MUTATION = 2) & (!q.flush | s.since[k] >= q.count);
  end;
end;

-- Only slice 0 gets descriptors. Descriptor offered: 0 none, else kind in - 1, which is PAGE,
-- CLEAR or FLUSH(c) with c = kind - 2. Partial beat offered: 0 none, 1 and 2 a header of
-- slice 0 and 1, 3 the next data beat. Slice 0's PAGE leaves or its command ends.
ruleset
  desc_in: 0..5;
  part_in: 0..3;
  page_leaves: boolean;
  command_ends: boolean
do
  rule "clock edge"
    (desc_in = 0 | s.desc.ready) & (part_in = 0 | s.part.ready)
    & desc_allowed(desc_in) & part_allowed(part_in)
    & forall k: slice_t do
        (!chosen_for(page_leaves, k) | s.slice[k].pages > 0)
        & (!chosen_for(command_ends, k) | end_allowed(s.slice[k]))
      end
  ==>
  var
    o: state_rec;
    d: desc_rec;
    b: beat_rec;
    head: beat_rec;
    desc_taken: boolean;
    part_taken: boolean;
    head_pop: boolean;
    push: boolean;
    chosen: 0..2;
    held: 0..2;
    filled: 0..PART_SLOTS;
    events: 0..3;
    popped: boolean;
    direct: boolean;
    found: boolean;
    uncovered: partial_t;
    e: command_t;
    j: 0..COMMANDS-1;
    occupancy: 0..4;
    place: array [slice_t] of boolean;
    header_taken: array [slice_t] of boolean;
    header_sent: array [slice_t] of boolean;
    send: boolean;
    arrival: boolean;
    kind: kind_t;
  begin
    o := s;

    -- software
    desc_taken := desc_in != 0;
    if desc_taken then
      d.slice := (desc_in - 1) / 5;
      if (desc_in - 1) % 5 = 0 then
        d.kind := DESC_PAGE;
        d.count := 0;
      elsif (desc_in - 1) % 5 = 1 then
        d.kind := DESC_CLEAR;
        d.count := 0;
      else
        d.kind := DESC_FLUSH;
        d.count := (desc_in - 1) % 5 - 2;
      end;
    end;
    part_taken := part_in != 0;
    if part_taken then
      b.header := part_in != 3;
      undefine b.number;
      if b.header then
        b.slice := part_in - 1;
        s.part_slice := b.slice;
        s.part_data_left := DATA_BEATS;
      else
        b.slice := o.part_slice;
        s.part_data_left := o.part_data_left - 1;
      end;
    end;

    -- sets in the pin order, a header taken with a descriptor coming first
    if part_taken & b.header then
      alias sc: s.script[b.slice] do
        found := false;
        for i: 0..COMMANDS-1 do
          if !found & sc.need[i] > 0 then
            sc.owner[sc.partials] := i;
            sc.need[i] := sc.need[i] - 1;
            found := true;
          end;
        end;
        sc.partials := sc.partials + 1;
      end;
    end;
    if desc_taken then
      alias sc: s.script[d.slice] do
        if d.kind = DESC_PAGE then
          sc.pages := sc.pages + 1;
        else
          j := sc.commands;
          uncovered := 0;
          for i: 0..PARTIALS-1 do
            if i < sc.partials & sc.owner[i] = COMMANDS then
              sc.owner[i] := j;
              uncovered := uncovered + 1;
            end;
          end;
          if d.kind = DESC_FLUSH & d.count > uncovered then
            sc.need[j] := d.count - uncovered;
          end;
          sc.commands := j + 1;
        end;
      end;
    end;

    -- router: the head beat goes to its slice while the slice holds a credit, a header only
    -- once the gap since the last header has passed
    send := false;
    for k: slice_t do
      place[k] := placing(k);
      header_taken[k] := o.part.pin_valid & o.part.pin_new & o.part_pin.header & o.part_pin.slice = k;
      header_sent[k] := false;
      s.part_column_valid[k] := false;
      undefine s.part_column[k];
    end;
    if o.part.held > 0 then
      head := o.part_skid[0];
      if o.part_credits[head.slice] > 0 & (!head.header | o.gap = 0) then
        send := true;
        s.part_credits[head.slice] := o.part_credits[head.slice] - 1;
        if head.header then
          head.number := o.placed_total[head.slice] + (place[head.slice] ? 1 : 0);
          header_sent[head.slice] := true;
        end;
        s.part_column_valid[head.slice] := true;
        s.part_column[head.slice] := head;
      end;
    end;
    if send & head.header then
      s.gap := HEADER_GAP - 1;
    elsif o.gap > 0 then
      s.gap := o.gap - 1;
    end;

    -- command order: counts of headers still in the router, placement and the queues
    for k: slice_t do
      if header_sent[k] then
        assert o.routed[k] > 0 "count difference outside its stated range";
      end;
      if header_taken[k] & !header_sent[k] then
        assert o.routed[k] < ROUTED_MAX "count difference outside its stated range";
      end;
      s.routed[k] := o.routed[k] + (header_taken[k] ? 1 : 0) - (header_sent[k] ? 1 : 0);

      if place[k] then
        s.placed[k] := o.placed[k] + 1;
        s.placed_total[k] := o.placed_total[k] + 1;
        s.since[k] := header_sent[k] ? 1 : 0;
      elsif header_sent[k] & o.since[k] < MAX_COUNT then
        s.since[k] := o.since[k] + 1;
      end;

      if header_sent[k] then
        for i: 0..QUEUE-1 do
          if i < o.queued[k] & o.queue[k][i].ahead > 0 then
            s.queue[k][i].ahead := o.queue[k][i].ahead - 1;
          end;
        end;
      end;
    end;

    -- a command enters its queue from the ingress pin register, or late from the head in variant 4
    if o.desc.pin_valid & o.desc.pin_new & o.desc_pin.kind != DESC_PAGE & MUTATION != 4 then
      alias k: o.desc_pin.slice do
        assert o.queued[k] < QUEUE "command queue in the top overflows";
        s.queue[k][o.queued[k]].flush := o.desc_pin.kind = DESC_FLUSH;
        s.queue[k][o.queued[k]].count := o.desc_pin.count;
        s.queue[k][o.queued[k]].ahead := s.routed[k];
        s.queued[k] := o.queued[k] + 1;
      end;
    end;
    if MUTATION = 4 & o.desc.held > 0 & o.desc_skid[0].kind != DESC_PAGE then
      alias k: o.desc_skid[0].slice do
        assert o.queued[k] < QUEUE "command queue in the top overflows";
        s.queue[k][o.queued[k]].flush := o.desc_skid[0].kind = DESC_FLUSH;
        s.queue[k][o.queued[k]].count := o.desc_skid[0].count;
        s.queue[k][o.queued[k]].ahead := s.routed[k];
        s.queued[k] := o.queued[k] + 1;
      end;
    end;

    -- dispatch register: a placed command goes ahead of the ingress head, round robin
    if o.placed[o.pointer] > 0 & o.desc_credits[o.pointer] > 0 then
      chosen := o.pointer;
    elsif o.placed[1 - o.pointer] > 0 & o.desc_credits[1 - o.pointer] > 0 then
      chosen := 1 - o.pointer;
    else
      chosen := 2;
    end;
    head_pop := false;
    s.dispatch_valid := false;
    undefine s.dispatch_slice;
    undefine s.dispatch;
    if chosen != 2 then
      s.dispatch_valid := true;
      s.dispatch_slice := chosen;
      s.dispatch := o.queue[chosen][0].flush ? DESC_FLUSH : DESC_CLEAR;
      s.pointer := 1 - chosen;
      for i: 0..QUEUE-2 do
        s.queue[chosen][i] := s.queue[chosen][i + 1];
      end;
      undefine s.queue[chosen][QUEUE - 1];
      s.queued[chosen] := s.queued[chosen] - 1;
      s.placed[chosen] := s.placed[chosen] - 1;
      s.desc_credits[chosen] := o.desc_credits[chosen] - 1;
    end;

    -- The copy of a command is dropped at the head even while a placed command goes. A PAGE
    -- needs two credits, so one always stays for the commands.
    if o.desc.held > 0 then
      alias h: o.desc_skid[0] do
        if h.kind != DESC_PAGE then
          head_pop := true;
        elsif chosen = 2 & o.desc_credits[h.slice] >= 2 then
          head_pop := true;
          s.dispatch_valid := true;
          s.dispatch_slice := h.slice;
          s.dispatch := DESC_PAGE;
          s.desc_credits[h.slice] := o.desc_credits[h.slice] - 1;
        end;
      end;
    end;

    -- descriptor column registers
    for k: slice_t do
      s.desc_column_valid[k] := o.dispatch_valid & o.dispatch_slice = k;
      if s.desc_column_valid[k] then
        s.desc_column[k] := o.dispatch;
      else
        undefine s.desc_column[k];
      end;
    end;

    -- descriptor pin register and skid buffer
    push := o.desc.pin_valid & (o.desc.held != 2 | head_pop);
    occupancy := (o.desc.pin_valid ? 1 : 0) + o.desc.held + (o.desc.ready ? 1 : 0) - (head_pop ? 1 : 0);
    s.desc.ready := occupancy <= 2
                    & (MUTATION = 3 | forall k: slice_t do o.queued[k] < QUEUE_STOP end);
    held := o.desc.held;
    if head_pop then
      if held = 2 then
        s.desc_skid[0] := o.desc_skid[1];
      end;
      undefine s.desc_skid[held - 1];
      held := held - 1;
    end;
    if push then
      s.desc_skid[held] := o.desc_pin;
      held := held + 1;
    end;
    s.desc.held := held;
    if desc_taken then
      assert !o.desc.pin_valid | push "descriptor pin register overwritten";
      s.desc.pin_valid := true;
      s.desc.pin_new := true;
      s.desc_pin := d;
    else
      s.desc.pin_new := false;
      if push then
        s.desc.pin_valid := false;
        undefine s.desc_pin;
      end;
    end;

    -- partial pin register and skid buffer
    push := o.part.pin_valid & (o.part.held != 2 | send);
    occupancy := (o.part.pin_valid ? 1 : 0) + o.part.held + (o.part.ready ? 1 : 0) - (send ? 1 : 0);
    s.part.ready := occupancy <= 2;
    held := o.part.held;
    if send then
      if held = 2 then
        s.part_skid[0] := o.part_skid[1];
      end;
      undefine s.part_skid[held - 1];
      held := held - 1;
    end;
    if push then
      s.part_skid[held] := o.part_pin;
      held := held + 1;
    end;
    s.part.held := held;
    if part_taken then
      assert !o.part.pin_valid | push "partial pin register overwritten";
      s.part.pin_valid := true;
      s.part.pin_new := true;
      s.part_pin := b;
    else
      s.part.pin_new := false;
      if push then
        s.part.pin_valid := false;
        undefine s.part_pin;
      end;
    end;

    for k: slice_t do
      -- credits returned to the top
      if o.slice[k].desc_credit then
        assert s.desc_credits[k] < DESC_CREDITS "descriptor credit overflows";
        s.desc_credits[k] := s.desc_credits[k] + 1;
      end;
      if o.slice[k].part_credit then
        assert s.part_credits[k] < PART_SLOTS "partial credit overflows";
        s.part_credits[k] := s.part_credits[k] + 1;
      end;

      alias sl: s.slice[k]; ol: o.slice[k] do
        -- port registers
        sl.desc_valid := o.desc_column_valid[k];
        undefine sl.desc;
        if sl.desc_valid then
          sl.desc := o.desc_column[k];
        end;
        sl.part_valid := o.part_column_valid[k];
        undefine sl.part;
        if sl.part_valid then
          sl.part := o.part_column[k];
        end;
        if ol.part_valid & ol.part.header then
          assert ol.part.number >= ol.ended "header arrives after the command of its set has ended";
        end;

        -- command end, with the set the pin order gives
        events := ol.desc_owed;
        if chosen_for(command_ends, k) then
          e := ol.ended;
          alias sc: o.script[k] do
            assert sc.need[e] = 0
                   & forall i: 0..PARTIALS-1 do
                       i >= sc.partials | ((i < ol.taken) = (owner(sc, i) <= e))
                     end
              "flush or clear ends with a set other than the pin order gives";
          end;
          sl.ended := ol.ended + 1;
          if DESC_CREDITS > 1 then
            for i: 0..DESC_CREDITS-2 do
              if i + 1 < ol.commands then
                sl.command[i] := ol.command[i + 1];
              end;
            end;
          end;
          undefine sl.command[DESC_CREDITS - 1];
          sl.commands := ol.commands - 1;
          events := events + 1;
        end;

        -- PAGE queue and the command queue on the shared credits
        if chosen_for(page_leaves, k) then
          sl.pages := ol.pages - 1;
          events := events + 1;
        end;
        -- commands into the queue, straight from the dispatch register in variant 7
        if MUTATION = 7 then
          arrival := o.dispatch_valid & o.dispatch_slice = k;
          if arrival then
            kind := o.dispatch;
          end;
        else
          arrival := ol.desc_valid;
          if arrival then
            kind := ol.desc;
          end;
        end;
        if arrival then
          assert sl.pages + sl.commands < DESC_CREDITS "descriptor queue in the slice overflows";
          if kind = DESC_PAGE then
            sl.pages := sl.pages + 1;
          else
            sl.command[sl.commands] := kind;
            sl.commands := sl.commands + 1;
          end;
        end;
        assert events <= 2 "descriptor credit owed twice";
        sl.desc_credit := events > 0;
        if events > 0 then
          sl.desc_owed := events - 1;
        end;

        -- header register, from the port register or the buffer head
        direct := ol.part_valid & ol.part.header & !ol.header_valid & buffer_headers(ol) = 0;
        popped := false;
        if ol.header_valid & !ol.next_valid
           & (in_place(ol.header.number, ol.ended) | MUTATION = 1) then
          assert owner(o.script[k], ol.taken) = ol.ended
            "partial merged into a set other than the pin order gives";
          sl.taken := ol.taken + 1;
          sl.header_valid := false;
          undefine sl.header;
          sl.next_valid := true;
        end;
        if ol.next_valid & ol.data_left = 0 then
          sl.next_valid := false;
          sl.data_left := DATA_BEATS;
        end;
        if direct then
          sl.header_valid := true;
          sl.header := ol.part;
        end;
        if ol.buffered > 0 then
          alias h: ol.buffer[0] do
            if h.header then
              if !ol.header_valid then
                sl.header_valid := true;
                sl.header := h;
                popped := true;
              end;
            elsif ol.data_left > 0 then
              sl.data_left := ol.data_left - 1;
              popped := true;
            else
              assert ol.header_valid | ol.next_valid "data beat without its header";
            end;
          end;
        end;

        -- partial buffer
        filled := ol.buffered;
        if popped then
          if PART_SLOTS > 1 then
            for i: 0..PART_SLOTS-2 do
              if i + 1 < filled then
                sl.buffer[i] := ol.buffer[i + 1];
              end;
            end;
          end;
          undefine sl.buffer[filled - 1];
          filled := filled - 1;
        end;
        if ol.part_valid & !direct then
          assert filled < PART_SLOTS "partial buffer overflows";
          sl.buffer[filled] := ol.part;
          filled := filled + 1;
        end;
        sl.buffered := filled;

        -- A pop and a header that skips the buffer free two slots, and the second credit is owed.
        events := ol.part_owed + (popped ? 1 : 0) + (direct ? 1 : 0);
        assert events <= 2 "partial credit owed twice";
        sl.part_credit := events > 0;
        if events > 0 then
          sl.part_owed := events - 1;
        end;
      end;
    end;
  end;
end;

-- The end of both scripts is the one state in which nothing moves, so it starts the scripts
-- again and every other state without a move is reported as a deadlock.
rule "scripts end and start again"
  !s.desc.pin_valid & s.desc.held = 0 & !s.dispatch_valid & !s.part.pin_valid & s.part.held = 0
  & s.gap = 0
  & forall k: slice_t do
      s.script[k].commands = commands_of(k) & s.script[k].partials = partials_of(k)
      & s.script[k].pages = pages_of(k)
      & s.queued[k] = 0 & !s.desc_column_valid[k] & !s.part_column_valid[k]
      & !s.slice[k].desc_valid & s.slice[k].pages = 0 & s.slice[k].commands = 0
      & !s.slice[k].part_valid & s.slice[k].buffered = 0 & !s.slice[k].header_valid
      & !s.slice[k].next_valid & s.slice[k].data_left = 0 & s.slice[k].taken = partials_of(k)
      & s.slice[k].ended = commands_of(k) & !s.slice[k].desc_credit & !s.slice[k].part_credit
      & s.slice[k].desc_owed = 0 & s.slice[k].part_owed = 0
    end
==>
  power_up();
end;
