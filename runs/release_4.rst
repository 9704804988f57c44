release-4: the release check on clean-3's layout
================================================

``signoff run signoff/avellino_rfa.toml --release -j 8`` ran in the clean clone of commit bcbc40b on
the build folder that run clean-3's ``make signoff`` left, with its own output folder. It took
1,644 s.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  crossings    8 of 8 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  placement    4 of 4 items passed, 269 s
    PASS  grid         7 of 7 items passed, 410 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  parasitics   3 of 3 items passed, 526 s
    PASS  electrical   13 of 13 items passed, 526 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  corners      11 of 11 items passed, 528 s
    PASS  power        4 of 4 items passed, 1042 s
    PASS  gatesim      24 of 24 items passed, 1154 s
    PASS  macros       15 of 15 items passed, 1283 s
    PASS  constrained  19 of 19 items passed, 1340 s
    PASS  clocks       16 of 16 items passed, 1340 s
    PASS  exceptions   3 of 3 items passed, 1340 s
    PASS  sdc          23 of 23 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1373 s
    PASS  routing      6 of 6 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  rtl          6 of 6 items passed, 1610 s
    PASS  mutants      2 of 2 items passed, 1630 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avellino_rfa: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt and record checks held the layout to the views and figures committed in c075e24 and
kept in bcbc40b, so this is the layout of route-6, record-2 and clean-2 as well. The bench, coverage,
gatesim and mutants checks ran the bench of run bench-4.
