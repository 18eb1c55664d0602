backend-20: where the clk skew of signoff-09 comes from
=======================================================

``make check-clock`` on signoff-09 (runs/signoff-09.rst) failed on skew:
clk 1.251 ns at slow, registers 1.879 to 2.897 ns and SRAM clock pins
1.646 to 2.541 ns, against specification section 12.2's 0.6 ns, budgeted
as 0.3 ns among the registers and about 0.3 ns of planned macro advance.
The registers alone spread 1.018 ns. This record reads where that spread
comes from; it changes nothing in the flow.

Run: ``scripts/clock_groups.tcl`` (added with this record) on signoff-09's
sign-off database and slow parasitics (``build/signoff/dce/layout/final.odb``
and ``parasitics/slow_1p08V_125C.spef`` of the signoff-09 clone) with
constraints/func.sdc, one thread, 20 s. It writes each register and macro
clock pin's late arrival at slow, the nearest clock gate above it and the
sink's place; the arrivals are the same figures that ``make check-clock``
reads (earliest register 1.879 ns, latest 2.897 ns). Fed a missing
parasitics file it stops with an error (exit 1), as run once.

What the table shows
--------------------

8,455 clk register clock pins behind 106 clock gates and the ungated tree.
Half of the spread lies between groups and half within a few large ones:

- The groups' median arrivals run from 1.934 ns
  (``u_host_ingress.g_stage_gate[0]``) to 2.642 ns
  (``u_stripe_bank1.u_slice0_ram.u_capture_gate``), 0.71 ns. The tree
  enters its gates at different depths: the latest register,
  ``u_peer_ingress.wr_data[116]``, is behind ``u_peer_ingress.u_delay2_gate``,
  which the top tree feeds through two delay buffers (``delaybuf_67_clk``,
  ``delaybuf_42_clk``) that its sibling ``u_delay1_gate`` does not have;
  ``u_delay1_gate`` holds the earliest register (1.879 ns). The top of the
  tree balances the gates by the latency that the tree stage estimated for
  each gate's subtree, and the routed subtrees did not keep it.
- Seven groups spread more than 0.3 ns within themselves (2,776 registers).
  Each of them is a wide group whose registers stand across much of the
  die, with one gate in the middle:

  ==========================================  =====  =============  ======  ================  ===============
  Gate                                        regs   arrival (ns)   spread  registers x (um)  registers y (um)
  ==========================================  =====  =============  ======  ================  ===============
  ``u_peer_ingress.u_delay2_gate``            146    2.344-2.897    0.553   361-2123          170-1331
  ungated tree                                1,831  2.052-2.555    0.503   359-2855          42-1690
  ``u_peer_ingress.g_buffer[0].u_gate``       145    1.955-2.455    0.500   56-2211           178-1176
  ``u_peer_ingress.g_buffer[1].u_gate``       145    2.182-2.669    0.487   59-2194           174-1179
  ``u_host_ingress.g_buffer[1].u_gate``       186    1.983-2.461    0.478   2111-2771         215-1546
  ``u_host_ingress.g_buffer[0].u_gate``       186    2.001-2.465    0.464   2114-2773         212-1546
  ``u_stripe_bank1.u_write_gate``             137    1.896-2.217    0.321   451-1677          658-1338
  ==========================================  =====  =============  ======  ================  ===============

  A peer ingress buffer's 145 registers span 2.15 mm of the 2.89 mm core
  width; their loads are the stripe banks' and the reorder's data paths
  on both sides of the macro array, so placement spreads them after their
  loads. The subtree under one gate then crosses the SRAM rows, and its
  far leaves come 0.5 ns after its near ones.

Consequence
-----------

A tree that meets 0.3 ns among the registers needs both halves closed: the
gates entered at one depth on routed latency, and no gated group as wide
as the peer and host ingress buffers'. Earlier attempts, each with its
record: a clock wire estimate and leaf balance (runs/backend-04-clock.rst,
0.550 ns on the estimate of that placement, not held after routing),
per-branch delay padding (runs/backend-10-clock-tree.rst, 1,874 buffers,
setup worse), gate copies per register cluster
(runs/backend-15-gate-clone.rst: the spread inside each group fell to
0.081 ns, but the spread moved above the gates and the skew grew to 1.459
ns), far leaves cut onto their own buffers (runs/backend-16) and the pclk
tree left out of that cut (runs/backend-17). The within-group half has
been taken away once (gate copies) and the between-group half not; a next
attempt would put the gate copies back with the top of the tree balanced
on the check's estimate, which backend-15 named and which has not been run.
