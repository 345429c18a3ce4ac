Twill-RDU plan
==============

Twill-RDU is the read-retry and soft-sense dispatch unit of a 16-channel SSD
controller. When the LDPC hard decoder fails a read, the block keeps a retry
context for it, sends the channel sequencer new sense commands, and merges the
data of soft senses into soft maps for the soft decoder. It runs on one clock,
``clk``, at 900 MHz (1111 ps) in ASAP7, and is closed at SS (0.63 V, 100 C)
with 5% OCV, and for hold also at FF.

The block is eight copies of one hardened partition, ``rdu_part`` (``u_part0``
to ``u_part7``), around a spine of top-level logic in ``twill_rdu``. Part p
serves channels 2p and 2p+1, each with 16 dies. The block holds about 206,000
cells and 50 SRAMs. Ports, packet and command formats, registers, report
outcomes, scheduling rules and the reset seen at the ports are specified in
the Twill-RDU interface, and this plan does not repeat them.

Data flow
---------

Reports and configuration packets enter at the north end of the spine on
``rpt_*``. The spine queues them, decodes the channel of each report and sends
it down the spine as a broadcast with one valid per partition. The broadcast
has no ready. A partition takes a packet in every cycle, so no partition can
hold up another. Reports that the block cannot serve travel back up the spine
and leave on ``rpt_reject_*``.

In the partition, a failure report opens or updates a retry context, and the
scheduler picks at most one ready context a cycle and sends its first command
to the channel. A dispatch is one of two kinds:

- A hard retry is one sense at a voltage-shift step. Its data go to the hard
  decoder on the channel's normal path and never enter the block.
- A soft sequence is three to seven senses of the same page at soft-sense
  offsets. Its data return on ``chN_sense_*`` in command order, 1024 beats of
  32 bits a sense, with no back-pressure.

The merge builds the map of one 4 KB codeword in a map buffer. Finished maps
travel down the spine and leave at the south end on ``egr_*``, 128 bits a
cycle.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - unit
     - function
     - memory
   * - ``part_ingress``
     - Registers the broadcast, holds the partition registers and separates
       configuration writes from reports. Finds the context of a report by die
       and tag, allocates a free slot of the die for a first failure, and
       sends a reject when it finds no free slot or a context that does not
       expect the report. The tag and state of each slot are kept in flops,
       because the lookup must finish in every cycle and the context store
       has one read port.
     - none
   * - ``shift_history``
     - Last successful retry-table index per die and block zone (32 dies x 8
       zones). A first failure reads it and a pass report writes it, both in
       the same pipeline stage, so the accesses follow packet order without a
       bypass. A sweep of 256 cycles clears it after reset.
     - one 256x32
   * - ``ctx_store``
     - One 64-bit word per slot, at slot = die x (CONTEXTS/32) + k, so the die
       is implicit in the slot. The word holds tag, block, page, step,
       hard-retry count, kind, and the ``SENSES`` and ``DELTA`` in force when
       the report was handled (59 bits). It is written when a report is
       handled and read after a pick. At ``CONTEXTS`` = 64 half of it is
       used.
     - one two-port 128x64
   * - ``scheduler``
     - Two heads per die, aging, the one-cycle pick and reserve among 32 dies,
       and the release of each die.
     - flops
   * - ``cmd_formatter``
     - Builds the 64-bit commands from a four-entry queue per channel, whose
       credits the pick sees. Sends the continuation commands of soft
       sequences. Pushes (buffer, die, first, last) into the channel order
       FIFO for each accepted soft command.
     - flops
   * - ``softbit_merge``
     - One per channel. Merges 32 bits a cycle at line rate into 128-bit
       words, with one read and one write per four beats. Pops one order
       entry per 1024 beats. On the last beat of the last sense it closes the
       buffer, releases the die and frees the context.
     - two 256x128
   * - ``part_egress``
     - Drains finished buffers to the spine, 128 bits a cycle, with the
       framing, tag, die and channel of the map.
     - none

