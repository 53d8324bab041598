-- ============================================================================
-- l2s_pipeline.m        Tag slot pipeline, cycle by cycle
-- ============================================================================

const
  WAYS              : 2;
  LINES             : 2;
  MISS_ENTRIES      : 2;
  WAITERS           : 2;
  QUEUE_DEPTH       : 2;
  RESPONSE_DEPTH    : 2;
  OUTSTANDING_LIMIT : 2;
  MAX_AGE           : 2;
  FALSE_POSITIVES   : false;
  FILTER_PATTERNS   : 4;
  HOME_LINE         : 0;
  REMOTE_OPS        : true;
  PARTIAL_WRITES    : true;
  WAY_DISABLES      : true;
  WALK_STARTS       : true;
  NOTICE_RESETS     : true;

  -- FILTER_OFF packets, sent only in answer to notice link faults
  FILTER_OFF_PACKETS : false;
  LINK_FAULTS        : false;

  -- Remote grants ahead of the south request at the head before it counts
  -- as starved; 0 leaves it unchecked.
  PACKET_WAIT_LIMIT  : 0;
  REQUEST_WAIT_LIMIT : 0;

  -- Variant switches. The values below are the specification; run.sh flips
  -- each one in turn and expects the recorded counterexample.
  PARTIAL_INTERLOCK   : true;
  COMPARE_IN_FLIGHT   : true;
  WALKER_INTERLOCK    : true;
  RESERVE_AT_T0       : true;
  FILL_SEES_WRITES    : true;
  WRITES_UNUSABLE     : true;
  PACKET_HOLDS_REMOTE : true;
  SOUTH_TURN          : true;
  OFF_GATES_TRUST     : true;

type
  Way     : 0..WAYS-1;
  Line    : 0..LINES-1;
  MissId  : 0..MISS_ENTRIES-1;
  Waiter  : 0..WAITERS-1;
  Age     : 0..MAX_AGE;
  Count   : 0..15;
  Stage   : 1..4;

  Version : enum { CURRENT, PREVIOUS, OLDER };

  Kind : enum { BUBBLE, READ, WRITE, PARTIAL, REMOTE_READ, REMOTE_WRITE,
                FILL, WALK_READ, WALK_WRITE, WALK_START, WAY_DISABLE, FILTER_OFF };

  Reader : record
    valid     : boolean;
    since     : Age;
    old_epoch : boolean;
  end;

  Op : record
    kind         : Kind;
    line         : Line;
    hit          : boolean;
    has_way      : boolean;
    way          : Way;
    usable       : boolean;
    matched      : boolean;
    deliver_only : boolean;
    reader       : Reader;
    base_stale   : boolean;
    entry        : MissId;
    waiter       : Waiter;
    install      : boolean;
    fill_age     : Age;
    fill_stale   : boolean;
  end;

  Tag : record
    valid   : boolean;
    line    : Line;
    version : Version;
  end;

  Data : record
    line  : Line;
    age   : Age;
    stale : boolean;
  end;

  Miss : record
    valid        : boolean;
    line         : Line;
    deliver_only : boolean;
    closed       : boolean;
    has_way      : boolean;
    way          : Way;
    waiters      : array[Waiter] of Reader;
    requested    : boolean;
    fill_age     : Age;
    fill_stale   : boolean;
  end;

  Staged : record
    valid   : boolean;
    offered : boolean;
    entry   : MissId;
    waiter  : Waiter;
    current : boolean;
    age     : Age;
    stale   : boolean;
  end;

  Request : record
    valid    : boolean;
    kind     : Kind;
    line     : Line;
    mask     : array[Way] of boolean;
    reported : array[Line] of boolean;
    written  : array[Line] of boolean;
    off      : boolean;
  end;

  WalkKind : enum { NO_WALK, EPOCH_WALK, DISABLE_WALK };

var
  tag        : array[Way] of Tag;
  data       : array[Way] of Data;
  miss       : array[MissId] of Miss;
  stage      : array[Stage] of Op;
  south      : Request;
  remote     : Request;
  staging    : Staged;
  disabled   : array[Way] of boolean;
  victim_rr  : Way;

  walk          : WalkKind;
  frozen        : boolean;
  walk_arrived  : boolean;
  walk_read     : boolean;
  walk_decided  : boolean;
  walked        : boolean;
  walker_keep   : array[Way] of boolean;
  walker_change : boolean;
  walker_probed : array[Way] of boolean;
  walker_entry  : array[Way] of Tag;
  walker_yield  : boolean;
  clear_all     : boolean;
  reported      : array[Line] of boolean;
  clear_pending : boolean;
  done_pending  : boolean;

  -- The filter of the current epoch, which the next walk probes, and that of
  -- the previous epoch, frozen by the last walk and opened by its clear. A
  -- filter has missed notices if the link was faulty since its freeze.
  filter_off       : boolean;
  trusted_current  : boolean;
  trusted_previous : boolean;
  missed_current   : boolean;
  missed_previous  : boolean;
  link_faulty      : boolean;
  owes_off         : boolean;

  out_slice    : 0..QUEUE_DEPTH;
  out_memory   : 0..QUEUE_DEPTH;
  out_response : 0..QUEUE_DEPTH;
  responses    : 0..RESPONSE_DEPTH;

  outstanding  : 0..OUTSTANDING_LIMIT;
  draining     : boolean;
  passed_over  : Count;
  south_turn   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_lookup(k: Kind): boolean;
