model-2: the counting model with the scanner and the two-cycle check, and the model cases
=========================================================================================

Review row H1 found that the counting model had neither the RTL's scanner nor its check over two
cycles, and that no model case removed the rule that a slot under check is neither held nor free.
The release side of ``rfa_counting`` was therefore rewritten after ``rfa_release_ctrl`` and
``rfa_fence_front`` as they are frozen: the command register and ``fn_cmd_ready`` from the count of
outstanding releases, two release slots with their used, waiting, held and done flags, the
acceptance order with its four pointers and the two early lookups, the late-tap counters, the
snapshot write, the scanner's round-robin pick over the held flags, the alternation of free
ack-table cycles, the check data and compare stages, the done pick and the completion register. The
tables, their forwarding and written flags are as before. The cases C1 to C7 and M1 to M8, and a new
case H1, are now patches in ``tests/cases/``, and ``make model`` runs them after the two models.

``make model``, with its build folder outside the repository, ran everything with Rumur
v2025.02.02 at 4 threads, with the verifiers generated with ``--pack-state off`` and compiled with
``-O2 -mcx16``. The whole target took 16 min 18 s of wall time and exited with status 0, while other runs
shared the machine (load average about 5).

::

    model: checking rfa_messages (limit 300 s)
      No error found.
      6940286 states, 72348017 rules fired in 170s.
    model: rfa_messages passed in 170 s
    model: checking rfa_counting (limit 300 s)
      No error found.
      2171612 states, 18982286 rules fired in 121s.
    model: rfa_counting passed in 121 s
    ...
    model: h1_held_under_check PASS in 51 s, error: release marked done without a check of its own
    ...
    model: 16 cases, 14 show their error, 2 listed misses (c6_ack_slot_alternation c7_done_first), 0 failed

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - Run
     - States
     - Time
     - Result
   * - ``rfa_messages``
     - model-1
     - 6,940,286
     - 128 s
     - No error found
   * - ``rfa_messages``
     - model-2
     - 6,940,286
     - 170 s
     - No error found
   * - ``rfa_counting``, single-cycle check without slots
     - model-1
     - 3,996,206
     - 186 s
     - No error found
   * - ``rfa_counting``, RTL release side, two taps on the second scope
     - trial
     - 3,925,440
     - 225 to 247 s
     - No error found
   * - ``rfa_counting``, RTL release side, one tap on the second scope
     - model-2
     - 2,171,612
     - 121 s
     - No error found

The message model changed only in the guard of its sweep rule, which no longer names the SWEEP
state, so that case M7 can flip the epoch while the banks go on sweeping. Its state count is
unchanged. The first version of the new counting model allowed two taps on the second scope, as
model-1 did, and took 225 to 247 s in two trial runs, too close to the limit on a shared machine.
The second scope now gets one tap, which leaves out two updates of that scope in flight at once and
the forwarding from one to the next. A trial with three slots had explored 1.96 million states in
90 s with 320,000 still queued, so it was not pursued.

The recheck and completion bounds were found by trial runs at this size. A held release is taken by
the scanner within 7 cycles (6 fails), and a release whose writes are all acknowledged enters the
completion register within 13 cycles with ``fn_cpl_ready`` high (12 fails). Model-1 gave 20 and 24
for its own pipeline.

Cases
-----

