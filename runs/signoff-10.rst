signoff-10: make signoff from an empty build folder at b61c294
==============================================================

``make signoff NUM_CORES=11 JOBS=11`` in a clean clone of main at
``b61c294`` (clone ``rel10``) with an empty build folder, one make call,
08:55 to 12:45 UTC (3 h 50 min, views included). Against signoff-09 the
commit changes only the ECO stage: two ECO rounds (``ECO_ROUNDS ?= 2``),
the SRAM clock advance buffers within 0.1 ns of a setup miss taken to
``sg13g2_buf_8`` (``ECO_ADVANCE_MARGIN ?= 0.1``) and the ECO's setup sizing
to a 0.05 ns margin (``ECO_SETUP_MARGIN ?= 0.05``).

Stages
------

=====================  ==============  =============================================
Stage                  end (UTC)       result
=====================  ==============  =============================================
synthesis, floorplan   08:56           41,011 cells in the synthesis report
placement              09:04           setup -0.093 ns, TNS -0.731 ns
clock tree, shift      09:12           clk registers 2.101 to 3.098 ns after the
hold                                   balance, pclk 1.210 to 1.956 ns; setup
                                       -0.720 ns on placement parasitics
global route, repair   09:47           -2.383 ns before the repair, -0.382 ns
                                       after (TNS -3.785 ns), hold -0.323 ns
                                       (estimate), no overflow
detailed route         10:45           142 markers after its passes, 6 antenna
                                       nets
ECO round 1            11:34           extraction -0.027 ns setup (TNS -0.041),
                                       -0.304 ns hold; 9 drivers resized for
                                       slew; 5 advance buffers to sg13g2_buf_8;
                                       setup sizing 16 endpoints, 11 cells; 1,156
                                       hold endpoints, 70 hold buffers (38 moved
                                       to their ports); 4 setup buffers; 2,183
                                       changed nets and 1,164 rule nets routed
                                       again; 1 marker after the route;
                                       extraction after -0.138 ns setup (TNS
                                       -1.506 ns), -0.083 ns hold
ECO round 2            12:02           4 cells resized, 5 hold buffers; 0 markers
                                       after the route; extraction after -0.095
                                       ns setup (TNS -1.089 ns), -0.035 ns hold
finish, GDS            12:08
sign-off, own checks,  12:45
views
=====================  ==============  =============================================

The global route missed the flow's judging point (setup within about 0.1
ns) by about 0.3 ns, and the detailed route started in the same make call.
Up to the detailed route the figures are those of signoff-09 within
noise (same content; the global route's end differs by 0.1 ns).

Sign-off verdict
----------------

``signoff run signoff/dce.toml -j 11 --record --out build/signoff/dce``
(within ``make signoff``)::

   SIGNOFF FAIL dce (not signed off): 24 passed; failed: lvs; open:
   routing, drc, slack; not applicable: lock, frozen, rebuilt, levels,
   faults, record

LVS failed only on its pending row (no short, no open).

- Setup -0.117 ns at slow in func and bist, 32 endpoints, TNS -1.778 ns,
  worst ``u_reorder.u_slice0_ram.u_macro/A_DOUT[19]`` to
  ``u_reorder.u_slice0_ram.rd_data[19]``: the ECO's first round resized
  the macro's advance buffer to ``sg13g2_buf_8`` when its read paths stood
  at +0.074 ns on the ECO's extraction, and after that round's route the
  macro's clock pins came at 2.626 ns and the capture flops at 2.293 ns
  (ECO's extraction), 0.33 ns after them. Shift setup +2.540 ns.
- Hold -0.024 ns at fast in func and bist, 1 endpoint,
  ``u_src_ingress.wr_data[19]`` to ``u_reorder.u_slice0_ram.u_macro/B_DIN[19]``;
  +0.074 ns at typical, +0.111 ns at slow; shift passes.
- Routing: 6 TopMetal1 spacing markers at x = 1823.18 um, y = 428 to 542
  um, between the source ingress clock trunks
  ``clknet_3_2_0_u_src_ingress.g_buffer[0].u_gate.gclk`` and
  ``clknet_3_3_0_u_src_ingress.stage_clk``; DRC: 3 TM1.b markers at the
  same places. The ECO's route reported no marker there; the command notes
  that it holds rule nets to the LEF's spacing. The same trunks of the
  source ingress crossing reorder slice 0 carried signoff-09's markers.
- Passing: electrical (slew, load, fanout, clock pin slew, port buffers),
  antenna (0 nets), clocks, power 261.7 mW (macros 184.5 mW), IR 1.237%
  (VDD 14.8 mV at hold32288, VSS 14.7 mV), gatesim, equivalence,
  coverage, mutants.

Own checks (same make call)
---------------------------

- ``make check-floorplan``, ``check-scan`` (SCAN SHIFT PASS),
  ``check-four-state`` (280 samples), ``check-em``, ``check-trunk``: PASS.
- ``make check-clock``: CLOCK TREE FAIL at every corner on skew. clk 1.315
  ns at slow (registers 1.873 to 2.950 ns, SRAM clock pins 1.635 to 2.664
  ns), 0.950 ns at typical, 0.718 ns at fast; pclk 0.708 ns at slow
  (fails), 0.469 and 0.328 ns (pass). Insertion 2.950 ns at slow passes.
- ``make views``: IR PASS and EM PASS at 1.25 times the peak.

What it showed
--------------

The advance buffer resize of ``ECO_ADVANCE_MARGIN`` made reorder slice
0's read paths worse in this build, not better: +0.074 ns before the
round, -0.138 ns after its route. Every ECO round routes the 1,164 rule
nets of the tree again, and the macro's clock pins and its capture flops
hang on different trees (the ungated register tree and the capture
gate's), so each route moves them against each other by up to a few
tenths of a ns. The re-tap trial of runs/backend-21-advance-retap.rst
enters the advance buffer at the capture gate's input, so that both share
the tree down to that gate.

Release run
-----------

``signoff run signoff/dce.toml --release -j 8 --out
build/signoff/release`` from the main checkout at ``f30b47a`` on this
build (build folder linked to signoff-10's), 13:23 to 13:42 UTC, so that
the lock is compared and the pending rows of signoff-10 are read::

   SIGNOFF FAIL dce (not signed off): 27 passed; failed: routing, drc,
   slack; not applicable: frozen, rebuilt, levels, faults

lock, record and LVS passed; slack, routing and DRC failed with the
figures above. After it, in the signoff-10 clone on the same build:
``make handoff-reports HANDOFF_RUN=signoff-10`` (IR PASS, 1.546% of 2% on
VDD and 1.533% on VSS at 1.25 times the peak; EM PASS), ``make
views-readback`` (abstract, Liberty, netlist and the three SPEF corners
read back: PASS), ``make check-bist-netlist`` (both planted faults
flagged, each with its own status bit: PASS), ``make integration-tables
HANDOFF_RUN=signoff-10`` (9 tables), ``make layout-final`` and ``make
layout-image``.