begin
  return k = READ | k = WRITE | k = PARTIAL | k = REMOTE_READ | k = REMOTE_WRITE;
end;

function is_packet(k: Kind): boolean;
begin
  return k = WALK_START | k = WAY_DISABLE | k = FILTER_OFF;
end;

function is_write(k: Kind): boolean;
begin
  return k = WRITE | k = PARTIAL | k = REMOTE_WRITE;
end;

function older(a: Age): Age;
begin
  if a < MAX_AGE then
    return a + 1;
  endif;
  return MAX_AGE;
end;

procedure age_reader(var r: Reader);
begin
  if r.valid then
    r.since := older(r.since);
  endif;
end;

procedure new_reader(var r: Reader);
begin
  r.valid := true;
  r.since := 0;
  r.old_epoch := false;
end;

procedure clear_reader(var r: Reader);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_miss(var m: Miss);
begin
  undefine m;
  m.valid := false;
end;

-- Checker on every line returned or merged. Ages count the writes at the
-- slot since the copy was current; a reader counts the writes after it.
procedure check_data(line: Line; copy: Line; age: Age; stale: boolean; r: Reader);
begin
  assert copy = line "data of another line returned";
  assert age <= r.since "stale data: a write ordered before the access is missing";
  assert !stale | r.old_epoch "stale data: a line written elsewhere returned in the new epoch";
end;

-- A write granted at the slot makes every copy of its line one write older
-- and every access of the line already in flight one write earlier.
procedure note_write(l: Line);
begin
  for w: Way do
    if !isundefined(data[w].line) then
      if data[w].line = l then
        data[w].age := older(data[w].age);
      endif;
    endif;
  end;
  for m: MissId do
    if miss[m].valid then
      if miss[m].line = l then
        if miss[m].requested then
          miss[m].fill_age := older(miss[m].fill_age);
        endif;
        for i: Waiter do
          age_reader(miss[m].waiters[i]);
        end;
      endif;
    endif;
  end;
  if staging.valid then
    if miss[staging.entry].line = l then
      staging.age := older(staging.age);
    endif;
  endif;
  for s: Stage do
    if is_lookup(stage[s].kind) then
      if stage[s].line = l then
        age_reader(stage[s].reader);
      endif;
    elsif stage[s].kind = FILL then
      if stage[s].line = l then
        stage[s].fill_age := older(stage[s].fill_age);
      endif;
    endif;
  end;
end;

function usable(w: Way; l: Line): boolean;
begin
  if !tag[w].valid | disabled[w] then
    return false;
  endif;
  if tag[w].line != l then
    return false;
  endif;
  if tag[w].version = CURRENT then
    return true;
  endif;
  return tag[w].version = PREVIOUS & walk = EPOCH_WALK & frozen & !walked & !clear_all
         & !reported[l];
end;

-- A write updates an entry of the previous epoch whatever the probe says,
-- because the walk may still keep it.
function writable(w: Way; l: Line): boolean;
begin
  if !tag[w].valid | disabled[w] then
    return false;
  endif;
  if tag[w].line != l then
    return false;
  endif;
  return tag[w].version = CURRENT | tag[w].version = PREVIOUS;
end;

-- 0 none, 1 requests to other slices (vc 0), 2 requests to memory (vc 2)
function request_queue(k: Kind; l: Line): 0..2;
begin
  if k = READ | k = WRITE | k = PARTIAL then
    if l = HOME_LINE then
      return 2;
    endif;
    return 1;
  endif;
  if k = REMOTE_READ | k = REMOTE_WRITE then
    return 2;
  endif;
  return 0;
end;

function response_slots(k: Kind): Count;
begin
  if k = READ | k = WRITE | k = PARTIAL then
    return 1;
  endif;
  if k = FILL | k = FILTER_OFF then
    return 1;
  endif;
  return 0;
end;

