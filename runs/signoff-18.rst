signoff-18: clock insertion delay back under 3.0 ns (tree stage delay trim)
===============================================================================

``make signoff NUM_CORES=12 JOBS=12`` in a clean clone of ``40dbf08`` with the
four flow files of ``c306d9e`` copied in (so the clone's tree equals
``c306d9e``'s), from an empty build folder, on this machine, 29 to 30
December, 22:02 to about 02:30 UTC, in one make call (niced by 5): synthesis
to the GDS, ``signoff run signoff/dce.toml -j 12 --record`` with the locked
limits beside the clone, the own checks and the hand-off views. The later
commits change comments, documents and records only.

The miss
--------

From signoff-15 on, ``make check-clock`` found the clock insertion delay at
slow above the 3.0 ns limit (signoff-15 3.090 ns, signoff-16 3.026 ns,
signoff-17 3.022 ns; signoff-12 2.761 ns and signoff-14 2.991 ns passed).
In signoff-17 the latest sink was ``u_stripe_bank1.u_slice2_ram.rd_data[29]``.

Where the path grew
-------------------

signoff-12's databases are not on this machine, so its tree stage was built
again: ``make cts NUM_CORES=11`` in a clean clone of ``a7afb76`` (the
flow's databases up to the tree repeat signoff-12's at 11 threads, see
runs/backend-25-repeat.rst). Both tree stages were then read register by
register, with each register's chain of clock cells and their arrivals, on
the flow's own estimate at slow (flow/parasitics.tcl with the Metal5 clock
wire), by scripts run by hand and not committed.

The path to signoff-17's latest sink, arrivals at each cell's output (ns):

==============================  ==================  ==================
Part                            signoff-12 rebuilt  signoff-17
==============================  ==================  ==================
Three top buffers of the tree   1.083               0.931
Builder's delay buffers         5, to 2.088         8, to 2.174
Leaf buffer, capture gate       2.324 at the gate   2.637 at the gate
                                input               input
Two levels below the gate       2.730               3.047
Spread-leaf buffer              none                3.156
==============================  ==================  ==================

The stage that grew is the tree builder's delay padding between the top
tree and the gates (three delay buffers more on this path, 120 delay
buffers in all against 99), with one spread-leaf buffer level more below
the gate. The builder pads every branch to the latency of its slowest
branch by its own estimate; the flow then moves the first buffer of each
gate's tree beside the gate (flow/cts_repair.tcl), which makes the large
gated groups that set that target faster, and the padding of the rest
stays. In signoff-17, read on its extracted parasitics at slow, the groups
without a delay buffer (``u_regs.u_config_gate``, ``u_mbist.u_group_gate``,
``u_peer_ingress.g_buffer[1]`` and others) ended at means of 2.39 to 2.56
ns, and those behind 8 to 10 delay buffers at 2.80 to 2.95 ns. The target
follows placement, so it moved from build to build; the median register
after the tree stage's leaf balance was 2.474 ns in the rebuilt signoff-12
stage and 2.624 ns in signoff-17's.

The mend
--------

``c306d9e`` adds flow/cts_trim.tcl, run in the tree stage after the root
moves and leaf cuts and ahead of the leaf balance (``CTS_DELAY_TRIM = 1``).
It lifts the clock input of each late subtree, whose registers all lie
after the median plus 0.15 ns and would stay no earlier than the median
less 0.2 ns, to the net above its driver buffer, within the fanout limit,
never onto a clock gate's output and never more than 50 um further from its
new driver; a round that makes the latest register later is undone and its
moves are tried one at a time. Specification section 12.3 describes it.

Stages
------

The stage figures are the flow's own (func, setup at slow, hold at fast).
The ECO rows read the ECO's own extraction.

=================================  ========  =========  =========  =======  =====
Stage                              WNS (ns)  TNS (ns)   Hold (ns)  Markers  End
=================================  ========  =========  =========  =======  =====
Placement (after its repair)       -0.205    -1.640     -0.627              22:12
Tree stage (4_1_cts log)           -0.292    -0.678     -0.027              22:23
Global route repair (estimate)     -0.067    -0.318     -0.220              22:33
Detailed route                                                     14       23:37
ECO round 1, extraction before     -0.096    -0.102     -0.307
ECO round 1, after its route       +0.041    0.000      +0.083     0        00:17
ECO round 2, after its route       +0.050    0.000      +0.072     0        00:45
ECO round 3, after its route       +0.110    0.000      +0.142     0        01:01
ECO round 4, after its route       +0.102    0.000      +0.139     0        01:16
ECO round 5, after its route       +0.102    0.000      +0.140     0        01:31
Sign-off                           +0.102    0.000      +0.139     0        01:54
=================================  ========  =========  =========  =======  =====

