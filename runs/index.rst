Runs
====

Each row is one run of the flow from committed files. Slack is at SS
(0.63 V, 100 C) with 5% derates, 10% on the SRAMs up to r25 and the
kit's corner scaling from r26 (the plan, SRAM derates), and 25 ps uncertainty,
with ideal clocks and placement parasitics unless the stage says otherwise.
Hold, overflow and DRC are given once the stage reaches them.

====================== ======== ========= ============= ========== ==== ======== === ========================
run                    commit   level     stage         WNS (ps)   TNS  hold     DRC area
                                                                   (ns)
====================== ======== ========= ============= ========== ==== ======== === ========================
r01_shard_trial        35b9b16  shard     placement     -248.5     -50  \-       \-  18,242 um2 core, 51.4%
r02_engine_trial       35b9b16  engine    placement     -672.5     -138 \-       \-  583 x 389 um die
r03_shard_repair       cda330d  shard     placement     -11.0      -0.1 \-       \-  22,840 um2 core, 51%
r04_shard_backend      75423b2  shard     extracted     -37.3      -3.0 +5.4 FF  2   first routed shard
r05_shard_route        19749b1  shard     global route  -40.2      -0.8 +2.2 FF  \-  111.0 x 206.3 um, ovf 360
r06_engine_place       19749b1  engine    placement     \-         \-   \-       \-  GPL-0305, not placed
r07_shard_keepout      778a5c1  shard     global route  -70.9      -2.4 +5.8 FF  549 placed +0.5 ps; ovf 392; DRT stopped at pass 19
r08_engine_place       778a5c1  engine    placement     -330.4     -63  \-       \-  657.5 x 438.5 um die, hub 46%
r09_engine_tree        41aef71  engine    clock tree    -347.0     -143 -477 SS  \-  16,892 hold buffers; axi_clk 571 ps early
r10_shard_signoff      bab54c7  shard     sign-off run  -80.0      -4.2 -7.9 FF  0   52.0%; DRT 0 after pass 9; sign-off FAIL
r11_rebuild            24a9a75  shard     sign-off run  -79.7      -8.3 -4.9 FF  0   52.4%; sign-off FAIL on slack, electrical
r11_rebuild            24a9a75  engine    global route  -450.0     -3.0 -14 FF   \-  tree +8,541 hold buffers; 52,854 edges over
r12_engine_outline     9f60abb  engine    clock tree    -211.4     -1.3 -11 FF   \-  674.4 x 449.8 um die; placed -26.1 ps; 8,001 hold buffers
r12_engine_outline     9f60abb  engine    global route  -671.4     -6.6 -17 FF   \-  0 edges over after 18 rounds; repair on routed lengths
r13_shard_eco          3e8cf2b  shard     sign-off run  -56.2      -0.3 pass     0   ECO; 50 routing misses at the SRAM clock pins
r14_engine_route       b7669ca  engine    sign-off run  -716.9     -14  -28 SS   0   routed in 105.7 min; first engine layout sign-off
r15_shard_eco          f81ca07  shard     sign-off run  -56.5      -0.4 pass     0   ECO, taper kept; 6 routing misses left
r16_shard_islands      c111270  shard     sign-off run  -25.0      -0.2 pass     0   gates on islands, no NDR; LVS: 6 gate wells untapped
r17_engine_clock       d087df2  engine    placement     +3.0       0    \-       \-  verdict station, 339 tie cells; clock structure trial
r18_shard_rehang       e1fe0c6  shard     extracted     -20.8      -1.0 -13 FF   0   gate wells pass LVS; SRAM clocks 18 to 82 ps late
r19_engine_balance     d087df2  engine    clock tree    -211.2     -14  -130 SS  \-  axi_clk twin to the hub leaf, +12.1 ps; clk spread 192 ps
r20_shard_grants       f7b8ed2  shard     sign-off run  -87.2      -3.1 -1.9 FF  0   write grants; 25 checks pass; ECO -57.3 ps, TNS -0.17 ns
r21_shard_reference    686267d  shard     sign-off run  -29.1      -0.4 +1.8 FF  0   ECO database; reference on wires, station clocks; 25 checks pass
r22_shard_longwires    2cf3534  shard     sign-off run  -6.3       -0.0 +9.9 FF  0   second ECO pass; OPEN on setup only, 26 checks pass
r22_shard_longwires    ae2aca4  shard     sign-off run  +0.2       0.0  +9.6 FF  0   third ECO pass (6_eco3); SIGNOFF PASS, 27 checks
r23_engine_delay       dfb535f  engine    placement     -35.2      -0.1 \-       \-  against the signed shard's views
r23_engine_delay       dfb535f  engine    clock tree    -58.3      -19  -1.0 FF  \-  clk within 29.7 ps of mean; ovf 8,530
r24_engine_strip       9bb94a2  engine    placement     -32.7      -0.1 \-       \-  station in the B2 strip; GR 0 ovf
r24_engine_strip       9bb94a2  engine    clock tree    -146.9     -0.8 -12 FF   \-  1,211 delay cells; GR 0 ovf
r24_engine_strip       9bb94a2  engine    sign-off run  -102.1     -7.8 -15 FF   0   routed in 59.8 min; LVS pass
r25_engine_grid        (tree)   engine    ECO of r24    -80.3      -0.7 -15 FF   0   pass 1: groups aligned, 60 slew bufs
r25_engine_grid        (tree)   engine    ECO of r24    -79.4      -0.2 -1.5 FF  0   pass 2: lending, hold cells; 6 slew
r25_engine_grid        b80cb8a  engine    placement     -69.8      -0.2 \-       \-  flag on free clock; M8/M9 12.5 um
r25_engine_grid        b80cb8a  engine    clock tree    -46.4      -0.7 -26 FF   \-  7,926 hold buffers; GR 0 ovf
r25_engine_grid        b80cb8a  engine    sign-off run  -82.4      -3.1 -10 FF   0   no drc; ir 2.24/2.34% pass
r25_engine_grid        a3cd5ec  engine    ECO pass 1    -21.6      -0.2 -4.5 FF  0   flow extraction; name check failed
r26_shard_derates      1261fc7  shard     placement     -10.9      -0.1 \-       \-  42,124 cells; SRAMs 1.62 at SS
r26_shard_derates      1261fc7  shard     clock tree    -22.3      -0.1 +8.8 FF  \-  280 hold buffers
r26_shard_derates      1261fc7  shard     routed        -2.4       -0.0 +7.2 FF  0   8 slew pins; DRT 26.4 min
r26_shard_derates      1261fc7  shard     sign-off run  +1.8       0.0  +9.9 FF  0   ECO pass 1 (6_eco); SIGNOFF PASS, 27 checks
r27_engine_place       a35f748  engine    placement     -61.5      -0.8 \-       \-  no held list; 3_place shard views
r27_engine_place       5e4e54a  engine    placement     -323.4     -1.8 \-       \-  held list; core reset chain
r28_engine_reset       b2790b3  shard     sign-off run  +1.8       0.0  +9.9 FF  0   rebuilt, equal to r26; SIGNOFF PASS
r28_engine_reset       b2790b3  engine    placement     -135.7     -12  \-       \-  reset in 7 copies; 58,753 cells
r28_engine_reset       b2790b3  engine    clock tree    -121.8     -121 -27 FF   \-  8,866 hold buffers
r28_engine_reset       b2790b3  engine    routed        -80.6      -9.8 -29 FF   0   DRT 42.5 min; GR 0 ovf
r28_engine_reset       b2790b3  engine    ECO pass 1    -29.9      -0.3 -4.4 FF  0   flow extraction; 9 slew pins
r29_engine_frame       73eaf14  shard     sign-off run  +1.8       0.0  +9.9 FF  0   rebuilt from empty; SIGNOFF PASS
r29_engine_frame       a2609ee  engine    placement     -14.1      -0.1 \-       \-  frame in 6 copies; 65,082 cells
r29_engine_frame       a2609ee  engine    clock tree    -79.1      -1.7 -23 FF   \-  8,973 hold buffers
r29_engine_frame       a2609ee  engine    routed        -134.7     -8.1 -18 FF   0   DRT 43.4 min; GR 0 ovf
r29_engine_frame       a2609ee  engine    ECO pass 1    -242.5     -2.5 -2.1 FF  0   640 hold buffers on wire loads
r29_engine_frame       66d5d99  engine    sign-off run  -241.7     -2.5 -1.6 FF  0   6_eco; FAIL on clocks; ECO 2: -306.8
r30_engine_eco         ad94cc3  engine    ECO pass 1    -48.9      -1.0 -1.4 FF  0   rewritten pass on r29's 6_final; 187 hold buffers
r30_engine_eco         ad94cc3  engine    sign-off run  -48.9      -1.0 -2.5 SS  0   6_eco; clocks pass; slack, slew open
r31_engine_sweep       72918b1  engine    placement     -48.9      -0.3 \-       \-  43,166 cells synth; read select into send words
r31_engine_sweep       72918b1  engine    clock tree    -478.6     -29  +9.6 SS  \-  tree builder's clone of the verdict send gate 450 ps early; stopped
r31_engine_sweep       72918b1  engine    clock tree    -147.9     -7.4 -66 FF   \-  clones handled (2344c0b); 9,356 hold buffers; send words late
r31_engine_sweep       72918b1  engine    global route  -456.6     -91  -93 SS   \-  before repair; repair stopped at the landing
r32_engine_tree        f66d217  shard     sign-off run  +1.8       0.0  +9.9 FF  0   r26's layout rebuilt on a new machine; SIGNOFF PASS
r32_engine_tree        f66d217  engine    placement     -47.2      -0.1 \-       \-  45,010 cells synth; 13 send words beside the station
r32_engine_tree        f66d217  engine    clock tree    -214.3     -55  -326 SS  \-  no clones; send words 290 ps late; stopped in repair
r32_engine_tree        (tree)   engine    placement     -13.9      -0.0 \-       \-  r32b: send words at the hub's edge
r32_engine_tree        (tree)   engine    clock tree    -154.3     -64  -218 SS  \-  r32b: 16 send words legalized north; stopped
r33_final              a9bd9bf  shard     placement     -45.9      -1.2 \-       \-  40,176 cells; 111.0 x 210.6 um
r33_final              a9bd9bf  shard     routed        -71.4      -1.9 +6.1 FF  0   SRAM inputs from the hop decode; DRT 26.4 min
r33_final              a9bd9bf  shard     ECO pass 1    -76.0      -2.4 +9.7 FF  0   6_eco; not signed
r33_final              c345eb4  shard     clock tree    -90.5      -6.6 +8.7 FF  \-  r33b: voids cleared in storage; stopped at GR
r33_final              0eb684b  engine    placement     -262.7     -7.2 \-       \-  46,612 cells; repeat history out of the hub
r33_final              0eb684b  engine    clock tree    -111.8     -43  -77 FF   \-  hub 805.5 to 864.1 ps; 10,531 hold buffers
r33_final              0eb684b  engine    global route  -148.0     -65  -55 FF   \-  before repair; GR 0 ovf; stopped
r33_final              b074580  engine    placement     -26.6      -0.1 \-       \-  r33c: hub strip 36 um, 57.4%
r33_final              b074580  engine    clock tree    -111.7     -20  -44 FF   \-  r33c: 10,799 hold buffers; shard 4 scan-out
r33_final              b074580  engine    global route  -125.8     -31  -47 SS   \-  r33c: before repair; stopped
====================== ======== ========= ============= ========== ==== ======== === ========================

The records of these runs are the ``.rst`` files beside this one. In r05
the placed shard had -10.0 ps and the tree -51.8 ps; its detailed route was
stopped unfinished. In r07 the placed shard had +0.5 ps and the tree
-19.1 ps; its detailed route is described in the record.

The clean-checkout run of commit ``e63607c`` (``bash .ci/run``) passed in
677 s: bench 11 of 12 runs with ``test=cases`` open, shard global placement
-136.2 ps and placement -11.0 ps at SS, early checks of both levels passing,
floorplan check passing. The engine placement with the real shard views
(die 702.0 x 468.2 um) had not finished when this record was written and is
not in the table.
