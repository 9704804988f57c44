bench-2: APB transfers around the resets, and a run for the release slots
=========================================================================

Before this run the reference model left every APB transfer within 50 ns of a core reset unchecked,
so the error window after a core reset, the accesses that meet a reset and the first access after
each reset were never judged. The read data of SEED_HI was checked only in ``+test=reset_apb``. Row
H1 of the design review had no bench run. This record gives the checks that replace the blind
window, the new run ``+test=slot_check``, a fault that each new check catches, and the sign-off
bench, coverage and mutant figures of run bench-2.

APB transfers around the resets
-------------------------------

The model now follows the core reset as the Resets section of the interface specification gives it:
two flops and a reset register on ``clk``, then the two-flop synchronizer of the APB slave on
``pclk``. It knows for every ``pclk`` edge whether the slave sees the core in reset, and so finds
edges *P* + 2 and *F* + 1 from the ports alone. Each transfer is judged by its start edge (the setup
edge, or *Q* + 3 for a transfer held or set up during an APB reset) and its completion edge.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Checked outcome
   * - Starts at *P* + 2 to *F*
     - ``apb_pslverr``, exactly 1 wait state, read data 0, no effect
   * - Still open when the slave first sees the core reset at edge *k*
     - ``apb_pslverr`` at edge *k* + 1, 1 to 6 wait states, read data 0, no effect
   * - Completes normally after the core has entered reset
     - 3 or 4 wait states, read data equal to the value before the reset, a write cleared by it
   * - Starts at *F* + 1
     - Normal result, 4 or 5 wait states
   * - Any other
     - Normal result, 3 or 4 wait states, read data from the model

The interface specification gave the outcome of the second and third rows only as "error" and
"normal or error", with no edge, and did not say how wait states count for a transfer that an APB
reset holds. The Core reset section now states that the slave decides an access at the first edge at
which it sees the response, or the core reset after its start edge, that ``apb_pready`` follows in
the next cycle, and the wait states at *F* + 1. The APB reset section states that a transfer set up
at *Q* to *Q* + 2 starts at *Q* + 3 and counts its wait states from there. Because the bench is a
simulation without metastability, it holds the wait states to the lower figures that the Register file
section gives for one (3 or 4), where it had allowed the full range of 3 to 6.

``+test=reset_apb`` gains two sequences. The first drops ``rst_n`` from 30 ns before to 10 ns after
the setup edge of an access in 24 steps. The second gives, for each reset alone and for four
overlaps of both at their own minimum lengths, an access in the first, second and third ``pclk`` cycle
after each reset ends, at five phases of the release against ``pclk``. ``configure`` now reads back
SEED_HI, and the background reads of ``+test=reset_traffic`` include it. The model counts each kind
of transfer (bench-2 logs):

::

   reset_apb:     APB outcomes: 618 normal, 5 performed before a core reset, 24 started at edge F + 1, 44 started at P + 2 to F, 19 waiting at P + 2, 132 held through an APB reset, 4 dropped
   reset_traffic: APB outcomes: 112 normal, 0 performed before a core reset, 0 started at edge F + 1, 2 started at P + 2 to F, 0 waiting at P + 2, 5 held through an APB reset, 0 dropped

The 4 dropped transfers are writes that an APB reset interrupts, whose effect the specification
leaves free. The model marks such a register unknown until it is written again.

Release slots (review row H1)
-----------------------------

``+test=slot_check`` has two parts. In the first, one release is held on a single unacknowledged
write, and that write is acknowledged 11 to 26 edges after the release is accepted, one edge later
in each of 16 rounds. In the second, releases are sent back to back for 2,400 edges on keys that pass
at once, keys with single acknowledgments at random times and a key whose acknowledgments are held,
with ``fn_cpl_ready`` at 85%. Rounds alternate between many held slots and only one or two, so that
the scanner returns to a slot within the two cycles of its check. The bench now also fails when a
completion handshake carries a tag that has no accepted command open, which catches a repeated
completion even where the model would match it to a newer command.

The three situations of row H1 depend on slot numbers and check cycles that the ports do not show.
What the ports show is this:

* The first part gives the completion 5 to 7 edges after the acknowledgment, in four steps over 16
  offsets, so a held release is checked again every 4 edges, and an acknowledgment that just misses
  one check passes at the next. A slot taken again while its check is in flight would give a
  completion one or two edges after the first, or a second completion.
* In the second part, 1,528 releases were accepted at the edge at which a release completion entered
  the completion register, which frees its slot. For 341 of them, writes of their key were
  unacknowledged, so an early completion of such a new occupant is an error.

To see whether the stimulus reached the three situations, a probe was bound into
``rfa_release_ctrl`` in a scratch build outside the repository (the committed bench does not reach
inside the design). It counted these events in ``+test=slot_check``:

.. list-table::
   :header-rows: 1

   * - Situation
     - Probe count
   * - A scanner pick passes over a slot whose check is in flight
     - 256 (267 picks with a slot in flight)
   * - The acknowledgment count at the ports reaches the snapshot at the edge after the check's
       table read
     - 17 of 2,201 checks
   * - A new release is written into the slot freed at the edge before
     - 878

Fails seen once
---------------

