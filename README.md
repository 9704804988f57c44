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

The figures come from the frozen RTL (commit cbbf644): placement from run place-1 (flow commit 3c217e6),
the clock tree and global route from run route-1 on the M8/M9 mesh (its clock tree rebuilt byte for byte
from the flow of commit aff3ebf in run route-2), and the bench, coverage and mutant runs of the sign-off
command. Timing through the SRAMs rests on their typical-only views with a 10%
derate, and timing before detailed routing rests on estimated wires, so those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +11.2 ps at global route; +17.5 ps in sign-off's slack check on the routed database before fill | route-1, route-2 |
| Hold at SS and FF | at least 0 | +27.5 ps at SS, +10.0 ps at FF, global route; -6.0 ps at FF on 6 SRAM write enables in sign-off's check of the routed database | route-1, route-2 |
| APB clock | 100 MHz | worst pclk path +4.5 ns, crossings within their 1.111 ns bound by +469 ps, placed | place-1 |
| Scan shift | 100 MHz | chains shift on the global-route netlist; setup in `shift` misses by 5.3 ns at SS on the 89 `pclk` scan flops' SE pins, because the shift SDC bounds `scan_en` to them by the 1.111 ns crossing bound | route-2 |
| Utilization | 56% | 55.6% at the floorplan, 56.4% placed | place-1 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | place-1 |
| SLVT share | at most 28% of cells | 14.4% placed, 11.8% after the clock tree | place-1, route-1 |
| Cells | about 50,000 (limit 100,000) | 49,281 after synthesis, 63,488 with clock tree and hold buffers | place-1, route-1 |
| Static IR drop | at most 2% per rail | 0.95% VDD, 0.88% VSS at SS, estimated by the flow | route-1 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Sustained lookup rate | at least 3.6 per cycle | 3.974 per cycle | bench `+test=workload` |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | signoff mutants |

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um, die
187.650 x 187.920 um. A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and reference model, two Murphi models, the full-size RTL, its self-checking
testbench (twelve runs, all passing), coverage and mutants, the constraints for the modes `func` and
`shift`, and the flow through global routing with scan flops, chains, clock gates and clock trees.

Open:

- The design is not signed off. Detailed routing ran all 64 passes in 4 h 47 min at eleven threads and
  left 4 violations, from 28,154 after the first pass (run route-2). All 4 are M4 spacing between a
  filter bank and the first read-data wire of the bank stacked beside it, at the four places where two
  banks meet, which points at the floorplan. A new repair stage reroutes the nets that the remaining
  violations name; it had started on those 4 nets but not ended when the session landed. So no filled
  or final database, GDS or hand-off views exist yet, no full run of the sign-off command has been
  made, and `runs/signoff.csv` is not recorded.
- Sign-off's timing checks on the routed database before fill (run route-2): setup in `func` passes at
  every corner; hold misses by 6.0 ps at FF on 6 SRAM write enables; setup in `shift` misses on the
  `pclk` scan flops through a constraint fault in `constraints/avellino_rfa_shift.sdc` (the crossing
  bound from `clk` to `pclk` also catches `scan_en`); 54 pins miss the 320 ps slew limit at SS.
  There, clocks, constrained, exceptions, corners and parasitics pass, routing has no open or short but
  the 4 spacing markers, and sdc is open only on its four pending rows.
- On the global-route database the sign-off checks placement, size, structure, grid, equiv, macros,
  crossings, gatesim and rtl pass, and drc passes on a GDS streamed from it without signal wires. The
  scan shift and four-state scripts pass on its netlist. None of this stands in for a run on the final
  layout (run route-2 lists what ran).
- The power grid joins the rails to the M8/M9 mesh through M7 link straps, which take about 11% of
  the M7 tracks. The plan put power on M8 and M9 only; the review table gives the reason (F5).
- The locked port entries give no driver to the clock, reset and scan-enable ports and no budget outside
  each entry's mode, so four items of the check `sdc` stand in `signoff/pending`.
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4). The specification allows
  3 to 6, so no test of the specification can catch it; it stays listed as a survivor.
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
| `make cts`, `make route`, `make final`, `make views` | clock tree, routing (then the repair of the nets still in violation), final database and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
