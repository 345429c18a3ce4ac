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

No bench check is planned for the survivors below. Each reading comes from
the mutated line against the interface description, and none is proved
equivalent by a tool.

.. list-table::
   :header-rows: 1

   * - level
     - mutation
     - reading
   * - rdu_part
     - ``scheduler.sv:284``, hold clear on any pick of the held die
     - differs only when the held die takes a hard pick in the cycle that
       the hold is placed; the interface defines neither the aging counter's
       phase nor the order of a hold and a hard pick in one cycle
   * - twill_rdu
     - ``rdu_map_arbiter.sv:42``, ``in_map`` stuck at 0 in ``start``
     - differs only when the owner's head beat is a first beat while a map
       is open, and every source sends whole maps of 256 beats in order
   * - twill_rdu
     - ``part_egress.sv:74``, reset of ``older`` inverted (part 6)
     - changes only which of a channel's two full map buffers drains first,
       and the interface leaves the order of maps within a channel free
   * - twill_rdu
     - ``part_egress.sv:71``, ``!draining`` inverted in ``other_stays``
       (part 3)
     - changes only the ``older`` register, so the same
   * - twill_rdu
     - ``part_egress.sv:84``, ``map_done[1]`` stuck at 1 (part 3)
     - changes only the ``older`` register, so the same
