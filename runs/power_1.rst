power-1: the workload with the release side at its duty limit
=============================================================

The power and IR figures of sign-off come from the bench's ``+test=workload`` window. Until commit
f454ec7 that run drove lookups only, so the counting tables and the hold queue were idle although the
duty limit lets them work in every cycle. The run now keeps the four lookup lanes at full rate on
uniform random addresses with no notices, and beside them drives taps on all 256 contexts and scopes
and acknowledgments with a count of 1, each 15 busy cycles in 16, and releases on random keys with
``fn_cpl_ready`` high in 70% of the edges. All twelve bench runs pass, and the bench prints:

::

    FIGURE lookup_rate 3.973
    FIGURE workload_start_ns 1177.8
    FIGURE workload_end_ns 3399.8
    edge 3060: taps busy 0.938, acks busy 0.936 of the edges, 125 completions

The lookup rate was 3.974. Only 125 releases complete in the 2,000-edge window, because with the
acknowledgment input busy 15 cycles in 16 the scanner gets few read slots of the ack table, so the hold
queue stays full. The reference model accepts this, and it is the specified behaviour at the limit.

Power by group
--------------

Both figures are from ``signoff run --only power`` on the layout of run eco-1 at TT in mode ``func``.
The groups overlap, so they do not add up to the total.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Before (run eco-1)
     - After
   * - Internal
     - 64.68
     - 64.98
   * - Switching
     - 7.19
     - 7.66
   * - Leakage
     - 2.58
     - 2.58
   * - Macro
     - 90.98
     - 91.00
   * - Clock
     - 6.47
     - 6.47
   * - Total
     - 109.65
     - 110.42

The rise is small. The macro group is the macros' Liberty power (55.8 mW, almost all of it at the
clock pins, which toggle in every cycle whether a macro is enabled or not) plus the 35.2 mW that the
limits add. The activity shows that the tables now work: the write enables of the issue and ack tables
are busy 0.938 and 0.936 of the cycles, and the hold queue's read and write enables 0.0625 (all were 0).

Gating the SRAM clock pins
--------------------------

This is not part of the frozen RTL and was not built. Each macro clock pin costs 1.345 pJ a transition
in the macros' Liberty, 2.42 mW at 900 MHz, and 53.3 mW over the 22 pins. Gating each pin with its
enable would save (1 - duty) x 2.42 mW a pin, before the clock gates' own power:

.. list-table::
   :header-rows: 1

   * - Macros
     - Enable duty
     - Saving on the old workload (mW)
     - Saving on this workload (mW)
   * - 16 filter banks (``ce_in``)
     - 0.248
     - 29.1
     - 29.1
   * - Issue table ``rclk`` / ``wclk``
     - 1.000 / 0.938
     - 4.8
     - 0.15
   * - Ack table ``rclk`` / ``wclk``
     - 0.999 / 0.936
     - 4.8
     - 0.15
   * - Hold queue ``rclk`` / ``wclk``
     - 0.0625 / 0.0625
     - 4.8
     - 4.5
   * - Total
     -
     - 43.6
     - 34.0

About 31% of the total would go, mostly at the banks. The figures rest on the typical-only SRAM views,
so they are estimates.

Not covered
-----------

The workload has no notices, as the definition of the lookup rate requires, so filter inserts, acquires
and sweeps add nothing to the power figure. A failing bench run exits with status 0, and only the
``BENCH FAIL`` line tells it.
