eco-1: hold and slew ECO on the routed database, and the sign-off run of the result
===================================================================================

This run took the final database of run final-1 through one ECO round (``make eco``) and ran the sign-off command in full on the result (``signoff run
signoff/avellino_rfa.toml -j 13 --record``). The RTL is the frozen one (commit cbbf644). The layout
of this run is the one that the configuration now judges (``build/flow/eco/final``), and the views in
``views/`` come from it.

.. image:: eco_1.png
   :width: 500
   :alt: routed layout after the ECO round

ECO round
---------

``flow/eco.tcl`` read the final database with the SPEF of each corner, repaired slew and hold on the
extracted wires, legalized only the new cells, dropped the wires of the 60 nets that they touch, and
routed again. The first attempt stopped in legalization (DPL-0036 on all 31 new cells), because
``remove_fillers`` leaves locked fillers in place and the fillers had been locked with the rest. The
fillers now come out before the lock, and the 31 cells then moved at most 8 um.

.. code-block:: text

   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 13 nets.
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -6.037 | -13.138 | ...gen_bank[12].u_ctrl.u_sram.u_ram/we_in
   final |       0 |      16 |            0 |    +0.0% |   5.035 |   0.000 | ...gen_bank[1].u_ctrl.u_sram.u_ram/addr_in[4]
   eco: 60 nets touched, 29 wires dropped

The router did not keep to the touched nets. Its first passes ran over the whole die, at eight
threads beside a sign-off run, and it took 3 h 26 min (peak 30.2 GB):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 1,116
     - 54.1
   * - 1
     - 753
     - 57.4
   * - 2
     - 743
     - 24.7
   * - 3
     - 16
     - 24.4
   * - 4
     - 8
     - 1.1
   * - 6 (stubborn tiles)
     - 4
     - 20.4
   * - 7 to 63
     - 4
     - seconds to 1.3 each

The 4 left are route-2's M4 spacing markers where two stacked filter banks meet, at the same spots.
The flow's report on the new final database:

.. code-block:: text

   final func: slow setup WNS 16.3 ps TNS 0.0 ps, hold WNS 11.2 ps TNS 0.0 ps
   final func: fast setup WNS 198.3 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps
   final func: clk slow latency mean 294.3 ps, min 262.8 ps, max 328.0 ps, skew 65.3 ps over 7956 sinks
   final shift: slow setup WNS 455.2 ps TNS 0.0 ps, hold WNS 11.2 ps TNS 0.0 ps
   final: signal wire 541268 um

Its slew, capacitance and fanout report lists no pin.

.. list-table:: Before and after the ECO round (sign-off's figures)
   :header-rows: 1

   * - Figure
     - final-1
     - eco-1
   * - Hold at FF
     - -6.0 ps, 6 endpoints
     - +4.6 ps
   * - Pins over the slew limit at SS
     - 54, worst 382 ps
     - 0, worst 315 ps
   * - Setup at SS
     - +17.5 ps
     - +14.1 ps
   * - Routing markers
     - 4
     - 4
   * - Static IR drop, VDD and VSS
     - 3.55%, 4.26%
     - 3.55%, 4.26%

Sign-off results
----------------

The run took 26 minutes at 13 jobs and ended SIGNOFF FAIL. Every item of the design passed or stands on
the pending list, and slack and electrical failed only on their pending rows for hold and slew, which
had been written for final-1 and which the ECO made stale (``nothing fails under the pending row``).
The rows were removed, and ``signoff run --only slack,electrical`` then ran again on the same layout
(see below).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures and notes
   * - lock, rebuilt, size, structure, placement, design, bench, equiv, coverage, crossings, grid, lvs,
       parasitics, corners, gatesim, macros, power, drc, rtl, mutants, clocks, constrained, exceptions,
       goals
     - PASS
     - power 109.6 mW at TT on the workload run; drc on 73 of the die's 361 windows (the deck's sample),
       49,250 markers in 14 rules that stock blocks break too; mutants 30 of 30 and 19 of 20
   * - slack
     - PASS on every item
     - setup +14.1 ps at SS (an output budget), +29.4 ps register to register; hold +15.2 ps at SS and
       +4.6 ps at FF; shift setup +455 ps at SS
   * - electrical
     - PASS on every item
     - worst slew 315.1 ps at SS (at most 320), worst capacitance 19.7 fF (at most 23.04)
   * - routing
     - OPEN
     - the 4 M4 spacing markers; no open and no short in 58,786 signal nets
   * - ir
     - OPEN
     - VDD 3.55%, VSS 4.26% at the hold queue's register file, as in final-1
   * - sdc
     - OPEN
     - the four rows that the locked port entries call for
   * - frozen, antenna, levels, faults, record
     - N/A
     - as in final-1; the figures were written to ``runs/signoff.csv``

With the stale rows removed, ``signoff run signoff/avellino_rfa.toml --only slack,electrical`` on the
same layout passed both checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 354 s
   PASS  slack        36 of 36 items passed, 356 s
   figures: period_ns=1.111 setup_slack_ns=0.014123 hold_slack_ns=0.004633

No full run was made with the final pending list, so the full run's own verdict stays SIGNOFF FAIL.
With the three checks that stay open (routing, ir, sdc), the verdict of a full run would be SIGNOFF
OPEN, not PASS.

Project scripts on the final netlist
------------------------------------

On this run's netlist and database (``build/flow/eco/final``): ``scripts/xcheck.sh`` found no control
output unknown after reset in 965 ``clk`` and 107 ``pclk`` cycles (XCHECK PASS),
``scripts/scan_shift.sh`` shifted a pattern through all nine chains with no mismatch (SCAN PASS, 3 min
54 s), and ``make check-floorplan`` passed every target (58.6% utilization placed, aspect ratio 1.001,
SLVT 12.9% of 57,869 cells, nine chains, chain 8 alone on ``pclk``).

Power grid trials
-----------------

The drop at the register files was traced on copies of final-1's database, whose grid was rebuilt
with ``pdngen`` and judged by ``signoff run --only ir -D layout=...`` (the signal wires were left as
they were, so these databases serve the drop only). No trial is in the flow, because a change of the
grid reruns it from the floorplan.

.. list-table::
   :header-rows: 1

   * - Grid over the register files
     - VDD drop
     - VSS drop
   * - as built: M7 straps 0.544 um wide at 5.4 um, two-cut stacks from M4
     - 3.55% (hold queue)
     - 4.26% (hold queue)
   * - M7 straps at 2.7 um, full via arrays from M4
     - 2.29% (hold queue)
     - 2.06% (top edge)
   * - the same with the M8/M9 mesh 2.0 um wide
     - 2.03% (hold queue)
     - 2.04% (top edge)
   * - M7 straps 0.288 um wide at 1.35 um, full via arrays from M4
     - 1.82% (standard cell)
     - 2.06% (top edge)

The last grid brings the register files below the limit. The VSS drop that is left lies on 11 cells of
the top row between x = 62.9 and 65.4 um, which points at a local gap in the rails' links to M7 there
rather than at the mesh, since a wider mesh hardly moved it.
