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
     - cbbf644 / back-end stages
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
     - cbbf644 / this row's commit
     - ECO round, GDS, full sign-off run
     - +14.1
     - 0
     - +4.6 (fast)
     - 0
     - 4 (sign-off routing); drc passes
     - 8,226 (+11,806 macros)
     - `eco_1.rst`
