signoff-07: the build with restitched scan, cut clock leaves and incremental repair passes
==========================================================================================

``make signoff NUM_CORES=12 JOBS=12`` in clean clones of main, with the
synthesis and floorplan of signoff-06 copied in (same RTL and the same
synthesis and floorplan scripts; the synthesis that the placement stage
ran again gave the same netlist but for source paths). The changes and
their trials are in runs/backend-16-links-leaves-passes.rst. The build
was restarted several times as the scripts changed, and every stage's
files are named below:

======================  ===========  ================================================
Stage                   commit       note
======================  ===========  ================================================
placement               ``08a8387``  clone ``rel07``; first attempt at ``8d864c7``
                                     stopped with ODB-0372
clock tree, global      ``5f69f0e``  restarted after the fanout limit was found in
route                                the trial of the sibling leaves
detailed route          ``4c0771e``  six passes; clone ``rel07b`` with the
                                     database of the global route copied over
ECO                     ``4c0771e``  one round (the second was stopped for time,
                                     ``c59e551`` makes one the default)
======================  ===========  ================================================

The first detailed route, with 20 passes, ran its seventh and eighth
passes for 15 and 14 minutes on one thread each (91 to 79 to 57 markers)
and was stopped. The route with six passes took 59 minutes and left 108
markers for the ECO. A stray ``pkill`` also ended the make process
of the second clone during its detailed route; the router itself ran to
its end, and the fill and copy steps of the routing target were run by
hand with the flow's own targets (``do-5_3_fillcell do-5_route
do-5_route.sdc``) before make was started again.

Estimates and extractions on the way (setup at slow, hold at fast):

======================================  ===========  ===========
Point                                   signoff-06   signoff-07
======================================  ===========  ===========
placement                               -0.198 ns    -0.176 ns
global route, after repair              -2.183 ns    -0.438 ns
extraction before the ECO, setup        -1.606 ns    -0.247 ns
extraction before the ECO, hold         -0.317 ns    -0.264 ns
drivers over the slew or load limit     37           3
======================================  ===========  ===========
