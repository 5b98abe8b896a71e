-- Order of FLUSH and CLEAR against the partials of two slices, one rule per clock edge

-- Sizes cut for the state space: a partial is a header and 1 data beat (16), a slice has 2
-- descriptor credits (4) and 2 partial slots (6), the top's command queue holds 3 (8) and
-- ready falls at 1 (6), which keeps the margin of three descriptors. Counts are 3 bits wide
-- (8) and start one short of the wrap, so the modulo compares are used across it.
-- Slice 0 gets up to 3 commands, 2 partials and a PAGE, and slice 1 one partial, which
-- shares the partial link. Variant 3 sends one command more than the queue holds.
const
  DATA_BEATS: 1;
  DESC_CREDITS: 2;
  PART_SLOTS: 2;
  QUEUE: 3;
  QUEUE_STOP: QUEUE - 2;
  COUNT_MOD: 8;
  COUNT_START: COUNT_MOD - 1;
  MAX_COUNT: 2;
  -- 0 is the design; the Makefile sets 1 to 4 for the runs that must fail
  MUTATION: 0;
  COMMANDS: MUTATION = 3 ? 4 : 3;
  PARTIALS: 2;
  PAGES: 1;
  COMMANDS_1: 0;
  PARTIALS_1: 1;
  PAGES_1: 0;

type
  slice_t: 0..1;
  count_t: 0..COUNT_MOD-1;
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
    place: partial_t;
    n: partial_t;
  end;

  -- dispatch register, the slice's port register and command queue
  slice_desc_rec: record
    kind: kind_t;
    n: partial_t;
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
    desc: slice_desc_rec;
    pages: 0..DESC_CREDITS;
    commands: 0..DESC_CREDITS;
    command: array [0..DESC_CREDITS-1] of slice_desc_rec;
    desc_credit: boolean;
    owed: 0..1;

    -- partials
    part_valid: boolean;
    part: beat_rec;
    buffered: 0..PART_SLOTS;
    buffer: array [0..PART_SLOTS-1] of beat_rec;
    part_credit: boolean;

    -- merge unit
    register_valid: boolean;
    register: slice_desc_rec;
    taken: partial_t;
    entered: command_t;
    data_left: 0..DATA_BEATS;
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
    dispatch: slice_desc_rec;

    -- command order
    queued: array [slice_t] of 0..QUEUE;
    placed: array [slice_t] of 0..QUEUE;
    queue: array [slice_t] of array [0..QUEUE-1] of queued_rec;
    at_pins: array [slice_t] of partial_t;
    sent: array [slice_t] of partial_t;
    placed_total: array [slice_t] of command_t;
    last_n: array [slice_t] of partial_t;

    -- partial link
    part: skid_rec;
    part_pin: beat_rec;
    part_skid: array [0..1] of beat_rec;
    part_credits: array [slice_t] of 0..PART_SLOTS;

    slice: array [slice_t] of slice_rec;

    -- software
    script: array [slice_t] of script_rec;
    part_slice: slice_t;
    part_data_left: 0..DATA_BEATS;
  end;

var
  s: state_rec;

-- The model keeps every count exact. The design's count is (COUNT_START + count) mod
-- COUNT_MOD, and each compare is made on those values, read as a signed difference, and
-- checked against the exact one.
function counted(value: 0..COMMANDS+PARTIALS): count_t;
begin
  return (COUNT_START + value) % COUNT_MOD;
end;

function ahead(a: 0..COMMANDS+PARTIALS; b: 0..COMMANDS+PARTIALS): -COUNT_MOD..COUNT_MOD;
var
  d: 0..COUNT_MOD-1;
begin
  d := (counted(a) + COUNT_MOD - counted(b)) % COUNT_MOD;
  if d >= COUNT_MOD / 2 then
    assert d - COUNT_MOD = a - b "count difference outside the range of its compare";
    return d - COUNT_MOD;
  end;
  assert d = a - b "count difference outside the range of its compare";
  return d;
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
  s.part_slice := 0;
  s.part_data_left := 0;
  for k: slice_t do
    s.desc_credits[k] := DESC_CREDITS;
    s.part_credits[k] := PART_SLOTS;
    s.queued[k] := 0;
    s.placed[k] := 0;
    s.at_pins[k] := 0;
    s.sent[k] := 0;
    s.placed_total[k] := 0;
    s.last_n[k] := 0;
    alias sl: s.slice[k] do
      sl.desc_valid := false;
      undefine sl.desc;
      sl.pages := 0;
      sl.commands := 0;
      undefine sl.command;
      sl.desc_credit := false;
      sl.owed := 0;
      sl.part_valid := false;
      undefine sl.part;
      sl.buffered := 0;
      undefine sl.buffer;
      sl.part_credit := false;
      sl.register_valid := false;
      undefine sl.register;
      sl.taken := 0;
      sl.entered := 0;
      sl.data_left := 0;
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
function desc_allowed(desc_in: 0..10): boolean;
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

function bit(mask: 0..3; k: slice_t): boolean;
begin
  return (k = 0 & mask % 2 = 1) | (k = 1 & mask >= 2);
