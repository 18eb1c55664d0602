# Troutdale-DCE

Troutdale-DCE is the drive clone and sector-rebuild engine of a RAID array
controller. It copies a failing member drive to a spare in LBA order, rebuilds
each sector that cannot be read from its peers and parity, and mirrors host
writes to the spare so that a host write and a clone write to one LBA never
reorder. It is one flat block, `dce`, in IHP SG13G2 at 125 MHz, with about
32,000 logic cells and fourteen SRAM macros, taken through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Layout](doc/layout.png)

The picture shows the routed design of signoff-09, the last build of
the frozen RTL (`doc/layout.png`, made from its GDS by
flow/finish_image.py with the arguments of `make layout-final`;
`doc/layout_placed.png` shows its placement, by `make layout-image`): three
columns of two-port macros in four rows (stripe bank 0, stripe bank 1,
reorder queue, one 32-bit slice a row), the two bitmap macros at the north
edge and the east spine with the APB, register, BIST and host logic.


## Status

The design is **not signed off**, and release 1.0 is not made. The last
full sign-off run is signoff-09 (runs/signoff-09.rst): `make signoff
NUM_CORES=11 JOBS=11` in a clean clone of main, from an empty build folder
in one make call, every stage on the content of `5a098f4`, then `signoff
run signoff/dce.toml --record`, the own checks and the views. Its verdict
is SIGNOFF FAIL with 22 checks passing. The clocks and electrical checks
failed only on their pending rows, since everything they measure now
passes, and those rows were removed; routing, DRC, LVS and slack are open,
each miss with its row in `signoff/pending`. `signoff run signoff/dce.toml
--release` on the same build, from this checkout so that the lock is
compared, ended with SIGNOFF FAIL, 26 passed (routing, DRC, LVS and slack
failed; lock and record passed). `make views`, `make views-readback`, `make
check-bist-netlist` and `make integration-tables` passed on it;
doc/integration.rst carries its figures.

- setup -0.068 ns at slow (10 endpoints, TNS -0.170 ns), SRAM read paths
  of reorder slice 0 first: the macro's clock pins are reached 0.225 ns
  after its capture flops, where the tree stage put them 0.3 ns ahead;
  hold -0.010 ns at fast at the first flop of `peer_data[27]`;
- 3 shorts, 2 LVS shorts and 1 TM1.b marker in one spot over reorder slice
  0's macro, where two clock trunks of the source ingress cross it on
  Metal4 among the macro's supply columns; the ECO's first route cleared
  the spot, and its antenna rounds brought back 12 markers;
- the own clock check's skew: clk 1.251 ns at slow, pclk 0.700 ns.

A second ECO round on signoff-09's database, run as a trial and judged by
a full `signoff run` (runs/backend-19-second-eco-round.rst), left no
routing marker, no LVS short, no DRC marker and no hold miss, and setup
-0.009 ns at one SRAM read path of reorder slice 0, whose clock advance
buffer is an `sg13g2_buf_2` that the ECO holds. A third round on that
result, with the SRAM clock advance buffers whose read paths came within
0.1 ns taken to `sg13g2_buf_8` (`ECO_ADVANCE_MARGIN`, off by default),
left setup -0.005 ns at 2 endpoints of reorder slice 3 and again no
routing, LVS, DRC or hold miss: the best database so far, from trials on a
copy of signoff-09's build. The flow now runs two ECO rounds by default;
no full `make signoff` has run with it yet.

Fixed in this build (runs/backend-18-slew-limit-eco-hold.rst): a slew
limit of 1.0 ns for the global route's repair (its end went from -1.012
to -0.281 ns on signoff-08's route), and the ECO's hold repair on
placement estimates, which had stalled for two hours in signoff-08. Clock
pin slew (102.8 ps at typical), port buffers and the trunk check now pass.

What was not run: the sign-off command's extra DRC decks (the command
leaves them out of a design of this size); any silicon measurement.
Earlier fixes and findings are in runs/history.rst and the run records.

## Targets and results

Figures come from signoff-09. The limits are the requirements' and those
of `signoff/dce.limits.toml`; runs are listed in `runs/runs.csv`, and
`runs/signoff.csv` holds the figures that the sign-off command recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 125 MHz core, 50 MHz APB, 25 MHz scan | constrained so; sdc and constrained pass | signoff-09 |
| Standard cells | about 31,000 (TABLE_DEPTH 32) | 32,573 logic cells without buffers and ties, 41,011 at synthesis, 59,542 placed | signoff-09 |
| Macros | 14 at full size | 14 placed, 2,108,006 um2 | signoff-09 |
| Outline | 3:2, die area goal 5.60 to 5.66 mm2 | die 2906.40 x 1946.70 um (5.658 mm2), 58.8% of the core used | signoff-09 |
| Direct throughput, latency | 33 cycles a sector, at most 8 | 33, 7 (rebuilt sector 11) | signoff-09 (bench) |
| Function | bench, coverage 90%, mutants | bench, gatesim and equivalence pass; 100% of lines and branches; mutants 96.7%, survivor 16 | signoff-09 |
| Setup, every mode | no violation | -0.068 ns at slow in func and bist (10 endpoints); shift +2.560 ns | signoff-09 |
| Hold, every corner | no violation | -0.010 ns at fast in every mode (1 endpoint, peer_data[27]); +0.039 ns at typical, +0.043 ns at slow | signoff-09 |
| Slew, load, fanout | Liberty and macro limits | pass, port buffers pass | signoff-09 |
| Clock insertion delay | at most 3.0 ns | 2.897 ns at slow | signoff-09, `make check-clock` |
| Clock skew | at most 0.6 ns | clk 1.251 ns at slow, 0.897 ns at typical, 0.676 ns at fast; pclk 0.700 ns at slow | signoff-09, `make check-clock` |
| Clock pin slew, port skew | 150 ps at typical; 0.5 ns | 102.8 ps; clk 0.397 ns, pclk 0.452 ns at slow | signoff-09 |
| Power | reported | 261.5 mW at the peak workload (macros 184.5 mW) | signoff-09 |
| Static IR drop | 1.6% at the peak | 1.236% (14.83 mV on VDD, 14.71 mV on VSS) | signoff-09 |
| EM at 1.25 x peak | 60% of the LEF DC limit | Metal5 0.766, Metal1 0.641 of that limit; every trunk at its width | signoff-09, `make check-em`, `make check-trunk` |
| Routing, DRC, LVS | clean | 3 shorts and 3 spacing markers, 1 TM1.b, 2 LVS shorts, in one spot | signoff-09 |
| Antenna | no net over the rule | 0 | signoff-09 |
| Scan | 8 chains within one flop | 8 chains of 1,068, shifted on the final netlist with no wrong bit | signoff-09, `make check-scan` |
| BIST | March C- on all 14 macros | passes on the RTL and both netlists (gatesim); on the final netlist each of two planted macro faults is flagged in BIST_STATUS with its own signature | signoff-09, `make check-bist-netlist` |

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
