const
  -- SIZES
  ENTRY_COUNT : 2;
  LINE_COUNT : 2;        -- every line maps to one set of the bank
  WAY_COUNT : 2;
  EGRESS_DEPTH : 2;
  NOTICE_DEPTH : 3;
  STAGE_LAST : 7;

  -- FIXES
  -- Each switch is true for the specified behaviour. Setting one false
  -- restores the fault that the fix removed, so the checker shows its trace.
  FIX_MATCH_UNTIL_GRANT : true;  -- an entry matches until its commit read is granted
  FIX_GRANT_AFTER_MERGE : true;  -- no grant while a merge of the entry is in R5 to R7
  FIX_ENTRY_KEEPS_CREDIT : true; -- an allocating store keeps its credit for the commit
  FIX_RELEASE_PAUSE : true;      -- R0 releases nothing while the allocate at the head waits
  FIX_WAIT_OLD_ONLY : true;      -- the wait leaves out entries made with the allocate at the head
  FIX_HOLD_INVALIDATION : true;  -- entries made in the window hold their invalidation
  FIX_HOLD_PAST_POP : true;      -- the window lasts from the pop until the credit is out
  FIX_CLEAR_PASSES_WAIT : true;  -- a clear may start while the allocate at the head waits
  FIX_CLEAR_TURNS : true;        -- a ready notice and the clears take turns
  FIX_CLEAR_BEFORE_NOTICE : true; -- a notice waits for the clears of its set requested before it
  CREDIT_HOLD_BACK : 2;          -- cycles a notice credit is held back after the pop

  -- LOOKUP FAULTS
  PARITY_HITS : true;            -- a lookup may take a way with a parity error

  -- CHECKER BOUNDS
  -- A ready notice at the head sees at most one clear write, then its own
  -- read, before its write: three cycles with the bank free.
  HEAD_FREE_LIMIT : 3;
  -- A notice waits for its noted clears at most 2 * ENTRY_COUNT - 1 cycles
  -- with the bank free. A clear in progress is never noted, so either it
  -- writes and one noted clear reads, or two noted clears read and the first
  -- writes.
  NOTED_WAIT_LIMIT : 3;

type
  stage_t : 0..STAGE_LAST;
  entry_t : 0..ENTRY_COUNT-1;
  line_t : 0..LINE_COUNT-1;
  way_t : 0..WAY_COUNT-1;
  credit_t : 0..EGRESS_DEPTH;
  inv_count_t : 0..ENTRY_COUNT;
  inv_index_t : 0..ENTRY_COUNT-1;
  notice_count_t : 0..NOTICE_DEPTH;
  notice_index_t : 0..NOTICE_DEPTH-1;
  owed_t : 0..NOTICE_DEPTH;
  follow_t : array [entry_t] of boolean;

  -- PIPELINE STAGE
  -- youngest is a checker flag: the data is that of the youngest released
  -- store to the line. follow marks entries that must leave before this write.
  kind_t : enum { STAGE_EMPTY, STAGE_STORE, STAGE_PASS, STAGE_MERGE, STAGE_COMMIT };
  stage_rec_t : record
    kind : kind_t;
    line : line_t;
    youngest : boolean;
    hit : boolean;
    way : way_t;
    entry : entry_t;
    follow : follow_t;
  end;

  -- PENDING TABLE
  entry_rec_t : record
    busy : boolean;
    line : line_t;
    youngest : boolean;         -- slot data
    way : way_t;
    sent : boolean;
    acked : boolean;
    clear_wait : boolean;       -- clear not yet started
    cleared : boolean;
    granted : boolean;
    deferred_head : boolean;    -- invalidation held for the allocate at the head
    deferred_credit : boolean;  -- invalidation held for the allocate's credit
    follow : follow_t;
  end;

  -- FILTER BANK
  filter_way_t : record
    valid : boolean;
    line : line_t;
  end;
  notice_rec_t : record
    allocate : boolean;
    line : line_t;
    way : way_t;
    noted : array [entry_t] of boolean;  -- clears to start before this notice
  end;
  engine_t : enum { ENGINE_IDLE, ENGINE_CLEAR, ENGINE_NOTICE };

  -- DEVICE
  -- CREDITED has seen the credit and not sent its read. READING has the read
  -- on the pin, taken by the fabric at the next edge.
  device_state_t : enum { DEV_INVALID, DEV_ALLOCATING, DEV_CREDITED, DEV_READING,
                          DEV_FILLING, DEV_VALID };
  device_way_t : record
    state : device_state_t;
    line : line_t;
    fresh : boolean;
    drop : boolean;
    deferred : array [entry_t] of boolean;
  end;
  inv_pin_t : record
    valid : boolean;
    line : line_t;
    tag : entry_t;
  end;

