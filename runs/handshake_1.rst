handshake-1: register handshake check on the RTL and three faults
=================================================================

The register file passes every APB access to the core through a four-phase handshake in
``rfa_regs``. The APB side raises ``request_valid`` with the address, write flag and data, the core
answers with ``response_valid``, ``response_data`` and ``response_error``, and each side sees the
other through a two-flop synchronizer. The port timing allowed by the Register file section of the
interface specification hides a fault in this handshake (mutant 109, below), so the handshake is
checked inside the design by a checker of its own.

The checker ``rfa_handshake_checker`` (``tests/handshake/handshake_checker.sv``) is bound to
``rfa_regs`` and checks three rules at each clock edge, on the values from just before the edge:

.. list-table::
   :header-rows: 1

   * - Rule
     - Clock
     - What must hold
   * - 1
     - ``pclk``
     - ``request_valid`` falls only after the acknowledge has been seen through two ``pclk`` flops
       (the checker keeps its own copy of the synchronizer), while the core reset is seen on the APB
       side, or in APB reset.
   * - 2
     - ``pclk``
     - The request address, write flag and data do not change at an edge at which ``request_valid``
       or ``response_valid`` was high.
   * - 3
     - ``clk``
     - ``response_data`` and ``response_error`` do not change at an edge at which ``response_valid``
       was high.

The checks are procedural because the bench is built without ``--assert``. A failure calls the
reference model's ``fail``, which prints ``ERROR`` and ``BENCH FAIL`` like every other check.

What was run
------------

``scripts/handshake.sh [RTL folder]`` builds the testbench (``tb/*.sv``), the SRAM models and the
RTL folder with the checker, using Verilator 5.046 with the flags of the sign-off bench build, the
kit's clock gate model and ``-O1`` at four jobs. It then runs the twelve bench tests of
``design.json`` with seed 1, each with a 120 s time-out, and prints ``HANDSHAKE PASS`` only when every
run prints ``BENCH PASS`` and the checker reported nothing. A missing tool, a build error, a time-out
or a run without a verdict fails. At the time of this run a failing bench run ended with exit status
0, so the verdict is read from the log. The bench now ends a failing run with status 1, which the
script reports before it reads the log.

The RTL is that of commit f454ec7 with the committed bench. The three faults were applied to copies
of ``rtl/`` under ``build/`` and are not part of the repository:

* Mutant 109 sets ``drop_request = core_reset_seen | ~response_seen`` in state REQUEST of
  ``rfa_apb_slave``, after its description in the sign-off mutant list. The request then falls one
  ``pclk`` edge after it rose.
* The request-field fault counts ``request_data`` up by one on every ``pclk`` edge in state REQUEST.
* The response fault makes ``rfa_config`` capture the response whenever the request is seen, not only
  on a new access.

From the run on ``rtl/`` (clean build folder):

::

   handshake: Verilator 5.046 2026-02-28 rev conda-forge build 0
   handshake: RTL from rtl/ (24 files), build folder build/handshake/rtl
   handshake: built in 110 s
   handshake: 12 passed, 0 failed
   HANDSHAKE PASS

From the run on mutant 109:

::

   handshake: run 1 of 12, +test=workload: checker failure: ERROR edge 93 (103217): register handshake: request_valid fell before the acknowledge was seen (0 s, log build/handshake/build_handshake_m109_rtl/logs/workload.log)
   handshake: run 5 of 12, +test=rob_full: checker failure: ERROR edge 3730 (4143217): register handshake: request_valid fell before the acknowledge was seen (0 s, log build/handshake/build_handshake_m109_rtl/logs/rob_full.log)
   handshake: 0 passed, 12 failed
   HANDSHAKE FAIL: 12 of 12 runs failed: workload latency release hold_full rob_full commands epoch sweep_hammer seed_reset stale_tables reset_traffic reset_apb

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - First failure
     - Verdict
     - Wall time (s)
   * - ``rtl/``
     - 12 of 12
     - none
     - HANDSHAKE PASS
     - 115
   * - Mutant 109
     - 0 of 12
     - rule 1, edge 93 (edge 3730 in rob_full)
     - HANDSHAKE FAIL
     - 98
   * - Request data counting up in REQUEST
     - 0 of 12
     - rule 2, edge 93 (edge 3730 in rob_full)
     - HANDSHAKE FAIL
     - 106
   * - Response captured whenever the request is seen
     - 0 of 12
     - rule 3, edge 80 (edge 3716 in rob_full)
     - HANDSHAKE FAIL
     - 102

Almost all of each wall time is the build (97 to 110 s from a clean build folder). The twelve runs
take about 6 s together on ``rtl/``, with release the longest at about 3 s, so every test of
``design.json`` is run and no subset is needed. A second run with unchanged sources took 6.4 s,
because Verilator skips identical input and make reuses the objects. The machine had a load of about
11 on 15 cores during these runs.

The script was also seen to fail on a missing ``verilator``, on a folder that does not exist, on an
RTL copy with a syntax error, and on the older Verilator 5.032, which rejects the kit's UDP tables.
The time-out and no-verdict branches were not exercised.

Why the checker is outside the bench
------------------------------------

The sign-off design check allows the bench to use the block's ports only. With the bind in
``tb/avellino_rfa_tb.sv`` it failed with this line, so the checker lives in ``tests/handshake`` and is
compiled only by ``scripts/handshake.sh``:

::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/avellino_rfa_tb.sv:2455 bind rfa_regs

What is still open
------------------

The sign-off mutant check still reports 109 as a survivor. It simulates a flattened netlist that has
no ``rfa_regs`` and none of the handshake signal names, so a bound checker is never instantiated
there and a hierarchical reference would not compile. Its run on the committed bench reported:

::

   PASS  mutants      2 of 2 items passed, 261 s
           note: survivor 109 (control): rtl/rfa_apb_slave.sv:89: u_regs.u_apb_slave.u_response_sync.second_stage inverted in 'if (core_reset_seen) begin', in the logic of u_regs.u_apb_slave.drop_request

The control draw still meets its bar at 19 of 20 caught. On the ports the mutant stays inside the
specified 3 to 6 wait states with correct read data, so no port check in the bench can catch it.
``scripts/handshake.sh`` catches it on the RTL, but only where that script is run.
