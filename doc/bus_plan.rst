Bus plan
========

Two lanes leave the hub's issue registers, pass the eight shards in chain
order (A0 to A4 along the south row, round the notch's inner corner into B2,
then B1 and B0 along the north row) and come back into the hub. Lane 0 is a
request of 96 bits and a response of 160 bits, lane 1 a request of 110 bits
and a response of 160 bits, so every hop between two shards carries 526
wires. The layouts recorded below have a lane 1 request of 96 bits, 512
wires a hop. Every segment runs from a register to a register
within one cycle. A shard's request and response stations drive its output
pins, and the next shard takes the request from its input pins straight into
its SRAMs and merges the response into its own station, so no hop has a
station of its own. The cycle that was kept for one on the longest hop went to the
verdict wire instead (the plan, Network and cycle budget).

Besides the chain, three port wires belong to the plan: the descriptor pins
on the west edge to the intake, the hub's verdict output register to the
verdict station at the notch's inner corner, and the punt output register to
the punt station in the south-west corner.

Layers and places
-----------------

The shards route on M1 to M5, so the engine may only use M6 and M7 over
them. In the hub and in the channels the engine's logic takes M2 to M5, and
the shard buses cross the 12 um gaps on M4, the layer of the shard pins.
The pins of a shard's bus sit on every second M4 track within about 50 um of
the row channel, inputs on the shard's west edge and outputs on its east
edge. The north row is turned by 180 degrees, so B2, B1 and B0 have their
inputs on the east edge and their outputs on the west edge, and both rows
face the channel with their pins.

=============== ================================= =================================
place           x (um)                            y (um)
=============== ================================= =================================
hub             0 to 32.0                         4.3 to 451.4
south row       A0 32.0 to 143.0, then every      4.3 to 212.8
                122.7 um to A4 522.7 to 633.7
north row       B0, B1, B2 over A0, A1, A2        224.7 to 433.2
row channel     32.0 to 677.4                     212.8 to 224.7
strip east of   633.7 to 677.4                    4.3 to 212.8
A4
strip between   388.4 to 405.3                    224.7 to 451.4
B2 and notch
notch           405.3 to 677.4                    225.7 to 451.4
=============== ================================= =================================

The row channel is 11.976 um wide, and its M6 grid has 187 tracks inside
it (0.064 um pitch). Under the notch it must carry the 512 wires of the A4
to B2 hop, which then turn north into the strip between B2 and the notch,
to B2's bus pins on its east edge (y 225.3 to 275.9 um). The verdict pins
stand on the notch's west edge 6 um north of those (y 281.9 to 300.0 um),
with the verdict station's region in the strip beside them. When pins and
station stood in the row channel under the notch (run r23), global route
left 8,530 edges over in that corner; with them in the strip, global route
of the placement of run r24 ends with none.

Segments
--------

The planned route of every segment, from the plan and the flow scripts
(``pins.tcl``, ``place.tcl``, ``route.tcl`` and ``hop.tcl`` under
``flow/adf_engine``). No shard has feedthrough pins, so no segment passes
through a shard. A segment may only pass over one on M6 and M7, and the
routed figures give that length as its feedthrough.

================ ==== ================================================ ====================
segment          bits planned route                                    planned repeaters
================ ==== ================================================ ====================
hub to A0        512  hub, M2 to M5, from the issue registers to A0's  as repair needs
                      west edge (x 32.1 um)
A0 to A1 ...     512  M4 straight across the 12 um gap, one track a    none
A3 to A4,             bit, pins on every second M4 track of the band
B2 to B1,             y 163.2 to 212.2 um (south row) or 225.3 to
B1 to B0              274.3 um (north row)
A4 to B2         512  east from A4's east edge (x 633.6 um) into the   two BUFx12f (LVT)
                      strip east of A4, north into the row channel,    a bit, the first
                      west along the channel under the notch on M6     3 um past A4's pin,
                      and M7, north at the inner corner into the       the second half way
                      strip between B2 and the notch, to B2's pins
                      (x 388.4 um, y 225.3 to 275.9 um), south of the
                      verdict station region, about 330 um
B0 to hub        512  from B0's west edge (x 32.1 um) into the hub,    as repair needs
                      M2 to M5
descriptor wire  130  west pins on M4 (y 208 to 221 um), centred on    one port buffer
                      the row channel, to the intake registers beside  a pin
                      them in the hub
