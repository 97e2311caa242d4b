r08: engine placed at full size in a fenced hub
==============================================

Engine netlist of 28,755 cells (9,636 flops, 91 ICGs) with the register
block's reset change, shard views from the placed shard of r07,
``make engine-place`` with 6 threads. Slack at SS with 5% derates, 25 ps
uncertainty, ideal clocks and placement parasitics.

Cause of the divergence
-----------------------

The r06 tries all diverged at about the same point. Read over more runs of
the global placer alone (4 threads each):

======================================== =======================================
try                                      Nesterov
======================================== =======================================
default bins (512 x 512)                 overflow 0.375 at 330, then HPWL 25x, GPL-0305
bin grid 256 or 128                      HPWL 25x after 300, no convergence in 5,000
``-max_phi_coef 1.02``                   overflow 0.24 at 890, then HPWL 25x
``-disable_pin_density_adjust``          GPL-0305
``-skip_io``                             HPWL 25x after 500
south strip under the A row              GPL-0305
stop at overflow 0.30, then legalize     legal; WNS -1.21 ns after repair
======================================== =======================================

Each time the wire length rose 25 times within about 100 iterations while
the density penalty was still small (1e-6), so penalty growth is not the
cause. In the stopped try, 2,502 cells still lay over shards and the
rest spread over every strip, gap and channel, with the hub 30% full.
The logic is pulled between the descriptor pins (west), the punt and AXI
pins (south) and the verdict pins (notch), and the free area is 9% of the
core in narrow strips.

Fix
---

- The engine logic is fenced into the hub for global placement by a
  blockage over everything east of it. The placer's own region support was
  tried first and gave the hub a negative free area (``Utilization:
  -14.596 %``). The blockage goes after global placement, so repair buffers
  and legalization can use the channels.
- Port buffers and their registers are pinned (FIRM) at their pins before
  global placement, the verdict registers at the notch's south edge.
- The hub is 32 um wide (was 20): the engine has 28,700 cells against the
  plan's 16,000, and 20 um of hub rows would be 78% full before repair.
- The south row stands on a 4.32 um strip of rows, where the punt, AXI,
  scan and clock pins' registers sit under their pins.
- A second, iteration-bounded timing repair after the first.

With the fence the placer reverted once near overflow 0.13 (GPL-0324) and
then finished.

Result
------

=========================== ==================== ====================
figure                      stopped at 0.30      fenced hub (this run)
=========================== ==================== ====================
die                         643.7 x 429.3 um     657.5 x 438.5 um
engine cells                50,979               51,118
hub utilization             29.5%                46.1%
WNS at placement            -1,208.3 ps          -330.4 ps
TNS                         -477.5 ns            -63.0 ns
A4 to B2 hop, placed        \-                   +249.5 ps slack (M6/M7: +397.6)
=========================== ==================== ====================

The engine is placed and legal at full size; the placement target of
-42 ps is missed by 288 ps. The 533 failing endpoints, by group::

    128  -330.4  verdict_data registers at the notch edge
    131  -290.1  verdict port skid registers
     32  -182.4  response_data (register block read-back)
    106  -158.6  punt_data registers
      1  -152.4  inject_taken
     21  -149.9  join, joined and context
     46   -97.8  punt port
     46   -55.2  sequencer

The verdict paths run from the output store's read select in the hub
through about ten gates and then 360 um of buffered wire to the registers
at the notch. The plan gives that wire its whole cycle, so the read select
needs a register in the hub ahead of it (one more cycle of latency, 26 of
the allowed 26). The join and sequencer paths are 12 to 14 gates deep with
undersized gates on 10 to 25 fF of hub wire. Neither is fixed in this run.

.. image:: figures/engine_place_r08.png
