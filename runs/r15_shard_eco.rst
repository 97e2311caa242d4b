r15: shard ECO with held non-default rule wires
================================================

The ECO stage (``make shard-eco``, ``flow/adf_shard/eco.tcl`` of commit
``f81ca07``, 6 threads) on the routed shard of r11. Sign-off
ran on its database with a configuration that differs from
``signoff/adf_shard.toml`` only in ``[files]`` (6_eco.odb and a 6_eco.gds
streamed by ``flow/gds.tcl``), not recorded. The routed database of r11
still leaves the shard (``SHARD_FINAL_STAGE = 6_final``).

Cause of the r13 shorts
-----------------------

The r13 record put the SRAM clock shorts on the ECO's re-route of those
nets. That was wrong: the six ``sram.clk_gated`` wires of 6_eco have the same
points, layers and vias as in 6_final. What differs is the taper. These nets
carry the tree's non-default rule (``sram_clock``), and the first route
tapers their last segments to the default width at the pins. The detailed
router writes back every wire it loads, and drops the taper, so the same
segments come back at the rule's width, into the macro's obstruction beside
its M4 clock pin. Counted in sign-off's ``routing/nets.def``:

=============================== ============ ============
net                             TAPER, r11   TAPER, r13
=============================== ============ ============
clk                             2            0
clknet_0_clk                    24           12
clknet_2_0_0_clk                14           10
filter_bank.ways[0..3] clk      5 each       1 each
mapping_bank.ways[0] clk        6            0
mapping_bank.ways[1] clk        3            0
=============================== ============ ============

Changes in the stage
--------------------

- Every non-default rule net that is not routed again is copied into its
  global wire, which the router does not read, and put back after the route
  where its points are unchanged.
- The SRAM clock gates and their gated nets are held (``setDoNotTouch``)
  and kept out of every re-route list.
- Slew pins over the limit on the extracted wires get a BUFx6f of their
  own before repair, half-way from the driver to their centre. Repair's own
  estimate had left them (r13). A first try at the centre put the whole
  wire on the buffer's input: ``response_station.lane0_next[4]``, one load
  99 um from its AO21x1, then measured 363 ps there.

Figures
-------

=========================== ======================= =======================
figure                      routed (r11)            after the ECO
=========================== ======================= =======================
cells changed               \-                      103 added or resized,
                                                    403 threshold swaps,
                                                    5 slew buffers (18 pins)
nets routed again           \-                      261 (19 cut on a pin)
detailed route              53.8 min                30.3 min, 0 violations
non-default wires put back  \-                      7 of 12; the router
                                                    moved the 5 trunk nets
                                                    ``clknet_*``
setup, SS (own extraction)  -79.7 ps, TNS -8.06 ns  -48.1 ps, TNS -0.26 ns
hold, FF (own extraction)   -4.9 ps                 +9.8 ps
=========================== ======================= =======================

Sign-off on the ECO database (``SIGNOFF FAIL``, 31 checks pass)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.056477 ns (at least 0), req_in_lane0[1] to
              mapping_bank.ways[0].sram.clock_gate.gate/ENA; 42 of 12044 endpoints miss,
              by 0.4001 ns in all
    FAIL  routing      5 of 8 items passed
            fail rules/Corner_Spacing/M4: 1 ...: clknet_2_0_0_clk and
              filter_bank.ways[0].sram.clk_gated at 38.588 92.532 um
            fail rules/Metal_Spacing/M4: 4 ...: clknet_2_0_0_clk and
              filter_bank.ways[0].sram.clk_gated at 38.588 92.532 um,
              filter_bank.ways[0].sram.clk_gated and filter_bank.ways[1].sram.read_data[22]
              at 36.783 92.388 um, ...

Electrical (no slew pin over at any corner), hold in both modes, DRC, LVS,
IR, RTL comparison, equiv and gatesim pass. The 50 routing misses of r13
(shorts, spacing, rect-only) are down to 6, all within 2 um of
(38.6, 92.4) um, where the trunk net ``clknet_2_0_0_clk`` was moved by the
router and lost its taper.

Open
----

- The trunk nets that the router moves come back without taper. Holding
  them too (as special nets during the route, or by routing only the
  changed nets in a scratch session) is the next step; the ECO database
  does not leave the shard until its routing passes.
- Setup at the SRAM clock gates' enables: the mapping ways' gates stand in
  the logic band, up to 95 um from their SRAMs' clock pins, and the tree
  stage hangs them on the root net (84 ps of insertion at SS) so that the
  SRAM pins, 160 ps further on, arrive with the registers (+21 and +44 ps
  from their mean at the tree stage). The SDC's reference register has
  234 ps, so the enables, decoded from the request pins, see the clock
  150 ps early. The SRAM read paths of those ways have 30 to 41 ps of slack
  (first run of the stage in this record), so delaying the gates cannot
  close it alone: it needs a registered enable, an RTL change, or the gate
  beside its SRAM with the enable's wire in the path.
