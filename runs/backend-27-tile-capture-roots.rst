backend-27: capture roots, early enable roots and a trim on the routes (trial)
===============================================================================

The tile tree of specification section 12 (``CTS_TILE_TREE=1``, off by
default) passed the skew limit in backend-26 with 0.051 ns to spare at slow,
but ended the global route repair at -0.535 ns of setup, against -0.012 ns
for signoff-14's tree at the same stage. This trial took the three steps
named at the end of backend-26, on the same placement of ``b528605`` (made at
4 threads), with the tree stage and the global route stage at 3 threads, in
a clone of the working tree. The default flow is unchanged.

Versions
--------

Four versions of flow/cts_top_tree.tcl, flow/cts_tile_balance.tcl and
flow/route_repair.tcl ran, each built on the one before it, starting from v5
of backend-26:

====  =========================================================================
v7    the capture gate of each SRAM is not copied, so all its capture flops
      hang on one root, which the SRAM buffer follows (design review C4);
      roots that launch a failing gate enable are clocked up to 0.2 ns early
      (C7, derived below); the global route repair trims the pads once on
      its first full route, one pad a root at most, by single greedy moves
v8    as v7, with each SRAM set against every register of its capture gate
      rather than the few flops nearest its read data, and following its
      capture root only within 200 um of its clock pins, else clocked from
      the tap nearest those pins
v9    v8's tree stage; the trim takes pads off the latest roots in turn, up
      to 60, and keeps the count with the narrowest skew
v10   as v9, with SRAMs following their capture root within 300 um of their
      clock pins instead of 200 um
====  =========================================================================

Figures
-------

Skew is ``make check-clock`` for clk at slow / typical / fast, on the tree
stage's placement estimate and with ``CLOCK_PARASITICS=global_route`` after
the global route repair. Insertion is the latest register at slow on the
global routes. WNS, TNS and hold are the flow's own figures at the end of
each stage. The figures of v5 are those of backend-26.

=======  =======================  ===================  ========================  ===================  ===================  =========
Version  Tree stage WNS / TNS /   clk skew, tree       Global route repair       clk skew, global     pclk skew, global    Insertion
         hold (ns)                stage                WNS / TNS / hold (ns)     route                route
=======  =======================  ===================  ========================  ===================  ===================  =========
v5       -0.864 / -13.6 / +0.027  0.696 (fail) /       -0.535 / -11.9 / -0.188   0.549 / 0.361 /      0.130 / 0.080 /      2.246
                                  0.516 / 0.456                                  0.257                0.059
v7       -0.265 / -2.67 / +0.037  0.711 (fail) /       stopped (EST-0104),       not run              not run              not run
                                  0.540 / 0.437        -0.511 / -6.27 before
                                                       its second pass
v8       -0.616 / -2.27 / +0.038  0.711 (fail) /       -0.065 / -0.181 / -0.114  0.566 / 0.365 /      0.132 / 0.080 /      2.341
                                  0.521 / 0.432                                  0.252                0.060
v9       as v8                    as v8                -0.069 / -0.181 / -0.111  0.511 / 0.334 /      0.131 / 0.080 /      2.287
                                                                                 0.233                0.059
v10      -0.112 / -0.62 / +0.038  0.678 (fail) /       -0.065 / -0.172 / -0.122  0.521 / 0.341 /      0.132 / 0.081 /      2.296
                                  0.493 / 0.406                                  0.236                0.060
=======  =======================  ===================  ========================  ===================  ===================  =========

The tree stage's skew at slow fails on the placement estimate in every
version, as it did in backend-24 and backend-26. That estimate uses the
platform's clock wire resistance, and the limit is judged on the global
routes.

