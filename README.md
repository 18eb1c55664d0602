# Troutdale-DCE

Troutdale-DCE is the drive clone and sector-rebuild engine of a RAID array
controller. It copies a failing member drive to a spare in LBA order, rebuilds
each sector that cannot be read from its peers and parity, and mirrors host
writes to the spare so that a host write and a clone write to one LBA never
reorder. It is one flat block, `dce`, in IHP SG13G2 at 125 MHz, with about
32,000 logic cells and fourteen SRAM macros, taken through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Layout](doc/layout.png)

The picture shows the routed design of signoff-10, the last full build of
the frozen RTL (`doc/layout.png`, made from its GDS by
flow/finish_image.py with the arguments of `make layout-final`;
`doc/layout_placed.png` shows its placement, by `make layout-image`): three
columns of two-port macros in four rows (stripe bank 0, stripe bank 1,
reorder queue, one 32-bit slice a row), the two bitmap macros at the north
edge and the east spine with the APB, register, BIST and host logic.


## Status

The design is **not signed off**, and release 1.0 is not made. The last
full sign-off run is signoff-10 (runs/signoff-10.rst): `make signoff
NUM_CORES=11 JOBS=11` in a clean clone of main at `b61c294`, from an empty
build folder in one make call, then `signoff run signoff/dce.toml
--record`, the own checks and the views. Its verdict is SIGNOFF FAIL with
24 checks passing; LVS failed only on its pending row (no LVS error), and
routing, DRC and slack are open, each miss with its row in
`signoff/pending`. `signoff run signoff/dce.toml --release` on the same
build, from this checkout so that the lock is compared, ended with
SIGNOFF FAIL, 27 passed (routing, DRC and slack failed; lock, record and
LVS passed). `make views`, `make views-readback`, `make
check-bist-netlist` and `make integration-tables` ran on it;
doc/integration.rst carries its figures.

- setup -0.117 ns at slow (32 endpoints, TNS -1.778 ns), SRAM read paths
  of reorder slice 0: the macro's clock pins came 0.33 ns after its
  capture flops after the ECO's route, where the tree stage put them 0.3
  ns ahead; hold -0.024 ns at fast into reorder slice 0's write data;
- 6 TopMetal1 spacing markers and 3 TM1.b DRC markers in one place between
  two clock trunks of the source ingress over the reorder column;
- the own clock check's skew: clk 1.315 ns at slow, pclk 0.708 ns
  (cause read in runs/backend-20-clock-skew-groups.rst).

Trials on earlier databases (runs/backend-21-advance-retap.rst): entering
each near-critical SRAM's clock advance buffer at the clock input of the
gate above its capture flops (`ECO_ADVANCE_RETAP=1`) gave, on a copy of
signoff-09's build after further ECO rounds, a sign-off run with no setup,
hold, routing, DRC or LVS miss (setup +0.055 ns, hold +0.034 ns); every
failed check there failed only on its pending row. Its first full build
(runs/signoff-11.rst) stopped in the ECO's detailed route on a congested
incremental global route when it ran in the first ECO round. Run as a third
round on signoff-10's result (a trial, same record), it routed clean, and
the sign-off run on it found no setup, hold, routing, DRC or LVS miss
(setup +0.038 ns, hold +0.034 ns); the flow now runs three ECO rounds with
the re-tap in the third, not yet through a full `make signoff`. A setup
margin for the ECO's sizing (on by default) gained nothing measurable.

What was not run: the sign-off command's extra DRC decks (the command
leaves them out of a design of this size); any silicon measurement.
Earlier fixes and findings are in runs/history.rst and the run records.

## Targets and results

Figures come from signoff-10. The limits are the requirements' and those
of `signoff/dce.limits.toml`; runs are listed in `runs/runs.csv`, and
`runs/signoff.csv` holds the figures that the sign-off command recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 125 MHz core, 50 MHz APB, 25 MHz scan | constrained so; sdc and constrained pass | signoff-10 |
| Standard cells | about 31,000 (TABLE_DEPTH 32) | 32,573 logic cells without buffers and ties, 41,011 at synthesis, 59,775 placed | signoff-10 |
| Macros | 14 at full size | 14 placed, 2,108,006 um2 | signoff-10 |
| Outline | 3:2, die area goal 5.60 to 5.66 mm2 | die 2906.40 x 1946.70 um (5.658 mm2), 58.8% of the core used | signoff-10 |
| Direct throughput, latency | 33 cycles a sector, at most 8 | 33, 7 (rebuilt sector 11) | signoff-10 (bench) |
| Function | bench, coverage 90%, mutants | bench, gatesim and equivalence pass; 100% of lines and branches; mutants 96.7%, survivor 16 | signoff-10 |
| Setup, every mode | no violation | -0.117 ns at slow in func and bist (32 endpoints, TNS -1.778 ns); shift +2.540 ns | signoff-10 |
| Hold, every corner | no violation | -0.024 ns at fast in func and bist (1 endpoint, reorder slice 0 B_DIN[19]); shift passes; +0.074 ns at typical, +0.111 ns at slow | signoff-10 |
| Slew, load, fanout | Liberty and macro limits | pass, port buffers pass | signoff-10 |
| Clock insertion delay | at most 3.0 ns | 2.950 ns at slow | signoff-10, `make check-clock` |
| Clock skew | at most 0.6 ns | clk 1.315 ns at slow, 0.950 ns at typical, 0.718 ns at fast; pclk 0.708 ns at slow | signoff-10, `make check-clock` |
| Clock pin slew, port skew | 150 ps at typical; 0.5 ns | 93.2 ps; clk 0.410 ns, pclk 0.455 ns at slow | signoff-10 |
| Power | reported | 261.7 mW at the peak workload (macros 184.5 mW) | signoff-10 |
| Static IR drop | 1.6% at the peak | 1.237% (14.84 mV on VDD, 14.7 mV on VSS) | signoff-10 |
| EM at 1.25 x peak | 60% of the LEF DC limit | Metal5 0.767, Metal1 0.641 of that limit; every trunk at its width | signoff-10, `make check-em`, `make check-trunk` |
| Routing, DRC, LVS | clean | 6 TopMetal1 spacing markers and 3 TM1.b in one place; LVS clean | signoff-10 |
| Antenna | no net over the rule | 0 | signoff-10 |
| Scan | 8 chains within one flop | 8 chains of 1,068, shifted on the final netlist with no wrong bit | signoff-10, `make check-scan` |
| BIST | March C- on all 14 macros | passes on the RTL and both netlists (gatesim); on the final netlist each of two planted macro faults is flagged in BIST_STATUS with its own signature | signoff-10, `make check-bist-netlist` |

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
