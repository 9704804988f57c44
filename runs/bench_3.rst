bench-3: a probe of the release slots, the APB reset release and writes that meet a core reset
==============================================================================================

Run bench-2 left three weaknesses of the verification open. The three situations of review row H1
were counted only by a probe that was not kept, an APB slave that leaves its reset one ``pclk`` edge
late was reported as not caught, and no fault had been run against the rule that a register write
performed just before a core reset has no effect after it. This record gives the probe that
``scripts/handshake.sh`` now builds in, the faults that were run against the bench of f76f232
(before) and against this bench (after), and the sign-off figures of this bench.

Release slots (review row H1)
-----------------------------

The probe ``rfa_slot_probe`` (``tests/slot_probe/slot_probe.sv``) is bound into ``rfa_fence``, the
parent of ``rfa_release_ctrl``, because it needs the port register of the ack table beside the
release controller as well as the controller's slot, scanner and check signals. Like the handshake
checker it reads every signal as it was just before the ``clk`` edge. It keeps its own copy of the
ack count of every context and scope, of each slot's key and snapshot, and of which stage of the
check holds a slot taken by the scanner. It counts three events:

.. list-table::
   :header-rows: 1

   * - Situation of row H1
     - Event counted
   * - The scanner meets the slot of a release whose check is in flight
     - A scanner pick that would have taken a slot in the data or compare cycle of a scanner check,
       had its held flag been kept until the result
   * - The ack count reaches the snapshot between the two check cycles
     - A check that fails, while the ack count at the table's port reaches the snapshot with the
       acknowledgment at the edge after the check's table read
   * - A new release takes a slot in the cycle after one is freed
     - A release written into a slot whose used flag was cleared at the edge before

To make the first count trustworthy, the probe repeats the scanner's rotation and fails the run
through the reference model when the scanner's pick differs from it. It never did. The probe prints
its counts at the end of every run, and ``scripts/handshake.sh`` reads them from ``+test=slot_check``
only. The script now translates the bench once with both the handshake checker and the probe bound in,
fails when ``design.json`` lists no ``+test=slot_check`` run, and fails when that run prints no counts
or a count of zero. ``HANDSHAKE_JOBS`` sets its compile jobs (4 unless set, 3 in this run). From the
run on ``rtl/``:

::

   handshake: translating with verilator, handshake checker and slot probe bound in
   handshake: compiling with 3 jobs
   handshake: built in 142 s
   handshake: slot probe in +test=slot_check: 256 scanner picks passed over a slot under check, 17 checks failed with the ack count reaching the snapshot at the edge after the table read, 878 releases took a slot freed at the edge before
   handshake: 12 passed, 0 failed
   HANDSHAKE PASS: register handshake held in 12 runs, slot probe counts 256, 17 and 878

The three counts are those of the scratch probe of bench-2. The log of ``+test=slot_check`` also gives
267 scanner picks with a scanner slot under check, and 13 failing checks whose ack count had already
reached the snapshot with an acknowledgment at the read edge itself.

The probe was seen to fail twice, in scratch copies of the repository. With
``+test=slot_check`` taken out of ``design.json``:

::

   HANDSHAKE FAIL: design.json lists no +test=slot_check run for the slot probe

With the second part of ``+test=slot_check`` (the back-to-back releases) cut out, and the bench's own
check on slot reuse switched off so that the run passes:

::

   handshake: slot probe in +test=slot_check: 136 scanner picks passed over a slot under check, 4 checks failed with the ack count reaching the snapshot at the edge after the table read, 0 releases took a slot freed at the edge before
   handshake: 12 passed, 0 failed
   HANDSHAKE FAIL: +test=slot_check did not reach every release slot situation (scanner 136, acknowledgment 4, reuse 0)

APB slave leaving its reset one edge late
-----------------------------------------

