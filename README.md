# avellino-rfa

avellino-rfa is the release-consistency fence agent of one coherent die-to-die port of an accelerator
die. It counts the writes that leave the die and their acknowledgments in two counting tables, completes
scoped releases once every earlier write of their context and scope is acknowledged, and keeps a
two-epoch blocked Bloom filter of remote write notices, so that an acquire invalidates every L2 line
that a remote die may have written. It is one flat ASAP7 block at 900 MHz with about 50,000 standard
cells and 19 SRAM macros: 16 filter banks (`fakeram_256x64`), two counting tables
(`fakeregfile_64x64`) and a hold queue (`fakeregfile_32x46`).

## Targets and results

The figures come from the frozen RTL (commit cbbf644) and the full run of the sign-off command on the
routed, filled and streamed layout after its ECO round (run eco-1, flow of commit df9cacb), unless the table names another run. Timing through the SRAMs rests on
their typical-only views with a 10% derate, and their power on their views and the assumed figures, so
those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +14.1 ps (an output budget), +29.4 ps register to register | eco-1 |
| Hold at SS, TT and FF | at least 0 | +15.2 ps at SS, +4.6 ps at FF | eco-1 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | eco-1 |
| Scan shift | 100 MHz | setup +455 ps at SS in `shift`; a pattern shifts through all nine chains of the final netlist | eco-1 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | 315.1 ps and 19.7 fF at worst | eco-1 |
| Static IR drop | at most 2% per rail | 3.55% VDD, 4.26% VSS, at the hold queue's register file; 1.418% and 1.256% with the new grid (M9 straps still 1.6 um) on a copy of the same layout | eco-1, grid-1 |
| Routing | no violation | 4 M4 spacing markers, no open or short | eco-1 |
| Utilization | 56% | 55.6% at the floorplan, 58.6% in the final layout | place-1, eco-1 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | place-1 |
| SLVT share | at most 28% of cells | 12.9% in the final layout | eco-1 |
| Cells | about 50,000 (limit 100,000) | 49,262 after synthesis, 57,869 counted by `make check-floorplan` in the final layout | eco-1 |
| Power at TT on the workload | none given | 110.4 mW, 91.0 mW of it in the SRAMs, with the release side at its duty limit | power-1 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Sustained lookup rate | at least 3.6 per cycle | 3.973 per cycle, with the release side running beside the lookups | bench `+test=workload`, power-1 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | eco-1 |

<img src="runs/eco_1.png" width="320" alt="routed layout">

The picture is the final layout of run eco-1: the filter banks in a ring round the crossbar, the
counting tables and hold queue at the west side of the centre.

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um
(34,457 um2), die 187.650 x 187.920 um (35,264 um2). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification and reference model, two Murphi models, the full-size RTL, its self-checking
testbench (twelve runs, all passing), coverage and mutants, the constraints for the modes `func` and
`shift`, and the flow from synthesis to the routed, filled and streamed layout with scan flops, chains,
clock gates, clock trees and an ECO round on the routed database. On that layout the sign-off command
passes 26 checks, among them slack (setup and hold in both modes at every corner), electrical, clocks,
lvs and drc (run eco-1). The hand-off views in `views/` come from it. The locked port entries now give
every port a budget, driver and load in both modes, and the SDC meets them: the sdc check passed its 23 items on the eco-1 layout and
in the early run on the new placement (run place-2), and the sdc rows are gone from `signoff/pending`.

The design is not signed off. The committed flow now differs from the one that built eco-1 (commit
df9cacb), and its rebuild has not been routed to the end yet (run route-3), so no layout of the current
flow has a sign-off run. The figures in the table above and `views/` still come from eco-1. The
changes are:

- A new power grid for the currents that sign-off uses (run grid-1): one-cut stacks to 0.16 um M7 links
  every 5.4 um per net, dense M7 straps over the register files, 0.1 um via arrays over the macros,
  and M9 straps 1.4 um wide on a 5.0 um pitch. The bump model is two 4 x 4 arrays with 144 points
  per net. On a regridded copy of the eco-1 layout, with the M9 straps still 1.6 um wide, the drop was
  1.418% on VDD and 1.256% on VSS.
- The outer banks of each column stand 2.16 um off their neighbours, to clear the 4 M4 spacing markers
  of runs route-2 and eco-1.
- Cells are padded by one site, global routing keeps more of M2 and M3 for pin access, and the flow's
  scan_en delays count from the mean clock arrival (run place-2). The rebuild's global route has no
  overflow, setup +13.4 ps at SS and hold +5.6 ps at FF (run route-3). `make check-place`,
  `make check-floorplan` and the early sign-off run pass on its placement.
- The ECO round skips detailed routing when its repair changes nothing. A way to route only the
  changed nets was tried and not adopted (run eco-2).

Open (each stands in `signoff/pending` with its figure, from run eco-1):

- ir: 3.55% on VDD and 4.26% on VSS in eco-1. The new grid is in the flow, and the rows stay until the
  rebuilt layout is judged.
- routing: 4 M4 spacing markers in eco-1, where two stacked filter banks met.
- Detailed routing takes hours: route-2 ran 4 h 47 min at eleven threads. The rebuild's first pass left
  24,837 violations (route-2: 28,154), with fewer on M3 and more M6 spacing at the new grid's stacks.
  Route-3 was stopped by the out-of-memory killer in its second pass. Trials on its global route
  (run route-x) show that most violations of the first pass are M2 pin-access conflicts of the cells,
  which the grid does not cause, and that neither less M2 capacity in global routing nor two sites
  of padding changes their count by more than 10%. The cause of the long total is not removed.
- The ECO round's router sweeps the whole die in its first passes (3 h 26 min in eco-1).
- The one-site cell padding is set in the placement stages only. The clock-tree, repair and
  global-route stages legalize their new cells, the hold buffers among them, without it.
- The hold buffers (5,096 after the tree) serve the scan shift paths and the SRAM inputs, so the cell
  count and utilization stay above the floorplan's (run place-2).
- The power grid joins the rails to the M8/M9 mesh through M7 links, which take 7.1% of the M7 area,
  while the requirements put power on M8 and M9 (review rows F5 and G2).
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4), within the specified 3
  to 6. `scripts/handshake.sh` binds a checker of the four-phase handshake into the RTL and catches it
  (run handshake-1), but the sign-off bench may only use ports and the mutation check simulates a
  flattened netlist, so it stays a survivor there.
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
| `make eco` | timing and slew ECO round on the routed database, into `build/flow/eco` with its own views |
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
