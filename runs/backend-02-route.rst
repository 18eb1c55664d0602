backend-02-route: routing capacity, clock layers and repair at global route
============================================================================

Global and detailed routing ran on the clock tree of backend-01 with
signals on Metal2 to TopMetal1. Four runs were needed before the detailed
router converged.

Capacity and the trunk rule
---------------------------

With the pin-access reserve of the closing notes (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) 1,575 gcells still overflowed after 15 extra iterations,
nearly all vertical, over the middle SRAM column and its channels. The rows
of SRAMs leave only the 40 um column gaps and TopMetal1 for north-south
wires. At 0.3 about 30 gcells kept one track too many at the east end of
channel 1, where the reorder column meets the spine.

While overflow remained, the router gave up the non-default rule of one
congested clock net at a time and restarted its iterations (``GRT-0273
Disabled NDR (to reduce congestion) for net: clknet_0_clk``), about 7
minutes a round. The trunk rule now keeps twice the minimum width but the
layer's own spacing.

Detailed routing
----------------

At 0.2 on Metal2 and Metal3 global route was clean, but the detailed router
stalled on Metal2, which the small reserve had let global route pack:

================  ==========  =========================================
Pass              Violations  Largest classes
================  ==========  =========================================
0                 76,621      Metal2 short 29,292, Metal2 spacing 14,336
1                 36,615      Metal2 short 20,789, Metal2 spacing 10,129
2                 34,491      Metal2 short 19,402, Metal2 spacing 9,766
================  ==========  =========================================

It was stopped there. Side runs of global route alone showed that routing
the clock nets on Metal4 to TopMetal1 (``set_routing_layers -clock``) frees
enough of Metal2 and Metal3 for a reserve of 0.4 and 0.3 with no overflow
(Metal2 demand 169,444 tracks against 208,602). A reserve of 0.5 and 0.4
overflowed and then stopped the router with ``GRT-0183 heap underflow`` on
a clock net with the trunk rule. The trunks now run over the SRAM rows on
TopMetal1 and along the channels on Metal5 as planned. One net lost its rule
to congestion in the kept run (``delaynet_77_clk``).

Repair
------

The stock repair at global route had been skipped, since its estimates read
about 0.6 ns pessimistic here. That left weak cells driving detoured wires:
a ``sg13g2_mux2_1`` into 0.29 pF took 1.52 ns with a slew of 1.80 ns.
``flow/route_repair.tcl`` now repairs slew, load, setup and hold on the
global routes, routes the changed nets again and repairs their antennas. It
runs in a session of its own, because inside the global-route stage, after
the stock antenna repair, ``global_route -start_incremental`` stopped with
``EST-0104 inconsistent parasitics state``.

The table gives the slack of the kept run at global-route estimates, both
corners together.

======================  =========  =========  =========  =========  ========
State                   Setup WNS  Setup TNS  Hold WNS   Overflow   Antennas
======================  =========  =========  =========  =========  ========
Before repair           -1.093     -63.08     -0.531     0          0
After repair            -0.601     -2.94      -0.136     0          0
======================  =========  =========  =========  =========  ========
