const
  -- SIZES
  SLOT_COUNT : 2;
  ENTRY_COUNT : 2;
  LINE_COUNT : 2;        -- both lines map to one set of one bank
  WAY_COUNT : 2;
  BYTE_COUNT : 1;
  ENABLE_CODES : 1;      -- every nonzero mask of BYTE_COUNT bits
  EGRESS_DEPTH : 2;      -- fabric credits
  NOTICE_DEPTH : 2;      -- notice credits granted to the device

  -- FIXES
  -- Each switch is true for the specified behaviour. Setting one false
  -- restores the fault that the fix removed, so the checker shows its trace.
  FIX_WINDOW : true;             -- 9-bit sequence number with a stall zone
  CLEAR_PASSING : 2;             -- 0 none, 1 past an allocate at the head only, 2 past every notice
  FIX_MATCH_UNTIL_GRANT : true;  -- an entry matches until its commit read is granted
  FIX_CLEAR_TAG : true;          -- a clear writes only if the way holds its tag
  FIX_NOTICE_CREDIT : true;      -- a notice credit returns only after the notice is written
  FIX_CREDIT_HOLD_BACK : true;   -- and after the egress writes in flight at that write
  FIX_FILL_ACK : true;           -- the device delays the acknowledge of a line being filled
  FIX_ACK_INDEPENDENT : true;    -- acknowledges never wait for the notices
  FIX_RELEASE_PAUSE : true;      -- nothing is released while the allocate at the head waits
  FIX_WAIT_OLD_ONLY : true;      -- the wait leaves out entries made with the allocate at the head
  FIX_HOLD_INVALIDATION : true;  -- entries made in the window hold their invalidation
  FIX_HOLD_PAST_POP : true;      -- the window lasts from the write until the credit is out
  FIX_NO_READ_AFTER_INV : true;  -- no read after an invalidation that came after the credit
  FIX_CLEAR_BEFORE_NOTICE : true; -- a notice waits for the clears of its set requested before it

  -- CHECKER BOUNDS
  NOTED_LIMIT : 2;               -- one queued clear for each entry

  -- DEVICE CHOICE
  -- True makes the device hold an acknowledge from its allocate notice on,
  -- not from its fill read. That deadlocks against a waiting allocate.
  DEFER_ACK_FROM_NOTICE : false;

  SEQ_RANGE : (FIX_WINDOW ? 4 : 2) * SLOT_COUNT;
  LAP_COUNT : SEQ_RANGE / SLOT_COUNT;
  QUEUE_DEPTH : NOTICE_DEPTH + ENTRY_COUNT;

