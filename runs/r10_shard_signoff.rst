r10: shard routed clean, first full sign-off run
================================================

Commit ``bab54c7`` from the placement on, ``make shard-gds shard-views``
with 8 threads, then ``signoff run signoff/adf_shard.toml -j 6``. Slack at
SS with 5% derates and 25 ps uncertainty; propagated clocks from the tree on.
This layout was superseded by r11 (flop mapping), so its figures stand for
the stations and the first sign-off reports only.

Stations
--------

In r07 the detailed router stopped at 549 violations, all at the east edge
where the 512 bus outputs leave on every second M4 track and the station
registers stood two to a row against the pins. The 363 stations now stand in
four columns 4 um apart, pin by pin in turn, from 1.5 um inside the core
edge. Global placement improved as well (-96.5 ps against -114.0 ps), and
global routing had no overflow after repair.

The detailed router's violations by pass (49.9 minutes in all, 8 threads)::

    31,256  10,468  9,653  1,614  501  106  62  17  17  0

=========================== ================================ ================================
stage                       r07                              r10
=========================== ================================ ================================
global placement            -114.0 ps                        -96.5 ps, TNS -15.3 ns
placement                   +0.5 ps                          +0.5 ps, TNS 0
tree, SS registers          208.7 to 234.0 ps                209.6 to 231.9 ps, skew 22.3 ps
after the tree              -19.1 ps                         -17.7 ps; hold +23.1 (SS), +6.9 ps (FF)
global route, after repair  -70.9 ps, 392 edges over         -89.0 ps, TNS -3.47 ns, no overflow
detailed route              549 violations after pass 19     0 after pass 9
extracted                   \-                               -80.0 ps, TNS -4.19 ns; hold +18.7 (SS), +1.9 ps (FF)
=========================== ================================ ================================

Net names
---------

The first extraction read back with 1,000 warnings such as::

    [WARNING STA-1652] build/adf_shard/6_final.spef line 355943, pin scan_in_2_buffer:12 not found.

The scan ports' buffers and the nets behind them share names, so the
parasitics writer's internal nodes read back as pins of those cells, and
hold read -17.0 ps at SS. The detailed-route session now renames such nets
before it writes the final database (8 nets), and hold reads +18.7 ps. The
rename was applied to this run's routed database by the same commands, so
that the routing was not repeated.

Sign-off
--------

The first full run of the command on the shard (``FAIL``)::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 149 constant outputs not listed under [[allow]] ...
            fail unread_input: 151 unread inputs not listed under [[allow]] ...
    FAIL  rtl          3 of 6 items passed
            fail registers: 5401 of 5721 registers' next states differ from the RTL ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 19 pins over; worst _48203_/A2 0.331 ns (at most 0.32) ...
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.079997 ns (at least 0), filter_bank.s1_index[4]_reg/QN to
                 filter_bank.s2_word[18]_reg/D; 314 of 12044 endpoints miss, by 4.231 ns in all
            fail hold/shift/FF: -0.007851 ns (at least 0), req_in_lane1[71] to
                 filter_bank.s1_inject[2]_reg/D; 40 of 12044 endpoints miss
    FAIL  mutants      all: 70 % (at least 85), 21 of 30 caught
    ERROR record       runs/signoff.csv has no row for adf_shard

It passed lock, design, bench, coverage, gatesim, size, equiv, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
clocks, sdc, constrained and exceptions.

============================ =====================
figure                       value
============================ =====================
utilization                  52.0%
setup, func SS / TT / FF     -80.0 / +49.7 / +66.6 ps
hold, func SS / TT / FF      +18.7 / +10.9 / +1.9 ps
hold, shift TT / FF          -2.5 / -7.9 ps
clock latency, skew          212.8 ps, 29.7 ps
port skew                    14.3 ps
power (workload, TT)         21.2 mW, of it SRAMs 2.19 mW
static drop                  0.24% (without the SRAM adders below)
DRC                          0 violations, 20,019 stock markers
============================ =====================

Causes and what followed:

- The constant outputs and unread inputs are the zero padding of the lane 1
  request and of both responses, and the drained flag that shifts out at the
  top. They are listed under ``[[allow]]`` with that reason.
- The RTL comparison pairs registers by name and state. Synthesis put the
  inverter on the D side of every flop (the kit's scan flops have only QN),
  so each flop held its register's value inverted, and 5,401 registers read
  as different, while the netlists were equal to each other (equiv passes)
  and the bench passed on the final netlist (gatesim). Synthesis now keeps
  the value in the flop and puts the inverter after QN, which needs a new
  layout of both levels (r11).
- The SRAMs' Liberty power in this workload gave the adders for the drop
  analysis (doc/plan.rst, Layers and power).
- The shard-level mutant draw needs better tests of the filter bank's queued
  words, the mapping bank's forwarding and the notice queue.

.. image:: figures/shard_route_r10.png
