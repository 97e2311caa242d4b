-- Count protocol of one mapping location and the filter set of its remotes

const
  LIMIT: 1;
  WAYS: 2;
  REMOTES: 2;
  DESCRIPTORS: 3;
  TRACKERS: 5;
  GENERATIONS: 2;
  RESERVED_LIMIT: 3;
  OWN_LIMIT: 1;
  QUEUE_DEPTH: 4;
  NOTICE_DEPTH: 2;

  -- Optional events, removals are left out at the larger size
  REMOVALS: true;
  BIT_ERRORS: true;

  -- Values above the limit that the count field holds (none in the design)
  COUNT_ROOM: 0;

  -- Faulty variants, each false in the design
  FAULT_WRAP: false;
  FAULT_EARLY_RELEASE: false;
  FAULT_REVIVE: false;

  -- Held list variants: marks kept across a notice, a record that marks a
  -- descriptor of any generation, a notice that reaches the engine ahead of
  -- the result of an operation served before its step, no held list (a
  -- known-held descriptor inserts and pends like any other), and a
  -- known-held descriptor that inserts on a miss and is left out of the
  -- pending inserts of the others
  FAULT_HELD_KEEP: false;
  FAULT_HELD_ANY_GENERATION: false;
  FAULT_NOTICE_OVERTAKES: false;
  FAULT_PENDING_ALL: false;
  FAULT_HELD_INSERTS: false;

  -- Marks chosen freely at every decision, in place of the held list
  ANY_MARK: false;

  -- Reservations of the mapping's room: a reserved remote counts every
  -- standing reservation of its class for another remote (the variant),
  -- instead of only those older than its own
  FAULT_RESERVE_ALL: false;

  -- Reservations that expire, so that a refusal for their unit alone
  -- reserves
  EXPIRY: true;

type
  Remote: scalarset(REMOTES);
  Way: 0..WAYS-1;
  Generation: 0..GENERATIONS-1;
  Lag: 0..3;
  Rank: 0..REMOTES * GENERATIONS - 1;
  Count: 0..LIMIT + COUNT_ROOM;
  Slot: 0..DESCRIPTORS-1;
  Position: 0..QUEUE_DEPTH-1;
  Waiting: 1..DESCRIPTORS;

  MappingWord: record
    valid: boolean;
    generation: Generation;
    count: Count;
  end;

  -- Age is held as its lag behind the epoch, (epoch - age) mod 4. The ghost
  -- retired marks what a removed mapping left behind, which the hardware
  -- tells apart only by the generation.
  FilterWord: record
    valid: boolean;
    remote: Remote;
    generation: Generation;
    lag: Lag;
    retired: boolean;
  end;

  -- Ghost aged: an epoch has passed since the write was queued
  Write: record
    way: Way;
    word: FilterWord;
    reserved: boolean;
    aged: boolean;
  end;

  Stage: enum { READ, ISSUED };
  Outcome: enum { INSERTED, HIT, REFUSED };

  -- A descriptor from its lookup read to its filter result
  Descriptor: record
    stage: Stage;
    remote: Remote;
    generation: Generation;
    count: Count;
    retired: boolean;
    allowed: boolean;
    known_held: boolean;
    pending_refusal: boolean;
    outcome: Outcome;
    aged: boolean;
    -- Ghosts: the decision counted the remote's reservation, and an
    -- allowed insert of its own remote was pending at it
    covered: array [Remote] of boolean;
    shadowed: boolean;
  end;

  -- Eviction notice on its way to the engine, behind the results of the
  -- operations that the bank served before its step
  Notice: record
    generation: Generation;
    retired: boolean;
    ahead: 0..DESCRIPTORS;
  end;

  -- Remote seen held, with the generation of its result
  Held: record
    valid: boolean;
    generation: Generation;
  end;

  -- Reservation of one unit of room for a remote and generation, ranked
  -- by age among the standing ones, 0 the oldest
  Reservation: record
    valid: boolean;
    rank: Rank;
  end;

  View: array [Way] of FilterWord;

