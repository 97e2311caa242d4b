r25: station flag on the free clock, denser top mesh, ECO on r24
================================================================

r24's routed engine missed on five counts: setup (-102.1 ps at SS), hold
(-14.9 ps at FF), slew (193 pins), port skew (83.8 ps) and static drop
(3.00% and 3.12%). This record covers the ECO stage on r24's routed
database (two passes, ``6_eco`` and ``6_eco2``), the drop analysis that
set the new grid, and r25, the engine built again from synthesis with the
station change and the new grid. Placement and tree at 4 threads, route at
8, ECO at 4.

ECO on r24
----------

Causes, read on r24's extracted wires:

- Port skew. The tree aligned the clk groups on placement parasitics, and
  extraction read the long branches faster than that estimate: the south
  group's 64 scan hub flops came 88.8 ps early of the mean of every clk
  register at SS, the station's 391 registers 24.8 ps early, the hub +1.6
  ps. The scan hub flops' functional D paths (about -80 ps) were the same
  skew seen from the data side.
- Setup. The worst endpoint was the core reset's path to the verdict gate's
  enable (an RTL matter, below); the rest sat in the hub, each behind a leaf
  that the routed tree made early (``u_sequencer.full_restart_reg``
  launched from a gated tree at 712.8 ps and captured at 599.3 ps).
- Slew. Repair's wire estimate reads long nets short of extraction.

Fixes in ``flow/adf_engine/eco.tcl``:

- Group alignment on extracted wires: a group whose registers' mean stands
  early of the clk mean by more than half a delay cell (18.7 ps at SS) gets
  delay cells ahead of its root.
- Clock lent to registers that sizing left short: delay cells on the
  register's own clock pin, one at a time, while the paths it launches keep
  5 ps at SS and its hold at FF stays met; port registers stop 30 ps after
  the clk mean.
- Hold cells at the pins that ``repair_timing -hold`` leaves (RSZ-0064),
  while setup keeps 30 ps.
- Shard inputs driven from the engine with under 60 ps of setup and a slew
  over 60 ps get a buffer at the pin (see Flat timing below).
- Nets sharing a name with a cell are renamed before the database is
  written, as at the route stage (the first pass left six delay-cell nets
  that flat timing read as partly annotated).

The first pass ran group alignment, slew buffers, sizing and hold repair;
the second ran on the first's result with the lending and the hold cells
added (the shard-input buffers and the renaming came after it).

================================== ============== ============== ==============
figure (flow's extraction)         ``6_final``    ``6_eco``      ``6_eco2``
================================== ============== ============== ==============
setup at SS                        -102.1 ps      -80.3 ps       -79.4 ps
setup TNS at SS                    -7.73 ns       -0.68 ns       -0.16 ns
hold at FF                         -14.7 ps       -14.9 ps       -1.5 ps
hold TNS at FF                     -197.1 ps      -33.7 ps       -2.4 ps
slew pins over 320 ps at SS        193            35             6
port skew at SS / FF (own script)  83.8 / 44.7 ps 30.4 / 21.4 ps 30.6 / 21.3 ps
cells added or resized             \-             584            87
nets routed again                  \-             1,200          206
detailed route                     \-             67.7 min, 0    60.7 min, 0
================================== ============== ============== ==============

In the first pass sizing left 168 endpoints (``RSZ-0062``) and hold repair
456 hold buffers with three endpoints short, all on ``punt_ready`` into
the punt station. After it the worst setup endpoints were the verdict
gate's enable (-80.3 ps), ``full_restart`` (-61.0 ps),
``hairpin_line[0]`` (-52.8 ps), ``entries[13].entry_word[20]``
(-49.2 ps) and ``desc_ready`` (-40.4 ps). The second pass added 14 slew buffers (29 pins), lent 5 delay cells to
3 registers and put 5 hold cells at pins that repair had left. Its run
stopped after the extraction and the corner figures, on a line of the
script that had been edited while the run read it (OpenROAD reads a script
as it goes); the database, netlist and SPEF were written, and the
endpoint reports were made again in a session of their own. Left at SS:
the verdict gate's enable (-79.4 ps), ``hairpin_line[0]`` (-28.7 ps), the
punt gate's enable (-23.8 ps), ``full_restart`` (-21.4 ps), an output
store entry gate (-7.0 ps), ``verdict_send_word[122]`` (-3.3 ps) and
``desc_ready`` (-0.5 ps); at FF three scan hub flops' scan inputs (down to
-1.5 ps); 6 slew pins, up to 335 ps at ``u_shard_5/req_in_lane1[87]``.
The verdict gate's enable is the core reset's path, which r25's RTL
removes. The punt gate's enable is reached from ``punt_ready`` (-23.8 ps;
-24.4 ps after the first pass, and not among the worst 20 before it, so
the first pass's hold repair on the same input is the likely cause, not
traced).