var
  stages : array [stage_t] of stage_rec_t;
  entries : array [entry_t] of entry_rec_t;
  credits : credit_t;             -- unreserved egress credits
  fabric_held : credit_t;         -- writes in the fabric buffer
  stolen : boolean;               -- a commit took a reserved credit
  filter : array [way_t] of filter_way_t;

  -- notices and engine
  queue : array [notice_index_t] of notice_rec_t;
  queue_count : notice_count_t;
  engine : engine_t;
  op_entry : entry_t;
  read_way : filter_way_t;
  notice_turn : boolean;
  pop : boolean;

  -- notice credits
  pop_delay : array [0..1] of boolean;
  credits_owed : owed_t;
  credit_due : boolean;
  credit_line : line_t;
  credit_pin : boolean;           -- dev_ntc_credit output cell

  -- invalidations and acknowledges
  inv_pin : inv_pin_t;            -- dev_inv_* output cells
  acks : array [inv_index_t] of entry_t;
  ack_count : inv_count_t;

  -- device
  device : array [way_t] of device_way_t;
  notice_ways : array [notice_index_t] of way_t;
  notice_allocates : array [notice_index_t] of boolean;
  notice_count : notice_count_t;

  -- checker
  memory_current : array [line_t] of boolean;
  head_free : 0..HEAD_FREE_LIMIT + 1;
  noted_wait : 0..NOTED_WAIT_LIMIT + 1;
  released_in_wait : boolean;
  stray : array [way_t] of boolean;  -- holds a dropped line that no clear will remove

-- ALLOCATE WAIT
function waits_for(x : line_t; e : entry_t) : boolean;
begin
  return entries[e].busy & entries[e].line = x
         & (!entries[e].deferred_head | !FIX_WAIT_OLD_ONLY);
end;

function allocate_head() : boolean;
begin
  return queue_count > 0 & queue[0].allocate;
end;

function allocate_waiting() : boolean;
begin
  return allocate_head() & exists e : entry_t do waits_for(queue[0].line, e) end;
end;

function noted_waiting() : boolean;
begin
  return queue_count > 0 & exists e : entry_t do queue[0].noted[e] end;
end;

function notice_ready() : boolean;
begin
  return queue_count > 0 & !pop & (!queue[0].allocate | !allocate_waiting())
         & !noted_waiting();
end;

function credits_settled() : boolean;
begin
  switch CREDIT_HOLD_BACK
  case 0:
    return credits_owed = 0;
  case 1:
    return credits_owed = 0 & !pop_delay[0];
  else
    return credits_owed = 0 & !pop_delay[0] & !pop_delay[1];
  endswitch;
end;

function held(e : entry_t) : boolean;
begin
  return FIX_HOLD_INVALIDATION & (entries[e].deferred_head | entries[e].deferred_credit);
end;

-- TABLE ROUTINES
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

function commit_waiting() : boolean;
begin
  return exists e : entry_t do
    entries[e].busy & entries[e].acked & entries[e].cleared & !entries[e].granted end;
end;

function clear_pending() : boolean;
begin
  return exists e : entry_t do entries[e].busy & entries[e].clear_wait end;
end;

-- STAGE ROUTINES
procedure empty_stage(s : stage_t);
begin
  undefine stages[s];
  stages[s].kind := STAGE_EMPTY;
end;

