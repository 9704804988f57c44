avellino-rfa design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R10 come from the review of the first plan. S1 to S5 come from a second review
of the revised plan, in which it was read against the requirements and nothing
was run. F1 to F3 are findings of the protocol models that changed the
specification, F4 is a case that the testbench found in the first RTL of
the epoch control, and F5 is a change to the power grid that the first grid
run called for. G1 to G10 come from the review of the redesigned power grid
and the gap between stacked banks, read against the requirements alone. H1 to
H3 come from a review of two later changes to the release side (the check over
two cycles, and the slot fields in flops with 16 bits of the hold-queue word in
use), read against the requirements and the changed plan alone; it worked 21
cases without a fault besides these. J1 to J8 come from a review of the grid with power on M8 and
M9 only, read against the requirements and the changed plan alone. Each fix is part of the design
plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 8 36 9 26 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word of a counting table had one written flag, but an update writes
       only its own 16-bit field. After reset a tap to context 3, scope 2 sets
       the flag and leaves the other three fields as the SRAM powered up. A
       release on scope 0 then compares a stale ack count and can complete
       with its write unacknowledged.
     - critical
     - The first write to a word after reset writes the whole word with the
       other fields zero, and forwarding carries the whole word.
     - ``+test=stale_tables``, and all runs at gate level from random and
       all-ones starts
   * - R2
     - Taps and acknowledgments had the read ports first, and the release
       check read both tables in one cycle. Taps in even cycles and
       acknowledgments in odd ones starve all releases. Acknowledgments in
       every cycle starve the scanner, and a long-held entry can see the ack
       count pass its snapshot by more than 32,768 and never complete. A
       delayed read also made the snapshot inexact.
     - critical
     - The two tables are read in separate free cycles, and taps counted
       between acceptance and the read are subtracted. Taps and
       acknowledgments each leave one idle cycle in 16. Free ack-table slots
       alternate between new releases and the scanner, and each held entry is
       checked within 1,024 cycles.
     - ``+test=release`` (taps and acknowledgments on alternate edges and at
       15 busy cycles in 16, counter wrap), and the counting-pipeline model
   * - R3
     - WALK_END completed when the last walk lookup left its reorder buffer,
       before its invalidation handshake. With ``l2_inval_ready`` low at the
       end of the walk the acquire finished while stale lines were still in
       the L2.
     - critical
     - WALK_END completes only after each hit of a lookup accepted at or
       before it has been taken by its invalidation handshake.
     - ``+test=epoch``, and the message model
   * - R4
     - A core reset alone with writes outstanding, or a tap in the edges after
       ``rst_n`` rises and before the tap register leaves reset, lets the ack
       count run ahead of the issue count. A later release then completes at
       once with its own write unacknowledged.
     - critical
     - New output ``fn_online``. Taps and acknowledgments count only while it
       is high, a core reset is applied only with no tapped write outstanding,
       and the interface specification gives the edges.
     - ``+test=reset_traffic``
   * - R5
     - The full test of the hold queue counted only held entries. With 31
       held, two releases accepted on back-to-back edges both fail their
       check, the second finds no entry, and its tag never returns.
     - major
     - An entry is reserved at acceptance, and ``fn_cmd_ready`` falls when
       no entry is free.
     - ``+test=hold_full``
   * - R6
     - The lookup latency was counted from the first register's capture to the
       last one's. Handshake to handshake that is eight edges, so the spare
       far-bank register would break the bound of 8.
     - major
     - Latency is defined handshake to handshake, and the bank request
       register is removed so that the queue head drives the SRAM pins. The
       pipeline has 7 edges and one spare.
     - ``+test=latency``, which prints ``FIGURE lookup_latency_cycles`` as
       the worst of all 16 banks
   * - R7
     - Changing the seed while the filter is disabled leaves earlier inserts
       under the old seed. A walk after the next ACQUIRE then misses a line
       that a remote die wrote.
     - major
     - Each epoch has an all-hit flag, set while the filter is disabled and on
       every seed write, cleared only when that epoch is swept after a walk.
     - ``+test=seed_reset``
   * - R8
     - The sweep used only bank cycles that requests left free. A remote
       writer hammering one line keeps its bank busy, the sweep never ends,
       and the next ACQUIRE waits forever with all commands behind it.
     - major
     - Each bank gives the sweep at least one cycle in four, so a sweep ends
       within 512 cycles.
     - ``+test=sweep_hammer``
   * - R9
     - The far-bank wire was given as 110 um, the straight-line distance. With
       the address pins at the top and the read data at the bottom of the
       macro's left edge, the routed paths are 160 to 185 um, about 190 ps at
       SS.
     - minor
     - The budget uses the routed distance, and MX and R180 are allowed so that
       the busier pin group can face the centre.
     - Placed timing of the far banks, in the record of the first placement
   * - R10
     - The hit-test budget gave four levels of 4:1 select for a 64:1 select.
     - minor
     - Three levels of 4:1 and an AND4, about 525 ps of the period
     - Placed timing of the SRAM-to-hit-register paths
   * - S1
     - A held release passes its check while ``fn_cpl_ready`` is low. As it
       waits, later acknowledgments of its context and scope carry the ack
       count 32,768 past its snapshot, the modular compare then reads the
       snapshot as not reached, and the release hangs.
     - major
     - Each hold entry has a done flag, set by the first passing check and
       kept until the completion handshake. The other entries are still
       checked while the completion port is blocked.
     - Release control RTL. The counting model did not reach variant C5
       (done flag removed) within 240 s, so the evidence is
       ``+test=release``. It holds ``fn_cpl_ready`` low for 36,000 edges
       after a release's acknowledgments, while (*A* − *S*) mod
       2\ :sup:`16` reaches 33,763.
   * - S2
     - Acknowledgments reported out of issue order within one context and
       scope complete a release before its own write is acknowledged. The
       block cannot detect this.
     - critical
     - Integration rule that the link layer reports acknowledgments in issue
       order within each context and scope
     - Message model (variant M1 fails)
   * - S3
     - The sweep after a core reset cleared the all-hit flags although the
       notices before the reset were lost. A line inserted before the reset
       is missed by the next walk.
     - critical
     - A core reset sets both all-hit flags, and only the sweep after a
       completed walk clears the flag of its epoch.
     - Message model (variant M6 fails), ``+test=seed_reset``
   * - S4
     - A write tapped just after ``rst_n`` falls, before ``fn_online``
       falls, is discarded, but its acknowledgment is counted after the
       reset. The ack count is then one ahead of the issue count.
     - critical
     - Integration rule that the issuer stops tapped writes and has all of
       them acknowledged before ``rst_n`` falls, and issues none again until
       ``fn_online`` has fallen and risen. Otherwise the link layer is reset
       with the block.
     - Message model (variant M8 fails), ``+test=reset_traffic`` for the
       block's side
   * - S5
     - A remote write acknowledged before its notice is accepted lets the
       release complete, and the walk of the next ACQUIRE can miss the line.
     - critical
     - Integration rule that the receiving link layer acknowledges a remote
       write only after that write's notice handshake
     - Message model (variant M2 fails), ``+test=epoch`` for the epoch of
       notices near an ACQUIRE
   * - F1
     - Done releases completed when the scanner reached them, or lowest
       entry first, or behind a passing scanner check. In each case a done
       release could lose every free completion cycle and miss the
       completion bound (model case C7).
     - major
     - A done entry completes first, in rotation over the entries, without
       waiting for the scanner. A release whose check passes comes next and
       is marked done if it is not taken.
     - Counting model. The reference model checks the 1,100-cycle bound on
       every release in ``+test=release`` and ``+test=hold_full``.
   * - F2
     - A release that passes its first check while the completion port is
       busy needs somewhere to wait. Without an entry of its own its
       completion is lost.
     - major
     - Every release reserves a hold entry at acceptance, a passing one
       included.
     - Counting model (variant C4 fails), ``+test=hold_full``
   * - F3
     - A scanner that reads an entry at the edge at which the entry is
       written, or keeps its copy of an entry that has been freed, can apply
       a stale pass to a new occupant and mark it done early.
     - critical
     - The scanner picks from the flags as they were before the edge, and an
       entry under check is not freed until its result has been applied.
     - Counting model, ``+test=release``
   * - F4
     - The ACQUIRE reaches the epoch control one edge after its acceptance.
       A notice accepted at that edge went to the retired epoch, was swept,
       and was missing from the next walk.
     - critical
     - Each notice is tagged with the epoch that is current just after its
       acceptance edge.
     - ``+test=epoch``, whose second walk covers the notices between the
       two ACQUIREs
   * - F5
     - With M8 straps over the M1/M2 rails, pdngen could not connect the rails
       of the other net beneath each strap (PDN-0179), and a grid of rails and
       M9 straps alone gave an estimated 10.5% drop on VDD and 39.8% on VSS.
     - major
     - The rails climb to M7 link straps that join the M8/M9 mesh, and the
       macros join the grid at M7. The flow's own estimate of 0.95% and 0.88%
       used too little macro current, and sign-off read 3.55% and 4.26%
       (run eco-1). The grid was redesigned for sign-off's currents (G rows).
     - The sign-off check ``ir``
   * - G1
     - M9 straps 1.6 um wide on a 5.0 um pair pitch leave 0.9 um gaps, and
       the technology asks 1.0 um between wires over 1 um wide that run side
       by side for more than 1.8 um.
     - critical
     - M9 straps are 1.4 um wide, which leaves 1.1 um.
     - Sign-off ``drc`` and ``grid`` of run record-1 (both pass)
   * - G2
     - The requirements give signals M1 to M7 and power M8 and M9, and the
       grid keeps power on M7 (the links over the core, 5.9% of the M7
       area, and the register files' straps).
     - major
     - The grid of run grid-2: rails stack to every M9 strap of their net,
       and M8 straps over every rail position, over the macros too, form the
       mesh with the M9 straps (J rows).
     - ``make check-floorplan`` item ``supply_layers``, which fails on the
       1.0 grid and passes on the new one (run grid-2)
   * - G3
     - If the block sits under a die-level grid, the 2% is shared between
       the levels, and the bump map is an assumption of the block's.
     - major
     - The limit of this level is the locked 2%, judged from the stated bump
       array. The integration notes state the array that the block expects
       and that a different feed shares the 2% between the levels.
     - Sign-off ``ir`` of run record-1 (VDD 1.449%, VSS 1.219%), and of run
       record-2 on the new grid (1.557%, 1.462%)
   * - G4
     - The middle banks of each column still meet data edge to data edge,
       with each ``rd_out[0]`` 0.038 um from the other bank's M4 obstruction.
     - major
     - None. The markers of runs route-2 and eco-1 were all at the outer
       junctions, and none at the middle ones.
     - Sign-off ``routing`` of run record-1 (0 violations)
   * - G5
     - A one-cut stack at every rail crossing of a link blocks M4 and M6
       tracks near each rail, so about a third of the M4 and almost half of
       the M6 tracks cannot carry a wire past a link column.
     - major
     - None. The global router counts the blocked tracks per cell, and the
       rebuilt global route has no overflow (M4 34.5%, M6 10.1% used).
     - Global route of run route-3
   * - G6
     - A cell at the end of a row beside a macro can be 5.4 um of rail from
       its net's link, not about 3 um.
     - minor
     - None. The drop there is judged by sign-off.
     - Sign-off ``ir`` of run record-1 (VDD 1.449%, VSS 1.219%)
   * - G7
     - A 0.16 um link blocks five or six M7 tracks with the wide-metal
       spacing, so the grid blocks about 14% of the M7 tracks, not 10.8%.
     - minor
     - The plan gives the figure as 11 to 14%.
     - No run. The global route of run route-3 has no overflow on M7.
   * - G8
     - The strips above and below a column and the gaps between its banks are
       narrower than the plan's 14 um channel rule.
     - minor
     - None. Their rows continue into the 16 um channel beside the column,
       so every row gets a tap within 30 um.
     - Sign-off ``placement`` of run record-1 and ``make check-floorplan`` of run clean-1
   * - G9
     - The IR budget gave no supply, corner or standard-cell current.
     - minor
     - Sign-off judges the drop at the typical corner (0.7 V, 14 mV for 2%),
       with the cells' current from the workload run.
     - Sign-off ``ir`` of run record-1 (VDD 1.449%, VSS 1.219%)
   * - G10
     - The kit's via rules may not generate 0.1 um arrays for V4 and V5.
     - minor
     - None. pdngen builds the arrays, and the deck judges them.
     - Sign-off ``drc`` of run record-1 (passes)
   * - H1
     - With the check over two cycles, a slot under check must be neither held
       nor free until its result. Without that rule the scanner takes the
       same held slot again one cycle later, the first check passes and frees
       the slot, the second marks it done, and the next release to take the
       slot completes without a check of its own. The counting model has no
       scanner and a single-cycle check, and no case removes the rule.
     - major
     - The RTL clears a slot's held flag when the scanner takes it and sets
       it again only when the compare fails (``rfa_release_ctrl``). The
       counting model now has the scanner and the check over two cycles.
     - Model case H1, which keeps the held flag until the result and shows a
       release marked done without a check of its own (run model-2), and
       bench run ``+test=slot_check``, which fails on an early or repeated
       completion (run bench-2). ``scripts/handshake.sh`` binds a probe
       into the RTL that counts the three situations that the run aims at
       and fails when one is not reached (run bench-3).
   * - H2
     - After 32,769 taps of one context and scope with none acknowledged, a
       release has (A - S) mod 2\ :sup:`16` = 32,767 and passes at its first
       check, with every write unacknowledged.
     - minor
     - Integration rule: at most 32,767 writes of one context and scope are
       unacknowledged at any time (interface specification, Integration
       rules, and the integration notes).
     - The rule cannot be checked inside the block. The bench keeps far fewer
       writes outstanding.
   * - H3
     - The state list of a slot names only "waiting for the issue read". If
       that state cleared at the issue read, a first check could read the
       hold queue before the snapshot write and compare the previous
       occupant's snapshot, completing early.
     - minor
     - The plan's pipeline table puts the first check two edges after the
       snapshot write; the text now says that a first check reads the hold
       queue only after its slot's snapshot is written.
     - The counting model checks that no first check reads the hold queue
       before its slot's snapshot is written, or in the cycle of that write
       (run model-2).
   * - J1
     - The plan gives only local drops (stack, rail, a hot cell, a register-file
       crossing) and no total from the bumps through the mesh, and does not say
       which macro powers the grid is sized for.
     - critical
     - The plan states the powers that sign-off draws (91.6 mW of macros
       against the requirements' 35.2 mW) and sizes the grid for them. The
       drop from the bumps is judged by the sign-off check ``ir``.
     - Sign-off ``ir`` of run record-2 on the rebuilt layout (1.557% on VDD,
       1.462% on VSS)
   * - J2
     - The rail current was taken over 0.27 um of rows where a rail serves
       0.54 um, and the M8 metal per net was given as 0.27 um per 0.54 um where
       it is 0.144 um.
     - major
     - The plan gives 0.65 uA per um of rail, 3.2 uA and 0.24 mV per stack,
       and 0.144 um of M8 per 0.54 um (1.5 ohm per square).
     - No run. The figures are derivations.
   * - J3
     - The plan does not give the sheet and cut resistances, how the M1 and M2
       rails are joined, or the geometry of the V8 arrays.
     - major
     - A table of the grid's parts and the sign-off resistances is in the
       plan.
     - Sign-off ``grid`` of runs grid-2 and record-2 (every pin and shape
       connected)
   * - J4
     - The bump array is an assumption of the block, and a strip beside one
       edge of the die has no bump of one net.
     - major
     - The integration notes state the array relative to the outline. Trial A
       of run grid-2 failed in exactly those strips, and the mesh now runs on
       over the macros there.
     - Sign-off ``ir`` of run record-2. No run moved the array or left a
       site out.
   * - J5
     - The bumps are ideal sources, so the die's grid, the bumps and the
       package are outside the 2%, and the share for the levels above is not
       stated.
     - major
     - The integration notes give the block's drop and the share left for
       the levels above within 2%.
     - Integration notes, with the figures of run record-2
   * - J6
     - The register files draw the most current from the smallest area, and a
       pin of the hold queue may reach only one or two crossings, so its M4
       pin carries the current for up to 5 um. Current density is not
       judged.
     - major
     - None. The hold queue is the worst point of the VDD drop (10.9 mV
       against 14 mV). Current density is not a target of the requirements,
       and sign-off does not judge it.
     - Sign-off ``ir`` of run record-2
   * - J7
     - Macro stacks land at pin positions that differ from the M8 strap
       pitch, so straps and V8 arrays can end too close to them.
     - major
     - Straps stop 0.05 um short of any pad that they do not cover, and a new
       V8 array keeps 60 nm from cuts already there (trial F of run grid-2).
     - The flow's KLayout deck on the grid alone (run grid-2), and sign-off
       ``drc`` of run record-2 (passes)
   * - J8
     - The stacks close tracks near every rail and, over the macros, walls of
       stacks under the M9 straps close M5 and M7.
     - major
     - A bank crossing gets 6 stacks in place of 12, since the first
       detailed-routing pass took 1.7 times the CPU time of the 1.0 grid
       (run route-5).
     - Global route of grid H (run route-6): M5 capacity 1.1% below the 1.0
       grid's and M6 1.9%, M7 3.6% above it, and no overflow. Detailed routing
       took 1 h 32 min to 0 violations.
