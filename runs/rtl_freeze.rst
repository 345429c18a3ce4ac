RTL freeze
==========

The RTL is frozen at commit e39890c. The files under ``rtl/`` and
``macros/`` and the file lists in ``designs/`` are those of that commit, and
they have not changed since commit 239dc71. Later RTL changes need a reason
from a report, a review or a failing test, which the commit message names.

The layouts of the recorded whole sign-off runs (part-slvt for the
partition, top-slvt for the top) were built from this RTL. The bench has
changed since the freeze, and only the bench:

- at commit 5b96aee, the design's assertions are held off until the reset
  has been held for its grace period, because a gate-level run starts from
  random register states;
- at commits afa01b3 to 42d9e96, the burst run's pick rounds return a report
  for the picked soft context and put the soft head of every die in each of
  its four slots, interleave ends with the second map buffer of the odd
  partitions finishing first, and aging repeats on die 4 of every channel
  with the aged context in each slot;
- at commit 557c090, the model fails a run when a partition sends two maps
  in a row from one channel while a finished map of its other channel
  waits, as the plan's egress order states.

Evidence
--------

Figures of the whole sign-off runs at commit a6a8f7a (``runs/signoff.csv``
and the records named in ``runs/README.rst``). The runs at commit 5043600
gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - rdu_part
     - twill_rdu
   * - lines covered
     - 100% (424 of 424)
     - 100% (687 of 687)
   * - branches covered
     - 99.5% (196 of 197)
     - 99.7% (288 of 289)
   * - drawn mutants caught
     - 30 of 30 (100%)
     - 29 of 30 (97%), two more set aside by the command and redrawn
   * - control mutants caught
     - 19 of 20 (95%)
     - 17 of 20 (85%)
   * - equivalence of the final netlist with the RTL
     - passed (sign-off ``equiv``)
     - passed (sign-off ``equiv``)

At commit 57c55fb the same RTL caught 27 and 16 at the partition and 29 and
15 at the top.

The one branch left uncovered at the partition is the saturation of a
context's retry count at 15 (``part_ingress``), which no bench run reaches,
because a context turns soft well before 15 hard retries.

Surviving mutants
-----------------

We ran the mutation check again at both levels on the RTL, model and bench
of commit e59ba40 (``signoff run signoff/rdu_part.toml --only mutants -j 4``
and the same for ``signoff/twill_rdu.toml``). Every input that the two
reports list is unchanged in this record's commit, so these are the mutation
runs of this commit. The partition's mutants are placed in ``u_part0`` of
the top-level bench.

.. list-table:: Mutation runs
   :header-rows: 1

   * - level
     - drawn mutants caught
     - control mutants caught
     - survivors
     - run time
   * - rdu_part
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - one control
     - 339 s
   * - twill_rdu
     - 29 of 30 (97%), one more proved equivalent and one set aside by the
       command, both redrawn
     - 17 of 20 (85%)
     - one drawn, three control
     - 1041 s

The bars are 85% of the drawn mutants and 70% of the control ones. The caught
counts match those recorded before. The bench was not changed for them,
because none of the five survivors alters a behaviour at the ports that the
interface description states. The same survivors came up at the same lines,
and none is proved equivalent by a tool. From the reports::

    rdu_part  survivor 93 (control): rtl/scheduler.sv:284: 'pick_q && pick_soft && pick_channel == 1'(c)' stuck at 1, in the logic of u_scheduler.g_hold[0].hold_clear
    twill_rdu survivor 4 (all): rtl/rdu_map_arbiter.sv:42: u_egress.u_arbiter.in_map stuck at 0 in '!in_map', in the logic of u_egress.u_arbiter.start
    twill_rdu survivor 97 (control): rtl/part_egress.sv:74: u_part0.u_formatter.g_channel[0].u_backlog.rst_n inverted in 'if (!rst_n) begin', in the logic of u_part6.u_egress.older
    twill_rdu survivor 103 (control): rtl/part_egress.sv:71: '!draining[!map_done_buffer[c]]' inverted, in the logic of u_part3.u_egress.g_full[0].other_stays
    twill_rdu survivor 106 (control): rtl/part_egress.sv:84: u_part3.u_egress.map_done[1] stuck at 1 in 'map_done[c] && !other_stays', in the logic of u_part3.u_egress.older

