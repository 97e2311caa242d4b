Plan of the filtering and hairpin engine
========================================

The engine is the address-dependent filtering and hairpin stage of one
400GbE port of a carrier-grade NAT chip. It takes a header descriptor from
the parser every two cycles at 1.190 GHz (595 Mpps), looks up the address
mapping of the packet, checks or extends the mapping's permitted remotes, and
sends a verdict with the rewritten header to the packet buffer, or punts the
descriptor to the slow path. It is built on ASAP7 as the engine logic
(``adf_engine``) and eight copies of one hardened shard (``adf_shard``), each
with six SRAMs, 48 in all, in an L-shaped outline. What is seen at the ports
and registers is specified in the interface document; this document explains
how the design meets it.

Operation
---------

Every descriptor crosses the shard network twice. The first pass looks up the
mapping words (forward for outbound, reverse for inbound, both for a hairpin).
The second pass does the filter operation, whose hash needs the mapping ID
that the first pass returned: an insert of the destination for outbound
traffic, a compare of the source for inbound traffic, and both for a hairpin,
whose compare uses the translated address of its own mapping. A miss at
either pass punts. Every descriptor takes the same number of cycles whatever
its outcome, so verdicts and punts each keep descriptor order without any
reorder buffer.

Units
-----

========= ================== ==================================================
level     unit               job
========= ================== ==================================================
engine    intake             frame-aligned ``desc_ready``, key, kind, pool check,
                             CRC-32 mapping hash
engine    sequencer          owns every slot of both lanes, count updates, table
                             writes, echo probes, sweep flags, write grants,
                             write-queue mirror
engine    join               filter hash, insert decision from the tracker window,
                             repeats of the last five frames' filter operations
engine    context store      32 descriptors in flight or waiting at an output
engine    verdict and punt   header rewrite, checksum adjustment, output stages
engine    register block     AXI4-Lite port on ``axi_clk``, registers on ``clk``
shard     stations           one request and one response register per lane
shard     mapping bank       two ways of 256x128, key compare, parity, count
                             read-modify-write, table staging
shard     filter bank        four ways of 256x64 with SEC-DED, compare, insert,
                             age refresh, sweep
shard     write queues       sixteen entries per bank, drained in idle or
                             granted cycles, forwarded to every read
========= ================== ==================================================

SRAMs, clock gates and the reset pipeline sit behind wrappers
(``adf_sram_256x128``, ``adf_sram_256x64``, ``adf_clock_gate``,
``adf_reset_pipe``). The engine's core reset uses ``adf_reset_fanout``, the
same two stages with one kept copy of the second for each group of loads:
hub, held list, join and sequencer, output store, verdict station, punt
station and the shards' ``rst_n`` pins.

Network and cycle budget
------------------------

Two lanes run from the sequencer through the eight shards in one chain and
back to the engine. Requests and responses both travel in the chain's
direction, so every operation passes all eight stations whichever shard
serves it, and the round trip is the same for every shard by construction. A
request carries a hop count that each station decrements, so the one shard
netlist serves every placement without a position strap.

A shard takes a request from its input pins straight into its SRAM in the
same cycle as its request station. The SRAM data is registered after the
parity or SEC-DED step, compared in the next cycle and merged into the
response station. With the request in the engine's issue register in cycle
``t``, shard ``k`` reads its SRAM in ``t+k+1`` and merges its response in
``t+k+3``, and the tail's response station holds every response in ``t+10``.
The engine's join reads that register directly.

======================================================= ======
step                                                    cycles
======================================================= ======
handshake to intake register                            1
intake register to first issue (hash, pool check)       1
first round trip                                        10
join and filter hash to second issue                    1
hairpin's compare, one slot later                       1
second round trip                                       10
outcome to the output register in the hub               1
output register to verdict or punt register             1
total, for every descriptor, against 26                 26
======================================================= ======

Every descriptor is given the hairpin's schedule, so the latency is 26 for all
kinds and the order holds. The output register gives the wire from the hub to
the verdict pins at the notch (about 400 um) a cycle of its own, which uses
the cycle that was kept spare for a station on the longest hop. Each port
ends in a station of three words at its pins, and the context store sends a
word only against one of three credits. A credit comes back five cycles after
its word was sent, so a port moves at most three words in five cycles, which
is more than the one descriptor in two cycles that arrives.

Verdict station
~~~~~~~~~~~~~~~

The verdict port is a station on the notch's west edge. It holds the
verdict register, a buffer of two more words and the port's clock gate, and
``verdict_ready`` reaches only these registers next to its pin. The pin's own
``verdict_ready`` qualifies each transfer in its cycle. A registered copy
would send a word twice when ready is high on two edges in a row. The hub
sends a word only against a credit. The station reports each transfer in a
register, and the hub registers that report again before it counts it, so each
wire between the hub and the station runs from a register to a register. The
RTL has one station module (``adf_port_station``), instanced as
``u_verdict_station`` and ``u_punt_station``, in which the verdict register is
``out_valid`` and ``out_data`` and the verdict gate is ``port_gate``.

With ``verdict_ready`` high, the word of a descriptor accepted in cycle ``a``
is sent in ``a+24``, crosses from the hub's output register in ``a+25`` and
loads the verdict register at the end of that cycle, so ``verdict_valid``
rises in ``a+26`` as in the engine schedule. A word from the wire loads the
verdict register directly when the buffer is empty and the verdict register is
empty or being emptied in that cycle. Otherwise it goes to the buffer, behind
any word already there, because a word that overtook a buffered one would
leave out of order. The buffer is therefore used only under back-pressure, and
the latency stays 26 for every kind and outcome.

In the tables, a word on the wire means ``verdict_send_valid`` high at the
station, the buffer head is ``buffer_word[read_slot]`` with its valid flag,
and a transfer is ``verdict_valid`` and ``verdict_ready`` high in one cycle.
The station's registers are these.

================== ==== ============ ====================== ===================================
register           bits clock        loads at an edge when  from
================== ==== ============ ====================== ===================================
``verdict_valid``  1    ``clk``      the gate is enabled or 0 under the core reset, otherwise
                                     the core reset         the buffer head's flag or a word on
                                                            the wire
``verdict_data``   128  verdict gate the gate is enabled    the buffer head if it is valid,
                                                            otherwise the wire
``buffer_word[i]`` 128  buffer gate  a word on the wire and the wire
                        ``i``        ``write_slot`` = ``i``
``buffer_valid``   2    ``clk``      every edge             set at ``write_slot`` for a word
                                                            that goes to the buffer, cleared
                                                            when the verdict register takes it
                                                            and by the core reset
``read_slot``      1    ``clk``      the verdict register   toggles, 0 under the core reset
                                     takes the buffer head
``write_slot``     1    ``clk``      a word goes to the     toggles, 0 under the core reset
                                     buffer
``taken``          1    ``clk``      every edge             a transfer, 0 under the core reset
================== ==== ============ ====================== ===================================

