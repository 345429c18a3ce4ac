Register writes that meet open contexts
=======================================

Release 1.2's interface said what a write does to later packets, and for
``SENSES``, ``DELTA`` and ``AGING`` what it does to contexts already
waiting, but not for the other registers, and the bench held every write of
``SENSES``, ``DELTA`` or ``MAX_HARD`` back while a context that it would
change was open. Release 1.3 states the outcome for every register and every
state of a context (``doc/interface.rst``, section Writes that meet open
contexts) and checks it in traffic. These runs are of the bench and the
reference model only, on the RTL of part-eco12 and top-eco12, which release
1.3 does not change.

The phase
---------

Run ``config`` ends with a phase, "writes that meet open contexts", that
writes every field of ``RETRY``, ``SOFT``, ``AGING`` and
``CHANNEL_ENABLE`` at once, without waiting for a quiet moment, while
contexts are ready, sensing, holding a map and waiting for their reports.
The reference model applies each write in link order, as the design does,
and every command, map and reject after it is checked against the model.

- Each write is counted, in the cycle in which it is taken, against every
  open context that it meets, by state. The phase fails if a row of the
  interface's table was never met by a ready context, a soft sequence or a
  waiting one.
- Directed contexts on dies 8 to 11 of channels 0 to 5 and dies 1 to 8 of
  channel 9 have their reports sent by the phase. Each case records the
  commands that the model gives when its report is handled and waits for
  them, and fails if the report was rejected, or not rejected, against what
  the case needs.
- A hard and a soft context of channels 6 and 7 stay ready over every
  write, held off by ``die_ready``.
- A report returned with reason ``10`` is kept and sent again once its
  channel is enabled, as upstream must do, so that the run drains.

The lines that the phase prints at seed 1::

  config writes DEFAULT_STEP: 3 writes met 30 ready hard, 15 ready soft, 28 sensing, 1 maps, 44 waiting
  config writes LAST_STEP: 3 writes met 30 ready hard, 15 ready soft, 28 sensing, 1 maps, 44 waiting
  config writes MAX_HARD: 4 writes met 41 ready hard, 21 ready soft, 51 sensing, 1 maps, 44 waiting
  config writes SOFT_WEIGHT: 3 writes met 29 ready hard, 17 ready soft, 43 sensing, 1 maps, 28 waiting
  config writes SENSES, DELTA: 4 writes met 41 ready hard, 21 ready soft, 51 sensing, 1 maps, 44 waiting
  config writes AGING_SHIFT: 2 writes met 22 ready hard, 13 ready soft, 35 sensing, 0 maps, 20 waiting
  config writes CHANNEL_ENABLE: 2 writes met 1 ready hard, 0 ready soft, 2 sensing, 1 maps, 11 waiting

Directed cases
--------------

.. list-table::
   :header-rows: 1

   * - write
     - case
     - outcome at seed 1, as the model gives it
   * - ``LAST_STEP`` lowered to 20
     - failures of contexts waiting at steps 30 and 20
     - soft at step 20
   * -
     - pass of a context waiting at 35, then a first failure from that
       entry, then its failure
     - freed, hard at 35, soft at 20
   * -
     - ready hard context at step 40 over the write
     - hard at 40
   * - ``DEFAULT_STEP`` raised to 33
     - failure of a context opened at 12, first failure of a zone with no
       history
     - hard at 13, hard at 33
   * - ``MAX_HARD`` lowered to 2 (``SENSES`` 4, ``DELTA`` 3)
     - retry counts of 2, 1 and 0
     - soft at step 8 (offsets -6 -3 0 3), soft at 7, hard at 6
   * - ``MAX_HARD`` 0 (``SENSES`` 3, ``DELTA`` 1)
     - first and second retry, light and heavy first failure
     - soft, soft, hard at 12, soft at 41
   * - ``SOFT_WEIGHT`` lowered to 0x100
     - failure of weight 0x200
     - soft at 6
   * - ``CHANNEL_ENABLE`` bit 9 cleared
     - a map in its buffer, a soft sequence sensing, a ready hard retry,
       waiting contexts with die 2 full
     - the map leaves and the sequence ends; a failure, a pass, the answer
       to the retry, a first failure and a pass with no context are
       returned with reason 10, and the contexts keep their slots
   * - ``CHANNEL_ENABLE`` bit 9 set again
     - a first failure to the full die 2 right behind the write, then the
       returned reports sent again
     - reject with reason 00, then retry, freed, freed, allocated, history

