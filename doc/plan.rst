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
                             writes, echo probes, sweep flags, write-queue mirror
engine    join               filter hash, insert decision from the tracker window
engine    context store      32 descriptors in flight or waiting at an output
engine    verdict and punt   header rewrite, checksum adjustment, output stages
engine    register block     AXI4-Lite port on ``axi_clk``, registers on ``clk``
shard     stations           one request and one response register per lane
shard     mapping bank       two ways of 256x128, key compare, parity, count
                             read-modify-write, table staging
shard     filter bank        four ways of 256x64 with SEC-DED, compare, insert,
                             age refresh, sweep
shard     write queues       sixteen entries per bank, drained in idle cycles,
                             forwarded to every read
========= ================== ==================================================

SRAMs, clock gates and the reset pipeline sit behind wrappers
(``adf_sram_256x128``, ``adf_sram_256x64``, ``adf_clock_gate``,
``adf_reset_pipe``).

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
has a buffer of two words at its pins, and the context store sends a word
only against a free place, counted from transfers that the port reports a
cycle late. With the output register in between, a place comes back three
cycles after its word was sent, so a port moves at most two words in three
cycles, which is more than the one descriptor in two cycles that arrives.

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
a second insert of one remote can only find the first. An insert that only
in-flight inserts stand in the way of is deferred: the descriptor punts with
its own code and the next packet to that remote tries again. The window has
one entry per frame and cannot overflow, so the tracker never holds intake.

Count updates ride beside every lane 0 slot and never take a slot. The
shard queues a count update as a read-modify-write and forwards its pending
delta to every later lookup of the word, so a lookup issued after the update
sees it even before it is written.

Write queues and the mirror
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No bank ever arbitrates. Lookups and compares use the cycle in which they
arrive, and writes wait in the bank's queue until a cycle with no request for
that bank. The engine reserves queue entries for the writes it causes (table
writes, count updates and allowed inserts), at most four per bank, and frees
them when the drained bitmap of a response shows the write done, at most
twelve per bank. The shard adds its own optional writes (age refreshes and
corrected write-backs) only while fewer than four entries wait, so a queue of
sixteen never overflows. A +1 holds its entry for about 14 frames, from the
insert decision until its drain shows at the tail, so a burst of new remotes
whose mappings share one shard needs up to a dozen entries; the first design
with four of eight deferred inserts in ordinary bench traffic. With the hash
spreading flows over eight shards each bank is idle in about seven cycles of
eight. One flow whose operations all land in one shard can keep a bank busy
in every cycle, so the engine holds one frame with empty slots when a bank
with a reserved write has had no idle cycle for 16 frames, which the lane
models showed to be needed.

In the mapping bank the queue holds count changes, table-write markers and
invalidations in order, 26 bits each, with the table words in a store of their
own. The newest queued change of a word carries the running sum of its
group, so a lookup adds one value instead of summing every change.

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

In the ``shift`` mode every clock runs at 10 ns with ``scan_en`` high. Each
shard has four chains and the engine four on ``clk`` and one on ``axi_clk``,
so no chain changes clock.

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
south edge next to its inner corner, the nearest point of the notch to the
hub, because ``verdict_ready`` acts on the verdict port's registers in the
hub in its own cycle. With those registers at the pins instead, the port's
other wires to the hub (``block`` and ``taken``) crossed the die in one
cycle and missed by up to 611.6 ps after the tree (run r12). The hub is 32 um wide rather than the 20 um first planned,
because the engine netlist has about 28,700 cells against the 16,000 of the
plan. At 20 um its rows would be 78% full before repair.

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
notch edge at the channel's top    1.5 x 2 x (4.3 + 208.4 + 12.0) = 674.3 um
die                                674.4 x 449.8 um (the widest of the four, on
                                   the site grid)
notch                              269.6 x 224.9 um
area of the L                      242,700 um2
================================== ================================================

The notch's south edge is half the die height, and it must not cut the row
channel (y 212.8 to 224.7 um), since the A4 to B2 hop runs west under the
notch. With the die sized by the north row alone (657.5 x 438.5 um) the edge
stood at 219.2 um, 6.5 um of channel was left under the notch, and the
engine's global route overflowed there by 52,854 edges (run r11). The fourth
figure puts the edge at 224.9 um, which leaves a strip of 40.6 um east of A4,
16.4 um between B2 and the notch and 16.6 um north of the B row. On this
outline the engine's global route clears its overflow in 18 rounds (run
r12).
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
Uncertainty is 25 ps for setup and 10 ps for hold, with 5% derates, and 10%
on the SRAMs, whose only view is typical. The engine's port budgets are the
specification's. The shard's budgets are derived in the budgets document from
the A4 to B2 hop and a 12 um hop, and one budget serves all eight placements.
Flat timing with both levels' parasitics judges the inter-shard paths.
