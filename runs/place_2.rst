place-2: rebuild to global route with scan_en at the mean clock arrival
=======================================================================

This run rebuilt the frozen RTL (commit cbbf644) from the floorplan to global route with the flow of
commit 3687bb1 except its power grid, which was still that of eco-1. It judged three changes at global
route before the new grid went in: the flow's scan_en delays counted from the mean clock arrival, one
site of padding on each side of every cell, and global-route adjustments of 0.55 on M2 and 0.45 on M3
(were 0.45 and 0.35). The outer banks of each column also stood 2.16 um off their neighbours. It ran at
four threads in about 28 minutes.

scan_en and hold repair
-----------------------

The flow SDC gave scan_en its delays from the ideal clock edge, so once the tree existed every scan flop
read a hold miss of about one clock latency at its SE pin. Counted from the mean clock arrival, as every
other port is, that miss is gone:

.. list-table::
   :header-rows: 1

   * - Before hold repair (4_1_cts, placement parasitics)
     - the clock tree of route-1, as rebuilt for route-2 and eco-1
     - place-2
   * - Worst hold, SS / FF
     - -283.6 / -173.9 ps
     - -21.3 / -36.3 ps
   * - Total negative hold slack, SS / FF
     - -70,996 / -50,698 ps
     - -1,217 / -9,982 ps
   * - Endpoints under the 10 ps margin (RSZ-0046)
     - 4,997
     - 4,396
   * - Hold buffers inserted (RSZ-0032)
     - 4,887
     - 5,096
   * - Standard cells after the tree
     - 63,195 (8,363.1 um2)
     - 63,418 (8,393.2 um2)

The hold buffers did not go away, so the buffer count, the cell count and the utilization did not come
back towards the floorplan's. A probe on 4_1_cts.odb (placement parasitics, no margin) listed the
endpoints that fail hold before repair:

::

    corner fast: 1232 endpoints
      795 SI <- QN                 scan chain shift paths
      ~300 SRAM addr_in, wd_in, ce_in and we_in pins
      46 D <- QN
      22 SE <- port:scan_en
    corner slow: 205 endpoints (181 SI <- QN)

With the 10 ps margin that covers extraction and flat timing at the top, 4,396 endpoints need a buffer
each. The false scan_en miss was repaired at the root of its buffer tree, so it had cost few buffers.
A second probe freed the kit's hold cells (HB1xp67 to HB4xp67) for the same repair. It inserted 4,062
HB4xp67 and 25 BUFx2 (4,087 in all) for the same slack. The platform keeps the fractional-drive
cells out for pin access, and 20% fewer buffers did not justify that, so they stay out.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - place-2
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 648,032 um
     - 684,152 um
   * - Usage M2 / M3 / M4 / M5 / M6 / M7
     - 37.7 / 46.3 / 30.3 / 22.5 / 9.1 / 6.0%
     - 44.9 / 53.8 / 34.5 / 28.6 / 10.5 / 6.8%
   * - Setup at SS / hold at FF
     - +11.2 / +10.0 ps
     - +16.2 / +7.5 ps

The padding spread the cells and lengthened the wire by 5.6%, and M2 and M3 carry less demand (149,516
and 283,069 against 162,140 and 299,304) on less capacity. The database went into a first pass of
detailed routing at eight threads as a probe. It was stopped at half of pass 0 (5,381 violations at
that point against route-2's 6,359), when the new grid was ready, since the grid changes every stack
from M2 to M7.

Checks on the placement
-----------------------

``signoff run --early`` on the placed database passed lock, placement, constrained (19 of 19),
exceptions (3 of 3) and sdc (23 of 23), the last with the locked port entries of commit a555a5e. A
``--only sdc,goals`` run on the eco-1 layout before it had passed the same 23 sdc items and failed
only on the four sdc rows of ``signoff/pending``, which that commit removed.

Not checked
-----------

The probe's pass 0 did not finish, so this run gives no violation count and no location of the
violations.
