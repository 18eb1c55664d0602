signoff-01: first full sign-off run on the routed design
=========================================================

``signoff run signoff/dce.toml -j 14 --record`` (signoff 1.6d) ran on the
GDS and final database of backend-05-pass (variant ``bal``, made the
``base`` build), with the finish stage of commit c4f35af. A first start
was stopped after a minute: Yosys refused the final netlist because 1,400
nets shared their names with cells (``Cannot add cell `\clock_advance_32650'
because a signal with the same name was already created``), which stopped
equivalence, RTL, structure and crossings. flow/finish_names.tcl renames
those nets before the final netlist is written, and the run was started
again. The lines below are the tool's, shortened.

Checks that passed
------------------

lock, design, size, bench, coverage (100% of lines, 98.6% of branches),
mutants (29 of 30, 18 of 20), gatesim (every bench run on the synthesised
and the final netlist), equiv, rtl, structure, crossings (11 items),
placement, macros, grid, power, corners, parasitics, sdc, constrained and
exceptions passed apart from their old pending rows, which were removed.

Misses
------

::

  OPEN  slack   setup/func/slow_1p08V_125C: -2.4702 ns, u_reorder.u_slice1_ram.u_collar.signature[24]$_DFF_PN0_/Q
                to u_mbist.macro_fail[9]$_DFFE_PN0P_/D; 222 of 18573 endpoints miss, by 61.91 ns in all
                hold/func/fast_1p32V_m40C: -0.1642 ns, u_apb_bridge.apb_rdata[21]$_DFF_PN0_/Q to
                u_regs.bus_rdata[3]$_DFF_PN0_/SCD; 73 of 18469 endpoints miss
                hold/shift/slow_1p08V_125C: -2.1309 ns, apb_wdata[22] to u_apb_bridge.req_wdata[22]$_DFF_P_/D;
                217 of 25338 endpoints miss
  OPEN  electrical  slew/func/slow: 128 pins over; worst _53898_/A1 3.54 ns (at most 2.507)
                capacitance/func/slow: 87 pins over; worst u_reorder.u_slice0_ram.u_collar.signature[24]$_DFF_PN0_/Q
                441.7 fF (at most 300)
  OPEN  clocks  slew/func/typ: 355.44 ps (at most 150), u_stripe_bank0.read_addr[4]$_DFF_P_/CLK; 109 of 8382 pins over
                port_skew/shift/slow/clk: 2.3214 ns (at most 1.2), u_apb_bridge.req_wdata[17]$_DFF_P_/CLK at 4.479,
                mean 2.158; 89 of 8382 port registers over
  OPEN  routing 4 shorts: VDD to _23547_ on Metal3 at 1687.680 1330.560 um, VSS to
                u_table.g_offset[18].u_offset_gate.gclk on Metal3 at 2675.520 185.220 um, VSS to _07374_ on Metal3
                at 1460.160 691.740 um, VDD to u_stripe_bank1.u_slice0_ram.u_collar.signature_clk on Metal4
  OPEN  antenna 1 nets break an antenna rule: clknet_6_54__leaf_clk_regs on Metal3 at
                u_sweep.cache_data[13]$_DFFE_PP_/CLK (ratio 278.92, at most 200.00)
  OPEN  ir      drop/VSS: 1.9561 % (at most 1.6), 23.5 mV at wire30995 (13.397, 736.797)
                drop/VDD: 1.7037 % (at most 1.6), 20.4 mV at wire31057 (25.877, 732.867)

::

  OPEN  lvs     10 of 11 items passed, 1738 s
                fail shorts: 2 shorts: VDD [...] with _23547_ [_54212_/Y (1688.88, 1328.67)] with
                u_stripe_bank1.u_slice0_ram.u_collar.signature_clk [...], VSS [...] with _07374_
                [_35593_/Y (1460.40, 689.85)] with u_table.g_offset[18].u_offset_gate.gclk [...]
                note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
                RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

LVS finds only the four routing shorts. The kit's DRC deck (started at 03:45 UTC
in eight parts) had not finished when the session had to end at about
04:55 UTC, so the run printed no verdict and did not write
``runs/signoff.csv``; the checks goals, faults, levels and record had not
reported either. DRC counts as not passed.

Own checks on the same layout
-----------------------------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
make check-scan        pass    8 chains of 1,047 and 1,048, a pattern through each
make check-four-state  pass    16 control outputs known after reset, 280 samples
make check-floorplan   pass    macros, outline, 8 chains (placed database)
make check-clock       fail    slow: clk registers 1.927 to 2.871 ns, SRAMs 1.737 to
                               2.013 ns, skew 1.134 ns (insertion passes, 2.871 ns
                               against 3.0); typical 0.820 ns; fast 0.636 ns; pclk
                               0.603 ns at slow
make check-trunk       fail    104 trunk nets with a segment under twice minimum
                               width, mostly one Metal2 stub at a buffer pin
make check-em          fail    Metal1 rails 1.317 (VSS), 1.101 (VDD) and Metal5
                               1.722, 1.697 of the limit; vias and the top metals
                               pass (at most 0.41)
=====================  ======  ==================================================

Diagnosis
---------

- The worst setup path and the worst capacitance misses share the BIST
  signature flops of the two-port wrappers, whose outputs, read by
  ``u_mbist``, carry up to 441.7 fF at the extracted slow corner
  (capacitance times 1.12). The repair at global route left them. Whether
  the slew misses on ``_53898_`` lie on the same nets has not been traced.
- The worst hold miss at fast in func is on a scan input (SCD), from
  ``u_apb_bridge.apb_rdata`` to ``u_regs.bus_rdata``. Hold in shift and the
  shift port skew both point at the APB bridge's registers, clocked 2.3 ns
  after the mean arrival that the port budgets count from; the flow repairs
  with the functional constraints only.
- Clock pin slew and the wider skew after extraction (1.134 ns against
  0.550 ns on placement estimates) have not been traced to their nets yet;
  the leaf balance, whose moves were judged on placement estimates, is one
  suspect. Two nets were read in the final database: the worst slew pin,
  ``u_stripe_bank0.read_addr[4]``, hangs on ``clknet_6_20__leaf_clk_regs``,
  a trunk net with 14 loads over 850 by 340 um that drives register clock
  pins directly; the latest register, ``u_sweep.cache_data[29]``, is
  behind a leaf buffer fed through ``wire30107``, a long-wire repeater on
  a net that is not marked as a clock net, which the balance does not see.
- IR drop is worst at the west edge, about 700 um from the nearest
  TopMetal2 tap; the Metal1 rails there carry more than their EM share.
- The router left 39 markers, nearly all signal wires against the grid's
  vias in the column gaps.

Fixes that follow
-----------------

Buffer the signature nets (repair with a margin on capacitance at global
route, or pipeline the signature read), repair hold with the shift
constraints loaded beside func, time the shift port registers against their
own clock path, repair clock slew on leaf nets after the balance and judge
balance moves at global route, widen the Metal1 rails' feed at the west
edge or add grid straps there, and run the ECO stage on the routed database
for the remaining setup and hold misses and the router's markers.