The bench and coverage checks pass at both levels on the same inputs
(``--only bench,coverage -j 4``). Lines are covered 100% at both levels and
branches 99.5% (partition) and 99.7% (top), the one branch left being the
retry count saturation noted above. The nine runs took 52 s in the
partition's bench check and 44 s in the top's, with a load average near 15
on the machine's 15 cores. The same runs took 27.6 s in the reference pass
of the partition's mutation run, so the bench stays near the command's 40 s
on a quiet machine and goes over it under load.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 10 25 40 25

   * - level
     - change
     - behaviour at the ports
     - outcome
   * - rdu_part
     - ``scheduler.sv:284``, a hold of the even channel also clears on a
       hard pick of its own die
     - The change matters only where a die takes a hard pick in the cycle in
       which its soft head reaches class 3 and places the hold. The hold is
       then dropped for a cycle, and a map buffer of the channel that frees in
       the next two cycles goes to the soft head of another die. The channel
       shows the hard command of the held die followed by the other die's
       soft command, where the design sends the held die's soft command
       first.
     - Allowed by the interface, section Scheduling, which gives the rise to
       class 3 only to within an aging period and no cycle at which the hold
       takes effect
   * - twill_rdu
     - ``rdu_map_arbiter.sv:42``, ``in_map`` stuck at 0 in ``start`` of the
       south egress arbiter
     - None. The change acts only when the owner's head beat is a first beat
       while its map is open, and every source sends whole maps of 256 beats.
     - No port sequence differs
   * - twill_rdu
     - ``part_egress.sv:74``, the reset term of ``older`` inverted (part 6),
       so ``older`` stays 0 outside reset
     - Where both buffers of a channel hold finished maps, buffer 0 always
       leaves first.
     - Allowed by the interface, section Soft maps, which leaves the order of
       maps free within a channel
   * - twill_rdu
     - ``part_egress.sv:71``, ``!draining`` inverted in ``other_stays``
       (part 3, even channel)
     - A map that finishes while the other buffer of its channel waits is
       marked older, so the newer of two waiting maps leaves first.
     - Allowed, section Soft maps
   * - twill_rdu
     - ``part_egress.sv:84``, ``map_done[1]`` stuck at 1 in the update of
       ``older`` (part 3, odd channel)
     - ``older`` follows the buffer being merged in every cycle instead of
       changing only when a map finishes, so either of two waiting maps can
       leave first.
     - Allowed, section Soft maps

The scheduler survivor was reproduced in a directed simulation of the
partition alone. It is not part of the bench and is not kept in the project,
because it reads the scheduler's aging signal to align the events. Both
buffers of channel 0 held finished maps, die 2 held a hard context and a soft
one that reached class 3 in cycle 6716, and die 12 held a younger soft
context. The ``die_ready`` of die 2 was raised so that its hard pick fell in
cycle 6716, and egress was released so that a buffer freed one or two cycles
later.

.. list-table::
   :header-rows: 1

   * - case
     - first soft command on channel 0 after the hard command of die 2
   * - design, hard pick in the cycle of the rise
     - die 2, 10 cycles after the hard command
   * - mutant, hard pick in the cycle of the rise
     - die 12, 2 cycles after the hard command
   * - design, hard pick one cycle earlier
     - die 12, 2 cycles after the hard command
   * - design and mutant, buffer free in the cycle of the rise
     - die 12 for both
   * - design and mutant, buffer free three cycles after the rise
     - die 2 for both

The design itself gives the buffer to die 12 when the hard pick comes one
cycle earlier. A pick hides the die's heads for a cycle, so the class 3 head
shows only once the buffer has freed, and it places no hold. At the ports
the two cases differ only in where the aging tick falls, which the interface
does not state, so a bench written from it cannot tell them apart.

Two limits of the bench follow from the interface as written:

- The interface bounds neither how long a finished map may wait nor how often
  it may be passed by a newer map of its own channel. By reading, each of the
  three ``part_egress`` mutants can let one waiting map be passed again and
  again by the other buffer of its channel, which under saturated egress with
  continuous soft traffic would keep that map waiting while the other buffer
  refills. No run checks this, since the interface leaves it open.
- The bench cannot place a port event on a given aging tick, so the hold's
  behaviour within two cycles of the rise to class 3 is not checked. The
  aging run checks the hold only from three aging periods and 64 cycles after
  the aged report was accepted.
