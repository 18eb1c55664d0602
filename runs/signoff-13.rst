signoff-13: build of the present flow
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

ECO round 3 (which re-taps SRAM clock advance buffers, 2 this time) ended
with 0 markers, and the run ended at 07:26 UTC with make's exit status 2.

Sign-off: **SIGNOFF FAIL** (every group passed but two):

::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
    OPEN  slack        59 of 60 items passed
            fail hold/shift/fast_1p32V_m40C: -0.049343 ns, u_src_ingress.wr_data[15]$_DFF_P_/Q
            to u_reorder.u_slice0_ram.rd_data[15]$_DFF_P_/D; 1 of 25828 endpoints

Setup +0.050 ns at slow in func (shift +2.547 ns); hold in func +0.073 ns at
fast, +0.142 at typical, +0.218 at slow; routing, DRC, LVS, antenna, IR and
the rest passed. The slack row of signoff/pending covers the hold miss
(OPEN), but it is a new miss in shift mode, on a functional path between two
registers of different clock groups, and below the +0.05 ns margin. The
port buffer miss is new: the scan chain reordering left ``scan_in[3]``
driving logic directly, a fault of flow/scan_restitch.tcl to be mended.

Own checks on the build:

=========================  ===========================================
Check                      Result
=========================  ===========================================
floorplan                  CHECK PASS
scan                       SCAN SHIFT PASS (8 chains of 1,068)
clock                      fail: clk 1.060 / 0.736 / 0.614 ns, pclk
                           0.687 / 0.442 / 0.301 ns at slow / typical /
                           fast; insertion 2.692 ns at slow
EM (check-em)              EM PASS
trunk                      fail: clknet_3_1_0_u_src_ingress.stage_clk,
                           14 of 15 segments narrow (its trunk rule was
                           dropped after GRT-0183)
margins                    fail: hold in shift at fast -0.049 ns below
                           +0.050 ns; setup +0.050 ns meets +0.02 ns
views                      IR PASS; EM report fails on the same narrow
                           trunk net
views-readback             pass at every corner
views-compare              COMPARE PASS 6 figures within 10 ps
=========================  ===========================================

The views now time as sign-off does: the read-back's worst setup and hold
at each corner lie within 5 ps of sign-off's (slow setup 0.0501 against
0.0501 ns, fast hold 0.0728 against 0.0728 ns).

Next: give ``scan_in[3]`` its port buffer back in the restitch, find why the
ECO's hold repair (to 0.17 ns) did not reach the shift-mode path (the ECO
times the flow's merged constraints, in which test_se is free), and keep the
trunk rule on nets the router gives it up on, or accept them narrow only
where the trunk check allows.
