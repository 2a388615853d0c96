const
  -- SIZES
  ENTRY_COUNT : 2;
  LINE_COUNT : 2;        -- both lines map to one set of the bank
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
  FIX_RELEASE_PAUSE : true;      -- nothing is released while an allocate notice waits
  FIX_NOTICE_CREDIT : true;      -- a notice credit returns when the notice is written
  CLEAR_PASSING : 2;             -- 0 none, 1 past the allocate only, 2 past every waiting notice
  CHECK_AT_WRITE : true;         -- an allocate checks its line window again in its write cycle

  QUEUE_DEPTH : NOTICE_DEPTH + ENTRY_COUNT;

type
  stage_t : 0..STAGE_LAST;
  entry_t : 0..ENTRY_COUNT-1;
  line_t : 0..LINE_COUNT-1;
  way_t : 0..WAY_COUNT-1;
  credit_t : 0..EGRESS_DEPTH;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH-1;
  inv_count_t : 0..ENTRY_COUNT;
  inv_index_t : 0..ENTRY_COUNT-1;
  notice_count_t : 0..NOTICE_DEPTH;
  notice_index_t : 0..NOTICE_DEPTH-1;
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
    acked : boolean;
    cleared : boolean;
    granted : boolean;
    follow : follow_t;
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
  device_state_t : enum { DEV_INVALID, DEV_ALLOCATING, DEV_FILLING, DEV_VALID };
  device_way_t : record
    state : device_state_t;
    line : line_t;
    fresh : boolean;
    drop : boolean;
    deferred : array [entry_t] of boolean;
  end;
  inv_rec_t : record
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
  queue : array [queue_index_t] of request_t;
  queue_count : queue_count_t;
  bank_read : boolean;            -- request at read_index has been read
  read_index : queue_index_t;
  read_way : filter_way_t;
  device : array [way_t] of device_way_t;
  invs : array [inv_index_t] of inv_rec_t;
  inv_count : inv_count_t;
  acks : array [inv_index_t] of entry_t;
  ack_count : inv_count_t;
  notice_ways : array [notice_index_t] of way_t;
  notice_allocates : array [notice_index_t] of boolean;
  notice_count : notice_count_t;
  memory_current : array [line_t] of boolean;
  window_grew : boolean;           -- checker: a waiting allocate saw its line window grow

-- LINE WINDOW
function line_busy(x : line_t) : boolean;
begin
  return (exists s : stage_t do
            s >= 2 & stages[s].kind != STAGE_EMPTY & stages[s].line = x end)
       | (exists e : entry_t do entries[e].busy & entries[e].line = x end);
end;

function window_count(x : line_t) : 0..STAGE_LAST + ENTRY_COUNT + 1;
  var count : 0..STAGE_LAST + ENTRY_COUNT + 1;
begin
  count := 0;
  for s : stage_t do
    if stages[s].kind != STAGE_EMPTY & stages[s].line = x then
      count := count + 1;
    endif;
  endfor;
  for e : entry_t do
    if entries[e].busy & !entries[e].granted & entries[e].line = x then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function allocate_waiting() : boolean;
begin
  return queue_count > 0 & queue[0].kind = REQ_ALLOCATE & line_busy(queue[0].line);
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

function commit_waiting() : boolean;
begin
  return exists e : entry_t do
    entries[e].busy & entries[e].acked & entries[e].cleared & !entries[e].granted end;
end;

function eligible_request(n : queue_index_t) : boolean;
begin
  if n >= queue_count then
    return false;
  endif;
  if n = 0 then
    return !allocate_waiting();
  endif;
  if queue[n].kind != REQ_CLEAR | !allocate_waiting() then
    return false;
  endif;
  if CLEAR_PASSING = 2 then
    return !(exists k : queue_index_t do k > 0 & k < n & queue[k].kind = REQ_CLEAR end);
  endif;
  return CLEAR_PASSING = 1 & n = 1;
end;

-- STAGE AND QUEUE ROUTINES
procedure empty_stage(s : stage_t);
begin
  undefine stages[s];
  stages[s].kind := STAGE_EMPTY;
end;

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

procedure return_notice_credit(w : way_t);
begin
  assert notice_count > 0 "notice credit without a notice";
  assert notice_ways[0] = w "notice credit out of order";
  if notice_allocates[0] then
    assert device[w].state = DEV_ALLOCATING "allocate credit for a way not allocating";
    device[w].state := DEV_FILLING;
    device[w].fresh := true;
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

