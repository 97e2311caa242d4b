Models of the count protocol and the sequencer
==============================================

The engine keeps each mapping's remote count right while inserts, count
updates, sweep evictions and table writes travel the shard network at the
same time, and its sequencer mirrors every shard's write queues from ten
cycles away. Both are model-checked in Murphi (rumur) at the smallest size
at which requests meet, ahead of their RTL. There are three models:

================================= ==============================================
file                              contents
================================= ==============================================
``model/murphi/count.m``          the count protocol as messages: one mapping
                                  location, the filter set of its remotes, the
                                  filter write queue, the sweep, the insert
                                  decision with the held list, eviction
                                  notices, count updates and table writes
``model/murphi/mapping_lane.m``   lane 0 cycle by cycle: frames and slots, one
                                  mapping bank's plan, write queue, count read
                                  and write, takeover, near and far write
                                  grants, the mirror and drained bitmap, the
                                  +1 and the -1s of both count fields and
                                  decrement queues, table writes, the tracker
                                  windows, intake holds
``model/murphi/filter_lane.m``    lane 1 cycle by cycle: frames and slots, one
                                  filter bank's plan and write queue under the
                                  4-reserved, 8-deep rule, write grants, the
                                  mirror, sweep flags owed as a count and
                                  the stepped report, step and eviction
                                  register, the void of a stale word's
                                  queued write-back, repeats answered by the
                                  engine, the starvation hold
================================= ==============================================

``make model`` builds and runs every configuration below and fails on an
invariant or assertion, a deadlock, or a run past fifteen minutes. Runs of a
faulty variant pass only when the named property fails, so each
counterexample stays reproducible. Verifiers are compiled with
``cc -O2 -mcx16`` and run on four threads (faulty variants on one, for the
shortest trace). The tables below give each run's time, and logs with
full traces are left in ``build/model``.

Count protocol
--------------

A mapping word holds valid, generation and count. A filter word holds
valid, remote, generation and its age, kept as the lag behind the epoch.
Software removes the mapping and installs it again with the next
generation. A descriptor reads the word, decides its insert, applies its
filter operation and returns its result, which issues the +1. The sweep
visits the set once per epoch, evicts words that lag by 2, and queues a
notice. The notice reaches the engine, which then issues the -1 with the
generation. Single-bit errors queue a corrected write-back.

A descriptor marked known-held at its decision is never allowed: it only
compares, and a miss is refused. An allowed insert whose result hit or
inserted records its remote with the result's generation, a descriptor is
marked at its decision when a record of its remote and generation stands,
and a notice of the mapping that reaches the engine clears every record and
mark. With ``ANY_MARK`` the mark is chosen freely at every decision instead.

A descriptor refused for pending inserts alone, whose result finds its
remote absent, reserves a unit for its remote and generation, and a result
that finds the remote or inserts it ends that reservation. A reservation
may also end at any time, which stands for its replacement by another
mapping's and for its end, once expired, at a refusal of its class for
another remote. Whether the reservations that a decision counts have
expired is chosen at the decision, and a refusal for their unit alone
reserves like one for pending inserts (``EXPIRY``). A decision counts one
unit when a reservation of its generation for another remote stands that
is older than every reservation of its own remote. The model keeps one
reservation for each remote and generation, ranked by age, so it may hold
more than the engine's four, which only adds states.

The model keeps only what decides the outcome:

- A request takes effect when it is issued. Every operation crosses all
  stations with the same latency, so a bank sees its requests in issue
  order, and nothing the engine does in between changes what the bank
  does. Responses stay in flight and return in order.
- The mapping bank's queue is forwarded to every lookup, so a count update
  counts for lookups from its issue, and the model applies it then. Its
  occupancy is the lane model's concern.
- A resolved tracker entry lives until every lookup that read the count
  before its +1 landed has decided. That is what the windows in the
  specification mean, and the mapping lane model checks that the windows
  count exactly these inserts.
- A notice reaches the engine no earlier than the results of the
  operations that the bank served before its step, since it rides the
  first response that passes with its field clear. One that arrives with
  such a result is taken after it, which the clearing makes the same as
  leaving that result unrecorded.
