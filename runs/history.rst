Project history
===============

Fixes and findings of the builds before signoff-07, moved here from the
README. Each names the record or commit it comes from.

The fixes behind the earlier builds (runs/backend-06-closure.rst,
runs/backend-09-eco-route.rst) are:

- The flow's wire and via parasitics are fitted to sign-off's extraction
  (flow/parasitics.tcl). With the platform's values the flow read -0.081 ns
  at global route where sign-off read -2.470 ns.
- The power grid has 4 um feed pairs on TopMetal1 between the main pairs
  and near the core edges, and wider, denser Metal5 straps over the SRAMs,
  for the Metal1 and Metal5 EM misses and the IR drop at the west end.
- The APB clock mux takes its test clock from the clk net whose arrival
  matches the mean register arrival (flow/cts_test_clock.tcl), for the
  shift-mode port skew and hold misses.
- The ECO stage (flow/finish_eco.tcl) extracts the routed database as
  sign-off does, resizes for slew, load and setup, adds hold buffers, and
  routes again the changed nets and every net with a non-default rule,
  since the detailed router reads a routed rule wire at the default width.
- The paths from the BIST signature registers to ``u_mbist.macro_fail``
  get two cycles (constraints/common.tcl): the fail bits load the compare
  eight drain cycles after the last March read. The BIST fault bench
  checks at every load that no signature changed in the cycle before, and
  ``make test-bist-compare-negative`` shows that check failing with a
  one-cycle drain.

Other state:

- Function: in signoff-05 and in CI, ``design``, ``bench``, ``coverage`` and
  ``mutants`` pass: all eleven bench runs pass, coverage reaches 100% of
  lines and of branches (90% required), with four branches excluded and
  their reasons listed in signoff/dce.toml and section 15 of the
  specification (scan-only bypasses, a 2^32-cycle counter, one branch no
  port sequence reaches), and the mutants check passes with one survivor
  (16, below). The bench measures 33 cycles a sector on the direct path, a
  direct latency of 7 cycles and a rebuilt-sector latency of 11.
- Two of the three mutants that survived signoff-01 are caught: 98
  (``u_apb_bridge.bus_valid`` stuck at 1 in the logic of ``u_regs.bus_error``)
  by a BITMAP_DATA_HI write raced against an arriving host sector in
  ``test=regs``, and 92 (``u_sweep.flush`` stuck at 1 in the logic of
  ``u_release.chunk_inflight``) by a check of the chunk interlock in
  ``test=host``. Mutant 92 showed that the specification did not
  describe the interlock on a chunk's eighth sector; sections 1.4, 1.6, 5.1
  and the new 5.3 of the specification and section 4.1 of the interface
  now do.
- Mutant 16 (``u_peer_ingress.acc_xor`` stuck at 1 in the logic of
  ``u_stripe_bank1.read_en``, rtl/dce_stripe_bank.sv line 51) still
  survives (signoff-05). It adds port-A reads of the bank 1 macros whose
  data no user samples. A diagnostic simulation (not committed) of the
  mutant and the original over all eleven bench runs (about 222,000
  cycles) printed every output each cycle and found no difference, and no
  cycle read and wrote one address. No statement of the specification or
  interface tells it apart at the ports, so no test was written; this is
  simulation, not a proof.
- Section 5.2 of the specification says a rebuilt sector takes the same
  stages as a direct one plus accumulate and completion (11 cycles from
  the last peer beat). ``test=latency`` measured 12 in both stripe banks,
  because the stripe bank's read was issued one edge after the grant while
  a direct sector's read goes in the grant cycle. Commit ``5c4e1d1`` issues
  the first stripe bank read in the grant cycle (the release read already
  took the bank's port A before an accumulate read), and the run passes
  with 11, on the RTL and on both netlists of signoff-05.
- CI (``.ci/run``, ``make test``) passed in a clean clone of commit ``53469f5``
  with an empty HOME in 10 minutes 22 seconds: the function step passed
  design, bench, coverage and mutants, the own tests passed, and the early
  check on the placed database passed constrained, exceptions and sdc.
- The design is flat, so there is no hierarchy, and flat timing is
  ``signoff``'s own timing check.
- RTL freeze: the RTL was first frozen at commit ``2d40cf5``, once the first
  full pass had been made on it. The one change since, commit ``5c4e1d1``,
  has its reason in the commit (the failing ``test=latency``). The RTL is
  frozen at ``5c4e1d1`` ("Troutdale-DCE Specification", section 15.1); a
  later RTL change needs a reason from a report, a review or a failing
  test.
