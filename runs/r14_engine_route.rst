r14: engine routed, first layout sign-off of the engine
=======================================================

Commit ``b7669ca`` flow: detailed routing, extraction and the layout stream
of the engine (``make engine-route engine-gds``) on the r12 global-route
database, on the routed shard's views of r11 (``build/adf_shard``,
6_final), then a full sign-off run, flat timing and the own figures. The
RTL and netlists are those of r11 and r12.

Detailed route
--------------

8 threads, 105.7 minutes, 0 violations, no unrouted net, no antenna
violation; 104 nets renamed apart from cells of the same name. Violations
by pass::

    pass 0   20,377        pass 4 (guides)     20
    pass 1    3,484        pass 5 (guides)     14
    pass 2    2,230        pass 6 (stubborn)    0
    pass 3       67

.. image:: figures/engine_route_r14.png

Extracted timing (the flow's own report, ``6_final.rpt``)::

    6_final slow: setup wns -750.0 tns -13748.4, hold wns -11.1 tns -94.4
    6_final fast: setup wns -495.6 tns -495.6, hold wns -8.7 tns -62.3

against -671.4 ps (SS) at the end of the global-route stage. Worst setup
endpoints at SS: ``u_verdict_port.out_gate.gate/ENA`` -750.0 ps,
``verdict_data[*]_reg/D`` -383.5 to -95.8 ps, ``punt_send_word[*]_reg/D``
down to -105.8 ps, the shard scan inputs ``u_shard_4/scan_in[3]`` -111.0 ps.

Sign-off
--------

``signoff run signoff/adf_engine.toml -j 8 --record`` (72 minutes):
``SIGNOFF FAIL``, 10 checks passed and 13 failed only on the open-item rows
of the unrouted engine, under which nothing failed any more: gatesim,
crossings, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics and record. Those rows are removed. What failed::

    OPEN  structure    4 of 6 items passed
            fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: desc_data[124], desc_data[125], desc_data[126], desc_data[127]
    OPEN  equiv        5 of 6 items passed
            fail macros: 32 of 4152 macro inputs differ from the synthesised netlist:
              u_shard_7/scan_in[0], ...
    OPEN  rtl          4 of 6 items passed
            fail registers: 366 of 10029 registers' next states differ from the RTL:
              lane1_issue[4], response_data[0], ...
            fail macros: 32 of 4152 macro inputs differ from the RTL: u_shard_7/scan_in[0], ...
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 569 pins over; worst u_shard_0/req_in_lane1[6] 1.524 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _38625_/Y 59.28 fF (at most 46.08)
    OPEN  slack        21 of 30 items passed
            fail setup/func/SS: -0.71687 ns, verdict_ready to u_verdict_port.out_gate.gate/ENA;
              354 of 22844 endpoints miss, by 13.64 ns in all
            fail setup/func/TT: -0.55871 ns; setup/func/FF: -0.47195 ns
            fail hold/func/SS: -0.027707 ns, punt_ready to punt_taken_reg/D; 52 endpoints
            fail hold/func/TT: -0.018632 ns; hold/func/FF: -0.013701 ns, scan_in[20] to
              u_shard_5_scan_in_0/SI; 91 endpoints
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.070674 ns (at most 0.042), 124 of 456 port registers over
            fail slew/func/TT: 64.336 ps (at most 60), punt_send_word[18]_reg/CLK; 7 of 10002 pins over
    OPEN  levels       0 of 1 items passed
            fail adf_shard: no run of its own has judged this GDS
    OPEN  goals        3 of 4 items passed
            fail bench_max_cycles_per_descriptor: 2.004 (at most 2)

Passed: lock, size, design, bench (16 of 16), coverage, placement, mutants,
exceptions, constrained and sdc. The routing rules hold (7 checks), DRC
passes on 612 of 3,060 windows (249,332 markers in 19 rules that stock
blocks break too, not judged), LVS passes (metal and vias traced to the
cells' and the shards' pins), and the static drop passes with the bump feed
points. Figures: die 303,337 um2 (the L's bounding box), 7,934.9 um2 of
engine cells, 787,782 um of wire, 20.97 mW.

Three of the open items are configuration, and were re-run on their own
(``--only structure,equiv`` and ``--only rtl``), all passing:

- ``desc_data[127:124]`` are ignored on input and the register block
  answers only OKAY and SLVERR (descriptor format and registers in the
  interface document): listed under ``[[allow]]`` with that reason.
- A shard reads its scan inputs only while scan_en is high, so the
  ``[[inserted]]`` entry now holds ``u_shard_*/scan_in`` at 0 with
  scan_en.

Causes found in the reports
---------------------------

- Slew: 335 pins on one net, ``_26117_``, driven by a single TIELOx1 near
  the hub: the constant request and response bits of shard A0's chain ends
  (``rsp_in_lane0`` of A0 and the spare lane 1 bits), 1.52 ns at SS. The
  engine flow has no tie fan-out repair; one tie cell a pin is the fix.
  The rest are the verdict and punt data registers at the end of the
  verdict wire (``verdict_data[56]_reg/D`` 1.21 ns) and the port's clock
  gate enable.
- Setup: the verdict handshake of r12 (``verdict_ready`` to the port's
  clock gate in the hub, 400 um from the pins), now -716.9 ps at SS.
- Hold at SS and TT: ``punt_ready`` to ``punt_taken_reg/D``, -27.7 ps
  (52 endpoints); at FF the shard scan inputs, -13.7 ps (91 endpoints).
- Clock: 124 of 456 clk port registers lie over the 42 ps port-skew bar
  (70.7 ps at SS, own script 70.7 ps); the registers spread from 666.1 to
  772.7 ps.
- RTL comparison and equiv: 316 RTL registers found no partner and 50
  differed, and 32 shard scan inputs differed, in both checks. The shard
  scan inputs are driven from the engine's chain registers
  (``u_shard_N_scan_in_K``), which neither the RTL nor the synthesised
  netlist has. With those inputs held at 0 with scan_en (below), both
  checks prove every point, the RTL comparison in 168 s, so the register
  misses followed from the scan inputs alone.

Flat timing
-----------

``make flat-timing`` (sta, both netlists, the engine's SPEF and each shard's
SPEF by instance path). 84 drivers are unannotated and all have no load:
the 4 unread descriptor bits, and in each shard 10 spare enables of the
SRAM ways that synthesis left unread. The script counted those shard
outputs as misses until this record; it now counts any driver without a
load apart, and still fails on any other unannotated driver.

============== ============= ============= ============= =============
figure         func SS       func FF       shift SS      shift FF
============== ============= ============= ============= =============
setup WNS      -668.7 ps     -464.8 ps     +4,792.4 ps   +4,992.1 ps
hold WNS       -67.9 ps      -23.8 ps      -73.0 ps      -23.7 ps
hub to A0      -60.0 / +156.3 +279.0 / +54.8 pass          pass
A4 to B2       -144.0 / +309.8 +130.8 / +197.0 pass        pass
B0 to hub      -61.9 / -7.1  +285.2 / -5.5 hold -7.1     hold -5.5
12 um hops     pass          pass          pass          pass
============== ============= ============= ============= =============

Hops are setup / hold slack. Every 12 um hop (A0 to A1 through A3 to A4,
B2 to B1, B1 to B0) meets setup and hold at both corners; the least hold
is +37.2 ps (B1 to B0, SS).

Own figures
-----------

``make metrics`` on the final databases:

=============================== ======================== ==============
figure                          value                    result
=============================== ======================== ==============
SLVT share, engine              9.43% of 43,974 cells    pass
SLVT share, shard               7.18% of 42,326 cells    pass
clk port skew, engine           70.7 ps SS, 50.4 ps FF   miss (42 ps)
axi_clk port skew, engine       2.2 ps SS                pass
clk insertion, engine           736.8 ps mean at SS      \-
shard utilization               52.41%                   pass
gaps between shards             11.664 um                pass
row channel                     11.976 um                pass
hub strip, west edge to A0, B0  31.968 um                miss (20 um)
strip B2 to the notch           16.416 um                pass
strip A4 to the east edge       40.608 um                pass
=============================== ======================== ==============