- An epoch is 256 sweep steps, so no write stays queued and no filter
  result stays in flight across two of them.
- The reuse rule is the install guard: a generation is given again only
  when no filter word, notice, descriptor or tracker entry carries it.
- Ghost marks tell which words and messages belong to a removed mapping.

Properties, checked in every state:

- the current filter words of the mapping never exceed the limit,
- the stored count plus the +1s not yet issued equals the current filter
  words plus the -1s not yet issued, so the count equals the words once
  the network is quiet,
- no word of a removed mapping matches a lookup of the new mapping,
- no count update of a removed mapping changes the new count,
- the count never passes the limit or goes below zero,
- a new remote whose count read, resolved inserts and reservation unit
  are under the limit is allowed when no other insert of its generation
  pends, whatever known-held descriptors are in flight,
- a remote whose reservation is the oldest of its generation is allowed
  when its count read and resolved inserts are under the limit and every
  insert pending beside it counted that reservation and had no insert of
  its own remote pending at its decision (an insert that had counts that
  one once more when it resolves),
- the write queue never overflows and no age wraps,
- a quiet network is always reachable (liveness), and there is no deadlock.

========================= ===================================== ========== =====
run                       size                                  states     time
========================= ===================================== ========== =====
count-reuse               limit 1, 2 ways, 2 remotes, 3 in      9,969,324  214 s
                          flight, 1-bit generation, removals
                          and bit errors
count-held-keep           as count-reuse, marks kept across a   8,083,748  172 s
                          notice
count-held-any-generation as count-reuse, a record marks any    9,896,688  213 s
                          generation
count-notice-overtakes    as count-reuse, a notice may arrive   17,447,712 380 s
                          ahead of a result
count-limit               limit 2, 3 ways, 3 remotes, 3 in      6,199,909  204 s
                          flight, no removals, expiry
count-any-mark            as count-limit, any mark at every     10,524,534 282 s
                          decision
count-held-inserts-room   as count-held-inserts (Findings),     5,780,043  146 s
                          with a count field that holds the
                          limit plus one
========================= ===================================== ========== =====

The three held-list faults (timed on one thread) took the count past the
limit while a known-held descriptor inserted. With known-held descriptors
only comparing, each passes, as does any mark (count-any-mark): the count
rule alone keeps the limit, and the list only decides what is deferred.
count-held-inserts-room shows that the old rule kept the words within the
limit while the count field passed it.

With removals the limit-2 size did not finish in five minutes (over 51
million states), so removal and reinstall are checked at limit 1. The
expiry of reservations only adds reservations, which only refuse, so the
runs at limit 1, count-any-mark and count-held-inserts-room leave it out.
With it count-reuse explored over 27 million states and had not finished
its liveness check after five minutes, and count-any-mark took 536 s for
14,756,280 states. count-limit and the faulty variants at limit 2 include
it. The model leaves out inbound compares, whose read is the insert's
without the write, and the reverse word, which it takes as written
together with the forward word. Parity and uncorrectable errors are left
out because they change the count by design. A second location is left out
because its words would only take ways of the set, as the removed
mapping's words already do.

Lanes, cycle by cycle
---------------------

Both lane models run two shards, so the round trip is 4 cycles instead of
10. Write queues keep the rule of the interface, under which own writes
enter only while fewer than 4 entries are queued and the depth is the
reserved entries plus 4. Every configuration runs with 4 reserved entries
of 8, and the runs marked 16 with the interface's 12 of 16, where they fit
in fifteen minutes. Shard ``k`` reads its bank at ``t + k + 1`` and responds at ``t + k + 3``
as in the network, and each model is run with the modelled shard at both
positions. The schedule scales with the round trip: the insert decision at
``a + 6``, lane 1 slots at ``a + 7`` and ``a + 8``, the result at
``a + 11``, the +1 at ``a + 12``, so the pending window is 2 to 4 and the
resolved window 6 to 8 cycles. Traffic, insert outcomes, own writes,
evictions, notices and table writes are free choices in every cycle. The
saturated runs put every lookup or filter operation on the modelled shard
and measure waits.

