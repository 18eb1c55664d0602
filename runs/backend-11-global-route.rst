backend-11: global route of the frozen RTL
==========================================

The release build of the frozen RTL (commit ``5c4e1d1``) ran in a clean
clone with an empty build folder, brought forward by fast-forward pulls as
the fixes below landed: synthesis to the tree stage at ``d5d90a5``, the
global route at ``355c53f``. Figures are the flow's estimates (slow corner,
fitted parasitics).

================================  ==========  =========  =========  =========
Stage                             Setup WNS   Setup TNS  Hold WNS   Overflow
================================  ==========  =========  =========  =========
detailed placement                -0.196      -0.762     -0.597
clock tree, after repair          -0.534      -8.068     +0.014
global route, before repair       -3.914      -386.03    -0.943     8
global route, repair (estimate)   -0.973      -48.7
global route, after the reroute   -3.847      -49.64     -0.517     0
================================  ==========  =========  =========  =========

At the tree stage the clk registers spread from 2.402 to 3.437 ns, and the
flow's leaf balance moved one leaf (``FLW-0961`` to ``FLW-0963``).

Three faults stopped the global route
-------------------------------------

The first route stopped in its third round of extra iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_regs.config_clk
    [ERROR GRT-0183] Net clknet_4_0_0_u_release.g_fifo\[1\].u_gate.gclk: heap underflow during 3D maze routing.

A second ``global_route`` in the same session stopped at once with
``GRT-0171`` (invalid index), so the router's state does not outlive the
error. The net that stops the router is now written to the results'
``trunk_rule_dropped.txt`` (flow/route_layers.tcl), the stage fails, and
flow/backend.mk runs it again in a new session, at most six times and only
while the list grows. Before routing, every net on the list loses the
trunk rule (``FLW-0977``). The list belongs to one tree and is cleared by
the tree stage. In this build one net is on it, and the router itself gave
up the rule of four more for congestion (``GRT-0273``). The list was
written by hand for the run that followed, with the name from the log,
which is what the first attempt of the new recipe writes.

With that net off the rule, the route ended its extra iterations with
8 gcells of overflow (3 on Metal3, 5 on Metal5), which the flow leaves to
the detailed router. The stock step's incremental route after its power
recovery then stopped on that overflow (``GRT-0116``), and once that was
allowed (an incremental route now accepts the overflow the full route
left), its parasitics estimate after its antenna repair found no global
route (``EST-0005``). The stock step is therefore replaced by
flow/route_global.tcl, which routes once, reports and writes the database
and guides. Its power recovery had nothing to do, and its antenna repair
was work thrown away, since flow/route_repair.tcl routes the whole design
again and repairs antennas after that.

Repair
------

The repair at global route inserted 309 buffers in 310 nets and resized
61 cells for 215 slew and 117 capacitance misses, then took setup from
-1.861 to -0.973 ns (134 endpoints left) with 205 buffers, 579 upsized
cells and 173 pin swaps. The full route that follows ended with no
overflow, but some nets came out much longer, and slews of up to 6.65 ns
returned (``_54110_/Y``, ``_47991_/Y``, the GATE input of
``u_release.g_fifo[2].u_gate``), which gives the -3.847 ns. Antenna repair
left 2 nets over the rule after five rounds (601 violations at first).

As in signoff-03, the full route after the repair undoes part of it. A
repair of the few long nets after that route, with an incremental route,
is the next change to try at this stage; the detailed route of this build
was started as it is.
