Floorplan rationale
===================

The floorplan follows the lookup path. A lookup enters on the north edge, is hashed and allocated in
the centre, reads one of 16 filter banks and comes back to its lane's reorder buffer north of the
centre. The banks therefore form a ring round the crossbar, so that no bank is much farther from the
bank queues than another, and the lane logic sits between the centre and the north pins.

Outline
-------

The core is 185.490 x 185.760 um (aspect ratio 1.001) inside a die of 187.650 x 187.920 um. It was
fixed at RTL freeze from the first full synthesis: 7,188 um\ :sup:`2` of cells after scan flop
replacement, about 269 um\ :sup:`2` of taps and 11,806 um\ :sup:`2` of macros at 56% utilization
(55.8% measured at the floorplan and 56.6% after placement in run clean-1). The ring also sets a lower
bound: four banks of 42.0 um and two gaps of 2.16 um stack to 172.3 um on the west and east edges.

Macro placement
---------------

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Banks 0 to 3 and 8 to 11
     - columns of four on the west and east core edges, with a 16 um channel on the inner side; the
       outer banks stand 2.16 um off, so that the first read-data pin at a bank's corner is clear of
       the next bank
     - pins toward the centre; the lower two of each column flipped so that the read data of all four
       face the middle
   * - Banks 4 to 7 and 12 to 15
     - two facing pairs on the north edge and two on the south edge, each pair across a 16 um channel
       that opens toward the centre
     - pins into the pair's channel, read data at the channel's mouth
   * - Issue and ack tables, hold queue
     - stacked at the west side of the centre, beside the release control and near the fence and
       acknowledgment pins
     - pins toward the release control

Every macro is placed by a script that finds it by master name and hierarchy, flush with the core edge
where it sits on one, since rows shorter than 14 um beside a macro get no taps. Channels are at least
14 um wide. Pins are placed in lane order: L2 lanes on the north edge, link notices and
acknowledgments on the south edge, fence commands, the write tap, ``clk`` and ``rst_n`` on the west
edge, and APB, scan, ``pclk`` and ``presetn`` on the east edge.

Power grid
----------

Followpin rails on M1 and M2 climb through one-cut stacks to every vertical M9 strap of their net that
crosses them, every 5.0 um along a rail. A horizontal M8 strap 0.144 um wide lies over every rail
position of the core, over the macros too, and meets each M9 strap of its net with a 12-cut V8 array,
so the M8 and M9 straps form the mesh. The macros' M4 supply pins join each M9 strap that crosses them
through one-cut stacks, 12 at a register file's crossing and 6 at a bank's, and the M8 straps over a
macro stop short of the other net's stacks. No
supply wire lies on M2 to M7 beyond the rails and the stacks' pads, which ``make check-floorplan``
checks. The drop is judged by the sign-off check ``ir``, fed at the bump sites that the integration
notes give.

Measured results
----------------

The figures come from run record-2, the full sign-off run on the layout of run route-6, unless the
source names another run. Figures through the SRAMs rest
on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Worst lookup latency over all 16 banks, handshake to handshake, without contention
     - 7 cycles (bound 8)
     - bench run ``+test=latency`` in record-2
   * - Sustained lookup rate, uniform random addresses, no inserts
     - 3.978 per cycle (target 3.6)
     - bench run ``+test=workload`` in record-2
   * - Setup slack at SS with OCV, into registers and at the outputs
     - +19.6 ps (from an input port) and +41.4 ps
     - record-2
   * - Setup slack at TT and FF
     - +147.4 ps and +220.0 ps
     - record-2
   * - Hold slack at SS, TT and FF
     - +21.7 ps, +14.1 ps and +7.1 ps (estimate at an SRAM pin, with the 55 ps derated check)
     - record-2
   * - Static IR drop, VDD and VSS, from the bump sites of the integration notes
     - 1.557% VDD, 1.462% VSS (limit 2%, estimate)
     - record-2
   * - Utilization of the core
     - 55.8% at the floorplan, 56.6% placed (clean-1), 59.4% in the final layout
     - ``make check-floorplan`` in route-6
   * - Standard cells and SLVT share
     - 67,354 cells at global route, 12.5% of 61,720 cells in the final layout
     - route-6
   * - Power at TT on the workload run
     - 110.6 mW (estimate)
     - record-2

The latency and rate are measured on the RTL, where the far banks cost no extra cycle. Timing after
routing shows that the one spare register of the plan's eight-cycle bound was not needed.
