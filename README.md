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
`--record` on the layout that `make signoff` rebuilt from a clean clone of commit b80872c (run
record-1 on run clean-1's layout; the commits after b80872c change documents, records, the committed
views, the pending list and scripts outside the stages), unless the table names another run. That
run printed SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and record (written by
`--record`) do not apply. Timing
through the SRAMs rests on their typical-only views with a 10% derate, and their power and the IR
drop on those views and the assumed per-macro figures, so the figures marked (estimate) are
estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 900 MHz, setup slack at least 0 | +35.8 ps into registers (worst from an input port), +22.7 ps at the outputs (estimate through the SRAMs) | record-1 |
| Hold at SS, TT and FF | at least 0 | +25.1 ps at SS, +16.3 ps at TT, +6.4 ps at FF (estimate at the SRAM pins) | record-1 |
| APB clock | 100 MHz | crossings within their 1.111 ns bound in both modes | record-1 |
| Scan shift | 100 MHz | setup +504.6 ps at SS in `shift`; a pattern shifts through all nine chains of the final netlist (SCAN PASS) | record-1, clean-1 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | worst 308.4 ps at SS, 18.2 fF at FF | record-1 |
| Static IR drop | at most 2% per rail | 1.449% VDD, 1.219% VSS (estimate) | record-1 |
| Routing | no violation | 0 violations, no open or short; drc, lvs and the GDS checks pass | record-1 |
| Utilization | 56% | 55.8% at the floorplan, 56.6% placed, 59.3% in the final layout | clean-1, record-1 |
| Aspect ratio | 1.0 to 1.25 | 1.001 (core 185.490 x 185.760 um) | record-1 |
| Layers | signals M1 to M7, power M8 and M9 | signals on M1 to M7; power on M8 and M9 and also on M7 (rail links and register-file straps), open | review G2 |
| SLVT share | at most 28% of cells | 12.6% of 61,186 cells in the final layout (`make check-floorplan`) | clean-1 |
| Cells | about 50,000 (limit 100,000) | 50,394 after synthesis, 66,820 at global route, 45,924 counted by sign-off (buffers and ties aside) | clean-1, record-1 |
| Power at TT on the workload | none given | 110.5 mW with the release side at its duty limit (estimate) | record-1 |
| Lookup latency, every bank | at most 8 cycles | 7 cycles (bench `+test=latency`) | record-1 |
| Sustained lookup rate | at least 3.6 per cycle | 3.973 per cycle, with the release side running beside the lookups (bench `+test=workload`) | record-1 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | record-1 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (survivor 109) | record-1 |
| Release bars (`--release`) | nothing open | SIGNOFF PASS, 30 checks | release-1 |
| Rebuild and sign-off from a clean clone | one working session | 4 h 29 min (3 h 52 min rebuild, 28 min sign-off command, 9 min scripts); the command failed only rebuilt, electrical and record, whose committed views, pending rows and figures came from the layout before it | clean-1 |

<img src="runs/clean_1.png" width="320" alt="routed layout">

The picture is the final layout of run clean-1 after its ECO round (`make image-final`): the filter
banks in a ring round the crossbar, the counting tables and hold queue at the west side of the
centre.

## What is closed and what is open

The RTL is frozen at commit cbbf644, and the outline with it: core 185.490 x 185.760 um
(34,457 um2), die 187.650 x 187.920 um (35,263 um2). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification and reference model, two Murphi models (run model-1), the full-size RTL,
its self-checking testbench, coverage and mutants, the constraints for the modes `func` and `shift`,
and the flow from synthesis to the routed, filled and streamed layout with scan flops, chains, clock
gates, clock trees and an ECO round on the routed database. `make signoff` rebuilt every result from
a clean clone into an empty build folder in 3 h 52 min and ran the sign-off command and the project's
scripts after it, 4 h 29 min in all (run clean-1). With the views of that rebuild committed, the
full sign-off run with `--record` on its layout printed SIGNOFF PASS with `signoff/pending` empty (run
record-1). The block is signed off on that run. The project's own scripts passed on the same
netlist and database in run clean-1: `scripts/xcheck.sh` (XCHECK PASS), `scripts/check_views.sh`
(VIEWS PASS, 82 ports at each corner), `scripts/handshake.sh` (HANDSHAKE PASS),
`scripts/scan_shift.sh` through all nine chains (SCAN PASS) and `make check-floorplan` (all
passed). The hand-off views in `views/` come from clean-1's ECO round.

Release 1.0 is the tag `v1.0`, on the commit that adds the record of run release-1:
`signoff run --release` on clean-1's layout printed SIGNOFF PASS with 30 checks passed, record among
them, and the same figures as record-1 (run release-1).

The sign-off command itself, run inside clean-1's `make signoff`, printed SIGNOFF FAIL on rebuilt,
electrical and record alone, because the clone's commit still held the views, the two slew rows of
`signoff/pending` and the recorded figures of the layout before it. A `make signoff` from a clean clone
of the current commit, which holds all three, has not been run.

Open:

- Detailed routing takes 2 h 39 min, against about 90 minutes wanted. Leaving out AO221, OA33, AO32
  and AO33 cut the first four passes from 153 to 115 minutes and the markers after pass 0 from 24,837
  to 17,629, but pass 4 then spent 43 minutes on the last 90 markers, 64 of them M6 spacing (run
  clean-1). Where the M6 markers lie has not been read.
- Hold at FF is +6.4 ps, at an SRAM pin, after the 15 ps hold margin on the global route; the ECO
  round changes only threshold voltages and inserts no hold buffer.
- The power grid joins the rails to the M8/M9 mesh through M7 links, which take 5.9% of the M7 area
  (7.1% with the register-file straps), while the specification puts power on M8 and M9 (review rows
  F5 and G2). `make check-floorplan` accepts M7 power as a waiver and says so in its line.
- Review row H1: the two-cycle release check has no model case and no bench run aimed at the rule
  that a slot under check is neither held nor free.
- One control mutant survives (number 109 of the default draw, in the APB slave's request drop). It
  shortens the request pulse to one `pclk` period, which at the specified clocks changes only the wait
  states of a transfer that follows the previous one directly (3 instead of 4), within the specified 3
  to 6, so no port test can catch it (run mutant-1). `scripts/handshake.sh` binds a checker of the
  four-phase handshake into the RTL and catches it (run handshake-1, with the bench of commit
  f454ec7), but the sign-off bench may only use ports and the mutation check simulates a flattened
  netlist, so it stays a survivor there.
- The bench leaves every APB transfer within 50 ns of a reset unchecked, and checks the SEED_HI read
  data only in `reset_apb`.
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
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `scripts/xcheck.sh NETLIST` | four-state Icarus run: no control output unknown after reset |
| `scripts/scan_shift.sh NETLIST` | shifts a pattern through every scan chain of a scan netlist |
| `make check-views` | holds the hand-off Liberty models to the block at each corner (`scripts/check_views.sh`) |
| `scripts/handshake.sh [RTL]` | the bench with a checker of the register handshake bound into the RTL (`make handshake`) |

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
| `runs/` | the run table and records |
