avellino-rfa design plan
========================

avellino-rfa is the release-consistency fence agent of one coherent die-to-die
port, built as one flat block in ASAP7 at 900 MHz with about 50,000 standard
cells and 19 SRAM macros. It counts the writes that leave the die and their
acknowledgments, completes scoped releases, and keeps a two-epoch Bloom filter
of remote write notices that an acquire walks to invalidate L2 lines. What is
seen at the ports and registers is specified in the interface specification.

The top module is ``avellino_rfa``, and the modules below it have the prefix
``rfa_``. The core clock is ``clk`` (1.111 ns) and the APB clock is ``pclk``
(10 ns, asynchronous). The modes are ``func`` and ``shift`` (scan shift, both
clocks at 10 ns).

Function
--------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``rfa_fence``
     - Release side: ``fn_online`` and the instances below
   * - ``rfa_fence_front``
     - Command register, ``fn_cmd_ready``, epoch command, completion arbiter
       and register, events, outstanding count
   * - ``rfa_count_table``
     - Port register, read-modify-write, forwarding and written flags of one
       counting table (used for issue and ack)
   * - ``rfa_release_ctrl``
     - 32 release slots, late-tap counters, snapshot and check pipelines,
       scanner, hold queue
   * - ``rfa_slot_pick``
     - 32-way round-robin pick
   * - ``rfa_filter``
     - Filter side: lane input buffers, hash stages, reorder buffers,
       invalidation outputs and the instances below
   * - ``rfa_lane_input``, ``rfa_hash``, ``rfa_rob``
     - Two-entry input buffer, hash, 16-slot reorder buffer
   * - ``rfa_epoch_ctrl``
     - Epoch, states, all-hit flags, sweep start
   * - ``rfa_bank_array``
     - ``rfa_allocator``, 16 ``rfa_bank_queue`` and 16 ``rfa_bank_ctrl`` with
       their SRAMs, sweep
   * - ``rfa_regs``
     - ``rfa_apb_slave`` on ``pclk`` and ``rfa_config`` (configuration and
       counters) on ``clk``
   * - ``rfa_reset_sync``, ``rfa_sync``
     - Reset synchronizer and two-flop synchronizer
   * - ``rfa_clock_gate``
     - Wrapper of ICGx1_ASAP7_75t_R
   * - ``rfa_sram_bank``, ``rfa_count_ram``, ``rfa_hold_ram``
     - SRAM wrappers

Write counting
~~~~~~~~~~~~~~

Each counting table is one ``fakeregfile_64x64`` (1R1W with write mask). A
word holds one context, and its four 16-bit fields are the four scopes. A tap or
an acknowledgment is registered at the port, reads its context word in the
next cycle and writes the one updated field, under the write mask, in the cycle
after. An update that follows another on the same word is forwarded from the
write stage, and the macro's read-during-write behaviour is not used.

The tables are never cleared. A written flag per word, held in flops (64 per
table) and cleared by a core reset, makes a word that has not been written
since reset read as zero. The first write to such a word writes the whole word
with the other three fields zero, and forwarding carries the whole word. No
field is then read before it has been written.

Release
~~~~~~~

A RELEASE reads the issue count of its context and scope (the snapshot) and
then the ack count. Taps and acknowledgments have the read ports first, and each
table is read in the first cycle in which its own port is free, and the two
reads need not share a cycle. Taps of the release's context and scope that are
counted between its acceptance and its issue-table read are subtracted from the
value read, which keeps the snapshot exact. The duty rule of one idle cycle in
16 bounds each wait.

Each accepted release gets its own slot of 32, from acceptance to completion.
The slot's tag, context and scope, and a 9-bit count of the taps to subtract,
are kept in flops, because the late-tap counters compare the context and scope
of all waiting releases in each cycle. The snapshot is written into the hold
queue, one ``fakeregfile_32x46``, at the slot's address.

Issue reads and first checks follow acceptance order, and a first check reads
the hold queue only after its slot's snapshot has been written. The first check of a
release reads the ack table and the hold queue together, and if the ack count
has reached the snapshot the release completes at once. Otherwise the slot is
held, and a scanner takes the held slots in turn by slot number and checks
each again. The scanner picks from the held flags as they were before the
edge, and a slot under check is neither held nor free until its result is
applied. A stale result therefore never reaches a new occupant of the slot. Free ack-table read slots go to the first checks of new releases
and to the scanner, alternately when both wait. A slot whose check has passed is
marked done, is never checked again, and completes when the completion port
is free. The slot is freed when its completion enters the completion register,
and ``fn_cmd_ready`` falls while 32 releases are outstanding.

