r33: both levels on the RTL with every mend; the shard's SRAM inputs, the hub's fill and the outline
======================================================================================================

Both levels on the RTL of ``a9bd9bf``: shards that owe every sweep flag,
report each step and void a stale word's queued write, two eviction
notices and two count changes a cycle (lane 1 request 110 bits), the
five-frame repeat window with its compare rule, and the reservation rule
under which only the newest entry gives way (the age rule between the two
decrement queues' heads, ``4b9921f``, came later); the flow of ``0eb684b`` (roots
and gates firm in the tree builder, send words at the hub's edge). The
shard ran again on ``c345eb4`` (r33b), whose filter bank clears a voided
entry where it is stored. Both were made by ``make`` in checkouts of those
commits, with the thread counts pinned in the makefiles. Slack is at SS with
5% derates, the SRAM derates by corner and 25 ps uncertainty. The run had
not finished when this was written; the stages reached are below.

Shard
-----

Synthesis gives 40,176 cells (r26: 39,279), and at 52% the outline grows
from 111.0 x 208.4 um to 111.0 x 210.6 um. The 526 bus pins an edge reach
50.5 um below the north edge (the floorplan check now allows 52 um).

======================================= =========== =========== ===========
stage                                   r26         r33         r33b
======================================= =========== =========== ===========
synthesis cells                         39,279      40,176      40,076
placement WNS                           -10.9 ps    -45.9 ps    -85.6 ps
tree stage WNS, SS                      -22.3 ps    -45.0 ps    -90.5 ps
global route WNS, SS                    \-          -70.9 ps    (running)
routed WNS, SS                          -2.4 ps     -71.4 ps    \-
after the ECO pass, SS                  +1.8 ps     -76.0 ps    \-
hold after the ECO pass, FF             +9.9 ps     +9.7 ps     \-
routing violations                      0           0           \-
======================================= =========== =========== ===========

In r33 the worst endpoints are the filter ways' SRAM inputs, every one an
address, write enable or write data pin::

    req_in_lane1[1] (in)                                 330.0 external
    input118/Y .. _49160_/Y (at_hop decode)              153.1
    place14754/Y, rebuffer19757/Y .. rebuffer19243/Y      84.1
    _49181_/Y (AND2), _50104_/Y (AO21)                    55.2
    place12269/Y (BUFx16f) into 40.4 fF                   25.2
    filter_bank.ways[0].sram.macro/addr_in[1]             86.0 wire, 195 ps slew
    slack                                                -71.4

    filter_bank.voided[5]_reg/QN, fanout 34 through two buffers
    .. filter_bank.ways[0].sram.macro/wd_in[10]          slack -58.5

The second kind is the voided flags of the write queue, masked into the
head word that the SRAMs write; ``c345eb4`` clears a voided entry's word
where it is stored instead. r33b, on that RTL, placed at -85.6 ps with the
same kind of path first: ``req_in_lane1[2]`` with 25.4 fF on the pin's own
net (62.3 ps before the input buffer), the hop decode and 107.4 ps of wire
repeater into ``addr_in[7]``. r26 placed at -10.9 ps and routed at -2.4 ps;
with about 900 more cells in the shard these paths depend on where the
placer puts the decode and its buffers, which moved them by 40 ps between
two runs of nearly the same netlist.

Engine
------

Synthesis gives 46,612 cells (r32: 45,010), 8.0% SLVT. The taller shard
moves the notch's south edge from 225.72 to 230.85 um (the next step of the
5.13 um grid that rows and routing tiles share), and with the 3:2 aspect the
die grows to 692.9 x 461.7 um, 319,925 um2, over the specification's
308,000 um2 bounding box::

    die             692.928 x  461.700 um
    notch          x  415.530 to  692.928, y  230.850 to  461.700 um
    shard           111.024 x  210.600 um

Placement::

    send words: 128 registers in 32 rows at the hub's edge, 0.0 to 4.3 um from the channel
    engine cells    70556, taps and endcaps included
    hub cell area   8767.0 um2 of 13627.3 um2 of rows, utilization 64.3%
    worst slack     -262.7 ps
    total negative  -7231.2 ps

