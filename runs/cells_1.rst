cells-1: the rebuild without the cells that crowd the M2 pin access
===================================================================

Run route-4 found most M2 markers of the first routing passes inside AO221x1, OA33x2 and AO32x1
cells. This run rebuilt the frozen RTL from synthesis to global route with those masters and their
relatives (AO221x*, OA33x*, AO32x*, AO33x*) added to the flow's list of cells it must not use, to see
what that costs in timing and area before any routing. It ran in a folder of its own with the flow of
commit 41886c3 at four threads:

::

    make BUILD=build/trial_du DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
        AO221x*_ASAP7* OA33x*_ASAP7* AO32x*_ASAP7* AO33x*_ASAP7*" stage-global-route

Synthesis, placement, the tree and global route took about 33 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (route-3 and route-4)
     - Without the four masters
   * - Cells after synthesis
     - 49,281
     - 50,413
   * - Instances of AO221x*, OA33x*, AO32x*, AO33x* in the netlist
     - 4,073
     - 0
   * - Area after synthesis, macros included
     - 18,151.6 um2
     - 18,204.9 um2
   * - Hold buffers after the tree
     - 5,096
     - 5,502
   * - Setup at SS / hold at FF after the tree and its repair
     - +12.7 / +7.7 ps
     - +12.6 / +8.4 ps
   * - Setup at SS / hold at FF at global route
     - +13.4 / +5.6 ps
     - +10.4 / +9.6 ps
   * - Standard cells and their area at global route
     - 63,584, 8,405.9 um2
     - 65,307, 8,512.5 um2
   * - Global-route overflow and wire
     - 0, 681,185 um
     - 0, 678,964 um

::

    global route: slow setup WNS 10.4 ps TNS 0.0 ps, hold WNS 21.5 ps TNS 0.0 ps
    global route: fast setup WNS 215.1 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps
    flow: global route: 65307 standard cells, 8512.5 um2, 11.7% SLVT

Leaving the four masters out costs 3 ps of setup at global route and 1.3% of cell area, and keeps
the global route free of overflow. Synthesis replaces them with smaller gates, so the cell count
rises by 1,132 after synthesis and by 1,723 at global route, 406 of them hold buffers.

Not run
-------

Detailed routing of this variant, which decides whether the change shortens the router's first
passes, was not started: it needs about 25 GB and eleven threads for two or more hours, and the
machine was serving the ECO round and the sign-off run. No sign-off check ran on it.