.. list-table:: Release slot
   :header-rows: 1
   :widths: 26 10 18 46

   * - Field
     - Bits
     - Held in
     - Use
   * - Tag
     - 8
     - flops
     - Returned with the completion
   * - Context
     - 6
     - flops
     - Table word, late-tap match
   * - Scope
     - 2
     - flops
     - Field within the word, late-tap match
   * - Late taps
     - 9
     - flops
     - Taps counted after acceptance and before the issue read
   * - Snapshot
     - 16
     - hold queue
     - Issue count at acceptance
   * - State
     - 4
     - flops
     - Used, waiting for the issue read, held, done

The hold queue word uses 16 of its 46 bits and is written under the mask. The
full entry of tag, context, scope and snapshot would take 32 of the 46 bits,
and the tag can move into the macro if area is short. That saves 256 flops and adds
a macro read before a done slot can complete.

.. list-table:: Release pipeline, with no tap, acknowledgment or held slot in the way
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - *a*
     - Command handshake into the command register
   * - *a* + 1
     - Slot written and pushed to the acceptance order
   * - *a* + 2
     - Issue table read captured
   * - *a* + 3
     - Scope field selected and registered with the late-tap count
   * - *a* + 4
     - Snapshot written to the hold queue
   * - *a* + 5
     - Ack table and hold queue read captured
   * - *a* + 6
     - Ack count (after forwarding, written flag and scope select) and
       snapshot registered
   * - *a* + 7
     - 16-bit compare passes, completion register loaded
   * - *a* + 8
     - Earliest completion handshake

Each busy tap cycle before the issue read, and each busy acknowledgment cycle
or scanner turn before the check, adds a cycle.

The completion register takes one completion per cycle from three sources
with rotating priority: releases, epoch completions and reserved-opcode
errors. Among releases, done slots come first in round robin, then a release
whose check passes in that cycle. A passing release that is not taken is marked
done.

Bloom filter
~~~~~~~~~~~~

The filter has 16 banks, each one ``fakeram_256x64`` (single port, no mask).
A bank word is {epoch, index}, which gives each epoch 128 words of 64 bits in
each bank, and 2 x 16 x 128 x 64 = 262,144 bits in all. The hash of the interface
specification gives a 4-bit bank, a 7-bit index and four 6-bit bit positions.
An insert sets the four bits by a read-modify-write that holds its bank for two
cycles. A lookup reads the word of the retired epoch and hits when all four
bits are set or the epoch's all-hit flag is set. The hit test (four 64:1
selects, then an AND4) completes in the SRAM read cycle, next to the bank.

Crossbar and reorder buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are six requesters: lookup lanes 0 to 3 and notice lanes 0 and 1. Each
has a two-entry input buffer with a registered ready and a hash stage. A
central allocator grants each bank up to two requests per cycle, limited by the
free entries of that bank's request queue, with rotating priority over the six
requesters. A requester is granted when no request for the same bank ranks
ahead of it and the bank has one free entry, or when exactly one ranks ahead
and the bank has two. The entry that leaves the queue at the granting edge
counts as free. The priority pointer holds while its top requester waits, and
each requester reaches the top in turn. A requester that is not granted holds its
request.

The bank queues sit beside the allocator in the centre, and their depth is the
parameter ``BANK_QUEUE_DEPTH`` (2, allowed 1 to 4). An entry holds {insert,
epoch, lane, slot, bits, index} (39 bits), and the entries shift toward entry 0,
so the head always sits in the same flops. The head drives the SRAM address
pins directly, through only the 2:1 sweep select and, on address bit 7, the
epoch select. The SRAM enable and write enable come straight from flops. At the
read edge the bank controller captures the bit positions, lane and slot of the
request and samples the lookup epoch and its all-hit flag. The hit register is
loaded two edges after the grant when the queue was empty.

The bank controller does one SRAM access per cycle. An insert reads in one
cycle and writes the old word ORed with its four bits in the next, and the next
request of that bank reads after the write. Two inserts to one word therefore
keep both sets of bits. The sweep takes each cycle in which no request will be
at the head and no insert write is pending, and one cycle after three
consecutive request cycles. An insert read that would make a fourth request cycle with its
write waits for a sweep cycle first, because an insert's read and write are
never split.

Each lookup lane has a 16-slot reorder buffer. A slot is allocated in order at
the hash stage and holds the 40-bit address. Only the lane, slot and hit bit
travel to and from the banks. Bank results write their slots in any order, any
number per cycle. The head slot retires one per cycle, and a hit leaves on the
lane's invalidation output while a miss retires silently.

.. list-table:: Sustained lookup rate of the allocator, uniform random banks, four lanes
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``BANK_QUEUE_DEPTH``
     - 1
     - 2
     - 3
     - 4
   * - Leaving entry counted as free
     - 3.63
     - 3.97
     - 3.98
     - 3.98
   * - Leaving entry not counted
     - 2.78
     - 3.81
     - 3.97
     - 3.98

