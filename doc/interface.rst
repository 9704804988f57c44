avellino-rfa interface specification
====================================

avellino-rfa is the release-consistency fence agent of one coherent die-to-die
port. It counts the writes that leave the die and the link layer's
acknowledgments of them, and it completes a scoped release once all earlier
writes of its context and scope have been acknowledged. It also records the line
address of each remote write notice in a two-epoch Bloom filter. After an
acquire, the L2 walks its tags through the block, and the lines that a remote
die may have written come back as invalidations.

This specification describes the RTL frozen at commit cbbf644.

All ports except the APB and scan ports are synchronous to the rising edge of
``clk`` (900 MHz). The APB3 register file runs on ``pclk`` (100 MHz), which is
asynchronous to ``clk``. Both resets are active low. In this document an edge
is a rising edge of ``clk`` unless ``pclk`` is named, and a signal "at an edge"
means the value that is sampled at that edge.

Ports
-----

Lane *i* of a multi-lane bus uses bit *i* of the valid and ready vectors and
bits 40\ *i* + 39 to 40\ *i* of the address bus. A line address is 40 bits
wide.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``l2_lookup_valid``
     - in
     - 4
     - ``clk``
     - Lookup request, one bit per lane
   * - ``l2_lookup_ready``
     - out
     - 4
     - ``clk``
     - Lookup lane can accept
   * - ``l2_lookup_addr``
     - in
     - 160
     - ``clk``
     - Line address of each lane's lookup
   * - ``l2_inval_valid``
     - out
     - 4
     - ``clk``
     - Invalidation, one bit per lane
   * - ``l2_inval_ready``
     - in
     - 4
     - ``clk``
     - L2 can take an invalidation on the lane
   * - ``l2_inval_addr``
     - out
     - 160
     - ``clk``
     - Line address to invalidate, equal to the address of the lookup that hit
   * - ``fn_cmd_valid``
     - in
     - 1
     - ``clk``
     - Fence command request
   * - ``fn_cmd_ready``
     - out
     - 1
     - ``clk``
     - Fence command can be accepted
   * - ``fn_cmd_op``
     - in
     - 2
     - ``clk``
     - Opcode (see `Fence commands`_)
   * - ``fn_cmd_tag``
     - in
     - 8
     - ``clk``
     - Tag, returned with the completion
   * - ``fn_cmd_ctx``
     - in
     - 6
     - ``clk``
     - Context of a RELEASE, ignored for the other opcodes
   * - ``fn_cmd_scope``
     - in
     - 2
     - ``clk``
     - Scope of a RELEASE, ignored for the other opcodes
   * - ``fn_cpl_valid``
     - out
     - 1
     - ``clk``
     - Completion
   * - ``fn_cpl_ready``
     - in
     - 1
     - ``clk``
     - Completion can be taken
   * - ``fn_cpl_op``
     - out
     - 2
     - ``clk``
     - Opcode of the completed command
   * - ``fn_cpl_tag``
     - out
     - 8
     - ``clk``
     - Tag of the completed command
   * - ``fn_cpl_err``
     - out
     - 1
     - ``clk``
     - The command had a reserved opcode or was not expected in the current
       state, and had no effect
   * - ``fn_online``
     - out
     - 1
     - ``clk``
     - High while taps and acknowledgments are counted
   * - ``fn_wtap_valid``
     - in
     - 1
     - ``clk``
     - A write leaves the die (no ready)
   * - ``fn_wtap_ctx``
     - in
     - 6
     - ``clk``
     - Context of the tapped write
   * - ``fn_wtap_scope``
     - in
     - 2
     - ``clk``
     - Scope of the tapped write
   * - ``ln_notice_valid``
     - in
     - 2
     - ``clk``
     - Remote write notice, one bit per lane
   * - ``ln_notice_ready``
     - out
     - 2
     - ``clk``
     - Notice lane can accept
   * - ``ln_notice_addr``
     - in
     - 80
     - ``clk``
     - Line address written by the remote die
   * - ``ln_ack_valid``
     - in
     - 1
     - ``clk``
     - Acknowledgment of writes of this die (no ready)
   * - ``ln_ack_ctx``
     - in
     - 6
     - ``clk``
     - Context of the acknowledged writes
   * - ``ln_ack_scope``
     - in
     - 2
     - ``clk``
     - Scope of the acknowledged writes
   * - ``ln_ack_count``
     - in
     - 4
     - ``clk``
     - Number of writes acknowledged, 0 to 15
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer failed and had no effect
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``pclk``
     - Scan chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``pclk``
     - Scan chain outputs, low in the RTL until the chains are stitched

