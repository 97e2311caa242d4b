r27: engine of the current RTL, placed against the placed shard
================================================================

Two placement trials of the engine, each from synthesis with
``make SHARD_VIEW_STAGE=3_place engine-place`` at 8 threads, against the
views of the current shard placed in its own build (as CI takes them). The
first is commit ``a35f748``: lane 1 repeats, the pool check and the far
grant, without the held list. The second is ``5e4e54a``, the RTL as it
now stands, with the held list. Slack at SS with ideal clocks and placement
parasitics. Nothing was routed.

Figures
-------

================================ ============== ==============
figure                           a35f748        5e4e54a
================================ ============== ==============
synthesized cells                32,904         36,046
placed cells (taps included)     55,922         59,386
hub cell area, utilization       6,620.8 um2,   7,275.9 um2,
                                 49.7%          54.6%
placement WNS, SS                -61.5 ps       -323.4 ps
placement TNS, SS                -0.76 ns       -1.79 ns
A4 to B2 hop, placement slack    +248.2 ps      +248.2 ps
================================ ============== ==============

r25, with the earlier RTL and the 10% SRAM derate, placed at -69.8 ps.

Worst paths
-----------

Both runs are led by the core reset. ``core_rst_n_reg`` in the hub drives
every engine register, and repair builds its net as a chain of repeaters
across the die. Without the held list the chain reaches the verdict
station by the notch at 852.8 ps (-61.5 ps at ``taken_reg``), the class
that routing cleared in r25. With it, the same chain arrives at
1101.5 ps::

    core_rst_n_reg/QN                                   44.1 ps
    17 repeaters (wire*, rebuffer*, load_slew*)        ...
    wire20771/Y (BUFx16f)  133.0 ps on 18 fF            407.2 ps
    wire20695/Y (BUFx16f)  108.0 ps                     797.4 ps
    _54251_/Y (AOI21x1)                                1101.4 ps
    u_verdict_station.write_slot_reg/D                  -323.4 ps slack

and the held list's ``entry_valid`` registers take the same net at
-215 ps. ``u_sequencer.notices_ahead[2]`` misses by 198.1 ps and
``lane1_issue[85]`` by 60.2 ps (44.3 ps in r25).

The held list adds 3,142 synthesized cells (915 flops, 16 clock gates)
and 655 um2 in the hub strip, which pushes the reset's loads further
apart. The cause is the reset's distribution, not the list's own logic:
its compares are not among the 14 failing endpoints. The reset is
synchronous and every register in the engine takes it, so it needs a
tree of its own or local copies of the reset register, whose effect on
the reset sequence the bench must check. That is the next step before the
engine's clock tree.

A first try at local copies, outside the committed RTL: three copies of
the pipe's second stage, for the output store, the port stations and the
shards, each in an ``always_ff`` with ``(* keep *)``. The bench passed
(16 of 16), but after synthesis only the shards' copy remained; the other
two were merged into ``core_rst_n_reg``. Their placement was stopped. The
copies need a form that the flow's synthesis keeps.

Not checked
-----------

No clock tree, route or extraction; the views are of the placed shard,
not of r26's routed one.