Before repair the worst endpoint was ``u_sequencer.evict_slot[23]``
(-470.7 ps, 2,477 endpoints), in the second decrement queue. After repair
the worst paths run from the lane 0 repeat's distance line to its answer
registers through wire repeaters outside the hub::

    u_sequencer.distance_line[27]_reg/QN                  63.2 at (17.9, 288.6) mean
    _67606_, _67607_ (BUFx2), load_slew21235 (23.3, 362.9)
    wire21234, _67608_, wire21207 (91.6, 439.6)           north strip
    wire21206 (145.3, 341.6)                              gap of B0 and B1
    wire23817, wire21181 (92.1, 224.4)                    row channel
    _68142_/Y (OA211), u_sequencer.answer[61]_reg/D       1054.5
    slack                                                 -262.7

The lane 0 tail history, 666 registers for the nine cycles of the
five-frame window, reaches x = 207.6 um, out of the 32 um hub into the
strips and gaps, with the hub's rows at 64.3%.

Clock tree and global route
---------------------------

With the send words in the hub rows at the channel, the tree has no late
group: the hub's registers stand within 35 ps of their mean, with 624
delay cells where r32 needed 2,059, and no clone::

    clock: 127 roots and gates held in place for the tree builder
    clock: group hub, 1608 leaves (1 nets of registers and clock cells left as built),
           624 delay cells, registers 805.5 to 864.1 ps at SS against 828.9
    clock: hub registers 881.5 ps at SS, -3.1 ps from the latest
    4_cts_tree slow: setup wns -324.6 tns -106439.5, hold wns -96.4 tns -78518.8
    4_cts_tree fast: setup wns 18.2 tns 0.0, hold wns -123.0 tns -120495.6
    hold buffers: 10531
    4_cts slow: setup wns -111.8 tns -43480.3, hold wns -29.2 tns -149.0
    4_cts fast: setup wns 127.8 tns 0.0, hold wns -76.7 tns -6553.2

Global route left 0 edges over (10.1% of the resources used) and read, before
its repair::

    5_1_grt slow: setup wns -148.0 tns -65191.9, hold wns -20.8 tns -507.8
    5_1_grt fast: setup wns 66.9 tns 0.0, hold wns -55.3 tns -4864.6

The run was stopped during that repair, for r33c below.

Hub strip, run r33c
-------------------

The same netlist and shard views, with the hub strip 36 um wide (35.856 um
on the origin grid, ``b074580``), placed at::

    hub strip        35.856 um
    strip east of A4 55.296 um, between B2 and the notch 23.274 um
    engine cells    70370, taps and endcaps included
    hub cell area   8845.2 um2 of 15420.3 um2 of rows, utilization 57.4%
    worst slack     -26.6 ps
    total negative  -96.1 ps

Its tree and the tree stage's repair read::

    clock: group hub, 1489 leaves (0 nets of registers and clock cells left as built),
           2931 delay cells, registers 853.6 to 897.1 ps at SS against 876.9
    4_cts_tree slow: setup wns -183.7 tns -51862.6, hold wns -105.6 tns -110770.7
    4_cts_tree fast: setup wns 94.0 tns 0.0, hold wns -85.4 tns -118121.5
    hold buffers: 10799
    4_cts slow: setup wns -111.7 tns -19993.6, hold wns -50.5 tns -89.6
    4_cts fast: setup wns 107.8 tns 0.0, hold wns -44.2 tns -2625.1

The worst endpoints are the engine's scan-out flops of shard 4 at the
south edge's scan pins (-111.7 ps: 469.7 ps from the shard's clock pin to
its ``scan_out[0]`` in the view, then 520 ps of repeated wire), as in r31,
then the join's ``joined[85]`` into ``late_stage[101]`` (-103.1 ps).
Global route, 0 edges over, read before its repair::

    5_1_grt slow: setup wns -125.8 tns -31020.8, hold wns -47.4 tns -66.3
    5_1_grt fast: setup wns 114.4 tns 0.0, hold wns -41.3 tns -2383.4

and r33c was stopped during that repair, at the landing.

Not run
-------

No detailed route, ECO pass, sign-off run or own check was made on r33.
Left for the next run: the shard's pin-to-SRAM paths (the hop decode at
the pins), and the outline (a shard no taller than 209.4 um keeps the
notch at 225.72 um).
