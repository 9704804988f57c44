release-1: the release check on clean-1's layout
================================================

``signoff run signoff/avellino_rfa.toml --release -j 14`` ran on the build folder of run clean-1 in a
checkout of commit 3f0e0a0 with the ``runs/signoff.csv`` that run record-1 wrote (committed in
04f9fa1): the layout that ``make signoff`` rebuilt from a clean clone, its views committed, the
pending list empty. It took 1,421 s and nothing else ran beside it.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 64 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 140 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  crossings    8 of 8 items passed, 208 s
    PASS  grid         7 of 7 items passed, 396 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  lvs          7 of 7 items passed, 551 s
    PASS  parasitics   3 of 3 items passed, 572 s
    PASS  electrical   13 of 13 items passed, 573 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  corners      11 of 11 items passed, 576 s
    PASS  power        4 of 4 items passed, 656 s
    PASS  macros       15 of 15 items passed, 683 s
    PASS  ir           2 of 2 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  routing      6 of 6 items passed, 1184 s
    PASS  rtl          6 of 6 items passed, 1205 s
    PASS  clocks       16 of 16 items passed, 1403 s
    PASS  exceptions   3 of 3 items passed, 1403 s
    PASS  constrained  19 of 19 items passed, 1403 s
    PASS  sdc          23 of 23 items passed, 1404 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avellino_rfa: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` of the run gives ``"release": true`` and ``"verdict": "PASS"``. Unlike record-1, the
release run judges the ``record`` check, which compared the run's 19 main figures with
``runs/signoff.csv`` and found every one within its bound. Every figure equals record-1's: setup
+22.7 ps at SS, hold +6.4 ps at FF, IR 1.449% and 1.219%, power 110.5 mW, 50,394 cells after synthesis.

Not run
-------

``make signoff`` from a clean clone of this commit. The clean clone of run clean-1 was made at commit
b80872c, before the views, the pending list and the recorded figures of its own layout were committed.
