backend-23-scan-groups: scan chains by clock group, delay cell between groups
=============================================================================

The second build of release 1.0's content failed hold at the fast corner by
0.011 ns at a scan link (specification section 13.3). The link ran from
``u_release.g_fifo[3].data_q[10]`` Q straight into
``u_release.g_fifo[0].data_q[111]`` SCD, two registers under different clock
gates, with the launch clock at 0.871 ns and the capture clock at 1.124 ns.
Nothing on such a link absorbs the skew between two clock groups. On
signoff-12's placement 5,971 of the 8,536 links joined two groups, taking a
group as a flop's clock tile of the new tree (flow/clock_tiles.tcl) together
with the gate that drives its clock.

flow/scan_restitch.tcl now orders the flops by group before the chains are
cut. Tiles are visited in a serpentine over the 16 x 8 grid, the next group
inside a tile is the one with an end nearest the last flop, and the flops of
a group follow a serpentine of strips sized to the group (about
sqrt(3 A / n)). Every link between two groups gets a
``sg13g2_dlygate4sd3_1`` in front of its SCD pin, placed beside the
launching flop. The derivation of the cell is in specification section 9.1.
The tile of every flop is kept on the flop as the integer property
``clock_tile``. FLW-0933 gives the groups, links and delay cells of each
chain, FLW-0934 the totals, and ``scan_chains.txt`` lists every delay cell
with the two groups it joins.

Run
---

A clean clone of main at ``6f65c45`` with flow/scan_restitch.tcl and
flow/clock_tiles.tcl from the working tree, and its own build folder holding
signoff-12's synthesis and floorplan, then ``make place NUM_CORES=4``
(00:59 to 01:08 UTC). On the placed database the netlist was written with
the flow's net renaming (flow/finish_names.tcl) and checked with ``make
check-scan SCAN_NETLIST=...``, and scripts/check_floorplan.tcl was run as
``make check-floorplan`` runs it, at 4 threads instead of 8. The scan timing
below comes from a separate OpenSTA session per corner with the shift
constraints, ideal clocks and the flow's placement estimate of the wires.

The restitch reports::

   [INFO FLW-0933] scan_restitch: chain 2 of 1068 flops in 132 clock groups, 131 links between groups, 131 delay cells
   [INFO FLW-0932] scan_restitch: 8544 flops in 8 chains, 40 buffers of old links removed, links 283951 um in all, 333 over 100 um, longest 1065 um
   [INFO FLW-0934] scan_restitch: 685 clock groups, 683 delay cells (sg13g2_dlygate4sd3_1, 11153 um2)

The chains hold 36, 69, 132, 101, 78, 73, 96 and 106 groups, and so 35, 68,
131, 100, 77, 72, 95 and 105 delay cells. The results of the two
placements are compared in the table below.

===========================================  ==================  ==================
Placement                                    signoff-12          backend-23-scan-
                                                                 groups
===========================================  ==================  ==================
Chain lengths                                8 x 1,068           8 x 1,068
Scan links in all, by placed location        198,801 um          283,951 um
Links over 100 um, longest                   19, 2,199 um        333, 1,065 um
Links between groups, by recorded tile       (none recorded)     683, all with a
                                                                 delay cell
Links between groups, by final location      5,971, none with    831, 681 with a
                                             a delay cell        delay cell
Delay cells on scan links                    0                   683, 11,153 um2
Utilization, start of placement and placed   53.1%, 54.6%        53.3%, 54.8%
Setup after placement repair, WNS and TNS    -0.093, -0.731 ns   -0.161, -1.257 ns
Hold after placement repair (ideal clocks)   -0.589 ns           -0.594 ns
Shift setup, slow, worst of all paths        +2.559 ns           +2.560 ns
Shift setup, slow, links behind a cell       (none)              +36.610 ns
Shift hold, fast, links behind a cell        (none)              +0.408 ns
Shift hold, fast, other SCD pins             +0.142 ns           +0.169 ns
``make check-floorplan``                     CHECK PASS          CHECK PASS
``make check-scan``, placed netlist          not run             SCAN SHIFT PASS
===========================================  ==================  ==================

The scan wire grows by 43% (85 mm), because the gated groups of a tile are
interleaved in its area and each group is walked on its own. Legalizing the
delay cells, which the restitch sets on their launching flops, adds about
6 um each to the displacement of the first detailed placement (176,890 um
in all against 172,925 um). The worst setup
path after placement repair is the same in both (``u_peer_ingress.read_pointer``
to ``u_peer_ingress.crc[15]``), and it differs only in the repair buffers on
``read_pointer``'s fanout. The scan shift check passes on the placed netlist
with the 683 delay cells in the chains, and its self-test
(``make check-scan-selftest``) still fails the held chain as before.

Open
----

Legalization moved the flops by up to 21.4 um in x and 9.4 um in y from
global placement, where the chains are built, to the placed database. By the
final locations 150 links now join two tiles without a delay cell, and 2
delay cells sit on links inside one group. The chains hold no link between
groups without a cell only if the tree stage clocks each flop from the tile
kept in its ``clock_tile`` property rather than from its final location,
which needs ``clock_tiles::of_inst`` to return that property where a flop
has one. flow/clock_tiles.tcl is unchanged here.

Not run: the tree stage, routing and sign-off on this placement, so the
hold of the links against the real skew at the fast corner is not measured.
Two attempts were stopped at their start. The first began synthesis again,
because the copy of the build folder lacked ``clock_period.txt``, and the
second the floorplan, because the folder had been touched file by file,
which leaves its timestamps nanoseconds apart. The folder was then copied
again with that file and touched with one timestamp.
An earlier placement of the same ordering named each delay cell and its net
alike, and its netlist failed to compile in the scan check. The net now
carries the suffix ``_net``.
