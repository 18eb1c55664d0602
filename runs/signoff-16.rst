signoff-16: port nets keep their routed wires through the ECO
===============================================================================

``make signoff NUM_CORES=12 JOBS=12`` in a clean clone of the main branch
with an empty build folder, on this machine, 27 and 28 December. The flow
through the detailed route is that of ``4d3ebd6``; the ECO is that of
``ffe3cac`` (flow/eco_port_nets.tcl). Six calls on the same build folder,
four in the clone and two from the main checkout:

=====  ===========  ===========================================================
Call   UTC          What ran
=====  ===========  ===========================================================
1      22:03-23:12  ``make route`` at ``4d3ebd6``: synthesis to the detailed
                    route
2      23:12-23:13  ``make signoff`` after ``35907b2`` was pulled in; ECO
                    round 1 stopped at its new check (FLW-0978), which read
                    the supply ports' nets as port nets (4,810 "new cells"
                    on VDD and VSS)
3      23:15-01:58  ``make signoff`` after ``ffe3cac`` (the check reads
                    signal port nets only): every stage through the detailed
                    route was up to date, the five ECO rounds ran from the
                    routed database, then the finish, the sign-off command,
                    the own checks and the hand-off views
4      01:58-02:15  ``signoff run signoff/dce.toml -j 12`` on the same build
                    after ``8d97d23`` (the pending rows of this build)
5      02:15-02:40  ``signoff run signoff/dce.toml -j 12`` from the main
                    checkout at ``f31f167`` on the same build (build folder
                    linked there), so that the locked limits are compared
