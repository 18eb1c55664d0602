signoff-09: make signoff from an empty build folder, with a verdict
==================================================================

``make signoff NUM_CORES=11 JOBS=11`` in a clean clone of main (clone
``rel09``), started at 03:08 UTC with an empty build folder at ``874244b``.
``5a098f4`` (the global-route repair's slew limit and the ECO's hold repair
on placement estimates, runs/backend-18-slew-limit-eco-hold.rst) was pulled
into the clone at 03:27, while the tree stage ran: it changes only
flow/route_repair.tcl and flow/finish_eco.tcl, which the stages after the
tree read, so every stage of the build ran on the content of ``5a098f4``
and the build is that commit's, in one make call. It ended at 06:26 UTC
(3 h 18 min, views included).

Stages
------

=====================  ==============  =============================================
Stage                  end (UTC)       result
=====================  ==============  =============================================
synthesis, floorplan   03:10           41,011 cells in the synthesis report
placement              03:19           setup -0.093 ns, TNS -0.731 ns, hold -0.589
clock tree, shift      03:30           877 spread leaf buffers, 10 on mixed nets;
hold                                   clk registers 2.101 to 3.098 ns after the
                                       balance, pclk 1.210 to 1.956 ns; setup
                                       -0.720 ns on placement parasitics
global route, repair   04:10           -2.383 ns before the repair, -0.281 ns
                                       after (TNS -3.638 ns), hold -0.326 ns
                                       (estimate), no overflow; the trial of
                                       backend-18 gave the same figures
detailed route         05:10           14 passes, 172 markers (110 shorts), 70 on
                                       Metal2 in the east spine and 47 on Metal4
                                       over reorder slice 0's macro
ECO round 1            05:59           extraction -0.021 ns setup, -0.300 ns hold;
                                       sizing +0.001 ns (estimate); 1,174 hold
                                       endpoints, 419 hold buffers (43 moved to
                                       their ports); 2,159 changed nets and 1,169
                                       rule nets routed again: 0 markers after
                                       the eighth pass, then 22 antenna nets; after
                                       two antenna rounds 12 markers and 0 antenna
                                       nets; extraction after: -0.022 ns setup
                                       (TNS -0.032 ns), +0.003 ns hold
finish, GDS            06:05
sign-off, own checks,  06:26
views
=====================  ==============  =============================================

The global route missed the flow's judging point (setup within about 0.1
ns) by about 0.2 ns, and the detailed route started in the same make call.

Sign-off verdict
----------------

``signoff run signoff/dce.toml -j 11 --record --out build/signoff/dce``
(within ``make signoff``)::

   SIGNOFF FAIL dce (not signed off): 22 passed; failed: clocks,
   electrical; open: routing, drc, lvs, slack; not applicable: lock,
   frozen, rebuilt, levels, faults, record

The clocks and electrical checks failed only on their pending rows
(``nothing fails under the pending row ...: remove the row``): clock pin
slew, port skew, slew, load, fanout and the port buffers all pass in this
build. Those rows were removed after the run. The open items:

==========================  ==============================  ==============================
Item                        signoff-07                      signoff-09
==========================  ==============================  ==============================
setup, slow, func/bist      -0.253 ns, 44 endpoints,        -0.068 ns, 10 endpoints,
                            TNS -2.523 ns                   TNS -0.170 ns
hold                        -0.070 ns fast (19), at         -0.010 ns fast (1), at
                            scan_in[0]'s first flop         peer_data[27]'s first flop
slew / load / fanout, slow  pass                            pass
port buffers                5 scan_in ports unbuffered      pass
clock pin slew, typical     459 ps, 4 pins                  pass (worst 102.8 ps)
routing                     5 shorts, 12 markers            3 shorts, 3 TopMetal1
                                                            spacing markers, one spot
LVS / DRC                   1 short / 1 TM1.b               2 shorts / 1 TM1.b, same spot
antenna, IR                 0, 1.22%                        0, 1.236%
power                       260.0 mW                        261.5 mW
==========================  ==============================  ==============================

Worst setup path (slow, func): ``u_reorder.u_slice0_ram.u_macro/A_DOUT[22]``
to ``u_reorder.u_slice0_ram.rd_data[22]``, -0.068 ns. The macro's clock pin
is reached at 2.517 ns through ``clock_advance_37998`` (``sg13g2_buf_2``,
0.340 ns), and its capture flop at 2.292 ns through the capture clock gate,
so the macro is clocked 0.225 ns after its capture flops. The tree stage
had put it 0.30 ns ahead on its estimate (log FLW-0952: pins at 2.584 ns,
32 capture flops at 2.887 ns mean). Four of the five worst endpoints are
such SRAM read paths; the fifth is ``u_peer_ingress.crc[15]`` at -0.008 ns.
The ECO's own extraction read the same path at -0.022 ns: there the macro's
clock pin is reached at 2.482 ns with a slew of 0.096 ns, where sign-off
reads 2.517 ns and 0.143 ns on the same database (the finish stage adds no
metal fill). The cause of that difference was not looked into.

