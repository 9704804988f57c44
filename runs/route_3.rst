route-3: the rebuild with the new grid, to the first pass of detailed routing
=============================================================================

This run rebuilt the frozen RTL (commit cbbf644) from the floorplan with the flow of commit 5f311e1:
the grid of run grid-1 with 1.4 um M9 straps, the 2.16 um gap between stacked banks, padded cells,
global-route adjustments of 0.55 on M2 and 0.45 on M3, and scan_en at the mean clock arrival. The
stages up to global route ran at four threads in about 28 minutes, and the clock tree came out as in
run place-2 (4,396 hold endpoints, 5,096 hold buffers, 63,418 cells). ``make check-place`` and
``make check-floorplan`` passed on its placed database (every item, chains 0 to 8 included).

Global route
------------

::

    global route: slow setup WNS 13.4 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps
    global route: fast setup WNS 202.6 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
    [INFO GRT-0018] Total wirelength: 681185 um

No layer overflowed. Usage was 45.3% on M2, 52.8% on M3, 34.5% on M4, 26.6% on M5, 10.1% on M6 and
5.6% on M7.

Detailed routing
----------------

The router ran at eleven threads. Pass 0 took 35 min (route-2: 36.8 min) and left 24,837 violations
(route-2: 28,154):

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    306      0    225      0     26      0     13      0
    EOL                  0   1237      0    100      0    124      0     17      0     36      0      0
    Metal Spacing      288    430      0    271      0    512      0    251      0   2358      0      2
    Recheck             10   3232      0   1890      0    550      0    142      0     11      0      1
    Short                0   1051     19    161      4    474     45    175     25    193      0      1
    eolKeepOut           0   8805      0    432      0    912      0    286      0    221      0      0
    [INFO DRT-0267] cpu time = 05:57:12, elapsed time = 00:34:58, memory = 23673.77 (MB), peak = 25748.37 (MB)

Against route-2's pass 0 (from its log), M3 shorts fell from 2,075 to 161 and M3 spacing from 1,207
to 271, while M6 spacing rose from 320 to 2,358, next to the new grid's one-cut stacks. At 10% of pass 1 the kernel's
out-of-memory killer stopped the router. A trial ECO process (run eco-2) that was meant to have been
stopped was still running with 26 GB beside it, and the router held 25.9 GB.

::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 24837 violations.
        elapsed time = 00:01:46, memory = 25852.34 (MB).
    flow: 5_2_route FAILED

Route-2 took 4 h 47 min in all, so a new start would not have left time for fill, the final views
and a sign-off run, and the router was not started again. The
global-route database stays as the input of the next attempt. What was learned about the router's
time is in the record of run route-x.

Not run
-------

Detailed routing beyond pass 0, fill, the final database and views, and every sign-off check of the
rebuilt layout (ir, routing, drc, slack and the rest).