verdict wire     129  hub output register to the station region in     as repair needs
                      the strip between B2 and the notch beside the
                      verdict pins (y 281.9 to 300.0 um), about
                      450 um, over the shards on M6 and M7 only
punt wire        129  hub output register to the punt station under    where the store's
                      the punt pins (x 15 to 33 um), south-west        place makes the
                      corner                                           wire long
================ ==== ================================================ ====================

The verdict and punt wires carry a word of 128 bits and its valid bit. The
descriptor wire's 130 bits are ``desc_valid``, the 128 of ``desc_data`` and
``desc_ready``. The station's
``taken`` report and the core reset also cross the verdict wire's distance
(the plan, Wires and placement), but they are not bus segments and the
script does not list them.

Stations
--------

================ ============================================ ============================================
segment          from                                         to
================ ============================================ ============================================
hub to A0        issue registers (``lane0_issue``,            A0's SRAM inputs and response station
                 ``lane1_issue``) and one flag
                 (``u_sequencer.notice_block``) in the hub
shard to shard   the sending shard's request and response     the receiving shard's SRAM inputs and
                 stations, one register a lane each           response station
B0 to hub        B0's response station                        the hub's logic that reads the tail's
                                                              response directly, the sequencer's
                                                              ``notice_entry`` and the ``late_stage``
                                                              registers
descriptor wire  ``desc_data``, ``desc_valid`` pins, and      intake registers (``intake_context``) in
                 ``desc_ready_reg`` back to its pin           the hub beside the pins
verdict wire     ``u_output_store.verdict_send_word`` and     ``u_verdict_station``: buffer words, the
                 ``verdict_send_valid`` in the hub            ``verdict_data`` multiplexers, gate enables
                                                              and flags, in its region of the strip
