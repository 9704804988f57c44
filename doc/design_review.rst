avellino-rfa design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R10 come from the review of the first plan. S1 to S5 come from the review of
the interface decisions that followed it. Each fix is part of the design plan
and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 8 36 9 26 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word of a counting table had one written flag, but an update writes
       only its own 16-bit field. After reset a tap to context 3, scope 2 sets
       the flag and leaves the other three fields as the SRAM powered up. A
       release on scope 0 then compares a stale ack count and can complete
       with its write unacknowledged.
     - critical
     - The first write to a word after reset writes the whole word with the
       other fields zero, and forwarding carries the whole word.
     - ``+test=stale_tables``, and all runs at gate level from random and
       all-ones starts
   * - R2
     - Taps and acknowledgments had the read ports first, and the release
       check read both tables in one cycle. Taps in even cycles and
       acknowledgments in odd ones starve all releases. Acknowledgments in
       every cycle starve the scanner, and a long-held entry can see the ack
       count pass its snapshot by more than 32,768 and never complete. A
       delayed read also made the snapshot inexact.
     - critical
     - The two tables are read in separate free cycles, and taps counted
       between acceptance and the read are subtracted. Taps and
       acknowledgments each leave one idle cycle in 16. Free ack-table slots
       alternate between new releases and the scanner, and each held entry is
       checked within 1,024 cycles.
     - ``+test=release`` (taps and acknowledgments on alternate edges and at
       15 busy cycles in 16, counter wrap), and the counting-pipeline model
   * - R3
     - WALK_END completed when the last walk lookup left its reorder buffer,
       before its invalidation handshake. With ``l2_inval_ready`` low at the
       end of the walk the acquire finished while stale lines were still in
       the L2.
     - critical
     - WALK_END completes only after each hit of a lookup accepted at or
       before it has been taken by its invalidation handshake.
     - ``+test=epoch``, and the message model
   * - R4
     - A core reset alone with writes outstanding, or a tap in the edges after
       ``rst_n`` rises and before the tap register leaves reset, lets the ack
       count run ahead of the issue count. A later release then completes at
       once with its own write unacknowledged.
     - critical
     - New output ``fn_online``. Taps and acknowledgments count only while it
       is high, a core reset is applied only with no tapped write outstanding,
       and the interface specification gives the edges.
     - ``+test=reset_traffic``
   * - R5
     - The full test of the hold queue counted only held entries. With 31
       held, two releases accepted on back-to-back edges both fail their
       check, the second finds no entry, and its tag never returns.
     - major
     - An entry is reserved at acceptance, and ``fn_cmd_ready`` falls when
       no entry is free.
     - ``+test=hold_full``
   * - R6
     - The lookup latency was counted from the first register's capture to the
       last one's. Handshake to handshake that is eight edges, so the spare
       far-bank register would break the bound of 8.
     - major
     - Latency is defined handshake to handshake, and the bank request
       register is removed so that the queue head drives the SRAM pins. The
       pipeline has 7 edges and one spare.
     - ``+test=latency``, which prints ``FIGURE lookup_latency_cycles`` as
       the worst of all 16 banks
   * - R7
     - Changing the seed while the filter is disabled leaves earlier inserts
       under the old seed. A walk after the next ACQUIRE then misses a line
       that a remote die wrote.
     - major
     - Each epoch has an all-hit flag, set while the filter is disabled and on
       every seed write, cleared only when that epoch is swept after a walk.
     - ``+test=seed_reset``
   * - R8
     - The sweep used only bank cycles that requests left free. A remote
       writer hammering one line keeps its bank busy, the sweep never ends,
       and the next ACQUIRE waits forever with all commands behind it.
     - major
     - Each bank gives the sweep at least one cycle in four, so a sweep ends
       within 512 cycles.
     - ``+test=sweep_hammer``
   * - R9
     - The far-bank wire was given as 110 um, the straight-line distance. With
       the address pins at the top and the read data at the bottom of the
       macro's left edge, the routed paths are 160 to 185 um, about 190 ps at
       SS.
     - minor
     - The budget uses the routed distance, and MX and R180 are allowed so that
       the busier pin group can face the centre.
     - Placed timing of the far banks, in the record of the first placement
   * - R10
     - The hit-test budget gave four levels of 4:1 select for a 64:1 select.
     - minor
     - Three levels of 4:1 and an AND4, about 525 ps of the period
     - Placed timing of the SRAM-to-hit-register paths
   * - S1
     - A held release passes its check while ``fn_cpl_ready`` is low. If the
       completion waits longer than the window of 32,768 acknowledgments, its
       next check fails and the release never completes.
     - major
     - An entry whose check has passed is marked done and completes when the
       completion port is free, whatever the count does afterwards.
     - ``+test=release`` (a done release held at the completion port)
   * - S2
     - Releases that have passed their check but wait for the completion port
       were not counted as outstanding. With the port stalled, more than 32
       releases can be accepted and one completion is lost.
     - major
     - At most 32 releases are outstanding from acceptance to completion, and
       ``fn_cmd_ready`` is low while 32 are.
     - ``+test=hold_full`` (releases at the limit with a stalling completion
       port)
   * - S3
     - A core reset clears the filter. A remote write whose notice was
       accepted before the reset is then missed by the first walk after it.
     - critical
     - A core reset sets both all-hit flags, and the sweep after reset clears
       neither, so each stays set until its epoch is swept after a walk.
     - ``+test=seed_reset`` (a line inserted before a core reset)
   * - S4
     - An APB access that reaches the core side during a core reset gets no
       answer until the reset ends, so ``apb_pready`` stays low for the whole
       reset. A ``rst_n`` pulse shorter than the ``pclk`` synchronizer's delay
       ends before the APB side can see it, so the outcome of an access in
       that time is not defined.
     - major
     - An access that starts or waits while the APB side sees the core in
       reset completes with ``apb_pslverr``, and ``rst_n`` is held low for at
       least 4 ``pclk`` plus 4 ``clk`` periods.
     - ``+test=reset_apb``
   * - S5
     - An ACQUIRE during DRAIN, WALK or FLUSH flips the epoch again in the
       middle of a walk, so the rest of the walk reads an epoch without the
       notices that it must find.
     - major
     - An ACQUIRE is expected only in IDLE, SWEEP and INIT, and at most one
       can wait. Any other ACQUIRE completes at once with ``fn_cpl_err`` and
       changes nothing.
     - ``+test=commands``
