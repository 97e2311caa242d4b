r13: shard ECO on the routed database
=====================================

The ECO stage (``make shard-eco``, ``flow/adf_shard/eco.tcl``) on the
routed shard of r11, with 6 threads. It now runs through to 0 routing
violations. A full sign-off run on its database (GDS and views written from
6_eco, ``signoff run signoff/adf_shard.toml -j 6`` with ``[files]`` pointing
at it) found shorts at the SRAM clock pins, so the routed database of r11
still leaves the shard (``SHARD_FINAL_STAGE = 6_final``).

Cause of the DRT-1231 stop
--------------------------

In r11 detailed routing stopped on ``filter_bank.queue[57]_reg/SE`` with
no access point, and re-routing the nets of the cells beside every changed
cell did not help. That register was neither resized nor moved, its scan
enable net kept its wire, and its pin access was generated (``#stdCellPinNoAp
= 0``). The database shows why. The router works in tiles of 7 x 7 gcells
(570 nm) and cuts each tile's wires at the tile's edges. The SE pin shape
(M2, x 46.867 to 47.885 um) crosses the edge at x = 47.880 um by 5 nm, and
the first route had left the net's M2 wire cut there, with no via::

    M2 pin   46867 170586 47885 170604
    SEG M2   47880..47970 and 47853..47889 at y 170595

The tile east of the edge took the cut end as its own pin, while all of the
pin's access points lie west of it. Net by net, the stage now decodes the
wires before the route, and re-routes every net with a bare end on one of
its own pins on a tile edge (the edges of the three tile offsets, 0, 2 and
5 gcells). The neighbour rule of r11 is dropped.

Other changes in the stage:

- Nets whose pins changed are re-routed too, since setup repair swaps the
  inputs of cells that it does not resize.
- A cell swapped only to another threshold keeps its place and its wires.
  The kit's three flavours of a cell differ in their implant layers alone.
- The hold step keeps the SDC's own reference register for the input
  budgets. Picked again on the extracted clock, another register moved
  every input budget by 7.6 ps.

Figures
-------

=========================== ======================= =======================
figure                      routed (r11)            after the ECO
=========================== ======================= =======================
cells changed               \-                      102 added or resized,
                                                    456 threshold swaps
nets routed again           \-                      268 (19 cut on a pin)
routing violations          0                       0, in 9 passes
detailed route              53.8 min                36.4 min
setup, SS                   -79.7 ps, TNS -8.06 ns  -47.8 ps, TNS -0.17 ns
hold, SS                    +27.8 ps                +27.8 ps
hold, FF                    -4.9 ps                 +9.8 ps
slew over 320 ps, SS        11 pins, worst 364.7    11 pins, worst 337.8
=========================== ======================= =======================

Two earlier runs of the same stage during its repair, with other settings
of the hold step, reached -42.3 and -42.2 ps at SS and also routed clean.

Sign-off on the ECO database
----------------------------

``SIGNOFF FAIL``. Hold now passes in both modes, and DRC, LVS, IR, RTL
comparison, equiv and gatesim pass as in r11. Three checks fail::

    FAIL  slack        35 of 38 items passed
            fail setup/func/SS: -0.056215 ns (at least 0), req_in_lane0[1] to
              mapping_bank.ways[0].sram.clock_gate.gate/ENA; 37 of 12044 endpoints miss,
              by 0.302 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _43449_/A1 0.3378 ns (at most 0.32)
    FAIL  routing      5 of 10 items passed
            fail rules/Short/M4: 12 ...: filter_bank.ways[0].sram.clk_gated and
              inst:filter_bank.ways[0].sram.macro at 38.798 42.216 um, ...

The shorts, spacing and end-of-line misses all lie on the ``clk_gated`` nets
at the SRAMs' clock pins (M4, next to the macro's obstruction). The routed
database of r11 passes this check, so these wires come from the ECO's route,
which left them against the macro (wrong: r15 finds the same wires, which
lost their taper at the pins when the router wrote them back). Its own count was
0 and the layout DRC passes, because the SRAM layouts are empty. The next
try keeps the SRAM clock gates and their nets out of the ECO.

Open
----

- Eight of the 11 slew pins hang on one net, a BUFx6f with 38 loads over
  63 um, which measures 328 ps extracted. Repair's own wire estimate puts
  that pin at 118 ps, so it buffers nothing. The other three are 1 to 2 ps
  over.
- The worst setup path is the SRAM clock gate's enable, which repair itself
  leaves at -42.7 ps.
- The tile-edge scan covers the wires as they stand before the route. A
  net that this route leaves cut on a pin at a later pass's tile edge could
  still stop it.
