signoff-08: one make signoff from an empty build folder, stopped in its ECO
===========================================================================

``make signoff NUM_CORES=12 JOBS=12`` in a clean clone of ``49fb952``
(clone ``rel08``), started at 21:53 UTC with an empty build folder, so that
synthesis, floorplan and placement ran in the same make call for the first
time. ``ca672f3`` (leaf buffers on mixed tree nets, ECO setup buffers and
marker rip-up) was pulled into the clone before the tree stage began, and
``c3f0558`` (the marker report parser) during the global route; neither
touches a stage before the tree. The causes behind those commits are in
runs/backend-17-mixed-nets-eco.rst.

The build did not reach sign-off in the session, so it has **no verdict**
and nothing in the README's table or in ``signoff/pending`` comes from it.

Stages (times from the logs' dates):

=====================  ==============  =============================================
Stage                  time            result
=====================  ==============  =============================================
synthesis, floorplan   21:53 to 21:55  41,025 cells in the synthesis report, as in
                                       signoff-07
placement              to 22:05        setup -0.093 ns, TNS -0.731 ns, hold -0.589
clock tree             to 22:16        10 leaf buffers on mixed nets (FLW-0991);
                                       clk 2.405 to 3.670 ns at slow on placement
                                       parasitics (skew 1.310 ns), pclk 0.771 ns
global route, repair   to 22:40        -2.383 ns before, -1.012 ns after (TNS
                                       -7.835 ns), hold -0.295 ns, no overflow
detailed route         22:53 to 23:43  six passes and one antenna round, 368
                                       markers (260 shorts), most on Metal2 in the
                                       east (x 2200 to 2400 um) and Metal4 near x
                                       2000 um
ECO round 1            23:44 to 01:53 extraction -0.888 ns setup (TNS -3.928 ns),
                                       -0.229 ns hold; sizing -0.532 ns on the
                                       estimate; 13 setup drivers chosen; the hold
                                       repair ran for two hours on one thread and
                                       was stopped by hand
=====================  ==============  =============================================

The global route missed the judging point of the flow (setup within about
0.1 ns) by 0.9 ns, and detailed routing started anyway, since one make call
runs the stages in a row and the session had time for one build only.

Why the ECO stalled
-------------------

Every hold buffer makes the resizer update the parasitics of the changed
nets through the incremental global route (a stack read with gdb three
times at 01:35 UTC: ``RepairHold::makeHoldDelay`` to
``EstimateParasitics::updateParasitics`` to
``GlobalRouter::updateDirtyRoutes`` to ``FastRouteCore::mazeRouteMSMD``).
In this database the incremental global route is congested: its log
carries 35 GRT-0273 warnings (a clock net's rule disabled to reduce
congestion), where signoff-07's ECO had none and its hold repair took
about two minutes for 106 buffers. The cause of the congestion, after a
detailed route with 368 markers where signoff-07's had 108, was not found
in the session.

Not run on this build: the rest of the ECO, the finish stage, ``signoff
run``, the own checks and the views. The trial of the same ECO on
signoff-07's database is in runs/backend-17-mixed-nets-eco.rst.
