-- Lane 0 of the sequencer and one mapping bank, cycle by cycle

const
  SHARDS: 2;
  POSITION: 0;
  ROUND_TRIP: SHARDS + 2;
  DECIDE_AGE: (ROUND_TRIP + 2) / 2;
  RESULT_AGE: ROUND_TRIP + 1;
  INCREMENT_AGE: ROUND_TRIP + 2;
  FRAMES: (3 * ROUND_TRIP + 2) / 2 + 1;
  RESERVED_LIMIT: 4;
  QUEUE_DEPTH: 8;
  OWN_LIMIT: 4;
  NOTICE_BUFFER: 1;
  TABLE_WAIT: 2;
  STARVE_WAIT: 2;
  WAIT_BOUND: 16;

  -- Event sources, and a saturated shard with waits measured
  NOTICES: true;
  NEIGHBOURS: true;
  TABLE_WRITES: true;
  SATURATE: false;

  -- The hairpin's reverse word at index 0 beside W, or at either index
  INDICES: 2;

  -- The lane 1 request's count field: -1s of the second decrement queue,
  -- each sent in a cycle whose lane 0 count field has no change for the
  -- modelled bank
  SECOND_FIELD: true;

  -- Both count fields of a cycle may carry a change for the modelled bank,
  -- of which the bank queues the lane 1 one
  FAULT_SHARED_BANK: false;

  -- Far grant: a LOOKUP of the key looked up four cycles earlier may take
  -- the write of a bank armed for the index it served four cycles earlier
  FAR_GRANT: true;

  -- Saturated traffic in alternate frames: forward lookups of M (index 0)
  -- and of X's mapping (index 1) take turns
  ALTERNATE: false;

  -- Parity errors of way 1 words, which queue invalidations, or none
  ERROR_CHOICES: 2;
  EVENTUALLY_EMPTY: true;

  -- Specification as written: no hold for a starved mapping queue, and
  -- reservations taken by whichever write asks first
  FAULT_NO_STARVE_HOLD: false;
  FAULT_FIRST_COME: false;

  -- Write grants as first proposed: a takeover leaves the idle count read
  -- of the same cycle in place, and arming looks at the head of the cycle
  -- before rather than the head that each outcome leaves
  FAULT_DOUBLE_READ: false;
  FAULT_STALE_ARM: false;

type
  Position: 0..SHARDS-1;
  Age: 0..FRAMES-1;
  Missing: 0..FRAMES;
  Index: 0..1;
  Way: 0..1;

  -- MAPPING is mapping M, whose forward word W is in the modelled shard at
  -- way 0, index 0. NEIGHBOUR is another mapping there, word X at way 0,
  -- index 1, which the traffic reads only by chance.
  Target: enum { OTHER, MAPPING, NEIGHBOUR };
  Update: enum { NONE, INCREMENT, DECREMENT, NEIGHBOUR_DECREMENT };
  TableState: enum { IDLE, WAITING, LOW_ISSUED };

  -- No event, an event for another shard, one for the modelled shard
  Choice: enum { NOTHING, ELSEWHERE, HERE };
  NoticeChoice: enum { NO_NOTICE, NOTICE_ELSEWHERE, NOTICE_MAPPING, NOTICE_NEIGHBOUR };

  -- Queue entries. Count changes of W and X (a +1 and a -1 take the same
  -- path), a table word for way 1, index 1, and invalidations of way 1
  -- after a parity error.
  Entry: enum { CHANGE_W, CHANGE_X, TABLE_WORD, INVALIDATE_0, INVALIDATE_1 };

  Operation: enum { NO_OP, READ, WRITE };
  WriteData: enum { CHANGED_WORD, STORED_WORD, ZERO_WORD };

  -- The bank's plan for a cycle, as its registers hold it
  Plan: record
    op: Operation;
    data: WriteData;
    way: Way;
    index: Index;
    armed: boolean;
    armed_far: boolean;
  end;

  Frame: record
    accepted: boolean;
    drain_hold: boolean;
    target: Target;
    insert: boolean;
    inserted: boolean;
    missing: Missing;
  end;

  -- A lane 0 slot as the modelled shard sees it: an operation at hop 0
  -- here (busy), a LOOKUP here (read, at index), a lookup of M (lookup),
  -- the count field, the lane 1 request's count field (a -1 or none), the
  -- second table beat, and the grant bits
  Field: 0..1;
  Slot: record
    busy: boolean;
    read: boolean;
    index: Index;
    lookup: boolean;
    update: Update;
    evict: Update;
    table: boolean;
    grant: boolean;
    far_grant: boolean;
  end;

