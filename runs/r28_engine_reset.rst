r28: engine of the current RTL, core reset in copies, on r26's shard
===================================================================

The engine of commit ``b2790b3`` (the held list, lane 1 repeats, the far
grant, the pool check, and the core reset's second stage in seven kept
copies, one for each group of loads) laid out against the routed and
ECO'd shard of r26, through one ECO pass, and judged by a full run of the
sign-off command. Slack is at SS with 5% derates, the SRAM derates by
corner and 25 ps uncertainty.

Shard
-----

An SDC comment changed after r26 (``a35f748``), which changes the shard's
stage checksums, so ``make shard-gds`` rebuilt the shard from its
floorplan at 8 threads. Its ``6_eco.odb``, ``6_eco.v``, ``6_eco.def`` and
``6_eco.gds`` came out byte for byte as r26's, and so did its LEF and its
SS, TT and FF views; the SPEF differs only in its date line. The ECO pass
reads +1.8 ps at SS and +9.9 ps at FF, as in r26.

A full sign-off run with ``--record`` at ``b2790b3`` (-j 6, 32 minutes),
whose bench files now hold the reset copies::

    SIGNOFF PASS adf_shard: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Mutants 28 of 30 and 20 of 20, lines 99.8%, branches 98.9%. The figures
written to ``runs/signoff.csv`` equal r26's.

Engine flow
-----------

The engine's stages ran with the shard's view paths pointing at a copy of
r26's ``6_eco`` database and views, made before the shard's rebuild
overwrote them, and proved byte-identical to the rebuilt views afterwards::

    make ENGINE_BUILD=BUILD ENGINE_NETLIST=build/adf_engine/1_synth.v \
      SHARD_LEF=... SHARD_LIB=... SHARD_LIB_FAST=... SHARD_GDS=... \
      engine-place engine-route           (FLOW_THREADS=6; route at 8)

The ECO pass and the layout stream ran their scripts directly with the
same settings (``flow/adf_engine/eco.tcl`` at 4 threads, ``flow/gds.tcl``
with ``STAGE=6_eco``), since ``engine.mk`` had meanwhile pinned the
placement and tree stages' thread count, which changes their checksums.
A ``make`` of the committed files reruns every engine stage.

================================ ============== ==============
figure                           r25            r28
================================ ============== ==============
synthesized cells                30,783         36,120
flops                            --             11,732
placed cells (taps included)     --             58,753
hub utilization                  --             53.7%
placement, SS                    -69.8 ps       -135.7 ps
placement TNS                    -0.2 ns        -12.16 ns
hold buffers at the tree         7,926          8,866
tree, SS (placement parasitics)  -46.4 ps       -121.8 ps
tree, hold at FF                 -25.9 ps       -26.5 ps
global route                     0 over         0 over, 1.3 min
global route after repair, SS    --             -103.3 ps
detailed route                   58.5 min, 0    42.5 min, 0
extracted setup, SS              -82.4 ps       -80.6 ps
extracted TNS, SS                -3.12 ns       -9.83 ns
extracted hold, FF               -10.4 ps       -29.2 ps
slew lines in the flow's report  --             171
ECO pass: setup, SS              -21.6 ps       -29.9 ps
ECO pass: TNS, SS                -0.25 ns       -0.29 ns
ECO pass: hold, FF               -4.5 ps        -4.4 ps
ECO pass: slew pins              --             9
ECO pass: detailed route         55.7 min, 0    40.5 min, 0
================================ ============== ==============

Core reset
----------

In r27 the single core reset register reached the verdict station
through 17 repeaters, at 1101.5 ps. With a copy for each group
(hub; held list; join and sequencer; output store; verdict station; punt
station; shards), no reset path is among the failing endpoints at any
stage of r28. The shards' copy drives only the eight ``rst_n`` pins and
takes the placement script's far branch (``reset branch core_reset: 8
loads outside the hub``).

Worst paths
-----------

Placed: the shards' scan outputs into the south group's scan hub flops
(-135.7 ps at ``u_shard_4_scan_out_1``, a 700 um wire read on placement
parasitics), then the join's repeat decision (``joined[105]``, the insert
repeat bit, -107.1 ps from lane 0's tail through the count and generation
compares), ``lane1_issue[84:86]``, the compare repeat bits and the punt
send words.