var
  mapping: MappingWord;
  filter: View;
  queue: array [Position] of Write;
  queued: 0..QUEUE_DEPTH;
  evicting: array [Way] of boolean;
  visited: boolean;
  notices: array [0..NOTICE_DEPTH-1] of Notice;
  notice_count: 0..NOTICE_DEPTH;

  -- Engine: notices taken, their -1s not yet issued
  decrements: array [Generation] of array [boolean] of 0..NOTICE_DEPTH;
  held: array [Remote] of Held;
  reserved: array [Remote] of array [Generation] of Reservation;
  pipeline: array [Slot] of Descriptor;
  inflight: 0..DESCRIPTORS;

  -- Resolved tracker entries by generation and by the number of undecided
  -- lookups that read the count before their +1 landed
  resolved: array [Generation] of array [Waiting] of 0..TRACKERS;

-- Bank as every read sees it
-- The eviction register drains ahead of the queue, so the final word is
-- the queue's last write over the register over the SRAM.
function forwarded(): View;
var
  view: View;
begin
  view := filter;
  for w: Way do
    if evicting[w] then
      undefine view[w];
      view[w].valid := false;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      view[queue[i].way] := queue[i].word;
    end;
  end;
  return view;
end;

function current_entries(): 0..WAYS;
var
  view: View;
  entries: 0..WAYS;
begin
  view := forwarded();
  entries := 0;
  for w: Way do
    if view[w].valid then
      if !view[w].retired then
        entries := entries + 1;
      end;
    end;
  end;
  return entries;
end;

-- -1s of the current mapping not yet issued
function current_notices(): 0..NOTICE_DEPTH * (GENERATIONS + 1);
var
  total: 0..NOTICE_DEPTH * (GENERATIONS + 1);
begin
  total := 0;
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count then
      if !notices[i].retired then
        total := total + 1;
      end;
    end;
  end;
  for g: Generation do
    total := total + decrements[g][false];
  end;
  return total;
end;

function all_notices(): 0..NOTICE_DEPTH * (2 * GENERATIONS + 1);
var
  total: 0..NOTICE_DEPTH * (2 * GENERATIONS + 1);
begin
  total := notice_count;
  for g: Generation do
    total := total + decrements[g][false] + decrements[g][true];
  end;
  return total;
end;

-- Inserts whose +1 has not been issued yet
function current_unreturned(): 0..DESCRIPTORS;
var
  total: 0..DESCRIPTORS;
begin
  total := 0;
  for i := 0 to DESCRIPTORS - 1 do
    if i < inflight then
      if pipeline[i].stage = ISSUED then
        if pipeline[i].outcome = INSERTED & !pipeline[i].retired then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function reads(): 0..DESCRIPTORS;
var
  total: 0..DESCRIPTORS;
begin
  total := 0;
  for i := 0 to DESCRIPTORS - 1 do
    if i < inflight then
      if pipeline[i].stage = READ then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function any_evicting(): boolean;
begin
  for w: Way do
    if evicting[w] then
      return true;
    end;
  end;
  return false;
end;

-- Reservations held in the filter queue mirror
function reservations(): 0..DESCRIPTORS + QUEUE_DEPTH;
var
  total: 0..DESCRIPTORS + QUEUE_DEPTH;
begin
  total := 0;
  for i := 0 to DESCRIPTORS - 1 do
    if i < inflight then
      if pipeline[i].stage = ISSUED then
        if pipeline[i].allowed & pipeline[i].outcome != INSERTED then
          total := total + 1;
        end;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      if queue[i].reserved then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Anything that still carries a generation
