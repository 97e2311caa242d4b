r21: port reference on wires, scaled wire estimate, station clocks by ECO
=========================================================================

The write-grant shard (RTL of ``298e32d``) from placement to its routed
database with 8 threads and the flow of ``686267d``, then the ECO stage with
6 threads, a full run of the command on the ECO's database, and two trials
of a revised ECO stage on the same routed database (``r21e``). Slack at SS
with 5% derates and 25 ps uncertainty.

Diagnosis on r20
----------------

- Port reference. The SDC takes its port budgets from the register nearest
  the clock mean at every corner (``at_mean_arrival``). Read before the
  parasitics, it picked ``mapping_bank.class_sum[0]_reg`` on zero wire;
  sign-off picks ``filter_bank.insert_encode.data[18]_reg`` on the extracted
  clock, 29 ps later. Reading the SDC again after ``read_spef`` gives
  sign-off's figures exactly (-87.2 ps, TNS -3.14 ns). The old ECO had put
  three hold buffers (135 ps) on an input path because of it.
- Wire estimate. Extracted signal capacitance over the placement estimate,
  median over 9,260 nets of 2 fF and more: 1.19, alike in every size bin;
  over the global-route estimate: 1.10; clock nets 0.92 to 1.04.
- Output stations. The tree clocks them 15 to 23 ps before the mean. The
  response feedthrough ``rsp_in_lane1[8]`` to ``rsp_out_lane1[21]_reg/D``
  crosses the shard twice (60 um of wire on one AND2 output, 25.3 fF
  extracted against 11.5 fF at global route); the stations' output paths
  had 27 to 58 ps to spare.
- Mapping SRAM gates. Both hang on the root net ``clknet_0_clk``, about
  180 um from its buffer: 245 ps of slew at the tree estimate, 322 ps
  routed.

Changes (``686267d``)
---------------------

- ``flow/adf_shard/route.tcl``, ``flow/adf_engine/route.tcl``: the SDC is
  read again after the global-route estimate and after extraction.
- ``flow/lib/session.tcl``, ``flow/adf_shard/setup.tcl``: the placement
  estimate's signal wire capacitance times 1.19.
- ``flow/adf_shard/clock.tcl``: a repeater half-way to an SRAM gate that
  sees over 150 ps of slew.
- ``flow/adf_shard/eco.tcl``: SDC read after the SPEF; a BUFx4 on the clock
  pins of a station leaf with over 10 ps less slack at D than at its pins,
  and over 35 ps there.

Flow figures
------------

================================ ============== ==============
figure                           r20            r21
================================ ============== ==============
global placement, worst slack    \-             -239.2 ps
placement, worst slack           -0.3 ps        -15.7 ps
registers' clock skew, SS        52.4 ps        54.6 ps
hold buffers at the tree         363            378
global route, before repair      \-             -41.4 ps
global route, after repair       -35.8 ps       -5.3 ps
detailed route                   51.5 min, 0    55.9 min, 0
extracted setup, SS              -87.2 ps       -32.9 ps
extracted TNS, SS                -3.14 ns       -1.21 ns
extracted hold, FF               -1.9 ps        -3.2 ps
ECO setup, SS                    -57.3 ps       -29.1 ps
ECO TNS, SS                      -0.17 ns       -0.40 ns
ECO hold, FF                     +10.0 ps       +9.2 ps
================================ ============== ==============

r20's extracted figures are sign-off's; r21's are the flow's, which read
the port reference as sign-off does and agreed with it on the ECO's
database (below). The placement and tree now read the wires 19% heavier, so
their slack is lower than r20's for the same design.

The repeater rule did not fire in this run: the loop read the slew from the
estimate made before the gates were hung (the log has no repeater line),
and the routed database again has mapping way 1's gate on the root net.

Sign-off of the ECO database
----------------------------

