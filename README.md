# avellino-rfa

avellino-rfa is the release-consistency fence agent of one coherent die-to-die port of an accelerator
die. It counts the writes that leave the die and their acknowledgments in two counting tables, completes
scoped releases once every earlier write of their context and scope is acknowledged, and keeps a
two-epoch blocked Bloom filter of remote write notices, so that an acquire invalidates every L2 line
that a remote die may have written. It is one flat ASAP7 block at 900 MHz with about 50,000 standard
cells and 19 SRAM macros: 16 filter banks (`fakeram_256x64`), two counting tables
(`fakeregfile_64x64`) and a hold queue (`fakeregfile_32x46`).

## Targets and results

The figures come from the frozen RTL (commit cbbf644) and the rebuilt layout of the current flow,
routed to 0 violations (run route-4) and judged by the sign-off command before its ECO round (run
final-2, flow of commit 41886c3), unless the table names another run. Timing through the SRAMs rests
on their typical-only views with a 10% derate, and their power on their views and the assumed
figures, so those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +13.1 ps register to register, +72.6 ps at the outputs | final-2 |
| Hold at SS, TT and FF | at least 0 | +13.2 ps at SS, +8.7 ps at TT, +0.7 ps at FF | final-2 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | final-2 |
| Scan shift | 100 MHz | setup +368 ps at SS in `shift`; a pattern shifts through all nine chains of eco-1's netlist | final-2, eco-1 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | 37 pins over 320 ps at SS (worst 357.3 ps); 21.1 fF at worst | final-2 |
| Static IR drop | at most 2% per rail | 1.571% VDD, 1.249% VSS | final-2 |
| Routing | no violation | 0 violations, no open or short | final-2 |
| Utilization | 56% | 55.6% at the floorplan | place-1 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | place-1 |
| SLVT share | at most 28% of cells | 11.7% at global route | route-3 |
| Cells | about 50,000 (limit 100,000) | 49,262 after synthesis, 63,584 at global route, 44,373 counted by sign-off (buffers and ties aside) | route-3, final-2 |
| Power at TT on the workload | none given | 110.6 mW, with the release side at its duty limit | final-2 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Sustained lookup rate | at least 3.6 per cycle | 3.973 per cycle, with the release side running beside the lookups | bench `+test=workload`, final-2 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | final-2 |

<img src="runs/final_2.png" width="320" alt="routed layout">

The picture is the final layout of run final-2 (`flow/image.tcl` on `build/flow/final`): the filter
banks in a ring round the crossbar, the counting tables and hold queue at the west side of the centre.

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um
(34,457 um2), die 187.650 x 187.920 um (35,264 um2). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification and reference model, two Murphi models, the full-size RTL, its self-checking
testbench (twelve runs, all passing), coverage and mutants, the constraints for the modes `func` and
`shift`, and the flow from synthesis to the routed, filled and streamed layout with scan flops, chains,
clock gates, clock trees and an ECO round on the routed database. The rebuild with the new power grid
routed to 0 violations in 2 h 42 min (run route-4), and on its final layout the sign-off command passed
26 checks, ir and routing among them, with only electrical failing (run final-2). `signoff/pending` is
empty.

The design is not signed off. Open:

- electrical: 37 pins over the 320 ps slew limit at SS on 14 nets in final-2. The ECO round repairs
  them on the routed database, and its layout has not been judged yet.
- Hold at FF is +0.7 ps in final-2, with no margin. The ECO round repairs to a 5 ps margin.
- The hand-off views in `views/` still come from run eco-1. They are replaced by `make handoff` from
  the ECO round of the rebuilt layout.
- Detailed routing takes 2 h 42 min, against about 90 minutes wanted, so `make signoff` from a clean
  clone takes about six hours and has not been run. Most markers of the first passes lie inside
  AO221x1, OA33x2 and AO32x1 cells, whose five or six neighbouring input pins need alternating M2
  tracks (run route-4). Keeping these masters out of synthesis is the next step and has not been
  routed.
- The ECO round's router sweeps the whole die in its first three passes (about 45 minutes each at
  eight threads), however few nets it changed. A way to route only the changed nets was tried and not
  adopted (run eco-2).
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
