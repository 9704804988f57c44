avellino-rfa integration notes
==============================

avellino-rfa sits at one coherent die-to-die port, between the port's L2 slice,
its fence command source, its write path and its link layer. Each compute die
carries four copies, one per port. The block is one flat hard macro with 19
SRAM macros inside, and it needs two clocks, two resets, an APB3 bus and a
scan interface. What the ports and registers do is given in the interface
specification.

The README gives the sign-off verdict and lists what is closed and what is
open. The views in ``views/`` come from the ECO round of the layout of run
route-6, signed off in run record-2.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Clock
     - Pin edge
     - Period
     - Notes
   * - ``clk``
     - west
     - 1.111 ns
     - Core clock, 900 MHz. All ports except the APB and scan ports are
       timed to it.
   * - ``pclk``
     - east
     - 10 ns
     - APB clock, 100 MHz, asynchronous to ``clk``. Only the APB ports and
       scan chain 8 are timed to it.

The two clocks need no phase relation, and the crossings between them are
synchronized inside the block. In scan shift both clocks run at 10 ns. Both
clocks must run during a reset, because the resets act synchronously.

The port budgets count from the mean arrival of each clock at the block's
registers, so a top-level tree must balance the block's clock pin against that
arrival. In the final layout of run route-6, ``clk`` reaches the registers
303.2 ps after the pin at SS on average (272.9 to 346.3 ps), and ``pclk``
155.0 ps (153.1 to 156.5 ps). The Liberty models
carry the insertion delay of each corner.

Resets
------

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized inside the block by two flops of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 ``pclk`` + 4 ``clk`` periods (44.5 ns)
     - All core pipelines, both counting tables, outstanding releases,
       lookups in flight, the filter, CTRL, the seed and the counters
   * - ``presetn``
     - 4 ``pclk`` periods (40 ns)
     - The APB interface and its half of the clock-crossing handshake only

At power-up, assert both resets together, with both clocks running, for at
least 44.5 ns. They can be released in either order.

A core reset of a running port must follow this order:

#. Stop the tapped writes of the port and wait until all of them have been
   acknowledged. If you cannot wait, reset the port's link layer together
   with the block.
#. Assert ``rst_n`` for at least 44.5 ns. APB accesses in this time fail with
   ``apb_pslverr`` and have no effect.
#. Release ``rst_n`` and wait for ``fn_online``. Taps and acknowledgments are
   counted from the first edge at which it is high.
#. Expect no completion for fence commands that were outstanding at the reset,
   and no invalidation for lookups in flight: commands, lookups and notices
   that were accepted before the reset and had not completed are discarded.
   The fence command source drops their tags, and the L2 slice must not wait
   for those invalidations.
#. Read STATUS until the read completes without ``apb_pslverr`` and shows
   bit 0 (online) set, because the APB side learns of the end of the core
   reset a few ``pclk`` cycles late. Then write the seed and CTRL (FILTER_EN,
   COUNT_EN). After a core reset the filter is disabled, and every lookup of
   the first two walks hits.
   The lookup and notice lanes open by themselves once the sweep after reset
   has ended, about 260 ``clk`` cycles after ``rst_n`` rises.

An APB reset can be applied at any time and leaves the core running with its
configuration.

Integration rules
-----------------

The block does not check the rules listed in the interface specification,
section Integration rules. In short:

* the write tap and the acknowledgment input each need at least one idle cycle
  in every 16;
* neither a tap nor an acknowledgment is driven while ``fn_online`` is low;
* acknowledgments of one context and scope must arrive in issue order;
* at most 32,767 writes of one context and scope may be unacknowledged at any
  time;
* the link layer must acknowledge a remote write only after its notice has been
  accepted on ``ln_notice``;
* a core reset follows the order above.

The tap and the acknowledgment have no ready, so the block can never hold them
back. The link layer meets the duty rule by coalescing acknowledgments through
the 4-bit count field.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 22

   * - Edge
     - Ports
     - Delay budget
     - Clock
   * - North
     - ``l2_lookup_*`` and ``l2_inval_*``, lane 0 to lane 3 from west to east,
       each lane's lookup pins ahead of its invalidation pins
     - 445 ps
     - ``clk``
   * - South
     - ``ln_ack_*``, then ``ln_notice_*`` lane 0 and lane 1, from west to
       east
     - 610 ps
     - ``clk``
   * - West
     - ``fn_cmd_*``, ``fn_cpl_*``, ``clk``, ``rst_n``, ``fn_online``,
       ``fn_wtap_*``, from north to south
     - 500 ps
     - ``clk``
   * - East
     - ``apb_*``, ``pclk``, ``presetn``, from north to south
     - 5 ns
     - ``pclk``
   * - East
     - ``scan_en``, then ``scan_in`` and ``scan_out`` of each chain, below
       the APB pins
     - 40% of the period of the clock that times them: 4 ns in mode
       ``shift``, 444 ps on ``clk`` in mode ``func`` (chain 8 on ``pclk``)
     - ``clk``, ``pclk``

