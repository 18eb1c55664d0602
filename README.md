# Troutdale-DCE

Troutdale-DCE is the drive clone and sector-rebuild engine of a RAID array
controller. It copies a failing member drive to a spare in LBA order, rebuilds
each sector that cannot be read from its peers and parity, and mirrors host
writes to the spare so that a host write and a clone write to one LBA never
reorder. It is one flat block, `dce`, in IHP SG13G2 at 125 MHz, with about
32,000 logic cells and fourteen SRAM macros, taken through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Layout](doc/layout.png)

The picture shows the routed design of signoff-12, the release build
(`doc/layout.png`, made from its GDS by flow/finish_image.py with the
arguments of `make layout-final`; `doc/layout_placed.png` shows its
placement, by `make layout-image`): three columns of two-port macros in
four rows (stripe bank 0, stripe bank 1, reorder queue, one 32-bit slice a
row), the two bitmap macros at the north edge and the east spine with the
APB, register, BIST and host logic.


## Status: release 1.0, release 1.1 in progress

Release 1.0 can be built again from its own commit: `git checkout a7afb76`
(tagged `v1.0`) in a clean clone, link `build/` to an empty folder, and run
`make signoff NUM_CORES=11 JOBS=11`. Later commits change the flow, so the
main branch does not rebuild release 1.0.


Release 1.0 is commit `a7afb76`, built as signoff-12 (runs/signoff-12.rst):
`make signoff NUM_CORES=11 JOBS=11` in a clean clone of that commit, from
an empty build folder in one make call, which ran the flow to GDS, then
`signoff run signoff/dce.toml --record`, the own checks and the hand-off
views. The sign-off command's verdict is **SIGNOFF PASS** (28 passed; lock,
frozen, rebuilt, levels, faults and record not applicable in the clone).
`signoff run signoff/dce.toml --release` on the same build, from the main
checkout at `2475b02` (the next commit, which adds that build's
runs/signoff.csv) so that the lock is compared, also gave **SIGNOFF PASS**
(30 passed; frozen, rebuilt, levels and faults not applicable).
Later commits add only the records of that build and these documents.

Release 1.0 did not repeat. A second `make signoff NUM_CORES=11 JOBS=11`
of the same flow, constraints and RTL (a clean clone of `6f65c45`, on a
second machine of the same kind) ended with SIGNOFF FAIL on slack: hold at
the fast corner missed by 0.011 ns on two scan inputs (a chain link from
`u_release.g_fifo[3]` into `u_release.g_fifo[0]`, two clock-gate groups
with no cell between them), while setup was +0.069 ns and every other check
passed. That build matched signoff-12 through global routing and parted at
the detailed route (253 markers against 229). Specification section 13.6
derives the closure margins from this spread (0.05 ns of hold at fast,
0.02 ns of setup at slow); `make check-margins` holds a build to them, and
signoff-12 itself does not meet the hold margin (+0.037 ns).

Work toward release 1.1 on the main branch (its latest build, signoff-18,
below, passes the sign-off command and fails one own check):

- Repeatability. A repeat of signoff-12's flow from its own databases on
  this machine matched it in content through the unrepaired global route
  and parted in the global route repair's antenna rounds, whose check runs
  in parallel; the detailed route repeated exactly. The antenna repair now
  runs on one thread, and two repeats of that repair then matched
  signoff-12's route in content (runs/backend-25-repeat.rst).
- Margins. The ECO works to 0.17 ns of hold at fast and 0.11 ns of setup at
  slow, derived in specification section 13.6, and renames the nets that
  share a cell's name before it extracts (OpenSTA dropped their wires).
- Scan chains are ordered by clock tile and gate, with a delay cell on each
  of the 683 links between groups (runs/backend-23-scan-groups.rst).