The mapping lane model issues the forward lookup in slot A, the hairpin's
reverse lookup in slot B, table writes as two beats in free op slots, the
+1 in slot A's count field at ``a + 12`` and -1s of the first decrement
queue in free lane 0 count fields. The lane 1 request's count field takes
-1s of the second decrement queue in every cycle. With one bank modelled,
the rule that this -1 goes to another bank than the lane 0 count update
of its cycle becomes: a lane 1 -1 for the modelled bank is sent only in a
cycle whose lane 0 field carries no +1 or -1 for it. When both queues'
heads are for the modelled bank, the one that became head first goes
first. The mirror reserves
both fields' -1s at their issue, and a table write that arrived before
every waiting notice of both queues is the older one. Notices arrive one
a cycle, into either queue. Only mapping-fields-0, mapping-second-field
and mapping-shared-bank send lane 1 -1s. The other runs leave them out,
since with them mapping-notices-0 passed 12 million states in five
minutes: mapping-fields-0 checks them under free traffic with 2 reserved
entries of 6, and mapping-second-field on a saturated shard. The
mapping bank is modelled as the RTL schedules it (Bank schedule in the
specification): a plan for each outcome of the cycle before, a count read
in an idle cycle or taken over from a lookup in stage 1, the changed word
formed in stage 2 and written three or more cycles after the read, in an
idle or a granted cycle, and arming from the head that each outcome leaves.
The queue holds its entries in order with their ways and indexes: count
changes of M's word W (way 0, index 0) and of a neighbour's word X (way 0,
index 1), a table word (way 1, index 1) and invalidations of way 1 after
parity errors, which the lookups of stage 2 may find. Lookups land at index
0 or, for the hairpin's reverse word, at either index. The sequencer sets
the grant bit beside a lookup at the index of the lookup issued two cycles
earlier, and the far grant bit at the index of the one issued four cycles
earlier. A bank is armed-far for a cycle when its plan writes the head at
the index of the LOOKUP that it served four cycles before it, planned like
the near arming, and either pair grants. In the alternate runs the
forward lookups go in turn to M's word and to X's mapping at index 1, as
two flows in alternate frames. That second flow's inserts are left out,
and X's -1s stand for its count writes. The mirror reserves a +1 at the
insert decision and releases it
with a result that shows no insert, a -1 at its issue and a table write at
its first beat, and frees entries from the drained bitmap. Properties:

- the mirror equals the reserved writes on their way, staged, queued, or
  drained and not yet reported, and no more than the reserved limit are
  queued,
- the tracker windows equal the +1s that each lookup of the mapping did
  not see,
- every write, idle or granted, drains the queue head, at its way and
  index and with its kind of data, and never an empty queue,
- a count change is formed once, from a word read after every earlier
  write of it, and written for its own entry,
- in the saturated runs a -1, a table write and a queue holding a reserved
  write each wait a bounded time, and the queue can always empty.

A count read that sees no write drained since is enough for the count to
come out exact, so the model tracks that instead of the count values, which
would multiply the states by the values of every word in flight.

The filter lane model reserves an insert at its decision, releases it with a
response that shows no insert, and frees it from the drained bitmap. Every
read may add one or two own writes, each only while fewer than 4 entries
are queued, at the read's index and in either of two ways, and the first
may be the corrected write-back of a stale word that has no write queued.
The bank counts the sweep flags it owes, up to 7, and takes them in order.
A flag leaves once the engine has counted two idle slots of the shard at
issue since the last flag, and while fewer than 7 are out, which the
stepped bitmap reports back. A step at an index evicts the stale word of
each way whose newest queued write is such a write-back and voids that
write, beside the evictions it finds in the set, at most two in all. The bank plans
each cycle in the cycle before, for both outcomes: the eviction register
first, then a pending sweep step (when the notice queue has room for its
evictions), then the queue head, armed when the head that the outcome
leaves has the index of the operation served two cycles earlier. A sweep
flag is seen in the cycle after its arrival, where it may still turn a
planned drain into a step. Filter operations land at one index, or at
either of two, and the sequencer sets the grant bit beside an operation at
the index of the one issued two cycles earlier. In the repeat runs the
engine answers an operation of the same kind and index as one that the
bank served one to four frames earlier in the same slot, as under one flow
(the RTL reaches five frames back, and its compare rule is not modelled),
so the slot arrives empty, and an insert so answered reserves nothing.
Properties:

- the mirror equals the reserved writes,
- the engine's flags out equal the flags on their way, owed and stepped
  but not yet reported, and no flag finds the count full,
- a voided write never revives an evicted word: no write of an evicted
  word that was queued before its step drains after the eviction register,
- no reserved write finds the queue full, and no more than the reserved
  limit are queued,
- every write, idle or granted, drains the queue head at its way and index,
  and never an empty queue,
- in the saturated runs a sweep step is taken, and a bank holding a
  reserved write drains it or gets an idle cycle and drains a write,
  within a bounded time.

=============================== =============================== ========== =====
run                             configuration                   states     time
=============================== =============================== ========== =====
mapping-notices-0, -1           descriptors and -1s, lane 0     4,932,548  137 s
                                field only                      7,614,936  204 s
mapping-fields-0                descriptors and -1s of both     4,507,170  204 s
                                fields, 2 of 6 (three threads)
mapping-tables-0, -1 *          descriptors and table writes    10,127,417 202 s
                                                                14,418,464 275 s
mapping-saturated-0, -1         every lookup at the shard, -1s  446,017    61 s
                                and table writes, waits,        726,230    99 s
                                liveness
mapping-grants-errors-0, -1     every lookup at the shard, both 153,050    6 s
                                indexes, parity errors, waits   215,382    8 s
mapping-grants-neighbours-0, -1 every lookup at the shard, both 470,313    13 s
                                indexes, -1s of M and X, waits  850,756    23 s
mapping-second-field            as mapping-grants-neighbours-0, 4,124,936  273 s
                                -1s of both fields, waits
                                below 24 frames (two threads)
filter-0, -1 *                  free traffic and sweep          4,085,241  245 s
                                                                2,404,759  87 s
filter-saturated-0, -1          every operation at the shard,   1,499,782  82 s
                                waits                           2,722,113  149 s
filter-grants *                 as filter-saturated-0, both     3,034,888  412 s
                                indexes and ways, 2 of 3
mapping-notices-16 *            as mapping-notices-0, 12 of 16  16,605,757 500 s
mapping-saturated-16            as mapping-saturated-0, 12 of   37,696     1 s
                                16, -1s only, no liveness
mapping-far-grant-0, -1         every lookup at the shard in    2,988,485  135 s
                                alternate frames, parity        6,390,725  298 s
                                errors, -1s of M and X, waits,
                                no starvation hold
filter-16 *                     as filter-0, 12 of 16           2,317,433  90 s
filter-saturated-16-0           as filter-saturated-0, 12 of 16 2,596,425  158 s
filter-saturated-16-1 *         as filter-saturated-1, 12 of 16 451,332    16 s
filter-repeats-0, -1            every operation at the shard as 182,781    11 s
                                under one flow, repeats, waits, 289,650    17 s
                                no intake hold
filter-repeats-ways             as filter-repeats-0, either way 2,540,680  286 s
filter-repeats-16               as filter-repeats-0, 12 of 16   182,781    13 s
=============================== =============================== ========== =====

The figures of the rows marked * are those of the models before the
sweep flags owed, the void and the lane 1 -1, except filter-0, which was
run on the present models. Of the present
models, filter-saturated-16-1 and mapping-notices-0 with the lane 1 -1
ran past five minutes (mapping-notices-0 passed 12 million states), and
the others marked were not run again. The mapping runs without notices
and those that leave the lane 1 -1 out have the state space they had
before (the saturated and grant runs kept their exact counts).