-- Descriptors in flight are gone within 25 cycles of a table write, so even
-- the faulty variant waits for them. Filter words and notices last for a
-- filter timeout, and only the reuse rule waits for those.
function generation_in_use(g: Generation): boolean;
begin
  for i := 0 to DESCRIPTORS - 1 do
    if i < inflight then
      if pipeline[i].generation = g then
        return true;
      end;
    end;
  end;
  for w: Waiting do
    if resolved[g][w] > 0 then
      return true;
    end;
  end;
  if FAULT_WRAP then
    return false;
  end;
  for w: Way do
    if filter[w].valid then
      if filter[w].generation = g then
        return true;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      if queue[i].word.valid then
        if queue[i].word.generation = g then
          return true;
        end;
      end;
    end;
  end;
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count then
      if notices[i].generation = g then
        return true;
      end;
    end;
  end;
  if decrements[g][false] + decrements[g][true] > 0 then
    return true;
  end;
  return false;
end;

function network_quiet(): boolean;
begin
  return inflight = 0 & queued = 0 & !any_evicting() & all_notices() = 0;
end;

procedure push(way: Way; word: FilterWord; reserved: boolean);
begin
  assert queued < QUEUE_DEPTH "filter write queue overflows";
  queue[queued].way := way;
  queue[queued].word := word;
  queue[queued].reserved := reserved;
  queue[queued].aged := false;
  queued := queued + 1;
end;

-- Shard's own writes are dropped once the queue holds OWN_LIMIT entries
procedure push_own(way: Way; word: FilterWord);
begin
  if queued < OWN_LIMIT then
    push(way, word, false);
  end;
end;

procedure remove_write(position: Position);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i >= position & i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure pop_notice();
begin
  for i := 0 to NOTICE_DEPTH - 2 do
    if i + 1 < notice_count then
      notices[i] := notices[i + 1];
    end;
  end;
  notice_count := notice_count - 1;
  undefine notices[notice_count];
end;

procedure pop_descriptor();
begin
  for i := 0 to DESCRIPTORS - 2 do
    if i + 1 < inflight then
      pipeline[i] := pipeline[i + 1];
    end;
  end;
  inflight := inflight - 1;
  undefine pipeline[inflight];
end;

function standing(): 0..REMOTES * GENERATIONS;
var
  total: 0..REMOTES * GENERATIONS;
begin
  total := 0;
  for r: Remote do
    for g: Generation do
      if reserved[r][g].valid then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Reservation of another remote that a decision of remote own counts: of
-- the decision's generation, and older than every reservation of own
function counted(x: Remote; own: Remote; generation: Generation): boolean;
begin
  if x = own | !reserved[x][generation].valid then
    return false;
  end;
  if FAULT_RESERVE_ALL then
    return true;
  end;
  for g: Generation do
    if reserved[own][g].valid then
      if reserved[own][g].rank < reserved[x][generation].rank then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure reserve(r: Remote; g: Generation);
begin
  if !reserved[r][g].valid then
    reserved[r][g].rank := standing();
    reserved[r][g].valid := true;
  end;
end;

-- An ended reservation no longer covers the inserts decided under it
procedure release(r: Remote; g: Generation);
var
  rank: Rank;
begin
  if reserved[r][g].valid then
    rank := reserved[r][g].rank;
    undefine reserved[r][g];
    reserved[r][g].valid := false;
    for i := 0 to DESCRIPTORS - 1 do
      if i < inflight then
        if pipeline[i].stage = ISSUED then
          if pipeline[i].allowed & pipeline[i].generation = g then
            pipeline[i].covered[r] := false;
          end;
        end;
      end;
    end;
    for x: Remote do
      for h: Generation do
        if reserved[x][h].valid then
          if reserved[x][h].rank > rank then
            reserved[x][h].rank := reserved[x][h].rank - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- Count update at the mapping bank, as the shard applies it
procedure count_update(generation: Generation; increment: boolean; retired: boolean);
begin
  if mapping.valid & mapping.generation = generation then
    assert !retired "count update of a removed mapping changes the new mapping's count";
    if increment then
      assert mapping.count < LIMIT + COUNT_ROOM "count passes the remote limit";
      mapping.count := mapping.count + 1;
    else
      assert mapping.count > 0 "count decremented below zero";
      mapping.count := mapping.count - 1;
    end;
  end;
