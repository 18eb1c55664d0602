signoff-15: the ECO's port budgets on its extracted tree, and a fifth round
===============================================================================

``make signoff NUM_CORES=11 JOBS=11`` in a clean clone of ``fbee814`` with an
empty build folder, started at 20:18 UTC. The commit carries the ECO fixes of
``cb64774`` (port budgets set again after the parasitics, no bracket in the
names of the ECO's driver buffers) over signoff-14's flow, RTL and
constraints. The build took three make calls in the same clone and build
folder:

=====  ===========  ===========================================================
Call   UTC          What ran
=====  ===========  ===========================================================
1      20:18-21:33  synthesis to the detailed route, then ECO round 1, whose
                    shift session stopped with signal 11
2      21:35-00:44  the same command after ``346cab6`` was pulled into the
                    clone; every stage through the detailed route was up to
                    date (its inputs did not change), the four ECO rounds ran
                    from the routed database
3      00:44-01:41  ``make eco``, then ``make signoff``, after ``423f418``
                    (a fifth ECO round) was pulled in; the second call was
                    stopped by a script once ``eco.odb`` was written
=====  ===========  ===========================================================

The second and third calls ran the content of ``423f418`` from the routed
database on. ``423f418`` differs from ``346cab6`` only in the new stage
(flow/eco_shift_ports.tcl, the new target in flow/backend.mk), the survivor
proofs and the documents, and no input of the stages before the ECO changed
from ``fbee814``, so every stage ran as a clean build of ``423f418`` runs
it.
A build of ``423f418`` or later from an empty folder runs in one make call.

Crash in the shift session
--------------------------

``cb64774`` read the shift constraints a second time after the parasitics,
and OpenROAD stopped there:

::

   [INFO FLW-0971] 2314 nets renamed apart from their cells
   Signal 11 received
    2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
    3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*)
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

The repair session already skipped ``set_load`` and ``set_driving_cell`` on
its second read for this reason. ``346cab6`` puts that in one procedure
(flow/eco_constraints.tcl) that both sessions use.

APB request registers in shift
------------------------------

With the budgets set on the extracted tree, the shift sessions read 30 APB
request registers under the hold target, the worst at -0.114 ns (round 1):

::

   Startpoint: apb_addr[11] (input port clocked by clk)
   Endpoint: u_apb_bridge.req_addr[11]$_DFF_P_
     1.084   input external delay (mean clk arrival)
     1.216   u_apb_bridge.req_addr[11]$_DFF_P_/D
     0.977   u_apb_bridge.u_clock_mux.u_cell/X (sg13g2_mux2_2)
     1.377   u_apb_bridge.req_addr[11]$_DFF_P_/CLK
    -0.102   slack (VIOLATED)

The port feeds the register's D pin through its input buffer, so the
session found no shift-only pin, and the function repair times the path
against ``pclk``. In signoff-14's final database the same path had a hold
buffer from the function repair and read +0.358 ns in shift at fast on
sign-off's parasitics. ``79b489d`` adds a fifth ECO
round whose shift session also lists these D pins
(specification section 13.6). Round 5 of this build listed 27.

Stages
------

The stage databases equal signoff-14's (same first 20 hex digits of their
sha1) through the first tree stage: ``1_synth`` 14cd7b3d468c7e60db4b,
``2_floorplan`` 8dbd46967f12c89a4ce9, ``3_place`` e3a8d13466130ddd058a,
``4_1_cts`` 82961c20ad4f3ffd7855. They part in the tree stage's shift hold
session, whose detailed placement legalized to the same wire length
(4,945,552.3 um) and then mirrored 22,257 cells where signoff-14 mirrored
22,256 (DPL-0020). The inputs of that session are the same in both builds
and the thread count is the same, so ``optimize_mirroring`` is taken as not
repeatable here. It was not pinned.

The stage figures are the flow's own (func, setup at slow, hold at fast).
The ECO rows read the ECO's timing on its extraction after each route.

=================================  ========  =========  =========  =======  =====
Stage                              WNS (ns)  TNS (ns)   Hold (ns)  Markers  End
=================================  ========  =========  =========  =======  =====
Placement (after its repair)       -0.205    -1.640     -0.627              20:29
Tree stage (after the shift hold   -0.291    -5.496     -0.017              20:36
repair)
Global route repair (estimate)     -0.257    -0.631     -0.476              20:45
Detailed route                                                     2        21:31
ECO round 1, extraction before     -0.100    -0.334     -0.500
ECO round 1, after its route       -0.023    -0.025     +0.088     378      22:35
ECO round 2, after its route       -0.040    -0.061     +0.068     200      23:27
ECO round 3, after its route       +0.043    0.000      +0.123     250      00:15
ECO round 4, after its route       +0.084    0.000      +0.130     95       00:44
ECO round 5, after its route       +0.042    0.000      +0.119     51       01:07
Sign-off                           +0.042    0.000      +0.108     28       01:32
=================================  ========  =========  =========  =======  =====