var
  phase: 0..1;
  pipeline: array [Age] of Frame;
  network: array [Position] of Slot;
  drained: array [Position] of boolean;

  -- Mapping bank, queue oldest first. A word read for a count change is
  -- fresh while no write of its way and index has drained since the read,
  -- so a change formed and written from a fresh word counts exactly once.
  queue: array [0..QUEUE_DEPTH-1] of Entry;
  queued: 0..QUEUE_DEPTH;
  candidate: array [0..1] of Plan;
  took: 0..1;
  rmw_busy: boolean;
  rmw_fresh: boolean;
  s1_lookup: boolean;
  s1_index: Index;
  s1_fresh: boolean;
  s1_update: Update;
  s1_table: boolean;
  s1_rmw: boolean;
  s1_rmw_fresh: boolean;
  s2_lookup: boolean;
  s2_index: Index;
  s2_rmw: boolean;
  s2_fresh: boolean;
  idle_in_frame: boolean;
  progress_in_frame: boolean;
  drain_report: boolean;
  drained_any: boolean;

  -- Ghost: the changed word belongs to the queue head
  rmw_for_head: boolean;

  -- Bank: indices of the LOOKUPs served one to three cycles before this
  -- one (2: none), kept only with the far grant
  served: array [0..2] of 0..2;

  -- Sequencer: lookup indices of the last four lane 0 issues (2: no lookup
  -- here), the last two kept only with the far grant
  issued: array [0..3] of 0..2;

  -- Frame parity of the alternate traffic
  parity: 0..1;

  mirror: 0..RESERVED_LIMIT;
  starve: 0..STARVE_WAIT;

  -- Decrement queues of the lane 0 and lane 1 count fields
  notices: array [Field] of array [0..NOTICE_BUFFER-1] of Target;
  notice_count: array [Field] of 0..NOTICE_BUFFER;
  notice_wait: array [Field] of 0..WAIT_BOUND;
  -- The lane 1 head became head before the lane 0 head
  second_older: boolean;

  table_state: TableState;
  table_target: Target;
  table_wait: 0..WAIT_BOUND;
  -- Notices of each queue that arrived before the waiting table write
  ahead: array [Field] of 0..NOTICE_BUFFER;
  stuck: 0..WAIT_BOUND;

  -- Ghost: +1s of M allowed or inserted that have not reached the bank
  unlanded: Missing;

function ready(): boolean;
begin
  if table_state != IDLE & table_wait >= TABLE_WAIT then
    return false;
  end;
  if !FAULT_NO_STARVE_HOLD & starve >= STARVE_WAIT then
    return false;
  end;
  return true;
end;

function is_change(e: Entry): boolean;
begin
  return e = CHANGE_W | e = CHANGE_X;
end;

function is_reserved(e: Entry): boolean;
begin
  return is_change(e) | e = TABLE_WORD;
end;

function entry_way(e: Entry): Way;
begin
  return (is_change(e) ? 0 : 1);
end;

function entry_index(e: Entry): Index;
begin
  return (e = CHANGE_W | e = INVALIDATE_0 ? 0 : 1);
end;

function entry_data(e: Entry): WriteData;
begin
  return (is_change(e) ? CHANGED_WORD : (e = TABLE_WORD ? STORED_WORD : ZERO_WORD));
end;

function reserved_queued(): 0..QUEUE_DEPTH;
var
  total: 0..QUEUE_DEPTH;
begin
  total := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      if is_reserved(queue[i]) then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Writes on their way to the bank or queued, and drains not yet reported
function reserved_writes(): 0..4 * RESERVED_LIMIT;
var
  total: 0..4 * RESERVED_LIMIT;
