Protocol models
===============

Before the scheduler and context RTL are written, we model-check the context
and die-reservation protocol of ``rdu_part`` in Murphi. The models are
checked with Rumur (Debian package ``rumur``, version 2025.02.02). Each model
is a verifier generated in C, compiled with ``-O2 -mcx16`` and run with two
threads. ``make model`` generates, compiles and runs both from
``model/murphi/`` in ``build/model/``. It fails when a verifier reports an
error or runs for more than five minutes. CI does not run it.

Both models cover one channel at the smallest size at which requests collide:

.. list-table::
   :header-rows: 1

   * - item
     - modelled
     - design
   * - dies of the channel
     - 2
     - 16
   * - contexts per die
     - 2
     - 2 to 4
   * - map buffers of the channel
     - 2
     - 2
   * - senses of a soft sequence
     - 3
     - 3 to 7
   * - retry steps (``LAST_STEP``)
     - 0 and 1
     - 0 to 63
   * - ``MAX_HARD``
     - 1
     - 0 to 15
   * - command queue entries
     - 4
     - 4
   * - order FIFO entries
     - 6
     - see decision 7

Dies and command tags are scalarsets, so states that differ only by a
renaming of dies or tags are stored once. Every field that is not in use
(a free context, a free buffer, an empty queue entry) is undefined.

Message model
-------------

``rdu_messages.m`` treats each event as one atomic step. The partition takes
the first report of the link and applies the report table of the interface
specification. The scheduler picks any ready context whose die is eligible,
which covers every order that aging and round-robin can give. The other
events are the continuation commands of a soft sequence, the channel
accepting a command, a die starting a command (``die_ready`` falls) and
finishing it (``die_ready`` rises), a soft sense delivering its data, a map
leaving on egress, ``chN_sense_idle`` being seen, the class 3 buffer hold,
and one reset at any point. The decoder opens up to three reads, using three
tags on each die so that a die can be full. After the hard decoder decodes a
retry, it reports pass or failure, with the syndrome weight either below or
above ``SOFT_WEIGHT``. The channel sequencer runs each die's commands in the
order in which it accepted them, and returns soft data in command order
across dies.

An event that its receiver does not expect is an error. Examples are a
command for a read that expects none, a reject of a read that has a context,
and sense data with an empty order FIFO.

Pipeline model
--------------

``rdu_pipeline.m`` fires one rule per clock cycle. It has every register and
table that holds protocol state, with the stages of the plan:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - reads
     - writes
   * - n
     - broadcast register
     - the packet
     - ``in_reg``
   * - n+1
     - lookup and allocate, shift history
     - status and tag flops, shift history
     - slot status and tag, shift history on a pass
   * - n+2
     - context write
     - ``op_reg``
     - context store word, ready bit
   * - n+3
     - heads
     - ready bits of the cycle before
     - hard and soft head of each die
   * - n+4
     - pick and reserve
     - heads, reservation, registered ``die_ready``, credits, buffers
     - reservation, ready bit, buffer, credit, continuation
   * - n+5
     - context store read, or one continuation
     - context store word
     - ``store_reg``
   * - n+6
     - command queue
     - ``store_reg``
     - queue tail. The head is accepted on ``cmd_ready`` and pushes the
       order FIFO for a soft command
   * - any
     - merge
     - order FIFO head, map buffer
     - buffer, soft release and context free at the last sense
   * - any
     - hard release
     - accepted flag, registered ``die_ready``
     - reservation

Each cycle the decoder chooses whether to send a packet. The environment also
chooses ``cmd_ready``, whether the sequencer stalls for the cycle and whether
egress drains a finished map. The sequencer starts a die's oldest command
when the die is ready, holds ``die_ready`` low for two cycles and then raises
it. A soft sense then delivers its data as one beat, in command order. We
added only the stalls and bypasses that the plan and the interface
specification state. The decoder opens two reads in a run.

Checks
------