end;

startstate "empty tables"
begin
  undefine mapping;
  mapping.valid := false;
  mapping.generation := 0;
  for w: Way do
    undefine filter[w];
    filter[w].valid := false;
    evicting[w] := false;
  end;
  undefine queue;
  queued := 0;
  visited := false;
  undefine notices;
  notice_count := 0;
  for r: Remote do
    undefine held[r];
    held[r].valid := false;
    for g: Generation do
      undefine reserved[r][g];
      reserved[r][g].valid := false;
    end;
  end;
  for g: Generation do
    decrements[g][false] := 0;
    decrements[g][true] := 0;
    for w: Waiting do
      resolved[g][w] := 0;
    end;
  end;
  undefine pipeline;
  inflight := 0;
end;

-- Software installs and removes the mapping
-- The install guard stands for the reuse rate rule: a generation is given
-- again only when nothing of its last use remains.
rule "install mapping"
  !mapping.valid
  & !generation_in_use((mapping.generation + 1) % GENERATIONS)
==>
begin
  mapping.generation := (mapping.generation + 1) % GENERATIONS;
  mapping.count := 0;
  mapping.valid := true;
end;

rule "remove mapping"
  REMOVALS & mapping.valid
==>
begin
  mapping.valid := false;
  undefine mapping.count;

  -- Ghost marking of everything the removed mapping left behind
  for w: Way do
    if filter[w].valid then
      filter[w].retired := true;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      if queue[i].word.valid then
        queue[i].word.retired := true;
      end;
    end;
  end;
  for i := 0 to DESCRIPTORS - 1 do
    if i < inflight then
      pipeline[i].retired := true;
    end;
  end;
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count then
      notices[i].retired := true;
    end;
  end;
  for g: Generation do
    decrements[g][true] := decrements[g][true] + decrements[g][false];
    decrements[g][false] := 0;
  end;
end;

-- Outbound descriptor reads the forward word
-- A lookup that misses punts and touches nothing, so it is not kept.
ruleset remote: Remote do
  rule "accept descriptor"
    inflight < DESCRIPTORS & mapping.valid
  ==>
  begin
    undefine pipeline[inflight];
    pipeline[inflight].stage := READ;
    pipeline[inflight].remote := remote;
    pipeline[inflight].generation := mapping.generation;
    pipeline[inflight].count := mapping.count;
    pipeline[inflight].retired := false;
    inflight := inflight + 1;
  end;
end;

-- Insert decision and filter operation of the oldest undecided descriptor
-- A known-held descriptor only compares: its miss is refused like an insert
-- over the limit, so a wrong mark costs a deferral and never an insert. A
-- standing reservation that the decision counts adds one unit to its count.
-- Expired picks whether the reservations counted have all expired, so that
-- a refusal for their unit alone reserves. Their end at its result is one
-- of the ends that the rule below allows at any time.
ruleset mark: boolean; expired: boolean do
rule "decide and issue"
  reads() > 0 & (ANY_MARK | !mark) & (EXPIRY | !expired)
==>
var
  slot: Slot;
  generation: Generation;
  resolved_inserts: 0..TRACKERS * DESCRIPTORS;
  pending_inserts: 0..REMOTES;
  unit: 0..1;
  allowed: boolean;
  known_held: boolean;
  new_remote: boolean;
  room: boolean;
  view: View;
  match: boolean;
  match_way: Way;
  free: boolean;
  free_way: Way;
  word: FilterWord;
