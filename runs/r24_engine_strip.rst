r24: verdict station in the strip between B2 and the notch
==========================================================

The engine was built again from its floorplan against the signed shard
(r22, ``6_eco3`` as rebuilt by make), with the verdict pins and station
moved out of the row channel, and routed. Placement and tree at 4
threads, route at 8.

Cause
-----

r23's global route left 8,530 edges over at x 400 to 440 um. Reading its
congestion report by region and by net showed two things:

- 220 of them sat in the one row of tiles that holds the verdict pins. The
  notch's south edge (224.91 um) cut that row of 0.57 um tiles, and the
  router counts a tile cut by an obstruction as blocked on every layer.
- Most of the rest sat in the notch (4,262, on tiles with no capacity) and
  over A3 (3,800, mostly horizontal), on the nets of the A4 to B2 hop from
  its repeaters in the channel to B2, and on the station's own nets. B2's
  bus inputs lie on its east edge (y 225.3 to 275.9 um), so the hop's 512
  wires run west along the channel under the notch and turn north at the
  inner corner. Pins and station stood exactly there, in the 12 um of
  channel that the hop fills.

Trial e13 (``runs/trials/r23_e13_notch_gcell.tcl``) moved the notch's
obstructions of r23's ``4_cts`` up to the next tile boundary and left
everything else: 8,353 edges over after 20 rounds, with 4,326 still in the
notch. The tiles were not the main cause.

Fix
---

- ``pins.tcl``: the verdict pins go on the notch's west edge on M6, 6 um
  north of B2's highest bus pin (y 281.9 to 300.0 um), facing the strip
  between B2 and the notch. The south edge of the notch has no pins.
- ``place.tcl``: the station's 264 cells are packed at half density into
  the strip's rows nearest those pins (66 rows), 4 um clear of the pins'
  own port cells, and stay there through global placement.
- ``floorplan.tcl``: both notch edges lie on rows or sites and on the
  router's tiles (5.13 um, the least common multiple of 0.27 and 0.57 um,
  and of 0.054 and 0.57 um). The die grows to 677.4 x 451.4 um (box
  305,795 um2, goal 308,000), the notch is 272.1 x 225.7 um (40.2% of the
  width, 50% of the height). ``route.tcl`` stops if the notch corner is off
  the tiles (its lines seen to fail on the shard's routed database with a
  notch blockage 0.1 um off the tiles, and to pass on the tiles).

Results
-------

.. image:: figures/engine_place_r24.png
   :alt: Placed engine, r24

================================== ====================== ======================
figure                             r23                    r24
================================== ====================== ======================
die                                674.4 x 449.8 um       677.4 x 451.4 um
placement, setup at SS             -35.2 ps               -32.7 ps (TNS -0.09 ns)
A4 to B2 wire, placed              +77.0 ps               +81.3 ps
global route of the placement      \-                     0 over, 2.2 min
global route of the tree           8,530 over, 42 min     0 over, 3.9 min
clk registers at SS                624.3 to 675.3 ps      622.5 to 666.7 ps
farthest from the mean, SS / FF    29.7 / 29.0 ps         23.6 / 20.4 ps
axi_clk mean against clk, SS       -3.5 ps                +5.3 ps
delay cells                        1,600                  1,211
hold buffers at the tree           8,012                  7,842
tree, setup at SS                  -58.3 ps               -146.9 ps (TNS -0.80 ns)
tree, hold at FF                   -1.0 ps                -12.3 ps
route stage, global route          \-                     0 over, 3.5 min
route stage, setup at SS           \-                     -89.6 ps (TNS -0.77 ns)
route stage, hold at FF            \-                     -13.4 ps (one endpoint)
================================== ====================== ======================

The route stage's figures are on global-route parasitics after its
repair (176 more hold buffers).

Detailed route (8 threads) took 59.8 min and ended with 0 violations, no
unrouted net and no antenna flag (r14: 105.7 min). On the extracted
wires::

    6_final slow: setup wns -102.1 tns -7733.5, hold wns 0.9 tns 0.0
    6_final fast: setup wns 152.4 tns 0.0, hold wns -14.7 tns -197.1

.. image:: figures/engine_route_r24.png
   :alt: Routed engine, r24

The worst setup endpoints at SS are ``u_sequencer.full_restart_reg``
(-102.1 ps), the verdict gate's enable (-92.6 ps), ``desc_ready_reg``
(-81.4 ps), the scan hub flops in front of the chains of shards 3, 5 and 6
(their functional D, about -80 ps) and ``u_sequencer.hairpin_line[0]``
(-78.6 ps). Hold at FF misses on the punt station's ``buffer_valid[1]``
(-14.7 ps) and the ``late_stage`` registers (up to -13.3 ps). 193 pins are
over the 320 ps slew limit at SS, up to 466 ps, on nets that global-route
estimates had read within it. The global routes here are the router's
own sessions of 20 rounds, 4 threads (``runs/trials/r23_global_route.tcl``),
and the flow's stage.

