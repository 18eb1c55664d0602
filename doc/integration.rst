===============================================================================
Troutdale-DCE Integration
===============================================================================

Troutdale-DCE is delivered as one hard block named ``dce`` in IHP SG13G2, a
2906.4 x 1946.7 um rectangle with fourteen SRAM macros, clocked at 125 MHz
from the chip's core clock root and programmed over APB at 50 MHz. This
document gives what the chip integrator needs to place, supply, clock, time
and test the block. The functions, ports and registers are specified in
"Troutdale-DCE Specification" and "Troutdale-DCE Interface".

Every figure here comes from the release build of the frozen RTL and its
sign-off run, signoff-12, and from the project's own checks on the same
database. signoff-12 ended with SIGNOFF PASS; the project's own clock check
fails on skew, and that and the other open items are listed in section 9. The tables marked as
generated are written by ``make integration-tables`` from the reports named
in section 1, each marker naming the run that made the table, so they are
refreshed from a new build without editing the text.

The main figures of the block are listed below.

=========================  ====================================================
Figure                     Value
=========================  ====================================================
Die                        2906.4 x 1946.7 um, class BLOCK, origin at 0, 0
Supply                     1.2 V, five VDD and five VSS taps on TopMetal2
Power at the peak          261.6 mW, 184.5 mW of it in the macros
                           (signoff-12)
Clocks                     ``clk`` 8.0 ns, ``pclk`` 20.0 ns asynchronous,
                           ``clk`` 40.0 ns in scan shift
Scan                       8 chains of 1,068 flops (signoff-12)
Memory BIST                March C- on all macros, 41 us at 125 MHz
=========================  ====================================================


1 Hand-off views
===============================================================================

1.1 Files
---------

``make views`` writes the hand-off views into ``build/handoff``, from the
final database of the flow and from the sign-off folder, as listed below.
The sign-off folder and the run name are the make variables
``HANDOFF_SIGNOFF`` and ``HANDOFF_RUN``. Liberty and SPEF are written in one
session per corner, because with several corners loaded every timing model
gets the slow clock-to-output.

=============================  ================================================
File                           Content
=============================  ================================================
``dce.gds``                    layout of the final database
``dce.lef``                    abstract: pins, supply taps, obstructions
``dce.v``                      netlist without physical cells (fill, decap,
                               tap), for simulation and timing
``dce_physical.v``             netlist with every cell and its supply pins,
                               for LVS at the chip
``dce_slow.lib``,              timing models of the func mode, one corner each
``dce_typ.lib``,               (slow 1.08 V 125 C, typical 1.2 V 25 C, fast
``dce_fast.lib``               1.32 V -40 C)
``dce_slow.spef`` and so on    extracted parasitics of each corner
``sdc/dce_func.sdc`` and so    constraints of each mode as read on the final
on                             database, standing alone
``sdc/func.sdc`` and so on,    constraints of each mode as written, which call
``sdc/common.tcl``             the sign-off command's clock arrival procedures
``ir_report.txt``              static IR drop and tap currents at 1.25 times
                               the peak power
``em_report.txt``              supply EM at 1.25 times the peak current, and
                               the clock trunk widths
=============================  ================================================

``make views`` fails when the IR or EM report does not pass, after writing
every view, so that the integrator gets the figures of a miss too.

1.3 Sources of the figures
--------------------------

The generated tables are taken from the files listed below. For signoff-12
the sign-off folder is ``build/signoff/dce`` of that run, and the own checks
ran on its database.

=============================  ================================================
Table                          Source
=============================  ================================================
Pins, clock slew               ``make views-readback`` logs
Taps, IR drop                  ``ir_report.txt``, from sign-off's IR solve
Electromigration               ``em_report.txt``, from the same solve and
                               ``make check-trunk``'s script
Insertion delay and skew       ``make check-clock`` logs
Scan chains                    ``make check-scan`` log
Netlist BIST                   ``make check-bist-netlist`` logs
Crossings                      sign-off's report, crossing check
=============================  ================================================

1.2 Read-back
-------------