Each fault was applied to a copy of ``rtl/`` outside the repository and run with the committed bench
of 429224b (before) and with this bench (after), translated with the flags of the sign-off bench build.

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - The slave raises the request of an access that it starts while it sees the core reset
     - pass
     - ``reset_apb``: ``APB access to 01c started at the last pclk edge of the core reset window took 3 wait states, expected 4 to 5``
   * - The error of an access waiting at the core reset comes one ``pclk`` edge late
     - pass
     - ``reset_apb``: ``APB read of 008 waiting when the slave saw the core reset at pclk edge 187 ends at edge 189 with pslverr 1 after 3 wait states, expected pslverr at edge 188``
   * - The core reset clears the response data
     - pass
     - ``reset_apb``: ``SEED_LO reads 00000000, expected b55e40cc before the core reset``
   * - The error of an access started in the window comes one ``pclk`` edge late
     - pass
     - ``reset_apb`` and ``reset_traffic``: ``APB read of 01c started at pclk edge 190 in the core reset window ends with pslverr 0 after 5 wait states, expected 1 and 1``
   * - SEED_HI bit 0 is inverted on read
     - ``workload`` passes, ``reset_apb`` fails
     - ``workload``, ``reset_traffic`` and ``reset_apb``: ``SEED_HI reads 00000002, expected 00000003``
   * - The APB slave leaves its reset two ``pclk`` edges late
     - not run
     - every run: ``APB access to 008 took 5 wait states, expected 3 to 4``
   * - The scanner's held flag is cleared when a check passes, not when the scanner takes the slot
     - ``release``, ``hold_full``, ``reset_traffic`` and ``stale_tables`` fail
     - ``slot_check``: ``completion op 0 tag 0 err 0 matches no outstanding command``

The last fault is the one of row H1, and the earlier runs already caught it by its repeated
completions. ``+test=slot_check`` catches it in its first round. With the first part removed, the
second part alone fails on the early completion of a new occupant:
``completion op 0 tag 8 err 0 seen at edge 476, earlier than 8 edges after its acceptance at edge
472``. With the model's match of completions to commands switched off, the new check of the
completion handshake gives ``completion op 0 tag 0 taken again or without an accepted command``.

Sign-off run bench-2
--------------------

``signoff run signoff/avellino_rfa.toml --only bench,coverage,mutants -j 4`` took 7 min 54 s.

::

   PASS  bench        16 of 16 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 166 s
           pass lines: 99.722 % (at least 90), 717 of 719 covered; not rtl/rfa_fence_front.sv:188, rtl/rfa_fence_front.sv:189
           pass branches: 99.676 % (at least 90), 308 of 309 covered; not rtl/rfa_fence_front.sv:188 (if)
   PASS  mutants      2 of 2 items passed, 469 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
           note: survivor 109 (control): rtl/rfa_apb_slave.sv:89: u_regs.u_apb_slave.u_response_sync.second_stage inverted in 'if (core_reset_seen) begin', in the logic of u_regs.u_apb_slave.drop_request

.. list-table:: Wall time of each run in bench-2 (four runs at a time)
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``+test=workload``
     - pass
     - 0.31
   * - ``+test=latency``
     - pass
     - 0.09
   * - ``+test=release``
     - pass
     - 8.47
   * - ``+test=hold_full``
     - pass
     - 0.33
   * - ``+test=slot_check``
     - pass
     - 0.35
   * - ``+test=rob_full``
     - pass
     - 0.20
   * - ``+test=epoch``
     - pass
     - 0.31
   * - ``+test=sweep_hammer``
     - pass
     - 0.12
   * - ``+test=seed_reset``
     - pass
     - 0.11
   * - ``+test=stale_tables``
     - pass
     - 0.51
   * - ``+test=reset_traffic``
     - pass
     - 0.54
   * - ``+test=reset_apb``
     - pass
     - 1.88

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Bench of 429224b
     - bench-2
   * - APB transfers judged near a reset
     - none within 50 ns of a core reset
     - all
   * - Runs that check SEED_HI read data
     - ``reset_apb``
     - every run that configures the filter, and ``reset_traffic``
   * - Total bench simulation time (sign-off ``rtl_simulation_s``)
     - 9.4 s
     - 13.1 s
   * - Wall time of ``+test=reset_apb``
     - 0.47 s
     - 1.88 s

The bench allows twelve runs, so ``+test=commands`` no longer has a run of its own. Its sequence now
runs at the end of ``+test=epoch``, and ``+test=slot_check`` takes its place in ``design.json``.

Control mutant 109 survives as before. It drops the register request one ``pclk`` edge early, which
changes only the wait states of a transfer that follows the previous one at once (3 instead of 4),
and both lie within what a simulation may show, so no port check can catch it. The register
handshake checker remains the test that does, and it passes on all twelve runs of this bench (scratch
build with ``tests/handshake/handshake_checker.sv`` bound in).

Open items
----------

* ``+test=release`` took 8.47 s of the 10 s allowed for each run. Run alone on the loaded machine
  afterwards, it took 8.4 to 9.3 s, and the bench of 429224b took 9.1 to 9.5 s, so the margin is small
  and was small before.
* A slave that leaves the APB reset one ``pclk`` edge late still gives 3 or 4 wait states and is not
  caught. The fault above is two edges late.
* No fault was run against the rule that a write performed just before a core reset leaves no effect
  after it.
* The three H1 situations are counted only by the scratch probe, which is not kept. The bench shows
  them indirectly through the port timing above.
* Gate-level runs of the bench were not repeated for this record.
