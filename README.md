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
write-grant RTL (`ec308ab` bench); shard sign-off from the full run of the
command on the shard's third ECO pass of r22 (`6_eco3`); engine sign-off, flat timing and own
figures from r14; flow figures from the run records in `runs/` (r10 to
r22).

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic, and for one hairpin flow in one shard (A0, A4 and B2) with write grants | met at RTL |
| latency | at most 26 cycles | 26 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 16 of 16 | met |
| mutants, engine | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 (write-grant RTL, `ec308ab` bench) | met; survivors below |
| mutants, shard | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 (write-grant RTL, `ec308ab` bench) | met; survivors below |
| coverage | 90% of lines and branches | lines 99.8%, branches 98.9% (write-grant RTL, before the W2 case) | met, in CI |
| shard sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, among them slack, electrical, lvs, drc, routing, equiv, rtl, gatesim, mutants, clocks, power (34.1 mW) and IR (r22, `6_eco3`) | met |
| shard setup, SS | no negative slack | +0.2 ps at sign-off (r22, third ECO pass); -87.2 ps in r20 | met |
| shard hold, FF | no negative slack | +9.6 ps at sign-off (r22) | met |
| shard slew | at most 320 ps | no pin over at any corner (r22) | met |
| shard static drop | at most 0.5% (its share of 3%) | 0.23% with the SRAM figures of the requirements | met |
| shard utilization | 52% | 52.4% (own script, r11) | met |
| shard clock | skew at the port registers | 16.4 ps from the mean at SS, 14.8 ps at FF (own script); insertion 216.7 ps at SS | met |
| engine placement | WNS no worse than -42 ps | +3.0 ps with the verdict station (r17); -26.1 ps before it (r12) | met |
| A4 to B2 hop at placement | meets its budget | +145.4 ps slack (r12) | met |
| engine clock tree | hold met at both corners | designed structure (r19): shard pins within 6.4 ps at SS; clk registers 444.8 to 637.0 ps at SS; `axi_clk` +12.1 ps (SS), +6.7 ps (FF) from the clk mean; after 7,621 hold buffers hold -3.7 ps (FF), setup -94.1 ps (SS), placement parasitics | open |
| engine route | routed, no overflow | 0 edges over after 18 global-route rounds (r12); detailed route 0 violations in 105.7 min, routing rules, DRC and LVS pass at sign-off (r14) | met |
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
| scan flush | every chain shifts | shard: 4 chains, 5,733 flops; engine: 37 chains, 10,002 engine and 8 x 5,733 shard flops, on the placed databases of r11 | met |
| reset | one clk edge of reset suffices | four-state check passes on the RTL of `466583a` | met at RTL |

The design is not signed off. The shard passes (r22); the engine has not passed. Open, in order of
what they block:

- Engine timing: r14 missed by 716.9 ps at SS from `verdict_ready` to the
  old port's clock gate in the hub. The port is now a station under the
  verdict pins (RTL change of `d087df2`, review R15 and V1 to V7), and the
  engine places at +3.0 ps with it (r17). Not yet through the tree, routing
  and sign-off.
- Engine slew: the flow now gives each constant pin a tie cell of its own
  (339, r17); r14's 569 slew pins are not yet rechecked on a routed engine.
- Engine clock: the designed structure of the plan (trunk, channel tree,
  register groups, `axi_clk` twin) is built by `flow/adf_engine/clock.tcl`
  and `clock_balance.tcl`. Its eight shard pins arrive within 6.4 ps and
  the `axi_clk` registers within 12.1 ps of the clk mean (r19), but the clk
  registers spread over 192 ps, since the tree builder balances every
  clock gate's tree apart from its group's ungated registers, and repair
  then adds 7,621 hold buffers. A gate rehang without wire estimates made
  it worse (r19). The engine is not routed with this tree.
- Shard closure: the write-grant shard of r22, after three ECO passes on its
  routed database, gives SIGNOFF PASS (setup +0.2 ps at SS, hold +9.6 ps at
  FF, no slew pin over). The steps from r20's -87.2 ps:
  the port reference read on extracted wires as sign-off reads it, station
  clocks delayed by ECO where their D pins are short (r21), repeaters to
  the far SRAM gates, half-way buffers on the long wires of failing paths,
  and a buffer beside the one SRAM gate whose enable missed (r22, three ECO
  passes). The shard's views (LEF, Liberty at SS, TT and FF) are written
  from this database; the engine has not been run against them.
- Flat timing (r14): A4 to B2 setup -144.0 ps and hub to A0, B0 to hub
  about -60 ps at SS, B0 to hub hold -7.1 ps, on the engine's misses above.
- Mutant survivors. No input reaches those of the first four items, so no
  bench run can catch them, and the bench does not drive the one case that
  reaches the fifth:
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
    issues nothing to a shard until its own count of the clear has ended;
  - filter bank, `s2_serve` stuck at 1 as the select of `s3_own_data`
    (shard 17). It changes only a sweep step's corrected write-back, which
    would take the fresh age when the request fields in the step's idle
    slot equal the word's own. A slot that carries a word's fields without
    reading it is a compare that the engine dropped after a parity error in
    the reverse lookup. Its empty slot must then take the step, after the
    frame's other empty slot has drained an eviction, on a word with one
    wrong bit and no write queued, and a later eviction must show the age.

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
| `doc/` | plan, interface, budgets, design review, integration notes |
| `runs/` | run table and records |

## Use

The test command is `make ci`. It runs the sign-off command on the bench,
the mutants and coverage, takes the shard through global placement, runs the early
constraint checks on both levels and the floorplan check.

`make signoff` takes both levels to GDS and runs the sign-off command and the
project's own checks on them: `make metrics` (utilization, SLVT share, clock
skew and insertion, channels), `make flat-timing` (both levels' netlists and
parasitics in one timer), `make scan-flush` and `make reset-check`. Each own
check is seen to fail on the inputs in `tests/cases/`. It has taken both
levels to GDS and through their sign-off runs (r11 for the shard, r14 for
the engine). The shard's final database is now its third ECO pass
(`6_eco3`, `make shard-eco`), which `make signoff` builds on the way to the
shard's GDS; that path has not been run from a clean checkout since the
ECO became the final stage. A clean-checkout run of `bash .ci/run` on `2cf3534`
passed in 2,091 s.

`make handoff` writes the views of both levels into `build/handoff/` from
their final databases as they stand: GDS, LEF, Liberty at SS, TT and FF,
gate netlist, SPEF, the SDC of each mode, and the engine's pin order tables
for its neighbours (`doc/integration.rst`). It ends with a check that every
view is there and that the LEF and each Liberty file agree on every pin.

`make` rebuilds every result from the committed files into `build/`. The
project needs the installed tools Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which is the project's sign-off.