The placement figures equal signoff-17's, as do the tree stage's lines up to
the trim (registers 2.160 to 3.154 ns, median 2.624 ns). The trim's lines::

  [INFO FLW-0983] clock trim, clk: 8455 registers, 2.160 to 3.154 ns, median 2.624 ns, window 2.424 to 2.774 ns
  [INFO FLW-0984] clock trim round 1: 17 cells moved up gave 2.160 to 3.164 ns; undone, tried one at a time
  [INFO FLW-0984] clock trim round 2: 6 cells moved up gave 2.160 to 3.164 ns; undone, tried one at a time
  [INFO FLW-0984] clock trim round 3: 2 cells moved up gave 2.160 to 3.164 ns; undone, tried one at a time
  [INFO FLW-0984] clock trim round 4: 1 cells moved up gave 2.160 to 3.164 ns; undone, tried one at a time
  [INFO FLW-0987] clock trim round 4: no single move kept, registers 2.160 to 3.154 ns
  [INFO FLW-0986] clock trim, clk: 22 cells moved up, 8 buffers left without loads deleted, registers 2.160 to 3.154 ns after

The latest register at the trim stayed at 3.154 ns, a leaf of the bitmap
op gate's tree at the end of a long wire, which the trim does not move.
With the gated groups no longer at the late end, the leaf balance after it
moved 5 leaf buffers (1 in signoff-17) and left the registers at 2.160 to
2.929 ns (3.041 ns in signoff-17). An earlier run of the same tree stage on
signoff-17's placement (a trial clone, 8 threads) gave the same lines.

On the global routes at slow (scripts/clock_tree_report.tcl with
``CLOCK_PARASITICS=global_route``) the latest register came at 2.511 ns
against signoff-17's 2.785 ns, and the clk skew was 0.765 ns against 0.996.
Setup at the end of the global route repair was worse than signoff-17's
(-0.067 against -0.012 ns); the ECO closed it.

Rounds 1 to 5 put in 519, 68, 34, 22 and 4 hold buffers, none on a port net
(FLW-0909 in every round); round 1 also put 61 delay cells on shift-only
pins and resized five SRAM clock advance buffers, and round 3 entered the
advance buffer of reorder slice 0 again. Every round's route ended at 0
markers; the antenna repair put 79 diodes in round 1 and 5 in round 2.

Sign-off
--------

``signoff run signoff/dce.toml -j 12 --record`` inside ``make signoff``
ended with **SIGNOFF PASS**: 29 passed, lock among them; not applicable:
frozen, rebuilt, levels, faults, and record (the run wrote its figures to
runs/signoff.csv, which is committed with this record).

=============================  ===============================================
Item                           Result
=============================  ===============================================
Setup, slow                    +0.102 ns in func and bist
                               (``u_reorder.u_slice3_ram.u_macro/A_DOUT[2]``
                               to its ``rd_data[2]`` register); shift +3.305 ns
Hold, fast                     +0.139 ns in func and bist (``peer_data[118]``
                               to ``u_peer_ingress.g_buffer[0].data_q[118]``);
                               shift +0.119 ns (``apb_wdata[18]`` to
                               ``u_apb_bridge.req_wdata[18]``)
Power                          261.2 mW (test=workload, func, typical)
Static IR drop                 1.190% on VDD, 1.231% on VSS (14.8 mV), an
                               estimate: the macros' power is the kit's
                               typical figure
Routing, DRC, LVS              clean: no violation, short or open; DRC deck
                               590 KLayout rules, no marker (extra rules and
                               density not run, as the command notes); LVS
                               clean
Antenna                        0 nets over the rule
Mutants                        28 of 30 caught, 2 equivalent; control 19 of
                               20; survivors 16, 27 and 97
Bench                          33 cycles a sector, latency 7 cycles, as
                               before
Other items                    pass
=============================  ===============================================

Cells: 32,683 logic cells, 41,110 at synthesis, 60,363 placed; cell area
1,166,356 um2; wire length 5,637,047 um. Setup and hold meet the margins
of specification section 13.6: ``make check-margins`` passed.

