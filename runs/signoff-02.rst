signoff-02: signoff-01's layout after the ECO stage
===================================================

``signoff run signoff/dce.toml -j 7 --record`` at commit 8e9bca0 (with the
two-cycle BIST compare path), on signoff-01's routed database after the
committed ECO stage (flow/finish_eco.tcl of 13d6f28, run stage by stage in
a scratch flow variant and finished with the ORFS finish and GDS steps).
The grid, parasitics and test clock changes of backend-06 are not in this
layout; the clean build that has them is signoff-03. The DRC deck was still
running when this record was written, so the run has no verdict line yet.

=========================  ==========================  ==========================
Item                       signoff-01                  signoff-02
=========================  ==========================  ==========================
setup, slow, func/bist     -2.470 ns, 222 endpoints    -1.069 ns, 45 endpoints,
                                                       TNS -7.72
hold, fast, func/bist      -0.164 ns, 73 endpoints     -0.034 ns, 3 endpoints
hold, slow, shift          -2.131 ns, 217 endpoints    -2.206 ns, 220 endpoints
slew / load, slow          128 / 87 pins               54 / 54 pins
clock pin slew, typical    355 ps, 109 pins            365 ps, 117 pins
antenna                    1 net                       2 nets (ratio 299, 310)
routing                    4 shorts, 1 spacing         23 opens, 6 shorts,
                                                       2,739 spacing, 39 area
IR drop VSS / VDD          1.956% / 1.704%             1.965% / 1.712%
=========================  ==========================  ==========================

The worst setup path is now ``u_sweep.bist_ready`` to
``u_sweep.err_bist_abort``; the signature paths pass with two cycles. Hold
in shift is unchanged because the test clock change is not in this tree.

The ECO broke the clock routing. Its session did not load the global-route
stage's layer settings, so clock nets whose pins changed were routed again
off Metal4 to TopMetal1: 23 clock nets are open (also the LVS opens) and
most of the new spacing errors are against clock nets. The ECO now sources
the route stage's settings (c10a67e and the commit after it); a hold on the
clock nets as dont-touch stopped ``repair_design`` with ``RSZ-3006`` in a
trial and was dropped. Neither change has run through a route yet.

Pass: lock, design, size, structure, bench, crossings, equiv, coverage,
placement, grid, corners, macros, gatesim (20 of 20), exceptions,
constrained, sdc, power, rtl, mutants (survivor 16 only). Fail or open:
parasitics (the 23 open nets), antenna, electrical, slack, clocks,
routing, ir, lvs; drc not finished.

At 12:32 the DRC check had finished its main, front-end, well and three of
its extra decks; two extra decks (``extra0.drc`` and ``extra4.drc`` in the
run's drc folder) were still running after 2 hours 20 minutes each, single
threaded. The session ended before the run wrote its verdict, so
signoff-02 wrote no ``runs/signoff.csv``. Giving those decks their own
early start, or more threads, is the next step for a complete run.