v9 passes the skew limit at every corner for both clocks, with 0.089 ns to
spare at slow against 0.051 ns for v5, and ends the global route repair at
-0.069 ns, 0.057 ns from the -0.012 ns of signoff-14's tree at that stage.
It meets both aims of this trial on the global routes and is the version
kept. v10 changed the clocking of one SRAM (stripe bank 0, slice 0) and
moved every figure by 0.01 ns or less. The hold misses at the end of v8 to
v10 (-0.111 to -0.122 ns) lie at SRAM data and address inputs, which the ECO
repairs on extracted parasitics, as in the release flow.

Causes
------

**SRAM read paths (C4).** Each SRAM wrapper clocks its capture flops through
a gate of its own (``u_capture_gate``), 32 or 64 flops spread along the
macro's edge over up to nine tiles. In v5 that gate was copied into every
tile holding at least 8 of them, and the SRAM followed the largest copy. In
v7 the gate is never copied. Its one root stands at the centre of its
middle buffers, and the SRAM buffer beside it. That took the tree stage
from -0.864 to -0.265 ns and left bitmap macro 0 as the worst path, because
its capture flops lie far from its clock pins:

::

   2.277 ^ clock_advance_32786/X (sg13g2_buf_8)
   2.446 ^ u_bitmap.g_macro[0].u_sram.u_macro/A_CLK      slew 0.460
   ...
  10.390 ^ u_bitmap.g_macro[0].u_sram.rd_data[55]$_DFF_P_/CLK
  -0.265   slack (VIOLATED)

The buffer beside the gate drove 0.194 pF to the clock pins, about 0.9 mm
away, and the SRAM was set against the 5 flops nearest its read data rather
than ``rd_data[55]`` and the other 58. v8 sets every SRAM against all
registers of its capture gate, and clocks an SRAM whose capture root stands
more than 200 um from its clock pins from the tap nearest those pins. Four
SRAMs (bitmap macro 0 and slices 0, 2 and 3 of stripe bank 0) are clocked
that way, and the other ten follow their capture root. The read paths of
bitmap macro 0 then ended at -0.065 ns on the global routes, the worst
endpoint of v8. Below their common point (``clock_top_4_13``) they have
0.74 ns of clock path to the macro and 0.93 ns to the capture flop, and the
flop's setup time reads 0.468 ns behind an ``sg13g2_o21ai_1`` of the
X-bounding mux at 0.49 ns of slew.

**Gate enables (C7).** A gate copy is clocked at its root, about 0.45 ns at
slow before its registers (the gate and two local levels). On the tree
stage of v7, five roots launched the failing enables (``clock_root_28``,
``_30``, ``_60``, ``_61`` and ``_62``), among them the root of
``u_table.head[0]``, which also launches the CRC paths into
``u_peer_ingress.crc`` that failed by up to 0.477 ns in v5. With these
roots 0.2 ns early, the enables of ``u_peer_ingress.u_delay0_gate`` ended
v8's global route repair at +0.001 ns (v5: -0.535 ns) and the CRC paths at
-0.001 ns (v5: -0.477 ns).

The limit for an early root at slow is derived in the terms of
specification section 12.2. Every register root is padded to the target T
within the pad tolerance of 0.06 ns, and its registers spread over up to
0.14 ns about its mean. Each SRAM's clock pins lie 0.3 ns before its capture
flops' mean, less the pad tolerance, so at T - 0.36 ns at the earliest. When
the spread is one-sided, the latest register lies at
T + 0.06 + 0.14 = T + 0.20 ns, and a root clocked E early has its earliest
register at T - E - 0.20 ns. The skew limit then requires
T + 0.20 - (T - E - 0.20) <= 0.6 ns, so E <= 0.2 ns. With the even spread
of section 12.2 (0.07 ns either side of the mean), the early root also
stays after the earliest SRAM pin while E <= 0.36 - 0.06 - 0.07 = 0.23 ns,
and then it does not set the skew at all. The limit is therefore 0.2 ns.

