backend-10: clock tree balanced on the estimate
===============================================

On the release placement the tree stage left the clk registers between
2.402 and 3.437 ns at slow on the Metal5 estimate, against the
specification's 0.3 ns among registers and 3.0 ns of insertion. Every run
below starts from that placement (3_place.odb of the current release
build) and runs only the tree stage, at three threads at most. A rerun of
the unchanged stage (run ``clk2-base``) matched the release log line for
line.

Cause
-----

The tree was read register by register, with each register's chain of
cells and their arrivals, after the tree builder and again after the
flow's structural steps (root moves, clock splits, leaf balance):

- The tree builder pads every branch with delay buffers (162 of them) up to
  the latency of its slowest branch, by its own estimate, before the new
  buffers are legalized (up to 270 um of displacement) and before the flow
  moves 108 root buffers beside their gates and the clock pin. The root
  moves shift each gate group by a different amount (the write gates by
  0.95 ns, most groups by 0.3 ns). Most groups then hang behind 8 to 14
  delay buffers, and their means lie between 2.49 ns (the peer-ingress
  delay gates, which have none) and 3.50 ns (the bitmap capture gate).
- Inside the ungated register tree (1,829 registers, one H-tree over the
  whole die) the stage from a level-6 buffer to its leaves takes 0.13 to
  0.41 ns, the same for all leaves of one level-6 buffer and different
  between them, and the level-6 outputs already lie 0.2 ns apart. Those
  registers span 0.56 ns, and the
  largest gated groups (peer ingress, write gates, bitmap op gate) span
  0.2 to 0.4 ns for the same reason.
- Within the small gated groups the spread is 0.01 to 0.04 ns, and dummy
  loads change the leaf stage by about 10 ps only.

Changes
-------

1. The builder's latency balance is switched off (``-no_insertion_delay``
   in CTS_ARGS, commit b8d9643). Alone, with the flow's former leaf
   balance, it leaves the ungated registers 1.4 ns early (run
   ``clk2-noinsertion``).
2. flow/cts_balance.tcl is rewritten to balance the built tree on the
   estimate itself, in rounds that are timed again. Registers that share a
   net with a gate or buffer get a buffer of their own (47 nets). Leaf
   buffers whose registers come early get delay buffers (sg13g2_buf_4,
   0.16 ns each) up to their group's 95th percentile. A group still past
   the target of 2.85 ns has its gate joined to an earlier net of the chain
   above it, one timed try at a time (8 gates moved). Each group is then
   delayed at its root to the target. The last two steps run twice,
   because a group can turn late once its neighbours are delayed. The SRAM
   clock pins now join the tree after the balance, and each SRAM's clock
   buffer stands beside its tap's driver, so the balanced tap sees only the
   buffer's input. A first version that also moved groups along the whole
   chain in parallel rounds diverged (registers 1.316 to 3.316 ns, run
   ``clk2-parallel``) and was replaced. A version that only added delay,
   with the builder's delay buffers kept, could not bring late groups
   back (run ``clk2-padding``). Commits a42c053 and c79dbb3.

Results
-------

The table gives the tree stage's figures on the release placement at slow
with the Metal5 estimate. The first two rows are the stage log's lines
after the balance. The others are read from the stage's database after
timing repair, or, for ``clk2-noinsertion`` and ``clk2-padding``, which
were run without repair, after the last structural step.