Clock tree (``make check-clock``, extracted parasitics)
-------------------------------------------------------

=======  =====  ==============  ==============  =========  ======================
Corner   Clock  Registers (ns)  Macros (ns)     Skew (ns)  Result
=======  =====  ==============  ==============  =========  ======================
slow     clk    2.075 to 2.804  1.914 to 2.367  0.890      fail (skew)
slow     pclk   0.967 to 1.595  -               0.628      fail (skew)
typical  clk    1.396 to 1.931  1.243 to 1.547  0.688      fail (skew)
typical  pclk   0.603 to 1.014  -               0.411      pass
fast     clk    0.982 to 1.435  0.868 to 1.089  0.567      pass
fast     pclk   0.396 to 0.678  -               0.282      pass
=======  =====  ==============  ==============  =========  ======================

Insertion at slow is 2.804 ns (latest ``u_sweep.cache_data[45]``, an
ungated register whose leaf buffer takes 0.565 ns to its registers), which
meets the 3.0 ns limit with 0.196 ns to spare. In the four builds of
signoff-14 to signoff-17 the figure moved by up to 0.1 ns between builds,
so a repeat may land up to about that much later; no repeat of this build
was made. The four groups that were latest in signoff-17 (the stripe bank
slice 2 and 3 capture and signature gates) now sit behind 6 delay buffers
instead of 8, at 2.42 to 2.45 ns means against 2.91 to 2.95 ns.

The skew stays over the 0.6 ns limit at slow (clk and pclk) and at typical
(clk). Against signoff-17 it fell at slow (clk 0.974 to 0.890 ns, pclk 0.630
to 0.628 ns) and rose at typical (clk 0.624 to 0.688 ns) and at fast (clk
0.482 to 0.567 ns, still passing); all six figures are within release
1.0's (clk 1.228 / 0.783 / 0.592 ns, pclk 0.705 / 0.461 / 0.318 ns). The
earliest sink is the clock pin of bitmap macro 0, whose advance buffer the
ECO's first round resized to sg13g2_buf_8 for its read paths. The
``clock_skew`` row of signoff/pending carries these figures.

Own checks and views
--------------------

In the same make call: check-floorplan (CHECK PASS), check-scan (SCAN SHIFT
PASS), check-four-state (FOUR STATE PASS, 280 samples), check-em (EM PASS),
check-trunk (CLOCK TRUNK PASS), check-margins (MARGINS PASS),
check-topmetal2 (TOPMETAL2 PASS, 0 markers in the kit's topmetal2 table
and in the wide-line deck); check-clock fails on skew only, as above, so
the make call ended with an error. The hand-off views: IR PASS and EM PASS
in their reports, READBACK PASS (abstract and Liberty, netlist, parasitics
at each corner) and COMPARE PASS (6 figures within 10 ps of sign-off).
The views' IR and EM reports of this make call name the run signoff-17,
the default of mk/handoff.mk at that commit; the default now names
signoff-18.

From the main checkout, ``signoff run signoff/dce.toml`` on the same build
ended with **SIGNOFF PASS** twice: 30 passed, lock and record among them;
not applicable: frozen, rebuilt, levels and faults. The first run (-j 8,
02:26 to 02:43) had this build's runs/signoff.csv in place but began before
signoff/pending was brought to this build; the second (-j 6, 02:44 to
03:11) ran at ``887266d``, the commit that adds this record, with nothing
uncommitted but the build link.

CI (.ci/run in a fresh clone, empty HOME) passed at ``636e42a`` (20 min)
and at ``887266d`` (17 min), rc 0 both times.

The layout picture is runs/signoff-18.png (flow/finish_image.py with the
arguments of ``make layout-final``, on this build's GDS).

Weaknesses
----------

- One build; no second build of this commit was made, so the 0.196 ns of
  insertion margin is one build's.
- The trim works on the flow's placement estimate. Its latest register
  (3.154 ns) and the estimate's order of groups differ from the extracted
  result; the extracted latest register is an ungated one that the trim
  cannot move, since its tree's earliest registers lie below the window.
- Setup at the end of the global route repair was 0.055 ns worse than
  signoff-17's; the ECO closed it with 0.102 ns left at sign-off.
- The port nets that the ECO's electrical fixes or antenna repair changed
  were not listed for this build.
