derate-1: the SRAM derate on the macros' setup and hold checks
==============================================================

Both mode SDCs derated the three macro kinds with ``-cell_delay`` only. OpenSTA applies such a
derate to the macros' arcs (clock to ``rd_out``) and leaves the setup and hold values of their
timing checks at the library's 50 ps, so the 10% that the typical-only views are meant to carry
never reached the checks at either corner. A ``-cell_check`` derate scales the checks. OpenSTA takes
the hold check from the early derate, so the early check derate is 1.10 as well, since 0.90 would
shrink the hold requirement to 45 ps. Both SDCs now carry both lines beside the delay derates.

Check
-----

One OpenROAD session for each corner read that corner's libraries, the floorplan database of run
route-6 (synthesized netlist, ideal clocks) and the SDC, and reported the worst setup and hold path
into ``u_filter.u_banks.gen_bank[15].u_ctrl.u_sram.u_ram/ce_in``, the pin of release 1.0's worst
hold at FF. The SDCs before the change were those of commit 152bf6d.

.. list-table::
   :header-rows: 1

   * - SDC
     - Corner
     - Library setup (ps)
     - Library hold (ps)
   * - ``func``, before
     - SS
     - 50.00
     - 50.00
   * - ``func``, before
     - FF
     - 50.00
     - 50.00
   * - ``func``, after
     - SS
     - 55.00
     - 55.00
   * - ``func``, after
     - FF
     - 55.00
     - 55.00
   * - ``shift``, before
     - SS and FF
     - 50.00
     - 50.00
   * - ``shift``, after
     - SS and FF
     - 55.00
     - 55.00

::

    checks: fast u_filter.u_banks.gen_bank[15].u_ctrl.u_sram.u_ram/ce_in with func before
     -50.00 1028.00   library setup time
      50.00   58.00   library hold time
    checks: fast u_filter.u_banks.gen_bank[15].u_ctrl.u_sram.u_ram/ce_in with func after
     -55.00 1023.00   library setup time
      55.00   63.00   library hold time

The 58 and 63 ps include the 8 ps hold uncertainty. A first case with one ``DFFHQNx1`` driving
``fakeram_256x64/we_in`` in ``sta`` with the FF libraries gave the same 50 and 55 ps.

The layout built with the new SDCs is run route-6, signed off in run record-2.
