# Troutdale-DCE

Troutdale-DCE is the drive clone and sector-rebuild engine of a RAID array
controller. It copies a failing member drive to a spare in LBA order, rebuilds
each sector that cannot be read from its peers and parity, and mirrors host
writes to the spare so that a host write and a clone write to one LBA never
reorder. It is one flat block, `dce`, in IHP SG13G2 at 125 MHz, with about
32,000 logic cells and fourteen SRAM macros, taken through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Layout](doc/layout.png)

The picture shows the routed design of signoff-04e, signoff-04's build
after the fixed ECO stage (`doc/layout.png`, made from its GDS by
flow/finish_image.py with the arguments of `make layout-final`;
`doc/layout_placed.png` shows the
placement): three columns of two-port macros in four
rows (stripe bank 0, stripe bank 1, reorder queue, one 32-bit slice a row), the
two bitmap macros at the north edge and the east spine with the APB, register,
BIST and host logic.

## Status

The design is **not signed off**. The last full `signoff run
signoff/dce.toml --record` is signoff-04 (runs/signoff-04.rst), made by
`make signoff` on the clean-clone build of signoff-03 and the first round
of its ECO stage. Its verdict is SIGNOFF FAIL: 16 checks pass (lock,
design, size, structure, equiv, crossings, placement, grid, corners,
power, macros, exceptions, constrained, sdc, rtl, goals); coverage and
parasitics failed without a pending row. `runs/signoff.csv` holds the
figures that it recorded. The kit's extra DRC decks are left out of every
run, as at a release of a design over 10,000 cells, since two of them ran
over 2 h 20 min without ending in signoff-02.

Since signoff-04:

- The ECO stage's two faults are fixed (runs/backend-09-eco-route.rst).
  The detailed router reads a routed wire of a non-default-rule net at the
  layer's default width and writes it back at the rule's width, which broke
  the clock trunks, so each round now routes every rule net again from its
  guide; and the rounds resize and add hold buffers only, since
  repair_design's fanout buffers see no wire. On signoff-04's build, sign-off's
  layout checks (run signoff-04e) then read setup -0.662 ns (from
  -2.937 ns), func and bist hold passing, parasitics passing, DRC 1 marker
  on the main deck (from 2,980), 16 shorts to the supply grid and one
  TopMetal1 spacing in routing (from 36 opens, 9 shorts and 2,404 spacing
  errors), and 2 LVS shorts. `signoff/pending` carries these figures.
- `test=latency` found a rebuilt sector 12 cycles from its last peer beat
  to the spare stream against the specification's 11, and the RTL was
  changed for it (commit `5c4e1d1`, below). The function checks pass on
  main, coverage with four listed exclusions.
- The release build of the frozen RTL runs in a clean clone
  (runs/backend-11-global-route.rst). Its global route stopped three times
  in the router (`GRT-0183` on a trunk net, `GRT-0116`, `EST-0005`) and the
  stage was changed for each. It reached detailed routing with setup at
  -3.847 ns on the global-route estimate, after a full reroute that undid
  part of the repair. Its ECO, GDS and sign-off run have not been made, so
  there is no sign-off figure of the frozen RTL yet.
- A tree-stage balance (runs/backend-10-clock-tree.rst, branch
  `clock-tree-2`, not merged) brings the clk registers from 2.402-3.437 ns
  to 2.678-2.969 ns on the estimate, at the cost of 1,874 clock buffers,
  0.06 ns of setup and a pclk spread of 0.75 ns. The skew and the clock pin
  slew of signoff-04e (1.038 ns at slow, 807 ps) are the tree's.

The fixes behind signoff-04's build (runs/backend-06-closure.rst) are:

- The flow's wire and via parasitics are fitted to sign-off's extraction
  (flow/parasitics.tcl). With the platform's values the flow read -0.081 ns
  at global route where sign-off read -2.470 ns.
- The power grid has 4 um feed pairs on TopMetal1 between the main pairs
  and near the core edges, and wider, denser Metal5 straps over the SRAMs,
  for the Metal1 and Metal5 EM misses and the IR drop at the west end.
- The APB clock mux takes its test clock from the clk net whose arrival
  matches the mean register arrival (flow/cts_test_clock.tcl), for the
  shift-mode port skew and hold misses.
