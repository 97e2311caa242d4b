# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Routed engine, r14](runs/figures/engine_route_r14.png)

![Routed shard, r22](runs/figures/shard_route_r22.png)

## Targets and results

Bench, mutant and coverage figures from runs of the command on the
write-grant RTL with the bench that adds the eviction-against-write-back
timings and the shard 17 case; shard sign-off from the full run of the
command on the shard's third ECO pass of r22 (`6_eco3`); engine sign-off, flat timing and own
figures from r14; flow figures from the run records in `runs/` (r10 to
r23).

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
| engine placement | WNS no worse than -42 ps | -35.2 ps against the signed shard's views, write-grant RTL (r23); +3.0 ps against r16's tree-stage views (r17) | met |
| A4 to B2 hop at placement | meets its budget | +77.0 ps slack placed, +162.3 ps on M6 and M7 (r23) | met |
| engine clock tree | hold met at both corners | structure with delay-cell balance (r23): clk registers 624.3 to 675.3 ps at SS (mean 654.0), 386.3 to 439.1 ps at FF; `axi_clk` -3.5 ps (SS) from the clk mean; after 8,012 hold buffers hold -1.0 ps (FF), setup -58.3 ps (SS), placement parasitics | open |
| engine route | routed, no overflow | r23: 8,530 edges over after 20 global-route rounds, at the verdict station where the A4 to B2 bundle crosses the row channel; r14 (before the station) routed with 0 violations in 105.7 min | open |
| engine sign-off | SIGNOFF PASS | FAIL: open on slack, clocks, electrical, levels and the throughput goal; structure, equiv and RTL comparison pass in runs of their own with the configuration that r14 adds (r14) | open, `signoff/pending` |
| engine setup, SS | no negative slack | -716.9 ps, 354 endpoints, worst `verdict_ready` to the verdict port's clock gate (r14) | open |
| engine hold | no negative slack | -27.7 ps at SS (52 endpoints), -13.7 ps at FF (91) (r14) | open |
| engine slew | at most 320 ps | 569 pins over at SS, 335 on one tie cell's net (r14) | open |
| engine clock | port skew at most 42 ps | 70.7 ps at SS, 50.4 ps at FF, 124 of 456 port registers over (r14, own script agrees) | open |
| flat timing | no negative slack at any hop | every 12 um hop meets setup and hold; A4 to B2 -144.0 ps setup at SS, B0 to hub hold -7.1 ps (SS) and -5.5 ps (FF) (r14) | open |
| SLVT share | at most 35% of cells | shard 7.2%, engine 9.4%, routed (own script, r14) | met |
| cells | about 22,000 per shard, 16,000 engine | 38,756 per shard, 29,654 engine (synthesis); 39,226 per shard with write grants | over plan, under the limits; the grants add 0.50% to the shard's synthesized area against 0.8% of margin |
| outline | 557 x 371 um L | 674.4 x 449.8 um L, 242,700 um2 (shard 111.0 x 208.4 um, hub 32.0 um) | over plan |
| channels | 12 um gaps and channel, hub from the engine's cell area (32 um) | gaps 11.664 um, row channel 11.976 um; hub strip 31.968 um (own script, r14) | met |
| scan flush | every chain shifts | shard: 4 chains, 5,746 flops (placed shard of r22); engine: 37 chains, 10,381 engine and 8 x 5,746 shard flops (r23 placement) | met |
| reset | one clk edge of reset suffices | four-state check passes on the RTL of `466583a` | met at RTL |

Round trip and latency on the gate netlists (`make netlist-latency`, zero
delay): the engine's netlist of r23's placement with the signed shard's
netlist (r22, `6_eco3`) at every placement, against 11 cycles for the round
trip, equal for all shards, and 26 for the latency. Every one of the 23
kinds and outcomes of the latency run took 26 cycles. The routed engine's
netlist has not been run, since the engine is not routed; timing rests on
flat timing, which this simulation does not cover.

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

- Engine routing: against the signed shard (r23), global route leaves
  8,530 edges over after 20 rounds, nearly all at x 400 to 440 um, where
  the 365-bit A4 to B2 bundle crosses the row channel under the 130
  verdict pins and the verdict station's cells. The engine before the
  station (r14) routed clean. Spreading the station along the channel
  (15,820) and moving pins and station 40 um east (16,688, overflow moved
  with them) were worse; the station needs a strip of its own under a
  raised notch edge, which is not yet run.
- Engine timing: r14 missed by 716.9 ps at SS from `verdict_ready` to the
  old port's clock gate in the hub. The port is now a station under the
  verdict pins (RTL change of `d087df2`, review R15 and V1 to V7). Against
  the signed shard the engine places at -35.2 ps and has -58.3 ps at SS
  after the tree and its repair (r23, placement parasitics), on the output
  store's entries and the punt station. Not routed.
- Engine slew: the flow gives each constant pin a tie cell of its own;
  r14's 569 slew pins are not yet rechecked on a routed engine.
- Engine clock: the designed structure of the plan (trunk, channel tree,
  register groups, `axi_clk` twin) is built by `flow/adf_engine/clock.tcl`
  and `clock_balance.tcl`. The tree builder balances every clock gate's
  tree apart from its group's ungated registers (192 ps of spread in r19);
  delay cells in front of the early trees and group roots now hold every
  clk register within 29.7 ps of the mean at SS and 29.0 ps at FF, with
  `axi_clk` 3.5 ps from it (r23, 1,600 cells). Hold repair still adds
  8,012 buffers; before it, the worst hold paths are the shard chains' scan
  inputs and the AXI port's registers, where skew is not the cause.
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