The verdict gate is enabled by a transfer and by a word on the wire while
``verdict_valid`` is low. ``verdict_valid`` runs on the free clock with the
gate's enable as its own, so the core reset clears it at the same edge without
opening the gate, and no old word stays on offer after a reset with
``verdict_ready`` low (design review, R15). Up to r24 the flag sat behind the
gate and the core reset opened it; that enable came from the hub across about
450 um and missed setup at the gate by 92.6 ps at SS (r24). The flag and the 128
gated data registers stand at the pins in one group of the tree, which
balances its leaves for the port-skew limit. A buffer word is written on each arrival at ``write_slot``, also
when the word goes straight to the verdict register, which keeps
``verdict_ready`` out of the buffer gates' enables. This is safe because the
credits leave the slot at ``write_slot`` free whenever a word arrives.

The hub keeps its output register (``verdict_send_valid`` and
``verdict_send_word``) and gains a second report register and a credit counter
of three.

======================== ======== ================================== ===============
register                 bits     loads at every edge from           core reset
======================== ======== ================================== ===============
output register          1 + 128  a send, as before                  valid 0
``verdict_taken``        1        the station's ``taken``            0
``verdict_credit``       2        ``verdict_credit``, less a send,   3
                                  plus ``verdict_taken``
``verdict_room``         1        next ``verdict_credit`` not 0      1
======================== ======== ================================== ===============

A send needs ``verdict_room`` and nothing else from the port. The report is
not added into the send decision in the cycle it arrives, so the store's read
select and the output register's enable see only hub registers. The context
store subtracts ``verdict_taken`` from its count of held descriptors, the same
signal that returns the credit. Three credits and the later report only keep
more words counted outside the store, so its 31 entries are still enough.

A result that finds no credit is queued in the store, and its entry reaches
the list head only when ``verdict_waiting`` rises, two cycles after the
result. The next result would then find the list busy and be queued as well,
so after a stall every verdict would leave two cycles late for as long as
verdicts kept coming. The store therefore reads, while its list is empty, the
entry queued in the cycle before, which ``written`` names. The one-hot select
of a list that will be empty in the next cycle is loaded with the entry that
will then be ``written``, so the read select still comes straight from hub
registers. ``select_punt`` is chosen a cycle ahead and cannot know of that
entry, but while the other output's list is empty both selects are
``written``, so the entry is read whichever output ``select_punt`` names.
The read select is a register of its own, loaded with the next select of the
output that ``select_punt`` will name, so that no single register drives the
31 AND-OR columns of 128 bits in front of the output registers. The flags
that choose these next selects compare the waiting count with the cycle's
read and enqueue, because the new count comes too late for them.
While the punt list holds entries and ``select_punt`` names it, the verdict
entry joins its own list and is read a cycle later, so verdicts can stay two
cycles late for as long as punts wait in the store, and the same holds the
other way round.

Counted edge by edge from a send in cycle ``s``, the credit loop is five
cycles.

===== ========== ============================================ =============================
edge  end of     register loaded                              from
===== ========== ============================================ =============================
1     ``s``      hub output register, credit taken            the send
2     ``s+1``    verdict register                             the wire
3     ``s+2``    ``taken`` in the station                     the earliest transfer
4     ``s+3``    ``verdict_taken`` in the hub                 ``taken``, over the wire
5     ``s+4``    ``verdict_credit`` and ``verdict_room``      ``verdict_taken``
===== ========== ============================================ =============================

The credit is used again from ``s+5`` on. At one word every two cycles the
words sent in ``s``, ``s+2`` and ``s+4`` all go before it returns, so the hub
needs three credits, and with ``verdict_ready`` low the station must hold
three words. With two credits the port would move at most two words in five
cycles. When ``verdict_ready`` is high on one cycle in two, out of phase with
the words, each transfer comes a cycle later and the loop takes six cycles,
which three credits still cover. Any ``verdict_ready`` pattern that repeats
within six cycles and is high in at least half of them keeps up with full-rate
intake. Longer stretches do not always, because no more than three words wait
at the pins. Four cycles low and four high, for example, move three words in
eight cycles.

After a stall the port moves three words in five cycles while words wait in
the store. Against one result every two cycles it gains a word every ten
cycles, so a backlog of ``n`` words at the release is made up within ``10n``
cycles, and from then on every verdict is again on offer in ``a+26``. With
intake stopped, as when the store is full, the store empties at exactly three
words in every five cycles.

The example below starts with the port idle and three credits, stalls for four
cycles and then toggles ``verdict_ready`` once. Cycle 0 is ``a+24`` of word A,
and a result follows every two cycles. The credits column is
``verdict_credit``, slots are the buffer words with their flags set, moved is
the word transferred, and taken and hub are the station's and the hub's report
registers. A simulation of the store and the station gives the same rows.

===== ====== ======= ==== ==== ===== ======= ====== ====== ===== ===== ===
cycle result credits sent wire ready verdict slot 0 slot 1 moved taken hub
===== ====== ======= ==== ==== ===== ======= ====== ====== ===== ===== ===
0     A      3       A    \-   1     \-      \-     \-     \-    \-    \-
1     \-     2       \-   A    1     \-      \-     \-     \-    \-    \-
2     B      2       B    \-   1     A       \-     \-     A     \-    \-
3     \-     1       \-   B    1     \-      \-     \-     \-    1     \-
4     C      1       C    \-   0     B       \-     \-     \-    \-    1
5     \-     1       \-   C    0     B       \-     \-     \-    \-    \-
6     D      1       D    \-   0     B       C      \-     \-    \-    \-
7     \-     0       \-   D    0     B       C      \-     \-    \-    \-
8     E      0       \-   \-   1     B       C      D      B     \-    \-
9     \-     0       \-   \-   0     C       \-     D      \-    1     \-
10    F      0       \-   \-   1     C       \-     D      C     \-    1
11    \-     1       E    \-   1     D       \-     \-     D     1     \-
12    G      0       \-   E    1     \-      \-     \-     \-    1     1
13    \-     1       F    \-   1     E       \-     \-     E     \-    1
14    H      1       G    F    1     \-      \-     \-     \-    1     \-
15    \-     0       \-   G    1     F       \-     \-     F     \-    1
16    I      1       H    \-   1     G       \-     \-     G     1     \-
17    \-     0       \-   H    1     \-      \-     \-     \-    1     1
18    J      1       I    \-   1     H       \-     \-     H     \-    1
19    \-     1       J    I    1     \-      \-     \-     \-    1     \-
20    K      0       \-   J    1     I       \-     \-     I     \-    1
21    \-     1       K    \-   1     J       \-     \-     J     1     \-
22    L      0       \-   K    1     \-      \-     \-     \-    1     1
23    \-     1       L    \-   1     K       \-     \-     K     \-    1
24    M      1       M    L    1     \-      \-     \-     \-    1     \-
25    \-     0       \-   M    1     L       \-     \-     L     \-    1
26    N      1       N    \-   1     M       \-     \-     M     1     \-
===== ====== ======= ==== ==== ===== ======= ====== ====== ===== ===== ===

