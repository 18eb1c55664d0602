backend-05-pass: the current RTL from placement to GDS
=======================================================

The RTL changed in the release unit after the routed pass of backend-03, so
the flow ran again from synthesis with the flow of commit 0cbb8af and the
Metal5 clock estimate of 9c1c667 (flow variant ``base``):
placement, clock tree with the Metal5 clock estimate, global route with
clocks on Metal4 to TopMetal1 and a pin-access reserve of 0.4 and 0.3, and
repair at global route. The clock tree, global route and detailed route
were then run again from the same placement with the leaf balance and the
fanout split of backend-04 (flow variant ``bal``, commit fb13369 for the
tree and global route, bf5982f for the detailed route). Global-route
figures are estimates, at both corners together.

======================  ==========  =========  =========  =========  ========
State                   Setup WNS   Setup TNS  Hold WNS   Overflow   Antennas
======================  ==========  =========  =========  =========  ========
base, before repair     -1.233      -26.71     -0.391     0          0
base, after repair      -0.652      -1.39      -0.282     0          0
bal, before repair      -0.774      -32.02     -0.165     0          0
bal, after repair       -0.081      -0.42      -0.094     0          0
======================  ==========  =========  =========  =========  ========

In ``base``, hold repair at global route stopped at ``RSZ-0064`` with 458
endpoints found and 6 buffers inserted (worst ``u_mbist.state[2]`` scan
input). In ``bal`` the tree stage inserted 867 hold buffers, and the router
gave up the trunk rule of one net to congestion
(``clknet_6_28__leaf_clk_regs``).

Detailed route
--------------

The detailed router of ``base`` ran on 8 threads and was stopped after 13
passes, when the pass of ``bal`` started, because it was not the committed
flow. Its markers fell as follows, and the passes from the tenth on took 4
to 8 minutes each while a second router shared the machine:

====  ========  ====  ========  ====  ========
Pass  Markers   Pass  Markers   Pass  Markers
====  ========  ====  ========  ====  ========
0     47,114    5     450       10    211
1     15,387    6     392       11    172
2     14,468    7     346       12    148
3     1,541     8     322       13    136
4     614       9     310
====  ========  ====  ========  ====  ========

The report after pass 10 had 211 markers, 193 of them between a signal
wire and VDD or VSS: shorts on Metal3 (101), Metal4 (45) and Metal2 (31),
next to the grid's vias, most of them at x 1,700 to 1,900 um, y 700 to
1,100 um, in the central column gap. That led to the 20-pass bound of
``DETAILED_ROUTE_END_ITERATION``.

In ``bal`` the router ran 20 passes from 46,631 markers after pass 0 to 22
(about 3.5 minutes a pass from the tenth on, alone on the machine). The
stock antenna repair then found 139 violations and inserted 262 diodes, and
the router ran again (7,389 markers at its pass 0, 28 at its end); two more
rounds followed for 8 and 3 antenna violations, the second ending at 34
markers. Each round reran pin access and all 20 passes over the markers.
