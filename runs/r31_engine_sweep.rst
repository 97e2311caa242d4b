r31: engine on the owed-step sweep and the reservation rule; the tree builder's clones
======================================================================================

The engine on the RTL of ``72918b1``: sweep holds planned from the steps
owed (``9e3776c``), reservations that count one unit of the count
(``4972afc``), the output store's registered read select (``1ec34bb``) and
the held list's own way and generation comparator (``306bcd7``), with the
global-route repairs at 40 ps of setup margin (``880d82a``). The shard is
r26's (``6_eco``), unchanged. The run was made by ``make engine-gds`` in a
checkout of ``72918b1`` with the flow fixes below picked onto it, and was
stopped at the landing, so it has no ECO pass, no sign-off run and no own
checks. Slack is at SS with 5% derates, the SRAM derates by corner and
25 ps uncertainty.

Synthesis and placement
-----------------------

Synthesis gives 43,166 cells (r29: 42,497), 7.7% SLVT. Global placement
reverted once at overflow 0.151 (GPL-0324, as in earlier runs)::

    engine cells    65809, taps and endcaps included
    hub cell area   8195.4 um2 of 13319.0 um2 of rows, utilization 61.5%
    worst slack     -48.9 ps
    total negative  -306.7 ps

Thirteen endpoints fail, eleven of them verdict send words and two shard
scan-out flops. The worst runs from ``u_output_store.read_select[24]``
through a serial chain of four BUFx2, each with fanout 10 (298 ps), an
OA22 and an AND5 of the select, and six BUFx12f wire repeaters (320 ps) to
``verdict_send_word[122]``. The send registers stand at (58.7, 200.5) um
on average, between the store's entries (13.2, 142.4) and the verdict
station (394.5, 291.0), so the select's fanout and the wire to the register
share the cycle. The placement target of -42 ps is missed by 6.9 ps
(r29: -14.1 ps, with ``select_punt`` as the start).

Clock tree
----------

The first tree stage read -478.6 ps (TNS -28.7 ns) at ``4_cts``, and the
run was stopped at global route::

    4_cts slow: setup wns -478.6 tns -28681.4, hold wns 9.6 tns 0.0
    clone_1_u_output_store.verdict_send_gate.gate/ENA  926.33 1404.90 -478.57 (VIOLATED)
    Clock clk   702.41 source latency final_stage[36]_reg/CLK ^
               -194.50 target latency clone_1_u_output_store.verdict_send_gate.gate/CLK ^

The tree builder now splits a root's register sinks from its clock gate
sinks onto a clone of the root (``clone_1_clk_hub_root``), where r29's
build put a buffer below the root (``clkbuf_regs_1_``), and it cloned the
verdict send gate for 12 of its 128 registers. The clone took its clock
high in the tree, 450 ps before the hub's registers. A trial of the tree
command alone on the placed database gave the same two clones. Marking the
gates and roots as not to be touched stops the tree builder
(``ODB-0370``, it must reconnect the gates' clock pins).

Fixes, each run from the stage it changes:

======================================= ==========================================
change                                  result
======================================= ==========================================
clones' sinks moved to the original's   the gate's own net took the 12 registers,
net, clones removed (``bc3d3d1``)       78.1 fF and 427 ps of slew on an ICGx1, and
                                        all 128 send registers 600 ps late
clock gates moved to the centre of      108 gates moved; placement as before,
their registers after global placement  -48.9 ps
(``edad69c``)
a cloned gate clocked from the          hub registers 628.9 to 1007.6 ps at SS
original's clock net, a cloned buffer   against 652.7 ps (r29: 649.7 to 711.9
removed (``2344c0b``)                   against 675.1); ``4_cts_tree`` -450.1 ps,
                                        hold -265.8 ps at SS
gates left where the placer puts them   placement and tree run again (below)
(``e053d67``, the move reverted)
======================================= ==========================================

With the gates moved, the verdict send gate's clock pin stood at the end of
a long wire from the hub's leaf buffer that the placement had already
repaired with two buffers (``max_length22564``, ``wire22563`` into 61.6
fF), so the gate took 310.5 ps and its 116 registers were clocked 320 ps
after the hub's::

    clkbuf_leaf_19_clk_hub_root/Y (BUFx8_ASAP7_75t_L)     116.7 1437.5
    max_length22564/Y (BUFx12f_ASAP7_75t_SL)                19.3 1456.8
    wire22563/Y (BUFx6f_ASAP7_75t_SL)          61.6 fF      47.1 1503.8
    u_output_store.verdict_send_gate.gate/GCLK (ICGx1)     310.5 1814.3

The move is taken out again, and the clones' handling of ``2344c0b``
stays.

Placement and tree again, gates where the placer puts them, with the
clones' handling of ``2344c0b``: placement -48.9 ps, TNS -0.31 ns, the same
13 endpoints as the first; the tree::

    clock: clone clone_1_u_output_store.verdict_send_gate.gate clocked from net22566
    clock: clone clone_1_clk_hub_root, 0 sinks back to clk_hub_root
    clock: group hub, 1390 leaves (0 nets of registers and clock cells left as built),
           1443 delay cells, registers 656.8 to 905.7 ps at SS against 680.6

The late registers are still the verdict send words, about 280 ps after
the hub's median, and the clone's 12 registers about 520 ps after it, since
the clone drives them with no tree of its own and the gate's clock net
carries the placement's repair buffers.

The tree stage's repair then read::

    hold buffers: 9356
    4_cts slow: setup wns -147.9 tns -7430.8, hold wns -68.2 tns -999.6
    4_cts fast: setup wns 82.5 tns 0.0, hold wns -66.4 tns -4035.8

The worst endpoints are verdict send words (-147.9 ps at ``[36]``), the
scan-out flop of shard 4 (-90.0 ps) and the held list's entry gate enables
(-89.8 ps at entry 7, whose path was not read). r29's tree stage read -79.1 ps and -23 ps at FF with
8,973 hold buffers.

Global route took 6.9 minutes. Before its repair it read::

    5_1_grt slow: setup wns -456.6 tns -91116.1, hold wns -92.7 tns -1172.1
    5_1_grt fast: setup wns -139.0 tns -612.2, hold wns -75.7 tns -5758.4

The repair on routed lengths was running when the run was stopped at the
landing, so its figures and the overflow are not known.

Not run
-------

The ECO pass, the sign-off run and the own checks were not run on r31, and
neither the global route's repair nor the detailed route finished before
the landing. Left
for the next run: buffers that the placement's repair puts on clock nets
ahead of the tree, and a cloned gate's registers, which belong on the
leaves of the original gate's tree.

======================================= =========== =========== ===========
figure                                  r29         r31 first   r31 last
======================================= =========== =========== ===========
engine cells, synthesis                 42,497      43,166      43,166
placement WNS                           -14.1 ps    -48.9 ps    -48.9 ps
hub registers at SS, after the tree     649.7 to    656.8 to    656.8 to
                                        711.9 ps    1145.4 ps   905.7 ps
4_cts setup, SS                         -79.1 ps    -478.6 ps   -147.9 ps
4_cts hold, FF                          -23 ps      +1.8 ps     -66.4 ps
hold buffers at the tree stage          8,973       \-          9,356
======================================= =========== =========== ===========
