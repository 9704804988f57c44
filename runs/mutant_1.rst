mutant-1: whether a port test can catch control mutant 109
==========================================================

Control mutant 109 of the sign-off draw sets ``drop_request = core_reset_seen | ~response_seen`` in
state REQUEST of ``rfa_apb_slave``, so the register request falls one ``pclk`` edge after it rose
instead of staying high until the acknowledge is seen. ``scripts/handshake.sh`` catches it inside the
RTL (run handshake-1). This run asked whether any stimulus that the specification allows makes it
visible at the block's ports, where the sign-off bench could catch it.

The mutant was applied to a copy of ``rtl/`` outside the repository and driven by a scratch bench
that uses the ports only (not committed), built with Verilator 5.046 as ``scripts/handshake.sh``
builds the bench.

Reading of the RTL
------------------

The core side still sees the one-period request through its two-flop synchronizer and performs the
access exactly once, so no write is lost or doubled. The acknowledge rises at most three ``clk``
edges after the request and is sampled at the same ``pclk`` edge in both designs, so read data,
``apb_pslverr`` and the wait states of a single transfer are equal. The only difference is that the
mutant sees the acknowledge fall two ``pclk`` edges earlier, so a transfer that follows the previous
one directly takes 3 wait states instead of 4. The interface specification allows 3 to 6 wait states
with both sides out of reset, so no check derived from it can tell the two apart.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Transfers
     - Differences between ``rtl/`` and the mutant
   * - Back to back, read after write of all 10 registers and unmapped addresses, gaps of 0 to 3
       ``pclk`` periods, 14 ``pclk`` phases, ``pclk`` periods 9.9995, 10.0 and 10.0005 ns
     - 884 a run
     - wait states only (``rtl/``: 437 with 3 and 447 with 4; mutant: 884 with 3)
   * - Core, APB and both resets at minimum length, stepped by 0.37 ns across transfers, one idle
       ``pclk`` period between transfers
     - 1,708 a run
     - none
   * - The same, back to back
     - 1,708 a run
     - only outcomes that the specification leaves free around a reset
   * - ``clk`` at 3.4 or 4.0 ns against ``pclk`` at 10 ns (outside the specification)
     - not counted
     - the mutant never raises ``apb_pready``

The mutant therefore stays a survivor of the sign-off mutant check, and ``scripts/handshake.sh``
remains the test that catches it.

Found on the way
----------------

* After a core reset, an access whose setup edge falls on the last edge of the window in which the
  interface specification requires ``apb_pslverr`` with exactly one wait state is instead served
  normally with 4 wait states and no error (73 such transfers in the reset runs, on ``rtl/`` and on
  the mutant alike). The committed bench does not see it, because its model leaves every transfer
  within 50 ns of a reset unchecked. In the RTL the slave leaves IDLE for PENDING at that edge and
  decides at the next one, by which time the reset is no longer seen, so the table of the interface
  specification was one edge off. The table now ends the error window at edge *F*, as the RTL does.
* Only ``+test=reset_apb`` checks the read data of SEED_HI. A planted fault that inverts its bit 0
  passes ``+test=workload``.
* The bench already has twelve runs, the most that sign-off accepts, so a new test must join an
  existing run.

Not run
-------

The sign-off mutant check was not run again for this record, and the scratch bench was not kept.
