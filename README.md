# Ammer-ADF: filtering and hairpin engine

Ammer-ADF is the address-dependent filtering and hairpin engine of one 400GbE
port of a carrier-grade NAT chip, on ASAP7 at 1.190 GHz. It takes one header
descriptor every two cycles, looks up its address mapping, checks or extends
the mapping's permitted remotes, and sends a verdict with the rewritten header
to the packet buffer or punts the descriptor to the slow path. It is built as
the engine logic (`adf_engine`) and eight copies of one hardened shard
(`adf_shard`), 48 SRAM macros in all, in an L-shaped outline.

![Engine after its ECO pass, r30](runs/figures/engine_eco_r30.png)

![Routed shard, r26](runs/figures/shard_route_r26.png)

## Targets and results

The RTL at the head has every mend of the sweep, the repeats and the
reservations: shards that owe every sweep flag, report each step and void
a stale word's queued write, two eviction notices and two count changes a
cycle (the shard's lane 1 request ports grow from 96 to 110 bits), the
five-frame repeat window with its compare rule, a reservation rule under
which only the newest entry gives way, and an age rule between the two
decrement queues' heads for one bank. No layout has all of them,
and the design is not signed off. The last layouts with a sign-off run are
r30 for the engine (RTL of `a2609ee`, none of these mends; record
`runs/r30_engine_eco.rst`) and r26 for the shard, whose RTL then had none of
the shard mends; r32 rebuilt that shard on this machine with the same
figures and SIGNOFF PASS (record `runs/r32_engine_tree.rst`). r32 and r32b
took the engine on the RTL of `f66d217` (the repeat window, without the
shard and reservation mends) through placement and the clock tree. Run r33
(record `runs/r33_final.rst`) takes both levels on the RTL of `a9bd9bf`,
which has the mends above but not the age rule between the two decrement
queues' heads (`4b9921f`, design review O8) or the void cleared where it
is stored (`c345eb4`), and the shard again on `c345eb4`; it had not
finished when this landed, and its record gives the stages reached.
The constraints derate the SRAMs' typical
view by corner from the kit's own scaling (the plan, SRAM derates) and time
`scan_en` per capture clock in the flow and free in the shift mode.

| target | requirement | measured | status |
|---|---|---|---|
| throughput | 2 cycles per descriptor, any mix | 2.000 for inbound, outbound, hairpin and mixed traffic; one to five hairpin pairs in turn in one shard with the sweep running (three pairs at intervals 256, 9 and 8, four and five at 8), and five pairs, and four pairs with an outbound flow, in turn at 256, 9 and 8 in one engine with a planted word evicted on time; two pairs in alternate frames, and two, three or five pairs with a new remote every 100 frames, in one shard; one pair beside six evicted remotes of other mappings of its shard at interval 8; a new remote of a mapping at 10 or 14 beside its own and another mapping's flows, and beside a reservation for another remote or four reservations of other mappings. Below 2.000, past the five frames that a repeat reaches: six pairs in turn in one shard 2.496 at interval 8, and six flows 2.439 at 9 in a busy bank (11.01 cycles a sweep step); five pairs and an outbound flow in turn 2.495 at interval 8; six flows in turn beside writes that no request reaches 2.041 (count changes of another mapping), 2.008 and 2.020 (new remotes) and 2.100 over 21 descriptors (a count rewrite); table writes under full load 2.009 (four installs, hairpin), 2.007 (one install, inbound) and 2.010 (a write cut by `axi_rst_n`). Every run that measures throughput or holds intake under full traffic prints `FIGURE cycles_per_descriptor`; goal `bench_max_cycles_per_descriptor` reads 2.496 (bench of `e637820`, six pairs at interval 8) | missed for six or more flows in turn in one shard and for table writes under full load, `signoff/pending`; met at RTL otherwise |
| latency | at most 26 cycles | 26 for every kind and outcome | met at RTL |
| shard round trip | at most 11, equal for all | 10 for every shard, spread 0 | met at RTL |
| bench | every run passes | 12 of 12 runs, 16 of 16 items (clean-checkout CI of `5660445`, 1,504 s); 12 of 12 by hand on the head | met |
| mutants, engine | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 (clean-checkout CI of `5660445`); survivors 100, 109 and 112, below | met; survivors below |
| mutants, shard | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (r29 shard sign-off run) | met; survivors below |
| coverage | 90% of lines and branches | passes, 3 of 3 items: lines 99.6%, branches 98.5% (clean-checkout CI of `5660445`); no run reaches the void of the shard's own write entering the queue (`rtl/adf_filter_bank.sv`, `void_own_push`) | met |
| shard sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, among them slack, electrical, lvs, drc, routing, equiv, rtl, gatesim, mutants, clocks, power (33.7 mW) and IR (r26's layout, `6_eco`, SRAMs derated by corner; rebuilt from an empty build with the same figures and run again at `73eaf14`, r29, and on this machine at `f66d217`, r32). The shard RTL with the notice path (`a9bd9bf`) routed at -71.4 ps and read -76.0 ps after its ECO pass (r33), on the filter ways' SRAM inputs; not signed | met on r26's RTL (estimate); open on the head's |
| shard setup, SS | no negative slack | r26 layout: +1.8 ps at sign-off after one ECO pass, -2.4 ps routed (SRAM read 353 ps at SS); RTL of `a9bd9bf` (r33): -71.4 ps routed, -76.0 ps after the ECO pass, and `c345eb4` (r33b) -85.6 ps placed and -90.5 ps at its tree stage, on the hop decode from the request pins to the filter ways' address, write enable and write data | met on r26 (estimate); missed on the RTL with every mend |
| shard hold, FF | no negative slack | +9.9 ps at sign-off (r26) | met (estimate) |
| shard slew | at most 320 ps | no pin over at any corner (r26 sign-off; 8 pins at 321 to 327 ps before its ECO pass) | met |
| shard static drop | at most 0.5% (its share of 3%) | 0.246% (VDD), 0.240% (VSS) with the SRAM figures of the requirements (r26 sign-off) | met |
| engine static drop | at most 2.5% (its share of 3%) | 2.22% (VDD), 2.37% (VSS) (r30 sign-off, `6_eco`; r29 the same); r28: 2.23%, 2.35% on a copy with four open supplies connected | met |
| shard utilization | 52% | 52.85% (own script on `6_eco`, r29) | met |
| shard clock | skew at the port registers | 22.3 ps from the mean at SS, 17.0 ps at FF (own script on `6_eco`, r29); mean register arrival 218.5 ps at SS | met |
| engine placement | WNS no worse than -42 ps | r33 (`a9bd9bf`): -262.7 ps, TNS -7.23 ns, the lane 0 repeat's distance line to its answer registers through repeaters in the north strip and a shard gap, the repeat history spilling out of the hub (64.3% of its rows); r32b (`f66d217`, send words at the hub's edge): -13.9 ps, TNS -0.04 ns; r32: -47.2 ps with 13 send words placed beside the station; r29: -14.1 ps | missed in r33 (32 um hub); met in r33c with the 36 um hub (-26.6 ps, TNS -0.10 ns) and in r32b (estimate) |
| A4 to B2 hop at placement | meets its budget | +114.3 ps slack placed, +195.8 ps on M6 and M7 (r29, as in r28) | met (estimate) |
| engine clock tree | hold met at both corners | r32 and r32b: with the roots and gates firm the tree builder clones and moves nothing (r31: two clones); r32's send words, partly beside the station, stood 290 ps after the hub's mean (tree stage before repair -214.3 ps setup, -326.3 ps hold at SS), and r32b's, 16 of them legalized into the north strip, 193 ps after it (-154.3 ps, -218.1 ps); with the hub rows near the channel taking them (`0eb684b`), r33's tree on the RTL with every mend has no late group: hub registers 805.5 to 864.1 ps at SS against 828.9 with 624 delay cells, and after 10,531 hold buffers setup -111.8 ps (SS) and hold -29.2 ps (SS) and -76.7 ps (FF) at the tree stage, on a placement at -262.7 ps. r29 (delay-cell balance): hub registers 649.7 to 711.9 ps at SS, hold -22.9 ps (FF) after 8,973 hold buffers | open (estimate) |
| engine route | routed, no overflow | r29: global route 0 edges over in 2.4 min, detailed route 0 violations in 43.4 min; r30's ECO pass re-routed 876 nets with 0 violations in 45.5 min | met |
| engine sign-off | SIGNOFF PASS | r30 on `6_eco`, every check: SIGNOFF FAIL with 25 passing, among them drc, lvs, routing, equiv, rtl, gatesim (24 of 24), mutants, levels, crossings, grid, ir (2.22%, 2.37%) and power (300.0 mW); every clock item passes, and clocks fails only on its pending row, since removed; open on slack, electrical and the throughput goal | open, `signoff/pending` (estimate) |
| engine setup, SS | no negative slack | -48.9 ps, 62 endpoints, TNS -0.98 ns (r30 sign-off, `6_eco`), worst `u_output_store.select_punt` to `punt_send_word[76]`; +81.1 ps at TT; -134.7 ps routed before the ECO pass; r29's pass: -241.7 ps; r28: -29.9 ps | open (estimate) |
| engine hold | no negative slack | -2.5 ps at SS (3 endpoints, SI pins of output store entries) and -0.8 ps at FF (`scan_in[2]` into `u_shard_0_scan_in_2`), +6.5 ps at TT (r30 sign-off, `6_eco`); -18.1 ps at FF routed before the ECO pass | open (estimate) |
| engine slew | at most 320 ps | 7 pins over at SS in func and shift (worst `_66223_/A1` 328.8 ps), none at FF (r30 sign-off, `6_eco`); 144 lines in the flow's report before the ECO pass | open |
| engine clock | port skew at most 42 ps | sign-off: clk port skew 25.3 ps at SS, 27.6 ps at TT, 28.2 ps at FF, clock slew 47.0 ps at TT against 60 ps; axi_clk 6.0 ps (r30 `6_eco`); own script 25.2 ps at SS, 28.2 ps at FF; r29: 45.4 ps and 70.1 ps | met |
| flat timing | no negative slack at any hop | r30 `6_eco`: func setup at SS -57.8 ps, TNS -5.23 ns, at the hops A4 to B2 -57.8 ps (87 of 753 ends), hub to A0 -55.9 ps (83 of 583), B0 to hub -51.2 ps (31 of 4,617); the descriptor and verdict wires pass; hold -2.5 ps at SS and -13.8 ps at FF in func and shift (TNS -0.46 ns), B0 to hub -5.2 ps (2 ends); shift setup passes | open (estimate) |
| SLVT share | at most 35% of cells | shard 8.2% (r29), engine 9.2% (r30; own script on `6_eco`) | met |
| cells | about 22,000 per shard, 16,000 engine | 40,176 per shard and 46,612 engine (r33 synthesis of `a9bd9bf`, every mend); 39,279 per shard (r26) and 45,010 engine (r32, `f66d217`) before the shard's notice path and the reservation rule; 43,166 engine in r31 | over plan, under the limits (1.5 times 44,000 and 32,000) |
| outline | 557 x 371 um L; bounding box at most 308,000 um2 | 677.4 x 451.4 um L, box 305,795 um2, L 244,375 um2 (shard 111.0 x 208.4 um, hub 32.0 um, notch edges on the router's tiles, r24); r33 on the RTL with every mend: 692.9 x 461.7 um, box 319,925 um2, since its shard (40,176 cells at 52%, 111.0 x 210.6 um) moves the notch a step of 5.13 um north | over plan; over the goal in r33, `signoff/pending` |
| channels | 12 um gaps and channel, hub from the engine's cell area (36 um) | gaps 11.664 um, row channel 11.976 um; hub strip 31.968 um (own script on `6_eco`, r29); 35.856 um in r33c's floorplan | met on r29; not measured on a finished layout since |
| scan flush | every chain shifts | shard: 4 chains, 5,758 flops; engine: 37 chains, 13,383 engine flops and the eight shards' chains (r30, `6_eco` of both levels) | met |
| reset | one clk edge of reset suffices | four-state check passes on the RTL of `a2609ee` (559 cycles after release, `desc_ready` high 276 cycles after `rst_n` rose) | met at RTL |

An estimate's figure includes paths into or out of the SRAMs, directly or
through the shard's timing views, and so rests on the SRAMs' typical-only
view. Runs from r26 on derate that view by corner from the kit's own
scaling (the plan, SRAM derates); earlier runs derated it by 10% at every
corner.

Round trip and latency on the gate netlists (`make netlist-latency`, zero
delay): the engine's netlist of r30 (`6_eco`) with the shard's (`6_eco`) at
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

The design is not signed off. The shard passed on r26's RTL (run again in
r32); the RTL at the head changes it and misses setup on the filter ways'
SRAM inputs (r33). The engine's last sign-off run, on r30, failed only on
the clocks check's pending row, since removed (every clock item passes),
and was open on slack, electrical and the throughput goal. Open, in order of what they block:

- Engine timing (r30, `6_eco`, sign-off): setup -48.9 ps at SS (62
  endpoints, -0.98 ns in all), led by `u_output_store.select_punt` into
  the verdict and punt send words through a fanout tree of three buffers
  of fanout 10 on long wires (110 to 146 ps each), then the held list's
  16 entry gate enables from `u_shard_7` (-43.9 ps; eight of them took
  clock lent by the ECO pass, the others' gated registers allow none);
  hold -2.5 ps at SS on three SI pins of output store entries and -0.8 ps
  at FF at the scan input flops of shards 0, 1 and 7. Routed before the
  ECO pass it read -134.7 ps and -18.1 ps. The ECO pass's hold cells now
  stand at their loads with 20 ps of setup margin. The RTL of r31 registers
  the read select and gives the held list's new entry its own comparator.
  r31's placement read -48.9 ps into the verdict send words, from the
  read select through a chain of four buffers and six wire repeaters; with
  the select in four copies and the send words packed at the hub's edge
  the RTL of `f66d217` (r32b) placed at -13.9 ps. On the RTL with every mend (r33)
  placement reads -262.7 ps: the lane 0 repeat history of the five-frame
  window no longer fits the hub (64.3% of its rows), and its registers and
  their repeaters spread into the strips and gaps (record).
- Sweep and generation reuse under mass evictions (design review O1): the
  shards owe every sweep flag and report each step, a stale word with a
  queued write-back goes on its round (O2), and the eviction notices reach
  the counts at up to two a cycle (two notice fields in the lane 1 response,
  a second count update in the lane 1 request, 96 to 110 bits). The reuse
  rule holds up to `r * (256 * SWEEP_INTERVAL + 1336)` evictions, where the
  count changes a cycle `r` are at most 2 less the inserts a cycle and at
  most a quarter of each mapping bank's idle cycles for its share (interface
  document, Age and sweep): about 1.45 and 4,900 evictions at
  `SWEEP_INTERVAL` 8 for a full table spread over the banks, 1/4 when all
  belong to one bank. Bench `test=cases` `reuse_after_mass_evictions` (7,900 stale words at
  interval 8, all in one round, four placements) passes: the last eviction
  leaves 9,444 cycles after the write of `SWEEP_INTERVAL` on each, within
  the rule's 11,264. The wider lane 1 request ports of the shard are in no
  layout yet.
- Engine slew (r30, `6_eco`): 7 pins over 320 ps at SS (worst 328.8 ps).
- Flat timing (r30, `6_eco`): func setup at SS -57.8 ps, at the hops A4 to
  B2 (-57.8 ps), hub to A0 (-55.9 ps) and B0 to hub (-51.2 ps); hold
  -2.5 ps at SS and -13.8 ps at FF in both modes. The ECO stage aligns the
  engine's clk groups but no shard clock pin, and the shard views' scalar
  setup, taken at an ideal input edge, reads short of flat timing at a
  slow input edge (36.5 ps inside A0 at 170 ps of slew, r24).
- Throughput below 2.000 (`signoff/pending`): the engine answers a
  repeated operation only from the last five frames, so six or more
  flows in turn whose operations all land in one shard leave the bank no
  idle cycle, and each write that no request reaches holds intake for a
  frame (2.041, 2.008, 2.020 and 2.100 beside writes). The sweep owes one
  step every `SWEEP_INTERVAL + 2` cycles, and where traffic leaves a
  shard's filter bank fewer idle slots than its steps take, each owed step
  holds a frame (2.496 for six pairs at an interval of 8, 2.439 for six
  flows at 9, and 2.495 for five pairs and an outbound flow in turn at 8).
  Each frame more of the window costs about 1,800 engine cells. Table writes and
  probes under full inbound or hairpin load wait 64 frames for a lane 0
  slot (2.009 with four installs, 2.007 with one, 2.010 with a write cut by
  `axi_rst_n`).
- Remote limit: a new remote deferred for pending inserts reserves room in
  one of four shared entries, and only the newest entry gives way, so each
  of M new remotes deferred in turn is inserted by its descriptor number
  ceil(M / 3) + 1 (bench `test=limits`: five mappings at 14 in turn by the
  third, nine by the fourth). A reservation whose remote does not come
  again holds its entry, and its mapping's last unit, for 1024 frames
  (interface, Residual limits).
- Shard closure: met on r26, whose RTL lacked the notice path. On the RTL
  with every mend the shard routed at -71.4 ps and read -76.0 ps after its
  ECO pass (r33), from the request pins' hop decode into the filter ways'
  address, write enable and write data, and from the write queue's voided
  flags into the write data; `c345eb4` takes the voided flags off that
  path, and its placement read -85.6 ps on the pin paths alone (r33b). At
  52% the taller shard (210.6 um) moves the engine's notch and grows the die
  over the box; a shard of at most 209.4 um keeps the notch where it was.
  r22's second and third ECO passes are not needed by r26's layout.
- Mutant survivors. No input reaches any of them, so no bench run can
  catch them (numbers of the draw in the clean-checkout CI of `5660445`):
  - sequencer, bit 2 of the reset value of `notices_ahead` stuck at 1
    (engine 109, control). `notices_ahead` is read only through
    `table_older`, and that only while a table write waits in TABLE_LOW.
    The same reset puts the table state in TABLE_IDLE, and every edge in
    TABLE_IDLE loads `notices_ahead` from the notice counts, including the
    edge that leaves it, so the wrong reset value is replaced before any
    table write can read it;
  - context store, `context_full = held_above[2]` stuck at 0 (engine 100,
    control). That flag means 33 or more descriptors held after a cycle in
    which one output leaves and none enters, and intake stops at 32, so it
    is 0 in every state after reset;
  - filter bank, `!rst_n` stuck at 0 in the block of `eviction_valid`,
    `eviction_pop_pending` and `epoch` (engine 112, control, drawn as the
    notice queue's `rst_n` stuck at 1 there), and mapping bank, the same in the block of `word_valid`, `word_head` and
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

  An earlier draw (CI of `01514b5`) also left the held list's `class_equal[5]` stuck
  at 0 (engine 3) and a shard's `sweep_void[2]` stuck at 1 as the void's
  condition (engine 30) alive. Both are now caught: `held_mark_in_every_entry`
  (run `test=limits`) holds a remote in every entry of the list and needs
  the mark to insert a new remote at 14, and `kept_words_beside_queued_writes`
  (run `test=cases`, every shard) keeps a word of each way with its insert
  queued at its step, which a wrongful void deletes; each failed with its
  fault made by hand and passes without it.

  The filter bank's `s2_serve` stuck at 1 as the select of `s3_own_data`
  (shard 17) is caught in run `test=cases`. A step there takes the empty
  slot of a compare dropped after a parity error in the reverse lookup,
  whose fields are those of the word it corrects, and the word's eviction
  one round later shows that its write-back kept the old age.

- Bench weaknesses, found by hand-made faults and coverage, not by the
  sign-off mutants:
  - no run fails with the filter bank's write grant held at 0; since the
    engine answers repeats, filter writes under the bench's traffic drain
    in idle cycles, and `sweep_flag_beside_granted_write`, the one case
    that meets a granted filter drain, passes without it. The mapping
    bank's grants are checked (`granted_count_changes`, near and far);
  - no run reaches a granted whole-word write of the mapping bank (an
    invalidation or a table word) handed over to the next lookup
    (`s1_handover_slot` in `rtl/adf_mapping_bank.sv`), nor a handed-over
    reverse word (the other case of `handover_word.kind ==
    KIND_FORWARD`), so the grant's handover rests on the count updates'
    cases alone;
  - the model does not see the sweep's -1 count updates when it predicts
    which lookups the engine answers as repeats (`lookup_source`), so a
    lookup just after a -1 of its word, which the engine issues, would be
    predicted answered from the earlier result.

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
| `9e3776c` | sweep holds planned from the steps owed, one every `SWEEP_INTERVAL + 2` cycles; the trusted-run planning removed | bench `test=cases` `reuse_after_busy_sweep`: 7 of 12 remotes of a removed mapping forwarded after its generation was given again, sweep at one step in 20 cycles |
| `4972afc` | a reservation counts one unit for its mapping's other inserts instead of marking them held; a new one replaces the oldest when all four stand | bench `test=limits`: a new remote at 10 deferred 8 of 8 beside a reservation for another remote; at 14 deferred 63 of 63 with four reservations of other mappings standing; two reservations of one mapping deferring each other |
| `1ec34bb` | output store's read select registered from the next head selects | r30 (-48.9 ps from `select_punt` into the send words) |
| `306bcd7` | held list's new entry compared for way and generation on its own comparator | r30 (-43.9 ps from `u_shard_7` to the entry gate enables) |
| `e637820` | repeats of both lanes reach five frames back; a compare never repeats the frame that its frame's insert repeats | bench `test=throughput`: five hairpin pairs in turn in one shard 2.015, 2.441 and 2.496 at SWEEP_INTERVAL 256, 9 and 8, four pairs and an outbound flow 2.198 at 9 and 2.494 at 8, five pairs with new remotes 2.020 (sweep stopped) |
| `0250d25` | a new reservation replaces the newest expired one or else the newest; an expired reservation stands until a refusal of its class for another remote | bench `test=limits`: new remotes of five mappings at 14 in turn deferred 300 of 300 (of nine, 180 of 180); a new remote 1,100 frames after its reservation deferred |
| `686ab8e`, `97fa8d9` | a second eviction notice field in the lane 1 response and a -1 count update in the lane 1 request, for another mapping bank than the lane 0 update's (shard ports `req_in_lane1`, `req_out_lane1` 96 to 110 bits) | bench `test=cases` `reuse_after_mass_evictions`: 60 of 60 old remotes of removed mappings forwarded after their generations were given again, on each of four placements at `b691c0b`; design review O1 |
| `b691c0b` | shards owe every sweep flag and report each step; a step evicts a stale word with a queued write and voids that write | bench `test=cases` `sweep_in_busy_bank`: word X with a queued write-back outlived its step (design review O2) |
| `19a5ceb` | output store's read select in four copies, one for each quarter of the word | r31 placement (a chain of four BUFx2 on one select bit's fanout, 298 ps, into the verdict send words) |
| `c345eb4` | a voided write queue entry's word cleared where it is stored, not masked where it is read | r33 shard route (-71.4 ps at SS, the voided flags' fanout into the SRAMs' write data among the worst) |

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
the engine). The final database of each level is its first ECO pass
(`6_eco`, `make shard-eco`, `make engine-eco`), which `make signoff` builds
on the way to each GDS. The shard's second and third passes that r22
needed (`6_eco2`, `6_eco3`, run at commit `ae2aca4`) and the engine's
second pass (`build/adf_engine/6_eco2.odb`, worse than the first in r29)
stay as make targets outside the build. In r29 `make` built both levels
to GDS from an empty build folder, and the sign-off command and own
checks ran on the result; in r30 the engine's ECO pass ran the committed
script outside `make` with the stage's environment and was installed as
`6_eco` under its sum (record); `make signoff` as one command has not been run
from a clean checkout since r14. 
A clean-checkout run of `bash .ci/run` on `5660445` passed in 1,504 s
beside the engine stages of r33; the mutants run with the bench beside the
shard's placement.

`make handoff` writes the views of both levels into `build/handoff/` from
their final databases as they stand: GDS, LEF, Liberty at SS, TT and FF,
gate netlist, SPEF, the SDC of each mode, and the engine's pin order tables
for its neighbours (`doc/integration.rst`). It ends with a check that every
view is there and that the LEF and each Liberty file agree on every pin.

`make` rebuilds every result from the committed files into `build/`. The
project needs the installed tools Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which is the project's sign-off.
