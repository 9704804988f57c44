# avellino-rfa

avellino-rfa is the release-consistency fence agent of one coherent die-to-die port of an accelerator
die. It counts the writes that leave the die and their acknowledgments in two counting tables, completes
scoped releases once every earlier write of their context and scope is acknowledged, and keeps a
two-epoch blocked Bloom filter of remote write notices, so that an acquire invalidates every L2 line
that a remote die may have written. It is one flat ASAP7 block at 900 MHz with about 50,000 standard
cells and 19 SRAM macros: 16 filter banks (`fakeram_256x64`), two counting tables
(`fakeregfile_64x64`) and a hold queue (`fakeregfile_32x46`).

<img src="runs/place_1.png" width="320" alt="placed layout">

The picture is the placed design of run place-1: the filter banks in a ring round the crossbar, the
counting tables and hold queue at the west side of the centre.

## Targets and results

The figures come from the frozen RTL (commit cbbf644) and the first full run of the sign-off command on
the routed, filled and streamed layout (run final-1, flow commit f41d42f, the layout of run route-2),
unless the table names another run. Timing through the SRAMs rests on their typical-only views with a
10% derate, and their power on their views and the assumed figures, so those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +17.5 ps (an output budget), +24.8 ps register to register | final-1 |
| Hold at SS, TT and FF | at least 0 | +6.4 ps at SS; -6.0 ps at FF on 6 SRAM write enables | final-1 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | final-1 |
| Scan shift | 100 MHz | setup +455 ps at SS in `shift`, hold as in `func`; the chains shift on the global-route netlist | final-1, route-2 |
| Slew | 320 ps (Liberty) | 54 pins over at SS, worst 382 ps; none at TT or FF | final-1 |
| Static IR drop | at most 2% per rail | 3.55% VDD, 4.26% VSS, at the hold queue's register file | final-1 |
| Routing | no violation | 4 M4 spacing markers, no open or short | final-1 |
| Utilization | 56% | 55.6% at the floorplan, 56.4% placed | place-1 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | place-1 |
| SLVT share | at most 28% of cells | 14.4% placed, 11.8% after the clock tree | place-1, route-1 |
| Cells | about 50,000 (limit 100,000) | 49,262 after synthesis, 63,488 with clock tree and hold buffers | final-1, route-1 |
| Power at TT on the workload | none given | 109.6 mW, 91.0 mW of it in the SRAMs | final-1 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Sustained lookup rate | at least 3.6 per cycle | 3.974 per cycle | bench `+test=workload` |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | signoff mutants |

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um
(34,457 um2), die 187.650 x 187.920 um (35,264 um2). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification and reference model, two Murphi models, the full-size RTL, its self-checking
testbench (twelve runs, all passing), coverage and mutants, the constraints for the modes `func` and
`shift`, and the flow from synthesis to the routed, filled and streamed layout with scan flops, chains,
clock gates and clock trees. The first full run of the sign-off command on that layout passed 24
checks (run final-1), lvs, drc, power, clocks and the setup of both modes among them.

Open (each stands in `signoff/pending` with its figure):

- Hold at FF misses by 6.0 ps on 6 SRAM write enables, and 54 pins miss the slew limit at SS. The ECO
  round on the routed database (`make eco`) adds hold buffers and repairs the slew; its result is not
  yet signed off.
- The static IR drop is 3.55% on VDD and 4.26% on VSS, at the three register files west of the centre,
  which each draw about 6 mW through the narrow stacks of their own grid. VSS also reads 2.07% at a
  standard cell on the top edge. Both call for a change of the power grid, which reruns the flow from
  the floorplan.
- Routing leaves 4 M4 spacing markers where two stacked filter banks meet (run route-2). They come
  from the gap between the banks, a floorplan change.
- The locked port entries give no driver to the clock, reset and scan-enable ports and no budget outside
  each entry's mode, so four items of the check `sdc` stand in `signoff/pending`.
- The power grid joins the rails to the M8/M9 mesh through M7 link straps, which take about 11% of
  the M7 tracks. The plan put power on M8 and M9 only; the review table gives the reason (F5).
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4). The specification allows
  3 to 6, so no test of the specification can catch it; it stays listed as a survivor.
- The project's scan shift and four-state scripts ran on the global-route netlist (run route-2), not
  yet on the final one.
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
| `make handoff` | copies the abstract and the two timing models into `views/` for integration |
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