Flat timing
-----------

On ``6_eco`` flat timing (func, SS) missed hub to A0 by 21.8 ps
(8 ends), A4 to B2 by 14.9 ps (4 ends), B0 to hub by 50.7 ps (the output
store's ``entry_word[20]``, which the engine's own timing puts at
-49.2 ps) and the descriptor wire by 16.3 ps. The hub to A0 path runs
from ``u_sequencer.notice_block_reg`` through an ``INVx1`` that drives
11.1 fF into ``u_shard_0/rsp_in_lane1[8]`` at 170 ps slew. The engine's
own timing reads +14.7 ps there, against the view's scalar setup of
185.1 ps; flat timing finds 36.5 ps more inside A0, since the view's
figures were taken at an ideal input edge. Of the 1,072 shard inputs that
the engine drives, 742 arrive slower than 60 ps at SS. The ECO stage now
buffers the tight ones at the pin; the plan (Timing budgets) states the margin.

On ``6_eco2`` (which did not have that step yet) func at SS misses only
the verdict gate's enable (-79.4 ps), hub to A0 (-21.5 ps, 8 ends) and
A4 to B2 (-14.9 ps, 4 ends); B0 to hub meets (+1.6 ps setup, +19.5 ps hold)
and no driver is partly annotated. At FF hold misses by 16.2 ps, on the
scan inputs of the scan hub flops that the shards' scan outputs feed
(the engine's own timing reads -1.5 ps there), and the descriptor wire's
hold by 5.5 ps (18 of 126 ends).

Static drop
-----------

The drop map of r24's sign-off run puts each shard's worst node on a line
across its middle: the analysis loads a hardened block at the middle of
each of its supply pins, here the shard's M5 straps (every one of them
carries about 1.7 mA there, and little elsewhere). The current reaches that
line down M7 straps from M8 straps 25 um apart. Drop analyses of our own in
OpenROAD on r24's routed database, with the grid rebuilt for each variant,
gave (``VDD`` unless named):

