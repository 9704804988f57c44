Runs
====

Each row is one run of the flow that decided something. Setup and hold are at the slow corner (SS,
0.63 V, 100 C) with 5% derates on cells and nets and 10% on the SRAMs, whose views are typical only, so
every figure through a macro is an estimate. Before the clock tree the clocks are ideal. The records
beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL / flow)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - cbbf644 / 3c217e6
     - detailed placement
     - +7.9
     - 0
     - +40 (ideal clocks)
     - not routed
     - not routed
     - 7,453 (+11,806 macros)
     - `place_1.rst`
   * - route-1
     - cbbf644 / 2fe2ca9
     - detailed routing, first pass
     - +11.2
     - 0
     - +10.0 (fast)
     - 0
     - 28,154 after the first pass
     - 8,386 (+11,806 macros)
     - `route_1.rst`
   * - route-2
     - cbbf644 / aff3ebf
     - detailed routing, 64 passes
     - +11.2 (global route)
     - 0
     - +10.0 (fast, global route)
     - 0
     - 4 after 64 passes
     - 8,386 (+11,806 macros)
     - `route_2.rst`
   * - final-1
     - cbbf644 / f41d42f
     - fill, GDS, full sign-off run
     - +17.5
     - 0
     - -6.0 (fast)
     - 0
     - 4 (sign-off routing); drc passes
     - 8,224 (+11,806 macros)
     - `final_1.rst`
   * - eco-1
     - cbbf644 / df9cacb
     - ECO round, GDS, full sign-off run
     - +14.1
     - 0
     - +4.6 (fast)
     - 0
     - 4 (sign-off routing); drc passes
     - 8,226 (+11,806 macros)
     - `eco_1.rst`
   * - place-2
     - cbbf644 / 3687bb1 (eco-1's grid)
     - global route
     - +16.2
     - 0
     - +7.5 (fast)
     - 0
     - not routed (pass 0 stopped at half)
     - 8,411 (+11,806 macros)
     - `place_2.rst`
   * - grid-1
     - cbbf644 / eco-1's layout, grid rebuilt
     - sign-off ir only
     -
     -
     -
     -
     -
     -
     - `grid_1.rst`
   * - power-1
     - cbbf644 / eco-1's layout, bench of f454ec7
     - sign-off power only
     -
     -
     -
     -
     -
     -
     - `power_1.rst`
   * - handshake-1
     - cbbf644 and three faults
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - `handshake_1.rst`
   * - views-1
     - cbbf644 / eco-1's views
     - timing models against the block
     -
     -
     -
     -
     -
     -
     - `views_1.rst`
   * - eco-2
     - cbbf644 / final-1's layout
     - ECO route trials, stopped
     -
     -
     -
     -
     - 2 to 5 (held-net trial, pass 32)
     -
     - `eco_2.rst`
   * - route-3
     - cbbf644 / 5f311e1
     - detailed routing, pass 0 (stopped in pass 1)
     - +13.4 (global route)
     - 0
     - +5.6 (fast, global route)
     - 0
     - 24,837 after pass 0
     - 8,410 (+11,806 macros)
     - `route_3.rst`
   * - route-x
     - cbbf644 / 5f311e1 with one change each
     - detailed routing, pass 0
     -
     -
     -
     - 0
     - 19,596 to 24,403 after pass 0
     -
     - `route_x.rst`
   * - mutant-1
     - cbbf644 and mutant 109
     - RTL simulation, ports only
     -
     -
     -
     -
     -
     -
     - `mutant_1.rst`
   * - route-4
     - cbbf644 / 5f311e1
     - detailed routing, to 0 violations in 2 h 42 min
     - +13.4 (global route)
     - 0
     - +5.6 (fast, global route)
     - 0
     - 0 after pass 6
     - 8,410 (+11,806 macros)
     - `route_4.rst`
   * - final-2
     - cbbf644 / 41886c3
     - fill, GDS, sign-off without record, before the ECO round
     - +13.1
     - 0
     - +0.7 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,244 (+11,806 macros)
     - `final_2.rst`
   * - cells-1
     - cbbf644 / 41886c3, four masters left out of synthesis
     - global route
     - +10.4
     - 0
     - +9.6 (fast)
     - 0
     - not routed
     - 8,512 (+11,806 macros)
     - `cells_1.rst`
   * - eco-3
     - cbbf644 / 1b9736f
     - ECO round (SLVT swaps), GDS, views, full sign-off run
     - +13.1
     - 0
     - +0.7 (fast)
     - 0
     - 0 (sign-off routing); drc passes; 19 slew misses
     - 8,244 (+11,806 macros)
     - `eco_3.rst`
   * - views-2
     - cbbf644 / eco-3's views
     - timing models against the block
     -
     -
     -
     -
     -
     -
     - `views_2.rst`
   * - repair-1
     - cbbf644 / 41886c3 with cells-1's cell list; repair margins tried without writing a database
     - global route (trial of slew margin 20%, capacitance margin 10%, hold margin 15 ps)
     - +10.4
     - 0
     - +15.0 (fast)
     - not rerouted
     - not routed
     - 8,639 (+11,806 macros)
     - `repair_1.rst`
   * - model-1
     - cbbf644 (models of the repository)
     - both Murphi models, no error found (6,940,286 and 3,996,206 states)
     -
     -
     -
     -
     -
     -
     - `model_1.rst`
   * - clean-1
     - cbbf644 / b80872c, `make signoff` from a clean clone into an empty build folder
     - ECO round, GDS, views, sign-off command (SIGNOFF FAIL on the committed views, pending rows and
       figures of the layout before it) and the project's scripts (all pass)
     - +22.7
     - 0
     - +6.4 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,476 (+11,806 macros)
     - `clean_1.rst`
   * - record-1
     - cbbf644 / b80872c, with clean-1's views committed and the pending list empty
     - full sign-off run with `--record` on clean-1's layout
     - +22.7
     - 0
     - +6.4 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,476 (+11,806 macros)
     - `clean_1.rst`
   * - release-1
     - cbbf644 / b80872c, views and figures of clean-1 committed
     - sign-off run with `--release` on clean-1's layout (SIGNOFF PASS, 30 checks)
     - +22.7
     - 0
     - +6.4 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,476 (+11,806 macros)
     - `release_1.rst`
   * - grid-2
     - cbbf644 / 14d0cc1, grid trials on copies of clean-1's routed database
     - sign-off ``ir`` and ``grid``: trial A 10.653% and 11.883%, trial F 1.476% on VDD and 1.427% on VSS;
       the rebuild's global route with grid F
     - +11.5 (global route)
     - 0
     - +11.0 (fast, global route)
     - 0
     - deck on the grid alone: stock classes only
     -
     - `grid_2.rst`
   * - model-2
     - cbbf644 (models and cases of the repository)
     - both Murphi models, no error found (6,940,286 and 2,171,612 states); 14 of 16 cases show their
       error, C6 and C7 listed misses
     -
     -
     -
     -
     -
     -
     - `model_2.rst`
   * - bench-2
     - cbbf644 (bench of the repository)
     - sign-off bench, coverage and mutants: 12 runs pass, lines 99.7%, branches 99.7%, mutants 30 of 30
       and 19 of 20
     -
     -
     -
     -
     -
     -
     - `bench_2.rst`
   * - route-5
     - cbbf644 / fd1c6d9 to 29c20d1 (grid F)
     - detailed routing, stopped after pass 1 (48.1 and 61.2 min, 18,015 and 2,628 markers)
     - +11.5 (global route)
     - 0
     - +11.0 (fast, global route)
     - 0
     - not finished
     -
     - `route_5.rst`
   * - derate-1
     - cbbf644 / f76f232, floorplan database of route-6
     - library setup and hold at one SRAM pin, 50 ps before and 55 ps after the ``-cell_check``
       derate, at SS and FF in both modes
     -
     -
     -
     -
     -
     -
     - `derate_1.rst`
   * - bench-3
     - cbbf644 (bench of the repository at 0460c2f)
     - core-reset write sweeps and the H1 slot probe (counts 256, 17 and 878); 12 runs pass, lines 99.7%,
       branches 99.7%, mutants 30 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - `bench_3.rst`
   * - route-6
     - cbbf644 / 0460c2f (grid H, macro check derate)
     - rebuild from an empty build folder to the ECO round, 0 violations after 7 passes (1 h 32 min)
     - +19.7
     - 0
     - +2.5 (fast, flow report)
     - 0
     - 0
     - 8,515 (+11,806 macros)
     - `route_6.rst`
   * - record-2
     - cbbf644 / c075e24, route-6's views committed and the pending list empty
     - full sign-off run with `--record` on route-6's layout (SIGNOFF PASS)
     - +19.6
     - 0
     - +7.1 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,515 (+11,806 macros)
     - `route_6.rst`
   * - release-2
     - cbbf644 / c075e24, route-6's views and figures committed
     - sign-off run with `--release` on route-6's layout (SIGNOFF PASS, 30 checks)
     - +19.6
     - 0
     - +7.1 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,515 (+11,806 macros)
     - `release_2.rst`
   * - clean-2
     - cbbf644 / c075e24, from a clean clone into an empty build folder
     - ``make signoff``: rebuild (1 h 46 min), sign-off command (SIGNOFF PASS, 30 checks) and the
       project's scripts, 2 h 9 min
     - +19.6
     - 0
     - +7.1 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,515 (+11,806 macros)
     - `clean_2.rst`
   * - release-3
     - cbbf644 / c075e24, in clean-2's clone
     - sign-off run with `--release` on clean-2's layout (SIGNOFF PASS, 30 checks)
     - +19.6
     - 0
     - +7.1 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,515 (+11,806 macros)
     - `release_3.rst`
   * - bench-4
     - cbbf644 (bench of the repository at bcbc40b)
     - DRAIN with notices still in their lanes, and the completion rotation after each class; 12 runs
       pass, lines 100%, branches 100%, mutants 30 of 30 and 19 of 20; five one-line faults that the
       bench of 18cc141 passed fail ``+test=epoch``
     -
     -
     -
     -
     -
     -
     - `bench_4.rst`
   * - clean-3
     - cbbf644 / bcbc40b, from a clean clone into an empty build folder
     - ``make signoff`` with the bench of bench-4: rebuild (2 h 36 min), sign-off command (SIGNOFF
       PASS, 30 checks) and the project's scripts, 3 h 21 min on this session's machine
     - +19.6
     - 0
     - +7.1 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,515 (+11,806 macros)
     - `clean_3.rst`
   * - release-4
     - cbbf644 / bcbc40b, in clean-3's clone
     - sign-off run with `--release` on clean-3's layout (SIGNOFF PASS, 30 checks)
     - +19.6
     - 0
     - +7.1 (fast)
     - 0
     - 0 (sign-off routing); drc passes
     - 8,515 (+11,806 macros)
     - `release_4.rst`
