signoff-05: the full run on the release build of the frozen RTL
===============================================================

``make signoff NUM_CORES=12 JOBS=12`` in the main checkout, with an empty
build folder and every file that it read as at commit ``53469f5``
(runs/backend-12-release-build.rst): every stage from synthesis to the
GDS (runs/backend-12-release-build.rst), then
``signoff run signoff/dce.toml -j 12 --record``, the own checks and the
hand-off views, all from the one make call. The RTL is the frozen RTL of
``5c4e1d1``. The extra DRC decks were left out as at a release
(signoff/dce.toml). The build took 3 h 17 min to the GDS; the sign-off
command took 17 minutes, most of it DRC (1,038 s) and LVS (915 s).

Verdict::

   SIGNOFF FAIL dce (not signed off): 20 passed; failed: gatesim; open:
   routing, antenna, ir, drc, lvs, slack, clocks, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, bench, equiv, coverage, crossings,
placement, parasitics, corners, grid, power, constrained, mutants,
exceptions, sdc, macros, rtl, goals. The gatesim check failed on the
pending file, not on a simulation: all bench runs pass on both netlists,
``test=latency`` among them, so its pending row
(``dce:gatesim:*latency*``) had nothing left to hold and had to go. It is
removed in the same commit as this record, and
``signoff run signoff/dce.toml --only gatesim`` on the same build then
passed (22 of 22 items, run signoff-05g).

======================  ================================  ================================
Item                    signoff-04e                       signoff-05
======================  ================================  ================================
setup, slow, func/bist  -0.662 ns, 18 endpoints,          -1.702 ns, 29 endpoints,
                        TNS -2.865                        TNS -12.97
hold, func/bist         passes                            passes
hold, shift             -0.339 ns slow (2), -0.231 fast   -0.324 ns slow (5), -0.254 typ
                        (9)                               (16), -0.234 fast (85)
slew / load, slow       86 / 50 pins                      27 / 35 pins
clock pin slew, typ     807 ps, 199 pins                  816 ps, 94 pins
antenna                 1 net (ratio 290.6)               5 nets (ratio up to 258.7)
routing                 16 shorts, 1 TM1 spacing          19 shorts, 2 TM1 spacing
LVS                     2 shorts                          2 shorts
DRC, main deck          1 marker (TM1.b)                  1 marker (TM1.b)
IR drop VSS / VDD       1.629% / passes                   1.649% / passes
gatesim                 test=latency failed (old RTL)     all pass; the pending row goes
======================  ================================  ================================

signoff-04e was sign-off's layout checks on the RTL before ``5c4e1d1``,
after the fixed ECO on a routed database that had started at -2.937 ns;
signoff-05 is the whole command on the frozen RTL. The recorded figures
are in runs/signoff.csv (setup -1.70148 ns, hold -0.324354 ns, power
261.2 mW, cell area 1,100,520 um2, wire length 6,437,060 um, 40,694 cells
at synthesis).

Causes
------

Setup. The worst path runs from ``u_apb_bridge.bus_addr[3]`` through the
register read decode to ``u_regs.bus_rdata[18]``: an ``sg13g2_a22oi_1``
drives 228 fF with 2.9 ns of slew (2.2 ns of delay), and the
``sg13g2_nand4_1`` after it 123 fF (3.1 ns). Neither has a larger cell of
its footprint in the library, so the ECO, which resizes and adds hold
buffers only, could not mend them. The same holds for the worst loads:
the signature flop ``u_stripe_bank0.u_slice0_ram.u_collar.signature[23]``
drives 901.5 fF on ``bist_signature_narrow[23]``, whose global route was
4,989.6 um long, and a flop on a clock net is held by the ECO.

Electrical. The slew and load misses are the nets that the global route
detoured round the SRAM rows (backend-12), less those that the
second repair at global route mended: 27 and 35 at slow, against 86 and
50 in signoff-04e.

Shift hold. As in signoff-04e: ``u_apb_bridge.req`` to the first stage of
``u_req_sync``. In shift mode clk clocks both halves of the APB bridge,
so the crossing becomes a path of one clock, with the APB registers early
against late clk leaves. The flow times func with pclk and clk apart and
the crossing's hold unchecked, so no stage repairs it. Two flow-side
repairs were tried on this build's tree-stage database and dropped: a
second mode in the repair session (``read_sdc -mode shift`` after the
corners of ``define_corners``) stopped in ``estimate_parasitics`` on an
assertion, and freeing ``test_mode`` in the flow's constraints let both
clocks through the APB clock mux and gave the APB paths clk's 8 ns period
(setup -7.66 ns on ``apb_ready``), which no repair should chase.

Routing, LVS and DRC. 16 of the 19 shorts are on Metal3, most of them
against the straps near x = 2413 to 2430 um at the east spine; the two
LVS shorts join VDD and VSS to signal nets through them. The ECO's route
left 38 markers, and sign-off's routing check reads 21. The TM1.b marker
and the two TopMetal1 spacing markers are one place, host_lba[21] against
net25509 at (2204.71, 982.4) um.

Antenna. Two of the five nets are port nets (``src_data[27]``,
``host_data[68]``) whose hold buffers the ECO added; the ECO's antenna
round repaired once and its route left 5 nets.

Own checks
----------

==================  =======  ==================================================
Check               Result   Figure
==================  =======  ==================================================
check-floorplan     pass     core 2886.2 x 1924.0 um, 52.9% at the start of
                             placement, 54.6% placed
check-scan          pass     8 chains of 1,047 and 1,048, a pattern shifted
                             through each on the final netlist, no wrong bit
check-four-state    pass     280 samples, no unknown control output
check-clock         fail     clk skew 1.081 ns slow (registers 2.059 to
                             3.103, SRAMs 2.022 to 2.466), 0.679 typical,
                             0.495 fast; insertion 3.103 ns against 3.0;
                             pclk 0.542 ns slow (passes)
check-em            fail     Metal1 1.691 (VSS), 1.187 (VDD); a Metal5 VSS
                             segment 2.777 of the limit
check-trunk         fail     124 of 745 trunk nets with a Metal2 segment of
                             the default width over the 2 um allowance at a
                             pin (2.1 to 2.94 um)
==================  =======  ==================================================

The hand-off views were made (build/handoff: GDS, LEF, netlist, Liberty
and SPEF at slow, typical and fast, the SDC of each mode), each timing view
in a session of its own.

Next
----

Buffer, in the ECO, the drivers that cannot be resized (single-size cells
and held flops), so that they see a short wire and a buffer drives the
routed one (trial eco2 in runs/backend-12-release-build.rst, branch
``eco-buffer``). Repair the shift-mode crossing's hold from the shift constraints in a
session of its own. Balance the tree (branch ``clock-tree-2``), which is
behind the skew, the insertion miss and the shift hold. Thicken the Metal1
feeds for EM, and keep signal routes off the straps at the east spine.
