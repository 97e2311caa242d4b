Shard port budgets
==================

The shard is one netlist and one layout, placed eight times, so one set of
port budgets has to serve every placement. Its bus inputs come from the
previous shard's response and request stations (or from the engine's issue
registers for A0), and its bus outputs leave straight from its own stations.
We take the input maximum from the worst bit of the longest hop, A4 to B2,
and the input minimum from the shortest hop, the 12 um gap between two
neighbours. Flat timing across both levels is the judge of every hop. These
budgets only split the cycle so that each level can close on its own.

The figures below come from ``make engine-budget``, which places three test
paths at their real lengths and reads them with OpenSTA. Wires take the
kit's own layer values for M6 (11.86 ohm/um, 0.176 fF/um) and M7
(12.53 ohm/um, 0.147 fF/um) through ``set_wire_rc -layers {M6 M7}``, and
cells and wires carry the 5% derates. The slow corner is SS (0.63 V, 100 C),
the fast one FF. They are placement estimates, not extracted figures.

Measured paths
--------------

================================================= ====== ===========================================
path                                              corner result
================================================= ====== ===========================================
station flop (SDFHx2, LVT) to A4's pin, through   SS     100.7 ps at the pin
a BUFx2 port buffer, 6 um to the first repeater
A4 to B2, 330 um on M6 and M7, two BUFx12f (LVT)  SS     123.1 ps from pin to pin, 82.8 ps edge at
repeaters, 3 um past A4's pin and half way               B2's pin
hub register to a shard's control pin, 560 um,    SS     304.4 ps at the pin, 99.9 ps edge
three BUFx12f (LVT) repeaters
12 um hop from SDFHx4 (SLVT), the fastest scan    FF     22.2 ps clock to output, 23.1 ps at the
flop of the kit, with no port buffer                     next shard's pin (early)
================================================= ====== ===========================================

Two repeaters were the fastest count for 330 um in a trial of one to five
(one was 20 ps slower, three 5 ps slower). With the shard's first floorplan
(100.2 x 181.4 um) the placed engine's worst bit runs 335 um, and the same
chain then takes 124.9 ps (``HOP_UM=335 make engine-budget``).

Setup
-----

The cycle of 840 ps less 25 ps of setup uncertainty leaves 815 ps from one
station to the next. We split it into four parts:

========================================= ====== ============================================
part                                      budget reason
========================================= ====== ============================================
output, station register to the pin (O)   120    100.7 ps measured, with room for the station
                                                 to sit up to about 20 um from its pin
hop, pin to pin (W)                       180    123.1 ps measured for an ideal repeater
                                                 chain, with room for the bend round the
                                                 notch's inner corner, vias, coupling and
                                                 repeaters displaced by congestion
skew between two shards' clock pins (S)   30     held by the engine's clock tree
input, pin to SRAM or station (I)         485    the rest, with the SRAM's 50 ps setup and
                                                 its derate inside
========================================= ====== ============================================

So the input maximum is O + W + S = 330 ps after the clock, and the output
maximum, what the outside takes after the pin, is W + S + I = 695 ps. The
input part is large because a request goes from the pin straight into the
SRAM in the same cycle. With the pins packed within 50 um of the row
channel, the farthest SRAM pin lies about 250 um from a bus pin, a buffered
wire of about 100 ps by the same measure, which leaves the decode and the
SRAM's setup well over 300 ps.

Hold
----

The earliest a bus bit can arrive is a station flop's clock to output plus a
12 um wire. The fastest scan flop of the kit gives 23.1 ps at the next pin at
FF, so the input minimum is 20 ps. The matching output minimum is -10 ps:
with the 10 ps of hold uncertainty, the shard must not change an output
earlier than 20 ps after the clock, which its station flops give without any
delay cell.

The SRAMs need 50 ps of hold. From a pin that may switch 20 ps after the
clock, the path to an SRAM input must take at least 40 ps at FF, plus the
SRAM's derate. Where it does not, hold padding goes on the short internal
branch ahead of the SRAM's input mux, never at the SRAM pin, because a delay
cell there would also sit on the A4 to B2 hop's setup path (finding R11 of
the design review).

Reset and scan
--------------

``rst_n`` and ``scan_in`` come from registers in the hub, the core reset
from the shards' copy of the engine's reset pipeline and each chain from the flop that the engine
puts at both ends of every shard chain. The longest such route, from the hub
to A4's control pins, is under 500 um. We measured 560 um at 304.4 ps with its
register (228 ps of it the wire). The budget is 120 ps for the register,
270 ps for the route and 30 ps of skew, so these inputs arrive at most 420 ps
after the clock. ``scan_out`` is held to 330 ps outside (the 270 ps route, the
skew and the hub flop's setup), which leaves the shard 485 ps from its last
chain flop to the pin.

This split holds only because of the hub flops at the chain ends. The
engine's scan ports have 420 ps outside, and a direct route from them to A4
takes up to 270 ps more, which would leave a shard nothing.

``scan_en`` has no register in the hub. It goes from the engine's pin
straight to all eight shards. The functional mode holds it low. The shift
mode leaves it free with the 4,000 ps of every port, so that the switch
between shift and capture is timed against the 10 ns clock. The flow leaves
it free as well, with the
shift mode's minimum delay of 0 ps, so that repair also sees the shift paths
and their hold, and times its setup over twelve core cycles, since it
changes only between shift and capture.

Summary
-------

======================================== ========= ========= =====================
ports                                    min (ps)  max (ps)  mode
======================================== ========= ========= =====================
``req_in_lane*``, ``rsp_in_lane*``       20        330       func, input
``req_out_lane*``, ``rsp_out_lane*``     -10       695       func, output
``rst_n``, ``scan_in*``                  20        420       func, input
``scan_en``                              0         420       flow, over 12 cycles
``scan_out*``                            -10       330       func, output
every port                               0         4000      shift (10 ns clock)
======================================== ========= ========= =====================

Every port is driven by a BUFx4 (RVT) and loaded with 5 fF, as at the
engine's own ports. The load covers the first repeater of the long hop
(2.26 fF for a BUFx12f) and up to 15 um of M6. The driver gives a sharper
edge than the 83 ps that reaches B2's pins, and the few ps that the shard's
input buffer loses to that lie inside the input part's margin. Views of the
shard are written from its constraints without the drivers, because
``write_timing_model`` would count the clock port's driver into every arc.

The same budgets serve A0, whose bus inputs come from the engine's issue
registers a few um away, and B0, whose outputs the engine's join logic reads
in the hub.