``make views-readback`` reads each view into its consumer and fails on any
error. The abstract and the three Liberty files are read into OpenROAD, which
checks that every signal pin touches an edge below TopMetal2, that each
supply has five taps on TopMetal2, that every routing layer is obstructed,
and that each Liberty cell has exactly the abstract's signal pins. The
netlist ``dce.v`` is compiled by Icarus with the kit's cell and macro models.
``dce.v`` with the SPEF of each corner and ``sdc/dce_func.sdc`` are read into
OpenSTA, every driven net must carry parasitics, and the worst func setup and
hold slack of each corner are reported. The physical netlist is not
simulated, because the kit's cell models have no supply pins.

OpenSTA reads the Liberty files that sign-off reads. The standard cells come
from the flow platform (revision 0.1.3), not from the kit's later revision,
and both SRAMs from the kit. Sign-off reads the single-port SRAM from a copy
of the platform's file in which the ``max_capacitance`` of ``A_DOUT``,
written in farads there, is put back to the kit's 0.064 pF. That copy is
identical to the kit's file, so the read-back needs no copy of its own.

``make views-compare`` times the views in the same way and compares the
worst func setup and hold slack of each corner with those of a sign-off run
(make variable ``VIEWS_COMPARE_SIGNOFF``, by default ``HANDOFF_SIGNOFF``). It
fails when a figure differs from sign-off's by more than 10 ps, when a figure
cannot be read, or when a Liberty file read back is not one that sign-off
read. On the views handed off with signoff-12 it fails at three of the six
figures, for the reasons given in section 9, and it passes on views written
from the same database by the present flow.


2 Outline and pins
===============================================================================

2.1 Pin map
-----------

The pins by edge, as read back from the abstract, are listed below. West
carries no pin.

.. generated table pins, run signoff-12

=====  ====  =================  =====================================================================
Edge   Pins  Layers             Port groups
=====  ====  =================  =====================================================================
north  181   Metal2, TopMetal1  ``clk`` ``host_`` ``rst_``
south  556   Metal2             ``peer_`` ``rreq_`` ``spw_`` ``src_`` ``sreq_``
east   108   Metal3             ``apb_`` ``bist_`` ``pclk`` ``presetn`` ``scan_`` ``stat_`` ``test_``
=====  ====  =================  =====================================================================

2.2 Routing above the block
---------------------------

The abstract obstructs every routing layer from Metal1 to TopMetal2 over the
whole outline, so no chip signal may cross the block. Inside, signals route
on Metal2 to TopMetal1, and TopMetal2 carries only the block's own supply
straps. The chip grid connects to the block only at the ten taps of section
3.2, each a 30 x 30 um TopMetal2 square at the die edge.


3 Power
===============================================================================

3.1 Basis
---------

The reports rest on sign-off's power of the peak workload: the workload run
of the testbench, in its window of every source sector failing while host
writes stream at one beat per cycle (38,175 to 77,148 ns), with every macro
brought to full activity on top. A two-port macro is given a read and a
write every cycle (9.79 mW), and a bitmap macro a write every cycle
(10.0 mW). The macros' power is the kit's typical figure, so the power, the
IR drop and the EM figures are estimates. The block draws 261.6 mW at the
peak in signoff-12, 218.3 mA on each rail, and the reports scale every
current by 1.25.

Static IR drop is linear in current, so the specification's limit of 2% per
rail at 1.25 times the peak is 1.6% at the peak.

3.2 Supply taps
---------------

Each tap's current is the current leaving it in sign-off's own solve of the
grid, with the chip grid taken as ideal at the taps. The sum of the five
taps of each rail matches the rail's supply current within 0.1%. The taps,
with their centres and currents at 1.25 times the peak, are listed below.

.. generated table taps, run signoff-12

====  ===  =====  ======  ======  ======================  =============
Rail  Tap  Edge   x (um)  y (um)  Current at 1.25 x (mA)  Share of rail
====  ===  =====  ======  ======  ======================  =============
VDD   0    south  968.8   15.0    59.74                   21.9%
VDD   1    south  1937.6  15.0    57.73                   21.2%
VDD   2    north  484.4   1931.7  55.01                   20.2%
VDD   3    north  1453.2  1931.7  57.01                   20.9%
VDD   4    north  2422.0  1931.7  43.06                   15.8%
VSS   0    south  484.4   15.0    47.30                   17.3%
VSS   1    south  1453.2  15.0    46.09                   16.9%
VSS   2    south  2422.0  15.0    46.18                   16.9%
VSS   3    north  968.8   1931.7  77.64                   28.4%
VSS   4    north  1937.6  1931.7  55.31                   20.3%
====  ===  =====  ======  ======  ======================  =============

