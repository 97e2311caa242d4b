# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Placed shard](runs/figures/shard_place_r05.png)

## Targets and results

Bench figures from the sign-off command's bench, mutant and coverage run on
commit `4d77b46`; flow figures from the run records in `runs/` (r05, r06).

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic; 2.004 for one hairpin flow in one shard | open, see `tb/pending` |
| latency | at most 26 cycles | 25 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 16 of 16 | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | met; survivors below |
| coverage | as the limits give | lines 99.5%, branches 98.8% | met |
| shard timing at placement | WNS no worse than -42 ps | -10.0 ps, TNS -0.057 ns at SS (r05) | met |
| shard timing at global route | | -40.2 ps SS, hold +2.2 ps FF (r05) | detailed route unfinished |
| engine placement | placed at full size, WNS no worse than -42 ps | global placement diverges (GPL-0305, r06) | open |
| SLVT share | at most 35% of cells | shard 5.7% placed, engine 6.4% synthesized | met |
| cells | about 22,000 per shard, 16,000 engine | 38,220 per shard, 28,586 engine (synthesis) | over plan, under the limits |
| outline | 557 x 371 um L | 637.2 x 425.0 um L (shard 111.0 x 206.3 um) | over plan |
| scan flush | every chain shifts | shard: 4 chains, 5,733 flops pass; engine not run | open |
| reset | one clk edge of reset suffices | fails at one edge (register block), passes at two | open, see `tb/pending` |

The design is not signed off, and no full sign-off run has been made at
either level. Open, in order of what they block:

- Engine global placement diverges on the 637.2 x 425.0 um outline (r06).
- Shard detailed route, GDS and routed views (r05 stopped in detailed
  route at 770 violations), then the full sign-off runs of both levels.
- A one-edge reset leaves the register block's `response_toggle` unknown.
- Mutant survivors: register block `state == IDLE` (12), filter bank
  `queue_valid[0]` in the queued check (24), mapping bank `superseded`
  selection (30), and the filter bank notice queue's reset (106, control).
- The mapping ways' SRAM clock pins see about 200 ps of slew at SS.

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
