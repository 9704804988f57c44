bench-4: the DRAIN with notices still in their lanes, and the completion rotation
==================================================================================

Two one-line faults in the RTL passed all twelve runs of the bench of 18cc141. This record gives the
checks that the bench of bcbc40b adds for them, the faults that were run against the bench before and
after, and the sign-off figures of the new bench. No RTL was changed.

The two faults
--------------

::

   rtl/rfa_filter.sv, line 288
   old: assign insert_pending[1] = (|notice_pending_epoch1) | insert_busy[1];
   new: assign insert_pending[1] = (|notice_pending_epoch1) & insert_busy[1];

   rtl/rfa_fence_front.sv, line 207
   old: last_source <= SOURCE_ERROR;
   new: ;

The first ends the DRAIN of epoch 1 as soon as no bank queue holds an insert of epoch 1, even while a
notice lane still holds a notice of that epoch that has not been granted a bank. A lookup accepted
after the readies rise can then read its word before that insert. This breaks step 2 of the acquire
steps in the Acquire and walk section of the interface specification, and its rule that a lookup
accepted after edge *T* of an ACQUIRE hits when its line had a notice accepted before edge *T*.

The second leaves the rotation of the completion register where it was after a reserved opcode
enters it, so that the class after the one before the reserved opcode, and not a release, comes first.
This breaks the paragraph of the Release section that starts the rotation after the class that
entered last.

Why the bench missed them
-------------------------

In the bench of 18cc141, every lookup of a line noticed before an ACQUIRE is sent after that
ACQUIRE's completion handshake has been taken (read in the bench: each walk follows ``acquire`` or
``expect_completion``). The runs passed with the fault, so by then the inserts that the short DRAIN
left behind had reached their banks.

The reference model leaves the order of completions free, as the Fence commands section does in
general, and no run compared the order of two waiting completions with the rotation.

The new checks
--------------

``test_drain_held`` runs at the end of ``+test=epoch``, after ``test_commands``. In 18 rounds it
chooses a bank, lets one, two or three lookup lanes flood it, queues one, two or three notices of
lines in that bank on each notice lane, the last of them at the ACQUIRE's acceptance edge, and
presents lookups of all those lines on lane 3 from edge *T* + 1. Lane 3 is otherwise idle, so its
lookups reach the allocator as soon as the lookup readies rise. The run fails when a notice is not
accepted by the ACQUIRE's acceptance edge, and when a line has no invalidation on lane 3 40 edges
after all its lookups were accepted. The reference model also requires each of these lookups to hit.
Each pair of rounds retires epoch 0 and then epoch 1 with the same flood and notice count. On
``rtl/`` the ACQUIRE completion was taken 9 to 22 edges after its acceptance.

``rotation_pair`` runs at the end of ``test_commands``, with the epoch control idle. It holds
``fn_cpl_ready`` low, lets a completion of one class enter the empty completion register, queues a
release (which passes its check and waits, marked done) and then a command whose completion is of a
second class, and raises ``fn_cpl_ready`` for one edge at a time. At each edge it checks the tag that
the register holds. Of the release and the second class, the one that comes first after the first
class in the order release, ACQUIRE and WALK_END, reserved opcode must enter next. A WALK_END in IDLE
gives the ACQUIRE and WALK_END class, with an error. The six pairs are:

.. list-table::
   :header-rows: 1

   * - In the register
     - Waiting beside the release
     - Enters next
   * - release
     - reserved opcode
     - reserved opcode
   * - release
     - WALK_END error
     - WALK_END error
   * - WALK_END error
     - reserved opcode
     - reserved opcode
   * - WALK_END error
     - WALK_END error
     - release
   * - reserved opcode
     - reserved opcode
     - release
   * - reserved opcode
     - WALK_END error
     - release

Fails seen
----------

