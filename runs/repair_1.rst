repair-1: repair margins tried on the global route of run cells-1
=================================================================

Run final-2 missed the 320 ps slew limit at SS on 37 pins after extraction (worst 357.3 ps), where
route-3's global-route estimate had two pins over it, and hold at FF fell from +11.9 ps on the global
route to +0.7 ps on the extracted layout at
``u_filter.u_banks.gen_bank[4].u_ctrl.u_sram.u_ram/we_in``. This run read that path in both and
tried margins on the saved global route of run cells-1 (four M2-crowding masters left out of
synthesis), in OpenROAD sessions with both corners that wrote nothing back.

The hold path
-------------

``report_checks -path_delay min -corner fast`` on route-3's global route (estimate) against the
final report of run eco-3 (extracted wires), same cells:

.. list-table::
   :header-rows: 1

   * - Point
     - Global route (ps)
     - Extracted (ps)
   * - Launch clock at ``sram_write$_SDFF_PP0_/CLK``
     - 190.4
     - 171.4
   * - ``/QN`` then ``_46656_/Y`` (INVx1) to ``we_in``
     - 51.0 + 33.1 + 3.6
     - 44.0 + 27.3 + 2.9
   * - Capture clock at ``u_ram/clk``
     - 231.3
     - 208.2
   * - Slack
     - +11.9
     - +0.7

On the extracted wires the data path is 13.5 ps faster, and the launch clock arrives 19.0 ps earlier
against 23.1 ps for the capture clock, with 1.8 ps less pessimism removal, so the slack falls by
11.2 ps. A 10 ps hold margin on the estimate does not survive extraction on such paths.

An extra hold uncertainty on the 22 SRAM clock pins (``set_clock_uncertainty -hold 8`` on the pins)
was tried first to confine the margin to the macros. It did not change the slack of the path above
(+18.97 ps before and after), so that route was left.

Margins tried
-------------

On cells-1's ``5_1_grt.odb``, with the global-route estimate:

::

    repair_design -slew_margin 15 -cap_margin 10
    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0039] Resized 6 instances.
    [INFO RSZ-0038] Inserted 72 buffers in 36 nets.

    repair_design -slew_margin 20 -cap_margin 10
    [INFO RSZ-0034] Found 74 slew violations.
    [INFO RSZ-0038] Inserted 117 buffers in 58 nets.
    repair_timing -hold -hold_margin 15
    [INFO RSZ-0046] Found 1631 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1493 hold buffers.
    repair_design -slew_margin 20 -cap_margin 10     (again, after the hold buffers)
    worst slack min 15.00
    worst slack max 10.39
    flow: test: 66917 standard cells, 8638.5 um2, 11.5% SLVT

Before the trial, cells-1's global route had 65,307 cells, setup +10.4 ps at SS, hold +9.6 ps at FF
and two pins over the slew limit (335.4 ps at ``_81074_/A1`` and ``_80986_/A1``, left by the hold
buffers that came after the flow's repair_design). After it, no pin was over the limit with the
margin, hold was +15.0 ps and setup stayed at +10.4 ps, for 1,610 more cells (2.5%).

Of all endpoints, 431 had less than 12 ps of hold on that global route, 1,635 less than 15 ps and
5,939 less than 20 ps; 398 and 822 of them sit on SRAM pins for 15 and 20 ps.

Decision
--------

The flow of commit b80872c adopts the four masters left out (cells-1), slew and capacitance margins
of 20% and 10% in the repair on the tree and on the global route, a second electrical repair after
the hold buffers, and a hold margin of 15 ps on the global route (10 ps stays on the tree). Whether
this leaves slew and a few ps of hold after extraction is decided by the rebuild that follows, not
by this run.