Routing, DRC and LVS: all markers sit over reorder slice 0's macro (x 1718
to 1744 um, y 410 to 567 um). The clock trunks
``clknet_3_1_0_u_src_ingress.g_buffer[0].u_gate.gclk`` and ``[1]`` cross
the macro, run on Metal4 over the macro's VDD supply column at x 1715.3 to
1719.7 um (where a Via4 array of the SRAM grid's Metal5 strap lands) and
meet ``net32317`` on TopMetal1. The macro has full-height Metal4 supply and
blockage columns over 73% of its width (read from the kit's LEF). The main
detailed route left 47 markers in the same spot and the ECO's first route
cleared them; the antenna rounds after it brought back 12.

Own checks on the same build
----------------------------

- ``make check-floorplan``: CHECK PASS.
- ``make check-scan``: SCAN SHIFT PASS, 8 chains.
- ``make check-four-state``: FOUR STATE PASS, 280 samples.
- ``make check-clock``: CLOCK TREE FAIL on skew: clk 1.251 ns at slow
  (registers 1.879 to 2.897 ns, SRAMs 1.646 to 2.541 ns), 0.897 ns at
  typical, 0.676 ns at fast; pclk 0.700 ns at slow, 0.457 ns at typical,
  0.317 ns at fast; insertion 2.897 ns passes.
- ``make check-em``: EM PASS.
- ``make check-trunk``: CLOCK TRUNK PASS (every trunk net at its rule's
  width; signoff-07 had one net without its rule).

Hand-off checks and the release run
-----------------------------------

Made on the same build folder after ``make signoff``, from the main
checkout with its build link on this build folder:

- ``make views`` (within ``make signoff``): GDS, LEF, Liberty and SPEF at
  each corner, both netlists and the SDC of each mode under build/handoff.
  Its IR report at 1.25 times the peak reads 18.54 mV (1.545%) on VDD and
  18.39 mV (1.532%) on VSS against 2%, the ten taps summing to 217.93 mA
  against a supply current of 218.33 mA on each rail (IR PASS); its EM
  report passes (EM PASS), Metal5 on VDD the worst at 0.766 of the limit.
- ``make views-readback``: READBACK PASS abstract and Liberty (2906.4 x
  1946.7 um, class BLOCK; north 181 pins on Metal2 and TopMetal1, south 556
  on Metal2, east 108 on Metal3; five VDD and five VSS taps on TopMetal2;
  Liberty at slow, typical and fast with the abstract's 845 pins), READBACK
  PASS netlist ``dce.v`` compiled by Icarus, READBACK PASS parasitics at
  slow, typical and fast (0 unannotated drivers with loads; worst func setup
  -0.167 ns at slow, read with the views' SDC, which is not sign-off's).
- ``make check-bist-netlist``: with a stuck-at fault planted in
  ``u_stripe_bank1.u_slice1_ram`` and a coupling fault in
  ``u_bitmap.g_macro[1]``, March C- through APB on the final netlist
  flagged exactly the planted macro each time (BIST NETLIST PASS, expected
  masks 00000000100000 and 10000000000000); the other macros kept the
  constant signature.
- ``make integration-tables HANDOFF_RUN=signoff-09``: TABLES PASS, 9 tables
  of doc/integration.rst rewritten from this build's reports; the text
  around them was edited to signoff-09's figures in the same commit.
- ``runs/signoff.csv`` was taken from this build's ``--record`` run. A
  first ``signoff run signoff/dce.toml --release -j 8`` with the main
  checkout's older ``runs/signoff.csv`` (signoff-07's figures) failed the
  record check as well (setup slack, cell area and excepted endpoints off
  the recorded figures). With the new file committed (``46c222c``), the
  release run, about 15 minutes::

     SIGNOFF FAIL dce (not signed off): 26 passed; failed: routing, drc,
     lvs, slack; not applicable: frozen, rebuilt, levels, faults

  lock and record pass; the four failures are the open items above, which
  count as failures under ``--release``. This is not release 1.0, since
  the design is not signed off.

What is left, and the next attempts
-----------------------------------

- Marker spot over reorder slice 0 (routing, DRC, LVS): every net in the
  markers crosses the macro from south to north, read from the final
  database with OpenROAD. ``net32317`` and ``net37785`` are the outputs of
  two of the ECO's hold delay cells (``hold32326`` at (1730.9, 381.8) um
  and ``hold37794`` at (1728.5, 378.0) um, below the macro's south edge at
  408.2 um) to buffers at y 650 to 654 um, above its north edge at 628.0
  um; ``net26001`` runs from an ``sg13g2_buf_8`` at y 381.8 um to loads at
  y 658 to 665 um; the trunks of the two gated clocks of the source ingress's input
  buffers drive tree buffers on both sides. The source ingress's logic
  stands on both sides of the macro, so its nets cross it, and over the
  macro Metal4 is left only in the gaps between its supply columns. The
  ECO's route was clean after its eighth pass and its antenna rounds (one
  diode on ``net37785``) brought the markers back. Less Metal4 over the
  macros at the global route made timing worse
  (runs/backend-18-slew-limit-eco-hold.rst) and is not taken; the
  placement of the source ingress on one side of the macro is the next
  attempt at the cause.
- Setup at the SRAM read paths: the macro clock advance chosen at the tree
  stage did not hold after routing; the ECO holds the tree's cells, so it
  cannot mend it there.
- Hold at ``peer_data[27]``: -0.010 ns at sign-off, where the ECO's own
  extraction after its route read the worst hold at +0.003 ns.
- Clock skew in the own check: the tree's structure, unchanged since
  signoff-07.