These rates come from a cycle model of the allocator alone and are estimates.
The testbench's workload run measures the block's own figure against the
target of 3.6. The allocator counts the leaving entry, and depth 1 would give
3.63, a margin of under 1%, and the plan keeps depth 2.

Lookup pipeline
~~~~~~~~~~~~~~~

The lookup latency is counted from the edge of the lookup handshake to the edge
of the invalidation handshake, with ``l2_inval_ready`` high and no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Edge
     - Stage
     - Place
   * - 0
     - Lookup handshake, address into the lane input buffer
     - north edge
   * - 1
     - Hash and reorder slot allocation, request register
     - north of the centre
   * - 2
     - Allocation, bank queue written
     - centre
   * - 3
     - SRAM read from the queue head, request fields captured at the bank
     - bank
   * - 4
     - Hit register (SRAM read, four 64:1 selects, AND4, all-hit OR)
     - bank channel
   * - 5
     - Result written into the reorder buffer slot
     - north of the centre
   * - 6
     - Head retires into the invalidation output register
     - north edge
   * - 7
     - Invalidation handshake
     - north edge

This gives 7 edges against the bound of 8, which leaves room for one register
where a far bank needs it.

Acquire and epochs
~~~~~~~~~~~~~~~~~~

The epoch control (``rfa_epoch_ctrl``) holds the current epoch, the states
IDLE, DRAIN, WALK, FLUSH, SWEEP and INIT of the interface specification, the
two all-hit flags and one completion register. It takes an ACQUIRE or WALK_END
only while that register is empty. A command normally reaches it one edge
after its acceptance at the fence port. The epoch therefore flips one edge
after the ACQUIRE is accepted, and the notices of that edge go to the retired
epoch. This is safe because DRAIN waits for them and the walk follows DRAIN.

Each notice carries its target epoch from acceptance, the epoch that is current
just after its acceptance edge. DRAIN ends when no
insert of the retired epoch is in a notice input buffer, a notice request
register, a bank queue or a read-modify-write. A WALK_END sets a mark on all
lookups of all lanes, in the input buffers, the reorder slots and the
invalidation registers. A marked miss drops its mark when it retires and a
marked hit at its invalidation handshake, and FLUSH ends when no mark is left.
The sweep writes zero words, and each bank controller gives it at least one
cycle in four while requests wait and each cycle while none wait. The reset
value of the sweep start is 1, and the INIT sweep begins in the first cycle
after reset without a further state.

Register file
~~~~~~~~~~~~~

The APB3 slave in the ``pclk`` domain holds only its interface. The
configuration (seed, enables) and the event counters are in the core domain,
and each access crosses by a four-phase request and acknowledge handshake with
two-flop synchronizers. The address, write data and read data are held stable
by the side that sends them while the request or acknowledge is high, and they
cross without synchronizers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 16 32

   * - Use
     - Macro
     - Count
     - Size (um)
     - Orientation
   * - Filter banks
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - R0, MY, MX or R180
   * - Issue and ack tables
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - R0, MY, MX or R180
   * - Hold queue
     - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - R0, MY, MX or R180

The macro area is

   16 x 16.72 x 42.0 + 2 x 8.36 x 28.0 + 6.08 x 16.8
   = 11,235.8 + 468.2 + 102.1 = 11,806 um\ :sup:`2`.

Each macro stands behind a wrapper module. The project writes their simulation
models, because the kit's register-file models have other ports. All signal
pins are on the left edge on M4. On a filter bank the read data is at the
bottom (y 0 to 18.2 um), the write data above it (y 19.1 to 37.3 um), and the
address, control and clock pins at the top (y 38.2 to 41.7 um). No macro is
turned by 90 degrees. A mirror about the y axis (MY) turns the pins toward the
bank's controller. A flip about the x axis (MX or R180) is chosen so that the
data pins, 128 of the 139 signal pins, face the middle of a column or the mouth
of a pair's channel, where the wide local logic of the bank controller sits.
The 11 address and control pins are then at the outer end, and their longer
path from the queue head is part of the far-bank budget. M1 to M4 are blocked
over each macro, and M5 to M7 can pass over it.

The kit's views of these macros are typical only, and any figure of a path
through a macro is an estimate.

Floorplan
---------

Area
~~~~

Utilization is the standard-cell area (tap cells included, fill and decap
excluded) plus the macro area, over the core area. The first estimate of the
standard cells after scan insertion and repair is 8,000 um\ :sup:`2`. At 56%
the core then needs

   (8,000 + 11,806) / 0.56 = 35,370 um\ :sup:`2`,

a square of about 188 um. That was the estimate before synthesis.

The first full synthesis gave 49,281 cells. After scan flop replacement they
take 7,188 um\ :sup:`2`, and the taps about 269 um\ :sup:`2`, so at 56% the core
needs

   (7,188 + 269 + 11,806) / 0.56 = 34,400 um\ :sup:`2`.