Routed and extracted (``6_final``): ``punt_send_word[102]`` -80.6 ps,
``lane1_issue[85]`` -78.8 ps, ``lane1_issue[86]``, ``lane0_issue[13]``, and
the scan hub flops (-68.8 ps), whose group stood 67.1 ps early of the clk
mean. The punt send words and output store entry words start at the tail
(``u_shard_7/rsp_out_lane1``, 292.9 ps after the shard's clock pin) and
pass the outcome, whose repeat answers are ORed into the raw tail, before
the output store.

ECO pass (``6_eco``)::

    6_eco: clk group south, 64 registers -67.1 ps from the clk mean at SS, 4 delay cells, then +4.3 ps
    6_eco: 76 buffers for 137 slew pins
    6_eco: 3 buffers at shard inputs
    6_eco: 24 delay cells lend clock to 24 registers
    6_eco: 20 hold cells at pins that repair left
    6_eco: 712 cells added or resized, 242 swapped in threshold only
    6_eco: 1442 nets routed again
    6_eco: detailed route 40.5 min
    6_eco slow: setup wns -29.9 tns -290.7, hold wns 11.4 tns 0.0
    6_eco fast: setup wns 150.9 tns 0.0, hold wns -4.4 tns -11.5

Left at SS after it: ``lane0_issue[13]`` -29.9 ps, the held list's entry
gate enables (-15.7 ps), ``intake_context[34]`` (-15.6 ps),
``lane1_issue[85]`` (-13.8 ps), output store entry gates and words (down
to -11.2 ps), 20 endpoints in all; at FF ``early_stage[24]``'s scan input
(-4.4 ps) and three scan hub flops; 9 slew pins, up to 345.6 ps.

Second ECO pass (trial)
-----------------------

A second pass on ``6_eco`` (``ECO_FROM=6_eco ECO_TO=6_eco2``, 4 threads),
run beside the sign-off, outside the build and not signed::

    6_eco2: clk group south, 64 registers +11.9 ps from the clk mean at SS, 0 delay cells
    6_eco2: 6 buffers for 9 slew pins
    6_eco2: 0 delay cells lend clock to 0 registers
    6_eco2: 3 hold cells at pins that repair left
    6_eco2: 98 cells added or resized, 4 swapped in threshold only
    6_eco2: 234 nets routed again
    6_eco2: detailed route 36.2 min
    6_eco2 slow: setup wns -14.4 tns -76.7, hold wns 11.3 tns 0.0
    6_eco2 fast: setup wns 150.8 tns 0.0, hold wns 1.2 tns 0.0

Left at SS: the held list's entry gate enables (-14.4 ps) and
``intake_context[31]`` (-13.6 ps); 9 slew pins, five of them the output
store's entry gates' ``SE`` at up to 361.0 ps, where the first pass's slew
buffer on ``scan_en`` left a longer branch. Its database carries the first
pass's four delay cells with open supplies (below).

Sign-off
--------

``signoff run signoff/adf_engine.toml -j 8 --record`` on ``6_eco``
(72 minutes; the shard's report of this record's shard run beside it)::

    SIGNOFF FAIL adf_engine (not signed off): 23 passed; failed: grid, ir,
    clocks; open: slack, electrical, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

================ =============================================================
check            result
================ =============================================================
slack            setup -29.9 ps at SS, ``u_sequencer.table_state[2]`` to
                 ``lane0_issue[13]``, 46 of 26,474 endpoints, -0.30 ns in
                 all; hold -4.5 ps at FF, ``scan_in[17]`` to
                 ``u_shard_4_scan_in_1``, 4 endpoints (func and shift)
electrical       slew: 5 pins at SS (worst ``_36911_/A2`` 345.6 ps), 4 at FF
                 (entry gates' ``SE``, 320.1 to 320.3 ps)
clocks           every item passes: port skew 17.0 ps (clk), 6.3 ps
                 (axi_clk), clock slew 46.2 ps; fails only on its pending
                 row, which nothing fails under any more (removed)
grid             8 supply pins on no net: VDD and VSS of ``clk_delay_2071``
                 to ``clk_delay_2074``, the ECO's delay cells ahead of the
                 south group's root
ir               not run: the current of those four cells cannot be counted
power            296.4 mW at TT on ``test=workload``, each shard at its own
                 run's 33.9 mW
drc, lvs,        pass (drc on 626 of 3,128 windows)
routing
equiv, rtl,      pass; gatesim 24 of 24
gatesim
mutants          30 of 30, 18 of 20 (survivors 101 and 111, as before)
coverage         lines 99.8%, branches 99.0%
levels           pass, on the shard's report of this record
goals            ``bench_max_cycles_per_descriptor`` 2.009, pending
================ =============================================================

The four delay cells' supplies were left open because ``global_connect``
skips do-not-touch cells (``ODB-0383``) and the ECO pass holds every clock
cell. ``flow/adf_engine/eco.tcl`` now releases the holds before the
connection and stops on an open supply pin; the check was seen to count
the 8 pins on this database and none after the release. The same lines,
as ``runs/trials/r28_supply_connect.tcl``, wrote ``6_eco_supply.odb``
from ``6_eco`` with nothing else changed, and ``--only grid,ir`` on it
(``-D stage=6_eco_supply``, the GDS copied unchanged) gives every grid item passing (the row's only failure is its own pending
row) and the drop within its limit::

    ir  2.2284 % (at most 2.5), 15.6 mV at u_shard_3
    ir  2.3467 % (at most 2.5), 16.4 mV at u_shard_7

Own checks
----------

On ``6_eco`` of both levels:

================================ =============================================
check                            result
================================ =============================================
flat timing, func, SS            -54.8 ps: A4 to B2 (85 of 753 ends), hub to
                                 A0 -39.0 ps (55 of 583), B0 to hub -17.2 ps
                                 (35 of 4,522); every other hop meets
flat timing, func, FF            hold -14.3 ps; B0 to hub -0.7 ps (1 end),
                                 descriptor wire -4.1 ps (7 of 126)
flat timing, shift, SS           pass (setup +202.7 ps, hold +6.6 ps)
flat timing, shift, FF           hold -14.3 ps, as in func
clock skew, engine               clk port registers 17.0 ps at SS, 24.4 ps at
                                 FF from the mean; axi_clk 6.3 and 6.9 ps
clock skew, shard                22.3 ps at SS, 17.0 ps at FF
SLVT share                       engine 10.4%, shard 8.2%
shard utilization                52.85%
channels                         gaps 11.664 um, row channel 11.976 um, hub
                                 strip 31.968 um
scan flush                       41 chains pass: the shard's 4 (5,758 flops)
                                 and the engine's 37 (11,732 engine flops)
netlist latency                  23 kinds and outcomes at 26 cycles, round
                                 trip 10 at every shard
reset check (RTL, b2790b3)       pass, 559 cycles after release
================================ =============================================

Not run
-------

The second ECO pass is not signed, and its database carries the first
pass's open supplies. No ECO step aligns the shards' clock pins, which
flat timing's A4 to B2 miss asks for (B2's registers early of A4's). The
tail-to-output-store and repeat-decision paths, which lead the routed
engine, were not changed in the RTL.