The design never disagreed with the interface's table. The model gained two
rules that the interface already stated: the retry count holds at 15, and a
retry takes its block and page from its report.

Seen failing
------------

A copy of the bench with switches that change one model rule at the start of
the phase, not kept, fails each time, and passes with no switch on::

  LAST_STEP applied only to contexts opened after the write:
  BENCH FAIL config: ch0 die 8 tag 03be command mismatch: seen kind 1 tag 03be die 8 block 0f29
  page b91 step 20 offset -2 index 0 last 0, expected kind 0 ... step 31 offset 0 ...

  MAX_HARD compared with the count before the increment:
  BENCH FAIL config: ch1 die 9 tag 03c4 command mismatch: seen kind 1 tag 03c4 die 9 block 12a6
  page 5db step 7 offset -6 index 0 last 0, expected kind 0 ... step 7 offset 0 ...

  Phase cut short after the SOFT_WEIGHT write:
  BENCH FAIL config: config: AGING_SHIFT was never written while a context was ready

Runs
----

.. list-table::
   :header-rows: 1

   * - bench
     - run ``config`` cycles, seed 1
     - result
   * - release 1.2
     - 14,732
     - PASS
   * - release 1.3
     - 25,371
     - PASS at seeds 1 to 4 (26,727, 24,069 and 26,322 cycles at seeds 2 to
       4); the other eleven runs PASS at seed 1 with their cycle counts
       unchanged

Not checked
-----------

- The model has no aging class, so the ``AGING_SHIFT`` row (a ready context
  keeps its class, the first tick 1 to 2^(AGING_SHIFT+4) cycles after the
  write, class 0 when ready again) is written and counted in traffic, and
  the commands after it are checked, but its timing is not. Run ``aging``
  writes ``AGING`` in traffic with timed classes.
- The writes meet a map in a buffer at most once a row, and
  ``CHANNEL_ENABLE`` meets no ready soft context.
- A report in the cycle just before a write is left to random traffic.
- Only seed 1 was run for the eleven other runs, and ``make
  bench-four-state`` was not run with the new phase.

Finding W1 and the reach of a fix
---------------------------------

Clearing a channel's bit of ``CHANNEL_ENABLE`` makes the spine return every
report of that channel with reason ``10``, the report that would close a
waiting context among them. The phase shows it on channel 9: the contexts
keep their slots while the bit is clear, and close only when the bit is set
and their reports are sent again. This is finding W1 of the review table.

The fix that we designed forwards a report of a disabled channel to its
partition, flagged in reserved bit 57 of the broadcast, and lets the
partition reject it with reason ``10`` only where it would open a context.
To see whether it fits in metal and the spares, we wrote that change into a
scratch copy of release 1.3's RTL (spine decode, broadcast register and
``part_ingress``), synthesized the partition (20,977 cells, against 21,030
for release 1.2), and compared it with release 1.2's routed partition using
the ECO patch tool's equivalence sweep, with its register list opened so
that it lists every endpoint whose function changes::

  MISSING [('u_ingress.disabled$_DFF_P_', 'D'), ('u_ingress.rej_data[27]$_SDFF_PP0_', 'D')]
  DIFFERING 983
     256 ('u_scheduler.g_die[N].u_slots.state[N]$_SDFFE_PP0P_', 'D')
     256 ('u_scheduler.g_die[N].u_slots.age_class[N]$_DFFE_PP_', 'D')
     192 ('u_scheduler.g_die[N].u_slots.ordered[N]$_DFFE_PP_', 'D')
     128 ('u_scheduler.g_die[N].u_slots.soft_kind[N]$_DFFE_PP_', 'D')
     128 ('u_ingress.g_tag_die[N].g_tag_slot[N].u_gate.u_icg', 'ENA')
      16 ('port', 'scan_out[N]')

Besides those, the word stage (``word_new``, ``word_valid``, two bits of
``word_index``), ``rej_valid``, two reason bits and the new flag change.
That is 838 registers and 128 clock gates, in the slot logic of all 32 dies,
because synthesis decodes the allocation into each die's slot updates and
the routed netlist has no single net that carries it: the D input of
``word_new`` has a NOR2 of its own, and the complement of one die's
allocation term feeds only that die's gates. A metal-only fix would need new
gates beside each die's slot logic, against the partition's 73 spare sets
of 12 logic cells within 20 um of the cells they serve. We did not attempt
it, and W1 stays open in release 1.3.

The scratch copy, its synthesis and the sweep were run by hand and are not
kept in the project. The spine's part of the fix (the decode and the
broadcast register) was not analysed.