- Clock tree. The structure of specification section 12 (an H-tree to one
  tap per tile, gates copied per tile, two-level local trees, pads to one
  latency) is an off-by-default trial (`CTS_TILE_TREE=1`). Its latest
  version (v9, runs/backend-27-tile-capture-roots.rst) keeps each SRAM's
  capture gate on one root, clocks the roots that launch failing gate
  enables up to 0.2 ns early and trims the pads on the global routes. On the
  global routes it passes the skew limit at every corner for both clocks
  (clk 0.511 / 0.334 / 0.233 ns, pclk 0.131 ns at slow) and its global route
  repair ends at -0.069 ns of setup, against -0.012 ns for the tree
  builder's tree in signoff-14. It has not been routed in detail or signed
  off. The design review's section 4 lists its open findings.
- Clock insertion. The tree builder pads every branch to its slowest
  branch before the flow moves each gate's first buffer beside the gate,
  which makes the large gated groups that set that target faster; the other
  branches stayed late. The tree stage now lifts each late subtree past one
  of the builder's delay buffers at a time (flow/cts_trim.tcl,
  specification section 12.3), and the latest register of signoff-18 comes
  at 2.804 ns at slow (runs/signoff-18.rst).
- RTL. Six defects at mode, reset and register edges are repaired (the BIST
  drain, a source sector dropped in the drain, a CTRL write in the cycle in
  which DONE clears CLONE, BUSY and the idle-only writes under host
  traffic, a lowered WATCHDOG, the APB bridge under a short core reset),
  each with a test that fails on the earlier RTL (`test=edges`,
  `test=regs`, `make test-apb`).
- Flow. The scan ports keep their buffers through the scan restitch; a
  trunk net on which the global router stops keeps its rule for the
  detailed route; the ECO repairs shift-only hold paths on its extraction
  (flow/eco_shift_hold.tcl) in four rounds, sets the port budgets again on
  its extracted tree, and in a fifth round puts delay cells on the APB
  request registers, whose shift hold no shift-only pin reaches
  (flow/eco_shift_ports.tcl, specification section 13.6). The ECO holds
  every signal port net through its setup sizing and hold repair, so that
  hold delay goes after a port's buffer and the port nets keep the wires
  of the detailed route (flow/eco_port_nets.tcl); a round stops if a new
  cell stands on a port net (scripts/eco_port_probe.tcl shows the check
  stop on an unheld repair).
- Survivors. The three mutants that the sign-off's draw leaves alive (16,
  27 and 97) are each proved to change no output, by a miter of the RTL
  against the mutated copy (abc pdr or k-induction), and each proof fails
  on an observable mutant (`make test-formal`, part of `make test`,
  tests/formal/README.rst). The sign-off command does not read these
  proofs and still lists the three as survivors.

signoff-18, the latest build (`make signoff NUM_CORES=12 JOBS=12` in a
clean clone whose tree equals `c306d9e`, from an empty build folder, in one
make call; runs/signoff-18.rst), routed clean: no routing violation, short
or open, no DRC marker (590 rules), LVS clean, no antenna net, every ECO
round at 0 markers after its route. Its sign-off run, with the locked
limits compared, gave **SIGNOFF PASS** (29 passed; frozen, rebuilt, levels
and faults not applicable, and record written to `runs/signoff.csv` rather
than compared); from the main checkout, with that record in place, the
command on the same build gave **SIGNOFF PASS** with 30 passed, lock and
record among them. Setup is +0.102 ns at slow, hold +0.139 ns at fast in func
and bist and +0.119 ns in shift, within the margins of specification
section 13.6 (`make check-margins` passes); power 261.2 mW, static IR drop
1.231% (an estimate). The clock insertion delay is 2.804 ns at slow against
the 3.0 ns limit, 0.196 ns to spare in this one build (the figure moved by
up to 0.1 ns between the builds signoff-14 to signoff-17). Its miss, with
its row in `signoff/pending`:

- Own check: clock skew (`make check-clock`, row `clock_skew`) clk
  0.890 / 0.688 / 0.567 ns at slow / typical / fast against 0.6 ns, pclk
  0.628 ns at slow, each within release 1.0's figures. `make signoff`
  therefore still ends with an error, from `make check-clock`, after the
  sign-off command has run.

