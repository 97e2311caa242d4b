Interface of the filtering and hairpin engine
=============================================

The engine takes one header descriptor every two cycles from the parser, finds
its address mapping, checks or extends the mapping's permitted remotes, and
sends either a verdict with the rewritten header to the packet buffer or the
unchanged descriptor to the slow path. This document gives everything that is
seen at the engine's ports and registers, and the format of the shard network
that joins the engine logic to its eight shard partitions.

Ports
-----

Every port is synchronous to ``clk`` except the AXI4-Lite port and
``axi_rst_n``, which are synchronous to ``axi_clk``. ``axi_clk`` runs at half
the frequency of ``clk``, from the same source, with rising edges aligned.

============== ===== ===== ===========================================
port           dir   width description
============== ===== ===== ===========================================
clk            in    1     core clock, 1.190 GHz
rst_n          in    1     core reset, synchronous, active low
axi_clk        in    1     register clock, 595 MHz
axi_rst_n      in    1     register port reset, synchronous, active low
desc_valid     in    1     descriptor valid
desc_ready     out   1     descriptor accepted when both are high
desc_data      in    128   descriptor
verdict_valid  out   1     verdict valid
verdict_ready  in    1     packet buffer ready
verdict_data   out   128   verdict
punt_valid     out   1     punt valid
punt_ready     in    1     slow path ready
punt_data      out   128   punted descriptor
s_axi_aw*      \-    \-    awvalid, awready, awaddr[11:0]
s_axi_w*       \-    \-    wvalid, wready, wdata[31:0], wstrb[3:0]
s_axi_b*       \-    \-    bvalid, bready, bresp[1:0]
s_axi_ar*      \-    \-    arvalid, arready, araddr[11:0]
s_axi_r*       \-    \-    rvalid, rready, rdata[31:0], rresp[1:0]
scan_en        in    1     scan shift enable, low in functional mode
scan_in        in    37    scan chain inputs
scan_out       out   37    scan chain outputs
============== ===== ===== ===========================================

Scan chains 0 to 31 run through the shards (four per shard, shard ``k`` owns
chains ``4k`` to ``4k+3``), chains 32 to 35 through the engine's ``clk``
registers and chain 36 through its ``axi_clk`` registers. In the RTL the scan
outputs are driven low and the chains are stitched after synthesis.

Descriptor
----------

========= ======== ==========================================================
bits      field    meaning
========= ======== ==========================================================
31:0      src      source address
63:32     dst      destination address
79:64     sport    source port
95:80     dport    destination port
103:96    proto    IP protocol
119:104   csum     layer 4 checksum as received
120       side     0 inside (from a host behind the NAT), 1 outside
123:121   tag      opaque, returned unchanged
127:124   \-       ignored on input
========= ======== ==========================================================

Operation
---------

The pool is the range of external addresses ``[POOL_BASE, POOL_BASE +
POOL_SIZE)``. An address ``a`` lies in the pool when ``a - POOL_BASE``,
taken as a 32-bit unsigned number, is less than ``POOL_SIZE``, and its offset
is the low 16 bits of that difference.

Each descriptor is one of three kinds:

- outbound: ``side`` is 0 and ``dst`` is not in the pool;
- hairpin: ``side`` is 0 and ``dst`` is in the pool;
- inbound: ``side`` is 1.

An outbound descriptor looks up the forward word keyed by ``{src, sport,
proto}``. On a hit it inserts ``dst`` as a permitted remote of that mapping,
and the verdict carries the translated source ``{POOL_BASE + offset,
external port}``.

An inbound descriptor looks up the reverse word keyed by ``{offset(dst),
dport, proto}``. On a hit it compares ``src`` with the permitted remotes of the
mapping that the reverse word names, and the verdict carries the inside
destination from the reverse word.

