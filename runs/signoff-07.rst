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
extraction after the ECO, setup         -2.143 ns    -0.253 ns
extraction after the ECO, hold          -0.149 ns    +0.031 ns
======================================  ===========  ===========

The ECO (one round) resized three drivers, added no driver buffer and 106
hold buffers, and its route left 41 markers after ten passes and three
antenna rounds (antenna 0).

Verdict
-------

``signoff run signoff/dce.toml --record`` (18 minutes)::

   SIGNOFF FAIL dce (not signed off): 22 passed; failed: routing, drc, lvs;
   open: slack, clocks, electrical

==========================  ==============================  ==============================
Item                        signoff-06                      signoff-07
==========================  ==============================  ==============================
setup, slow, func/bist      -2.143 ns, 18 endpoints         -0.253 ns, 44 endpoints,
                                                            TNS -2.523 ns
hold                        -0.149 ns fast (12)             -0.070 ns fast (19), all at
                                                            scan_in[0]'s first flop
slew / load / fanout, slow  35 / 21 / pass                  pass / pass / pass
port buffers                pass                            5 scan_in ports unbuffered
clock pin slew, typical     883 ps, 148 pins                459 ps, 4 pins
port skew, slow             0.521 ns (fails)                clk 0.419, pclk 0.456 (pass)
routing                     0                               5 shorts, 12 markers in one spot
LVS / DRC                   pass / 0                        1 short / 1 TM1.b, same spot
antenna, IR                 0, 1.24%                        0, 1.22% VSS / 1.20% VDD
power                       258.6 mW                        260.0 mW
==========================  ==============================  ==============================

Own checks on the same build: floorplan, scan shift (8 chains of 1,068),
four-state (280 samples) and EM (Metal1 0.563, Metal5 0.764 of the limit
on VDD) pass. The clock check fails on skew: clk 1.078 ns at slow (registers
1.784 to 2.797 ns, SRAMs 1.719 to 1.945 ns), 0.781 ns at typical and
0.608 ns at fast, and pclk 0.758 ns at slow, which passed in signoff-06
(0.586 ns); insertion 2.797 ns passes. The trunk check fails on one net,
``clknet_3_1_0_u_src_ingress.stage_clk``, whose rule the global route gave
up (GRT-0183).

Causes of what is left
----------------------

- The five unbuffered scan_in ports and the hold miss at
  ``u_rebuild.slot_started[53]`` come from the scan restitch: the cut left
  the ports' input buffers without loads, and the removal of idle buffers
  took them too. ``62f1d4f`` keeps them; not yet built.
- The routing, LVS and DRC markers sit in one spot beside reorder slice 0,
  where the ECO route's tail passes did not converge.
- The setup misses start at ``u_table.head`` and end in the table lookup;
  they were not read further in this session.
- The pclk skew grew with the leaf cut, which the APB tree also received.

``make views`` ran
within ``make signoff`` and wrote GDS, LEF, Liberty and SPEF at each
corner, both netlists and the SDC of each mode under build/handoff; its
IR report at 1.25 times the peak (325.1 mW) reads 18.06 mV (1.505%) on
VDD and 18.32 mV (1.527%) on VSS against 2%, and its EM report passes the
supply grid and lists the one narrow trunk net. ``make signoff`` ended
with status 1, since the sign-off verdict and the clock and trunk checks
fail.

Hand-off checks and the release run (next session)
---------------------------------------------------

Made on the same build folder after the session that built it:

- ``make views-readback`` (1 minute, in the build's clone): READBACK PASS
  abstract and Liberty (2906.4 x 1946.7 um, class BLOCK; north 181 pins on
  Metal2 and TopMetal1, south 556 on Metal2, east 108 on Metal3, west none;
  five VDD and five VSS taps on TopMetal2; Liberty at slow, typical and fast
  with the abstract's 845 pins), READBACK PASS netlist ``dce.v`` compiled
  by Icarus, READBACK PASS parasitics at slow, typical and fast (0
  unannotated drivers with loads; worst func setup -0.372 ns at slow, read
  with the views' SDC, which is not sign-off's).
- ``make check-bist-netlist`` (48 seconds): with a stuck-at fault planted in
  ``u_stripe_bank1.u_slice1_ram`` and a coupling fault in
  ``u_bitmap.g_macro[1]``, March C- through APB on the final netlist
  flagged exactly the planted macro each time (BIST NETLIST PASS, expected
  masks 00000000100000 and 10000000000000), the other macros keeping the
  constant signature.
- ``make integration-tables HANDOFF_RUN=signoff-07``: TABLES PASS, 9 tables
  of doc/integration.rst rewritten from this build's reports; the text
  around them was brought to signoff-07's figures by hand.
- ``signoff run signoff/dce.toml --release -j 8`` from the main checkout
  with its build link on this build folder (so the lock is compared), 19
  minutes::

     SIGNOFF FAIL dce (not signed off): 24 passed; failed: routing, drc,
     lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
     levels, faults

  The misses are those of the recorded run above; lock and record pass.
  Under ``--release`` the open items count as failures, and the kit's
  extra rule decks were not run (over 10,000 cells, as the command notes).
  This is a release run on a build that was restarted at several stages,
  not release 1.0.

