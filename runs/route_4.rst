route-4: detailed routing of the rebuild, and where its time goes
=================================================================

This run routed route-3's global-route database (frozen RTL of commit cbbf644, flow of commit
5f311e1; later commits change only comments of the stages it used) with ``make views`` at eleven
router threads. The database and therefore every pass repeats route-3: pass 0 left the same 24,837
violations. Nothing else ran beside the router apart from small single-thread reads.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Elapsed
     - CPU
     - Violations after it
   * - pin access and preparation
     - 1 min 17 s
     - 13 min
     - every pin has an access point
   * - 0
     - 37.8 min
     - 6 h 25 min
     - 24,837
   * - 1
     - 54.4 min
     - 9 h 19 min
     - 4,899
   * - 2
     - 37.9 min
     - 6 h 14 min
     - 3,951
   * - 3
     - 22.6 min
     - 3 h 32 min
     - 204
   * - 4, then the guide and stubborn-tile passes
     - 3.7, 1.0 and 1.0 min
     - 37 min together
     - 1, 1, 0

::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 569178 um.
    Total number of vias = 723102.
    [INFO DRT-0267] cpu time = 26:06:15, elapsed time = 02:38:23, memory = 24779.01 (MB), peak = 28778.07 (MB)
    flow: 5_2_route took 9748 s, log build/flow/logs/5_2_route.log

The stage took 2 h 42 min in all (route-2: 4 h 47 min) with a peak of 28.8 GB (route-2: 39.4 GB).
Route-2 spent 78 minutes in a pass that could not clear the 4 M4 markers where two stacked banks met.
With the 2.16 um gap between them those markers are gone, and the late passes took a minute each.
The first three passes still take 2 h 10 min, well above the 90 minutes that the rebuild needs.

Where the first passes spend their violations
---------------------------------------------

The router writes no marker report for pass 0, so the reports after passes 1 to 3 were read and
every marker was matched with the cells under it (single-thread reads of ``5_1_grt.odb``). In pass 1,
2,972 of the 4,899 markers were on M2, and 2,647 of those lay between two nets that reach the same
cell. Three masters carry most of them:

.. list-table::
   :header-rows: 1

   * - Master
     - Instances
     - M2 markers touching it, pass 1
     - Per instance
     - Share of M2 markers over share of instances
   * - AO221x1_ASAP7_75t_SL
     - 1,237
     - 923
     - 0.75
     - 16.0
   * - AO221x1_ASAP7_75t_R
     - 871
     - 616
     - 0.71
     - 15.1
   * - OA33x2_ASAP7_75t_R
     - 905
     - 490
     - 0.54
     - 11.6
   * - AO32x1_ASAP7_75t_R
     - 932
     - 157
     - 0.17
     - 3.6
   * - SDFHx1_ASAP7_75t_L (scan flops)
     - 8,026
     - 203
     - 0.03
     - 0.54
   * - BUFx2_ASAP7_75t_R (5,255 hold buffers among them)
     - 7,743
     - 36
     - 0.005
     - 0.10

These cells have five or six input pins side by side, 54 nm apart, each reachable from two or
three M2 tracks. A via pad on M2 is 28 nm long against a minimum M2 length of 37 nm, so pads of
neighbouring pins on one track end inside the end-of-line spacing, and neighbours must alternate
tracks. Their share of the M2 markers rose from 76% after pass 1 to 83% after pass 2 and 100% after
pass 3, while the markers elsewhere fell by 40% from pass 1 to pass 2. Per 10 um bin, the M2 count
follows the number of these cells (rank correlation 0.77) and not the cell density (0.43). The
distance to a macro, the row ends, the M2 rails and the power stacks show no link. 773 of the 2,187
AO221x1 read an SRAM output, in the hit-test select of the banks.

Two-site padding (run route-x, trial X3) left the M2 keep-outs as they were, which agrees with
clashes inside one cell. The next rebuild can keep these masters out of synthesis (AO221x1,
AO221x2, OA33x2, AO32x1, AO33x2), which changes the netlist and needs its timing judged again.

Not checked
-----------

The markers of pass 0, for which no report exists. No fix was tried. The settings of the router's
pin access (via-in-pin layers, the minimum access points) were not varied. The M6 spacing at the
grid's stacks in pass 0 (2,358 in route-3) was not studied again, since it cleared by pass 3.