-- Space is reserved at T0: free entries less the operations ahead that have
-- not yet enqueued. Requests enqueue at T2, responses and read data at T4.
-- At T0 it is not known whether a read will miss, so every read counts.
function room(k: Kind; l: Line): boolean;
var to_slice, to_memory, to_data, to_south: Count;
begin
  if !RESERVE_AT_T0 then
    return true;
  endif;
  to_slice := 0;
  to_memory := 0;
  to_data := 0;
  to_south := 0;
  for s: Stage do
    if s <= 2 then
      if request_queue(stage[s].kind, stage[s].line) = 1 then
        to_slice := to_slice + 1;
      elsif request_queue(stage[s].kind, stage[s].line) = 2 then
        to_memory := to_memory + 1;
      endif;
    endif;
    if stage[s].kind = REMOTE_READ then
      to_data := to_data + 1;
    endif;
    to_south := to_south + response_slots(stage[s].kind);
  end;
  if request_queue(k, l) = 1 then
    to_slice := to_slice + 1;
  elsif request_queue(k, l) = 2 then
    to_memory := to_memory + 1;
  endif;
  if k = REMOTE_READ then
    to_data := to_data + 1;
  endif;
  to_south := to_south + response_slots(k);
  if k = WALK_START then
    to_south := to_south + 1;
  endif;
  return out_slice + to_slice <= QUEUE_DEPTH & out_memory + to_memory <= QUEUE_DEPTH
         & out_response + to_data <= QUEUE_DEPTH & responses + to_south <= RESPONSE_DEPTH;
end;

function reads_ahead(l: Line): Count;
var n: Count;
begin
  n := 0;
  for s: Stage do
    if s <= 2 then
      if stage[s].kind = READ then
        if stage[s].line = l then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function writes_ahead(l: Line): boolean;
begin
  for s: Stage do
    if s <= 2 & is_write(stage[s].kind) then
      if stage[s].line = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function all_reads_ahead(): Count;
var n: Count;
begin
  n := 0;
  for s: Stage do
    if s <= 2 & stage[s].kind = READ then
      n := n + 1;
    endif;
  end;
  return n;
end;

function free_entries(): Count;
var n: Count;
begin
  n := 0;
  for m: MissId do
    if !miss[m].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function waiting_on(l: Line): Count;
var n: Count;
begin
  n := 0;
  for m: MissId do
    if miss[m].valid then
      if miss[m].line = l & !miss[m].deliver_only & !miss[m].closed then
        for i: Waiter do
          if miss[m].waiters[i].valid then
            n := n + 1;
          endif;
        end;
      endif;
    endif;
  end;
  return n;
end;

-- A read waits at the slot unless a miss entry stays free for it after the
-- reads ahead, and the entry it may join has room for one more id.
function read_can_go(l: Line): boolean;
begin
  return free_entries() > all_reads_ahead() & waiting_on(l) + reads_ahead(l) < WAITERS;
end;

-- The first probe of an epoch walk waits for the freeze acknowledge
function walker_wants(): boolean;
begin
  return walk != NO_WALK & walk_arrived & (!walk_read | walk_decided)
         & (walk_read | walk != EPOCH_WALK | frozen | clear_all);
end;

-- A partial write in T1 holds its set, and one in T2 leaves the slot to the
-- walker while the merged line takes the data access.
function partial_blocks(): boolean;
begin
  return stage[2].kind = PARTIAL | (PARTIAL_INTERLOCK & stage[1].kind = PARTIAL);
end;

function fill_can_go(): boolean;
begin
  if !staging.valid then
    return false;
  endif;
  if !staging.offered then
    return false;
  endif;
  if WALKER_INTERLOCK & walk_read & staging.waiter = 0 then
    return false;
  endif;
  return room(FILL, miss[staging.entry].line);
end;

-- A configuration packet at the head that waits for nothing but an empty
-- T1 and T2
function packet_ready(): boolean;
begin
  if !south.valid then
    return false;
  endif;
  if south.kind = WALK_START then
    return walk = NO_WALK & !clear_pending & !done_pending;
  endif;
  if south.kind = WAY_DISABLE then
    return walk = NO_WALK & !done_pending;
  endif;
  if south.kind = FILTER_OFF then
    return walk = NO_WALK & !clear_pending & !done_pending & room(FILTER_OFF, 0);
  endif;
  return false;
end;

-- Remote requests wait behind a packet that waits only for T1 and T2
function remote_can_go(): boolean;
begin
  if PACKET_HOLDS_REMOTE & packet_ready() then
    return false;
  endif;
  return remote.valid & room(remote.kind, remote.line);
end;

function south_can_go(): boolean;
begin
  if !south.valid then
    return false;
  endif;
  if is_packet(south.kind) then
    return stage[1].kind = BUBBLE & stage[2].kind = BUBBLE & packet_ready();
  endif;
  if south.kind = READ & !read_can_go(south.line) then
    return false;
  endif;
  return room(south.kind, south.line);
end;

