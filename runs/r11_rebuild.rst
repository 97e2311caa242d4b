r11: both levels rebuilt on the new flop mapping
================================================

Commits ``e566bd3`` to ``89f1585``: synthesis keeps each register's value
in its flop (inverter after QN), the engine RTL of ``466583a``, the shard
from synthesis to its routed database with 8 threads, the engine from
synthesis to global routing on tree-stage views of this shard
(``SHARD_VIEW_STAGE=4_cts``, copied to ``build/eng/views_cts2``). Slack at
SS with 5% derates and 25 ps uncertainty.

Flop mapping
------------

With the value inverted at D (r10), the sign-off command's RTL comparison
found 5,401 of 5,721 shard registers different. On the new floorplan
netlist the same check passes::

    PASS  rtl          7 of 7 items passed, 114 s
            note: not a full proof: 1 of 18308 compare points rest on 20000 random cycles (mapping_bank.rmw_word[1])

The inverter after QN costs a stage on some flop outputs: the shard places
at -16.7 ps (r10: +0.5 ps), within the -42 ps target, and its cell count
rose from 38,220 to 38,756, which made it 2.16 um taller (208.44 um).

Shard
-----

=========================== ===================================
stage                       figure
=========================== ===================================
global placement            -100.2 ps, TNS -20.7 ns
placement                   -16.7 ps, TNS -0.15 ns
tree, SS registers          210.6 to 239.5 ps, skew 28.9 ps
after the tree              -21.5 ps; hold +24.9 (SS), +7.9 ps (FF); 396 hold buffers
global route, after repair  -58.1 ps, TNS -1.76 ns; no overflow
detailed route              0 violations after 53.8 minutes
extracted                   -79.7 ps, TNS -8.06 ns; hold +27.8 (SS), -4.9 ps (FF)
=========================== ===================================

Violations by pass::

    26,461  7,930  7,101  826  205  61  54  54  0

The first ECO try (repair on the extracted parasitics, 554 cells added or
resized, 1,555 nets re-routed) stopped in detailed routing::

    [ERROR DRT-1231] Pin filter_bank.queue\[57\]_reg/SE does not have access point

on a pin that the ECO had not touched, beside a moved cell. A second try
that also re-routed the nets of the 1,243 cells abutting a changed one
(5,024 nets) stopped on the same pin, so the routed database leaves the
shard and the ECO stage stays out of the final path.

Shard sign-off
--------------

``signoff run signoff/adf_shard.toml -j 6 --record`` on the routed database
(``SIGNOFF FAIL``, 25 passed)::

    FAIL  electrical   7 of 13 items passed, 222 s
            fail slew/func/SS: 11 pins over; worst _54069_/B 0.3647 ns (at most 0.32), ...
    FAIL  slack        33 of 36 items passed, 223 s
            fail setup/func/SS: -0.079718 ns (at least 0), filter_bank.s3_own[2]_reg/QN to
                 filter_bank.queue[595]_reg/D; 475 of 12044 endpoints miss, by 8.319 ns in all
            fail hold/func/FF: -0.004931 ns (at least 0), mapping_bank.rmw_word[52]_reg/QN to
                 mapping_bank.ways[1].sram.macro/wd_in[52]; 1 of 12044 endpoints miss
    PASS  rtl          7 of 7 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1457 s

============================ ==========================================
figure                       value
============================ ==========================================
utilization                  52.4% (own script: 52.41%, pass)
SLVT share                   7.18% of 42,326 cells (own script)
setup, func SS / TT / FF     -79.7 / +46.0 / +66.4 ps
hold, func SS / TT / FF      +27.8 / +13.8 / -4.9 ps
clock latency, skew          216.7 ps, 35.8 ps
port skew                    16.4 ps SS, 14.8 ps FF from the mean (own script)
power (workload, TT)         31.4 mW, of it SRAMs 12.0 mW with the adders
static drop                  0.23%
DRC, LVS                     0 violations (18,876 stock markers); LVS pass
mutants                      26 of 30, 19 of 20
============================ ==========================================

The structure, RTL comparison and mutant checks that failed in r10 pass.
The scan flush passes on the placed shard (4 chains of 1,433 and 1,434
flops), and the four-state reset check passes on the new RTL.

.. image:: figures/shard_route_r11.png

Engine
------

The engine was placed with the verdict pins in the middle of the notch's
south edge (see below), on tree-stage views of this shard.

=========================== ===================================
stage                       figure
=========================== ===================================
placement                   -250.7 ps, TNS -1.22 ns; hub 46.6%
A4 to B2 hop, placed        +149.7 ps (M6/M7: +224.3)
clk registers, SS           744.5 to 908.7 ps, mean 788.4 ps
shard clock pins, SS        491.4 to 554.0 ps
axi_clk registers, SS       811.7 to 814.8 ps behind 29 delay buffers
after the tree              setup -500.9 ps; hold -162.8 (SS), -132.9 ps (FF)
after repair                setup -450.0 ps, TNS -3.0 ns (SS), -216.9 ps (FF);
                            hold +5.8 (SS), -14.0 ps (FF); 8,541 hold buffers
=========================== ===================================

The axi_clk root delay brought the crossings into the register block from
-477 ps of hold (r09) to none at SS. The placement misses are all on the
verdict port's control: ``verdict_valid``, the skid flag, the clock gate
enable of the port register and ``verdict_taken``, from ``verdict_ready``
through the hub and back (-250.7 ps). The port's valid registers drive
their own logic as well as their pins, so the port-cell step leaves them to
the placer, which keeps them in the hub, and the far-load step then finds
no cell whose loads all lie outside the hub (0 moved). In a first try that
let registers move too, 10,426 cells left the hub along register chains,
among them the new output registers, so registers now stay. This is open.

Engine global route
-------------------

The flow's global route on this placement ran 40 rounds without clearing
its overflow (the router restarted its rounds each time it dropped a clock
net's rule) and was stopped. A five-round route of the same database left::

    M2             1320239        261909           19.84%             6 /  0 / 22054
    M6             2435879        231698            9.51%             8 /  0 / 19243
    Total         12143729       1493085           12.30%            23 /  8 / 52854

against 4,706 edges for r09's placement. Nearly all of it lies within
x 400 to 550 um and y 175 to 275 um, under and at the notch's south edge:
the taller shard leaves 6.5 um of row channel under the notch, and that
strip now holds the verdict registers in its middle, their wires, and the
A4 to B2 hop. The engine therefore has no routed database in this run.

A full run of the command on the engine
(``signoff run signoff/adf_engine.toml -j 8``) passed lock, design, size,
bench (16 of 16), coverage and mutants, and failed every check that reads
the routed database, since there is none::

    ERROR drc          0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/adf_engine/6_final.odb

Verdict pins
------------

A global route of the r09-style engine (old RTL, verdict pins from the
inner corner of the notch) left 4,706 edges over after five rounds, mostly
within x 375 to 450 um and y 150 to 250 um: where the A4 to B2 hop turns
into the 6.5 um strip beside B2, the verdict registers stand, and the
verdict wire arrives. The verdict pins now stand in the middle of the
notch's south edge.

The taller shard also moved the row channel to y 212.8 to 224.7 um, so that
the notch's south edge (y 219.24 um) now cuts it and leaves 6.5 um of
channel under the notch for the A4 to B2 hop. The outline is still derived
from the plan's 3:2 rectangle, so this is not corrected here.