The protocol runs keep every lookup and filter operation at index 0, the
filter bank's writes in one way, and leave X and parity errors out; the
grant runs add them on a saturated shard, where every slot can be granted.
With the bank modelled cycle by cycle, the grant runs did not finish in
fifteen minutes with free traffic, nor mapping-saturated-16 with table
writes, and filter-grants fits only with a queue of 3 (2 reserved, own
writes while none is queued) and the shard at position 0.

The lane models have one clock rule that is always enabled, so rumur's
deadlock check cannot fail there. The bounded waits of the saturated runs
stand for "no permanent hold". Their bounds (16 frames, 16 and 32 cycles)
only tell bounded from unbounded, since the hold thresholds are scaled down
(2 frames for the table write's 64, 2 frames and 4 cycles for the
starvation holds). The alternate and repeat runs have no intake hold at
all, so their writes and steps drain only through grants and the idle
cycles that repeats leave. In the saturated filter runs a flag also waits
until the queue has drained a write since the last step, which stands for
a sweep interval longer than the held frames' spacing: with every step
evicting and a step owed at every held frame, the held frames' idle
cycles all go to steps and evictions, and a reserved write waits for a
step that evicts nothing. Left out: other shards' banks, filter word
errors other than the stale write-backs, echo, output back-pressure, and the engine's handling of a full
notice buffer, since these models let the engine take every notice.
Notices and table writes are checked in separate runs, because together
they did not finish in fifteen minutes. Both meet in the saturated runs.

Findings
--------

Each counterexample is a run of ``make model`` that must fail. The first
nine also have a directed test in ``tests/cases/murphi``: the first two
confirm the design review, the next four were new with the first models,
and the next three come from the write grants. The next five check the held
list, the reservations, repeats and the far grant, and the last two the
void and the second count field (design review O2 and O1).
The models pass with the change given for each.

=========================== ======================================= ==========
run                         test case                               states
=========================== ======================================= ==========
count-early-release         ``limit_windows.txt``                   175
count-wrap                  ``generation_reuse.txt``                3,102
count-revive                ``eviction_against_writeback.txt``      9,998
mapping-no-starve-hold      ``mapping_queue_starved.txt``           42,319
filter-sweep-hold-only      ``filter_queue_starved.txt``            241,581
mapping-first-come          ``table_write_against_evictions.txt``   572,104
mapping-double-read         ``count_read_twice.txt``                23,053
mapping-stale-arm           ``stale_arming.txt``                    332
filter-late-sweep           ``late_sweep_grant.txt``                242,309
count-pending-all           none                                    307
count-held-inserts          ``stale_mark_compares`` (bench)         37,379
count-reserve-all           ``reservations_of_one_mapping`` (bench) 21,586
filter-no-repeats           none                                    120,979
mapping-no-far-grant        none                                    253,321
filter-no-void              ``writeback_revives_evicted.txt``       351,824
mapping-shared-bank         ``count_fields_one_bank.txt``           19,647
=========================== ======================================= ==========

Early release (design review R3). Two new remotes of a mapping at the limit
less one both read the count before the first one's +1 lands. When the
first tracker entry goes with its result, the second insert is allowed and
the mapping holds one remote more than the limit. The tracker rule of
Remote count and limit prevents this, and the models pass with it.

Generation reuse (design review R1). A descriptor that read the mapping
before its removal inserts its remote after the removal, with the old
generation. The location then comes back to that generation while the word
lives, and a lookup of the new mapping matches it. The specification should
add that a descriptor accepted before a removal's write response can still
insert a remote of the removed mapping, so the reuse rule counts from that
response. With SWEEP_INTERVAL 0 no old word ever leaves, so software must
not reuse a generation at a location while the sweep is stopped.

