eco-2: trials of an ECO route that works only at the changed nets
=================================================================

The ECO round of run eco-1 changed 60 nets (15 slew buffers, 16 hold buffers and their neighbours),
and its ``detailed_route`` ran 3 h 26 min at eight threads with a peak of 30 GB. These trials looked
for the cause and tried a way round it on a copy of the final database of run final-1 (with its
slow and fast SPEF), at four threads or fewer. None of them went into the flow.

Cause
-----

``detailed_route`` of this OpenROAD (26Q2) has no ECO mode. When nets already carry wires, its first
three passes route only the unwired nets, but each still sweeps the whole die in about 2,200 worker
tiles, and every tile loads and checks all the shapes in its box, so each of those passes costs about
what a pass from scratch costs. Pin access also ran again for all 63,000 cells, and track assignment
took every net's guides. The 4 M4 markers that the input already had then kept the router in its
guide and stubborn-tile passes up to pass 64. From eco-1's log (eight threads):

::

    eco: 60 nets touched, 29 wires dropped
    [INFO DRT-0199]   Number of violations = 1147.
    [INFO DRT-0267] cpu time = 06:54:23, elapsed time = 00:54:07, memory = 26345.49 (MB), peak = 28618.93 (MB)
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0267] cpu time = 25:34:55, elapsed time = 03:26:16, memory = 27158.84 (MB), peak = 30232.22 (MB)

Held nets
---------

The trial script copied the wires of every net that the repair did not touch into temporary special
wiring and set their guides aside, so that the router saw them as fixed shapes and routed only the
changed nets, and afterwards gave the nets back their wires and guides.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets left regular
     - Threads
     - Result
   * - all others held
     - 101
     - 4
     - Pin access 1:29 (was 5:18), 869 guides (was 682,085). Passes 0 and 1 still swept the die
       (10:41 and 12:29, 14 GB). 219, 49, 23, 14, 14 and then 2 violations by pass 5 (about 30 min),
       after which it stayed at 2 to 5 M2 violations against held wires, in stubborn-tile passes of
       about 2 min each. Stopped at pass 32.
   * - nets of cells within 15 um of a changed cell kept regular
     - 18,474
     - 4
     - Pass 0 slower than with all held (20% after 12:39) and 21 GB. Stopped.
   * - nets of cells abutting a changed cell kept regular
     - 746
     - 2
     - Pass 0 at 70% after 23 min with 415 violations and 19 GB. Stopped to free memory for the
       routing experiments.

Holding the wires moves the cost but does not remove the sweep, and a held wire cannot make way
for a new one, so the router does not converge. The script also could not copy the router's patch
shapes, which the Tcl binding cannot read. The flow's ECO round stays as it was, except that it now
skips detailed routing when the repair changed no cell.

Not checked
-----------

No held-net trial ran to the end, so no result of it was checked for opens, shorts or DRC.
