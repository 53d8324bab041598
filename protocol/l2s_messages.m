-- ============================================================================
-- l2s_messages.m        Slice message protocol across three chiplets
-- ============================================================================

const
  CHIPLETS          : 3;
  LINES             : 1;
  HOME_CHIPLETS     : 3;
  VALUES            : 4;
  QUEUE_DEPTH       : 2;
  FILL_INBOX        : 2;
  MISS_ENTRIES      : 2;
  READ_LIMIT        : 2;
  RESET_LIMIT       : 1;
  CORE_RESETS       : true;
  NOTICE_RESETS     : true;
  BOUNDARIES        : true;
  EVICTIONS         : true;
  READERS_FIRST     : 0;
  READERS_LAST      : 2;
  WRITERS_FIRST     : 0;
  WRITERS_LAST      : 2;
  RESETS_FIRST      : 0;
  RESETS_LAST       : 2;
  ORDER_CHECK       : true;

  -- FILTER_OFF packets and notice link faults, on the chiplets in range
  FILTER_OFF_PACKETS : false;
  LINK_FAULTS        : false;
  LINKS_FIRST        : 0;
  LINKS_LAST         : 2;

  -- Orders in which memory may perform the requests of channel 2
  CHANNEL_ORDER     : 0;
  LINE_ORDER        : 1;
  ANY_ORDER         : 2;

  -- Variant switches. The values below are the specification; run.sh flips
  -- each one in turn and expects the recorded counterexample.
  MEMORY_CHANNEL    : true;
  CLEAR_ALL_FREEZES : true;
  QUIESCED_RESET    : true;
  WALK_MARKS_MISSES : true;
  SYSTEM_WAITS_DONE : true;
  RESET_OPENS_BOTH  : true;
  QUIESCE_INBOUND   : true;
  QUIESCE_FORWARDS  : true;
  MEMORY_ORDER      : LINE_ORDER;
  OFF_GATES_TRUST   : true;
  OFF_WAITS_CLEAR   : true;
  SYSTEM_SENDS_OFF  : true;

  LIVE              : 3;
  ISSUED            : 0;
  AT_HOME           : 1;
  AT_MEMORY         : 2;

type
  Chiplet   : 0..CHIPLETS-1;
  Line      : 0..LINES-1;
  Epoch     : 0..3;
  Parity    : 0..1;
  Value     : scalarset(VALUES);
  Age       : 0..3;
  MissId    : 0..MISS_ENTRIES-1;
  ReadCount : 0..READ_LIMIT;
  Slot      : 0..1;

  Kind : enum { READ, WRITE, FILL };

  Message : record
    kind        : Kind;
    line        : Line;
    target      : Chiplet;
    to_memory   : boolean;
    value       : Value;
    version     : Epoch;
    reply       : Chiplet;
    entry       : MissId;
    acked       : boolean;
    after_valid : boolean;
    after       : Value;
  end;

  Fifo : record
    count : 0..2;
    slot  : array[Slot] of Message;
  end;

  Entry : record
    valid   : boolean;
    version : Epoch;
    value   : Value;
  end;

  Miss : record
    valid        : boolean;
    line         : Line;
    deliver_only : boolean;
    waiting      : array[0..2] of ReadCount;
  end;

  Walk  : enum { NO_WALK, WALKING, CLEARING };
  Setup : enum { RUNNING, IN_RESET, NEED_OWN, NEED_EPOCH };
  Reach : ISSUED..AT_MEMORY;

  Slice : record
    setup        : Setup;
    epoch_config : Epoch;
    epoch        : Epoch;
    entry        : array[Line] of Entry;
    miss         : array[MissId] of Miss;
    out_slice    : Fifo;
    out_memory   : Fifo;
    walk_starts  : 0..2;
    walk         : Walk;
    clear_all    : boolean;
    froze        : boolean;
    trusted      : array[Parity] of boolean;
    notice_down  : boolean;
    late         : boolean;
    starting     : boolean;
    filter_off   : boolean;
    off_queued   : boolean;
    off_value    : boolean;
    off_behind   : 0..2;
  end;

  NoticeSide : record
    in_reset     : boolean;
    clear_needed : boolean;
    open         : array[Parity] of boolean;
    bit          : array[Parity] of array[Line] of boolean;
    pending      : array[Parity] of array[Line] of boolean;
  end;

  LastWrite : record
    valid : boolean;
    value : Value;
  end;

var
  slice        : array[Chiplet] of Slice;
  notice       : array[Chiplet] of NoticeSide;
  fills        : array[Chiplet] of Fifo;
  memory       : array[Line] of Value;
  resets_left  : 0..RESET_LIMIT;
  draining     : boolean;

  -- The notice link of each slice, and the FILTER_OFF set that the system
  -- owes the slice before its next WALK_START
  link_faulty  : array[Chiplet] of boolean;
  owes_off     : array[Chiplet] of boolean;

  -- Checker state: the latest value performed at the home, the epoch age at
  -- which each value was overwritten there, how far each write has got,
  -- each chiplet's last write of a line, and the clear-all walks still owed
  -- after FILTER_OFF clears the bit.
  home_value   : array[Line] of Value;
  superseded   : array[Value] of Age;
  reached      : array[Value] of Reach;
  last_write   : array[Chiplet] of array[Line] of LastWrite;
  forced_walks : array[Chiplet] of 0..2;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function home(l: Line): Chiplet;