punt wire        ``punt_send_word``, ``punt_send_valid`` in   ``u_punt_station``, same registers
                 the hub (synthesis drops the store's prefix)
================ ============================================ ============================================

Measured at placement
---------------------

The figures below were read by ``flow/metrics/bus_plan.tcl`` from run r23's
clocked database (``4_cts``: placed, tree built, hold repaired, not routed).
Bits are the starts that reach the far end. Tied bits are A0's inputs that
the hub drives from tie cells, and open bits are B0's outputs that nothing
in the hub reads. The count is of connections, so a bit that the shard
drives from a constant is wired and buffered like the others, and flat
timing finds no path through it. The path length runs from pin to pin
through every repeater's centre, and the spacing is that length over the
stages.

================ ==== ======== ============================================ ====== =======
segment          bits tied or  repeaters, where they stand                  path   spacing
                      open                                                  (um)   (um)
================ ==== ======== ============================================ ====== =======
hub to A0        182  330      285 (INVx1 125, BUFx12f 80, INVx2 53,        88.3   34.4
                               others 27), all in the hub
A0 to A1 ...     512  0        none                                         11.9   11.9
B1 to B0
A4 to B2         512  0        1,091 BUFx16f, 1,014 in the row channel,     308.6  98.6
                               67 east of A4, 10 elsewhere
B0 to hub        126  386      95 (BUFx16f 46, BUFx2 21, INVx1 10, others   154.5  64.8
                               18), all in the hub
descriptor wire  126  4        377 (BUFx2 port buffers 126, HB4xp67 hold    25.6   6.4
                               buffers 250, INVx1 1), all in the hub
verdict wire     129  0        547 (BUFx16f 416, INVx1 129 behind the       444.4  90.9
                               registers' QN, BUFx6f 2), 433 in the row
                               channel, 75 in the gaps A0-A1 and A1-A2,
                               32 in the hub, 7 east of B2
punt wire        129  0        291 (INVx1 129, BUFx12f 123, HB4xp67 36,     105.9  37.8
                               others 3), all in the hub
================ ==== ======== ============================================ ====== =======

Every 12 um hop has all 512 bits, with its pins exactly opposite each other
(142.9 to 154.8 um between A0 and A1). A4 to B2 has about two repeaters a
bit as planned, but of BUFx16f rather than BUFx12f, and its mean path of
308.6 um is below the 330 um the budget assumed.

Some ends do not stand where the plan puts them. The hub register
``verdict_send_valid`` stands in the row channel at x 281.6 um. Of the 135
unnamed cells of the verdict station that the wire reaches (its
multiplexers and enables), 31 stand between x 368.3 and 396.7 um, west of
its named registers. The placement script gives only the verdict station a
region, so the punt station's cells are where the placer put them, in the
hub's south-west corner (x 10.8 to 29.5 um, y 6.1 to 34.2 um) beside the
punt pins, and above the south strip rather than in it.

Routed figures and slack
------------------------

``make bus-plan`` on run r24's routed engine (``6_final``, before its
ECO) with the functional flat timing tables of the same database and the
signed shard (r22, ``6_eco3``). Lengths are the routed centre lines of the
segment's nets, summed over its bits. Slack is in ps, the worst end of the
segment, setup and hold at SS and FF.

================ ==== ============================= ====== ========================= ============== ======= ====== ====== ======
segment          bits repeaters                     path   longest layers (um)       over shards    setup   hold   setup  hold
                                                    (um)                                            SS      SS     FF     FF
================ ==== ============================= ====== ========================= ============== ======= ====== ====== ======
hub to A0        182  323 (INVx1 133, BUFx12f 98,   84.6   M3 6,192, M5 5,809,       B0 247 um      -45.8   +81.8  +249.5 +42.1
                      others 92)                           M7 2,832
A0 to A1         512  none                          11.9   M4 5,935                  none           +216.8  +89.5  +409.2 +36.4
A1 to A2         512  none                          11.9   M4 5,957                  none           +224.4  +63.3  +402.9 +31.1
A2 to A3         512  none                          11.9   M4 5,392, M2 604          none           +228.2  +80.1  +421.0 +27.2
A3 to A4         512  none                          11.9   M4 5,924                  none           +260.2  +59.8  +431.9 +23.1
A4 to B2         512  1,097 BUFx16f                 308.6  M4 49,846, M2 48,069,     A3 508 um      -13.8   +262.4 +254.2 +159.8
                                                           M6 33,405
B2 to B1         512  none                          11.9   M4 5,931                  none           +203.2  +82.3  +398.3 +33.4
B1 to B0         512  none                          11.9   M4 5,942                  none           +251.0  +54.7  +424.2 +22.0
B0 to hub        126  125 (BUFx16f 46, HB4xp67 24,  156.8  M5 5,547, M3 5,511,       A0 79 um       +1.1    -8.1   +265.7 -20.2
                      others 55)                           M7 2,336
descriptor wire  126  378 (HB4xp67 249, BUFx2 126,  21.7   M3 1,050, M4 882          none           +71.5   +59.4  +299.7 -8.5
                      others 3)
verdict wire     129  559 (BUFx16f 428, INVx1 129,  459.4  M6 26,708, M2 17,350,     B2 12,324 um,  +41.7   +142.3 +300.6 +77.0
                      others 2)                            M3 9,454                  B1 4,554 um
punt wire        129  358 (INVx1 129, BUFx12f 122,  181.1  M5 12,878, M3 6,994,      B0 47 um,      +287.4  +105.9 +503.7 +38.6
                      others 107)                          M7 3,732                  A0 37 um
================ ==== ============================= ====== ========================= ============== ======= ====== ====== ======

Every 12 um hop runs straight across its gap on M4 and meets setup and
hold with room at both corners. The misses are the A4 to B2 hop at SS (4
of 752 ends), hub to A0 at SS (95 of 582 ends), B0 to hub hold (4 ends at
SS, 27 at FF) and the descriptor wire's hold at FF (29 of 126 ends). The
verdict wire runs over B2 and B1 on M6, as the station now stands in the
strip north of B2's pins. "Over shards" is the wire that passes over a
shard that is not one of the segment's ends, which the table of the
script calls feedthrough. No segment passes through a shard.

Running the check
-----------------

``make bus-plan`` runs the script in OpenROAD on ``6_final.odb`` and reads
``flat_timing_func_slow.txt`` (SS) and ``flat_timing_func_fast.txt`` (FF)
from ``build/metrics/flat``, which ``make metrics`` or ``make flat-timing``
write. It writes ``build/metrics/adf_engine/bus_plan.txt``. Flat timing
names each hop by the shards (or the hub) where its paths start and end,
and it times the three port wires from the descriptor pins, and from each
port's send registers to its station's cells.

A segment fails with a MISS row when it has no bit, when any net on its
paths has no routed wire, or when a table, its title or the segment's setup
or hold row is missing or cannot be read (``no timed path``, for example).
Slack itself is only reported here, since flat timing judges it. On r23's
placed database the script fails, as it must, on all twelve segments for
want of routed wires, and on r24's routed database it passes. The test inputs and their expected lines are listed
with the other metric cases under ``tests/cases/metrics``.