type
  seq_t : 0..SEQ_RANGE-1;
  distance_t : 0..SEQ_RANGE-1;
  slot_t : 0..SLOT_COUNT-1;
  lap_t : 0..LAP_COUNT-1;
  entry_t : 0..ENTRY_COUNT-1;
  line_t : scalarset(LINE_COUNT);
  way_t : 0..WAY_COUNT-1;
  byte_t : 0..BYTE_COUNT-1;
  flags_t : array [byte_t] of boolean;
  credit_t : 0..EGRESS_DEPTH;
  fifo_count_t : 0..EGRESS_DEPTH;
  fifo_index_t : 0..EGRESS_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH-1;
  inv_count_t : 0..ENTRY_COUNT;
  inv_index_t : 0..ENTRY_COUNT-1;
  notice_count_t : 0..NOTICE_DEPTH;
  notice_index_t : 0..NOTICE_DEPTH-1;

  -- LINK LAYER
  link_t : record
    low : seq_t;                                 -- oldest store not yet presented
    ahead : array [slot_t] of boolean;           -- low + i already presented
    newest : seq_t;                              -- newest store presented
    started : boolean;                           -- newest is defined
    presenting : boolean;
    seq : seq_t;
    line : line_t;
    enables : flags_t;
    replay : boolean;
  end;

  -- SLOT TABLE
  slot_state_t : enum { SLOT_FREE, SLOT_READY, SLOT_HELD };
  slot_rec_t : record
    state : slot_state_t;
    lap : lap_t;
    line : line_t;
    enables : flags_t;
  end;

  -- PENDING TABLE
  -- youngest[b] is a checker flag: the byte holds the data of the youngest
  -- released store to that line and byte.
  entry_rec_t : record
    busy : boolean;
    line : line_t;
    slot : slot_t;
    first : seq_t;
    last : seq_t;
    enables : flags_t;
    youngest : flags_t;
    way : way_t;
    sent : boolean;
    acked : boolean;
    cleared : boolean;
    granted : boolean;
    deferred_head : boolean;    -- invalidation held for the allocate at the head
    deferred_credit : boolean;  -- invalidation held until no notice credit is owed
  end;

  -- WRITES BETWEEN LOOKUP AND EGRESS
  write_rec_t : record
    line : line_t;
    enables : flags_t;
    youngest : flags_t;
    first : seq_t;
    last : seq_t;
    commit : boolean;
    entry : entry_t;
  end;

  -- FILTER BANK
  filter_way_t : record
    valid : boolean;
    line : line_t;
  end;
  request_kind_t : enum { REQ_ALLOCATE, REQ_EVICT, REQ_CLEAR };
  request_t : record
    kind : request_kind_t;
    line : line_t;
    way : way_t;
    entry : entry_t;
  end;

  -- DEVICE
  device_state_t : enum { DEV_INVALID, DEV_ALLOCATING, DEV_CREDITED, DEV_FILLING, DEV_VALID };
  device_way_t : record
    state : device_state_t;
    line : line_t;
    fresh : boolean;                       -- copy equals the fabric's line
    drop : boolean;                        -- an invalidation came during the fill
    deferred : array [entry_t] of boolean; -- acknowledges held until the fill returns
  end;
  inv_rec_t : record
    line : line_t;
    tag : entry_t;
  end;
  notice_rec_t : record
    allocate : boolean;
    line : line_t;
    way : way_t;
    written : boolean;
    writes_ahead : fifo_count_t;     -- egress writes to leave before the credit
  end;

var
  link : link_t;
  head : seq_t;
  slots : array [slot_t] of slot_rec_t;
  entries : array [entry_t] of entry_rec_t;
  credits : credit_t;
  writes : array [fifo_index_t] of write_rec_t;
  write_count : fifo_count_t;
  filter : array [way_t] of filter_way_t;
  queue : array [queue_index_t] of request_t;
  queue_count : queue_count_t;
  device : array [way_t] of device_way_t;
  invs : array [inv_index_t] of inv_rec_t;
  inv_count : inv_count_t;
  acks : array [inv_index_t] of entry_t;
  ack_count : inv_count_t;
  notices : array [notice_index_t] of notice_rec_t;  -- device notices awaiting credit
  notice_count : notice_count_t;
  memory_current : array [line_t] of flags_t;        -- checker: fabric holds the youngest bytes

-- SEQUENCE ARITHMETIC
function distance(start : seq_t; finish : seq_t) : distance_t;
begin
  return (finish + SEQ_RANGE - start) % SEQ_RANGE;
end;

function add(s : seq_t; n : distance_t) : seq_t;
begin
  return (s + n) % SEQ_RANGE;
end;

function older(a : seq_t; b : seq_t) : boolean;
begin
  return distance(a, b) > 0 & distance(a, b) < SEQ_RANGE / 2;
end;

function enable_bit(code : 0..ENABLE_CODES; b : byte_t) : boolean;
  var rest : 0..ENABLE_CODES;
begin
  rest := code;
  for k : byte_t do
    if k < b then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

-- LINE STATE
function line_busy(x : line_t) : boolean;
begin
  return (exists i : fifo_index_t do i < write_count & writes[i].line = x end)
       | (exists e : entry_t do entries[e].busy & entries[e].line = x end);
end;

function matching_entry(x : line_t; e : entry_t) : boolean;
begin
  if !entries[e].busy | entries[e].line != x | entries[e].granted then
    return false;
  endif;
  if !FIX_MATCH_UNTIL_GRANT & entries[e].acked then
    return false;
  endif;
  return true;
end;

-- ALLOCATE WAIT
function first_notice(n : queue_index_t) : boolean;
begin
  return n < queue_count & queue[n].kind != REQ_CLEAR
         & !(exists k : queue_index_t do k < n & queue[k].kind != REQ_CLEAR end);
end;

-- Every line is in the one filter set, and clears leave the queue as they
-- start. The clears a notice noted when it was queued are therefore exactly
-- the clears still queued ahead of it.
function noted_clears(n : queue_index_t) : queue_count_t;
  var count : queue_count_t;
