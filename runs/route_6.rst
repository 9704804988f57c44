route-6: rebuild with grid H and the SRAM check derate
======================================================

``make eco`` rebuilt every result from the frozen RTL in an empty build folder, with grid H of run
grid-2 (six single-cut stacks at each bank crossing, twelve at each register-file crossing) and the
macro check derate of run derate-1 in both mode SDCs. The flow is otherwise that of release 1.0: four
threads for every stage, eleven for the router. Bench and probe simulations on up to four further threads
ran beside the clock tree, global route and the first detailed-routing passes, so the stage times
are longer than on an idle machine. Run clean-2 repeated the rebuild with its detailed routing alone
on the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 147 s
     -
   * - floorplan, macros, pins, taps, grid
     - 87 s
     -
   * - global placement, repair, detailed placement
     - 179 s
     - 57,601 cells, 13.0% SLVT
   * - clock tree and its repair
     - 348 s
     - 5,917 hold buffers (5,504 in clean-1), setup +12.6 ps at SS, hold +8.2 ps at FF
   * - global route and its repair
     - 1,155 s
     - 67,354 cells, 0 overflow, 1,677 hold buffers, setup +12.6 ps at SS, hold +7.9 ps at FF
   * - detailed route
     - 5,545 s (1 h 32 min)
     - 0 violations
   * - fill, final database, reports, GDS, timing models
     - about 9 min
     - setup +19.7 ps at SS, hold +2.5 ps at FF, no pin over a slew or capacitance limit
   * - ECO round, its final database, GDS and models
     - about 5 min
     - no driver to swap

The clock tree's hold repair inserted 413 more buffers than in clean-1, most of them for the 5 ps
that the check derate adds at every macro input. Both repairs keep 15 ps of hold on their estimate.
The two endpoints that ended below that at global route are lane address registers fed straight from
``l2_lookup_addr[113]`` and ``[115]`` (+7.9 and +10.9 ps), not macro pins, whose worst was above
+16 ps. After extraction the worst hold at FF is +2.5 ps, from ``ln_ack_valid``, and the worst at a
macro pin +7.1 ps (``gen_bank[12]`` sweep word into its SRAM), with the 55 ps check.

Router time
-----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Clean-1 (1.0 grid)
     - Route-6 (grid H)
     - Clean-2 (grid H, router alone)
   * - 0
     - 28.4 min (4 h 50 min of CPU), 17,629 markers
     - 19.0 min (3 h 13 min of CPU), 17,844 markers
     - 13.3 min (2 h 15 min of CPU), 17,844 markers
   * - 1
     - 42.5 min (7 h 14 min of CPU), 2,314 markers
     - 25.6 min (4 h 22 min of CPU), 2,454 markers
     - 18.4 min (3 h 8 min of CPU), 2,454 markers
   * - 2
     -
     - 14.9 min (2 h 23 min of CPU), 1,522 markers
     - 12.3 min (1 h 58 min of CPU), 1,522 markers
   * - 3
     -
     - 8.3 min (1 h 13 min of CPU), 31 markers
     - 6.8 min (1 h 0 min of CPU), 31 markers
   * - 4
     - 43 min, from 90 markers
     - 20.2 min (26 min of CPU), 2 markers
     - 14.6 min (19 min of CPU), 2 markers
   * - 5 and 6
     -
     - 1.8 min, 0 markers
     - 1.2 min, 0 markers
   * - whole detailed route
     - 2 h 43 min
     - 1 h 32 min
     - 1 h 8 min

Clean-1 ran on an earlier machine of the same kind, so only the markers and the split between
passes compare directly with it. Route-6 and clean-2 found the same markers in every pass, and
clean-2, with the router alone on the machine, took 1 h 8 min. Its early passes needed about 0.45
times clean-1's CPU time, where grid F had needed 1.7 times in route-5 on clean-1's machine. The cost
that twelve stacks at a bank crossing added is therefore not seen with six, but the grids were not
routed on one machine. Pass 4 ran on about one core in both runs, for 15 to 20 minutes.

The 31 markers that pass 4 took were in ``5_2_route_drc.rpt-3.rpt``. 25 were M6 spacing or shorts
and one M5 spacing, all on the pads of the VDD rail stacks under the M9 straps at x 107.5, 127.5 and
147.5 um, between y 58 and 140 um. One was M3 spacing against a VSS shape, and four were M2
end-of-line markers between two signal nets at x 100.8 um, y 115.7 um. After pass 1, 1,098 of the
2,454 markers touched a supply net, 928 of them M6 spacing. The rail stacks' M6 pads are where the
late passes spend their time, as the 1.0 grid's link pads were in clean-1.

