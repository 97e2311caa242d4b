Design review
=============

The plan was reviewed against the requirements before design work started,
again after the first specification, and a third time by the protocol
models, by working concrete cases through it. Each row gives the failing
case, its severity, the fix or the reason for none, and the bench run, model
or timing run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A 3-bit generation wraps within seconds, so stale filter entries match a reused mapping and old evictions change its count.
     - The forward word drops its own mapping ID (it is its location), and a 10-bit generation is carried by every filter word, count update and eviction notice.
     - bench ``test=tables``; count model
   * - R2
     - serious
     - One full-rate flow keeps a bank busy, its write queue never drains and intake holds.
     - Age refresh only when stale; the engine reserves only its own writes; optional shard writes are dropped; a starvation hold drains the bank.
     - bench ``test=throughput`` (repeated flow); lane models
   * - R3
     - serious
     - A pending insert released with its descriptor lets a mapping reach 16 remotes.
     - A fixed-cycle window of the last ten frames counts every insert not yet in the count read.
     - bench ``test=limits``; both kinds of model
   * - R4
     - serious
     - "Destination in the pool" makes every inbound descriptor a hairpin.
     - A hairpin is an inside descriptor whose destination is in the pool; the parser marks the side.
     - bench ``test=workload``, ``test=latency``
   * - R5
     - serious
     - Replies from remotes refused at the limit or by a full set are dropped.
     - Refused inserts punt with a reason; software sets the overflow flag; a compare miss then punts.
     - bench ``test=limits``
   * - R6
     - serious
     - An AXI-only reset loses the pool and seed, and a late completion turns into a stray response.
     - Settings live on ``clk``; the AXI side holds only the handshake; late answers are dropped; a ready bit and SLVERR cover the core reset.
     - bench ``test=reset_core``, ``test=reset_axi``
   * - R7
     - serious
     - A read-modify-write after a parity error rewrites the bad word with fresh parity.
     - Writes built from a bad read are dropped and the word invalidated; single-bit filter errors are written back corrected.
     - bench ``test=errors``
   * - R8
     - serious
     - The drop analysis counts each SRAM's power twice.
     - Macro power is set to the requirement's figure less Liberty's share in the workload.
     - sign-off power and IR at both levels (not run yet)
   * - R9
     - serious
     - Bus pins spread over the logic band make the A4 to B2 hop up to 415 um.
     - Bus pins packed within 50 um of the row-channel end; the shard input budget comes from the worst bit.
     - placement estimate (r02); flat timing not run yet
   * - R10
     - minor
     - A table word does not fit one 96-bit request.
     - Two lane 0 beats, staged in the shard.
     - bench ``test=tables``
   * - R11
     - minor
     - Hold padding at an SRAM pin lands on the long hop's setup path.
     - The shard input minimum comes from a 12 um hop; padding only on internal branches.
     - flat timing at FF (not run yet)
   * - R12
     - minor
     - The cell ceilings allow three times the plan.
     - None: the ceiling is the specification's, and the planned sizes stand in the plan.
     - own utilization check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A tracker that counts every pending packet of an established flow refuses new remotes below the limit.
     - In-flight inserts count once per distinct remote; a remote already present is a hit whatever the count; a refusal caused only by in-flight inserts punts as DEFERRED and the next packet retries.
     - bench ``test=limits``
   * - S2
     - serious
     - Holding intake when the tracker is full comes too late, and the 4-bit count can wrap.
     - The tracker is a fixed window of one entry per frame, so it never fills and never holds intake.
     - lane models; bench ``test=limits``
   * - S3
     - serious
     - The hairpin compare used the packet's own source, which the peer's mapping never saw.
     - The compare and its filter hash use the translated address of the sender's mapping.
     - bench ``test=latency``
   * - S4
     - serious
     - A hairpin whose halves disagree has no defined outcome, and its insert may issue before the reverse miss is known.
     - The outcome table covers every combination; the insert stands when the reverse lookup misses; the compare decides between drop and forward.
     - bench ``test=latency``, ``test=limits``
   * - S5
     - serious
     - S1's residue: inserts of remotes that the mapping already holds pend as if new. With 10 remotes sent in turn at full rate and a new remote in every frame f with f mod 6 = 5, or 14 remotes with one of them sent every frame and a new remote in every seventh, the new remote is deferred for as long as the flow runs (95 of 95 and 43 of 43 descriptors). With the list below, a mapping at 14 whose 14 remotes go in turn in even frames beside another mapping's 10 in odd frames (24 in rotation, more than the list keeps) still defers a new remote in every third of its descriptors for as long as the traffic lasts (63 of 63, at j mod 3 = 0 or 2). Reservations that marked the mapping's other remotes as known held deferred a second new remote of a mapping at 10 for as long as one stood (8 of 8), and four reservations of other mappings left a remote refused beside that rotation without one (63 of 63). Five mappings at 14 in turn, each sending to a held remote that the list does not keep and then to a new remote, one mapping every 20 cycles, replaced each other's reservations, oldest first, before each new remote came again (300 of 300 deferred); a reservation that ended after 1024 frames left a remote that comes more slowly deferred at each descriptor.
     - A list of 16 remotes known held, with mapping ID and generation, filled from hit and inserted results; a known-held descriptor only compares (INSERT_LIMITED), so it never pends, and a wrong mark costs a deferral, never an insert; an eviction notice clears its mapping's entries and an uncorrectable word the whole list. Beside it, four reservations shared by all mappings: an insert deferred for pending inserts alone whose remote its filter bank finds absent reserves one unit of the mapping's room for that remote from cycle a+24, in a free entry, or else in place of the newest expired one, or else of the newest, so the older reservations stand until their remotes come again and M new remotes deferred in turn are each inserted by their descriptor number ceil(M / 3) + 1. A standing reservation adds one unit to the count of the mapping's inserts of other remotes, and a reserved remote counts only older reservations, so the oldest reserved remote's first descriptor accepted 24 cycles or more later is inserted when the count leaves room. A reservation ends with a result that finds its remote held or inserts it, or when replaced. After 1024 frames it expires: it still counts, but a refusal for expired units alone reserves, and such a refusal of its class for another remote ends it (interface document, Held list).
     - bench ``test=limits``: both cases, the rotation beside another mapping at all three phases and with four reservations of other mappings standing (at most two of N's descriptors deferred, then inserted, and the newest reservation replaced), new remotes of five and of nine mappings at 14 in turn (each inserted by its third and fourth descriptor), a reservation 1,100 frames old that still inserts its remote, expired ones that give way to another remote of their mapping and to a new reservation before the newest does, a second new remote beside a reservation (8 of 8 forwarded), two reservations of one mapping at 14 (the older inserted), a stale listed remote evicted before it returns beside a new one, a stale mark of an uncorrectable word beside a new remote at 14, repeats, and an uncorrectable word; Murphi ``count-limit`` (with the reservations and their room), ``count-any-mark``, ``count-held-inserts`` and ``count-reserve-all``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - serious
     - A queued corrected write-back revives a word the sweep has just evicted, leaving the count one low.
     - The sweep skips a word with a write queued and takes it in the next round.
     - count model; bench ``test=cases``
   * - M2
     - serious
     - One flow reading a bank in every cycle keeps its queued count updates from ever draining.
     - Starvation hold: one frame with empty slots after 16 busy frames with a reserved write queued.
     - lane models; bench ``test=cases`` (open)
   * - M3
     - serious
     - First-come queue entries let a stream of -1s keep a table write waiting for ever.
     - The older of a waiting -1 and table write takes the next entry; queue waits count toward the hold.
     - lane models; bench ``test=cases``
   * - M4
     - minor
     - A descriptor accepted before a removal's write response inserts with the old generation.
     - Generation reuse is counted from the removal's write response, and never allowed with the sweep stopped.
     - count model

Review of the revision
----------------------

The revision after the first full pass, which moves the verdict port into a
station at the notch, reschedules the count update, designs the engine clock
and settles the outline, was reviewed by working cases through it before
any of its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - serious
     - An outline goal fixed at the first frozen netlist leaves no area for closure fixes: each 0.27 um row of shard height adds about 730 um2 to the bounding box.
     - The goal is the outline of the frozen netlist at exactly 52.0% shard utilization (shard 210.1 um tall), at most 308,000 um2.
     - sign-off goal ``die_area_um2``; own utilization figure on every engine run
   * - R14
     - serious
     - One hairpin flow whose words all land in one shard reads every way in every cycle, so a count update takes a held frame (2.004 cycles per descriptor), and writing it during a later lookup needs a compare behind the shard's input pins on the A4 to B2 hop.
     - No logic between the shard's input pins and its SRAM controls; the sequencer grants the write slot by a bit in the request.
     - bench ``test=throughput`` with the one-flow case in A0, A4 and B2; flat timing of the A4 to B2 hop (the scheme is reviewed below and not yet built)
   * - R15
     - serious
     - A verdict station built with a buffer ahead of its output register adds a cycle; a registered ready sends a word twice or loses one; a core reset with ready low leaves an old word on the pins and the credits wrong.
     - The pin's ready moves the station's registers; a word from the wire loads the verdict register when it is empty or being emptied; three words of storage for the five-cycle credit loop; a core reset opens the gate, empties the station and restores the credits together.
     - bench ``test=backpressure`` with ``verdict_ready`` in every pattern of 5 and 6 cycles, and after stalls; ``test=reset_core`` at every cycle of the loop and with ``verdict_ready`` low; ``test=latency`` at 26
   * - R16
     - minor
     - Mirroring A4 shortens the A4 to B2 hop less than first estimated (195 um for the worst bit) and puts 1,024 nets crossing in the 11.664 um gap between A3 and A4.
     - Mirroring stays a fallback, tried at global route with the crossing planned and the shard's input budget from the worst bit.
     - global route of the trial and flat timing of both new hops, if chosen
   * - R17
     - minor
     - Matching ``axi_clk`` to ``clk`` by a delay chain at its root puts about 500 um of wire delay into cells, which take the full derate and do not track wire delay between SS and FF.
     - The ``axi_clk`` trunk is a twin of the ``clk`` trunk and distribution up to the hub's tap, with the same cells and spacing; the crossing skew is stated at SS and FF.
     - hold and setup at the crossing registers at SS and FF; the clock figures in the run record

Review of the verdict station
-----------------------------

The station's design (plan, Verdict station) was reviewed before its RTL was
written, by cycle models of the hub and station run over every ready
pattern of 14 cycles on both frame phases, 20,000 random runs and 60,000
random core resets, and by a simulation of the store and port of the time.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - serious
     - The note left ``rst_n`` on the station's valid flag and gate enable, about 620 um from the pin (the path that missed by 334.3 ps in r12).
     - The station takes only the core reset, and no path runs from ``rst_n`` into it.
     - bench ``test=reset_core``
   * - V2
     - serious
     - With the core reset alone, a word loaded at edge k is on offer in cycle k+1, which the interface, the bench and the reset check forbade.
     - The interface lets the verdict and punt ports offer a word until the edge after the first edge with ``rst_n`` low; bench and reset check follow it.
     - bench ``test=reset_core``; own reset check
   * - V3
     - serious
     - The store could not send an entry in the cycle after it was queued, so after a stall every later verdict left at 28 cycles under verdict-only traffic.
     - With its list empty, the store reads the entry queued in the previous cycle, from hub registers.
     - bench ``test=backpressure`` (back at 26 after stalls of 4, 10 and 40 cycles)
   * - V4
     - minor
     - "The second edge with ``rst_n`` low" does not exist for a one-cycle reset.
     - Worded as the edge after the first edge with ``rst_n`` low; what the receivers see is listed.
     - bench ``test=reset_core`` with a one-cycle reset
   * - V5
     - minor
     - Budgets of the paths into the station's clock gates and of the registers that ``verdict_ready`` reaches were not stated.
     - Stated in the plan; those registers belong with the port registers for skew and hold.
     - sign-off setup, hold and port skew
   * - V6
     - minor
     - The plan's cycle budget and floorplan text still described the two-word port in the hub.
     - Both paragraphs rewritten.
     - \-
   * - V7
     - minor
     - A drain check of "three words in every five cycles until the store is empty" could not end while intake ran.
     - The drain is measured with intake stopped.
     - bench ``test=backpressure``

Review of the write grants
--------------------------

The write-grant scheme for one hairpin flow (R14) was reviewed before its
RTL was written, by cycle models of both banks under the scheme's rules
(20,000 random streams on the mapping bank) and a bench run of the RTL of
the time (one flow in shard 2: 1000 descriptors in 2002 cycles).

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - serious
     - A lookup's take-over of a count read and an idle count read in the same cycle convert one change twice, and a later grant drains a -1 without applying it (1,003 of 3,000 random streams).
     - A count change is read exactly once: a take-over voids the idle read of its cycle.
     - bench ``test=limits`` case with a -1 waiting; mapping lane model with a faulty variant
   * - W2
     - serious
     - A sweep step that takes over the planned drain late is not kept out of arming, so a granted cycle writes a word and the next idle cycle writes another into the wrong way.
     - The armed register is voided in a cycle whose plan turned into a sweep step or an eviction.
     - bench ``test=tables`` at ``SWEEP_INTERVAL`` 9; filter lane model with a faulty variant
   * - W3
     - minor
     - Arming from the head of the cycle before writes a second invalidation at the first one's index (321 of 3,000 streams).
     - Arming is planned for each outcome of the previous cycle, from the head that outcome leaves.
     - bench ``test=errors`` with two parity-inverted words
   * - W4
     - serious
     - A grant compare on hashed indices sits behind the filter hash on the B0 to hub path, which already misses.
     - The sequencer compares operands from registers (hash base, mapping ID with the remote share, key with the seed hash).
     - flat timing of B0 to hub; bench ``HASH_SEED`` write under inbound traffic
   * - W5
     - minor
     - A sweep step waiting in a saturated filter bank keeps an insert from any grant until the starvation hold.
     - The exception is stated next to the 2.000 figure.
     - throughput run starting a second flow in a saturated shard
   * - W6
     - serious
     - The lane models still drain a count update in two idle cycles and carry no indices.
     - The models gain indices, ways, grants, per-outcome arming, the take-over and the late sweep before the RTL.
     - ``make model`` with faulty variants seen to fail
   * - W7
     - minor
     - The bench runs its one-flow case in one random shard.
     - The case runs in A0, A4 and B2.
     - bench ``test=throughput``

Review of the station flag on the free clock
--------------------------------------------

After r24 the core reset no longer opens the station's port gate: the
port's valid flag moved to the free clock with the gate's enable as its own
and the reset's clear ahead of it (plan, Verdict station). The core reset's
path to the gate enable had missed by 92.6 ps at SS. The change was reviewed
after its RTL was written, by reading it against R15, the plan and the
interface's Resets section, a bench run, the reset check with resets of one
and two cycles, and timing of the old and new endpoints on r24's routed
database.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - none
     - The flag's value is unchanged at every edge of a reset, for a one-cycle reset, for a reset with ready low and a word on offer, and for a word in the first cycle after a reset. The data register keeps its old word while the flag is low, which no transfer can show.
     - \-
     - bench ``test=reset_core``; own reset check
   * - F2
     - none
     - The gate's enable loses the reset term. On r24 the remaining starts reach it with +12.4 ps (ready), +340.2 ps (the hub's send flag) and +407.9 ps (the flag), and the reset reaches the flag's input with +110.9 ps (verdict) and +291.6 ps (punt) at SS.
     - \-
     - sign-off setup
   * - F3
     - minor
     - Ready now reaches the flag's input too, a new hold endpoint beside the punt station's ``buffer_valid[1]`` that missed by 14.65 ps at FF in r24.
     - The flag joins the plan's list of registers that ready reaches; hold repair covers it.
     - sign-off hold at FF
   * - F4
     - minor
     - The flag is not named under the station instance, so the tree puts it in a group by its place. Its skew to the gated data registers was not measured.
     - Measured after the tree (run record r25).
     - sign-off port skew
   * - F5
     - minor
     - The bench sees a word left on offer through a reset only later and indirectly: its check of the flag during a reset skips one-cycle resets, its only reset with ready low lasts one cycle, and the station's overflow assertion is not built.
     - The bench checks both flags low from edge k+1 to m+2 for every reset length, takes a multi-cycle reset with both readies low and a word on offer at each port, and checks the three-word bound itself.
     - bench ``test=reset_core``