The outputs come from flops, and the readies and valids pass only an AND with
the internal core reset, which keeps every output independent of the inputs
within a cycle. The readies are registered and never depend on the valid of
the same cycle.

A valid/ready transfer takes place at each edge at which valid and ready are
both high. The block holds each of its outputs (``l2_inval_*``, ``fn_cpl_*``)
stable from the rise of valid until the transfer. Your sources must do the same
for the block's inputs. The tap and the acknowledgment have no ready and are
taken at each edge at which their valid is high.

Write counting
--------------

The block keeps an issue count and an ack count for each pair of context (0 to
63) and scope (0 to 3). Each count is 16 bits wide and wraps modulo 2\ :sup:`16`.
Both tables are zero after a core reset.

* A tap (``fn_wtap_valid`` high) at an edge at which ``fn_online`` is high adds
  1 to the issue count of (``fn_wtap_ctx``, ``fn_wtap_scope``).
* An acknowledgment (``ln_ack_valid`` high) at an edge at which ``fn_online``
  is high adds ``ln_ack_count`` to the ack count of (``ln_ack_ctx``,
  ``ln_ack_scope``). A count of 0 is legal and adds nothing, but it is a busy
  cycle of the acknowledgment input for the duty rule.
* Taps and acknowledgments at an edge at which ``fn_online`` is low are
  ignored.

A tap and an acknowledgment can arrive in any cycle, on any contexts and
scopes, subject to the duty rule in `Integration rules`_. The counts are not
visible at a port or register, and you verify them through release
completions.

Fence commands
--------------

A fence command is accepted at the edge at which ``fn_cmd_valid`` and
``fn_cmd_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - ``fn_cmd_op``
     - Command
     - Effect
   * - 0
     - RELEASE
     - Completes once all writes of its context and scope tapped up to its
       acceptance have been acknowledged
   * - 1
     - ACQUIRE
     - Flips the epoch of the filter and completes when the retired epoch
       holds all notices accepted before it
   * - 2
     - WALK_END
     - Completes when all lookups of the walk have retired and their
       invalidations have been taken. The sweep of the retired epoch starts
       when the completion is made and does not wait for its handshake.
   * - 3
     - reserved
     - Completes with ``fn_cpl_err`` set

Each accepted command gives exactly one completion, which carries the
command's opcode and tag. Tags are returned as given and need not be unique.
The order of completions is free. A release that completes at once can
overtake one that is held. A completion with ``fn_cpl_err`` set means that the
command had a reserved opcode or was not expected in the state at its
acceptance. Such a command changes nothing.

``fn_cmd_ready`` is registered. It is low after edge *e* when either of these
holds after *e*:

* 32 releases are outstanding, counting the releases accepted at or before
  *e* whose completion handshake has not taken place at or before *e*.
* A command other than RELEASE was accepted and has not been passed on yet.
  An ACQUIRE or WALK_END is passed on to the epoch control at its edge *T*
  (see `Acquire and walk`_). A reserved opcode is passed on when its
  completion enters the completion register, one edge after acceptance at the
  earliest, and later while that register is occupied and not being taken or
  when its rotation gives that edge to another completion.

Releases can therefore be accepted back to back, and each other command costs
at least one cycle with ``fn_cmd_ready`` low. An error completion that has
entered the completion register, or that the epoch control holds, does not
lower ``fn_cmd_ready`` while it waits for ``fn_cpl_ready``. While
``fn_cpl_ready`` is low, releases are still accepted up to the limit of 32,
but an ACQUIRE, WALK_END or reserved opcode that finds its completion path
occupied keeps the port closed until it is passed on.

