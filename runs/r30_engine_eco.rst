r30: engine ECO pass with its hold repair on stubs, clock cells on extracted wires
=================================================================================

The engine's ECO pass (``flow/adf_engine/eco.tcl``) rewritten and run
again on r29's routed engine (``6_final`` of ``a2609ee``, unchanged), and
judged by a full run of the sign-off command. RTL, constraints, the shard
and every engine stage before the ECO pass are those of r29. Slack is at SS
with 5% derates, the SRAM derates by corner and 25 ps uncertainty.

Causes read on r29
------------------

Read on ``6_final`` and r29's ``6_eco`` with the extracted parasitics:

- Setup. After sizing, r29's pass read -56.5 ps (the held list's entry
  gate enables from ``u_shard_7``) and -34.7 ps after the clock lent to
  short registers. Its hold repair, at a 10 ps margin, found 556 endpoints
  and put in 640 hold buffers; the STA of the pass reads the new nets at
  zero wire, and repair leaves each buffer at the driver's end. ``rst_n``
  to ``core_ready_reg`` had 3.5 ps of hold and 144.0 ps of setup; two
  HB4xp67 left beside the port buffer drove the wire to the register and
  made it -242.5 ps. At 0 ps margin only 85 endpoints miss hold.
- Port skew. ``punt_data[2]`` to ``[30]`` stood 44.7 ps after the clk mean
  at SS already in ``6_final``: their gated tree hangs below
  ``clkbuf_leaf_20_clk_hub_root``, a BUFx8 into 37.7 fF of wire to four
  clock gates (80.9 ps of its own), which also put the punt send words
  75 ps after the mean, the cause of most of the routed hold misses
  (``entries[*].entry_word`` and ``final_stage`` into ``punt_send_word``).
- Clock slew. ``clknet_4_15_0_u_output_store.verdict_send_clock``, a
  BUFx12f with 8 registers, 71.7 ps at SS in ``6_final`` (70.1 ps at TT in
  the sign-off run), not made by the ECO pass.
- Port registers. The pass counted every register as a port register,
  since the scan ports reach all of them.

Changes to the ECO pass
-----------------------

======================================= ==========================================
step                                    change
======================================= ==========================================
slow tree buffers                       new: a tree buffer over 60 ps of its own at
                                        SS takes BUFx16f when that is 5 ps faster
port registers                          functional ports only (513 registers)
group alignment                         keeps every port register of the group
                                        within 30 ps after the mean
late port registers                     new: the delay cell nearest to a port
                                        register over 30 ps late goes, with hold
                                        read again without it
clock slew                              new: register pins of a clock net over
                                        55 ps at SS get a BUFx12f at their centre
clock lent                              clock gates' enables too, their gated
                                        registers' paths checked
hold cells off failing setup paths      new: a hold cell whose hold slack exceeds
                                        its early delay by 3 ps goes
hold repair                             6 ps margin (was 10), setup margin 20 ps,
                                        each new cell placed at its loads
======================================= ==========================================

The sums of the ECO stage now include ``clock_procs.tcl``, which the pass
sources.

Trials
------

Each from ``6_final`` of r29 (or from r29's ``4_cts`` for the route trial),
run as direct tool calls into their own files, at 4 threads:

======================================= =========== =========== ===========
trial                                   setup, SS   hold, FF    note
======================================= =========== =========== ===========
r29 pass (reference)                    -242.5 ps   -2.1 ps     640 hold buffers
hold at 3 ps and loads, clock slew,     -49.5 ps    -13.8 ps    211 hold buffers; TNS
port registers                                                  -0.57 ns, hold TNS -0.43 ns
+ slow tree buffers, hold at 6 ps       -59.9 ps    +0.1 ps     hold -3.9 ps at SS on SI
                                                                pins
+ clock gates lent clock (final)        -48.9 ps    -1.4 ps     TNS -0.98 ns; hold -2.5 ps
                                                                at SS
route trial: setup margin 40 ps at      -103.0 ps   -18.8 ps    extracted ``6_final``
global route's repairs                  (routed)    (routed)    (r29: -134.7 ps, -18.1 ps);
                                                                its ECO pass was stopped
======================================= =========== =========== ===========

The first trial's run stopped after its extraction on an edit of the script
it was reading (``invalid command name``), so its SPEF was re-extracted
from its database for the figures above. Upsizing every tree buffer over
45 ps moved 52 leaves and read -151.8 ps before repair, so the rule keeps
to the one outlier. The route trial's global route read -65.9 ps after
repair (r29: -72.4 ps), 0 overflow, and detailed route 0 violations in
42.5 minutes; it is not taken into the flow here, since only one ECO pass
fitted after it.

Final pass
----------

The final pass ran the committed ``eco.tcl`` as a direct tool call with
the make stage's environment and thread count (as ``ECO_TO=6_eco_v4``) and
was installed as ``6_eco``, with the stage's sum written first, so that
``make`` takes it as built::

    6_eco_v4: clock buffer clkbuf_leaf_20_clk_hub_root, BUFx8_ASAP7_75t_L at 80.9 ps, 61.1 ps as BUFx16f_ASAP7_75t_L, upsized
    6_eco_v4: clk group south, 64 registers -40.3 ps from the clk mean at SS, 2 delay cells, then -6.2 ps
    6_eco_v4: clk group station, 390 registers -45.8 ps from the clk mean at SS, 2 delay cells, then -11.6 ps
    6_eco_v4: 0 delay cells taken from late port registers
    6_eco_v4: 3 clock buffers for slew
    6_eco_v4: 46 buffers for 115 slew pins
    6_eco_v4: 7 buffers at shard inputs
    6_eco_v4: 18 delay cells lend clock to 17 registers
    6_eco_v4: 0 hold cells taken off failing setup paths
    6_eco_v4: 187 hold buffers, each at its loads
    6_eco_v4: 416 cells added or resized, 455 swapped in threshold only
    6_eco_v4: 876 nets routed again, 819 on the changed cells, 0 with other pins and 57 cut over a pin at a tile edge, 47 of them clock nets
    6_eco_v4: detailed route 45.5 min
    6_eco_v4: 0 routing violations
    6_eco_v4 slow: setup wns -48.9 tns -980.3, hold wns -2.5 tns -4.0
    6_eco_v4 fast: setup wns 127.4 tns 0.0, hold wns -1.4 tns -3.3

Sizing reached -56.5 ps on the pass's view (708 cells, 557 of them in
threshold only). Eleven of the held list's 16 entry gates took 1 or 2
delay cells; entries 13, 4, 6, 15, 7, 8, 3 and 1 took none, since their
gated registers' own paths or hold would not allow one. No hold cell of
the route stage met the removal rule.