begin
  slot := inflight - reads();
  generation := pipeline[slot].generation;

  -- Resolved inserts that landed after this lookup read the count
  resolved_inserts := 0;
  for w: Waiting do
    resolved_inserts := resolved_inserts + resolved[generation][w];
  end;

  -- Pending inserts not known held, each distinct other remote once
  pending_inserts := 0;
  for x: Remote do
    if x != pipeline[slot].remote then
      if exists i: Slot do
        i < slot
        & pipeline[i].stage = ISSUED
        & pipeline[i].allowed
        & pipeline[i].generation = generation
        & pipeline[i].remote = x
        & (FAULT_PENDING_ALL | !FAULT_HELD_INSERTS | !pipeline[i].known_held)
      endexists then
        pending_inserts := pending_inserts + 1;
      end;
    end;
  end;

  -- Known held: the remote's record stands for this generation
  known_held := held[pipeline[slot].remote].valid;
  if known_held & !FAULT_HELD_ANY_GENERATION then
    known_held := held[pipeline[slot].remote].generation = generation;
  end;
  if ANY_MARK then
    known_held := mark;
  end;

  -- One unit for the reservations of other remotes that this one counts
  unit := 0;
  for x: Remote do
    if counted(x, pipeline[slot].remote, generation) then
      unit := 1;
    end;
  end;

  allowed := pipeline[slot].count + resolved_inserts + pending_inserts + unit < LIMIT
             & reservations() < RESERVED_LIMIT
             & (FAULT_PENDING_ALL | FAULT_HELD_INSERTS | !known_held);

  -- Refused for pending inserts alone, or for expired reservations alone,
  -- and so reserving if absent
  pipeline[slot].pending_refusal :=
    pipeline[slot].count + resolved_inserts < LIMIT
    & (pipeline[slot].count + resolved_inserts + pending_inserts >= LIMIT
       | (EXPIRY & expired & pipeline[slot].count + resolved_inserts + pending_inserts + unit >= LIMIT))
    & reservations() < RESERVED_LIMIT
    & !known_held;

  -- The oldest reservation of its class leaves its remote room when every
  -- insert pending beside it counted the reservation. An insert that had
  -- its own remote pending left that one out, which a later decision counts
  -- once resolved, so such inserts are left out of the claim.
  if reserved[pipeline[slot].remote][generation].valid
     & !(exists x: Remote do
           x != pipeline[slot].remote
           & reserved[x][generation].valid
           & reserved[x][generation].rank < reserved[pipeline[slot].remote][generation].rank
         endexists)
     & pipeline[slot].count + resolved_inserts < LIMIT
     & reservations() < RESERVED_LIMIT
     & !known_held then
    room := true;
    for i: Slot do
      if i < slot then
        if pipeline[i].stage = ISSUED
           & pipeline[i].allowed
           & pipeline[i].generation = generation
           & pipeline[i].remote != pipeline[slot].remote then
          if !pipeline[i].covered[pipeline[slot].remote] | pipeline[i].shadowed then
            room := false;
          end;
        end;
      end;
    end;
    if room then
      assert allowed "a reserved remote is allowed beside inserts that counted its reservation";
    end;
  end;

  -- Ghosts of allowed inserts only, which alone pend
  if allowed then
    for x: Remote do
      pipeline[slot].covered[x] := counted(x, pipeline[slot].remote, generation);
    end;
    pipeline[slot].shadowed := exists i: Slot do
        i < slot
        & pipeline[i].stage = ISSUED
        & pipeline[i].allowed
        & pipeline[i].generation = generation
        & pipeline[i].remote = pipeline[slot].remote
      endexists;
  end;

  -- A new remote under the limit is refused by no known-held insert
  view := forwarded();
  new_remote := !known_held
    & !(exists w: Way do
          view[w].valid & view[w].remote = pipeline[slot].remote & view[w].generation = generation
        endexists)
    & !(exists i: Slot do
          i < slot & pipeline[i].remote = pipeline[slot].remote & pipeline[i].generation = generation
        endexists);
  if new_remote
     & pipeline[slot].count + resolved_inserts + unit < LIMIT
     & reservations() < RESERVED_LIMIT
     & !(exists i: Slot do
           i < slot
           & pipeline[i].stage = ISSUED
           & pipeline[i].allowed
           & pipeline[i].generation = generation
           & pipeline[i].remote != pipeline[slot].remote
           & !pipeline[i].known_held
         endexists) then
    assert allowed "a new remote under the limit is allowed beside known-held inserts";
  end;

  -- This descriptor has now decided
  for g: Generation do
    for w: Waiting do
      if w < DESCRIPTORS then
        resolved[g][w] := resolved[g][w + 1];
      else
        resolved[g][w] := 0;
      end;
    end;
  end;

  -- Filter operation
  view := forwarded();
  match := false;
  free := false;
  for w: Way do
    if view[w].valid then
      if view[w].remote = pipeline[slot].remote & view[w].generation = generation then
        match := true;
        match_way := w;
      end;
    elsif !free then
      free := true;
      free_way := w;
    end;
  end;

  if match then
    assert pipeline[slot].retired | !view[match_way].retired
      "filter word of a removed mapping matches the new mapping";
    pipeline[slot].outcome := HIT;
    if view[match_way].lag > 0 then
      word := view[match_way];
      word.lag := 0;
      push_own(match_way, word);
    end;
  elsif allowed & free then
    pipeline[slot].outcome := INSERTED;
    word.valid := true;
    word.remote := pipeline[slot].remote;
    word.generation := generation;
    word.lag := 0;
    word.retired := pipeline[slot].retired;
    push(free_way, word, true);
  else
    pipeline[slot].outcome := REFUSED;
  end;

  pipeline[slot].stage := ISSUED;
  pipeline[slot].allowed := allowed;
  pipeline[slot].known_held := known_held;
  pipeline[slot].aged := false;
  undefine pipeline[slot].count;
