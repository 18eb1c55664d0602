backend-17: far registers on mixed tree nets, setup buffers and marker rip-up in the ECO
=========================================================================================

Causes read from signoff-07 (runs/signoff-07.rst) and the fixes that went
into the signoff-08 build (``ca672f3``, ``c3f0558``).

Clock pin slew
--------------

signoff-07's four clock pins over 150 ps at typical (worst 458.6 ps,
``u_stripe_bank0.write_en/CLK``) sit on ``clknet_6_6__leaf_clk_regs``,
read from signoff-07's databases with OpenROAD (``4_1_cts.odb``,
``5_1_grt.odb``, ``6_final.odb``): its driver ``clkbuf_6_6__f_clk_regs``
stands at x = 1965 um and drives two leaf buffers, a dummy load, and three
registers at x = 728, 1298 and 1476 um; the net is the same after the tree
stage, so the tree builder made it. The spread-leaf cut of
flow/cts_repair.tcl took only nets whose loads are all registers, and
skipped it. The cut now also takes a tree net that drives buffers and
registers: its driver stays, and each group of its registers more than
100 um from the driver gets a leaf buffer below the net (the net's fanout
does not grow). In the signoff-08 tree stage this added 10 buffers, each
for one register (log line FLW-0991).

ECO: setup stages that sizing cannot mend
-----------------------------------------

The ECO's setup repair only sizes cells. signoff-07's worst path,
``u_table.head[0]`` to ``u_table.check_hit`` (-0.253 ns), ran through an
``sg13g2_nand4_1`` driving 61.8 fF (slew 1.129 ns, delay 1.023 ns) and two
``sg13g2_nand3_1`` at 0.40 and 0.48 ns; none has a larger drive. The ECO
now reads the failing paths at slow before its sizing (``report_checks``,
500 endpoints, one path each; each stage line parsed, a miss with no parsed
stage stops the ECO) and hands the loads of each driver with no larger
drive and an output slew over 0.35 ns to an ``sg13g2_buf_8`` at its pin.

Trial on signoff-07's routed database (the detailed route's output before
its ECO, its extraction, ``flow/finish_eco.tcl`` in a clone, 3 threads):

==========================================  =================  =================
Point                                       buffers first      buffers last
==========================================  =================  =================
drivers chosen (1,314 path stages read)     17                 17
setup repair start, estimate                -0.427 ns          -0.247 ns
setup repair end, estimate                  not read           -0.012 ns
hold buffers                                1,075              106
==========================================  =================  =================

With the 17 buffers placed ahead of the repairs, their new nets had no
parasitics, the resizer warned EST-0027 and its repairs changed (1,075 hold
buffers where the same database took 106 without them). The buffers are
therefore placed after the hold repair, on the drivers chosen before the
sizing. A held clock gate among the loads (an enable input) is released for
the move and held again (the first trial stopped with ODB-0370 on
``u_regs.u_config_gate.u_cell``).

ECO route: markers left after its passes
----------------------------------------

signoff-07's ECO route left 41 markers after ten passes, all in one spot
beside reorder slice 0 (x 1744 to 1770 um, y 435 to 623 um): shorts of
``reorder_wr_data[67]``, ``clknet_3_3_0_u_src_ingress.stage_clk``,
``net29326`` and ``_13840_`` with the slice's Metal4 supply pins and with
each other on TopMetal1. Of the 108 markers that the detailed route
before the ECO left, two lay on Metal5 near the spot (x 1760 to 1780 um,
y 600 to 650 um) and most of the rest on Metal2 in the east, so the shorts
came with the ECO's rerouted nets. After its passes and antenna rounds the ECO now
reads its own marker report, removes the wires of every signal net that a
marker names, and routes again (the rounds are off by default since the
trial below). The report parser was run
on signoff-07's reports (41 markers, 7 nets; 108 markers, 48 nets); its
first version lost the escapes of names such as ``reorder_wr_data\[67\]``
and stopped with FLW-0986, fixed in ``c3f0558``.

The signoff-08 build up to the ECO
----------------------------------

``make signoff NUM_CORES=12 JOBS=12`` in a clean clone of ``49fb952`` from
an empty build folder; ``ca672f3`` was pulled into the clone before the
tree stage began and ``c3f0558`` during the global route (neither touches
a stage before the tree). Figures from the stage logs and from ``make
check-clock`` on ``4_cts.odb`` with placement parasitics (setup at slow,
hold at fast):

==========================================  =================  =================
Point                                       signoff-07         signoff-08
==========================================  =================  =================
placement                                   -0.176 ns          -0.093 ns
clock tree, clk registers (estimate, slow)  2.104 to 3.290 ns  2.405 to 3.670 ns
clock tree, clk skew / pclk skew (slow)     1.311 / n. r.      1.310 / 0.771 ns
global route, before repair                 -2.091 ns          -2.383 ns
global route, after repair                  -0.438 ns          -1.012 ns
worst endpoint after repair                 u_table.check_hit  u_peer_ingress.crc[15]
detailed route markers (6 passes)           108                368
extraction before the ECO, setup / hold     -0.247 / -0.264    -0.888 / -0.229 ns
==========================================  =================  =================

