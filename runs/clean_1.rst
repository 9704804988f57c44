clean-1: make signoff from a clean clone
========================================

``make signoff`` ran in a fresh clone of commit b80872c (frozen RTL of commit cbbf644) with an empty
build folder, at the pinned thread counts (four threads for every stage, eleven for the router). It
rebuilt every result from synthesis to the ECO round and its views, then ran the sign-off command
and the project's own scripts. The flow of that commit leaves out AO221, OA33, AO32 and AO33 in
synthesis (run cells-1), repairs slew 20% and capacitance 10% under their limits on the tree and on
the global route, and keeps 15 ps of hold on the global route (run repair-1). The clone's parent
folder held the reference copy of the locked limits that the lock check compares with, as for CI.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 187 s
     -
   * - floorplan, macros, pins, taps, grid
     - 89 s
     -
   * - global placement, repair, detailed placement
     - 286 s
     - 57,601 cells, 56.6% placed utilization, 14.4% SLVT
   * - clock tree and its repair
     - 547 s
     - 65,224 cells, setup +12.6 ps at SS, hold +8.4 ps at FF
   * - global route and its repair
     - 1,521 s
     - 66,820 cells, 0 overflow, setup +12.4 ps at SS, hold +14.1 ps at FF, no pin over the slew limit
   * - detailed route
     - 9,777 s (2 h 43 min)
     - 0 violations
   * - fill, final database, reports, GDS, timing models
     - about 11 min
     - one pin over the slew limit after extraction
   * - ECO round, its final database, GDS and models
     - about 10 min
     - the pin's driver swapped to SLVT, 0 pins over a limit
   * - whole rebuild (``make eco``)
     - 13,927 s (3 h 52 min)
     -

The repair stages reported:

::

    4_cts:   [INFO RSZ-0038] Inserted 166 buffers in 83 nets.
             [INFO RSZ-0032] Inserted 5504 hold buffers.
    5_1_grt: [INFO RSZ-0038] Inserted 36 buffers in 18 nets.
             [INFO RSZ-0046] Found 1615 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 1550 hold buffers.
             [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
    global route: slow setup WNS 12.4 ps TNS 0.0 ps, hold WNS 29.9 ps TNS 0.0 ps
    global route: fast setup WNS 216.8 ps TNS 0.0 ps, hold WNS 14.1 ps TNS 0.0 ps

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Elapsed
     - Violations after it
     - Route-4
   * - 0
     - 28.4 min
     - 17,629
     - 37.8 min, 24,837
   * - 1
     - 42.5 min
     - 2,314
     - 54.4 min, 4,899
   * - 2
     - 28.6 min
     - 1,469
     - 37.9 min, 3,951
   * - 3
     - 15.5 min
     - 90
     - 22.6 min, 204
   * - 4 (guide tiles)
     - 43.1 min
     - 1
     - about a minute
   * - 5 and 6 (stubborn tiles)
     - about a minute
     - 0
     -

Without the four masters the first four passes took 115 minutes against route-4's 153 and left far
fewer markers, but pass 4 then spent 43 minutes on the last 90, most of them on one or two cores.
Those 90 were mostly M6 spacing markers:

::

    [INFO DRT-0199]   Number of violations = 90.
    Viol/Layer          M2     M3     M4     M5     M6
    EOL                  2      0      0      0      0
    Metal Spacing        0      0      1      6     64
    Recheck              1      4      1      0      0
    Short                0      0      1      0      2
    eolKeepOut           6      0      2      0      0
    [INFO DRT-0267] cpu time = 20:14:21, elapsed time = 02:39:14, memory = 25265.07 (MB), peak = 32803.95 (MB)

M6 spacing was also the largest class after pass 0 (2,258 of 17,629). Where those markers lie was
not read in this run. The router's total stayed at 2 h 39 min against route-4's 2 h 42 min, so the
90-minute aim is still missed.

Extraction and the ECO round
----------------------------

On the extracted wires one pin was over the 320 ps slew limit at SS: ``_72497_/C`` (AND4x1) at
347.3 ps, on a 56 um net with 21.4 fF of wire driven by an OR3x1 at the RVT threshold. The ECO round
swapped that driver to its SLVT twin:

::

    eco: 1 drivers of pins over the slew limit
    eco: _72494_ OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_SL
    eco: 1 drivers swapped
    eco: 0 pins over a limit after the swaps

The flow's own report of the final database after the round, both corners on the extracted wires:

::

    final func: slow setup WNS 23.1 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps
    final func: fast setup WNS 224.4 ps TNS 0.0 ps, hold WNS 6.4 ps TNS 0.0 ps
    final shift: slow setup WNS 504.6 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps
    final shift: fast setup WNS 805.6 ps TNS 0.0 ps, hold WNS 6.4 ps TNS 0.0 ps
    final func: clk slow latency mean 299.7 ps, min 271.2 ps, max 345.7 ps, skew 74.5 ps over 7956 sinks
    final func: pclk slow latency mean 153.6 ps, min 152.2 ps, max 155.8 ps, skew 3.6 ps over 89 sinks

Sign-off command in the clean clone
-----------------------------------

The sign-off command ran as the second step of ``make signoff`` (``-j 8``, 1,678 s) and printed:

::

    FAIL  rebuilt      1 of 3 items passed, 1 s
            fail views/avellino_rfa_fast.lib: 2316 entries differ from build/flow/eco/final/avellino_rfa_fast.lib: ...
            fail views/avellino_rfa_slow.lib: 2341 entries differ from build/flow/eco/final/avellino_rfa_slow.lib: ...
    FAIL  electrical   13 of 15 items passed, 584 s
            fail pending/slew/func/SS: nothing fails under the pending row avellino_rfa:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row avellino_rfa:electrical:slew/shift/SS: remove the row
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 8475.5, recorded as 8244.1 (within 165)
            fail synth_cells: 50394, recorded as 49262 (within 985)
    SIGNOFF FAIL avellino_rfa (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

All three failures come from files that the clone took from the layout before it: the views of run
eco-3, its two slew rows in ``signoff/pending`` and its figures in ``runs/signoff.csv``. Every check of
the rebuilt layout itself passed, slew among them (0 pins over at every corner). The next commits
copy the views of this rebuild into ``views/`` and empty the pending list, and run record-1 below
records the figures.

The project's scripts then ran on the same netlist and database:

::

    signoff: step xcheck passed in 22 s          XCHECK PASS
    signoff: step views passed in 204 s          VIEWS PASS (82 ports, 320 arcs at each corner)
    signoff: step handshake passed in 96 s       HANDSHAKE PASS
    signoff: step scan passed in 155 s           SCAN PASS (all nine chains)
    signoff: step floorplan passed in 56 s       check: all passed
    signoff: 6 passed, 1 failed
    make signoff exit 2 after 16138 s

``make check-floorplan`` gave 55.8% utilization at the floorplan, 59.3% in the final layout and 12.6%
SLVT of 61,186 cells, with chains of 992 flops (chain 3 993) on ``clk`` and 89 on ``pclk``. Beside
the run, the same check on the placed database gave 56.6%, and ``signoff run --early`` on it passed
lock, placement, exceptions, constrained and sdc.

``make signoff`` took 4 h 29 min from the clean clone: 3 h 52 min to rebuild, 28 minutes of sign-off
and 9 minutes of scripts.

record-1: the full sign-off run with the views committed
--------------------------------------------------------

With the views of this rebuild committed and ``signoff/pending`` empty, ``signoff run
signoff/avellino_rfa.toml --record -j 7`` ran on clean-1's build folder:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    8 of 8 items passed, 199 s
    PASS  bench        16 of 16 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 407 s
    PASS  electrical   13 of 13 items passed, 408 s
    PASS  corners      11 of 11 items passed, 412 s
    PASS  slack        36 of 36 items passed, 415 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  grid         7 of 7 items passed, 465 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  power        4 of 4 items passed, 828 s
    PASS  routing      6 of 6 items passed, 1167 s
    PASS  constrained  19 of 19 items passed, 1201 s
    PASS  clocks       16 of 16 items passed, 1201 s
    PASS  exceptions   3 of 3 items passed, 1201 s
    PASS  sdc          23 of 23 items passed, 1202 s
    PASS  macros       15 of 15 items passed, 1214 s
    PASS  gatesim      24 of 24 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1441 s
    PASS  rtl          6 of 6 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  mutants      2 of 2 items passed, 1799 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avellino_rfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3
     - record-1
   * - Setup at SS (worst of all paths; into registers; at outputs)
     - +13.1 ps (register to register); +72.6 ps at outputs
     - +22.7 ps; +35.8 ps into registers; +22.7 ps at outputs
   * - Hold at SS, TT, FF
     - +13.2, +8.7, +0.7 ps
     - +25.1, +16.3, +6.4 ps
   * - Worst slew at SS
     - 352.4 ps after the swap round, 19 pins over
     - 308.4 ps, none over
   * - Worst capacitance at FF
     - 21.1 fF
     - 18.2 fF
   * - Static IR drop, VDD and VSS
     - 1.571%, 1.249%
     - 1.449%, 1.219%
   * - Cells after synthesis, counted by sign-off, placed
     - 49,262, 44,373, 58,035
     - 50,394, 45,924, 61,271
   * - Cell area and utilization
     - 8,244.1 um2, 58.7%
     - 8,475.5 um2, 59.3%
   * - Power at TT on the workload (macros)
     - 110.6 mW (91.0 mW)
     - 110.5 mW (91.0 mW)
   * - Wire
     - 569,178 um
     - 567,115 um

Not run
-------

Where the M6 spacing markers of the late routing passes lie was not read. Hold at FF (+6.4 ps at
``u_filter.u_banks.gen_bank[15].u_ctrl.u_sram.u_ram/ce_in``) stayed under the 15 ps margin of the
global route: the extracted wires took 7.7 ps of the 14.1 ps that the global route showed.