3.3 IR drop
-----------

The worst static drop of each rail at 1.25 times the peak is listed below,
with the share of the 2% limit that the block uses. The drop of the chip
grid up to the taps adds to the block's own, so the chip must keep its drop
at the taps within the rest of the limit: on signoff-12 about 23% of it
on each rail.

.. generated table ir-drop, run signoff-12

====  ======================  =========  ========  =================  ==================  ======
Rail  Current at 1.25 x (mA)  Drop (mV)  Drop (%)  Share of 2% limit  Worst node (um)     Result
====  ======================  =========  ========  =================  ==================  ======
VDD   272.9                   18.50      1.542     77.1%              (538.08, 733.32)    within
VSS   272.9                   18.39      1.533     76.6%              (352.825, 1130.48)  within
====  ======================  =========  ========  =================  ==================  ======

3.4 Electromigration
--------------------

Each supply wire and via is held at 1.25 times the peak current to 60% of
the technology LEF's DC current density, for 15 years at a 125 C junction.
Clock trunks above the leaf buffers are held to twice the minimum width of
their layer instead. The worst ratio of current to limit on each layer is
listed below.

.. generated table em, run signoff-12

============  ===================  ===================  ======
Layer         VDD current / limit  VSS current / limit  Result
============  ===================  ===================  ======
Metal1        0.626                0.641                within
Via1          0.121                0.116                within
Via2          0.121                0.116                within
Via3          0.121                0.116                within
Metal4        0.168                0.220                within
Via4          0.151                0.116                within
Metal5        0.767                0.548                within
TopVia1       0.200                0.133                within
TopMetal1     0.474                0.395                within
TopVia2       0.122                0.149                within
TopMetal2     0.147                0.155                within
Clock trunks  1167 of 1167 nets    at 2 x width         within
============  ===================  ===================  ======

On signoff-12 every supply layer and via layer is within its limit; the
worst is Metal5 on VDD at 0.767 of it. Every clock trunk net is routed at
its rule's width.


4 Clocks
===============================================================================

4.1 Clock pins
--------------

``clk`` is on TopMetal1 at the centre of the north edge and ``pclk`` on
Metal3 in the upper half of the east edge. Both are taken as driven by an
``sg13g2_buf_4`` (``set_driving_cell`` in the constraints), which gives the
slew at ``clk`` listed below. The integrator's clock must arrive no slower.

.. generated table slew, run signoff-12

======  ====================
Corner  Slew at ``clk`` (ns)
======  ====================
slow    0.098
typ     0.062
fast    0.043
======  ====================

4.2 Insertion delay and skew
----------------------------

Insertion delay is measured from the clock pin to every register and macro
clock pin, with propagated clocks and the extracted parasitics of each
corner (``make check-clock``). The specification's limits are 3.0 ns of
insertion at the slow corner and 0.6 ns of skew at every corner. The figures
are listed below, and the chip balances its tree against them.

.. generated table clock, run signoff-12

=======  =====  =====  ==============  ==============  =========  ======
Corner   Clock  Sinks  Registers (ns)  Macros (ns)     Skew (ns)  Result
=======  =====  =====  ==============  ==============  =========  ======
slow     clk    8481   1.869 to 2.761  1.533 to 2.414  1.228      fail
slow     pclk   89     0.974 to 1.679  -               0.705      fail
typical  clk    8481   1.217 to 1.791  1.008 to 1.581  0.783      fail
typical  pclk   89     0.610 to 1.071  -               0.461      pass
fast     clk    8481   0.825 to 1.300  0.708 to 1.117  0.592      pass
fast     pclk   89     0.402 to 0.720  -               0.318      pass
=======  =====  =====  ==============  ==============  =========  ======

The SRAM clocks are early by design. Each macro's clock pins are taken from
the tree one buffer level, about 0.3 ns, ahead of the leaves of its capture
flops (nets ``clock_advance_*``), so the macro columns of the table start
earlier than the registers. The skew in the table counts that advance.
The advance does not hold at every macro after routing, so the last ECO
round enters the advance buffer of each macro whose read paths come within
0.1 ns of a setup miss at the clock input of the gate above its capture
flops. On signoff-12 that took four macros (bitmap macro 0, reorder slices
0, 2 and 3); bitmap macro 0's clock pins are the earliest of the table, and
every SRAM read path meets setup at sign-off.