The floorplan, scan shift, four-state, EM, trunk width and margins checks
passed on it, and so did the hand-off views with their IR and EM reports,
the views' read-back and views-compare, and `make check-topmetal2` found no
marker on its GDS. The ECO holds the signal port nets through its repairs
(no new cell stood on a port net in any round). That is one build's
result: no second build of this commit was made, and signoff-15, at 11
threads, parted from signoff-16 at the placement.

A probe with a stricter copy of the kit's antenna deck (a diode counted
only once the net reaches it) on signoff-14's GDS found 10 gates over the
ratio of 200 and 5 over 220 (at most 238.8), nine of them inside SRAMs,
eight at address inputs; the kit's deck and the sign-off's antenna check pass them
(runs/signoff-15.rst, section "Probes"). Two builds of one flow also parted
in the tree stage's detailed placement, whose mirroring step mirrored one
cell more in signoff-15 than in signoff-14 from the same inputs.

The hand-off views of signoff-12, timed in OpenSTA (`make views-readback`),
read -0.140 ns of worst func setup at slow where sign-off reads +0.050 ns.
The read-back had taken the kit's later standard-cell Liberty (revision
0.1.4, about 2% slower) where sign-off and the flow read the platform's
0.1.3, and the views scaled the extracted resistance at slow and fast where
sign-off scales only capacitance (doc/integration.rst section 9). Both are
fixed: views written by the present flow from signoff-12's database agree
with sign-off within 1.8 ps at every corner, and `make views-compare`, which
`make signoff` runs, fails beyond 10 ps. A chip timed with the 0.1.4 cells
must keep 0.120 ns on `clk` at slow for this block.

What was not run: the sign-off command's extra DRC decks (the command
leaves them out of a design of this size); dynamic IR drop; timing models of
the bist and shift modes; any silicon measurement. Earlier fixes and
findings are in runs/history.rst and the run records.

## Known issues

- `dce:drc:rule/TM2.bR`, the kit's recommended rule that a TopMetal2 line
  beside one wider than 5 um keeps 5 um of space where the two run in
  parallel for more than 50 um. Release 1.0 (signoff-12) and signoff-16
  draw each TopMetal2 supply pair as two 14 um straps 2 um apart across
  the whole core width (flow/pdn.tcl at `a7afb76` and `da9096a`, read
  here), which breaks the rule once for each pair: a run of `da9096a`
  from a clean checkout, made outside this project's runs, reported
  13 markers at x 1453.31 um, the middle of the pairs' run, and y 47.00,
  143.64, 275.94 um and ten more. The sign-off command's DRC passed both layouts, and the
  kit's deck run with only its topmetal2 table reported no TM2.bR marker
  on a test pair of that shape. These two layouts were not checked again
  here (their builds are not on this machine). The grid now sets the
  pairs 5 um apart (flow/pdn.tcl, specification section 11.2);
  `make check-floorplan` (in `make test`) measures every TopMetal2
  rectangle of the placed database against the rule, and
  `make check-topmetal2` (in `make signoff`) runs the kit's topmetal2
  table and scripts/topmetal2_wide_space.drc, which judges every facing
  edge, on the final GDS. On signoff-17 and signoff-18, built with the new grid, both decks
  found no marker (runs/signoff-17.rst, runs/signoff-18.rst).

## Targets and results

