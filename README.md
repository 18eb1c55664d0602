# Troutdale-DCE

Troutdale-DCE is the drive clone and sector-rebuild engine of a RAID array
controller. It copies a failing member drive to a spare in LBA order, rebuilds
each sector that cannot be read from its peers and parity, and mirrors host
writes to the spare so that a host write and a clone write to one LBA never
reorder. It is one flat block, `dce`, in IHP SG13G2 at 125 MHz, with about
32,000 logic cells and fourteen SRAM macros, taken through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Layout](doc/layout.png)

The picture shows the routed design of signoff-01 (`doc/layout.png`, made
from its GDS by flow/finish_image.py with the arguments of `make
layout-final`; `doc/layout_placed.png` shows the
placement): three columns of two-port macros in four
rows (stripe bank 0, stripe bank 1, reorder queue, one 32-bit slice a row), the
two bitmap macros at the north edge and the east spine with the APB, register,
BIST and host logic.

## Status

The design is **not signed off**. The current RTL has been taken through
the flow to a routed database and GDS (backend-05-pass), and the first full
`signoff run signoff/dce.toml --record` has been run on them (signoff-01). Every
check but the kit's DRC deck finished; DRC was still running after an
hour when the session had to end, so the run has no verdict line and
wrote no `runs/signoff.csv`. Function, gate-level simulation,
equivalence, crossings, placement, macros, grid, power and the constraint
checks pass; timing, electrical, clocks, routing, antenna and IR miss, and
each miss stands in `signoff/pending` with its figure, own checks' misses
under keys without a colon. runs/signoff-01.rst gives the tool's lines, the
diagnosis and the fixes that follow.

- Function: `signoff run --only lock,design,bench,coverage,mutants` passes
  (ten bench runs, coverage 100% of lines and 98.6% of branches, mutants 29
  of 30 and 18 of 20). The bench measures 33 cycles a sector on the direct
  path and a latency of 7 cycles.
- Three mutants survive the bench and still need better tests: 16
  (`u_peer_ingress.acc_xor` stuck at 1 in the logic of
  `u_stripe_bank1.read_en`, rtl/dce_stripe_bank.sv line 51), 92
  (`u_sweep.flush` stuck at 1 in the logic of `u_release.chunk_inflight`,
  rtl/dce_release.sv line 381) and 98 (`u_apb_bridge.bus_valid` stuck at 1
  in the logic of `u_regs.bus_error`, rtl/dce_regs.sv line 443), from the
  mutants check of signoff-01.
- CI (`make test`) passed in a clean clone of commit `bf5982f` in about 23
  minutes (no file that CI uses has changed since): the function checks,
  the own tests, placement, the floorplan and scan check, and `signoff run
  --early` (lock, sdc, constrained, exceptions).
- The design is flat, so there is no hierarchy, and flat timing is
  `signoff`'s own timing check.
- RTL freeze: the RTL was frozen at commit `2d40cf5`, the last change to
  `rtl/`, once the first full pass had been made on it ("Troutdale-DCE
  Specification", section 15.1). A later RTL change needs a reason from a
  report, a review or a failing test.
- Back end of this pass (runs/backend-04-clock.rst,
  runs/backend-05-pass.rst): the clock tree is built with the Metal5 clock
  wire estimate, loads over the fanout limit are split, and a timed leaf
  balance narrows the spread; detailed routing is bounded at 20 passes.
  The ECO stage on the routed database (`make eco`) exists but has not been
  run, so `make finish` takes the routed database as it is. The finish
  stage renames nets that share a cell's name before the final netlist is
  written (flow/finish_names.tcl).
- The build that signoff-01 judged was made stage by stage with the flow's
  ORFS commands in a second build variant, then put in place of the first,
  not by one `make signoff` from a clean checkout; `make signoff` runs the
  same stages and has not been run end to end.

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/runs.csv`,
with a record of each in `runs/`. signoff-01 did not reach the end that
writes `runs/signoff.csv` (see Status).

The targets come from the requirements and the locked limits in
`signoff/dce.limits.toml`. Figures marked "estimate" rest on placement or
global-route parasitics, not on an extracted layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 125 MHz core, 50 MHz APB, 25 MHz scan | constrained so; sdc and constrained pass | signoff-01 |
| Standard cells | about 31,000 (TABLE_DEPTH 32) | 32,212 logic cells at synthesis, without buffers and ties; 54,115 cells in the final database | flow-02-synth, signoff-01 |
| Macros | 14 at full size, 2,108,000 um2 | 14 placed, 2,108,006 um2 | flow-06-place |
| Outline | 3:2 at 53% | 2886.24 x 1924.02 um core, 56.7% in the final database | backend-05-pass |
| Direct throughput | 33 cycles a sector | 33.0 | signoff-01 (bench `test=workload`) |
| Direct latency | at most 8 cycles | 7 | signoff-01 (bench `test=workload`) |
| Function | bench, coverage 90%, mutants | 10 runs pass on RTL and both netlists; 100% lines, 98.6% branches; mutants 29/30, 18/20 | signoff-01 |
| Setup, every mode, slow | no violation | -2.470 ns in func and bist (222 endpoints, BIST signature wires); shift passes | signoff-01 |
| Hold, slow and fast | no violation | -0.164 ns at fast in func and bist; -2.131 ns at slow in shift (APB port registers) | signoff-01 |
| Clock insertion delay | at most 3.0 ns | 2.871 ns at slow (extracted) | signoff-01, `make check-clock` |
| Clock skew | at most 0.6 ns | 1.134 ns at slow, 0.820 ns at typical, 0.636 ns at fast over clk register and SRAM pins | signoff-01, `make check-clock` |
| Routing | no short or open | 4 shorts and 1 spacing to the supply grid (39 router markers) | signoff-01 |
| Static IR drop at 1.25 x peak | 2% per rail (1.6% at the peak) | 1.956% VSS, 1.704% VDD at the peak window's power | signoff-01 |
| EM at 1.25 x peak current | 60% of the LEF DC limit | Metal1 rails 1.317 and Metal5 straps 1.722 of that limit; vias and top metals within | signoff-01, `make check-em` |
| DRC and LVS | clean | LVS: only the four routing shorts; DRC: the deck had not finished after an hour | signoff-01 |
| Scan | 8 chains within one flop | 8 chains of 1,047 and 1,048, a pattern shifted through each on the final netlist | `make check-scan` on signoff-01's layout |
| BIST | March C- on all 14 macros | passes in RTL and both netlists (bench `test=bist`) and detects injected faults (`make test-bist-fault`) | signoff-01 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: `signoff run --only lock,design,bench,coverage,mutants`, the own tests (CRC, signature polynomials, BIST fault detection, APB crossing under resets, reference model), synthesis, floorplan and placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI, about 6 minutes); `make model-mutant` shows each faulty variant caught |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stage by stage, each restarting from the stage that changed; `make eco` (last repairs on the routed database) is a stage of its own, not yet run |
| `make views` | the hand-off views under `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by mode |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/dce.toml --record` and the own checks |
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