procedure supersede(x : line_t);
begin
  memory_current[x] := false;
  for s : stage_t do
    if stages[s].kind != STAGE_EMPTY & stages[s].line = x then
      stages[s].youngest := false;
    endif;
  endfor;
  for e : entry_t do
    if entries[e].busy & entries[e].line = x then
      entries[e].youngest := false;
    endif;
  endfor;
end;

-- A freed entry drops out of every follow set, so its number can be reused.
procedure free_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].busy := false;
  for s : stage_t do
    if stages[s].kind = STAGE_PASS | stages[s].kind = STAGE_COMMIT then
      stages[s].follow[e] := false;
    endif;
  endfor;
  for o : entry_t do
    if entries[o].busy then
      entries[o].follow[e] := false;
    endif;
  endfor;
end;

-- NOTICE SAMPLED INTO THE QUEUE
-- Every line is in the one filter set, so the notice notes every clear that
-- has been requested and not started.
procedure push_notice(allocate : boolean; x : line_t; w : way_t);
begin
  assert queue_count < NOTICE_DEPTH "notice queue overflow";
  queue[queue_count].allocate := allocate;
  queue[queue_count].line := x;
  queue[queue_count].way := w;
  for e : entry_t do
    queue[queue_count].noted[e] := FIX_CLEAR_BEFORE_NOTICE
                                   & entries[e].busy & entries[e].clear_wait;
  endfor;
  queue_count := queue_count + 1;
end;

-- CHECKER: A CLEAR WILL STILL REMOVE LINE X FROM WAY W
function clear_coming(w : way_t; x : line_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].busy & entries[e].line = x & entries[e].way = w
    & (entries[e].clear_wait
       | engine = ENGINE_CLEAR & op_entry = e & read_way.valid & read_way.line = x) end;
end;

-- DEVICE ROUTINES
procedure push_ack(e : entry_t);
begin
  assert ack_count < ENTRY_COUNT "acknowledge queue overflow";
  acks[ack_count] := e;
  ack_count := ack_count + 1;
end;

procedure device_takes_credit();
  var w : way_t;
begin
  assert notice_count > 0 "notice credit without a notice";
  w := notice_ways[0];
  if notice_allocates[0] then
    assert device[w].state = DEV_ALLOCATING "allocate credit for a way not allocating";
    device[w].state := DEV_CREDITED;
  endif;
  for i : notice_index_t do
    if i + 1 < notice_count then
      notice_ways[i] := notice_ways[i + 1];
      notice_allocates[i] := notice_allocates[i + 1];
    endif;
  endfor;
  notice_count := notice_count - 1;
  undefine notice_ways[notice_count];
  undefine notice_allocates[notice_count];
end;

procedure device_takes_invalidation(x : line_t; tag : entry_t);
  var deferred : boolean;
begin
  deferred := false;
  for w : way_t do
    if device[w].state != DEV_INVALID & device[w].line = x then
      if device[w].state != DEV_ALLOCATING & filter[w].valid & filter[w].line = x
         & !clear_coming(w, x) then
        stray[w] := true;
      endif;
      switch device[w].state
      case DEV_VALID, DEV_CREDITED:
        undefine device[w];
        device[w].state := DEV_INVALID;
      case DEV_READING, DEV_FILLING:
        device[w].drop := true;
        device[w].deferred[tag] := true;
        deferred := true;
      case DEV_ALLOCATING:
      endswitch;
    endif;
  endfor;
  if !deferred then
    push_ack(tag);
  endif;
end;