A hairpin descriptor from host A to the external address of host B looks up
A's forward word and B's reverse word. It inserts ``dst`` as a permitted remote
of A's mapping, exactly as an outbound descriptor would, and compares A's
translated address (``POOL_BASE`` plus the offset in A's forward word) with
B's permitted remotes, because that is the source address that B's mapping
saw when B sent to A. The verdict rewrites both the source (A's translation)
and the destination (B's inside address and port).

Outcomes
~~~~~~~~

The first row that matches decides. F is the forward lookup, R the reverse
lookup, I the insert and C the compare.

======== ============================================ ============ ==========
kind     condition                                    output       code
======== ============================================ ============ ==========
outbound F parity error                               punt         MAP_ERROR
outbound F miss                                       punt         NO_FORWARD
outbound I uncorrectable filter word                  punt         FILTER_ERROR
outbound I refused, remote limit reached              punt         LIMIT
outbound I refused, limit pending                     punt         DEFERRED
outbound I refused, set full                          punt         FULL
outbound I hit or inserted                            verdict      FORWARD
inbound  ``dst`` not in pool                          punt         NO_REVERSE
inbound  R parity error                               punt         MAP_ERROR
inbound  R miss                                       punt         NO_REVERSE
inbound  C uncorrectable filter word                  punt         FILTER_ERROR
inbound  C hit                                        verdict      FORWARD
inbound  C miss, overflow flag set                    punt         OVERFLOW
inbound  C miss                                       verdict      DROP
hairpin  F or R parity error                          punt         MAP_ERROR
hairpin  F miss                                       punt         NO_FORWARD
hairpin  R miss                                       punt         NO_REVERSE
hairpin  I or C uncorrectable filter word             punt         FILTER_ERROR
hairpin  C miss, overflow flag of R set               punt         OVERFLOW
hairpin  C miss                                       verdict      DROP
hairpin  I refused (limit, pending or full)           punt         as outbound
hairpin  C hit, I hit or inserted                     verdict      FORWARD
======== ============================================ ============ ==========

A hairpin whose R misses still issues its insert when F hits, and the insert
stands: the outbound half of the packet is an ordinary outbound attempt. No
compare is issued then. A hairpin whose F misses issues neither operation. A
hairpin whose compare misses is dropped even when its insert was refused,
because B's filter has the last word on what reaches B. An insert that was
refused never evicts another entry.

Verdict and punt formats
~~~~~~~~~~~~~~~~~~~~~~~~

A verdict has the descriptor's layout, with the rewritten fields, the adjusted
checksum and a code in bits 127:124. A drop verdict carries the descriptor
unchanged. A punt carries the descriptor unchanged in bits 123:0 and the
reason in bits 127:124.

==== ============= ======================================================
code name          used on
==== ============= ======================================================
1    FORWARD       verdict
2    DROP          verdict
3    NO_FORWARD    punt
4    NO_REVERSE    punt
5    LIMIT         punt
6    DEFERRED      punt
7    FULL          punt
8    OVERFLOW      punt
9    MAP_ERROR     punt
10   FILTER_ERROR  punt
==== ============= ======================================================

The checksum is adjusted incrementally (RFC 1624, equation 3): for every
16-bit half of an address and every port that changes from ``m`` to ``m'``,
``csum = ~(~csum + ~m + m')`` in 16-bit one's complement arithmetic with
end-around carry. The result of the sum is complemented once at the end, so
the order of the terms does not matter. A field counts as changed
when its new value differs from the old. A UDP descriptor (``proto`` 17) with
``csum`` 0 carries no checksum and keeps 0. A computed result is sent as it
is, even 0 for UDP, which the packet buffer turns into ``FFFF``. The IPv4 header checksum is not
carried and is fixed by the packet buffer.

Tables
------

Each shard holds a mapping bank of two ways of 256 words of 128 bits and a
filter bank of four ways of 256 words of 64 bits.

Hashing
~~~~~~~

Both hashes are CRC-32 with polynomial ``04C11DB7``, the initial value
``HASH_SEED``, the input taken most significant bit first and no final
inversion. Bits 2:0 of the result give the shard and bits 10:3 the index.

========= ============================================================
table     64-bit hash input
========= ============================================================
mapping   ``{7'b0, kind, key}`` with the 56-bit key of the word
filter    ``{20'b0, mapping_id, remote}``
========= ============================================================

The forward key is ``{inside address, inside port, protocol}``. The reverse
key is ``{16'b0, external offset, external port, protocol}``. A lookup reads
both ways at its index and hits on a word whose valid bit is set, whose kind is
the lookup's and whose key equals the lookup's; way 0 wins if both match. The
mapping ID is the location of the forward word, ``{shard[2:0], way,
index[7:0]}``.

Mapping words
~~~~~~~~~~~~~

Software writes whole words. Bit 127 is even parity over the word and is
computed by the shard, so software writes it as 0. Bits 126:120 must be 0.

Forward word, kind 0:

======= ===================
bits    field
======= ===================
0       valid
1       kind = 0
11:2    generation
13:12   age (software's)
21:14   protocol
37:22   inside port
69:38   inside address
85:70   external port
101:86  external offset
105:102 remote count
126:106 0
127     parity
======= ===================

Reverse word, kind 1:

======= ==================================
bits    field
======= ==================================
0       valid
1       kind = 1
11:2    generation of the forward word
13:12   age (software's)
21:14   protocol
37:22   external port
53:38   external offset
69:54   inside port
101:70  inside address
113:102 mapping ID of the forward word
114     overflow
126:115 0
127     parity
======= ==================================

The reverse word names its forward word by the mapping ID and the generation,
and the overflow flag tells the engine that software has taken over the
mapping's further remotes.

The generation tells apart the uses of one location. Software gives a forward
word a new generation whenever it installs a new mapping at that location,
writes the count as 0, and writes the reverse word with the same generation.
Filter entries, count updates and eviction notices carry the generation, and
each is ignored when it no longer matches, so the remotes of a removed mapping
never match or change the count of a new mapping at the same place. The
generation has 10 bits. A descriptor accepted before the write response of a
removal can still insert a remote with the old generation, so software may
give a generation to a location again only when four epochs of
``256 * (SWEEP_INTERVAL + 3)`` cycles have passed since the write response of
the removal that retired it, and never while ``SWEEP_INTERVAL`` is 0. Age and
sweep (below) derives this figure, says how the cycles are counted when
``SWEEP_INTERVAL`` is written meanwhile, and gives the number of evictions
beyond which it does not hold.

Filter words
~~~~~~~~~~~~

A filter word holds one permitted remote: valid, the remote address, the
mapping ID, its generation and a 2-bit age, 57 data bits in all, with 7 check
bits of a single-error-correcting, double-error-detecting code. A compare or
insert at filter index ``i`` of shard ``s`` reads all four ways, and matches a
valid word whose remote, mapping ID and generation equal the operation's.

Remote count and limit
~~~~~~~~~~~~~~~~~~~~~~

The forward word's count is the number of filter words of the mapping's
current generation. An insert adds one and an eviction by the sweep removes
one. A mapping never holds more than 15 remotes.

The decision to allow an insert is made by the engine when the descriptor's
mapping lookup returns, before its filter operation is issued. It counts the
remote count that the descriptor's own lookup read, plus every insert of the
same mapping and generation that is not yet part of that count:

- Resolved: an earlier descriptor, accepted 12 to 20 cycles before this one,
  that inserted a new remote. Its count update was issued too late for this
  descriptor's lookup to read.
- Pending: an earlier descriptor, accepted 2 to 10 cycles before this one,
  whose insert was allowed and whose result has not returned. Each distinct
  remote other than this descriptor's own counts once, since a pending insert
  of the same remote can only make this one a hit.

With ``n`` the count read, ``r`` the resolved inserts, ``p`` the pending
ones and ``u`` one unit when a reservation of the mapping for another remote
stands (Held list, below), the insert is allowed when ``n + r + p + u < 15``
and its remote is not known held. It is refused with LIMIT when
``n + r >= 15``, and with DEFERRED otherwise, because then only inserts whose
result is still unknown, a reservation, or the remote's own mark stand in
the way. A deferred descriptor punts. One refused for pending inserts alone
(``n + r + p >= 15``), or for the unit of expired reservations alone, whose
compare then finds its remote absent, reserves one unit of the mapping's
room for that remote, so that the remote's next descriptor finds room. A
refused insert still compares: a descriptor to a remote that is already
permitted is forwarded whatever the count.

An insert is also deferred when the engine already holds 12 reservations in
the write queue of its filter bank, or of its mapping bank for the count
update (Write queues, below). A reservation lasts about 14 frames, so this
needs a run of a dozen new remotes whose mappings or filter sets all lie in
one shard, which the hash makes rare.

Held list
~~~~~~~~~

The engine keeps a list of 16 remotes that their mappings are known to hold,
each with its mapping ID and generation. The result of a slot A insert
(INSERT or INSERT_LIMITED) that the filter bank answers with hit or inserted,
and without an uncorrectable word, adds its remote in place of the oldest
entry, unless an equal entry is there. The entry is written in cycle ``a+25``
of that descriptor, and the insert decision of a descriptor accepted 16 cycles
or more later sees it. A descriptor is known held when its remote, mapping ID
and generation equal an entry at its insert decision. The remote, shard and
index are compared in cycle ``a+11``, and the way and generation with the
lookup response in cycle ``a+12``, so a decision does not see an entry that a
new one replaces in its cycle ``a+11``.

A known-held descriptor is never allowed: it issues INSERT_LIMITED, which
only compares. A hit forwards it, and a miss refuses it with LIMIT or
DEFERRED as the counts say, counted in LIMITED or DEFERRED. It is therefore
never a pending insert, and a new remote beside a flow to held remotes meets
only the count and the resolved inserts.

The engine also keeps four reservations, each a remote with its mapping ID
and generation, shared by all mappings. The result of a slot A insert that
was refused with DEFERRED, not known held, and that the filter bank answers
with refused_limit and without an uncorrectable word writes a reservation in
cycle ``a+24`` when the refusal was for pending inserts alone (``n + r < 15``
and ``n + r + p >= 15``) or for the unit of expired reservations alone,
unless an equal one stands. It takes a free entry. When all four stand, it
replaces the newest expired one, or the newest one when none has expired. A
descriptor accepted 14 cycles or more later sees it.

A standing reservation is the unit ``u`` of Remote count and limit for the
inserts of its mapping ID and generation whose remote differs. Several
reservations of one mapping count one unit together. A descriptor whose own
remote holds a reservation at the mapping's shard and index, of any way or
generation, counts only the reservations older than its own, so the oldest
reservation of a mapping counts none. A reservation ends in cycle ``a+24`` of
a later result that finds its remote held or inserts it, or when a new
reservation replaces it.

A reservation expires 1024 frames after it was written, so a descriptor
accepted 2,061 cycles or more after the one that wrote it sees it expired.
An expired reservation still counts its unit, and it still stands for its
remote, but it gives way to the other remotes of its class: a refusal for
the units of expired reservations alone reserves, and the result of any
refusal that reserves, or finds its own reservation standing, ends in that
cycle every expired reservation of its mapping ID and generation for
another remote.

A new remote whose descriptor is deferred for pending inserts is therefore
inserted by its first descriptor accepted 24 cycles or more after that one,
when the count and the resolved inserts leave room and its reservation
still stands and is the oldest of its mapping. By then every insert of its
mapping that could pend was decided with the reservation counted, and so
left it its unit. The descriptors in between may be deferred too. A younger
reservation of the same mapping waits until the older ones end. While a
reservation stands, the mapping's other new remotes are inserted as long as
the count, the pending inserts and that unit leave room, so at a count of
14 they are deferred until it ends.

A new reservation replaces an expired one first, and otherwise the newest,
because that is the one whose remote comes again last when several mappings
send to new remotes in turn. The oldest standing reservation is never
replaced before it expires, since every other entry is then newer.
When several new remotes are deferred in turn, each coming again within
1024 frames and 24 cycles or more after its last descriptor, at most one of
the reservations standing at the start of a turn is replaced within it, so
at least three of them are inserted in every turn, and each of ``M`` such
new remotes is inserted by its descriptor number ``ceil(M / 3) + 1``. With
five mappings at 14 whose hosts each send to a held remote that the list
does not keep and then to a new remote, one mapping every 20 cycles, every
new remote is inserted by its third descriptor, and with nine mappings by
its fourth. A replaced reservation no longer holds room for its remote. That
remote's next descriptor meets the mapping's pending inserts like any other,
and when it is deferred for them again it writes a new reservation.

An eviction notice clears every list entry of its mapping ID in the cycle in
which it reaches the engine. An uncorrectable filter word, found by a filter
operation or by the sweep, clears every list entry in the cycle after its
flag reaches the engine, except one written in that cycle. Neither ends a
reservation.

Safety does not rest on the list or the reservations. A mark only turns an
allowed insert into a compare, and a reservation only adds to the count, so
every insert that the engine issues is allowed by the count rule above,
whatever the list and the reservations hold. A wrong or stale entry costs at
most a deferral. The clears keep that cost short, and the generation keeps an entry
from marking a later use of its mapping ID.

Residual limits:

- A held remote whose word the sweep has just evicted is deferred until the
  eviction notice clears its entry, a few cycles after the eviction; its next
  descriptor then inserts it.
- A remote that is held but not in the list still counts while it pends. The
  16 entries serve every mapping, so a flow that sends to more remotes in turn
  than the list keeps, several busy mappings at once, or the first round of a
  flow after an eviction notice of its mapping or an uncorrectable word, can
  defer a new remote of a mapping that holds 10 or more. Its reservation then
  lets it in within the bounds above. When a remote's insert resolves while a
  later descriptor of the same remote still pends, a decision counts that
  remote twice, which can defer the reserved remote's descriptor once more.
- A reservation whose remote does not come again holds its unit, so a
  mapping at 14 defers its other new remotes until the reservation expires,
  1024 frames after it was written. The first of them refused after that
  takes its place and is inserted by its next descriptor accepted 24 cycles
  or more later.
- Reservations whose remotes do not come again, or come again only to meet
  the limit, also hold their entries until they expire. While three such stand, the new remotes that reserve
  share the fourth entry and replace each other, so they can be deferred
  until 1024 frames after the last of the three was written. Four such make
  the newest of them give way, which leaves the same three.
- A remote whose descriptors come more than 1024 frames apart finds its
  reservation expired. It keeps it unless another new remote of its mapping
  is refused meanwhile, or a new reservation finds all four entries taken
  and it is the newest expired one.
- The bound in turns holds for new remotes that come again in turn. Under
  other orders, a reservation that is the newest whenever the next one is
  written, with no entry freed in between, is replaced each time before its
  remote comes again. This needs the three older entries to stand
  meanwhile, and each of them ends only when its remote comes again and is
  inserted, or when it has expired and gives way, so the deferral lasts as
  long as other new remotes keep taking those entries in that order. It has
  no bound in frames.

Age and sweep
~~~~~~~~~~~~~

Each shard sweeps its filter bank one index at a time, one step for every
``SWEEP_INTERVAL`` cycles (0 stops the sweep). Every shard keeps a 2-bit epoch
that advances when its sweep wraps from index 255 to 0, so an epoch is 256
steps. A filter word is written with the current epoch as its age, and a
compare or insert that matches a word with an older age writes the age again.
The sweep evicts a word whose age lags the epoch by 2 or more, and reports the
eviction to the engine, which decrements the mapping's count if the
generation still matches. A step that finds a word with one wrong bit counts
it in CORRECTED and, unless it evicts the word, writes it back corrected.

The engine asks every shard for a step with the sweep flag of a lane 1 slot.
A shard counts the flags that it has not yet taken and takes them in order,
each in an idle cycle of its filter bank once its eviction register has
drained and its notice queue has room (Write queues, below), and reports
each step in the stepped bitmap of the lane 1 response (Lane 1). A flag
leaves ``SWEEP_INTERVAL`` cycles after the one before, once every shard has
had two idle filter slots since that flag, one for the previous step's
evictions and one for the step, and while no shard has seven flags out that
it has not reported. Ordinary traffic leaves every bank idle in most cycles,
and up to five flows in turn whose operations all land in one shard leave
one empty slot of their repeats in every frame (Lane 1), so steps come
every ``SWEEP_INTERVAL`` cycles.

The engine also counts the steps that the sweep owes, one every
``SWEEP_INTERVAL + 2`` cycles, except while a shard has seven flags out,
when the steps wait for notices and a held frame cannot help. Every flag
pays one, since every shard takes every flag, and the count never goes
below zero, so steps taken early are no credit for later. While a flagged
step waits for its idle slots, the engine holds intake for one frame when
three steps are owed beyond the held frames whose slots have not yet reached
the banks, or when the step has waited 24 cycles with no such frame on its
way. A held frame leaves both lane 1 slots empty in every shard, which takes
the waiting step. Such holds need traffic that leaves some shard's filter
bank fewer idle slots than the steps take, such as six or more flows in
turn whose filter operations all land in that shard, or five hairpin flows
and an outbound flow in turn there. Under such traffic a step comes on
average every ``SWEEP_INTERVAL + 2`` cycles, one held frame each. A step is
then flagged at most ``3 * (SWEEP_INTERVAL + 2) + 30`` cycles after it is
owed at intervals below 40, where three steps stay owed, and at most 60
cycles after at longer ones, where the 24-cycle wait decides.

An epoch therefore lasts ``256 * SWEEP_INTERVAL`` cycles under ordinary
traffic, and the owed count bounds it under the traffic above. A word not
written again is evicted by the first step that finds it two epochs old, at
most 768 steps after its last write. When a write of that word is still
queued (Write queues, below), such as a corrected write-back, which keeps
the old age, the step evicts the word all the same and voids the queued
write, which then drains as an empty word. A remote that is not seen again
is therefore evicted between one and three epochs after its last packet.

The reuse rule for generations counts four epochs of
``256 * (SWEEP_INTERVAL + 3)`` cycles. The cycles are counted from the later
of the removal's write response and the last write of ``SWEEP_INTERVAL``, at
the largest interval written since the removal, and none of them while
``SWEEP_INTERVAL`` is 0. A word of a removed generation is written last by a
descriptor accepted before the removal's write response, within a round trip
of it, and is gone 768 steps later. Those steps are owed within
``768 * (SWEEP_INTERVAL + 2)`` cycles of that write and flagged at most 160
cycles later, which leaves ``256 * SWEEP_INTERVAL + 1536`` cycles against
the round trip, that delay, and the eviction notices.

The notices bound the rule. A step's evictions wait as notices, and the
engine takes at most two a cycle: a lane 1 response carries two notice
fields, a lane 0 slot one count update, which the +1 of an insert takes
first, and a lane 1 slot one -1, for another mapping bank than the lane 0
slot's (Lane 0, Lane 1). A mapping bank changes one count in four of its
idle cycles, and a -1 whose bank has no free entry holds its decrement
queue. A shard whose notices wait takes its steps later than its flags.
Each notice delays the steps by at most ``1 / r`` cycles, where ``r`` is
the number of count changes a cycle, so with ``E`` evictions in all shards
between the removal and the step that takes the word, the rule holds when
``E <= r * (256 * SWEEP_INTERVAL + 1336)``. With ``i`` inserts a cycle,
``r`` is at most ``2 - i``, and at most ``u / (4 * f)`` when a mapping bank
with a share ``f`` of the evictions is idle in a share ``u`` of its cycles:
2 for evictions spread evenly over idle banks, 1/4 when all belong to
mappings of one bank. A full table of stale words whose mappings spread
over the banks at random gives about 1.45, 4,900 evictions at
``SWEEP_INTERVAL`` 8. The rule holds for more when the evictions fall in
the word's own round, as the steps of that round run beside the notices:
with 7,900 stale words, all evicted in the third round at an interval of 8,
the last leaves 9,444 cycles after the write of ``SWEEP_INTERVAL`` on
each of four placements, within the rule's 11,264.

Timing
------

The engine accepts at most one descriptor every two cycles. ``desc_ready`` is
high only in the first cycle of each two-cycle frame, so a descriptor is
accepted only in such a cycle. With ``verdict_ready`` and ``punt_ready``
high, the verdict or punt of a descriptor accepted in cycle ``a`` is valid
first in cycle ``a + 26``, for every kind and outcome. Verdicts leave in the
order of their descriptors, and so do punts; the order between a verdict and
a punt is free only under back-pressure, when one output stalls while the
other moves.

``desc_ready`` is low when

- ``rst_n`` is low, and until the tables have been cleared after it (256
  cycles),
- the context store holds 32 descriptors in flight or waiting at an output.
  A descriptor counts until its verdict or punt is taken, and with a word
  taken in cycle ``t``, ``desc_ready`` can be high again from cycle ``t + 3``,
- a flagged sweep step waits for its idle slots and the sweep has fallen
  behind its owed steps (Age and sweep), one frame per
  ``SWEEP_INTERVAL + 2`` cycles on average, which needs traffic that leaves
  one shard's filter bank fewer idle slots than the steps take, such as six
  or more flows in turn whose filter operations all land there,
- a bank has had no idle cycle for 16 frames while a write that the engine
  reserved there is queued or on its way. The engine counts these frames
  without regard to granted cycles (Bank schedule), so the hold needs
  traffic that fills every slot of one lane in one shard with issued
  requests (a repeat of Lane 0 or Lane 1 leaves its slot empty) for 16
  frames, such as six or more flows in turn whose operations all land
  there, and reserved writes that do not leave in that time, such as writes that no
  granted cycle can take or a run of count changes of one word. The held
  frame leaves both lanes' slots empty, so every bank drains one write. A
  count update drains in one such frame when a lookup has already read its
  word, and in two otherwise (one frame in 17 at most, and only under such
  traffic),
- a table write or echo has waited 64 frames for a free slot or a free write
  queue entry.

Latency is counted from the cycle in which ``desc_valid`` and ``desc_ready``
are both high to the first cycle in which ``verdict_valid`` or ``punt_valid``
is high for that descriptor.

Registers
---------

The registers are reached over AXI4-Lite with 32-bit data. Every access is
carried to the ``clk`` side and answered from there, one at a time. Writes
need all four strobes set, and any other write is answered SLVERR without
effect. An address that is not in the table, a write to a read-only register
and a read of a write-only one are answered SLVERR, with read data 0. Every
register resets to 0 with ``rst_n``, and unused bits read as 0.

====== ================ ==== ===================================================
offset name             acc. contents
====== ================ ==== ===================================================
0x000  ID               RO   0xADF00001
0x004  STATUS           RW1C bit 0 ready (RO), bit 1 tables cleared (W1C)
0x010  POOL_BASE        RW   first external address of the pool
0x014  POOL_SIZE        RW   bits 16:0, number of pool addresses, 0 to 65536
0x018  HASH_SEED        RW   initial value of both hashes
0x01C  SWEEP_INTERVAL   RW   bits 31:0, cycles per sweep step, 0 stops the
                             sweep, 1 to 7 reserved
0x020  TABLE_DATA0      RW   mapping word bits 31:0
0x024  TABLE_DATA1      RW   mapping word bits 63:32
0x028  TABLE_DATA2      RW   mapping word bits 95:64
0x02C  TABLE_DATA3      RW   mapping word bits 127:96
0x030  TABLE_WRITE      WO   bits 2:0 shard, 3 way, 11:4 index, 16 invert parity
0x034  ECHO             RW   write bits 2:0 shard; read bit 31 done, 10:8 shard,
                             7:0 round trip in cycles
0x038  INJECT           RW   bit 0 arm A, 6:1 bit A, 7 arm B, 13:8 bit B
0x080  DESCRIPTORS      RO   descriptors accepted
0x084  FORWARDED        RO   FORWARD verdicts
0x088  DROPPED          RO   DROP verdicts
0x08C  PUNTED           RO   punts
0x090  INSERTED         RO   new remotes inserted
0x094  LIMITED          RO   inserts refused with LIMIT
0x098  DEFERRED         RO   inserts refused with DEFERRED
0x09C  FULL             RO   inserts refused with FULL
0x0A0  EVICTED          RO   sweep evictions
0x0A4  MAP_ERRORS       RO   lookups and count updates that met a parity error
0x0A8  CORRECTED        RO   filter words corrected
0x0AC  UNCORRECTABLE    RO   filter words with an uncorrectable error
====== ================ ==== ===================================================

A setting applies to every descriptor accepted after its write response, and
a descriptor accepted earlier uses the old or the new value at each of its
steps.

Counters are 32 bits and wrap. Each counts an event within a few cycles of
the descriptor's output, so a counter read returns every event of
descriptors whose output has left. LIMITED and DEFERRED count every refused
insert whose remote is not found in a word without an uncorrectable error,
whatever row of Outcomes decides the descriptor's output. A refused insert
whose remote is found counts in neither.

A write to TABLE_WRITE writes the word held in TABLE_DATA0 to TABLE_DATA3 to
the given location. Its write response is sent once the word has been issued
to the network, and every descriptor accepted after that response uses the new
word. A descriptor accepted earlier may see either word. A mapping is removed
by writing its words with the valid bit clear. With bit 16 set, the shard
writes the word with its parity bit inverted, so that the next read of it
finds a parity error.

A write to ECHO sends a probe through the network to the given shard and back.
Its write response is sent when the probe has returned, and ECHO then reads
the shard and the number of cycles from the probe's issue to its return at the
engine, which is the round trip that every lookup and filter operation takes.

INJECT arms an error for the next allowed insert that is issued to a filter
bank. That insert takes the arm bits even when it finds its remote present
and writes nothing.
Each armed bit of the 64-bit filter word (bits 56:0 data, 63:57 check) is
inverted in the written word, so one armed bit gives a correctable word and
two give an uncorrectable one. When arm A and arm B name the same bit, the
two inversions cancel and the word is written without error. The arm bits
clear when the insert is issued, and the bit fields keep their values.

A STATUS read of bit 1 shows that the tables have been cleared since software
last wrote 1 to it. It is set at the end of every clear after ``rst_n``.

Resets
------

Both resets are synchronous. A reset takes effect at the first clock edge of
its domain at which it is sampled low, edge ``k`` below. The ports of that
domain may still offer or accept a transfer in the cycle before that edge: a
descriptor or an AXI request taken by the engine in that cycle is dropped,
while a verdict, punt or AXI response taken by the receiver in that cycle
counts as sent.

The verdict and punt ports stop one edge later. Their registers stand at the
pins, far from ``rst_n``, and take the engine's core reset, which follows
``rst_n`` by one edge. They offer no word from the edge after the first edge
at which ``rst_n`` is sampled low (``k+1``), and a word taken in the cycle
before edge ``k+1`` counts as sent, as one taken in the cycle before edge
``k`` does. In the cycle before edge ``k+1`` both ports work as in any other
cycle, so the packet buffer and the slow path must allow for the following.

- ``verdict_valid`` or ``punt_valid`` can rise in that cycle, and the data can
  change after a transfer in the cycle before.
- A word on offer and not taken in that cycle is withdrawn at edge ``k+1``
  without a transfer.
- A receiver that keeps its ready input high through its own reset can take
  one word in that cycle.
- At power-on, ``verdict_valid`` and ``punt_valid`` are undefined until the
  second ``clk`` edge at which ``rst_n`` is sampled low.

A port that offers a word accepts nothing, so no port accepts a transfer while
the logic behind it is in reset. Every word offered in the cycle before edge
``k+1`` is the complete result of a descriptor accepted before the reset.

``rst_n`` resets everything on ``clk``: the settings, the counters, the
sequencer and every descriptor in flight, whose verdicts and punts are never
sent apart from those taken by edge ``k+1`` as above. After ``rst_n`` rises,
every shard clears its tables, which takes 256 cycles, and ``desc_ready``
stays low until the clear is done, at most 288 cycles after the first cycle
with ``rst_n`` high. The ``ready`` bit is low from the first cycle of
``rst_n`` to the end of the clear. Every AXI access that is outstanding when
``ready`` falls, or that arrives while it is low, is answered SLVERR with read
data 0. The AXI port itself keeps working during ``rst_n``.

``axi_rst_n`` resets only the AXI handshake and staging registers. While it is
sampled low, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the next cycle on. An access that was in progress
on the ``clk`` side completes there and its answer is dropped. Settings,
tables, counters and traffic are not disturbed. An access may start in the
first ``axi_clk`` cycle after ``axi_rst_n`` rises.

Requests that meet
------------------

============================================ ================================
case                                         outcome
============================================ ================================
table write and a descriptor on the same key descriptors accepted after the
                                             write response see the new word,
                                             earlier ones either word
remove and reinstall at one location         old filter entries carry the old
                                             generation, never match, and their
                                             evictions leave the new count alone
inserts of one mapping near the limit        as in Remote count and limit
two descriptors inserting one remote         the first inserts, the second
                                             finds it (hit), the count rises by
                                             one
sweep eviction and a compare of the same     ordered by the cycle in which each
word                                         reaches the shard; a compare after
                                             the eviction misses, also while
                                             the eviction waits in the eviction
                                             register, and then neither counts
                                             nor writes back a word with one
                                             wrong bit
sweep step and a write of the same word      the step leaves the word for the
queued in the shard                          next round; a word whose corrected
                                             write-back was queued stays, with
                                             its old age, one epoch more
a write of a filter set between a repeat and the answer of the operation it
the operation that it repeats                repeats, as if served right after
                                             it; a compare after an INSERT of
                                             its operands is issued (Lane 1)
AXI access across ``rst_n``                  SLVERR, as in Resets
AXI access across ``axi_rst_n``              dropped, as in Resets
============================================ ================================

Errors
------

A mapping word with a parity error is treated as a miss of that way and
invalidated in the table, and the descriptor punts with MAP_ERROR, even when
the other way hits, because the bad word may have been the match. MAP_ERRORS
counts the lookup once, also when both ways of the index are bad, since the
lookup's response carries one error flag. A repeat (Lane 0) of that lookup
reports the error again, and its descriptor punts with MAP_ERROR too, but
MAP_ERRORS counts only what the banks read. Such a lookup counts as a miss for
the filter operations, so a descriptor whose forward lookup met the error
issues neither operation, and a hairpin whose reverse lookup met it compares
nothing but still inserts, as when R misses. A count update that reads a word
with a parity error is dropped, the word is invalidated and the error counted.

A filter word with one wrong bit is used corrected, written back corrected and
counted. A filter word with two wrong bits is invalidated and counted, and the
descriptor punts with FILTER_ERROR, whichever way of the set holds it. An
allowed insert that meets such a word in its set writes nothing, so the
remote count does not change. The sweep treats such words alike. A filter
word that is invalidated this way leaves its mapping's count one too high
until software installs the mapping again.

An invalidation or corrected write-back that the shard queues after a lookup,
compare, insert or sweep step found the error is seen by every access that
reaches the bank after that one, whatever the spacing. A repeat does not
reach the bank. A write that the shard
dropped (Write queues) leaves the error to be found again by the next access.
A count update's read is the exception. Its invalidation is queued only
when the update's changed word is formed, so a lookup that reaches the
mapping bank between that read and the update's write finds the error again,
and so does a count update that arrives in the slot of the lookup that found
it. Each such access counts the error in MAP_ERRORS once more.

Shard network
-------------

The engine's sequencer and the eight shards are joined in one chain with two
lanes. Lane 0 carries mapping-bank operations and lane 1 filter-bank
operations. Requests and responses both flow from shard 0 to shard 7: the
engine drives shard 0's request and response inputs (the responses idle),
each shard feeds the next, and shard 7's response outputs return to the
engine. Shard 7's request outputs are unused.

Every shard registers each lane's request in its request station and
forwards it with the hop count decremented. The shard whose request arrives
with hop 0 serves it: the SRAM read starts from the input pins in the same
cycle, and the response is merged into the response station two cycles later.
With the request in the engine's issue register in cycle ``t``, shard ``k``
reads its SRAM in cycle ``t + k + 1``, merges its response in cycle
``t + k + 3`` and the response leaves shard 7 in cycle ``t + 10``, for every
``k``.

The request and response layouts are the packed structures of ``adf_pkg``
(``lane0_request_t``, ``lane1_request_t``, ``lane0_response_t``,
``lane1_response_t``), least significant field first as listed there. A
lane 0 request has 96 bits, a lane 1 request 110, and a response of either
lane 160.

Lane 0
~~~~~~

============== =========================================================
operation      effect
============== =========================================================
LOOKUP         read both ways at the index, compare kind and key, respond
               with hit, way, error and the hit word (bits 126:0)
TABLE_LOW      stage bits 64:0 of a table word
TABLE_HIGH     take bits 119:65, the way and index, compute parity (inverted
               when asked) and queue the write
ECHO           respond with echo set
============== =========================================================

Every lane 0 slot also carries a count update. It has its own hop count, and
the shard at hop 0 queues a read-modify-write of the word at its way and
index, which adds or removes one from the count when the word is a valid
forward word of the same generation. Every lane 1 slot carries a second
count update (``evict_update``, bits 109:87), which only removes one; the
engine never sends it to the shard of the lane 0 count update issued in the
same cycle, so a mapping bank queues at most one count change a cycle, from
either lane. A lookup sees every count update and table write that was
issued in the same slot or earlier, because the shard forwards them from its
write queue.

A LOOKUP is a repeat when, for some k from 1 to 5, the lookup of the same
slot k frames earlier (2k cycles earlier at the issue register) was an
issued LOOKUP, not itself a repeat, of the same key and kind under the same
seed, and no count update of either lane at the same hop and index and no
table beat (TABLE_LOW or TABLE_HIGH) at all was issued after it, up to and
including the repeat's own slot. The nearest such lookup is the one repeated. For
example, one flow whose lookups both land in one shard issues its lookups in
one frame of six, two such flows in alternate frames issue theirs in one
frame of six each, and three to five flows in turn issue theirs in half of
the frames.

The engine does not issue a repeat. Its slot leaves empty (valid 0), with
its count-update field used as in any slot, and no bank reads it. When the
slot reaches the tail, the engine answers it with the tail response of the
lookup that it repeats:

============== =========================================================
field          value
============== =========================================================
valid          1
hit, way       copied
error          copied
word           copied
write_queued   0, as for any LOOKUP
echo           0, as for any LOOKUP
drained        the tail's own
parity_dropped the tail's own
============== =========================================================

No count update or table write reaches the word between the two lookups, so
the answer is the one that a read in the repeat's slot would have returned.
The exception is a parity error in the lookup repeated: the repeat reports
it again (Errors).

Lane 1
~~~~~~

================= ======================================================
operation         effect
================= ======================================================
COMPARE           read four ways, respond hit when one matches
INSERT            as COMPARE, and on a miss write the remote into the
                  lowest free way (inserted) or respond refused_full
INSERT_LIMITED    as COMPARE, and on a miss respond refused_limit
================= ======================================================

Every lane 1 slot also carries the grant bits of Bank schedule. It
carries the sweep flag as well, which every shard takes whatever the hop:
the shard sweeps one index in its next cycle without a filter request, and
writes any evictions in a dedicated register that drains ahead of the write
queue.

A filter operation is a repeat when it equals the operation of the same
slot (A for inserts, B for compares) one to five frames earlier, that earlier
operation was issued and was not itself a repeat, and neither operation
takes an armed injection (INJECT in Registers). Equal operations have the
same remote, mapping ID and generation, hash to the same shard and index,
and have compatible kinds: COMPARE repeats COMPARE, INSERT repeats only
INSERT, and INSERT_LIMITED repeats either insert. When several earlier frames
match, the repeat takes the nearest. A COMPARE is not a repeat
when an INSERT of the same remote, mapping ID and generation was issued
after the compare it would repeat, in a frame between them or in slot A of
its own frame. For example, an inbound descriptor from S misses in frame
``f``, an outbound one to S inserts S in frame ``f+1``, and the inbound one
from S in frame ``f+2`` is issued and hits. Nor does a COMPARE repeat the
frame whose operation the insert of its own frame repeats, so it takes the
nearest other match. Without this rule both slots of a frame would leave
the bank together and be issued again together, and flows in turn would
keep their shard's bank busy in runs as long as the turn, in which a sweep
step waits. One flow issues each of its filter operations in one frame of
six, its compare a frame after its insert, two flows in alternate frames
each in one frame of six, and three to five flows in turn in half of the
frames, the compares in the frames whose inserts repeat, so every frame
leaves one slot empty. Six or more flows in turn repeat nothing.

The engine does not issue a repeat. Its slot leaves empty (valid 0), with
the grant bits and the sweep flag set as for any slot, and no bank reads or
writes for it. When the slot reaches the tail, the engine forms its response
from the response of the operation that it repeats:

============== ==========================================================
field          value
============== ==========================================================
hit            hit or inserted of that operation
inserted       0
refused_full   copied for an INSERT, 0 for an INSERT_LIMITED
refused_limit  for an INSERT_LIMITED, 1 when that operation neither hit
               nor inserted; otherwise copied
uncorrectable  copied
corrected      0
write_queued   0
============== ==========================================================

The descriptor's outcome follows from this response as from a served one,
so a repeat of an operation that met an uncorrectable word punts with
FILTER_ERROR. The answer is the one that the repeat would have got if it had
been served right after the operation it repeats, so an age refresh, a
sweep eviction, an invalidation or an injected insert of that filter set
between the two does not change it. A repeat refreshes no age, and CORRECTED
and UNCORRECTABLE count only what the banks read, so a repeat adds to
neither. An allowed INSERT that is a repeat reserves no write-queue entry
and is not a pending insert of Remote count and limit, since it writes
nothing.

A lane 1 response also carries two eviction notice fields (mapping ID and
generation each). A shard puts the head of its own notice queue, at most one
a cycle, into the first field that arrives empty. The engine keeps a queue
of count decrements for each field, the first feeding the lane 0 count
updates and the second the lane 1 ones. It holds back the shards' notices
for a field when that field's queue is nearly full, by sending the slot into
shard 0 with the field already taken, and drops that placeholder at the
tail. Parity-dropped count updates and the sweep's corrected and
uncorrectable words are reported the same way, as single-bit events in the
first passing response whose field is clear. Both responses carry a drained bitmap: each
station shifts it left by one and sets bit 0 when its bank drained a write of
the kind that the engine reserves, so that bit ``j`` at the tail belongs to
shard ``7 - j``. The lane 1 response carries a stepped bitmap in the same
way, bit 0 set by a station when its filter bank started a sweep step.

Write queues
~~~~~~~~~~~~

Each bank has a write queue of 16 entries. A write drains in a cycle in which
no request of that bank's lane arrives with hop 0, or in a granted cycle
(Bank schedule, below). The engine reserves entries for the writes it causes
(table writes, count updates and allowed inserts that are issued, not
repeats) from the cycle it decides on them until the drained bitmap shows
them written, or until the response shows that no write was queued (an
insert that hit or was refused, and its count update), and keeps at most 12
reserved per bank. A +1 is reserved at
the insert decision, a table write at its first beat and a -1 when it is
issued. A -1 of the first decrement queue (Lane 1) takes the lane 0 count
update of the next slot when no +1 takes it, and one of the second queue the
lane 1 count update of the next slot when its bank is not the lane 0
update's. When both queues' heads wait for the same bank, the one that
became head first takes the next free entry, the first queue's on a tie,
so a head waits for at most one -1 of the other queue and one older table
write. When a -1 and a table write wait for the same bank, the older takes
the next free entry, and a +1 never takes an entry that a waiting -1 or table
write needs, so an insert may be deferred from 10 reservations on while those
wait. The shard adds its own writes (age refreshes, corrected write-backs and
invalidations after errors) only while fewer than 4 entries are queued, and
otherwise drops them, since each is repeated by the next access to that word.
Every read of a bank sees every write queued ahead of it.

A count update needs a read of its word and a write of the changed word (Bank
schedule). In an idle cycle the filter bank serves its eviction register
first, then a pending sweep step, then the queue. A sweep step waits for room
in the notice queue. It evicts a stale word that has a write queued and voids
that write, so that a queued write-back never revives an evicted word, and
leaves other words that have a write queued for the next round. The ``write_queued`` flag of a lane 1 response reports an inserted word
only.

Bank schedule
~~~~~~~~~~~~~

Every SRAM of a bank has one port and does one operation per cycle. A
request that arrives with hop 0 takes its bank at its own index in the cycle
of its arrival, and reads every way there that a granted write does not
take. Writes wait in the write queue for cycles that no request needs, or
for granted cycles. A bank plans its own operation for each cycle in the
cycle before, from registers, once for each outcome of that cycle, so the
only inputs that reach its SRAM controls from the shard's pins are the
request's valid flag, hop and index and the bank's grant bits (below).

========================= ======= ===============================================
operation                 bank    SRAM cycles it may take
========================= ======= ===============================================
lookup, table beat, echo  mapping the cycle of its arrival with hop 0, both ways
compare, insert           filter  the cycle of its arrival with hop 0, all four
                                  ways
count read                mapping an idle cycle, or the read of a LOOKUP at its
                                  index, taken over (below)
count write               mapping an idle or granted cycle, at least three cycles
                                  after its read
invalidation              mapping an idle or granted cycle
table word                mapping an idle cycle
eviction register         filter  the first idle cycle
sweep step                filter  an idle cycle with no eviction waiting, for a
                                  read of all ways at the sweep index
queued write              filter  an idle cycle that no eviction or sweep step
                                  takes, or a granted cycle (insert, refresh,
                                  write-back or invalidation alike)
table clear               both    every cycle of the clear, which no request uses
========================= ======= ===============================================

An idle cycle is one in which no request of the bank's lane arrives with
hop 0. Queued writes leave in order from the queue head, one per cycle.

A count update needs the word as it stands after every write queued ahead
of it. Once it is at the queue head, its read is planned for the next idle
cycle. A LOOKUP of its word that the bank served while the update waited
unread at the head has read exactly that word, provided that no newer word
of that way is queued at that index, so the bank takes that read over in
the lookup's stage 1. A count update is read exactly once: a takeover
voids an idle read of the update planned for the same cycle, and both
outcomes' plans for the next cycle count the update as read. The changed
word is formed in stage 2 and written in the next idle or granted cycle.
A parity error in a taken-over read is counted once, as the lookup's.

A granted cycle is one in which a request arrives with hop 0 and a grant bit
of its bank set while the bank is armed for that bit. A bank is armed for a
cycle when its plan for that cycle writes the queue head (a count write or
an invalidation in the mapping bank, any queued write in the filter bank)
and the head's index equals the index of the request of its lane that the
bank served two cycles earlier, a LOOKUP for the mapping bank and a filter
operation for the filter bank. The mapping bank is armed far, for
``map_write_grant_far``, when such a head's index equals the index of the
LOOKUP that it served four cycles earlier. Arming is planned like the rest
of the plan, for each outcome of the cycle before, with the head that the
outcome leaves. A filter bank whose plan is turned into a sweep step in the
cycle itself, by a sweep flag seen at the pins in the cycle before, is not
armed, and neither is one whose plan is an eviction. In a granted cycle the
ways that the head writes take its word at the request's index, and the
other ways read there. The written entry leaves the queue as after an idle
write, and the written word is handed to the request, where it takes the
place of the way it gave up for the parity, key, valid and generation checks
and in the response. The request behaves exactly as if the write had drained
in the cycle before it: it sees the written word and every write queued
behind it, and counts the written count change once. Where the request
selects a newer change of the written change's class (same way, index and
generation), whose sum still holds the written change until it settles a
cycle later, the written change is taken off that sum.

==== ======================== =======================================================
bit  field                    set when
==== ======================== =======================================================
84   ``filter_write_grant``   the lane 1 request is a filter operation, and the lane 1
                              request issued two cycles earlier was a filter operation
                              of the same slot whose hash inputs are equal: for slot A
                              the filter hash itself (seed, remote and mapping ID), for
                              slot B the mapping ID from the reverse word and the
                              remote's share of the hash, which holds the seed
85   ``map_write_grant``      the lane 0 request issued in the same cycle is a LOOKUP,
                              and the lane 0 request issued two cycles earlier was a
                              LOOKUP of the same key and kind under the same seed
86   ``map_write_grant_far``  the lane 0 request issued in the same cycle is a LOOKUP,
                              and the lane 0 request issued four cycles earlier was a
                              LOOKUP of the same key and kind under the same seed
==== ======================== =======================================================

Equal hash inputs give an equal hop and index, so the requests that a rule
relates have the same hop and index, and a seed change between them clears
the bit. The bits ride in the lane 1 request, at the bits given, because
every bit of the lane 0 request is in use. The requests of both lanes
issued in one cycle pass every station together, so the mapping bank takes
its bits from the lane 1 request that arrives beside its own, whatever that
request's hop and valid flag. Every station adds one cycle, so the two
requests that a rule compares reach their shard as many cycles apart as
they were issued, wherever it stands. The engine sets each bit on every
request that meets its rule, whether or not a write waits, and on no other.
A repeat (Lane 1) counts as a filter operation of its slot here, although
its slot leaves empty. A repeat (Lane 0) is not an issued LOOKUP, so its
slot carries neither mapping bit, and a lookup two or four cycles later
does not take it as the earlier LOOKUP. A bank acts on a bit only when its own lane's request arrives with hop 0
and the bank is armed for that bit, and every station passes the bits on
unchanged.

Whether a bank runs short of cycles for its writes depends on how the
traffic fills its slots:

==================================== ================================ ===========
traffic in one shard                 cycles for the bank's writes     frames held
==================================== ================================ ===========
flows spread by the hash             idle cycles, about seven in      none
                                     eight
one flow, one slot per lane          every second cycle is idle       none
one flow, both slots of lane 0       idle cycles in five frames of    none
                                     six, left by its repeats
one flow, both slots of lane 1       idle cycles in every frame, both none
                                     slots in four frames of six
one flow, count changes of one word  idle cycles left by the repeats  none
                                     of the lookup that does not read
                                     that word's index
one flow, count changes of one word  one every four cycles, its read  as in
read by both its lookups             taken over and its write         Timing,
                                     granted                          once the
                                                                      run lasts
                                                                      16 frames
flows in alternate frames, lane 0    idle cycles in two frames of     none
                                     three, left by their repeats
flows in alternate frames, lane 1    idle cycles in every frame, both none
                                     slots in one frame of three
three to five flows in turn, lane 0  idle cycles in half of the       none
                                     frames, in runs as long as the
                                     turn
three to five flows in turn, lane 1  one idle cycle in every frame,   none
                                     left by their repeats
six or more flows in turn, lane 0    none for a write to a word that  as in
                                     the lookups do not read          Timing
six or more flows in turn, lane 1    none for a write whose index     as in
                                     does not repeat two cycles apart Timing
six or more flows in turn, lane 1    the sweep step waits for a held  one per
with fewer idle slots than the       frame, and the bank is not armed owed step
steps take, sweep running            while it waits                   (Age and
                                                                      sweep)
==================================== ================================ ===========

A flow takes one slot of a lane in a shard when it is outbound or inbound,
or a hairpin whose two words (or two filter sets) lie in different shards,
and both slots when a hairpin's two words (or two filter sets) lie in that
shard. A write to a word that the lookups do not read is, for example, a -1
or a table word for another mapping in that shard. A lane is full when
every slot of that lane goes to that shard and is issued. Five or fewer
flows in turn never fill either lane, since a flow's operation or lookup
that follows its issued one within five frames repeats it. A count change ends the repeats at its word's
index, so a run of count changes of a word whose index both lookups of a
flow read keeps lane 0 full.

Up to five flows of any kind and placement in turn are therefore accepted
at one descriptor every two cycles, with the sweep running and with -1s and
new remotes of other mappings in their shard. A run of new remotes of one
mapping faster than one every four cycles can reach the hold of Timing when
both lookups of its flow read the changed word's index, and six or more
flows in turn whose operations all land in one shard reach the holds of
Timing. Six hairpin pairs in turn in one shard, for example, run at 2.496
cycles per descriptor at ``SWEEP_INTERVAL`` 8, with one frame in five held
for the sweep, and at 2.020 with the sweep stopped and a new remote every
100 frames, with one frame held for each new remote.

Engine schedule
~~~~~~~~~~~~~~~

Frames are two cycles long and start when ``desc_ready`` can be high. The
table gives the cycle of each step of a descriptor accepted in cycle ``a``.
Slot A of lane 0 falls on the first cycle of a frame and slot A of lane 1 on
the second.

====== ===================================================================
cycle  step
====== ===================================================================
a      handshake on ``desc_*``
a+1    intake register, key hash, pool check, kind
a+2    lane 0 slot A issued: forward lookup of an outbound or hairpin
a+3    lane 0 slot B issued: reverse lookup of an inbound or hairpin
a+12   slot A response leaves shard 7; filter hash and insert decision
a+13   lane 1 slot A issued: insert
a+13   slot B response leaves shard 7; filter hash of the compare
a+14   lane 1 slot B issued: compare of an inbound or hairpin
a+23   lane 1 slot A response
a+24   lane 1 slot B response; outcome; count update of a new remote issued
       on lane 0
a+25   output register beside the context store
a+26   verdict or punt register
====== ===================================================================

A repeat (Lane 1) leaves its slot empty in cycle ``a+13`` or ``a+14``, and
its response is formed in the cycle before it reaches the tail, from the
tail response ``2k`` cycles before its own for a repeat of ``k`` frames. A repeat (Lane 0) leaves its slot
empty in cycle ``a+2`` or ``a+3``, and its response is formed in cycle
``a+11`` or ``a+12`` from the tail response ``2k`` cycles before its own.

The windows in Remote count and limit follow from this table. An insert's
result is known to the engine in cycle ``a+23`` and its count update reaches
lookups issued from cycle ``a+24`` on. Eviction count updates take the
lane 0 count-update fields that no descriptor uses and the lane 1 ones.

Lane 0 slot A of a frame belongs to the descriptor accepted in it, whatever
its kind, and slot B only to a descriptor with a reverse lookup (inbound or
hairpin). Table beats and echo probes take the other slots: both slots of a
frame without a descriptor, and slot B of an outbound descriptor's frame.
Under inbound or hairpin traffic at full rate no slot is free, and a table
write or probe waits until intake is held for it after 64 frames (Timing).
Under outbound traffic it takes slot B of the next frames.