Worst paths after the pass (``6_eco``, SS): ``u_output_store.select_punt``
into ``punt_send_word[76]`` (-48.9 ps) through a fanout tree of three
buffers of fanout 10 (BUFx3 into 44.8 fF, BUFx12f, BUFx3 into 30.6 fF, 110
to 146 ps each) and two wire repeaters to the register; 17 verdict and 15
punt send words from ``select_punt``, 14 entry gate enables of the held
list from ``u_shard_7`` (-43.9 ps), and two hops between shards 4 and 5.
Hold: SI pins of three output store entries (-2.5 ps at SS) and the scan
input flops of shards 0, 1 and 7 (-1.4 ps at FF).

Sign-off
--------

``signoff run signoff/adf_engine.toml -j 10 --record`` on ``6_eco``, with
the changes of this run in the tree (84 minutes)::

    SIGNOFF FAIL adf_engine (not signed off): 25 passed; failed: clocks;
    open: slack, electrical, goals; not applicable: frozen, antenna,
    rebuilt, faults, record

================ =============================================================
check            result
================ =============================================================
slack            setup -48.9 ps at SS, ``select_punt`` to
                 ``punt_send_word[76]``, 62 of 29,648 endpoints, -0.98 ns in
                 all; +81.1 ps at TT, +127.8 ps at FF; hold -2.5 ps at SS
                 (``verdict_send_word[63]`` to
                 ``entries[23].entry_word[55]``/SI, 3 endpoints) and -0.8 ps
                 at FF (``scan_in[2]`` to ``u_shard_0_scan_in_2``/SI, 2), in
                 func and shift
electrical       slew: 7 pins at SS in func and shift, worst ``_66223_/A1``
                 328.8 ps; none at FF
clocks           every item passes: clk port skew 25.3 ps at SS, 27.6 ps at
                 TT, 28.2 ps at FF (0 of 476 over), clock slew 47.0 ps at TT,
                 axi_clk 6.0 ps; fails only on its pending row, which is
                 removed; ``--only clocks`` run again without the row:
                 PASS, 16 of 16 items
ir, grid         2.22% (VDD), 2.37% (VSS); grid passes
power            300.0 mW at TT
drc, lvs,        pass
routing
equiv, rtl,      pass; gatesim 24 of 24
gatesim
mutants          30 of 30, 18 of 20
coverage         passes, 3 of 3 items
bench            16 of 16
goals            ``bench_max_cycles_per_descriptor`` 2.498, open on its
                 pending row
================ =============================================================

Own checks
----------

On ``6_eco`` of the engine with the shard's ``6_eco`` (``make metrics``,
``make scan-flush`` with both scan databases at ``6_eco``, ``make
netlist-latency``); the reset check of r29 stands, the RTL being the same:

================================ =============================================
check                            result
================================ =============================================
flat timing, func, SS            setup -57.8 ps, TNS -5.23 ns; A4 to B2
                                 -57.8 ps (87 of 753 ends), hub to A0 -55.9 ps
                                 (83 of 583), B0 to hub -51.2 ps (31 of
                                 4,617); descriptor and verdict wires pass;
                                 hold -2.5 ps
flat timing, func, FF            hold -13.8 ps, TNS -0.46 ns; B0 to hub
                                 -5.2 ps (2 of 4,617)
flat timing, shift               setup passes; hold as in func
clock skew, engine               clk port registers 25.2 ps at SS, 28.2 ps at
                                 FF from the mean; axi_clk 6.0 and 5.5 ps
SLVT share                       engine 9.2% (5,443 of 59,419 cells)
channels                         as in r29
scan flush                       41 chains pass (13,383 engine flops)
netlist latency                  pass: round trip 10 at every shard, latency
                                 at most 26 cycles
================================ =============================================

Not run
-------

No change before the ECO pass: the output store's 128-bit select fanout
and the held list's enables from shard 7 are left as placed and routed in
r29.
