r32: engine on the five-frame repeat window; roots and gates firm in the tree builder; the send words' place
==============================================================================================================

The engine on the RTL of ``f66d217``: the repeat window of five frames with
the compare rule (``e637820``), the output store's read select in four
copies (``19a5ceb``), and the tree stage with the drivers of the tree roots
firm while the tree builder runs (``f66d217``). The shard is r26's layout,
rebuilt from an empty build on this machine with the same figures (6_eco:
setup +1.8 ps at SS, hold +9.9 ps at FF, 0 routing violations), and its
sign-off run with ``--record`` gives SIGNOFF PASS, 27 checks. The run was
made by ``make engine-gds`` in a checkout of that commit. Slack is at SS
with 5% derates, the SRAM derates by corner and 25 ps uncertainty.

Placement
---------

Synthesis gives 45,010 cells (r31: 43,166), 7.8% SLVT::

    engine cells    67654, taps and endcaps included
    hub cell area   8529.3 um2 of 13319.0 um2 of rows, utilization 64.0%
    worst slack     -47.2 ps
    total negative  -84.2 ps

Before repair the worst endpoint was ``u_join.hazard_b[2]`` (-379.2 ps,
1,702 endpoints), from the longer window; repair brought the join inside
the cycle. The worst path left runs from a select copy through two BUFx2
(the chain of r31 had four) and then four BUFx16f wire repeaters (370 ps)
into ``verdict_send_word[97]``::

    u_output_store.select_copies[3].copy[23]_reg/QN      108.1  108.1
    _40014_/Y (BUFx2_ASAP7_75t_SL)                        90.5  198.6
    _40015_/Y (BUFx2_ASAP7_75t_SL)                        59.2  257.7
    _40629_/Y (AND4x2_ASAP7_75t_SL)                       49.0  366.5
    wire19061/Y .. wire19058/Y (4 x BUFx16f)             370.2  736.7
    u_output_store.verdict_send_word[97]_reg/D                  831.5
    slack                                                       -47.2

Of the 128 verdict send words, 115 stand in the hub beside the store's
entries (mean (13.1, 135.7) um), one at x = 100 to 150 um and 12 beside the
verdict station at x = 390 um: the placer pulled them towards the station's
registers that they feed.

Clock tree
----------

With the 115 drivers of the tree roots firm, the tree builder cloned and
moved nothing::

    clock: 115 roots and gates held in place for the tree builder
    clock: group hub, 1443 leaves (0 nets of registers and clock cells left as built),
           2059 delay cells, registers 752.5 to 1067.7 ps at SS against 776.6
    clock: shard pins at 399.3 ps, shard insertion 177.5 ps at SS

The late registers are the 128 send words, every one at 1019.7 to 1073.3 ps,
since the send gate's tree reaches from the store to the station. The tree
stage before repair then read::

    4_cts_tree slow: setup wns -214.3 tns -54980.2, hold wns -326.3 tns -127470.9
    4_cts_tree fast: setup wns 52.2 tns 0.0, hold wns -280.4 tns -154011.9

Setup repair stopped at -105.8 ps (``verdict_data[47]`` of the station,
behind the late send words) with 1,456 endpoints, and hold repair found
11,387 endpoints and stood at -234.5 ps on ``verdict_send_word[33]/SI``
after 9,780 iterations, when the run was stopped. No global route,
detailed route, ECO pass or sign-off run was made on r32.

Fix, run r32b
-------------

The send words go to the hub's east edge at the row channel before global
placement and stay there through it (``place.tcl``, Verdict send words),
so that the store's multiplexer is placed beside them and their gate's
tree stays in the hub. Run r32b took the same netlist and floorplan from
placement, with the registers in the rows that cross the hub's edge::

    send words: 128 registers in 32 rows at the hub's edge
    engine cells    67394, taps and endcaps included
    hub cell area   8480.1 um2 of 13319.0 um2 of rows, utilization 63.7%
    worst slack     -13.9 ps
    total negative  -38.9 ps

Its tree still had late registers::

    clock: group hub, 1459 leaves (0 nets of registers and clock cells left as built),
           2080 delay cells, registers 737.8 to 955.2 ps at SS against 761.9
    4_cts_tree slow: setup wns -154.3 tns -63692.2, hold wns -218.1 tns -96123.8
    4_cts_tree fast: setup wns 93.4 tns 0.0, hold wns -144.0 tns -113359.6

The latest 16 were send words that legalization had put in the strip north
of the B row (y = 435 um, 953.8 to 960.9 ps), since only the rows that
cross the hub's edge were taken and few of them lie near the channel; the
next were send words at the channel (920 to 927 ps). The rows now include
the hub's own rows up to its edge (``0eb684b``); on r32b's floorplan the
128 registers then take 32 rows within 4.3 um of the channel. r32b was
stopped during the tree stage's repair, and that placement has not been
run again on this netlist.

======================================= =========== =========== ===========
figure                                  r31         r32         r32b
======================================= =========== =========== ===========
engine cells, synthesis                 43,166      45,010      45,010
placement WNS                           -48.9 ps    -47.2 ps    -13.9 ps
clones made by the tree builder         2           0           0
hub registers at SS, after the tree     656.8 to    752.5 to    737.8 to
                                        905.7 ps    1067.7 ps   955.2 ps
tree stage before repair, SS setup      \-          -214.3 ps   -154.3 ps
tree stage before repair, SS hold       \-          -326.3 ps   -218.1 ps
======================================= =========== =========== ===========