Worst paths
-----------

On the tree, and again on global-route parasitics (a session of its own on
``5_1_grt``, worst -44.8 ps at SS), the worst path runs from the hub's
``core_rst_n_reg`` to the enable of the verdict station's clock gate::

    core_rst_n_reg/CLK (SDFHx4_ASAP7_75t_SL)                725.7
    ... eight BUFx16f and BUFx12f repeaters over about 450 um
    _36793_/Y (OR2x2_ASAP7_75t_SL)                         1324.4
    u_verdict_station.port_gate.gate/ENA                    1325.7   arrival
    gate clock 488 ps after the edge, setup 54.5 ps         1281.0   required

The core reset opens the station's gate, so the reset register's output
crosses from the hub to the station in one cycle, and it meets a gate
whose clock runs about 200 ps before the registers' because the gate
drives the station's tree. The station now stands about 70 um further
from the hub than in r23. The rest are within 40 ps: the punt
station's ``buffer_valid`` and gate enable, the output store's send
registers, and the scan hub flops of shards 3 to 6 (their functional D
paths, about -10 ps).

Checks on the routed engine
---------------------------

Own checks on ``6_final`` with the signed shard (``6_eco3``):

- ``make netlist-latency``: round trip 10 cycles at every placement, spread
  0, and 26 cycles for each of the 23 kinds and outcomes (zero delay).
- ``make flat-timing``: every 12 um hop meets setup and hold at SS and FF
  with at least 22 ps. Misses: A4 to B2 setup -13.8 ps at SS (4 of 752
  ends), hub to A0 setup -45.8 ps at SS (95 of 582), B0 to hub hold
  -8.1 ps at SS and -20.2 ps at FF, the descriptor wire's hold -8.5 ps at
  FF (29 of 126 ends); whole design in func -102.1 ps setup (SS) and
  -29.0 ps hold (FF), in shift -31.6 ps hold (FF). r14 had -144.0 ps on
  A4 to B2.
- ``make bus-plan``: passes, every segment routed (table in the bus plan).

Sign-off run
------------

``signoff run signoff/adf_engine.toml -j 8`` on ``6_final`` and its GDS,
beside the own checks above. Passed: lock, size, structure, design, equiv,
bench (16 of 16), coverage, gatesim (24 of 24), rtl, placement, mutants,
power, grid, parasitics, corners, lvs, macros, exceptions, constrained,
sdc, crossings and routing. Open or failing::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 193 pins over; worst event_map_error[0]_reg/D 0.466 ns (at most 0.32)
    OPEN  slack        21 of 30 items passed
            fail setup/func/SS: -0.10209 ns, intake_context[70]_reg/QN to u_sequencer.full_restart_reg/D; 232 of 23620 endpoints miss
            fail hold/shift/FF: -0.014913 ns, punt_ready to u_punt_station.buffer_valid[1]_reg/D; 33 of 23620 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.0024 % (at most 2.5), 21 mV at u_shard_3 (455.676, 108.54)
            fail drop/VSS: 3.1236 % (at most 2.5), 21.9 mV at u_shard_7 (87.54, 328.956)
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.083827 ns (at most 0.042), u_shard_1_scan_in_0/CLK at 0.5713, mean 0.6551

DRC (402 of 626 windows done) and the levels check had not finished when
the session's runs ended, so the run has no verdict. LVS passes on the
routed engine with the eight shards. The drop is new: r14
passed with the same pads, and this run counts each shard at the
34.08 mW of its signed run (294 mW in the drop run); the drop map was not
read in this session. The clock skew on extracted wires (95 ps of spread
over the port registers at SS) is far wider than the 23.6 ps from the mean
that the tree showed on placement parasitics; the scan hub flops of the
south group are the earliest.

Open
----

- The core reset's path into the verdict gate. A copy of the reset
  pipeline's second stage beside the station was written and run at RTL in
  a work tree (bench 16 of 16, coverage and mutants as before, reset check
  passing), but an exact copy is cleared from the ``rst_n`` pin in the same
  cycle, so it moves the long path to the pin (about 620 um against its
  420 ps budget), which the plan rules out. Not taken; the choices are a
  copy placed part-way in the hub, or a copy without the clear, which
  changes the ports' reset timing by one edge and the interface document.
- ECO on the routed database (``make engine-eco``, ``flow/adf_engine/eco.tcl``):
  slew buffers on the extracted wires, sizing-only setup repair, hold
  repair, only new and resized cells moved, their nets and those cut over a
  pin at a router tile edge routed again. The first run stopped on a held
  clock gate whose enable needed a slew buffer (RSZ-3006), the second on
  its own guard against re-routing clock nets, which resized registers
  need. The third run placed 60 buffers for 163 slew pins, added or
  resized 637 cells and routed 1,310 nets again (51 of them cut over a pin
  at a tile edge, 6 clock nets); its detailed route left 7,009 violations
  after the first pass over the design and was still running when the
  session's runs ended. No result.