Review of the owed sweep steps
------------------------------

The sweep holds planned from the steps owed (interface document, Age and
sweep) were reviewed after their RTL was written, by working cases through
the documents and the RTL with cycle models of the filter bank and the
sequencer.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - serious
     - The engine counts a step as taken after two idle filter slots, but a shard without notice-queue room or with its previous step in its pipeline takes it later, and a flag that meets a waiting step merges with it. A full table of stale words evicted at an interval of 8 (32 notices a step, one -1 a cycle) stretches a round to about four times its length, and a removed mapping's word outlives the reuse window (about 12,300 cycles against 11,264).
     - Each shard counts the flags it owes and takes them in order, and reports every step in the lane 1 response's stepped bitmap; no flag leaves while a shard has seven out, and no step is owed meanwhile. A lane 1 response carries two notices and a lane 1 request a second count update, a -1 for another mapping bank than the lane 0 update of its cycle, so the count changes reach two a cycle when the evictions spread evenly over idle banks. The rule holds up to the number of evictions that the interface document (Age and sweep) gives, about 4,900 at an interval of 8 for a full table spread over the banks at random (1.45 changes a cycle), and for a full table of stale words evicted in one round: the last of 7,900 leaves 9,444 cycles after the write of SWEEP_INTERVAL on each of four placements, against 11,264. Evictions whose mappings all lie in one mapping bank still take a count change per four of its idle cycles.
     - bench ``test=cases`` ``reuse_after_mass_evictions`` (four placements), ``decrements_beside_increments`` (the two count fields beside +1s of one bank)
   * - O2
     - serious
     - Under five flows in turn in one shard, a held frame's two idle slots go to the step and its evictions, so the shard's own queued writes drain only beside steps that evict nothing. A stale word with a queued corrected write-back is left by the step in every round, and its 2-bit age wraps before it is evicted (about 16,900 cycles after its last write). A reserved insert waited 2,497 cycles.
     - A step evicts a stale word that has a write queued and voids that write, which then drains as an empty word.
     - bench ``test=cases`` ``sweep_in_busy_bank`` (word X)
   * - O3
     - serious
     - SWEEP_INTERVAL raised from 8 to 2^20 with steps owed kept the holds firing while no flag could come: 163 frames held in 2,900 cycles of five pairs in turn, and with traffic stopped 22% of frames held for up to 2^20 cycles.
     - A hold needs a flagged step that still waits.
     - bench ``test=throughput`` ``raised_interval_beside_pairs``
   * - O4
     - serious
     - The reuse rule did not say which interval counts when SWEEP_INTERVAL is written after the removal, nor that time at 0 does not count: a removal at 8, 0 written at +100 and 8 at +11,000, reused at +11,264, finds the old words still there.
     - The cycles are counted from the later of the removal's response and the last write of SWEEP_INTERVAL, at the largest interval written since, none at 0.
     - interface document, Age and sweep
   * - O5
     - minor
     - The timers' registered byte carries made flags one to three cycles late and owed steps three to five cycles beyond the interval at multiples of 256, 2^16 and 2^24, past the rule's figure at multiples of 2^24.
     - Both timers count in plain binary.
     - \- (no bench run checks the pace at a multiple of 256)
   * - O6
     - minor
     - The stated delay of about 60 cycles behind the owed count is short at intervals of 12 to 40, where three steps stay owed (113 cycles at 30, 137 at 38, plus 8 to the farthest shard).
     - The bound is stated as ``3 * (SWEEP_INTERVAL + 2) + 30`` below 40 and 60 above, at most 160 in the rule.
     - interface document, Age and sweep
   * - O7
     - minor
     - The plan and README still described the trusted-run hold, Timing gave the 24-cycle trigger without its condition, and figures were stated twice.
     - The texts state the rule as built, once.
     - \-
   * - O8
     - serious
     - A -1 in the second decrement queue (the lane 1 request's count field) never went to the bank of the lane 0 field's change, and at a bank whose queue stood at the reserved limit a freed entry went to the lane 0 field's -1. With notices of one bank reaching the first queue every other frame, the lane 1 -1 waited past 16 frames, for as long as that supply lasted, and the count it changed, and so the reuse rule's wait, were late by as much.
     - Of the two queues' heads for one bank, the one that became head first takes the next free entry, the first queue's on a tie, so a head waits for at most one -1 of the other queue and one older table write. The lane 1 field never goes to the bank of the lane 0 field's change.
     - Murphi runs ``mapping-second-field`` (every lookup at the shard, -1s of both fields, waits below 24 frames) and ``mapping-fields-0``