begin
  total := reserved_queued();
  if s1_update != NONE then
    total := total + 1;
  end;
  if s1_table then
    total := total + 1;
  end;
  for i: Position do
    if network[i].update != NONE then
      total := total + 1;
    end;
    if network[i].evict != NONE then
      total := total + 1;
    end;
    if network[i].table then
      total := total + 1;
    end;
    if drained[i] then
      total := total + 1;
    end;
  end;

  -- +1 reserved at the decision and not yet issued
  for f: Age do
    if pipeline[f].accepted & f >= DECIDE_AGE & f <= INCREMENT_AGE then
      if !isundefined(pipeline[f].insert) then
        if pipeline[f].insert & pipeline[f].target = MAPPING then
          if isundefined(pipeline[f].inserted) then
            total := total + 1;
          elsif pipeline[f].inserted then
            total := total + 1;
          end;
        end;
      end;
    end;
  end;

  if table_state = LOW_ISSUED then
    if table_target = MAPPING then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Writes to the modelled bank that wait for a reservation
function notice_waiting(field: Field): 0..1;
begin
  return ((!FAULT_FIRST_COME & notice_count[field] > 0 & notices[field][0] != OTHER) ? 1 : 0);
end;

function table_older(): boolean;
begin
  return ahead[0] = 0 & ahead[1] = 0;
end;

function table_waiting(): boolean;
begin
  return !FAULT_FIRST_COME & table_state = WAITING & table_target = MAPPING;
end;

procedure pop_notice(field: Field);
begin
  for i := 0 to NOTICE_BUFFER - 1 do
    if i + 1 < notice_count[field] then
      notices[field][i] := notices[field][i + 1];
    end;
  end;
  notice_count[field] := notice_count[field] - 1;
  undefine notices[field][notice_count[field]];
  notice_wait[field] := 0;
  if notice_count[field] > 0 then
    second_older := field = 0;
  end;
  if ahead[field] > 0 then
    ahead[field] := ahead[field] - 1;
  end;
end;

procedure push(e: Entry);
begin
  assert queued < QUEUE_DEPTH "mapping write queue overflows";
  queue[queued] := e;
  queued := queued + 1;
end;

procedure clear_plan(var p: Plan);
begin
  undefine p;
  p.op := NO_OP;
  p.armed := false;
  p.armed_far := false;
end;

-- A frame's ghost counts, adjusted by a decision or result of an older frame
procedure adjust_missing(increase: boolean);
begin
  for f: Age do
    if pipeline[f].accepted then
      if !isundefined(pipeline[f].missing) then
        if increase then
          pipeline[f].missing := pipeline[f].missing + 1;
        else
          pipeline[f].missing := pipeline[f].missing - 1;
        end;
      end;
    end;
  end;
end;

-- One cycle of the mapping bank, as the RTL plans it: the operation
-- planned a cycle ahead for both outcomes, the count read in an idle
-- cycle or taken over from a lookup in stage 1, the change formed in
-- stage 2 and written in an idle or granted cycle
procedure bank_cycle(arriving: Slot; parity_error: boolean);
var
  plan: Plan;
  at_hop: boolean;
  granted: boolean;
  read_now: boolean;
  write_now: boolean;
  takeover: boolean;
  read_taken: boolean;
  index: Index;
  head: Entry;
  head_valid: boolean;
  lookup_fresh: boolean;
  changed_fresh: boolean;
  next: array [0..1] of Plan;
  shift: 0..1;
  rmw_next: boolean;
  entry: Entry;
  arm_index: Index;
