r06: engine placement on the 637.2 x 425.0 um outline diverges
==============================================================

Commit ``19749b1``, engine netlist of 28,586 cells (9,635 flops, 91 ICGs),
shard views from the placed r05 shard, ``flow/adf_engine/place.tcl``.
Every try stopped in global placement with::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

======================================== ===================================
try (density 0.55 unless given)          Nesterov end
======================================== ===================================
timing-driven (committed script)         overflow 0.70 at 3,840, penalty 8e32
timing-driven, net weight max 1.2        overflow 0.96 at 2,190
not timing-driven                        overflow 0.77 at 3,430
not timing-driven, density 0.70          overflow 0.81 at 3,200
cells moved out of the shards first      overflow 0.68 at 3,960
======================================== ===================================

Read from the runs:

- Free area is 23,550 um2 of a 270,086 um2 core; movable area is 6,627 um2,
  so the placer has room.
- Stopped at overflow 0.60, 11,827 of 29,206 movable cells lay inside shard
  outlines, in clusters at x 240 to 300 um beside the row channel and along
  the west edges of shards 0 and 7.
- With all cells first moved out of the shard outlines
  (``-skip_initial_place``), the wire length still rose 24 times between
  iterations 250 and 500 (6.2e5 to 1.5e7), and overflow climbed from 0.77 to
  0.97 while the density penalty grew without bound. Timing-driven weights
  are therefore not the cause; the placer's density field over the
  fixed shards is. The cause is not yet found.

The earlier outline (702 x 468 um, r02 and the placement after it) placed
with an earlier version of the script. Next tries: a coarser bin grid, hard placement
blockages over the shards in place of their fixed outlines, or the engine
cells fenced to the hub, channel and gap regions.

.. image:: figures/engine_gpl_r06.png