begin
  count := 0;
  for k : queue_index_t do
    if FIX_CLEAR_BEFORE_NOTICE & k < n & queue[k].kind = REQ_CLEAR then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function noted_waiting() : boolean;
begin
  return exists f : queue_index_t do first_notice(f) & noted_clears(f) > 0 end;
end;

function ahead_of_notices(n : queue_index_t) : boolean;
begin
  return !(exists k : queue_index_t do k < n & queue[k].kind != REQ_CLEAR end);
end;

function allocate_head(x : line_t) : boolean;
begin
  return exists n : queue_index_t do
    first_notice(n) & queue[n].kind = REQ_ALLOCATE & queue[n].line = x end;
end;

function allocate_waiting() : boolean;
begin
  return exists n : queue_index_t do
    first_notice(n) & queue[n].kind = REQ_ALLOCATE
    & exists e : entry_t do
        entries[e].busy & entries[e].line = queue[n].line
        & (!entries[e].deferred_head | !FIX_WAIT_OLD_ONLY) end end;
end;

function credit_owed() : boolean;
begin
  return exists i : notice_index_t do i < notice_count & notices[i].written end;
end;

function allocate_credit_owed(x : line_t) : boolean;
begin
  return exists i : notice_index_t do
    i < notice_count & notices[i].written & notices[i].allocate & notices[i].line = x end;
end;

-- QUEUE ROUTINES
procedure remove_request(n : queue_index_t);
begin
  for i : queue_index_t do
    if i >= n & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_request(kind : request_kind_t; x : line_t; w : way_t; e : entry_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].line := x;
  queue[queue_count].way := w;
  if kind = REQ_CLEAR then
    queue[queue_count].entry := e;
  endif;
  queue_count := queue_count + 1;
end;

procedure return_notice_credit(way : way_t);
begin
  assert notice_count > 0 "notice credit without a notice";
  assert notices[0].way = way "notice credit out of order";
  if notices[0].allocate then
    alias d : device[notices[0].way] do
      assert d.state = DEV_ALLOCATING "allocate credit for a way not allocating";
      d.state := DEV_CREDITED;
    end;
  endif;
  for i : notice_index_t do
    if i + 1 < notice_count then
      notices[i] := notices[i + 1];
    endif;
  endfor;
  notice_count := notice_count - 1;
  undefine notices[notice_count];
end;

-- Notices are written in arrival order, so the first one not yet written is
-- this one.
procedure notice_written(way : way_t);
  var done : boolean;
begin
  done := false;
  for i : notice_index_t do
    if !done & i < notice_count & !notices[i].written then
      assert notices[i].way = way "notice written out of order";
      notices[i].written := true;
      notices[i].writes_ahead := FIX_CREDIT_HOLD_BACK ? write_count : 0;
      done := true;
    endif;
  endfor;
  assert done "notice written without a notice";
end;

-- NEWER DATA MAKES OLDER COPIES STALE
procedure supersede(x : line_t; enables : flags_t);
begin
  for b : byte_t do
    if enables[b] then
      memory_current[x][b] := false;
      for i : fifo_index_t do
        if i < write_count & writes[i].line = x & writes[i].enables[b] then
          writes[i].youngest[b] := false;
        endif;
      endfor;
      for e : entry_t do
        if entries[e].busy & entries[e].line = x & entries[e].enables[b] then
          entries[e].youngest[b] := false;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure clear_slot(s : slot_t);
begin
  slots[s].state := SLOT_FREE;
  undefine slots[s].lap;
  undefine slots[s].line;
  undefine slots[s].enables;
end;

procedure push_write(x : line_t; enables : flags_t; youngest : flags_t;
                     first : seq_t; last : seq_t; commit : boolean; e : entry_t);
begin
  assert write_count < EGRESS_DEPTH "egress write without a credit";
  writes[write_count].line := x;
  writes[write_count].enables := enables;
  writes[write_count].youngest := youngest;
  writes[write_count].first := first;
  writes[write_count].last := last;
  writes[write_count].commit := commit;
  if commit then
    writes[write_count].entry := e;
  endif;
  write_count := write_count + 1;
end;

