final-2: the rebuilt layout before its ECO round
================================================

Route-4's database was filled and written as the final layout (``make views``, flow of commit
41886c3 for these stages) and judged by the sign-off command in two runs that leave out only
``record``: ``--only ir,routing`` and ``--only`` with every other check, each with
``-D layout=build/flow/final/avellino_rfa.odb -D stream=build/flow/final/avellino_rfa.gds``. The ECO
round ran beside them, so they used three and four cores.

Results
-------

::

    FAIL  routing      6 of 7 items passed, 892 s
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row avellino_rfa:routing:rules/Metal_Spacing/M4: remove the row
    FAIL  ir           2 of 4 items passed, 1213 s
            fail pending/drop/VDD: nothing fails under the pending row avellino_rfa:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row avellino_rfa:ir:drop/VSS: remove the row
    FAIL  electrical   11 of 13 items passed, 1410 s
            fail slew/func/SS: 37 pins over; worst output623/A 0.3573 ns (at most 0.32), _71930_/A 0.3524 ns (at most 0.32)
            fail slew/shift/SS: 37 pins over; worst output623/A 0.3573 ns (at most 0.32), _71930_/A 0.3524 ns (at most 0.32)
    SIGNOFF FAIL avellino_rfa (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, levels, faults; not run: routing, ir, record

The three pending rows of run eco-1 failed only because nothing fails under them any more, and were
removed. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1
     - final-2
   * - Static IR drop, VDD / VSS
     - 3.55% / 4.26%
     - 1.571% / 1.249%, at clock buffers of the SRAMs (43.7, 133.7) and (52.0, 186.8) um
   * - Routing markers
     - 4 (M4 spacing)
     - 0
   * - Setup at SS, func (register to register / output)
     - +29.4 / +14.1 ps
     - +13.1 / +72.6 ps
   * - Hold at FF, func
     - +4.6 ps
     - +0.7 ps, at the write enable of bank 4's SRAM
   * - Hold at SS, func and shift
     - +15.2 ps
     - +13.2 ps, from ``scan_in[3]``
   * - Setup at SS, shift
     - +455 ps
     - +368 ps
   * - Slew at SS
     - 315.1 ps at worst
     - 37 pins over 320 ps, worst 357.3 ps
   * - Power at TT on the workload
     - 110.4 mW
     - 110.6 mW
   * - Wire
     - 
     - 569,178 um, 723,102 vias, none on M1

The slew misses sit on 14 nets, most of them long wires to an output buffer or across a bank
channel. The ECO round (``make eco``) found the same 14 nets, and 18 hold endpoints below its margin,
and inserted 19 buffers for each.

Not checked here
----------------

The ECO round's layout, the views built from it and the project's own scripts on it. The hold of
+0.7 ps at FF leaves no margin, which the ECO round's hold margin is meant to restore.
