backend-24: the tile clock tree on signoff-12's placement (trial)
===============================================================================

The clock structure of specification section 12 (an H-tree from the core's
centre to one tap per 180 x 240 um tile, every clock gate copied into each
tile that holds its registers, local trees of two buffer levels, each root
padded to the latest root's latency) was built with ``CTS_TILE_TREE=1`` on
signoff-12's placement database, at 4 threads, in a clone of the working
tree with signoff-12's build copied up to placement. The baseline is
signoff-12's own tree stage and global route.

Versions tried
--------------

Four versions ran to the padding step. Their tree-stage logs give the mean
arrival of each local root before any pad (slow corner, the flow's placement
estimate):

=====================================  =============  ==================
Version                                Taps (ns)      Roots before pads
=====================================  =============  ==================
Buffer at every H-tree level, tree     1.70 to 1.86   1.85 to 3.15 (*)
builder below the roots
Buffers at levels 0, 2, 4 and taps,    1.60 to 1.85   2.03 to 5.36 (*)
own two-level local trees
Buffers at levels 0, 1, 2, 4 and       1.57 to 1.85   2.00 to 2.68
taps, own local trees (kept)
As kept, each gate driving its         1.57 to 1.85   1.92 to 3.17
leaves without middle buffers
=====================================  =============  ==================

(*) A fault of the script in the first two versions: each gate's registers
were filed under one tile only, so the original gates kept registers all
over the die. With it fixed, the kept version's roots lie within 0.68 ns
before pads. Below such a gate of 124 registers the tree builder, with its
binary branching, put 4 to 5 levels (1.45 ns at slow), which led to the
script's own local trees of two levels. A weak sg13g2_slgcp_1
driving up to eight leaf buffers over a tile took up to 1.2 ns, so gates
drive middle buffers like the root buffers do.

In the kept version the padding first took its target afresh in each round
and crept from 2.68 to 3.03 ns on its own overshoot (9,605 pads in the first
try); with the target fixed at the latest root before pads it converged in
four rounds with 1,966 pads, every root within 0.058 ns of its target.

Tree stage
----------

The own clock check (``make check-clock`` on the tree stage's database, wires
estimated from placement with the platform's clock resistance, which reads
about 0.8 ns more insertion than the routed design on signoff-12's tree):

=======  ================  =========================  =========================
Corner   Clock             signoff-12 tree            tile tree
=======  ================  =========================  =========================
slow     clk skew          1.287 (fail)               0.703 (fail)
slow     clk registers     2.378 to 3.627             2.878 to 3.380
slow     clk SRAM pins     2.340 to 2.883             2.678 to 2.892
slow     pclk skew         0.755 (fail)               0.187
typical  clk skew          1.125 (fail)               0.542
typical  pclk skew         0.535                      0.089
fast     clk skew          1.013 (fail)               0.435
fast     pclk skew         0.402                      0.053
=======  ================  =========================  =========================

The structure roughly halves the clk skew and takes pclk well under the
limit. At slow the registers still spread over 0.50 ns on this estimate,
against about 0.11 ns of root means on the flow's own estimate with which
the pads were set; the two estimates weigh the long top-tree wires
differently.

Setup after the tree stage's repair is -2.221 ns (TNS -29.1 ns), against
-0.720 ns for signoff-12's tree. Before the repair the worst was -3.463 ns
(TNS -1,053 ns) against -1.968 ns, and the worst endpoints are the enables
(GATE) of gate copies and the registers after them, all starting at
``u_table.head[0]``. Two causes, both of the structure:

- Every gate copy is clocked at its tap, about 0.6 ns before its registers,
  while the registers that launch the enables arrive with all the others.
  On ``u_peer_ingress.u_delay0_gate``'s copy in tile 82 the gate's clock
  arrives at 2.06 ns and the launching register's at 2.79 ns.
- Each enable net now reaches every copy of its gate, up to 22 tiles apart
  (``u_peer_ingress.g_buffer``), and its buffering added 0.9 ns to the path
  above.

The hold repair then put 470 buffers in and left the worst setup path behind
a chain of 33 ``rebuffer`` cells.

Global route
------------

``make grt`` on that tree stage (4 threads, the flow of ``60e26a1``): the
repair took setup from -2.953 ns on the first global route to -0.446 ns
before its fourth pass. Its antenna repair then opened its last round with
no violation left, the router was left without routes (EST-0005 at the
closing estimate) and the database was written without them; the flow now
routes again in that case. The same design was routed again from that
database in a session of its own (``global_route`` with the stage's
settings): setup -0.433 ns (TNS -8.54 ns), hold -0.086 ns on the global
routes, against -0.281 ns and -0.326 ns for signoff-12's tree at the same
stage. ``make check-clock`` with ``CLOCK_PARASITICS=global_route`` on it:

=======  ================  =========================  =========================
Corner   Clock             signoff-12 tree            tile tree
=======  ================  =========================  =========================
slow     clk skew          0.992 (fail)               0.593
slow     clk registers     1.700 to 2.501             2.058 to 2.483
slow     clk SRAM pins     1.509 to 2.350             1.890 to 2.127
slow     pclk skew         0.686 (fail)               0.220
typical  clk skew          0.627 (fail)               0.378
typical  pclk skew         0.447                      0.133
fast     clk skew          0.451                      0.255
fast     pclk skew         0.298                      0.093
=======  ================  =========================  =========================

On the global routes the tile tree passes the skew limit at every corner for
both clocks, with the latest register at 2.483 ns at slow against the 3.0 ns
limit. The margin at slow is 0.007 ns: the registers spread over 0.425 ns,
over the 0.3 ns budget, because the pads were set on the placement estimate,
and the earliest SRAM pins stand 0.17 ns before the earliest register. The
change from the tree stage to the global route per tile was not tabulated.

Before a full build the structure needs margin at slow (pads set on the
global routes, or the spread inside the latest roots narrowed) and setup
within about 0.1 ns of the release flow's at this stage (-0.069 ns in the
signoff-13 build against -0.433 ns here), which the enables of the gate
copies still cost.

Not run: detailed routing and sign-off of the tile tree; the trial used
signoff-12's placement, whose scan chains are not ordered by tile.
