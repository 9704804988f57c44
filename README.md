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
routed, filled and streamed layout after its ECO round (run eco-1, whose flow is that of the commit
that added `runs/eco_1.rst`), unless the table names another run. Timing through the SRAMs rests on
their typical-only views with a 10% derate, and their power on their views and the assumed figures, so
those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +14.1 ps (an output budget), +29.4 ps register to register | eco-1 |
| Hold at SS, TT and FF | at least 0 | +15.2 ps at SS, +4.6 ps at FF | eco-1 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | eco-1 |
| Scan shift | 100 MHz | setup +455 ps at SS in `shift`; a pattern shifts through all nine chains of the final netlist | eco-1 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | 315.1 ps and 19.7 fF at worst | eco-1 |
| Static IR drop | at most 2% per rail | 3.55% VDD, 4.26% VSS, at the hold queue's register file | eco-1 |
| Routing | no violation | 4 M4 spacing markers, no open or short | eco-1 |
| Utilization | 56% | 55.6% at the floorplan, 58.6% in the final layout | place-1, eco-1 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | place-1 |
| SLVT share | at most 28% of cells | 12.9% in the final layout | eco-1 |
| Cells | about 50,000 (limit 100,000) | 49,262 after synthesis, 57,869 counted by `make check-floorplan` in the final layout | eco-1 |
| Power at TT on the workload | none given | 109.6 mW, 91.0 mW of it in the SRAMs | eco-1 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Sustained lookup rate | at least 3.6 per cycle | 3.974 per cycle | bench `+test=workload` |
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
lvs and drc (run eco-1). The hand-off views in `views/` come from it.

The design is not signed off. Open (each stands in `signoff/pending` with its figure):

- The static IR drop is 3.55% on VDD and 4.26% on VSS, at the three register files west of the
  centre, which each draw about 6 mW through the narrow stacks of their own grid. Trials on a copy of
  the database brought them below 2% with denser M7 straps and full via arrays over the register
  files, but left 2.06% on VSS at 11 cells of the top row (run eco-1). A change of the grid reruns
  the flow from the floorplan, so none is in the flow yet.
- Routing leaves 4 M4 spacing markers where two stacked filter banks meet (runs route-2 and eco-1).
  They come from the gap between the banks, a floorplan change.
- The locked port entries give no driver to the clock, reset and scan-enable ports and no budget outside
  each entry's mode, so four items of the check `sdc` stand in `signoff/pending`.
- The full run of eco-1 ended SIGNOFF FAIL only on pending rows for hold and slew that the ECO had made
  stale. They were removed, and a run of slack and electrical alone on the same layout followed.
- The power grid joins the rails to the M8/M9 mesh through M7 link straps, which take about 11% of
  the M7 tracks. The plan put power on M8 and M9 only; the review table gives the reason (F5).
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4). The specification allows
  3 to 6, so no test of the specification can catch it; it stays listed as a survivor.
- The ECO round's router does not keep to the touched nets: its first passes run over the whole die,
  and the round took 3 h 26 min at eight threads.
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

It runs `signoff run signoff/avellino_rfa.toml --only lock,design,bench,coverage,mutants`, the flow through
placement with its checks (`make check-place`), `signoff run --early` on the placed database, and the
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