- The ECO stage (flow/finish_eco.tcl) is in the chain to the GDS. It
  extracts the routed database as sign-off does (its figures equalled
  sign-off's), repairs slew, load, setup and hold, and routes again the
  changed nets. Its two faults are above.
- The paths from the BIST signature registers to `u_mbist.macro_fail`,
  signoff-01's worst, get two cycles (constraints/common.tcl): the fail bits
  load the compare eight drain cycles after the last March read. The BIST
  fault bench checks at every load that no signature changed in the cycle
  before, and `make test-bist-compare-negative` shows that check failing
  with a one-cycle drain. The release build's stages up to the route ran
  with the constraints of before this change; the ECO reads them again.

Other state:

- Function: `signoff run --only lock,design,bench,coverage,mutants`
  passes all five: all eleven bench runs pass, coverage reaches 100% of
  lines and of branches (90% required), with four branches excluded and
  their reasons listed in signoff/dce.toml and section 15 of the
  specification (scan-only bypasses, a 2^32-cycle counter, one branch no
  port sequence reaches), and the mutants check passes with one survivor
  (16, below). The bench measures 33 cycles a sector on the direct path, a
  direct latency of 7 cycles and a rebuilt-sector latency of 11. The netlists and layout of signoff-04
  predate that commit, so its gatesim row stays open until the next
  sign-off build.
- Two of the three mutants that survived signoff-01 are now caught: 98
  (`u_apb_bridge.bus_valid` stuck at 1 in the logic of `u_regs.bus_error`)
  by a BITMAP_DATA_HI write raced against an arriving host sector in
  `test=regs`, and 92 (`u_sweep.flush` stuck at 1 in the logic of
  `u_release.chunk_inflight`) by a check of the chunk interlock in
  `test=host`. The mutants check after these tests gave 29 of 30 (all) and
  20 of 20 (control). Mutant 92 showed that the specification did not
  describe the interlock on a chunk's eighth sector; sections 1.4, 1.6, 5.1
  and the new 5.3 of the specification and section 4.1 of the interface
  now do.
- Mutant 16 (`u_peer_ingress.acc_xor` stuck at 1 in the logic of
  `u_stripe_bank1.read_en`, rtl/dce_stripe_bank.sv line 51) still
  survives (the mutants check on commit `5c4e1d1`). It adds port-A reads of the bank 1 macros whose
  data no user samples. A diagnostic simulation (not committed) of the
  mutant and the original over all eleven bench runs (about 222,000
  cycles) printed every output each cycle and found no difference, and no cycle read and wrote one address.
  No statement of the specification or interface tells it apart at the
  ports, so no test was written; this is simulation, not a proof.
- Section 5.2 of the specification says a rebuilt sector takes the same
  stages as a direct one plus accumulate and completion (11 cycles from
  the last peer beat). `test=latency` measured 12 in both stripe banks,
  because the stripe bank's read was issued one edge after the grant while
  a direct sector's read goes in the grant cycle. Commit `5c4e1d1` issues
  the first stripe bank read in the grant cycle (the release read already
  took the bank's port A before an accumulate read), and the run passes
  with 11.
- CI (`.ci/run`, `make test`) passed in a clean clone of commit `49f0241`
  with an empty HOME in 19 minutes 38 seconds, its function step at
  SIGNOFF PARTIAL with bench, coverage and mutants open on their pending
  rows.
- The design is flat, so there is no hierarchy, and flat timing is
  `signoff`'s own timing check.
- RTL freeze: the RTL was first frozen at commit `2d40cf5`, once the first
  full pass had been made on it. The one change since, commit `5c4e1d1`,
  has its reason in the commit (the failing `test=latency`). The RTL is
  frozen at `5c4e1d1` ("Troutdale-DCE Specification", section 15.1); a
  later RTL change needs a reason from a report, a review or a failing
  test.

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/runs.csv`,
with a record of each in `runs/`. signoff-04e is sign-off's layout checks
only (routing, antenna, DRC, LVS, parasitics, slack, clocks, electrical,
IR, power, corners) on signoff-04's build after the fixed ECO stage; the
function, netlist and constraint figures come from signoff-04 or from the
function checks on main. `runs/signoff.csv` holds the figures
that signoff-04 recorded.

The targets come from the requirements and the locked limits in
`signoff/dce.limits.toml`. Figures marked "estimate" rest on placement or
global-route parasitics, not on an extracted layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 125 MHz core, 50 MHz APB, 25 MHz scan | constrained so; sdc and constrained pass | signoff-04 |
| Standard cells | about 31,000 (TABLE_DEPTH 32) | 32,212 logic cells at synthesis, without buffers and ties; 54,115 cells in the final database | flow-02-synth, signoff-01 |
| Macros | 14 at full size, 2,108,000 um2 | 14 placed, 2,108,006 um2 | flow-06-place |
| Outline | 3:2 at 53% | 2886.24 x 1924.02 um core, 56.7% in the final database | backend-05-pass |
| Direct throughput | 33 cycles a sector | 33 | signoff-04 (bench `test=workload`) |
| Direct latency | at most 8 cycles | 7 | signoff-04 (bench `test=workload`) |
| Function | bench, coverage 90%, mutants | 11 runs pass on the RTL (rebuilt-sector latency 11 cycles); coverage 100% of lines and branches, 4 branches excluded with reasons; mutants 29 of 30 and 20 of 20; the netlists of signoff-04 predate the RTL change | `signoff run --only lock,design,bench,coverage,mutants` on main after 8d43e54; signoff-04 |
| Setup, every mode, slow | no violation | -0.662 ns in func and bist (18 endpoints, TNS -2.865 ns); shift passes. signoff-04: -2.937 ns | signoff-04e (layout checks on backend-09's ECO) |
| Hold, slow and fast | no violation | func and bist pass; shift -0.339 ns at slow (2 endpoints), -0.231 ns at fast (9) | signoff-04e |
| Clock insertion delay | at most 3.0 ns | 2.778 ns at slow (extracted) | signoff-04e, `make check-clock` |
| Clock skew | at most 0.6 ns | clk 1.038 ns at slow, 0.740 ns at typical, 0.567 ns at fast over register and SRAM pins; pclk 0.604 ns at slow; clock pin slew 807 ps at typical against 150 | signoff-04e, `make check-clock` |
| Routing | no short or open | 16 shorts to the supply grid, 1 TopMetal1 spacing, no open | signoff-04e |
| Static IR drop at 1.25 x peak | 2% per rail (1.6% at the peak) | 1.629% VSS at the peak window's power; VDD passes | signoff-04e |
| EM at 1.25 x peak current | 60% of the LEF DC limit | Metal1 rails 1.683 (VSS) and 1.210 (VDD) of that limit, one Metal5 VSS segment 2.749; vias and top metals within | signoff-04e, `make check-em` |
| DRC and LVS | clean | DRC main deck 1 marker (TM1.b), extra decks left out as at a release; LVS 2 shorts joining the supplies to signal nets | signoff-04e |
| Scan | 8 chains within one flop | 8 chains of 1,047 and 1,048, a pattern shifted through each on the final netlist | signoff-04, `make check-scan` |
| BIST | March C- on all 14 macros | passes in RTL and both netlists (bench `test=bist`) and detects injected faults (`make test-bist-fault`) | signoff-04 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: `signoff run --only lock,design,bench,coverage,mutants`, the own tests (CRC, signature polynomials, BIST fault detection and its signature compare timing, APB crossing under resets, reference model), synthesis, floorplan and placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI, about 6 minutes); `make model-mutant` shows each faulty variant caught |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stage by stage, each restarting from the stage that changed; `make eco` makes the last repairs on the routed database on extracted parasitics |
| `make views` | the hand-off views under `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by mode |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/dce.toml --record`, the own checks and the hand-off views |
| `make check-scan check-four-state check-clock check-em check-trunk` | the own checks on the final database |

The tools needed are those installed on the build machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS counts), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 and `rumur` (Debian package, for `make model`). `.ci/run`
installs the Debian packages that CI uses and calls `make test`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design as a datasheet: operation, units, memories, pipeline, clocks, resets, modes, floorplan, power grid, clock tree, budgets, test |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet on one address or resource |
| `doc/design_review.rst` | the review table: failing case, severity, fix and covering test |
| `runs/` | run table and records |
| `signoff/pending` | every open sign-off item with its figure |
