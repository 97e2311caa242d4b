r05: reshaped shard through global route
========================================

Commit ``19749b1``, shard 111.024 x 206.280 um (21.6 um pin channels, filter
ways 20 M4 pitches apart), ``make shard-route`` in a clean build folder,
4 threads to the tree, 8 for routing. Slack at SS with 5% derates and 25 ps
uncertainty; propagated clocks from the tree on.

=========================== =============================================
stage                       result
=========================== =============================================
synthesis                   38,220 cells, 5,733 flops, 6 ICGs, 6 SRAMs
global placement            -187.6 ps, TNS -34.9 ns
placement, after repair     -10.0 ps, TNS -0.057 ns; 39,805 cells, SLVT 5.7%
tree, SS                    registers 214.1 to 247.7 ps, skew 33.6 ps
tree, FF                    registers 121.6 to 149.9 ps, skew 28.2 ps
SRAM clocks                 +0.4 to +12.9 ps from the register mean (SS); slew 57 to 202 ps
after the tree              SS -51.8 ps, TNS -0.404 ns; FF hold +9.3 ps; 518 hold buffers
global route                overflow 0, M3 63%; SS -65.5 ps before repair
after repair                SS -40.2 ps, TNS -0.824 ns; hold +23.1 (SS), +2.2 ps (FF); 88 hold buffers
route after repair          360 edges of overflow, M2 132 and M4 225 (GRT-0116)
detailed route              770 violations after 11 passes, 16 GB; not finished
=========================== =============================================

Three tries at the global-route stage:

- The unbounded ``repair_timing -setup`` ran 1,400 iterations (90 min) and
  then the incremental route after hold repair stopped with GRT-0232.
- A full route after repair, with setup repair bounded to 300 iterations,
  ended on GRT-0116 with the overflow above.
- With ``-allow_congestion`` on that route the stage completed (23 min of
  repair); the detailed router then had 1,639 violations at 20% of its first
  pass and 770 after eleven passes, and was stopped with the session.

The SRAM clock pins of the two mapping ways see 198 to 202 ps of slew, from
the long pin-channel run; the sign-off clock-slew bar has not been read
against it yet. No routed database, GDS or routed views of this shard exist.

.. image:: figures/shard_place_r05.png
