-- Lane 1 of the sequencer and one filter bank's write queue and sweep, cycle by cycle

const
  SHARDS: 2;
  POSITION: 0;
  ROUND_TRIP: SHARDS + 2;
  DECIDE_AGE: (ROUND_TRIP + 2) / 2;
  FRAMES: DECIDE_AGE + 2;
  QUEUE_DEPTH: 8;
  RESERVED_LIMIT: 4;
  OWN_BELOW: 4;
  EVICTIONS: 2;
  NOTICE_DEPTH: 2;

  -- Flags a shard may owe, as its 3-bit count holds, and the idle slots
  -- that the engine counts after a flag before the next one may leave
  FLAGS_OUT: 7;
  IDLE_SLOTS: 2;
  HOLD_AFTER: 4;
  BUSY_BOUND: 16;
  STEP_BOUND: 32;
  WRITE_BOUND: 32;

  -- Every filter slot at the modelled shard, with waits measured
  SATURATE: false;

  -- Repeats: a filter operation equal to one that the bank served one to
  -- REPEAT_FRAMES frames earlier in the same slot is answered by the engine
  -- and leaves the slot empty at the bank. Operations are equal when kind
  -- and index are, as under one flow.
  REPEATS: false;
  REPEAT_FRAMES: 4;

  -- Intake holds for a pending sweep step and a starved bank
  HOLD: true;

  -- Filter operations at the modelled shard use index 0 only, as under
  -- one flow, or both indices; writes take one way or either of two
  INDICES: 2;
  WAYS_USED: 2;

  -- Own writes may be corrected write-backs of stale words
  WRITEBACKS: true;

  -- A step that evicts a stale word with a write of it queued leaves that
  -- write in place, which then revives the word
  FAULT_NO_VOID: false;

  -- Specification as written: the hold serves only a pending sweep step,
  -- so a bank with no step asked for, as with SWEEP_INTERVAL 0, gets none
  FAULT_SWEEP_HOLD_ONLY: false;

  -- Write grants as first proposed: the armed register stays set when a
  -- sweep flag seen in the cycle before turns the planned drain into a
  -- sweep step
  FAULT_LATE_SWEEP: false;

type
  Position: 0..SHARDS-1;
  Age: 0..FRAMES-1;
  Stage: 0..ROUND_TRIP-1;
  Index: 0..1;
  Way: 0..1;

  -- PLAIN is a compare or a refused insert, which queues only own writes
  Operation: enum { NONE, ELSEWHERE, PLAIN, INSERT };
  Compare: enum { NO_COMPARE, COMPARE_ELSEWHERE, COMPARE_HERE };

  -- A queued write's word: fresh, a write-back of a stale word, voided by
  -- the step that evicts that word, and (ghosts) such a write left in place
  -- before and after the eviction register has written the word
  Word: enum { FRESH, STALE, VOIDED, EVICTED, REVIVES };

  -- What the bank does with this cycle: a read's outcome and own writes,
  -- or the evictions that a sweep step finds
  BankEvent: enum { QUIET, OWN_ONE, OWN_TWO, INSERTED, INSERTED_OWN_ONE, INSERTED_OWN_TWO,
                    EVICT_ONE, EVICT_TWO };

  Request: record
    operation: Operation;
    index: Index;
    grant: boolean;
    sweep: boolean;
    release: boolean;
  end;

  -- A queued write: one way's word at one index, reserved or the shard's own
  Entry: record
    way: Way;
    index: Index;
    reserved: boolean;
    word: Word;
  end;

  -- The bank's plan for a cycle, as its registers hold it
  Plan: record
    evict: boolean;
    sweep: boolean;
    sweep_ready: boolean;
    drain: boolean;
    way: Way;
    index: Index;
    armed: boolean;
  end;