Each case is a patch of one model with its expected error in ``tests/cases/cases.txt``. The limit is
120 s for the fast cases and 300 s for the rest.

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
     - Error
     - States
     - Time
   * - C1 ``c1_snapshot_correction``
     - PASS
     - snapshot differs from the taps before the release
     - 8,357
     - 0 s
   * - C2 ``c2_whole_word_write``
     - PASS
     - counter field updated before it was written
     - 2,540
     - 0 s
   * - C3 ``c3_forwarding``
     - PASS
     - counter field updated before it was written
     - 220
     - 0 s
   * - C4 ``c4_slot_at_acceptance``
     - PASS
     - release accepted with no free slot
     - 594
     - 0 s
   * - C5 ``c5_done_flag``
     - PASS
     - acknowledged release not completed within the bound
     - 2,203,192
     - 117 s
   * - C6 ``c6_ack_slot_alternation``
     - MISS (listed)
     - No error found
     - 2,152,171
     - 124 s
   * - C7 ``c7_done_first``
     - MISS (listed)
     - No error found
     - 2,171,612
     - 122 s
   * - H1 ``h1_held_under_check``
     - PASS
     - release marked done without a check of its own
     - 1,191,700
     - 51 s
   * - M1 ``m1_acks_in_order``
     - PASS
     - release completed with an earlier write unacknowledged
     - 1,624
     - 0 s
   * - M2 ``m2_ack_after_notice``
     - PASS
     - walk ended with a released line still stale in the L2
     - 2,159,501
     - 9 s
   * - M3 ``m3_walk_end_handshake``
     - PASS
     - walk ended with a released line still stale in the L2
     - 181,349
     - 0 s
   * - M4 ``m4_drain_inserts``
     - PASS
     - walk ended with a released line still stale in the L2
     - 2,537,060
     - 10 s
   * - M5 ``m5_seed_all_hit``
     - PASS
     - walk ended with a released line still stale in the L2
     - 2,297,890
     - 10 s
   * - M6 ``m6_all_hit_after_reset``
     - PASS
     - walk ended with a released line still stale in the L2
     - 452,019
     - 2 s
   * - M7 ``m7_acquire_in_sweep``
     - PASS
     - walk ended with a released line still stale in the L2
     - 3,006,993
     - 12 s
   * - M8 ``m8_reset_when_drained``
     - PASS
     - release completed with an earlier write unacknowledged
     - 245
     - 0 s

The verifier runs at 4 threads, so which of several errors at the same depth it reports first can
change from run to run. H1 therefore accepts any of its four completion errors, and C2 and C3 any
of the three errors of a field read before it was written. The state counts of the cases vary in the
same way. C5 took 69 s and 1,510,895 states in an earlier run, and H1 58 s.

C5 reaches the completion bound, not the counter wrap that the done flag guards against. A release
that passes while the completion register is busy goes back to the held flags and waits for
another scanner check. With the flag it would have completed at the next edge, and the extra check
takes it past the bound. The wrap would need the ack count to run 32 past a snapshot, which the
bound stops first.

C6 and C7 are listed misses. With two slots a new release takes a free ack-table cycle only once in
a life of at least 9 cycles, and a free cycle comes at least once in 3, so neither fixed priority
holds the scanner off for more than its bound (the scanner-first variant was also tried and found no
error in 122 s). A done slot can be passed over only by the one other release, and only once, and
C7's copy reaches the same number of states as the model itself. Both need three or more slots.

H1 counterexample
-----------------

The trace has 14 edges:

#. Two releases are accepted on back-to-back edges into slots 0 and 1, each with one write
   outstanding.
#. The first check of slot 0 reads the ack table at edge 6 and fails, and slot 0 is held at edge 8.
   Both writes are acknowledged at edge 7.
#. The first check of slot 1 reads at edge 9 and passes, and slot 1 completes at edge 11.
#. The scanner takes slot 0 at edge 10. Slot 0 stays held, so the scanner loads it again at edge 11.
#. At edge 12 the check of edge 10 passes, the completion register is free, and slot 0 completes and
   is freed. At the same edge the scanner takes slot 0 again.
#. A new release with two writes outstanding is accepted at edge 13 and takes slot 0 at edge 14. At
   that edge the second check passes with the completion register busy and marks slot 0 done, so
   the new release would complete with neither write acknowledged.

Check of the checker
--------------------

The case checker was run on a table with a wrong expected error for C1 and a line with a missing
field. It failed both and exited with status 1::

    model: c1_snapshot_correction FAIL in 0 s, error: snapshot differs from the taps before the release, expected: ack field read before it was written
    model: m8_reset_when_drained PASS in 0 s, error: release completed with an earlier write unacknowledged
    model: FAIL, cannot read case line: m8_reset_when_drained | rfa_messages | 120 release completed with an earlier write unacknowledged |
    model: 3 cases, 1 show their error, 0 listed misses, 2 failed (c1_snapshot_correction m8_reset_when_drained)

Before C6 and C7 were listed, an earlier run of the counting cases ended with
``c6_ack_slot_alternation FAIL in 116 s, no error found`` and the same for C7, and failed.

Not run
-------

The counting model was not run with 32 slots, more than one context, releases on the second scope,
acknowledgments of more than 1, the core reset, or ACQUIRE, WALK_END and error completions beside
the releases. No testbench run was made for H1, and the testbench runs that carry the other cases
were not repeated.
