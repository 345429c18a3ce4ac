Design review
=============

The plan was reviewed before design work by reviewers who took no part in it
and had only the requirements and the plan. Each finding below was worked
through the plan as a concrete case, and the plan was fixed as the table says.
A second set of cases (C1 to C4) came later from a reading of the plan against
the requirements, with nothing run. The bench runs named in the last column
are those of the testbench (``+test=NAME``); runs and scripts that do not
exist yet are marked as open.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Every context of die 5 is live and a further first failure arrives.
       Without a reject it is lost (the broadcast has no ready), or, if it is
       held, it blocks the report link while the pass reports that would free
       a slot wait behind it.
     - serious
     - Partitions take a packet every cycle. A first failure beyond
       CONTEXTS/32 open contexts of its die is returned on ``rpt_reject_*``
       with reason 00. A pass that matches nothing writes the shift history
       only.
     - ``reject``: fills a die, sends one more, checks the reject and that
       other traffic goes on
   * - R2
     - Slot 20 is picked at edge 7 and the pipelined head still names it at
       edge 8, so one command leaves twice; or a hard retry is never released.
     - serious
     - Every pick reserves its die and clears that die's heads in the same
       cycle. A hard retry releases the die after its command is accepted and
       the registered ``die_ready`` was seen low, which the sequencer must
       give within 16 cycles.
     - every run: the bench fails on a second command for one context and
       step, on a command to a reserved die, and on a die not released at the
       end; ``burst`` sends reports to one die in consecutive cycles
   * - R3
     - Soft sequences on dies 3 and 7 of one channel return data A1 B1 A2 B2
       A3 B3, and a merge with one open buffer mixes the maps.
     - serious
     - A per-channel order FIFO of (buffer, die, first, last) is pushed on
       every accepted soft command, and the merge pops one entry per 1024
       beats.
     - ``interleave``: maps compared with the reference model
   * - R4
     - ``ch1_cmd_ready`` is low for 50 cycles while three dies of channel 1
       are picked, and context words in flight are lost.
     - serious
     - A four-entry command queue per channel, whose credits the pick sees as
       a registered term; soft continuations use the same credits.
     - ``backpressure``
   * - R5
     - Both map buffers of channel 0 wait for egress and die 5's oldest
       context is soft, so its ready hard retry waits with die and channel
       idle.
     - serious
     - Two heads per die. The soft head is masked while its channel has no
       free buffer, and the pick takes the buffer in the same cycle.
     - ``workload`` at saturated egress, checking that hard retries flow
   * - R6
     - Reset at beat 300 of a soft sense; the sequencer, which is not reset,
       sends the rest and the merge counts them into the next sequence.
     - serious
     - After reset a channel drops sense beats and takes no soft pick until
       ``chN_sense_idle`` has been seen high.
     - ``reset``: mid-traffic reset with sense data still arriving, then an
       access in the first cycle after reset
   * - R7
     - The first report after reset reads an uninitialized shift-history
       entry.
     - minor
     - A 256-cycle clearing sweep after reset, with ``rpt_ready`` low until it
       ends.
     - ``reset``; ``make check-four-state`` (passes on the RTL and both
       synthesized netlists)
   * - R8
     - The queue SRAMs are single-port, so a non-empty queue cannot push and
       pop in one cycle.
     - minor
     - Full rate through the bypass while the queue is empty, one report every
       two cycles while it holds reports; the latency bound is stated for an
       empty queue.
     - ``reject``: reject bursts that stop the broadcast, with the drain rate
       measured
   * - R9
     - Pass reports for contexts lost at a reset each allocate a context.
     - minor
     - A pass that matches no context writes the shift history only.
     - ``reset``: pass reports for lost contexts after the reset
   * - R10
     - A report for idle die D arrives while six older contexts of its
       partition turn eligible, and D's command leaves at cycle 15.
     - minor
     - The bound is stated for an idle die, an empty queue and no older
       eligible context in the partition.
     - ``latency`` over all 16 channels, far pair included
   * - R11
     - Read from the clock pin, a registered output at 550 ps of insertion
       misses a 445 ps output delay.
     - not a fault as specified
     - Budgets count from the mean register arrival at each level, and the
       integration notes publish the insertion delay.
     - ``make check-flat`` across both levels with the budgets unchanged
       (written; not yet run on routed layouts)
   * - R12
     - The block's height did not add up (482 against 478 um).
     - minor
     - 10 um bands at the north and south edges; the block is about
       380 x 478 um.
     - floorplan check in CI
   * - R13
     - Slot origins lay half an M4 pitch off the routing tracks.
     - minor
     - Partition size and slot origins are multiples of 0.192 um.
     - floorplan check in CI
   * - R14
     - 550 ps of nominal insertion is 577.5 ps with the 5% late derate.
     - minor
     - Clock budgets are stated at SS with the derate (330 + 190 ps and
       75 ps of reserve).
     - ``make check-clock`` at SS with the derate (written; not yet run on
       a built tree at both levels)

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - C1
     - A context that ends in a soft sequence is never freed, since only a
       pass report frees one and the soft decoder has no return path. After
       four soft reads on die 5 every later first failure there is rejected.
     - serious
     - The context is freed on the last merged beat of its soft sequence, and
       its tag travels with the map buffer. Upstream counts the context as
       closed when the map's last beat is transferred on ``egr_*``.
     - ``workload`` and ``interleave``: more soft sequences per die than the
       die has contexts
   * - C2
     - The merge operation was undefined, and XOR, OR and AND give conflicting
       maps that RTL and model could agree on.
     - serious
     - The map bit is defined in the Twill-RDU interface (section Soft maps):
       the first sense writes, middle senses AND, the last XOR, giving 1 where
       the senses disagree for a monotonic cell.
     - ``interleave`` and ``workload``: maps compared bit for bit with the
       reference model
   * - C3
     - With egress saturated, an old soft context never finds its die free at
       the moment a map buffer frees, and younger work takes both in turn.
     - serious
     - A soft head of the top aging class that finds no free buffer holds its
       channel's next free buffer, and its die takes no hard pick until it is
       picked.
     - ``aging``: an aged soft context with hard retries of its die
       arriving behind it
   * - C4
     - A slot clocked 35 ps later than the mean sees channel inputs change
       35 ps before the time the partition was closed for, and the top has no
       room for hold cells at partition pins that abut the core edge.
     - serious
     - Partition channel inputs close hold with a minimum input delay of
       -35 ps. The first routed top showed that this is not enough, so the
       columns now stand 5.184 um from the side edges, and the top buffers
       each channel port and repairs hold in that strip.
     - partition SDC; sign-off of both levels; ``make check-flat`` on the
       routed layouts (hold +7.6 ps at FF, run top-gates)