A and B leave two cycles after their results. During the stall B, C and D fill
the station, the credits reach 0 in cycle 7, and E and F wait in the store.
The words leave in order and each once. From cycle 11 they leave at three in
five cycles while the store holds any. J arrives while I is still read from the
list, is queued and is read through ``written`` in cycle 19, and K and L, which
find no credit, go the same way. M is again sent in its own result cycle and on
offer two cycles later, as A and B were.

Resets
^^^^^^

The station takes only the core reset. Let ``rst_n`` be sampled low at edges
``k`` to ``m``. The core reset from the reset pipe acts at edges ``k+1`` to
``m+2``, in the hub and in the station alike. It clears ``verdict_valid``,
empties the station and restores the credits at the same edges. The
``rst_n`` pin is on the south edge about 620 um of wire from the
station, far more than its 420 ps budget leaves, so the station has no path
from the pin and ``verdict_valid`` falls one edge later than the other ports'
flags. The interface document states this in its Resets section. The verdict
and punt ports offer no word from the edge after the first edge at which
``rst_n`` is sampled low (``k+1``), and a word taken in the cycle before edge
``k`` or in the cycle before edge ``k+1`` counts as sent. The punt port follows
the same rule, so both stations are one design.

=================================================== ==========
register                                            core reset
=================================================== ==========
``verdict_valid``                                   cleared
``buffer_valid``, ``read_slot``, ``write_slot``     cleared
``taken``                                           cleared
hub output register's valid                         cleared
``verdict_taken``                                   cleared
``verdict_credit``                                  3
``verdict_room``                                    1
``verdict_data`` and the buffer words               \-
=================================================== ==========

A word on the wire in the cycle before edge ``k+1`` was sent before the reset
took effect, and it is dropped at edge ``k+1``. A transfer in the cycle before
edge ``k`` or edge ``k+1`` counts as sent. Its report is lost at edge ``k+1``,
in ``verdict_taken`` or in ``taken``, which is right because the counter is set
to three there. The station needs no ``block`` signal from the hub, which
stays in the sequencer for ``core_ready`` alone.

``verdict_ready`` has no part in the reset. If it is low in the cycle before
edge ``k+1``, the word on offer is not sent, and it and the buffered words are
gone at edge ``k+1``. After the release the station is empty and the hub holds
three credits, and the first word arrives only after the 256 cycles of the
table clear. If ``verdict_ready`` is still low then, three words fill the
station, the store keeps the rest and intake stops at 32 held descriptors, as
in any stall.

Wires and placement
^^^^^^^^^^^^^^^^^^^

These signals cross the wire of about 400 um between the hub and the station.
Each starts and ends at a register and has a cycle, less the clock skew
between the hub and the station. They run along the row channel on M6 and M7
with repeaters.

========================== ==== ================================ ==============================
signal                     bits from                             to
========================== ==== ================================ ==============================
``verdict_send_valid``     1    hub output register              verdict gate, buffer flags and
                                                                 gates, slot pointers
``verdict_send_word``      128  hub output register              ``verdict_data`` multiplexer,
                                                                 buffer words
core reset                 1    last register of the reset pipe  station flags, ``verdict_valid``
``taken``                  1    station                          ``verdict_taken``
========================== ==== ================================ ==============================

``verdict_send_valid`` also ends at clock-gate enables. A gate's clock
arrives ahead of the gated tree behind it, so this path has less than a cycle
less the skew, by the insertion delay of that tree.
``verdict_ready``, ``verdict_valid`` and ``verdict_data`` stay inside the
station's region, so the path from ``verdict_ready`` is a few gates long within
the 546 ps that its 294 ps budget leaves. It ends at the verdict gate's enable
and at ``verdict_valid``, ``taken``, ``buffer_valid``, ``read_slot`` and
``write_slot``, with a
minimum input delay of 0 ps. These registers therefore belong with the port
registers, within the port-skew limit of their mean clock arrival, and their
hold is met there like that of the output registers. In run r14,
``punt_ready`` to ``punt_taken`` missed hold by 27.7 ps.

The station has no path from ``rst_n``. A timing check in the ``func`` mode on
the synthesized netlist finds no path from the ``rst_n`` port to a cell of
either station. In the first placement of run r12, with the port's registers
in the strip east of A4 and reset from the pin, the engine's worst path at
placement started at ``rst_n`` (-334.3 ps). In the ``shift`` mode the
station's flops sit on one of the engine's ``clk`` chains, and the chain and
``scan_en`` reach the corner at the 10 ns shift clock.

The floorplan script places the station in a region of its own in the row
channel under the verdict pins, over the channel's full 12 um and about 30 um
east from the inner corner. Synthesis gives the station 1,120 cells and
175 um2 (390 flops, three clock gates and the ``verdict_data`` multiplexers),
and about 205 um2 once the flops are scan flops, so the region is a little
over half full. Synthesis keeps the instance name on the station's flops and
clock gates, with the output registers named after their ports, but not on the
gates between them. The report register ``taken`` keeps its name through a
``keep`` attribute, since its net is also named in the hub. The port buffers
and the output registers stay pinned at their pins as before. The A4 to B2 hop
passes over the region on M6 and M7, and any repeaters of the hop stand
outside it.

Punt port
^^^^^^^^^

The punt port is a second instance of the same station, with its own output
register, report registers and three credits in the hub. The register tables,
the credit loop, the direct load (26 cycles for punts too), the store's read
through ``written``, the resets and the bench runs below apply to it
unchanged. The placement differs. The punt pins lie on the south edge near the
south-west corner, so the punt station stands in a separate region on the
south strip under them, which already holds the punt port's registers. At
4.32 um tall the strip needs about 95 um of length for the station at half
fill. The wire from the store's punt output register is register to register
at any length and gets repeaters where the store's place in the hub makes it
long. The setup miss at ``punt_send_word`` in run r14 ends at the hub's output
register, whose input comes from the store's entries and the outcome's result
word and not from the port, so the station does not remove it.

Bench runs
^^^^^^^^^^

================ ==============================================================
run              what it checks for the stations
================ ==============================================================
``backpressure`` Every ``verdict_ready`` pattern of five and of six cycles in
                 turn, for 40 cycles each, under full-rate intake of inbound
                 descriptors that give only verdicts. The patterns high in at
                 least half their cycles must cost intake no frame, and the
                 others stall it. Then stalls of 4, 10 and 40 cycles with
                 ``verdict_ready`` high around them. A backlog of ``n`` words
                 at the release must be made up within ``10n`` cycles, after
                 which every verdict is on offer after 26 cycles. Then 32
                 descriptors with ``verdict_ready`` low fill the station and
                 the store and stop intake, and after the release word ``j``
                 must leave within ``5 (j / 3) + j mod 3`` cycles and in the
                 order taken. The same follows for ``punt_ready`` with
                 descriptors that give only punts. The testbench's model
                 checks each word, its order, and that none is lost or
                 repeated. In every run, no port may move more than three
                 words in any five cycles, which a hub sending beyond its
                 credits would show.
