eco-3: the ECO round on the rebuilt layout
==========================================

The routed layout of run final-2 missed the 320 ps slew limit at SS on 37 pins of 13 nets and had
+0.7 ps of hold at FF. Two ECO rounds were run on it.

Repair and reroute (flow of commit 41886c3)
-------------------------------------------

The round of that commit repairs slew, setup and hold on the extracted wires, legalizes the new cells,
drops the wires of every net whose pins changed and runs the detailed router at eight threads.

::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 19 buffers in 14 nets.
    [INFO RSZ-0046] Found 18 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    eco: 71 nets touched, 33 wires dropped

The router then swept the whole die again. Its first pass took 44.5 min (5 h 43 min of CPU time) and
turned the clean layout into 1,255 violations, the second took about 55 min and left about 770, and
15 minutes into the third it stopped:

::

    [ERROR DRT-1231] Pin u_filter.g_lookup\[0\].u_rob.g_slot\[11\].stored_address\[6\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 83 DRT-1231
    flow: 5_3_fill FAILED
    flow: 5_3_fill took 7448 s, log build/flow/eco/logs/5_3_fill.log

The pin belongs to a scan flop whose net was not touched. A new attempt that also drops the wires of
such nets would need the same two hours or more, so it was not made. The script stays in the
history as flow/eco.tcl of commit 41886c3.

Threshold-voltage swap (the round now in the flow)
--------------------------------------------------

The round now changes only the threshold voltage of the drivers of pins over the slew limit. An SLVT
twin has the same outline and pin shapes as its LVT or RVT cell (the script checks both and stops
otherwise), so the wiring and the extracted parasitics stay valid and no router runs. It took 194 s.

::

    eco: 13 drivers of pins over the slew limit
    eco: 7 drivers swapped
    eco: 19 pins over a limit after the swaps

.. list-table::
   :header-rows: 1

   * - Driver
     - Before
     - After
   * - ``_46734_``, ``_46737_``, ``_46722_`` (to output buffers of ``output623``, ``output626``, ``output609``)
     - INVx1_ASAP7_75t_R
     - INVx1_ASAP7_75t_SL
   * - ``input357``, ``input411``, ``input153`` (input buffers)
     - BUFx2_ASAP7_75t_R
     - BUFx2_ASAP7_75t_SL
   * - ``u_filter.event_lookup[0]$_SDFF_PP0_``
     - SDFHx1_ASAP7_75t_L
     - SDFHx1_ASAP7_75t_SL
   * - ``_71927_``, ``_71935_``, ``_71943_``, ``_71973_``, ``_71985_`` (nine or ten loads each)
     - BUFx2_ASAP7_75t_SL
     - unchanged, already SLVT
   * - ``_48048_``
     - AOI22x1_ASAP7_75t_SL
     - unchanged, already SLVT

In a flow session with both corners and the extracted wires, setup stayed at +13.1 ps at SS and the
worst slew fell from 357.3 ps to 352.4 ps, with 19 pins still over the limit on the six nets whose
drivers were already SLVT. Those need a stronger driver or a buffer, and so a routed change.

Sign-off run
------------

``signoff run signoff/avellino_rfa.toml --record -j 11`` on the round's layout, with the two slew
items listed in ``signoff/pending``, took 25 minutes beside the project's own scripts:

::

    OPEN  electrical   11 of 13 items passed, 634 s
            fail slew/func/SS: 19 pins over; worst _71930_/A 0.3524 ns (at most 0.32), _73281_/A 0.3519 ns (at most 0.32) [open: ...]
            fail slew/shift/SS: 19 pins over; worst _71930_/A 0.3524 ns (at most 0.32), _73281_/A 0.3519 ns (at most 0.32) [open: ...]
    PASS  slack        36 of 36 items passed, 642 s
    PASS  routing      6 of 6 items passed, 1520 s
    SIGNOFF OPEN avellino_rfa (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

Static drop stayed at 1.571% on VDD and 1.249% on VSS, setup at SS at +13.1 ps and hold at FF at
+0.7 ps, as in final-2. Beside it, ``scripts/xcheck.sh`` (XCHECK PASS), ``scripts/check_views.sh``
(VIEWS PASS, run views-2), ``scripts/scan_shift.sh`` (SCAN PASS, all nine chains) and
``make check-floorplan`` (all passed, 58.7% placed utilization, 12.9% SLVT) passed on the same netlist
and database.

Not run
-------

A repair round that drops the wires of the nets around the changed cells as well. The flow's hold
margin of 5 ps is not applied by the swap round, so hold keeps the figure of final-2.