The fault holds the output of the APB reset synchronizer one ``pclk`` edge longer at its release (an
extra flop ORed into ``apb_reset`` in a copy of ``rfa_regs``), so the slave starts a transfer at
edge *Q* + 4 instead of *Q* + 3. On its own this only adds one wait state to a transfer that was held
through the APB reset or set up at *Q* to *Q* + 2. Such a transfer then has 4 wait states in place of
3, and the Register file section of the interface specification allows 3 or 4 in a simulation without
metastability without saying which, so no check of an APB reset alone can tell the two apart. The
fault shows only through the exact edges of the Core reset section: a transfer counted from *Q* + 3 at
which the slave already sees the core reset must end with exactly one wait state, and one at whose
*Q* + 4 the slave first sees it must end with ``apb_pslverr`` at *Q* + 5. With the fault it ends one
edge later in both cases.

The bench of f76f232 already catches this fault. Its ``+test=reset_apb`` fails in the group with the
core reset starting as the APB reset ends:

::

   ERROR edge 38462 (42730717): APB read of 00c started at pclk edge 4271 in the core reset window ends with pslverr 1 after 2 wait states, expected 1 and 1

Run alone with the model told to go on after an error (scratch build), that group fails at 15 of its
30 accesses. The open item of bench-2 does not say how its one-edge fault was built, so it could not be
repeated. A second form of the fault, ``presetn`` through one more flop so that the APB reset also
starts one edge late, is caught by the quiet check at the end of the APB reset (``leaving APB reset:
apb_pready 0 apb_pslverr 0 apb_prdata 24ff53d5``).

Because the catch rested on one group aimed at other things, ``+test=reset_apb`` now ends with a
sequence aimed at the rule. In 21 steps an APB reset at its minimum length holds a transfer set up at
its edge 3, or has one set up at edge *Q*, and a core reset at its minimum length falls from 8 ns
before to 23 ns after edge *Q*, 1.55 ns further in each step. Reads and writes of SEED_LO and CTRL
alternate, and each step reads the register after both resets and expects 0. On ``rtl/``:

::

   edge 60320: core reset falling from 8 ns before to 23 ns after edge Q of an APB reset, 21 transfers started at Q + 3, 10 of them in the core reset window and 11 waiting when the slave saw it

Run alone on the fault, the sequence fails at 16 of its 21 steps (10 in the window, 6 waiting). The
other five steps are those in which the slave first sees the core reset at *Q* + 5 or later, where both
designs decide the transfer at the same edge.

Writes that meet a core reset
-----------------------------

Five faults were run against the rule, each in a copy of ``rfa_config``. The bench of f76f232 caught
the three that touch CTRL and the seed. It reads CTRL, SEED_LO and SEED_HI after core resets before
writing them again, and ``core_reset_sweep`` reads SEED_LO right after a write that meets the reset.
It missed both faults in the counters. No run read a counter after a core reset before writing it,
except CNT_LOOKUP in ``reset_traffic``, and that read came long after the reset.

``+test=reset_apb`` now has a write sweep after ``core_reset_sweep``. In 36 steps it writes CTRL,
SEED_LO, SEED_HI and the six counters in turn, each with a value that has bits 0, 1 and 8 set, while
``rst_n`` falls from 3 ns before to 13 ns after the setup edge of the write, 0.45 ns further in each
step. Once the slave no longer sees the reset, it reads the register back and expects 0, which the
reference model also requires. On ``rtl/``:

::

   edge 25091: rst_n falling from 3 ns before to 13 ns after the setup edge of a write, 14 writes performed before the reset, 22 waiting and 0 started in it, every register read back as 0

Across ``+test=reset_apb`` the model's tally rose from 5 to 19 transfers performed before a core
reset, and from 19 to 52 waiting when the slave saw it (the bench of f76f232 gives the figures of
bench-2). The run now takes 60,567 edges where it took 50,682, and its watchdog was raised from 75,000
to 100,000 edges.

::

   APB outcomes: 675 normal, 19 performed before a core reset, 24 started at edge F + 1, 54 started at P + 2 to F, 52 waiting at P + 2, 153 held through an APB reset, 4 dropped

Fails seen
----------

Each fault was applied to a copy of ``rtl/`` outside the repository and run on all twelve runs of
``design.json`` with seed 1, with the flags of the sign-off bench build.

