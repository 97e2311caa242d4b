# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Routed engine, r25](runs/figures/engine_route_r25.png)

![Routed shard, r26](runs/figures/shard_route_r26.png)

## Targets and results

The RTL and the constraints changed after the engine's last layout (r25).
A filter operation that repeats one of its slot issued one or two
frames earlier is answered by the engine and leaves its bank idle, the
mapping bank also takes a write grant at four cycles, an insert whose
remote the engine's held list knows to be held only compares, the pool
check switches as a whole before the write response, the SRAMs' typical view is
derated by corner from the kit's own scaling (the plan, SRAM derates), and
`scan_en` is timed per capture clock in the flow and free in the shift mode.
The shard has been laid out and signed off on them (r26, `6_eco`, record
`runs/r26_shard_derates.rst`); the engine has only been placed against the
placed shard's views (r27). Bench, mutant, coverage and model figures, rows
marked "at RTL" and the shard's rows are of the current RTL. The engine's
layout rows are of the earlier RTL and constraints (r25, `6_final` and its
ECO pass), with flow figures from the run records in `runs/`.

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic; one hairpin flow in one shard (A0, A4, B2), also with the sweep at intervals 256, 9 and 8; two hairpin flows, and two hairpin pairs with a new remote every 100 frames, in alternate frames in one shard. Below 2.000: four installs under full hairpin load 2.009 and an install under full inbound load 2.007 (table writes wait 64 frames for a slot); three hairpin flows in turn in one shard hold a frame per sweep step (12.00 cycles a step at interval 9) and per starved write. Goal `bench_max_cycles_per_descriptor` reads 2.009 | missed for table writes under full load and three flows in turn, `signoff/pending`; met at RTL otherwise |
| latency | at most 26 cycles | 26 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 16 of 16 (clean-checkout CI on `70c19ff`) | met |
| mutants, engine | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 (CI on `70c19ff`) | met; survivors below |
| mutants, shard | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (r26 sign-off run) | met; survivors below |
| coverage | 90% of lines and branches | lines 99.8%, branches 99.0% (CI on `70c19ff`) | met, in CI |
| shard sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, among them slack, electrical, lvs, drc, routing, equiv, rtl, gatesim, mutants, clocks, power (33.9 mW) and IR (r26, `6_eco`, SRAMs derated by corner) | met (estimate) |
| shard setup, SS | no negative slack | +1.8 ps at sign-off after one ECO pass, -2.4 ps routed (r26, SRAM read 353 ps at SS); r22: +0.2 ps with the 10% SRAM derate | met (estimate) |
| shard hold, FF | no negative slack | +9.9 ps at sign-off (r26) | met (estimate) |
| shard slew | at most 320 ps | no pin over at any corner (r26 sign-off; 8 pins at 321 to 327 ps before its ECO pass) | met |
| shard static drop | at most 0.5% (its share of 3%) | 0.246% (VDD), 0.240% (VSS) with the SRAM figures of the requirements (r26 sign-off) | met |
| engine static drop | at most 2.5% (its share of 3%) | 2.24% (VDD), 2.34% (VSS) at sign-off with 96 and 84 pads (r25, M8 and M9 at 12.5 um); r24: 3.00%, 3.12% | met |
| shard utilization | 52% | 52.4% (own script, r11) | met |
| shard clock | skew at the port registers | 16.4 ps from the mean at SS, 14.8 ps at FF (own script); insertion 216.7 ps at SS | met |
| engine placement | WNS no worse than -42 ps | -323.4 ps with the current RTL against the placed shard's views (r27), on the core reset's repeater chain to the verdict station; -61.5 ps on the same path before the held list; r25: -69.8 ps | missed at placement (estimate) |
| A4 to B2 hop at placement | meets its budget | +81.3 ps slack placed, +166.4 ps on M6 and M7 (r25, as r24) | met (estimate) |
| engine clock tree | hold met at both corners | structure with delay-cell balance (r25): clk registers 583.6 to 678.0 ps at SS (mean 655.5); after 7,926 hold buffers hold -25.9 ps (FF), setup -46.4 ps (SS), placement parasitics; on extracted wires the ECO stage aligns the groups (r25: south group -41.5 ps to -5.4 ps) | open (estimate) |
| engine route | routed, no overflow | r25: global route 0 edges over in 3.7 min, detailed route 0 violations in 58.5 min; ECO pass re-routed 897 nets with 0 violations in 55.7 min | met |
| engine sign-off | SIGNOFF PASS | r25 on `6_final`, every check but drc: SIGNOFF FAIL with 23 passing, among them equiv, rtl, gatesim (24 of 24), bench, mutants, lvs, routing, power and grid; ir within its limit (2.24%, 2.34%) and failing only on its old pending row, since removed; levels fails on the shard's report, which predates the bench change; record on r14's figures; open on slack, electrical and clocks (one clock pin's slew at TT) | open, `signoff/pending` (estimate) |
| engine setup, SS | no negative slack | -82.4 ps, 147 endpoints, TNS -3.12 ns (r25 `6_final`); -21.6 ps, TNS -0.25 ns after the ECO pass (`6_eco`, flow's extraction); r24: -102.1 ps | open (estimate) |
| engine hold | no negative slack | -10.4 ps at FF, 39 endpoints (r25 `6_final`); -4.5 ps after the ECO pass | open (estimate) |
| engine slew | at most 320 ps | 202 pins over at SS, 27 at TT and FF (r25 `6_final`); two ECO passes on r24 left 6 | open |
| engine clock | port skew at most 42 ps | sign-off: passes at every corner (r25 `6_final`); own script 39.9 ps at SS, 24.5 ps at FF there and 27.8 ps, 25.7 ps after the ECO pass; r24: 83.8 ps | met on r25 |
| flat timing | no negative slack at any hop | r25 routed, before its ECO: every 12 um hop meets; A4 to B2 -40.0 ps setup at SS (96 ends, B2's registers early), hub to A0 -29.5 ps, B0 to hub -29.9 ps setup (SS) and -7.2 ps hold (FF); whole design -82.4 ps setup (SS), -10.4 ps hold (FF) in func, -9.1 ps hold in shift (FF) | open (estimate) |
| SLVT share | at most 35% of cells | shard 7.2%, engine 9.4%, routed (own script, r14) | met |
| cells | about 22,000 per shard, 16,000 engine | 39,279 per shard (r26 synthesis, far grant), 36,046 engine (synthesis of the current RTL; 30,783 before the repeats, the pool check, the far grant and the held list, of which the held list takes about 3,500) | over plan, under the limits (1.5 times 44,000 and 32,000) |
| outline | 557 x 371 um L; bounding box at most 308,000 um2 | 677.4 x 451.4 um L, box 305,795 um2, L 244,375 um2 (shard 111.0 x 208.4 um, hub 32.0 um, notch edges on the router's tiles, r24) | over plan, within the goal |
| channels | 12 um gaps and channel, hub from the engine's cell area (32 um) | gaps 11.664 um, row channel 11.976 um; hub strip 31.968 um (own script, r14) | met |
| scan flush | every chain shifts | shard: 4 chains, 5,746 flops (placed shard of r22); engine: 37 chains, 10,381 engine and 8 x 5,746 shard flops (r25 routed, `6_final`) | met |
| reset | one clk edge of reset suffices | four-state check passes on the RTL of `466583a` | met at RTL |

An estimate's figure includes paths into or out of the SRAMs, directly or
through the shard's timing views, and so rests on the SRAMs' typical-only
view. The runs named here derated that view by 10% at every corner, and the
constraints now derate it by corner (the plan, SRAM derates).

Round trip and latency on the gate netlists (`make netlist-latency`, zero
delay): the routed engine's netlist of r25 (`6_final`) with the signed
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

The design is not signed off. The shard passes on the current RTL and
constraints (r26); the engine has not been laid out on them. Open, in order
of what they block:

- Engine layout of the current RTL: placed only, against the placed
  shard's views (r27), at -323.4 ps. The core reset drives every engine
  register from one flop in the hub, and repair builds its net as a chain
  of 17 repeaters to the verdict station by the notch (1101.5 ps); the held
  list's 3,142 cells lengthen it from -61.5 ps. The reset needs a tree or
  local copies before the clock tree. The route, ECO, sign-off and flat
  timing against r26's routed shard are still to run, and the rows below
  on the engine's timing, clock, slew and flat timing are of r25 until
  then.
- Throughput below 2.000 (`signoff/pending`): table writes and probes under
  full inbound or hairpin load wait 64 frames for a lane 0 slot (2.009 with
  four installs, 2.007 with one), and three or more hairpin flows in turn
  whose operations all land in one shard leave no repeat, so the sweep and
  starvation holds still take a frame (12.00 cycles a sweep step at an
  interval of 9).
- Engine timing (r25, routed, extracted): setup -82.4 ps at SS (TNS
  -2.90 ns, from -7.75 ns in r24), worst `u_output_store.entry_free[1]`,
  then the sequencer's `map_run_cycles`, `lane1_issue[85]`, the send words
  and the scan hub flops; hold -10.4 ps at FF on output store entry words.
  The core reset no longer reaches a gate enable: the stations' valid flag
  runs on the free clock (design review, F1 to F5). The ECO stage (`make
  engine-eco`) aligns the clk groups on extracted wires, buffers slew pins
  and tight shard inputs, sizes, lends clock to short registers and mends
  hold. On r24 two passes took setup from -102.1 ps to -79.4 ps (TNS -7.73
  to -0.16 ns, the rest being the core reset's path and `punt_ready`'s),
  hold at FF from -14.7 ps to -1.5 ps and slew from 193 pins to 6, each
  pass routing again with 0 violations.
  On r25 one pass took setup from -82.4 ps to -21.6 ps and hold from
  -10.4 ps to -4.5 ps; the stage then failed its own check on shard pin
  names in its slew step (fixed, not yet run again), so `6_eco` is not yet
  the signed database.
- Engine clock: sign-off's port skew passes at every corner on r25; the
  check stays open on one clock pin's slew at TT (74.1 ps on
  `seed_hash[6]_reg/CLK`, 60 ps allowed). The r24 miss (83.8 ps) came from
  the tree's estimate of the long branches, which extraction reads faster;
  the ECO stage now aligns the groups on extracted wires.
- Engine drop: met. The M8 and M9 mesh is now 2 um on 12.5 um; sign-off
  reads 2.24% (VDD) and 2.34% (VSS) on r25 against 2.5%, from 3.00% and
  3.12% in r24.
- Shard closure: met on r26. The current shard under the SRAM derates by
  corner routed at -2.4 ps (a filter-way read of 353 ps into the syndrome
  tree), and one ECO pass took it to +1.8 ps at SS and +9.9 ps at FF, with
  no slew pin over; the command gives SIGNOFF PASS. r22's second and third
  ECO passes are not needed by this layout.
- Flat timing: the shard's views carry scalar setup and hold taken at an
  ideal input edge, so a slow edge into a shard costs time that the
  engine's own timing does not see (36.5 ps inside A0 at 170 ps of slew,
  r24). On r25's routed engine flat timing misses A4 to B2 by 40.0 ps, with
  B2's registers about 49 ps before A4's, hub to A0 by 29.5 ps and B0 to
  hub by 29.9 ps at SS.
  B2's early clock is a shard pin that the ECO stage does not yet align.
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
the engine). The shard's final database is its first ECO pass (`6_eco`,
`make shard-eco`), which `make signoff` builds on the way to the shard's
GDS. The second and third passes that r22 needed (`6_eco2`, `6_eco3`, run
at commit `ae2aca4`) stay as make targets outside the build. The whole of
`make signoff` has not been run from a clean checkout since r14.
A clean-checkout run of `bash .ci/run` on `70c19ff` passed in 1,123 s, with
an engine placement running beside it; the mutants (1,060 s with the bench)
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
