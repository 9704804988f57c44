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
(55.6% measured at the floorplan, 56.4% after placement in run place-1). The ring also sets a lower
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

Followpin rails on M1 and M2 climb through one-cut stacks to vertical M7 links, one per net every
5.4 um, which join a mesh of horizontal M8 and vertical M9 straps. The macros join the grid at M7, so
the mesh runs on over them, and the register files, which draw about 6 mW each from a small area, have
dense M7 straps of their own. The drop is judged by the sign-off check ``ir``, fed at the bump sites
that the integration notes give.

Measured results
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Worst lookup latency over all 16 banks, handshake to handshake, without contention
     - 7 cycles (bound 8)
     - bench run ``+test=latency``
   * - Sustained lookup rate, uniform random addresses, no inserts
     - 3.973 per cycle (target 3.6)
     - bench run ``+test=workload``, sign-off run final-2
   * - Setup slack at SS with OCV, register to register and at the outputs
     - +13.1 ps and +72.6 ps
     - sign-off run final-2
   * - Setup slack at TT and FF
     - +157.2 ps and +225.9 ps
     - sign-off run final-2
   * - Hold slack at SS, TT and FF
     - +13.2 ps, +8.7 ps and +0.7 ps
     - sign-off run final-2
   * - Static IR drop, VDD and VSS, from the bump sites of the integration notes
     - 1.571% and 1.249% (limit 2%)
     - sign-off run final-2
   * - Utilization of the core
     - 55.6% at the floorplan
     - run place-1
   * - Standard cells and SLVT share at global route
     - 63,584 cells, 11.7% SLVT
     - run route-3
   * - Power at TT on the workload run
     - 110.6 mW
     - sign-off run final-2

The latency and rate are measured on the RTL, where the far banks cost no extra cycle. Timing after
routing shows that the one spare register of the plan's eight-cycle bound was not needed.
