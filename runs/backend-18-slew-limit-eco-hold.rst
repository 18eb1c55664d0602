backend-18: a slew limit for the global-route repair, and the ECO's hold repair off the incremental route
==========================================================================================================

Two causes read from signoff-08 (runs/signoff-08.rst) and the fixes in
``5a098f4``, each measured by a trial on signoff-08's saved databases in a
clone of main with the one change, at 4 threads, beside the signoff-09
build.

Worst path at the global route: CRC stages at 1.45 and 2.19 ns of slew
----------------------------------------------------------------------

signoff-08's global route ended its repair at -1.012 ns (TNS -7.835 ns),
worst endpoint ``u_peer_ingress.crc[15]``, and its ECO's extraction gave
-0.888 ns on the same path (``5_4_eco1_setup_paths.log``): launch
``u_peer_ingress.read_pointer`` at 2.193 ns, capture at 1.855 ns, and in
between a chain of the CRC's parity tree in which two ``sg13g2_xnor2_1``
drive 112.9 fF (slew 1.451 ns, delay 1.279 ns) and 170.6 fF (slew 2.185
ns, delay 1.786 ns). Both stay under the library's limit of 2.51 ns, so
the repair's slew and load pass did not take them, and its setup pass did
not buffer them. ``sg13g2_xnor2_1`` has no larger drive.

Fix: the repair session of the global route (flow/route_repair.tcl) sets a
slew limit of 1.0 ns for its own repairs (``set_max_transition 1.0
[current_design]``; the repair keeps its 20% margin). The sign-off SDC is
not changed. The limit is written into the stage's SDC, which the detailed
route and the ECO read, so the ECO's slew pass works to it too.

Trial: ``flow/route_repair.tcl`` with the limit, on signoff-08's unrepaired
global route (``5_1_grt_unrepaired.odb``, -2.383 ns before repair), against
signoff-08's own repair log:

=========================================  =================  =================
Point (fitted parasitics, slow)            signoff-08         with 1.0 ns limit
=========================================  =================  =================
pass 1, nets repaired for slew and load    317                1,199
pass 1, setup repair end (estimate)        -1.934 ns          -0.455 ns
before pass 2 (after a full route)         -3.201 ns          -1.110 ns
before pass 3                              -1.054 ns          -0.562 ns
before pass 4                              -1.038 ns          -0.352 ns
end of stage, setup / TNS                  -1.012 / -7.835    -0.281 / -3.635
end of stage, hold (not repaired here)     -0.295 ns          -0.326 ns
worst endpoint at the end                  u_peer_ingress.    u_peer_ingress.
                                           crc[15]            u_delay0_gate
                                                              .u_cell/GATE
=========================================  =================  =================

At the end of the trial 28 pins exceed the 1.0 ns limit (none the
library's): the select pins of two muxes at 2.43 ns (in signoff-08 3.16
ns, over the library's limit), the inputs of the test-mode tree and its
antenna diodes at 1.24 to 1.55 ns, and ``spw_data[76]`` at 1.09 ns. The
stage still misses the flow's judging point (setup within about 0.1 ns) by
about 0.2 ns; what is left ends at a clock gate's enable, whose clock
arrives about 1.25 ns ahead of the registers (clock tree class).

ECO: the hold repair stalled in the incremental global route
------------------------------------------------------------

``repair_timing`` selects the routed parasitics source whenever the
database is routed (its Tcl: ``if {[design_is_routed]} {est::set_parasitics_src
detailed_routing}``), and with that source every changed net is routed
again by the incremental global route before it is timed. In signoff-08's
database that route carried overflow, and each call ran FastRoute's
overflow rounds (stacks read with gdb in this trial before the fix and in
signoff-08: ``EstimateParasitics::updateParasitics`` to
``GlobalRouter::updateDirtyRoutes`` to ``FastRouteCore::run``). Two tries
that kept the routed source did not help: ``global_route -start_incremental
-allow_congestion``, and the same with ``est::set_parasitics_src placement``
after it (repair_timing sets the source back); after about six and four
minutes, each was still in the hold repair's first iteration, and both
were stopped.

Fix: the ECO's hold repair runs with the placement source; for that call
only, ``design_is_routed`` answers 0, and it is restored after. Hold
buffers stand beside their loads, so their short new nets are estimated
from their places (with the fitted layer values of flow/parasitics.tcl);
the unchanged nets keep the extracted parasitics, and the extraction at
the end of the ECO times everything. The setup sizing before it is
unchanged.

Trial: the ECO (extraction from signoff-08, then ``ECO_STEP=repair``) on
signoff-08's routed database:

===============================================  =============================
Point                                            result
===============================================  =============================
extraction before the ECO                        -0.888 ns setup, -0.229 ns hold
setup sizing (estimate)                          -0.532 ns, 13 cells resized
hold repair                                      1,039 endpoints, 54 buffers,
                                                 0.100 ns at the end (margin),
                                                 a few seconds (signoff-08: two
                                                 hours, stopped)
setup buffers at drivers with no larger drive    13
cells legalized / nets routed again              961 / 1,946 and 1,169 rule nets
ECO route                                        42 markers after ten passes,
                                                 28 antenna nets; after three
                                                 antenna rounds 55 markers, 0
                                                 antenna nets
extraction after the ECO                         -0.248 ns setup (TNS -0.336 ns),
                                                 +0.021 ns hold
time of the repair session (route included)      1 h 57 min at 4 threads
===============================================  =============================

The hold buffers' nets were estimated lighter than they came out of the
route (0.100 ns at the end of the repair, +0.021 ns extracted), and the
margin of 0.1 ns covered it on this database. signoff-08's database is not
the build that sign-off judged; the same ECO on signoff-09 is in
runs/signoff-09.rst.

Trial, rejected: less Metal4 over the macros at the global route
----------------------------------------------------------------

signoff-09's markers sit over reorder slice 0's macro, where the macro's
full-height Metal4 supply and blockage columns cover 73% of its width
(68% on a bitmap macro; read from the kit's LEF). A trial on signoff-09's
tree database (``5a098f4`` with one addition to flow/route_layers.tcl in a
clone: ``set_global_routing_region_adjustment`` of 0.5 on Metal4 over each
macro, 4 threads) ran the global route and its repair:

=========================================  =================  =================
Point (fitted parasitics, slow)            signoff-09         Metal4 over macros
                                                              reduced by 0.5
=========================================  =================  =================
global route, before repair                -2.383 ns          -4.419 ns
pass 1 setup repair start (estimate)       -1.461 ns          -1.898 ns
before pass 4                              -0.352 ns          -0.689 ns
end of stage, setup / TNS                  -0.281 / -3.638    -0.644 / -14.397
end of stage, hold                         -0.326 ns          -0.892 ns
=========================================  =================  =================

The detours it forced took the tree's nets too: at its end the inputs of
the source ingress's tree buffers (``clkbuf_5_5__f_u_src_ingress.stage_clk``
and others) read 1.77 ns of slew. It was not routed in detail, and the
setting is not on main.
