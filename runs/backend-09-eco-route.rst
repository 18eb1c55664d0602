backend-09: the ECO's route on trunk nets
=========================================

The ECO stage of backend-07 left 36 clock nets open and about 2,400
spacing errors against clock nets in signoff-04, and its second round
stopped in the router three times with ``DRT-0206`` on 26 to 28 clock nets
that the round never changed. All 28 nets named by the router carry the
trunk rule ``clock_trunk`` (400 nm on Metal2 to Metal5 against the layers'
200 nm), and so do the five that signoff-04 names::

   Error: clknet_6_63__leaf_clk_regs 3 pin not visited #guides = 34
   Error: checkConnectivity break, net clknet_6_63__leaf_clk_regs
   [ERROR DRT-0206] checkConnectivity error.

Cause
-----

The detailed router reads a routed net from the database without its
non-default rule: every segment gets the layer's default width, and no
segment is marked as tapered. When it writes the design back, it writes
every segment of a rule net that is not tapered at the rule's width. After
a detailed route on a routed database the trunks are therefore half as
wide in the router's view as in the layout, and their pin stubs on Metal2
and Metal3, which the first route had tapered to the default width, come
back at 400 nm. The router then fits other nets against the narrow trunks
and sees none of the spacing errors that sign-off reads from the layout.

The decoded wires of the 685 trunk nets show it. The table below gives,
for each layer, the paths that carry the rule out of all the trunks'
paths, before the ECO (routed.odb), after backend-07's round 1, and after
a detailed route of four passes on routed.odb with no edit at all (run
noedit, 16 minutes at four threads):

===========  ==============  ==================  ==============
Layer        routed.odb      backend-07 round 1  noedit
===========  ==============  ==================  ==============
Metal2       1,050 of 7,571  4,758 of 7,544      4,743 of 7,447
Metal3       1,955 of 6,456  4,147 of 6,526      4,124 of 6,472
Metal4       6,216 of 8,227  7,035 of 8,289      7,009 of 8,253
===========  ==============  ==================  ==============

The route with no edit rewrote 687 clock nets, every trunk among them,
and its own checker found 90 markers after the first pass where the
routed database had 45, and 11 after the last. It reported no
connectivity error. The broken nets keep their Metal4 to TopMetal1
guides, and the check for wires with a diagonal step found none in
round 2 (``FLW-0963``).

Fix
---

flow/finish_eco.tcl now destroys the wire of every net with a non-default
rule, with the changed nets, before the detailed route, so that the router
routes the trunks again from their guides with the rule and tapers them at
the pins itself. The router reads the design once a session, so the
antenna round that follows in the same session keeps the right widths. A
new session (a second round, or ``ECO_STEP=route``) destroys them again.

Every round now resizes and adds hold buffers only, as backend-07's second
round did, because the fanout buffers of ``repair_design`` are made
without their wire (``EST-0027``) and took setup from -2.301 to -2.937 ns
in backend-07. Cells on clock nets keep their masters in the setup repair.

Run eco-route
-------------

One round on the release build's routed.odb, at four threads (commit
41012e3)::

   [INFO FLW-0961] ECO: 1444 new, moved or resized cells, 2864 nets to route again
   [INFO FLW-0964] ECO: 685 more nets with a non-default rule to route again

The repair resized 68 drivers over the slew or load limit and 115 cells on
setup paths (setup -2.301 to -0.126 ns on the extraction of routed.odb),
swapped pins on 58, and put in 105 hold buffers (hold -0.242 to +0.100 ns).
The first route went from 17,648 markers after its first pass to 31 after
ten, the antenna round put in 50 diodes for 36 nets, and its route ended
at 47 markers (45 of them shorts, most to the supply grid) with one
antenna net left. No pass reported a connectivity error. The session took
2 h 18 min, most of it in the two routes. The finish and GDS steps of
ORFS (``do-finish do-gds``) then ran on its result, and
``signoff run signoff/dce.toml --only routing`` judged the final database::

   opens pass 0 of 56032 signal nets open
   rules/Metal_Spacing/TopMetal1 fail 1 ... clknet_5_15__leaf_u_peer_ingress.g_buffer[0].u_gate.gclk
   shorts fail 16 shorts: VSS to u_bitmap.g_macro[0].u_sram.wr_data[42] on Metal2 ...

Of the router's 47 markers, sign-off's checker reads 17 in the layout.

