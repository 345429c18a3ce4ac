Design review
=============

The plan was reviewed before design work by reviewers who took no part in it
and had only the requirements and the plan. Each finding below was worked
through the plan as a concrete case, and the plan was fixed as the table says.
A second set of cases (C1 to C4) came later from a reading of the plan against
the requirements, with nothing run. The bench runs named in the last column
are those of the testbench (``+test=NAME``), each with the phase that
covers the finding, named as the testbench names it. Checks and scripts are
named by their make target. Where nothing covers a finding yet, the column
says so.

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
     - Run ``reject``, phase "a full die rejects one more first failure while
       other traffic goes on". The model expects the reject with reason 00,
       and the run fails if fewer than 10 hard commands leave in the 300
       cycles after it. Phase "fill" at the end of the run rejects one first
       failure more on every die.
   * - R2
     - Slot 20 is picked at edge 7 and the pipelined head still names it at
       edge 8, so one command leaves twice; or a hard retry is never released.
     - serious
     - Every pick reserves its die and clears that die's heads in the same
       cycle. A hard retry releases the die after its command is accepted and
       the registered ``die_ready`` was seen low, which the sequencer must
       give within 16 cycles.
     - Every run. The command monitor fails on a second command for one
       context and step and on a command to a reserved die, and phase "probe"
       ("fill" in run ``reject``) fails on a die that is never released. Run
       ``burst`` sends reports to one die in consecutive cycles in phase "fill
       die 7 of channel 4 in consecutive cycles, plus one too many" and the
       step after it. Its phases "pick round 0" to "pick round 63" let
       ``die_ready`` fall 16 cycles after a hard command.
   * - R3
     - Soft sequences on dies 3 and 7 of one channel return data A1 B1 A2 B2
       A3 B3, and a merge with one open buffer mixes the maps.
     - serious
     - A per-channel order FIFO of (buffer, die, first, last) is pushed on
       every accepted soft command, and the merge pops one entry per 1024
       beats.
     - Run ``interleave``, its opening phase (section INTERLEAVED SOFT
       SEQUENCES), in which two soft sequences on every channel fill both map
       buffers while egress is held. The egress sink compares every map beat
       with the model. The design sends the sense commands of one sequence
       back to back and the bench returns the data in command order, so no run
       has the senses of two sequences arrive interleaved (A1 B1 A2 B2).
   * - R4
     - ``ch1_cmd_ready`` is low for 50 cycles while three dies of channel 1
       are picked, and context words in flight are lost.
     - serious
     - A four-entry command queue per channel, whose credits the pick sees as
       a registered term; soft continuations use the same credits.
     - Run ``backpressure``, phase "eight hard contexts become ready on one
       channel while its cmd_ready is low", which fails unless a command waits
       on channel 9 and all eight leave once ``ch9_cmd_ready`` rises. The rest
       of the run stalls ``cmd_ready`` at random on every channel, with soft
       sequences on half of them, and fails below 100 hard commands in 3000
       cycles.
   * - R5
     - Both map buffers of channel 0 wait for egress and die 5's oldest
       context is soft, so its ready hard retry waits with die and channel
       idle.
     - serious
     - Two heads per die. The soft head is masked while its channel has no
       free buffer, and the pick takes the buffer in the same cycle.
     - Run ``workload``, its window after "warm up until a backlog of finished
       maps waits for egress", which fails if fewer than 32 hard commands
       leave while the backlog keeps egress busy. That count is over all dies.
       The case itself, a hard context behind an older soft context of its die
       with both buffers taken, is set up in run ``aging``, phase "aged hold",
       which fails when no trial lets the hard pick of die 3 out.
   * - R6
     - Reset at beat 300 of a soft sense; the sequencer, which is not reset,
       sends the rest and the merge counts them into the next sequence.
     - serious
     - After reset a channel drops sense beats and takes no soft pick until
       ``chN_sense_idle`` has been seen high.
     - Run ``reset`` (section RESET IN MID-TRAFFIC). It fails if fewer than 8
       channels owe sense data before the reset, if none still does after it,
       or if the waiting report is not taken in the first cycle of
       ``rpt_ready``. The maps of the soft sequences sent after the reset are
       compared with the model. Run ``burst``, phase "reset after an accepted
       soft command", delivers a whole sense after the reset.
   * - R7
     - The first report after reset reads an uninitialized shift-history
       entry.
     - minor
     - A 256-cycle clearing sweep after reset, with ``rpt_ready`` low until it
       ends.
     - Run ``reset``, phase "a first failure behind each lost read starts from
       the shift history". Every command is compared with the model, which
       starts every die and zone at ``DEFAULT_STEP`` after a reset.
       ``make check-four-state``, which ``make signoff`` runs on release 1.2's
       RTL and routed netlists (PASS), checks that the control outputs are
       known after reset and that ``rpt_ready`` rises, but not the step that a
       command carries.
   * - R8
     - The queue SRAMs are single-port, so a non-empty queue cannot push and
       pop in one cycle.
     - minor
     - Full rate through the bypass while the queue is empty, one report every
       two cycles while it holds reports; the latency bound is stated for an
       empty queue.
     - Run ``reject``, phases "fill die 13 on one channel of every partition,
       then a long burst of reports" and "the queue fills, after which
       ``rpt_*`` takes reports only as fast as the queue drains". The run
       fails if the queue never fills. The drain rate is measured
       (``report_queue_drain_cycles_per_report``) but not held to a limit.
   * - R9
     - Pass reports for contexts lost at a reset each allocate a context.
     - minor
     - A pass that matches no context writes the shift history only.
     - Run ``reset`` (section RESET IN MID-TRAFFIC). Every other read lost
       with a hard command out is answered with a pass after the reset
       (section BLOCK RESET), which the model takes as history only. A context
       allocated by such a pass shows as a command for no live context or as a
       reject in phase "probe".
   * - R10
     - A report for idle die D arrives while six older contexts of its
       partition turn eligible, and D's command leaves at cycle 15.
     - minor
     - The bound is stated for an idle die, an empty queue and no older
       eligible context in the partition.
     - Run ``latency`` (section IDLE DISPATCH LATENCY) sends one report at a
       time to die 2 and then die 13 of every channel, the far partitions
       included, each once the block has settled, and fails above 14 cycles.
   * - R11
     - Read from the clock pin, a registered output at 550 ps of insertion
       misses a 445 ps output delay.
     - not a fault as specified
     - Budgets count from the mean register arrival at each level, and the
       integration notes publish the insertion delay.
     - ``make check-flat`` across both levels, which ``make signoff`` runs on
       release 1.2's routed layouts (PASS, setup +33.2 ps, hold +13.6 ps).
       ``make handoff-budget-diff`` shows the partition's budgets unchanged
       from release 1.0.
   * - R12
     - The block's height did not add up (482 against 478 um).
     - minor
     - Bands at the north and south edges (about 10 um; 9.984 um as built, a
       multiple of the row and track grids), and the block is 399.168 x
       489.984 um as built, against the plan's first estimate of 380 x 478 um.
     - Nothing checks it. The top's flow settings compute the height from the
       slots, channels and bands, and the floorplan check in CI
       (``make check-floorplan-rdu_part``) covers the partition only.
   * - R13
     - Slot origins lay half an M4 pitch off the routing tracks.
     - minor
     - Partition size and slot origins are multiples of 0.192 um.
     - Nothing checks the multiples. The flow settings of both levels set the
       sizes and origins to them, and the top's floorplan stage stops when the
       partition abstract differs from its slot. The floorplan check in CI
       covers the partition's macros, pins and scan chains, not its tracks.
   * - R14
     - 550 ps of nominal insertion is 577.5 ps with the 5% late derate.
     - minor
     - Clock budgets are stated at SS with the derate (330 + 190 ps and
       75 ps of reserve).
     - ``make check-clock`` at SS with the derate, which ``make signoff`` runs
       on release 1.2's routed layouts of both levels (PASS, insertion 490.5
       ps, trees 306.0 and 174.1 ps).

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
     - Runs ``workload`` and ``interleave``, like every run but ``reject``,
       end in phase "probe", in which every die takes CONTEXTS/32 new hard
       contexts, so a context left open by a soft sequence shows as an
       unexpected reject. No run is built to send one die more soft sequences
       than it has contexts.
   * - C2
     - The merge operation was undefined, and XOR, OR and AND give conflicting
       maps that RTL and model could agree on.
     - serious
     - The map bit is defined in the Twill-RDU interface (section Soft maps):
       the first sense writes, middle senses AND, the last XOR, giving 1 where
       the senses disagree for a monotonic cell.
     - Runs ``interleave`` and ``workload``. The egress sink compares every
       beat of every map, in every run, with the model's merge.
   * - C3
     - With egress saturated, an old soft context never finds its die free at
       the moment a map buffer frees, and younger work takes both in turn.
     - serious
     - A soft head of the top aging class that finds no free buffer holds its
       channel's next free buffer, and its die takes no hard pick until it is
       picked.
     - Run ``aging``, phase "aged soft context", with hard retries of the aged
       die arriving behind it. It fails on a hard pick of that die or a soft
       command of another die while the aged context waits. Phase "aged hold"
       covers a hard pick of the die in the cycle in which the hold forms.
   * - C4
     - A slot clocked 35 ps later than the mean sees channel inputs change
       35 ps before the time the partition was closed for, and the top has no
       room for hold cells at partition pins that abut the core edge.
     - serious
     - Partition channel inputs close hold with a minimum input delay of
       -35 ps. The first routed top showed that this is not enough, so the
       columns now stand 5.184 um from the side edges, and the top buffers
       each channel port and repairs hold in that strip.
     - The partition's constraints and sign-off configurations set the -35 ps
       minimum delays, and the sign-off runs of both levels time hold with
       them. ``make check-flat``, run by ``make signoff`` on release 1.2's
       routed layouts, gives +13.6 ps of flat hold at FF (+7.6 ps in run
       top-gates).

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
     - P1 is run ``burst``, phase "reset after an accepted soft command",
       which fails if the hard command for die 0 leaves before
       ``ch0_sense_idle`` has been high. In every run, ``reset`` included, the
       model fails a first command on a channel that has not seen
       ``chN_sense_idle`` high since the reset.
   * - M2
     - Two first failures for one die in consecutive cycles take the same
       slot when the slot is marked only at the context-write stage.
     - serious
     - A first failure marks its slot, with its tag, in the lookup stage, and
       a pass frees its slot there.
     - P2 is run ``interleave``, whose opening phase sends a hard and a soft
       first failure for one die of channel 6 in consecutive cycles. Run
       ``burst`` sends first failures for one die in consecutive cycles in
       phase "fill die 7 of channel 4 in consecutive cycles, plus one too
       many" and in phases "pick round 0" to "pick round 63". In the step
       after the fill, a pass is followed by a first failure in the next
       cycle.
   * - M3
     - A failure decoded after a reset for a read whose context was lost has
       no rule for its step.
     - minor
     - It is a first failure, with its step from the shift history, and
       upstream counts every open read as closed at a reset.
     - P4 is run ``reset`` (section RESET IN MID-TRAFFIC). After the sweep,
       every second read lost with a hard command out comes back from the
       decoder as a failure (section BLOCK RESET), and the model expects a new
       context at the shift-history step.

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
     - Run ``egress_backpressure``, phases "egr_ready random 25%" to
       "egr_ready high with one-cycle gaps", which check the channel order and
       bound of every map. ``make check-fault-1.1`` shows the run failing on
       release 1.1's RTL (under "egr_ready random 50%"). Run ``egress_order``,
       phase "saturated egress", checks the order with ``egr_ready`` held
       high.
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
     - Run ``egress_backpressure`` at seed 4, phase "egr_ready high with
       one-cycle gaps" (32 maps ahead, partition 3). Every phase of this run
       and of ``egress_order`` holds each map to the bound of its partition.
   * - E2
     - ``LAST_STEP`` is written below a stored shift-history entry or
       ``DEFAULT_STEP``, and a first failure takes that step.
     - minor
     - The first command keeps the stored step, which passed for that die
       and zone. Its failure carries a last step at or after ``LAST_STEP``,
       so the context then goes soft at ``LAST_STEP``.
     - Run ``retry_table``, phase "retry table", which compares the steps of
       every command of each context with the expected walk.

