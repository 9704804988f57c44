# avellino-rfa

avellino-rfa is the release-consistency fence agent of one coherent die-to-die port of an accelerator
die. It counts the writes that leave the die and their acknowledgments in two counting tables, completes
scoped releases once every earlier write of their context and scope is acknowledged, and keeps a
two-epoch blocked Bloom filter of remote write notices, so that an acquire invalidates every L2 line
that a remote die may have written. It is one flat ASAP7 block at 900 MHz with about 50,000 standard
cells and 19 SRAM macros: 16 filter banks (`fakeram_256x64`), two counting tables
(`fakeregfile_64x64`) and a hold queue (`fakeregfile_32x46`).

## Targets and results

The layout figures are those of release 1.0 (commit f053797): the frozen RTL (commit cbbf644) and
the full run of the sign-off command with `--record` on the layout that `make signoff` rebuilt from
a clean clone of commit b80872c (run record-1 on run clean-1's layout). That run printed SIGNOFF
PASS: 29 checks passed, and frozen, antenna, levels, faults and record (written by `--record`) do
not apply. The current commit has a new power grid (run grid-2), and its rebuilt layout has not
been signed off yet, so rows that name grid-2, bench-2 or model-2 come from the current commit and
the others from release 1.0. Timing through the SRAMs rests on their typical-only views with a 10%
derate, and their power and the IR drop on those views and the assumed per-macro figures, so the
figures marked (estimate) are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +35.8 ps into registers (worst from an input port), +22.7 ps at the outputs (estimate through the SRAMs) | record-1 |
| Hold at SS, TT and FF | at least 0 | +25.1 ps at SS, +16.3 ps at TT, +6.4 ps at FF (estimate at the SRAM pins) | record-1 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | record-1 |
| Scan shift | 100 MHz | setup +504.6 ps at SS in `shift`; a pattern shifts through all nine chains of the final netlist (SCAN PASS) | record-1, clean-1 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | worst 308.4 ps at SS, 18.2 fF at FF | record-1 |
| Static IR drop | at most 2% per rail | 1.449% VDD, 1.219% VSS with the 1.0 grid; 1.557% VDD, 1.466% VSS with the new grid on clean-1's layout (estimate) | record-1, grid-2 |
| Routing | no violation | 0 violations, no open or short; drc, lvs and the GDS checks pass | record-1 |
| Utilization | 56% | 55.8% at the floorplan, 56.6% placed, 59.3% in the final layout | clean-1, record-1 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | record-1 |
| Layers | signals M1 to M7, power M8 and M9 | new grid: signals on M1 to M7, supply wires only on M8 and M9 above the rails (`make check-floorplan`, item `supply_layers`); release 1.0 also had power on M7 | grid-2 |
| SLVT share | at most 28% of cells | 12.6% of 61,186 cells in the final layout (`make check-floorplan`) | clean-1 |
| Cells | about 50,000 (limit 100,000) | 50,394 after synthesis, 66,820 at global route, 45,924 counted by sign-off (buffers and ties aside) | clean-1, record-1 |
| Power at TT on the workload | none given | 110.5 mW with the release side at its duty limit (estimate) | record-1 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles (bench `+test=latency`) | bench-2 |
| Sustained lookup rate | at least 3.6 per cycle | 3.978 per cycle, with the release side running beside the lookups (bench `+test=workload`) | bench-2 |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | bench-2 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 109) | bench-2 |
| Release bars (`--release`) | nothing open | SIGNOFF PASS, 30 checks, on release 1.0 | release-1 |
| Rebuild and sign-off from a clean clone | one working session | 4 h 29 min for release 1.0 (3 h 52 min rebuild, 28 min sign-off command, 9 min scripts); the command failed only rebuilt, electrical and record, whose committed views, pending rows and figures came from the layout before it | clean-1 |

<img src="runs/clean_1.png" width="320" alt="routed layout">

The picture is the final layout of run clean-1 (release 1.0) after its ECO round (`make
image-final`): the filter banks in a ring round the crossbar, the counting tables and hold queue at
the west side of the centre.

## Releases

| Release | Commit | What changed | Runs |
|---|---|---|---|
| 1.0 | f053797 | first signed-off layout from the frozen RTL | clean-1, record-1, release-1 |
| 1.1 (in progress) | not made | power grid on M8 and M9 only, the APB reset checks and the H1 bench run, the counting model with the scanner, and the model cases as patches | grid-2, route-5, bench-2, model-2 |

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um
(34,457 um2), die 187.650 x 187.920 um (35,263 um2). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification and reference model, two Murphi models and their 16 cases (run model-2),
the full-size RTL, its self-checking testbench with every APB transfer checked around the resets,
coverage and mutants (run bench-2), the constraints for the modes `func` and `shift`, and the flow
from synthesis to the routed, filled and streamed layout with scan flops, chains, clock gates, clock
trees and an ECO round on the routed database. Release 1.0 is signed off: `make signoff` rebuilt
every result from a clean clone of b80872c in 3 h 52 min and ran the sign-off command and the
project's scripts after it (run clean-1), and with the views of that rebuild committed the full
sign-off run with `--record` on its layout printed SIGNOFF PASS with `signoff/pending` empty (run
record-1), as did `signoff run --release` (run release-1). The project's own scripts passed on the
same netlist and database in run clean-1: `scripts/xcheck.sh` (XCHECK PASS), `scripts/check_views.sh`
(VIEWS PASS, 82 ports at each corner), `scripts/handshake.sh` (HANDSHAKE PASS),
`scripts/scan_shift.sh` through all nine chains (SCAN PASS) and `make check-floorplan` (all passed).
The hand-off views in `views/` come from clean-1's ECO round.

