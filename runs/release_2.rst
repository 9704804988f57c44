release-2: the release check on route-6's layout
================================================

``signoff run signoff/avellino_rfa.toml --release -j 8`` ran on the build folder of run route-6 in the
working tree of commit c075e24 (documents changed beside it, no input of a check), with the views and
the ``runs/signoff.csv`` that run record-2 wrote and the pending list empty. It took 1,085 s, beside the
early stages of run clean-2 on four threads.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  crossings    8 of 8 items passed, 98 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  grid         7 of 7 items passed, 358 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 425 s
    PASS  slack        36 of 36 items passed, 428 s
    PASS  corners      11 of 11 items passed, 428 s
    PASS  power        4 of 4 items passed, 626 s
    PASS  clocks       16 of 16 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 804 s
    PASS  constrained  19 of 19 items passed, 805 s
    PASS  sdc          23 of 23 items passed, 805 s
    PASS  gatesim      24 of 24 items passed, 825 s
    PASS  macros       15 of 15 items passed, 892 s
    PASS  ir           2 of 2 items passed, 949 s
    PASS  rtl          6 of 6 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  routing      6 of 6 items passed, 1079 s
    PASS  mutants      2 of 2 items passed, 1085 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avellino_rfa: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the 19 figures of the layout with those that record-2 wrote and found them
within their bounds.