begin
  plan := candidate[took];
  at_hop := arriving.busy;
  assert !plan.armed | plan.op = WRITE "armed without a planned write";
  assert !plan.armed_far | plan.op = WRITE "armed without a planned write";
  granted := at_hop & arriving.read
             & ((arriving.grant & plan.armed) | (arriving.far_grant & plan.armed_far));
  read_now := plan.op = READ & !at_hop;
  write_now := plan.op = WRITE & !at_hop;
  head_valid := queued > 0;
  if head_valid then
    head := queue[0];
  else
    undefine head;
  end;

  -- Stage 1: a lookup of the head's word while its change waits unread
  -- has read what the change needs
  takeover := s1_lookup & head_valid & !rmw_busy;
  if takeover then
    takeover := is_change(head) & entry_index(head) = s1_index;
  end;
  read_taken := read_now & !(takeover & !FAULT_DOUBLE_READ);

  -- Stage 0 reads see every write drained before this cycle. A granted
  -- lookup is handed the word written in place of the way it gave up.
  lookup_fresh := true;

  -- Stage 2: the change at the head is formed
  changed_fresh := false;
  if s2_rmw then
    assert head_valid "count change formed with an empty queue";
    assert !rmw_for_head "count change formed twice";
    changed_fresh := s2_fresh;
  end;

  -- Plans for the next cycle, for the busy (0) and idle or granted (1)
  -- outcome of this one, from the head that each outcome leaves
  for outcome := 0 to 1 do
    shift := ((outcome = 1 & plan.op = WRITE) ? 1 : 0);
    rmw_next := (rmw_busy & shift = 0) | (outcome = 1 & plan.op = READ) | (takeover & !FAULT_DOUBLE_READ);
    clear_plan(next[outcome]);
    if s2_rmw then
      next[outcome].op := WRITE;
      next[outcome].data := CHANGED_WORD;
      next[outcome].way := 0;
      next[outcome].index := entry_index(head);
    elsif rmw_next & plan.op = WRITE & plan.data = CHANGED_WORD then
      next[outcome].op := WRITE;
      next[outcome].data := CHANGED_WORD;
      next[outcome].way := plan.way;
      next[outcome].index := plan.index;
    elsif queued > shift & !rmw_next then
      entry := queue[shift];
      next[outcome].way := entry_way(entry);
      next[outcome].index := entry_index(entry);
      if is_change(entry) then
        next[outcome].op := READ;
      else
        next[outcome].op := WRITE;
        next[outcome].data := entry_data(entry);
      end;
    end;
    if next[outcome].op = WRITE & next[outcome].data != STORED_WORD & s1_lookup then
      arm_index := next[outcome].index;
      if FAULT_STALE_ARM & head_valid then
        arm_index := entry_index(head);
      end;
      next[outcome].armed := arm_index = s1_index;
    end;
    if next[outcome].op = WRITE & next[outcome].data != STORED_WORD & FAR_GRANT then
      next[outcome].armed_far := served[2] = next[outcome].index;
    end;
    if next[outcome].op = NO_OP then
      clear_plan(next[outcome]);
    end;
  end;

  -- Drain, idle or granted
  drain_report := false;
  drained_any := false;
  if write_now | granted then
    assert head_valid "write drains an empty queue";
    index := (granted ? arriving.index : plan.index);
    assert plan.way = entry_way(head) & index = entry_index(head) & plan.data = entry_data(head)
      "write lands elsewhere than its queue entry";
    if plan.data = CHANGED_WORD then
      assert rmw_for_head "count change written without its own read";
      assert rmw_fresh "count change formed from a word read before the last write of it";
      rmw_busy := false;

      -- Reads of this word taken before this cycle missed the write
      if s1_lookup & s1_index = index then
        s1_fresh := false;
      end;
      if s1_rmw then
        s1_rmw_fresh := false;
      end;
      if s2_rmw then
        s2_fresh := false;
        changed_fresh := false;
      end;
    end;
    drain_report := is_reserved(head);
    drained_any := true;
    for i := 0 to QUEUE_DEPTH - 2 do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
    rmw_for_head := false;
  end;
  if s2_rmw then
    rmw_fresh := changed_fresh;
    rmw_for_head := !drained_any;
  end;
  candidate := next;
  took := ((!at_hop | granted) ? 1 : 0);
  if !at_hop then
    idle_in_frame := true;
  end;
  if read_taken | takeover then
    rmw_busy := true;
  end;

  -- Queue pushes in request order: the invalidation of the lookup in
  -- stage 2, then the count change and the table word of stage 1
  if parity_error & s2_lookup & queued < OWN_LIMIT then
    push(s2_index = 0 ? INVALIDATE_0 : INVALIDATE_1);
  end;
  if s1_update != NONE then
    push(s1_update = NEIGHBOUR_DECREMENT ? CHANGE_X : CHANGE_W);
  end;
  if s1_table then
    push(TABLE_WORD);
  end;
  assert reserved_queued() <= RESERVED_LIMIT "more writes queued than the engine reserves";

  -- LOOKUPs served, for the far arming
  if FAR_GRANT then
    served[2] := served[1];
    served[1] := served[0];
    served[0] := (at_hop & arriving.read ? arriving.index : 2);
  end;

  -- Stage registers
  s2_rmw := s1_rmw | takeover;
  s2_fresh := (s1_rmw ? s1_rmw_fresh : s1_fresh);
  s2_lookup := s1_lookup;
  s2_index := s1_index;
  s1_rmw := read_taken;
  s1_rmw_fresh := true;
  s1_lookup := at_hop & arriving.read;
  s1_index := arriving.index;
  s1_fresh := lookup_fresh;
  -- The bank registers one count change a cycle, the lane 1 one first
  s1_update := (arriving.evict != NONE ? arriving.evict : arriving.update);
  s1_table := arriving.table;

  -- Values that no later step reads are held at one value
  if !s1_lookup then
    s1_index := 0;
  end;
  if !s1_lookup then
    s1_fresh := true;
  end;
  if !s2_lookup | ERROR_CHOICES = 1 then
    s2_lookup := false;
    s2_index := 0;
  end;
  if !s1_rmw then
    s1_rmw_fresh := true;
  end;
  if !s2_rmw then
    s2_fresh := true;
  end;
  if !rmw_for_head then
    rmw_fresh := true;
  end;