Findings of the protocol models
-------------------------------

The Murphi models of the protocol (see the protocol models note) were run
before the scheduler and context RTL were written. Each counterexample is a
bench test of that note's table (P1 to P6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - M1
     - After a reset in mid-traffic a hard command goes to a die whose soft
       senses from before the reset are still queued in the sequencer, which
       is not reset.
     - serious
     - A channel takes no pick at all, hard or soft, until it has seen
       ``chN_sense_idle`` high after the reset.
     - P1 (open in the bench); ``reset``
   * - M2
     - Two first failures for one die in consecutive cycles take the same
       slot when the slot is marked only at the context-write stage.
     - serious
     - A first failure marks its slot, with its tag, in the lookup stage, and
       a pass frees its slot there.
     - P2 (open in the bench); ``burst``
   * - M3
     - A failure decoded after a reset for a read whose context was lost has
       no rule for its step.
     - minor
     - It is a first failure, with its step from the shift history, and
       upstream counts every open read as closed at a reset.
     - P4 (open in the bench); ``reset``

Release 1.1 and 1.2
-------------------

The change of release 1.1 (a retry at the end of the table goes soft at
``LAST_STEP``) was worked through the plan and the bench in the same way. It
adds no unit and no port, so the floorplan, clock and power plans are
unchanged. The request to bound the egress order found one fault in the
released design (E1), which release 1.2 fixes. Deriving the bound for every
``egr_ready`` pattern in release 1.2 showed that release 1.1's bound was too
low (E3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1
     - ``egr_ready`` is low on some cycles. Map B of channel 0 finishes while
       map A of the same channel waits in the other buffer, then A drains,
       and map D finishes into A's buffer before channel 0's next turn. D
       leaves ahead of B, and again each time that buffer refills first, so
       B's wait is not bounded.
     - serious
     - Fixed in release 1.2: the partition writes its record of the older
       buffer on every finish, from both buffers' states. Release 1.1 left
       the egress logic as it was and stated the order for a held
       ``egr_ready`` only.
     - ``egress_backpressure``, which fails on release 1.1's sources and
       passes on release 1.2's; ``egress_order`` (held ``egr_ready``)
   * - E3
     - Every channel is saturated and ``egr_ready`` has one-cycle gaps. A
       map of partition 3 waits behind 32 other maps, one more than a bound
       that counts one round of the south arbiter per map ahead.
     - moderate
     - The bound of release 1.1 (24 maps, held ``egr_ready``) left out the
       maps ahead of the map that the partition reads at the finish, the map
       booked while a partition's next first beat is on its way, and the
       middle station's own arbiter. Release 1.2 states 35 maps for
       partitions 0, 1, 4 and 5 and 125 for the partitions behind the
       station, derived from all three arbiters. The arbiters are unchanged.
     - ``egress_backpressure`` at seed 4 (32 maps, partition 3); the bench
       holds every map to the bound of its partition
   * - E2
     - ``LAST_STEP`` is written below a stored shift-history entry or
       ``DEFAULT_STEP``, and a first failure takes that step.
     - minor
     - The first command keeps the stored step, which passed for that die
       and zone. Its failure carries a last step at or after ``LAST_STEP``,
       so the context then goes soft at ``LAST_STEP``.
     - ``retry_table``