``reset_core``   For each port, 32 descriptors with ready low fill the station
                 and the store and leave no credit. ``rst_n`` then falls with
                 ready low, which stays low past the clear and the next fill,
                 and after that 0 to 4 cycles after ready rises, once for
                 three cycles and otherwise for one. After the last reset the
                 port must keep up with full-rate intake at 26 cycles, which
                 fails if a credit or a report survived. Then both ports hold
                 a word with ready low while ``rst_n`` falls for two cycles
                 and again for five. Ready stays low past the clear, and each
                 port must then drain 32 words as in ``backpressure``. In
                 every reset of every run, ``verdict_valid`` and
                 ``punt_valid`` must be low at edges ``k+1`` to ``m+2`` and
                 after them until a descriptor is taken, and a transfer
                 before edge ``k+1`` counts as sent. No word held at a reset
                 may appear after it, and resets of one, two and five cycles
                 must each have met a stalled word at both ports.
``latency``      every kind and outcome at 26 cycles with both ready inputs
                 high (``latency_cycles`` 26)
================ ==============================================================

The same two runs go on the gate netlists with ``make netlist-latency``: the
engine's netlist with the shard's at all eight placements, zero delay, with a
probe at the shard pins that times each request from shard 0's input to
shard 7's output. On r24's routed engine (``6_final``) and the signed
shard (r22, ``6_eco3``), as on r23's placed engine before it:

========== ========== =============== =============== ===========
placement  ECHO       lane 0 requests lane 1 requests latency
========== ========== =============== =============== ===========
0 to 7     10 each    10 each         10 each         26 each
limit      11, equal                                  26
========== ========== =============== =============== ===========

The kit's own cell Verilog gave a miss on a lookup right after a table write
in the shard's netlist, where the Liberty functions and the RTL hit, so the
check builds its cell models from the Liberty files, as scan flush does. The
faulty model was not found.

The insert decision
~~~~~~~~~~~~~~~~~~~

A mapping may hold at most 15 remotes, and the count sits in the mapping's
forward word, in the shard of the mapping, while the insert happens in the
shard of the filter hash. The count that a descriptor's lookup reads misses
two kinds of earlier inserts: those whose result has returned but whose count
update was issued after the lookup (descriptors 12 to 20 cycles older), and
those still in flight (2 to 10 cycles older). Because every step has a fixed
cycle, the engine keeps a window of the last ten frames' inserts and counts
both kinds exactly. In-flight inserts count once per distinct remote, because
a second insert of one remote can only find the first. A descriptor whose
remote the mapping is known to hold is never allowed and only compares, so it
never pends: the engine keeps a list of 16 remotes that recent insert results
found or wrote, with their mapping IDs and generations, and clears a
mapping's entries with its eviction notices (interface document, Held list).
Every issued insert is allowed by the count rule whatever the list holds, so
a wrong mark costs a deferral and never a remote over the limit. The mark
meets the count compare in the last gate of the insert decision, and a
standing reservation picks between two count compares, with and without its
unit, in one multiplexer before that gate. The list is
shared by all mappings, so a flow that sends to more remotes in turn than it
keeps still pends; an insert deferred for in-flight inserts alone whose
remote its filter bank then finds absent therefore reserves one unit of the
mapping's room for that remote, in one of four reservations beside the list,
which the mapping's inserts of other remotes count while it stands, so that
the remote's next descriptor 24 cycles or more later finds room. An insert
that only in-flight inserts, a reservation or its own mark stand in the way
of is deferred:
the descriptor punts with its own code and the next packet to that remote
tries again. The window has
one entry per frame and cannot overflow, so the tracker never holds intake.

Count updates ride beside every lane 0 slot and never take a slot. The
shard queues a count update as a read-modify-write and forwards its pending
delta to every later lookup of the word, so a lookup issued after the update
sees it even before it is written.

Write queues and the mirror
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No bank ever arbitrates. Lookups and compares use the cycle in which they
arrive, and writes wait in the bank's queue until a cycle with no request for
that bank, or a granted cycle (Write grants, below). The engine reserves
queue entries for the writes it causes (table writes, count updates and
allowed inserts), at most four per bank, and frees
them when the drained bitmap of a response shows the write done, at most
twelve per bank. The shard adds its own optional writes (age refreshes and
corrected write-backs) only while fewer than four entries wait, so a queue of
sixteen never overflows. A +1 holds its entry for about 14 frames, from the
insert decision until its drain shows at the tail, so a burst of new remotes
whose mappings share one shard needs up to a dozen entries; the first design
with four of eight deferred inserts in ordinary bench traffic. With the hash
spreading flows over eight shards each bank is idle in about seven cycles of
eight. One flow whose operations all land in one shard can keep its mapping
bank busy in every cycle, and write grants then give its writes their
cycles. Its filter bank is left idle cycles by repeats (below). For the
writes that neither reaches, the engine holds one frame with empty slots
when a bank with a reserved write has had no idle cycle for 16 frames, which
the lane models showed to be needed.

In the mapping bank the queue holds count changes, table-write markers and
invalidations in order, 26 bits each, with the table words in a store of their
own. The newest queued change of a word carries the running sum of its
group, so a lookup adds one value instead of summing every change.

Write grants
~~~~~~~~~~~~

A count update reads its word and writes it back changed three cycles
later, because the changed word comes out of the bank's stage 2. A hairpin
flow whose words and filter sets all lie in one shard fills both banks of
that shard in every cycle, and a held frame gives a bank only two idle
cycles in a row. The flow's first new remote therefore cost two held
frames, since the count write cannot share a frame with its read. In the
throughput run that made 1000 descriptors take 2002 cycles instead of 1998
(2.004 per descriptor).

The flow itself has the cycles we need. Its requests repeat their indices
every frame, and a bank can write one way while the request of that cycle
reads the others at the same index and takes the written word in place of
the way it gave up, as it would take a queued word. What the bank cannot do
is find out in that same cycle whether the request's index is that of its
queue head, because the compare would sit between the input pins and the
SRAM write enable, on the A4 to B2 hop. We split that compare in two. The
bank compares its queue head with the request that it served two cycles
earlier, from registers, and arms the head's ways for the next cycle. The
engine sets the bank's grant bit (``map_write_grant`` or
``filter_write_grant``) beside a request whose hash inputs equal those of
the request it issued on that lane two cycles earlier, so that both have
the same hop and index. Both requests reach the bank two cycles apart, so
when the bank is armed and the bit is set, the index at the pins is the
head's index and the write lands on the head's own word.

The compare runs on the hash inputs, not on the hashes, because the hashes
come late in the issue cycle. Slot B's filter index comes from the mapping
ID in B0's tail response through ``map_id_term``, a path that already
misses its time by 61.9 ps in flat timing of r14, and an 11-bit equality
behind it would add about four levels. Equal inputs hash alike by
construction, and every input that we compare carries the seed, so a
``HASH_SEED`` write needs no rule of its own. The engine keeps these
registers:

==================== ===== ========================================================
register             unit  contents
==================== ===== ========================================================
previous lookup      seq.  LOOKUP flag, key and kind of the lane 0 request issued
                           one cycle before the one in the issue register, and the
                           seed share that both were hashed with