end;
end;

-- Filter response returns, +1 issued with its generation
rule "result returns"
  inflight > 0 & pipeline[0].stage = ISSUED
==>
var
  waiting: 0..DESCRIPTORS;
begin
  if pipeline[0].outcome = INSERTED then
    count_update(pipeline[0].generation, true, pipeline[0].retired);

    -- Tracker entry stays until every lookup that missed the +1 has decided
    waiting := reads();
    if !FAULT_EARLY_RELEASE & waiting > 0 then
      resolved[pipeline[0].generation][waiting] := resolved[pipeline[0].generation][waiting] + 1;
    end;
  end;

  -- An allowed insert that hit or inserted records its remote as held
  if pipeline[0].allowed & pipeline[0].outcome != REFUSED then
    held[pipeline[0].remote].valid := true;
    held[pipeline[0].remote].generation := pipeline[0].generation;
  end;

  -- A result that finds the remote or inserts it ends its reservation, and
  -- a refusal for pending inserts alone that finds it absent writes one
  if pipeline[0].outcome != REFUSED then
    release(pipeline[0].remote, pipeline[0].generation);
  elsif pipeline[0].pending_refusal then
    reserve(pipeline[0].remote, pipeline[0].generation);
  end;

  -- Notices behind this result may now arrive
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count then
      if notices[i].ahead > 0 then
        notices[i].ahead := notices[i].ahead - 1;
      end;
    end;
  end;
  pop_descriptor();
end;

-- A reservation is replaced by another mapping's, or ends once expired at a
-- result of its class for another remote
ruleset r: Remote; g: Generation do
  rule "reservation ends"
    reserved[r][g].valid
  ==>
  begin
    release(r, g);
  end;
end;

-- Sweep visits the set once per epoch
rule "sweep step"
  !visited & !any_evicting() & all_notices() + WAYS <= NOTICE_DEPTH
==>
var
  view: View;
