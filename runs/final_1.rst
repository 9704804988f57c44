final-1: fill, GDS and the first full sign-off run
==================================================

This run took route-2's routed database through fill, the final database, the GDS and the hand-off
views, and then ran the sign-off command in full on that layout (``signoff run
signoff/avellino_rfa.toml -j 6 --record``, six jobs beside an ECO router). The RTL is the frozen one
(commit cbbf644) and the flow is that of commit f41d42f. The run took 45 minutes.

Fill and final database
-----------------------

The repair stage was taken out of the chain. On route-2's database it began a full pass over the die
(661 violations at 80% of its first pass, after 28 minutes at eleven threads) to clear 4 markers that
the floorplan causes, so fill now opens the routed database directly. Fill took 72 s and the final
stage 192 s. The final stage first stopped, because ``dbWire`` returns its length as an unconverted
``uint64_t`` in Tcl. It now sums the router's per-net lengths (542,510 um of signal wire).

The flow's own report on the final database, with the SPEF read for each corner, matched sign-off
within 1.5 ps:

.. code-block:: text

   final func: slow setup WNS 16.0 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
   final func: fast setup WNS 198.2 ps TNS 0.0 ps, hold WNS -6.0 ps TNS -13.1 ps
   final func: clk slow latency mean 294.0 ps, min 263.0 ps, max 327.5 ps, skew 64.5 ps over 7956 sinks
   final shift: slow setup WNS 455.1 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps

Shift constraints
-----------------

Before this run the shift SDC bounded every path from ``clk`` to ``pclk`` by the 1.111 ns crossing
bound, and ``scan_en`` is an input on ``clk``, so setup in ``shift`` missed by 5.3 ns at the 89 ``pclk``
scan flops (run route-2). The bounds now start at the registers' clock pins, so ``scan_en`` keeps its
shift budget and its hold check at the ``pclk`` chain. Sign-off's slack check then passed setup in
``shift`` at every corner (+455 ps at SS, the worst being an APB crossing within its bound), and
exceptions passed 3 of 3. The shift SDC is read by no flow stage, so nothing was rerun for it.

Sign-off results
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures and notes
   * - lock, rebuilt, size, structure, placement, design, equiv, crossings, grid, lvs, coverage,
       parasitics, bench, corners, power, exceptions, clocks, constrained, gatesim, macros, drc, rtl,
       mutants, goals
     - PASS
     - power 109.6 mW at TT on the workload run (91.0 mW of it in the SRAMs); clock pins at most 27.3
       ps of slew at TT; drc on 73 of the die's 361 windows (the deck's sample), 49,177 markers in 14
       rules that stock blocks break too; lvs on every net; mutants 29 of 30 and 19 of 20
   * - sdc
     - OPEN
     - only the four rows that the locked port entries call for
   * - slack
     - FAIL
     - hold -6.0 ps at FF in ``func`` and ``shift``, 6 endpoints (11.9 ps in all), ``gen_bank[12]``'s
       ``sram_write`` register to its SRAM's ``we_in``; setup +17.5 ps at SS (an output budget), +24.8
       ps register to register
   * - electrical
     - FAIL
     - 54 pins over the 320 ps slew limit at SS in both modes, worst 382 ps (``_78733_/A1``); none at
       TT or FF
   * - routing
     - FAIL
     - the 4 M4 spacing markers of route-2; no open, no short
   * - ir
     - FAIL
     - VDD 3.55%, VSS 4.26% (at most 2%), both at the hold queue's register file
   * - frozen, antenna, levels, faults, record
     - N/A
     - the configuration freezes nothing, the kit has no antenna rules, there is one level, no fault is
       listed, and the figures were written rather than compared

The static drop peaks at the three register files west of the centre:

.. list-table::
   :header-rows: 1

   * - Where
     - VDD drop
     - VSS drop
   * - hold queue (``u_hold_ram``)
     - 3.55%
     - 4.26%
   * - ack table (``u_ack_table``)
     - 2.30%
     - 2.09%
   * - issue table (``u_issue_table``)
     - 2.26%
     - 1.89%
   * - worst standard cell
     - 1.81%
     - 2.07% (top edge)

Sign-off gives each register file about 6 mW, the Liberty view's 4.8 mW of internal power at the
workload's activity plus the 0.8 or 1.2 mW that the limits assume. The flow's own estimate in route-1
(0.95% and 0.88%) gave them only the assumed figure, which is why it read so low. That current enters
the grid through the M4-to-M7 stacks of the register files' own grid, two cuts wide. The VSS rail also
has 81 bump points to VDD's 144, and the worst standard cell on it lies at the top edge. Both need a
change of the power grid, which reruns the flow from the floorplan; neither was made in this run.

The mutation run drew one survivor in the whole-design draw (number 3, lane 3's reorder buffer no
longer counting marked lookups in its slots towards the WALK_END). The epoch run now holds a walk's
marked hits in each lane's reorder slots, and a later ``--only mutants`` run caught all 30.

Project scripts on the final netlist
------------------------------------

The project's own scripts ran on the netlist and database of this layout
(``build/flow/final/avellino_rfa.v`` and ``.odb``):

- ``scripts/xcheck.sh``: no control output unknown after reset in 965 ``clk`` and 107 ``pclk`` cycles
  (XCHECK PASS, 38 s).
- ``scripts/scan_shift.sh``: a pattern shifted through all nine chains with no mismatch (SCAN PASS,
  4 min 13 s).
- ``make check-floorplan``: utilization 58.6% placed (56% to 65% allowed), aspect ratio 1.001, SLVT
  12.9% of 57,838 cells, 8,026 scan flops on nine chains, chain 8 on ``pclk`` alone, and no chain
  ending on a synchronizer's first stage (all passed).