-- INVALIDATIONS
function held(e : entry_t) : boolean;
begin
  return FIX_HOLD_INVALIDATION & (entries[e].deferred_head | entries[e].deferred_credit);
end;

procedure send_invalidation(e : entry_t);
begin
  assert inv_count < ENTRY_COUNT "invalidation without a credit";
  entries[e].sent := true;
  invs[inv_count].line := entries[e].line;
  invs[inv_count].tag := e;
  inv_count := inv_count + 1;
end;

procedure send_released();
begin
  for e : entry_t do
    if entries[e].busy & entries[e].deferred_credit & !credit_owed() then
      entries[e].deferred_credit := false;
    endif;
    if entries[e].busy & !entries[e].sent & !held(e) then
      send_invalidation(e);
    endif;
  endfor;
end;

-- LINK PRESENTS A NEW STORE
-- Store n is presented only after every store up to n - SLOT_COUNT.
ruleset i : slot_t; x : line_t; enables_code : 1..ENABLE_CODES do
  rule "link presents a new store"
    !link.presenting & !link.ahead[i]
  ==>
    var n : seq_t;
  begin
    n := add(link.low, i);
    link.presenting := true;
    link.seq := n;
    link.line := x;
    for b : byte_t do
      link.enables[b] := enable_bit(enables_code, b);
    endfor;
    link.replay := false;
    link.ahead[i] := true;
    if !link.started | older(link.newest, n) then
      link.newest := n;
      link.started := true;
    endif;
    while link.ahead[0] do
      for k : slot_t do
        if k + 1 < SLOT_COUNT then
          link.ahead[k] := link.ahead[k + 1];
        else
          link.ahead[k] := false;
        endif;
      endfor;
      link.low := add(link.low, 1);
    endwhile;
  end;
end;

-- LINK REPLAYS AN OLD STORE
-- A replay is at most 2 * SLOT_COUNT behind the newest store presented.
ruleset back : 0..2*SLOT_COUNT do
  rule "link replays a store"
    FIX_WINDOW & !link.presenting & link.started
  ==>
    var n : seq_t;
    var presented : boolean;
  begin
    n := (link.newest + SEQ_RANGE - back) % SEQ_RANGE;
    presented := distance(n, link.low) > 0 & distance(n, link.low) <= 2 * SLOT_COUNT + 1;
    if distance(link.low, n) < SLOT_COUNT then
      presented := link.ahead[distance(link.low, n)];
    endif;
    if presented then
      link.presenting := true;
      link.seq := n;
      link.replay := true;
    endif;
  end;
end;

-- INGRESS WINDOW RULE
rule "ingress takes a header"
  link.presenting
==>
  var d : distance_t;
  var s : slot_t;
  var taken : boolean;
  var stall : boolean;
begin
  d := distance(head, link.seq);
  s := link.seq % SLOT_COUNT;
  taken := false;
  stall := false;
  if d < SLOT_COUNT then
    if slots[s].state = SLOT_FREE then
      taken := true;
    elsif slots[s].lap != link.seq / SLOT_COUNT then
      stall := true;
    endif;
  elsif FIX_WINDOW & d < 2 * SLOT_COUNT then
    stall := true;
  endif;

  if !stall then
    if taken then
      assert !link.replay "a replay was taken as a new store";
      assert !isundefined(link.line) "store without a line";
      slots[s].state := SLOT_READY;
      slots[s].lap := link.seq / SLOT_COUNT;
      slots[s].line := link.line;
      slots[s].enables := link.enables;
    else
      assert link.replay "a new store was dropped as a replay or duplicate";
    endif;
    link.presenting := false;
    undefine link.seq;
    undefine link.line;
    undefine link.enables;
    undefine link.replay;
  endif;
end;

-- RELEASE AND LOOKUP
rule "release head store"
  slots[head % SLOT_COUNT].state = SLOT_READY
  & slots[head % SLOT_COUNT].lap = head / SLOT_COUNT
  & credits > 0
  & (exists e : entry_t do !entries[e].busy end)
  & !(FIX_RELEASE_PAUSE & allocate_waiting())
==>
  var s : slot_t;
  var x : line_t;
  var hit : boolean;
  var way : way_t;
  var matched : boolean;
  var target : entry_t;
  var free_entry : entry_t;
  var youngest : flags_t;