.. list-table::
   :header-rows: 1

   * - Fault
     - Before (f76f232)
     - After (this bench)
   * - APB reset synchronizer output held one ``pclk`` edge longer at its release
     - ``reset_apb``: ``APB read of 00c started at pclk edge 4271 in the core reset window ends with
       pslverr 1 after 2 wait states, expected 1 and 1``
     - ``reset_apb``, the same check at edge 44600, and the new sequence alone at 16 of 21 steps
   * - ``presetn`` through one more flop, so the APB reset starts and ends one edge late
     - ``reset_apb``: ``leaving APB reset: apb_pready 0 apb_pslverr 0 apb_prdata 24ff53d5``
     - the same
   * - CTRL not cleared by the core reset
     - ``reset_traffic``: ``counter at 01c reads 893, expected 634 to 776``, ``reset_apb``: ``CTRL
       reads 00000003, expected 00000000``
     - the same in ``reset_traffic``, and the write sweep in ``reset_apb``: ``CTRL reads 00000002,
       expected 00000000``
   * - SEED_HI not cleared by the core reset
     - ``reset_traffic``: ``SEED_HI reads 00000003, expected 00000000``, ``reset_apb``: ``SEED_HI
       reads 00000064, expected 00000000``
     - the same in ``reset_traffic``, and the write sweep: ``SEED_HI reads 0000003d, expected
       00000000``
   * - CNT_RELEASE not cleared by the core reset
     - pass
     - write sweep: ``counter at 010 reads 1278874507, expected 0 to 0``
   * - CTRL and seed writes served during the core reset, which clears them only at its first edge
     - ``reset_apb``: ``SEED_LO reads 94010d70, expected 00000000`` (``core_reset_sweep``)
     - the same
   * - Counter writes served during the core reset, which clears the counters only at its first
       edge
     - pass
     - write sweep: ``counter at 010 reads 2141141763, expected 0 to 0``

The last two faults need two changes each. With only the core-reset gate taken off the access, a
write lands during the reset but the next reset edge clears it again, and a request that the slave
raised before it saw the reset falls well before a reset of minimum length ends, so a write cannot
land at its end.

Sign-off run bench-3
--------------------

``signoff run signoff/avellino_rfa.toml --only bench,coverage,mutants -j 3`` on a clone of f76f232
with these changes took about 8 minutes on a machine with a load of about 11:

::

   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 325 s
           note: survivor 109 (control): rtl/rfa_apb_slave.sv:89: u_regs.u_apb_slave.u_response_sync.second_stage inverted in 'if (core_reset_seen) begin', in the logic of u_regs.u_apb_slave.drop_request
   figures: bench_lookup_rate=3.978 bench_workload_start_ns=1177.8 bench_workload_end_ns=3399.8 bench_lookup_latency_cycles=7

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-2
     - bench-3
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Lines covered
     - 99.722% (717 of 719)
     - 99.722% (717 of 719), the same two lines of ``rfa_fence_front`` missed
   * - Branches covered
     - 99.676% (308 of 309)
     - 99.676% (308 of 309)
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20 (survivor 109)
     - 30 of 30, 19 of 20 (survivor 109)
   * - Simulation wall time of ``+test=reset_apb``
     - 1.88 s
     - 1.39 s
   * - Simulation wall time of ``+test=release``, the longest run
     - 8.47 s
     - 2.86 s

The wall times depend on the machine's load, which differed between the two runs. Survivor 109 stays,
for the reason given in run mutant-1. ``scripts/handshake.sh`` with both modules bound in still
catches it, with all twelve runs failing (from ``+test=workload``):

::

   ERROR edge 93 (103217): register handshake: request_valid fell before the acknowledge was seen
   HANDSHAKE FAIL: 12 of 12 runs failed: workload latency release hold_full slot_check rob_full epoch sweep_hammer seed_reset stale_tables reset_traffic reset_apb

What was not checked
--------------------

* The probe runs only in ``scripts/handshake.sh``. The sign-off bench may use the ports only, and the
  mutation check simulates a flattened netlist without the probe's signal names. The probe counts the
  situations and checks no rule of row H1 itself. The bench checks the outcomes at the ports.
* The faults were run with seed 1 only, and each "after" run stops at its first error, so the figures
  for the new sequences alone come from scratch runs that went on after errors.
* Gate-level runs of the bench were not repeated for this record.