5 Port budgets
===============================================================================

The outside delays that the chip must meet at each port are listed below by
mode. They count from the mean clock arrival at the block's registers, so
the chip times them from its own clock root plus the insertion delay of
section 4.2. Every input is taken as driven by an ``sg13g2_buf_4`` and every
port as loaded with 10 fF.

==========================  =======  ========================  ========================
Ports                       Clock    func and bist (outside)   shift (outside)
==========================  =======  ========================  ========================
``src_``, ``peer_``,        clk      4.0 ns                    10.0 ns
``spw_``, ``sreq_``,
``rreq_``
``host_``                   clk      3.2 ns                    10.0 ns
``stat_``                   clk      3.6 ns                    10.0 ns
``scan_in``, ``scan_out``   clk      4.0 ns                    10.0 ns
``test_se``                 clk      static (0)                10.0 ns
``apb_``                    pclk     9.0 ns                    10.0 ns against clk
``rst_n``, ``presetn``      none     at most 8.0 ns to the     at most 8.0 ns
                                     synchronizer
``bist_mode``               none     static (0 func, 1 bist)   at most 8.0 ns
``test_mode``               none     static                    static (1)
==========================  =======  ========================  ========================

The clock periods are 8.0 ns for ``clk`` and 20.0 ns for ``pclk`` in func
and bist, and 40.0 ns for ``clk`` in shift, which also clocks the APB domain.
Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns, with 5% on-chip
variation on cell and net delays.


6 Resets
===============================================================================

The block has two resets, which can be asserted alone and in any order.

=============  ===============================================================
Reset          Effect when asserted alone
=============  ===============================================================
``rst_n``      Asynchronous assertion, release two ``clk`` edges after it
               rises. Every stream ready and request valid and ``spw_valid``
               are 0, and an APB access completes at once with
               ``apb_slverr`` and read data 0. The clone is aborted and every
               register returns to its reset value. The bitmap keeps its
               contents.
``presetn``    Asynchronous assertion, release two ``pclk`` cycles after it
               rises. The clone goes on and ``apb_ready`` is 0. An access
               that the core half had taken is made at most once, and
               ``apb_ready`` stays low for at least 4 ``pclk`` edges after
               ``presetn`` rises.
=============  ===============================================================

After ``rst_n`` rises the stream readies and request ports rise at the third
``clk`` edge, and a transfer held by its producer is accepted once at the
first edge with its ready at 1. An APB access started in the first ``pclk``
cycle after ``rst_n`` rises still sees the core in reset and completes with
``apb_slverr`` without being made, so firmware repeats it. An APB access
started in the first ``pclk`` cycle after ``presetn`` rises is held by wait
states and then made once.


7 Test access
===============================================================================

7.1 Test pins
-------------

The test pins are on the east edge, as listed below.

=================  ===========================================================
Pin                Use
=================  ===========================================================
``test_mode``      1 in scan: the APB domain is clocked from ``clk`` and the
                   reset synchronizers are bypassed, so the tester drives
                   both resets. The macros are disabled and their capture
                   flops take the write data, so no unknown value reaches a
                   chain.
``test_se``        scan shift enable, also the test enable of every clock gate
``scan_in[7:0]``   chain inputs, at 25 MHz
``scan_out[7:0]``  chain outputs
``bist_mode``      BIST request, synchronized into the core, 0 in service
=================  ===========================================================

7.2 Scan chains
---------------

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths below
are those traced in the final netlist by ``make check-scan``, which shifted
a pattern through every chain with no wrong bit.

.. generated table chains, run signoff-12

=====  ==============  ===============  =====
Chain  Input           Output           Flops
=====  ==============  ===============  =====
0      ``scan_in[0]``  ``scan_out[0]``  1068
1      ``scan_in[1]``  ``scan_out[1]``  1068
2      ``scan_in[2]``  ``scan_out[2]``  1068
3      ``scan_in[3]``  ``scan_out[3]``  1068
4      ``scan_in[4]``  ``scan_out[4]``  1068
5      ``scan_in[5]``  ``scan_out[5]``  1068
6      ``scan_in[6]``  ``scan_out[6]``  1068
7      ``scan_in[7]``  ``scan_out[7]``  1068
=====  ==============  ===============  =====

7.3 Memory BIST
---------------

BIST is run from APB as follows:

1. Set ``bist_mode`` to 1 and wait until STATUS.BIST_READY (bit 2) reads 1.
   The engine first answers its outstanding requests and drains.
2. Write CTRL with BIST_START (bit 3) at 1.
3. Poll BIST_STATUS until DONE (bit 0) is 1, 5,132 core cycles (41 us)
   after the start, or wait for ``stat_bist_done``.
4. Read FAIL (bit 1) and the fail bit of each macro (bits 29 to 16), or
   ``stat_bist_fail``, and the signatures at BIST_SIG.
5. Set ``bist_mode`` to 0, clear the bitmap with BITMAP_CLEAR and restart the
   clone from its first window.

``make check-bist-netlist`` runs this sequence on the final netlist in Icarus
with one fault planted in a stripe macro and one in a bitmap macro. Each run
must flag exactly its macro and give it a signature other than the fault-free
constant (0x3D3C2E73, or 0x520752071446069D for a bitmap macro). The runs are
listed below. The fault-free BIST run on the final netlist is sign-off's
``test=bist`` gate-level run.

.. generated table bist, run signoff-12

=======================================  ==========================  ===========  =============  ==================  =======================  ======
Macro with the fault                     Fault                       BIST_STATUS  Fail bit       Signature           Start to DONE read (ns)  Result
=======================================  ==========================  ===========  =============  ==================  =======================  ======
``u_stripe_bank1.u_slice1_ram.u_macro``  stuck, word 300, bit 17     0x0020000B   21 (macro 5)   0x25E15B47          41300                    pass
``u_bitmap.g_macro[1].u_sram.u_macro``   coupling, word 400, bit 63  0x2000000B   29 (macro 13)  0xBFB1896AACA50695  41300                    pass
=======================================  ==========================  ===========  =============  ==================  =======================  ======

8 Clock domain crossings
===============================================================================

The crossings found by sign-off's crossing check on signoff-12, and their
schemes, are listed below. The check found no unlisted crossing and no
register without a clock in any mode.

.. generated table crossings, run signoff-12

============  ==========================  =========  ======
Scheme        From (first of the entry)   Crossings  Result
============  ==========================  =========  ======
synchroniser  ``u_apb_bridge.req``        4          pass
qualified     ``u_apb_bridge.req_write``  78         pass
synchroniser  ``bist_mode``               1          pass
reset         ``rst_n``                   4          pass
other         ``rst_n``                   2260       pass
============  ==========================  =========  ======

The APB bridge is the only crossing between clocks, a four-phase handshake
whose request and acknowledge pass through two-flop synchronizers, with the
held address, data and response sampled only after the synchronized level.
Its paths are bounded to 8.0 ns without clock latency, and their hold checks
are false paths.


9 Open items and estimates
===============================================================================

signoff-12 ended with SIGNOFF PASS: setup +0.050 ns at slow, hold +0.037 ns
at fast, no routing, DRC, LVS or antenna error (runs/signoff-12.rst). The
hand-off views are those of this database. ``signoff run --release`` on it, with the
lock compared, also ended with SIGNOFF PASS (release 1.0, commit
``a7afb76``).

Open: the project's own clock check fails on skew, clk 1.228 ns at slow and
0.783 ns at typical (0.592 ns at fast passes) and pclk 0.705 ns at slow,
against 0.6 ns; insertion passes (2.761 ns at slow). The chip balances its
tree against the arrivals of section 4.2, not against a single figure.

The views of signoff-12 do not time as sign-off does. ``make
views-compare`` on them gives the worst func slacks listed below, against
those of the signoff-12 sign-off run.

======  =====  =============  ==========  ===============  ==============
Corner  Check  Sign-off (ns)  Views (ns)  Difference (ps)  Rewritten (ns)
======  =====  =============  ==========  ===============  ==============
slow    setup  0.0503         0.0345      -15.8 (fail)     0.0503
slow    hold   0.1055         0.1045      -1.0             0.1055
typ     setup  1.5353         1.5497      +14.4 (fail)     1.5344
typ     hold   0.0738         0.0738      0.0              0.0738
fast    setup  2.2960         2.3341      +38.1 (fail)     2.2978
fast    hold   0.0374         0.0299      -7.5             0.0374
======  =====  =============  ==========  ===============  ==============

