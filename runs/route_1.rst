route-1: clock tree and global route on the M8/M9 mesh
======================================================

This run took the frozen RTL (commit cbbf644) through the power grid with the M7 link straps and the
M8/M9 mesh, placement, the clock tree, its repair at the slow and fast corners and global routing, with
the flow of the commit that added the back-end stages. It ran at four threads in ``build/flow``.

Power grid
----------

The first grid, M1/M2 rails and M9 straps only, gave an estimated static drop of 10.5% on VDD and
39.8% on VSS at SS (``flow/ir_estimate.tcl``, activity 0.15, fed at the bump sites). An M8 mesh could
not be added, because pdngen stopped with::

   [ERROR PDN-0179] Unable to repair all channels.

An M8 strap runs parallel to the rails and covers several of them, so the rails of the other net
beneath it had no way up. The rails now climb to vertical M7 link straps, which join the M8/M9 mesh,
and the macros join the grid at M7. The same estimate then read 0.95% on VDD and 0.88% on VSS at SS.
These are estimates from the flow's own analysis, not the sign-off check ``ir``.

Clock tree and repair
---------------------

The SRAM clock pins were taken off before the tree was built and hung on the register tree after it.
The repair after the SDC was read again added about 4,900 buffers, most of them for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ps)
     - Slow hold (ps)
     - Fast hold (ps)
     - clk latency slow, mean and range (ps)
     - Worst clock-pin slew (ps)
     - Cells
   * - Clock tree repaired
     - +10.5
     - +26.1
     - +7.7
     - 311 (280 to 355)
     - 48.0
     - 63,195
   * - Global route
     - +11.2
     - +27.5
     - +10.0
     - 324 (292 to 367)
     - 53.7
     - 63,488

Global routing used the adjustments M2 0.45, M3 0.35, M4 0.25 and M5 to M7 0.2 and ended with no
overflow on any layer (M2 37.7%, M3 46.3%, M4 30.3%, M5 22.5%, M6 9.1%, M7 6.0%, 648,032 um).

Detailed routing
----------------

Detailed routing started from that global route at eight threads. Its first pass ended after about
50 minutes with::

   [INFO DRT-0199]   Number of violations = 28154.

and the run was stopped in its second pass, so this run has no routed database, GDS or
sign-off run. Where the violations cluster was not read.

Open points
-----------

The flow gives ``scan_en`` a minimum input delay of 0 without the clock's mean arrival, so its paths to
the scan enables read about 300 ps of hold violation and repair buffers them. Sign-off holds
``scan_en`` constant in ``func`` and times it against the mean arrival in ``shift``, so those buffers
are a cost, not a fix. A first detailed route of the older grid was stopped after 54 minutes at 70% of
its first pass, because the grid it used was superseded.