Each budget is the input or output delay outside the block, counted from the
mean clock arrival at the block's registers. The functional budgets hold in
both modes, because the functional outputs still toggle while the chains
shift. Every pin, ``clk``, ``pclk``, ``rst_n`` and ``presetn`` included, is
driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF. No output
depends combinationally on an input. The pins are on M5 on the north and south
edges and on M6 on the east and west edges. Signals use M1 to M7, and M8 and
M9 carry the power mesh. M2 to M7 hold only the followpin rails and the pads of
the supply stacks.

Power
-----

The block expects to be fed from micro-bumps placed directly over its M9
straps, in two square arrays of 16 um pads on a 50 um pitch, one for VDD and
one for VSS. The VSS array is offset from the VDD array by 25 um in x and in y,
so each net has 16 sites over the block. Counted from the lower-left corner of
the block's outline, the VDD sites are at (6.325 + 50i, 6.460 + 50j) um and the
VSS sites at (31.325 + 50i, 31.460 + 50j) um, for i and j from 0 to 3, and
``make power-sources`` writes the full list to ``build/flow/bump_sites.txt``.
Place the block so that the die's bump grid falls on these sites. The pads of
the first VDD row and column and of the last VSS row and column reach 1.7 um
past the outline. The M9 straps are on a 5 um pitch, so every pad lies over
three straps of its own net.

The static IR drop limit of the block is 2% per rail, measured from these
sites. The grid has its supply wires on M8 and M9 only, and the block's pins
are its M9 straps. The block's own drop is 1.557% on VDD (at the hold queue)
and 1.462% on VSS (at a clock buffer in the top row), at 110.6 mW (typical
corner, workload run, estimate through the SRAMs, run record-2). If you feed
the block through a different bump map or a grid of your own, your drop adds
to the block's, and within a 2% budget the levels above have 0.44% on VDD and
0.53% on VSS left. The drop
depends on the sites. Each net has a strip beside one edge of the die without
a site of its own (VDD east of x = 164.3 um, VSS west of x = 23.3 um), and
those strips are fed across the M8 straps, so a map that leaves out a site
next to them raises the drop there first. No run has moved the sites or left
one out.

Views
-----

``make eco`` builds these views from the final layout of the ECO round into
``build/flow/eco/final/``. ``make handoff`` copies the LEF and the two
Liberty models into ``views/``, where they are committed; the sign-off command
holds the committed copies equal to the built ones.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Final layout. The kit's SRAM macros have no layout and appear as empty
       cells of the same names.
   * - LEF
     - Abstract with pins, obstructions on M1 to M9 over the whole block, and
       the power pins on M9. Nothing of yours can be routed over the block.
   * - Liberty
     - Timing model of the ports, one file per corner (SS and FF), written
       from the functional SDC without its port driving cells
   * - Netlist
     - Final Verilog netlist with scan inserted
   * - SPEF
     - Parasitics of the final layout, one file per corner. The kit has one
       extraction rule set, so the two files carry the same wires.
   * - SDC
     - Constraints of modes ``func`` and ``shift``, one file each, written
       from the final layout with the mean clock arrival already added to
       every port delay, so they need no other file. The sources in
       ``constraints/`` compute that arrival with ``at_mean_arrival`` of the
       installed sign-off command.

The SRAM views of the kit are typical only, with a 10% derate on their delays
and on their setup and hold checks in the slow and fast corners of sign-off.
These figures therefore rest on them and are estimates: setup on the paths
through the macros (the hit test and the far banks), hold at the SRAM input pins (where the worst hold at FF sits), the
macros' share of the power, and the static IR drop, which uses the macros'
Liberty power and the per-macro figures that the specification states.

The Liberty models hold the block's timing without its 5% on-chip variation.
``make check-views`` compares them with the block for 82 sampled ports and 320
arcs at each corner (run record-2). Setup, hold and unloaded clock-to-output
agree exactly, and clock-to-output into 10 fF reads up to 6.9 ps later in the
model. With the block's derates its arcs are 7 to 40 ps worse than the models
give, so you must apply a derate of your own at the top or keep that much
margin on paths into and out of the block. At the top, a ``-cell_delay``
derate on the models reaches only their clock-to-output delays, and their
setup and hold figures take a ``-cell_check`` derate. The models
also hold only the late clock-to-output delay, so a hold check at the top on a
path from one of the block's outputs is optimistic.

Scan
----

The block has 9 scan chains of SDFH flops. Chains 0 to 7 are clocked by
``clk`` and chain 8 by ``pclk``, and each chain runs from ``scan_in[i]`` to
``scan_out[i]``. Drive ``scan_en`` high to shift, at 100 MHz on both clocks,
and hold it low in functional mode. It also drives the test enable of each
clock gate, which lets all flops shift. Hold ``rst_n`` and ``presetn`` high
while you shift. The reset synchronizers are scan flops too, so apply both
resets (at least 44.5 ns, with both clocks running) after a scan session and
before functional use. The flop output QN inverts the data at
each stage, and a chain's output is the shifted pattern inverted when the chain
has an odd length. Chains 0 to 7 hold 992 flops each, except chain 3 with 993,
and chain 8 holds 89 (``make check-floorplan`` on the final layout of run route-6).