far lookups          seq.  the same of the lane 0 requests issued two and three
                           cycles before the one in the issue register
previous slot A      join  valid insert and its filter hash, one frame back
previous slot B      join  valid compare, the mapping ID from its reverse word and
                           the remote's share of the hash (``remote_hash_b``, which
                           holds the seed), one frame back
==================== ===== ========================================================

For lane 0 the sequencer compares the next request's key, kind and the
current seed share with the previous lookup, and for the far bit with the
older far lookup. For slot A the join compares ``hash_base`` and ``hash_base ^ WAY_TERM``, both registers, with the
previous filter hash and lets the response's way bit pick one. For slot B
it compares the 12-bit mapping ID beside ``map_id_term``, and the remote
share, which is ready early. The bit is set whether or not a
write waits, because a bank that is not armed ignores it, and it keeps no
copy of the queues' contents. Such a copy could not be exact, since the
shard's own writes, the sweep steps and the eviction register take queue
entries and idle cycles at times that the sequencer learns of a round trip
later, and a grant built on a stale copy would write a wrong word at the
index on the pins. The bit states only a fact about the request stream,
which the sequencer knows exactly because it issues every slot, and the
shard decides from its own queue. The mirror stays as it is. A granted
write shows in the drained bitmap like an idle one, so its reservation ends
sooner, and the starvation hold remains for writes that no grant reaches.

In the shard the SRAM controls keep their form. At hop 0 the address still
comes from the pins, and the write data and the armed ways come from
registers. Each way's write enable is the hop decode's choice between the
grant pins, each ANDed with the way's armed register for it, and the
planned idle write. The hop decode stays two gates from the pins and one
from the SRAM, and a grant bit reaches that last gate through one AND (an
AND-OR of both bits in the mapping bank), so no compare is added and the
paths from the valid and hop pins keep their depth. The grant bits travel
in the lane 1 request, since the lane 0 request has no bit to spare, and
the two lanes' requests of one cycle pass every station together. Their
pins go with the fields that reach the SRAMs in the pin order, and flat
timing of the A4 to B2 hop covers them like the index.

The flow also serves the count read. A lookup of the count update's word
that the bank serves while the update waits unread at the queue head has
read exactly what the update needs, so the bank takes that read over in
stage 1 and forms the changed word in stage 2, as after an idle read. A
flow that keeps reading its own mapping therefore needs no idle cycle. The
read must count once. An outbound flow leaves every second cycle idle, and
the plan made in a lookup's cycle reads the update in the idle cycle after
it, the very cycle in which stage 1 takes the lookup's read over. Were both
kept, the change would be formed twice and the second copy written for the
next change of that word, which would then drain unapplied. So a takeover
clears the stage 1 flag of an idle read in its cycle (the SRAM read itself
goes ahead) and both outcomes' plans for the next cycle count the update as
read.

Arming follows the head that each outcome leaves, like the plan itself.
Armed from the head of the cycle before, an invalidation drained in an
idle cycle would leave the bank armed for the next one, which a grant then
writes at the first one's index.

The request in a granted cycle did not read the written ways, and the
written entry leaves the queue at the end of that cycle, so each bank hands
the written word to that request in place of the SRAM's data. The
simulation SRAM returns the old word in a write cycle, which would hide a
missing handover, so the design does not rely on the read data of a
written way. An invalidation is handed over by keeping its queue entry
visible to stage 1 for one more cycle. The entry sits just behind the head
then, so one flag and the head pointer name it. The filter bank does the
same with every written entry. In the mapping bank the class sum of a newer
change of the same word still holds the written change until it settles a
cycle later, so when that request selects a member of the written change's
class, it takes the written change off once.

A changed word comes from ``rmw_word``, which keeps it until the next change
is formed, and that happens at the end of the request's stage 2 at the
earliest. Stage 1 takes only its key and generation for the compares, and
its parity counts as good. The word itself does not enter stage 2's word
registers. Stage 2 takes the valid and kind bits from ``rmw_word`` for the
written way, and the response word picks one of three sources (either way
or ``rmw_word``, each with its count change added). When that request also
takes over the read of the next change of the same word, the change starts
from ``rmw_word``, and since a count change alters only the count and the
parity bit, ``rmw_word`` keeps its other bits and loads those two fields. The
limits run of the bench reaches this case with a hairpin flow in one shard
that adds three new remotes in consecutive frames.

The grants cost area that the shard can hardly spare. The outline leaves
about 0.8% of the shard's area for closure, which we hold against the
synthesized area of cells and SRAMs. A first
structure handed the changed word to stage 1 and fed ``rmw_word`` into stage
2's word register of both mapping ways as a third source, which alone took
about 420 cells in a synthesis of the mapping bank by itself. The structure
above adds no input to that register and keeps the grants within the
margin:

================================ ====== ===== ========== ======
shard, synthesized the same way  cells  flops area (um2) growth
================================ ====== ===== ========== ======
without grants                   38,774 5,733 10,819.2
handover into stage 2's register 39,638 5,774 10,898.9   0.74%
handover at stage 2's outputs    39,226 5,746 10,873.4   0.50%
================================ ====== ===== ========== ======

The area includes the six SRAMs (5,503.8 um2). The cells alone grow by
1.0% (54.2 um2), for the armed plans, the takeover, the key and
generation selects of stage 1, the response's third source and the filter
bank's visible entry. About 0.3% is left for the closure fixes.

The tables below follow a hairpin flow whose operations all land in shard
``k``. Its descriptor ``dn`` is accepted in cycle ``a + 2n``, and with
``T = a + k + 3`` its forward lookup reaches the mapping bank in ``T + 2n``,
its reverse lookup in ``T + 2n + 1``, its insert reaches the filter bank in
``T + 2n + 11`` and its compare in ``T + 2n + 12``. Only ``d0`` inserts a
new remote, and its +1 rides in the count field beside the forward lookup
of ``d11``. In this example the compare's filter index differs from the
insert's, and the reverse word's index from the forward word's.

====== ============================= =========================================
cycle  request at the filter bank    ways and queue
====== ============================= =========================================
T+11   INSERT of d0                  all read, d0 misses
T+12   COMPARE of d0                 all read
T+13   INSERT of d1                  all read, d0 takes the free way w
T+14   COMPARE of d1                 all read, d0's word enters the queue
T+15   INSERT of d2                  all read, not armed for T+16
T+16   COMPARE of d2                 all read, armed for T+17
T+17   INSERT of d3, granted         way w writes d0's word, three ways read
T+18   COMPARE of d3                 all read
====== ============================= =========================================

====== ============================= =========================================
cycle  request at the mapping bank   ways and queue
====== ============================= =========================================
T+22   forward LOOKUP of d11, with   both read
       d0's +1
T+23   reverse LOOKUP of d11         both read, the +1 enters the queue
T+24   forward LOOKUP of d12         both read, the +1's count read
T+25   reverse LOOKUP of d12         both read, T+24's read taken over
T+26   forward LOOKUP of d13         both read, the changed word formed
T+27   reverse LOOKUP of d13         both read, armed for T+28
T+28   forward LOOKUP of d14,        the forward way writes the changed word,
       granted                       the other way reads
