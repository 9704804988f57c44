clean-3: make signoff from a clean clone with the bench of bench-4
==================================================================

``make signoff`` ran in a fresh clone of commit bcbc40b (frozen RTL of commit cbbf644, the views and
figures of run route-6 committed, the bench of run bench-4, the pending list empty) with an empty
build folder, at the pinned thread counts (four threads for every stage, eleven for the router). The
clone's parent folder held the reference copy of the locked limits that the lock check compares
with, as for CI. A CI run of the next commit (f7e26a4, whose changes are run records and the README)
shared the machine with the stages up to global route. Detailed routing ran alone. This machine is
not the one of clean-2: its build cache was empty when the session began, and all stages but
synthesis took longer than in clean-2.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 116 s
   * - floorplan, macros, pins, taps, grid
     - 105 s
   * - global placement, repair, detailed placement
     - 202 s
   * - clock tree and its repair
     - 416 s
   * - global route and its repair
     - 1,190 s
   * - detailed route
     - 5,980 s (1 h 40 min), 0 violations after 7 passes
   * - fill, final database, reports, GDS, timing models, ECO round and its views
     - about 22 min
   * - whole rebuild (``make eco``)
     - 9,358 s (2 h 36 min)
   * - sign-off command
     - 1,770 s
   * - project's scripts
     - 951 s
   * - whole ``make signoff``
     - 12,079 s (3 h 21 min)

The detailed-routing passes took 21.0, 28.5, 16.0, 9.2 and 20.8 min, then 1.7 min, and left 17,844,
2,454, 1,522, 31, 2 and 0 markers, the counts of route-6 and clean-2. Pass 4 again ran on about one
core (26 min of processor time in 20.8 min). The sign-off figures are those of record-2 and clean-2:
setup +19.6 ps, hold +21.7, +14.1 and +7.1 ps at SS, TT and FF, IR drop 1.557% on VDD and 1.462% on
VSS, 110.6 mW, 45,924 cells counted and 59.4% utilization. The committed views equal the rebuilt ones
(check rebuilt).

Sign-off
--------

The sign-off command inside the run printed SIGNOFF PASS, with gatesim running the twelve runs of
this bench on the synthesized and the final netlist from three random starts and from all ones:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  crossings    8 of 8 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  placement    4 of 4 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  grid         7 of 7 items passed, 566 s
    PASS  electrical   13 of 13 items passed, 622 s
    PASS  parasitics   3 of 3 items passed, 626 s
    PASS  corners      11 of 11 items passed, 628 s
    PASS  slack        36 of 36 items passed, 629 s
    PASS  power        4 of 4 items passed, 815 s
    PASS  gatesim      24 of 24 items passed, 1201 s
    PASS  ir           2 of 2 items passed, 1256 s
    PASS  macros       15 of 15 items passed, 1287 s
    PASS  exceptions   3 of 3 items passed, 1414 s
    PASS  clocks       16 of 16 items passed, 1414 s
    PASS  constrained  19 of 19 items passed, 1415 s
    PASS  sdc          23 of 23 items passed, 1415 s
    PASS  routing      6 of 6 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 1676 s
    PASS  rtl          6 of 6 items passed, 1706 s
    PASS  mutants      2 of 2 items passed, 1756 s
          note: survivor 109 (control): rtl/rfa_apb_slave.sv:89: u_regs.u_apb_slave.u_response_sync.second_stage inverted in 'if (core_reset_seen) begin', in the logic of u_regs.u_apb_slave.drop_request
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avellino_rfa: 30 passed; not applicable: frozen, antenna, levels, faults

Coverage was 100% of lines and 100% of branches, and mutants 30 of 30 and 19 of 20, as in bench-4.
The project's scripts then ran on the same netlist and database:

::

    signoff: step xcheck passed in 33 s          XCHECK PASS
    signoff: step views passed in 223 s          VIEWS PASS
    signoff: step handshake passed in 303 s      HANDSHAKE PASS: register handshake held in 12 runs, slot probe counts 256, 17 and 878
    signoff: step scan passed in 277 s           SCAN PASS
    signoff: step floorplan passed in 115 s      check: all passed
    signoff: 7 passed, 0 failed
    make signoff exit 0 after 12079 s