var
  phase: 0..1;
  accepted: array [Age] of boolean;
  slot_a: Operation;
  slot_a_index: Index;
  network: array [Stage] of Request;
  drained: array [Position] of boolean;
  stepped: array [Position] of boolean;

  -- Modelled shard
  queue: array [0..QUEUE_DEPTH-1] of Entry;
  queued: 0..QUEUE_DEPTH;
  candidate: array [0..1] of Plan;
  took: 0..1;
  s1_serve: boolean;
  s1_index: Index;
  evicting: boolean;
  notices: 0..NOTICE_DEPTH;
  owed: 0..FLAGS_OUT;
  queue_served: boolean;

  -- Sequencer: filter operations at the modelled shard in the last two
  -- lane 1 issues, by index (2: none there)
  issued: array [0..1] of 0..2;

  -- Engine: operations that the bank served in each slot (A, B) one to
  -- REPEAT_FRAMES frames earlier (NONE: none served)
  served: array [0..1] of array [0..REPEAT_FRAMES-1] of Operation;
  served_index: array [0..1] of array [0..REPEAT_FRAMES-1] of Index;

  -- Sequencer's mirror and its view of the sweep: flags sent to the
  -- modelled shard and not yet reported stepped, and idle slots since the
  -- last flag
  mirror: 0..RESERVED_LIMIT;
  flags_out: 0..FLAGS_OUT;
  idle_slots: 0..IDLE_SLOTS;
  busy_run: 0..HOLD_AFTER;

  -- Waits, measured only when saturated
  step_wait: 0..STEP_BOUND;
  starved: 0..BUSY_BOUND;
  write_wait: 0..WRITE_BOUND;

function reserved_queued(): 0..QUEUE_DEPTH;
var
  total: 0..QUEUE_DEPTH;
begin
  total := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      if queue[i].reserved then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure push(way: Way; index: Index; reserved: boolean; word: Word);
begin
  assert queued < QUEUE_DEPTH "filter write queue overflows";
  queue[queued].way := way;
  queue[queued].index := index;
  queue[queued].reserved := reserved;
  queue[queued].word := word;
  queued := queued + 1;
end;

-- The newest queued write of a way at an index (QUEUE_DEPTH: none)
function newest(way: Way; index: Index): 0..QUEUE_DEPTH;
var
  found: 0..QUEUE_DEPTH;
begin
  found := QUEUE_DEPTH;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      if queue[i].way = way & queue[i].index = index then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- Ways whose newest queued write at the index is a stale word's write-back,
-- which a step there evicts
function stale_queued(index: Index): 0..2;
var
  total: 0..2;
  i: 0..QUEUE_DEPTH;
begin
  total := 0;
  for way: Way do
    i := newest(way, index);
    if i < QUEUE_DEPTH then
      if queue[i].word = STALE then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- The step at an index evicts each stale word with a write queued and
-- voids its newest write; a write of that word left in place revives it
-- when it drains after the eviction register
procedure void_stale(index: Index);
var
  i: 0..QUEUE_DEPTH;
begin
  for way: Way do
    i := newest(way, index);
    if i < QUEUE_DEPTH then
      if queue[i].word = STALE then
        for j := 0 to QUEUE_DEPTH - 1 do
          if j < queued then
            if queue[j].way = way & queue[j].index = index & queue[j].word = STALE then
              queue[j].word := ((j = i & !FAULT_NO_VOID) ? VOIDED : EVICTED);
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Flags on their way to the bank, owed there, or stepped and not yet
-- reported to the engine
function flags_owed(): 0..3 * FLAGS_OUT;
var
  total: 0..3 * FLAGS_OUT;
begin
  total := owed;
  for i: Stage do
    if i <= POSITION & network[i].sweep then
      total := total + 1;
    end;
  end;
  for i: Position do
    if stepped[i] then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_plan(var p: Plan);
begin
  undefine p;
  p.evict := false;
  p.sweep := false;
  p.sweep_ready := false;
  p.drain := false;
  p.armed := false;
end;

function flag_in_flight(): boolean;
begin
  return exists i: Stage do network[i].sweep endexists;
end;

function ready(): boolean;
begin
  return !HOLD | busy_run < HOLD_AFTER;
end;

-- A repeat of an operation that the bank served in this slot
function repeats(slot: 0..1; operation: Operation; index: Index): boolean;
begin
  if !REPEATS | !(operation = PLAIN | operation = INSERT) then
    return false;
  end;
  for k := 0 to REPEAT_FRAMES-1 do
    if served[slot][k] = operation & served_index[slot][k] = index then
      return true;
    end;
  end;
  return false;
