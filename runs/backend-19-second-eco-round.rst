backend-19: a second ECO round on signoff-09's database
=======================================================

signoff-09 (runs/signoff-09.rst) left 12 route markers in one spot over
reorder slice 0's macro, hold -0.010 ns and setup -0.068 ns. Its ECO's own
extraction after the route read -0.022 ns setup and +0.003 ns hold, and
the ECO had been clean after the eighth pass of its route before its
antenna rounds. The flow already has the second round
(``make eco ECO_ROUNDS=2``: extraction, repair and route again on the
round's result); this trial runs that round alone on signoff-09's final
routed database.

Run: a clean clone of main at ``422e87f`` with a copy of signoff-09's
build folder; ``ECO_ROUND=2 ECO_STEP=extract`` and then ``ECO_STEP=repair``
of flow/finish_eco.tcl through the ORFS run target at 4 threads (06:25 to
07:13 UTC), then the finish stage and GDS (``do-finish do-gds``, 8
threads) and ``signoff run signoff/dce.toml -j 8 --out
build/signoff/eco2`` in the clone (07:16 to 07:35 UTC).

ECO round 2
-----------

===============================================  =============================
Point                                            result
===============================================  =============================
extraction before                                -0.022 ns setup, +0.003 ns hold
slew pass                                        6 drivers over the 1.0 ns
                                                 limit, 1 resized, 5 buffered
setup sizing (estimate)                          +0.010 ns, 3 cells resized
hold repair                                      134 endpoints, 37 buffers
cells legalized / nets routed again              139 / 286 and 1,169 rule nets
route                                            0 markers after ten passes,
                                                 5 antenna nets; after one
                                                 antenna round 0 markers and 0
                                                 antenna nets
extraction after                                 +0.003 ns setup, +0.037 ns hold
===============================================  =============================

Sign-off on the result
----------------------

::

   SIGNOFF FAIL dce (not signed off): 24 passed; failed: routing, drc,
   lvs, record; open: slack; not applicable: lock, frozen, rebuilt,
   levels, faults

routing, DRC and LVS failed only on their pending rows (``nothing fails
under the pending row ...: remove the row``): no short, no marker, no
TM1.b. record failed because the clone's ``runs/signoff.csv`` still held
signoff-07's figures (the clone predates ``46c222c``). Electrical and
clocks pass with no pending row. Hold passes at every corner and mode (worst +0.033 ns).
Setup misses at one endpoint: -0.0086 ns at slow in func and bist,
``u_reorder.u_slice0_ram.u_macro/A_DOUT[19]`` to
``u_reorder.u_slice0_ram.rd_data[19]``.

That last path: the macro's clock pins are driven by
``clock_advance_37998``, an ``sg13g2_buf_2`` (0.340 ns, 0.143 ns of slew at
the pins), and the macro's read takes 6.991 ns; on reorder slice 3 the same
path has an ``sg13g2_buf_8`` (0.215 ns, 0.063 ns of slew) and a read of
6.930 ns. The tree stage chose the buffer sizes by the advance that each
gave on its estimate, and the ECO holds every tree cell, so no ECO round
can resize it.

Consequence for the flow
------------------------

The second round is the default since this record (``ECO_ROUNDS ?= 2`` in
flow/backend.mk): it took signoff-09's database from 12 markers, 2 LVS
shorts, 1 TM1.b and hold -0.010 ns to none of them, for about 50 minutes
at 4 threads. The trial ran the second round on a database whose first
round had run at 11 threads; a make call runs both rounds in a row at one
thread count, so its result can differ from this trial's. It has not yet
been through a full ``make signoff``.

Third round with the SRAM clock advance buffers resized
-------------------------------------------------------

Run: a clean clone of main at ``16ffedb`` with a copy of the second
round's build folder; ``ECO_ROUND=3`` extraction and repair with
``ECO_ADVANCE_MARGIN=0.1`` at 12 threads, then the finish stage, GDS and
``signoff run signoff/dce.toml -j 12 --out build/signoff/eco3`` (07:49 to
08:29 UTC). A first start at ``e1b36f0`` stopped at the ECO's clean-database
exit (its own extraction read +0.003 ns), before the new step; ``16ffedb``
counts a slack under the margin as not clean.

The step in ``16ffedb`` resized a buffer one size per clock pin of its
macro, so each of the five buffers it took reached ``sg13g2_buf_8`` (12
swaps in its log): ``u_bitmap.g_macro[0]`` (read paths at +0.043 ns on the
ECO's extraction), reorder slices 0 (+0.037) and 2 (+0.099), and stripe
bank 1 slices 0 (+0.061) and 3 (+0.096). The committed step (``cd29760``)
takes such a buffer to ``sg13g2_buf_8`` at once, which is the same edit.

===============================================  =============================
Point                                            result
===============================================  =============================
extraction before                                +0.003 ns setup, +0.037 ns hold
advance buffers to sg13g2_buf_8                  5
hold repair                                      75 endpoints, 47 buffers
cells legalized / nets routed again              71 / 142 and 1,164 rule nets
route                                            0 markers after its passes,
                                                 2 antenna nets; after one
                                                 antenna round 0 and 0
extraction after                                 -0.000 ns setup, +0.042 ns hold
===============================================  =============================

Sign-off on the result::

   SIGNOFF FAIL dce (not signed off): 25 passed; failed: routing, drc,
   lvs; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

routing, DRC and LVS failed only on their pending rows again (no marker,
short or DRC error); record passed. Setup misses at 2 endpoints by 0.0087
ns in all, worst -0.0052 ns at slow in func and bist,
``u_reorder.u_slice3_ram.u_macro/A_DOUT[18]`` to
``u_reorder.u_slice3_ram.rd_data[18]``, a macro whose advance buffer was an
``sg13g2_buf_8`` from the tree stage; reorder slice 0's read paths no longer
miss. Hold passes (worst +0.035 ns). This is the best database of the
project so far; it is a trial on a copy of signoff-09's build, not a
``make signoff`` from a clean checkout. ``ECO_ADVANCE_MARGIN`` stays off
by default until a full build has run with it.