(n. r.: not read on that database.) The worst path before the ECO runs from
``u_peer_ingress.read_pointer`` to ``u_peer_ingress.crc[15]`` through two
``sg13g2_xnor2_1`` that drive 113 fF and 171 fF of wire with slews of 1.45
and 2.19 ns (1.28 and 1.79 ns of delay), the crossing between the CRC
trees south of reorder slice 0 and the buffer registers that
runs/backend-16-links-leaves-passes.rst names;
it is under the Liberty slew limit (2.51 ns), so no repair took it, and
these are the stages that the ECO's setup buffers are for (13 drivers
chosen on this database). The placement differs from signoff-07's only by
the restitch fix of ``62f1d4f``; the tree came out about 0.3 ns later at
the estimate and the global route's repair did not reach this path.

Trial of the ECO to its end on signoff-07's database
----------------------------------------------------

The trial above was run on (``ECO_STEP=route`` from its legalized
checkpoint, 3 threads, with ``c3f0558``'s script; 22:26 to 01:38 UTC),
through the route, the antenna rounds, two rip-up rounds and the ECO's own
extraction after the route (the kit's rules, slow and fast scaled as
sign-off scales them):

==========================================  =================  =================
Point                                       signoff-07's ECO   trial
==========================================  =================  =================
setup buffers                               none               17
hold buffers                                106                106
setup after the ECO, slow (own extraction)  -0.253 ns          -0.045 ns
TNS after the ECO                           n. r.              -0.051 ns
hold after the ECO, fast                    +0.031 ns          +0.031 ns
markers after the route (ten passes)        n. r.              12
markers after the antenna rounds            41 (three rounds)  30 (two rounds)
markers after rip-up rounds 1 and 2         none run           41, 55
==========================================  =================  =================

(n. r.: not read.) The setup buffers take the extracted setup from -0.253 to -0.045 ns on the
same routed database; that figure is the ECO's own extraction, not a
sign-off run, which was not made on the trial. The rip-up rounds made the
spot worse: every round routes the same nets along the same guides, and
the clock trunk ``clknet_3_3_0_u_src_ingress.stage_clk`` with its double
width takes part in every short. They are off by default now
(``ECO_MARKER_RETRIES ?= 0``); the antenna rounds also add markers there
(12 to 30). The spot's cause, the crossing of that trunk and the rerouted
signal nets over the slice's Metal4 supply pins, stays open.

The trial's database was then finished with the flow's own targets
(``do-finish``, whose final report stopped without a message during the
VSS drop analysis after writing ``6_final.odb``, and ``do-gds``), and
judged with ``signoff run signoff/dce.toml --only slack,electrical,clocks
-j 8`` in the trial's clone (run ``backend-17-eco-trial-signoff``, 7
minutes; verdict SIGNOFF PARTIAL, since the other checks were left out):

==========================================  =================  =================
Item (sign-off)                             signoff-07         trial
==========================================  =================  =================
setup, slow, func and bist                  -0.253 ns, 44      -0.075 ns, 1
                                            endpoints          endpoint
worst setup path                            u_table.head[0]    u_table.head[0]
                                            to check_hit       to the enable of
                                                               u_peer_ingress.
                                                               u_delay0_gate
hold, fast                                  -0.070 ns          -0.069 ns
clock pin slew, typical                     458.6 ps, 4 pins   460.8 ps, 4 pins
port buffers                                5 scan_in ports    5 scan_in ports
==========================================  =================  =================

Hold, clock pin slew and port buffers stay as they were, since this
database has signoff-07's placement and tree, without the restitch fix
and the mixed-net leaf buffers. Routing, DRC and LVS were not judged on
it; the ECO's report left 55 markers.

Trial: the APB clock's tree left out of the leaf cut
----------------------------------------------------

``CTS_SPREAD_SKIP_PCLK = 1`` (off by default) leaves the 29 nets reached
from the ``pclk`` port out of the spread-leaf cut. Tree stage alone on
signoff-08's placement (``do-cts``, 4 threads), then ``make check-clock``
on ``4_cts.odb`` with placement parasitics (run ``backend-17-cts-pclk``):

==========================  =================  =================
pclk registers, skew        signoff-08 tree    trial
==========================  =================  =================
slow                        1.141 to 1.913 ns  1.141 to 1.789 ns
                            (0.771 ns)         (0.648 ns)
typical                     0.549 ns           0.470 ns
fast                        0.414 ns           0.359 ns
==========================  =================  =================

clk is the same in both (1.310 ns of skew at slow). The trial is an
estimate before routing; whether the APB tree's clock pin slews stay
within 150 ps without the cut was not measured, so the setting stays off
until a build shows both.