end;

procedure record_served(slot: 0..1; operation: Operation; index: Index);
begin
  if !REPEATS then
    return;
  end;
  for k := REPEAT_FRAMES-1 to 1 by -1 do
    served[slot][k] := served[slot][k-1];
    served_index[slot][k] := served_index[slot][k-1];
  end;
  served[slot][0] := ((operation = PLAIN | operation = INSERT) ? operation : NONE);
  served_index[slot][0] := ((operation = PLAIN | operation = INSERT) ? index : 0);
end;

-- The bank takes a sweep step in this cycle
function stepping(): boolean;
var
  at_hop: boolean;
begin
  at_hop := network[POSITION].operation = PLAIN | network[POSITION].operation = INSERT;
  return !at_hop & candidate[took].sweep_ready & (candidate[took].sweep | owed > 0);
end;

-- Every reserved write from the decision until its release or reported drain
function reserved_writes(): 0..3 * QUEUE_DEPTH;
var
  total: 0..3 * QUEUE_DEPTH;
begin
  total := reserved_queued();
  for i: Stage do
    if i <= POSITION then
      if network[i].operation = INSERT then
        total := total + 1;
      end;
    elsif network[i].release then
      total := total + 1;
    end;
  end;
  for i: Position do
    if drained[i] then
      total := total + 1;
    end;
  end;
  if slot_a = INSERT then
    total := total + 1;
  end;
  return total;
end;

startstate "reset"
begin
  phase := 0;
  for f: Age do
    accepted[f] := false;
  end;
  slot_a := NONE;
  slot_a_index := 0;
  for i: Stage do
    network[i].operation := NONE;
    network[i].index := 0;
    network[i].grant := false;
    network[i].sweep := false;
    network[i].release := false;
  end;
  for i: Position do
    drained[i] := false;
    stepped[i] := false;
  end;
  undefine queue;
  queued := 0;
  for o := 0 to 1 do
    clear_plan(candidate[o]);
  end;
  took := 0;
  s1_serve := false;
  s1_index := 0;
  evicting := false;
  notices := 0;
  owed := 0;
  queue_served := true;
  issued[0] := 2;
  issued[1] := 2;
  for slot := 0 to 1 do
    for k := 0 to REPEAT_FRAMES-1 do
      served[slot][k] := NONE;
      served_index[slot][k] := 0;
    end;
  end;
  mirror := 0;
  flags_out := 0;
  idle_slots := IDLE_SLOTS;
  busy_run := 0;
  step_wait := 0;
  starved := 0;
  write_wait := 0;
end;

