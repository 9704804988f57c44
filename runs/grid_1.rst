grid-1: power grid trials for the static IR drop
================================================

Run eco-1 read a static drop of 3.55% on VDD and 4.26% on VSS (limit 2%) at the hold queue's register
file. Sign-off draws each macro's Liberty power at the workload's activity plus the figure of the
limits: about 6 mW for each register file (4.8 mW of it at the two clock pins) and 4.6 mW for each bank.
The old grid fed the register files through two-cut M4-to-M7 stacks under M7 straps at 5.4 um. The
flow's own estimate (0.95% and 0.88%) had used the limits' figure alone, so that script was removed.

Each trial rebuilt the grid on a copy of the eco-1 database (``pdngen -ripup``, ``pdngen -reset``, the
trial grid) and ran ``signoff run --only ir -D layout=...`` on it, 13 to 14 minutes each. A placed
database cannot be judged this way, since the check stops with "extraction found no routed net".
Supply 0.7 V at TT, so 2% is 14.0 mV and the aim of 1.7% is 11.9 mV.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Bumps
     - VDD worst
     - VSS worst
   * - eco-1
     - links 0.544 um every 10.8 um, register-file straps 0.544 um at 5.4 um, two-cut M4-M7 stacks
     - 16 VDD and 9 VSS sites, 144 and 81 points
     - 3.55%
     - 4.26%
   * - A
     - register-file straps at 2.7 um, full via arrays
     - as eco-1
     - 2.29% (hold queue)
     - 2.06% (top row)
   * - C
     - register-file straps 0.288 um at 1.35 um, full via arrays
     - as eco-1
     - 1.82%
     - 2.06% (top row)
   * - B
     - A with a wider M8/M9 mesh
     - as eco-1
     - 2.03%
     - 2.04%
   * - T1
     - eco-1 links, an M6/M7 ring round each register file, C's straps, M9 at 5.0 um
     - 16 and 16 sites, 144 points each
     - 1.669%
     - 1.667% (top row)
   * - T2
     - T1 with M4-M7 arrays at a 0.1 um cut pitch
     - as T1
     - 1.547%
     - 1.667% (top row)
   * - T3
     - links 0.16 um, one per net every 5.4 um, one-cut stacks, no rings, C's straps, 0.1 um arrays
     - as T1
     - 1.467%
     - 1.28%
   * - T4
     - T3 with register-file straps 0.544 um at 1.35 um
     - as T1
     - 1.418% (9.92 mV)
     - 1.256% (8.79 mV)

The VSS hotspot of trials A to T2 lay in the top two rows (at x 62.9 to 65.4 um, the north I/O buffers
and bank clock buffers), 7 to 8 um of rail from the nearest link of their net. It was not a missing via,
and only closer links cured it. The rings of T1 and T2 fixed the cells beside the register files, but
they put M6 straps in the cell area, could not be built round the edge banks (PDN-0351), and were
dropped.

T4 went into the flow (commit 3687bb1). It takes 7.1% of the M7 area (5.9% in links), and its one-cut
stacks (14,145 against 7,508 two-cut ones) block less track length on M3 to M6 (0.05, 0.85, 0.47 and
0.84% against 0.32, 0.98, 0.69 and 1.80%). The review of the changed plan then found that the M9 straps
of 1.6 um at 5.0 um per pair break the wide-metal spacing (row G1 of the review table), so they became
1.4 um wide (commit 5f311e1). No trial ran with the narrower M9 straps.

Not checked
-----------

The trials used the placement and routing of eco-1. The rebuilt layout of run route-3 is the first with
this grid, and its sign-off ir run has not been made yet. With about 30% more register-file current,
a scratch OpenROAD analysis (not sign-off) put the hold queue at about 1.62%.
