signoff-12: make signoff from an empty build folder at a7afb76 (release 1.0)
=============================================================================

``make signoff NUM_CORES=11 JOBS=11`` in a clean clone of main at
``a7afb76`` (clone ``rel12``) with an empty build folder, one make call,
14:50 to 18:35 UTC (3 h 45 min, own checks and views included). Against
signoff-10 the flow runs three ECO rounds and, in the third, enters the
clock advance buffer of each SRAM whose read paths come within 0.1 ns of a
setup miss at the clock input of the gate above its capture flops
(``ECO_ROUNDS ?= 3``, ``ECO_ADVANCE_RETAP_ROUND ?= 3``; runs/signoff-11.rst
has the trial that led to it). The commit also took the slack, routing and
DRC rows out of ``signoff/pending`` ahead of the build, since that trial had
no miss of these kinds and a row under which nothing fails must go; the
row for the own clock check stays.

Stages
------

=====================  ==============  =============================================
Stage                  end (UTC)       result
=====================  ==============  =============================================
synthesis, floorplan   14:51           41,011 cells in the synthesis report
placement              14:59           setup -0.093 ns, TNS -0.731 ns (placement
                                       wire length equal to signoff-10's)
clock tree, shift      15:06           setup -0.720 ns on placement parasitics
hold                                   (TNS -3.151 ns); pclk registers 1.210 to
                                       1.956 ns after the balance
global route, repair   15:39           -2.383 ns before the repair, -0.281 ns
                                       after (TNS -3.635 ns), hold -0.326 ns
                                       (estimate), no overflow
detailed route         16:32           229 markers after its passes, 11 antenna
                                       nets
ECO round 1            17:15           extraction -0.084 ns setup (TNS -0.182),
                                       -0.276 ns hold; 4 drivers resized for
                                       slew; 5 advance buffers to sg13g2_buf_8;
                                       1,149 hold endpoints, 43 hold buffers, 47
                                       moved to their ports; 1,092 changed cells,
                                       2,178 nets and 1,164 rule nets routed
                                       again; 0 markers; extraction after -0.296
                                       ns setup (TNS -6.578 ns), -0.193 ns hold
ECO round 2            17:44           3 drivers resized, 9 hold buffers; 202
                                       changed cells, 428 nets and 1,168 rule
                                       nets routed again; 0 markers; extraction
                                       after -0.190 ns setup (TNS -4.003 ns),
                                       +0.047 ns hold
ECO round 3            18:11           4 advance buffers re-tapped (bitmap macro
(re-tap)                               0, reorder slices 0, 2 and 3; slice 0's
                                       read paths at -0.190 ns before it), 8 hold
                                       buffers; 48 changed cells, 104 nets and
                                       1,161 rule nets routed again; 0 markers
finish, GDS            18:15           the flow's final report: setup +0.09 ns,
                                       TNS 0
sign-off, own checks,  18:35
views
=====================  ==============  =============================================

The global route missed the flow's judging point (setup within about 0.1
ns) by about 0.2 ns, as in signoff-10, and the detailed route started in
the same make call. The first round's resize of the advance buffers made
reorder slice 0's read paths worse again (-0.296 ns after its route, the
macro's clock pins 0.49 ns after its capture flops at slow on the ECO's
extraction), as in signoff-10; the third round's re-tap took them back.
Up to placement the build equals signoff-10 (same wire length); the
global route's end differs by 0.1 ns, so the later stages differ too.

Sign-off verdict
----------------

``signoff run signoff/dce.toml -j 11 --record --out build/signoff/dce``
(within ``make signoff``, 18:15 to 18:28)::

   SIGNOFF PASS dce: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

(lock is not applicable in the clone, which has no lock folder beside it;
record wrote runs/signoff.csv and compared nothing.)

- Setup +0.050 ns at slow in func and bist, worst
  ``u_table.head[0]`` to the enable of ``u_peer_ingress.u_delay0_gate``;
  +1.535 ns at typical, +2.296 ns at fast; shift +2.914 ns at slow.