begin
  return l % HOME_CHIPLETS;
end;

function next_epoch(e: Epoch): Epoch;
begin
  return (e + 1) % 4;
end;

function previous_epoch(e: Epoch): Epoch;
begin
  return (e + 3) % 4;
end;

procedure push(var q: Fifo; m: Message);
begin
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure remove(var q: Fifo; i: Slot);
begin
  for j: Slot do
    if j >= i & j + 1 < q.count then
      q.slot[j] := q.slot[j + 1];
    endif;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure clear_fifo(var q: Fifo);
begin
  q.count := 0;
  undefine q.slot;
end;

function fifo_holds_value(q: Fifo; v: Value): boolean;
begin
  for i: Slot do
    if i < q.count then
      if (q.slot[i].kind != READ & q.slot[i].value = v)
         | (q.slot[i].kind = READ & q.slot[i].after_valid & q.slot[i].after = v) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function referenced(v: Value): boolean;
begin
  for l: Line do
    if memory[l] = v | home_value[l] = v then
      return true;
    endif;
  end;
  for c: Chiplet do
    for l: Line do
      if slice[c].entry[l].valid & slice[c].entry[l].value = v then
        return true;
      endif;
      if last_write[c][l].valid & last_write[c][l].value = v then
        return true;
      endif;
    end;
    if fifo_holds_value(slice[c].out_slice, v) | fifo_holds_value(slice[c].out_memory, v)
       | fifo_holds_value(fills[c], v) then
      return true;
    endif;
  end;
  return false;
end;

function memory_room(c: Chiplet): boolean;
begin
  if MEMORY_CHANNEL then
    return slice[c].out_memory.count < QUEUE_DEPTH;
  else
    return slice[c].out_slice.count < QUEUE_DEPTH;
  endif;
end;

function request_room(c: Chiplet; l: Line): boolean;
begin
  if home(l) = c then
    return memory_room(c);
  else
    return slice[c].out_slice.count < QUEUE_DEPTH;
  endif;
end;

procedure send_memory(c: Chiplet; m: Message);
var n: Message;
begin
  n := m;
  n.target := c;
  n.to_memory := true;
  if MEMORY_CHANNEL then
    push(slice[c].out_memory, n);
  else
    push(slice[c].out_slice, n);
  endif;
end;

procedure send_request(c: Chiplet; m: Message);
var n: Message;
begin
  if home(m.line) = c then
    send_memory(c, m);
  else
    n := m;
    n.target := home(m.line);
    n.to_memory := false;
    push(slice[c].out_slice, n);
  endif;
end;

function reads_in_system(): 0..CHIPLETS * MISS_ENTRIES * 3 * READ_LIMIT;
var n: 0..CHIPLETS * MISS_ENTRIES * 3 * READ_LIMIT;
begin
  n := 0;
  for c: Chiplet do
    for m: MissId do
      if slice[c].miss[m].valid then
        for a: 0..2 do
          n := n + slice[c].miss[m].waiting[a];
        end;
      endif;
    end;
  end;
  return n;
end;

-- Entry usable for a hit: current version, or previous version while the
-- walk has not reached the set and the frozen filter does not report it.
function usable(c: Chiplet; l: Line): boolean;
var e: Epoch;
begin
  alias s: slice[c] do
    e := s.epoch;
    if !s.entry[l].valid then
      return false;
    endif;
    if s.entry[l].version = e then
      return true;
    endif;
    return s.entry[l].version = previous_epoch(e) & s.walk = WALKING
           & !s.clear_all & !notice[c].bit[previous_epoch(e) % 2][l];
  end;
end;

function joinable(c: Chiplet; l: Line): boolean;
begin
  for m: MissId do
    if slice[c].miss[m].valid & slice[c].miss[m].line = l & !slice[c].miss[m].deliver_only then
      return true;
    endif;
  end;
  return false;
end;

function free_miss(c: Chiplet): boolean;
begin
  for m: MissId do
    if !slice[c].miss[m].valid then
      return true;
    endif;
  end;
  return false;
end;

procedure clear_miss(var m: Miss);
begin
  m.valid := false;
  undefine m.line;
  undefine m.deliver_only;
  undefine m.waiting;
end;

procedure mark_deliver_only(c: Chiplet; l: Line);
begin
  for m: MissId do
    if slice[c].miss[m].valid & slice[c].miss[m].line = l then
      slice[c].miss[m].deliver_only := true;
    endif;
  end;
end;

-- Data check on every value returned to a south read
procedure answer(v: Value; waiting: array[0..2] of ReadCount);
begin
  for a: 0..2 do
    if waiting[a] > 0 then
      assert superseded[v] = LIVE | superseded[v] <= a
        "stale data: read returned a line overwritten at its home in an earlier epoch";
    endif;
  end;
end;

procedure perform_at_home(l: Line; v: Value);
begin
  if home_value[l] != v & superseded[home_value[l]] = LIVE then
    superseded[home_value[l]] := 0;
  endif;
  home_value[l] := v;
  if ORDER_CHECK then
    reached[v] := AT_HOME;
  endif;