Round 1 put in 313 hold buffers (286 of them on port nets, moved to their
pins), resized six SRAM clock advance buffers and put 49 delay cells on
shift-only pins; rounds 2 to 5 put in 57, 55, 37 and 7 hold buffers. Round 3
re-entered one advance buffer. Round 5 put delay cells on 27 APB request
registers. The global route repair ended 0.245 ns below signoff-14's at the
same stage (-0.012 ns), and the ECO closed it.


Routing markers
---------------

Every ECO round left markers in one spot over stripe bank 0 slice 0 (the
macro at x 10 to 695, y 408 to 628 um), 28 of which reached sign-off:

::

   fail rules/Short/Metal4: 22 ... VDD and net35351 at 284.640 411.600 um, ...
   fail rules/Short/Metal5: 3 ... net35351 and net37477 at 293.300 433.860 um, ...
   fail rules/Metal_Spacing/TopMetal1: 3 ... net28653 and peer_data[67] at 221.770 539.280 um, ...
   fail shorts: 6 shorts: VSS to net37480 on Via4 at 273.600 459.480 um, ...

The nets are peer_data port nets and the output nets of their hold buffers.
The peer_data pins lie on the south edge below that macro (x 80 to 380 um),
and their port buffers stand in the channel above it (y about 660 to 700 um),
so each such net crosses the macro. In signoff-14 the same pins fed the same
port buffers (``peer_data[94]`` to ``input9177`` at 103.68, 676.62 um in
both builds), but on the four ports read there (``peer_data[65]``, ``[75]``,
``[94]`` and ``[97]``) no hold buffer sat. With the port
budgets set on the extracted tree, round 1 put hold buffers on them and
moved each to its pin, so the wire across the macro became a new net, routed
again in every round. Most markers are Metal4 shorts with the macro's Metal4
supply pins (VSS! runs over the macro's whole height on Metal4). Each
round's antenna repair and second route brought markers back (round 5: 25
after its first route, 51 after the second).

A trial on round 3's output database routed the marker nets again with no
Metal4 guide over any macro (a global route adjustment of 0.99 over each
macro on Metal4): 92 markers after ten passes, against 95 for round 4 on
the same database, so that capacity alone is not the cause.

A second trial on the final database routed the seven signal nets of the
sign-off's markers again from new guides with 20 passes. Its first two
passes read 757 and 754 markers over the whole design, against 51 for the
ECO's route of the same database, and it was stopped there. Its setup
differed from the ECO's route (fillers in place, no antenna round), so it
says nothing of the cause.

Not tried: putting the hold delay of a port path after its port buffer, which
would leave the port net and its wire as routed, or placing these port
buffers next to their pins.


Sign-off
--------

``signoff run signoff/dce.toml -j 11 --record`` inside ``make signoff``
(01:13 to 01:32) ended with **SIGNOFF FAIL**: 21 passed; failed routing,
drc and lvs on the spot above, and slack, parasitics, power and ir only on
their pending rows, which no longer had anything to cover
("nothing fails under the pending row ...: remove the row").

=============================  ===============================================
Item                           Result
=============================  ===============================================
Setup, slow                    +0.042 ns in func and bist
                               (``u_src_ingress.read_pointer`` to
                               ``u_src_ingress.crc[15]``); shift +3.873 ns
Hold, fast                     +0.108 ns in func and bist, +0.110 ns in shift
                               (``peer_data[113]`` into the peer buffer)
Parasitics                     0 of 60,720 loaded nets without parasitics
Power                          262.6 mW (test=workload, func, typical)
Static IR drop                 1.188% on VDD, 1.228% on VSS (14.7 mV), an
                               estimate: the macros' power is the kit's
                               typical figure
Clock pin slew, port skew      71.4 ps; clk 0.383 ns, pclk 0.428 ns at slow
Routing                        22 Metal4 and 3 Metal5 shorts, 3 TopMetal1
                               spacings, 6 shorts (one spot)
DRC                            3 TM1.b at x 221.77 um (the TopMetal1
                               spacings above)
LVS                            2 shorts (VDD with VSS with ``net35351``;
                               ``peer_data[70]`` with ``peer_data[125]``)
Antenna, crossings, equiv,     pass
gatesim, bench, coverage,
mutants, electrical, sdc
=============================  ===============================================

