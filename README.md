# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Routed engine, r24](runs/figures/engine_route_r24.png)

![Routed shard, r22](runs/figures/shard_route_r22.png)

## Targets and results

Bench, mutant and coverage figures from runs of the command on the
write-grant RTL with the bench that adds the eviction-against-write-back
timings and the shard 17 case; shard sign-off from the full run of the
command on the shard's third ECO pass of r22 (`6_eco3`); engine sign-off, flat timing and own
figures from r24 (routed, before its ECO); flow figures from the run records in `runs/` (r10 to
r24).

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic, and for one hairpin flow in one shard (A0, A4 and B2) with write grants | met at RTL |
| latency | at most 26 cycles | 26 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 16 of 16 | met |
| mutants, engine | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 (write-grant RTL) | met; survivors below |
| mutants, shard | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (write-grant RTL) | met; survivors below |
| coverage | 90% of lines and branches | lines 99.8%, branches 98.9% (write-grant RTL) | met, in CI |
| shard sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, among them slack, electrical, lvs, drc, routing, equiv, rtl, gatesim, mutants, clocks, power (34.1 mW) and IR (r22, `6_eco3`) | met |
| shard setup, SS | no negative slack | +0.2 ps at sign-off (r22, third ECO pass); -87.2 ps in r20 | met |
| shard hold, FF | no negative slack | +9.6 ps at sign-off (r22) | met |
| shard slew | at most 320 ps | no pin over at any corner (r22) | met |
| shard static drop | at most 0.5% (its share of 3%) | 0.23% with the SRAM figures of the requirements | met |
| shard utilization | 52% | 52.4% (own script, r11) | met |
| shard clock | skew at the port registers | 16.4 ps from the mean at SS, 14.8 ps at FF (own script); insertion 216.7 ps at SS | met |
| engine placement | WNS no worse than -42 ps | -32.7 ps against the signed shard's views (r24); -35.2 ps in r23 | met |
| A4 to B2 hop at placement | meets its budget | +81.3 ps slack placed, +166.4 ps on M6 and M7 (r24) | met |
| engine clock tree | hold met at both corners | structure with delay-cell balance (r24): clk registers 622.5 to 666.7 ps at SS (mean 643.1), 390.1 to 428.4 ps at FF (mean 408.0); `axi_clk` +5.3 ps (SS) from the clk mean; 1,211 delay cells; after 7,842 hold buffers hold -12.3 ps (FF), setup -146.9 ps (SS), placement parasitics | open |
| engine route | routed, no overflow | r24: global route 0 edges over in 3.5 min, detailed route 0 violations in 59.8 min, no antenna flag; setup -102.1 ps at SS (TNS -7.7 ns), hold -14.7 ps at FF, 193 slew pins over, extracted (r23: 8,530 edges over) | routed; timing open |
| engine sign-off | SIGNOFF PASS | r24 on `6_final`, no verdict (DRC and levels unfinished): 22 checks pass, among them equiv, rtl, gatesim, lvs, routing, power and grid; open on slack, electrical and clocks; ir fails at 3.0% against 2.5% (pending row added) | open, `signoff/pending` |
| engine setup, SS | no negative slack | -102.1 ps, 232 endpoints, TNS -7.75 ns, worst into `u_sequencer.full_restart_reg`, then the core reset into the verdict station's gate (r24); r14: -716.9 ps | open |
| engine hold | no negative slack | met at SS; -7.9 ps at TT, -14.9 ps at FF (33 endpoints), `punt_ready` into the punt station (r24) | open |
| engine slew | at most 320 ps | 193 pins over at SS, 40 at FF, up to 466 ps (r24); load and fanout met | open |
| engine clock | port skew at most 42 ps | 83.8 ps at SS, 44.7 ps at FF, 66 of 462 port registers over, scan hub flops early (r24, own script agrees) | open |
| flat timing | no negative slack at any hop | r24 routed, before its ECO: every 12 um hop meets setup and hold; A4 to B2 -13.8 ps setup at SS (4 ends), hub to A0 -45.8 ps setup at SS, B0 to hub hold -8.1 ps (SS) and -20.2 ps (FF), descriptor wire hold -8.5 ps (FF); whole-design WNS -102.1 ps setup (SS), -29.0 ps hold (FF) in func, -31.6 ps hold in shift (FF) | open |
| SLVT share | at most 35% of cells | shard 7.2%, engine 9.4%, routed (own script, r14) | met |
| cells | about 22,000 per shard, 16,000 engine | 38,756 per shard, 29,654 engine (synthesis); 39,226 per shard with write grants | over plan, under the limits; the grants add 0.50% to the shard's synthesized area against 0.8% of margin |
| outline | 557 x 371 um L; bounding box at most 308,000 um2 | 677.4 x 451.4 um L, box 305,795 um2, L 244,375 um2 (shard 111.0 x 208.4 um, hub 32.0 um, notch edges on the router's tiles, r24) | over plan, within the goal |
| channels | 12 um gaps and channel, hub from the engine's cell area (32 um) | gaps 11.664 um, row channel 11.976 um; hub strip 31.968 um (own script, r14) | met |
| scan flush | every chain shifts | shard: 4 chains, 5,746 flops (placed shard of r22); engine: 37 chains, 10,381 engine and 8 x 5,746 shard flops (r24 routed, `6_final`) | met |
| reset | one clk edge of reset suffices | four-state check passes on the RTL of `466583a` | met at RTL |

Round trip and latency on the gate netlists (`make netlist-latency`, zero
delay): the routed engine's netlist of r24 (`6_final`) with the signed
shard's netlist (r22, `6_eco3`) at every placement, against 11 cycles for
the round trip, equal for all shards, and 26 for the latency. Every one of
the 23 kinds and outcomes of the latency run took 26 cycles. The engine's
ECO netlist has not been run. The simulation has no delays, so timing
rests on flat timing, which it does not cover.

| shard placement | round trip (ECHO) | lane 0 requests | lane 1 requests | descriptor latency |
|---|---|---|---|---|
| 0 | 10 | 10 | 10 | 26 |
| 1 | 10 | 10 | 10 | 26 |
| 2 | 10 | 10 | 10 | 26 |
| 3 | 10 | 10 | 10 | 26 |
| 4 | 10 | 10 | 10 | 26 |
| 5 | 10 | 10 | 10 | 26 |
| 6 | 10 | 10 | 10 | 26 |
| 7 | 10 | 10 | 10 | 26 |

The design is not signed off. The shard passes (r22); the engine has not passed. Open, in order of
what they block:

- Engine routing: with the verdict pins on the notch's west edge and the
  station in the strip between B2 and the notch (r24), global route ends
  with no overflow and detailed route with 0 violations in 59.8 min. At
  the inner corner of the south edge, pins and station stood in the row
  channel that the A4 to B2 hop fills, and global route left 8,530 edges
  over (r23).
- Engine timing (r24, routed, extracted): setup -102.1 ps at SS (TNS
  -7.75 ns), worst into `u_sequencer.full_restart_reg`, then the core
  reset into the verdict station's gate enable (-92.6 ps), which crosses
  about 450 um from the hub in one cycle; a reset copy beside the station
  would need the `rst_n` pin there in the same cycle, so the fix is open.
  Hold -14.9 ps at FF on the punt station. An ECO stage (`make
  engine-eco`: slew buffers, sizing and hold repair on the extracted wires,
  local re-route) is written; its third run had not finished routing when
  this was written (r24).
- Engine slew: 193 pins over 320 ps at SS on the routed engine (r14: 569).
- Engine drop: 3.00% (VDD) and 3.12% (VSS) against the engine grid's 2.5%
  (r24); r14 passed on the same pads with the shard's earlier power.
- Engine clock: the designed structure of the plan (trunk, channel tree,
  register groups, `axi_clk` twin) is built by `flow/adf_engine/clock.tcl`
  and `clock_balance.tcl`. The tree builder balances every clock gate's
  tree apart from its group's ungated registers (192 ps of spread in r19);
  delay cells in front of the early trees and group roots hold every clk
  register within 23.6 ps of the mean at SS on placement parasitics (r24,
  1,211 cells). Routed and extracted, the port registers spread 95 ps at
  SS and the skew check misses by 83.8 ps against 42 ps, worst on the scan
  hub flops under the south pins (571.3 ps against a mean of 655.1 ps).
  Hold repair adds about 7,800 buffers; before it, the worst hold paths are
  the shard chains' scan inputs and the AXI port's registers, where skew
  is not the cause.
- Shard closure: the write-grant shard of r22, after three ECO passes on its
  routed database, gives SIGNOFF PASS (setup +0.2 ps at SS, hold +9.6 ps at
  FF, no slew pin over). The steps from r20's -87.2 ps:
  the port reference read on extracted wires as sign-off reads it, station
  clocks delayed by ECO where their D pins are short (r21), repeaters to
  the far SRAM gates, half-way buffers on the long wires of failing paths,
  and a buffer beside the one SRAM gate whose enable missed (r22, three ECO
  passes). The engine of r23 is placed against this database's views.
- Flat timing (r14): A4 to B2 setup -144.0 ps and hub to A0, B0 to hub
  about -60 ps at SS, B0 to hub hold -7.1 ps, on the engine's misses above.
- Mutant survivors. No input reaches any of them, so no bench run can
  catch them:
  - context store, `context_full = held_above[2]` stuck at 0 (engine 99,
    control). That flag means 33 or more descriptors held after a cycle in
    which one output leaves and none enters, and intake stops at 32, so it
    is 0 in every state after reset;
  - filter bank, `!rst_n` stuck at 0 in the block of `eviction_valid`,
    `eviction_pop_pending` and `epoch` (engine 111, control), and mapping
    bank, the same in the block of `word_valid`, `word_head` and
    `word_tail` (shard 109 in an earlier draw; the latest draw has no such
    survivor). `clearing` resets both blocks one edge later and holds them
    through the 256-cycle clear, and in that one edge nothing reads them,
    since responses, sweep steps and plans are reset by `rst_n` itself;
  - SRAM clock gate, `scan_en` stuck at 1 at the gate's test enable (shard
    8). The gate then clocks the macro in every cycle, and the macro model
    changes its read data in cycles without a read, but a bank takes read
    data only in the cycle after its read, which the gate clocks anyway.
    Only power changes;
  - reset pipeline, `first_n` stuck at 1 (shard 10). The shard leaves reset
    one cycle early and ends its table clear a cycle early, and the engine
    issues nothing to a shard until its own count of the clear has ended.

  The filter bank's `s2_serve` stuck at 1 as the select of `s3_own_data`
  (shard 17) is caught in run `test=cases`. A step there takes the empty
  slot of a compare dropped after a parity error in the reverse lookup,
  whose fields are those of the word it corrects, and the word's eviction
  one round later shows that its write-back kept the old age.