6      02:40-03:07  the same at ``88574b5`` (this build's runs/signoff.csv),
                    ``-j 6``
=====  ===========  ===========================================================

``35907b2`` and ``ffe3cac`` change only the ECO's scripts
(flow/finish_eco.tcl, flow/eco_port_nets.tcl, its dependency in
flow/backend.mk) and add scripts/eco_port_probe.tcl, so no input of a stage
before the ECO changed from ``4d3ebd6``, and the build ran as a clean build
of ``ffe3cac`` runs it.

The cause
---------

signoff-15 (runs/signoff-15.rst) and two builds of ``4d3ebd6`` on other
machines failed routing, DRC and LVS in one spot over stripe bank 0 slice 0
(the macro at x 10 to 695, y 408 to 628 um). The items differed from build
to build; the other machines reported Via4 cut spacing, Metal4 and Metal5
spacing to VDD and VSS, M4.b, M4.e and M5.b, for example ``VSS`` and
``net37283`` at 224.010, 579.600 um and ``VDD`` and ``peer_data[67]`` at
229.440, 412.180 um. The peer_data pins lie on the south edge below that
macro and their port buffers in the channel above it, so each port net
crosses the macro, where its wires meet the macro's Metal4 supply pins
and the Metal5 straps of its grid. The ECO's hold repair took the input port as the
first driver of those paths and put its delay cells on the port nets (286 of
313 in signoff-15's round 1); the ECO then moved each to its pin, so the
wire across the macro became a new net, routed again in every round, and
markers stayed there (signoff-15: 378, 200, 250, 95 and 51 after rounds 1
to 5).

The repair (``35907b2``, ``ffe3cac``): the ECO holds every signal port net
with ``set_dont_touch`` through its setup sizing and its hold repair, and
the cells on them through the sizing (flow/eco_port_nets.tcl). The hold
repair then puts its delay after the port's buffer, beside its loads, and
the port nets keep the wires of the detailed route. The move to the pins is
gone; a round stops (FLW-0978) if a new cell stands on a signal port net.

The probe (scripts/eco_port_probe.tcl) on this build's placed database, one
thread, a hold repair to 0.3 ns after a setup sizing:

=====================  ==============  ==============  ===================
Port nets              Delay cells     Hold after      FLW-0978 check
=====================  ==============  ==============  ===================
free                   8,583           -0.102 ns       stops (194 on port
                                                       nets, peer_data
                                                       among them)
held                   8,583           -0.102 ns       passes
=====================  ==============  ==============  ===================

The sizing resized none of the 846 port cells either way. With the
database's own dont-touch flag on the nets in place of ``set_dont_touch``,
194 delay cells still stood on port nets; with the port cells also held
through the hold repair, repair_timing stopped (RSZ-3009 on the output of
``u_rebuild.rreq_slot[0]``, a register that drives a held output buffer). Both ways are out of the flow.

Stages
------

The stage figures are the flow's own (func, setup at slow, hold at fast).
The ECO rows read the ECO's own extraction.

=================================  ========  =========  =========  =======  =====
Stage                              WNS (ns)  TNS (ns)   Hold (ns)  Markers  End
=================================  ========  =========  =========  =======  =====
Placement (after its repair)       -0.205    -1.640     -0.627              22:13
Tree stage (after the shift hold   -0.291    -5.496     -0.017              22:21
repair)
Global route repair (estimate)     -0.012    -0.015     -0.489              22:30
Detailed route                                                     1        23:12
ECO round 1, extraction before     -0.057    -0.086     -0.494
ECO round 1, after its route       +0.078    0.000      +0.027     0        23:49
ECO round 2, after its route       +0.106    0.000      +0.088     0        00:28
ECO round 3, after its route       +0.106    0.000      +0.079     0        00:43
ECO round 4, after its route       +0.106    0.000      +0.076     0        01:01
ECO round 5, after its route       +0.106    0.000      +0.076     0        01:25
Sign-off                           +0.106    0.000      +0.076     0        01:50
=================================  ========  =========  =========  =======  =====

Rounds 1 to 5 put in 253, 259, 78, 34 and 14 hold buffers, none on a port
net (FLW-0909 in every round); round 1 also put 54 delay cells on shift-only
pins, round 5 8 on APB request registers. Every round's first route and its
antenna rounds ended at 0 markers; the antenna repair put 66 diodes in round
1, 15 in round 2 and 2 in round 5.

Port nets still routed again: against the routed database, the ECO's
result has four changes on signal port nets, all from round 1 and outside
the held repairs, and each such port net lost its wire. The electrical fixes
ahead of the sizing resized ``output9601`` (``spw_lba[41]``, sg13g2_buf_1 to
_2) and ``test_mode_tree_2_0`` (``test_mode``, sg13g2_buf_4 to _8), and
round 1's antenna repair put diodes on ``src_data[3]`` and
``src_data[121]``. None of them left a marker in this build.

The stage databases equal signoff-15's (first 20 hex digits of their sha1)
for ``1_synth`` (14cd7b3d468c7e60db4b) and ``2_floorplan``
(8dbd46967f12c89a4ce9) and differ from ``3_place`` on (a203fc04852eb1658b2b
against e3a8d13466130ddd058a); this build ran 12 threads where signoff-15
ran 11. The placement and tree stage figures equal signoff-15's to the
digits shown.

Sign-off
--------

``signoff run signoff/dce.toml -j 12 --record`` inside ``make signoff``
(call 3) ended with **SIGNOFF FAIL**, 25 passed: routing, DRC and LVS failed
only on the six pending rows of signoff-15, which no longer covered
anything ("nothing fails under the pending row ...: remove the row").
Routing had no violation, no short and no open; the DRC deck (590 KLayout
rules) no marker; LVS no short or open. No item that the other machines
reported for ``4d3ebd6`` occurred.

=============================  ===============================================
Item                           Result
=============================  ===============================================
Setup, slow                    +0.106 ns in func and bist
                               (``u_stripe_bank0.u_slice0_ram.u_macro/A_DOUT[23]``
                               to its ``rd_data[23]`` register); shift +3.766 ns
Hold, fast                     +0.076 ns in func, bist and shift
                               (``peer_slot[3]`` to
                               ``u_peer_ingress.g_buffer[1].slot_q[3]``)
Parasitics                     0 of 60,451 loaded nets without parasitics
Power                          261.3 mW (test=workload, func, typical)
Static IR drop                 1.192% on VDD, 1.226% on VSS (14.7 mV), an
                               estimate: the macros' power is the kit's
                               typical figure
Routing, DRC, LVS              clean (routing and DRC items fail only on the
                               stale pending rows)
Antenna                        0 nets over the rule
Mutants                        28 of 30 caught, 2 equivalent; control 19 of
                               20; survivors 16, 27 and 97 (proved to change
                               no output by ``make test-formal``)
Bench, coverage, equiv,        pass
gatesim, crossings,
electrical, sdc, clocks
=============================  ===============================================

Setup and hold meet the margins of specification section 13.6 (+0.02 and
+0.05 ns): ``make check-margins`` passed. The run's ``--record`` wrote this build's figures to runs/signoff.csv in
the clone; that file is committed on the main branch with this record, in
place of signoff-12's (release 1.0's record stays in ``2475b02``).

The six rows were removed (``8d97d23``). Call 4 ran the command again on
the same build with the pending file of that commit; its result is in the
section "Sign-off with this build's pending rows" below.

Sign-off with this build's pending rows
---------------------------------------

Call 4, ``signoff run signoff/dce.toml -j 12 --out
build/signoff/dce-rerun`` in the clone at ``8d97d23`` on the same build,
ended with **SIGNOFF PASS**: 29 passed (routing 6 of 6, DRC 3 of 3, LVS
11 of 11 among them); not applicable: lock, frozen, rebuilt, levels and
faults (the clone has no locked file beside it).

Call 5, from the main checkout with the locked limits compared, passed
every check but record (lock 2 of 2): the main branch's runs/signoff.csv
still held release 1.0's figures, and this build's wire length
(5.653e6 um against 5.858e6) and excepted endpoints (5,046 against 5,084)
lay outside the record's tolerance. With this build's recorded figures
committed (``88574b5``), call 6 ended with **SIGNOFF PASS**: 30 passed,
lock and record among them; not applicable: frozen, rebuilt, levels and
faults.

Own checks
----------

=========================  ===========================================
Check                      Result
=========================  ===========================================
floorplan                  CHECK PASS
scan                       SCAN SHIFT PASS
four-state                 FOUR STATE PASS (280 samples)
clock                      fail: clk 0.897 / 0.622 / 0.468 ns, pclk
                           0.627 / 0.409 / 0.279 ns at slow / typical /
                           fast against 0.6 ns; insertion 3.026 ns at
                           slow against 3.0 ns (latest
                           ``u_stripe_bank1.u_slice2_ram.rd_data[12]``,
                           earliest ``u_stripe_bank0.u_slice3_ram``
                           macro at 2.128 ns)
EM (check-em)              EM PASS
trunk                      CLOCK TRUNK PASS
margins                    MARGINS PASS
views                      IR PASS, EM PASS
views-readback             READBACK PASS (abstract and Liberty, netlist,
                           parasitics at every corner)
views-compare              COMPARE PASS 6 figures within 10 ps
=========================  ===========================================

The clock tree is the tree builder's, as in signoff-14 and signoff-15;
neither skew nor insertion was read further in this build. Their rows stay
in ``signoff/pending`` with these figures.

Probe: ECO round 1 at 8 threads
-------------------------------

A copy of the clone and of this build's flow folder ran ECO round 1 alone
from the same routed database at 8 threads (``make -o
build/flow/base/routed.odb build/flow/base/eco.odb ECO_ROUNDS=1
NUM_CORES=8``, 02:22 to 03:13; the route's SDC in that copy was the one
that round 5 had written). It gave the same figures as the build's round 1
at 12 threads: 253 hold buffers, none on a port net, the same marker counts
in every pass of its three routes (0 at the end) and 66 diodes, and
+0.078 ns of setup and +0.027 ns of hold on its extraction. The databases
were not compared, since the build kept no copy of its round 1 result.

Not run
-------

The strict antenna deck on this build's GDS, dynamic IR drop, the extra DRC
decks of the sign-off command, and ``signoff run --release``. No second
build of this commit was made, so the routing result is one build's: the
cause above is removed, but another build may part from this one, as
signoff-15 and this build parted at the placement. The logs of the two
builds of ``4d3ebd6`` on other machines were not read here; their faults
are taken from their report (nets, rules and places).