======================================================= ========
grid                                                    drop
======================================================= ========
r24 grid, r24 pads (reproduces sign-off's 3.00%)        3.00%
r24 grid, every M9 strap fed along its length           2.13%
M6 straps at 5.4 um (from 10.8)                         2.52%
M7 straps 1.088 um wide (from 0.544)                    2.73%
M8 and M9 2 um wide at 12.5 um (from 1.6 at 25)         2.27%
the same, ``VSS``                                       2.32%
the same with M6 at 5.4 um                              1.79%
the same with M7 1.088 um wide                          2.05%
======================================================= ========

M8 and M9 carry no signals, so the denser mesh costs no routing, where
denser M6 or wider M7 would take tracks that the buses over the shards
use. The grid now has M8 and M9 straps of 2 um (the kit's widest) on
12.5 um; with the bump file regenerated (96 ``VDD`` and 84 ``VSS`` pads),
the same analysis on r24's routed database read 2.26% on ``VDD`` and
2.32% on ``VSS``.

r25
---

RTL: the stations' valid flag moved to the free clock (design review,
F1 to F5), so the core reset no longer reaches a gate enable. Bench 16 of
16 with the stronger reset checks, coverage passes, mutants 30 of 30 and
18 of 20 on the RTL before the bench change.

Grid: M8 and M9 straps of 2 um on 12.5 um (``pdn.tcl``), bump feed
points regenerated. Floorplan, outline, pins and station region as r24.

.. image:: figures/engine_place_r25.png
   :alt: Placed engine, r25

================================== ====================== ======================
figure                             r24                    r25
================================== ====================== ======================
placement, setup at SS             -32.7 ps               -69.8 ps (TNS -0.16 ns)
A4 to B2 wire, placed              +81.3 ps               +81.3 ps
tree, clk registers at SS          622.5 to 666.7 ps      583.6 to 678.0 ps
hold buffers at the tree           7,842                  7,926
tree, setup at SS                  -146.9 ps              -46.4 ps (TNS -0.73 ns)
tree, hold at FF                   -12.3 ps               -25.9 ps (-22.4 at SS)
route stage, global route          0 over, 3.5 min        0 over, 3.7 min
detailed route                     59.8 min, 0            58.5 min, 0
extracted setup at SS              -102.1 ps (-7.73 ns)   -82.4 ps (-2.90 ns)
extracted hold at FF               -14.7 ps (-197.1 ps)   -10.4 ps (-139.7 ps)
================================== ====================== ======================

The worst endpoint at placement is the new flag ``verdict_valid_reg``
(-69.8 ps, ideal clocks), which the hub's send flag now reaches through the
flag's load enable across the 450 um wire; after routing it is no longer
among the worst 20. Before the tree's repair its earliest register
was ``late_stage[239]`` (623.9 ps at SS, 54 ps before the next), on a gated
leaf that the balance left as built; the register at 583.6 ps after repair
was not traced. The core reset's path, r24's worst at the tree, is gone:
the tree's setup is 100.5 ps better and the extracted TNS 4.8 ns. The worst routed endpoints at SS are
``u_output_store.entry_free[1]`` (-82.4 ps), ``map_run_cycles`` (down to
-44.8 ps), ``lane1_issue[85]`` (-44.3 ps), the hub's punt and verdict send
words (down to -38.9 ps) and the scan hub flops (-37.4 ps, the south group
again 41.5 ps early of the clk mean). Hold at FF misses on output store
entry words (-10.4 ps) and two ``punt_data`` scan inputs.

.. image:: figures/engine_route_r25.png
   :alt: Routed engine, r25

ECO on r25
----------

``make engine-eco`` on r25's ``6_final`` (first pass, 4 threads)::

    6_eco: clk group south, 64 registers -41.5 ps from the clk mean at SS, 2 delay cells, then -5.4 ps
    6_eco: 72 buffers for 162 slew pins
    6_eco: 11 buffers at shard inputs
    6_eco: 2 delay cells lend clock to 2 registers
    6_eco: 16 hold cells at pins that repair left
    6_eco: 437 cells added or resized, 62 swapped in threshold only
    6_eco: 897 nets routed again, ... 8 of them clock nets
    6_eco: detailed route 55.7 min
    6_eco: 0 routing violations
    6_eco slow: setup wns -21.6 tns -246.1, hold wns 12.4 tns 0.0
    6_eco fast: setup wns 163.4 tns 0.0, hold wns -4.5 tns -26.2

Setup went from -82.4 ps to -21.6 ps at SS (TNS -2.90 to -0.25 ns) and
hold at FF from -10.4 ps to -4.5 ps. Left at SS: ``punt_send_word``
registers (down to -21.6 ps), two of B2's inputs from the A4 to B2 hop
(``u_shard_5/req_in_lane1[2]`` -18.9 ps), ``verdict_send_word`` (-14.5 ps),
the punt gate's enable from ``punt_ready`` (-9.0 ps) and
``verdict_send_valid`` (-8.8 ps); at FF the scan hub flops' D pins (down
to -4.5 ps) and two ``punt_data`` scan inputs.