begin
  view := forwarded();
  for w: Way do
    if view[w].valid then
      if view[w].lag >= 2 then
        evicting[w] := true;
        notices[notice_count].generation := view[w].generation;
        notices[notice_count].retired := view[w].retired;
        notices[notice_count].ahead := inflight - reads();
        notice_count := notice_count + 1;

        -- An own write queued to the evicted word would bring it back
        if !FAULT_REVIVE then
          for j := QUEUE_DEPTH - 1 to 0 by -1 do
            if j < queued then
              if queue[j].way = w & !queue[j].reserved then
                remove_write(j);
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  visited := true;
end;

-- Epoch is 256 sweep steps, so no queued write and no filter round trip sees two of them
rule "epoch advances"
  visited
  & !(exists i: Position do i < queued & queue[i].aged endexists)
  & !(exists i: Slot do i < inflight & pipeline[i].stage = ISSUED & pipeline[i].aged endexists)
==>
begin
  for w: Way do
    if filter[w].valid then
      assert filter[w].lag < 3 "filter word age wraps";
      filter[w].lag := filter[w].lag + 1;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queued then
      assert queue[i].word.lag < 3 "queued filter word age wraps";
      queue[i].word.lag := queue[i].word.lag + 1;
      queue[i].aged := true;
    end;
  end;
  for i := 0 to DESCRIPTORS - 1 do
    if i < inflight then
      if pipeline[i].stage = ISSUED then
        pipeline[i].aged := true;
      end;
    end;
  end;
  visited := false;
end;

-- Idle bank cycles
rule "eviction register drains"
  any_evicting()
==>
begin
  for w: Way do
    if evicting[w] then
      undefine filter[w];
      filter[w].valid := false;
      evicting[w] := false;
    end;
  end;
end;

rule "write queue drains"
  queued > 0 & !any_evicting()
==>
begin
  filter[queue[0].way] := queue[0].word;
  remove_write(0);
end;

-- Single-bit error found by any read, written back corrected with its age
ruleset w: Way do
  rule "corrected write-back"
    BIT_ERRORS
    & filter[w].valid
    & !evicting[w]
    & queued < OWN_LIMIT
    & !(exists i: Position do i < queued & queue[i].way = w endexists)
  ==>
  begin
    push_own(w, filter[w]);
  end;
end;

-- Eviction notice reaches the engine and clears the mapping's held list
-- A notice that rides the response of the last operation served before its
-- step arrives with that result, which is then not recorded. Taking the
-- result first and the notice after it has the same effect.
rule "eviction notice arrives"
  notice_count > 0 & (notices[0].ahead = 0 | FAULT_NOTICE_OVERTAKES)
==>
begin
  decrements[notices[0].generation][notices[0].retired]
    := decrements[notices[0].generation][notices[0].retired] + 1;
  if !FAULT_HELD_KEEP then
    for r: Remote do
      undefine held[r];
      held[r].valid := false;
    end;
    for i := 0 to DESCRIPTORS - 1 do
      if i < inflight then
        if pipeline[i].stage = ISSUED then
          pipeline[i].known_held := false;
        end;
      end;
    end;
  end;
  pop_notice();
end;

-- -1 issued with its generation, after its notice has arrived
ruleset g: Generation; retired: boolean do
  rule "eviction count update"
    decrements[g][retired] > 0
  ==>
  begin
    decrements[g][retired] := decrements[g][retired] - 1;
    count_update(g, false, retired);
  end;
end;

invariant "count never exceeds the limit"
  mapping.valid -> current_entries() <= LIMIT;

-- Stored count plus +1s not yet issued equals entries plus -1s not yet issued
invariant "count balances the current filter words"
  mapping.valid ->
    mapping.count + current_unreturned() = current_entries() + current_notices();

invariant "count equals the filter words once the network is quiet"
  (mapping.valid & network_quiet()) -> mapping.count = current_entries();

invariant "tracker holds only entries that a waiting lookup needs"
  (exists g: Generation do exists w: Waiting do resolved[g][w] > 0 endexists endexists)
    -> reads() > 0;

liveness "network becomes quiet"
  network_quiet();