- Hold +0.037 ns at fast in func and bist (``u_bitmap.op_data[59]`` to
  bitmap macro 1's ``A_DIN[59]``), +0.074 ns at typical, +0.106 ns at
  slow; shift +0.061 ns at fast.
- Routing: no short, open or rule violation; DRC: 590 KLayout rules run,
  no marker; LVS: no open, no short, both macro kinds clean at their edges;
  antenna: 0 nets.
- Electrical: no slew, load or fanout miss (worst slew bitmap macro 1's
  ``A_MEN`` 0.571 ns of 0.595 at slow); clock pin slew 107.3 ps; port skew
  0.499 ns.
- Power 261.6 mW at the peak workload (macros 184.5 mW); IR 1.233% on VDD
  (14.8 mV), 1.226% on VSS (14.7 mV).
- Passing as well: design, size, structure, bench, equivalence, crossings
  (11 items), placement, coverage, parasitics, corners, grid, gatesim (22
  items, among them test=bist on the final netlist), macros, constrained, clocks, exceptions,
  sdc, mutants, rtl, goals.

Own checks (same make call)
---------------------------

- ``make check-floorplan`` (CHECK PASS), ``check-scan`` (SCAN SHIFT PASS,
  8 chains), ``check-four-state`` (FOUR STATE PASS, 280 samples),
  ``check-em`` (EM PASS), ``check-trunk`` (CLOCK TRUNK PASS, 1,167 trunk
  nets): PASS.
- ``make check-clock``: CLOCK TREE FAIL at slow and typical on skew, PASS at
  fast. clk 1.228 ns at slow (registers 1.869 to 2.761 ns, SRAM clock pins
  1.533 to 2.414 ns), 0.783 ns at typical, 0.592 ns at fast; pclk 0.705 ns
  at slow (fails), 0.461 and 0.318 ns. Insertion 2.761 ns at slow passes.
  The earliest clock pin is bitmap macro 0's, one of the re-tapped macros.
  This stays open in ``signoff/pending`` (clock_skew) with its cause and
  attempts.
- ``make views``: IR PASS (1.542% of 2% on VDD, 1.533% on VSS at 1.25 times
  the peak), EM PASS.

The pclk half of the skew, read with ``scripts/clock_groups.tcl`` on the
third-round re-tap trial's database of runs/signoff-11.rst (the same tree):
the 12 ungated APB bridge registers come at 0.94 ns and the 77 behind the
bridge's answer and hold gates at 1.43 to 1.65 ns, so the tree enters these
two gates at the depth of the ungated registers and their subtrees add 0.5
ns. A trial of the tree builder's ``-balance_levels`` on signoff-10's
placement printed CTS-0132 (the option is obsolete in the installed
OpenROAD) and was stopped; it is not counted as an attempt.

Power reports at 1.25 times the peak (excerpts)
------------------------------------------------

``make views`` within the make call wrote ``build/handoff/ir_report.txt``
and ``build/handoff/em_report.txt`` from sign-off's own IR solve of this
build. The drop is linear in current, so the 2% limit at 1.25 times is the
specification's 1.6% at the peak. The IR report, first lines and the
check of the tap currents against the supply current::

   Static IR drop at 1.25 times the peak workload's power
   Run            signoff-12, sign-off's own IR solve in build/signoff/dce/ir
   Power          261.6 mW at the peak, 327.0 mW scaled, macros 184.5 mW of it
   Workload       bench run 'test=workload', window 38175 to 77148 ns, with every macro at full activity on top
                  (a read and a write every cycle on a two-port macro, a write every cycle on a bitmap macro)
   Macro power    RM_IHPSG13_1P_512x64_c2_bm_bist 10 mW each, the kit's typical figure
   Macro power    RM_IHPSG13_2P_512x32_c2_bm_bist 9.79 mW each, the kit's typical figure
   Scaling        the drop is linear in current, so the 2% limit at 1.25 times is 1.60% at the peak
   rail  current A  drop mV scaled mV scaled % limit % of limit  worst node
   VDD      0.2183    14.80     18.50    1.542    2.00    77.1%  FILLER_191_1099/VDD on Metal1 at (538.08, 733.32) um  pass
   VSS      0.2183    14.71     18.39    1.533    2.00    76.6%  u_stripe_bank0.u_slice2_ram.u_macro/VSS! on Metal1 at (352.825, 1130.48) um  pass
   ...
   VDD   sum of taps 218.03 mA against 218.33 mA supply current (0.262 W / 1.2 V), -0.14%  pass
   VSS   sum of taps 218.02 mA against 218.33 mA supply current (0.262 W / 1.2 V), -0.14%  pass
   IR PASS

The EM report, its basis and the worst layers (every supply layer and via
layer is listed in the report; the worst ratio of all is Metal5 on VDD)::

   Electromigration at 1.25 times the peak workload's current
   Run            signoff-12, currents of sign-off's own IR solve in build/signoff/dce/ir
   Power          261.6 mW at the peak, 327.0 mW scaled, macros 184.5 mW of it
   Workload       bench run 'test=workload', window 38175 to 77148 ns, with every macro at full activity on top
                  (a read and a write every cycle on a two-port macro, a write every cycle on a bitmap macro)
   Macro power    RM_IHPSG13_1P_512x64_c2_bm_bist 10 mW each, the kit's typical figure
   Macro power    RM_IHPSG13_2P_512x32_c2_bm_bist 9.79 mW each, the kit's typical figure
   Limit          60% of the technology LEF's DCCURRENTDENSITY AVERAGE, for 15 years at a 125 C junction
   ...
   VSS    Metal1      0.641  0.3844 mA/um over 0.44 um at (1594.37, 653.94)
   VDD    Metal1      0.626  0.3756 mA/um over 0.44 um at (783.37, 733.32)
   VDD    Metal5      0.767  0.9200 mA/um over 4 um at (479.34, 1917.84)
   VDD    TopMetal1   0.474  4.2670 mA/um over 14 um at (966.68, 24.96)
   1167 trunk nets (1167 routed), 2191 leaf nets not judged
   EM PASS

Release run
-----------

``signoff run signoff/dce.toml --release -j 8 --out build/signoff/release``
from the main checkout at ``2475b02`` (the commit after ``a7afb76`` that adds
this build's runs/signoff.csv and the clock skew row's figures; no flow
input changed), with its build folder linked to this build's, 18:42 to
18:58 UTC, so that the lock is compared and the record is read::

   SIGNOFF PASS dce: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

lock (2 items) and record (22 items, within 2% of runs/signoff.csv)
passed, with every check of the run above. The README, this record, the
run table, the layout pictures and the integration notes' text were edited
in the working tree while the run went on and committed after it; the
configuration (signoff/dce.toml and the locked limits) names none of them,
and the record check reads runs/signoff.csv, which did not change.

Hand-off steps on this build
----------------------------

In the signoff-12 clone after the make call: ``make views-readback``
(abstract and the three Liberty corners read into OpenROAD, 845 pins each
as in the abstract; the netlist compiled by Icarus; the SPEF of each corner
with the netlist in OpenSTA, every driver annotated: READBACK PASS), ``make
check-bist-netlist`` (the stuck-at fault in stripe bank 1 slice 1 and the
coupling fault in bitmap macro 1 each flagged by its own status bit and a
signature that differs from the fault-free constant: BIST NETLIST PASS),
``make layout-final`` and ``make layout-image``. In the main checkout with
its build folder linked to this one: ``make integration-tables
HANDOFF_RUN=signoff-12`` (TABLES PASS, 9 tables).

A weakness found on the way: the views' own read-back in OpenSTA (the
hand-off netlist, SPEF and ``dce_func.sdc``) gives a worst func setup slack
of -0.140 ns at slow, where sign-off gives +0.050 ns, on the same path
(``u_table.head[0]`` to ``u_peer_ingress.u_delay0_gate``). With sign-off's
slow SPEF in place of the view's it gives -0.120 ns, so about 0.02 ns comes
from the views' extraction and the rest from the data path's delays in that
session (data arrival 8.860 ns against sign-off's 8.702 ns, the clock
arrivals within 0.03 ns). Compared stage by stage, every cell of the
path is 1 to 10 ps slower in the read-back than in sign-off's report, about
2% each, clock buffers too, so the gap is spread along the path and not in
one net. With sign-off's SPEF and OpenSTA's other delay calculators the
path reads -0.107 ns (prima) and -0.241 ns (arnoldi), so the choice of
calculator does not explain it either; the cause is not known. The
comparison scripts were run by hand and are not committed. At typical and
fast the read-back gives +1.485 and +2.283 ns. signoff-10's read-back
showed the same kind of gap (-0.213 against -0.117 ns).