The stage then failed its own name check, and make removed its SPEF: the
slew step looked up shard pins (``u_shard_0/req_in_lane1[81]`` and others)
with their bus brackets escaped, found none, and so left those pins
unbuffered (r24's passes, run outside make, had the same miss). The lookup
now tries the plain name after the escaped one; the stage has not been run
again. For the figures below, ``6_eco`` was extracted in a session of its
own.

Own clock script on that extraction: port skew 27.8 ps at SS and 25.7 ps
at FF (6_final: 39.9 and 24.5 ps).
Flat timing, func at SS: A4 to B2 -52.9 ps (134 of 752 ends; -40.0 ps on
``6_final``), hub to A0 -23.3 ps (12 ends; -29.5 ps), B0 to hub -11.8 ps
(4 ends; -29.9 ps). The hop into B2 got worse while the engine's own
timing reads -18.9 ps at B2's pins: B2's clock stands early of A4's, and
the ECO stage aligns the engine's register groups but not the shard pins.
The FF runs had not finished when this was written.

Not done in this run: drc on r25, ``make metrics`` beyond the clock
script, a shard-pin alignment for the A4 to B2 hop (not yet in the flow), and a
second ECO pass.

Sign-off run on r25
-------------------

``signoff run signoff/adf_engine.toml`` on ``6_final`` and its GDS, every
check but drc, 8 jobs::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 138 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  crossings    2 of 2 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  placement    4 of 4 items passed, 560 s
    PASS  rtl          6 of 6 items passed, 644 s
    PASS  grid         7 of 7 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 1603 s
    OPEN  electrical   7 of 13 items passed, 2105 s
    PASS  parasitics   3 of 3 items passed, 2109 s
    PASS  corners      11 of 11 items passed, 2112 s
    OPEN  slack        27 of 30 items passed, 2113 s
    PASS  macros       7 of 7 items passed, 2114 s
    PASS  power        4 of 4 items passed, 2313 s
    PASS  lvs          7 of 7 items passed, 3298 s
    FAIL  ir           2 of 3 items passed, 3591 s
    PASS  exceptions   3 of 3 items passed, 3981 s
    OPEN  clocks       14 of 16 items passed, 3982 s
    PASS  constrained  19 of 19 items passed, 3982 s
    PASS  sdc          21 of 21 items passed, 3983 s
    PASS  routing      6 of 6 items passed, 4483 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       13 of 19 items passed, 0 s

The run ended ``SIGNOFF FAIL``: 23 passed (routing and goals too); ir
failed only on its pending row, now removed; levels failed because the
shard's signed report predates the change to ``rtl/adf_port_station.sv``
and the bench, which the shard's bench reads (pending row; the shard's run
must be repeated); record failed because r14's recorded figures no longer
hold (setup, hold, power, cell area, cells, endpoints). The open items, as
the run gives them::

    slack: fail setup/func/SS: -0.082396 ns, u_output_store.select_punt_reg/QN to
      u_output_store.entry_free[1]_reg/D; 147 of 23620 endpoints miss, by 3.121 ns in all
    slack: fail hold/func/FF: -0.01041 ns, final_stage[266]_reg/QN to
      u_output_store.entries[8].entry_word[118]_reg/D; 39 of 23620 endpoints miss
    electrical: fail slew/func/SS: 202 pins over; worst _42032_/A 0.4188 ns (at most 0.32)
    clocks: fail slew/func/TT: 74.057 ps (at most 60), seed_hash[6]_reg/CLK; 1 of 10381 pins over

ir passes: 2.24% on ``VDD`` and 2.34% on ``VSS`` (2.5% allowed), and its
pending row is removed. Port skew passes at every corner; clocks is open
on one clock pin's slew at TT. drc was left out (started after the run);
the levels check passed on r24 against the signed shard, which r25 did not
change.