.. list-table:: Earliest completion
   :header-rows: 1
   :widths: 40 60

   * - Command accepted at edge *a*
     - ``fn_cpl_valid`` high from just after
   * - RELEASE that passes its first check
     - *a* + 7
   * - Reserved opcode
     - *a* + 1
   * - ACQUIRE or WALK_END in error
     - *a* + 2
   * - ACQUIRE in IDLE with no insert pending, or WALK_END with no marked hit
     - *a* + 3

The edges are exact when nothing else is in the way (no other command or
completion, tap, acknowledgment, held release or lookup in flight), and lower
bounds otherwise.

Release
~~~~~~~

The snapshot *S* of a RELEASE is the issue count of its context and scope,
including all taps counted at edges up to and including the release's
acceptance edge, and no later tap. Let *A* be the ack count of the same context
and scope. The release completes with ``fn_cpl_err`` low only when

   (*A* − *S*) mod 2\ :sup:`16` < 2\ :sup:`15`

holds, and once it holds the release completes within 1,100 cycles plus the
cycles in which ``fn_cpl_ready`` is low. This bound needs fewer than 32,768
writes of that context and scope outstanding at all times. A release whose
check has passed once is marked done, and the mark is kept until its
completion handshake, so it completes even if later acknowledgments carry *A*
more than 32,767 past *S*. Held releases are still checked while
``fn_cpl_ready`` is low.

The completion register takes one completion per cycle. Its priority rotates
between releases, ACQUIRE and WALK_END completions, and reserved opcodes, in
that order, starting after the class that entered last (releases first after
a core reset). Among releases, a done release comes first, in rotation over
the 32 hold entries, and then a release whose check passes in that cycle. A
passing release that is not taken is marked done.

Whether a check sees an acknowledgment counted a cycle or two before it is
free. A check that misses the acknowledgment is repeated, and the bound above
covers the repeat.

A RELEASE is expected in every state and never completes with an error. It
has no effect on the filter. At most 32 releases can be outstanding, and
STATUS shows their number.

Acquire and walk
~~~~~~~~~~~~~~~~

The filter keeps a current epoch, which receives new notices, and a retired
epoch (the other one), which lookups read. After a core reset the current epoch
is 0.

An ACQUIRE or WALK_END accepted at edge *a* is taken by the epoch control at
edge *T*. The epoch control holds one completion, and it takes no command
while it holds one that has not entered the completion register. *T* is
therefore *a* + 1 unless the epoch control holds an earlier completion just
after edge *a*, and then *T* is the edge after the one at which that
completion enters the completion register. The state that decides whether
the command is expected is the state at *T*. An acquire on this die goes
through these steps:

#. You send ACQUIRE in IDLE. At edge *T* the current epoch flips. Notices
   accepted before edge *T* are in the retired epoch, and notices from edge
   *T* on go to the new current epoch. With *T* = *a* + 1, the notice
   at the ACQUIRE's own acceptance edge is the last one in the retired epoch.
   The state is DRAIN, and the lookup readies are low from just after *T*.
   Lookups accepted up to edge *T* are still served and read whichever epoch
   is retired at their bank read.
#. When no insert of the retired epoch is left in a notice lane or in a bank,
   and the epoch control holds no completion, the state is WALK and the lookup
   readies rise. The ACQUIRE's completion follows one edge later, and
   ``fn_cpl_valid`` is high at the earliest from just after *a* + 3.
#. The L2 walks its tags over the lookup lanes. A lookup that hits returns
   its address on the invalidation lane of the same number.
#. You send WALK_END. At edge *T* all lookups accepted up to and including
   edge *T* are marked, and the state is FLUSH. Lookups accepted in FLUSH are
   served as in WALK and are not marked. The WALK_END completes once every
   marked lookup has retired (a miss) or been taken by its invalidation
   handshake (a hit), and the epoch control holds no other completion.
   ``fn_cpl_valid`` is high at the earliest from just after the latest of
   *a* + 3, *H* + 2 and *L* + 8, where *H* is the edge at which the last
   marked hit is taken and *L* the lookup handshake edge of the last marked
   miss.