end;

procedure check_order(m: Message; at: Reach);
begin
  if m.after_valid then
    assert reached[m.after] >= at
      "order: fill request overtook an earlier forward of the same line";
  endif;
end;

procedure begin_walk(c: Chiplet);
begin
  alias s: slice[c] do
    s.epoch := next_epoch(s.epoch);
    if WALK_MARKS_MISSES then
      for m: MissId do
        if s.miss[m].valid then
          s.miss[m].deliver_only := true;
        endif;
      end;
    endif;
    s.walk := WALKING;
  end;
end;

procedure shift_versions(var q: Fifo);
begin
  for i: Slot do
    if i < q.count then
      if q.slot[i].kind != WRITE then
        q.slot[i].version := previous_epoch(q.slot[i].version);
      endif;
    endif;
  end;
end;

function write_to_home_pending(l: Line): boolean;
begin
  for c: Chiplet do
    for i: Slot do
      if i < slice[c].out_slice.count then
        if slice[c].out_slice.slot[i].kind = WRITE & !slice[c].out_slice.slot[i].to_memory then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

function write_to_memory_pending(h: Chiplet; l: Line): boolean;
begin
  for i: Slot do
    if i < slice[h].out_memory.count then
      if slice[h].out_memory.slot[i].kind = WRITE & slice[h].out_memory.slot[i].line = l then
        return true;
      endif;
    endif;
    if i < slice[h].out_slice.count then
      if slice[h].out_slice.slot[i].kind = WRITE & slice[h].out_slice.slot[i].to_memory
         & slice[h].out_slice.slot[i].line = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function fifo_has_reply_for(q: Fifo; c: Chiplet): boolean;
begin
  for i: Slot do
    if i < q.count then
      if q.slot[i].kind = READ & q.slot[i].reply = c then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function reply_outstanding(c: Chiplet): boolean;
begin
  if fills[c].count > 0 then
    return true;
  endif;
  for d: Chiplet do
    if fifo_has_reply_for(slice[d].out_memory, c) | fifo_has_reply_for(slice[d].out_slice, c) then
      return true;
    endif;
  end;
  return false;
end;

function acked_write_in(q: Fifo): boolean;
begin
  for i: Slot do
    if i < q.count then
      if q.slot[i].kind = WRITE & q.slot[i].acked then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function remote_read_in(q: Fifo; c: Chiplet): boolean;
begin
  for i: Slot do
    if i < q.count then
      if q.slot[i].kind = READ & q.slot[i].reply != c then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function write_in(q: Fifo): boolean;
begin
  for i: Slot do
    if i < q.count then
      if q.slot[i].kind = WRITE then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function request_to(c: Chiplet; k: Kind): boolean;
begin
  for d: Chiplet do
    for i: Slot do
      if i < slice[d].out_slice.count then
        if slice[d].out_slice.slot[i].kind = k & slice[d].out_slice.slot[i].target = c
           & !slice[d].out_slice.slot[i].to_memory then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

-- The system's quiescence rule. Fill requests of the slice itself may be in
-- flight, since their replies are discarded.
function core_reset_allowed(c: Chiplet): boolean;
begin
  if !QUIESCED_RESET then
    return true;
  endif;
  if write_in(slice[c].out_slice) | write_in(slice[c].out_memory) | request_to(c, WRITE) then
    return false;
  endif;
  if QUIESCE_INBOUND & request_to(c, READ) then
    return false;
  endif;
  return !QUIESCE_FORWARDS
         | (!remote_read_in(slice[c].out_slice, c) & !remote_read_in(slice[c].out_memory, c));
end;

procedure drop_reads_to(var q: Fifo; c: Chiplet);
var i: 0..2;
begin
  i := 0;
  while i < q.count do
    if q.slot[i].kind = READ & q.slot[i].target = c & !q.slot[i].to_memory then
      remove(q, i);
    else
      i := i + 1;
    endif;
  end;
end;

function answer_in_flight(c: Chiplet; e: MissId): boolean;
begin
  for i: Slot do
    if i < fills[c].count then
      if fills[c].slot[i].entry = e then
        return true;
      endif;
    endif;
  end;
  for d: Chiplet do
    for i: Slot do
      if i < slice[d].out_slice.count then
        if slice[d].out_slice.slot[i].kind = READ & slice[d].out_slice.slot[i].reply = c
           & slice[d].out_slice.slot[i].entry = e then
          return true;
        endif;
      endif;
      if i < slice[d].out_memory.count then
        if slice[d].out_memory.slot[i].kind = READ & slice[d].out_memory.slot[i].reply = c
           & slice[d].out_memory.slot[i].entry = e then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

-- The channel-2 queue also stands for the requests that memory holds, so
-- memory may take a later one as far as its order allows.
function memory_request_valid(c: Chiplet; i: Slot): boolean;
begin
  if !MEMORY_CHANNEL then
    return i = 0 & slice[c].out_slice.count > 0 & slice[c].out_slice.slot[0].to_memory;
  endif;
  if i >= slice[c].out_memory.count then
    return false;
  endif;
  switch MEMORY_ORDER
  case CHANNEL_ORDER:
    return i = 0;
  case LINE_ORDER:
    for j: Slot do
      if j < i & slice[c].out_memory.slot[j].line = slice[c].out_memory.slot[i].line then
        return false;
      endif;
    end;
    return true;
  else
    return true;
  endswitch;
