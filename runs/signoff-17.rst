signoff-17: TopMetal2 pairs 5 um apart (TM2.bR)
===============================================================================

``make signoff NUM_CORES=12 JOBS=12`` in a clean clone of ``710d341`` with an
empty build folder, on this machine, 29 December, 14:34 to 19:06 UTC, in one
make call: synthesis to the GDS, ``signoff run signoff/dce.toml -j 12
--record`` (with the locked limits
beside the clone, so that the lock was compared), the own checks of that commit and the hand-off views. The later
commits ``138beeb`` and the one that adds this record add the TopMetal2
checks and change a comment of flow/pdn.tcl; the own checks that they add
were run from the main checkout on this build's databases (section "Own
checks").

The fault
---------

A run of ``da9096a`` (signoff-16's flow) from a clean checkout, made
outside this project's runs and reported to it, with the kit's recommended
rules on, reported
``dce:drc:rule/TM2.bR``: 13 markers of "min. space beside a line wider than
5.0 um, over a run of more than 50.0 um, is 5.0 um", at x 1453.31 um and y
47.00, 143.64, 275.94 um and ten more. The grid drew each of its 13
TopMetal2 supply pairs as two 14 um straps 2 um apart across the whole core
width (flow/pdn.tcl), so each pair breaks the rule once, with the marker in
the middle of the run (the core's centre line) and in the middle of the
gap (47.00 um is the centre of the south edge pair). Release 1.0's flow
(``a7afb76``) draws the same pairs.

The sign-off command's DRC passed signoff-16 and signoff-12. The kit's deck
run here with only its topmetal2 table, recommended rules on, on a test
pair of two 14 um lines 2 um apart over 200 um, also reported no TM2.bR
marker (scripts/check_topmetal2.py, ``make check-topmetal2-selftest``): its
measurement between each line and the line's own wide part is shielded by
the coincident edges. The same measurement with every facing edge judged
(scripts/topmetal2_wide_space.drc) reports the pair.

The repair (``710d341``): the TopMetal2 pairs stand 5 um apart; the edge
pairs stay 2 um clear of the taps, and the TopMetal1 pairs, which have no
such rule, keep their 2 um gap (specification section 11.2).

Stages
------

The stage figures are the flow's own (func, setup at slow, hold at fast).
The ECO rows read the ECO's own extraction.

=================================  ========  =========  =========  =======  =====
Stage                              WNS (ns)  TNS (ns)   Hold (ns)  Markers  End
=================================  ========  =========  =========  =======  =====
Placement (after its repair)       -0.205    -1.640     -0.627              14:43
Tree stage (4_1_cts log)           -0.203    -0.291     -0.017              14:50
Global route repair (estimate)     -0.012    -0.015     -0.489              15:00
Detailed route                                                     10       15:45
ECO round 1, extraction before     -0.035    -0.061     -0.538
ECO round 1, after its route       +0.096    0.000      +0.064     0        16:25
ECO round 2, after its route       +0.108    0.000      +0.101     0        17:27
ECO round 3, after its route       +0.108    0.000      +0.094     0        17:43
ECO round 4, after its route       +0.107    0.000      +0.085     0        18:07
ECO round 5, after its route                                       0        18:22
Sign-off                           +0.108    0.000      +0.095     0        18:45
=================================  ========  =========  =========  =======  =====

Rounds 1 to 5 put in 455, 226, 81, 25 and 13 hold buffers, none on a port
net (FLW-0909 in every round); round 1 also put 50 delay cells on
shift-only pins and round 5 seven. Every round's route and its antenna
rounds ended at 0 markers; the antenna repair put 70 diodes in round 1, 10
in round 2 and 1 in round 5.

``1_synth.odb`` equals signoff-16's (first 20 hex digits of its sha1,
14cd7b3d468c7e60db4b); ``2_floorplan.odb`` and every later database differ,
as the grid differs. The placement and global route repair figures equal
signoff-16's to the digits shown; the detailed route left 10 markers where
signoff-16's left 1, and the ECO ended at 0 in both.

Sign-off
--------

``signoff run signoff/dce.toml -j 12 --record`` inside ``make signoff``
ended with **SIGNOFF PASS**: 29 passed, lock among them; not applicable:
frozen, rebuilt, levels, faults, and record (the run wrote its 20 figures to
runs/signoff.csv, which is committed with this record).

=============================  ===============================================
Item                           Result
=============================  ===============================================
Setup, slow                    +0.108 ns in func and bist
                               (``u_stripe_bank1.u_slice3_ram.u_macro/A_DOUT[12]``
                               to its ``rd_data[12]`` register); shift +3.728 ns
Hold, fast                     +0.095 ns in func and bist (``peer_slot[3]`` to
                               ``u_peer_ingress.g_buffer[1].slot_q[3]``);
                               shift +0.074 ns
                               (``u_bitmap.op_data[47]`` to
                               ``u_bitmap.g_macro[0].u_sram.rd_data[47]``)
Parasitics                     0 of 60,390 loaded nets without parasitics
Power                          261.3 mW (test=workload, func, typical)
Static IR drop                 1.200% on VDD, 1.231% on VSS (14.8 mV), an
                               estimate: the macros' power is the kit's
                               typical figure
Routing, DRC, LVS              clean: no violation, short or open; DRC deck
                               590 KLayout rules, no marker (extra rules and
                               density not run, as the command notes); LVS
                               61,499 nets and 847 ports compared
Antenna                        0 nets over the rule
Mutants                        28 of 30 caught, 2 equivalent; control 19 of
                               20; survivors 16, 27 and 97 (proved to change
                               no output by ``make test-formal``)
Bench, coverage, equiv, rtl,   pass
gatesim, crossings, grid,
electrical, sdc, clocks
=============================  ===============================================

From the main checkout at ``5f246a1`` (this build's runs/signoff.csv
committed), ``signoff run signoff/dce.toml -j 12`` on the same build
(19:15-19:40) ended with **SIGNOFF PASS**: 30 passed, lock and record among
them; not applicable: frozen, rebuilt, levels and faults.

Setup and hold meet the margins of specification section 13.6 (+0.02 and
+0.05 ns): ``make check-margins`` passed. Cells: 32,683 logic cells,
41,110 at synthesis, 60,701 placed; cell area 1,172,502 um2; wire length
5,649,613 um.

Own checks
----------

=========================  ===========================================
Check                      Result
=========================  ===========================================
floorplan                  CHECK PASS (``710d341``'s script in the
                           build; ``138beeb``'s, with the TopMetal2
                           section, also CHECK PASS on the same placed
                           database)
topmetal2 (``138beeb``)    TOPMETAL2 PASS on the final GDS: the kit's
                           topmetal2 table (TM2.a, TM2.b, TM2.bR) and
                           the wide-line deck, 0 markers each; 36
                           TopMetal2 polygons (13 pairs and 10 taps);
                           run twice, at ``138beeb`` (9 min 37 s) and
                           at ``5f246a1``, with the same result
scan                       SCAN SHIFT PASS
four-state                 FOUR STATE PASS (280 samples)
clock                      fail: clk 0.974 / 0.624 / 0.482 ns, pclk
                           0.630 / 0.413 / 0.284 ns at slow / typical /
                           fast against 0.6 ns; insertion 3.022 ns at
                           slow against 3.0 ns (latest
                           ``u_stripe_bank1.u_slice2_ram.rd_data[29]``,
                           earliest ``u_stripe_bank0.u_slice0_ram``
                           macro at 2.048 ns)
EM (check-em)              EM PASS
trunk                      CLOCK TRUNK PASS
margins                    MARGINS PASS
views                      IR PASS, EM PASS
views-readback             READBACK PASS (abstract and Liberty, netlist,
                           parasitics at every corner)
views-compare              COMPARE PASS 6 figures within 10 ps
=========================  ===========================================

``make signoff`` therefore ended with an error, from ``make check-clock``
alone. The clock tree is the tree builder's, as in signoff-14 to 16; its
rows stay in ``signoff/pending`` with these figures.

Not run
-------

The kit's deck outside the sign-off command beyond its topmetal2 table,
the strict antenna deck on this GDS,
dynamic IR drop, the extra DRC decks of the sign-off command, and
``signoff run --release``. Release 1.0's and signoff-16's layouts were not
checked again here (their builds are not on this machine); their TM2.bR
markers are taken from that report and from reading their
flow/pdn.tcl. The port nets that the ECO's electrical fixes or antenna
repair changed were not listed for this build. No second build of this
commit was made.
