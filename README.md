# avellino-rfa

avellino-rfa is the release-consistency fence agent of one coherent die-to-die port of an accelerator
die. It counts the writes that leave the die and their acknowledgments in two counting tables, completes
scoped releases once every earlier write of their context and scope is acknowledged, and keeps a
two-epoch blocked Bloom filter of remote write notices, so that an acquire invalidates every L2 line
that a remote die may have written. It is one flat ASAP7 block at 900 MHz with about 50,000 standard
cells and 19 SRAM macros: 16 filter banks (`fakeram_256x64`), two counting tables
(`fakeregfile_64x64`) and a hold queue (`fakeregfile_32x46`).

## Targets and results

The figures are those of release 1.2 (commit bcbc40b): the frozen RTL (commit cbbf644), the layout
of run route-6, whose views and figures commit c075e24 (release 1.1) holds, and the bench of run
bench-4, which adds two checks to `+test=epoch` and changes no RTL. The full run of the sign-off
command with `--record` on that layout printed SIGNOFF PASS (run record-2), and `make signoff` from a
clean clone of bcbc40b rebuilt the same layout and printed SIGNOFF PASS inside it with 30 checks
passed (run clean-3), as it did from c075e24 with the bench before (run clean-2). Frozen, antenna, levels
and faults do not apply. Timing through the SRAMs rests on their
typical-only views with a 10% derate on their delays and on their setup and hold checks, and their
power and the IR drop on those views and the assumed per-macro figures, so the figures marked
(estimate) are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +19.6 ps into registers (worst, from an input port), +41.4 ps at the outputs (estimate through the SRAMs) | record-2 |
| Hold at SS, TT and FF | at least 0 | +21.7 ps at SS, +14.1 ps at TT, +7.1 ps at FF (estimate at an SRAM pin, with the derated 55 ps check) | record-2 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | record-2 |
| Scan shift | 100 MHz | setup +507.1 ps at SS in `shift`; a pattern shifts through all nine chains of the final netlist (SCAN PASS) | record-2 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | worst 308.1 ps at SS, 17.8 fF at FF | record-2 |
| Static IR drop | at most 2% per rail | 1.557% VDD, 1.462% VSS (estimate) | record-2 |
| Routing | no violation | 0 violations, no open or short; drc, lvs and the GDS checks pass | record-2 |
| Utilization | 56% | 55.8% at the floorplan, 56.6% placed (clean-1), 59.4% in the final layout | route-6 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | record-2 |
| Layers | signals M1 to M7, power M8 and M9 | signals on M1 to M7, supply wires only on M8 and M9 above the rails (`make check-floorplan`, item `supply_layers`) | route-6 |
| SLVT share | at most 28% of cells | 12.5% of 61,720 cells in the final layout (`make check-floorplan`) | route-6 |
| Cells | about 50,000 (limit 100,000) | 50,394 after synthesis, 67,354 at global route, 45,924 counted by sign-off (buffers and ties aside) | route-6, record-2 |
| Power at TT on the workload | none given | 110.6 mW with the release side at its duty limit (estimate) | record-2 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles (bench `+test=latency`) | record-2 |
| Sustained lookup rate | at least 3.6 per cycle | 3.978 per cycle, with the release side running beside the lookups (bench `+test=workload`) | record-2 |
| RTL coverage | 90% of lines and branches | 100% of lines, 100% of branches | bench-4 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 109) | bench-4 |
| Release bars (`--release`) | nothing open | SIGNOFF PASS, 30 checks, on clean-3's layout | release-4 |
| Rebuild and sign-off from a clean clone | one working session | 3 h 21 min for release 1.2 on this session's machine (2 h 36 min rebuild with 1 h 40 min of detailed routing, 30 min sign-off command, 16 min scripts); 2 h 9 min for release 1.1 on an earlier machine | clean-3, clean-2 |

<img src="runs/route_6.png" width="320" alt="routed layout">

The picture is the final layout of run route-6 after its ECO round (`make image-final`): the filter
banks in a ring round the crossbar, the counting tables and hold queue at the west side of the
centre.

## Releases