end;

function memory_request(c: Chiplet; i: Slot): Message;
begin
  if MEMORY_CHANNEL then
    return slice[c].out_memory.slot[i];
  else
    return slice[c].out_slice.slot[i];
  endif;
end;

function memory_can_take(c: Chiplet; i: Slot): boolean;
var m: Message;
begin
  if !memory_request_valid(c, i) then
    return false;
  endif;
  m := memory_request(c, i);
  return m.kind != READ | fills[m.reply].count < FILL_INBOX | slice[m.reply].setup = IN_RESET;
end;

function notice_accepts(c: Chiplet; q: Parity): boolean;
begin
  return !notice[c].in_reset & !notice[c].clear_needed & notice[c].open[q];
end;

function notice_running(c: Chiplet): boolean;
begin
  return !notice[c].in_reset & !notice[c].clear_needed;
end;

-- A walk-start freezes the ending epoch's filter unless the core sees the
-- notice domain in reset. The handshake cannot complete while that domain
-- is in reset, so the walk-start waits until the core sees the reset.
function freezes(c: Chiplet): boolean;
begin
  return !slice[c].notice_down
         & (slice[c].trusted[slice[c].epoch % 2] | CLEAR_ALL_FREEZES);
end;

function south_open(c: Chiplet): boolean;
begin
  return !draining & slice[c].setup = RUNNING & slice[c].walk_starts = 0 & !slice[c].off_queued;
end;

-- A FILTER_OFF at the head of the packets, ahead of every queued WALK_START
function off_at_head(c: Chiplet): boolean;
begin
  return slice[c].off_queued & slice[c].off_behind = 0;
end;

function quiet(): boolean;
begin
  for c: Chiplet do
    if slice[c].setup != RUNNING | slice[c].walk != NO_WALK | slice[c].walk_starts > 0
       | slice[c].off_queued | slice[c].out_slice.count > 0 | slice[c].out_memory.count > 0
       | fills[c].count > 0 then
      return false;
    endif;
    for m: MissId do
      if slice[c].miss[m].valid then
        return false;
      endif;
    end;
    for q: Parity do
      for l: Line do
        if notice[c].pending[q][l] then
          return false;
        endif;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power on"
var taken: boolean;
begin
  undefine slice;
  undefine notice;
  undefine fills;
  undefine memory;
  undefine home_value;
  undefine superseded;
  undefine reached;
  undefine last_write;

  for v: Value do
    superseded[v] := LIVE;
    reached[v] := AT_MEMORY;
  end;
  for l: Line do
    for v: Value do
      if isundefined(memory[l]) then
        taken := false;
        for k: Line do
          if !isundefined(memory[k]) then
            if memory[k] = v then
              taken := true;
            endif;
          endif;
        end;
        if !taken then
          memory[l] := v;
          home_value[l] := v;
        endif;
      endif;
    end;
  end;

  for c: Chiplet do
    alias s: slice[c] do
      s.setup := RUNNING;
      s.epoch := 0;
      for l: Line do
        s.entry[l].valid := false;
        last_write[c][l].valid := false;
        for q: Parity do
          notice[c].bit[q][l] := false;
          notice[c].pending[q][l] := false;
        end;
      end;
      for m: MissId do
        clear_miss(s.miss[m]);
      end;
      clear_fifo(s.out_slice);
      clear_fifo(s.out_memory);
      s.walk_starts := 0;
      s.walk := NO_WALK;
      s.clear_all := false;
      s.froze := false;
      s.trusted[0] := true;
      s.trusted[1] := true;
      s.notice_down := false;
      s.late := false;
      s.starting := false;
      s.filter_off := false;
      s.off_queued := false;
    end;
    link_faulty[c] := false;
    owes_off[c] := false;
    forced_walks[c] := 0;
    notice[c].in_reset := false;
    notice[c].clear_needed := false;
    notice[c].open[0] := true;
    notice[c].open[1] := true;
    clear_fifo(fills[c]);
  end;
  resets_left := RESET_LIMIT;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- South requests
-- ----------------------------------------------------------------------------

