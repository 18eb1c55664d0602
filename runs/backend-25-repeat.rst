backend-25: where two builds of one flow part
===============================================================================

A second build of release 1.0's content (a clean clone of ``6f65c45``, whose
flow, constraints and RTL equal ``a7afb76``'s, on a second machine of the
same kind, ``make signoff NUM_CORES=11 JOBS=11``) failed sign-off's hold at
fast by 0.011 ns where signoff-12 had passed with +0.037 ns. The figures of
its logs matched signoff-12 through the global route repair (-2.383 ns
before it, -0.281 ns after) and parted at the detailed route (253 markers
against 229).

Stage databases
---------------

The first 20 hex digits of the SHA-1 of each stage's database are listed
below for both builds. The second build's come from its own record.

==================  ====================  ====================
Stage               signoff-12            second build
==================  ====================  ====================
1_synth             a9ec9d720f3831a0db04  a9ec9d720f3831a0db04
2_floorplan         fa28c6ff9229a2ba0623  fa28c6ff9229a2ba0623
3_place             53e3b42f07332d846c5f  fcc6c5562dd7ea10bc0f
4_1_cts             3749c56b91c7e55c2d3f  e574eb64b3298bce86a3
4_cts               36e5b13ebd79f11a257d  8feaffb8663a049fa0fe
5_1_grt_unrepaired  e7a403d3e7800270447c  c9127c7f1320d9a7e2dc
5_1_grt             cac70006bd8c40aae98d  e392afaf5f3d4d3de740
5_2_route           18e75a0ab3bc7bfd0a85  2a90b6d2dd3a0fabe260
6_final             c74c165bc2c2946e7334  8d605e715d4858dde2e6
==================  ====================  ====================

The database files do not settle the question, because two databases of the
same content can differ as files. signoff-12's placement was run again on
this machine from its own floorplan (clone of ``a7afb76``, 11 threads):
``3_3_place_gp`` differed from signoff-12's in 375,921 bytes of the file,
with the same size, while its DEF was identical, and so were its log's
figures. Content is therefore compared by the SHA-1 of each database's DEF
(``write_def``), which the table below gives for the repeat on this machine.

==========================  ====================  ====================
Stage (DEF)                 signoff-12            repeat, this machine
==========================  ====================  ====================
3_4_place_resized           15c26ba360a4d7b0e884  15c26ba360a4d7b0e884
3_place                     5991e13d1a398edd062c  5991e13d1a398edd062c
4_1_cts                     1dc5143db548ad5d48fd  1dc5143db548ad5d48fd
4_cts                       8643105d385086eb67d2  8643105d385086eb67d2
5_1_grt_unrepaired          6dd753eb05ed21065616  6dd753eb05ed21065616
5_1_grt (repaired)          63822d98a2df92b1cf88  bbffb6d9f46440e8f488
==========================  ====================  ====================

Every stage that the flow runs at 11 threads (each ORFS stage runs with
``-threads NUM_CORES``, which every stage log confirms with "Using 11
thread(s)") repeated exactly up to the global route repair session
(flow/route_repair.tcl). Its logs are identical up to its antenna repair,
whose second round found 26 violations in the repeat against 27 in
signoff-12, and the runs differ from there on:

::

    repeat       [INFO GRT-0012] Found 26 antenna violations.
                 [INFO GRT-0302] Inserted 9 jumpers for 8 nets.
    signoff-12   [INFO GRT-0012] Found 27 antenna violations.
                 [INFO GRT-0302] Inserted 10 jumpers for 9 nets.

``repair_antennas`` checks the nets in parallel (OpenMP, dynamic schedule),
and OpenROAD's own history records non-deterministic results of that
parallel check. The fix in the flow runs every ``repair_antennas`` on one
thread (flow/antenna_threads.tcl: the global route repair, the antenna round
after the detailed route and the ECO rounds), and the rest of each session
keeps its thread count. The second machine's build matched signoff-12's
figures through the repair, so its parting may lie in the same round (its
logs are not here), and it showed at the detailed route.

The detailed route was then run again on this machine at 11 threads from
signoff-12's own repaired global route (its ``5_1_grt.odb`` copied in,
``make route``, 01:18 to 02:40 UTC). Its markers fell exactly as
signoff-12's did (59,784, 17,695, 16,520, 1,371, 360, 233 and 168 over the
first pass and its six repair passes, then 4,266 to 229 after the antenna
round), and its ``5_2_route`` DEF is identical to signoff-12's
(``12587eaf048d29c35aeb``). The detailed router and its one antenna round
repeat on one machine at a fixed thread count; the global route repair's
antenna rounds did not.

The global route repair of the present flow (``route_repair.tcl`` of
``60e26a1``, its antenna repair on one thread) was then run twice side by
side from signoff-12's unrepaired global route, at 2 threads each (04:25 to
05:00 UTC). Both runs found 574, 232, 27, 19, 10 and 8 antenna violations
in turn, as signoff-12 had, and both wrote a database whose DEF is identical
to signoff-12's repaired global route (``63822d98a2df92b1cf88``), while the
11-thread repeat with the parallel check had found 26 in the second round.

Not run: a repeat across machines, and a whole build repeated with the
pinned antenna repair.