end;

startstate "reset"
begin
  phase := 0;
  for f: Age do
    undefine pipeline[f];
    pipeline[f].accepted := false;
    pipeline[f].drain_hold := false;
  end;
  for i: Position do
    network[i].busy := false;
    network[i].read := false;
    network[i].index := 0;
    network[i].update := NONE;
    network[i].evict := NONE;
    network[i].table := false;
    network[i].lookup := false;
    network[i].grant := false;
    network[i].far_grant := false;
    drained[i] := false;
  end;
  undefine queue;
  queued := 0;
  for o := 0 to 1 do
    clear_plan(candidate[o]);
  end;
  took := 0;
  rmw_busy := false;
  rmw_fresh := true;
  rmw_for_head := false;
  s1_lookup := false;
  s1_index := 0;
  s1_fresh := true;
  s1_update := NONE;
  s1_table := false;
  s1_rmw := false;
  s1_rmw_fresh := true;
  s2_lookup := false;
  s2_index := 0;
  s2_rmw := false;
  s2_fresh := true;
  idle_in_frame := false;
  progress_in_frame := false;
  drain_report := false;
  drained_any := false;
  for i := 0 to 3 do
    issued[i] := 2;
  end;
  for i := 0 to 2 do
    served[i] := 2;
  end;
  parity := 0;
  mirror := 0;
  starve := 0;
  undefine notices;
  for k: Field do
    notice_count[k] := 0;
    notice_wait[k] := 0;
    ahead[k] := 0;
  end;
  second_older := false;
  table_state := IDLE;
  undefine table_target;
  table_wait := 0;
  stuck := 0;
  unlanded := 0;
end;

-- One clock cycle
-- The choices are the traffic. In the first cycle of a frame, first is the
-- descriptor offered and where its forward lookup goes, and flag says
-- whether an insert is wanted. In the second, first is the hairpin's
-- reverse lookup, reverse its index, and flag the insert result. Notices,
-- table writes from software and parity errors are chosen in every cycle.
ruleset
  first: Choice;
  reverse: 0..INDICES-1;
  flag: boolean;
  notice: NoticeChoice;
  notice_field: Field;
  table: Choice;
  fault: 0..ERROR_CHOICES-1
