r12: engine outline, verdict port and reset branches
=====================================================

Commit ``9f60abb``: the engine from floorplan to global routing on the
routed shard's views of r11 (``build/adf_shard``, 6_final), with the same
netlists as r11. Slack at SS with 5% derates and 25 ps uncertainty.

Outline
-------

In r11 the die came from the north row beside the notch (657.5 x 438.5 um),
which put the notch's south edge (half the die height, 219.2 um) inside the
row channel (212.8 to 224.7 um). The floorplan now takes a fourth width, the
one whose notch edge stands at the channel's top::

    die             674.352 x  449.820 um
    notch          x  404.784 to  674.352, y  224.910 to  449.820 um
    strip east of A4 40.608 um, between B2 and the notch 16.416 um
    channel east of B2 to the notch 12.150 um
    strip north of the B row 16.644 um

The L's area grows from 230,700 to 242,700 um2. The bump feed points were
written again for the new outline (``make engine-bumps``).

Verdict port
------------

Two placements were tried on this outline. In the first, the verdict pins
stood above the strip east of A4, and the port's registers and clock gates,
with every register that ``verdict_ready`` reaches in its cycle, were placed
in that strip. The ready path then stayed local, but the port's other wires
to the hub cross the die in one cycle: ``block`` into the port's valid
registers, and ``taken`` back into the output store's credit logic. After
the tree the output store's clock gate enable missed by 611.6 ps, and the
three ungated port registers were clocked about 500 ps after the hub.
Five rounds of global routing on that tree left 580 edges over (M6 292,
M2 146, M4 140), over the tops of A3 and A4.

In the second, committed, the port stays in the hub and the verdict pins
stand on the notch's south edge next to its inner corner, the nearest point
of the notch to the hub (about 400 um of wire for ``verdict_ready``).

Reset branches
--------------

Two faults of the first placement were mended in both:

- The far-load step moved the ``rst_n`` port buffer to the mean of its
  loads, 150 um into the die, because the step counted a port cell as
  movable and used the mean of near and far loads. Port cells now stay at
  their pins, and a cell moves only when all its loads stand outside the
  hub.
- Synthesis had hung the shards' ``rst_n`` pins at the end of a chain of
  ten buffers through the hub (``core_rst_n_reg`` to ``u_shard_4/rst_n``,
  -230.5 ps). The loads of that net outside the hub now get their own
  driver at the root of the net's buffer tree (``core_reset_far``), so that
  repair buffers the branch alone.

=================================== =========== ========== ===========
placement                           WNS (ps)    TNS (ns)   worst
=================================== =========== ========== ===========
r11, pins in the notch edge middle  -250.7      -1.2       verdict_ready
port at the pins, first try         -334.3      -3.5       rst_n
same, rst_n pin midway, port cells  -230.5      -2.0       shard rst_n
same, reset branch from the root    -127.7      -1.5       rst_n
port in the hub, inner corner       -26.1       -0.09      committed
=================================== =========== ========== ===========

Tree and global route
---------------------

=================================== ===================== ====================
figure                              port at the pins      port in the hub
=================================== ===================== ====================
clk registers at SS                 760.3 to 1151.4 ps    699.4 to 866.8 ps
setup after the tree, SS            -611.6 ps, -116.3 ns  -211.4 ps, -1.30 ns
setup after the tree, FF            -236.9 ps             -3.3 ps
hold after the tree, SS / FF        -45.0 / -93.9 ps      +9.1 / -11.3 ps
hold buffers                        9,839                 8,001
axi_clk root delay buffers          35                    29
=================================== ===================== ====================

The committed placement's global route cleared its overflow in 18 rounds
(5.9 minutes), against 52,854 edges after five rounds in r11::

    Total         14039347       1310511            9.33%             0 /  0 /  0

On routed lengths the slack fell to -482.9 ps at SS (TNS -10.1 ns), and to
-247.6 ps at FF. The worst endpoint is the enable of the verdict port's
output clock gate, at the end of ``verdict_ready``'s wire from the inner
corner. Setup repair ended at -710.3 ps there (TNS -6.8 ns, 121 endpoints),
and hold repair added 428 buffers. After the stage's last route the engine
stands at -671.4 ps at SS (TNS -6.6 ns) and -420.5 ps at FF, with hold
-0.2 ps (SS) and -16.7 ps (FF), and no antenna flagged::

    5_1_grt slow: setup wns -671.4 tns -6581.2, hold wns -0.2 tns -0.2
    5_1_grt fast: setup wns -420.5 tns -785.1, hold wns -16.7 tns -30.8

Open
----

- Detailed routing was started on this database and stopped unfinished
  (its first pass had 15,902 violations at 70%), so extraction, GDS and the
  engine's layout sign-off were not run. The repair after global routing
  took 129 minutes.
- ``verdict_ready`` to the hub's port registers: 400 um of wire and the
  port's enable logic within the 546 ps that the 294 ps budget leaves.
  Neither place of the port closes it: at the pins, ``block`` and ``taken``
  cross the die instead. Closing it needs the port's handshake to allow a
  cycle on that wire, which is an RTL change.
- Clock spread of the clk registers: 167.4 ps at SS after the tree.