| Release | Commit | What changed | Runs |
|---|---|---|---|
| 1.0 | f053797 | first signed-off layout from the frozen RTL | clean-1, record-1, release-1 |
| 1.1 | c075e24 | power grid on M8 and M9 only, the SRAM derate on the macros' setup and hold checks, the APB reset checks, the H1 bench run and its probe, the counting model with the scanner, the model cases as patches, and an interface specification that states the wait bounds and edges | grid-2, derate-1, bench-2, bench-3, model-2, route-6, record-2, clean-2, release-3 |
| 1.2 | bcbc40b | bench checks of the DRAIN with notices still in their lanes and of the completion rotation after each class; RTL and layout those of 1.1 | bench-4, clean-3, release-4 |

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um
(34,457 um2), die 187.650 x 187.920 um (35,263 um2). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification and reference model, two Murphi models and their 16 cases (run model-2),
the full-size RTL, its self-checking testbench with every APB transfer checked around the resets,
coverage and mutants (runs bench-2, bench-3 and bench-4), the constraints for the modes `func` and `shift`,
and the flow from synthesis to the routed, filled and streamed layout with scan flops, chains, clock
gates, clock trees and an ECO round on the routed database.

Release 1.2 (commit bcbc40b) is release 1.1 with the bench of run bench-4, whose DRAIN and
completion rotation checks catch five one-line faults that the bench before passed. `make signoff`
from a clean clone of bcbc40b into an empty build folder rebuilt route-6's layout with the same
markers in every routing pass and the same figures, printed SIGNOFF PASS with 30 checks inside it
(gatesim running the new bench on both netlists), and passed the project's own scripts, in 3 h 21 min
(run clean-3). `signoff run --release` printed SIGNOFF PASS on that layout (run release-4).

Release 1.1 (commit c075e24) is signed off. Its layout (run route-6) has every supply wire above the
rails on M8 or M9, and the macros' setup and hold checks carry the 10% derate in both modes (run
derate-1: 50 ps before, 55 ps after, at SS and FF). With route-6's views committed, the sign-off run
with `--record` printed SIGNOFF PASS with `signoff/pending` empty (run record-2), and `make signoff`
from a clean clone of c075e24 into an empty build folder rebuilt the same layout in 1 h 46 min,
printed SIGNOFF PASS with 30 checks inside it, and passed the project's own scripts on the same
netlist and database in 2 h 9 min (run clean-2): `scripts/xcheck.sh` (XCHECK PASS),
`scripts/check_views.sh` (VIEWS PASS, 82 ports at each corner), `scripts/handshake.sh` (HANDSHAKE
PASS, slot probe counts 256, 17 and 878), `scripts/scan_shift.sh` through all nine chains (SCAN PASS)
and `make check-floorplan` (all passed). `signoff run --release` printed SIGNOFF PASS on clean-2's
layout (run release-3) and on route-6's (run release-2). `make check-floorplan` fails on any supply shape on M1 to M7 beyond the rails
and via pads, and it fails on the 1.0 grid. The ECO round swapped no driver in route-6 and stays in
the chain.

Release 1.0 is signed off on the 1.0 grid: `make signoff` rebuilt every result from a clean clone of
b80872c (run clean-1), the sign-off run with `--record` on its layout printed SIGNOFF PASS (run
record-1), as did `signoff run --release` (run release-1).

Open:

- The sign-off check `ir` cannot judge a placed database ("extraction found no routed net"), so the
  grid was judged on copies of clean-1's routed database before the rebuild (run grid-2).
- The late detailed-routing passes work on the M6 pads of the rail stacks: 25 of the 31 markers
  left for pass 4 of route-6 were there, and that pass ran on about one core for 20 minutes.
- The flow's final report, with both corners in one session, reads +2.5 ps of hold at FF on a path
  from the input port `ln_ack_valid`, where sign-off reads nothing below +7.1 ps. The difference
  was not traced.
- Model cases C6 and C7 show no error with two release slots and stay listed misses (run model-2).
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4), within the specified 3
  to 6, so no port test can catch it (run mutant-1). `scripts/handshake.sh` binds a checker of the
  four-phase handshake into the RTL and catches it (run handshake-1), but the sign-off bench may only
  use ports and the mutation check simulates a flattened netlist, so it stays a survivor there.
- The H1 slot probe runs only in `scripts/handshake.sh`, outside the sign-off bench (run bench-3).
- The DRAIN check at the end of `+test=epoch` catches a DRAIN that ends while a notice of the retired
  epoch is still in its lane only in the rounds in which the allocator gives a lookup of that line the
  bank before the notice: with two or three lookup lanes on the bank, never with one (run bench-4).
- The interface specification does not say when a simulation without metastability gives 3 and when
  4 wait states, so an APB slave that leaves its reset one edge late is caught only through the core
  reset's edges (run bench-3).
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
| `make signoff` | every result from a clean checkout, the sign-off command and the project's own checks (3 h 21 min in run clean-3, 2 h 9 min in run clean-2 on an earlier machine) |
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