Both ECO faults of signoff-14 are gone: the host port path that missed hold
by 0.014 ns has margin (the worst hold is +0.108 ns elsewhere), and no net
lacks parasitics, so power and IR ran. Hold and setup meet the margins of
specification section 13.6 (+0.05 and +0.02 ns).

The run's ``--record`` wrote this build's figures to runs/signoff.csv in
the clone; the main branch keeps signoff-12's record there, the release's.

The pending rows were then brought to this build (the slack, parasitics,
power and ir rows removed, rows for routing, drc and lvs added), and
``signoff run --only routing,drc,lvs,slack,parasitics,power,ir -j 4`` on the
same build with them gave routing, drc and lvs OPEN (every failing item on
its row) and slack, parasitics, power and ir PASS, with the verdict SIGNOFF
PARTIAL, since ``--only`` left the other checks out (01:35 to 01:54).


Own checks
----------

=========================  ===========================================
Check                      Result
=========================  ===========================================
floorplan                  CHECK PASS
scan                       SCAN SHIFT PASS
four-state                 FOUR STATE PASS (280 samples)
clock                      fail: clk 1.103 / 0.860 / 0.693 ns, pclk
                           0.623 / 0.406 / 0.277 ns at slow / typical /
                           fast; insertion 3.090 ns at slow (latest
                           ``u_reorder.u_slice2_ram.u_collar.signature[15]``,
                           earliest ``u_stripe_bank0.u_slice3_ram`` at
                           1.988 ns)
EM (check-em)              EM PASS
trunk                      CLOCK TRUNK PASS
margins                    MARGINS PASS (hold +0.108 ns against +0.05,
                           setup +0.042 ns against +0.02)
views                      IR PASS (1.484% on VDD, 1.534% on VSS at 1.25
                           times the peak, estimates), EM PASS
views-readback             READBACK PASS at every corner
views-compare              COMPARE PASS 6 figures within 10 ps
=========================  ===========================================

The clock tree is the tree builder's, as in signoff-14, and its skew grew
(clk 0.914 to 1.103 ns at slow). The earliest sink is an SRAM clock pin and
the latest a BIST collar register; insertion went from 2.991 to 3.090 ns.
Neither was read further in this build.


Probes
------

The kit's antenna deck counts a driver that only a higher metal joins as a
diode, so it passes gates that such a net charges before the driver is
joined. A stricter copy of the deck (the diode counted only once the net
reaches it, as the closing notes of the sign-off command give it) was run on
signoff-14's GDS (22 minutes, 3 threads). It flagged 10 gates over the ratio
of 200 (cumulative, without a diode), 5 of them over 220:

===========================================  ============================  ========
Gate                                         Nearest pin of the net        Ratio
===========================================  ============================  ========
``u_reorder.u_slice2_ram`` macro             ``B_ADDR[2]``                 238.8
``u_stripe_bank1.u_slice2_ram`` macro        ``A_ADDR[6]``                 238.0
``u_stripe_bank0.u_slice0_ram`` macro        ``A_ADDR[2]``                 230.9
``u_bitmap.g_macro[0]`` macro                ``A_ADDR[2]``, ``A_ADDR[3]``  227.0
``u_stripe_bank1.u_slice2_ram`` macro        ``A_ADDR[2]``                 223.8
``u_reorder.u_slice2_ram`` macro             ``B_ADDR[5]``                 216.7
``u_reorder.u_slice0_ram`` macro             ``B_DIN[19]``                 210.9
``u_bitmap.g_macro[0]`` macro                ``A_ADDR[6]``                 209.5
``hold35085`` (``sg13g2_dlygate4sd3_1``)     ``host_data[126]``            202.1
``u_stripe_bank1.u_slice2_ram`` macro        ``A_ADDR[3]``                 200.5
===========================================  ============================  ========

Nine of the gates lie inside the SRAMs, 45 to 54 um from the macro's pins
(10 um for ``B_DIN[19]``), and the pin is given by distance, so the gate can
belong to either of two neighbouring pins. The flow's antenna repair and
the sign-off's antenna check read the macros' own antenna figures and pass
these nets. The deck was not run on this build's GDS.

Survivor proofs
---------------

The sign-off's mutant draw leaves 16, 27 and 97 alive. ``make test-formal``
(tests/formal) now proves each one to change no output, and each proof
fails on an observable mutant. It ran in 2 min 46 s on this machine, and
in CI.

Not run
-------

The strict antenna deck on this build's GDS, dynamic IR drop, the extra DRC
decks of the sign-off command, and ``signoff run --release``, which cannot
pass while checks fail. No second build of the same commit was made.

