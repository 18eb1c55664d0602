signoff-14: the repaired RTL in one layout
===============================================================================

``make signoff NUM_CORES=11 JOBS=11`` in a clean clone of ``61770c9`` with an
empty build folder, one make call, 15:29 to 19:24 UTC. The commit holds six RTL
repairs at mode, reset and register edges (the BIST drain, a source sector
dropped in the drain, a CTRL write in the cycle in which DONE clears CLONE,
BUSY and the idle-only writes under host traffic, a lowered WATCHDOG, the
APB bridge under a short core reset), the scan ports' buffers kept through
the restitch, a trunk net on which the global router stops keeping its rule,
and shift hold repaired by the ECO on its extraction, in four rounds. The
tree is the tree builder's (``CTS_TILE_TREE=0``).

Before the build, the RTL passed ``signoff run --only
lock,design,bench,coverage,mutants`` (12 bench runs; 100% of lines and
branches; mutants pass with survivors 16, 27 and 97) and ``crossings`` on a
placed netlist of the same RTL, and CI (``.ci/run`` in a fresh clone of
``d3bcf46``, empty HOME) passed in 22 min 38 s.

Stages
------

=================================  ========  =========  =========  =======  =====
Stage                              WNS (ns)  TNS (ns)   Hold (ns)  Markers  End
=================================  ========  =========  =========  =======  =====
Placement (after its repair)       -0.205    -1.640     -0.627              15:38
Tree stage (flow constraints,      -0.291    -5.496     -0.017              15:46
after the shift hold repair)
Global route repair (estimate)     -0.012    -0.015     -0.489              15:55
Detailed route (passes, then                                       9        16:34
one antenna round, 6 nets)
ECO round 1, extraction before     -0.086    -0.144     -0.485
ECO round 1, after its route       +0.061    0.000      +0.067     0        17:09
ECO round 2, after its route       +0.087    0.000      +0.082     0        18:14
ECO round 3, after its route       +0.086    0.000      +0.074     0        18:41
ECO round 4                                                        0        18:53
Sign-off                           +0.086    0.000      -0.014     0        19:13
=================================  ========  =========  =========  =======  =====

The ECO rows read the ECO's own timing on its extraction (func, setup at
slow, hold at fast). Round 1 put 278 hold buffers in, resized four SRAM
clock advance buffers, and put 52 delay cells on scan links whose shift hold
read under 0.11 ns (flow/eco_shift_hold.tcl); rounds 2 to 4 put 27, 12 and
28 hold buffers in and found no shift-only pin under the margin. Round 2's
detailed route spent about 30 minutes on one thread in a design-rule worker
after its antenna repair and then ended with no marker. No global route
stopped on GRT-0183, so the new handling of a trunk net on that list did not
run (FLW-0924: 0 nets). The run ended at 19:24 UTC with make's exit status
2 after the views (3 h 55 min in all).

Against signoff-13 the tree stage ended 0.30 ns better (-0.291 against
-0.588 ns), the global route repair 0.06 ns better (-0.012 against
-0.069 ns) and the detailed route with 9 markers against 130.

Sign-off
--------

**SIGNOFF FAIL** (23 groups passed; lock, frozen, rebuilt, levels, faults
and record not applicable in the clone)::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 2 of 60427 loaded nets have no or partial parasitics
            (unrouted or open?): u_stripe_bank0.u_slice0_ram.dout\[28\], eco1_electrical_39038_A_DOUT[28]_net
    FAIL  electrical   28 of 29 items passed
            fail pending/port_buffers: nothing fails under the pending row dce:electrical:port_buffers: remove the row
    FAIL  slack        57 of 60 items passed
            fail hold/func/fast_1p32V_m40C: -0.014312 ns (at least 0), host_data[71] to
            u_host_ingress.g_buffer[0].data_q[71]$_DFF_P_/D; 3 of 18842 endpoints miss, by 0.03247 ns in all
            (the same path in bist, -0.014312 ns, and in shift, -0.01436 ns)
    ERROR power        0 of 1 items passed
            error run: the parasitics do not fit the layout (instance eco1_electrical_39038_A_DOUT\[28\]:A not found)
    ERROR ir           (the same)