ruleset c: Chiplet; l: Line do

  rule "south read"
    c >= READERS_FIRST & c <= READERS_LAST & south_open(c) & reads_in_system() < READ_LIMIT
    & (usable(c, l) | joinable(c, l) | (free_miss(c) & request_room(c, l)))
  ==>
  var m: Message;
      waiting: array[0..2] of ReadCount;
      chosen: MissId;
      found: boolean;
  begin
    alias s: slice[c] do
      if usable(c, l) then
        waiting[0] := 1;
        waiting[1] := 0;
        waiting[2] := 0;
        answer(s.entry[l].value, waiting);
      elsif joinable(c, l) then
        for i: MissId do
          if s.miss[i].valid & s.miss[i].line = l & !s.miss[i].deliver_only then
            s.miss[i].waiting[0] := s.miss[i].waiting[0] + 1;
          endif;
        end;
      else
        found := false;
        for i: MissId do
          if !found & !s.miss[i].valid then
            chosen := i;
            found := true;
          endif;
        end;
        s.miss[chosen].valid := true;
        s.miss[chosen].line := l;
        s.miss[chosen].deliver_only := false;
        s.miss[chosen].waiting[0] := 1;
        s.miss[chosen].waiting[1] := 0;
        s.miss[chosen].waiting[2] := 0;
        undefine m;
        m.kind := READ;
        m.line := l;
        m.version := s.epoch;
        m.reply := c;
        m.entry := chosen;
        m.after_valid := ORDER_CHECK & last_write[c][l].valid;
        if m.after_valid then
          m.after := last_write[c][l].value;
        endif;
        send_request(c, m);
      endif;
    end;
  end;

  rule "south write"
    c >= WRITERS_FIRST & c <= WRITERS_LAST & south_open(c) & request_room(c, l)
    & exists v: Value do !referenced(v) end
  ==>
  var m: Message;
      v: Value;
  begin
    for u: Value do
      if isundefined(v) & !referenced(u) then
        v := u;
      endif;
    end;
      alias s: slice[c] do
        assert s.epoch = 0 "south write outside the system epoch";
        superseded[v] := LIVE;
        if ORDER_CHECK then
          reached[v] := ISSUED;
        endif;
        if usable(c, l) then
          s.entry[l].value := v;
        endif;
        mark_deliver_only(c, l);
        undefine m;
        m.kind := WRITE;
        m.line := l;
        m.value := v;
        m.reply := c;
        m.acked := false;
        if home(l) = c then
          perform_at_home(l, v);
        endif;
        send_request(c, m);
        if ORDER_CHECK then
          last_write[c][l].valid := true;
          last_write[c][l].value := v;
        endif;
        if BOUNDARIES then
          for d: Chiplet do
            if d != c then
              -- A faulty link passes every notice through the port, where
              -- it may be lost.
              if notice_accepts(d, 0) & !link_faulty[d] then
                notice[d].bit[0][l] := true;
              else
                notice[d].pending[0][l] := true;
              endif;
            endif;
          end;
        endif;
      end;
  end;

  rule "silent eviction"
    EVICTIONS & !draining & slice[c].setup != IN_RESET & slice[c].entry[l].valid
  ==>
  begin
    slice[c].entry[l].valid := false;
    undefine slice[c].entry[l].version;
    undefine slice[c].entry[l].value;
  end;

end;

-- ----------------------------------------------------------------------------
-- Inbound requests at the home slice
-- ----------------------------------------------------------------------------

ruleset h: Chiplet; src: Chiplet do

  rule "inbound request"
    src != h & slice[src].out_slice.count > 0
    & !slice[src].out_slice.slot[0].to_memory & slice[src].out_slice.slot[0].target = h
    & (slice[h].setup = RUNNING | slice[h].setup = NEED_EPOCH)
    & (slice[src].out_slice.slot[0].kind = WRITE -> memory_room(h))
    & (slice[src].out_slice.slot[0].kind = READ
        -> (usable(h, slice[src].out_slice.slot[0].line)
              -> fills[slice[src].out_slice.slot[0].reply].count < FILL_INBOX
                 | slice[slice[src].out_slice.slot[0].reply].setup = IN_RESET)
           & (!usable(h, slice[src].out_slice.slot[0].line) -> memory_room(h)))
  ==>
  var m: Message;
      f: Message;
      l: Line;
  begin
    m := slice[src].out_slice.slot[0];
    remove(slice[src].out_slice, 0);
    l := m.line;
    if home(l) != h then
      error "remote request for a line this chiplet does not own";
    endif;
    switch m.kind
    case WRITE:
      if usable(h, l) then
        slice[h].entry[l].value := m.value;
      endif;
      mark_deliver_only(h, l);
      perform_at_home(l, m.value);
      m.acked := true;
      send_memory(h, m);
    case READ:
      check_order(m, AT_HOME);
      if usable(h, l) then
        if slice[m.reply].setup != IN_RESET then
          undefine f;
          f.kind := FILL;
          f.line := l;
          f.value := slice[h].entry[l].value;
          f.version := slice[h].epoch;
          f.entry := m.entry;
          push(fills[m.reply], f);
        endif;
      else
        m.version := slice[h].epoch;
        send_memory(h, m);
      endif;
    else
      error "unexpected message on the inbound request channel";
    endswitch;
  end;

end;

-- ----------------------------------------------------------------------------
-- Memory controllers
-- ----------------------------------------------------------------------------

ruleset c: Chiplet; i: Slot do

  -- Memory drains its own request channel. In the shared-channel variant its
  -- requests wait behind forwards to other slices in the same queue.
  rule "memory"
    memory_can_take(c, i)
  ==>
  var m: Message;
      f: Message;
  begin
    m := memory_request(c, i);
    if MEMORY_CHANNEL then
      remove(slice[c].out_memory, i);
    else
      remove(slice[c].out_slice, i);
    endif;
    if home(m.line) != c then
      error "memory request for a line homed elsewhere";
    endif;
    switch m.kind
    case WRITE:
      memory[m.line] := m.value;
      if ORDER_CHECK then
        reached[m.value] := AT_MEMORY;
      endif;
      for d: Chiplet do
        if last_write[d][m.line].valid & last_write[d][m.line].value = m.value then
          last_write[d][m.line].valid := false;
          undefine last_write[d][m.line].value;
        endif;
      end;
    case READ:
      check_order(m, AT_MEMORY);
      if slice[m.reply].setup != IN_RESET then
        undefine f;
        f.kind := FILL;
        f.line := m.line;
        f.value := memory[m.line];
        f.version := m.version;
        f.entry := m.entry;
        push(fills[m.reply], f);
      endif;
    else
      error "unexpected message at memory";
    endswitch;
  end;