Release 1.3
-----------

Release 1.3 states what every register write does to the contexts it meets
(``doc/interface.rst``, section Writes that meet open contexts) and checks it
in run ``config``. Working each register through the RTL and the bench found
one fault, W1. The aged-hold failure of release 1.2 on channel 15 was a fault
of the bench, not of the design (``runs/aged_hold_trials.rst``), so it has no
row here. The interface now states how the aged-soft hold is decided when a
hard pick of the held die falls in the cycle in which the hold forms.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - W1
     - A channel's bit of ``CHANNEL_ENABLE`` is cleared while a context of
       that channel waits for its report, or while a hard retry of it is
       ready and is then picked. The spine returns every report of the
       channel with reason ``10``, the pass or failure that would close the
       context among them, so the context keeps its slot until the bit is
       set again and upstream sends the report again, or until a reset.
       Upstream that takes a channel out of service this way loses those
       slots of its dies. Other channels are not affected.
     - moderate
     - Fixed in release 1.4, which lays both levels out again, since the fix
       moves the inputs of 838 registers and 128 clock gates of the
       partition's slot logic, beyond metal and the spares in reach
       (``runs/register_writes.rst``). The spine no longer rejects a report
       of a disabled channel. It passes the report to its partition with a
       flag in reserved bit 57 of the broadcast, and the partition returns it
       with reason ``10`` only where it matches no open context of its die,
       so a report that matches a context is handled as usual.
     - Run ``config``, phase "writes that meet open contexts", on channels 3
       and 9: the reports of waiting contexts and of a retry picked after the
       write are handled while the bit is clear, the freed slot takes a new
       context once it is set again, and only reports that match no context
       return, with reason ``10``. On release 1.3's RTL the run fails on the
       reject of a channel 9 report that matches a waiting context.

Release 1.4
-----------

Release 1.4 fixes W1 and one more fault of the aged-soft hold, both in the
RTL, and lays out both levels again from the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - W2
     - The aged-soft hold of a channel forms for a die whose ``die_ready`` is
       held low by other work, such as a program or an erase of hundreds of
       thousands of cycles. While it stands, no other die of the channel takes
       a soft pick, so both map buffers stay idle and every soft read of the
       channel waits for that die, however long it stays busy.
     - serious
     - Fixed in release 1.4. The hold keeps the other dies' soft heads off
       only while the held die could take the buffer, that is while its
       registered ``die_ready`` is high or the block reserves it. While the
       die is busy with other work, other soft heads take free buffers as
       usual, and the hold stays for the next one. The held die still takes
       no hard pick before its aged soft head, so C3 stays fixed.
     - Run ``aging``, last phase ("busy hold"), on one channel of each
       partition: die 7 must take the first buffer that frees while the held
       die 3 is busy, and die 3 the next one, ahead of its hard head, once
       its ``die_ready`` rises. On release 1.3's RTL die 7 is not picked
       within the 48 cycles that the reference model allows.