function fill_requested(m: MissId): boolean;
begin
  return miss[m].valid & miss[m].requested;
end;

function pipeline_idle(): boolean;
begin
  for s: Stage do
    if stage[s].kind != BUBBLE then
      return false;
    endif;
  end;
  return true;
end;

function work_to_do(): boolean;
begin
  return !pipeline_idle() | south.valid | remote.valid | staging.valid | walker_wants();
end;

function quiet(): boolean;
begin
  for m: MissId do
    if miss[m].valid then
      return false;
    endif;
  end;
  return pipeline_idle() & !south.valid & !remote.valid & !staging.valid & walk = NO_WALK
         & !clear_pending & !done_pending & outstanding = 0 & responses = 0
         & out_slice = 0 & out_memory = 0 & out_response = 0;
end;

procedure end_walk();
begin
  if walk = EPOCH_WALK then
    clear_pending := true;
  endif;
  done_pending := true;
  walk := NO_WALK;
  frozen := false;
  walk_arrived := false;
  walk_read := false;
  walk_decided := false;
  walked := false;
  undefine walker_keep;
  undefine walker_change;
  undefine walker_probed;
  undefine walker_entry;
  clear_all := false;
  for l: Line do
    reported[l] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- T0: arbitration, tag read or write, miss-table compare
-- ----------------------------------------------------------------------------

-- The tag compare, version check, probe and victim choice are evaluated on
-- the rows read at T0 and the walked state of T0, which is what T2 sees.
procedure lookup(var o: Op);
var found, decided: boolean;
begin
  o.hit := false;
  o.usable := false;
  o.has_way := false;
  for w: Way do
    if !o.has_way & usable(w, o.line) then
      o.hit := true;
      o.usable := true;
      o.way := w;
      o.has_way := true;
    endif;
  end;
  if WRITES_UNUSABLE & is_write(o.kind) then
    for w: Way do
      if !o.has_way & writable(w, o.line) then
        o.hit := true;
        o.way := w;
        o.has_way := true;
      endif;
    end;
  endif;

  -- Victim: the way of a stale copy of the line, delivered only when that
  -- way is disabled, else the first enabled invalid way, else the
  -- round-robin pointer over enabled ways
  if !o.hit & o.kind = READ then
    decided := false;
    for w: Way do
      if !decided & tag[w].valid then
        if tag[w].line = o.line then
          decided := true;
          if !disabled[w] then
            o.way := w;
            o.has_way := true;
          endif;
        endif;
      endif;
    end;
    for w: Way do
      if !decided & !disabled[w] & !tag[w].valid then
        decided := true;
        o.way := w;
        o.has_way := true;
      endif;
    end;
    for i: Way do
      if !decided & !disabled[(victim_rr + i) % WAYS] then
        decided := true;
        o.way := (victim_rr + i) % WAYS;
        o.has_way := true;
        victim_rr := (o.way + 1) % WAYS;
      endif;
    end;
  endif;

  -- Outstanding-line compare: the open entries and the reads in T1 and T2
  found := false;
  for m: MissId do
    if miss[m].valid then
      if miss[m].line = o.line & !miss[m].deliver_only & !miss[m].closed then
        found := true;
      endif;
    endif;
  end;
  if COMPARE_IN_FLIGHT & reads_ahead(o.line) > 0 then
    found := true;
  endif;
  o.matched := found;
end;

procedure begin_epoch_walk(r: Request);
begin
  for w: Way do
    if tag[w].valid then
      if tag[w].version = CURRENT then
        tag[w].version := PREVIOUS;
      else
        tag[w].version := OLDER;
      endif;
    endif;
  end;

  -- Copies of lines written elsewhere in the ending epoch are now stale
  for w: Way do
    if !isundefined(data[w].line) then
      if r.written[data[w].line] then
        data[w].stale := true;
      endif;
    endif;
  end;
  for m: MissId do
    if miss[m].valid then
      miss[m].deliver_only := true;
      if miss[m].requested & r.written[miss[m].line] then
        miss[m].fill_stale := true;
      endif;
      for i: Waiter do
        if miss[m].waiters[i].valid then
          miss[m].waiters[i].old_epoch := true;
        endif;
      end;
    endif;
  end;
  if staging.valid then
    staging.current := false;
    if r.written[miss[staging.entry].line] then
      staging.stale := true;
    endif;
  endif;
  for s: Stage do
    if is_lookup(stage[s].kind) then
      stage[s].reader.old_epoch := true;
      if stage[s].kind = READ then
        stage[s].deliver_only := true;
      endif;
    elsif stage[s].kind = FILL then
      if r.written[stage[s].line] then
        stage[s].fill_stale := true;
      endif;
    endif;
  end;

  -- The walk freezes the filter of the ending epoch and probes it, and the
  -- other filter takes the new epoch. The bit is not read here.
  clear_all := !trusted_current;
  trusted_current := trusted_previous;
  trusted_previous := false;
  missed_current := missed_previous;
  missed_previous := link_faulty;

  walk := EPOCH_WALK;
  frozen := false;
  walk_arrived := false;
  walk_read := false;
  walk_decided := false;
  walked := false;
  reported := r.reported;
