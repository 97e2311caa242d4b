r29: both levels rebuilt from an empty build, engine with frame copies
======================================================================

Both levels of commit ``a2609ee`` (RTL: lane 0 lookup repeats, lane 1
repeats four frames back, the reservations beside the held list, the
sweep hold's trust, and the frame register in six kept copies) built by
``make -j3 shard-gds shard-views engine-gds`` from an empty build folder
on a new machine, at the committed thread counts, through the engine's
two ECO passes, and judged by a full run of the sign-off command on each
level. Slack is at SS with 5% derates, the SRAM derates by corner and
25 ps uncertainty.

Shard
-----

The shard's RTL, constraints and flow are those of r26. Its synthesis
(39,279 cells), routing and ECO pass gave r26's figures again::

    6_eco_before slow: setup wns -2.4 tns -2.4, hold wns 11.7 tns 0.0
    6_eco: 67 cells added or resized, 1 swapped in threshold only
    6_eco: detailed route 8.2 min
    6_eco: 0 routing violations
    6_eco slow: setup wns 1.8 tns 0.0, hold wns 26.6 tns 0.0
    6_eco fast: setup wns 69.2 tns 0.0, hold wns 9.9 tns 0.0

A full sign-off run with ``--record`` at ``73eaf14`` (-j 6, 25 minutes)::

    SIGNOFF PASS adf_shard: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Mutants 28 of 30 and 20 of 20 (survivors 8 and 10, as before). Power
33.7 mW at TT on the current bench workload (33.9 mW in r28).

Engine flow
-----------

================================ ============== ==============
figure                           r28            r29
================================ ============== ==============
synthesized cells                36,120         42,497
placed cells (taps included)     58,753         65,082
hub utilization                  53.7%          61.3%
placement, SS                    -135.7 ps      -14.1 ps
placement TNS                    -12.16 ns      -0.05 ns
hold buffers at the tree         8,866          8,973
tree, SS (placement parasitics)  -121.8 ps      -79.1 ps
tree, hold at FF                 -26.5 ps       -22.9 ps
global route                     0 over, 1.3 m  0 over, 2.4 m
global route after repair, SS    -103.3 ps      -72.4 ps
hold buffers at global route     --             493
detailed route                   42.5 min, 0    43.4 min, 0
extracted setup, SS              -80.6 ps       -134.7 ps
extracted TNS, SS                -9.83 ns       -8.07 ns
extracted hold, FF               -29.2 ps       -18.1 ps
slew lines in the flow's report  171            144
================================ ============== ==============

Frame copies
------------

The first placement of the current RTL before the copies (``2c7b325``)
read -143.0 ps, TNS -30.5 ns, with 469 of 578 failing endpoints fed by the
one frame register through a chain of 24 buffers (907 ps). With a copy
for each group of loads (``FRAME_SEQUENCER`` to ``FRAME_OUTCOME``), 10
endpoints fail at placement, by 51.2 ps in all: the scan hub flops of
shards 3 and 4, ``u_join.hazard_b[1]``, ``joined[107]``,
``u_join.source_a[1]`` and ``u_sequencer.history_touched[7]``. Global placement
diverged at iteration 430 and went back to its snapshot of iteration 373
(overflow 0.190, GPL-0998); legalization and repair then reached the
figures above.

Worst paths
-----------

Placed: the shards' scan outputs into the scan hub flops
(``u_shard_3_scan_out_1``, -14.1 ps) and the join's hazard bits
(``u_join.hazard_b[1]``, -5.8 ps from ``u_shard_7``).

Tree (placement parasitics): the core reset's second stage copies from
``rst_n`` (-79.1 ps at ``u_reset_fanout.g_copy[4]``, through a 110.8 ps
hold buffer on the port's branch), the scan hub flops (-78.5 ps) and the
held list's entry gate enables (-63.3 ps).

Routed and extracted (``6_final``): ``punt_send_word[98]`` -134.7 ps from
``u_output_store.select_punt`` through three BUFx2 of fanout 10 (116 to
120 ps each) and an OA21x2 into 35 fF, at 300 ps of slew at the D pin;
then the verdict station's buffer words (-88.2 ps), the verdict send words
(-85.9 ps) and ``u_sequencer.map_queued[27]`` (-59.8 ps). The slew report's
worst pins are ``seed_hash[2]``'s D (501 ps) and ``lane1_issue`` bits.

ECO passes
----------

First pass (``6_eco``, from ``6_final``)::

    6_eco: clk group south, 64 registers -40.8 ps from the clk mean at SS, 2 delay cells, then -6.8 ps
    6_eco: clk group station, 390 registers -46.4 ps from the clk mean at SS, 2 delay cells, then -12.2 ps
    6_eco: 46 buffers for 115 slew pins
    6_eco: 7 buffers at shard inputs
    6_eco: 9 delay cells lend clock to 9 registers
    6_eco: 5 hold cells at pins that repair left
    6_eco: 845 cells added or resized, 344 swapped in threshold only
    6_eco: 1729 nets routed again
    6_eco: detailed route 46.2 min
    6_eco: 0 routing violations
    6_eco slow: setup wns -242.5 tns -2545.9, hold wns 16.4 tns 0.0
    6_eco fast: setup wns 72.5 tns 0.0, hold wns -2.1 tns -3.9

Its setup repair reached -56.5 ps on the flow's view; its hold repair then
put 640 hold buffers in at the fast corner, reading the new nets on
wire-load models (``EST-0027``: no estimated parasitics once the SPEF is
read). Routed and extracted, some of them stand on setup paths: the worst,
``rst_n`` into ``core_ready_reg`` (-242.5 ps), passes two of them in series
(``hold32608``, ``hold32252``, HB4xp67, 173.6 ps and 227.0 ps at 257 ps of
slew), and the next, ``verdict_send_word[15]`` (-105.5 ps), passes
``hold32696`` (168.8 ps). 93 endpoints fail at SS, 8 pins are over the
slew limit (worst 331.4 ps).

Second pass (``6_eco2``, from ``6_eco``, the flow's target outside the
build at the time)::

    6_eco2: 3 buffers for 7 slew pins
    6_eco2: 1 buffers at shard inputs
    6_eco2: 5 hold cells at pins that repair left
    6_eco2: 301 cells added or resized, 38 swapped in threshold only
    6_eco2: 629 nets routed again
    6_eco2: detailed route 50.5 min
    6_eco2: 1 routing violations
    6_eco2 slow: setup wns -306.8 tns -3568.3, hold wns 17.0 tns 0.0
    6_eco2 fast: setup wns 132.7 tns 0.0, hold wns 0.2 tns 0.0

Its setup repair (sizing only) reached -33.0 ps on the flow's view, and
its hold repair then put in 220 more hold buffers at no change of the hold
figure it read (-2.108 ps, TNS -3.872 ps before and after). The worst path
after it, ``entries[5].entry_word[121]`` to ``verdict_send_word[121]``,
passes ``hold32934`` (HB4xp67 into 29.6 fF, 529.7 ps at 697 ps of slew).
The second pass is therefore not the final stage: the flow's final
database is the first pass again (``66d5d99``), and ``6_eco2`` stays a
target outside the build.

Cause and next step: both passes repair hold after ``read_spef``, so the
new nets have no parasitics (``EST-0027``), and legalization in the hub
(61.3% of its rows) puts a buffer where its wire is long. The hold repair
has to see estimated wires of the nets it makes, and its buffers a setup
margin on extracted wires, before the engine's ECO passes can close; not
done here.

Sign-off
--------

``signoff run signoff/adf_engine.toml -j 12 --record`` on ``6_eco`` at
``66d5d99`` (61 minutes)::

    SIGNOFF FAIL adf_engine (not signed off): 23 passed; failed: grid, ir,
    clocks; open: slack, electrical, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

================ =============================================================
check            result
================ =============================================================
slack            setup -241.7 ps at SS, ``rst_n`` to ``core_ready_reg``, 90 of
                 29,648 endpoints, -2.54 ns in all; -41.0 ps at TT on the same
                 path; hold -1.6 ps at FF, ``scan_in[32]`` to
                 ``u_punt_station.buffer_word[132]``, 2 endpoints (func and
                 shift)
electrical       slew: 8 pins at SS in func and shift (worst ``_45443_/B``
                 331.3 ps); none at FF
clocks           clk port skew 45.4 ps at SS, 44.6 ps at TT, 43.6 ps at FF
                 (limit 42 ps), ``punt_data[8]`` and 12 more port registers
                 late; clock slew 70.1 ps at TT at 7 pins (limit 60 ps), worst
                 ``u_output_store.verdict_send_word[96]``; axi_clk passes
grid             every item passes; fails only on its old pending row
                 (removed): the ECO's delay cells now have their supplies
ir               2.22% (VDD), 2.37% (VSS) against 2.5%; fails only on its
                 old pending row (removed)
power            300.0 mW at TT, each shard at its own run's 33.75 mW
drc, lvs         pass
equiv, rtl,      pass; gatesim 24 of 24
gatesim
mutants          30 of 30, 18 of 20 (survivors 101 and 111, as before)
coverage         passes, 3 of 3 items
bench            16 of 16
levels, routing, pass
crossings, sdc,
constrained
goals            ``bench_max_cycles_per_descriptor`` 2.498, open on its
                 pending row
================ =============================================================

Own checks
----------

On ``6_eco`` of both levels (``make metrics``, ``make scan-flush`` with
both scan databases at ``6_eco``, ``make netlist-latency``) and on the RTL
(``make reset-check``):

================================ =============================================
check                            result
================================ =============================================
flat timing, func, SS            -218.3 ps, TNS -6.66 ns; hub to A0 -66.2 ps
                                 (84 of 583 ends), A4 to B2 -45.0 ps (78 of
                                 753), B0 to hub -39.8 ps (21 of 4,617),
                                 verdict wire -0.6 ps (1 of 391)
flat timing, func, FF            hold -15.2 ps; descriptor wire -0.3 ps (1 of
                                 126)
flat timing, shift, SS           pass (setup +342.6 ps, hold +9.5 ps)
flat timing, shift, FF           hold -15.2 ps, as in func
clock skew, engine               clk port registers 45.4 ps at SS, 43.6 ps at
                                 FF from the mean (miss); axi_clk 6.0 and
                                 5.5 ps
clock skew, shard                22.3 ps at SS, 17.0 ps at FF
SLVT share                       engine 8.9%, shard 8.2%
shard utilization                52.85%
channels                         gaps 11.664 um, row channel 11.976 um, hub
                                 strip 31.968 um
scan flush                       41 chains pass: the shard's 4 (5,758 flops)
                                 and the engine's 37 (13,383 engine flops)
netlist latency                  23 kinds and outcomes at 26 cycles, round
                                 trip 10 at every shard
reset check (RTL, a2609ee)       pass, 559 cycles after release
================================ =============================================

Not run
-------

No third ECO pass and no change of the ECO's hold repair; the engine's
timing, slew and clock items stay open on ``6_eco``.
