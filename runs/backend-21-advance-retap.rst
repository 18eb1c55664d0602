backend-21: ECO setup margin and SRAM clock advance re-tap (trials)
===================================================================

Two trials on the best database of backend-19 (signoff-09 after a second
ECO round, ``5_4_pre_eco.odb`` of that trial's build folder), each in a
clean clone of main with a copy of that build folder, through the ORFS run
target at 4 threads, then ``do-finish do-gds`` and ``signoff run
signoff/dce.toml -j 4 --out build/signoff/NAME`` in the clone. Neither is a
``make signoff``; the lock is not compared in a clone (lock N/A).

1. ECO setup margin (run ``eco4``)
----------------------------------

Clone of ``b61c294``; the third round of backend-19 again, with
``ECO_ADVANCE_MARGIN=0.1`` and now ``ECO_SETUP_MARGIN=0.05`` (08:55 to
10:23 UTC). Cause addressed: sign-off's last two misses in backend-19's
third round (-0.005 and -0.003 ns) sat behind an ``sg13g2_mux2_1`` driving
26.9 fF that a sizing at margin 0 had no reason to touch.

===============================================  =============================
Point                                            result
===============================================  =============================
extraction before                                +0.003 ns setup, +0.037 ns hold
advance buffers to sg13g2_buf_8                  5 (as in backend-19)
setup sizing to 0.05 ns                          14 endpoints under the margin,
                                                 5 cells resized, 1 pin swap
hold repair                                      75 endpoints, 47 buffers
route                                            0 markers
extraction after (same session)                  -0.014 ns setup, +0.030 ns hold
===============================================  =============================

Sign-off: SIGNOFF FAIL, 25 passed; routing, DRC and LVS failed only on
their pending rows (no marker, short or DRC error); setup -0.0066 ns at 1
endpoint, ``u_reorder.u_slice3_ram.u_macro/A_DOUT[30]`` to
``u_reorder.u_slice3_ram.rd_data[30]`` (already behind an
``sg13g2_mux2_2``); hold +0.027 ns. No gain over backend-19's -0.0052 ns:
the miss moved to the next bit of the same macro. On that path the
macro's clock pins came at 2.363 ns and its capture flops at 2.184 ns, 0.18
ns after them; the tree stage had put them 0.22 ns ahead (2.547 and 2.771
ns on its estimate, signoff-10's tree log). So the cause is the macro's
clock, not the capture side's cells, and the margin stays in the flow only
because it did no harm here (it made signoff-10's first ECO round size 11
cells).

2. Advance buffer re-tap (run ``eco6``)
---------------------------------------

Clone of ``2ddbf30`` with a copy of run eco4's build folder (its result
as the input), rounds 5 and 6 with ``ECO_ADVANCE_RETAP=1``,
``ECO_ADVANCE_MARGIN=0.1`` and ``ECO_SETUP_MARGIN=0.05`` (10:25 to 12:37
UTC). The step (flow/finish_eco.tcl) takes each macro whose read paths
come within the margin, finds the clock gate above most of the flops that
capture them, and moves the macro's advance buffer to that gate's clock
input net, so that macro and flops share the tree down to the gate and the
macro is ahead by the gate and the buffers below it (one gate and two
buffers for reorder slice 3, about 0.5 ns at slow).

===============================================  =============================
Point                                            result
===============================================  =============================
round 5 extraction before                        +0.008 ns setup, +0.030 ns hold
re-tap                                           3 buffers: bitmap macro 0
                                                 (read paths +0.076 ns),
                                                 reorder slices 0 (+0.047) and
                                                 3 (+0.008), each to its
                                                 capture gate's input net
setup sizing                                     no endpoint under 0.05 ns
hold repair                                      23 endpoints, 3 buffers
route                                            0 markers
round 5 extraction after                         +0.051 ns setup, +0.038 ns hold
round 6                                          no re-tap or resize left,
                                                 4 hold buffers, 0 markers,
                                                 1 antenna net mended;
                                                 +0.055 ns setup, +0.038 ns hold
===============================================  =============================

Sign-off::

   SIGNOFF FAIL dce (not signed off): 25 passed; failed: routing, drc,
   lvs, slack; not applicable: lock, frozen, rebuilt, levels, faults

Each of the four failed only on its pending row ("nothing fails under the
pending row"): no setup or hold miss in any mode or corner (worst setup
+0.055 ns at slow, ``u_regs.u_config_gate.u_cell/GATE``, no longer an SRAM
path; worst hold +0.034 ns at fast), no routing marker, no DRC error, no
LVS error. Every other check passed, electrical, antenna, IR and clocks
included. ``make check-clock CHECKS_SIGNOFF=build/signoff/eco6`` on the
result: CLOCK TREE FAIL on skew as before, and wider, since the re-tapped
macros now lead: clk 1.380 ns at slow (registers 1.873 to 2.916 ns, SRAM
clock pins 1.536 to 2.393 ns; signoff-09 1.251 ns), 0.966 ns at typical;
pclk 0.705 ns at slow. The other own checks were not run on this
database.

Consequence
-----------

``ECO_ADVANCE_RETAP ?= 1`` in flow/backend.mk, and the slack, routing, DRC
and LVS pending rows were removed, since the only database that has been
through the step had nothing under them. The trial is a third and fourth
ECO round on an earlier build, not a build of its own; the next
``make signoff`` (signoff-11) carries the step in its two rounds.