RTL freeze: the RTL is frozen at commit `466583a`. Later RTL changes cite the
report, review finding or failing test that needs them:

| commit | change | cause |
|---|---|---|
| `d087df2` | verdict and punt stations; ports offer no word from the edge after the first edge with `rst_n` low | r14 (-716.9 ps at `verdict_ready`), review R15 |
| `c111270` | mapping ways' SRAM clock gates open on the lane 0 valid bit | r15 (-56.5 ps), r16 (-42.1 ps) at the gate enable |
| `298e32d` | write grants in the lane 1 request; stage-2 handover flag per mapping way | goal `bench_max_cycles_per_descriptor` 2.004 (one hairpin flow in one shard), review R14, W1 to W7 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | self-checking bench and its reference model |
| `model/murphi/` | protocol models, run by `make model` |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, GDS; own checks in `flow/metrics`, `flow/sim` |
| `signoff/` | sign-off configuration and open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan, interface, budgets, bus plan, design review, integration notes |
| `runs/` | run table and records |

## Use

The test command is `make ci`. It runs the sign-off command on the bench,
the mutants and coverage, takes the shard through global placement, runs the early
constraint checks on both levels and the floorplan check.

`make signoff` takes both levels to GDS and runs the sign-off command and the
project's own checks on them: `make metrics` (utilization, SLVT share, clock
skew and insertion, channels), `make flat-timing` (both levels' netlists and
parasitics in one timer), `make scan-flush`, `make reset-check` and
`make netlist-latency` (the bench's latency and round trip runs, zero delay,
on the engine's gate netlist with the shard's at all eight placements). Each own
check is seen to fail on the inputs in `tests/cases/`. `make bus-plan`, run
after flat timing and outside `make signoff`, reads every bus segment's
route, repeaters, stations and slack from the final engine database and
the flat timing tables (`doc/bus_plan.rst`). It has taken both
levels to GDS and through their sign-off runs (r11 for the shard, r14 for
the engine). The shard's final database is now its third ECO pass
(`6_eco3`, `make shard-eco`), which `make signoff` builds on the way to the
shard's GDS. `make shard-eco shard-views shard-gds` in a clean clone holding
r22's build up to `6_final` made the three passes again, and the command
gives SIGNOFF PASS on the result (setup +0.15 ps at SS, record r22); the
whole of `make signoff` has not been run from a clean checkout since.
A clean-checkout run of `bash .ci/run` on `ec54b5c` passed in 1,959 s, with
other runs on the machine, over the aim of about 20 minutes; the mutants
(1,304 s) run beside the shard's placement (1,527 s).

`make handoff` writes the views of both levels into `build/handoff/` from
their final databases as they stand: GDS, LEF, Liberty at SS, TT and FF,
gate netlist, SPEF, the SDC of each mode, and the engine's pin order tables
for its neighbours (`doc/integration.rst`). It ends with a check that every
view is there and that the LEF and each Liberty file agree on every pin.

`make` rebuilds every result from the committed files into `build/`. The
project needs the installed tools Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which is the project's sign-off.
