backend-04-clock: clock wire estimate, leaf balance and fanout split
=====================================================================

The tree of backend-01 missed both clock limits (insertion 3.45 ns, skew
1.18 ns at slow). Three causes were found on trees built without repair by
``runs/backend-04/cts_experiment.tcl`` and summed up by
``runs/backend-04/arrivals.py``. The figures below are late arrivals at the
register clock pins of ``clk`` at the slow corner, on placement parasitics,
from the placement of flow-06.

Clock wire estimate
-------------------

The platform's estimate gives clock wires the lower layers' average
resistance (2.5 ohm/mm), but clock nets route on Metal4 to TopMetal1 since
commit 0cbb8af. With the same tree options (clusters of 8, diameter 60 um,
500 um between buffers):

=====================================  ========  ========  ========  ======
Clock wire estimate                    Earliest  Median    Latest    Spread
=====================================  ========  ========  ========  ======
platform average (A)                   2.357     2.834     3.814     1.457
Metal5 (B)                             1.797     1.922     2.570     0.773
Metal5, 300 um between buffers (F)     1.973     2.187     2.769     0.796
Metal5, 200 um between buffers (E)     2.288     2.456     3.075     0.787
=====================================  ========  ========  ========  ======

``-balance_levels``, ``-delay_buffer_derate 0`` and
``-sink_clustering_levels 2`` gave trees identical to B. The tree is now
built with Metal5's resistance and capacitance (``flow/cts_prepare.tcl``).

Late leaves
-----------

On tree B, 98% of the registers lay within 0.28 ns (1.81 to 2.09 ns), and
every clock gate's group was balanced within itself, except for a few
leaf buffers at the end of long wires: two repeaters of
``u_bitmap.u_op_gate`` (to 2.57 ns), leaves of the ungated register tree
behind a 0.28 pF net (to 2.39 ns), and leaves of ``u_regs.u_config_gate``
and the peer buffers' gates. ``flow/cts_balance.tcl`` moves a leaf buffer
at either end of the spread to another net of its own tree with room
under the fanout limit, times the result, and keeps the move only if the
spread of all the clock's registers narrowed. On tree B it moved 8 leaf
buffers in 7 minutes and took the spread from 1.797-2.570 to 1.797-2.143
ns (``runs/backend-04/balance_experiment.tcl``). Moves judged by an
estimate alone, without timing each, overshot and oscillated (0.46 to 0.82
ns).

Fanout
------

The tree builder gave the first buffer of 26 large gated groups 16 or 32
leaf buffers, past the Liberty fanout limit of 8, which binds clocks on
this kit. ``flow/cts_repair.tcl`` now splits those loads into groups of at
most 8 by location behind new buffers, ahead of the balance. Split after
global route instead, ``repair_design`` stopped with ``EST-0104
inconsistent parasitics state`` on the new nets.

Result on the current placement
-------------------------------

In the clock-tree stage of the current RTL's placement (flow variant
``bal``, commit 9c1c667 with the split and the end rule), 86 split buffers
were inserted, and the balance moved 5 leaf buffers in 7 minutes: the clk
registers went from 1.496-2.442 to 1.496-2.053 ns. Its early end is held by
the two source buffer groups, which have no later tap to move to. After
repair, on placement parasitics with the Metal5 estimate, the clk registers
lay within 1.567 to 2.117 ns (0.550 ns) and no clock net drove more than 8
loads. The same stage without split and balance gave 1.565 to 2.496 ns
(0.931 ns), with 26 clock nets driving 16 or 32 loads. pclk's registers lay
within 0.874 to 1.429 ns, and no move narrowed them.