The figures before and after are set side by side below. Timing is the
stage's own extraction, as in backend-07, and the routing rows are
sign-off's routing check (signoff-04 against run eco-route).

=========================  ====================  ====================
Item                       backend-07 round 1    eco-route
=========================  ====================  ====================
setup, slow                -2.937 ns             -0.662 ns
setup TNS                  -221.32 ns            -2.866 ns
hold, fast                 -0.081 ns             +0.041 ns
router markers             19                    47
DRT-0206                   in round 2            none
open nets                  36                    0
spacing errors             2,404                 1 (TopMetal1)
minimum area, width        42, 6                 0, 0
shorts                     9                     16
antenna nets               1                     1
slew / load pins, slow     74 / 44               87 / 50
=========================  ====================  ====================

Setup before the ECO was -2.301 ns (TNS -85.12 ns) and hold -0.242 ns on
the same extraction. The slew and load rows are the stage's closing
report with both corners loaded. They rise a little because
``repair_design`` no longer runs.

Sign-off's layout checks on this layout
---------------------------------------

The layout checks of sign-off then ran on the same final database and GDS
(run ``signoff-04e``: ``signoff run signoff/dce.toml --only
routing,antenna,drc,lvs,parasitics,slack,clocks,electrical,ir,power,corners
-j 4``, from a checkout of commit 61e3891, whose RTL is that of this
build). Its verdict line::

   SIGNOFF PARTIAL dce (not signed off): 3 passed; open: routing, antenna,
   ir, drc, lvs, slack, clocks, electrical

Parasitics, power and corners pass. The table sets it against signoff-04
on the first-round ECO of the same build.

=========================  ==========================  ==========================
Item                       signoff-04                  signoff-04e
=========================  ==========================  ==========================
setup, slow, func/bist     -2.937 ns, 411 endpoints    -0.662 ns, 18 endpoints,
                                                       TNS -2.865 ns
hold, func/bist            -0.094 ns at slow           passes
hold, shift                -0.452 ns at slow           -0.339 ns at slow (2),
                                                       -0.231 ns at fast (9)
parasitics                 36 nets incomplete          passes
routing                    36 opens, 9 shorts,         16 shorts to the supply,
                           2,404 spacing               1 TopMetal1 spacing
LVS                        36 opens, 2 supply shorts   2 shorts joining VDD and
                                                       VSS to signal nets
DRC, main deck             2,980 markers               1 (TM1.b at (129.14,
                                                       553.14) um)
antenna                    1 net, ratio 404            1 net, ratio 290.6
slew / load pins, slow     74 / 42                     86 / 50
clock pin slew, typical    829 ps, 203 pins            807 ps, 199 pins
IR drop VSS                1.628%                      1.629% (VDD passes)
=========================  ==========================  ==========================

The own checks ran on it too (``make check-clock`` on signoff-04e's
parasitics and ``make check-trunk``, same checkout). The clk skew is
1.038 ns at slow (registers 1.943 to 2.778 ns, SRAMs 1.740 to 2.297 ns),
0.740 ns at typical and 0.567 ns at fast, pclk 0.604 ns at slow, so the
skew and the clock pin slew belong to the tree, not to the ECO. The
trunk check fails on 116 of 685 trunk nets, each with one Metal2 segment
at the default width just over the check's 2 um allowance at a pin (2.02
to 2.52 um): the trunks were routed afresh, and the router's tapers at
their pins came out a little longer than the first route's (5 nets in
signoff-04). ``make check-em`` on signoff-04e's IR run fails as before:
Metal1 rails at 1.683 (VSS) and 1.210 (VDD) of the 60% limit and one
Metal5 VSS segment at 2.749.

Not checked
-----------

The function, netlist and constraint checks of sign-off were not run on
this layout, since its netlist predates the RTL change of 5c4e1d1. The
16 shorts are signal and trunk wires on the supply grid's vias on Metal2
to Metal4, as in signoff-01 and signoff-04 (``_07423_``, ``_08558_``,
``_18316_`` and others recur). Four clock nets keep a marker: three trunks
short to VDD or VSS and one gated leaf net has a TopMetal1 spacing error.
A second round (``ECO_ROUNDS=2``) was not run. Holding the trunk wires as
they are while the router works, as special wiring with their real widths,
was not tried. It would keep the tree's wires exactly, and save the
reroute of the trunks that took most of the route's time.