Both models check the following. The invariants hold in every state, and the
assertions are checked at the events where they apply.

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - no two live contexts of a die have the same tag. A soft context holds
       its die's reservation and exactly one filling buffer, and every
       filling buffer belongs to the reserving sequence of its die. The
       sequencer never holds commands of two contexts for one die, nor a
       command from before a reset while a new one arrives
   * - data
     - every accepted command carries the step, kind and sense index that
       the read expects. For a first failure that is the shift-history entry
       as left by every earlier report on the link. A map is merged only from
       its own sequence's senses, in sense order
   * - order
     - commands of a die arrive in order, the last flag is on the last sense
       only, reports take effect in link order, and the order FIFO entry
       matches each sense's data. In the pipeline model, the credits equal
       the free queue entries less the commands in flight
   * - deadlock
     - Rumur's stuttering check. A state from which no event can change the
       state is an error, unless every read is closed and the partition is
       empty. A run that ends clean starts again. The reset is taken at
       most once, so a state stuck before the reset is also reached in runs
       that take none, and is found there

Results
-------

.. list-table:: Final runs (two threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``rdu_messages``
     - 1,528,414
     - 6,306,264
     - 46 s
   * - ``rdu_pipeline``
     - 79,479
     - 771,408
     - 5 s

With three reads, the pipeline model also passed at 3,083,658 states in
246 s. That is too close to the limit for ``make model``, so the committed
model opens two reads. Three reads, and a die with more open reads than
contexts, are covered by the message model.

Release 1.1 retry rule
----------------------

Release 1.1 changes the step of a retry at the end of the table: a failure
whose last retry step is at or after ``LAST_STEP`` holds the step at
``LAST_STEP`` and goes soft, where release 1.0 wrapped to step 0. The ECO
patch in ``eco/`` carries the rule into both models. In the pipeline model the
lookup stage passes a ``table_done`` bit to the context write, as the RTL
does.

The checks themselves do not depend on the rule. The step is data that the
models carry from report to context to command, and the one check on it (the
command carries the read's current step) compares the partition with the
decoder, which use the same step function. At the sizes above the changed
branch is not even reached: with ``MAX_HARD`` = 1 every retry goes soft on its
count, and step 1 is only ever sent in soft commands, which return no report.
Both models therefore gave the same state counts under either rule.

So that the models reach the new branch, the patched models use ``MAX_HARD``
= 2. ``make model-eco`` runs them in the patched copy of the sources. We ran
them with two threads:

.. list-table::
   :header-rows: 1

   * - model
     - rule
     - ``MAX_HARD``
     - states
     - rules fired
     - time
   * - ``rdu_messages``
     - 1.1
     - 2
     - 5,937,916
     - 24,694,327
     - 121 s
   * - ``rdu_pipeline``
     - 1.1
     - 2
     - 180,329
     - 1,781,789
     - 8 s

Both found no error. In copies with ``MAX_HARD`` = 2 and a partition that
leaves out the new soft condition, both models report "wrong command kind".
A copy whose decoder kept the wrap while the partition held the step was not
caught at ``MAX_HARD`` = 1; with first failures starting at ``LAST_STEP`` it
was caught as a stale step. A first step above ``LAST_STEP`` cannot be
modelled, because the step type ends at ``LAST_STEP``: that case rests on
the bench run ``retry_table``.

To confirm that the checks fire, we injected faults into copies of the
models. None of these faults is in the committed models.

.. list-table::
   :header-rows: 1

   * - model
     - injected fault
     - found
   * - ``rdu_messages``
     - hard die released when its command is accepted, before ``die_ready``
       is seen low
     - two owners of one die in the sequencer, 9 steps
   * - ``rdu_messages``
     - hard die never released on ``die_ready`` low
     - deadlock, 13 steps
   * - ``rdu_pipeline``
     - pick takes no command credit
     - credit invariant, 5 cycles
   * - ``rdu_pipeline``
     - pick does not clear the die's heads
     - not found. The heads are rebuilt every cycle from the ready bits, and
       the reserved die is not eligible before the rebuilt heads take effect

Decisions
---------

The plan and the interface specification left these points open, or got
them wrong. The models follow the choices below, and the specification must
state them.

1. After a reset, a channel takes no pick at all, hard or soft, until
   ``chN_sense_idle`` has been seen high. The interface specification blocks
   only soft picks, and the message model found a hard command sent to a die
   whose soft senses from before the reset were still queued in the
   sequencer (test P1).
2. A first failure allocates its slot in the lookup stage, where the slot's
   status and tag are also written. The step and the ready bit follow one
   cycle later. A pass frees its context in the lookup stage too. With the
   slot written at the context-write stage, two first failures for one die
   in consecutive cycles took the same slot (test P2). A report for a slot
   that is allocated but not yet ready is rejected with reason ``01``,
   as for a ready context.
3. The interface specification does not say what happens to reads that are
   open at a reset. We assume that upstream counts every read with no command
   in the sequencer and no data in the decoder as closed. It also counts
   every soft read as closed, because its map is lost. A report decoded
   after the reset for a lost context is taken as a first failure. The
   command step then comes from the shift history, not from the last retry
   step plus one (test P4).
4. The 256-cycle clearing sweep must outlast the 16 cycles within which the
   sequencer lowers ``die_ready`` after it accepts a hard command. Every hard
   command from before the reset has then started before the first pick.
5. The release of a hard retry counts any fall of ``die_ready`` after the
   command has been accepted. The sequencer must run one die's commands in
   the order in which it accepted them, and a die's ``die_ready`` must fall
   only for this block's commands.
6. ``chN_sense_idle`` is high only in a cycle with no beat on
   ``chN_sense_*``, and only when every accepted soft command has delivered
   its data.
7. The order FIFO of a channel holds two buffers' worth of senses. That is 6
   entries for the model, and 14 for seven senses. The model never
   overflowed it.
8. The continuation commands of a soft sequence go through the context store
   read stage, one per cycle, each taking a credit. They never share a cycle
   with a pick's first command, because the channel is not eligible while a
   continuation is pending. The first command therefore always enters the
   queue first.
9. The credit counter is decremented at the pick and at each continuation,
   and incremented when the channel accepts a command. The pick reads the
   counter as registered at the end of the previous cycle, so that value
   already counts the previous pick.
10. The accepted flag of a hard reservation is set at the command handshake.
    The die is released in the first later cycle in which the registered
    ``die_ready`` is low. The model's sequencer lowers ``die_ready`` one or
    more cycles after it accepts the command, and holds it low for two
    cycles. This is the shortest low time that the interface allows.

Not modelled
------------

* Aging classes and round-robin. Both models pick any eligible head. The
  message model has the class 3 buffer hold as a choice that the scheduler
  can make whenever a soft head finds no free buffer. The pipeline model
  leaves the hold out.
* The second channel of the partition and the pick shared between channels.
  No collision in these models needs it.
* Sense data at beat level. One sense is one event in the message model and
  one beat in the pipeline model, so the merge's read-modify-write of map
  words is not checked.
* Egress timing, the spine, the reject FIFOs and configuration writes.
* A decoder that breaks the contract. A report for a ready or busy context
  is an error in both models, so the outcome of a reason ``01`` reject is
  not explored.

Bench tests
-----------

Each counterexample, including those of the injected faults, is a directed
test for the testbench.

.. list-table::
   :header-rows: 1

   * - test
     - sequence
     - expected outcome
   * - P1
     - A failure above ``SOFT_WEIGHT`` on die 0 is picked, and its first
       soft command is accepted. Assert reset before the sense starts.
       After the sweep, with ``chN_sense_idle`` still low, send a failure
       below ``SOFT_WEIGHT`` for another tag on die 0
     - no command on the channel until ``chN_sense_idle`` has been high.
       The pre-reset data are dropped, and then exactly one hard command
       carries the new tag
   * - P2
     - two first failures for one die in consecutive cycles, tag A below and
       tag B above ``SOFT_WEIGHT``
     - two contexts. A hard command carries tag A and a three-sense soft
       sequence carries tag B, each with its own step
   * - P3
     - two first failures for one die, both hard. The sequencer accepts the
       first command and delays the fall of ``die_ready`` by 16 cycles
     - the second command leaves only after ``die_ready`` has been seen low
       and then high again
   * - P4
     - a hard retry is accepted, then reset. After the sweep, send its
       failure report from the decoder
     - a new context, whose command step is the shift-history entry (or
       ``DEFAULT_STEP``), not the last retry step plus one
   * - P5
     - hold ``cmd_ready`` low while eight reports become ready on one
       channel
     - at most four commands are queued, picks stop, and every command
       leaves once ``cmd_ready`` rises
   * - P6
     - a hard retry whose decoder report is a failure, then a pass
     - the die is released after each ``die_ready`` fall, the context is
       picked again, and it is freed by the pass

Release 1.2
-----------

Release 1.2 changes the partition's egress and places spare cells. The models
do not cover the egress, and its patch leaves them as release 1.1 has them.
``make model-eco12`` runs them in release 1.2's patched copy of the sources:
``rdu_messages`` reached the same 5,937,916 states in 124 s and
``rdu_pipeline`` the same 180,329 states in 9 s, with no error.
