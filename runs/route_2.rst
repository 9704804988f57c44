route-2: detailed routing of the M8/M9-mesh global route
========================================================

This run took the global route of run route-1 into detailed routing again, in a folder of its own, at
eleven threads with the flow of commit aff3ebf (commit da9c8d8 then pinned that thread count). The
RTL is the frozen one (commit cbbf644). The router ran all 64 passes in 4 h 47 min and left 4
violations. Fill, the final views, the GDS and a full sign-off run were not made on it; what was
judged instead is listed below.

Input
-----

The clock tree stages were run again from the committed scripts in ``build/flow`` at four threads.
The repaired clock-tree database came out byte for byte equal to the one that route-1's global route
was built from (the stage hashes matched), so route-1's global route (no overflow, slow setup
+11.2 ps, fast hold +10.0 ps) is this run's input unchanged.

Detailed routing
----------------

Pin access and preparation took about 5.5 minutes. The passes then gave the counts below, read from
the router's log. The eight-thread attempt of route-1 printed the same counts as far as it went
(28,154 and, at 80% of the second pass, 11,673), so the thread count changed the time, not the result.
The memory in use peaked at 29.4 GB in the first passes and at 39.4 GB in the ninth.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 28,154
     - 36.8
   * - 1
     - 7,449
     - 53.4
   * - 2
     - 6,970
     - 44.2
   * - 3
     - 364
     - 26.0
   * - 4
     - 72
     - 11.1
   * - 5
     - 31
     - 5.5
   * - 6
     - 29
     - 3.5
   * - 7
     - 29
     - 2.8
   * - 8 (stubborn tiles)
     - 6
     - 78.2
   * - 9 to 15
     - 5 from pass 11
     - seconds to about 2.5 each
   * - 16 to 63
     - 4 from pass 16
     - seconds to about 2.5 each

After pass 0 the violations lay mostly on M2 and M3 (shorts 1,625 and 2,075, spacing 612 and
1,207, end-of-line 1,736 on M2). After pass 7 the 29 left were 14 spacing and 11 shorts on M3 and
4 spacing on M4. The wire after the last pass was 541,657 um, none of it on M1.

The 4 that remain are all M4 spacing between a filter bank's obstruction and the ``sram_read_data[0]``
wire of the bank stacked beside it (banks 2 and 3, 1 and 0, 10 and 11, 9 and 8), at x = 17.78 um and
169.85 um, y = 52.0 um and 136.0 um: the same spot at each of the four places where two banks meet.
That points at the floorplan (the gap between stacked banks and where the first read-data pin lies),
not at the router; it was not changed.

What the run changed in the flow
--------------------------------

A repair stage, ``flow/route_repair.tcl``, run by hand with ``make route-repair``, reads the nets that the
router's report names, drops their wires and routes only those again, for at most 20 passes. Its
report reader was seen to read net and instance-pin sources from a test report written for it, and to
fail on a report that names no net. On the routed database it read the 4 violations as 4 signal nets
and started to route them again; it had not ended when this record was written. For a while the route
stage was cut to eight passes, since the ninth had not ended after an hour; when it ended (78
minutes, 6 violations) and the later passes took seconds each, the route stage went back to 64
passes.

Checks on the global-route database
-----------------------------------

While the router ran, the sign-off command judged the global-route database
(``signoff run ... -D layout=...``, four threads at most beside the router). These results are of
that database, not of a final one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Notes
   * - placement, size, structure, grid, equiv, macros, crossings
     - PASS
     - 44,373 cells in the netlist that sign-off counts against the 100,000 planned; equiv compared with
       ``scan_en`` at 0 and the scan outputs left out
   * - gatesim, rtl
     - PASS
     - on the netlist of the global-route database
   * - drc
     - PASS
     - on a GDS streamed from the same database with fill and no signal wires; 73 of 361 windows; 31,103
       markers in rules that stock blocks break too
   * - sdc, constrained, exceptions
     - could not run
     - sign-off's extraction found no routed net, as expected before detailed routing

The project's own scripts ran on the netlist written from the same database: ``scripts/scan_shift.sh``
passed all nine chains (SCAN PASS) and ``scripts/xcheck.sh`` found no unknown control output after
reset in 965 ``clk`` and 107 ``pclk`` cycles (XCHECK PASS). All 582 ports but the two unread
``apb_paddr`` bits and the supplies sit on one buffer each.

Timing checks on the routed database
------------------------------------

The sign-off command then judged the routed database before fill (``-D layout=`` on this run's
``5_2_route.odb``, four threads, ``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,routing``), with its own extraction. These are not the final layout's figures:

- corners and parasitics: PASS.
- slack: 31 of 36 items pass, setup in ``func`` at every corner among them (worst +17.5 ps at SS and
  +199.8 ps at FF, read from the reports' worst paths; hold at SS +6.4 ps). Misses:

  - hold in ``func`` and ``shift`` at FF: -6.0 ps, 6 endpoints (11.9 ps in all), from
    ``gen_bank[12]``'s ``sram_write`` register to its SRAM's ``we_in``;
  - setup in ``shift`` at SS, TT and FF: -5.30, -4.73 and -4.41 ns, the 89 ``pclk`` scan flops, from
    ``scan_en``. The shift SDC bounds every path from ``clk`` to ``pclk`` by the crossing bound of
    1.111 ns, and ``scan_en`` is an input on ``clk``, so its 4 ns budget and its 2 ns tree to the
    ``pclk`` flops' SE pins meet that bound instead of the shift period. The cause is in
    ``constraints/avellino_rfa_shift.sdc``, not in the layout; it was not changed, because a change of
    the constraints reruns the flow from the floorplan.

- electrical: 11 of 13 items pass; slew at SS in both modes fails on 54 pins, worst 382 ps against
  the limit of 320 ps.
- routing: 5 of 6 items pass (no open, no short, everything inside the die); the one miss is the 4 M4
  spacing markers at the bank pairs, the same ones that the router left.
- clocks (16 of 16), constrained (19 of 19) and exceptions (3 of 3): PASS.
- sdc: OPEN, and only on the four items that stand in ``signoff/pending`` (drivers, loads and port
  budgets that the locked limits do not give).
- The verdict of this partial run was SIGNOFF FAIL, with routing, slack and electrical failed.

Open
----

- No filled or final database, GDS, hand-off views or full sign-off run exist; ``runs/signoff.csv``
  is not recorded.
- Routing, antenna, power, IR drop, LVS and every timing check are not judged on a final layout.
- The shift-mode bound on ``scan_en`` to the ``pclk`` scan flops, the 6 hold endpoints at FF and the
  54 slew misses at SS, as found on the routed database.
- The 4 violations at the bank pairs stand until the repair stage or a floorplan change clears them.
- Why the ninth pass took 78 minutes was not found.