Setup +0.086 ns at slow in func and bist (shift +3.395 ns); hold +0.054 ns
at typical and +0.181 ns at slow. Routing, DRC, LVS, antenna, crossings,
gatesim, equivalence, bench, coverage and mutants passed.

Three causes:

- ``port_buffers`` passes: every scan port keeps its buffer after the
  restitch, so the pending row written for signoff-13 covered nothing.
- The parasitics, power and IR failures have one cause. The ECO's first
  round buffered the output ``A_DOUT[28]`` of stripe bank 0 slice 0's
  macro and named the buffer after the bus pin
  (``eco1_electrical_39038_A_DOUT[28]``). The written netlist and SPEF spell
  the unescaped brackets apart, so the two nets at that buffer have no
  parasitics for sign-off, and its power run stops on the SPEF. The names
  are mended in flow/finish_eco.tcl at ``cb64774``.
- The hold miss is a port path. The ECO read it at +0.074 ns, because the
  constraints took the mean clock arrival for the port budgets before the
  extracted parasitics were read. A session on this build's final database
  with sign-off's SPEF read +0.0743 ns with the budgets taken that way and
  -0.0166 ns with the constraints read again after the SPEF (sign-off
  -0.0143 ns). The ECO now reads its constraints again after its SPEF
  (``cb64774``). Both mends are not yet in a build.

Own checks
----------

=========================  ===========================================
Check                      Result
=========================  ===========================================
floorplan                  CHECK PASS
scan                       SCAN SHIFT PASS (8 chains of 1,068)
four-state                 FOUR STATE PASS (280 samples)
clock                      fail: clk 0.914 / 0.621 / 0.479 ns, pclk
                           0.627 / 0.411 / 0.281 ns at slow / typical /
                           fast; insertion 2.991 ns at slow
EM (check-em)              fail: the sign-off IR folder is missing (the
                           IR run stopped, see above)
trunk                      CLOCK TRUNK PASS (1,134 trunk nets)
margins                    fail: hold at fast -0.014 ns in func, bist
                           and shift against +0.05 ns; setup +0.086 ns
                           meets +0.02 ns
views                      IR and EM reports fail (no IR run)
views-readback             READBACK PASS at every corner
views-compare              COMPARE PASS 6 figures within 10 ps
=========================  ===========================================

The hand-off IR and EM reports carry the run label ``signoff-13``, the
default of ``HANDOFF_RUN`` in mk/handoff.mk at that commit.

Not run: dynamic IR drop, the extra DRC decks (left out for a design of this
size), the strict antenna deck, the integration tables of the hand-off.

Survivors
---------

Two mutants survive that earlier draws did not hold. Both were read against
the RTL, and neither changes an output by that reading; no proof was run.

- 27, ``u_src_ingress.head_drop`` stuck at 0 in the update of
  ``discarding``. A first beat with ``head_drop`` set belongs to an orphan
  sector, whose later beats carry ``head_drop`` too, so ``discarding`` is
  not read before the next first beat sets it again.
- 97, ``bus_valid`` stuck at 1 in ``bus_error``. A response without
  ``bus_valid`` ends a bitmap access or a BIST_SIG read that was accepted
  without an access error, and no access can start clone work while it
  waits, so ``access_error`` stays 0. Before the repair of BUSY, a host
  sector could raise it during a bitmap access.

Known weaknesses of the new tests
---------------------------------

- ``test=edges`` checks the flush against a transfer only on the host port.
  The same drain condition covers ``src_`` and ``peer_``, but no run moves
  a beat on them in the cycle in which the drain is decided.
- Its case of host writes in flight across a window start cannot fail
  through APB timing, since a start always comes a whole APB access after
  the last register write and a host write is checked two cycles after its
  conversion. It would catch only a change that moves the conversion or the
  check much later.
- The bridge test drives the bridge's reset directly as well as ``rst_n``,
  which is stricter than the chip allows, and covers writes only, with a
  register bus that answers in one cycle; reads cut by a reset, ``presetn``
  together with a core reset, and test mode are not covered. At a pclk
  period of 23.87 ns its sweep did not show the first repair's fault.