Figures come from signoff-12, the release build. The limits are the
requirements' and those of `signoff/dce.limits.toml`; runs are listed in
`runs/runs.csv`. `runs/signoff.csv` holds the figures that the sign-off
command recorded for signoff-18, the latest build (written by its
`--record` run, runs/signoff-18.rst); release 1.0's record is the one in
commit `2475b02`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 125 MHz core, 50 MHz APB, 25 MHz scan | constrained so; sdc and constrained pass | signoff-12 |
| Standard cells | about 31,000 (TABLE_DEPTH 32) | 32,573 logic cells without buffers and ties, 41,011 at synthesis, 59,814 placed | signoff-12 |
| Macros | 14 at full size | 14 placed, 2,108,006 um2 | signoff-12 |
| Outline | 3:2, die area goal 5.60 to 5.66 mm2 | die 2906.40 x 1946.70 um (5.658 mm2), 58.9% of the core used | signoff-12 |
| Direct throughput, latency | 33 cycles a sector, at most 8 | 33, 7 (rebuilt sector 11) | signoff-12 (bench) |
| Function | bench, coverage 90%, mutants | bench, gatesim and equivalence pass; 100% of lines and branches; mutants 96.7%, survivor 16 | signoff-12 |
| Setup, every mode | no violation, +0.02 ns margin at slow | +0.050 ns at slow in func and bist; shift +2.914 ns | signoff-12 |
| Hold, every corner | no violation, +0.05 ns margin at fast | +0.037 ns at fast in func and bist; +0.074 ns at typical, +0.106 ns at slow; shift +0.061 ns | signoff-12 |
| Slew, load, fanout | Liberty and macro limits | pass, port buffers pass | signoff-12 |
| Clock insertion delay | at most 3.0 ns | 2.761 ns at slow | signoff-12, `make check-clock` |
| Clock skew | at most 0.6 ns | clk 1.228 ns at slow, 0.783 ns at typical, 0.592 ns at fast; pclk 0.705 ns at slow (open) | signoff-12, `make check-clock` |
| Clock pin slew, port skew | 150 ps at typical; 0.5 ns | 107.3 ps; 0.499 ns | signoff-12 |
| Power | reported | 261.6 mW at the peak workload (macros 184.5 mW) | signoff-12 |
| Static IR drop | 1.6% at the peak | 1.233% (14.8 mV on VDD, 14.7 mV on VSS), an estimate: the macros' power is the kit's typical figure | signoff-12 |
| IR at 1.25 x peak | 2% | 1.542% on VDD, 1.533% on VSS (estimate, as above) | signoff-12, `make views` |
| EM at 1.25 x peak | 60% of the LEF DC limit | Metal5 0.767, Metal1 0.641 of that limit (estimate, as above); every trunk at its width | signoff-12, `make check-em`, `make check-trunk` |
| Routing, DRC, LVS | clean | no marker, no DRC marker (590 rules), LVS clean | signoff-12 |
| Antenna | no net over the rule | 0 | signoff-12 |
| Scan | 8 chains within one flop | 8 chains of 1,068, shifted on the final netlist with no wrong bit | signoff-12, `make check-scan` |
| BIST | March C- on all 14 macros | passes on the RTL and both netlists (gatesim); on the final netlist each of two planted macro faults is flagged in BIST_STATUS with its own signature | signoff-12, `make check-bist-netlist` |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: `signoff run --only lock,design,bench,coverage,mutants`, the own tests (CRC, signature polynomials, BIST fault detection and its signature compare timing, APB crossing under resets, reference model, survivor proofs), synthesis, floorplan and placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI, about 6 minutes); `make model-mutant` shows each faulty variant caught |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stage by stage, each restarting from the stage that changed; `make eco` makes the last repairs on the routed database on extracted parasitics |
| `make views` | the hand-off views under `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by mode |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/dce.toml --record`, the own checks and the hand-off views |
| `make check-scan check-four-state check-clock check-em check-trunk check-margins check-topmetal2` | the own checks on the final database; `check-margins` holds sign-off's worst hold and setup to the margins of specification section 13.6; `check-topmetal2` runs the kit's topmetal2 table and scripts/topmetal2_wide_space.drc (rule TM2.bR) on the final GDS |
| `make views-readback views-compare` | the hand-off views read back, and timed in OpenSTA against the sign-off run within 10 ps a corner |

The tools needed are those installed on the build machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS counts), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, SymbiYosys with Yices and ABC (`make test-formal`), Python 3 and `rumur` (Debian package, for `make model`). `.ci/run`
installs the Debian packages that CI uses and calls `make test`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design as a datasheet: operation, units, memories, pipeline, clocks, resets, modes, floorplan, power grid, clock tree, budgets, test |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet on one address or resource |
| `doc/design_review.rst` | the review table: failing case, severity, fix and covering test |
| `runs/` | run table and records |
| `signoff/pending` | every open sign-off item with its figure |