T+29   reverse LOOKUP of d14         both read
====== ============================= =========================================

Every slot keeps its request, and the count read and write land four cycles
apart. The lookups of ``d12`` and ``d13`` see the +1 through the queue, that
of ``d14`` in the written word and later ones in the SRAM. The inserts of
``d1`` and ``d2`` find ``d0``'s word in the queue and that of ``d3`` in the
written word. No frame is held.

The first bit names one distance, two cycles, which is the period of one
flow's slots. Two flows in alternate frames repeat their indices four
cycles apart, so the mapping bank has a second bit for that distance,
``map_write_grant_far``. The sequencer compares the next lookup with the
one it issued four cycles earlier, and the bank arms its head also against
the lookup that it served four cycles earlier, whose index it keeps one
stage past stage 2. A far grant drains and hands over exactly as the
other, since the granted request behaves as if the write had drained in
the cycle before it, whatever lookup armed it. Under two such flows a
count update is read by a lookup of its word, taken over, and written four
cycles later under the next lookup of that word. The filter bank has no
far bit, so its writes under flows in alternate frames wait for an idle
cycle, and a -1 or a table word for another mapping has no request at its
index at all, so such writes still wait for an idle cycle, with the
starvation hold behind them. Table words are never granted, because the
word store would then have to hand its word over as well. A filter bank
with an eviction planned is not armed, since the eviction writes zero where
a grant writes the head's word, and the write data must not depend on the
pins. Nor is one with a sweep step planned, which would give its plan a
third outcome to prepare for. A sweep flag seen at the pins can still turn
a planned drain into a step in the next cycle, after the bank was armed
for it, and the plan for the granted outcome then assumes the step. The
armed bit is therefore voided in any cycle whose plan became a step, a
gate on registers only. Flows that repeat at other distances would need
more bits and older indices in the bank, and we leave them to the hold.

Repeated filter operations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Grants give writes at the flow's own indices their cycles, but a filter
bank under one flow with all four filter words in its shard still has no
idle cycle for a sweep step or for a write that no request repeats, such as
the insert of a new remote. A held frame for each step would cost 2.016
cycles per descriptor at an interval of 256 and 2.500 at 8. The flow's filter operations repeat every frame, and the answer to a
repeated operation is already known, so the join keeps the operands of each
lane 1 slot's last five operations and does not issue one that equals any
of them (the rule is in the interface document, Lane 1). The slot leaves
empty, and the outcome forms its response from the tail response of the
operation it repeats, two cycles back for each frame, and ORs it into the
raw tail from a register, so the tail path gains one gate. A repeat is never
repeated, so one flow issues one operation per slot in six frames, and up
to five flows in turn leave half of the frames or more. A compare never
repeats the frame whose operation its own frame's insert repeats, so that
flows in turn leave an empty slot in every frame rather than runs of busy
frames as long as the turn, in which a sweep step would wait. Six or more
flows in turn leave no repeat, and the sweep and starvation holds remain
for them. The sequencer plans the sweep holds from the steps it owes, one every
``SWEEP_INTERVAL + 2`` cycles, and holds a frame only while a flagged step
waits and the sweep has fallen behind (interface document, Age and sweep),
so no traffic pattern needs to be recognised at intake.

The answer is what the repeat would have got served right after the
operation it repeats. The one write that must not be missed is an insert
of a compare's operands between two compares (an inbound miss, an outbound
insert of that remote, and the next inbound packet must hit), so a served
INSERT of those operands after the earlier compare makes the later one an
issued compare. An operation that takes an armed injection is never a
repeat, nor repeated, since the injection needs the real write. A repeat
reserves no write-queue entry and counts as no pending insert in the
tracker window.

The insert decision is one of the slowest paths, so the remote and both
ways' locations are compared a frame ahead, the hash and generation beside
the count compare, and the decision picks between the INSERT and
INSERT_LIMITED results through one multiplexer before the valid flag. The
compare's tests are equality compares of the slot B response against
registers, beside the mapping ID's hash term.

Repeated lookups
~~~~~~~~~~~~~~~~

Grants reach only writes at the indices that the flow itself reads. A -1 of
another mapping in the shard of a hairpin flow whose two lookups both land
there, or a write under flows whose lookups repeat at other distances, has
neither an idle nor a granted cycle, and waits for the starvation hold.
Lookups repeat the same way as filter operations, so the sequencer answers
them too (the rule is in the interface document, Lane 0). It keeps the key,
kind, seed, hop and index of the last nine lane 0 requests, two cycles
apart for each slot up to five frames back, and a touched flag for each,
set by a count update at the entry's hop and index or by any table beat.
The compares run from registers beside the grant compares, and the next
slot's count-update flag, which the insert result drives late, only
selects between two prepared decisions. The repeat leaves its slot empty
and carries its source's distance to the tail, where the raw tail of the
last nine cycles is kept and the answer is ORed in from a register, as for
lane 1. A repeat is never repeated, so one flow in one shard issues its
lookups in one frame of six and leaves the other five idle. Six or more
flows in turn leave no repeat, and the starvation hold remains for them.
The event counters read the raw tail, so MAP_ERRORS counts only lookups that
a bank served.

Memories
--------

The word formats are given in the interface document. A mapping word holds
one forward or reverse entry. External addresses are stored as 16-bit
offsets into the pool, which makes room in the reverse word for the mapping
ID and the overflow flag, and the forward word needs no mapping ID because
the ID is its location. The generation has 10 bits. A filter word holds one
remote with its mapping ID, generation and age in 57 data bits and seven
SEC-DED check bits, exactly 64. The fakeram macros have no write mask, so a
count change is a read-modify-write.

Each SRAM's clock gate stands on a short island of two rows in the pin
channel beside the SRAM's clock pin, placed by the floorplan script, so the
gated clock wire is a few microns long and needs no non-default rule. After
the tree, the gate hangs on the net, between the nearest leaf and the root,
that brings its SRAM's clock closest to the registers' mean without passing
it. In run r16 the gates took the nets nearest the mean, which the estimate
put 8 to 16 ps after it; the filter SRAMs signed off 20 to 30 ps after the
mean and their read data missed by 25 ps. Hanging the gates again on the
global routes by slack (r18) put two SRAMs 60 to 80 ps late and broke hold
at their write data, since the tries could not see the moved pin's wire. A
mapping way's clock pin is at the foot of
the band, about 200 um of wire from the request pins, and its gate takes the
clock about 90 ps ahead of the SRAM. Its enable is therefore the lane 0
request's valid bit, or the planned idle operation, whatever the hop; the
SRAM's own enable keeps the hop decode, so the macro stays idle in a cycle
when only the gate is open. With the hop decode in the gate's enable the
path missed by 42 ps after the tree (run r16).

Clocks and resets
-----------------