end;

function end_allowed(sl: slice_rec): boolean;
begin
  return sl.register_valid & ahead(sl.taken, sl.register.n) = 0 & sl.data_left = 0;
end;

-- Descriptor offered: 0 none, else slice (in - 1) / 5 and kind (in - 1) % 5, which is PAGE,
-- CLEAR or FLUSH(c) with c = kind - 2. Partial beat offered: 0 none, 1 and 2 a header of
-- slice 0 and 1, 3 the next data beat. Bit k of page_leaves and command_ends is slice k's.
ruleset
  desc_in: 0..10;
  part_in: 0..3;
  page_leaves: 0..3;
  command_ends: 0..3
do
  rule "clock edge"
    (desc_in = 0 | s.desc.ready) & (part_in = 0 | s.part.ready)
    & desc_allowed(desc_in) & part_allowed(part_in)
    & forall k: slice_t do
        (!bit(page_leaves, k) | s.slice[k].pages > 0)
        & (!bit(command_ends, k) | end_allowed(s.slice[k]))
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
    freed: 0..3;
    took: boolean;
    found: boolean;
    uncovered: partial_t;
    e: 0..COMMANDS-1;
    j: 0..COMMANDS-1;
    occupancy: 0..4;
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

    -- placement, the oldest command without a place first
    for k: slice_t do
      if o.placed[k] < o.queued[k] then
        alias q: o.queue[k][o.placed[k]] do
          assert o.sent[k] - q.place >= -3 "count difference outside its stated range";
          if (ahead(o.sent[k], q.place) >= 0 | MUTATION = 2)
             & (!q.flush | ahead(o.sent[k], o.last_n[k]) >= q.count) then
            s.queue[k][o.placed[k]].n := o.sent[k];
            s.placed[k] := o.placed[k] + 1;
            s.placed_total[k] := o.placed_total[k] + 1;
            s.last_n[k] := o.sent[k];
          end;
        end;
      end;
    end;

    -- dispatch, a placed command going ahead of the ingress head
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
      s.dispatch.kind := o.queue[chosen][0].flush ? DESC_FLUSH : DESC_CLEAR;
      s.dispatch.n := o.queue[chosen][0].n;
      s.pointer := 1 - chosen;
      for i: 0..QUEUE-2 do
        s.queue[chosen][i] := s.queue[chosen][i + 1];
      end;
      undefine s.queue[chosen][QUEUE - 1];
      s.queued[chosen] := o.queued[chosen] - 1;
      s.placed[chosen] := s.placed[chosen] - 1;
      s.desc_credits[chosen] := o.desc_credits[chosen] - 1;
    elsif o.desc.held > 0 then
      alias h: o.desc_skid[0] do
        if h.kind = DESC_PAGE then
          if o.desc_credits[h.slice] > 0 then
            head_pop := true;
            s.dispatch_valid := true;
            s.dispatch_slice := h.slice;
            s.dispatch.kind := DESC_PAGE;
            s.dispatch.n := 0;
            s.desc_credits[h.slice] := o.desc_credits[h.slice] - 1;
          end;
        else
          -- the copy of a command is dropped here, or enters its queue late in variant 4
          head_pop := true;
          if MUTATION = 4 then
            assert s.queued[h.slice] < QUEUE "command queue in the top overflows";
            s.queue[h.slice][s.queued[h.slice]].flush := h.kind = DESC_FLUSH;
            s.queue[h.slice][s.queued[h.slice]].count := h.count;
            s.queue[h.slice][s.queued[h.slice]].place := o.at_pins[h.slice]
              + (o.part.pin_valid & o.part.pin_new & o.part_pin.header
                 & o.part_pin.slice = h.slice ? 1 : 0);
            s.queue[h.slice][s.queued[h.slice]].n := 0;
            s.queued[h.slice] := s.queued[h.slice] + 1;
          end;
        end;
      end;
    end;

    -- command from the ingress pin register into its slice's queue
    if o.desc.pin_valid & o.desc.pin_new & o.desc_pin.kind != DESC_PAGE & MUTATION != 4 then
      alias k: o.desc_pin.slice do
        assert s.queued[k] < QUEUE "command queue in the top overflows";
        s.queue[k][s.queued[k]].flush := o.desc_pin.kind = DESC_FLUSH;
        s.queue[k][s.queued[k]].count := o.desc_pin.count;
        s.queue[k][s.queued[k]].place := o.at_pins[k]
          + (o.part.pin_valid & o.part.pin_new & o.part_pin.header & o.part_pin.slice = k ? 1 : 0);
        s.queue[k][s.queued[k]].n := 0;
        s.queued[k] := s.queued[k] + 1;
      end;
    end;
    if o.part.pin_valid & o.part.pin_new & o.part_pin.header then
      s.at_pins[o.part_pin.slice] := o.at_pins[o.part_pin.slice] + 1;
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

    -- partial router sends the head beat to its slice while the slice holds a credit
    head_pop := false;
    for k: slice_t do
      s.slice[k].part_valid := false;
      undefine s.slice[k].part;
    end;
    if o.part.held > 0 then
      head := o.part_skid[0];
      if o.part_credits[head.slice] > 0 then
        head_pop := true;
        s.part_credits[head.slice] := o.part_credits[head.slice] - 1;
        if head.header then
          head.number := s.placed_total[head.slice];
          s.sent[head.slice] := o.sent[head.slice] + 1;
        end;
        s.slice[head.slice].part_valid := true;
        s.slice[head.slice].part := head;
      end;
    end;

    -- partial pin register and skid buffer
    push := o.part.pin_valid & (o.part.held != 2 | head_pop);
    occupancy := (o.part.pin_valid ? 1 : 0) + o.part.held + (o.part.ready ? 1 : 0) - (head_pop ? 1 : 0);
    s.part.ready := occupancy <= 2;
    held := o.part.held;
    if head_pop then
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
        -- command end
        if bit(command_ends, k) then
          e := ol.entered - 1;
          alias sc: o.script[k] do
            assert sc.need[e] = 0
                   & forall i: 0..PARTIALS-1 do
                       i >= sc.partials | ((i < ol.taken) = (owner(sc, i) <= e))
                     end
              "flush or clear ends with a set other than the pin order gives";
          end;
          sl.register_valid := false;
          undefine sl.register;
        end;

        -- descriptor queues and the command register
        freed := 0;
        if bit(page_leaves, k) then
          sl.pages := ol.pages - 1;
          freed := freed + 1;
        end;
        if ol.commands > 0 & !ol.register_valid then
          sl.register_valid := true;
          sl.register := ol.command[0];
          if DESC_CREDITS > 1 then
            for i: 0..DESC_CREDITS-2 do
              sl.command[i] := ol.command[i + 1];
            end;
          end;
          undefine sl.command[DESC_CREDITS - 1];
          sl.commands := ol.commands - 1;
          sl.entered := ol.entered + 1;
          freed := freed + 1;
        end;
        if ol.desc_valid then
          if ol.desc.kind = DESC_PAGE then
            assert sl.pages + sl.commands < DESC_CREDITS "descriptor queue in the slice overflows";
            sl.pages := sl.pages + 1;
          else
            assert sl.pages + sl.commands < DESC_CREDITS "descriptor queue in the slice overflows";
            sl.command[sl.commands] := ol.desc;
            sl.commands := sl.commands + 1;
          end;
        end;
        sl.desc_valid := o.dispatch_valid & o.dispatch_slice = k;
        if sl.desc_valid then
          sl.desc := o.dispatch;
        else
          undefine sl.desc;
        end;
        freed := freed + ol.owed;
        sl.desc_credit := freed > 0;
        if freed > 0 then
          assert freed <= 2 "descriptor credit owed twice";
          sl.owed := freed - 1;
        end;

        -- merge unit takes the head of its partial buffer
        took := false;
        if ol.buffered > 0 then
          alias h: ol.buffer[0] do
            if h.header then
              if ol.data_left = 0
                 & ((!ol.register_valid & (ahead(h.number, ol.entered) = 0 | MUTATION = 1))
                    | (ol.register_valid & ahead(ol.taken, ol.register.n) != 0)) then
                assert h.number - ol.entered >= -1 & h.number - ol.entered <= QUEUE + DESC_CREDITS
                  "count difference outside its stated range";
                assert !ol.register_valid | ol.register.n > ol.taken
                  "count difference outside its stated range";
                assert owner(o.script[k], ol.taken) = ol.entered - (ol.register_valid ? 1 : 0)
                  "partial merged into a set other than the pin order gives";
                sl.taken := ol.taken + 1;
                sl.data_left := DATA_BEATS;
                took := true;
              end;
            else
              assert ol.data_left > 0 "data beat without its header";
              sl.data_left := ol.data_left - 1;
              took := true;
            end;
          end;
        end;
        filled := ol.buffered;
        if took then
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
        if ol.part_valid then
          assert filled < PART_SLOTS "partial buffer overflows";
          sl.buffer[filled] := ol.part;
          filled := filled + 1;
        end;
        sl.buffered := filled;
        sl.part_credit := took;
      end;
    end;
  end;
end;

-- The end of both scripts is the one state in which nothing moves, so it starts the scripts
-- again and every other state without a move is reported as a deadlock.
rule "scripts end and start again"
  !s.desc.pin_valid & s.desc.held = 0 & !s.dispatch_valid & !s.part.pin_valid & s.part.held = 0
  & forall k: slice_t do
      s.script[k].commands = commands_of(k) & s.script[k].partials = partials_of(k)
      & s.script[k].pages = pages_of(k)
      & s.queued[k] = 0 & !s.slice[k].desc_valid & s.slice[k].pages = 0 & s.slice[k].commands = 0
      & !s.slice[k].register_valid & !s.slice[k].part_valid & s.slice[k].buffered = 0
      & s.slice[k].data_left = 0 & s.slice[k].taken = partials_of(k)
      & s.slice[k].entered = commands_of(k) & !s.slice[k].desc_credit & !s.slice[k].part_credit
      & s.slice[k].owed = 0
    end
==>
  power_up();
end;