Eviction against a queued write-back. A corrected write-back of a word whose
age lags by 2 waits in the queue. The sweep, reading through the queue,
evicts the word through the eviction register, which drains first, and the
write-back then makes the word valid again after its -1 has been sent. The
count is one low from then on, and a second eviction takes it lower. A
reserved write to an evicted word cannot exist, because the sweep sees it and
its age is fresh. The design cancels the write-back: a step that evicts a
stale word with a write of it queued voids that write, which then drains as
an empty word (Write queues). The filter lane model checks the void
(filter-no-void, ``writeback_revives_evicted.txt``): without it, a compare
under one flow queues a stale word's write-back, the next step evicts the
word, the eviction register writes the way in the next idle cycle and the
write-back in the one after. In the RTL a step also
corrects a word that it does not evict, so the word reaches its evicting step
with its wrong bit only when the step before found its own insert still
queued. The bench sets that up in a bank that three hairpin flows in turn keep
busy, where every step takes a held frame and the sweep's position is known
from the holds. It
reads the word's set at each timing that the case allows, from 32 steps ahead
of the evicting step to right after it, and once not at all, so that the step
itself meets the wrong bit (run ``test=cases``, the test case file gives the
outcomes).

Mapping queue starved by one flow. A hairpin flow whose forward and reverse
words are both in one shard reads that mapping bank in every cycle. A
queued -1 then never drains, and once four writes are queued every +1 and
-1 to that shard waits for as long as the flow lasts. The specification
should add to the holds of Timing: intake is held for one frame, with that
frame's lane 0 slots left empty, when a bank with a reserved write
outstanding has had no idle cycle for a set number of frames.

Filter queue starved by one flow. With the hold serving only the sweep, a
flow that saturates a filter bank leaves a queued insert there for good
when no step is asked for (SWEEP_INTERVAL 0), and for up to an interval
otherwise, and inserts into that bank are deferred meanwhile. The same hold
as above, on its own threshold rather than SWEEP_INTERVAL, fixes it.

Reservations taken first come. When a freed mapping queue entry goes to
whichever write asks first, eviction -1s to one shard in every frame take
each entry as it frees, and a table write to that shard waits without end.
The 64-frame hold does not help, since it frees slots and not queue
entries. The specification should say that of a waiting -1 and a waiting
table write the older one gets the last free entry, that a new +1 never
takes an entry that either needs, and that the 64-frame hold counts a wait
for a queue entry as well as for a slot.

Count read twice. Under an outbound flow the second cycle of each frame is
idle, and the plan made in a lookup's cycle reads the count update at the
head in the idle cycle after it. Stage 1 takes the same lookup's read over
in that cycle, so without a rule both reads form the change. The first
copy is written for the update, the second for the next change of the same
word, which drains unapplied. The rule of Bank schedule fixes it: a
takeover voids the idle read of its cycle, and both outcomes' plans count
the update as read.

Stale arming. With arming planned from the queue head of the cycle before,
an invalidation drained in an idle cycle leaves the next cycle armed at its
own index, and a granted lookup there writes the next invalidation, of
another index, at the first one's. Arming from the head that each outcome
leaves fixes it.

Late sweep beside a grant. A sweep flag seen at the pins turns the filter
bank's planned drain into a step in the next cycle, but the bank was armed
for that cycle before the flag was known. A grant then writes the head,
while the plan for the granted outcome assumed the step and an unmoved
head, so the next idle cycle drains the queue again with the old head's
way and index. Voiding the armed bit in a cycle whose plan became a step
fixes it.

No held list. At limit 2 a remote is inserted and its next descriptor is
allowed and pending. A new remote that read a count of 0 with one resolved
insert is refused by that pending insert, although the mapping holds one
remote. A known-held descriptor that only compares never pends, which fixes
it.

No repeats. One flow fills every filter slot at the shard and no intake
hold is left. A queued insert never meets an idle cycle, since a waiting
sweep step keeps the bank unarmed. With repeats the engine answers at least
one slot in three frames of each slot. The bank then meets an idle or
granted cycle within 4 cycles, a step waits at most 4 cycles, and a queue
holding a reserved write drains one within 8.

No far grant. Forward lookups take turns between M's word at index 0 and
X's mapping at index 1, and the reverse lookups alternate as well, so no
lookup index repeats two cycles apart. A -1 of M waits at the head for 16
frames. With the far grant the lookup of M four cycles later takes the
write, and every wait stays within its bound.