end;

-- Configuration packets take effect in the cycle after their slot
procedure apply_config();
begin
  switch stage[1].kind
  case WALK_START:
    begin_epoch_walk(south);
  case WAY_DISABLE:
    disabled := south.mask;
    walk := DISABLE_WALK;
    walk_arrived := false;
    walk_read := false;
    walk_decided := false;
    walked := false;
  else
    filter_off := south.off;
    trusted_current := false;
    trusted_previous := false;
  endswitch;
  undefine south;
  south.valid := false;
end;

-- One channel-2 place left after the reservations of T1 and T2
function last_memory_place(): boolean;
var n: Count;
begin
  n := out_memory + 1;
  for s: Stage do
    if s <= 2 & request_queue(stage[s].kind, stage[s].line) = 2 then
      n := n + 1;
    endif;
  end;
  return n = QUEUE_DEPTH;
end;

-- Starvation check, on every remote grant. A packet counts the grants made
-- while it waits only for T1 and T2 to empty, since each keeps one of them
-- busy. A south request counts those that take the last channel-2 place
-- that it needs.
procedure note_passed_over();
begin
  if packet_ready() then
    if PACKET_WAIT_LIMIT > 0 then
      passed_over := passed_over + 1;
      assert passed_over <= PACKET_WAIT_LIMIT
        "starved: a configuration packet waiting for an empty pipeline lost the slot to remote requests";
    endif;
  elsif REQUEST_WAIT_LIMIT > 0 & south_can_go() then
    if request_queue(south.kind, south.line) = 2 & last_memory_place() then
      passed_over := passed_over + 1;
      assert passed_over <= REQUEST_WAIT_LIMIT
        "starved: a south request lost the last channel-2 place to remote requests";
    endif;
  endif;
end;

procedure grant(var o: Op);
var yield, blocked, others, south_first: boolean;
begin
  undefine o;
  o.kind := BUBBLE;
  yield := walker_yield;
  walker_yield := false;

  if is_packet(stage[1].kind) then
    apply_config();
    return;
  endif;

  blocked := partial_blocks();
  others := !blocked & (fill_can_go() | remote_can_go() | south_can_go());

  -- Walker, every other slot while requests wait
  if walker_wants() & !yield then
    walker_yield := others;
    if !walk_read then
      o.kind := WALK_READ;
      walk_read := true;
      walker_change := false;
      walker_entry := tag;
      for w: Way do
        walker_keep[w] := tag[w].valid;
        walker_probed[w] := false;
        if tag[w].valid then
          if disabled[w] then
            walker_keep[w] := false;
          elsif walk = EPOCH_WALK & tag[w].version != CURRENT then
            walker_keep[w] := tag[w].version = PREVIOUS & !clear_all & !reported[tag[w].line];
            walker_probed[w] := walker_keep[w];
          endif;
          walker_change := walker_change | !walker_keep[w] | tag[w].version != CURRENT;
        endif;
      end;
    else
      o.kind := WALK_WRITE;
      for w: Way do
        -- A walk that turned clear-all since the read drops what it kept
        -- on the probe, as every inline probe now does.
        if clear_all & walker_probed[w] then
          walker_keep[w] := false;
        endif;
        -- Each changed way is written whole from the entry read earlier
        if walker_entry[w].valid then
          if !walker_keep[w] then
            undefine tag[w];
            tag[w].valid := false;
          elsif walker_entry[w].version != CURRENT then
            tag[w] := walker_entry[w];
            tag[w].version := CURRENT;
          endif;
        endif;
      end;
      end_walk();
    endif;
    return;
  endif;

  if blocked then
    return;
  endif;

  -- Fill slot: the first installs the tag now and its data at T2, and
  -- every slot answers one waiting id
  if fill_can_go() then
    o.kind := FILL;
    o.entry := staging.entry;
    o.waiter := staging.waiter;
    alias m: miss[staging.entry] do
      if !m.valid then
        error "fill for an idle miss entry";
      endif;
      o.line := m.line;
      o.fill_age := staging.age;
      o.fill_stale := staging.stale;
      o.has_way := m.has_way;
      if m.has_way then
        o.way := m.way;
      endif;
      o.install := staging.waiter = 0 & !m.deliver_only & staging.current & m.has_way;
      if o.install then
        o.install := !disabled[m.way];
      endif;
      -- A write to the line in T1 or T2 has not yet marked the entry
      if FILL_SEES_WRITES & writes_ahead(m.line) then
        o.install := false;
      endif;
    end;
    if o.install then
      tag[o.way].valid := true;
      tag[o.way].line := o.line;
      tag[o.way].version := CURRENT;
    endif;
    staging.offered := false;
    return;
  endif;

  -- Remote request for a home line, unless the south request has its turn
  south_first := south_turn & south_can_go();
  if remote_can_go() & !south_first then
    note_passed_over();
    if south_can_go() then
      south_turn := SOUTH_TURN;
    endif;
    o.kind := remote.kind;
    o.line := remote.line;
    new_reader(o.reader);
    o.deliver_only := false;
    lookup(o);
    undefine remote;
    remote.valid := false;
    if is_write(o.kind) then
      note_write(o.line);
      o.reader.since := 0;
    endif;
    return;
  endif;

  -- South request or config packet, in order
  if south_can_go() then
    passed_over := 0;
    south_turn := false;
    o.kind := south.kind;
    if is_packet(o.kind) then
      return;
    endif;
    o.line := south.line;
    new_reader(o.reader);
    o.deliver_only := false;
    lookup(o);
    if is_write(o.kind) then
      note_write(o.line);
      o.reader.since := 0;
    endif;
    undefine south;
    south.valid := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- T2: compare result applied, data access, miss table, request enqueue