#. The state is SWEEP from the edge at which the epoch control makes the
   WALK_END completion, one edge before the completion can enter the
   completion register, and the retired epoch is cleared, one word per bank per
   cycle. From the edge at which that completion enters a free completion
   register to the edge *E* at which the sweep ends, SWEEP lasts 129 cycles
   without contention. At *E* the all-hit flag of the retired epoch is cleared,
   and the state is IDLE.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 26 26

   * - State
     - STATUS code
     - Lookups
     - Notices
     - ACQUIRE
     - WALK_END
   * - IDLE
     - 0
     - accepted
     - accepted
     - acts at once
     - error
   * - DRAIN
     - 1
     - not accepted
     - accepted
     - error
     - error
   * - WALK
     - 2
     - accepted
     - accepted
     - error
     - moves to FLUSH
   * - FLUSH
     - 3
     - accepted
     - accepted
     - error
     - error
   * - SWEEP
     - 4
     - accepted
     - accepted
     - waits
     - error
   * - INIT
     - 5
     - not accepted
     - not accepted
     - waits
     - error

INIT is the sweep of both epochs after a core reset. An ACQUIRE that arrives in
SWEEP or INIT waits. At the edge *E* at which the sweep ends, the state is IDLE
and the lookup readies fall, and at *E* + 1 the waiting ACQUIRE acts as one
taken in IDLE at *T* = *E* + 1, and notices up to edge *E* are in the retired
epoch. Only one ACQUIRE can wait. A second one in
SWEEP, INIT or that IDLE cycle completes with ``fn_cpl_err`` set. The lookup
readies are also low in IDLE while an ACQUIRE waits. A command that completes
with an error leaves the state, the epoch and the waiting ACQUIRE as they were.

A lookup accepted after the ACQUIRE's edge *T* and up to the WALK_END's
edge *T* hits when its line had a notice accepted before the ACQUIRE's edge
*T*. With the integration rules, the walk therefore covers all remote writes
whose release completed before the ACQUIRE was accepted. A release that
completes later may or may not be covered.

Each wait below has a bound, so a longer one is a fault. The bounds rest on
the allocator that passes lane requests to the banks. It grants a request
within 12 cycles of its arrival, or 18 during a sweep, because its rotating
priority stays on each of the six lanes for at most two cycles, or three when
the sweep takes a bank cycle. The DRAIN and WALK_END bounds hold while no
other ACQUIRE or WALK_END is sent.

.. list-table:: Bounds
   :header-rows: 1
   :widths: 34 16 50

   * - Wait
     - Cycles
     - Derivation
   * - DRAIN, from *T* to the edge at which the state is WALK
     - 41
     - Each notice lane holds at most three notices of the retired epoch at
       *T*. They pass the allocator one after another (3 x 12), and the last
       one has written its bank 4 cycles later, one edge before the state
       changes.
   * - SWEEP, from the edge at which the WALK_END completion enters a free
       completion register to *E*
     - 513
     - Each bank gives the sweep at least one cycle in four (4 x 128 + 1).
   * - WALK_END, from *T*, or from *H* when that is later, to the edge at
       which its completion enters the completion register
     - 53, plus the cycles in which ``fn_cpl_ready`` is low
     - A reorder slot frees within 19 cycles. The two marked lookups that can
       wait in an input buffer then pass the allocator one after the other
       (2 x 12) and retire 6 cycles after their grant. The completion is made
       one edge later and enters the completion register within 3 more edges.
   * - ``l2_lookup_ready`` low, outside a core reset, DRAIN, INIT and IDLE
       with an ACQUIRE waiting, while ``l2_inval_ready`` of the lane is high
     - 26
     - The oldest lookup of the reorder buffer retires at most 25 cycles after
       it left the input buffer (18 in the allocator, 4 in the bank queue and 3
       to retire), and the next lookup leaves the input buffer one edge later.
   * - ``ln_notice_ready`` low, outside a core reset and INIT
     - 18
     - The lane passes a notice to the allocator at least every 18 cycles.

Remote write notices and the filter
-----------------------------------

Hash
~~~~

Notices and lookups use the same hash and the same 40-bit seed (SEED_HI[7:0]
and SEED_LO[31:0]). With the 40-bit rotations rotl40 and rotr40,