-- ONE CORE CYCLE
-- start is 0 for no store at the head, else the head store's line plus one.
-- parity is 0 for a clean lookup, else the way plus one that a lookup in R2
-- takes as a hit when no way holds its line (parity error or stale copy).
ruleset start : 0..LINE_COUNT; parity : 0..WAY_COUNT do
  rule "core clock"
    parity = 0
    | PARITY_HITS & stages[2].kind = STAGE_STORE
      & !(exists w : way_t do filter[w].valid & filter[w].line = stages[2].line end)
  ==>
    var head_allocate : boolean;
    var head_line : line_t;
    var head_waiting : boolean;
    var head_ready : boolean;
    var head_noted : boolean;
    var alloc_pop : boolean;
    var settled : boolean;
    var credit_release : boolean;
    var bank_free : boolean;
    var grant : boolean;
    var granted_entry : entry_t;
    var free_entries : 0..ENTRY_COUNT;
    var reserved : 0..STAGE_LAST;
    var inv_next : inv_pin_t;
    var pop_next : boolean;
    var notice_credit : boolean;
    var defer_head_now : boolean;
    var defer_credit_now : boolean;
    var taken : boolean;
  begin
    -- REGISTER OUTPUTS OF THIS CYCLE
    head_allocate := allocate_head();
    if queue_count > 0 then
      head_line := queue[0].line;
    endif;
    head_waiting := allocate_waiting();
    head_ready := notice_ready();
    head_noted := noted_waiting();
    alloc_pop := pop & head_allocate;
    settled := credits_settled();
    credit_release := credit_due & settled;
    notice_credit := credits_owed != 0;
    bank_free := stages[2].kind = STAGE_EMPTY;
    pop_next := false;
    undefine inv_next;
    inv_next.valid := false;

    -- FABRIC TAKES DEVICE READS
    -- A read and an egress write at the same edge are not ordered, so the
    -- read is taken first.
    for w : way_t do
      if device[w].state = DEV_READING then
        device[w].state := DEV_FILLING;
        device[w].fresh := true;
      endif;
    endfor;

    -- R7 EGRESS WRITE OR MERGE WRITE
    alias last : stages[STAGE_LAST] do
      if last.kind = STAGE_PASS | last.kind = STAGE_COMMIT then
        for e : entry_t do
          if last.follow[e] then
            assert !entries[e].busy | (last.kind = STAGE_COMMIT & last.entry = e)
              "a write to a line left ahead of an older pending store";
          endif;
        endfor;
        memory_current[last.line] := last.youngest;
        for w : way_t do
          if (device[w].state = DEV_FILLING | device[w].state = DEV_VALID)
             & device[w].line = last.line then
            device[w].fresh := false;
          endif;
        endfor;
        fabric_held := fabric_held + 1;
        if last.kind = STAGE_COMMIT then
          free_entry(last.entry);
        endif;
      elsif last.kind = STAGE_MERGE then
        assert entries[last.entry].busy & entries[last.entry].line = last.line
          "merge write into a freed entry";
        entries[last.entry].youngest := last.youngest;
      endif;
    end;

    -- ACKNOWLEDGE INTAKE
    if ack_count > 0 then
      alias entry : entries[acks[0]] do
        assert entry.busy & entry.sent & !entry.acked & !entry.granted
          "acknowledge for a tag that is not waiting";
        entry.acked := true;
      end;
      for i : inv_index_t do
        if i + 1 < ack_count then
          acks[i] := acks[i + 1];
        endif;
      endfor;
      ack_count := ack_count - 1;
      undefine acks[ack_count];
    endif;

    -- INVALIDATION SELECT
    for e : entry_t do
      if !inv_next.valid & entries[e].busy & !entries[e].sent & !held(e) then
        entries[e].sent := true;
        inv_next.valid := true;
        inv_next.line := entries[e].line;
        inv_next.tag := e;
      endif;
    endfor;

    -- DEFERRED INVALIDATIONS
    for e : entry_t do
      if entries[e].busy then
        if FIX_HOLD_PAST_POP then
          entries[e].deferred_credit := (entries[e].deferred_credit & !credit_release)
                                        | (entries[e].deferred_head & alloc_pop);
        endif;
        entries[e].deferred_head := entries[e].deferred_head & !alloc_pop;
      endif;
    endfor;
    defer_head_now := head_allocate & stages[4].kind = STAGE_STORE & stages[4].line = head_line;
    defer_credit_now := FIX_HOLD_PAST_POP & credit_due & !settled
                        & stages[4].kind = STAGE_STORE & stages[4].line = credit_line;

    -- R5 COMMIT READ
    if stages[5].kind = STAGE_COMMIT then
      stages[5].youngest := entries[stages[5].entry].youngest;
    endif;

    -- R4 COMPARE, MERGE, ALLOCATE OR PASS
    alias store : stages[4] do
      if store.kind = STAGE_STORE then
        for e : entry_t do
          if matching_entry(store.line, e) then
            assert store.kind = STAGE_STORE "two entries match one line";
            store.kind := STAGE_MERGE;
            store.entry := e;
          endif;
        endfor;
        if store.kind = STAGE_MERGE then
          credits := credits + 1;
          undefine store.hit;
          undefine store.way;
          undefine store.follow;
        else
          for e : entry_t do
            store.follow[e] := entries[e].busy & entries[e].line = store.line;
          endfor;
          if stolen then
            error "R4 found its reserved credit taken";
          endif;
          if store.hit then
            store.kind := STAGE_EMPTY;
            for e : entry_t do
              if !entries[e].busy & store.kind = STAGE_EMPTY then
                store.kind := STAGE_STORE;
                alias entry : entries[e] do
                  entry.busy := true;
                  entry.line := store.line;
                  entry.youngest := store.youngest;
                  entry.way := store.way;
                  entry.sent := false;
                  entry.acked := false;
                  entry.clear_wait := true;
                  entry.cleared := false;
                  entry.granted := false;
                  entry.deferred_head := defer_head_now & !alloc_pop;
                  entry.deferred_credit := defer_credit_now
                                           | (FIX_HOLD_PAST_POP & defer_head_now & alloc_pop);
                  entry.follow := store.follow;
                end;
              endif;
            endfor;
            assert store.kind = STAGE_STORE "R4 found no free entry";
            if !FIX_ENTRY_KEEPS_CREDIT then
              credits := credits + 1;
            endif;
            empty_stage(4);
          else
            store.kind := STAGE_PASS;
            undefine store.hit;
            undefine store.way;
          endif;
        endif;
      endif;
    end;

    -- COMMIT GRANT
    grant := false;
    for e : entry_t do
      if !grant & entries[e].busy & entries[e].acked & entries[e].cleared & !entries[e].granted
         & stages[4].kind = STAGE_EMPTY
         & !(exists o : entry_t do
               o != e & entries[o].busy & !entries[o].granted
               & entries[o].line = entries[e].line & entries[e].follow[o] end)
         & !(FIX_GRANT_AFTER_MERGE & (exists s : stage_t do
               s >= 4 & stages[s].kind = STAGE_MERGE & stages[s].entry = e end)) then
        if FIX_ENTRY_KEEPS_CREDIT then
          grant := true;
        elsif credits > 0 then
          credits := credits - 1;
          grant := true;
        elsif exists s : stage_t do s <= 3 & stages[s].kind = STAGE_STORE end then
          stolen := true;
          grant := true;
        endif;
        if grant then
          granted_entry := e;
          entries[e].granted := true;
        endif;
      endif;
    endfor;

    -- R2 LOOKUP
    -- A way that holds the line wins over a way taken through parity.
    if stages[2].kind = STAGE_STORE then
      stages[2].hit := false;
      for w : way_t do
        if filter[w].valid & filter[w].line = stages[2].line & !stages[2].hit then
          stages[2].hit := true;
          stages[2].way := w;
        endif;
      endfor;
      if !stages[2].hit & parity > 0 then
        stages[2].hit := true;
        stages[2].way := parity - 1;
      endif;
    endif;

    -- UPDATE ENGINE
    -- One read and a later write, each in a cycle the lookups leave free.
    if bank_free & engine = ENGINE_CLEAR then
      alias entry : entries[op_entry] do
        if read_way.valid & read_way.line = entry.line then
          filter[entry.way].valid := false;
          undefine filter[entry.way].line;
          stray[entry.way] := false;
        endif;
        entry.cleared := true;
      end;
      engine := ENGINE_IDLE;
      undefine op_entry;
      undefine read_way;
    elsif bank_free & engine = ENGINE_NOTICE then
      alias notice : queue[0] do
        if notice.allocate then
          -- A parity hit can send a clear to the wrong way, or clear before
          -- the line was written, and leave a line the device dropped valid.
          -- Bit 3 may then follow bit 4 with no device fault.
          assert !read_way.valid | PARITY_HITS & stray[notice.way] "allocate over a valid way";
          filter[notice.way].valid := true;
          filter[notice.way].line := notice.line;
          stray[notice.way] := false;
        else
          assert !read_way.valid | read_way.line = notice.line "evict of another line";
          filter[notice.way].valid := false;
          undefine filter[notice.way].line;
          stray[notice.way] := false;
        endif;
      end;
      pop_next := true;
      engine := ENGINE_IDLE;
      undefine read_way;
    elsif bank_free & engine = ENGINE_IDLE then
      if head_ready & (!clear_pending() | FIX_CLEAR_TURNS & notice_turn) then
        engine := ENGINE_NOTICE;
        read_way := filter[queue[0].way];
        notice_turn := false;
      elsif clear_pending() & (FIX_CLEAR_PASSES_WAIT | !head_waiting) then
        taken := false;
        for e : entry_t do
          if !taken & entries[e].busy & entries[e].clear_wait
             & (!head_noted | queue[0].noted[e]) then
            taken := true;
            op_entry := e;
            entries[e].clear_wait := false;
          endif;
        endfor;
        assert taken "no clear to start";
        for i : notice_index_t do
          if i < queue_count then
            queue[i].noted[op_entry] := false;
          endif;
        endfor;
        engine := ENGINE_CLEAR;
        read_way := filter[entries[op_entry].way];
        notice_turn := true;
      endif;
    endif;

    -- NOTICE CREDITS
    credit_due := alloc_pop | (credit_due & !settled);
    if alloc_pop then
      credit_line := head_line;
    elsif !credit_due then
      undefine credit_line;
    endif;
    if notice_credit then
      credits_owed := credits_owed - 1;
    endif;
    switch CREDIT_HOLD_BACK
    case 0:
      if pop then credits_owed := credits_owed + 1; endif;
    case 1:
      if pop_delay[0] then credits_owed := credits_owed + 1; endif;
    else
      if pop_delay[1] then credits_owed := credits_owed + 1; endif;
    endswitch;
    pop_delay[1] := pop_delay[0];
    pop_delay[0] := pop;

    -- NOTICE LEAVES THE QUEUE
    -- The queue shifts in the cycle after the write.
    if pop then
      for i : notice_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;
    pop := pop_next;

    -- ADVANCE R0 TO R7
    for k := STAGE_LAST to 1 by -1 do
      stages[k] := stages[k - 1];
    endfor;
    if grant then
      assert stages[5].kind = STAGE_EMPTY "commit read without R5";
      stages[5].kind := STAGE_COMMIT;
      stages[5].line := entries[granted_entry].line;
      stages[5].entry := granted_entry;
      stages[5].follow := entries[granted_entry].follow;
    endif;
    empty_stage(0);

    -- R0 RELEASE
    free_entries := 0;
    for e : entry_t do
      if !entries[e].busy then
        free_entries := free_entries + 1;
      endif;
    endfor;
    reserved := 0;
    for s : stage_t do
      if s >= 1 & s <= 4 & stages[s].kind = STAGE_STORE then
        reserved := reserved + 1;
      endif;
    endfor;
    if start > 0 & credits > 0 & free_entries > reserved
       & !commit_waiting() & !(FIX_RELEASE_PAUSE & head_waiting) then
      credits := credits - 1;
      supersede(start - 1);
      stages[0].kind := STAGE_STORE;
      stages[0].line := start - 1;
      stages[0].youngest := true;
      if head_waiting then
        released_in_wait := true;
      endif;
    endif;

    -- DEVICE PINS AT THE EDGE
    -- An invalidation and a credit at the same edge are taken in that order,
    -- the worse one for the device.
    if inv_pin.valid then
      device_takes_invalidation(inv_pin.line, inv_pin.tag);
    endif;
    if credit_pin then
      device_takes_credit();
    endif;
    inv_pin := inv_next;
    credit_pin := notice_credit;

    -- CHECKER: BANK CYCLES A READY NOTICE STANDS AT THE HEAD
    if queue_count = 0 | pop then
      head_free := 0;
    elsif head_ready & bank_free & !pop_next & head_free <= HEAD_FREE_LIMIT then
      head_free := head_free + 1;
    endif;

    -- CHECKER: BANK CYCLES A NOTICE WAITS FOR ITS NOTED CLEARS
    if head_noted & bank_free & noted_wait <= NOTED_WAIT_LIMIT then
      noted_wait := noted_wait + 1;
    endif;
    assert noted_wait <= NOTED_WAIT_LIMIT "a notice waited past its noted clears";
    if !noted_waiting() then
      noted_wait := 0;
    endif;
  end;