end;

-- ----------------------------------------------------------------------------
-- Fills
-- ----------------------------------------------------------------------------

ruleset c: Chiplet; i: Slot do

  rule "fill"
    i < fills[c].count
  ==>
  var f: Message;
  begin
    f := fills[c].slot[i];
    remove(fills[c], i);
    alias s: slice[c] do
      if s.setup = IN_RESET then
        error "fill delivered to a slice in reset";
      endif;
      if f.kind != FILL then
        error "unexpected message on the inbound response channel";
      endif;
      if !s.miss[f.entry].valid then
        error "fill for an idle miss entry";
      endif;
      if s.miss[f.entry].line != f.line then
        error "fill for another line";
      endif;
      answer(f.value, s.miss[f.entry].waiting);
      if !s.miss[f.entry].deliver_only & f.version = s.epoch then
        s.entry[f.line].valid := true;
        s.entry[f.line].version := s.epoch;
        s.entry[f.line].value := f.value;
      endif;
      clear_miss(s.miss[f.entry]);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Notices
-- ----------------------------------------------------------------------------

ruleset c: Chiplet; q: Parity; l: Line do

  rule "notice accepted"
    notice[c].pending[q][l] & notice_accepts(c, q)
  ==>
  begin
    notice[c].bit[q][l] := true;
    notice[c].pending[q][l] := false;
  end;

  -- The adapter discards notices for a port held in reset.
  rule "notice discarded"
    notice[c].pending[q][l] & notice[c].in_reset
  ==>
  begin
    notice[c].pending[q][l] := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- Kernel boundary, walk-start and the walk
-- ----------------------------------------------------------------------------

rule "kernel boundary"
  BOUNDARIES & !draining
  & (forall c: Chiplet do
       SYSTEM_WAITS_DONE
         -> slice[c].walk_starts = 0 & slice[c].walk != WALKING
     end)
  & (forall c: Chiplet do slice[c].walk_starts < 2 end)
  & (forall c: Chiplet do owes_off[c] -> slice[c].setup = IN_RESET end)
  & !exists l: Line do write_to_home_pending(l) end
  & (forall c: Chiplet do forall l: Line do
       !notice[c].pending[0][l] | notice[c].in_reset end end)
==>
var swap: boolean;
begin
  -- Epochs are kept relative to the system epoch, which is therefore always
  -- zero: every stored epoch moves down by one and the parities swap.
  for v: Value do
    if superseded[v] < 2 then
      superseded[v] := superseded[v] + 1;
    endif;
  end;
  for c: Chiplet do
    alias s: slice[c] do
      s.epoch := previous_epoch(s.epoch);
      if !isundefined(s.epoch_config) then
        s.epoch_config := previous_epoch(s.epoch_config);
      endif;
      for l: Line do
        if s.entry[l].valid then
          s.entry[l].version := previous_epoch(s.entry[l].version);
        endif;
      end;
      shift_versions(s.out_slice);
      shift_versions(s.out_memory);
      shift_versions(fills[c]);
      for m: MissId do
        if s.miss[m].valid then
          s.miss[m].waiting[2] := s.miss[m].waiting[2] + s.miss[m].waiting[1];
          s.miss[m].waiting[1] := s.miss[m].waiting[0];
          s.miss[m].waiting[0] := 0;
        endif;
      end;
      swap := s.trusted[0];
      s.trusted[0] := s.trusted[1];
      s.trusted[1] := swap;
      if s.setup != IN_RESET then
        s.walk_starts := s.walk_starts + 1;
      endif;
    end;
    alias n: notice[c] do
      swap := n.open[0];
      n.open[0] := n.open[1];
      n.open[1] := swap;
      for l: Line do
        swap := n.bit[0][l];
        n.bit[0][l] := n.bit[1][l];
        n.bit[1][l] := swap;
        swap := n.pending[0][l];
        n.pending[0][l] := n.pending[1][l];
        n.pending[1][l] := swap;
      end;
    end;
  end;
end;