.. code-block:: text

   x     = addr[39:0] ^ seed[39:0]
   m     = x ^ rotl40(x, 5) ^ rotr40(x, 13)
   bank  = m[3:0]
   index = m[10:4]
   bit0  = m[16:11]
   bit1  = m[22:17]
   bit2  = m[28:23]
   bit3  = m[34:29]

Bit *i* of m is x[*i*] ^ x[(*i* − 5) mod 40] ^ x[(*i* + 13) mod 40]. Bits 39
to 35 of m are not used. Each of the 16 banks holds 256 words of 64 bits, and
the word address in a bank is {epoch, index}, with the epoch in address bit 7.
The four bit positions may coincide. For example:

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 10 10 24

   * - Address
     - Seed
     - m
     - bank
     - index
     - bit0 to bit3
   * - 0x00_0000_0001
     - 0
     - 0x00_0800_0021
     - 1
     - 2
     - 0, 0, 16, 0
   * - 0x12_3456_789A
     - 0
     - 0x90_6E08_C96B
     - 11
     - 22
     - 25, 4, 28, 3
   * - 0x12_3456_789A
     - 0xA5_5A5A_A5A5
     - 0xB3_522C_0AAF
     - 15
     - 42
     - 1, 22, 36, 26

Insert
~~~~~~

A notice accepted on either lane sets bits bit0 to bit3 of word {epoch, index}
of its bank, where epoch is the current epoch just after its acceptance edge. An
insert is a read-modify-write that holds its bank for two cycles. While
FILTER_EN is 0, notices are accepted and dropped. The enable is sampled when the
notice leaves its input buffer, one edge or more after acceptance. A notice
accepted close to a change of FILTER_EN can be inserted or dropped. Both are
safe, because the all-hit flags are set while the filter is disabled.

Lookup and invalidation
~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads word {retired epoch, index} of its bank, and the retired epoch
is the one that is retired when the bank read takes place. The lookup hits when
the all-hit flag of that epoch is set, or when bits bit0 to bit3 of the word
are all set. A hit leaves on the invalidation lane with the number of its
lookup lane, carrying the lookup's address. A miss leaves nothing. On each lane
the invalidations leave in the order of their lookups, and between lanes the
order is free.

Each lane has a 16-slot reorder buffer, an invalidation output register and a
two-entry input buffer. With its invalidations blocked, a lane takes exactly 19
lookups that all hit before its ready stays low. The lookup readies are also
low in DRAIN, in INIT, in IDLE while an ACQUIRE waits, and during a core reset.
Otherwise a lane's ready is low only while both entries of its input buffer are
full.

All-hit flags
~~~~~~~~~~~~~

Each epoch has an all-hit flag. Both flags are set by a core reset, by each
write of SEED_LO or SEED_HI (also when the value is unchanged), and at each
edge while FILTER_EN is 0. A seed write sets them one edge after the core
performs it, and the new seed is used by lookups hashed from that edge on, and
no lookup with the new seed finds them clear. A lookup samples the flag
of the retired epoch at its bank read. A flag is cleared only at the end of the
sweep of its own epoch after a walk, and a set at the same edge wins. The sweep in
INIT clears no flag. Changing the seed or disabling the filter can therefore
cost extra invalidations, but it never hides an earlier notice. After a core
reset, all lookups of the first two walks hit.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The lookup latency is the number of edges from the edge of the lookup
handshake to the edge of its invalidation handshake, with ``l2_inval_ready``
high and no other traffic. It is at most 8 for each bank, and the pipeline
gives 7. Each lookup lane accepts one lookup per cycle, which gives a peak of four
lookups per cycle. On uniform random addresses, without notices and with all four
``l2_inval_ready`` high, the block sustains at least 3.6 lookups per cycle.

Register file
-------------

The register file is an APB3 slave with 32-bit registers at byte addresses.
Address bits 1 and 0 are ignored, and the addresses from 0x028 up are unmapped
(there is no aliasing). The registers live in the core domain, and each access
crosses to it by a request and acknowledge handshake. The slave starts an
access at the first ``pclk`` edge at which it is idle and sees ``apb_psel``
high, and it captures the address, direction and write data at that edge. The
core performs the access at one ``clk`` edge, at which a write takes effect and
read data and STATUS are sampled. The slave then raises ``apb_pready`` for
exactly one cycle of the access phase (for the one exception see `APB
reset`_).