==================================  ==============  ================  ==============  ==============
Tree stage, slow, Metal5 estimate   clk2-base       clk2-noinsertion  clk2-padding    clk2-balance
==================================  ==============  ================  ==============  ==============
clk registers after the balance     2.402 / 3.437   1.451 / 3.029     2.644 / 3.451   2.678 / 2.969
clk register spread                 1.035           1.578             0.807           0.291
clk registers in the database       2.413 / 3.517   1.451 / 3.035     2.644 / 3.500   2.675 / 2.999
gate group means                    2.50 to 3.51    1.64 to 2.89      2.75 to 3.49    2.76 to 2.97
ungated registers                   2.76 to 3.34    1.45 to 1.88      3.02 to 3.45    2.77 to 3.00
SRAM advance to capture flops       0.44 to 0.63    0.44 to 0.61      0.44 to 0.63    0.38 to 0.63
pclk registers                      1.294 / 1.844   0.845 / 1.587     1.303 / 1.842   0.834 / 1.582
buffers added by the balance        none            none              818             1,874
setup WNS / TNS after repair        -0.534 / -8.07  not run           not run         -0.593 / -9.68
hold WNS after repair               +0.014          not run           not run         +0.013
stage time, three threads           800 s           not run           not run         1,187 s
==================================  ==============  ================  ==============  ==============

The SRAM advance is the mean arrival of each SRAM's capture flops less the
arrival at its A_CLK pin. The balance's own lines in ``clk2-balance``:

::

  [INFO FLW-0964] clock balance, clk: registers of 47 nets shared with gates or buffers get a buffer of their own
  [INFO FLW-0961] clock balance, clk: 8293 registers in 105 groups, 1.575 to 3.004 ns before
  [INFO FLW-0966] clock balance, clk: 624 delay buffers ahead of leaves
  [INFO FLW-0969] clock balance: u_stripe_bank1.u_write_gate.u_cell from net32547 to clknet_2_3_0_clk, its registers 3.194 to 2.732 ns at the latest
  [INFO FLW-0968] clock balance, clk: 1200 delay buffers ahead of group roots, 4 late: u_bitmap.u_op_gate.u_cell 3.101, ...
  [INFO FLW-0963] clock balance, clk: registers 2.678 to 2.969 ns after

Setup got worse by 0.06 ns, and the cause is the derate, not the skew.
The worst path now runs from u_table.head[0] to u_release.desc_lba[1][6],
two ungated registers clocked at 2.850 and 2.890 ns. The capture clock is
2.614 ns early with the 5% derate, and the reconvergence credit is only
0.027 ns: the two share only clkbuf_0_clk, and each now sits behind nine
delay buffers of its own (about 1.3 ns) under a different gate-free root.
In ``clk2-base`` the same registers were clocked at 2.979 and 3.002 ns
behind a common chain of 13 builder delay buffers, and the worst path
ended at the GATE pin of u_peer_ingress.u_delay0_gate.

Open
----

- The pclk registers now span 0.834 to 1.582 ns (0.75 ns, against 0.55 ns
  before and the specification's 0.6 ns), since the builder no longer
  balances that tree either. A trial of the same balance on pclk (run
  ``clk2-pclk``) stopped with an error: most pclk registers sit behind the
  APB clock mux, which the balance does not treat as a group root. The
  error is fixed (c79dbb3), but pclk is still left as built.
- Setup is 0.06 ns worse (see above). Moving the delay that the ungated
  registers need onto a path they share, as the builder's register tree
  did, would give back the reconvergence credit.
- Four groups stay past the target after the second pass (up to
  2.92 ns), and the large gated groups keep 0.19 to 0.27 ns of spread of
  their own (the bitmap op gate's has a register at the end of a 1.4 mm
  wire from a level-5 buffer), so the spread after repair is 0.324 ns.
- The balance adds 1,874 clock buffers, against the builder's 162 delay
  buffers, and about 390 s to the stage. Clock power was not measured.
- Only the slow corner on the placement estimate was read. Clock pin
  slews at typical, the fast corner, and every stage after the tree were
  not checked, nor was the SRAM advance against the 0.3 ns budget (it stays
  at 0.38 to 0.63 ns, as before).

These flow changes are kept on branch ``clock-tree-2`` and are not in the
release flow: the release build of the frozen RTL had passed its tree stage
before they were measured, and the setup and pclk results above are still
open.
