Integration notes for the filtering and hairpin engine
======================================================

The engine is one hard block, ``adf_engine``, which holds eight placements
of the hardened shard ``adf_shard``. Its outline is the L described in the
plan (Floorplan), and the port's packet buffer fills the notch in its
north-east corner. Four neighbours meet it at its pins: the parser on the
west edge, the packet buffer on the notch's west edge, and the slow path
and the register bus on the south edge. This note gives what each of them
needs at the boundary. What the ports carry, and when, is specified in the
interface document.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/adf_engine`` and ``build/handoff/adf_shard``. The engine's
views hold the shards as instances, so a flat analysis needs the shard's
views as well.

=========================================== =========================================================
file                                        view
=========================================== =========================================================
``LEVEL.gds``                               layout stream of the final stage, as the flow wrote it
``LEVEL.lef``                               abstract, every used layer blocked over the whole outline
``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``  timing model of each corner
``LEVEL.v``                                 gate netlist
``LEVEL.spef``                              parasitics extracted from the routed layout
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     constraints of the functional and the scan shift mode
``pin_orders.rst``                          pin order tables of the engine
=========================================== =========================================================

The views come from the final databases as they stand (``SHARD_FINAL_STAGE``
and ``ENGINE_FINAL_STAGE`` in the Makefile), and the target never reruns a
stage. Each timing model is written in an OpenROAD session of its own, with
the routed parasitics and the propagated clock, and without the port drivers
of the constraints, which ``write_timing_model`` would count into every arc.
The engine's model uses the shard's model of the same corner. The SDC files
are the mode constraints as read into a session with the parasitics and
written out whole, so they no longer need the project's scripts. Times are
in ps and capacitances in fF. The netlists hold the tap cells too, which
have no timing view and read as black boxes.

The target ends with a check that every view is present and not empty, and
that the LEF and each Liberty file list the same signal pins with the same
directions. Supply pins (``VDD``, ``VSS``) are left out on both sides. The
check is seen to fail on the inputs in ``tests/cases/handoff``.

Pins
----

Every pin is placed by the engine's floorplan script, on every second track
of its layer that keeps clear of the supply straps. Pins are 0.256 um long
into the die. On the south edge the groups follow each other 1 um apart.

========================== ================ ========================================== ===== ========
pins                       neighbour        edge                                       layer pitch
========================== ================ ========================================== ===== ========
``desc_*``                 parser           west, centred on the row channel           M4    0.096 um
``verdict_*``              packet buffer    notch's west edge, from 6 um north of B2's M6    0.128 um
                                            bus pins (y 281.9 to 300.0 um)
``punt_*``                 slow path        south, after the scan pins                 M7    0.128 um
``s_axi_*``                register bus     south, after the punt pins                 M7    0.128 um
``rst_n``, ``axi_rst_n``   chip reset       south, next to the south-west corner       M7    0.128 um
``clk``, ``axi_clk``       chip clock       south, where the engine's clock trunks     M7    0.128 um
                                            begin
``scan_*``                 test controller  south, after the resets                    M7    0.128 um
========================== ================ ========================================== ===== ========

The pitch is wider where a track under a supply strap is skipped. The
notch's south edge carries no pins.

``make handoff`` writes ``build/handoff/adf_engine/pin_orders.rst`` from the
engine's DEF, one table per interface, and fails when a port has no pin or
two pins share a track of one layer on one edge. The order counts every
signal pin on an edge from 1, from the west end of a south edge and from the
south end of a west edge. On the west edge the descriptor bits therefore run
from ``desc_data[127]`` at the south end to ``desc_data[0]``, followed by
``desc_ready`` and ``desc_valid``. The tables have this form (rows from the
floorplan database; the file of the final run is the reference)::

  ============== ==== ===== ====== ======= =====
  pin            edge layer x (um) y (um)  order
  ============== ==== ===== ====== ======= =====
  desc_data[127] west M4    0.128  208.284 1
  desc_data[126] west M4    0.128  208.380 2
  ...
  desc_ready     west M4    0.128  220.572 129
  desc_valid     west M4    0.128  220.668 130
  ============== ==== ===== ====== ======= =====

Clocks
------

============ =============== ============== ==========================================
clock        functional      scan shift     pin
============ =============== ============== ==========================================
``clk``      840 ps          10 ns          ``clk``, south edge
``axi_clk``  1,680 ps        10 ns          ``axi_clk``, south edge
============ =============== ============== ==========================================

``axi_clk`` is divided from the source of ``clk`` outside the engine and
enters on its own pin. Both waveforms start at 0, so ``axi_clk`` rises with
every second rising edge of ``clk``, and every crossing between the two is
timed at the 2:1 ratio with no exception. The chip must bring both pins
their rising edges together, because the constraints put no latency or skew
between them. Any offset between the two pins comes out of the crossing
paths' margin. The register bus is on ``axi_clk`` and must be clocked by
``axi_clk`` itself or a clock of the same phase.