Spine units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - unit
     - function
     - memory
   * - ``rdu_ingress``
     - North port register, report queue of 256 entries with a bypass at full
       rate while the queue is empty, channel decode and the valid of each
       partition. The queue macros are single-port, so a queue that holds
       reports can push or pop in one cycle, not both.
     - two 256x64, side by side
   * - ``rdu_config``
     - Spine registers. Flags the reports of a disabled channel for their
       partition, and returns packets of the reserved kind into the reject
       path at the north end.
     - flops
   * - ``rdu_reject``
     - Reject path from the partitions up the spine to ``rpt_reject_*``. The
       middle station registers the rejects of rows 0 and 1, and one merge
       FIFO of 16 entries at the north end takes up to nine rejects a cycle
       (eight partitions and the spine's own). The broadcast stops as soon as
       the FIFO could not absorb every reject still possible from packets in
       flight, which rests on a partition giving its reject within 6 cycles
       of its packet, so that no reject is lost.
     - flops
   * - ``rdu_spine_station``
     - One pipeline stage of the broadcast, the egress chain and the reject
       path. One station sits between rows 1 and 2.
     - flops
   * - ``rdu_egress``
     - Map arbiter over the eight partitions, skid FIFO and south port
       register.
     - flops
   * - ``rdu_reset_sync``
     - Two-stage synchronizer for ``rst_n``.
     - none

Memories and wrappers
~~~~~~~~~~~~~~~~~~~~~

SRAMs, clock gates and the reset synchronizer sit behind wrappers. The macro
sizes below are those of the kit's LEFs.

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit macro
     - size (um)
     - area (um2)
     - per partition
     - spine
     - block
   * - ``rdu_sram_256x128``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.5
     - 4
     - 0
     - 32
   * - ``rdu_sram_256x32``
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 351.1
     - 1
     - 0
     - 8
   * - ``rdu_regfile_128x64``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - 1
     - 0
     - 8
   * - ``rdu_sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 0
     - 2
     - 2
   * - total
     -
     -
     - 6,249.9 per partition, 1,404.5 in the spine
     - 6
     - 2
     - 50

Every macro has its pins on M4 along one long edge (the west edge in R0). ``rdu_clock_gate`` wraps an
ICGx1 whose test enable is ``scan_en``, and ``rdu_reset_sync`` holds the two
synchronizer flops.

Contexts
--------

A partition holds ``CONTEXTS`` slots, ``CONTEXTS/32`` for each of its 32 dies.
The default is 128, and 64 to 128 is accepted after the first synthesis. The
count changes the retry depth per die, not the dispatch rate.

.. list-table:: Context life cycle
   :header-rows: 1
   :widths: 20 40 40

   * - state
     - entered on
     - left on
   * - free
     - reset, a pass report, or the last merged beat of its soft sequence
     - a first failure for its die that finds no live context
   * - ready hard
     - allocation or a failure report, when the kind is hard
     - a hard pick
   * - waiting for the decoder
     - a hard pick
     - a failure report (ready again) or a pass report (free)
   * - ready soft
     - allocation or a failure report, when the kind is soft
     - a soft pick
   * - in a soft sequence
     - a soft pick
     - the last merged beat of its last sense (free)

The step, the hard-retry count, the choice of kind and the outcome of each
report follow the Twill-RDU interface, section Contexts.

The soft decoder has no path back to the block, so no pass report ever closes
a soft sequence. The sequence therefore frees its context on its last merged
beat, and the tag travels with the map buffer to egress. Upstream counts the
context as closed only when the last beat of its map has been transferred on
``egr_*``. Its count of open contexts per die is then never lower than the
partition's, so a first failure that upstream sends is not refused for a slot
that the partition still holds.

Scheduler
---------

The scheduler keeps two heads for each die: its oldest ready hard context and
its oldest ready soft one. The heads are registered and follow a change of
slot state by one cycle. The order of the slots of a die is kept as a small
age matrix, and a slot joins it at the bottom when it turns ready.

In each cycle the scheduler picks at most one die among the 32, by these
rules:

- Only eligible dies and heads take part, as the Twill-RDU interface, section
  Scheduling, defines them.
- The head of the highest aging class wins.
- Among equal classes, the next die after the last pick wins, in round-robin
  order.
- Where both heads of one die are eligible, the one of higher class goes, and
  on equal classes the older one.

Pick and reserve take one cycle. In the cycle of the pick the scheduler
reserves the die, clears both heads of that die, takes a command credit, and
for a soft head takes a map buffer. The heads are pipelined, so a head that
still named the picked slot in the next cycle would send its command twice.
Clearing them in the pick cycle avoids that, and it is the reason the pick
cannot be split over two stages.

A ready context starts in class 0. A free-running counter ticks once every
2^(AGING_SHIFT+4) cycles (256 cycles at the reset value), and each tick raises
each ready context by one class, up to class 3. The first rise of a context
therefore comes 1 to 2^(AGING_SHIFT+4) cycles after it turns ready.

Aged soft contexts
~~~~~~~~~~~~~~~~~~

This rule is given in the Twill-RDU interface, section Scheduling. While
egress is saturated, an old soft context would otherwise lose each buffer
that frees to whichever die happens to be eligible in that cycle. A soft head
of class 3 that finds no free map buffer therefore places a hold on its
channel. The next buffer that frees is kept for that die, and the die takes
no hard pick until the head is picked. No other die of the channel takes a
soft pick while the held die can take the buffer, that is while its
registered ``die_ready`` is high or the block reserves it. A die that is busy
with other work, such as a program or an erase, can keep ``die_ready`` low
for hundreds of thousands of cycles, so while the held die is in that state
the other dies' soft heads take free buffers as usual and the hold waits for
the next one. Hard picks of the other dies of the channel go on. A channel
has one hold at a time. Where several aged soft heads of one channel wait,
the hold goes to the first of them in round-robin order and passes to the
next after its pick.

Release
~~~~~~~

The release rules are those of the Twill-RDU interface, section Scheduling.
A hard retry waits for ``die_ready`` to fall after its command is accepted,
because the level seen in the first cycles after acceptance does not yet
reflect the new command. The release of a soft sequence comes from
``softbit_merge`` on its last merged beat.

Commands and credits
~~~~~~~~~~~~~~~~~~~~

Each channel has a four-entry command queue in ``cmd_formatter``. The pick
sees its credits as a registered term and counts its own pick in the same
cycle. A credit is taken at the pick and returns, as seen by the pick, a few
cycles after the command leaves the queue. That loop must stay within four
cycles, or one channel can no longer take a pick in every cycle while its
``cmd_ready`` is high.

The formatter keeps the context word of each active soft sequence and sends
its commands after the first, with sense indices and offsets, ahead of new
picks on the channel.

Soft maps
---------

A map buffer holds one codeword of 32,768 bits as 256 words of 128 bits. Beat j
of a sense goes to word j/4, lane j mod 4. The merge collects four beats, reads
the word, combines it, and writes it back. The first sense writes without
reading. One read and one write per four beats leave the single-port macro
half idle, and the other buffer of the channel, a separate macro, can be
drained by egress at the same time.

The map bit follows the Twill-RDU interface, section Soft maps. The first
sense writes the sensed bit, middle senses AND into it, and the last XORs into
it. For a cell read at rising voltages the senses read 0..01..1, and the bit
is then 1 when the senses disagree and 0 when they all agree. Patterns that
are not monotonic are passed to the soft decoder as the table there gives
them.

The commands of a soft sequence are contiguous on its channel (Twill-RDU
interface, section Scheduling), and sense data return in command order, so
the data of two sequences never interleave. The order FIFO gives the buffer
of each sense. An entry is pushed for each accepted soft command and gives
the buffer, the die, and whether the sense is the first or last of its
sequence. The merge pops one entry per 1024 beats.
At most two sequences of a channel hold a buffer, each of at most seven
senses, so at most 14 entries are outstanding and the FIFO has 16.

``part_egress`` alternates between the two channels of the partition and
``rdu_egress`` takes partitions in round-robin order, one whole map at a time.
A finished map waits behind at most 35 others (125 in partitions 2, 3, 6 and
7), as the Twill-RDU interface, section Soft maps, derives. With
``egr_ready`` high that is 9,216 or 32,256 cycles.

Configuration
-------------

Configuration writes travel on the report link in order with the reports.
``rdu_config`` takes spine writes (address bit 119 set) at the decode stage,
where ``CHANNEL_ENABLE`` flags the reports behind them. Partition
writes go to all eight partitions with every partition valid set, and
``part_ingress`` applies them at its lookup stage. Each register therefore
changes at the point where it is used, between the write and the next packet.

A context keeps the kind, step, ``SENSES`` and ``DELTA`` that were decided
when its report was handled, so a later write does not change a context that
is already ready or in a soft sequence. A change of ``AGING_SHIFT`` applies
from the write: the aging counter runs on, so the first tick after the write
comes 1 to 2^(AGING_SHIFT+4) cycles after it, at the new value.

Reset
-----

The kit's scan flops have no asynchronous reset. ``rdu_reset_sync`` is
therefore two plain flops, and the assertion of ``rst_n`` also passes them. The
block enters reset only on edges of a running ``clk``, and ``rst_n`` must be
held low for at least 8 cycles to cover the synchronizer and the spine's reset
pipeline.

The synchronized reset is pipelined with one register per station, as the
broadcast is, and each level uses it as a synchronous reset. The partitions
may leave reset a cycle or two apart. That is harmless, because each
partition then runs its 256-cycle shift-history sweep and raises
``init_done``, and ``rdu_ingress`` raises ``rpt_ready`` only after the last
``init_done``.

A reset clears every context, reservation, command queue, order FIFO and map
buffer state, and returns the registers to their reset values. The channel
sequencers are not reset with the block. A channel therefore drops its sense
beats, and takes no soft pick, until it has seen ``chN_sense_idle`` high.

Latency and throughput
----------------------

The specification bounds the latency from a report accepted at the north port
to its command at the channel pin at 14 cycles, under the condition stated in
the Twill-RDU interface, section Timing at the ports. The condition is needed
because each older eligible context of the partition takes a pick first. The
pipeline is planned for the far pair (parts 0 and 4), and the nearer rows need
no more stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 0
     - north port register
   * - 1
     - queue bypass register, partition decode
   * - 2
     - middle spine station
   * - 3
     - partition input register
   * - 4
     - slot allocate, shift-history read
   * - 5
     - first step computed, context written, ready set
   * - 6
     - die head updated
   * - 7
     - pick and reserve
   * - 8
     - context store read
   * - 9
     - command register drives the channel pin

As built, the ready bit is set at edge 4, the head at 5, the pick at 6 and the
context read at 7, so the command is at the pin at edge 8, and the bench
measures 8 cycles on all 16 channels. The six cycles that remain are held for
stages that timing closure may add.

Each partition takes one packet and makes one pick a cycle. A burst of 32
ready contexts on 32 free dies leaves in 32 consecutive cycles.

Egress bounds the block. Sixteen channels deliver 512 bits of sense data a
cycle, and a map of S senses needs S x 32,768 bits, so the block can finish a
map every 64 x S cycles. Egress sends a map in 256 cycles.

.. list-table::
   :header-rows: 1

   * - senses S
     - sense data per map (bits)
     - maps finished, cycles per map
     - egress, cycles per map
   * - 3
     - 98,304
     - 192
     - 256
   * - 4
     - 131,072
     - 256
     - 256
   * - 7
     - 229,376
     - 448
     - 256

With three senses and every channel sensing soft, egress saturates. The
scheduler then holds soft sequences while both buffers of a channel are busy,
and the channel time goes to hard retries.

Floorplan
---------

The sizes below are a first estimate. They are derived again from the first
synthesis, and ``CONTEXTS`` is settled then as well.

.. list-table:: Partition estimate
   :header-rows: 1

   * - item
     - figure
   * - cells
     - 24,000
   * - cell area with scan flops
     - about 3,400 um2
   * - SRAM area (4 x 1,404.5 + 351.1 + 280.9)
     - 6,250 um2
   * - utilization, cells and macros over the core
     - 53%
   * - core area
     - about 18,200 um2
   * - outline
     - 170 x 107 um

The block is then 2 x 170 + 40 = 380 um wide and 4 x 107 + 3 x 10 + 2 x 10 =
478 um tall (aspect 1.26), with a 40 um spine, 10 um channels between rows
and 10 um bands at the north and south edges.

Partition size and slot origins are multiples of 0.192 um, the common multiple
of the M4 and M5 pitch (0.048 um) and the M6 and M7 pitch (0.064 um). Pins on
M4 and M6 then sit on track in every slot, mirrored or not, and so do M5 and
M7 pins in x. On that grid the estimate becomes:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - partition
     - 169.920 x 107.136 (utilization 53.0%)
   * - spine width
     - 39.936
   * - channels and bands
     - 9.984
   * - block core
     - 379.776 x 478.464
   * - slot origins, x
     - 0 (west column), 209.856 (east column, MY)
   * - slot origins, y
     - 9.984, 127.104, 244.224, 361.344 (rows 0 to 3)

The first synthesis gave 21,074 cells (3,311 um2) per partition and 12,821 in
the spine. With the scan flops (0.073 um2 more each) and the taps, the
partition starts placement with 10,146 um2 of cells, taps and SRAM, and 53%
of that calls for a larger outline than the estimate (run record "Partition
outline from the first synthesis"). The block width must also be a multiple
of 1.728 um (32 placement sites), or the mirrored east column runs past the
last site, which sets the spine at 40.128 um.

.. list-table:: As built after the first synthesis
   :header-rows: 1

   * - item
     - size (um)
   * - partition
     - 174.336 x 110.016 (utilization 53.2% at start, 54.1% placed)
   * - spine width
     - 40.128
   * - channels and bands
     - 9.984
   * - block
     - 399.168 x 489.984 (aspect 1.227)
   * - edge strips
     - 5.184 between each side edge and its column
   * - slot origins, x
     - 5.184 (west column), 219.648 (east column, MY)
   * - slot origins, y
     - 9.984, 129.984, 249.984, 369.984 (rows 0 to 3)

The partitions stand inside the top's core, and the top grid keeps its rails
out of their outlines and halos, so only their M6 straps meet it.

The spine needs about 14,000 cells (about 2,000 um2) and 1,404.5 um2 of SRAM
in a strip of about 19,100 um2, or 18%. Its width is set by its wires, not by
its cells.

Block
~~~~~

::

                     north: rpt_*, scan of rows 2 and 3, top chains 4 to 7
          +-------------+--------+-------------+
          |   u_part3   | queue  |  u_part7 MY |
          +-------------+        +-------------+
          |   u_part2   |        |  u_part6 MY |
          +-------------+ middle +-------------+
          |   u_part1   | station|  u_part5 MY |
          +-------------+        +-------------+
          |   u_part0   | egress |  u_part4 MY |
          +-------------+--------+-------------+
     clk  south: egr_*, scan of rows 0 and 1, top chains 0 to 3

- Parts 0 to 3 form the west column from the south. Parts 4 to 7 form the east
  column, mirrored about the vertical axis (MY), so that both columns keep
  channel order from the south.
- Each column stands 5.184 um from its side edge. The strip holds a row of
  port buffers and the top's hold cells for the channel ports, which face
  their partition pins straight across it. Channel 0 is southmost on the west
  edge, beside the clock pin at the southwest corner.
- The spine carries the 128-bit broadcast, the 128-bit egress chain, the
  reject path, the clock trunk and the scan wires. The queue SRAMs are stacked
  at the north end, the middle station sits between rows 1 and 2, and the
  egress arbiter and FIFO sit at the south end.
- The top routes to M7. Its ports use M4 and M6 on the west and east edges and
  M5 and M7 on the north and south edges.

Partition
~~~~~~~~~

The description is for the west orientation, with the channel side on the
west and the spine side on the east.

- The channel side holds the input registers, the command formatter, the
  scheduler, the context store and the shift history. The two small SRAMs
  stand one against the north edge and one against the south edge, with their
  pins toward the scheduler.
- The four map SRAMs stand on the spine side as two facing pairs, one pair per
  channel, with that channel's merge logic between them. A map SRAM is 84 um
  tall in a partition of 110 um, so the pairs cannot stack: they stand side by
  side, the even channel's pair against the south edge and the odd channel's
  pair against the north edge, offset so that their pins face the merge gap.
- A 10 um band along the spine edge holds the port registers. Reports cross
  the map SRAMs to ``part_ingress`` on M5 and M6.
- The partition routes to M6. Its pins are on M4 and M6 on the west and east
  edges.

Clocking
--------

The clock enters at the southwest corner and runs along the south band to the
spine, up the spine to the block centre, and from there as a balanced tree to
the eight partition clock pins. The trunk and its branches run on M4 to M7
at default width and spacing, since the flow sets no non-default rule. The
tree builder gives its own rule, double width and spacing, to the clock
port's net and to the root net of each tree that it builds. The pins sit at mid-height of each spine-side edge, at one height in
every slot. The spine registers and the queue SRAMs tap the same tree, with
delay that matches them to the mean register arrival of the partitions.
Both levels build and balance their trees with LVT buffers and then swap
every buffer and clock gate of the tree for its SLVT twin of the same size.
SLVT is used nowhere else.

.. list-table:: Clock budgets, at SS with the 5% late derate
   :header-rows: 1

   * - item
     - budget
   * - insertion, top pin to partition clock pin
     - 330 ps
   * - insertion, partition clock pin to its flops and SRAMs
     - 190 ps
   * - insertion reserve
     - 75 ps
   * - insertion, total (the specification's cap)
     - 595 ps
   * - skew inside a partition
     - 45 ps
   * - partition clock pins, slot to slot
     - 20 ps
   * - spine registers against the partitions' mean
     - 25 ps
   * - skew across the hierarchy, worst stacking
     - 90 ps (cap 100 ps)

The budgets are stated with the derate because 550 ps of nominal insertion
would already be 577.5 ps at SS. The skew adds up as 45 ps inside a slot, 20
ps between slots and 25 ps from the spine to the partitions' mean. That is 90
ps if every term falls the same way, which leaves 10 ps of the 100 ps cap.

The longest top path is about 620 um: 190 um along the south band, 234 um up
the spine to the centre, 117 um to the branch between rows 2 and 3, 59 um to
the row and 20 um across to the partition pin. Every pin is balanced to that
path. Inside a partition the farthest register is about 224 um from the pin,
at a corner of the channel side.

Port budgets at both levels count from the mean register arrival at that
level, as sign-off times them. The chip tree must clock the neighbours of the
block at that arrival, and the integration notes publish the insertion delay
for that reason.

Slot arrival at the channel ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean register arrival of one slot can lie up to 35 ps from the top's
reference, which is 25 ps from the spine to the partitions' mean plus about
10 ps from that mean to one slot. The channel inputs are timed at the block
ports from the top's reference. In a slot clocked 35 ps late they change
35 ps before the edge that the partition was closed for, so the partition
closes hold on its channel inputs with a minimum input delay of -35 ps.

The partition also keeps its own port buffers. The top adds a port buffer in
the edge strip on every channel net and repairs the remaining hold there, at
each slot's own arrival.

Port budgets
------------

The port budgets of both levels are derived in the port budget note.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on the M6 straps. M5 straps run across the M4 supply pins of each SRAM.
The top has an M8 and M9 mesh, with via stacks through M7 onto the M6 straps
of every partition. The M7 stack positions are set from the slot edges and
mirrored about the spine axis, so that every slot, mirrored or not, receives
the same stack pattern. We assume that the chip feeds the M9 straps at bump
sites on a 100 um pitch. Each edge strip lies under one VSS strap of M9 in
both columns, so its VDD comes from the M9 strap over the partition's outer
edge, through M6 straps that cross the strip. The partition grid's halo is
narrow on that side for this reason.

The drops of the two levels add, so the specification's 3% static drop is
split in two:

.. list-table::
   :header-rows: 1

   * - level
     - fed at
     - share
     - at 0.7 V (typical)
   * - partition
     - the top's via stacks on its M6 straps
     - 1.5%
     - 10.5 mV
   * - top
     - the bumps on M9
     - 1.5%
     - 10.5 mV

.. list-table:: SRAM power assumed for the drop
   :header-rows: 1

   * - macro
     - each
     - per partition
     - spine
   * - 256x128
     - 1.5 mW
     - 6.0 mW
     -
   * - 256x64
     - 0.8 mW
     -
     - 1.6 mW
   * - 128x64 and 256x32
     - 0.6 mW
     - 1.2 mW
     -
   * - total
     -
     - 7.2 mW
     - 1.6 mW

At the top each partition counts at its power budget of 14.2 mW: 7.2 mW
for its six SRAMs at the figures above and 7.0 mW of logic, the partition's
goal at TT on the sustained workload. Where the sign-off command analyses an
SRAM model directly (the six SRAMs in the partition's own run, the two
report queue SRAMs at the top), it counts the model's Liberty power plus
the figure above: a report queue SRAM draws 3.35 mW at the top against
0.8 mW, and a partition 30.7 mW in its own run against 14.2 mW. Those
drops therefore err on the safe side.

Three features of the grid come from the drop analyses:

- Every row end that stands more than 1 um from a core strap pair, beside
  an SRAM halo or at a side edge, gets an M5 strap pair just inside it, so
  that its M1 rail is fed from both ends like the rest of the core. This
  holds at both levels.
- At the top the grid east of the spine is the mirror of the grid west of
  it. The grid tool extends straps only eastwards, which cost the east
  edge strip 18 of its 84 VDD M6 straps until the east half was mirrored.
- The spine's M8 straps run on over the next M9 strap of their net at both
  ends, so the spine meets the bump straps beside it directly and not only
  through the north band.

The SRAMs draw 59.2 mW over the block. Most of the partition's macro current
(6.0 of 7.2 mW) is in the map SRAMs on the spine side, so the M5 straps over
them carry the largest share. Cell power is taken from the sustained workload
after the first synthesis.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``scan_en``
   * - ``func``
     - 1111 ps
     - 0
   * - ``shift``
     - 10 ns (100 MHz)
     - an input at the test clock: 6 ns into a partition, 5 ns at the block

Scan flops are SDFH, whose output is QN, so each chain inverts at every flop.
No flop has an asynchronous reset. The clock gates take ``scan_en`` as their
test enable, so every flop is clocked in shift.

Each partition has 16 chains and the top has 8, about 375 flops each. They are
stitched by location after the first global placement, so that placement
sees them, and restitched once the clock tree stands: each chain runs
through the flops of one clock leaf before it moves to the next, and its
ends are the flops nearest its ports. Fewer links then join two leaves, and
each such link carries the skew between two leaves into a hold check (291
links of 6,393 in the partition and 193 of 5,214 at the top, against 3,543
and 3,250 when stitched by location alone). No chain crosses a
level, so no lockup latch is needed. The partition chains have their scan
ports on the spine side and are brought to block ports of their own at the
spine ends, which makes 136 chains at the block. We number them 0 to 7 for the
top chains and 8 + 16p + c for chain c of part p. The chains of rows 2 and 3
and top chains 4 to 7 leave on the north edge, the rest on the south edge.

Spare cells
-----------

Both levels carry spare gates, so that a fix after the base
layers are fixed can be made in metal alone. A spare set holds what the fixes
of release 1.1 used and what a metal fix most often needs:

.. list-table::
   :header-rows: 1

   * - cell
     - count a set
   * - ``INVx2``, ``BUFx2``
     - 2 each
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AO21x1``, ``AO32x1``, ``XOR2x1``
     - 1 each
   * - ``SDFHx1`` (scan flop)
     - 1
   * - ``TIELOx1``
     - 1, holding every spare input of the set low

All are RVT, like most of the logic. Outputs are left open, the cells are
``dont_touch``, and the spare flop's clock pin is tied like its other inputs,
so it stays out of the clock tree and the scan chains.

The spacing follows from timing. A spare 20 um from the logic it joins adds at
most about 40 um of M2 and M3 to the patched path, about 7 fF or 20 ps at SS,
which fits inside the partition's worst slack of about 33 ps in the flow's own
reading. The control units sit on the tightest paths (ingress to scheduler),
so their registers get a set within half that distance:

.. list-table::
   :header-rows: 1

   * - level
     - every logic cell
     - every control register
     - control units
   * - partition
     - 20 um
     - 10 um
     - scheduler, ingress (contexts and retries), egress
   * - spine
     - 30 um
     - 10 um
     - both map arbiters, the handshake registers of egress, station and
       ingress

The spine's worst path has about 50 ps left and its long nets run on M4 to
M7, so 30 um serves there. Its logic lies in the 40 um spine and the 5 um edge
strips, where a set reaches only along the strip, so the wider distance saves
about half the sets.

The sets are chosen by a greedy cover in the global-route stage, after its
last repair, control registers first, and placed in free sites with every
other cell held, before the incremental route ends. The cover is
built 1.5 um inside each distance, since legalisation spreads a set's 5 um of
cells and moves its centre. The partition's control registers include the
2,560 tag-slot registers of the ingress, which is why most of its sets come
from the control pass. The cost, with leakage taken from the slow corner's
Liberty (about 14 times the typical corner's):

.. list-table::
   :header-rows: 1

   * - level
     - sets
     - cells
     - area
     - leakage at SS
   * - partition
     - 68
     - 884
     - 95.2 um2
     - 1.45 uW
   * - spine
     - 51
     - 663
     - 71.4 um2
     - 1.09 uW

Against the partition's 4,347 um2 of cells that is 2.2% of the area (run part-1.4). Taken at
the typical corner of the sign-off power figure, where the partition leaks
0.81 mW, the spares leak about a fourteenth of their SS figure, near 0.1 uW,
well below 0.1% of it. ``make check-spares`` lists every spare by
set, type and place (``spares.csv`` beside each level's final layout) and
checks both distances on the final DEF.

Not in this version
-------------------

- No result comes back from the soft decoder. A soft sequence ends its
  context, and what follows a failed soft decode is decided upstream.
- A die reserved by a hard retry waits for ``die_ready`` to fall, with no
  time-out.
- Registers can only be written. There is no read-back and there are no
  status counters.
- The memories have no parity, ECC or BIST. Scan covers the logic only.
- ``CONTEXTS`` is fixed when the block is built, the same in all eight
  partitions.
- There is no power gating, clock division or second clock.
- Maps leave in arbiter order, with no priority between channels.

Risks
-----

- The pick and reserve among 32 dies must close in one cycle at SS. Its
  inputs are registered, and we time the scheduler on its own after the first
  synthesis, before the partition floorplan is fixed.
- The clock's path of about 620 um from the southwest pin must fit inside
  330 ps and the 595 ps cap. The 75 ps reserve is the only margin.
- One partition netlist must meet one set of port budgets in eight slots,
  each with its own clock arrival, and in the mirrored column. Flat timing
  across both levels checks all eight slots.
- About 320 long wires (broadcast, egress chain and reject path) cross the
  middle of the spine, against about 830 M5 and 620 M7 tracks in 40 um. The
  stations, the scan wires and the turns to the partition pins use the same
  layers, and congestion is checked after the first top placement.
- The kit's SRAM models are typical-only abstracts, so every timing figure
  through an SRAM pin at SS or FF is an estimate.
