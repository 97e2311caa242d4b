r09: first engine clock tree
============================

Commit ``41aef71``, ``make engine-cts`` with 6 threads, on shard views
written from the shard's tree stage of r07 (``SHARD_VIEW_STAGE=4_cts``), so
the engine was placed again on them. Slack at SS with 5% derates and 25 ps
uncertainty; propagated clocks from the tree on.

Two faults came out of a first try on the views of the placed shard:

- The placed shard's view gives its clock pin the load of every flop,
  2,722 fF, since its tree is not built. The engine's tree builder then put
  3,389 delay buffers into the clock and the registers' insertion reached
  8.3 to 14.3 ns. Views from the tree stage give 16.4 fF and the tree's
  239 ps (SS) of insertion.
- The flow SDC's hold multicycle on ``scan_en`` counted in the launch
  clock's cycles, which left the hold check 9.2 ns late at the axi_clk
  registers (-7.1 ns), and hold repair added 17,975 buffers for it. It now
  counts in capture cycles (``-end``).

Result on the committed flow:

=========================== =================================================
figure                      value
=========================== =================================================
placement (4_cts views)     -305.6 ps, TNS -66.7 ns; hub 46.2%
clk registers, SS           723.9 to 840.1 ps, mean 771.5 ps (skew 116 ps)
clk registers, FF           467.7 to 542.8 ps, mean 498.5 ps
shard clock pins, SS        514.7 to 564.7 ps, plus 239 ps inside
axi_clk registers, SS       187.5 to 251.9 ps, mean 200.7 ps
after the tree              setup -577.7 ps; hold -552.7 ps (SS), -375.3 ps (FF)
after repair                setup -347.0 ps, TNS -142.7 ns; hold -477.1 ps (SS), -340.6 ps (FF)
hold buffers                16,892
=========================== =================================================

The hold misses left are the axi_clk to clk crossings into the register
block (``u_registers.request_word``, ``request_mapped``, ``response_toggle``):
the axi_clk tree arrives 571 ps before the clk tree, and the two clocks are
synchronous. Its root needs a delay that brings its registers level with
clk's, ahead of hold repair. Skew among the clk registers (116 ps) is also
far over the shard's 25 ps. Neither is done in this run, and the tree
stage is not the flow's final form.

A trial after this run put 24 BUFx4 on the axi_clk root (a loop on the
measured register means, not committed). The axi_clk registers then came
to 783.7 ps at SS, and before repair hold was -135.5 ps (SS) and -86.6 ps
(FF) against -552.7 and -375.3 ps, setup -477.1 ps. Hold repair then
stopped on RSZ-0060 (buffer limit) after 10,588 buffers, so the remaining
hold misses lie elsewhere and were not read before the session ended.
