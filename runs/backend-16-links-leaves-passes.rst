backend-16: scan links, clock leaves and the global-route passes
==================================================================

signoff-06 left setup at -2.143 ns, 35 slew and 21 load misses, clock pin
slews up to 883 ps at typical and hold at -0.149 ns at fast. This record
names the causes read from that build's databases and reports, the fixes
put into the scripts, and the trials that measured each fix before the
next release build (signoff-07). Trials ran in scratch sessions on copies
of signoff-06's or the first signoff-07 attempt's stage databases, at two
to four threads.

1. Causes
---------

Worst setup path. ``u_src_ingress.g_buffer[0].data_q[100]`` drives the
head-entry mux beside it and the scan input of
``u_reorder.u_slice2_ram.rd_data[22]``, 620 um away across the reorder
slice 1 and 2 rows. That scan link is the 462.5 fF on the flop's output.
The chains are stitched on the placement without pins, and the
timing-driven placement then moves the flops: on signoff-06's global
placement the 8,536 links measured 341 mm, 496 of them over 100 um and 83
over 300 um. The ECO could not resize the flop either, because it held
every cell on a clock net, the registers included, although
``sg13g2_sdfrbpq_2`` exists.

The same path goes on through a ``mux2_1`` (124.7 fF) and an ``xnor2_1``
(235.9 fF): the buffer entries stand in the channel between reorder slices
0 and 1 (y = 658 um), and the CRC trees south of slice 0 (y = 351 to
370 um). That crossing of a macro row is not changed here.

Global route. Each full route after a repair gave other nets new detours
round the SRAM rows: in signoff-06 the estimate went from -1.635 ns before
the repair to -1.858 ns after the first full route and -2.183 ns after the
second, with 21 slews and 14 loads left over.

Clock leaves. The ingress buffer groups spread over most of the die. The
tree builder reports the 145 registers of
``u_peer_ingress.g_buffer[0].u_gate.gclk`` over x = 71 to 2,214 um and
y = 179 to 1,174 um, and its leaf ``clkbuf_5_28__f_...g_buffer[0]...``
at (1,702, 367) drove registers from x = 1,156 to 1,980 um (the 883 ps
pin). The 12 hold misses at fast are scan links between the two buffer
entries of the peer ingress, where the capture leaf took 0.388 ns and the
launch leaf 0.083 ns.

2. Fixes and trials
-------------------

The scan chains and both test trees are cut and built again on the final
global placement (``flow/scan_restitch.tcl``, from the placement hook).
On signoff-06's global placement:

=========================  ==========  ==========
Scan links                 stitched    restitched
=========================  ==========  ==========
total length               341 mm      199 mm
over 100 um                496         19
over 300 um                83          4
longest                    2,346 um    2,199 um
=========================  ==========  ==========

Leaf nets whose registers span more than the limit are cut at their widest
gaps, and each far group gets its own leaf buffer (``flow/cts_repair.tcl``,
before the leaf balance). Register clock pins over 150 ps and the latest
register, on signoff-06's tree at slow with the flow's parasitics (scratch
sessions):

====================================================  ======  =========  ==========
Variant                                               pins    worst      latest
====================================================  ======  =========  ==========
tree as built                                         334     392 ps     2.914 ns
150 um, new buffer below the leaf                     201     338 ps     3.102 ns
150 um, new buffer beside the leaf (same parent)      159     295 ps     2.960 ns
100 um, beside, far leaves moved to their registers   4       272 ps     2.950 ns
as above, below the leaf where the parent has 8       4       272 ps     2.989 ns
====================================================  ======  =========  ==========

The fourth variant took 22 parent nets to a fanout of 16 to 25 in the
trial below, against the Liberty limit of 8, so the fifth is the one in
the scripts (899 buffers, 646 of them below the leaf; worst clock fanout 8).

In the global-route stage, repair_design keeps 20% of slew and load in
hand, and the passes after the first full route route only what the
repair and the legalization changed, as the stock stage does
(``flow/route_repair.tcl``). On the tree of the first signoff-07 attempt
(below), at four threads:

==================================  ===========================  ===========================
Estimate at global route            second pass routed in full   passes routed incrementally
==================================  ===========================  ===========================
before the first repair             -1.932 ns                    -1.932 ns
after the first full route          -3.423 ns                    -3.423 ns
after the second pass               -2.408 ns (TNS -15.75)       -0.597 ns
after the last pass                 \-                           -0.694 ns (TNS -3.744)
slew / load misses left             27 over 3 ns / 14            1 (0.64 ns against 0.60) / 0
==================================  ===========================  ===========================

In the ECO only the cells that drive a clock net keep their masters, and a
driver still over the slew or load limit at its largest drive hands its
loads to an ``sg13g2_buf_8`` at its output pin (``flow/finish_eco.tcl``).
On signoff-06's routed database and its last extraction, in the resizer's
view, the upsizing alone took setup from -2.143 to -1.422 ns (14 drivers,
the worst path's flop among them), and 15 drivers took a buffer. The ECO
now runs two rounds, the second on the first round's own extraction.

3. First signoff-07 attempt
---------------------------

``make signoff`` at ``8d864c7`` stopped in placement (ODB-0372: the test
trees were still held when the restitch ran); at ``08a8387`` it reached
detailed routing and was stopped twice for the changes above. Its
placement read -0.176 ns (signoff-06: -0.198 ns). With the sibling leaves
of ``62620c8``, the tree stage's own balance gave registers from 2.000 to
2.977 ns (signoff-06: 2.111 to 2.839 ns), and ``make check-clock`` on the
placement estimate (the platform's clock wire values) read clk skew
1.225 ns and latest register 3.290 ns, against 0.920 and 3.244 ns on
signoff-06's tree: the leaves are shorter, but the tree's latest branches
are not yet balanced.

4. signoff-07 at global route
-----------------------------

``make signoff NUM_CORES=12 JOBS=12`` in a clean clone at ``5f69f0e``,
restarted from the tree stage (placement as in the attempt above). The
tree stage cut 832 leaf nets (887 buffers, 628 below the leaf, 218 leaves
moved) and its balance gave registers from 2.000 to 2.977 ns. The global
route stage:

==================================  ============  ============
Estimate                            signoff-06    signoff-07
==================================  ============  ============
before the first repair             -1.635 ns     -2.091 ns
after the first full route          -1.858 ns     -3.259 ns
after the second pass               -2.183 ns     -0.553 ns
after the last pass                 \-            -0.438 ns (TNS -4.625)
hold before the ECO                 -0.610 ns     -0.477 ns
slew / load misses left             21 / 14       3 / 0
overflow                            0             0
==================================  ============  ============

Its fanout report lists only the test enable tree and repair buffers,
where the count includes the antenna diodes.