============ ========= =========================================================
clock        period    use
============ ========= =========================================================
``clk``      0.840 ns  everything but the AXI handshake
``axi_clk``  1.680 ns  AXI4-Lite handshake and staging, same source, aligned
============ ========= =========================================================

The two clocks are synchronous. Commands cross from ``axi_clk`` to ``clk`` and
answers back by toggles, timed by static timing at the 2:1 ratio, with no
synchronizer. Both resets are synchronous and active low, each pipelined by
two flops, and each resets only its own domain. Settings live on ``clk``.
The pool's end and its base's high half plus one are summed a byte per
cycle, and a write of ``POOL_BASE`` or ``POOL_SIZE`` is answered in the cycle
in which the intake, once both sums have settled, takes the base, the end,
the wrap flag and the high half together.

In the ``shift`` mode every clock runs at 10 ns and ``scan_en`` is free, with
the 4,000 ps input budget of every port, so that both the chains and the
switch between shift and capture are timed. Each
shard has four chains and the engine four on ``clk`` and one on ``axi_clk``,
so no chain changes clock.

Engine clock structure
~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` and ``axi_clk`` pins stand side by side on the south edge under
the gap between A1 and A2. From ``clk`` a trunk of BUFx12f, one every 100 um,
rises through that gap to the row channel. There a binary tree runs along
the channel: the eight shard clock pins, sorted west to east, are halved at
every level, and each node stands midway between its two children, so both
branches of a node are equally long. Each shard pin has a BUFx8 leaf beside
it in the hub or the gap. The engine's registers fall into three groups by
place, each with a root buffer at its centre and a tree of its own: the hub
west of the shards, the verdict station under the verdict pins, and the
south strip. A group's root takes its clock from the structure net whose
arrival brings the group's registers, clock gates included, closest to a
shard pin's arrival plus the shard's own insertion (the midpoint of the
clock tree paths of its timing model), over a branch with a buffer every
100 um.

The ``axi_clk`` trunk and distribution are a twin of ``clk``'s, the same
cells 2 um east of each, from the pin down to the hub leaf nearest the
``axi_clk`` registers, and the ``axi_clk`` root hangs from the level of the
twin that brings its registers closest to the hub's. The structure and the
taps are built in one session (``flow/adf_engine/clock.tcl``), which saves
the tree, and the twin, the figures and timing repair in a second
(``clock_balance.tcl``), which finds the structure again by its names. Both
find the shard pins, the groups and the station by query.

The tree builder gives the registers below each clock gate a tree of their
own, balanced apart from the group's ungated registers, so that the hub's
registers spread over about 160 ps at SS and the station's over 140 ps
(r23, as built). Hanging each gate again on another net of its group's tree
made it worse in r19, since the tries could not afford a wire estimate for
the moved pin. Instead we balance by delay. Each leaf net (one whose sinks
are all registers) is compared with the 97th percentile of its group's
register arrivals at SS. Delay cells (BUFx2, about 22 ps each at SS) go in
front of the highest driver whose every leaf is early by at least one cell,
so that a whole gated tree is moved at its gate, and two more passes add or
take out cells at single leaves, each on legal places. After the taps, the
group roots and the eight shard leaves get delay cells until every group's
mean and every shard's registers (pin arrival plus the shard's own
insertion) stand within one cell of the latest, which is the hub's, since
its tree is the deepest. The insertion grows to about 700 ps at SS, most of
it shared up to the group roots.

================================== ============== ============== ==============================
budget                             SS             FF             r23, placement parasitics
================================== ============== ============== ==============================
clk register mean (insertion)      700 ps         450 ps         654.0 ps, 415.3 ps
spread of the eight shard pins     20 ps          20 ps          15.5 ps, 5.9 ps
clk registers about their mean     42 ps          42 ps          29.7 ps, 29.0 ps
axi_clk to clk at the crossings    42 ps          42 ps          -3.5 ps, -3.3 ps
================================== ============== ============== ==============================

The insertion budget is what the delay balance needs on top of the hub's
tree, whose root is reached only after the trunk and a 200 um branch. A
longer insertion costs hold margin through the 5% derates on the parts of
two paths that do not share it.

Floorplan
---------

The outline is a 3:2 rectangle with its north-east corner (40% of the width,
50% of the height) cut out for the packet buffer, which is a hard blockage
for cells, routing and the power grid. The hub strip on the west edge holds
the engine logic next to the descriptor pins and to the head and tail of the
chain. Shards 0 to 4 (A0 to A4) stand in the south row, unrotated, and shards
5 to 7 (B2 to B0) in the north row, rotated by 180 degrees, so that both rows
turn their logic bands and bus pins to the row channel between them and their
SRAMs to the die edges. The chain runs east along the south row, round the
notch's inner corner into B2, and west back to the hub. The south row stands
on a strip of rows 4.32 um tall, where the registers and buffers of the punt,
AXI, scan and clock pins sit under their pins, since those pins lie on the
south edge below shards 0 and 1.

The engine's logic is fenced into the hub during global placement, and the
port registers stand at their pins. The verdict pins stand on the notch's
west edge, 6 um north of B2's bus pins, and the verdict station has the
rows of the strip between B2 and the notch next to them as a region of its
own, which keeps the wire from the hub to the station at about 450 um. At
the inner corner of the notch's south edge, pins and station stood in the
row channel under the notch, where the wires of the A4 to B2 hop pass,
and global route left 8,530 edges over there (run r23). ``verdict_ready``
acts only on the station's registers at the pins,
and every wire between the station and the hub runs from a register to a
register with a cycle of its own. In run r12 the port's registers stood at
the pins with ``block`` and ``taken`` crossing the die within a cycle, and
those wires missed by up to 611.6 ps after the tree. The hub is 36 um wide
rather than the 20 um first planned, because the engine netlist has about
46,600 cells against the 16,000 of the plan. At 32 um its rows were 64%
full after repair, and the lane 0 repeat history spilled into the strips
and gaps (run r33); at 36 um they are 57% full. The die's width follows
its 3:2 aspect, so the wider hub takes only from the strip east of A4.

Inside a shard the six SRAMs stand in one band along the south edge, in two
facing pairs, each pair a 256x128 beside two stacked 256x64 with their pin
edges facing a shared channel. Bus inputs are on the west edge and outputs on
the east edge, on M4, every second track, within about 50 um of the north
edge. With the pins packed there, the A4 to B2 hop is about 330 um for every
bit.

Sizes
~~~~~

The shard's width is set by its SRAM band, and its height by the 52%
utilization. The pin channels are wider than their wires need (21.6 um, the
mouth about half full), because that widens the shard until the engine's two
rows fill the 3:2 outline with little left over. With 16.2 um channels the
shard was 100 x 228 um, and the outline grew to 702 x 468 um with a 134 um
strip east of A4 that nothing used. The figures below are those of the
floorplan scripts on the current netlists.

================================== ================================================
quantity                           derivation
================================== ================================================
SRAM area per shard                2 x 16.72 x 84 + 4 x 16.72 x 42 = 5,618 um2
shard cell area                    5,722 um2 (scan netlist), 6% more after repair
shard width                        2 x (16.72 + 16.72 + 21.6) + margins = 111.0 um
shard height                       (1.06 x 5,722 + 5,618) / (0.52 x 110.2 um less
                                   taps) = 208.4 um on the row grid
south row                          hub 32.0 + 5 x 111.0 + 4 gaps of 11.7 + 6.0
                                   = 639.8 um
north row beside the notch         (32.0 + 3 x 111.0 + 2 x 11.7 + 6.0) / 0.6
                                   = 657.5 um
rows and channel, at 3:2           1.5 x (4.3 + 2 x 208.4 + 12.0) = 649.8 um
notch edge at the channel's top    4.3 + 208.4 + 12.0 = 224.8 um, to the next
                                   multiple of 5.13 um = 225.7 um
die                                2 x 225.7 = 451.4 um tall, 1.5 x 451.4 =
                                   677.4 um wide on the site grid
notch                              272.1 x 225.7 um, its west edge at
                                   405.3 um (0.6 of the width, to 5.13 um, so
                                   the notch takes 40.2% of the width)
bounding box                       305,795 um2, against the goal of 308,000
area of the L                      244,375 um2
================================== ================================================

The notch's south edge is half the die height, and it must not cut the row
channel (y 212.8 to 224.7 um), since the A4 to B2 hop runs west under the
notch. With the die sized by the north row alone (657.5 x 438.5 um) the edge
stood at 219.2 um, 6.5 um of channel was left under the notch, and the
engine's global route overflowed there by 52,854 edges (run r11). Both edges
of the notch also lie on the row and site grid and on the global router's
tiles (0.57 um), whose least common multiple is 5.13 um. A tile cut by the
notch counts as blocked on every layer, and the verdict pins in such tiles
were 220 edges over in run r23 (trial e13). The outline leaves a strip of
43.6 um east of A4, 16.9 um between B2 and the notch and 18.3 um north of
the B row.

Layers and power
----------------

Shards route on M1 to M5 and bring their supply pins out on M5. The engine
routes signals up to M7, over the shards on M6 and M7 and in the channels on
all layers, and M8 and M9 carry power only. The engine grid has M6 and M7
straps joined to each shard's M5 pins and an M8 and M9 mesh fed at bump pads
of about 16 um on a pitch of about 50 um. The 3% static drop of each rail is
shared out as 2.5% for the engine grid and 0.5% for a shard's own grid,
because the drops of the two levels add.

The drop analysis takes 2.8 mW for a 256x128 SRAM and 1.6 mW for a 256x64
at full load, from the requirements. The sign-off command adds its macro
power to what the macro's Liberty view already gives in the workload, so the
shard's sign-off configuration adds the difference. The Liberty figures
below are the means over the shard's instances in the sign-off workload of
run r10 (15.5 us of the sustained bench).

============== =============== ==================== ==============
macro          full load (mW)  Liberty, workload    added (mW)
============== =============== ==================== ==============
256x128        2.8             0.364 (2 instances)  2.44
256x64         1.6             0.364 (4 instances)  1.24
============== =============== ==================== ==============

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C, and hold is also checked at FF.
Uncertainty is 25 ps for setup and 10 ps for hold, with 5% derates, and the
SRAMs, whose only view is typical, are derated by corner as below. The
engine's port budgets are the specification's. The shard's budgets are derived in the budgets document from
the A4 to B2 hop and a 12 um hop, and one budget serves all eight placements.
Flat timing with both levels' parasitics judges the inter-shard paths.

The shard's views give each input pin a scalar setup and hold, taken at an
ideal edge, so the engine's own timing of a path into a shard is only as
good as the edge it delivers. At a slew of 170 ps the path inside A0 took
36.5 ps more than its view allowed (r24, hub to A0: +14.7 ps in the
engine's timing, -21.8 ps flat). The engine's timing and flat timing are
taken to agree on a hop within 10 ps, and the ECO stage buffers at the pin
every engine-driven shard input with less than 60 ps of setup and a slew
over 60 ps to bring such inputs inside that margin (measured from r25 on).

SRAM derates
~~~~~~~~~~~~

The fakeram views are characterised at TT only (0.7 V, 25 C): a 218 ps
read, and 50 ps of setup and hold at every pin. The kit's own cells slow
down by a third to a half from TT to SS and speed up by a quarter at FF, so
a flat 10% would leave an SRAM read at SS about 95 ps short of what the
kit's slowest cells suggest. We therefore derate the SRAMs as the kit's
cells scale.
``flow/metrics/corner_scaling.py`` reads the kit Liberty that the flow and
sign-off use, and prints each arc of a flop, an inverter, a NAND and a
buffer in all three flavours, rising and falling, at 10 ps of input slew
(the SRAM's own first index is 9 ps) and 40 ps, with 5.76 fF of load (the
SRAM's 5 fF):

========================== =============== =============
arc                        SS / TT         FF / TT
========================== =============== =============
DFFHQNx1 clock to output   1.39 to 1.52    0.71 to 0.77
INVx1                      1.29 to 1.53    0.70 to 0.79
NAND2x1                    1.32 to 1.53    0.71 to 0.80
BUFx2                      1.31 to 1.47    0.73 to 0.80
========================== =============== =============

Each factor bounds the table on the side where it binds, with the 5% of
on-chip variation that every other cell gets. Where the bound goes the safe
way anyway (early at SS, late at FF), the typical view's 10% stays. The
kit's flops have setups and holds of a few ps, whose ratios scatter from 0.5
to 2.1, so they say nothing about the SRAM's 50 ps. Those are set by the
macro's own clock and decode paths, and we scale them as delays.

====== ============ ============= ======= ====== ==========================================
corner read, late   read, early   setup   hold   from
====== ============ ============= ======= ====== ==========================================
SS     1.62         0.90          1.62    1.62   slowest ratio 1.535 (INVx1_R rising) x 1.05
TT     1.10         0.90          1.10    1.10   the typical view with 10%
FF     1.10         0.66          1.10    1.10   fastest 0.702 (INVx1_R rising) x 0.95
====== ============ ============= ======= ====== ==========================================

At SS the read becomes 353 ps and the setup 81 ps, against 240 ps and 55 ps
with the flat 10%. At FF the read can be as short as 144 ps. The hold stays
at 55 ps there, although the kit's scaling would allow 0.85, since the
sign-off command takes no derate that shortens a check.

OpenSTA's derates have no corner, so each session must pick its row. The
sign-off command times every corner in a session of its own and names it
(``SIGNOFF_CORNER``). A flow session with one corner (floorplan to
placement, each timing view of the shard) is told by the kit Liberty it has
read. The tree, routing and ECO sessions load SS and FF together, and take
the late factors of SS and the early ones of FF. That is pessimistic for
setup at FF and for reads in hold at SS. The SRAMs' 81 ps hold at SS is
left to sign-off alone, since taking it at FF as well would pad short input
paths by about 26 ps more, which setup at SS then pays about twice over.
The shard's timing views carry their corner's factors to the engine, whose
own sessions have no SRAMs, and flat timing runs one corner a session.