Each root that launches a failing enable is clocked early by half the
difference between the worst setup slack of the paths into its registers
and out of them, at most 0.2 ns. On the tree stage, before its repair, all
five took 0.2 ns (launch -2.4 to -4.7 ns, capture -0.1 to -1.4 ns). Every
path into those registers loses E at setup, and every path out of them
loses E at hold, about 0.09 ns at fast by the tree's ratio of fast to slow
delay. On v8's global routes the earliest register of an early root
(2.319 ns on the flow's estimate) stayed 0.145 ns after the earliest SRAM
pin, so the early roots did not set the skew. On v9's global routes the
paths out of the five early roots kept +0.065 ns or more of hold (the
flow's view of slow and fast together), and the paths into them +0.007 ns
or more of setup.

**Trim on the global routes.** The first trim, inside the global route
repair of v7, stopped the next repair with EST-0104 (inconsistent
parasitics state), both when the changed nets were routed incrementally and
when the whole design was routed again. The tree stage estimates its
parasitics from placement after its own edits. Once the repair session did
the same after the trim, ``repair_design`` ran (checked in a session of its
own on v7's first global route, then in v8 to v10). In v8 the greedy trim
moved three pads and stopped, because it took a pad off the latest root
only for a gain of 5 ps and the latest roots lay closer together than that.

v9 takes pads off the latest register roots in turn, evaluates the skew
over all clk sinks after each, and keeps the count with the narrowest one.
On v8's first full route it took a pad off each of the 58 roots whose
latest register lay above 2.709 ns, and the flow's own figure for the skew
went from 0.601 to 0.540 ns. The later passes repaired setup to the figure
of v8 (-0.069 against -0.065 ns), and ``make check-clock`` read 0.511 ns at
slow against 0.566 ns. An SRAM moves only with the root it follows, so the
trim keeps every advance as the tree stage set it, and an early root keeps
its pads.

**Spread of the roots on the routes.** The tree stage fits every root to
within 0.06 ns on its own global route, with offsets from the placement
estimate. On the global routes at the end of v8 the register roots spread
from 2.41 to 2.76 ns on the flow's estimate (late derate included). The
latest are gate copies with few registers and 4 to 6 pads
(``u_peer_ingress.u_delay1_gate.u_cell_tile42``, 7 registers and 4 pads,
``u_src_ingress.u_stage_gate.u_cell_tile75``, 1 register and 6 pads). The
earliest sinks are the SRAM clock pins by design (2.17 to 2.40 ns), so the
margin at slow is set by how far the latest roots drift.

**Tree stage of v8.** The worst path at the tree stage (-0.616 ns) ran from
``u_table.head[2]`` through a chain of 32 ``sg13g2_buf_1`` (``rebuffer*``)
to ``u_spare_arb.order_count[1]``, left by the tree stage's repair. The
global route repair recovered it (``u_spare_arb.order_count[0]`` at
+0.026 ns at its end), and it did not appear in v10's tree stage
(-0.112 ns).

Not run
-------

Detailed routing, the ECO rounds and sign-off of every version were not
run, nor the global route repair of v7 to its end. Shift mode, the trunk
rule (``make check-trunk``) and EM on the new pad nets were not checked, nor
hold on the paths out of the early roots at the fast corner alone, as
sign-off times it. The early limit was not tried below 0.2 ns, no version
was repeated to measure the spread between two runs, and the default flow
(``CTS_TILE_TREE=0``) was not run again.

Next
----

Run v9 through detailed routing, the ECO rounds and a sign-off run, to see
whether the skew margin at slow and the setup hold on extracted
parasitics, and judge shift mode and the trunk rule on the new pad nets
there. Two causes remain open. The roots drift apart between the tree
stage's global route and the last one, which one pad a root only partly
undoes. And the read paths of bitmap macro 0, whose capture flops lie about
0.9 mm from its clock pins, keep 0.74 and 0.93 ns of unshared clock path.
They need the capture flops placed nearer the clock pins or a faster
X-bounding mux than ``sg13g2_o21ai_1``. Section 12.2 of the specification
would take the early roots and the derivation above, and design review rows
C4 and C7 the figures of this record.