begin
  s := head % SLOT_COUNT;
  x := slots[s].line;
  supersede(x, slots[s].enables);
  youngest := slots[s].enables;

  hit := false;
  for w : way_t do
    if filter[w].valid & filter[w].line = x & !hit then
      hit := true;
      way := w;
    endif;
  endfor;

  matched := false;
  for e : entry_t do
    if matching_entry(x, e) then
      assert !matched "two entries match one line";
      matched := true;
      target := e;
    endif;
  endfor;

  if matched then
    alias entry : entries[target] do
      for b : byte_t do
        if slots[s].enables[b] then
          entry.enables[b] := true;
          entry.youngest[b] := true;
        endif;
      endfor;
      entry.last := head;
    end;
    clear_slot(s);
  elsif hit then
    for e : entry_t do
      if !entries[e].busy then
        free_entry := e;
      endif;
    endfor;
    alias entry : entries[free_entry] do
      entry.busy := true;
      entry.line := x;
      entry.slot := s;
      entry.first := head;
      entry.last := head;
      entry.enables := slots[s].enables;
      entry.youngest := youngest;
      entry.way := way;
      entry.acked := false;
      entry.cleared := false;
      entry.granted := false;
      entry.deferred_head := allocate_head(x);
      entry.deferred_credit := FIX_HOLD_PAST_POP & allocate_credit_owed(x);
      entry.sent := false;
    end;
    slots[s].state := SLOT_HELD;
    credits := credits - 1;
    if !held(free_entry) then
      send_invalidation(free_entry);
    endif;
    push_request(REQ_CLEAR, x, way, free_entry);
  else
    credits := credits - 1;
    push_write(x, slots[s].enables, youngest, head, head, false, 0);
    clear_slot(s);
  endif;

  head := add(head, 1);
end;

-- COMMIT GRANT
ruleset e : entry_t do
  rule "commit read granted"
    entries[e].busy & entries[e].acked & entries[e].cleared & !entries[e].granted
    & !(exists o : entry_t do
          o != e & entries[o].busy & !entries[o].granted
          & entries[o].line = entries[e].line & older(entries[o].first, entries[e].first)
        end)
  ==>
  begin
    entries[e].granted := true;
    push_write(entries[e].line, entries[e].enables, entries[e].youngest,
               entries[e].first, entries[e].last, true, e);
  end;
end;

-- EGRESS WRITE
rule "egress write leaves"
  write_count > 0
==>
  var x : line_t;
  var first_write : write_rec_t;
begin
  first_write := writes[0];
  x := first_write.line;

  -- order: nothing older to this line may still be on its way
  for i : fifo_index_t do
    if i > 0 & i < write_count & writes[i].line = x then
      assert !older(writes[i].first, first_write.last) "writes to one line left out of order";
    endif;
  endfor;
  for e : entry_t do
    if entries[e].busy & entries[e].line = x & !entries[e].granted then
      assert !older(entries[e].first, first_write.last) "a write overtook an older pending store";
    endif;
  endfor;

  for b : byte_t do
    if first_write.enables[b] then
      memory_current[x][b] := first_write.youngest[b];
    endif;
  endfor;
  for w : way_t do
    if (device[w].state = DEV_FILLING | device[w].state = DEV_VALID) & device[w].line = x then
      device[w].fresh := false;
    endif;
  endfor;

  if first_write.commit then
    alias entry : entries[first_write.entry] do
      clear_slot(entry.slot);
      undefine entry;
      entry.busy := false;
    end;
  endif;

  for i : fifo_index_t do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
  credits := credits + 1;
  for i : notice_index_t do
    if i < notice_count & notices[i].written & notices[i].writes_ahead > 0 then
      notices[i].writes_ahead := notices[i].writes_ahead - 1;
    endif;
  endfor;
end;

