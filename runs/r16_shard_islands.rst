r16: shard with its SRAM clock gates on islands beside the SRAMs
=================================================================

The shard from synthesis to its routed database with 8 threads, on the RTL of
``d087df2`` plus the mapping ways' gate enable below, and the flow changes
committed with this record. Slack at SS with 5% derates and 25 ps
uncertainty.

Changes
-------

- Each SRAM's clock gate (ICGx5) stands on an island of two rows, 5.184 um
  wide, in the pin channel beside its SRAM's clock pin, placed and held by
  the floorplan script. Blockages cover the island's free sites, since
  detailed placement counts a cell under a blockage as out of its row: with
  one blockage over the whole island it stopped on the 30 island cells
  (DPL-0033). The floorplan check counts the islands' cells apart and
  fails on any other cell in a keep-out.
- No non-default rule: the gated clock wires are a few microns long, and
  the tree builder's own rule (``CTS_NDR_0`` on the root and five trunk
  nets) is turned off, since the detailed router drops its taper at the
  pins of a net it moves (r15). The ECO stage no longer copies such wires
  aside, and stops if any net carries a rule.
- The mapping ways' clock gates open on the lane 0 request's valid bit or
  the planned idle operation, whatever the hop (RTL, ``adf_sram_256x128``
  and ``adf_mapping_bank``). The SRAM's own enable keeps the hop decode.

Gate enable
-----------

A first run with the islands and the gate enable of ``d087df2`` placed at
-36.1 ps (``mapping_bank.ways[0].sram.macro/ce_in``) and missed after the
tree at the gate::

    mapping_bank.ways[0].sram.clock_gate.gate/ENA (ICGx5_ASAP7_75t_L)  871.29  913.36  -42.07 (VIOLATED)
    mapping_bank.ways[1].sram.clock_gate.gate/ENA (ICGx5_ASAP7_75t_L)  868.90  886.85  -17.95 (VIOLATED)

The path runs from ``req_in_lane0[1]`` through the hop decode (OR2, OR3,
INV) and five buffers down 200 um of wire to the foot of the band, where a
mapping way's clock pin is. The gate hangs on the root's first net and takes
the clock at 140.5 ps against the 247.3 ps of the reference register, since
its SRAM must see the clock at the registers' mean after the gate's own
87 ps. The early clock is the cost of a gate beside its SRAM that drives
the SRAM at the mean. Taking the hop decode out of the gate's enable left
the path with one gate ahead of its wire.

Figures
-------

=========================== ======================= =======================
stage                       islands, old enable     islands, valid enable
=========================== ======================= =======================
global placement            -174.4 ps               -146.4 ps
placement                   -36.1 ps                +5.5 ps
tree, SS registers          211.3 to 259.4 ps       201.0 to 242.6 ps
after the tree              -42.1 ps, hold met      +0.6 ps; hold +18.8 (SS),
                                                    +9.5 ps (FF); 333 hold
                                                    buffers
global route, after repair  \-                      -12.4 ps, TNS -0.18 ns;
                                                    hold +26.9 (SS), +9.1 ps
                                                    (FF); no overflow
detailed route              \-                      0 violations after 62.6
                                                    min
extracted                   \-                      -25.0 ps, TNS -0.22 ns;
                                                    hold +26.9 (SS), +6.5 ps
                                                    (FF)
ECO stage                   \-                      -61.6 ps, hold met, 0
                                                    routing violations
=========================== ======================= =======================

r11 for comparison: -58.1 ps after global route, -79.7 ps extracted, hold
-4.9 ps at FF.

The ECO stage (83 cells added or resized, 196 nets routed again) left the
routing clean but made setup worse, at ``mapping_bank.ways[1].sram.macro/addr_in[5]``
(-61.6 ps) behind a re-routed net, so the routed database stays the final
one.

SRAM clocks after the tree, at SS (ps from the registers' mean):

=============================== ========== ==========
SRAM                            net        offset
=============================== ========== ==========
filter ways 0 and 1             clknet_3_0 +29.6, +25.0
filter ways 2 and 3             clknet_3_2 +25.4, +20.9
mapping way 0                   clknet_2_0 -3.8
mapping way 1                   clknet_2_1 -5.5
=============================== ========== ==========

The SRAM clock pins see 54.7 to 56.5 ps of slew.

Sign-off
--------

``signoff run signoff/adf_shard.toml -j 5 --record`` on the routed database
(6_final, its GDS streamed by ``flow/gds.tcl``)::

    FAIL  lvs          6 of 7 items passed, 402 s
            fail wells: 6 n-wells reach no tap (fill every row): 34.02,42.3225 um, 21.924,0.8775 um, ...
    FAIL  electrical   13 of 14 items passed, 1362 s
            fail pending/slew/*: nothing fails under the pending row adf_shard:electrical:slew/*: remove the row
    FAIL  slack        35 of 38 items passed, 1368 s
            fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
            fail setup/func/SS: -0.025044 ns (at least 0), filter_bank.ways[2].sram.macro/rd_out[12] to
                 filter_bank.s2_read_syndrome[19]_reg/D; 37 of 12044 endpoints miss, by 0.2281 ns in all

Slew and hold now pass, and the open rows for them are removed. The six
n-wells without a tap are the six clock gates: each stood in the middle of
its island's row with blockages over the sites on both sides, so no fill
joined its well to the taps at the row's ends. The floorplan now puts each
gate against the end cell on its SRAM's side; that change takes a new shard
run and was not run here. The setup miss is on the filter SRAMs' read data,
whose clocks stand 20 to 30 ps after the registers' mean.

Passing in this run (24 checks, 63 minutes): lock, size, placement,
structure, design, grid, macros, coverage, parasitics, corners, equiv,
crossings, exceptions, constrained, clocks, sdc, power, routing, bench, ir,
rtl, drc, gatesim and mutants. The recorded figures (``runs/signoff.csv``)
give hold +0.3 ps at worst over the modes and corners, 38,774 cells after
synthesis (38,756 in r11), and 33.6 mW in the workload against 31.4 mW in
r11: the mapping SRAMs now take a clock edge whenever lane 0 carries a
request.
