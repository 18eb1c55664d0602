signoff-11: make signoff with the SRAM advance re-tap, stopped in the ECO
========================================================================

``make signoff NUM_CORES=11 JOBS=11`` in a clean clone of main at
``721f1ed`` (clone ``rel11``), 12:49 UTC. The clone took a copy of
signoff-10's ``build/flow`` folder: from synthesis to the detailed route
the inputs of ``721f1ed`` have the content of ``b61c294``, so those stages
were not run again (the copied files were given a newer date than the
clone's sources, and ``flow/finish_eco.tcl`` a newer one still, so that
make started at the ECO stage). Against signoff-10 it differs only in
``ECO_ADVANCE_RETAP ?= 1`` (runs/backend-21-advance-retap.rst).

ECO round 1
-----------

===============================================  =============================
Point                                            result
===============================================  =============================
extraction before                                -0.027 ns setup (TNS -0.041),
                                                 -0.304 ns hold (as signoff-10)
slew pass                                        9 drivers resized
advance re-tap                                   5 buffers, each to its capture
                                                 gate's input net: bitmap macro
                                                 0 (to ``delaynet_62_clk``,
                                                 whose driver stands about 560
                                                 um across and 370 um down from
                                                 the buffer), reorder slices 0,
                                                 2 and 3 and stripe bank 1
                                                 slice 0 (within 200 um)
advance buffers to sg13g2_buf_8                  1 (stripe bank 1 slice 3)
setup sizing to 0.05 ns                          3 endpoints, 5 cells, +0.051 ns
hold repair                                      1,065 endpoints, 104 buffers
                                                 (39 moved to their ports)
nets routed again                                2,021 changed nets and 1,158
                                                 rule nets
incremental global route                         ended with congestion
                                                 (GRT-0115)
detailed route                                   stopped: DRT-0352 "Input route
                                                 guides are congested"
                                                 (13:11 UTC)
===============================================  =============================

The make call stopped with the ECO stage's error (FLW-0967); no GDS, no
sign-off run, no own check. signoff-10's ECO (the same database, no
re-tap, 70 hold buffers) and both re-tap rounds of the backend-21 trial (3
re-taps) ended their incremental global route without congestion. Which
nets or region overflowed was not read: the ECO writes no congestion
report. The re-tap was then turned off by default (``cf0f9c1``); the last
sections of this record bring it back as a third ECO round.

Trials after the stop
---------------------

In the signoff-11 clone at ``f30b47a``, the ECO's first-round repair
again at 11 threads from the same database and extraction, judged only by
whether the incremental global route ends without congestion:

- ``ECO_ADVANCE_RETAP_REACH=300``: 4 re-taps (bitmap macro 0's 930 um tap
  left); the global route ended congested (GRT-0115).
- ``ECO_ADVANCE_RETAP_REACH=150``: 3 re-taps (reorder slices 0, 2 and 3);
  congested (GRT-0115).

Both were stopped at that point. The long tap is not the cause: three
short re-taps in a first round still congest the route, while the same
re-taps on a database whose hold had already been repaired (backend-21)
did not. The first round's hold repair after a re-tap (104 buffers in
signoff-11 against 70 in signoff-10) is the next suspect; the congested
region was not read.

Re-tap as a third round on signoff-10's result
----------------------------------------------

In the same clone (``f30b47a``), with signoff-10's final ECO database
(``5_4_pre_eco.odb`` of its build, after two rounds) copied in: extraction
and repair as ECO round 3 with ``ECO_ADVANCE_RETAP=1`` at 11 threads
(13:36 to 14:04 UTC), then ``do-finish do-gds`` and ``signoff run
signoff/dce.toml -j 11 --out build/signoff/eco3retap`` (to 14:22).

===============================================  =============================
Point                                            result
===============================================  =============================
extraction before                                -0.095 ns setup (TNS -1.089),
                                                 -0.035 ns hold (as signoff-10)
re-tap                                           3: bitmap macro 0 (read paths
                                                 +0.054 ns), reorder slices 0
                                                 (-0.095) and 3 (+0.002)
hold repair                                      20 buffers
cells changed / nets routed again                68 / 143 and the rule nets
incremental global route                         no congestion
route                                            0 markers, 5 antenna nets
                                                 mended by its antenna rounds
extraction after                                 +0.077 ns setup, +0.047 ns hold
===============================================  =============================

Sign-off::

   SIGNOFF FAIL dce (not signed off): 26 passed; failed: routing, drc,
   slack; not applicable: lock, frozen, rebuilt, levels, faults

routing, DRC and slack failed only on their pending rows ("nothing fails
under the pending row"): no setup or hold miss (worst setup +0.038 ns at
slow, ``u_peer_ingress.crc[13]``; worst hold +0.034 ns at fast), no
routing marker, no DRC error; LVS and record passed. The own checks were
not run on it. It is a trial on a copy of signoff-10's build, not a make
signoff; the flow now runs it as a third ECO round (next section).

Consequence for the flow
------------------------

``ECO_ROUNDS ?= 3``, ``ECO_ADVANCE_RETAP ?= 1`` and
``ECO_ADVANCE_RETAP_ROUND ?= 3`` in flow/backend.mk: the first two rounds
run as in signoff-10 and the third re-taps, which is the path of this
trial. Not yet through a full make signoff.