The outline was fixed from that at RTL freeze. The core is 185.490 x 185.760 um
(34,457 um\ :sup:`2`, aspect ratio 1.001), and the die adds a 1.08 um margin on
each side, 187.650 x 187.920 um. A later netlist changes the utilization, not the
outline.

The ring of banks sets a lower bound on the outline. A column of four banks is
4 x 42.0 = 168 um tall, and no side can be much shorter than about 170 um. At
that size the core is 28,900 um\ :sup:`2`, and 56% is reached only with at
least 4,400 um\ :sup:`2` of standard cells.

Placement
~~~~~~~~~

The banks form a ring round the crossbar, four on each side.

* The west and east sides each have a column of four banks at the core edge,
  pins facing the centre, with a 16 um channel for their bank controllers on
  the inner side. The upper two banks have their data at the bottom and the
  lower two at the top, so the two middle banks meet data edge to data edge.
  Where an outer bank's data edge meets the top of the bank next to it, the
  first read-data pin (``rd_out[0]``, 0.05 um from the corner) would have its
  wire against the other bank's obstruction. The outer banks therefore stand
  2.16 um (eight rows) off, and a column is 4 x 42.0 + 2 x 2.16 = 172.3 um tall,
  6.75 um from the core edge at each end.
* The north and south sides each have two pairs of banks between the columns.
  The two banks of a pair face each other across a 16 um channel that opens
  toward the centre. A pair is 16.72 + 16 + 16.72 = 49.4 um wide, and both
  pairs take 99 um of the 188 − 2 x (16.72 + 16) = 122 um between the column
  channels.
* The centre holds the hash stages, allocator, bank queues, request and result
  networks and reorder buffers, with the lookup lanes toward the north edge and
  the notice lanes toward the south.
* The counting tables, hold queue and release control sit at the west side of
  the centre, near the fence pins and the acknowledgment path.
* The register file and the ``pclk`` logic sit in the east channel.
* Each bank controller is split. Its sequencing flops (write and sweep cycle,
  sweep pointer and share, SRAM enable and write enable) feed the queue pop
  and the allocator's free counts, and they sit beside the queue in the
  centre. The capture flops, the write-data select, the hit test and the
  result registers sit beside the SRAM in the bank channel.

A channel between macros, or between a macro and the core edge where cells
are placed, is at least 14 um wide, because shorter rows beside a macro get no
tap cells.

.. code-block:: text

               north: l2_* lanes 0 to 3
      +----+-----------------------------------+----+
      |    | [N0|ch|N1]              [N2|ch|N3] |    |
      | W0 |                                   | E0 |
      | W1 |   release     crossbar, alloc,    | E1 |  east: apb_*, scan_*,
      | W2 |   tables      bank queues, ROBs   | E2 |        pclk, presetn
      | W3 |   hold queue                      | E3 |
      |    | [S0|ch|S1]              [S2|ch|S3] |    |
      +----+-----------------------------------+----+
               south: ln_* notices and acknowledgments
      west: fn_*, clk, rst_n

Pins
~~~~

Pins are placed by script in lane order along each edge, on M5 (vertical) for
the north and south edges and on M6 (horizontal) for the east and west edges.
On the west edge ``clk`` and ``rst_n`` sit in the middle, between the
completion and the tap pins.
Signals to the pins cross the edge banks on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Ports
     - Pins
     - Mean pitch at 188 um
   * - North
     - ``l2_lookup_*``, ``l2_inval_*``
     - 336
     - 0.56 um
   * - South
     - ``ln_notice_*``, ``ln_ack_*``
     - 97
     - 1.9 um
   * - West
     - ``fn_*``, ``clk``, ``rst_n``
     - 45
     - 4.2 um
   * - East
     - ``apb_*``, ``scan_*``, ``pclk``, ``presetn``
     - 102
     - 1.8 um

The north edge is the densest, and at 0.56 um it still leaves about 11 M5
tracks (48 nm pitch) per pin.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and every supply wire above the followpin rails
lies on M8 or M9, with only via stacks and their landing pads between them.
Note that M8 runs parallel to the rails, so a wide M8 strap covers rails of
both nets, and a rail beneath a strap of the other net could not climb past it.
The grid therefore has these parts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Geometry
   * - Rails
     - M1 and M2 followpins, 0.018 um wide on every row edge, joined by V1 cuts
       along their whole length
   * - M9 straps
     - Vertical, 1.4 um wide, 5.0 um per VDD and VSS pair, which leaves the
       1 um that wide straps need between them
   * - M8 straps
     - Horizontal, 0.144 um wide, centred on every rail position of the core
       and running on over the macros, 0.126 um apart
   * - Rail stacks
     - At every crossing of a rail with an M9 strap of its net: one cut on
       each of V2 to V7 and a 12-cut V8 array, so 5.0 um apart along a rail
   * - Strap arrays
     - A 12-cut V8 array at every crossing of an M8 strap with an M9 strap of
       its net
   * - Macro stacks
     - Under every crossing of an M4 supply pin with an M9 strap of its net,
       stacks of one cut on each of V4 to V8: 12 at 0.114 um for a register
       file, 6 at 0.228 um for a bank