-- One clock cycle
-- The choices are the traffic (a descriptor offered, its filter operations,
-- their indices and their outcome at the bank, the shard's own writes, their
-- ways and whether the first is a stale word's write-back), the sweep flag,
-- the index of a step and the evictions that it finds beside the stale
-- words with a write queued.
ruleset
  offered: boolean;
  decided: Operation;
  compare: Compare;
  index_a: 0..INDICES-1;
  index: 0..INDICES-1;
  bank: BankEvent;
  way: 0..WAYS_USED-1;
  writeback: boolean;
  sweep_at: 0..INDICES-1;
  flag: boolean
do
  rule "cycle"
    -- Choices that this cycle cannot use are pinned to one value
    (phase = 0 | (!offered & decided = NONE & compare = NO_COMPARE))
    & (!offered | ready())
    & (decided = NONE | accepted[DECIDE_AGE])
    & (compare = NO_COMPARE | accepted[DECIDE_AGE + 1])
    & (decided != INSERT | mirror < RESERVED_LIMIT)
    & (index_a = 0 | decided = PLAIN | decided = INSERT)
    & (index = 0 | compare = COMPARE_HERE)
    & (bank = QUIET
       | ((bank = OWN_ONE | bank = OWN_TWO)
          & (network[POSITION].operation = PLAIN | network[POSITION].operation = INSERT))
       | ((bank = INSERTED | bank = INSERTED_OWN_ONE | bank = INSERTED_OWN_TWO)
          & network[POSITION].operation = INSERT)
       | ((bank = EVICT_ONE | bank = EVICT_TWO) & stepping()
          & stale_queued(sweep_at) + (bank = EVICT_ONE ? 1 : 2) <= EVICTIONS))
    & (way = 0 | bank = OWN_ONE | bank = INSERTED | bank = INSERTED_OWN_ONE | bank = INSERTED_OWN_TWO)
    & (!writeback
       | (WRITEBACKS & (bank = OWN_ONE | bank = OWN_TWO | bank = INSERTED_OWN_ONE | bank = INSERTED_OWN_TWO)))
    & (sweep_at = 0 | stepping())
    -- A flag leaves once the engine has seen two idle slots of the shard
    -- since the last one, and while the shard owes fewer than FLAGS_OUT.
    -- Saturated, it also waits for a queued write to drain since the last
    -- step, as a sweep interval longer than the held frames' spacing gives.
    & (!flag | (flags_out < FLAGS_OUT & idle_slots = IDLE_SLOTS & (!SATURATE | queue_served)))

    -- Saturated: every slot offered, every filter operation at this shard
    & (!SATURATE | phase = 1 | offered = ready())
    & (!SATURATE | phase = 1 | !accepted[DECIDE_AGE] | decided != NONE)
    & (!SATURATE | phase = 1 | !accepted[DECIDE_AGE + 1] | compare = COMPARE_HERE)
  ==>
  var
    arriving: Request;
    inserted: boolean;
    own: 0..2;
    evictions: 0..2;
    at_hop: boolean;
    plan: Plan;
    plan_sweep: boolean;
    plan_drain: boolean;
    armed: boolean;
    granted: boolean;
    drained_now: boolean;
    wrote: boolean;
    repeat: boolean;
    shift: 0..1;
    evict_waiting: boolean;
    sweep_allowed: boolean;
    room: boolean;
    next: array [0..1] of Plan;
    target: Index;
    issue: Request;
    first_way: Way;
    own_way: Way;
    stepped_now: boolean;
    voids: 0..2;
  begin
    inserted := bank = INSERTED | bank = INSERTED_OWN_ONE | bank = INSERTED_OWN_TWO;
    own := (bank = OWN_ONE | bank = INSERTED_OWN_ONE ? 1 : (bank = OWN_TWO | bank = INSERTED_OWN_TWO ? 2 : 0));
    evictions := (bank = EVICT_ONE ? 1 : (bank = EVICT_TWO ? 2 : 0));

    -- Handshake in the first cycle of a frame, or a frame held for the bank
    if phase = 0 then
      if !ready() then
        busy_run := 0;
      end;
      accepted[0] := offered;
    end;

    -- Modelled shard: the slot issued POSITION + 1 cycles ago reaches its
    -- bank. The plan made in the cycle before takes the cycle unless a
    -- request arrives at hop 0, and a sweep flag that arrived in the cycle
    -- before may still turn a planned drain into a sweep step.
    arriving := network[POSITION];
    at_hop := arriving.operation = PLAIN | arriving.operation = INSERT;
    plan := candidate[took];
    plan_sweep := plan.sweep | (plan.sweep_ready & owed > 0);
    plan_drain := plan.drain & !plan_sweep;
    armed := plan.armed & (plan_drain | FAULT_LATE_SWEEP);
    granted := at_hop & arriving.grant & armed;
    drained_now := false;
    stepped_now := false;
    wrote := false;

    -- Plans for the next cycle, for the busy (0) and idle or granted (1)
    -- outcome of this one, from the head that each outcome leaves. A flag
    -- arriving now is seen only in the next cycle.
    room := notices + EVICTIONS <= NOTICE_DEPTH;
    for outcome := 0 to 1 do
      shift := ((outcome = 1 & plan_drain) ? 1 : 0);
      evict_waiting := evicting & !(outcome = 1 & plan.evict);
      sweep_allowed := !evict_waiting & !(outcome = 1 & plan_sweep) & room;
      clear_plan(next[outcome]);
      next[outcome].evict := evict_waiting;
      next[outcome].sweep := sweep_allowed & owed > 0;
      next[outcome].sweep_ready := sweep_allowed;
      if !evict_waiting & !next[outcome].sweep & queued > shift then
        next[outcome].drain := true;
        next[outcome].way := queue[shift].way;
        next[outcome].index := queue[shift].index;
        next[outcome].armed := s1_serve & queue[shift].index = s1_index;
      end;
    end;

    -- Every shard takes the sweep flag whatever the hop
    if arriving.sweep then
      assert owed < FLAGS_OUT "flags owed overflow the count";
    end;

    if plan_drain & (granted | !at_hop) then
      -- A write drains from the head, at the planned index in an idle
      -- cycle and at the request's index in a granted one
      assert queued > 0 "write drains an empty queue";
      target := (granted ? arriving.index : plan.index);
      assert queue[0].way = plan.way & queue[0].index = target "write lands elsewhere than its queue entry";
      assert queue[0].word != REVIVES "a voided write never revives an evicted word";
      drained_now := queue[0].reserved;
      wrote := true;
      for i := 0 to QUEUE_DEPTH - 2 do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
      if SATURATE then
        queue_served := true;
      end;
    elsif granted then
      -- Armed for a drain that a late sweep step took over
      assert queued > 0 "write drains an empty queue";
      assert queue[0].way = plan.way & queue[0].index = arriving.index "write lands elsewhere than its queue entry";
      assert queue[0].word != REVIVES "a voided write never revives an evicted word";
      drained_now := queue[0].reserved;
      wrote := true;
      for i := 0 to QUEUE_DEPTH - 2 do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
    elsif !at_hop & plan.evict then
      evicting := false;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queued then
          if queue[i].word = EVICTED then
            queue[i].word := REVIVES;
          end;
        end;
      end;
    elsif !at_hop & plan_sweep then
      -- Steps in the order of their flags; stale words with a write queued
      -- are evicted beside the ones found in the set
      owed := owed - 1;
      stepped_now := true;
      voids := stale_queued(sweep_at);
      void_stale(sweep_at);
      evicting := evictions + voids > 0;
      notices := notices + evictions + voids;
      if SATURATE then
        queue_served := false;
      end;
    end;

    if at_hop then
      -- Compare or insert reads the set, its writes queue behind
      first_way := way;
      if arriving.operation = INSERT then
        if inserted then
          push(way, arriving.index, true, FRESH);
          first_way := (WAYS_USED = 2 ? 1 - way : 0);
        else
          network[POSITION].release := true;
        end;
      end;
      for i := 1 to 2 do
        if i <= own & queued < OWN_BELOW then
          -- A write-back reads the stored word, so none of it is queued
          own_way := (WAYS_USED = 2 ? (i = 1 ? first_way : 1 - first_way) : 0);
          push(own_way, arriving.index, false,
               ((i = 1 & writeback & newest(own_way, arriving.index) = QUEUE_DEPTH) ? STALE : FRESH));
        end;
      end;
      network[POSITION].operation := NONE;
    end;
    assert reserved_queued() <= RESERVED_LIMIT "more writes queued than the engine reserves";

    candidate := next;
    took := ((!at_hop | granted) ? 1 : 0);
    s1_serve := at_hop;
    s1_index := (at_hop ? arriving.index : 0);
    if arriving.sweep then
      owed := owed + 1;
      network[POSITION].sweep := false;
    end;

    -- Notice queue empties into the passing lane 1 response
    if notices > 0 then
      notices := notices - 1;
    end;

    -- Engine side: response releases and drained bitmap
    if network[ROUND_TRIP - 1].release then
      assert mirror > 0 "release without a reservation";
      mirror := mirror - 1;
    end;
    if drained[SHARDS - 1 - POSITION] then
      assert mirror > 0 "drain reported without a reservation";
      mirror := mirror - 1;
    end;
    if stepped[SHARDS - 1 - POSITION] then
      assert flags_out > 0 "step reported without a flag";
      flags_out := flags_out - 1;
    end;

    -- Lane 1 slot issued this cycle
    issue.operation := NONE;
    issue.index := index;
    issue.grant := false;
    issue.sweep := flag;
    issue.release := false;
    if phase = 0 then
      -- Slot B: hairpin compare; slot A's insert decision, reserved now
      -- unless the engine answers it
      issue.operation := (compare = COMPARE_HERE ? PLAIN : (compare = COMPARE_ELSEWHERE ? ELSEWHERE : NONE));
      if repeats(1, issue.operation, index) then
        issue.operation := NONE;
        issue.index := 0;
      end;
      record_served(1, issue.operation, index);
      repeat := repeats(0, decided, index_a);
      slot_a := (repeat ? NONE : decided);
      slot_a_index := (repeat ? 0 : index_a);
      if decided = INSERT & !repeat then
        mirror := mirror + 1;
      end;
    else
      issue.operation := slot_a;
      issue.index := slot_a_index;
      record_served(0, slot_a, slot_a_index);
      slot_a := NONE;
      slot_a_index := 0;
    end;
    -- Grant bit: this slot and the one issued two cycles earlier are
    -- filter operations at one hop and index
    if issue.operation = PLAIN | issue.operation = INSERT then
      issue.grant := issued[1] = issue.index;
      issued[1] := issued[0];
      issued[0] := issue.index;
    else
      issued[1] := issued[0];
      issued[0] := 2;
    end;

    -- Sequencer's view of the sweep: a flag waits for two idle slots of
    -- the shard since the last one, counted at issue, and the hold serves
    -- a flagged step that has not had them
    if flag then
      flags_out := flags_out + 1;
      idle_slots := 0;
    elsif (issue.operation = NONE | issue.operation = ELSEWHERE) & idle_slots < IDLE_SLOTS then
      idle_slots := idle_slots + 1;
    end;
    if !at_hop then
      busy_run := 0;
    elsif (idle_slots < IDLE_SLOTS & !flag_in_flight()) | (!FAULT_SWEEP_HOLD_ONLY & mirror > 0) then
      if busy_run < HOLD_AFTER then
        busy_run := busy_run + 1;
      end;
    end;

    -- Waits
    if SATURATE then
      if owed = 0 | stepped_now then
        step_wait := 0;
      elsif step_wait < STEP_BOUND then
        step_wait := step_wait + 1;
      end;
      if !at_hop | granted | reserved_queued() = 0 then
        starved := 0;
      elsif starved < BUSY_BOUND then
        starved := starved + 1;
      end;
      if wrote | reserved_queued() = 0 then
        write_wait := 0;
      elsif write_wait < WRITE_BOUND then
        write_wait := write_wait + 1;
      end;
    end;

    -- Network and bitmap advance one station
    for i := ROUND_TRIP - 1 to 1 by -1 do
      network[i] := network[i - 1];
    end;
    network[0] := issue;
    for i := SHARDS - 1 to 1 by -1 do
      drained[i] := drained[i - 1];
      stepped[i] := stepped[i - 1];
    end;
    drained[0] := drained_now;
    stepped[0] := stepped_now;
    for i: Stage do
      if i > POSITION then
        network[i].operation := NONE;
        network[i].index := 0;
        network[i].grant := false;
        network[i].sweep := false;
      end;
      if i <= POSITION then
        network[i].release := false;
      end;
    end;
    for i: Position do
      if i > SHARDS - 1 - POSITION then
        drained[i] := false;
        stepped[i] := false;
      end;
    end;

    -- Frames advance at the end of each frame
    if phase = 1 then
      for f := FRAMES - 1 to 1 by -1 do
        accepted[f] := accepted[f - 1];
      end;
      accepted[0] := false;
    end;
    phase := 1 - phase;
  end;
end;

invariant "mirror counts every reserved write until its release or reported drain"
  mirror = reserved_writes();

invariant "the engine's flags out equal the steps that the shard owes or has not reported"
  flags_out = flags_owed();

invariant "a sweep step is taken within a bounded time"
  step_wait < STEP_BOUND;

invariant "a bank with a reserved write queued drains it or gets an idle cycle within a bounded time"
  starved < BUSY_BOUND;

invariant "a bank with a reserved write queued drains a write within a bounded time"
  write_wait < WRITE_BOUND;
