# Troutdale-DCE

Troutdale-DCE is the drive clone and sector-rebuild engine of a RAID array
controller. It copies a failing member drive to a spare in LBA order, rebuilds
each sector that cannot be read from its peers and parity, and mirrors host
writes to the spare so that a host write and a clone write to one LBA never
reorder. It is one flat block, `dce`, in IHP SG13G2 at 125 MHz, with about
32,000 logic cells and fourteen SRAM macros, taken through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Layout](doc/layout.png)

The picture shows the routed design of signoff-07, the last build of
the frozen RTL (`doc/layout.png`, made from its GDS by
flow/finish_image.py with the arguments of `make layout-final`;
`doc/layout_placed.png` shows the
placement): three columns of two-port macros in four
rows (stripe bank 0, stripe bank 1, reorder queue, one 32-bit slice a row), the
two bitmap macros at the north edge and the east spine with the APB, register,
BIST and host logic.


## Status

The design is **not signed off**, and release 1.0 is not made. The last
full sign-off run is signoff-07 (runs/signoff-07.rst): `make signoff
NUM_CORES=12 JOBS=12` in clean clones of main, restarted at the tree stage
and at detailed routing as the scripts changed (the record names the commit
of each stage; the build inputs equal those of `4c0771e`), then `signoff
run signoff/dce.toml --record`, the own checks and the views. Its verdict
is SIGNOFF FAIL with 22 checks passing; routing, DRC and LVS fail, and
slack, clocks and electrical are open, each miss with its row in
`signoff/pending`. `signoff run signoff/dce.toml --release` on the same
build, from this checkout so that the lock is compared, also ended with
SIGNOFF FAIL (24 passed; routing, DRC, LVS, slack, clocks and electrical
failed), and `make views-readback`, `make check-bist-netlist` and `make
integration-tables` passed on it; doc/integration.rst carries its figures.

- setup -0.253 ns at slow (44 endpoints), hold -0.070 ns at fast at the
  first flop of an unbuffered scan port;
- five scan_in ports without a buffer, a fault of the scan restitch fixed
  in `62f1d4f`;
- 5 shorts, 1 LVS short and 1 TM1.b marker in one spot beside reorder
  slice 0, left by the ECO route;
- clock pin slew 459 ps on 4 pins, and the own clock check's skew (clk
  1.078 ns at slow, pclk 0.758 ns) and trunk check (one net without its
  rule).

The first `make signoff` from an empty build folder in one make call,
signoff-08 (runs/signoff-08.rst), was stopped in its ECO after its hold
repair had run two hours in a congested incremental global route; it has
no verdict. Its global route ended at -1.012 ns (signoff-07: -0.438 ns).
The fixes made since signoff-07 (runs/backend-17-mixed-nets-eco.rst):
leaf buffers for far registers on tree nets that also drive buffers (the
cause of the 4 slow clock pins), and ECO buffers at setup-path drivers
that have no larger drive, which took setup on signoff-07's database
from -0.253 ns (44 endpoints) to -0.075 ns (1 endpoint) in a trial judged
by `signoff run --only slack,electrical,clocks`; the leaf buffers have not
been through a sign-off run yet. A rip-up of the nets at the ECO route's
last markers made that spot worse in the trial and is off by default.

What was not run: a sign-off run on a build with these fixes; the sign-off
command's extra DRC decks (the command leaves them out of a design of
this size); any silicon measurement. Earlier fixes and findings are in
runs/history.rst.

## Targets and results

Figures come from signoff-07. The limits are the requirements' and those
of `signoff/dce.limits.toml`; runs are listed in `runs/runs.csv`, and
`runs/signoff.csv` holds the figures that the sign-off command recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 125 MHz core, 50 MHz APB, 25 MHz scan | constrained so; sdc and constrained pass | signoff-07 |
| Standard cells | about 31,000 (TABLE_DEPTH 32) | 32,573 logic cells without buffers and ties, 41,011 at synthesis, 57,758 placed | signoff-07 |
| Macros | 14 at full size | 14 placed, 2,108,006 um2 | signoff-07 |
| Outline | 3:2, die area goal 5.60 to 5.66 mm2 | die 2906.40 x 1946.70 um (5.658 mm2), 58.1% of the core used | signoff-07 |
| Direct throughput, latency | 33 cycles a sector, at most 8 | 33, 7 (rebuilt sector 11) | signoff-07 (bench) |
| Function | bench, coverage 90%, mutants | 11 runs pass on the RTL and both netlists; 100% of lines and branches; mutants 96.7%, survivor 16 | signoff-07 |
| Setup, every mode | no violation | -0.253 ns at slow in func and bist (44 endpoints); shift +1.851 ns | signoff-07 |
| Hold, every corner | no violation | -0.070 ns at fast, -0.042 ns at typical, -0.021 ns at slow (scan_in[0]) | signoff-07 |
| Slew, load, fanout | Liberty and macro limits | pass; 5 scan_in ports unbuffered | signoff-07 |
| Clock insertion delay | at most 3.0 ns | 2.797 ns at slow | signoff-07, `make check-clock` |
| Clock skew | at most 0.6 ns | clk 1.078 ns at slow, 0.781 ns at typical, 0.608 ns at fast; pclk 0.758 ns at slow | signoff-07, `make check-clock` |
| Clock pin slew, port skew | 150 ps at typical; 0.5 ns | 459 ps on 4 of 8,544 pins; clk 0.419 ns, pclk 0.456 ns | signoff-07 |
| Power | reported | 260.0 mW at the peak workload (macros 184.5 mW) | signoff-07 |
| Static IR drop | 1.6% at the peak | 1.22% VSS, 1.20% VDD | signoff-07 |
| EM at 1.25 x peak | 60% of the LEF DC limit | Metal1 0.563, Metal5 0.764 of that limit | signoff-07, `make check-em` |
| Routing, DRC, LVS | clean | 5 shorts and 7 more markers, 1 TM1.b, 1 LVS short, in one spot | signoff-07 |
| Antenna | no net over the rule | 0 | signoff-07 |
| Scan | 8 chains within one flop | 8 chains of 1,068, shifted on the final netlist with no wrong bit | signoff-07, `make check-scan` |
| BIST | March C- on all 14 macros | passes on the RTL and both netlists (gatesim); on the final netlist each of two planted macro faults is flagged in BIST_STATUS with its own signature | signoff-07, `make check-bist-netlist` |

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
