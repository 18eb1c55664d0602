backend-26: the tile clock tree against its gate enables (trial)
===============================================================================

The tile tree of specification section 12 (``CTS_TILE_TREE=1``, off by
default) passed the skew limit on signoff-12's placement at global route in
backend-24, but lost setup there (-0.433 ns against -0.281 ns for the tree
builder's tree at the same stage). This trial looked for the cause and for
margin at slow, on a fresh placement of ``b528605`` (the RTL of signoff-14),
at 4 threads, in a clone of the working tree. The default flow is unchanged.

Versions
--------

Seven versions of flow/cts_top_tree.tcl and flow/cts_tile_balance.tcl ran:

====  =========================================================================
v0    as in backend-24: 527 gate copies, 2,207 pads
v1    a gate is copied only into a tile that holds at least 8 of its
      registers; the registers of other tiles hang on the nearest copy
      within 400 um (254 copies); a root with one leaf drives it directly
v2    each root stands at the centre of the buffers it drives; the tree
      stage routes globally and refits the pads on that route, which in
      this version had no pin access and no trunk rule (faulty)
v3    pin access and the trunk rule on that route; each SRAM's advance
      buffer follows the root that clocks most of its capture flops
      (design review C4); stopped, one capture root ended 0.26 ns early
v4    the SRAM buffer stands beside the root it follows; pad target the
      latest root on the route less its own pads; copy reach 250 um
v5    as v4, an SRAM follows a root only within 200 um of its clock pins
v6    v5 with the copy reach at 400 um (tree stage only)
====  =========================================================================

Figures
-------

Skew is ``make check-clock`` for clk at slow / typical / fast, on the tree
stage's placement estimate and with ``CLOCK_PARASITICS=global_route`` after
the global route repair. Insertion is the latest register at slow on the
global routes. pclk passed everywhere (0.130 / 0.080 / 0.059 ns on v5's
global routes).

=======  =======================  ===================  ========================  ===================  =========
Version  Tree stage WNS / TNS /   Skew, tree stage     Global route repair       Skew, global route   Insertion
         hold (ns)                                     WNS / TNS / hold (ns)
=======  =======================  ===================  ========================  ===================  =========
v0       -0.869 / -4.65 / +0.028  0.493 / 0.359 /      not run
                                  0.297
v1       -0.372 / -8.51 / +0.012  0.544 / 0.408 /      not run
                                  0.318
v2       -0.270 / -4.87 / +0.022  0.563 / 0.424 /      -0.142 / -1.94 / -0.157   0.661 (fail) /       2.439
                                  0.370                                          0.427 / 0.303
v3       -0.354 / -6.27 / +0.037  not run              not run
v4       -0.837 / -37.4 / +0.020  0.733 / 0.540 /      -0.529 / -16.3 / -0.150   0.571 / 0.361 /      2.235
                                  0.485                                          0.242
v5       -0.864 / -13.6 / +0.027  0.696 / 0.516 /      -0.535 / -11.9 / -0.188   0.549 / 0.361 /      2.246
                                  0.456                                          0.257
v6       -0.372 / -12.2 / +0.033  not run              not run
=======  =======================  ===================  ========================  ===================  =========

For comparison, signoff-14's own tree (the tree builder's, same RTL)
reached -0.012 ns at the end of its global route repair.

v5 passes the skew limit at every corner for both clocks with 0.051 ns to
spare at slow, and misses the setup goal (within about 0.1 ns of the release
flow) by about 0.4 ns. v2, the only version with setup near that goal,
fails skew at slow (0.661 ns) and rests on pads fitted to a faulty route.

Causes
------

The worst paths of v5 on its global routes:

- Gate enables (design review C7), -0.535 ns: ``u_table.head[0]`` to the
  GATE pins of the copies of ``u_peer_ingress.u_delay0_gate``. The launch
  clock arrives at 2.694 ns (late derate), the gate's at 1.824 ns (early
  derate), and the last net of the enable's broadcast to the copies carries
  0.305 pF at 0.67 ns of slew. The pads already stand in front of the
  gates' clock inputs. What is left is the gate's depth, the derate on
  about 2 ns of unshared clock path and the broadcast.
- CRC paths from ``u_table.head[*]`` to ``u_peer_ingress.crc``, -0.477 ns
  on 16 endpoints: about 7.5 ns of logic across the die, with launch and
  capture sharing only the top of the H-tree (0.065 ns of reconvergence
  credit), so the 5% derate costs about 0.2 ns.
- Bitmap macro 0 read paths (C4), -0.43 ns: the macro's clock arrives at
  2.366 ns and its capture flops' at 2.162 ns, since its capture flops
  spread over several roots, none within 200 um of its clock pins.

At slow the pads were first set on the placement estimate, and the roots
spread over about 0.43 ns once routed. Pads refitted on a global route
inside the tree stage land every root within 0.062 ns of its target on
that route, provided the route has pin access and the trunk rule (without
them pins stay unrouted, EST-0026, or the taps read about 0.45 ns late).
The global route stage routes the whole design again several times, and
some roots move by up to 0.28 ns between the two routes.

Not run: detailed routing, ECO and sign-off of any version; the global
route of v0, v1, v3 and v6; shift mode, trunk width and EM. The tree stage's
own skew check reads insertion of 3.13 to 3.47 ns at slow on its placement
estimate, which uses the platform's clock wire resistance.

Next: trim the pads once more on the final global routes at the end of the
global route repair (one pad a root at most), give each SRAM's capture
flops one root beside its clock pins (C4), and decide in the budget of
specification section 12 whether the roots that launch the gate enables may
be clocked early.