Count past the limit (count-held-inserts: a known-held descriptor inserts
on a miss and pends for nobody). At limit 2 a remote R is inserted (count 1)
and its second descriptor hits, so R is recorded held. The sweep evicts R's
word, and before its notice arrives a descriptor of R and one of a new
remote N both read the count 1. R's descriptor is marked and allowed, and
its insert, finding the word gone, inserts R again. N's descriptor leaves
R's pending insert out, 1 + 0 + 0 < 2, and inserts N. Both +1s land before
the -1 of the old word: the count word reaches 3 with two words in the set,
and at limit 15 a 4-bit count field wraps. A known-held descriptor that only
compares, its miss refused like an insert over the limit, fixes it: every
issued insert is then allowed by the count rule alone.

Reservations that wait for each other (count-reserve-all: a reserved remote
counts every other reservation of its generation). At limit 2 a remote R is
inserted (count 1), and R's second descriptor pends in front of descriptors
of two new remotes A and B. Both are refused for that pending insert alone,
both are absent, and both reserve. A's next descriptor then counts B's
reservation, 1 + 0 + 0 + 1 = 2, and is refused, and B's counts A's, so
neither gets in until a reservation ends. Counting only older reservations
fixes it: A, the older, counts none and is inserted.

Both count fields at one bank (mapping-shared-bank: the lane 1 -1 sent
beside a lane 0 change for the same bank). Notices of M reach both
decrement queues, and a -1 of each leaves in one cycle. The bank registers
one count update a cycle, the lane 1 one, so the lane 0 -1 is lost: the
mirror keeps its entry reserved with no drain to free it, and M's count
stays one high. The rule of Lane 0, a lane 1 -1 only for another bank than
the lane 0 update of its cycle, fixes it.

Lane 1 -1 behind the lane 0 field (mapping-second-field, fixed: the run
passes). Every lookup lands in the shard, whose queue is at the reserved
limit. A notice of M waits in the second decrement queue, while notices of
M reach the first queue every other frame. When the lane 0 field's -1 took
every entry that freed, since a lane 1 -1 never goes to the bank of the
lane 0 field's, the lane 1 -1 waited past 16 frames, for as long as the
first queue had a -1 for that bank. The age rule between the two heads of
one bank fixes it: the one that became head first takes the next free
entry, so a head waits for at most two drains of its bank. Drains there
came about 10 frames apart in the counterexample, so with the rule the
younger head still reached 16 frames at a bound of 16. The run bounds the waits at 24 frames,
where the design without the rule fails after 4,450,266 states (568 s on
one thread), and passes with 4,124,936 states in 273 s on two threads.

Decisions the models had to make, which the specification should state:

- A count update is read once, in an idle cycle or by taking over a
  lookup's read of its word, and written three or more cycles later in an
  idle or granted cycle. A table write drains in one idle cycle.
- The +1 is reserved at the insert decision and released with a result that
  shows no insert. A table write reserves at its first beat, a -1 at its
  issue.
- In an idle cycle a filter bank drains the eviction register first, then
  takes a pending sweep step, then drains its queue. A step waits until the
  notice queue has room for every way's eviction.
- The shard's own writes are checked one at a time against the limit of 4
  queued entries. A refresh after an insert's hit is an own write, and the
  ``write_queued`` flag of a lane 1 response reports only the inserted
  word.
- The sequencer takes a flagged step as served once it has counted two
  idle filter slots of every shard since the flag, one for the previous
  step's evictions and one for the step. A shard that takes it later owes
  it in its count, and the stepped bitmap ends the engine's count of
  flags out.
- A held record carries its result's generation, a notice never reaches
  the engine ahead of the result of an operation that its bank served
  before the step, and the engine answers a repeated insert without a
  reservation.
- The engine takes every eviction notice that reaches it. The two notice
  fields of a lane 1 response and the placeholders by which the engine holds
  notices back (Shard network, Lane 1) are left out of the models, so the
  size of its two decrement queues and the threshold at which it sends a
  placeholder still need a check of their own.