do
  rule "cycle"
    -- Choices that this cycle cannot use are pinned to one value
    (phase = 1 | first = NOTHING | ready())
    & (!SATURATE | phase = 1 | first = (ready() ? HERE : NOTHING))
    & (!SATURATE | phase = 0 | first = (pipeline[1].accepted ? HERE : NOTHING))
    & (phase = 1 | !flag
       | (pipeline[DECIDE_AGE].accepted & pipeline[DECIDE_AGE].target = MAPPING))
    & (phase = 0 | first = NOTHING | pipeline[1].accepted)
    & (reverse = 0 | (phase = 1 & first = HERE))
    & (phase = 0 | !flag
       | (pipeline[RESULT_AGE].accepted
          & (pipeline[RESULT_AGE].target = OTHER
             | (pipeline[RESULT_AGE].target = MAPPING & pipeline[RESULT_AGE].insert))))
    & (notice_field = 0 | (SECOND_FIELD & notice != NO_NOTICE))
    & (notice = NO_NOTICE | (NOTICES & notice_count[notice_field] < NOTICE_BUFFER))
    & (notice != NOTICE_NEIGHBOUR | NEIGHBOURS)
    & (table = NOTHING | (TABLE_WRITES & table_state = IDLE))
    & (fault = 0 | (s2_lookup & queued < OWN_LIMIT))
  ==>
  var
    arriving: Slot;
    issue: Slot;
    op_free: boolean;
    field_free: boolean;
    pending_inserts: Missing;
    resolved_inserts: Missing;
    reader: Age;
  begin
    -- Handshake in the first cycle of a frame
    if phase = 0 then
      if first != NOTHING then
        pipeline[0].accepted := true;
        pipeline[0].target := (first = HERE ? (parity = 0 ? MAPPING : NEIGHBOUR) : OTHER);
      elsif !FAULT_NO_STARVE_HOLD & starve >= STARVE_WAIT then
        -- Held for a starved queue: the frame's lane 0 slots stay empty
        pipeline[0].drain_hold := true;
        starve := 0;
      end;
    end;

    -- Modelled shard serves the slot issued POSITION + 1 cycles ago
    arriving := network[POSITION];
    bank_cycle(arriving, fault = 1);
    if drained_any then
      progress_in_frame := true;
    end;
    drained_any := false;

    if arriving.update = INCREMENT then
      unlanded := unlanded - 1;
    end;

    -- Lookup of M reads the count with every earlier update forwarded
    if arriving.lookup then
      reader := 1 + (POSITION + 1) / 2;
      assert pipeline[reader].accepted & pipeline[reader].target = MAPPING "lookup arrives for no descriptor";
      pipeline[reader].missing := unlanded;
    end;

    -- Insert decision at the lookup response
    if phase = 0 & pipeline[DECIDE_AGE].accepted then
      if pipeline[DECIDE_AGE].target = MAPPING then
        pending_inserts := 0;
        resolved_inserts := 0;
        for f: Age do
          if pipeline[f].accepted & f >= DECIDE_AGE + 1 & f <= DECIDE_AGE + ROUND_TRIP / 2 then
            if pipeline[f].target = MAPPING & pipeline[f].insert then
              pending_inserts := pending_inserts + 1;
            end;
          end;
          if pipeline[f].accepted & f >= DECIDE_AGE + ROUND_TRIP / 2 + 1 & f <= DECIDE_AGE + ROUND_TRIP then
            if pipeline[f].target = MAPPING & pipeline[f].inserted then
              resolved_inserts := resolved_inserts + 1;
            end;
          end;
        end;
        assert pending_inserts + resolved_inserts = pipeline[DECIDE_AGE].missing
          "tracker windows differ from the inserts that the lookup did not see";
        undefine pipeline[DECIDE_AGE].missing;

        -- A new +1 never takes an entry that a waiting write needs
        if flag & mirror + notice_waiting(0) + notice_waiting(1) + (table_waiting() ? 1 : 0) < RESERVED_LIMIT then
          pipeline[DECIDE_AGE].insert := true;
          mirror := mirror + 1;
          adjust_missing(true);
          unlanded := unlanded + 1;
        else
          pipeline[DECIDE_AGE].insert := false;
        end;
      end;
    end;

    -- Insert result, the reservation of a +1 that will not be sent is released
    if phase = 1 & pipeline[RESULT_AGE].accepted then
      if pipeline[RESULT_AGE].target = OTHER then
        pipeline[RESULT_AGE].inserted := flag;
      elsif pipeline[RESULT_AGE].target = NEIGHBOUR then
        pipeline[RESULT_AGE].inserted := false;
      elsif pipeline[RESULT_AGE].insert then
        pipeline[RESULT_AGE].inserted := flag;
        if !flag then
          mirror := mirror - 1;
          unlanded := unlanded - 1;
          adjust_missing(false);
        end;
      else
        pipeline[RESULT_AGE].inserted := false;
      end;
    end;

    -- Slot issued this cycle
    issue.busy := false;
    issue.read := false;
    issue.index := 0;
    issue.update := NONE;
    issue.evict := NONE;
    issue.table := false;
    issue.lookup := false;
    issue.grant := false;
    issue.far_grant := false;
    op_free := false;
    field_free := true;

    if phase = 0 then
      -- Slot A: forward lookup, with the +1 of a new remote in its count field
      if pipeline[1].accepted then
        issue.busy := pipeline[1].target != OTHER;
        issue.read := issue.busy;
        issue.lookup := pipeline[1].target = MAPPING;
        issue.index := (pipeline[1].target = NEIGHBOUR ? 1 : 0);
      elsif !pipeline[1].drain_hold then
        op_free := true;
      end;
      if pipeline[INCREMENT_AGE].accepted then
        if pipeline[INCREMENT_AGE].inserted then
          field_free := false;
          if pipeline[INCREMENT_AGE].target = MAPPING then
            issue.update := INCREMENT;
          end;
        end;
        undefine pipeline[INCREMENT_AGE].insert;
      end;
    else
      -- Slot B: reverse lookup of a hairpin
      if first != NOTHING then
        issue.busy := first = HERE;
        issue.read := issue.busy;
        issue.index := reverse;
      elsif !pipeline[1].drain_hold then
        op_free := true;
      end;
    end;

    -- Eviction -1 in a free count field, reserved like every write
    -- Of a waiting -1 and a waiting table write, the older one gets the
    -- last free entry, or a stream of either could starve the other. Of
    -- the two heads, the one that became head first goes first.
    if field_free & notice_count[0] > 0 then
      if notices[0][0] = OTHER then
        pop_notice(0);
      elsif !(second_older & notice_waiting(1) = 1)
            & mirror + (table_waiting() & table_older() ? 1 : 0) < RESERVED_LIMIT then
        mirror := mirror + 1;
        issue.update := (notices[0][0] = MAPPING ? DECREMENT : NEIGHBOUR_DECREMENT);
        pop_notice(0);
      end;
    end;

    -- Lane 1 -1 in every cycle, for the modelled bank only when the lane 0
    -- field carries no change for it
    issue.evict := NONE;
    if notice_count[1] > 0 then
      if notices[1][0] = OTHER then
        pop_notice(1);
      elsif (issue.update = NONE | FAULT_SHARED_BANK)
            & mirror + (table_waiting() & table_older() ? 1 : 0) < RESERVED_LIMIT then
        mirror := mirror + 1;
        issue.evict := (notices[1][0] = MAPPING ? DECREMENT : NEIGHBOUR_DECREMENT);
        pop_notice(1);
      end;
    end;

    -- Table write, two beats in free op slots
    if op_free then
      if table_state = WAITING then
        if table_target = OTHER then
          table_state := LOW_ISSUED;
        elsif mirror + (table_older() ? 0 : notice_waiting(0) + notice_waiting(1)) < RESERVED_LIMIT then
          mirror := mirror + 1;
          issue.busy := true;
          table_state := LOW_ISSUED;
        end;
      elsif table_state = LOW_ISSUED then
        if table_target = MAPPING then
          issue.busy := true;
          issue.table := true;
        end;
        table_state := IDLE;
        undefine table_target;
        table_wait := 0;
      end;
    end;

    -- Grant bit: this slot and the one issued two cycles earlier are
    -- lookups at one hop and index
    issue.grant := issue.read & issued[1] = issue.index;
    if FAR_GRANT then
      -- Far grant bit: the same four cycles earlier
      issue.far_grant := issue.read & issued[3] = issue.index;
      issued[3] := issued[2];
      issued[2] := issued[1];
    end;
    issued[1] := issued[0];
    issued[0] := (issue.read ? issue.index : 2);

    if table != NOTHING then
      table_state := WAITING;
      table_target := (table = HERE ? MAPPING : OTHER);
      ahead[0] := notice_count[0];
      ahead[1] := notice_count[1];
    end;

    if notice != NO_NOTICE then
      if notice_count[notice_field] = 0 then
        second_older := notice_field = 0;
      end;
      notices[notice_field][notice_count[notice_field]] := (notice = NOTICE_MAPPING ? MAPPING
                                : (notice = NOTICE_NEIGHBOUR ? NEIGHBOUR : OTHER));
      notice_count[notice_field] := notice_count[notice_field] + 1;
    end;

    if notice_count[0] = 0 | notice_count[1] = 0 then
      second_older := false;
    end;

    if table_state != WAITING then
      ahead[0] := 0;
      ahead[1] := 0;
    end;

    -- Drained bitmap reaches the engine SHARDS - POSITION cycles after the drain
    if drained[SHARDS - 1 - POSITION] then
      assert mirror > 0 "drain reported without a reservation";
      mirror := mirror - 1;
    end;

    -- Network and bitmap advance one station
    for i := SHARDS - 1 to 1 by -1 do
      network[i] := network[i - 1];
      drained[i] := drained[i - 1];
    end;
    network[0] := issue;
    drained[0] := drain_report;
    drain_report := false;
    for i: Position do
      if i > POSITION then
        network[i].busy := false;
        network[i].read := false;
        network[i].index := 0;
        network[i].update := NONE;
        network[i].evict := NONE;
        network[i].table := false;
        network[i].lookup := false;
        network[i].grant := false;
        network[i].far_grant := false;
      end;
      if i > SHARDS - 1 - POSITION then
        drained[i] := false;
      end;
    end;

    -- End of frame
    if phase = 1 then
      if mirror > 0 & !idle_in_frame then
        if starve < STARVE_WAIT then
          starve := starve + 1;
        end;
      else
        starve := 0;
      end;
      for k: Field do
        if SATURATE & notice_count[k] > 0 & notice_wait[k] < WAIT_BOUND then
          notice_wait[k] := notice_wait[k] + 1;
        end;
      end;
      if table_state != IDLE & table_wait < (SATURATE ? WAIT_BOUND : TABLE_WAIT) then
        table_wait := table_wait + 1;
      end;
      if SATURATE & reserved_queued() > 0 & !progress_in_frame then
        if stuck < WAIT_BOUND then
          stuck := stuck + 1;
        end;
      else
        stuck := 0;
      end;
      idle_in_frame := false;
      progress_in_frame := false;
      if ALTERNATE then
        parity := 1 - parity;
      end;

      -- Frames advance, keeping only what a later step reads
      for f := FRAMES - 1 to 1 by -1 do
        pipeline[f] := pipeline[f - 1];
      end;
      undefine pipeline[0];
      pipeline[0].accepted := false;
      pipeline[0].drain_hold := false;
      for f: Age do
        if f >= 2 then
          pipeline[f].drain_hold := false;
        end;
        if pipeline[f].accepted & f > INCREMENT_AGE then
          if !pipeline[f].inserted | pipeline[f].target = OTHER then
            undefine pipeline[f];
            pipeline[f].accepted := false;
            pipeline[f].drain_hold := false;
          end;
        end;
      end;
    end;

    phase := 1 - phase;
  end;
end;

invariant "mirror counts every reserved write until its drain is reported"
  mirror = reserved_writes();

invariant "an eviction count update waits a bounded time"
  notice_wait[0] < WAIT_BOUND & notice_wait[1] < WAIT_BOUND;

invariant "a table write waits a bounded time"
  table_wait < WAIT_BOUND;

invariant "a queue holding a reserved write drains one within a bounded time"
  stuck < WAIT_BOUND;

-- Rumur's liveness pass costs more than the search, so large runs leave it out
liveness "mapping queue empties"
  !EVENTUALLY_EMPTY | (queued = 0 & mirror = 0);
