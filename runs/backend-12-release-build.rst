backend-12: the release build of the frozen RTL
==============================================

``make signoff NUM_CORES=12 JOBS=12`` in the main checkout with no
uncommitted change and an empty build folder, on the frozen RTL of
``5c4e1d1``. Make was started at ``d426d6c``; the one change of
``53469f5`` (flow/route_repair.tcl) was committed while placement ran,
before the global-route stage read the file, so every file that the
build read was as at ``53469f5``.
It made every stage from synthesis to the GDS, then ran the sign-off run
signoff-05 (runs/signoff-05.rst), the own checks and the hand-off views.
Every figure below is the flow's, from its logs (slow corner; the flow's
fitted parasitics up to detailed routing, extraction from the ECO on).

=====================================  =========  =========  =========  ========  ==========
Stage                                  Setup WNS  Setup TNS  Hold WNS   Overflow  Route DRC
=====================================  =========  =========  =========  ========  ==========
detailed placement                     -0.196     -0.762     -0.597
clock tree, after repair               -0.534     -8.068     +0.014
global route, before repair            -3.914     -386.03    -0.943     8
first repair, then a full route        -3.847     -48.49
second repair, then a full route       -1.623     -24.09     -0.882     0
detailed route (20 passes, antennas)                                              56
ECO round 1, extraction before         -1.756     -16.33     -0.328
ECO round 1, after its setup repair    -1.564     -10.4
ECO round 1, extraction after          -1.702     -12.97     +0.012               38
=====================================  =========  =========  =========  ========  ==========

Up to the global route the figures equal backend-11's, which ran at eight
threads: the thread count of twelve changed none of them.

Global route
------------

The first full route after the repair gave some nets long detours again,
as in backend-11 (-3.847 ns). The stage now repairs a second time on that
route's estimate and routes in full once more (flow/route_repair.tcl,
commit ``53469f5``). The second repair found 29 slew and 42 capacitance
misses, inserted 65 buffers in 65 nets, and took setup from -1.708 to
-0.901 ns with 31 buffers, 97 upsized cells and 45 pin swaps. The second
full route took 2 minutes and ended with no overflow, at -1.623 ns. The
whole repair session took 21 minutes.

The second route detoured other nets in turn. The worst slews after it
are on nets whose pins lie on both sides of an SRAM row:

==============================  ===========  =================  ===============
Net                             Slew, ns     Pins' span, um     Route, um
==============================  ===========  =================  ===============
``bist_signature_narrow[23]``   7.12         (5 loads)          4,989.6
``net30209``                    6.57         1,108 (Manhattan)  5,544.0
``u_peer_ingress.pipe_valid[1]`` 3.73        (4 loads)          2,995.2
``net30141``                    3.36         (6 loads)          2,541.6
``net28865``                    3.30         730 (Manhattan)    2,606.4
==============================  ===========  =================  ===============

An incremental repair of those nets instead of a third full route was
tried on a copy of the stage's result (run ``incr``, three threads): the
repair inserted 69 buffers in 57 nets and 30 more for setup, and
``global_route -end_incremental`` then stopped with ``GRT-0228``
(horizontal edge usage 65535 against a limit of 3400), as an incremental
route after this stage's first repair did with about 900 cells changed
(flow/route_repair.tcl). On this stage's result the incremental route
failed with about 100 changes as well, so a full route stays the way to
route a repair here.

Detailed route
--------------

The first route ran 20 passes in 1 h 44 min at twelve threads and left 43
markers. Its antenna check found 114 violations, the repair placed 159
diodes, and the route that followed left 56 markers and 4 nets over the
antenna rule. The stage took 2 h 04 min in all.

ECO
---

One round (flow/finish_eco.tcl). The extraction read -1.756 ns of setup
(TNS -16.33) and -0.328 ns of hold. Four passes of driver upsizing resized
25, 1, 1 and 0 cells, and left 36 drivers of slew or load misses that
have no larger cell of their own footprint or sit on a clock net, where
the ECO holds every cell. The setup repair (resizing and pin swaps only)
upsized 44 cells and swapped 63 pin pairs and ended at -1.564 ns in its
own view. The hold repair found 1,353 endpoints under its 0.1 ns margin
and inserted 32 buffers. 1,197 cells were new, moved or resized and 2,494
nets were routed again with the 744 rule nets. The route's ten passes
left 19 markers; its antenna check then found 164 nets, the repair placed
214 diodes, and ten more passes left 38 markers and 5 nets over the
antenna rule. The extraction after the round read -1.702 ns (TNS
-12.97 ns) and hold +0.012 ns. Sign-off read the same setup (signoff-05).

The worst path is the register read decode (``u_apb_bridge.bus_addr[3]``
to ``u_regs.bus_rdata[18]``): an ``sg13g2_a22oi_1`` into 228 fF and an
``sg13g2_nand4_1`` into 123 fF. The library has one size of each, so the
ECO's resizing cannot reach them.

Trial eco2: a buffer beside drivers that cannot be resized
---------------------------------------------------------

On a copy of this build's ECO result (5_route.odb after round 1), a second
round was run from branch ``eco-buffer``: every driver of a slew or load
miss that has no larger cell of its footprint, or that the ECO holds on a
clock net, gets an ``sg13g2_buf_8`` beside it (``insert_buffer``) that
takes over its loads, before the setup repair. Extraction at eight
threads, repair and route at twelve.

- The repair session placed 160 such buffers. 128 of them went on the
  read data of SRAMs (``u_bitmap.g_macro[0]``, the reorder slices),
  because the first version buffered every output of a driver with one
  missing output, and put each buffer at the driver's origin, which for a
  macro is its corner. In the resizer's view, where a new net has no
  wire, setup went from -1.702 to -0.802 ns.
- The first route ran ten passes to 21 markers. Its antenna check found 47
  nets, and the route after the antenna diodes stopped at once with
  ``DRT-0352`` (input route guides congested). The stage now writes the
  first route whole before the antenna round and keeps it if that route
  fails. Run again from the placed checkpoint with that change, the route
  after 88 diodes went through (43 markers, 5 antenna nets).
- The extraction after the round read setup -2.375 ns (TNS -44.94 ns) and
  hold -0.111 ns: worse than round 1. The buffers at the SRAMs' corners
  left long wires on the read data, with slews up to 1.91 ns at
  ``u_reorder.u_slice2_ram.u_macro/A_DOUT[28]`` against the macro's 1.0 ns
  limit. The session then ended with ``Ambiguous command name "e"`` after
  its last command, whose cause was not found; the trial was not taken to
  a GDS or to sign-off.

The branch now buffers only the output whose net misses, at that pin (run
eco3, the same copy, twelve threads, commit ``c3bf520`` of the branch). It
placed 43 buffers, 11 of them on SRAM read data, reached -0.802 ns in the
resizer's view, and changed 211 cells and 497 nets. The first route left
20 markers and 28 antenna nets; after 37 diodes the second route left 40
markers and one antenna net. The extraction after the round read setup
-0.962 ns (TNS -6.09 ns), against -1.702 ns after round 1, and hold
-0.109 ns, against +0.012 ns: the hold repair's 0.1 ns margin in the
resizer's view did not hold once the new nets were routed. eco3 was not
taken to a GDS or to sign-off, so its routing, DRC and LVS are not known.
The branch is not merged: the hold miss it brings needs its own repair
first.