end;

-- FABRIC RETURNS A CREDIT
rule "fabric returns a credit"
  fabric_held > 0
==>
begin
  fabric_held := fabric_held - 1;
  credits := credits + 1;
end;

-- DEVICE SENDS A NOTICE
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
    notice_ways[notice_count] := w;
    notice_allocates[notice_count] := true;
    notice_count := notice_count + 1;
    push_notice(true, x, w);
  end;
end;

ruleset w : way_t do
  rule "device evicts a line"
    device[w].state = DEV_VALID & notice_count < NOTICE_DEPTH
  ==>
  begin
    notice_ways[notice_count] := w;
    notice_allocates[notice_count] := false;
    notice_count := notice_count + 1;
    push_notice(false, device[w].line, w);
    undefine device[w];
    device[w].state := DEV_INVALID;
  end;
end;

-- DEVICE SENDS ITS FILL READ
ruleset w : way_t do
  rule "device sends a read"
    device[w].state = DEV_CREDITED
  ==>
  begin
    device[w].state := DEV_READING;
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
          push_ack(e);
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

-- RESET STATE
startstate "core reset ends"
begin
  for s : stage_t do
    empty_stage(s);
  endfor;
  for e : entry_t do
    undefine entries[e];
    entries[e].busy := false;
  endfor;
  credits := EGRESS_DEPTH;
  fabric_held := 0;
  stolen := false;
  for w : way_t do
    undefine filter[w];
    filter[w].valid := false;
    undefine device[w];
    device[w].state := DEV_INVALID;
  endfor;
  undefine queue;
  queue_count := 0;
  engine := ENGINE_IDLE;
  undefine op_entry;
  undefine read_way;
  notice_turn := false;
  pop := false;
  pop_delay[0] := false;
  pop_delay[1] := false;
  credits_owed := 0;
  credit_due := false;
  undefine credit_line;
  credit_pin := false;
  undefine inv_pin;
  inv_pin.valid := false;
  undefine acks;
  ack_count := 0;
  undefine notice_ways;
  undefine notice_allocates;
  notice_count := 0;
  for x : line_t do
    memory_current[x] := true;
  endfor;
  head_free := 0;
  noted_wait := 0;
  released_in_wait := false;
  for w : way_t do
    stray[w] := false;
  endfor;
end;

-- OWNERSHIP
invariant "a line the device holds is current in the fabric"
  forall w : way_t do
    device[w].state = DEV_VALID -> device[w].fresh
  end;

-- DATA
invariant "an idle line holds the youngest bytes"
  forall x : line_t do
    !(exists s : stage_t do stages[s].kind != STAGE_EMPTY & stages[s].line = x end)
    & !(exists e : entry_t do entries[e].busy & entries[e].line = x end)
    -> memory_current[x]
  end;

-- ALLOCATE WAIT IS BOUNDED
invariant "nothing is released while the allocate at the head waits"
  !released_in_wait;

invariant "a ready notice leaves the head within the bank cycle bound"
  head_free <= HEAD_FREE_LIMIT;

-- LIVENESS
liveness "every allocate notice is written"
  !(exists k : notice_index_t do k < queue_count & queue[k].allocate end);

liveness "every store leaves"
  (forall s : stage_t do stages[s].kind = STAGE_EMPTY end)
  & !(exists e : entry_t do entries[e].busy end);