Blocked tracks at global route
------------------------------

The global router's capacity after blockages and layer adjustments, against clean-1's with the 1.0
grid and route-5's with grid F (run grid-2):

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.0 grid (clean-1)
     - Grid F (route-5)
     - Grid H (route-6)
     - Change from 1.0
     - Usage with grid H
   * - M3
     - 565,320
     - 565,108
     - 565,108
     - -0.04%
     - 52.5%
   * - M4
     - 617,512
     - 616,460
     - 616,460
     - -0.17%
     - 34.3%
   * - M5
     - 752,958
     - 713,733
     - 744,386
     - -1.1%
     - 27.9%
   * - M6
     - 724,852
     - 710,014
     - 710,939
     - -1.9%
     - 9.9%
   * - M7
     - 667,405
     - 658,866
     - 691,649
     - +3.6%
     - 4.3%

Six stacks at a bank crossing give back most of the M5 and M7 that grid F closed over the banks, and
M7 has more room than with the 1.0 grid's links. The global route had 679,705 um of wire, against
679,212 in clean-1.

record-2: sign-off of the rebuilt layout
----------------------------------------

With this rebuild's abstract and timing models copied into ``views/`` and ``signoff/pending`` empty,
``signoff run signoff/avellino_rfa.toml --record -j 8`` ran on route-6's build folder (1,273 s):

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 91 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  crossings    8 of 8 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  grid         7 of 7 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 281 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  corners      11 of 11 items passed, 363 s
    PASS  power        4 of 4 items passed, 701 s
    PASS  constrained  19 of 19 items passed, 814 s
    PASS  exceptions   3 of 3 items passed, 814 s
    PASS  clocks       16 of 16 items passed, 814 s
    PASS  sdc          23 of 23 items passed, 815 s
    PASS  macros       15 of 15 items passed, 870 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  gatesim      24 of 24 items passed, 1020 s
    PASS  routing      6 of 6 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  rtl          6 of 6 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1273 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avellino_rfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - record-1 (release 1.0)
     - record-2
   * - Setup at SS (worst; into registers from an input port; at outputs)
     - +22.7 ps; +35.8 ps; +22.7 ps
     - +19.6 ps; +19.6 ps (``ln_notice_valid[1]``); +41.4 ps
   * - Hold at SS, TT, FF
     - +25.1, +16.3, +6.4 ps
     - +21.7, +14.1, +7.1 ps
   * - Worst hold at FF
     - ``gen_bank[15]`` SRAM ``ce_in``, 50 ps check
     - ``gen_bank[12]`` SRAM ``addr_in[3]``, 55 ps check
   * - Static IR drop, VDD and VSS
     - 1.449% and 1.219% (1.0 grid)
     - 1.557% (hold queue) and 1.462% (clock buffer at the top edge)
   * - Worst slew and capacitance
     - 308.4 ps at SS, 18.2 fF at FF
     - 308.1 ps at SS, 17.8 fF at FF
   * - Cell area, wire length
     - 8,475.5 um2, 567,115 um
     - 8,514.7 um2, 568,300 um
   * - Power at TT on the workload
     - 110.5 mW
     - 110.6 mW

The worst hold at FF now sits at a macro pin with the derated 55 ps check. The flow's own report of the
final layout, with both corners in one session, read +2.5 ps at FF on a path from the input port
``ln_ack_valid``, while sign-off, one corner at a time, reported nothing below +7.1 ps. The
difference was not traced.

The project's scripts ran on the same netlist and database:

::

    step xcheck passed in 16 s        XCHECK PASS
    step views passed in 170 s        VIEWS PASS (82 ports, 320 arcs at each corner)
    step handshake passed in 124 s    HANDSHAKE PASS: register handshake held in 12 runs, slot probe counts 256, 17 and 878
    step scan passed in 180 s         SCAN PASS (all nine chains)
    step floorplan passed in 78 s     check: all passed

``make check-floorplan`` gave 55.8% utilization at the floorplan, 59.4% in the final layout, 12.5% SLVT
of 61,720 cells, no supply shape on M1 to M7 beyond the rails and via pads, 1,525 M8 and 74 M9 straps,
and chains of 992 flops (chain 3 993) on ``clk`` and 89 on ``pclk``.

Not checked
-----------

The router time of grid F and grid H was not measured on one machine. ``make signoff`` from a clean
clone of the commit that holds these views is run clean-2, and ``signoff run --release`` on this layout
is run release-2.