The full run of the command (``--out`` of its own, -j 6, 51 minutes) on
``6_eco``::

    FAIL  electrical   7 of 13 items passed, 501 s
            fail slew/func/SS: 1 pins over; worst mapping_bank.ways[1].sram.clock_gate.gate/CLK 0.3276 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 503 s
            fail output_setup/func/SS: -0.029071 ns (at least 0), rsp_out_lane0[91]_reg/QN to rsp_out_lane0[91]; 60 of 369 endpoints miss, by 0.3146 ns in all
            fail setup/func/SS: -0.024754 ns (at least 0), req_in_lane1[1] to filter_bank.ways[0].sram.macro/addr_in[4]; 12 of 12070 endpoints miss, by 0.0865 ns in all
    SIGNOFF FAIL shard_r21eco (not signed off): 25 passed; failed: slack, electrical, record

Hold passes at every corner and mode (+1.8 ps). The feedthrough class of
r20 is gone; its station registers have slack at D. The slew pin is the
mapping gate on the root net, at every corner and both modes. Power
34.2 mW.

The two setup classes:

- Outputs (-29.1 ps, 60 endpoints). The ECO delayed 25 of 67 station
  leaves. Two effects: sign-off picked a delayed station register as the
  port reference, and hold repair, seeing a delayed station capture its
  scan input from an undelayed one, buffered the launching register's whole
  output net, and with it the path to its pin (43.5 ps on
  ``rsp_out_lane0[91]``). 158 hold buffers stood on output paths, none in
  ``6_final``.
- Input to filter SRAM address (-24.8 ps, 12 endpoints). From
  ``req_in_lane1[1]`` through an OR2 and an OR3 to a BUFx12f with 49 loads
  (52 ps of wire and 161 ps of slew at the far AO21), then two buffers
  with 66 ps of wire to the macro's pin in the south: 415 ps from the pin.
  The placement estimate reads this path 58 ps better than extraction.

ECO trials on the same database
-------------------------------

Each trial starts from r21's ``6_final``; figures are the flow's extracted
timing (slow setup, fast hold).

============================================ ====== ======== ======== ========
trial                                        leaves setup    TNS      hold FF
============================================ ====== ======== ======== ========
r21 ECO as run                               25     -29.1    -0.40 ns +9.2
1: delayed where the pins keep 8 ps after    11     -26.4    -0.15 ns +10.0
a 38 ps (LVT) or 33 ps (SLVT) shift;
reference picked again; scan inputs on
branches of their own
2: as 1, only leaves under 10 ps at D;       7      -28.3    -0.22 ns +10.0
setup repair by sizing only
3: as 2, with up to five BUFx2 on the        7      -49.8    -0.19 ns -6.0
clock pin of an SRAM gate whose inputs miss
============================================ ====== ======== ======== ========

The shifts are the largest seen in a first pass that delayed every leaf and
measured the pins after picking the reference again (LVT: 32.0 to 38.0 ps,
SLVT: 28.2 to 32.2 ps); backing a buffer out with ``remove_buffers`` inside
the incremental route stopped the stage (GRT-0703), so the choice is made
before insertion.

- Trial 1: the output class fell to 3 endpoints (-6.9 ps); the SRAM
  address class stayed at -25.2 ps. The ECO's setup repair had counted it
  at -0.6 ps after swapping the pins of cells on it: a rewired net has no
  parasitics in the stage and is read at zero wire, while the path's cells
  stayed as they were.
- Trial 2: no output or station endpoint misses. Left: ``req_in_lane1`` to
  the filter SRAM addresses, 20 endpoints, -27.1 ps in the func mode, and
  one ``s1_index`` to ``s2_word`` path (-1.8 ps). The stage stopped in
  extraction, since its script was edited while it ran; the figures are
  from an extraction of its written database by the same commands.
- Trial 3: the four filter ways' inputs had 72 to 106 ps of read-data slack
  to trade. The chain was read at zero wire between the buffers, and
  legalization put the last one away from the gate's island (11.9 fF of
  wire): way 0's clock came 120 ps later, not about 40, and its read data
  missed by 49.8 ps. The SRAM clock block was dropped.