The sign-off resistances are 1.268, 0.832, 0.487 and 0.401 ohm per square on
M1, M2, M4 and M8 or M9, and 17.2 (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and
6.3 ohm (V8) per cut. A rail stack is then 75 ohm, a macro stack 46 ohm,
the 12 stacks of a register-file crossing 3.9 ohm and the 6 of a bank
crossing 7.7 ohm. The M8 straps of one net give 0.144 um of
metal per 0.54 um of height, 1.5 ohm per square across the mesh, close to
the 1.35 of 1.6 um straps on a 5.4 um pitch. An M8 strap over a macro stops
0.05 um short of a stack pad of the other net, or of one of its own net that
it covers only in part, and a strap piece that crosses no whole M9 strap of
its net is left out, because it would join nothing. A V8 array is left out
where its cuts would stand closer than the cut spacing to cuts already there.
The macro stacks are built split, with a pad of their own on M5 to M7 for
each cut, and their V5 pads are no wider than the column's M5 and M6 pads,
because a wider pad across them makes a bend that the deck rejects.

Sign-off draws the macros' Liberty power at the workload's activity plus the
figures of the requirements, about 6 mW for each register file (4.8 mW of it
at the two clock pins) and 4.6 mW for each bank, 91.6 mW in all, and about
19 mW for the cells. These are above the requirements' 35.2 mW of macros, so
the grid is sized for them. The 19 mW of cells over the 22,650 um\ :sup:`2`
outside the macros put about 0.65 uA on every um of a rail at 0.7 V, because a
rail serves 0.54 um of rows. A rail stack then carries 3.2 uA and drops
0.24 mV, and the rail between two stacks drops less than 0.06 mV. A cell that
draws ten times the average, such as a clock buffer at a row end, sees about
3 mV locally. A bank pin carries about 40 uA at each of its three crossings
(0.31 mV). A pin of the hold queue carries 0.8 mA at one or two crossings,
which gives up to 3.1 mV in the stacks and about 1.5 mV along the M4 pin, so
the register files are the hottest part of the grid. The drop from the bumps
through the mesh is not derived here. It is judged by the sign-off check
``ir``, which ran on the grid in run grid-2 before the rebuild.

The stacks block track length on M3 to M7 only near the rails and the macro
pins. A rail stack blocks one or two tracks on each of M3 to M7, and a track
that passes near a rail meets a stack at every M9 strap of that rail's net,
every 5.0 um. Over a macro, the stacks of a crossing close M5 and M7 under that
part of each M9 strap where a pin lies. Every stack pad is an obstacle that
the detailed router works against, and with 12 stacks at each bank crossing
its first pass took 1.7 times the CPU time of the 1.0 grid (run route-5), so a
bank, which draws a fifth of a register file's current per pin, gets 6. With
4 the bank pins carry less of the mesh's current, and the drop at the hold
queue rose from 1.476% to 1.673% (run grid-2). The global router counts those
blocked tracks in each of its cells, and run grid-2 compares its capacity
with that of the 1.0 grid.

For static IR drop the block is fed at the die's micro-bump sites: two square
arrays on a 50 um pitch, one for VDD and one for VSS, offset from each other by
25 um in x and y, with 16 sites per net and 16 um pads. The M9 pitch divides the
bump pitch, so every pad lies over three straps of its own net, and each site
is modelled as nine points on them (144 per net). The limit is 2% per rail, and
the grid aims at 1.7% to leave room for the final layout. If this block is
placed under a hierarchy, the 2% is shared with the levels above it.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Clock
     - Period
     - Tree
   * - ``clk``
     - 1.111 ns
     - Built from the west pin over the whole core. The macro clock pins are
       hung on the register tree after it is built.
   * - ``pclk``
     - 10 ns
     - A small tree in the east channel for the APB slave and its
       synchronizers

In mode ``shift`` both clocks run at 10 ns. The two clocks are asynchronous,
and the only paths between them are the crossings below.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 12 12 46

   * - Signal
     - From
     - To
     - Synchronization
   * - ``rst_n``
     - pin
     - ``clk``
     - ``rfa_reset_sync`` (``u_core_reset``), two flops and a reset register
   * - ``presetn``
     - pin
     - ``pclk``
     - ``rfa_reset_sync`` (``u_regs.u_apb_reset``), two flops and a reset
       register
   * - Access request
     - ``pclk``
     - ``clk``
     - ``rfa_sync``, two flops
   * - Access acknowledge
     - ``clk``
     - ``pclk``
     - ``rfa_sync``, two flops
   * - Core reset status
     - ``clk``
     - ``pclk``
     - ``rfa_sync``, two flops
   * - Address, write data, read data
     - either
     - either
     - None. Held stable while the request or acknowledge is high, and
       bounded to one core period (1.111 ns) so that they settle before the
       synchronized strobe arrives.

The synchronizer flops have no reset and no enable, and each first stage feeds
only its second stage. The APB slave raises a new request only when it sees the
previous acknowledge low. The core side serves a request only after it has
seen the request line low once since its own reset (its ``armed`` flop), so a
request abandoned by a core reset is never served afterwards.

Resets
~~~~~~

Each reset acts synchronously after its synchronizer, because no ASAP7 scan
flop has an asynchronous reset. The reset register after the two synchronizer
flops drives the whole domain. The synchronizer output then has one load, and
the reset fan-out has a full cycle.

The minimum low time of ``rst_n`` follows from the APB side. The slave can
raise a request at the last ``pclk`` edge before it sees the core reset, which
is at most 2 ``pclk`` periods after the core reset rises, and that request
reaches the core within 3 ``clk`` edges, up to 2 x 9 + 3 = 21 ``clk`` edges
after the core reset rises. The core must still be in reset then, so ``rst_n``
must be sampled low at 22 or more consecutive ``clk`` edges. The specified 4 ``pclk`` + 4 ``clk`` periods (44.5 ns) give at least
39, which also covers a core without the ``armed`` flop, where the abandoned
request would have to be dropped and cross back before the reset ends.

The APB slave drops its request at the third ``pclk`` edge of ``presetn``. The
core answers and drops its acknowledge within 4 ``clk`` edges (4.4 ns) of the
request falling, which is less than one ``pclk`` period, so ``presetn`` must be
sampled low at 3 or more edges. The specified 4 ``pclk`` periods (40 ns) give
that.

Clock gates
~~~~~~~~~~~

Clock gates are ICGx1_ASAP7_75t_R cells behind ``rfa_clock_gate``, on register
groups with a common enable (reorder buffer slots, bank queue entries,
counters). Their test enable is ``scan_en``, and all gated flops shift in mode
``shift``.

Scan
----

All flops are scan flops (SDFH). Their only output is QN, and each stage
inverts the chain, and the scan shift simulation expects the pattern of each chain
inverted by the parity of its length. There are 9 chains. Chains 0 to 7 are
clocked by ``clk`` and chain 8 by ``pclk``. No chain crosses a clock domain,
and no lockup latch is needed. The chains are stitched by placement after
synthesis, and no chain ends on the first stage of a synchronizer. The scan
ports sit on the east edge and are held to 4 ns in and out of the 10 ns shift
clock.

Budgets
-------

The period is 1,111 ps. Setup uncertainty takes 33 ps, cells and nets are
derated by 5%, and the macros by 10% because their views are typical only. The
macro clock-to-output is 218 ps, 240 ps with the derate. The derate also
applies to the macros' setup and hold checks, so their input setup and hold
are 55 ps where the library gives 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - SRAM read to hit register
     - 240 ps clock to output, then three levels of 4:1 select and an AND4,
       about 220 ps at SS or 231 ps derated, plus 33 ps of uncertainty and
       the flop setup. This uses about 525 ps of the period. A first unplaced
       mapping of the bank controller gave about 390 ps for the logic
       instead, which still fits but may need SLVT cells once wires are
       added.
   * - Far bank
     - 160 to 185 um of routed wire from the centre queues to a far bank's
       address pins, and from its hit register back to the reorder buffers,
       about 190 ps at SS with three BUFx4 stages. With the 55 ps macro setup
       and 33 ps of uncertainty the forward path has about 800 ps left for
       the queue head, so each direction takes one cycle.
   * - Release check
     - Split over two cycles. The first has the 240 ps table read, then
       forwarding, the written flag and the scope select (6 cells) into a
       register. The second has the 16-bit compare and the completion
       decision. The single-cycle form would have left about 780 ps for all
       of it after the read and the 55 ps macro setup.
   * - Release slot selects
     - The scanner and new-slot selection into the ack-table read address is
       15 cells deep on the unplaced netlist, the deepest path of the release
       side
   * - Reset gating of readies and valids
     - Each ready and valid output is its flop ANDed with the inverse of the
       core reset. The reset register's path to that gate must fit in
       1,111 − 33 − 610 = 468 ps at ``ln_notice_ready`` and in 633 ps at the
       L2 outputs, which a tree for the whole domain does not meet. The
       output gates therefore have a register of their own in
       ``rfa_reset_sync`` (the port enable), loaded at the same edge as the
       reset register and with a small fan-out.
   * - L2 lanes
     - 445 ps of input delay leaves about 560 ps to the first register,
       which sits near the pin
   * - Link notices and acknowledgments
     - 610 ps of input delay leaves about 400 ps, so the tap and
       acknowledgment registers sit at the south and west pins
   * - Fence and tap
     - 500 ps of input and output delay
   * - APB
     - 5 ns of the 10 ns ``pclk`` period
   * - Vt
     - SLVT at most 28% of the cells
   * - Size
     - About 50,000 cells, limit 100,000

Note that ``fn_cmd_ready`` cannot depend on the same cycle's tap or
acknowledgment, because 610 ps in plus 500 ps out exceeds the period. A release
is therefore always accepted before its read slots are known.

Release and sweep bounds
~~~~~~~~~~~~~~~~~~~~~~~~

The acknowledgment input leaves at least one idle cycle in every 16, and the
ack table has at least one free read slot in any 16 cycles. With all 32 slots
held no new release can be outstanding, and the scanner takes each free slot.
A held entry is then checked again within 32 x 16 = 512 cycles. With 31 held
and new releases competing, the scanner gets every second free slot, and
the interval is 31 x 2 x 16 = 992 cycles. Both are within the design bound of

   32 x 2 x 16 = 1,024 cycles.

Acknowledgments add at most 15 per cycle, so carrying the ack count 32,768
past a snapshot takes at least 32,768 / 15 = 2,184 cycles. A held entry is
therefore checked at least twice in that window, and its check cannot miss the
interval in which (*A* − *S*) mod 2\ :sup:`16` < 2\ :sup:`15`. Once passed, the
entry is marked done and no longer depends on the count. The completion bound
of 1,100 cycles in the interface specification is the 992-cycle interval, 3
cycles of pipeline and the wait for the completion register.

The issue reads follow acceptance order, and each needs one free tap cycle, so
the last of 32 waiting releases is read within 32 x 16 = 512 cycles and sees at
most 32 x 15 = 480 late taps. The 9-bit late-tap counter holds up to 511.

The sweep of one epoch clears 128 words per bank. Each bank gives the sweep at
least one cycle in four, so it ends within 128 x 4 = 512 cycles however busy
the bank is. The sweep of both epochs after a core reset runs with the lanes
closed, one word per cycle, and takes 256 cycles.

Verification
------------

The interface specification, a SystemVerilog reference model and two Murphi
models come before the RTL. The self-checking testbench is written from the
interface specification. Its workload run prints ``FIGURE lookup_rate``, the
sustained lookups per cycle on uniform random addresses without inserts, and
its latency run prints ``FIGURE lookup_latency_cycles``, the worst of all 16
banks without contention. The limits hold them to at least 3.6 and at most 8.

Protocol models
~~~~~~~~~~~~~~~

The release and epoch protocol is model-checked with rumur. ``make model``
runs both models with 4 threads and a limit of 300 s each, and fails on an
error or a time-out. It then runs the model cases below. Run model-2 gave the
state counts and times in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 44 14 10 14

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``rfa_messages``
     - 1 context and scope, 1 line, 1 lookup lane with one reorder slot and
       the output register, 2 outstanding writes, 1 insert in flight, 3-bit
       counts
     - 6,940,286
     - 170 s
     - No error, liveness holds
   * - ``rfa_counting``
     - 1 context, 2 scopes, 2 release slots, 6-bit counts, at most 2 writes
       outstanding on the first scope and one tap on the second,
       acknowledgment count 0 or 1, one idle cycle in every 3 on tap and
       acknowledgment
     - 2,171,612
     - 121 s
     - No error

The message model has the release side of one die, the link in both
directions, the filter side of the other die, and that die's software and L2
as the environment, with all messages and internal events in any order. It
checks that a release completes only when all writes tapped before it are
acknowledged, that no L2 copy is stale at the end of a walk by a write whose
release completed before the ACQUIRE was accepted, that WALK_END waits for
all invalidation handshakes, that an unexpected command changes nothing, and
that from any state the block can return to idle without a reset. Once a
sweep has started, the banks finish it whatever the epoch state is. The model
leaves out more than one line, lane or context, lookups outside a walk, a
blocked completion port, false positives of the filter, the APB crossing and
the edges of the reset synchronizers. The two epochs are renamed at each flip
so that the current one is 0. The first version ran past 300 s, and this
renaming is the cut that brought it under the limit.

The counting model steps the release side one clock edge per rule as the RTL
has it, with all inputs chosen freely in each cycle under the integration
rules. It holds both tables with their port register, modify stage,
forwarding and written flags, the command register and ``fn_cmd_ready``, the
release slots with their used, waiting, held and done flags, the acceptance
order with the early lookups of the next issue read and first check, the
late-tap counters, the snapshot write, the scanner, the alternation of free
ack-table cycles, the check over two cycles, the done pick and the completion
register. A field that was never written holds a distinct value, and reading
it is an error. The model checks the following:

* the snapshot is exact;
* no check passes early;
* no field is read before it is written;
* every release finds a free slot;
* issue reads and first checks follow acceptance order;
* no check reads the hold queue before its slot's snapshot is written, or in
  the cycle of that write;
* no release completes twice, or without a check of its own.

It also times one release picked at acceptance. At this size a held release
is taken by the scanner within 7 cycles. Once all of a release's writes are
acknowledged, it enters the completion register within 13 cycles in which
``fn_cpl_ready`` is high. The model leaves out more than one context, releases
on the second scope, acknowledgments of more than 1, ACQUIRE, WALK_END and
error completions, and the core reset. It has 2 slots where the RTL has 32.
The compare result is worked out at the ack-table read and carried through
both check stages, because the values read do not change after that edge.
With two taps on the second scope the model took 3,925,440 states and up to
247 s in trial runs of model-2. The second scope therefore gets one tap,
which leaves out two updates of that scope in flight at once and the
forwarding from one to the next.

Each case below is a copy of a model with one rule removed or changed. It is
kept as a patch in ``tests/cases/``, and ``tests/cases/cases.txt`` names the
error that the case must show. ``make model`` applies each patch to a copy in
the build folder and runs it. A case passes only if the verifier stops on its
error. A case that shows no error fails unless the table lists it as a miss
with its reason, and ``make model`` then prints MISS for it. The results are
those of run model-2, and each case is also carried by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 7 43 26 24

   * - Case
     - Rule removed or changed
     - Result
     - Run
   * - C1
     - Snapshot correction for late taps
     - Snapshot differs from the taps before the release
     - ``+test=release``
   * - C2
     - Whole-word first write (R1)
     - Field read before written
     - ``+test=stale_tables``
   * - C3
     - Forwarding
     - Field read before written
     - ``+test=stale_tables``
   * - C4
     - Slot reserved at acceptance (R5), with ``fn_cmd_ready`` counting only
       held slots
     - Release accepted with no free slot
     - ``+test=hold_full``
   * - C5
     - Done flag
     - Completion bound missed
     - ``+test=release``
   * - C6
     - Alternation of free ack-table slots (R2)
     - No error with 2 slots (listed miss)
     - ``+test=release``
   * - C7
     - Completion priority other than done slots first
     - No error with 2 slots (listed miss)
     - ``+test=hold_full``
   * - H1
     - A slot under check is neither held nor free, with the held flag kept
       until the result
     - Release marked done without a check of its own
     - ``+test=slot_check``
   * - M1
     - Acknowledgments in issue order
     - Early release
     - ``+test=release``
   * - M2
     - Acknowledgment only after the notice handshake
     - Stale line after the walk
     - ``+test=epoch``
   * - M3
     - WALK_END waits for the invalidation handshake (R3)
     - Stale line after the walk
     - ``+test=epoch``
   * - M4
     - DRAIN waits for inserts of the retired epoch
     - Stale line after the walk
     - ``+test=epoch``
   * - M5
     - Seed write sets the all-hit flags (R7)
     - Stale line after the walk
     - ``+test=seed_reset``
   * - M6
     - All-hit flags kept through the sweep after reset
     - Stale line after the walk
     - ``+test=seed_reset``
   * - M7
     - ACQUIRE waits during SWEEP
     - Stale line after the walk
     - ``+test=sweep_hammer``
   * - M8
     - Core reset only with no write outstanding (R4)
     - Early release
     - ``+test=reset_traffic``

M1, M2 and M8 are integration rules that the block cannot see, and their runs
check the block's side of them: the counting, the epoch of a notice accepted in
DRAIN, and counting from the first edge of ``fn_online``.

In H1 the scanner takes a held slot again one cycle after its first check.
The first check passes and frees the slot, and the second marks the next
release in that slot done.

In M7 the epoch flips in SWEEP while the banks go on sweeping, so the sweep
clears the epoch that the walk is about to read.

C5 misses the completion bound. Without the flag, a release that passes while
the completion register is busy goes back to the scanner and waits for
another check. The counter wrap that the flag guards against is not reached
at this size.

C6 and C7 show no error with two slots. A new release takes a free ack-table
cycle only once in a life of at least 9 cycles, and a free cycle comes at
least once in 3, so the scanner is never held off past its bound. A done slot
can be passed over only by the one other release, and only once. The RTL
gives done slots first, in rotation, ahead of any release that passes in the
same cycle.

RTL freeze
----------

The RTL is frozen at commit cbbf644, whose full-size synthesis fixed the outline
given under Area. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and coverage of the RTL's lines and branches runs in
CI with the bench and mutants.