Both clocks are propagated inside the engine. The port budgets below count
from the clock edge as it reaches a register near the mean arrival of the
engine's tree, not from the clock pin. A neighbour's port registers should
see their clock at that time, and any difference is taken from or added to
the budget. The timing models give the insertion from each clock pin as
``max_clock_tree_path`` and ``min_clock_tree_path``.

===================================================== ===================== =====================
figure                                                SS                    FF
===================================================== ===================== =====================
``clk`` insertion, pin to mean register arrival       from the final run    from the final run
``axi_clk`` insertion, pin to mean register arrival   from the final run    from the final run
spread of port registers about their mean             from the final run    from the final run
===================================================== ===================== =====================

Resets
------

Both resets are synchronous and active low, and each acts on its own clock
domain only. Each must be driven from a register on its own clock, within
the budget below. A reset takes effect at the first edge of its clock at
which it is sampled low.

============= =========== =============================================================
reset         clock       effect of this reset alone
============= =========== =============================================================
``rst_n``     ``clk``     clears everything on ``clk``, the descriptors in flight
                          included. ``desc_ready`` stays low until the shards have
                          cleared their tables (at most 288 cycles after ``rst_n`` rises).
                          An AXI access outstanding when it begins, or arriving before
                          the clear ends, is answered SLVERR.
``axi_rst_n`` ``axi_clk`` resets the AXI handshake only. The ready and valid outputs
                          of ``s_axi_*`` are low from the next cycle on, and an access in
                          progress completes inside without an answer. Traffic,
                          settings and tables are not disturbed.
============= =========== =============================================================

The interface document (Resets) gives the exact cycles and what happens to a
transfer in the cycle before the reset takes effect.

Port budgets
------------

The budgets are the delays outside the engine, as in the constraints of the
functional mode. An input budget is the time from the clock edge to the
pin that the neighbour may use, and an output budget is the time after the
pin that the neighbour needs. Every minimum is 0. Every input is driven by
a ``BUFx4_ASAP7_75t_R``, every port is loaded with 5 fF, and transitions
are held to 320 ps.

======================================================= ============= ===========
ports                                                   clock         max (ps)
======================================================= ============= ===========
``desc_valid``, ``desc_data``, ``desc_ready``           ``clk``       336
``verdict_valid``, ``verdict_data``, ``verdict_ready``  ``clk``       294
``punt_valid``, ``punt_data``, ``punt_ready``           ``clk``       462
``rst_n``, ``scan_en``, ``scan_in[35:0]``,              ``clk``       420
``scan_out[35:0]``
``s_axi_*``, ``axi_rst_n``                              ``axi_clk``   840
``scan_in[36]``, ``scan_out[36]``                       ``axi_clk``   420
======================================================= ============= ===========

In the scan shift mode every port has 4,000 ps outside in the 10 ns cycle,
and ``scan_en`` is free, so that its switch is timed too. Chains 0 to 35
are on ``clk`` and chain 36 is on ``axi_clk``, so no chain changes clock.

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``, with pins on the M9
straps of its grid. The M8 and M9 mesh has straps 2 um wide on a 12.5 um
pitch for each rail. The chip's bumps feed the M9 straps directly. Each rail
has pads of about 16 um on a 50 um grid, the ``VSS`` grid offset by half a
pitch both ways, and each pad feeds the strap under it at three points
6 um apart. ``make engine-bumps`` writes these feed points into the sign-off
configuration (``signoff/adf_engine.bumps.toml``), 96 pads for ``VDD`` and
84 for ``VSS`` on the current outline. The notch carries no grid.

The static drop limit of 3% per rail is shared out as 2.5% for the engine's
grid and 0.5% for a shard's own grid, because the drops of the two levels
add.

================================================== =====================
figure                                             value
================================================== =====================
static drop of the engine's grid, ``VDD``          from the final run
static drop of the engine's grid, ``VSS``          from the final run
static drop of a shard's grid                      from the final run
================================================== =====================

Known limits
------------

- The design is not signed off. The open items are listed in the README
  and in ``signoff/pending``.
- The abstract is the full 3:2 rectangle with the notch blocked on every
  layer, because the die is a rectangle in the database and the notch an
  obstruction inside it. The packet buffer's abstract therefore overlaps
  the engine's at the chip level, and the chip's placement check must
  allow that overlap in the notch.
- The kit has no layout for the SRAMs. The GDS holds them as empty cells
  (``fakeram_256x128``, ``fakeram_256x64``), which the chip must fill.
- The SRAMs have a typical timing view only, derated by corner from the
  kit's own scaling (1.62 late at SS, 0.66 early at FF, 1.10 and 0.90 at
  TT). Every timing figure that includes them is an estimate.
- The SDC files refer the port budgets to a register of the level by name
  (``-reference_pin``), so they apply to a session with its netlist. A chip
  session with the timing model needs no budgets, because the model's arcs
  count from the clock pin and include the clock insertion.
- ``desc_data[127:124]`` are not read, and ``s_axi_bresp[0]`` and
  ``s_axi_rresp[0]`` are always 0, as the interface document states.