-- FILTER BANK SERVES A NOTICE OR CLEAR
ruleset n : queue_index_t do
  rule "bank serves a request"
    n < queue_count
    & (first_notice(n) & !(queue[n].kind = REQ_ALLOCATE & allocate_waiting())
       & noted_clears(n) = 0
       | queue[n].kind = REQ_CLEAR & (ahead_of_notices(n) | !noted_waiting())
         & (CLEAR_PASSING = 2
            | CLEAR_PASSING = 1 & !(exists k : queue_index_t do
                                      k < n & queue[k].kind != REQ_CLEAR
                                      & !(first_notice(k) & queue[k].kind = REQ_ALLOCATE) end)
            | !(exists k : queue_index_t do k < n & queue[k].kind != REQ_CLEAR end)))
  ==>
    var request : request_t;
  begin
    request := queue[n];
    remove_request(n);
    alias way : filter[request.way] do
      switch request.kind
      case REQ_ALLOCATE:
        assert !way.valid "allocate over a valid way";
        way.valid := true;
        way.line := request.line;
        if FIX_NOTICE_CREDIT then
          notice_written(request.way);
        endif;
      case REQ_EVICT:
        assert !way.valid | way.line = request.line "evict of another line";
        way.valid := false;
        undefine way.line;
        if FIX_NOTICE_CREDIT then
          notice_written(request.way);
        endif;
      case REQ_CLEAR:
        if way.valid & (way.line = request.line | !FIX_CLEAR_TAG) then
          way.valid := false;
          undefine way.line;
        endif;
        entries[request.entry].cleared := true;
      endswitch;
    end;
    if request.kind = REQ_ALLOCATE then
      for e : entry_t do
        if entries[e].busy & entries[e].deferred_head then
          entries[e].deferred_credit := FIX_HOLD_PAST_POP;
          entries[e].deferred_head := false;
        endif;
      endfor;
      send_released();
    endif;
  end;
end;

-- DEVICE SENDS AN ALLOCATE NOTICE
ruleset w : way_t; x : line_t do
  rule "device allocates a line"
    device[w].state = DEV_INVALID
    & !(exists v : way_t do device[v].state != DEV_INVALID & device[v].line = x end)
    & notice_count < NOTICE_DEPTH
  ==>
  begin
    device[w].state := DEV_ALLOCATING;
    device[w].line := x;
    device[w].drop := false;
    for e : entry_t do
      device[w].deferred[e] := false;
    endfor;
    notices[notice_count].allocate := true;
    notices[notice_count].line := x;
    notices[notice_count].way := w;
    notices[notice_count].written := false;
    notice_count := notice_count + 1;
    push_request(REQ_ALLOCATE, x, w, 0);
    if !FIX_NOTICE_CREDIT then
      return_notice_credit(w);
    endif;
  end;
end;

-- DEVICE SENDS AN EVICT NOTICE
ruleset w : way_t do
  rule "device evicts a line"
    device[w].state = DEV_VALID & notice_count < NOTICE_DEPTH
  ==>
  begin
    notices[notice_count].allocate := false;
    notices[notice_count].line := device[w].line;
    notices[notice_count].way := w;
    notices[notice_count].written := false;
    notice_count := notice_count + 1;
    push_request(REQ_EVICT, device[w].line, w, 0);
    undefine device[w];
    device[w].state := DEV_INVALID;
    if !FIX_NOTICE_CREDIT then
      return_notice_credit(w);
    endif;
  end;
end;

-- NOTICE CREDIT REACHES THE DEVICE
-- Held invalidations go once no credit is owed. They still reach the device
-- in its own time, so sending them with the credit loses no order at the pins.
rule "notice credit reaches the device"
  notice_count > 0 & notices[0].written & notices[0].writes_ahead = 0
==>
begin
  return_notice_credit(notices[0].way);
  send_released();
end;

-- DEVICE SENDS ITS FILL READ
ruleset w : way_t do
  rule "device sends a read"
    device[w].state = DEV_CREDITED
  ==>
  begin
    device[w].state := DEV_FILLING;
    device[w].fresh := true;
  end;
end;

-- DEVICE FILL RETURNS
ruleset w : way_t do
  rule "device fill returns"
    device[w].state = DEV_FILLING
  ==>
  begin
    if device[w].drop then
      for e : entry_t do
        if device[w].deferred[e] then
          acks[ack_count] := e;
          ack_count := ack_count + 1;
        endif;
      endfor;
      undefine device[w];
      device[w].state := DEV_INVALID;
    else
      assert device[w].fresh "the device installed a stale line";
      device[w].state := DEV_VALID;
      undefine device[w].drop;
      undefine device[w].deferred;
    endif;
  end;
end;

-- DEVICE TAKES AN INVALIDATION
rule "device takes an invalidation"
  inv_count > 0