-- ----------------------------------------------------------------------------

procedure enqueue_request(k: Kind; l: Line);
begin
  if request_queue(k, l) = 1 then
    assert out_slice < QUEUE_DEPTH "outbound request queue overflow";
    out_slice := out_slice + 1;
  else
    assert out_memory < QUEUE_DEPTH "outbound memory queue overflow";
    out_memory := out_memory + 1;
  endif;
end;

procedure mark_outstanding(l: Line);
begin
  for m: MissId do
    if miss[m].valid then
      if miss[m].line = l then
        miss[m].deliver_only := true;
      endif;
    endif;
  end;
end;

procedure read_miss(var o: Op);
var joined, placed: boolean;
begin
  joined := false;
  if o.matched then
    for m: MissId do
      if !joined & miss[m].valid then
        if miss[m].line = o.line & !miss[m].deliver_only & !miss[m].closed then
          for i: Waiter do
            if !joined & !miss[m].waiters[i].valid then
              miss[m].waiters[i] := o.reader;
              joined := true;
            endif;
          end;
          assert joined "waiting ids of a miss entry overflow";
        endif;
      endif;
    end;
  endif;
  if !joined then
    placed := false;
    for m: MissId do
      if !placed & !miss[m].valid then
        placed := true;
        miss[m].valid := true;
        miss[m].line := o.line;
        miss[m].deliver_only := o.deliver_only | !o.has_way;
        miss[m].closed := false;
        miss[m].has_way := o.has_way;
        if o.has_way then
          miss[m].way := o.way;
        endif;
        for i: Waiter do
          clear_reader(miss[m].waiters[i]);
        end;
        miss[m].waiters[0] := o.reader;
        miss[m].requested := true;
        miss[m].fill_age := o.reader.since;
        miss[m].fill_stale := false;
      endif;
    end;
    assert placed "miss table overflow";
    enqueue_request(o.kind, o.line);
  endif;
end;

procedure stage_two(var o: Op);
var merged: Reader;
begin
  switch o.kind
  case READ, REMOTE_READ:
    if o.hit then
      check_data(o.line, data[o.way].line, data[o.way].age, data[o.way].stale, o.reader);
    elsif o.kind = READ then
      read_miss(o);
    else
      enqueue_request(o.kind, o.line);
    endif;
  case WRITE, PARTIAL, REMOTE_WRITE:
    if o.matched then
      mark_outstanding(o.line);
    endif;
    enqueue_request(o.kind, o.line);
    if o.hit then
      if o.kind = PARTIAL then
        -- The merge reads the line as it was before this write. An entry
        -- that is written but not usable is either kept by the walk, and
        -- then current, or dropped by it.
        merged := o.reader;
        merged.since := older(merged.since);
        if o.usable then
          check_data(o.line, data[o.way].line, data[o.way].age, data[o.way].stale, merged);
        endif;
        o.base_stale := data[o.way].stale;
      else
        data[o.way].line := o.line;
        data[o.way].age := o.reader.since;
        data[o.way].stale := false;
      endif;
    endif;
  case FILL:
    if o.install then
      data[o.way].line := o.line;
      data[o.way].age := o.fill_age;
      data[o.way].stale := o.fill_stale;
    endif;
    -- The first slot closes the entry, and the count of waiting ids decides
    -- whether another slot follows
    alias m: miss[o.entry] do
      m.closed := true;
      assert m.waiters[o.waiter].valid "fill slot without a waiting id";
      check_data(o.line, o.line, o.fill_age, o.fill_stale, m.waiters[o.waiter]);
      if o.waiter + 1 < WAITERS then
        if m.waiters[o.waiter + 1].valid then
          staging.waiter := o.waiter + 1;
          staging.offered := true;
          return;
        endif;
      endif;
      clear_miss(m);
    end;
    undefine staging;
    staging.valid := false;
  case WALK_READ:
    walk_decided := true;
    -- Sets that change nothing are not written
    if !walker_change then
      end_walk();
    endif;
  else
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- T4: responses, read data, merged write-back
-- ----------------------------------------------------------------------------