ruleset c: Chiplet do

  rule "walk-start applied"
    slice[c].setup = RUNNING & slice[c].walk_starts > 0 & slice[c].walk = NO_WALK
    & !off_at_head(c) & (freezes(c) -> notice_running(c))
  ==>
  var q: Parity;
  begin
    alias s: slice[c] do
      q := s.epoch % 2;
      s.walk_starts := s.walk_starts - 1;
      if s.off_queued then
        s.off_behind := s.off_behind - 1;
      endif;
      if forced_walks[c] > 0 then
        assert !freezes(c) | !s.trusted[q]
          "filter off: fewer than two clear-all walks after the bit was cleared";
        forced_walks[c] := forced_walks[c] - 1;
      endif;
      s.froze := false;
      if freezes(c) then
        -- The freeze handshake completes before E moves on, and the
        -- requests behind the walk-start wait for it.
        s.clear_all := !s.trusted[q];
        notice[c].open[q] := false;
        s.froze := true;
        begin_walk(c);
      else
        s.clear_all := true;
        s.late := s.starting;
        begin_walk(c);
      endif;
    end;
  end;

  rule "late freeze"
    slice[c].walk = WALKING & slice[c].late & !slice[c].notice_down & notice_running(c)
  ==>
  begin
    notice[c].open[previous_epoch(slice[c].epoch) % 2] := false;
    slice[c].froze := true;
    slice[c].late := false;
  end;

  rule "walker"
    slice[c].walk = WALKING
  ==>
  var q: Parity;
      e: Epoch;
      drop: boolean;
  begin
    alias s: slice[c] do
      e := s.epoch;
      q := previous_epoch(e) % 2;
      for l: Line do
        if s.entry[l].valid & s.entry[l].version != e then
          drop := true;
          if s.entry[l].version = previous_epoch(e) then
            drop := s.clear_all | notice[c].bit[q][l];
          endif;
          if drop then
            s.entry[l].valid := false;
            undefine s.entry[l].version;
            undefine s.entry[l].value;
          else
            s.entry[l].version := e;
          endif;
        endif;
      end;
      if !s.notice_down & (s.froze | !CLEAR_ALL_FREEZES) then
        s.walk := CLEARING;
      else
        s.walk := NO_WALK;
      endif;
      s.clear_all := false;
      s.froze := false;
      s.late := false;
    end;
  end;

  rule "clear handshake"
    slice[c].walk = CLEARING & notice_running(c)
  ==>
  var q: Parity;
  begin
    q := previous_epoch(slice[c].epoch) % 2;
    for l: Line do
      notice[c].bit[q][l] := false;
    end;
    notice[c].open[q] := true;
    slice[c].trusted[q] := !(OFF_GATES_TRUST & slice[c].filter_off);
    slice[c].walk := NO_WALK;
  end;

end;

-- ----------------------------------------------------------------------------
-- FILTER_OFF and the notice link
-- ----------------------------------------------------------------------------

-- The system sends FILTER_OFF set when it owes one, and clear once the link
-- is good again. The packet waits behind the WALK_STARTs already queued.
ruleset c: Chiplet; v: boolean do

  rule "filter-off sent"
    FILTER_OFF_PACKETS & c >= LINKS_FIRST & c <= LINKS_LAST & !draining
    & slice[c].setup != IN_RESET & !slice[c].off_queued
    & (v -> owes_off[c])
    & (!v -> slice[c].filter_off & !link_faulty[c] & !owes_off[c])
  ==>
  begin
    slice[c].off_queued := true;
    slice[c].off_value := v;
    slice[c].off_behind := slice[c].walk_starts;
    if v then
      owes_off[c] := false;
    endif;
  end;

end;

ruleset c: Chiplet do

  rule "filter-off applied"
    off_at_head(c) & slice[c].setup != IN_RESET
    & (slice[c].walk = NO_WALK | (!OFF_WAITS_CLEAR & slice[c].walk = CLEARING))
  ==>
  begin
    alias s: slice[c] do
      s.filter_off := s.off_value;
      s.trusted[0] := false;
      s.trusted[1] := false;
      if !s.off_value then
        forced_walks[c] := 2;
      endif;
      s.off_queued := false;
      undefine s.off_value;
      undefine s.off_behind;
    end;
  end;

  -- Notices lost before FILTER_OFF takes effect are covered only if it
  -- comes ahead of the next WALK_START, so a fault owes one as well.
  rule "link fails"
    LINK_FAULTS & c >= LINKS_FIRST & c <= LINKS_LAST & !draining & !link_faulty[c]
  ==>
  begin
    link_faulty[c] := true;
    owes_off[c] := true;
  end;

  rule "link repaired"
    link_faulty[c] & !draining
  ==>
  begin
    link_faulty[c] := false;
  end;

end;

ruleset c: Chiplet; q: Parity; l: Line do

  rule "notice lost"
    notice[c].pending[q][l] & link_faulty[c]
  ==>
  begin
    notice[c].pending[q][l] := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

