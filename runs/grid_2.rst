grid-2: a power grid with supply wires on M8 and M9 only
========================================================

The 1.0 grid joined the rails to the M8 and M9 mesh through vertical M7 links and gave the register
files M7 straps of their own, which misses the layer target of the specification (power on M8 and
M9 only, review row G2). This run designed a grid whose supply wires above the followpin rails all
lie on M8 or M9, with only via stacks and their pads between, and judged it with the sign-off check
``ir`` before the rebuild.

The sign-off check cannot judge a placed database, since its extraction stops with "extraction found
no routed net" (run on ``build/flow/3_place.odb`` of release 1.0, 255 s). Each trial grid was
therefore built on a copy of the routed database of run clean-1 (``pdngen -ripup``, ``pdngen
-reset``, then ``flow/pdn.tcl`` from its first grid command), and judged with ``signoff run
signoff/avellino_rfa.toml --only ir,grid -D layout=...``. Between sign-off runs, scratch runs of
OpenROAD's ``analyze_power_grid`` on copies of the same database, with the sign-off run's layer
resistances, instance powers and feed points, took 2 minutes each and located the losses. Supply
0.7 V at the typical corner, so 2% is 14.0 mV and the aim of 1.7% is 11.9 mV.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - VDD worst
     - VSS worst
   * - 1.0 (record-1)
     - M7 links, M8 straps 1.6 um on 5.4 um, M7 straps over the register files
     - 1.449%
     - 1.219%
   * - A
     - rail stacks to M9, an M8 strap over each rail segment (rows only), macros' M4 pins to the M9
       straps that cross them
     - 10.653% (bank 9)
     - 11.883% (bank 15)
   * - B (scratch)
     - A without the M8 straps
     - 53.6%
     -
   * - C (scratch)
     - A with 12-cut V8 arrays in place of the rail stacks' single V8 cut
     - 7.98%
     -
   * - D (scratch)
     - C, and M8 straps over every macro supply pin, stacked to the pin along its length
     - 7.99%
     - 7.84%
   * - E
     - M8 straps on every rail position across the whole core, over the macros too, cut short of the
       other net's macro stacks, 12-cut V8 arrays at every M8 and M9 crossing of a net
     - 1.403% (9.82 mV, hold queue)
     - 1.397% (9.78 mV, top row)
   * - F
     - E with the DRC fixes below
     - 1.476% (10.33 mV)
     - 1.427% (9.99 mV)
   * - G
     - F with 4 stacks at 0.342 um under a bank crossing
     - 1.673% (11.7 mV, hold queue)
     - 1.527% (10.7 mV)
   * - H
     - F with 6 stacks at 0.228 um under a bank crossing
     - 1.557% (10.9 mV, hold queue)
     - 1.466% (10.3 mV)

Trial A lost its drop in the strips beside the die edges that have no bump of one net: the VDD
strip east of x = 164.3 um and the VSS strip west of x = 23.3 um, where the banks of the outer
columns sit. The scratch map of D read 2 to 5 mV in the middle of the die and 40 to 56 mV over the
east bank column. Current flows across ``x = 168 um`` (beside the east bank column, y 94 to 137 um)
on M8 in the 1.0 grid (6.65 mA) and not at all in D, since the M8 straps of the rows ended at the
macro halo and the macros' own M8 straps started at their edge, with no M9 strap of the same net
crossing both. The current then had to come down the M9 straps from the rows north and south of the
column. Trial E runs the M8 straps on over the macros, so the mesh is continuous, and its sign-off
``ir`` passed on both rails with the ``grid`` check (7 of 7 items).

DRC of the grid
---------------

Before routing, the grid of trial E was streamed alone from the grid stage's database (taps and
macros placed, no signal routing) as the flow streams a layout, and the flow's KLayout deck ran on
its V3 to V9 rules over the whole die (15 min) and unchanged on five 20 um windows (a bank, two
register-file windows, a channel and the core edge). Rules outside the sign-off's stock list fired
on the grid:

.. list-table::
   :header-rows: 1

   * - Rule
     - Trial E
     - Trial F
     - Cause in E
   * - M5.AUX.3, M6.AUX.3 (bend)
     - 284,488 and 306,000
     - 0
     - the filled-in V5 cuts had 46 x 54 nm pads across the columns' 24 nm M5 and 32 nm M6 pads
   * - M6.S.2
     - 43,024
     - 0
     - pad pieces that pdngen drew for the removed centre V5 of each array
   * - V8.S.1-2, V8.W.1
     - 6,629 and 4,168
     - 0
     - strap arrays next to macro arrays off the strap's centre, and next to partial rail stacks
   * - M8.S.1, M8.L.1
     - 1,628 and 2,040
     - 0
     - straps 16 nm from, or 2 nm past, pads of their own net that they covered only in part

Trial F gives each column a V5 whose pads equal the column's own, removes the pieces of the centre
V5 with it, keeps every new V8 array 60 nm from cuts already there, and cuts a strap round any pad
that it covers only in part. The deck's V3 to V9 rules on its grid (12 min) report only the stock
classes M8.W.2, M8.W.3, M8.W.4, M8.S.6, M8.S.7, M8.S.8, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2.
On clean-1's layout the sign-off ``ir`` read 1.476% on VDD (10.33 mV at the hold queue) and 1.427% on
VSS (9.99 mV at a clock buffer in the top row), and ``grid`` passed its 7 items.

Trial F went into the flow, and its rebuild reached detailed routing (run route-5). Its first pass
took 1.7 times the router's CPU time of clean-1, and the reading of that run puts the cause in the
12 single-cut stacks of every bank crossing. Trials G and H thin them out: the banks' M4 pins also
carry part of the mesh's current, so fewer stacks raise the drop at the hold queue, and H keeps it
0.14 points under the aim. The deck's V3 to V9 rules on the grids of G and H report only the stock
classes (6 and 7 min), and ``supply_layers`` passes on H. Trial H is in the flow for the next
rebuild; the ``grid`` check was not run on it, and the grid stage's own ``check_power_grid`` passed
on both nets. ``make check-floorplan`` now fails on any supply shape on M1 to M7
beyond the rails and pads of 0.2 um or less, and it printed
``check: FAIL supply_layers: over 5 supply shapes on M1 to M7 beyond the rails and via pads {M7
41.253,106.93 28.6 um} ...`` on the placed database of release 1.0 and
``check: pass supply_layers: 0 supply shapes on M1 to M7 beyond the rails and via pads`` on the grid
of trial F.

Blocked tracks at global route
------------------------------

The rebuild with grid F (frozen RTL, same floorplan and flow settings as clean-1) reached global
route with no overflow. The global router's capacity after blockages and layer adjustments, against
clean-1's with the 1.0 grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.0 grid (clean-1)
     - Grid F
     - Change
     - Usage with grid F
   * - M3
     - 565,320
     - 565,108
     - -0.04%
     - 52.5%
   * - M4
     - 617,512
     - 616,460
     - -0.17%
     - 34.3%
   * - M5
     - 752,958
     - 713,733
     - -5.2%
     - 28.9%
   * - M6
     - 724,852
     - 710,014
     - -2.0%
     - 9.9%
   * - M7
     - 667,405
     - 658,866
     - -1.3%
     - 4.7%

The M7 links are gone, but the walls of macro stacks under the M9 straps close more of M5 and M7 over
the banks than the links did. The global route kept +11.5 ps of setup at SS and +11.0 ps of hold at
FF, against +12.4 and +14.1 ps in clean-1, for 678,774 um of wire against 679,212.

Not checked
-----------

The trials used the placement and routing of clean-1, whose signal wires overlap the new stacks.
That does not change the supply nets that ``ir`` extracts, but the rebuilt layout is the first with
this grid, and its drc, routing and ir results are those of its own sign-off run.
