# avellino-rfa

avellino-rfa is the release-consistency fence agent of one coherent die-to-die port of an accelerator
die. It counts the writes that leave the die and their acknowledgments in two counting tables, completes
scoped releases once every earlier write of their context and scope is acknowledged, and keeps a
two-epoch blocked Bloom filter of remote write notices, so that an acquire invalidates every L2 line
that a remote die may have written. It is one flat ASAP7 block at 900 MHz with about 50,000 standard
cells and 19 SRAM macros: 16 filter banks (`fakeram_256x64`), two counting tables
(`fakeregfile_64x64`) and a hold queue (`fakeregfile_32x46`).

## Targets and results

The figures come from the frozen RTL (commit cbbf644) and the full run of the sign-off command with
`--record` on the rebuilt layout after its ECO round (run eco-3, flow of commit 1b9736f; later commits
change documents and the Makefile's ECO call only), unless the table names another run. That run
printed SIGNOFF OPEN: 28 checks passed and electrical is open. Timing through the SRAMs rests on their
typical-only views with a 10% derate, and their power on their views and the assumed figures, so
those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +13.1 ps register to register, +72.6 ps at the outputs | eco-3 |
| Hold at SS, TT and FF | at least 0 | +13.2 ps at SS, +8.7 ps at TT, +0.7 ps at FF | eco-3 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | eco-3 |
| Scan shift | 100 MHz | setup +368 ps at SS in `shift`; a pattern shifts through all nine chains of the final netlist (SCAN PASS) | eco-3 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | 19 pins over 320 ps at SS on six nets (worst 352.4 ps), open; 21.1 fF at worst | eco-3 |
| Static IR drop | at most 2% per rail | 1.571% VDD, 1.249% VSS | eco-3 |
| Routing | no violation | 0 violations, no open or short; drc, lvs and the GDS checks pass | eco-3 |
| Utilization | 56% | 55.6% at the floorplan, 58.7% in the final layout | place-1, eco-3 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | place-1 |
| SLVT share | at most 28% of cells | 12.9% of 57,950 cells in the final layout (`make check-floorplan`) | eco-3 |
| Cells | about 50,000 (limit 100,000) | 49,262 after synthesis, 63,584 at global route, 44,373 counted by sign-off (buffers and ties aside) | route-3, eco-3 |
| Power at TT on the workload | none given | 110.6 mW, with the release side at its duty limit | eco-3 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Sustained lookup rate | at least 3.6 per cycle | 3.973 per cycle, with the release side running beside the lookups | bench `+test=workload`, eco-3 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | eco-3 |

<img src="runs/final_2.png" width="320" alt="routed layout">

The picture is the final layout of run final-2 (`flow/image.tcl` on `build/flow/final`), which the
ECO round of eco-3 changes only in the threshold voltage of seven cells: the filter banks in a ring
round the crossbar, the counting tables and hold queue at the west side of the centre.

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um
(34,457 um2), die 187.650 x 187.920 um (35,264 um2). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification and reference model, two Murphi models, the full-size RTL, its self-checking
testbench (twelve runs, all passing), coverage and mutants, the constraints for the modes `func` and
`shift`, and the flow from synthesis to the routed, filled and streamed layout with scan flops, chains,
clock gates, clock trees and an ECO round on the routed database. The rebuild with the new power grid
routed to 0 violations in 2 h 42 min (run route-4). On its final layout after the ECO round the
sign-off command passed 28 checks, ir (1.571% and 1.249%), routing, drc, lvs and slack in both modes
among them (run eco-3). The project's own scripts passed on the same netlist and database
(`scripts/xcheck.sh`, `scripts/scan_shift.sh` through all nine chains, `make check-floorplan` and
`make check-views`, run views-2), and `scripts/handshake.sh` passed on the RTL with the current bench.
The hand-off views in `views/` come from eco-3. No release has been made, since the block is not
signed off.

The design is not signed off. Open:

- electrical (in `signoff/pending`): 19 pins over the 320 ps slew limit at SS, worst 352.4 ps, on six
  nets of nine or ten loads whose drivers are already SLVT (run eco-3). The ECO round swaps the
  drivers of slew misses to SLVT, which fixed 18 of final-2's 37 pins without rerouting. A buffer or
  a stronger driver needs a routed ECO: the repair-and-reroute round swept the whole die for two
  hours and stopped with DRT-1231 on an untouched scan flop (run eco-3). Repair before routing with
  a slew margin, so that extraction does not push these nets over, has not been tried.
- Hold at FF is +0.7 ps, with no margin, since the ECO round no longer inserts hold buffers.
- `make signoff` from a clean clone has not been run. From the stage times of runs cells-1, route-4
  and eco-3, its rebuild would take about 4 h 15 min at the pinned thread counts (33 minutes to
  global route, 2 h 42 min of detailed routing, then fill, views and the ECO round), and the sign-off
  run took 25 minutes at eleven cores. This is an estimate, not a measured run.
- Detailed routing takes 2 h 42 min, against about 90 minutes wanted. Most markers of the first
  passes lie inside AO221x1, OA33x2 and AO32x1 cells, whose five or six neighbouring input pins need
  alternating M2 tracks (run route-4). Without these masters the rebuild keeps timing at global route
  (setup +10.4 ps, hold +9.6 ps, run cells-1); its detailed route has not been run.
- The ECO round's settings `eco_setup_margin` and `eco_hold_margin` in `flow/backend_settings.tcl`
  are no longer read. They stay because that file is an input of every back-end stage, and editing it
  would rerun the clock tree and the router.
- The one-site cell padding is set in the placement stages only. The clock-tree, repair and
  global-route stages legalize their new cells, the hold buffers among them, without it.
- The hold buffers (5,096 after the tree) serve the scan shift paths and the SRAM inputs, so the cell
  count and utilization stay above the floorplan's (run place-2).
- The power grid joins the rails to the M8/M9 mesh through M7 links, which take 7.1% of the M7 area,
  while the requirements put power on M8 and M9 (review rows F5 and G2).
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4), within the specified 3
  to 6, so no port test can catch it (run mutant-1). `scripts/handshake.sh` binds a checker of the
  four-phase handshake into the RTL and catches it (run handshake-1), but the sign-off bench may only
  use ports and the mutation check simulates a flattened netlist, so it stays a survivor there.
- The bench leaves every APB transfer within 50 ns of a reset unchecked. Run mutant-1 found that the
  interface specification's table gave one edge too many to the error window after a core reset; the
  table now follows the RTL.
- The design has one level, so flat timing across a hierarchy does not apply.
- The SDC sets no limit on clock-path slew, so the project has no script of its own for it; the sign-off
  check `clocks` judges the clock edges.

## Use

The tools that the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `/opt/orfs/flow`, Yosys, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of the flow, and rumur for the Murphi models (Debian
package `rumur`, installed by `make model` where it is missing).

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
| `make signoff` | every result from a clean checkout, the sign-off command and the project's own checks (hours) |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `scripts/xcheck.sh NETLIST` | four-state Icarus run: no control output unknown after reset |
| `scripts/scan_shift.sh NETLIST` | shifts a pattern through every scan chain of a scan netlist |
| `make check-views` | holds the hand-off Liberty models to the block at each corner (`scripts/check_views.sh`) |
| `scripts/handshake.sh [RTL]` | the bench with a checker of the register handshake bound into the RTL (`make handshake`) |

Make `build/` a link to a folder under `/var/cache` before a long run. A stage reruns only when the
content of its inputs changes.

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
| `runs/` | the run table and records |
