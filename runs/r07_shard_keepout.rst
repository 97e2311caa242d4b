r07: shard keep-outs cut, then tree, global and detailed route
==============================================================

Commits ``fecb8a1`` (floorplan) and ``778a5c1`` with the route change below,
``make shard-gds`` in a clean build folder, 4 threads to the tree, 8 for
routing. Slack at SS with 5% derates and 25 ps uncertainty; propagated clocks
from the tree on.

Keep-outs
---------

CI stopped in the floorplan check::

    FAIL: filter_bank.ways\[1\].sram.macro keep-out holds 33 cells
    FAIL: filter_bank.ways\[3\].sram.macro keep-out holds 83 cells

The filter stack stands 0.94 um taller than the mapping ways, and
``cut_rows`` left the three rows just above each mapping way, which reach
over the pin channel beside the upper filter way. The floorplan now cuts
every row back to each SRAM's keep-out (its halo all round and the whole
channel on its pin side): six rows. The check passes, and the placement
meets its target with room to spare.

=========================== ================== ==================
stage                       r05                r07
=========================== ================== ==================
global placement            -187.6 ps          -114.0 ps, TNS -15.3 ns
placement, after repair     -10.0 ps           +0.5 ps, TNS 0; SLVT 5.5%
floorplan check             2 failures         all pass
tree, SS registers          214.1 to 247.7 ps  208.7 to 234.0 ps, skew 25.3 ps
tree, FF registers          121.6 to 149.9 ps  118.1 to 139.3 ps, skew 21.1 ps
after the tree              -51.8 ps           -19.1 ps, TNS -0.047 ns; FF hold +9.0 ps
global route, before repair -65.5 ps           -162.0 ps, TNS -28.4 ns
after repair                -40.2 ps           -70.9 ps, TNS -2.39 ns; hold +22.6 (SS), +5.8 ps (FF)
route after repair          360 edges over     392 edges over (M2 143, M4 225)
=========================== ================== ==================

Route
-----

The incremental route after electrical repair stopped on GRT-0232 with this
placement, so the repaired cells are now routed again in full with
``-allow_congestion``, as after hold repair.

The detailed router's violations by pass (12 minutes a pass at first,
17 GB)::

    30,625  10,501  9,256  2,057  1,211  1,097  1,035  995  932  780
       710     698    623    595    571    553    537  2,336  769  549

It was stopped after pass 19, still at 549, so this shard has no routed
database, GDS or routed views. At pass 10 every violation lay within x 100 to 110 um and y 160 to 200 um,
the east edge where the 512 bus outputs leave on every second M4 track:
275 end-of-line keep-outs, 247 shorts, 78 spacing, mostly on M2 and M4.
The output station registers and their buffers stand in the last columns
before those pins, which leaves their wires no room to fan in. The next
try moves the stations a few microns west of the edge. The mapping ways'
clock pins hang on the tree's root net and see up to 237.5 ps of slew.

.. image:: figures/shard_place_r07.png