procedure respond(n: Count);
begin
  assert responses + n <= RESPONSE_DEPTH "south response queue overflow";
  responses := responses + n;
  assert outstanding >= n "response without a request";
  outstanding := outstanding - n;
end;

procedure stage_four(o: Op);
begin
  switch o.kind
  case READ:
    if o.hit then
      respond(1);
    endif;
  case WRITE:
    respond(1);
  case PARTIAL:
    if o.hit then
      data[o.way].line := o.line;
      data[o.way].age := o.reader.since;
      data[o.way].stale := o.base_stale;
    endif;
    respond(1);
  case REMOTE_READ:
    if o.hit then
      assert out_response < QUEUE_DEPTH "outbound read data queue overflow";
      out_response := out_response + 1;
    endif;
  case FILL, FILTER_OFF:
    respond(1);
  else
  endswitch;
end;

-- The data of an invalid way is kept only while an operation in flight
-- still refers to the way. This is a checker reduction, not a design rule.
procedure forget_dead_data();
var used: boolean;
begin
  for w: Way do
    if !tag[w].valid then
      used := false;
      for s: Stage do
        if stage[s].kind != BUBBLE then
          if !isundefined(stage[s].has_way) then
            if stage[s].has_way then
              if stage[s].way = w then
                used := true;
              endif;
            endif;
          endif;
        endif;
      end;
      if !used then
        undefine data[w];
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "after reset sweep"
begin
  undefine tag;
  undefine data;
  undefine miss;
  undefine stage;
  undefine south;
  undefine remote;
  undefine staging;
  undefine walker_keep;
  undefine walker_change;
  undefine walker_probed;
  undefine walker_entry;
  for w: Way do
    tag[w].valid := false;
    disabled[w] := false;
  end;
  for m: MissId do
    miss[m].valid := false;
  end;
  for s: Stage do
    stage[s].kind := BUBBLE;
  end;
  south.valid := false;
  remote.valid := false;
  staging.valid := false;
  victim_rr := 0;
  walk := NO_WALK;
  frozen := false;
  walk_arrived := false;
  walk_read := false;
  walk_decided := false;
  walked := false;
  walker_yield := false;
  clear_all := false;
  for l: Line do
    reported[l] := false;
  end;
  clear_pending := false;
  done_pending := false;
  filter_off := false;
  trusted_current := true;
  trusted_previous := true;
  missed_current := false;
  missed_previous := false;
  link_faulty := false;
  owes_off := false;
  out_slice := 0;
  out_memory := 0;
  out_response := 0;
  responses := 0;
  outstanding := 0;
  draining := false;
  passed_over := 0;
  south_turn := false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

rule "clock"
  work_to_do()
==>
var granted: Op;
    four: Op;
begin
  grant(granted);
  stage_two(stage[2]);
  four := stage[4];
  stage_four(four);
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := granted;
  forget_dead_data();
end;

-- ----------------------------------------------------------------------------
-- Ports and the rest of the system
-- ----------------------------------------------------------------------------

ruleset l: Line; k: Kind do
  rule "south request"
    !draining & !south.valid & outstanding < OUTSTANDING_LIMIT
    & (k = READ | k = WRITE | (k = PARTIAL & PARTIAL_WRITES))
  ==>
  begin
    undefine south;
    south.valid := true;
    south.kind := k;
    south.line := l;
    outstanding := outstanding + 1;
  end;
end;

-- Lines of a pattern: bit l of the number stands for line l
function in_pattern(pattern: 0..7; l: Line): boolean;
var bit: 0..8;
begin
  bit := 1;
  for k: Line do
    if k < l then
      bit := bit * 2;
    endif;
  end;
  return (pattern / bit) % 2 = 1;
end;

function within(part: 0..7; whole: 0..7): boolean;
begin
  for l: Line do
    if in_pattern(part, l) & !in_pattern(whole, l) then
      return false;
    endif;
  end;
  return true;
end;

