place-1: first full-size placement
==================================

The first synthesis of the full RTL (commit cbbf644) gave 49,281 cells, 8,026 of them flops and 112
clock gates, at bank queue depth 2. The floorplan script sized the core from it at 56% and placed the 19
macros in the ring. Placement then ran with the flow of commit 3c217e6 at four threads: global placement,
chain stitching, repair and detailed placement, about 12 minutes from synthesis to the timing report.

.. image:: place_1.png
   :width: 400

Bank queue depth
----------------

Only depth 2 was synthesized at full size. The other depths come from synthesis of the bank array
alone (Yosys mapped to ASAP7 RVT at SS, before scan and repair), added to the rest of the depth-2
design, so their totals are estimates. The grant rates are those of the bank array's own bench on
uniform random lookups from four lanes.

.. list-table::
   :header-rows: 1

   * - Depth
     - Bank array cells
     - Design cells
     - Grants per cycle
   * - 1
     - 14,811
     - about 46,800 (estimate)
     - 3.631
   * - 2
     - 17,328
     - 49,281 (full synthesis)
     - 3.969
   * - 3
     - not synthesized
     - not synthesized
     - 3.985
   * - 4
     - 23,011
     - about 55,000 (estimate)
     - 3.984

Depth 2 comes nearest the planned 50,000 cells and clears the 3.6 target with margin, which depth 1
does not.

Result
------

The placed design meets setup at SS with ideal clocks. The report lines::

   setup WNS 7.9 ps, TNS 0.0 ps
   hold WNS 40.0 ps (ideal clocks, single slow corner)
   slew, capacitance and fanout violations: 7
   standard cells 50796 (scan flops 8026, taps 5565), cell area 7453.2 um2, macros 11806.1 um2
   core 185.5 x 185.8 um, utilization 56.4%
   SLVT 14.4% of cells

The worst paths are port inputs with eight to ten levels behind their budget (``fn_cmd_valid`` into the
outstanding-release count, ``fn_cpl_ready`` into the completion register, ``ln_notice_valid`` into the
notice input buffer) and the port-enable register into ``ln_notice_ready``. The worst internal path is
the issue table's update into its write mask (24 levels, +46 ps). The SRAM paths have margin: bank read
to hit register +412 ps, queue head to the bank's address pins +451 ps, counting-table read +380 ps.

Changes ahead of this run
-------------------------

Two changes were made ahead of this run, from timing of the units' netlists without wires. The
figures before are from those unit runs, and the figures after are from this placed run.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Ready and valid outputs gated by a register of their own instead of the core reset
     - -400 to -500 ps on the readies, with the reset as a port of 288 loads
     - +11.6 ps on ``ln_notice_ready``
   * - Reorder buffer head pointer one-hot instead of binary
     - -151 ps (a head bit of fan-out 601)
     - paths of the reorder buffers no longer among the worst

What was not checked
--------------------

No clock tree, fast corner, routing, IR drop or DRC was part of this run. The power grid had no M8
straps, because pdngen stopped with PDN-0179 whenever they were added; the floorplan check lists that as
open. The seven slew violations were at most 17 ps over their limit and were left to repair after the
clock tree.
