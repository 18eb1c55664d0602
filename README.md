# Troutdale-DCE

Troutdale-DCE is the drive clone and sector-rebuild engine of a RAID array
controller. It copies a failing member drive to a spare in LBA order, rebuilds
each sector that cannot be read from its peers and parity, and mirrors host
writes to the spare so that a host write and a clone write to one LBA never
reorder. It is one flat block, `dce`, in IHP SG13G2 at 125 MHz, with about
32,000 logic cells and fourteen SRAM macros, taken through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Layout](doc/layout.png)

The picture shows the routed design of signoff-06, the release build of
the frozen RTL (`doc/layout.png`, made from its GDS by
flow/finish_image.py with the arguments of `make layout-final`;
`doc/layout_placed.png` shows the
placement): three columns of two-port macros in four
rows (stripe bank 0, stripe bank 1, reorder queue, one 32-bit slice a row), the
two bitmap macros at the north edge and the east spine with the APB, register,
BIST and host logic.


## Status

The design is **not signed off**. The last complete run is signoff-06
(runs/signoff-06.rst): `make signoff NUM_CORES=12 JOBS=12` in a clean clone
at commit `4e8b095`, restarted once from placement, then
`signoff run signoff/dce.toml --record`, the own checks and the views. Its
verdict is SIGNOFF FAIL. 20 checks pass, and the layout is clean (no
routing marker, no antenna net, LVS and DRC clean, IR 1.24% against 1.6%).
Open, each with its row in `signoff/pending`: setup -2.143 ns at slow,
hold -0.149 ns at fast, 35 slew and 21 load pins, clock pin slew 883 ps,
port skew 0.521 ns, and the own clock check's skew (1.079 ns at slow).

The causes of those misses, the fixes made since and their trials are in
runs/backend-16-links-leaves-passes.rst: scan chains stitched again on the
final placement, clock leaves cut by location, the global route's later
repair passes routed incrementally (setup at global route -0.438 ns,
against -2.183 ns in signoff-06), and an ECO that may resize registers and
buffer drivers at their largest drive. The release build with them,
signoff-07, is running at the time of this commit.

What was not run: the sign-off command's extra DRC decks (as at a
release, its main deck runs), a from-scratch build of the current commit
in one make call (signoff-06 and signoff-07 were restarted from placement
or later, and their records say from which commit each stage's files
came), and any silicon measurement. Earlier fixes and findings are in
runs/history.rst.

## Targets and results

Figures come from signoff-06 unless the row names another run. The limits
are the requirements' and those of `signoff/dce.limits.toml`; runs are
listed in `runs/runs.csv`, and `runs/signoff.csv` holds the figures that
the sign-off command recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 125 MHz core, 50 MHz APB, 25 MHz scan | constrained so; sdc and constrained pass | signoff-06 |
| Standard cells | about 31,000 (TABLE_DEPTH 32) | 32,573 logic cells without buffers and ties, 41,011 at synthesis, 56,921 placed | signoff-06 |
| Macros | 14 at full size | 14 placed, 2,108,006 um2 | signoff-06 |
| Outline | 3:2, die area goal 5.60 to 5.66 mm2 | die 2906.40 x 1946.70 um (5.658 mm2), 57.7% of the core used | signoff-06 |
| Direct throughput, latency | 33 cycles a sector, at most 8 | 33, 7 (rebuilt sector 11) | signoff-06 (bench) |
| Function | bench, coverage 90%, mutants | 11 runs pass on the RTL and both netlists; 100% of lines and branches; mutants 96.7%, survivor 16 | signoff-06 |
| Setup, every mode | no violation | -2.143 ns at slow in func and bist (18 endpoints); shift +2.215 ns | signoff-06 |
| Hold, every corner | no violation | -0.149 ns at fast, -0.105 ns at typical, -0.011 ns at slow (scan links) | signoff-06 |
| Slew, load, fanout | Liberty and macro limits | 35 slew and 21 load pins over at slow; fanout passes | signoff-06 |
| Clock insertion delay | at most 3.0 ns | 2.884 ns at slow | signoff-06, `make check-clock` |
| Clock skew | at most 0.6 ns | clk 1.079 ns at slow, 0.732 ns at typical, 0.580 ns at fast; pclk passes | signoff-06, `make check-clock` |
| Clock pin slew | 150 ps at typical | 883 ps, 148 of 8,544 pins over | signoff-06 |
| Power | reported | 258.6 mW at the peak workload (macros 184.5 mW) | signoff-06 |
| Static IR drop | 1.6% at the peak | 1.24% (14.9 mV) | signoff-06 |
| EM at 1.25 x peak | 60% of the LEF DC limit | Metal1 0.750, Metal5 0.760 of that limit | signoff-06, `make check-em` |
| Routing, DRC, LVS, antenna | clean | clean | signoff-06 |
| Scan | 8 chains within one flop | 8 chains of 1,068, shifted on the final netlist with no wrong bit | signoff-06, `make check-scan` |
| BIST | March C- on all 14 macros | passes on the RTL and both netlists, detects injected faults | signoff-06, CI |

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