The power grid now has every supply wire above the rails on M8 or M9 (run grid-2). `make
check-floorplan` fails on any supply shape on M1 to M7 beyond the rails and via pads, and it fails on
the 1.0 grid. On clean-1's layout the new grid passes the sign-off check `ir` (1.557% and 1.466%),
and the flow's KLayout deck on the grid alone reports only the classes that sign-off counts as stock. A rebuild
with its first form (12 stacks at every bank crossing) reached global route with no overflow, +11.5 ps
of setup and +11.0 ps of hold, but its first detailed-routing pass took 1.7 times the router's CPU
time of release 1.0 (run route-5), so the bank crossings now have 6 stacks. That form has not been
routed.

Open:

- Release 1.1 is not made. Its rebuilt layout has not been signed off, its views and figures are not
  committed, and `make signoff` from a clean clone of its commit has not run. `views/`,
  `runs/signoff.csv` and the picture are still release 1.0's, so on the current commit the sign-off
  checks rebuilt and record compare with the 1.0 layout.
- The sign-off check `ir` cannot judge a placed database ("extraction found no routed net"), so the
  grid was judged on copies of clean-1's routed database instead (run grid-2).
- Detailed routing took 2 h 39 min in clean-1, against about 90 minutes wanted. The last 90 markers
  of clean-1 (64 of them M6 spacing) lay in the middle of the crossbar (x 99.6 to 115.8 um), and 12
  of the 64 were against the M7 links' stacks (run route-5). The router time of the current grid is
  not known.
- Hold at FF is +6.4 ps in release 1.0, at an SRAM pin, after the 15 ps hold margin on the global
  route; the ECO round changes only threshold voltages and inserts no hold buffer. The new grid's
  global route kept +11.0 ps.
- Model cases C6 and C7 show no error with two release slots and stay listed misses (run model-2).
- The bench run `+test=slot_check` reaches the three situations of review row H1, but only a probe
  inside the RTL counted them, and it was not kept (run bench-2).
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4), within the specified 3
  to 6, so no port test can catch it (run mutant-1). `scripts/handshake.sh` binds a checker of the
  four-phase handshake into the RTL and catches it (run handshake-1), but the sign-off bench may only
  use ports and the mutation check simulates a flattened netlist, so it stays a survivor there.
- The bench does not catch an APB slave that leaves its reset one edge late, and no fault was run
  against the rule that a write performed just before a core reset has no effect after it (run
  bench-2).
- Current density in the grid is not judged (review row J6), and no run moved the bump array or left
  a site out (row J4).
- The one-site cell padding is set in the placement stages only. The clock-tree, repair and
  global-route stages legalize their new cells, the hold buffers among them, without it.
- The flow bounds `scan_en` into the APB domain with a `set_max_delay` in `flow/corners.tcl`, outside
  `constraints/`. Sign-off never reads it, and moving it would rerun every back-end stage.
- The ECO round saves its database under the fill stage's name (`5_3_fill` in `build/flow/eco`), so
  its log and failure line name that stage.
- The design has one level, so flat timing across a hierarchy does not apply.
- The SDC sets no limit on clock-path slew, so the project has no script of its own for it; the sign-off
  check `clocks` judges the clock edges.

## Use

The tools that the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `/opt/orfs/flow`, Yosys, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of the flow, and rumur for the Murphi models (Debian
package `rumur`; `make model` stops with that hint where it is missing).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/avellino_rfa.toml --only lock,design,bench,coverage,mutants`, the register
handshake check (`scripts/handshake.sh`), the flow through placement with its checks (`make check-place`), `signoff run --early` on the placed database, and the
floorplan and scan target check (`make check-floorplan`). Other targets:

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | floorplan, macros, pins, taps and power grid |
| `make place` | global placement, chain stitching, repair, detailed placement and the placed timing report |
| `make image` | picture of the placed layout |
| `make cts`, `make route`, `make final`, `make views` | clock tree, routing and fill, final database and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make route-repair` | reroutes the nets that the router's last report names (outside the chain) |
| `make eco` | slew ECO round on the routed database (SLVT twins for the drivers of slew misses, no rerouting), into `build/flow/eco` with its own views |
| `make handoff` | copies the ECO round's abstract and two timing models into `views/` for integration |
| `make image-final` | picture of the ECO round's layout |
| `make power-sources` | the bump feed points for the sign-off IR drop |
| `make signoff` | every result from a clean checkout, the sign-off command and the project's own checks (about 4 h 20 min, run clean-1) |
| `make model` | the two Murphi models and the 16 model cases of `tests/cases/` (outside CI, about 16 minutes, run model-2) |
| `scripts/xcheck.sh NETLIST` | four-state Icarus run: no control output unknown after reset |
| `scripts/scan_shift.sh NETLIST` | shifts a pattern through every scan chain of a scan netlist |
| `make check-views` | holds the hand-off Liberty models to the block at each corner (`scripts/check_views.sh`) |
| `scripts/handshake.sh [RTL]` | the bench with a checker of the register handshake and a probe of the release slots bound into the RTL, failing also when `+test=slot_check` misses one of the three slot situations of review row H1 (`make handshake`) |

Put `build/` on a disk with about 40 GB free before a long run: the router peaks at 32.8 GB of memory
(run clean-1) and the build folder holds about 3 GB. A stage reruns only when the content of its
inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | simulation models of the three SRAM kinds |
| `tb/` | the top-level testbench and the reference model |
| `model/` | the Murphi models |
| `constraints/` | the SDC of each mode |
| `flow/` | ORFS settings and the project's own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, the review table, integration notes and the floorplan rationale (`floorplan.rst`) |
| `tests/` | the model cases, and the benches of the scan, four-state and handshake scripts |
| `runs/` | the run table and records |
