signoff-13: build of the present flow, in progress
===============================================================================

``make signoff NUM_CORES=11 JOBS=11`` in a clean clone of ``a2e7328`` with an
empty build folder (02:06 UTC) ran through the tree stage and stopped in the
global route repair on EST-0005: the antenna repair's last round opened with
no violation left, and the router kept no routes for the closing estimate.
The flow then routed again in that case (``60e26a1`` and ``7ed2752``), the
clone was brought to ``7ed2752`` and ``make signoff`` was run again in the same
build folder (02:55 UTC). Only the global route hooks changed between the two
commits, so make started again at the global route and kept the synthesis,
floorplan, placement and tree stage of ``a2e7328``. The tree is the tree
builder's (``CTS_TILE_TREE=0``); the scan chains are ordered by clock group,
and the ECO works to the margins of specification section 13.6.

An earlier build of ``04c57b9`` from an empty folder had stopped in the same
session on GRT-0183, on a trunk net of ``u_src_ingress.stage_clk``, which
the repair session did not retry; it now does.

The figures below are those logged so far.

=================================  ========  =========  ========  =======
Stage                              WNS (ns)  TNS (ns)   Hold (ns) Markers
=================================  ========  =========  ========  =======
Placement (after its repair)       -0.161    -1.257     -0.594
Tree stage                         -0.588    -2.765     +0.003
Global route repair                -0.069    -0.199     -0.284
Detailed route (6 passes, then                                    71, 130
one antenna round)
ECO round 1, extraction before     -0.156    -0.319     -0.330
ECO round 1, after its route       +0.054    0.000      +0.056    11
ECO round 2, after its route       +0.043    0.000      +0.098    23
=================================  ========  =========  ========  =======

Against signoff-12 the tree stage ended 0.13 ns better, the global route
repair 0.21 ns better (-0.281 ns there) and the detailed route with 130
markers against 229. After its first round the ECO's extraction meets the
sign-off margins (+0.02 ns of setup, +0.05 ns of hold); rounds 2 and 3 work
to the ECO's own margins (0.11 and 0.17 ns). Round 2 raised hold to
+0.098 ns and lost 0.011 ns of setup, and its route left 23 markers for
round 3. The placement stage logs 685
clock groups in the scan chains and 683 delay cells.

Not yet known at this record: the ECO's last rounds, the final database, the
sign-off verdict, the own checks and the views.
