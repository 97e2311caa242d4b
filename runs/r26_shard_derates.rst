r26: shard with the far grant, SRAM derates by corner
=====================================================

The shard of the current RTL (the mapping bank's far write grant, bit 86
beside bit 85 at the pins) under the constraints that derate the SRAMs'
typical view by corner (SS 1.62 late, FF 0.66 early; the plan, SRAM
derates) and leave ``scan_en`` free in the shift mode. The flow is
unchanged. It was built from synthesis with ``make shard-route`` and one
ECO pass, 8 threads to the route and 6 in the ECO, from commit ``1261fc7``,
a trial merge whose shard RTL, flow and constraints equal those of
``a7c2296`` but for one comment line. Slack is at SS with 5% derates and
25 ps uncertainty, from the flow's own extraction and reports, and then
from a full run of the sign-off command.

Flow figures
------------

================================ ============== ==============
figure                           r22            r26
================================ ============== ==============
synthesized cells                39,226         39,279
placed cells (no taps, macros)   --             42,124
placement, SS                    --             -10.9 ps
registers' clock skew, SS        41.1 ps        39.9 ps
hold buffers at the tree         333            280
tree, SS                         --             -22.3 ps
global route, before repair      -66.1 ps       -47.4 ps
global route, after repair       -30.3 ps       -16.1 ps
hold buffers at global route     78             93
detailed route                   57.7 min, 0    26.4 min, 0
extracted setup, SS              -48.7 ps       -2.4 ps
extracted TNS, SS                -2.66 ns       -2.4 ps
extracted hold, FF               +5.5 ps        +7.2 ps
slew pins over 320 ps            --             8 (worst 327 ps)
================================ ============== ==============

r22's figures are with the 10% SRAM derate at every corner; the placed
figures of r22 were those of r21's placement and are not repeated here.

The one failing endpoint reads filter way 0 at the SS derate::

    filter_bank.ways[0].sram.macro/rd_out[10] (fakeram_256x64)   353.2 ps
    _63338_/Y (XOR2x2_ASAP7_75t_L)                                131.4 ps
    ... five XNOR2x2 and an AND2 of the syndrome tree
    filter_bank.s2_read_syndrome[0]_reg/D                        -2.44 ps slack

The SRAM's read at SS is 353 ps (218 ps at the typical view), and the
first XOR sees the macro pin's 38 fF of load. Before the derate change
this class had tens of ps to spare, and r22 closed on other paths.

The eight slew pins are the inputs of one net's loads at 321 to 327 ps.

ECO
---

One pass of the ECO stage (``flow/adf_shard/eco.tcl``) on ``6_final``::

    6_eco: 1 buffers for 8 slew pins
    6_eco: 67 cells added or resized, 1 swapped in threshold only
    6_eco: 151 nets routed again, 131 on the changed cells, 0 with other pins and 20 cut over a pin at a tile edge
    6_eco: detailed route 9.0 min
    6_eco: 0 routing violations
    6_eco slow: setup wns 1.8 tns 0.0, hold wns 26.6 tns 0.0
    6_eco fast: setup wns 69.2 tns 0.0, hold wns 9.9 tns 0.0

No pin is over the slew limit after it. The shard's final database is
now this first pass (``6_eco``); the second and third passes that r22
needed stay as make targets outside the build.

Sign-off
--------

A full run of the command on ``6_eco`` with ``--record`` (-j 6, 28 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS adf_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================ ==============
figure                           r26, sign-off
================================ ==============
setup, SS (func)                 +1.8 ps, ``filter_bank.s3_own[2]_reg`` to ``queue[382]_reg``
hold (func)                      +9.9 ps
static drop                      0.246% VDD, 0.240% VSS (at most 0.5%)
power                            33.9 mW
mutants                          28 of 30, 20 of 20 (survivors 8 and 10, as listed in the README)
timed endpoints                  30,692 (24,878 in r22; ``scan_en`` is now free in the shift mode)
================================ ==============

The SRAM paths are estimates, since the macros' timing views are typical
only; the derates by corner stand in for the corner views.

Not checked
-----------

The engine has not been placed or routed against this shard's routed views,
so flat timing, the engine's levels check and the shard's clock skew from
our own script were not run on it.
