route-x: where the first detailed-routing pass spends its violations
====================================================================

Route-2 took 4 h 47 min at eleven threads, and route-3's first pass alone took 35 min with 24,837
violations and 25.7 GB. These trials ran the first pass of the detailed router on variants of
route-3's global route, to find which part of the layout the violations and the time come from. Each
ran in a folder of its own, with the flow of commit 5f311e1 and one change, and was stopped after pass
0. The thread counts differ from route-3's eleven, so the times compare through CPU time, and the
machine ran other work beside some of them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Threads
     - Pass 0 (elapsed / CPU)
     - Violations after pass 0
     - M2 end-of-line keep-out / shorts
     - M6 spacing
   * - route-3
     - none
     - 11
     - 35.0 min / 5 h 57 min
     - 24,837
     - 8,805 / 1,051
     - 2,358
   * - X1
     - every power shape above M2 removed (rails kept)
     - 9
     - 29.9 min / 4 h 13 min
     - 19,596
     - 8,784 / 1,004
     - 4
   * - X2
     - global-route adjustment on M2 0.75 (route-3: 0.55), global route and repair again
     - 9
     - 39.5 min / 5 h 38 min
     - 24,403
     - 8,271 / 646
     - 2,860
   * - X3
     - two sites of padding (route-3: one), placement, tree and global route again
     - 5
     - 59.3 min / 4 h 51 min
     - 23,279
     - 8,694 / 1,026
     - 2,233

X1's table of pass 0:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    179      0    186      0     15      0     10      0
    EOL                  0      0   1235      0     90      0     85      0     12      0      2      0      0
    Metal Spacing      266      0    413      0    182      0    223      0    115      0      4      0      1
    Recheck             10      0   3123      0   1871      0    516      0    114      0      5      0      0
    Short                0      1   1004     23    135      2    137     28     81      0      5      0      0
    eolKeepOut           0      0   8784      0    333      0    339      0     60      0      6      0      0
    [INFO DRT-0267] cpu time = 04:12:44, elapsed time = 00:29:54, memory = 19979.52 (MB), peak = 21828.11 (MB)

Without any power shape above M2 the pass still leaves 19,596 violations and takes 70% of the CPU
time. The M2 end-of-line keep-outs (about 8,800), the M2 rechecks (about 3,100) and the M2 shorts
(about 1,000) are the same with and without the grid, so they come from the access to the cells' M1
pins, not from the grid. The grid adds the rest: the M6 spacing next to the one-cut stacks (2,358),
and M4 and cut-spacing violations at the stacks. Taking M2 capacity away from the global router (X2)
cut the M2 shorts by 40% but moved the work to M4 and M6, for about the same count. Two sites of
padding (X3) took 18% off the CPU time and 6% off the count, for 6% more wire (603,133 um) and setup
+11.7 ps at global route, and left the M2 keep-outs as they were (8,694).

Not checked
-----------

No trial ran past pass 0, and the later passes, where route-2 spent most of its time (53 and 44 min
in passes 1 and 2, 78 min in the stubborn-tile pass), were not measured for any variant.
