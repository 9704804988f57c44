release-3: the release check on clean-2's layout
================================================

``signoff run signoff/avellino_rfa.toml --release -j 8`` ran in the clean clone of commit c075e24 on
the build folder that run clean-2's ``make signoff`` left, with its own output folder, beside the
last project scripts of that run.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 25 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 69 s
    PASS  crossings    8 of 8 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 225 s
    PASS  placement    4 of 4 items passed, 239 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  corners      11 of 11 items passed, 289 s
    PASS  power        4 of 4 items passed, 383 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  macros       15 of 15 items passed, 678 s
    PASS  constrained  19 of 19 items passed, 707 s
    PASS  clocks       16 of 16 items passed, 707 s
    PASS  exceptions   3 of 3 items passed, 707 s
    PASS  sdc          23 of 23 items passed, 707 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  rtl          6 of 6 items passed, 916 s
    PASS  routing      6 of 6 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 954 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avellino_rfa: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt and record checks held the layout to the views and figures committed in c075e24, so this is
the layout of release-2 and record-2 as well.