.. list-table:: Wait states (``pclk`` cycles of the access phase with ``apb_pready`` low)
   :header-rows: 1
   :widths: 60 20 20

   * - Access
     - Wait states
     - Result
   * - Both sides out of reset, mapped or not
     - 3 to 6
     - normal or error
   * - Started while the slave sees the core in reset
     - exactly 1
     - error
   * - Waiting when the slave sees the core enter reset
     - 1 to 6
     - error

The lower figure of each range is what a simulation without metastability
shows (3 or 4 for an access out of reset). ``apb_pslverr`` is high only
together with ``apb_pready``. ``apb_prdata`` is 0 in all cycles except the
``apb_pready`` cycle of a read without error and the cycle after edge 2 of an
APB reset. A transfer with an error has no effect. The errors are an access to
an unmapped address, a write to STATUS, and an access during a core reset (see
`Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - Filter and counter enables
   * - 0x004
     - STATUS
     - RO
     -
     - Online, epoch state, all-hit flags, hold queue use
   * - 0x008
     - SEED_LO
     - RW
     - 0
     - Hash seed bits 31 to 0
   * - 0x00C
     - SEED_HI
     - RW
     - 0
     - Hash seed bits 39 to 32 in bits 7 to 0, other bits read 0
   * - 0x010
     - CNT_RELEASE
     - RW
     - 0
     - Releases completed without error, counted at the completion handshake
   * - 0x014
     - CNT_ACQUIRE
     - RW
     - 0
     - Acquires completed without error, counted at the completion handshake
   * - 0x018
     - CNT_NOTICE
     - RW
     - 0
     - Notices accepted
   * - 0x01C
     - CNT_LOOKUP
     - RW
     - 0
     - Lookups accepted
   * - 0x020
     - CNT_INVAL
     - RW
     - 0
     - Invalidations taken by their handshake
   * - 0x024
     - CNT_ERROR
     - RW
     - 0
     - Completions with ``fn_cpl_err`` set, counted at the completion
       handshake

.. list-table:: CTRL and STATUS fields
   :header-rows: 1
   :widths: 16 12 72

   * - Register
     - Bits
     - Field
   * - CTRL
     - 0
     - FILTER_EN. 1 inserts notices and tests lookups against the filter. 0
       drops notices and holds both all-hit flags set.
   * - CTRL
     - 1
     - COUNT_EN. 1 lets the event counters count.
   * - CTRL
     - 31:2
     - Read 0, writes ignored
   * - STATUS
     - 0
     - Online (the value of ``fn_online``)
   * - STATUS
     - 1
     - Current epoch
   * - STATUS
     - 4:2
     - Epoch state (0 IDLE, 1 DRAIN, 2 WALK, 3 FLUSH, 4 SWEEP, 5 INIT)
   * - STATUS
     - 5
     - All-hit flag of epoch 0
   * - STATUS
     - 6
     - All-hit flag of epoch 1
   * - STATUS
     - 13:8
     - Releases outstanding, 0 to 32. A release accepted at edge *a* and
       taken by its completion handshake at edge *h* is counted by a read that
       the core performs at edges *a* + 1 to *h*.
   * - STATUS
     - 7, 31:14
     - Read 0

The counters are 32 bits wide and wrap. CNT_NOTICE, CNT_LOOKUP and CNT_INVAL
add all transfers of the cycle, so they can rise by up to 2, 4 and 4 in one
cycle. The edge of an event is the edge of its handshake at the ports, which
for CNT_RELEASE, CNT_ACQUIRE and CNT_ERROR is the completion handshake. In
all six counters an event at edge *e* is added at edge *e* + 2. In terms of
``clk`` edges of the core access:

* An event at edge *e* is counted when COUNT_EN is 1 after edge *e* + 1, so a
  CTRL write at edge *a* applies to events at edge *a* − 1 and later.
* A counter written at edge *w* holds the written value plus the events at
  edges *w* − 1 and later.
* A read at edge *r* returns the events up to edge *r* − 3.

Through APB you therefore see exact counts only when events stop a few cycles
before the read. A core reset clears CTRL, the seed and all counters.

Resets
------

Each reset passes a two-flop synchronizer and a reset register in its own
clock domain and then acts synchronously. In this section edge 0 is the first
``clk`` edge at which ``rst_n`` is sampled low, and edge *R* the first edge at
which it is sampled high again. The internal core reset is high at exactly as
many edges as ``rst_n`` was sampled low.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Behaviour
   * - 0 to 2
     - Transfers still take place on all ports. Transfers taken at these
       edges, and commands, lookups and notices that were accepted earlier
       and have not completed, are discarded without a completion or
       invalidation.
   * - just after 2
     - All readies, ``fn_cpl_valid``, ``l2_inval_valid`` and ``fn_online``
       are low
   * - 3
     - The core registers take their reset values
   * - *R* + 2
     - Last edge in reset
   * - *R* + 3
     - First edge at which the core logic runs
   * - just after *R* + 3
     - ``fn_online`` and ``fn_cmd_ready`` are high
   * - *R* + 4
     - First edge at which a tap or acknowledgment is counted and a command
       can be accepted
   * - *R* + 4 to *R* + 259
     - INIT sweep, 256 words per bank
   * - just after *R* + 260
     - The lookup and notice readies are high, unless an ACQUIRE waits
   * - *R* + 261
     - First edge at which a lookup or notice can be accepted

A core reset alone clears all core pipelines, discards the outstanding
releases and the lookups in flight, clears both counting tables, CTRL, the seed
and the counters, sets both all-hit flags and sets the current epoch to 0.
After it the state is INIT, in which both epochs (256 words per bank) are swept
at one word per cycle before the lookup and notice lanes accept. If an ACQUIRE
waits at the end of INIT, it acts at *R* + 261 and the lookup readies stay low
until its DRAIN ends. Commands are
accepted in INIT, and an ACQUIRE waits for the end of INIT. Note that FILTER_EN
is 0 after a core reset, and all lookups hit until you set it. The APB side
keeps running, and only the access in flight is affected.

The APB side learns of the core reset through a two-flop synchronizer on
``pclk``. Let edge *P* be the first ``pclk`` edge that samples the internal core
reset high, and *F* the first that samples it low again. The slave sees the
core in reset at ``pclk`` edges *P* + 2 to *F* + 1, and an access behaves as
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access when the core reset arrives
     - Outcome
   * - Starts at an edge from *P* + 2 to *F*
     - ``apb_pslverr``, exactly 1 wait state, reads 0, no effect
   * - Started earlier, and the core has not performed it yet
     - ``apb_pslverr``, reads 0, no effect. The core never performs it after
       the reset.
   * - Performed by the core before the reset, response not yet seen by the
       slave
     - Completes normally or with ``apb_pslverr``. A write is cleared by the
       reset in both cases, and read data, if returned, is the value before
       the reset.
   * - Response already seen by the slave
     - Completes normally
   * - Starts at edge *F* + 1 or later
     - Served normally. One that starts at *F* + 1 waits one more cycle
       before its request is raised, so it has 4 to 7 wait states (4 or 5
       in a simulation without metastability).

The slave decides an access at the first edge at which it sees the response,
or sees the core in reset after the edge at which it started the access, and
``apb_pready`` is high in the ``pclk`` cycle after that edge. If the slave
sees the response and the reset at the same edge, the reset wins and the
access completes with ``apb_pslverr``. An access that the slave started at
edge *P* + 1 or earlier and that is still open at edge *P* + 2 therefore
completes with ``apb_pslverr`` at edge *P* + 3, and one that completes at edge
*P* + 2 or earlier completes normally. An access that completes normally has
3 to 6 wait states, also when the core performed it just before its reset,
except for one that starts at *F* + 1.

The minimum low time of ``rst_n`` is 4 ``pclk`` periods plus 4 ``clk`` periods
(44.5 ns at the stated clocks), with both clocks running.

APB reset
~~~~~~~~~

Here edge 0 is the first ``pclk`` edge at which ``presetn`` is sampled low and
edge *Q* the first at which it is sampled high again. The APB slave takes its
reset values at edge 3 and runs again from edge *Q* + 3. Its response outputs
are held low from just after edge 2.

* Up to edge 2 the slave keeps running. It can still complete a transfer at
  edge 1 or 2, even when the master has already dropped ``apb_psel`` because
  of the reset. This is the only case in which ``apb_pready`` is high outside
  an access phase.
* From just after edge 2, ``apb_pready`` and ``apb_pslverr`` are low, from
  just after edge 3 ``apb_prdata`` is 0, and ``apb_psel`` is ignored at edges 3
  to *Q* + 2. A
  request that the core has not yet performed is dropped, and a write in it
  may or may not take effect. A write that the core has already performed
  stays in effect, and its response is discarded.
* At edge *Q* + 3 the slave starts a transfer if ``apb_psel`` is high. A
  transfer that was held on the bus through the reset is therefore performed
  and completed after it. So is a transfer whose setup phase is sampled at
  edge *Q*, *Q* + 1 or *Q* + 2. The wait states of such a transfer are
  counted from edge *Q* + 3, as if its setup phase were sampled there, and a
  core reset that the slave sees at that edge acts on it as on an access that
  starts there.

An APB reset alone does not touch the core. CTRL, the seed, the counters and
the core ports keep running. The minimum low time of ``presetn`` is 4
``pclk`` periods (40 ns).

Both resets
~~~~~~~~~~~

Both resets together, each at least at its own minimum length and in any
order or overlap, bring the block from any state to the state after a core
reset, with the APB interface idle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Tap and RELEASE of one context and scope at one edge
     - The tap is in the snapshot
   * - Acknowledgment and a release check at one edge
     - The order is free. A check that misses the acknowledgment is repeated.
   * - Notice and ACQUIRE at one edge
     - The notice goes to the retired epoch. A notice at edge *T* goes to the
       new one.
   * - Both notice lanes on one line or one bank at one edge
     - Both are inserted, in either order, and the word holds the OR of their
       bits
   * - Insert and lookup on one bank
     - They touch different words (different epochs), except the inserts
       accepted before edge *T* of an ACQUIRE, which DRAIN waits for
   * - Lookup in flight when an ACQUIRE is accepted, or accepted up to edge
       *T*
     - It reads whichever epoch is retired at its bank read, and hit or miss
       is free
   * - Lookup and WALK_END at one edge
     - The lookup is marked, as is a lookup at edge *T*, and WALK_END waits
       for it whether it hits or misses
   * - Lookups of several lanes on one bank
     - Served in any order. Each lane's invalidations keep the order of its
       own lookups.
   * - ACQUIRE waiting and the end of a sweep
     - The ACQUIRE acts one edge after the sweep ends
   * - Sweep and a lookup
     - The lookup reads the retired epoch part-cleared, so hit or miss is free
   * - APB access during a core reset
     - ``apb_pslverr`` high, no effect
   * - Seed write during traffic
     - Both all-hit flags are set one edge after the write. Lookups and
       inserts in flight can use either seed, lookups hashed with the new
       seed hit, and the flags stay set until their epoch has been swept
       after a walk.
   * - CTRL write of FILTER_EN during notices
     - A notice near the change is inserted or dropped, which is free
   * - Counter write and a counted event at one edge
     - The event is added to the written value, as is an event one edge
       earlier

Integration rules
-----------------

The block does not check these rules. When one is broken, a release can
complete before its writes are acknowledged or an acquire can miss a remote
write.

* Taps and acknowledgments each leave at least one idle cycle in every 16
  consecutive cycles. Acknowledgments can be coalesced through their count.
* Neither a tap nor an acknowledgment is driven while ``fn_online`` is low.
* At most 32,767 writes of one context and scope are unacknowledged at any
  time. Beyond that the wrapped compare of a release can pass early.
* The acknowledgments of one context and scope are reported in issue order.
  The link layer counts an acknowledgment only once all earlier writes of that
  context and scope have been acknowledged.
* The receiving link layer acknowledges a remote write only after that write's
  notice handshake on ``ln_notice``.
* Before ``rst_n`` falls, the issuer stops tapped writes and waits until all of
  them are acknowledged, and it issues none again until ``fn_online`` has
  fallen and risen. Otherwise the link layer is reset together with the block.