-- The walk-start carries the lines written elsewhere in the ending epoch.
-- The frozen filter reports those lines, or every line with false positives,
-- less the lost ones when it has missed notices. The system sends no
-- WALK_START while it owes a FILTER_OFF.
ruleset written: 0..7; extra: boolean; lost: 0..7 do
  rule "walk-start packet"
    WALK_STARTS & !draining & !south.valid & outstanding < OUTSTANDING_LIMIT & !owes_off
    & written < FILTER_PATTERNS & (FALSE_POSITIVES | !extra)
    & lost < FILTER_PATTERNS & within(lost, written) & (lost = 0 | missed_current)
  ==>
  begin
    undefine south;
    south.valid := true;
    south.kind := WALK_START;
    for l: Line do
      south.written[l] := in_pattern(written, l);
      south.reported[l] := (south.written[l] & !in_pattern(lost, l)) | extra;
    end;
    outstanding := outstanding + 1;
  end;
end;

-- FILTER_OFF set is sent when the system owes one, and clear once the link
-- is good again.
ruleset off: boolean do
  rule "filter-off packet"
    FILTER_OFF_PACKETS & !draining & !south.valid & outstanding < OUTSTANDING_LIMIT
    & (off -> owes_off) & (!off -> filter_off & !link_faulty & !owes_off)
  ==>
  begin
    undefine south;
    south.valid := true;
    south.kind := FILTER_OFF;
    south.off := off;
    outstanding := outstanding + 1;
    if off then
      owes_off := false;
    endif;
  end;
end;

rule "link fails"
  LINK_FAULTS & !draining & !link_faulty
==>
begin
  link_faulty := true;
  missed_current := true;
  missed_previous := true;
  owes_off := true;
end;

rule "link repaired"
  link_faulty & !draining
==>
begin
  link_faulty := false;
end;

ruleset mask0: boolean; mask1: boolean do
  rule "way-disable packet"
    WAY_DISABLES & !draining & !south.valid & outstanding < OUTSTANDING_LIMIT
  ==>
  begin
    undefine south;
    south.valid := true;
    south.kind := WAY_DISABLE;
    south.mask[0] := mask0;
    south.mask[1] := mask1;
    outstanding := outstanding + 1;
  end;
end;

ruleset k: Kind do
  rule "remote request"
    REMOTE_OPS & !draining & !remote.valid & (k = REMOTE_READ | k = REMOTE_WRITE)
  ==>
  begin
    undefine remote;
    remote.valid := true;
    remote.kind := k;
    remote.line := HOME_LINE;
  end;
end;

-- A fill may carry any version; only one equal to E installs.
ruleset m: MissId; current: boolean do
  rule "fill arrives"
    miss[m].valid & !staging.valid & fill_requested(m)
  ==>
  begin
    staging.valid := true;
    staging.offered := true;
    staging.entry := m;
    staging.waiter := 0;
    staging.current := current;
    staging.age := miss[m].fill_age;
    staging.stale := miss[m].fill_stale;
    miss[m].requested := false;
    undefine miss[m].fill_age;
    undefine miss[m].fill_stale;
  end;
end;

-- The set under study is one of many: the walker reaches it after any
-- number of slots spent on the others.
rule "walker reaches the set"
  walk != NO_WALK & !walk_arrived
==>
begin
  walk_arrived := true;
end;

rule "freeze acknowledged"
  walk = EPOCH_WALK & !frozen & !clear_all
==>
begin
  frozen := true;
end;

rule "notice reset seen"
  NOTICE_RESETS & walk = EPOCH_WALK & !clear_all & !draining
==>
begin
  clear_all := true;
end;

rule "clear handshake done"
  clear_pending
==>
begin
  clear_pending := false;
  trusted_previous := !(OFF_GATES_TRUST & filter_off);
end;

-- DONE takes a response entry only when one is free beyond those reserved
-- by the operations in flight.
rule "walk done response"
  done_pending & room(WALK_START, 0)
==>
begin
  done_pending := false;
  respond(1);
end;

rule "crossbar takes a response"
  responses > 0
==>
begin
  responses := responses - 1;
end;

rule "fabric takes a request"
  out_slice > 0
==>
begin
  out_slice := out_slice - 1;
end;

rule "fabric takes a memory request"
  out_memory > 0
==>
begin
  out_memory := out_memory - 1;
end;

rule "fabric takes read data"
  out_response > 0
==>
begin
  out_response := out_response - 1;
end;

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
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no two valid entries with one tag"
  forall a: Way do forall b: Way do
    (a < b & tag[a].valid & tag[b].valid) -> tag[a].line != tag[b].line
  end end;

invariant "no valid entry in a disabled way after its clear walk"
  walk = NO_WALK -> forall w: Way do disabled[w] -> !tag[w].valid end;

invariant "no entry of an older epoch outside a walk"
  walk = NO_WALK -> forall w: Way do tag[w].valid -> tag[w].version = CURRENT end;