==>
  var x : line_t;
  var tag : entry_t;
  var deferred : boolean;
begin
  x := invs[0].line;
  tag := invs[0].tag;
  deferred := false;
  for w : way_t do
    if device[w].state != DEV_INVALID & device[w].line = x then
      switch device[w].state
      case DEV_VALID:
        undefine device[w];
        device[w].state := DEV_INVALID;
      case DEV_FILLING:
        -- without the fix the device acknowledges at once and still installs the fill
        if FIX_FILL_ACK then
          device[w].drop := true;
          device[w].deferred[tag] := true;
          deferred := true;
        endif;
      case DEV_CREDITED:
        if FIX_NO_READ_AFTER_INV then
          undefine device[w];
          device[w].state := DEV_INVALID;
        endif;
      case DEV_ALLOCATING:
        if DEFER_ACK_FROM_NOTICE then
          device[w].drop := true;
          device[w].deferred[tag] := true;
          deferred := true;
        endif;
      endswitch;
    endif;
  endfor;
  if !deferred then
    acks[ack_count] := tag;
    ack_count := ack_count + 1;
  endif;

  for i : inv_index_t do
    if i + 1 < inv_count then
      invs[i] := invs[i + 1];
    endif;
  endfor;
  inv_count := inv_count - 1;
  undefine invs[inv_count];
end;

-- DEVICE SENDS AN ACKNOWLEDGE
rule "acknowledge reaches the block"
  ack_count > 0 & (FIX_ACK_INDEPENDENT | notice_count = 0)
==>
  var tag : entry_t;
begin
  tag := acks[0];
  assert entries[tag].busy & !entries[tag].acked & !entries[tag].granted
    "acknowledge for a tag that is not waiting";
  entries[tag].acked := true;
  for i : inv_index_t do
    if i + 1 < ack_count then
      acks[i] := acks[i + 1];
    endif;
  endfor;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
end;

-- RESET STATE
startstate "core reset ends"
begin
  undefine link;
  link.low := 0;
  for i : slot_t do
    link.ahead[i] := false;
  endfor;
  link.started := false;
  link.presenting := false;
  head := 0;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := SLOT_FREE;
  endfor;
  for e : entry_t do
    undefine entries[e];
    entries[e].busy := false;
  endfor;
  credits := EGRESS_DEPTH;
  undefine writes;
  write_count := 0;
  for w : way_t do
    undefine filter[w];
    filter[w].valid := false;
    undefine device[w];
    device[w].state := DEV_INVALID;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine invs;
  inv_count := 0;
  undefine acks;
  ack_count := 0;
  undefine notices;
  notice_count := 0;
  for x : line_t do
    for b : byte_t do
      memory_current[x][b] := true;
    endfor;
  endfor;
end;

-- OWNERSHIP
invariant "a line the device holds is current in the fabric"
  forall w : way_t do
    device[w].state = DEV_VALID -> device[w].fresh
  end;

invariant "a line the filter misses is not held by the device"
  forall w : way_t do
    (device[w].state = DEV_VALID | device[w].state = DEV_FILLING & !device[w].drop)
    -> (exists v : way_t do filter[v].valid & filter[v].line = device[w].line end)
       | (exists k : queue_index_t do
            k < queue_count & queue[k].kind = REQ_ALLOCATE & queue[k].line = device[w].line end)
       | (exists i : inv_index_t do i < inv_count & invs[i].line = device[w].line end)
       | (exists e : entry_t do
            entries[e].busy & !entries[e].sent & entries[e].line = device[w].line end)
  end;

-- DATA
invariant "an idle line holds the youngest bytes"
  forall x : line_t do
    !line_busy(x) -> forall b : byte_t do memory_current[x][b] end
  end;

invariant "a notice waits for no more clears than there are entries"
  forall n : queue_index_t do
    n < queue_count & queue[n].kind != REQ_CLEAR -> noted_clears(n) <= NOTED_LIMIT
  end;

-- LIVENESS
liveness "every allocate notice is written"
  !(exists k : queue_index_t do k < queue_count & queue[k].kind = REQ_ALLOCATE end);

liveness "every store leaves"
  write_count = 0 & !(exists e : entry_t do entries[e].busy end)
  & !(exists s : slot_t do slots[s].state != SLOT_FREE end);
