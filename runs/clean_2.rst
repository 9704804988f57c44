clean-2: make signoff from a clean clone of release 1.1's views
===============================================================

``make signoff`` ran in a fresh clone of commit c075e24 (frozen RTL of commit cbbf644, the views and
figures of run route-6 committed, the pending list empty) with an empty build folder, at the pinned
thread counts (four threads for every stage, eleven for the router). The clone's parent folder held
the reference copy of the locked limits that the lock check compares with, as for CI. The sign-off
command's release run of run release-2 and a CI run shared the machine with the stages up to global
route. Detailed routing ran alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 122 s
   * - floorplan, macros, pins, taps, grid
     - 81 s
   * - global placement, repair, detailed placement
     - 171 s
   * - clock tree and its repair
     - 295 s
   * - global route and its repair
     - 785 s
   * - detailed route
     - 4,093 s (1 h 8 min), 0 violations after 7 passes
   * - fill, final database, reports, GDS, timing models, ECO round and its views
     - about 14 min
   * - whole rebuild (``make eco``)
     - 6,384 s (1 h 46 min)
   * - sign-off command
     - 944 s
   * - project's scripts
     - 424 s
   * - whole ``make signoff``
     - 7,752 s (2 h 9 min)

The rebuild repeats route-6: the placed databases are equal byte for byte, the repair reports of the
clock tree and the global route are equal, every detailed-routing pass found the same markers, and
the sign-off figures are the same as those of record-2.

Sign-off
--------

The sign-off command inside the run printed SIGNOFF PASS itself, with the committed views held to the
rebuilt ones (rebuilt) and the figures to those of record-2 (record):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 70 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 251 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  corners      11 of 11 items passed, 252 s
    PASS  clocks       16 of 16 items passed, 632 s
    PASS  constrained  19 of 19 items passed, 632 s
    PASS  exceptions   3 of 3 items passed, 632 s
    PASS  sdc          23 of 23 items passed, 632 s
    PASS  macros       15 of 15 items passed, 646 s
    PASS  power        4 of 4 items passed, 697 s
    PASS  gatesim      24 of 24 items passed, 779 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  rtl          6 of 6 items passed, 852 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  routing      6 of 6 items passed, 935 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avellino_rfa: 30 passed; not applicable: frozen, antenna, levels, faults

The project's scripts then ran on the same netlist and database:

::

    signoff: step xcheck passed in 15 s          XCHECK PASS
    signoff: step views passed in 132 s          VIEWS PASS
    signoff: step handshake passed in 95 s       HANDSHAKE PASS: register handshake held in 12 runs, slot probe counts 256, 17 and 878
    signoff: step scan passed in 118 s           SCAN PASS
    signoff: step floorplan passed in 64 s       check: all passed
    signoff: 7 passed, 0 failed
    make signoff exit 0 after 7752 s