The read-back was compared with sign-off one input at a time. The netlist,
the Liberty files, the operating conditions, the delay calculator, the
analysis settings (on-chip variation, pessimism removal, recovery, removal
and clock gating checks) and the port drivers are the same in both, and the
clock slew at ``clk`` is 0.116 ns at slow in both. With sign-off's own SPEF
and its constraints as read (``effective.sdc``) in place of the views', the
read-back gives all six of sign-off's figures to the 0.1 ps shown. The SPEF
and the constraints of the views account for the whole difference.

* Parasitics. Sign-off extracts once and times slow and fast with every
  capacitance 12% up and down and the resistance as extracted. The views'
  slow and fast SPEF scale resistance and capacitance alike, by 1.11 and
  0.89. The typical SPEF is the same in both. With the views' SPEF, the slow
  setup path (``u_table.head[0]`` to the enable of
  ``u_peer_ingress.u_delay0_gate``) loses 15.8 ps, the fast hold path (into
  ``A_DIN[59]`` of bitmap macro 1) loses 7.5 ps, and the fast setup path
  gains about 9 ps.
* Port budgets. ``dce_func.sdc`` is written once, at slow, so every ``clk``
  port budget counts from one register (``u_release.g_fifo[3].data_q[85]``).
  Sign-off reads the constraints at each corner and counts from the register
  nearest the mean clock arrival there (``u_apb_bridge.bus_write`` at slow,
  ``u_release.g_fifo[0].data_q[71]`` at typical,
  ``u_release.seq_target[2]`` at fast). On the worst input path, from
  ``spw_ready`` to the enable of ``u_spare_arb.u_data_gate``, the views give
  14.4 ps more setup slack than sign-off at typical and 29.1 ps more at fast.

flow/finish_views.tcl now scales only the capacitance, as sign-off does,
and writes each mode's constraints with all three corners loaded, so that
each port budget holds at every corner. Views written so from signoff-12's
final database (the last column) agree with sign-off within 1.8 ps at every
corner, and ``make views-compare`` passes on them. The views handed off with
signoff-12 itself were written before that change: timed from them, the
block is up to 15.8 ps pessimistic in setup at slow and 7.5 ps in hold at
fast, and up to 38.1 ps optimistic in setup at fast, which has 2.296 ns of
slack.

The kit's own standard-cell Liberty (revision 0.1.4) is a later revision
than the flow platform's (0.1.3), with cells about 2% slower. The block was
implemented and signed off with 0.1.3. The views cannot carry the
difference, because the cell delays come from whichever Liberty the
integrator reads with the netlist, and the timing models were written with
0.1.3. The block's worst slacks with each revision are listed below, from
OpenSTA sessions on the signoff-12 netlist with sign-off's SPEF and
constraints as read, in which only the standard-cell Liberty was changed.
The input rows are the worst paths from an input port.

======  ===========  ==========  ==========  ===========
Corner  Check        0.1.3 (ns)  0.1.4 (ns)  Change (ns)
======  ===========  ==========  ==========  ===========
slow    setup        0.050       -0.120      -0.170
slow    hold         0.106       0.068       -0.037
slow    input setup  0.178       0.092       -0.086
slow    input hold   0.315       0.242       -0.073
typ     setup        1.535       1.469       -0.066
typ     hold         0.074       0.045       -0.029
typ     input setup  1.535       1.469       -0.066
typ     input hold   0.168       0.108       -0.060
fast    setup        2.296       2.247       -0.049
fast    hold         0.037       0.014       -0.023
fast    input setup  2.296       2.247       -0.049
fast    input hold   0.089       0.043       -0.046
======  ===========  ==========  ==========  ===========

The block must be timed with the 0.1.3 cells. A chip that signs off with
0.1.4 cells throughout sees the block's worst internal path, from
``u_table.head[0]`` to the enable of ``u_peer_ingress.u_delay0_gate``, fail
by 0.120 ns at slow, and must keep that margin on ``clk`` at slow. Hold
stays positive at every corner, and every input path keeps positive slack
against the budgets of section 5. The -0.140 ns that the read-back gave on
signoff-12 with the kit's cells is the 0.170 ns loss of the later revision
together with the 0.020 ns of the views' slow SPEF.

The following were not run: dynamic IR drop, EM of signal and clock nets by
current, timing models of the bist and shift modes (the Liberty files model
func alone), and a chip-level LVS with the physical netlist. The power, IR and
EM figures are estimates, because the macros' power is the kit's typical
figure and not a characterization at the slow corner.
