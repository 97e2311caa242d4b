# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Placed engine](runs/figures/engine_place_r08.png)

## Targets and results

Bench figures from the sign-off command's bench, mutant and coverage run in
the clean-checkout CI run of commit `fb50b2d`; flow figures from the run
records in `runs/` (r07 to r09).

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic; 2.004 for one hairpin flow in one shard | open, see `tb/pending` |
| latency | at most 26 cycles | 26 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 16 of 16 | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | met; survivors below |
| coverage | as the limits give | lines 99.5%, branches 98.8% | met |
| shard timing at placement | WNS no worse than -42 ps | +0.5 ps, TNS 0 at SS (r07) | met |
| shard timing at global route | | -70.9 ps SS, hold +5.8 ps FF (r07) | detailed route unfinished (549 violations at pass 19) |
| engine placement | placed at full size, WNS no worse than -42 ps | placed and legal; -330.4 ps, TNS -63.0 ns at SS (r08) | placed; timing open |
| A4 to B2 hop at placement | meets its budget | +249.5 ps slack (r08) | met |
| engine clock tree | | SS -347.0 ps, hold -477.1 ps; 16,892 hold buffers (r09) | open |
| SLVT share | at most 35% of cells | shard 5.5% placed, engine 6.7% synthesized | met |
| cells | about 22,000 per shard, 16,000 engine | 38,220 per shard, 28,755 engine (synthesis) | over plan, under the limits |
| outline | 557 x 371 um L | 657.5 x 438.5 um L (shard 111.0 x 206.3 um, hub 32.0 um) | over plan |
| scan flush | every chain shifts | shard: 4 chains, 5,733 flops; engine: 37 chains, 9,700 engine and 8 x 5,733 shard flops, on the placed databases | met |
| reset | one clk edge of reset suffices | four-state check passes at 1, 2 and 3 edges | met at RTL |

The design is not signed off, and no full sign-off run has been made at
either level. Open, in order of what they block:

- Engine timing at placement: -330.4 ps against -42 ps (r08). The verdict
  path needs a register in the hub ahead of its 360 um wire to the notch,
  and the join and sequencer paths of 12 to 14 gates need shorter logic.
- Shard detailed route (r07: stopped at 549 violations after pass 19, all
  at the east edge where the bus outputs leave), then GDS, routed views,
  the engine's route, and the full sign-off runs of both levels.
- Engine clock tree (r09): the axi_clk tree arrives 571 ps before clk's,
  which leaves -477 ps of hold at the crossings into the register block,
  and the clk registers' skew is 116 ps.
- Mutant survivors: register block `state == IDLE` (13), filter bank
  `queue_valid[0]` in the queued check (24), mapping bank `superseded`
  selection (30), and the filter bank notice queue's reset (106, control).
- The mapping ways' SRAM clock pins hang on the shard tree's root net and
  see up to 237.5 ps of slew at SS (r07).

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
check is seen to fail on the inputs in `tests/cases/`.

`make` rebuilds every result from the committed files into `build/`. The
project needs the installed tools Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which is the project's sign-off.
