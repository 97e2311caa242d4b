# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Routed engine, r28](runs/figures/engine_route_r28.png)

![Routed shard, r26](runs/figures/shard_route_r26.png)

## Targets and results

Both levels are laid out on the current RTL and constraints: the shard as
r26 (`6_eco`, rebuilt unchanged and signed off again in r28), the engine as
r28 (`6_eco`, one ECO pass on the routed database), each judged by a full
run of the sign-off command (records `runs/r26_shard_derates.rst` and
`runs/r28_engine_reset.rst`). Since r25 the RTL answers filter operations
that repeat one of their slot issued one or two frames earlier in the
engine, gives the mapping bank a write grant at four cycles, keeps a held
list whose known-held inserts only compare, switches the pool check as a
whole before the write response, and drives the core reset from seven
copies of its second stage; the constraints derate the SRAMs' typical view
by corner from the kit's own scaling (the plan, SRAM derates) and time
`scan_en` per capture clock in the flow and free in the shift mode.

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic; one hairpin flow in one shard (A0, A4, B2), also with the sweep at intervals 256, 9 and 8; two hairpin flows, and two hairpin pairs with a new remote every 100 frames, in alternate frames in one shard. Below 2.000: four installs under full hairpin load 2.009 and an install under full inbound load 2.007 (table writes wait 64 frames for a slot); three hairpin flows in turn in one shard hold a frame per sweep step (12.00 cycles a step at interval 9) and per starved write. Goal `bench_max_cycles_per_descriptor` reads 2.009 | missed for table writes under full load and three flows in turn, `signoff/pending`; met at RTL otherwise |
| latency | at most 26 cycles | 26 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 16 of 16 (r28 engine sign-off run; clean-checkout CI on `f4735cd`) | met |
| mutants, engine | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 (r28 engine sign-off run) | met; survivors below |
| mutants, shard | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (r28 shard sign-off run) | met; survivors below |
| coverage | 90% of lines and branches | lines 99.8%, branches 99.0% (r28 engine sign-off run) | met |
| shard sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, among them slack, electrical, lvs, drc, routing, equiv, rtl, gatesim, mutants, clocks, power (33.9 mW) and IR (r26, `6_eco`, SRAMs derated by corner; run again on the same layout at `b2790b3`, r28) | met (estimate) |
| shard setup, SS | no negative slack | +1.8 ps at sign-off after one ECO pass, -2.4 ps routed (r26, SRAM read 353 ps at SS); r22: +0.2 ps with the 10% SRAM derate | met (estimate) |
| shard hold, FF | no negative slack | +9.9 ps at sign-off (r26) | met (estimate) |
| shard slew | at most 320 ps | no pin over at any corner (r26 sign-off; 8 pins at 321 to 327 ps before its ECO pass) | met |
| shard static drop | at most 0.5% (its share of 3%) | 0.246% (VDD), 0.240% (VSS) with the SRAM figures of the requirements (r26 sign-off) | met |
| engine static drop | at most 2.5% (its share of 3%) | 2.23% (VDD), 2.35% (VSS) on r28's `6_eco` with the ECO delay cells' supplies connected (`--only grid,ir`); the full run on `6_eco` could not count four cells with open supplies; r25: 2.24%, 2.34% | met on the connected copy; open, `signoff/pending` |
| shard utilization | 52% | 52.85% (own script on `6_eco`, r28) | met |
| shard clock | skew at the port registers | 22.3 ps from the mean at SS, 17.0 ps at FF (own script on `6_eco`, r28); mean register arrival 218.5 ps at SS | met |
| engine placement | WNS no worse than -42 ps | -135.7 ps (r28), led by the shards' scan outputs into the scan hub flops on placement parasitics and the join's repeat decision (`joined[105]`, -107.1 ps); no reset path fails; r27, with one reset register: -323.4 ps; r25: -69.8 ps | missed at placement (estimate) |
| A4 to B2 hop at placement | meets its budget | +114.3 ps slack placed, +195.8 ps on M6 and M7 (r28) | met (estimate) |
| engine clock tree | hold met at both corners | structure with delay-cell balance (r28): hub registers 681.4 to 719.2 ps at SS against 703.7; after 8,866 hold buffers hold -26.5 ps (FF), setup -121.8 ps (SS), placement parasitics; on extracted wires the ECO stage aligned the south group from -67.1 ps to +4.3 ps of the clk mean | open (estimate) |
| engine route | routed, no overflow | r28: global route 0 edges over in 1.3 min, detailed route 0 violations in 42.5 min; the ECO pass re-routed 1,442 nets with 0 violations in 40.5 min | met |
| engine sign-off | SIGNOFF PASS | r28 on `6_eco`, every check: SIGNOFF FAIL with 23 passing, among them drc, lvs, routing, equiv, rtl, gatesim (24 of 24), mutants, levels, crossings, clocks (port skew 17.0 ps, clock slew 46.2 ps) and power (296.4 mW, each shard at its own run's 33.9 mW); fails on grid and ir (8 open supply pins of ECO delay cells, below), and on clocks only through its old pending row, since removed; open on slack, electrical and the throughput goal | open, `signoff/pending` (estimate) |
| engine setup, SS | no negative slack | -29.9 ps, 46 endpoints, TNS -0.30 ns (r28 sign-off, `6_eco`); -80.6 ps routed before the ECO pass; -14.4 ps after a second pass (flow's extraction, not signed); r25: -82.4 ps | open (estimate) |
| engine hold | no negative slack | -4.5 ps at FF, 4 endpoints, worst `scan_in[17]` into a scan hub flop (r28 sign-off, `6_eco`); -29.2 ps routed before the ECO pass; +1.2 ps after a second pass (not signed) | open (estimate) |
| engine slew | at most 320 ps | 5 pins over at SS (worst 345.6 ps), 4 at FF at 320.1 to 320.3 ps (r28 sign-off, `6_eco`); 171 lines in the flow's report before the ECO pass | open |
| engine clock | port skew at most 42 ps | sign-off: 17.0 ps for clk, 6.3 ps for axi_clk, every clock pin within its slew (r28 `6_eco`); own script 17.0 ps at SS, 24.4 ps at FF | met |
| flat timing | no negative slack at any hop | r28 `6_eco`: func setup at SS -54.8 ps (A4 to B2, 85 ends; hub to A0 -39.0 ps; B0 to hub -17.2 ps), hold at FF -14.3 ps in func and shift (B0 to hub -0.7 ps, descriptor wire -4.1 ps); shift at SS passes; every 12 um hop meets | open (estimate) |
| SLVT share | at most 35% of cells | shard 8.2%, engine 10.4% (own script on `6_eco`, r28) | met |
| cells | about 22,000 per shard, 16,000 engine | 39,279 per shard (r26 synthesis, far grant), 36,120 engine (synthesis of `b2790b3`; 30,783 before the repeats, the pool check, the far grant and the held list, of which the held list takes about 3,100) | over plan, under the limits (1.5 times 44,000 and 32,000) |
| outline | 557 x 371 um L; bounding box at most 308,000 um2 | 677.4 x 451.4 um L, box 305,795 um2, L 244,375 um2 (shard 111.0 x 208.4 um, hub 32.0 um, notch edges on the router's tiles, r24) | over plan, within the goal |
| channels | 12 um gaps and channel, hub from the engine's cell area (32 um) | gaps 11.664 um, row channel 11.976 um; hub strip 31.968 um (own script on `6_eco`, r28) | met |
| scan flush | every chain shifts | shard: 4 chains, 5,758 flops; engine: 37 chains, 11,732 engine flops and the eight shards' chains (r28, `6_eco` of both levels) | met |
| reset | one clk edge of reset suffices | four-state check passes on the RTL of `b2790b3` (559 cycles after release, `desc_ready` high 276 cycles after `rst_n` rose) | met at RTL |

An estimate's figure includes paths into or out of the SRAMs, directly or
through the shard's timing views, and so rests on the SRAMs' typical-only
view. Runs from r26 on derate that view by corner from the kit's own
scaling (the plan, SRAM derates); earlier runs derated it by 10% at every
corner.

Round trip and latency on the gate netlists (`make netlist-latency`, zero
delay): the engine's netlist of r28 (`6_eco`) with the shard's (`6_eco`) at
every placement, against 11 cycles for the round trip, equal for all
shards, and 26 for the latency. Every one of the 23 kinds and outcomes of
the latency run took 26 cycles. The simulation has no delays, so timing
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

The design is not signed off. The shard passes on the current RTL and
constraints (r26, run again in r28); the engine's sign-off run on r28
fails on grid and ir and is open on the rest below. Open, in order of what
they block:

- Engine timing (r28, `6_eco`, sign-off): setup -29.9 ps at SS (46
  endpoints, -0.30 ns in all), worst `lane0_issue[13]` from the
  sequencer's table state, then the held list's entry gate enables,
  `intake_context` and `lane1_issue[85]`; hold -4.5 ps at FF on four
  endpoints, worst `scan_in[17]` into a scan hub flop. Routed before the
  ECO pass it read -80.6 ps and -29.2 ps, with the punt send words and
  output store entry words from the tail (`rsp_out_lane1` of B0 through
  the outcome's repeat answer) and the lane issue registers worst. A second ECO pass, run
  outside the build and not signed, reads -14.4 ps at SS and +1.2 ps at
  FF on the flow's extraction (record r28).
- Engine grid (r28): the ECO pass left VDD and VSS open on the four delay
  cells that it put ahead of the south group's clock root, since
  `global_connect` skips do-not-touch cells and the pass holds the clock
  cells. The ECO script now releases them and stops on an open supply pin;
  it has not been run again on the engine.
- Engine drop: the full run could not count the four cells above. On a
  copy of `6_eco` with their supplies connected by the same lines, grid
  passes and the drop reads 2.23% (VDD) and 2.35% (VSS) against 2.5%.
- Engine slew (r28, `6_eco`): 5 pins over 320 ps at SS (worst 345.6 ps)
  and 4 at FF (the output store's entry gates' `SE`, 320.1 to 320.3 ps).
- Flat timing (r28, `6_eco`): func setup at SS -54.8 ps, on A4 to B2 (85
  ends), hub to A0 (-39.0 ps) and B0 to hub (-17.2 ps); hold at FF
  -14.3 ps in both modes, B0 to hub -0.7 ps and the descriptor wire
  -4.1 ps. The ECO stage aligns the engine's clk groups but no shard clock
  pin, and the shard views' scalar setup, taken at an ideal input edge,
  reads short of flat timing at a slow input edge (36.5 ps inside A0 at
  170 ps of slew, r24).
- Throughput below 2.000 (`signoff/pending`): table writes and probes under
  full inbound or hairpin load wait 64 frames for a lane 0 slot (2.009 with
  four installs, 2.007 with one), and three or more hairpin flows in turn
  whose operations all land in one shard leave no repeat, so the sweep and
  starvation holds still take a frame (12.00 cycles a sweep step at an
  interval of 9).
- Engine clock: met on r28. Sign-off's clock checks pass, and the own
  script reads 17.0 ps of port skew at SS and 24.4 ps at FF.
- Shard closure: met on r26. The current shard under the SRAM derates by
  corner routed at -2.4 ps (a filter-way read of 353 ps into the syndrome
  tree), and one ECO pass took it to +1.8 ps at SS and +9.9 ps at FF, with
  no slew pin over; the command gives SIGNOFF PASS, again at `b2790b3` in
  r28 on the same layout, rebuilt byte for byte. r22's second and third
  ECO passes are not needed by this layout.
- Mutant survivors. No input reaches any of them, so no bench run can
  catch them:
  - context store, `context_full = held_above[2]` stuck at 0 (engine 101,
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
| `fca7fff` | output stations' valid flag on the free clock, the core reset no longer opening the port gate | r24 (-92.6 ps from the core reset to the verdict gate's enable), review F1 to F5 |
| `35843f8` | pool check and translated address from one held copy of the pool, loaded as a whole before the write response | bench `test=latency` pool writes: descriptors between the settings punted NO_REVERSE |
| `a35159e` | lane 1 repeats answered by the engine, leaving the filter bank idle | goal `bench_max_cycles_per_descriptor`: 2.015 at SWEEP_INTERVAL 256, 2.498 at 8, 2.399 at 9 under one hairpin flow in one shard |
| `131de37` | mapping bank write grant at four cycles, lane 1 bit 86 | goal `bench_max_cycles_per_descriptor`: 2.020 for two hairpin pairs in alternate frames |
| `3f0aea5`, `c657e0e` | held list; a known-held insert only compares | bench `test=limits`: every descriptor to a new remote DEFERRED below the limit (cases of 10 and 14 remotes); Murphi run `count-held-inserts` |
| `b2790b3` | core reset's second stage in seven kept copies, one for each group of engine loads | r27 (-323.4 ps placed, a chain of 17 repeaters from the one reset register to the verdict station) |
| `1405f21`, `c4a5ff6` | lane 1 repeats reach four frames back; a refusal for pending inserts whose remote is absent reserves the mapping's room for it | goal `bench_max_cycles_per_descriptor`: 2.015 at SWEEP_INTERVAL 256, 2.500 at 8, 2.400 at 9 under three hairpin pairs in turn in one shard, 2.020 with new remotes beside them; bench `test=limits`: a new remote of a mapping at 14 beside 24 remotes in rotation deferred 63 of 63 times |
| `b18f34d` | lane 0 lookups that repeat an issued lookup of their slot up to four frames back, answered by the engine | bench `test=throughput`: one hairpin pair beside six evicted remotes of other mappings of its shard, 2.045 at SWEEP_INTERVAL 8 |
| `0b34fe1`, `2c7b325` | sweep hold trusts a busy filter run after five full frames, across gaps once trusted | bench `test=throughput`: four pairs in turn held 600 frames at SWEEP_INTERVAL 8, three pairs one or two at the start of a run |
| `a2609ee` | frame register in six kept copies, one for each group of engine loads | r29 placement (-143.0 ps, 469 of 578 failing endpoints from the one frame register) |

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
the engine). The final database of each level is its first ECO pass (`6_eco`,
`make shard-eco`, `make engine-eco`), which `make signoff` builds on the
way to each GDS. The second and third passes that r22 needed (`6_eco2`, `6_eco3`, run
at commit `ae2aca4`) stay as make targets outside the build. The whole of
`make signoff` has not been run from a clean checkout since r14.
A clean-checkout run of `bash .ci/run` on `f4735cd` passed in 1,128 s, with
the engine's sign-off run beside it; the mutants (1,069 s with the bench)
run beside the shard's placement.

`make handoff` writes the views of both levels into `build/handoff/` from
their final databases as they stand: GDS, LEF, Liberty at SS, TT and FF,
gate netlist, SPEF, the SDC of each mode, and the engine's pin order tables
for its neighbours (`doc/integration.rst`). It ends with a check that every
view is there and that the LEF and each Liberty file agree on every pin.

`make` rebuilds every result from the committed files into `build/`. The
project needs the installed tools Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which is the project's sign-off.