ruleset c: Chiplet do

  rule "notice reset asserted"
    NOTICE_RESETS & c >= RESETS_FIRST & c <= RESETS_LAST & !draining & resets_left > 0 & !notice[c].in_reset
  ==>
  begin
    resets_left := resets_left - 1;
    notice[c].in_reset := true;
    notice[c].clear_needed := true;
    notice[c].open[0] := false;
    notice[c].open[1] := false;
  end;

  rule "notice reset released"
    notice[c].in_reset
  ==>
  begin
    notice[c].in_reset := false;
  end;

  -- Both filters are cleared, then both are opened, each for its own parity.
  -- The clear starts only once the core side has seen the reset state, which
  -- the 64-row clear and a two-flop synchronizer guarantee in the hardware.
  rule "notice side reset clear"
    notice[c].clear_needed & !notice[c].in_reset & slice[c].notice_down
  ==>
  begin
    for q: Parity do
      for l: Line do
        notice[c].bit[q][l] := false;
      end;
      notice[c].open[q] := RESET_OPENS_BOTH;
    end;
    notice[c].clear_needed := false;
  end;

  rule "core sees notice reset"
    (notice[c].in_reset | notice[c].clear_needed) & !slice[c].notice_down
  ==>
  begin
    alias s: slice[c] do
      s.notice_down := true;
      s.trusted[0] := false;
      s.trusted[1] := false;
      switch s.walk
      case WALKING:
        s.clear_all := true;
        s.froze := false;
        s.late := s.late & s.starting;
      case CLEARING:
        s.walk := NO_WALK;
      else
      endswitch;
    end;
  end;

  rule "core sees notice running"
    !notice[c].in_reset & !notice[c].clear_needed & slice[c].notice_down
  ==>
  begin
    slice[c].notice_down := false;
    slice[c].starting := false;
  end;

  -- The epoch register returns to zero, which is any epoch relative to the
  -- system's.
  ruleset e: Epoch do
  rule "core reset asserted"
    CORE_RESETS & c >= RESETS_FIRST & c <= RESETS_LAST & !draining & resets_left > 0 & slice[c].setup != IN_RESET
    & core_reset_allowed(c)
  ==>
  begin
    resets_left := resets_left - 1;
    alias s: slice[c] do
      if !QUIESCED_RESET then
        assert !acked_write_in(s.out_memory) & !acked_write_in(s.out_slice)
          "core reset lost a remote write that its writer has had acknowledged";
        assert !remote_read_in(s.out_memory, c) & !remote_read_in(s.out_slice, c)
          "core reset lost a forwarded remote read, so its requester waits forever";
        for d: Chiplet do
          for i: Slot do
            if i < slice[d].out_slice.count then
              if slice[d].out_slice.slot[i].target = c & !slice[d].out_slice.slot[i].to_memory then
                assert slice[d].out_slice.slot[i].kind != WRITE
                  "fabric dropped a forwarded write in flight to a slice in reset";
                assert false
                  "fabric dropped a fill request in flight to a slice in reset";
              endif;
            endif;
          end;
        end;
      elsif !QUIESCE_INBOUND then
        -- The fabric drops READs in flight to the slice. Forwarded READs go
        -- with the cleared queues below, which stand for memory too.
        for d: Chiplet do
          drop_reads_to(slice[d].out_slice, c);
        end;
      endif;
      s.setup := IN_RESET;
      undefine s.epoch_config;
      s.epoch := e;
      for l: Line do
        s.entry[l].valid := false;
        undefine s.entry[l].version;
        undefine s.entry[l].value;
        last_write[c][l].valid := false;
        undefine last_write[c][l].value;
      end;
      for m: MissId do
        clear_miss(s.miss[m]);
      end;
      clear_fifo(s.out_slice);
      clear_fifo(s.out_memory);
      clear_fifo(fills[c]);
      s.walk_starts := 0;
      s.walk := NO_WALK;
      s.clear_all := false;
      s.froze := false;
      s.trusted[0] := false;
      s.trusted[1] := false;
      s.notice_down := false;
      s.late := false;
      s.starting := true;
      s.filter_off := false;
      s.off_queued := false;
      undefine s.off_value;
      undefine s.off_behind;
    end;
    owes_off[c] := SYSTEM_SENDS_OFF & link_faulty[c];
    forced_walks[c] := 0;
    notice[c].clear_needed := true;
    notice[c].open[0] := false;
    notice[c].open[1] := false;
  end;
  end;

  -- The system holds the reset until no reply to the slice's earlier
  -- requests remains, and the sweep outlasts the notice side's clear.
  rule "core reset released"
    slice[c].setup = IN_RESET & !reply_outstanding(c)
    & !(notice[c].clear_needed & !notice[c].in_reset)
  ==>
  begin
    slice[c].setup := NEED_OWN;
    slice[c].epoch_config := 0;
  end;

  rule "config own chiplet"
    slice[c].setup = NEED_OWN
  ==>
  begin
    slice[c].setup := NEED_EPOCH;
  end;

  rule "config epoch"
    slice[c].setup = NEED_EPOCH & slice[c].walk = NO_WALK
  ==>
  begin
    slice[c].epoch := slice[c].epoch_config;
    undefine slice[c].epoch_config;
    slice[c].setup := RUNNING;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "home copy current"
  forall l: Line do
    (slice[home(l)].setup != IN_RESET & usable(home(l), l))
      -> slice[home(l)].entry[l].value = home_value[l]
  end;

invariant "home copy and memory agree"
  forall l: Line do
    (slice[home(l)].setup != IN_RESET & usable(home(l), l) & !write_to_memory_pending(home(l), l))
      -> slice[home(l)].entry[l].value = memory[l]
  end;

invariant "open miss entry has its read or fill in flight"
  forall c: Chiplet do forall e: MissId do
    slice[c].miss[e].valid -> answer_in_flight(c, e)
  end end;

-- Once traffic stops, every request must complete. The verifier reports
-- a state with no enabled rule as a deadlock.
rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "quiescent"
  draining & quiet()
==>
begin
end;