Each fault was applied to a copy of ``rtl/`` outside the repository, and the bench was built with the
Verilator command line of the sign-off bench check and run on all twelve runs of ``design.json``
with seed 1. Faults 3 to 5 are the same kind of fault in the neighbouring lines, run to see how far
the new checks reach.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench of 18cc141
     - Bench of bcbc40b
   * - 1: ``insert_pending[1]`` with ``&`` (``rfa_filter.sv`` line 288)
     - all 12 runs pass
     - ``epoch`` fails: ``lane 3: invalidation of d9a0cbeaaf came while the hit of lookup
       e124f0dfd1 (edge 11202) never left``, in round 11
   * - 2: ``last_source`` kept after a reserved opcode (``rfa_fence_front.sv`` line 207)
     - all 12 runs pass
     - ``epoch`` fails: ``release after a reserved opcode, beside a reserved opcode: completion
       register holds tag 87 (op 3), expected tag 86``
   * - 3: ``insert_pending[0]`` with ``&`` (``rfa_filter.sv`` line 287)
     - all 12 runs pass
     - ``epoch`` fails: ``lane 3: invalidation of 70de9bff6e came while the hit of lookup
       33bf41c7a7 (edge 10932) never left``, in round 10
   * - 4: ``last_source`` kept after an ACQUIRE or WALK_END completion (line 205)
     - all 12 runs pass
     - ``epoch`` fails: ``release after a WALK_END error, beside a WALK_END error: completion
       register holds tag 84 (op 2), expected tag 83``
   * - 5: ``last_source`` kept after a release (line 203)
     - all 12 runs pass
     - ``epoch`` fails: ``WALK_END error after a release, beside a release: completion register
       holds tag 77 (op 0), expected tag 78``

With each fault, the other eleven runs pass. The first form of the rotation check (commit 2bdf8c4)
had only the two pairs with a reserved opcode waiting. It caught fault 2 with either pair alone, and
missed fault 5, which is why the six pairs replace it.

A scratch copy of the bench that takes the start of its random numbers from a plusarg ran
``+test=epoch`` from 20 starts. ``rtl/`` passed all 20. Fault 1 failed all 20, in round 11 in 19 and
in round 9 in one. Fault 3 failed all 20, in round 10. With the bench of 2bdf8c4, fault 1 failed in
round 3 in 10 of 10 starts. Every catch came in a round with two or three lookup lanes on the bank.
With one lane on it, the notices were granted their bank before the lane-3 lookups in every start,
and the check rests on the allocator giving a lookup the bank first in the rounds that catch.

Sign-off figures of the bench
-----------------------------

``signoff run signoff/avellino_rfa.toml --only lock,design,bench,coverage,mutants`` on bcbc40b:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 198 s
         note: survivor 109 (control): rtl/rfa_apb_slave.sv:89: u_regs.u_apb_slave.u_response_sync.second_stage inverted in 'if (core_reset_seen) begin', in the logic of u_regs.u_apb_slave.drop_request

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of 18cc141
     - Bench of bcbc40b
   * - Coverage of lines
     - 99.7% (717 of 719)
     - 100% (719 of 719)
   * - Coverage of branches
     - 99.7% (308 of 309)
     - 100% (309 of 309)
   * - Mutants
     - 30 of 30, 19 of 20 in control (survivor 109)
     - the same
   * - Total bench simulation time (``rtl_simulation_s``)
     - 6.5 s
     - 7.1 s
   * - ``+test=epoch``
     - 7,179 edges, 0.23 s
     - 13,318 edges, 0.29 s

The two lines and the branch that the bench of 18cc141 left were the last arm of the rotation that
follows a reserved opcode, in ``rfa_fence_front.sv`` (lines 188 and 189): a reserved opcode that is
the only completion waiting when the last one to enter was also a reserved opcode. The first
completion of the last pair reaches them, since the pair before it ends with a reserved opcode.
The figures of the bench of 18cc141 come from this session's run of ``--only bench`` on it, and those
of coverage and mutants from run bench-3 and record-2.
