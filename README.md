# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Placed engine, r12](runs/figures/engine_place_r12.png)

## Targets and results

Bench, mutant and coverage figures from the engine's sign-off run in the
clean-checkout CI run of commit `24a9a75`; shard sign-off figures from the
full run of the command on the shard's routed database of r11; flow figures
from the run records in `runs/` (r10 to r13).

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic; 2.004 for one hairpin flow in one shard | open, see `signoff/pending` |
| latency | at most 26 cycles | 26 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 16 of 16 | met |
| mutants, engine | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | met; survivors below |
| mutants, shard | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | lines 99.6%, branches 99.0% | met, in CI |
| shard sign-off | SIGNOFF PASS | FAIL on slack and electrical only; 25 checks pass, DRC, LVS and RTL comparison among them (r11) | open, `signoff/pending` |
| shard setup, SS | no negative slack | -79.7 ps, 475 endpoints (r11) | open |
| shard hold, FF | no negative slack | -4.9 ps, 1 endpoint (r11) | open |
| shard slew | at most 320 ps | 11 pins over at SS, worst 364.7 ps (r11) | open |
| shard static drop | at most 0.5% (its share of 3%) | 0.23% with the SRAM figures of the requirements | met |
| shard utilization | 52% | 52.4% (own script, r11) | met |
| shard clock | skew at the port registers | 16.4 ps from the mean at SS, 14.8 ps at FF (own script); insertion 216.7 ps at SS | met |
| engine placement | WNS no worse than -42 ps | -26.1 ps, TNS -0.09 ns (r12) | met |
| A4 to B2 hop at placement | meets its budget | +145.4 ps slack (r12) | met |
| engine clock tree | hold met at both corners | hold +9.1 ps (SS), -11.3 ps (FF) after 8,001 hold buffers; setup -211.4 ps (r12) | open |
| engine route | routed, no overflow | global route clears its overflow in 18 rounds; -671.4 ps at SS after the stage's repair on routed lengths; detailed route not finished (r12) | open |
| SLVT share | at most 35% of cells | shard 7.2% routed (own script), engine 6.6% synthesized | met |
| cells | about 22,000 per shard, 16,000 engine | 38,756 per shard, 29,654 engine (synthesis) | over plan, under the limits |
| outline | 557 x 371 um L | 674.4 x 449.8 um L, 242,700 um2 (shard 111.0 x 208.4 um, hub 32.0 um) | over plan |
| scan flush | every chain shifts | shard: 4 chains, 5,733 flops; engine: 37 chains, 10,002 engine and 8 x 5,733 shard flops, on the placed databases of r11 | met |
| reset | one clk edge of reset suffices | four-state check passes on the RTL of `466583a` | met at RTL |

The design is not signed off. Neither level has passed, and the engine has
no routed database, GDS or sign-off report of its layout. Open, in order of
what they block:

- Engine routing (r12): the outline now keeps the notch's south edge at
  the top of the row channel (674.4 x 449.8 um, derived in the plan), and
  global routing clears its overflow in 18 rounds. Detailed routing,
  extraction, GDS and the engine's layout sign-off have not been run to
  their end on it.
- Engine timing (r12): on routed lengths `verdict_ready` misses by up to
  671 ps at the verdict port's clock-gate enable in the hub, 400 um from the
  pins at the notch's inner corner. With the port's registers at the pins
  instead, `block` and `taken` crossed the die in one cycle (-611.6 ps after
  the tree). Closing it needs a cycle on that wire in the port's handshake.
- Engine clock: the clk registers spread over 167 ps at SS (699.4 to
  866.8 ps), which costs 8,001 hold buffers.
- Shard closure: setup -79.7 ps, 11 slew pins and one hold endpoint on the
  routed database. The ECO stage (`make shard-eco`) now routes clean and
  brings setup to -56.2 ps and hold to +9.8 ps, but sign-off finds shorts
  where it re-routed the SRAM clock pins (r13), so the routed database still
  leaves the shard.
- Flat timing across both levels and the engine's own figures (SLVT share,
  clock skew, channels) need the engine's routed database.
- Mutant survivors at the engine: filter bank `queue_valid[0]` in the
  queued check (24), mapping bank `s1_update_way` in the superseded
  selection (30), context store `held_above[2]` (99, control), the notice
  queue's reset in `epoch` (108, control) and the sweep start in
  `sweep_pending` (109, control). At the shard: the SRAM clock gate's test
  enable (8, power only), the reset pipeline's first stage (10), the filter
  bank's `s2_serve` selection (18), the eviction-register bypass (23),
  which the bench cannot reach without the sweep's position, and the word
  store's reset in `word_head` (109, control).

RTL freeze: the RTL is frozen at commit `466583a`. Later RTL changes cite the
report, review finding or failing test that needs them.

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
| `doc/` | plan, interface, budgets, design review |
| `runs/` | run table and records |

## Use

The test command is `make ci`. It runs the sign-off command on the bench,
the mutants and coverage, takes the shard through global placement, runs the early
constraint checks on both levels and the floorplan check.

`make signoff` takes both levels to GDS and runs the sign-off command and the
project's own checks on them: `make metrics` (utilization, SLVT share, clock
skew and insertion, channels), `make flat-timing` (both levels' netlists and
parasitics in one timer), `make scan-flush` and `make reset-check`. Each own
check is seen to fail on the inputs in `tests/cases/`. At present it gets
through the shard and its sign-off run, and the engine through global
routing; the engine's detailed route has not yet been run to its end. The shard's ECO stage, `make shard-eco`, is not in that path (r13).

`make` rebuilds every result from the committed files into `build/`. The
project needs the installed tools Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which is the project's sign-off.