-- ONE CORE CYCLE
-- start is 0 for no store at the head, else the head store's line plus one.
ruleset start : 0..LINE_COUNT do
  rule "core clock"
    true
  ==>
    var waiting_at_start : boolean;
    var bank_free : boolean;
    var grant : boolean;
    var granted_entry : entry_t;
    var free_entries : 0..ENTRY_COUNT;
    var reserved : 0..STAGE_LAST;
    var request : request_t;
    var served : request_t;
    var window_at_start : 0..STAGE_LAST + ENTRY_COUNT + 1;
  begin
    waiting_at_start := allocate_waiting();
    if waiting_at_start then
      request := queue[0];
      window_at_start := window_count(request.line);
    endif;

    -- R7 egress write or merge write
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
          undefine entries[last.entry];
          entries[last.entry].busy := false;
        endif;
      elsif last.kind = STAGE_MERGE then
        assert entries[last.entry].busy & entries[last.entry].line = last.line
          "merge write into a freed entry";
        entries[last.entry].youngest := last.youngest;
      endif;
    end;

    -- acknowledge intake
    if ack_count > 0 then
      alias entry : entries[acks[0]] do
        assert entry.busy & !entry.acked & !entry.granted "acknowledge for a tag that is not waiting";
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

    -- R5 commit read
    if stages[5].kind = STAGE_COMMIT then
      stages[5].youngest := entries[stages[5].entry].youngest;
    endif;

    -- R4 compare, merge, allocate or pass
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
                  entry.acked := false;
                  entry.cleared := false;
                  entry.granted := false;
                  entry.follow := store.follow;
                end;
                assert inv_count < ENTRY_COUNT "invalidation without a credit";
                invs[inv_count].line := store.line;
                invs[inv_count].tag := e;
                inv_count := inv_count + 1;
                push_request(REQ_CLEAR, store.line, store.way, e);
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

    -- commit grant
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

    -- R2 lookup
    bank_free := stages[2].kind = STAGE_EMPTY;
    if stages[2].kind = STAGE_STORE then
      stages[2].hit := false;
      for w : way_t do
        if filter[w].valid & filter[w].line = stages[2].line & !stages[2].hit then
          stages[2].hit := true;
          stages[2].way := w;
        endif;
      endfor;
    endif;

    -- notice and clear read-modify-write
    if bank_free & bank_read then
      served := queue[read_index];
      if served.kind = REQ_ALLOCATE & CHECK_AT_WRITE & line_busy(served.line) then
        bank_read := false;
      else
        switch served.kind
        case REQ_ALLOCATE:
          assert !read_way.valid "allocate over a valid way";
          filter[served.way].valid := true;
          filter[served.way].line := served.line;
          if FIX_NOTICE_CREDIT then
            return_notice_credit(served.way);
          endif;
        case REQ_EVICT:
          assert !read_way.valid | read_way.line = served.line "evict of another line";
          filter[served.way].valid := false;
          undefine filter[served.way].line;
          if FIX_NOTICE_CREDIT then
            return_notice_credit(served.way);
          endif;
        case REQ_CLEAR:
          if read_way.valid & read_way.line = served.line then
            filter[served.way].valid := false;
            undefine filter[served.way].line;
          endif;
          entries[served.entry].cleared := true;
        endswitch;
        bank_read := false;
        remove_request(read_index);
      endif;
      if !bank_read then
        undefine read_index;
        undefine read_way;
      endif;
    elsif bank_free then
      for n : queue_index_t do
        if !bank_read & eligible_request(n) then
          bank_read := true;
          read_index := n;
          read_way := filter[queue[n].way];
        endif;
      endfor;
    endif;

    -- advance R0 to R7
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

    -- R0 release with credit and entry reservation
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
       & !commit_waiting() & !(FIX_RELEASE_PAUSE & allocate_waiting()) then
      credits := credits - 1;
      supersede(start - 1);
      stages[0].kind := STAGE_STORE;
      stages[0].line := start - 1;
      stages[0].youngest := true;
    endif;

    -- checker: a waiting allocate sees its window shrink or hold
    if waiting_at_start & queue_count > 0 & queue[0] = request then
      if window_count(request.line) > window_at_start then
        window_grew := true;
      endif;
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
    push_request(REQ_ALLOCATE, x, w, 0);
    if !FIX_NOTICE_CREDIT then
      return_notice_credit(w);
    endif;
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
    push_request(REQ_EVICT, device[w].line, w, 0);
    undefine device[w];
    device[w].state := DEV_INVALID;
    if !FIX_NOTICE_CREDIT then
      return_notice_credit(w);
    endif;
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
  var deferred : boolean;
begin
  deferred := false;
  for w : way_t do
    if device[w].state != DEV_INVALID & device[w].line = invs[0].line then
      if device[w].state = DEV_FILLING then
        device[w].drop := true;
        device[w].deferred[invs[0].tag] := true;
        deferred := true;
      elsif device[w].state = DEV_VALID then
        undefine device[w];
        device[w].state := DEV_INVALID;
      endif;
    endif;
  endfor;
  if !deferred then
    acks[ack_count] := invs[0].tag;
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
  bank_read := false;
  undefine read_index;
  undefine read_way;
  undefine invs;
  inv_count := 0;
  undefine acks;
  ack_count := 0;
  undefine notice_ways;
  undefine notice_allocates;
  notice_count := 0;
  for x : line_t do
    memory_current[x] := true;
  endfor;
  window_grew := false;
end;

-- OWNERSHIP
invariant "a line the device holds is current in the fabric"
  forall w : way_t do
    device[w].state = DEV_VALID -> device[w].fresh
  end;

-- DATA
invariant "an idle line holds the youngest bytes"
  forall x : line_t do
    window_count(x) = 0 & !(exists e : entry_t do entries[e].busy & entries[e].line = x end)
    -> memory_current[x]
  end;

-- ALLOCATE WAIT IS BOUNDED
invariant "the line window of a waiting allocate never grows"
  !window_grew;

-- LIVENESS
liveness "every allocate notice is written"
  !(exists k : queue_index_t do k < queue_count & queue[k].kind = REQ_ALLOCATE end);

liveness "every store leaves"
  (forall s : stage_t do stages[s].kind = STAGE_EMPTY end)
  & !(exists e : entry_t do entries[e].busy end);
